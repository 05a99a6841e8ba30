#!/bin/bash
# usage: tools/equivalence_paired.sh NETLIST SYNTHESIS_STAGES WORK_DIR RTL_FILE..
# Compares the netlist with the RTL register by register, in functional mode (scan_en held at 0, and the
# scan outputs left out of both sides). Each register is paired with its own by name and its next state is
# proved equal from any state, with no reset, so that a fault deep behind the reset is found at its register.
# Exit 0 is a proof and exit 1 a difference found (NOT-EQUIVALENT, or a register that eqcheck names as differing);
# any other status is no answer.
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

# eqcheck takes only real files below its own folder
cp -r "$stages" "$work/inputs/stages"

# reference without the scan outputs
library_options=()
for library in "${libraries[@]}"; do
  library_options+=(--lib "$library")
done
gatesyn ref --top cpt "${library_options[@]}" --remove-port scan_out -o "$work/inputs/reference.v" "$@"

# Netlist copy in which scan_out is an inner wire. A register that resets to 1 on a flop that only clears
# holds the complement, and pairing then fails on every difference elsewhere in the design, so each such
# flop is put back as a flop with a set that holds the true value, its data and scan data inverted and its
# inverted output on the old net.
python3 - "$netlist" "$work/inputs/netlist.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
header = re.search(r"module cpt\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",") if port.strip() != "scan_out"]
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text = re.sub(r"\boutput (\[15:0\] scan_out;)", r"wire \1", text, count=1)

flop = re.compile(r"^(\s*)sg13g2_s?dfrbpq?_\d+\s+(\\\S+\$_DFFE?_[NP][NP]1[NP]?_)\s+\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
pieces = []
wires = []
position = 0
for number, match in enumerate(flop.finditer(text)):
    pins = {pin: net.strip() for pin, net in connection.findall(match.group(3))}
    if set(pins) - {"Q", "Q_N", "CLK", "RESET_B", "D", "SCD", "SCE"}:
        print(f"equivalence: flop {match.group(2)} has pins that the copy does not know: {sorted(pins)}", file=sys.stderr)
        sys.exit(1)
    indent, name = match.group(1), match.group(2)
    data, scan_data = f"complement_data_{number}", f"complement_scan_data_{number}"
    outputs = "".join(f".{new}({pins[old]} ), " for old, new in (("Q", "Q_N"), ("Q_N", "Q")) if old in pins)
    scan = f".SCD({scan_data}), .SCE({pins['SCE']} ), " if "SCE" in pins else ".SCD(complement_low), .SCE(complement_low), "
    cells = []
    cells.append(f"{indent}sg13g2_inv_1 complement_data_inverter_{number} (.A({pins['D']} ), .Y({data}));")
    if "SCE" in pins:
        cells.append(f"{indent}sg13g2_inv_1 complement_scan_inverter_{number} (.A({pins['SCD']} ), .Y({scan_data}));")
    cells.append(f"{indent}sg13g2_sdfbbp_1 {name} ({outputs}.CLK({pins['CLK']} ), .D({data}), {scan}"
                 f".SET_B({pins['RESET_B']} ), .RESET_B(complement_high));")
    wires += [data, scan_data]
    pieces += [text[position:match.start()], "\n".join(cells)]
    position = match.end()
    print(f"equivalence: {name} holds the complement, taken as a flop with a set")
pieces.append(text[position:])
text = "".join(pieces)

# flops by their register names, without the tag of their kind
names = set(re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", text, re.M))
def plain(match):
    name = match.group(2)
    short = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    if short == name or short in names:
        return match.group(0)
    names.add(short)
    return f"{match.group(1)}{short} "
text = re.sub(r"^(\s*sg13g2_\w+\s+)(\\\S+\$_[A-Z0-9_]+_)\s", plain, text, flags=re.M)

declarations = "".join(f"\n wire {wire};" for wire in wires + ["complement_low", "complement_high"])
ties = " sg13g2_tielo complement_tie_low (.L_LO(complement_low));\n sg13g2_tiehi complement_tie_high (.L_HI(complement_high));\n"
header = text.index(");", text.index("module cpt")) + 2
body = text.rindex("endmodule")
open(sys.argv[2], "w").write(text[:header] + declarations + text[header:body] + ties + text[body:])
PYTHON
if grep -q "output \[15:0\] scan_out" "$work/inputs/netlist.v"; then
  echo "equivalence: scan_out is still a port of the netlist copy" >&2
  exit 3
fi

# Register bits that synthesis dropped, because nothing sees them, have no partner, and pairing refuses every
# register whose data reads them. The reference's readers of such bits read x instead: under golden_x: free
# the netlist then has to agree whatever they hold, which proves that they were not needed. Each register cell
# of the reference is then named after the wire that it drives, as the flops are named after their registers.
python3 - "$work/inputs/reference.v" "$work/inputs/netlist.v" <<'PYTHON'
import re, sys
reference_path, netlist_path = sys.argv[1:]
reference = open(reference_path).read()
netlist = open(netlist_path).read()

# register bits of the netlist, by the names of its flops
kept = set(name.lstrip("\\") for name in re.findall(r"^\s*sg13g2_\w*df\w*\s+(\\\S+|\w+)\s*\(", netlist, re.M))

ranges = {}
for msb, lsb, name in re.findall(r"^\s*wire\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", reference, re.M):
    ranges[name] = (int(msb), int(lsb)) if msb else None

kinds = "dff|adff|dffe|adffe|sdff|sdffe|sdffce|aldff|aldffe|dffsr|dffsre|dlatch|adlatch|dlatchsr"
cell = re.compile(r"\\\$(?:" + kinds + r")\s+#\((?:[^()]|\([^()]*\))*\)\s*\S+\s*\((.*?\))\s*\);", re.S)
registers = len(re.findall(r"^\s*\\\$(?:" + kinds + r")\s", reference, re.M))
outputs = []
for match in cell.finditer(reference):
    output = re.search(r"\.Q\((\\\S+|\w+)\s*\)", match.group(1))
    if not output or output.group(1) not in ranges:
        print(f"equivalence: a register of the reference has no plain wire on Q: {match.group(0)[:200]}", file=sys.stderr)
        sys.exit(1)
    outputs.append(output.group(1))
if len(outputs) != registers:
    print(f"equivalence: {registers} registers in the reference, {len(outputs)} read", file=sys.stderr)
    sys.exit(1)

dropped = []
masked = {}
for wire in outputs:
    base = wire.lstrip("\\")
    bits = [None] if ranges[wire] is None else list(range(ranges[wire][1], ranges[wire][0] + 1))
    gone = [bit for bit in bits if (base if bit is None else f"{base}[{bit}]") not in kept]
    if gone:
        dropped += [base if bit is None else f"{base}[{bit}]" for bit in gone]
        masked[wire] = (bits, gone)

# every read of a masked wire goes to a copy with x in the dropped bits; the register keeps its name
declarations = []
assigns = []
for wire, (bits, gone) in masked.items():
    seen = wire + "$seen" if wire.startswith("\\") else wire + "_seen"
    width = "" if bits == [None] else f"[{ranges[wire][0]}:{ranges[wire][1]}] "
    declarations.append(f"  wire {width}{seen} ;")
    parts = ["1'bx" if bit in gone else (wire if bit is None else f"{wire} [{bit}]") for bit in reversed(bits)]
    assigns.append(f"  assign {seen} = {{ {', '.join(parts)} }};")
    end = r"(?=\s)" if wire.startswith("\\") else r"(?![\w$])"
    read = re.compile(r"(?<![\w$\\])(?<!\.Q\()" + re.escape(wire) + end)
    lines = reference.split("\n")
    for number, line in enumerate(lines):
        if not re.match(r"\s*(wire|input|output)\b", line):
            lines[number] = read.sub(lambda match: seen, line)
    reference = "\n".join(lines)

# register cells by their outputs
def named(match):
    output = re.search(r"\.Q\((\\\S+|\w+)\s*\)", match.group(3)).group(1)
    return f"{match.group(1)}{output if output.startswith(chr(92)) else chr(92) + output} {match.group(2)}"
register_cell = re.compile(r"(\\\$(?:" + kinds + r")\s+#\((?:[^()]|\([^()]*\))*\)\s*)\S+(\s*\(((?:(?!\);).)*?\))\s*\);)", re.S)
reference = register_cell.sub(named, reference)

header = reference.index(");", reference.index("module ")) + 2
body = reference.rindex("endmodule")
reference = reference[:header] + "\n".join([""] + declarations) + reference[header:body] + "\n".join(assigns + [""]) + reference[body:]
open(reference_path, "w").write(reference)
print(f"equivalence: {len(dropped)} register bits of the RTL are not in the netlist and are read as x")
for name in dropped:
    print(f"  {name}")
PYTHON

list=$(printf "'%s', " "${libraries[@]}")
sed "s|@LIBERTY@|${list%, }|" "$(dirname "$0")/equivalence_paired.yaml.in" > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml || status=$?
verdict=$(python3 -c 'import json; print(json.load(open("report.json"))["verdict"])' 2>/dev/null || echo none)
why=$(python3 -c 'import json; print(json.load(open("report.json")).get("why") or "")' 2>/dev/null || true)
[ -z "$why" ] || echo "equivalence: $why"
echo "equivalence: eqcheck exit $status, verdict $verdict (only 0 passes)"
# With paired registers, eqcheck names a register whose next state differs ("unmatched-registers R:data
# differs, with registers that no name pairs") and gives no verdict (INCONCLUSIVE, exit 2), even where every
# register pairs by name: a netlist copy with one flop's D inverted and nothing else changed ended so. That
# reason is taken as a difference at R (exit 1); any other INCONCLUSIVE stays no answer.
if [ "$status:$verdict" = "2:INCONCLUSIVE" ]; then
  register=$(python3 -c '
import json, re
for reason in json.load(open("report.json")).get("reasons") or []:
    match = re.match(r"(\S+):(\w+) differs", reason.get("detail") or "")
    if reason.get("code") == "unmatched-registers" and match:
        print(match.group(1), match.group(2))
        break
' 2>/dev/null || true)
  if [ -n "$register" ]; then
    echo "equivalence: difference at register ${register% *}, pin ${register#* } (eqcheck names it, with no verdict)"
    exit 1
  fi
fi
case "$status:$verdict" in
  0:EQUIVALENT) exit 0 ;;
  1:NOT-EQUIVALENT) exit 1 ;;
  *) exit 2 ;;
esac
