#!/usr/bin/env bash
# Build and run one Murphi model: check.sh NAME MODEL EXPECT [sed expression ...]
# EXPECT is "pass", or a pattern (grep -E) of the failure that the run must end on.
set -euo pipefail

name=$1
model=$2
expect=$3
shift 3

out=${MODEL_BUILD:?}
threads=${MODEL_THREADS:-2}
limit=${MODEL_LIMIT:-300}
mkdir -p "$out"

# Constants are changed on a copy, so the committed model stays as specified.
edits=()
for expression in "$@"; do
  edits+=(-e "$expression")
done
if [ ${#edits[@]} -gt 0 ]; then
  sed "${edits[@]}" "$model" > "$out/$name.m"
else
  cp "$model" "$out/$name.m"
fi
for expression in "$@"; do
  pattern=$(printf '%s' "$expression" | sed -E 's/^s\/(.*)\/.*\/$/\1/')
  if grep -qE "$pattern" "$model"; then :; else
    echo "$name: edit '$expression' matches nothing in $model" >&2
    exit 1
  fi
done

# shellcheck disable=SC2206
options=(--threads "$threads" ${RUMUR_OPTIONS:-})
rumur "${options[@]}" --output "$out/$name.c" "$out/$name.m"
cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

start=$(date +%s)
set +e
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
status=$?
set -e
seconds=$(( $(date +%s) - start ))
states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -1 || true)

if [ $status -eq 124 ]; then
  echo "$name: FAIL, time-out after $limit s"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
    echo "$name: pass, $states, $seconds s"
    exit 0
  fi
  echo "$name: FAIL, see $out/$name.log"
  exit 1
fi
found=$(grep -A2 "trace for the error" "$out/$name.log" | sed -n 3p | sed -E 's/^[[:space:]]+//; s/^Assertion failed: [^ ]+ //' || true)
if [ $status -ne 0 ] && printf '%s\n' "$found" | grep -qE "$expect"; then
  echo "$name: fails as expected ($found), $states, $seconds s"
  exit 0
fi
echo "$name: FAIL, expected the run to end on '$expect' (exit $status), see $out/$name.log"
exit 1
