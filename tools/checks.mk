# ----------------------------------------------------------------------------
# checks.mk
# Simulator command lines of the project's own checks
# ----------------------------------------------------------------------------

# Four states from an all-X start. Each line ends with the option that takes
# the check's file list, which the check's script appends.
RESET_CHECK_SIMULATE = $(SIMULATE_COMMAND) --seed 1 --top reset_check_tb -f
SCAN_FLUSH_SIMULATE  = $(SIMULATE_COMMAND) --seed 1 --top scan_flush_tb -nospecify -f

# The bench from an all-X start, one thread a run
GATE_CHECK_SIMULATE  = $(SIMULATE_COMMAND) --seed 1 --threads 1 --top waveney_pcs_tb -f
