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

# ----------------------------------------------------------------------------
# Clock arrival at port registers and SRAMs
# ----------------------------------------------------------------------------
# A late SRAM clock comes straight off the 1.77 ns left after the read access
# of a core cycle, and an early one adds to the macro's hold times of up to
# 1.4 ns, so 0.15 ns is under a tenth of that margin either way.
CLOCK_DB       ?= $(BUILD)/cts.odb
CLOCK_SDC      ?= constraints/func.sdc
SRAM_WINDOW_NS ?= 0.15
REPORT_THREADS ?= 4
CLOCK_EDIT     ?=

# Widths of the crossbar column and the back-end strip from the east core
# edge, as section 6.3 of the specification plans them
CLOCK_CROSSBAR_WIDTH ?= 400
CLOCK_BACK_END_WIDTH ?= 250

.PHONY: clock-report

# Test cases: CLOCK_EDIT names a Tcl file of tests/cases that changes the
# database before the report
clock-report: $(SLOW_MACRO_LIBS)
	CLOCK_DB=$(CLOCK_DB) CLOCK_SDC=$(CLOCK_SDC) SRAM_WINDOW_NS=$(SRAM_WINDOW_NS) THREADS=$(REPORT_THREADS) \
	    CLOCK_CROSSBAR_WIDTH=$(CLOCK_CROSSBAR_WIDTH) CLOCK_BACK_END_WIDTH=$(CLOCK_BACK_END_WIDTH) \
	    CLOCK_EDIT=$(CLOCK_EDIT) $(OPENROAD) scripts/clock_report.tcl

# ----------------------------------------------------------------------------
# Utilization at each stage
# ----------------------------------------------------------------------------
# The starting figure before scan and the 2:1 sides are held. The later
# stages are reported against the figures that the specification expects.
UTILIZATION_STAGES    ?= floorplan $(BUILD)/floorplan.odb place $(BUILD)/place.odb cts $(BUILD)/cts.odb \
                         route $(BUILD)/route.odb final $(BUILD)/final.odb
UTILIZATION_TARGET    ?= 46.0
UTILIZATION_ESTIMATES ?= place 55.0 cts 60.5 route 61.5 final 61.5

.PHONY: utilization

utilization:
	UTILIZATION_STAGES="$(UTILIZATION_STAGES)" UTILIZATION_TARGET=$(UTILIZATION_TARGET) \
	    UTILIZATION_ESTIMATES="$(UTILIZATION_ESTIMATES)" \
	    $(OPENROAD) scripts/utilization.tcl
