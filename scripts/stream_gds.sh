#!/bin/bash
# Stream a routed DEF to GDS
# Usage: stream_gds.sh DESIGN DEF GDS OUT_GDS LEF...
# The layer map and options come from the platform's KLayout technology, with the LEF list made
# absolute, because KLayout resolves the technology's LEF paths from the DEF's folder.
set -euo pipefail
design=$1 def=$2 gds_out=$3
shift 3
platform=$FLOW_HOME/platforms/asap7
work=$(dirname "$gds_out")

# List the views
lefs=() gds=()
for file in "$@"; do
    case $file in
        *.lef) lefs+=("$(readlink -f "$file")") ;;
        *.gds) gds+=("$(readlink -f "$file")") ;;
        *) echo "stream_gds: unknown view $file" >&2; exit 1 ;;
    esac
done

# Write the technology with absolute LEF paths
lef_xml=""
for lef in "${lefs[@]}"; do
    lef_xml+="<lef-files>$lef</lef-files>"
done
sed -e "s|<lef-files>.*</lef-files>|$lef_xml|" -e "s|asap7.lyp|$platform/KLayout/asap7.lyp|" \
    "$platform/KLayout/asap7.lyt" > "$work/$design.lyt"

# Merge the cell layouts into the routed design
# Only the SRAM models and the sensor, which come without layout, may stay empty.
GDS_ALLOW_EMPTY='fake.*|thermal_sensor' klayout -zz -rd design_name="$design" -rd in_def="$def" -rd in_files="${gds[*]}" \
    -rd seal_file="" -rd out_file="$gds_out" -rd tech_file="$work/$design.lyt" -rd layer_map="" \
    -r "$FLOW_HOME/util/def2stream.py" > "$work/logs/stream_gds.log" 2>&1 || {
    tail -20 "$work/logs/stream_gds.log"; exit 1; }
if grep -q "ERROR" "$work/logs/stream_gds.log"; then
    grep "ERROR" "$work/logs/stream_gds.log" | head -20
    exit 1
fi
if [ ! -s "$gds_out" ]; then
    echo "stream_gds: $gds_out was not written" >&2
    exit 1
fi
echo "stream_gds: wrote $gds_out"
