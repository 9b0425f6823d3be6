#!/bin/sh
# ----------------------------------------------------------------------------
# quad_wait_random_run.sh
# Random long runs of the quad wait harness
# ----------------------------------------------------------------------------

set -u

repo=$(cd "$(dirname "$0")/../.." && pwd)

# The harness of the quad wait and the RTL under it; a patched copy without
# formal/ takes the harness from QUAD_WAIT_FORMAL
rtl=${QUAD_WAIT_RTL:-$repo/rtl}
formal=${QUAD_WAIT_FORMAL:-$repo/formal}
work="$repo/build/unit/quad_wait_random"
seeds=${QUAD_RANDOM_SEEDS:-"1 2 3 4 5 6 7 8"}
cycles=${QUAD_RANDOM_CYCLES:-200000}
mkdir -p "$work"
cd "$work" || exit 1

# Build: lanes at the 25G word rate with the wait bound alone, then with the
# reorder's count compared with the reference, and lanes at any rate up to
# the 25G rate and its offsets with both
common="--binary --timing -j ${QUAD_RANDOM_JOBS:-2} --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT"
sources="$rtl/waveney_pkg.sv $rtl/slot_demux.sv $rtl/slot_writer.sv $rtl/deskew_ram.sv
  $rtl/deskew_bank.sv $rtl/reorder.sv $repo/tb/fakeregfile_128x64.sv $formal/clock_gate.sv $formal/lane_spans.sv
  $formal/quad_wait_model.sv $formal/quad_wait.sv $repo/tb/unit/quad_wait_random_tb.sv"

for variant in bound count wide; do
  case $variant in
    bound) flags="" ;;
    count) flags="-GCOUNT_CHECK=1" ;;
    wide)  flags="-GCOUNT_CHECK=1 -GRATE_MIN=0 -GRATE_MAX=76" ;;
  esac
  verilator $common $flags -o sim --Mdir "obj_$variant" --top-module quad_wait_random_tb $sources \
    > "build_$variant.log" 2>&1 || { echo "FAIL build, see $work/build_$variant.log"; exit 1; }
done

# Runs
failures=0
for variant in bound count wide; do
  for seed in $seeds; do
    name="${variant}_$seed"
    "./obj_$variant/sim" +seed=$seed +cycles=$cycles > "$name.log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q '^PASS' "$name.log"; then
      echo "PASS $name: $(grep '^port' "$name.log" | sed 's/ grants [0-9]* / /' | tr '\n' ';')"
    else
      echo "FAIL $name (exit $status), see $work/$name.log"
      failures=$((failures + 1))
    fi
  done
done

if [ $failures -ne 0 ]; then
  echo "QUAD RANDOM FAIL ($failures runs)"
  exit 1
fi
echo "QUAD RANDOM PASS"
