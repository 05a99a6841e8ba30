#!/bin/bash
# usage: scripts/step_run.sh NAME COMMAND...
# Runs COMMAND as the step NAME with its output in STEP_DIR/NAME.log (STEP_DIR is build/steps unless set),
# adds its lines to STEP_DIR/steps.tsv and exits with the command's status.
set -u

if [ $# -lt 2 ] || [[ ! $1 =~ ^[A-Za-z0-9][A-Za-z0-9._-]*$ ]]; then
  echo "usage: $0 NAME COMMAND..., NAME one word of letters, digits, dots, dashes and underscores" >&2
  exit 2
fi
name=$1
shift

folder=${STEP_DIR:-build/steps}
table=$folder/steps.tsv
log=$folder/$name.log
usage=$folder/$name.time
timer=/usr/bin/time
mkdir -p "$folder" || exit 2
if [ ! -x $timer ]; then
  echo "step $name: $timer is missing, so the step's peak memory cannot be measured" >&2
  exit 2
fi

# steps run side by side: each line goes out in one write to a file opened for appending, and only the
# first step to find the table missing writes its header
( set -C; printf 'event\tstep\tstart\tend\twall_s\tstatus\tpeak_kb\tlog\n' > "$table" ) 2> /dev/null
start=$(date +%s)
printf 'start\t%s\t%s\t-\t-\t-\t-\t%s\n' "$name" "$start" "$log" >> "$table"

# %M is the largest resident set of any one process of the step, not the sum over its tree
$timer -f 'peak_kb %M' -o "$usage" "$@" > "$log" 2>&1
status=$?
end=$(date +%s)

peak=$(sed -n 's/^peak_kb \([0-9][0-9]*\)$/\1/p' "$usage" 2> /dev/null)
printf 'end\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n' "$name" "$start" "$end" $((end - start)) $status "${peak:--}" "$log" >> "$table"

if [ -n "$peak" ]; then
  echo "step $name: status $status after $((end - start)) s, peak $((peak / 1024)) MB, log $log"
else
  echo "step $name: status $status after $((end - start)) s, no peak memory in $usage, log $log"
fi
if [ $status -ne 0 ]; then
  tail -n 15 "$log" | sed "s/^/  $name: /"
fi
exit $status
