#!/bin/bash
# Stream an macarray database to GDS the way the flow's finishing step does.
# Usage: stream.sh IN.odb OUT.gds   (the DEF is written beside OUT as OUT.def)
set -euo pipefail

if [ $# -ne 2 ]; then
    echo "usage: $0 IN.odb OUT.gds" >&2
    exit 2
fi
input=$(realpath "$1")
output=$(realpath -m "$2")
flow=$(dirname "$(realpath "$0")")
flow_home=${FLOW_HOME:-/opt/orfs/flow}
work=$(dirname "$output")/.stream.$(basename "$output" .gds)
rm -rf "$work"
mkdir -p "$work"

# DEF without routing obstructions
cat > "$work/def.tcl" <<TCL
read_db $input
source $flow_home/scripts/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $work/design.def
puts "design [[ord::get_db_block] getName]"
TCL
design=$(openroad -exit -no_init "$work/def.tcl" 2>&1 | tee "$work/def.log" | awk '$1 == "design" {print $2}')
if [ "$design" != macarray ]; then
    echo "stream.sh: $input holds '$design', not macarray" >&2
    exit 1
fi

# Merge with the cell and SRAM layouts through the flow's own rules
results=$work/results/ihp-sg13g2/$design/base
mkdir -p "$results" "$work/logs/ihp-sg13g2/$design/base" "$work/objects/ihp-sg13g2/$design/base"
cp "$work/design.def" "$results/6_final.def"
make --no-print-directory -C "$flow_home" DESIGN_CONFIG="$flow/config.mk" WORK_HOME="$work" \
    do-klayout_tech do-klayout do-gds-merged > "$work/gds.log" 2>&1 || { tail -20 "$work/gds.log" >&2; exit 1; }
# A LEF that the merge cannot find drops its vias with only a warning, so any warning but those that the flow's
# own merge gives (the SRAM's empty bit-cell placeholders) stops here.
unexpected=$(grep -i "warning" "$work/gds.log" | grep -v "DEF UNITS does not match reader DBU" |
    grep -v "LEF Cell 'RM_IHPSG13_1P_BITKIT_16x2_[A-Za-z_]*' ignored. Matches GDS_ALLOW_EMPTY" || true)
if [ -n "$unexpected" ]; then
    echo "$unexpected" >&2
    echo "stream.sh: the merge gave unexpected warnings" >&2
    exit 1
fi

cp "$results/6_1_merged.gds" "$output"
cp "$work/design.def" "${output%.gds}.def"
echo "stream.sh: $output"
