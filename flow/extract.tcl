# Parasitic extraction
# Extraction runs in a session of its own, because it drops the router's patches from the database
# that it reads.
source flow/common.tcl
set stage $::env(STAGE)
read_db $out/$stage.odb
source flow/names.tcl
puts "extract: [rename_cells_apart_from_nets [ord::get_db_block]] cells renamed apart from their nets"
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$stage.spef
puts "extract: wrote $out/$stage.spef"
