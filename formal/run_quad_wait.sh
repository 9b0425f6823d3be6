#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_quad_wait.sh
# Runs chosen quad wait tasks and states each result
# ----------------------------------------------------------------------------

set -u

# Settings
RUNS=${QUAD_WAIT_RUNS:?set QUAD_WAIT_RUNS to the tasks to run}
JOBS=${QUAD_WAIT_JOBS:-4}
WORK=$(realpath -m "${CHECK_DIR:?set CHECK_DIR}")
HERE=$(cd "$(dirname "$0")" && pwd)
SOURCES=(waveney_pkg.sv slot_demux.sv slot_writer.sv deskew_bank.sv deskew_ram.sv reorder.sv)

mkdir -p "$WORK"
cd "$HERE"

# RTL under check
QUAD_WAIT_RTL=$(realpath -m "${QUAD_WAIT_RTL:?set QUAD_WAIT_RTL to the RTL folder}")
export QUAD_WAIT_RTL
for source in "${SOURCES[@]}"; do
  if [ ! -f "$QUAD_WAIT_RTL/$source" ]; then
    echo "quad wait: $QUAD_WAIT_RTL/$source is missing"
    echo "QUAD WAIT CHECK FAIL"
    exit 1
  fi
done
digest=$(cd "$QUAD_WAIT_RTL" && cat "${SOURCES[@]}" | sha1sum | cut -c1-12)
echo "quad wait: RTL $QUAD_WAIT_RTL ($digest), $JOBS tasks at a time"

# One task, in its own folder, with its result in one line
run_task() {
  local run=$1
  local log="$WORK/$run.log"
  local config mode depth status step

  rm -rf "${WORK:?}/$run"
  mkdir -p "$WORK/$run"
  start=$(date +%s)
  sby --prefix "$WORK/$run/quad_wait" -f quad_wait.sby "$run" > "$log" 2>&1
  seconds=$(( $(date +%s) - start ))

  config=$(sby --dumpcfg quad_wait.sby "$run")
  mode=$(sed -n 's/^mode //p' <<< "$config")
  depth=$(sed -n 's/^depth //p' <<< "$config" | tail -n 1)
  status=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$log" | tail -n 1)
  step=$(grep -o -E '(failed assertion|reached cover statement) .* step [0-9]+' "$log" | head -n 1 | grep -o '[0-9]*$')

  # A bounded run that finds nothing reached its depth and no further. A
  # proof passes only when it closes.
  case "$mode:$status" in
    prove:PASS) echo "ok   $run proved (${seconds} s)" ;;
    bmc:PASS)   echo "ok   $run no trace to step $depth, bounded, not a proof (${seconds} s)" ;;
    cover:PASS) echo "ok   $run slip reached at step ${step:-?} (${seconds} s)" ;;
    cover:FAIL) echo "FAIL $run slip not reached to step $depth (${seconds} s)" ;;
    *:FAIL)     echo "FAIL $run refuted at step ${step:-?} (${seconds} s), trace in $WORK/$run" ;;
    *)          echo "FAIL $run undecided (${status:-no result}, ${seconds} s), see $log" ;;
  esac > "$WORK/$run.result"
}

# Up to JOBS tasks at a time
for run in $RUNS; do
  while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do
    wait -n
  done
  run_task "$run" &
done
wait

failed=0
for run in $RUNS; do
  line=$(cat "$WORK/$run.result" 2>/dev/null || echo "FAIL $run gave no result")
  echo "quad wait: $line"
  case "$line" in
    ok*) ;;
    *) failed=1 ;;
  esac
done

if [ $failed -eq 0 ]; then
  echo "QUAD WAIT CHECK PASS"
else
  echo "QUAD WAIT CHECK FAIL"
fi
exit $failed
