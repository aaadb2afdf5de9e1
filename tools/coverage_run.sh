#!/usr/bin/env bash
# usage: tools/coverage_run.sh LOG DATA PROGRAM [PLUSARGS..]
set -uo pipefail
log=$1
data=$2
program=$3
shift 3

rm -f "$data"
"$program" "$@" +verilator+seed+"${SEED:-1}" +verilator+coverage+file+"$data" > "$log" 2>&1
status=$?
verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1)
if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
  rm -f "$data"
  echo "FAIL $(basename "$data" .dat) $*, see $log"
  exit 1
fi
if [ ! -s "$data" ]; then
  echo "FAIL $(basename "$data" .dat) $*, no coverage written, see $log"
  exit 1
fi
echo "pass $(basename "$data" .dat) $*"
