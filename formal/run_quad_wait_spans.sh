#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_quad_wait_spans.sh
# Random runs of the quad wait harness at the span edge
# ----------------------------------------------------------------------------

set -u

# Settings
HERE=$(cd "$(dirname "$0")" && pwd)
REPO=$(cd "$HERE/.." && pwd)
RTL=$(realpath -m "${QUAD_WAIT_RTL:?set QUAD_WAIT_RTL to the RTL folder}")
WORK=$(realpath -m "${CHECK_DIR:?set CHECK_DIR}")
SEEDS=${QUAD_SPANS_SEEDS:-"1 2 3 4 5 6 7 8"}
CYCLES=${QUAD_SPANS_CYCLES:-200000}
VARIANTS=${QUAD_SPANS_VARIANTS:-"fast slow mixed counts"}

mkdir -p "$WORK"
cd "$WORK" || exit 1

sources="$RTL/waveney_pkg.sv $RTL/slot_demux.sv $RTL/slot_writer.sv $RTL/deskew_ram.sv $RTL/deskew_bank.sv
  $RTL/reorder.sv $REPO/tb/fakeregfile_128x64.sv $HERE/clock_gate.sv $HERE/lane_spans.sv $HERE/quad_wait_model.sv
  $HERE/quad_wait.sv $HERE/quad_wait_spans_tb.sv"
common="--binary --timing -j ${QUAD_SPANS_JOBS:-2} --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT"

# Builds: every lane at 25.78125 Gb/s, every lane at 10.3125 Gb/s, two of
# each, and the first with the reorder's count compared with the reference.
# Variant helpers adds the strengthening assertions of the proof task q47
# (every cycle of a live port), wide2 widens the short span by one word and
# wide3 by two.
for variant in $VARIANTS; do
  case $variant in
    fast)   flags="" ;;
    slow)   flags="-GLANE_FAST=0" ;;
    mixed)  flags="-GLANE_FAST=5" ;;
    counts) flags="-GCOUNT_CHECK=1" ;;
    helpers) flags="-GHELPERS=2" ;;
    wide2)  flags="-GSPAN_BURST=2" ;;
    wide3)  flags="-GSPAN_BURST=3" ;;
    *)      echo "FAIL unknown variant $variant"; exit 1 ;;
  esac
  verilator $common $flags -o sim --Mdir "obj_$variant" --top-module quad_wait_spans_tb $sources \
    > "build_$variant.log" 2>&1 || { echo "FAIL build, see $WORK/build_$variant.log"; exit 1; }
done

# Runs
failures=0
for variant in $VARIANTS; do
  for seed in $SEEDS; do
    name="${variant}_$seed"
    "./obj_$variant/sim" +seed=$seed +cycles=$CYCLES > "$name.log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q '^PASS' "$name.log"; then
      echo "PASS $name: $(grep '^port' "$name.log" | sed 's/ locks [0-9]* grants [0-9]* / /' | tr '\n' ';')"
    else
      echo "FAIL $name (exit $status): $(grep -m 1 -i 'assert\|error\|FAIL' "$name.log")"
      failures=$((failures + 1))
    fi
  done
done

if [ $failures -ne 0 ]; then
  echo "QUAD SPANS FAIL ($failures runs)"
  exit 1
fi
echo "QUAD SPANS PASS"
