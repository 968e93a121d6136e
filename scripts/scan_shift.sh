#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : scan shift simulation of the placed netlist
# ============================================================================

set -u -o pipefail

label="SCAN SHIFT"
netlist=${SCAN_NETLIST-}
odb=${ODB-}
report=${SCAN_REPORT-}
work=${WORK:?}
edit=${NETLIST_EDIT-}
cell_liberty=${CELL_LIBERTY:?}
threads=${CHECK_THREADS:-2}
tools="openroad yosys verilator python3"
scripts=$(cd "$(dirname "$0")" && pwd)
models=$scripts/../tests/models
source "$scripts/check_steps.sh"

require ${netlist:-${odb:?no ODB and no SCAN_NETLIST}} "$cell_liberty" $report $edit

# ----------------------------------------------------------------------------
# Netlist and chains
# ----------------------------------------------------------------------------
# A hand-off netlist is simulated as it is, and otherwise one is written from
# the database
rm -f "$work/scan.v" "$work/chains.svh"
if [ -n "$netlist" ]; then
    cp "$netlist" "$work/scan.v" || fail "cannot copy $netlist"
else
    step write_netlist 300 env ODB="$odb" SCAN_NETLIST="$work/scan.v" \
        openroad -no_init -no_splash -exit -threads "$threads" "$scripts/write_scan_netlist.tcl"
fi
[ -n "$edit" ] && apply_edit "$work/scan.v" "$work/scan.v"

step trace 120 python3 "$scripts/trace_scan_chains.py" "$work/scan.v" \
    ${report:+--report "$report"} --include "$work/chains.svh"
cat "$work/trace.log"
step ports 120 python3 "$scripts/netlist_ports.py" "$work/scan.v" \
    --declarations "$work/ports.svh" --connections "$work/connections.svh"

# ----------------------------------------------------------------------------
# Cell models and simulation
# ----------------------------------------------------------------------------
# read_liberty leaves out the clock gate, whose function is a statetable, so
# the test model of tests/models supplies it with the SRAM.
step cells 120 yosys -q -p "read_liberty -ignore_miss_func $cell_liberty; write_verilog -noattr $work/cells.v"

rm -rf "$work/obj"
step verilate 600 verilator --binary --timing -j "$threads" --top-module scan_shift_tb \
    --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --Mdir "$work/obj" -I"$work" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    "$work/cells.v" "$models/scan_cells.v" "$work/scan.v" "$scripts/scan_shift_tb.sv"

simulate 300 "^chain " "$work/obj/Vscan_shift_tb"
