#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MODEL_BUILD_DIR:-$root/build/model}
threads=${MODEL_THREADS:-2}
time_limit=${MODEL_TIME_LIMIT:-300}
only=${1:-}
mkdir -p "$out"

command -v rumur >/dev/null || { echo "FAIL rumur not found (apt-get install rumur)"; exit 1; }
command -v gcc >/dev/null || { echo "FAIL gcc not found"; exit 1; }

# name, model, expected outcome, constant overrides
configs=(
  "message_base|message_model.m|pass|"
  "message_two_leaves|message_model.m|pass|TILE_COUNT=2 RECORD_COUNT=2"
  "message_faults|message_model.m|pass|FAULT_BUDGET=1 CHECK_AGREEMENT=false RECORD_COUNT=3"
  "message_tie_agreement|message_model.m|dies issue different records|FAULT_BUDGET=1"
  "message_reset|message_model.m|pass|RESET_BUDGET=1 RECORD_COUNT=2"
  "message_short_reset_link|message_model.m|receive buffer entries are conserved|RESET_BUDGET=1 SHORT_RESET_LINK=true"
  "message_short_reset_tiles|message_model.m|engine entries are conserved|RESET_BUDGET=1 SHORT_RESET_TILES=true"
  "message_short_reset_root|message_model.m|root credit overflow|RESET_BUDGET=1 SHORT_RESET_TILES=true CHECK_ENGINE_LINK=false"
  "pipeline_base|pipeline_model.m|pass|"
  "pipeline_faults|pipeline_model.m|pass|FAULT_BUDGET=1 RECORD_COUNT=3"
  "pipeline_double_discard|pipeline_model.m|discard of an empty queue|FAULT_BUDGET=1 RECORD_COUNT=3 SUPPRESS_DISCARD_REDETECTION=false"
  "pipeline_double_move|pipeline_model.m|issue in a cycle that moves next_seq|FAULT_BUDGET=1 RECORD_COUNT=3 SUPPRESS_MOVE_REDETECTION=false"
)

failures=0
for entry in "${configs[@]}"; do
  IFS='|' read -r name model expect overrides <<<"$entry"
  if [[ -n "$only" && "$name" != $only ]]; then
    continue
  fi

  # constants
  source_file="$out/$name.m"
  cp "$here/$model" "$source_file"
  for pair in $overrides; do
    key=${pair%%=*}
    value=${pair#*=}
    if ! grep -q "^  $key: " "$source_file"; then
      echo "FAIL $name: no constant $key in $model"
      failures=$((failures + 1))
      continue 2
    fi
    sed -i "s/^  $key: .*;/  $key: $value;/" "$source_file"
  done

  # generate and compile
  if ! rumur --threads "$threads" --deadlock-detection off --max-errors 1 \
      --output "$out/$name.c" "$source_file" >"$out/$name.rumur.log" 2>&1; then
    echo "FAIL $name: rumur could not generate the verifier (see $out/$name.rumur.log)"
    failures=$((failures + 1))
    continue
  fi
  if ! gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >"$out/$name.gcc.log" 2>&1; then
    echo "FAIL $name: gcc could not compile the verifier (see $out/$name.gcc.log)"
    failures=$((failures + 1))
    continue
  fi

  # check
  start=$(date +%s.%N)
  timeout "$time_limit" "$out/$name" >"$out/$name.log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  states=$(sed -n 's/^\s*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1/p' "$out/$name.log" | tail -1)
  message=$(grep -A2 "error trace for the error" "$out/$name.log" | sed -n '3p' | sed 's/^\s*//')

  if [[ $status -eq 124 ]]; then
    outcome="timeout after ${time_limit} s"
  elif grep -q "No error found" "$out/$name.log"; then
    outcome="pass"
  elif grep -q "error(s) found" "$out/$name.log"; then
    outcome="error: $message"
  else
    outcome="crash (exit $status)"
  fi

  if [[ "$expect" == pass && "$outcome" == pass ]] \
     || [[ "$expect" != pass && "$outcome" == error:* && "$outcome" == *"$expect"* ]]; then
    verdict=PASS
  else
    verdict=FAIL
    failures=$((failures + 1))
  fi
  printf '%s %s: %s states in %.1f s, %s (expected %s)\n' \
    "$verdict" "$name" "${states:-?}" "$seconds" "$outcome" "$expect"
done

if [[ $failures -ne 0 ]]; then
  echo "model checks failed: $failures"
  exit 1
fi
echo "model checks passed"
