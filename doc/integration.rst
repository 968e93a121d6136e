=================================
Cerium-XBAR integration notes
=================================

1. Hand-off views
=================

The block is delivered as one flat IHP SG13G2 macro named ``cerium_xbar``.
Every view below is built by ``make views`` from the committed sources and
is written to ``build/cerium_xbar/``. None of them is committed.

=======================  ==========================================================
View                     File
=======================  ==========================================================
Layout                   ``final.gds``, from the final DEF and the kit's layouts
Abstract                 ``final.lef``, with every occupied layer blocked
Timing models            ``final_slow.lib``, ``final_typ.lib``, ``final_fast.lib``
Scan-inserted netlist    ``final.v``, without fill cells
Parasitics               ``final.spef``, from the kit's extraction rules (nominal)
Constraints              ``constraints/func.sdc`` and ``constraints/shift.sdc``
Pin order                ``flow/pin_order.cfg``
Database                 ``final.odb``
=======================  ==========================================================

Each timing model is written in a session that holds only its own corner,
so that the fast model carries the fast clock-to-output delays. The
extraction rules are nominal, so the slow model reads the extracted wire
capacitance raised by 12% and the fast model lowered by 12%, the same
scale that the sign-off timing applies. The SPEF itself is nominal, and a
chip-level timer must scale it the same way at those corners.

2. Supplies and grid
====================

The block's supply pins are the TopMetal1 straps of ``VDD`` and ``VSS``,
which run north to south over the whole core. TopMetal2 is left to the chip.
Signals use Metal2 to Metal5, and the pins lie on Metal3 (west and east
edges) and Metal4 (north and south edges).

3. Kit differences
==================

The same RTL tree builds the IHP block and the sky130 reference. The kit is
chosen by the file list of each level's design description, which takes
the wrappers from ``rtl/kit/ihp/`` or ``rtl/kit/sky130/``. The synchronizer
is two plain flip-flops and is the same in both kits. No clock mux is used,
because both clocks come from pins in every mode.

The wrapper cells that differ are listed in the table below.

====================  ========================================  ==================================================
Wrapper               IHP SG13G2                                sky130
====================  ========================================  ==================================================
``cx_sram_256x64``    one ``RM_IHPSG13_1P_256x64_c2_bm_bist``   two ``sky130_sram_1kbyte_1rw1r_32x256_8``, one for
                      single-port macro, write and read slots   each 32-bit half, written on port 0 and read on
                      share its one port, bit mask high,        port 1 in the same slots
                      ``A_DLY`` tied to 1, BIST tied off
``cx_clock_gate``     ``sg13g2_slgcp_1``                        ``sky130_fd_sc_hd__sdlclkp_1``
====================  ========================================  ==================================================

The constraint lines that differ by kit are listed below. Both kits read
the same SDC files, which pick the kit's cells by name.

==================================  =======================  ======================================
Constraint                          IHP SG13G2               sky130
==================================  =======================  ======================================
Driving cell on every input         ``sg13g2_buf_4``         ``sky130_fd_sc_hd__buf_4``
Derate on the SRAMs                 5%, slow and fast views  10%, since only a typical view exists
==================================  =======================  ======================================

The floorplan, power grid, clock tree and routing exist only for IHP.
The sky130 reference is synthesized and never placed.
