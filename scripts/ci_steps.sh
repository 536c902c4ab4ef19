#!/usr/bin/env bash
set -u

threads=${THREADS:-4}
levels="ddf_bank ddf_sig ddf_top"
passed=0
failed=0
failures=()
mkdir -p build/ci

# Every step runs even after a failure, so one landing shows all that is broken.
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 25 "$log"
    echo "FAIL $name ($((SECONDS - start)) s, log in $log)"
  fi
}

# SOURCES
step rtl-lint make rtl-lint
# The three levels' function checks run side by side, each with its own threads and folder.
for level in $levels; do
  signoff run signoff/$level.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/ci/signoff_$level \
    > build/ci/function-$level.out 2>&1 &
done
wait
for level in $levels; do
  step function-$level bash -c "cat build/ci/function-$level.out; grep -q '^SIGNOFF \(PARTIAL\|OPEN\|PASS\)' build/ci/function-$level.out"
done

# SYNTHESIS AND PLACEMENT
step synth make synth THREADS="$threads"

# The bank's global placement stops on SDC messages, unconstrained endpoints, illegal macros and open supplies,
# and its report is then held to the floorplan and scan targets.
step place-global-ddf_bank make pnr-ci THREADS="$threads" PNR_THREADS="$threads"

# FOUR-STATE RESET CHECK
step reset-xcheck make xcheck
step reset-xcheck-case make xcheck-case

# REVISION B HOOKS
# The three kept nets must be in the top's netlist with their function, and a netlist made without keep must fail.
step check-hooks make check-hooks
step check-hooks-case make check-hooks-case

# The floorplan check must refuse the kept bad report.
step floorplan-check-case make check-floorplan-case

# SIGN-OFF SCRIPTS
# Their full runs need routed levels, which CI does not build, so each is held to its failing case here.
step check-targets-case make check-targets-case
step signoff-verdict-case make signoff-verdict-case THREADS="$threads"
# make signoff's step order: a step whose build failed is not run, and the others are.
step signoff-steps-case make signoff-steps-case
step handoff-case make handoff-case
# The top's routing rules, which its final stage and revision B's respin call, on a small database.
step top-wire-rules-case make top-wire-rules-case
# The top's bump feed points in its sign-off configurations, held to a copy with one point moved.
step power-sources-case make power-sources-case

# EARLY CONSTRAINT CHECKS
for level in $levels; do
  step early-$level make early-$level THREADS="$threads"
done

if [ $failed -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
