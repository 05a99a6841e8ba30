#!/bin/sh
# usage: tools/simulate.sh LOG TOP [FILE | -DNAME | +PLUSARG]..
# Poppy compiles and runs in one call, in four states, and exits 1 on $error, $fatal or a failed
# assertion. Specify blocks are left out, so that the kit's cell models run at zero delay.
log=$1
top=$2
shift 2
mkdir -p "$(dirname "$log")"

timeout 900 poppy sim --top "$top" --threads 4 --build-threads 4 --seed 1 -nospecify "$@" > "$log" 2>&1
status=$?

grep -E '^(ERROR|FATAL)|error:' "$log" | head -n 10
exit $status
