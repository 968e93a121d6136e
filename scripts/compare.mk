# ============================================================================
# compare.mk : log comparison, clock and utilization reports
# ============================================================================

# ----------------------------------------------------------------------------
# Port logs of the two netlists
# ----------------------------------------------------------------------------
# Gate-level runs as the sign-off command keeps them, one log per run and start
REFERENCE_RUNS ?= build/signoff/cerium_xbar_sky130/gatesim/synth
NETLIST_RUNS   ?= build/signoff/cerium_xbar/gatesim/final
LOG_PATTERN    ?= run.*.log

.PHONY: compare-logs

compare-logs:
	python3 scripts/compare_logs.py $(REFERENCE_RUNS) $(NETLIST_RUNS) --pattern '$(LOG_PATTERN)'
