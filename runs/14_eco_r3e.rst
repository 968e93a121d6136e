ECO r3e: repair on the routed database
======================================

Run r3e ran the ECO stage of commit 5c6a7e9 on a copy of the routed
database of r3, and then the finish stage. The ECO stage reads the
parasitics that a separate session extracted from the routed wires (a
first attempt extracted in the same session, and the detailed router then
stopped on wires that the extraction had left non-orthogonal)::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(3080.64, 1348.935) end=(3080.16, 1349.04), layer Metal3

With the extracted wires, ``repair_design`` found 70 slew and 38
capacitance violations and inserted 77 buffers in 129 nets, among them the
0.31 pF net of record 12. Setup repair then resized 36 cells, and hold
repair inserted 118 buffers. The nets of every new, moved or resized cell
were routed again (1,199 nets), detailed routing ended with no violation,
and two rounds of antenna repair brought 11 antenna nets to none.

The table below gives the finish stage's own timing at the slow corner,
with parasitics from OpenROAD's extraction, before and after the ECO.

=====  =====================  ========  ========  =========  ===========
Run    Database               WNS core  TNS core  Hold core  Utilization
=====  =====================  ========  ========  =========  ===========
r3     routed, no ECO         -2.215    -12.3     -0.213     60.4%
r3e    routed, after the ECO  -0.066    -0.1      0.000      60.5%
=====  =====================  ========  ========  =========  ===========

The ECO stage took about 50 minutes on six threads while other runs
ran on the machine at the same time, most of it in the two routing passes.

The sign-off command then timed the finished database of r3e with
``--only timing,routing,antenna,placement`` (``build/signoff/r3e``, a copy
of the configuration pointed at that database). Placement, routing,
antennas, parasitics, corners, clocks, the SDC, the constraints and the
exceptions passed. Its own lines for the two checks that failed::

    FAIL  slack        36 of 39 items passed, 268 s
        fail setup/func/slow_1p08V_125C: -0.46384 ns (at least 0), u_front_1.u_delayed_table.entry_valid[1]_reg/Q to fe_request[7]_reg/D; 177 of 32945 endpoints miss, by 18.8 ns in all
        fail hold/func/fast_1p32V_m40C: -0.006486 ns (at least 0), cpl_data[121]_reg/Q to u_front_1.u_completion_buffer.u_sram.u_macro/A_DIN[57]; 1 of 32805 endpoints miss, by 0.006486 ns in all
    FAIL  electrical   1 of 19 items passed, 266 s
        fail slew/func/slow_1p08V_125C: 334 pins over; worst u_front_2.u_completion_buffer.u_sram.u_macro/A_DIN[26] 3.302 ns (at most 0.5952)
        fail capacitance/func/slow_1p08V_125C: 70 pins over; worst wire67355/X 385.4 fF (at most 300)
        fail fanout/func/slow_1p08V_125C: 7 pins over; worst clkbuf_0_u_control.u_config_send.u_handshake.u_message.gated_clk/X 32 (at most 8)

Sign-off reads setup 0.4 ns worse than the finish stage's own figure on
the same database, so the flow's extraction and the sign-off extraction
do not agree yet. The slew misses now sit at the SRAM data inputs, where
the SRAM's Liberty allows at most 0.595 ns and the hold buffers of the ECO
drive the pins. The whole sign-off run was not repeated on r3e.
