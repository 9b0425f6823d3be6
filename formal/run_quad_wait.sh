#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_quad_wait.sh
# Runs chosen quad wait tasks and states each result
# ----------------------------------------------------------------------------

set -u

# Settings
RUNS=${QUAD_WAIT_RUNS:?set QUAD_WAIT_RUNS to the tasks to run}
WORK=$(realpath -m "${CHECK_DIR:?set CHECK_DIR}")
HERE=$(cd "$(dirname "$0")" && pwd)

mkdir -p "$WORK"
cd "$HERE"

# One task at a time, each in its own folder
failed=0
for run in $RUNS; do
  rm -rf "$WORK/$run"
  mkdir -p "$WORK/$run"
  sby --prefix "$WORK/$run/quad_wait" -f quad_wait.sby "$run" > "$WORK/$run.log" 2>&1
  status=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$WORK/$run.log" | tail -n 1)
  mode=$(sed -n "s/^$run *\([a-z]*\).*/\1/p" quad_wait.sby | head -n 1)
  where=$(grep -o 'failed assertion .*' "$WORK/$run.log" | head -n 1)

  # Only an unbounded proof passes. A bounded run that finds nothing
  # reached its depth and no further.
  case "$mode:$status" in
    prove:PASS) echo "quad wait: $run proved" ;;
    bmc:PASS)   echo "quad wait: $run no trace up to depth $(sed -n 's/^bmc: depth //p' quad_wait.sby), not a proof"; failed=1 ;;
    *:FAIL)     echo "quad wait: $run refuted, $where"; failed=1 ;;
    *)          echo "quad wait: $run undecided (${status:-no result}), see $WORK/$run.log"; failed=1 ;;
  esac
done

if [ $failed -eq 0 ]; then
  echo "QUAD WAIT CHECK PASS"
else
  echo "QUAD WAIT CHECK FAIL"
fi
exit $failed
