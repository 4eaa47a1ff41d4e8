#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${MODEL_OUT:-$root/build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$out"

# CONFIGURATIONS
# name, model, expected result ("pass" or text that the failure must print), settings.
# A setting NAME=VALUE replaces one constant of the model, and a setting that starts
# with -- goes to rumur.
configs=(
  "message|dmu_message|pass|"
  "message_case1_ownership|dmu_message|invariant \"one access per address on the wire\" failed|TIMEOUT_MIN_RULE=false"
  "message_case1_data|dmu_message|invariant \"final memory holds the last write\" failed|TIMEOUT_MIN_RULE=false OWNERSHIP_CHECK=false FAULTS=0"
  "message_no_drain|dmu_message|response taken by another access|DRAIN_RULE=false OWNERSHIP_CHECK=false"
  "message_no_generation|dmu_message|response taken by another access|GENERATIONS=1"
  "message_no_resend|dmu_message|deadlock|RESENDS=0"
  "message_no_resend_liveness|dmu_message|liveness property \"every accepted access retires\" violated|RESENDS=0 --deadlock-detection=off"
  "pipeline|dmu_pipeline|pass|"
  "pipeline_r7|dmu_pipeline|release without a successor|SUCCESSOR_STAGES=2"
  "pipeline_return_first|dmu_pipeline|deadlock|HIT_BEFORE_RETURN=false"
  "pipeline_answered_excluded|dmu_pipeline|pass|HIT_BEFORE_RETURN=false ANSWERED_ENTRY_EXCLUDED=true"
  "pipeline_release_1_0|dmu_pipeline|invariant \"no pending-send bit outlives its tag\" failed|EXPIRY_SEES_ANSWER=false"
  "pipeline_release_1_0_in_bound|dmu_pipeline|pass|EXPIRY_SEES_ANSWER=false LATE_ANSWERS=false"
  "pipeline_send_beside_retire|dmu_pipeline|retired tag sent again|RETIRE_BLOCKS_SEND=false"
  "pipeline_no_sit_out|dmu_pipeline|invariant \"one copy of a tag in the read stage and the slots\" failed|GRANT_SITS_OUT=false"
  "pipeline_room_without_read|dmu_pipeline|send slot overwritten|ENTRIES=3 ROOM_COUNTS_READ=false"
)

fail() {
  echo "FAIL $1: $2"
  failures=$((failures + 1))
}

run_config() {
  local name=$1 model=$2 expect=$3 settings=$4
  local source=$out/$name.m
  local options=()

  cp "$root/model/$model.m" "$source" || { fail "$name" "cannot copy $model.m"; return; }
  for setting in $settings; do
    if [[ $setting == --* ]]; then
      options+=("$setting")
      continue
    fi
    local constant=${setting%%=*} value=${setting#*=}
    local count
    count=$(grep -cE "^[[:space:]]*$constant:[^;]*;" "$source")
    if [ "$count" != 1 ]; then
      fail "$name" "constant $constant found $count times"
      return
    fi
    sed -i -E "s/^([[:space:]]*$constant:[[:space:]]*)[^;]*;/\1$value;/" "$source"
  done

  if ! rumur --quiet --threads "$threads" "${options[@]}" --output "$out/$name.c" "$source" > "$out/$name.rumur.log" 2>&1; then
    fail "$name" "rumur could not translate the model, see $out/$name.rumur.log"
    return
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    fail "$name" "the verifier did not compile, see $out/$name.cc.log"
    return
  fi

  local start=$SECONDS status
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  local seconds=$((SECONDS - start))
  local explored
  explored=$(grep -E "states, .* rules fired" "$out/$name.log" | sed -E 's/^[[:space:]]*//')

  if [ "$status" = 124 ]; then
    fail "$name" "over the limit of $limit s"
  elif [ "$expect" = pass ]; then
    if [ "$status" = 0 ] && grep -q "No error found" "$out/$name.log"; then
      echo "PASS $name: $explored ($seconds s)"
    else
      fail "$name" "$(grep -A2 'error trace for' "$out/$name.log" | tail -1 | sed -E 's/^[[:space:]]*//')"
    fi
  else
    # Counterexample configurations must fail, and with the property named.
    if [ "$status" != 0 ] && grep -qF "$expect" "$out/$name.log"; then
      echo "PASS $name: counterexample as expected ($expect), $explored ($seconds s)"
    elif [ "$status" = 0 ]; then
      fail "$name" "no counterexample found, expected: $expect"
    else
      fail "$name" "failed otherwise than expected, see $out/$name.log"
    fi
  fi
}

# RUN
command -v rumur > /dev/null || { echo "FAIL: rumur not found"; exit 1; }
command -v cc > /dev/null || { echo "FAIL: cc not found"; exit 1; }

failures=0
selected=0
for config in "${configs[@]}"; do
  IFS='|' read -r name model expect settings <<< "$config"
  if [ $# -gt 0 ] && [[ " $* " != *" $name "* ]]; then
    continue
  fi
  selected=$((selected + 1))
  run_config "$name" "$model" "$expect" "$settings"
done

if [ "$selected" = 0 ]; then
  echo "FAIL: no configuration selected"
  exit 1
fi
if [ "$failures" != 0 ]; then
  echo "MODEL FAIL ($failures of $selected)"
  exit 1
fi
echo "MODEL PASS ($selected configurations)"
