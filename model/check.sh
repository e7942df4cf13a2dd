#!/bin/bash
# Runs each protocol model, then each with one rule of the plan broken, which
# must fail with the named assertion.
set -euo pipefail
out=${1:-build/model}
threads=${THREADS:-4}
mkdir -p "$out"

run() {
  local name=$1 model=$2 edit=$3 expect=$4
  sed -e "$edit" "model/$model.m" > "$out/$name.m"
  rumur "$out/$name.m" --output "$out/$name.c"
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
  if timeout 300 "$out/$name" --threads "$threads" > "$out/$name.log" 2>&1; then
    result="no error"
  else
    result=$(grep -m1 -E "failed|Assertion" "$out/$name.log" || echo "error without a message")
  fi
  if [ -z "$expect" ]; then
    [ "$result" = "no error" ] || { echo "FAIL $name: $result"; return 1; }
  else
    grep -q "$expect" <<< "$result" || { echo "FAIL $name: expected '$expect', got '$result'"; return 1; }
  fi
  echo "ok   $name: $result ($(grep -m1 'states,' "$out/$name.log" | xargs))"
}

run update_protocol update_protocol "" ""
# the replay is safe even without the drain wait, since its writes travel
# behind every lookup issued before the flip; the engine waits all the same
run update_no_drain update_protocol "s/REPLAY_WAITS_FOR_DRAIN: true/REPLAY_WAITS_FOR_DRAIN: false/" ""
run update_flip_at_accept update_protocol "s/FLIP_IN_WRITE_SLOT: true/FLIP_IN_WRITE_SLOT: false/" "incomplete or stale copy"
run issue_pipeline issue_pipeline "" ""
run issue_always_compensate issue_pipeline "s/SKIP_COMPENSATION_WHEN_LATE: true/SKIP_COMPENSATION_WHEN_LATE: false/" "uncontended latency differs"
run issue_late_write issue_pipeline "s/WRITE_OFFSET: 0/WRITE_OFFSET: 1/" "write meets lookup"
