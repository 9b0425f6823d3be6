#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_flush.sh
# Scan shift simulation through every chain of a netlist
# ----------------------------------------------------------------------------

set -uo pipefail

# Testbench folder: the release's, or a patched copy's
tb=${TB_DIR:-tb}

: "${SIMULATE:?the simulator command is not set}"
: "${CHECK_DIR:?the work folder is not set}"
: "${NETLIST:?the netlist is not set}"
: "${CELL_MODELS:?the cell models are not set}"
: "${CHAINS:?the chain table is not set}"

list=$CHECK_DIR/flush_files.f
log=$CHECK_DIR/scan_flush.log

# File list
mkdir -p "$CHECK_DIR"
rm -f "$log"
for file in "$CELL_MODELS" $tb/ICGx1_ASAP7_75t_L.sv $tb/ICGx3_ASAP7_75t_L.sv $tb/fakeregfile_128x64.sv "$NETLIST" \
            $tb/scan_flush_tb.sv "$CHAINS"; do
  if [ ! -r "$file" ]; then
    echo "scan flush: cannot read $file"
    echo "SCAN FLUSH FAIL"
    exit 1
  fi
done
printf '%s\n' "$CELL_MODELS" $tb/ICGx1_ASAP7_75t_L.sv $tb/ICGx3_ASAP7_75t_L.sv $tb/fakeregfile_128x64.sv "$NETLIST" \
  $tb/scan_flush_tb.sv > "$list"

# Run and verdict
start=$(date +%s)
$SIMULATE "$list" +chains="$CHAINS" > "$log" 2>&1
status=$?
grep -E '^(scan flush:|SCAN FLUSH)' "$log"
grep -i -m 10 'error' "$log"
echo "scan flush: $(( $(date +%s) - start )) s"
if [ $status -ne 0 ] || ! grep -qx 'SCAN FLUSH PASS' "$log"; then
  echo "scan flush: failed with exit $status, log in $log"
  exit 1
fi
