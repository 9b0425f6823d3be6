#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# d1_probes.sh
# Builds and runs the probes of record d1
# ----------------------------------------------------------------------------

set -uo pipefail

: "${BUILD_COMMAND:?set BUILD_COMMAND to the two-state build command of the queue-entry check}"

repo=$(cd "$(dirname "$0")/../.." && pwd)
here="$repo/runs/d1_probes"
work=${PROBE_WORK:-$repo/build/probe_d1}
mkdir -p "$work"
rm -rf "$work/tb"
cp -r "$repo/tb" "$work/tb"
cp "$here/probe_runs.svh" "$work/tb/"

# Probe runs in a copy of the testbench
python3 - "$work/tb/waveney_pcs_tb.sv" <<'PY'
import sys
path = sys.argv[1]
text = open(path).read()
anchor = '  // ==========================================================================\n  // Main sequence'
text = text.replace(anchor, '  `include "probe_runs.svh"\n\n' + anchor, 1)
text = text.replace('      "slips":         run_slips();\n',
                    '      "slips":         run_slips();\n'
                    '      "probe_slow":    run_probe_slow();\n'
                    '      "probe_skew":    run_probe_skew();\n'
                    '      "probe_backlog": run_probe_backlog();\n'
                    '      "probe_lock":    run_probe_lock();\n', 1)
text = text.replace('      "slips":         pattern_inside = 0;',
                    '      "slips":         pattern_inside = 0;\n'
                    '      "probe_backlog": pattern_inside = 0;\n'
                    '      "probe_lock":    watchdog_cycles = 200000;\n'
                    '      "probe_slow":    watchdog_cycles = 200000;', 1)
open(path, 'w').write(text)
PY

# Build
design=$(python3 -c "import json; print(' '.join('$repo/' + f for f in json.load(open('$repo/design.json'))['files']))")
$BUILD_COMMAND --top-module waveney_pcs_tb --Mdir "$work/obj" -o bench -I"$work/tb" \
  -DBENCH_CASES=\""$repo/tests/cases"\" $design "$work/tb/fakeregfile_128x64.sv" \
  "$work/tb/ICGx1_ASAP7_75t_L.sv" "$work/tb/ICGx3_ASAP7_75t_L.sv" "$work/tb/waveney_pcs_tb.sv" \
  "$here/document_probes.sv" > "$work/build.log" 2>&1 || { echo "FAIL build, see $work/build.log"; exit 1; }
sed -n '/^module pacer_probe/,/^endmodule/p' "$here/document_probes.sv" > "$work/pacer_probe.sv"
$BUILD_COMMAND --top-module rate_match_stress_tb --Mdir "$work/obj_stress" -o stress \
  "$repo/rtl/waveney_pkg.sv" "$repo/rtl/clock_gate.sv" "$repo/tb/ICGx1_ASAP7_75t_L.sv" \
  "$repo/tb/ICGx3_ASAP7_75t_L.sv" "$repo/rtl/rate_match.sv" "$work/pacer_probe.sv" \
  "$here/rate_match_stress_tb.sv" > "$work/build_stress.log" 2>&1 || { echo "FAIL build, see $work/build_stress.log"; exit 1; }

# Runs, four at a time: name and plusargs
runs="probe_slow:1 probe_skew:1 probe_backlog:1 probe_lock:1 quad:1 mixed_idles:1 mixed_idles:2
mixed_idles:3 resets:1 resets:2 ready:1 workload:1 skew_drift:1 slips:1 forty_hundred:1"
for item in $runs; do
  run=${item%:*}
  seed=${item#*:}
  "$work/obj/bench" +test=$run +seed=$seed +period_ns=0.909 > "$work/${run}_s$seed.log" 2>&1 &
  while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
    sleep 1
  done
done
for seed in 1 2 3 4; do
  "$work/obj_stress/stress" +seed=$seed +cycles=1000000 > "$work/stress_s$seed.log" 2>&1 &
done
wait

# Results
failed=0
for item in $runs; do
  log="$work/${item%:*}_s${item#*:}.log"
  grep -q '^PROBE' "$log" || { echo "FAIL no probe lines in $log"; failed=1; }
  grep -E '^PROBE|^BENCH' "$log" | sed "s|^|${item}: |"
done
for seed in 1 2 3 4; do
  grep -q '^PROBE' "$work/stress_s$seed.log" || { echo "FAIL no probe lines in stress seed $seed"; failed=1; }
  grep '^PROBE' "$work/stress_s$seed.log" | sed "s|^|stress:$seed: |"
done
exit $failed
