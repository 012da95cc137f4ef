#!/usr/bin/env bash
# Builds every release and signs each off as soon as its layout is done
#
# Arguments are release:make-target:configuration:status-file, in build order.
# The builds run one after the other in one background chain, so no two makes
# share the build tree. The sign-offs only read what a finished build left, so
# they run beside the chain, SIGNOFF_PARALLEL at a time, and the project's own
# checks start once the chain is done. Every step runs even if one before it
# failed; the script fails if any did.
set -uo pipefail

build=${BUILD:-build}
parallel=${SIGNOFF_PARALLEL:-1}
threads=${SIGNOFF_THREADS:-${THREADS:-8}}
flags=${SIGNOFF_FLAGS:-}
marks=$build/signoff_marks
rm -rf "$marks"
mkdir -p "$marks"

# Builds
(
  for item in "$@"; do
    IFS=: read -r release target config status <<< "$item"
    start=$(date +%s)
    if make --no-print-directory $target > "$marks/$release.build.log" 2>&1; then
      echo "built $release in $(( $(date +%s) - start )) s" | tee "$marks/$release.ready"
    else
      tail -n 30 "$marks/$release.build.log"
      echo "build of $release FAILED, see $marks/$release.build.log" | tee "$marks/$release.failed"
    fi
  done
  touch "$marks/chain.done"
) &
chain=$!

# Own checks, once every build is done
(
  while [ ! -e "$marks/chain.done" ]; do sleep 20; done
  start=$(date +%s)
  scripts/run_tests.sh $OWN_CHECKS > "$marks/own_checks.log" 2>&1
  echo $? > "$marks/own_checks.status"
  echo "own checks ended in $(( $(date +%s) - start )) s: $(tail -n 1 "$marks/own_checks.log")"
) &
checks=$!

# Sign-offs, in build order, SIGNOFF_PARALLEL at a time
running=()
for item in "$@"; do
  IFS=: read -r release target config status <<< "$item"
  while [ ! -e "$marks/$release.ready" ] && [ ! -e "$marks/$release.failed" ]; do sleep 20; done
  while [ "$(jobs -rp | grep -v -e "^$chain\$" -e "^$checks\$" | wc -l)" -ge "$parallel" ]; do sleep 20; done
  if [ -e "$marks/$release.failed" ]; then
    echo 1 > "$status"
    continue
  fi
  (
    start=$(date +%s)
    signoff run "$config" -j "$threads" $flags > "$marks/$release.signoff.log" 2>&1
    echo $? > "$status"
    echo "sign-off of $release in $(( $(date +%s) - start )) s: $(tail -n 1 "$marks/$release.signoff.log")"
  ) &
done
wait

cat "$marks/own_checks.log"
failed=0
for item in "$@"; do
  IFS=: read -r release target config status <<< "$item"
  [ "$(cat "$status" 2>/dev/null)" = 0 ] || { echo "sign-off of $release did not pass"; failed=1; }
done
[ "$(cat "$marks/own_checks.status" 2>/dev/null)" = 0 ] || { echo "own checks did not all pass"; failed=1; }
exit $failed
