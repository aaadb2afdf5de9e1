#!/usr/bin/env bash
# The whole sign-off of every level and the project's own checks, as 'make signoff' runs them once every level is
# laid out: the two partitions side by side, then the top, whose levels item reads the partitions' runs of the same
# GDS and RTL, and the project's own checks one after another beside the sign-off runs. Each level's output goes to
# build/signoff/LEVEL.log and the checks' to build/signoff/checks.log; each is shown when it ends.
#
# usage: scripts/signoff_all.sh PARTITION_THREADS TOP_THREADS CHECK...
# Exits non-zero if any level's run or any check fails, after every one has run.
set -u
if [ $# -lt 2 ]; then
  echo "usage: $0 PARTITION_THREADS TOP_THREADS CHECK..." >&2
  exit 2
fi
partition_threads=$1
top_threads=$2
shift 2
checks=("$@")
folder=build/signoff
mkdir -p "$folder"
command -v signoff > /dev/null || { echo "signoff: command not found"; exit 1; }

# one level's whole sign-off; its exit status is that of the sign-off command
level_run() {
  local level=$1 threads=$2 start=$SECONDS status=0
  signoff run "signoff/$level.toml" --out "$folder/$level" -j "$threads" > "$folder/$level.log" 2>&1 || status=$?
  # one write, so that the partitions' summaries do not interleave
  printf '%s\n%s\n' "== $level: sign-off ended with status $status after $(( (SECONDS - start) / 60 )) minutes ($folder/$level.log)" \
    "$(grep -E '^(PASS|FAIL|N/A|SKIP|ERROR) |^SIGNOFF ' "$folder/$level.log" || tail -n 20 "$folder/$level.log")"
  return $status
}

# the project's own checks, each judged by its exit status; their output is in the log
checks_run() {
  local status=0 check verdict summary=""
  for check in "${checks[@]}"; do
    echo "== make $check" >> "$folder/checks.log"
    if make --no-print-directory "$check" >> "$folder/checks.log" 2>&1; then verdict=pass; else verdict=FAIL; status=1; fi
    echo "== make $check: $verdict" >> "$folder/checks.log"
    summary+="make $check: $verdict"$'\n'
  done
  echo "== project's own checks ended with status $status ($folder/checks.log)"
  printf '%s' "$summary"
  return $status
}

: > "$folder/checks.log"
checks_run & checks_pid=$!
level_run hsb_lane "$partition_threads" & lane_pid=$!
level_run hsb_page_manager "$partition_threads" & manager_pid=$!
status=0
wait $lane_pid || status=1
wait $manager_pid || status=1
level_run hsb_top "$top_threads" || status=1
wait $checks_pid || status=1
echo "== whole sign-off and checks: $([ $status -eq 0 ] && echo 'every level and check passed' || echo 'a level or check failed')"
exit $status
