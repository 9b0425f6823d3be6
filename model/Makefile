# ----------------------------------------------------------------------------
# Makefile
# Reference model cases and the testbench cross-check
# ----------------------------------------------------------------------------

PYTHON ?= python3

.PHONY: cases check

cases:
	$(PYTHON) make_cases.py

check:
	$(PYTHON) check_bench_generator.py
