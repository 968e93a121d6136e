# ============================================================================
# checks.mk : scan shift, four-state and assertion checks
# ============================================================================

BUILD         ?= build/cerium_xbar
ODB           ?= $(BUILD)/place.odb
NETLIST       ?= $(BUILD)/synth.v
SCAN_REPORT   ?= $(BUILD)/reports/scan_chains.txt
CHECK_DIR     ?= $(BUILD)/checks
CHECK_THREADS ?= 2
NETLIST_EDIT  ?=
SCAN_NETLIST  ?=
CELL_LIBERTY  ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
KIT_VERILOG   ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref

.PHONY: scan-sim xcheck

# Test cases: NETLIST_EDIT names a sed script of tests/cases. SCAN_NETLIST
# names a scan-inserted netlist to simulate instead of one written from ODB.
scan-sim:
	ODB=$(ODB) SCAN_NETLIST=$(SCAN_NETLIST) SCAN_REPORT=$(SCAN_REPORT) WORK=$(CHECK_DIR)/scan_shift \
	    NETLIST_EDIT=$(NETLIST_EDIT) \
	    CELL_LIBERTY=$(CELL_LIBERTY) CHECK_THREADS=$(CHECK_THREADS) scripts/scan_shift.sh

xcheck:
	NETLIST=$(NETLIST) WORK=$(CHECK_DIR)/xcheck NETLIST_EDIT=$(NETLIST_EDIT) \
	    KIT_VERILOG=$(KIT_VERILOG) scripts/xcheck.sh

# ----------------------------------------------------------------------------
# Assertion cases
# ----------------------------------------------------------------------------
# The case drives the arbiter alone into a release in the first grant cycle,
# and passes only when the simulation stops on no_release_after_grant
ASSERTION_CASE ?= tests/cases/arbiter_release_after_grant.sv
ASSERTION_NAME ?= no_release_after_grant
ASSERTION_RTL  ?= rtl/cx_retry_arbiter.sv
ASSERTION_DIR  ?= $(BUILD)/assertion_cases
ASSERTION_TOP   = $(basename $(notdir $(ASSERTION_CASE)))

.PHONY: assertion-cases

# Lint warnings of the RTL are logged but do not stop the build, because the
# case tests the assertion and not the lint
assertion-cases:
	@label="ASSERTION"; work=$(ASSERTION_DIR); tools="verilator"; \
	. scripts/check_steps.sh; \
	require $(ASSERTION_RTL) $(ASSERTION_CASE); \
	rm -rf $$work/obj $$work/simulate.log; \
	step compile 600 verilator --binary --assert --timing -j $(CHECK_THREADS) --timescale 1ns/1ps -Wno-fatal \
	    --top-module $(ASSERTION_TOP) --Mdir $$work/obj -o $(ASSERTION_TOP) $(ASSERTION_RTL) $(ASSERTION_CASE); \
	timeout 60 $$work/obj/$(ASSERTION_TOP) > $$work/simulate.log 2>&1; \
	status=$$?; \
	[ $$status -eq 124 ] && fail "simulation timed out after 60 s"; \
	[ -s $$work/simulate.log ] || fail "no output in $$work/simulate.log"; \
	first=$$(grep -m 1 "Assertion failed" $$work/simulate.log); \
	case "$$first" in \
	    *"%Error:"*".$(ASSERTION_NAME):"*) ;; \
	    "") fail "$(ASSERTION_NAME) did not fire on $(ASSERTION_CASE), see $$work/simulate.log" ;; \
	    *) fail "another assertion failed first: $$first" ;; \
	esac; \
	[ $$status -ne 0 ] && grep -q "Verilog \$$stop" $$work/simulate.log || \
	    fail "simulation did not stop on the assertion (exit status $$status)"; \
	echo "$$first"; \
	echo "$$label PASS: $(ASSERTION_NAME) fails on $(ASSERTION_CASE)"

# ----------------------------------------------------------------------------
# Bench cases
# ----------------------------------------------------------------------------
# Each case edits one RTL line of a copy of the sources, and passes only when
# the sign-off's bench check fails the run that its header names
BENCH_CASES ?= tests/cases/bench_posted_buffer_error_seen_low.sed
BENCH_CASE_DIR ?= $(BUILD)/bench_cases

.PHONY: bench-cases

bench-cases:
	@for case in $(BENCH_CASES); do \
	    WORK=$(BENCH_CASE_DIR)/$$(basename $$case .sed) CASE=$$case CHECK_THREADS=$(THREADS) \
	        scripts/bench_case.sh || exit 1; \
	done
