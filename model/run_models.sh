#!/bin/sh
# Protocol models: each must pass as committed and fail in each broken variant
set -eu

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-$here/../build/model}
threads=${MODEL_THREADS:-2}
cc=${CC:-cc}
mkdir -p "$out"

if ! command -v rumur >/dev/null 2>&1; then
  echo "model: rumur not found (Debian package rumur)" >&2
  exit 2
fi

failures=0

# run NAME MODEL EDIT EXPECT
# EDIT is a sed script applied to the model, EXPECT is empty for a model that
# must pass, else a message its run must report.
run() {
  name=$1
  model=$2
  edit=$3
  expect=$4

  sed "$edit" "$here/$model.m" > "$out/$name.m"
  if [ -n "$edit" ] && cmp -s "$here/$model.m" "$out/$name.m"; then
    echo "FAIL $name: variant edit changed nothing"
    failures=$((failures + 1))
    return
  fi

  if ! rumur --quiet --threads "$threads" --deadlock-detection off \
      --colour off --output "$out/$name.c" "$out/$name.m" > "$out/$name.gen.log" 2>&1; then
    echo "FAIL $name: rumur could not generate the checker"
    failures=$((failures + 1))
    return
  fi
  if ! $cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    echo "FAIL $name: checker did not compile"
    failures=$((failures + 1))
    return
  fi

  status=0
  timeout 300 "$out/$name" > "$out/$name.log" 2>&1 || status=$?
  states=$(grep -Eo '[0-9]+ states' "$out/$name.log" | tail -1 || true)

  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: ran past five minutes"
    failures=$((failures + 1))
  elif [ -z "$expect" ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
      echo "pass $name: $states"
    else
      reason=$(awk '/error trace for/ { found = 1; next } /violated/ { print; exit } found && NF { print; exit }' "$out/$name.log" | sed 's/^[[:space:]]*//')
      echo "FAIL $name: ${reason:-exit $status}"
      failures=$((failures + 1))
    fi
  else
    if [ "$status" -ne 0 ] && grep -qF "$expect" "$out/$name.log"; then
      echo "pass $name: fails as expected with \"$expect\""
    else
      echo "FAIL $name: expected \"$expect\", exit $status"
      failures=$((failures + 1))
    fi
  fi
}

# line port
run line_port line_port '' ''
run line_port_stale_ack line_port \
  's/DropStaleAcknowledge: true/DropStaleAcknowledge: false/' \
  'acknowledgement with no write-back outstanding'
run line_port_torn line_port \
  's/HoldWholeWriteback: true/HoldWholeWriteback: false/' \
  'controller: read inside a write-back'
run line_port_no_resend line_port \
  's/ResendAfterChannelReset: true/ResendAfterChannelReset: false/' \
  'invariant "every answered update is current" failed'

# lane pipeline
run lane_pipeline lane_pipeline '' ''
run lane_pipeline_as_planned lane_pipeline \
  's/VictimWaitsForOlder: true/VictimWaitsForOlder: false/; s/VictimClearsValid: true/VictimClearsValid: false/' \
  'invariant "every answered update is in the cache or memory" failed'
run lane_pipeline_victim_at_miss lane_pipeline \
  's/VictimWaitsForOlder: true/VictimWaitsForOlder: false/' \
  'invariant "every answered update is in the cache or memory" failed'
run lane_pipeline_victim_stays_valid lane_pipeline \
  's/VictimClearsValid: true/VictimClearsValid: false/' \
  'invariant "every answered update is in the cache or memory" failed'
run lane_pipeline_replay_parks lane_pipeline \
  's/CheckSkipsReplaying: true/CheckSkipsReplaying: false/' \
  'liveness property "the lane drains" violated'
run lane_pipeline_no_forward lane_pipeline \
  's/ForwardToC1: true/ForwardToC1: false/' \
  'operation missed the previous update of its key'
run lane_pipeline_tag_word lane_pipeline \
  's/DirtyInTagWord: false/DirtyInTagWord: true/' \
  'invariant "a valid line that differs from memory is dirty" failed'

if [ "$failures" -ne 0 ]; then
  echo "model: $failures check(s) failed, logs in $out"
  exit 1
fi
echo "model: all checks passed"
