#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# gate_check.sh
# Bench runs with a watch on every clock gate
# ----------------------------------------------------------------------------

set -uo pipefail

# Testbench folder: the release's, or a patched copy's
tb=${TB_DIR:-tb}

: "${SIMULATE:?the simulator command is not set}"
: "${CHECK_DIR:?the work folder is not set}"
: "${DESIGN_FILES:?the design files are not set}"
: "${GATE_CHECK_RUNS:?the bench runs are not set}"
: "${GATE_CHECK_PERIOD_NS:?the core clock period is not set}"

bench_files="$tb/fakeregfile_128x64.sv $tb/ICGx1_ASAP7_75t_L.sv $tb/clock_gate_watch.sv $tb/waveney_pcs_tb.sv"
list=$CHECK_DIR/files.f

# File list
mkdir -p "$CHECK_DIR"
rm -f "$CHECK_DIR"/*.log
for file in $DESIGN_FILES $bench_files; do
  if [ ! -r "$file" ]; then
    echo "gate check: cannot read $file" >&2
    echo "GATE CHECK FAIL" >&2
    exit 1
  fi
  echo "$file"
done > "$list"
echo "+incdir+$tb" >> "$list"

# Runs side by side
declare -A pids
for run in $GATE_CHECK_RUNS; do
  # A define's string quotes would be lost in the file list, so defines go on the command line
  $SIMULATE "$list" ${BENCH_DEFINES:-} "+test=$run" "+period_ns=$GATE_CHECK_PERIOD_NS" +gate_watch \
    > "$CHECK_DIR/$run.log" 2>&1 &
  pids[$run]=$!
done

# Verdict of each run
failed=0
for run in $GATE_CHECK_RUNS; do
  wait "${pids[$run]}"
  status=$?
  log=$CHECK_DIR/$run.log
  grep -E '^clock gates:' "$log" | sed "s/^/$run: /"
  if [ $status -ne 0 ] || [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)" != "BENCH PASS" ] \
     || grep -qE '^ERROR' "$log"; then
    grep -m 5 -E '^(ERROR|BENCH FAIL)' "$log" | sed "s/^/$run: /"
    echo "gate check: run $run failed with exit $status, log in $log"
    failed=1
  fi
done
if [ $failed -ne 0 ]; then
  echo "GATE CHECK FAIL"
  exit 1
fi
echo "GATE CHECK PASS"
