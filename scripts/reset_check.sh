#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# reset_check.sh
# Four-state reset check of the RTL or a netlist
# ----------------------------------------------------------------------------

set -uo pipefail

# Testbench folder: the release's, or a patched copy's
tb=${TB_DIR:-tb}

: "${SIMULATE:?the simulator command is not set}"
: "${CHECK_DIR:?the work folder is not set}"
: "${DESIGN_FILES:?the design files are not set}"

bench_files="$tb/fakeregfile_128x64.sv $tb/ICGx1_ASAP7_75t_L.sv $tb/ICGx3_ASAP7_75t_L.sv $tb/clock_gate_check.sv $tb/reset_check_tb.sv"
list=$CHECK_DIR/files.f
log=$CHECK_DIR/reset_check.log

# File list
mkdir -p "$CHECK_DIR"
rm -f "$log"
for file in $DESIGN_FILES $bench_files; do
  if [ ! -r "$file" ]; then
    echo "reset check: cannot read $file"
    echo "RESET CHECK FAIL"
    exit 1
  fi
  echo "$file"
done > "$list"

# Run and verdict
$SIMULATE "$list" > "$log" 2>&1
status=$?
grep -E '^(reset check:|RESET CHECK)' "$log"
grep -i -m 10 'error' "$log"
if [ $status -ne 0 ] || ! grep -qx 'RESET CHECK PASS' "$log"; then
  echo "reset check: failed with exit $status, log in $log"
  exit 1
fi
