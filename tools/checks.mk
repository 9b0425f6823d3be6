# ----------------------------------------------------------------------------
# checks.mk
# Simulator command lines of the project's own checks
# ----------------------------------------------------------------------------

# Four states from an all-X start. Each line ends with the option that takes
# the check's file list, which the check's script appends.
RESET_CHECK_SIMULATE = $(SIMULATE_COMMAND) --seed 1 --top reset_check_tb -f
SCAN_FLUSH_SIMULATE  = $(SIMULATE_COMMAND) --seed 1 --top scan_flush_tb -nospecify -f

# Two states, the testbench with the queue-entry check bound into it. The check's
# script appends the work folder, the output name and the files.
LATENCY_ENTRY_BUILD  = $(SIMULATION_TOOL) verilate --binary --timing -j $(THREADS) --timescale 1ns/1ps \
                       -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
                       --top-module waveney_pcs_tb

# The bench from an all-X start, one thread a run
GATE_CHECK_SIMULATE  = $(SIMULATE_COMMAND) --seed 1 --threads 1 --top waveney_pcs_tb -f
