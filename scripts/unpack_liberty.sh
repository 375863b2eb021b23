#!/bin/sh
# Unpack ASAP7 Liberty
# Writes plain copies under short names (GROUP_VT_CORNER.lib), because ABC reads no gzip.
set -eu
source_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
target_dir=$1
mkdir -p "$target_dir"

for corner in SS TT FF; do
    for vt in LVT RVT SLVT; do
        for group in AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120; do
            name=${group%_*}
            date=${group#*_}
            zcat "$source_dir/asap7sc7p5t_${name}_${vt}_${corner}_nldm_${date}.lib.gz" \
                >"$target_dir/asap7sc7p5t_${name}_${vt}_${corner}.lib"
        done
        cp "$source_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib" \
            "$target_dir/asap7sc7p5t_SEQ_${vt}_${corner}.lib"
    done
    echo "unpack_liberty: $corner done"
done
