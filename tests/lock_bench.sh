#!/bin/bash
# usage: tests/lock_bench.sh [-g "PATCH..."] [-b "PATCH..."] [-o FOLDER] [RUN...]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2

good_patches="eco/lock_rule.patch flow/revision.patch"
bad_patches="flow/revision.patch"
out=build/lock-bench
while getopts g:b:o: option; do
  case $option in
    g) good_patches=$OPTARG ;;
    b) bad_patches=$OPTARG ;;
    o) out=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))

stop() {
  echo "LOCK BENCH FAIL: $*"
  exit 2
}

# tools and inputs
for tool in patch python3 diff; do
  command -v $tool > /dev/null || stop "$tool not found"
done
[ -x tools/simulate.sh ] || stop "tools/simulate.sh not found"
sram=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_models="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
for file in $sram_models tests/lock_probe.sv; do
  [ -f "$file" ] || stop "$file not found"
done
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || stop "no file list in design.json"
runs=${*:-$(python3 -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')}
[ -n "$runs" ] || stop "no bench run in design.json"

# the two copies, from the committed rtl/, tb/ and model/ and the patches in order
make_copy() {
  local copy=$out/$1
  shift
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl tb model "$copy/" || stop "cannot copy the sources to $copy"
  for patch_file in "$@"; do
    [ -f "$patch_file" ] || stop "$patch_file not found"
    patch --batch --forward --no-backup-if-mismatch -s -d "$copy" -p1 < "$patch_file" > "$copy/patch.log" 2>&1 ||
      stop "$patch_file does not apply to $copy: $(head -n 3 "$copy/patch.log")"
  done
  diff -rq rtl "$copy/rtl" > /dev/null && diff -rq tb "$copy/tb" > /dev/null && stop "$copy changes nothing in rtl/ or tb/"
  return 0
}

make_copy release $good_patches
make_copy without_rule $bad_patches

simulate() {
  local copy=$out/$1
  local top=$2
  local run=$3
  local log=$4
  shift 4
  tools/simulate.sh "$log" "$top" -DFUNCTIONAL $sram_models "$copy/tb/models/sg13g2_slgcp_1.v" \
    $(for file in $rtl_files; do printf '%s/%s ' "$copy" "$file"; done) "$copy/tb/cpt_model_pkg.sv" "$copy/tb/cpt_tb.sv" \
    "$@" +test="$run" +period_ns=7.6368 > /dev/null
  echo $?
}

# each run on both copies as the bench target runs it, then again under the probe for the count and the
# merge trace
status=0
for run in $runs; do
  for copy in release without_rule; do
    mkdir -p "$out/$copy/sim"
    simulate $copy cpt_tb "$run" "$out/$copy/sim/$run.log" > "$out/$copy/sim/$run.status"
    simulate $copy lock_probe "$run" "$out/$copy/sim/$run.probe.log" tests/lock_probe.sv > "$out/$copy/sim/$run.probe.status"
  done
  python3 - "$run" "$out/release/sim" "$out/without_rule/sim" <<'EOF' || status=1
import re
import sys

run, release, without_rule = sys.argv[1:]
LOCK_RECORD = 1 << 44
LOCK_STATE = 1 << 78
FIELDS = re.compile(r"record of channel \d+ epoch \d+: got (.*), expected (.*)$")
READ = re.compile(r"read of 048 (?:\(address phase from cycle \d+\) )?gave ([0-9a-f]{8}), expected ([0-9a-f]{8}) "
                  r"\(checked bits ([0-9a-f]{8})\)$")
SUMMARY = re.compile(r"(frame of type 1 epoch \d+: \d+ beats differ|\d+ errors|too many errors)$")


def read(path):
    try:
        return open(path).read().splitlines()
    except OSError:
        return None


def result(folder):
    lines = read(f"{folder}/{run}.log")
    code = read(f"{folder}/{run}.status")
    if lines is None or not code:
        return "no log", [], []
    verdicts = [line for line in lines if re.match(r"BENCH (PASS|FAIL)", line)]
    if not verdicts:
        return f"no BENCH line (status {code[0]})", [], []
    if verdicts[-1] == "BENCH PASS" and len(verdicts) == 1 and code[0] == "0":
        return "PASS", [], []
    if code[0] != "0":
        return f"status {code[0]}", [], []
    failures = [line.split(": ", 1)[1] if ": " in line else line for line in verdicts if line.startswith("BENCH FAIL")]
    return "FAIL", failures, [line for line in verdicts if line.startswith("BENCH FAIL")]


# a mismatch line is on the lock bit alone when every other field agrees
def on_lock(text):
    match = FIELDS.search(text)
    if match:
        got = dict(field.split("=") for field in match.group(1).split())
        expected = dict(field.split("=") for field in match.group(2).split())
        return "record", {k for k in got if got[k] != expected.get(k)} == {"lock"}
    match = READ.search(text)
    if match:
        got, expected, known = (int(value, 16) for value in match.groups())
        return "state", (got ^ expected) & known == 1 << 14
    if SUMMARY.search(text):
        return "summary", True
    return "other", False


def probe(folder):
    lines = read(f"{folder}/{run}.probe.log")
    if lines is None:
        return None, []
    counts = [line for line in lines if line.startswith("LOCK COUNT ")]
    trace = [line.split()[2:] for line in lines if line.startswith("LOCK TRACE ")]
    if len(counts) != 1:
        return None, trace
    return dict(zip(counts[0].split()[2::2], map(int, counts[0].split()[3::2]))), trace


problems = []
state, _, _ = result(release)
bad_state, failures, first = result(without_rule)
count, release_trace = probe(release)
_, bad_trace = probe(without_rule)
if state != "PASS":
    problems.append(f"the release copy gave {state}")
if "BENCH PASS" not in (read(f"{release}/{run}.probe.log") or []):
    problems.append("the release copy did not pass under the probe")
if count is None:
    problems.append("no count from the probe")
    changed = "no count"
else:
    changed = count["changed"]

# the copy without the rule: failures on the lock bit alone, and at the merge only the two lock bits differ
kinds = {"record": 0, "state": 0}
if bad_state == "FAIL":
    for text in failures:
        kind, lock_only = on_lock(text)
        if not lock_only:
            problems.append(f"failure not on the lock bit: {text}")
        elif kind in kinds:
            kinds[kind] += 1
    if kinds["record"] + kinds["state"] == 0:
        problems.append("the copy without the rule failed on no lock bit")
differing = 0
for line, (good, bad) in enumerate(zip(release_trace, bad_trace)):
    if good[:2] != bad[:2]:
        problems.append(f"merge {line} of another channel or write: {' '.join(good)} against {' '.join(bad)}")
        break
    state_xor = int(good[2], 16) ^ int(bad[2], 16)
    record_xor = int(good[3], 16) ^ int(bad[3], 16)
    if state_xor or record_xor:
        differing += 1
    if state_xor & ~LOCK_STATE or record_xor & ~LOCK_RECORD:
        problems.append(f"merge {line} differs beyond the lock bit: {' '.join(good)} against {' '.join(bad)}")
if not release_trace or not bad_trace:
    problems.append("no merge trace from the probe")
if changed == 0 and (bad_state != "PASS" or differing != 0):
    problems.append("the copy without the rule differs where no update changes")
if isinstance(changed, int) and changed > 0 and (bad_state != "FAIL" or differing == 0):
    problems.append("the copy without the rule does not fail where updates change")

print(f"{run:<14} copy {state:<6} without the rule {bad_state:<6} changed updates {changed:<4} "
      f"lock mismatches: {kinds['record']} records, {kinds['state']} state reads; "
      f"merges differing {differing} of {min(len(release_trace), len(bad_trace))}")
for line in first[:2]:
    print(f"  {line}")
for text in problems[:3]:
    print(f"  {run}: {text}")
if len(problems) > 3:
    print(f"  {run}: and {len(problems) - 3} more")
open(f"{without_rule}/{run}.kinds", "w").write(f"{kinds['record']} {kinds['state']}\n")
sys.exit(1 if problems else 0)
EOF
done

# over every run, the copy without the rule fails both a record and a loop-state read on the lock bit
records=0
reads=0
for run in $runs; do
  read -r record read_count < "$out/without_rule/sim/$run.kinds" 2> /dev/null || { status=1; continue; }
  records=$((records + record))
  reads=$((reads + read_count))
done
if [ "$records" -eq 0 ] || [ "$reads" -eq 0 ]; then
  echo "the copy without the rule failed $records records and $reads loop-state reads on the lock bit; both must fail"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "LOCK BENCH PASS"
else
  echo "LOCK BENCH FAIL"
fi
exit $status
