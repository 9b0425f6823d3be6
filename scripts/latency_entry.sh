#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# latency_entry.sh
# Queue entry of every measured block against the specification
# ----------------------------------------------------------------------------

set -uo pipefail

# Testbench folder: the release's, or a patched copy's
tb=${TB_DIR:-tb}

: "${BUILD_COMMAND:?the build command is not set}"
: "${CHECK_DIR:?the work folder is not set}"
: "${DESIGN_FILES:?the design files are not set}"

bench_files="$tb/fakeregfile_128x64.sv $tb/ICGx1_ASAP7_75t_L.sv $tb/ICGx3_ASAP7_75t_L.sv $tb/waveney_pcs_tb.sv $tb/latency_entry_check.sv"
# The runs that keep a port locked long enough to measure; a bench with more runs names them in
# LATENCY_ENTRY_RUNS
runs=${LATENCY_ENTRY_RUNS:-"workload permuted forty_hundred quad ready reconfigure skew_drift slips"}

# Build
mkdir -p "$CHECK_DIR"
for file in $DESIGN_FILES $bench_files; do
  if [ ! -r "$file" ]; then
    echo "latency entry: cannot read $file"
    echo "LATENCY ENTRY CHECK FAIL"
    exit 1
  fi
done
if ! $BUILD_COMMAND --Mdir "$CHECK_DIR/obj" -o bench -I$tb ${BENCH_DEFINES:-} $DESIGN_FILES $bench_files > "$CHECK_DIR/build.log" 2>&1; then
  tail -20 "$CHECK_DIR/build.log"
  echo "LATENCY ENTRY CHECK FAIL"
  exit 1
fi

# Runs, four at a time
for run in $runs; do
  "$CHECK_DIR/obj/bench" +test=$run +period_ns=0.909 > "$CHECK_DIR/$run.log" 2>&1 &
  while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
    sleep 1
  done
done
wait

# Verdict per run
failed=0
for run in $runs; do
  log=$CHECK_DIR/$run.log
  summary=$(grep -m 1 '^ENTRY [0-9]' "$log")
  if grep -qx 'BENCH PASS' "$log" && grep -qx 'ENTRY CHECK PASS' "$log"; then
    echo "latency entry: $run passed, $summary"
  else
    failed=1
    echo "latency entry: $run failed, ${summary:-no summary}, log in $log"
    grep -E '^(ENTRY CHECK FAIL|BENCH FAIL)' "$log"
  fi
done
if [ $failed -ne 0 ]; then
  echo "LATENCY ENTRY CHECK FAIL"
  exit 1
fi
echo "LATENCY ENTRY CHECK PASS"
