#!/bin/bash
# usage: scripts/memory_sampler.sh [OUTPUT [PID]]
# Writes the machine's used memory (MemTotal - MemAvailable, kB) every 5 s to OUTPUT, build/steps/memory.tsv
# unless given, until it is stopped or the process PID (its parent unless given) ends.
set -u

output=${1:-${STEP_DIR:-build/steps}/memory.tsv}
interval=5
watched=${2:-$PPID}

sample() {
  local key value unit total='' available=''
  while read -r key value unit; do
    case $key in
      MemTotal:) total=$value ;;
      MemAvailable:) available=$value ;;
    esac
  done < /proc/meminfo
  if [ -z "$total" ] || [ -z "$available" ]; then
    echo "memory sampler: /proc/meminfo gives no MemTotal or MemAvailable" >&2
    exit 1
  fi
  printf '%s\t%s\n' "$(date +%s)" $((total - available)) >> "$output"
}

mkdir -p "$(dirname "$output")" || exit 1
printf 'time\tused_kb\n' > "$output" || exit 1

# a last sample when stopped, so that the series reaches past the end of the last step
pause=''
trap '[ -n "$pause" ] && kill "$pause" 2> /dev/null; sample; exit 0' TERM INT HUP

# the process that owns the run is watched as well, because a make killed outright never stops its sampler
while kill -0 "$watched" 2> /dev/null; do
  sample
  sleep $interval &
  pause=$!
  wait $pause
done
