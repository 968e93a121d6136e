#!/usr/bin/env bash
# ============================================================================
# xcheck.sh : four-state simulation of the synthesized netlist
# ============================================================================

set -u -o pipefail

label="XCHECK"
netlist=${NETLIST:?}
work=${WORK:?}
edit=${NETLIST_EDIT-}
kit=${KIT_VERILOG:?}
tools="iverilog vvp python3"
scripts=$(cd "$(dirname "$0")" && pwd)
models=$scripts/../tests/models
source "$scripts/check_steps.sh"

cell_models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
sram_models="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
             $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

require "$netlist" $cell_models $sram_models "$models/delayed_flops.v" $edit

design=$netlist
if [ -n "$edit" ]; then
    design=$work/netlist_edited.v
    apply_edit "$netlist" "$design"
fi

# Every flip-flop is swapped for its wrapper with a delayed output, see
# tests/models, and a sequential cell without a wrapper stops the check
unwrapped=$(grep -oE "^\s*sg13g2_(dfrbp_|sdfbbp|sdfrbp_|dlh|dll)\w*" "$design" | sort -u | tr -d ' ' | tr '\n' ' ')
[ -n "$unwrapped" ] && fail "no delayed model for $unwrapped"
sed -E 's/^(\s*)(sg13g2_s?dfrbpq)_([12]) /\1\2_delayed #(.DRIVE(\3)) /' "$design" > "$work/netlist_delayed.v" ||
    fail "cannot write $work/netlist_delayed.v"
design=$work/netlist_delayed.v

step ports 120 python3 "$scripts/netlist_ports.py" "$design" \
    --declarations "$work/ports.svh" --connections "$work/connections.svh"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# The kit's cell models are used as they are, with their UDPs in four-state
# form. FUNCTIONAL selects the SRAM model without timing checks.
rm -f "$work/xcheck.vvp"
step compile 300 iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -I "$work" -o "$work/xcheck.vvp" \
    $cell_models $sram_models "$models/delayed_flops.v" "$design" "$scripts/xcheck_tb.sv"

simulate 300 "^(outputs|checked|unknown|traffic) " vvp -n "$work/xcheck.vvp"
