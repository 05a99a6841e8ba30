#!/bin/bash
# usage: tools/equivalence.sh NETLIST SYNTHESIS_STAGES WORK_DIR RTL_FILE..
# Proves the netlist equal to the RTL in functional mode: scan_en held at 0, and the scan outputs,
# which the RTL ties low and the netlist drives from the chains, left out of both sides.
# Exit 0 is a proof and exit 1 a difference found; any other status is no answer.
set -euo pipefail
trap 'exit 3' ERR
netlist=$1
stages=$2
work=$3
shift 3

platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
libraries=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do
  libraries+=("$sram/lib/${macro}_slow_1p08V_125C.lib")
done

rm -rf "$work"
mkdir -p "$work/inputs"
work=$(realpath "$work")

# the synthesis stages guide the search; eqcheck wants real files below its folder
cp -r "$stages" "$work/inputs/stages"

# reference without the scan outputs
library_options=()
for library in "${libraries[@]}"; do
  library_options+=(--lib "$library")
done
gatesyn ref --top cpt "${library_options[@]}" --remove-port scan_out -o "$work/inputs/reference.v" "$@"

# netlist copy in which scan_out is an inner wire
python3 - "$netlist" "$work/inputs/netlist.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
header = re.search(r"module cpt\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",") if port.strip() != "scan_out"]
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text = re.sub(r"\boutput (\[15:0\] scan_out;)", r"wire \1", text, count=1)
open(sys.argv[2], "w").write(text)
PYTHON
if grep -q "output \[15:0\] scan_out" "$work/inputs/netlist.v"; then
  echo "equivalence: scan_out is still a port of the netlist copy" >&2
  exit 3
fi

list=$(printf "'%s', " "${libraries[@]}")
sed "s|@LIBERTY@|${list%, }|" "$(dirname "$0")/equivalence.yaml.in" > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml || status=$?
verdict=$(python3 -c 'import json; print(json.load(open("report.json"))["verdict"])' 2>/dev/null || echo none)
echo "equivalence: eqcheck exit $status, verdict $verdict (only 0 passes)"
case "$status:$verdict" in
  0:EQUIVALENT) exit 0 ;;
  1:NOT-EQUIVALENT) exit 1 ;;
  *) exit 2 ;;
esac
