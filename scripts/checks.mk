# ============================================================================
# checks.mk : scan shift and four-state simulation checks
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
