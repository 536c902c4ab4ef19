#!/usr/bin/env bash
# Runs make on each step in the order given, each even when one before it
# failed, and fails at the end if any did.
#
#   signoff_steps.sh STEP[:NEED,NEED...] ...
#
# A step whose NEED failed or was not run is not run, and counts as failed,
# since what it would judge was not built. MAKE_COMMAND (default: make)
# runs each step.
set -u

make_command=${MAKE_COMMAND:-make}
failed=()
ran=()

contains() {
  local item=$1
  shift
  local each
  for each in "$@"; do
    [ "$each" = "$item" ] && return 0
  done
  return 1
}

if [ $# -eq 0 ]; then
  echo "SIGN-OFF FAIL: no steps given"
  exit 2
fi

for entry in "$@"; do
  step=${entry%%:*}
  needs=""
  if [ "$entry" != "$step" ]; then
    needs=${entry#*:}
  fi
  missing=()
  for need in ${needs//,/ }; do
    if ! contains "$need" "${ran[@]}" || contains "$need" "${failed[@]}"; then
      missing+=("$need")
    fi
  done
  if [ ${#missing[@]} -gt 0 ]; then
    echo "=== $step: not run, since ${missing[*]} failed or did not run"
    failed+=("$step")
    ran+=("$step")
    continue
  fi
  echo "=== $step"
  if ! $make_command --no-print-directory "$step"; then
    failed+=("$step")
  fi
  ran+=("$step")
done

steps=()
for entry in "$@"; do
  steps+=("${entry%%:*}")
done
if [ ${#failed[@]} -gt 0 ]; then
  echo "SIGN-OFF FAIL: ${failed[*]}"
  exit 1
fi
echo "SIGN-OFF PASS: ${steps[*]}"
