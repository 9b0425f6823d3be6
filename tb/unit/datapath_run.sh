#!/bin/sh
# ----------------------------------------------------------------------------
# datapath_run.sh
# Builds and runs the data path unit benches
# ----------------------------------------------------------------------------

set -u

# Names of traffic cases to run, all when none are given
selected="$*"

repo=$(cd "$(dirname "$0")/../.." && pwd)
work="$repo/build/unit/datapath"
mkdir -p "$work"
cd "$work" || exit 1

# Build
common="--binary --timing -j 4 --assert --timescale 1ns/1ps -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDPARAM"

verilator $common -o datapath_sim --Mdir obj --top-module datapath_tb \
  "$repo/rtl/waveney_pkg.sv" "$repo/rtl/slot_demux.sv" "$repo/rtl/slot_writer.sv" \
  "$repo/rtl/deskew_ram.sv" "$repo/rtl/deskew_bank.sv" "$repo/rtl/reorder.sv" \
  "$repo/tb/fakeregfile_128x64.sv" "$repo/tb/unit/datapath_clock_gate.sv" \
  "$repo/tb/unit/datapath_tb.sv" > build.log 2>&1 || { echo "FAIL build, see $work/build.log"; exit 1; }

verilator $common -o checks_sim --Mdir obj_checks --top-module datapath_checks_tb \
  "$repo/rtl/waveney_pkg.sv" "$repo/rtl/slot_writer.sv" "$repo/rtl/deskew_ram.sv" \
  "$repo/rtl/deskew_bank.sv" "$repo/tb/fakeregfile_128x64.sv" \
  "$repo/tb/unit/datapath_clock_gate.sv" "$repo/tb/unit/datapath_checks_tb.sv" \
  > build_checks.log 2>&1 || { echo "FAIL build, see $work/build_checks.log"; exit 1; }

failures=0

# Traffic cases: name and plusargs
run_case() {
  name=$1
  shift
  if [ -n "$selected" ] && ! echo " $selected " | grep -q " $name "; then
    return
  fi
  ./obj/datapath_sim "$@" > "$name.log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q '^PASS' "$name.log"; then
    echo "PASS $name: $(grep -E 'RESULT (blocks|late|latency|port . latency .* \.\.)' "$name.log" | sed 's/RESULT //' | tr '\n' ';')"
  else
    echo "FAIL $name (exit $status), see $work/$name.log"
    failures=$((failures + 1))
  fi
}

# Seed 23 at 100G joins a slot whose window needs three macro reads
for seed in 1 2 3 4 23; do
  run_case "hundred_$seed" +mode=0 +cycles=40000 +seed=$seed +latency=8 +late=0
  run_case "forty_$seed" +mode=1 +cycles=40000 +seed=$seed +latency=8 +late=0
  run_case "quad_$seed" +mode=2 +cycles=40000 +seed=$seed +quad10g=$seed +late=0
done

run_case hundred_interval_4096 +mode=0 +cycles=300000 +seed=7 +interval=4096 +latency=8 +late=0
run_case hundred_drop_1 +mode=0 +cycles=60000 +seed=1 +drop=1 +latency=8 +late=0
run_case hundred_drop_2 +mode=0 +cycles=60000 +seed=2 +drop=1 +latency=8 +late=0
run_case forty_drop_3 +mode=1 +cycles=60000 +seed=3 +drop=1 +latency=8 +late=0
run_case forty_drop_6 +mode=1 +cycles=60000 +seed=6 +drop=1 +latency=8 +late=0
run_case quad_drop_1 +mode=2 +cycles=60000 +seed=1 +drop=1 +late=0
run_case quad_dead_port +mode=2 +cycles=40000 +seed=5 +dead=2 +late=0
run_case hundred_jitter +mode=0 +cycles=40000 +seed=21 +jitter=5 +latency=8
run_case quad_jitter +mode=2 +cycles=40000 +seed=21 +jitter=5

# Bursty lane valids, outside the lane pattern: blocks stay intact and in
# order, latency moves, and the reorder counts every late block, which the
# bench finds from the arrival times. The reorder's wait assertion is off.
run_case hundred_burst +mode=0 +cycles=40000 +seed=3 +burst=32 +late=1
run_case forty_burst +mode=1 +cycles=40000 +seed=3 +burst=16 +late=1
run_case quad_burst +mode=2 +cycles=40000 +seed=3 +burst=16 +late=1

# Each assertion must fire on its bad input, and only there
check_case() {
  provoke=$1
  expect=$2
  ./obj_checks/checks_sim +provoke="$provoke" > "check_$provoke.log" 2>&1
  status=$?
  if [ "$expect" = "clean" ]; then
    if [ $status -eq 0 ] && ! grep -q 'Assertion failed' "check_$provoke.log"; then
      echo "PASS check $provoke: no assertion on legal traffic"
    else
      echo "FAIL check $provoke: assertion on legal traffic"
      failures=$((failures + 1))
    fi
  elif [ $status -ne 0 ] && grep -q "Assertion failed.*$expect" "check_$provoke.log"; then
    echo "PASS check $provoke: '$expect' fired"
  else
    echo "FAIL check $provoke: '$expect' did not fire"
    failures=$((failures + 1))
  fi
}

if [ -n "$selected" ]; then
  if [ $failures -eq 0 ]; then
    echo "ALL PASS"
    exit 0
  fi
  echo "$failures FAILED"
  exit 1
fi

check_case 0 clean
check_case 1 "read and write of address"
check_case 2 "hold register overrun"
check_case 3 "two writes in one cycle"
check_case 4 "two reads in one cycle"

if [ $failures -eq 0 ]; then
  echo "ALL PASS"
else
  echo "$failures FAILED"
  exit 1
fi
