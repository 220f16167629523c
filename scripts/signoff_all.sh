#!/usr/bin/env bash
# rebuilds both levels to GDS from committed files, then runs sign-off and the project's own checks
set -u
cd "$(dirname "$0")/.."

results=build/signoff_all
mkdir -p "$results"
summary=$results/summary.txt
: > "$summary"
status=0

note() {
  echo "$*" | tee -a "$summary"
}

# one line a step in the stage-time list, as the flow stages write theirs
timed() {
  local name=$1 start=$2
  echo "$(date -u +%FT%TZ) $name $(( $(date +%s) - start )) s" >> build/stage_times.txt
}

# flow
# the views follow the routed slice, so they are made by a make of their own once it exists
for goal in slice-final slice-views top-final; do
  if make "$goal" > "$results/make_$goal.log" 2>&1; then
    note "BUILT $goal"
  else
    note "FAIL $goal (log: $results/make_$goal.log)"
    tail -n 20 "$results/make_$goal.log"
    exit 1
  fi
done

# sign-off, both levels side by side
for level in baltrum_slice baltrum_top; do
  ( start=$(date +%s)
    signoff run signoff/$level.toml --out build/signoff/$level -j 4 > "$results/signoff_$level.log" 2>&1
    timed "$level signoff" "$start" ) &
done
wait
for level in baltrum_slice baltrum_top; do
  verdict=$(grep -E "^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)" "$results/signoff_$level.log" | tail -n 1)
  note "${verdict:-SIGNOFF ERROR (no verdict)} $level"
  case "$verdict" in
    "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;;
    *) status=1 ;;
  esac
done

# own checks
# a miss counts as open only when signoff/pending lists it under its key
for check in flat-timing clock-arrivals hold-area slvt-share idle-power four-state scan-shift; do
  key=${check//-/_}
  start=$(date +%s)
  make "$check" > "$results/$key.log" 2>&1
  check_status=$?
  timed "check $check" "$start"
  if [ $check_status -eq 0 ]; then
    note "PASS $check"
  elif grep -q "^$key[[:space:]]" signoff/pending; then
    note "OPEN $check (signoff/pending: $key)"
  else
    note "FAIL $check (log: $results/$key.log)"
    status=1
  fi
done

exit $status
