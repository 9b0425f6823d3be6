#!/bin/sh
# ----------------------------------------------------------------------------
# control_ring_run.sh
# Ring crossing unit bench over a range of ring periods
# ----------------------------------------------------------------------------

set -u

repo=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RING_RTL:-$repo/rtl}
work=${RING_WORK:-$repo/build/unit/control_ring}
mkdir -p "$work"
cd "$work" || exit 1

# Build
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -o ring_sim --Mdir obj --top-module control_ring_tb \
  "$rtl/sync_cell.sv" "$rtl/reset_sync.sv" "$rtl/ring_node.sv" "$rtl/reg_file.sv" \
  "$repo/tb/unit/control_ring_tb.sv" > build.log 2>&1 || { echo "FAIL build, see $work/build.log"; exit 1; }

# From just above the core period (0.909 ns) to 200 ns, at ratios that are
# neither whole numbers nor simple fractions
failures=0
for period in 0.93 1.31 2.77 6.1 10.0 14.3 19.7 23.9 37.1 58.3 97.7 201.1; do
  log=period_$period.log
  ./obj/ring_sim +ring_period_ns=$period > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    echo "PASS ring period $period ns: $(grep -E '^ring reset (of|pair)|^core reset' "$log" | tr '\n' ';')"
  else
    echo "FAIL ring period $period ns (exit $status), see $work/$log"
    grep -m 3 'BENCH FAIL' "$log"
    failures=$((failures + 1))
  fi
done

if [ $failures -eq 0 ]; then
  echo "ALL PASS"
else
  echo "$failures FAILED"
  exit 1
fi
