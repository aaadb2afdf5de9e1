#!/usr/bin/env bash
# usage: tools/poppy_run.sh LOG TOP FILELIST [WORDS..]
set -uo pipefail
log=$1
top=$2
list=$3
shift 3

${POPPY:-poppy} sim -f "$list" --top "$top" --threads "${THREADS:-4}" --seed "${SEED:-1}" "$@" > "$log" 2>&1
status=$?
verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1)
if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
  echo "FAIL $(basename "$log" .log), see $log"
  exit 1
fi
echo "pass $(basename "$log" .log)"
