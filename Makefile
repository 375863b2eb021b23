# Sungari-FXM flow

export FLOW_HOME ?= /opt/orfs/flow
OPENROAD = openroad -exit -no_init
YOSYS = yosys -q
STAMP = scripts/stamp.sh
LIBERTY = build/platform/lib/.unpacked

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: FORCE

# Create the build folder behind its link
$(shell mkdir -p "$$(readlink -f build)")

# Stage targets for both levels
synth-%: build/%/1_synth.v ;
floorplan-%: build/%/2_floorplan.odb ;
pdn-%: build/%/3_pdn.odb ;
place-%: build/%/4_place.odb ;

clean-%:
	rm -rf build/$*

# Run-time Liberty copies
$(LIBERTY): scripts/unpack_liberty.sh
	scripts/unpack_liberty.sh $(dir $@)
	touch $@

# Content stamps
# Each stage reruns when the hash of its inputs changes, whatever their dates.
build/%/1_synth.stamp: FORCE
	@$(STAMP) $@ flow/synth.tcl flow/platform.tcl flow/settings/$*.tcl $$(scripts/design_files.py $*) $(MACRO_VIEWS_$*)

build/%/2_floorplan.stamp: build/%/1_synth.v FORCE
	@$(STAMP) $@ flow/floorplan_$*.tcl flow/scan_swap.tcl flow/common.tcl flow/platform.tcl flow/settings/$*.tcl \
		constraints/$*.func.sdc build/$*/1_synth.v $(MACRO_VIEWS_$*) $(BLOCK_VIEWS_$*)

build/%/3_pdn.stamp: build/%/2_floorplan.odb FORCE
	@$(STAMP) $@ flow/pdn_$*.tcl flow/common.tcl flow/settings/$*.tcl build/$*/2_floorplan.odb

build/%/4_place.stamp: build/%/3_pdn.odb FORCE
	@$(STAMP) $@ flow/place.tcl flow/common.tcl flow/settings/$*.tcl constraints/$*.func.sdc \
		scripts/layout_image.py build/$*/3_pdn.odb $(BLOCK_VIEWS_$*)

# Sensor views for the top
MACRO_VIEWS_sungari_fxm = $(wildcard views/*.lef views/*.lib)

# Partition views for the top
# The top takes the partition's abstract and one timing view per corner, each written in a session
# of its own. They come from placement until the partition is routed.
VIEW_STAGE = 4_place
BLOCK_VIEWS_sungari_fxm = build/fxm_partition/views/fxm_partition.lef \
	$(foreach corner,ss tt ff,build/fxm_partition/views/fxm_partition_$(corner).lib)
build/sungari_fxm/2_floorplan.stamp: $(BLOCK_VIEWS_sungari_fxm)
build/sungari_fxm/4_place.stamp: $(BLOCK_VIEWS_sungari_fxm)

views-fxm_partition: $(BLOCK_VIEWS_sungari_fxm) ;

build/fxm_partition/views.stamp: build/fxm_partition/$(VIEW_STAGE).odb FORCE
	@$(STAMP) $@ flow/abstract.tcl flow/common.tcl constraints/fxm_partition.func.sdc build/fxm_partition/$(VIEW_STAGE).odb

$(BLOCK_VIEWS_sungari_fxm) &: build/fxm_partition/views.stamp
	for corner in SS TT FF; do \
		DESIGN=fxm_partition CORNER=$$corner SOURCE_STAGE=$(VIEW_STAGE) \
			$(OPENROAD) -log build/fxm_partition/logs/views_$$corner.log flow/abstract.tcl || exit 1; \
	done

# Synthesis
build/%/1_synth.v: build/%/1_synth.stamp $(LIBERTY)
	@mkdir -p build/$*/logs
	DESIGN=$* RTL_FILES="$$(scripts/design_files.py $*)" $(YOSYS) -l build/$*/logs/1_synth.log -c flow/synth.tcl

# Floorplan, scan swap, pins and taps
build/%/2_floorplan.odb: build/%/2_floorplan.stamp
	DESIGN=$* $(OPENROAD) -log build/$*/logs/2_floorplan.log flow/floorplan_$*.tcl

# Power grid
build/%/3_pdn.odb: build/%/3_pdn.stamp
	DESIGN=$* $(OPENROAD) -log build/$*/logs/3_pdn.log flow/pdn_$*.tcl

# Placement and its timing report
build/%/4_place.odb: build/%/4_place.stamp
	DESIGN=$* $(OPENROAD) -log build/$*/logs/4_place.log flow/place.tcl

# Bench, model and continuous integration
include tb/bench.mk
include model/model.mk
include scripts/ci.mk
