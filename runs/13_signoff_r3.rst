Sign-off r3: the first whole run
================================

``signoff run signoff/cerium_xbar.toml`` ran whole on the routed block of
run r3 (RTL at freeze, commit e702ebb), in the modes ``func`` and
``shift`` at the slow, typical and fast corners, with eight threads. The
database was finished without the ECO stage (record 12). The command's
own lines for the checks that failed are given below::

    FAIL  electrical   1 of 19 items passed, 528 s
            fail slew/func/slow_1p08V_125C: 323 pins over; worst place53991/A 5.155 ns (at most 1), _073568_/Y 5.142 ns (at most 1)
            fail capacitance/func/slow_1p08V_125C: 68 pins over; worst u_front_2.head[107]_reg/Q 578.3 fF (at most 300), u_front_2.head[101]_reg/Q 543 fF (at most 300); listed pins need set_max_capacitance on the design
            fail fanout/func/slow_1p08V_125C: 7 pins over; worst clkbuf_0_u_control.u_config_send.u_handshake.u_message.gated_clk/X 32 (at most 8), clkbuf_1_0_0_u_front_0.u_delayed_table.g_entry[0].u_payload.gated_clk/X 16 (at most 8)
            fail slew/func/typ_1p20V_25C: 40 pins over; worst place53991/A 3.041 ns (at most 1), _073568_/Y 3.023 ns (at most 1)
            fail capacitance/func/typ_1p20V_25C: 38 pins over; worst u_front_2.head[107]_reg/Q 519 fF (at most 300), u_front_2.head[101]_reg/Q 488.1 fF (at most 300); listed pins need set_max_capacitance on the design
            fail fanout/func/typ_1p20V_25C: 7 pins over; worst clkbuf_0_u_control.u_config_send.u_handshake.u_message.gated_clk/X 32 (at most 8), clkbuf_1_0_0_u_front_0.u_delayed_table.g_entry[0].u_payload.gated_clk/X 16 (at most 8)
            fail slew/func/fast_1p32V_m40C: 17 pins over; worst place53991/A 1.768 ns (at most 1), _073568_/Y 1.743 ns (at most 1)
            fail capacitance/func/fast_1p32V_m40C: 17 pins over; worst u_front_2.head[107]_reg/Q 459.9 fF (at most 300), u_front_2.head[101]_reg/Q 433.4 fF (at most 300); listed pins need set_max_capacitance on the design
            fail fanout/func/fast_1p32V_m40C: 7 pins over; worst clkbuf_0_u_control.u_config_send.u_handshake.u_message.gated_clk/X 32 (at most 8), clkbuf_1_0_0_u_front_0.u_delayed_table.g_entry[0].u_payload.gated_clk/X 16 (at most 8)
            fail slew/shift/slow_1p08V_125C: 323 pins over; worst place53991/A 5.155 ns (at most 1), _073568_/Y 5.142 ns (at most 1)
            fail capacitance/shift/slow_1p08V_125C: 68 pins over; worst u_front_2.head[107]_reg/Q 578.3 fF (at most 300), u_front_2.head[101]_reg/Q 543 fF (at most 300); listed pins need set_max_capacitance on the design
            fail fanout/shift/slow_1p08V_125C: 7 pins over; worst clkbuf_0_u_control.u_config_send.u_handshake.u_message.gated_clk/X 32 (at most 8), clkbuf_1_0_0_u_front_0.u_delayed_table.g_entry[0].u_payload.gated_clk/X 16 (at most 8
    FAIL  slack        32 of 39 items passed, 540 s
            fail setup/func/slow_1p08V_125C: -2.9758 ns (at least 0), u_front_2.fe_beat_delayed_reg/Q to tgt0_req_data[24]_reg/D; 169 of 32945 endpoints miss, by 34.86 ns in all
            fail hold/func/slow_1p08V_125C: -0.19768 ns (at least 0), u_front_3.head[17]_reg/Q to u_front_3.u_posted_buffer.u_sram.u_macro/A_DIN[1]; 10 of 32805 endpoints miss, by 0.9172 ns in all
            fail hold/func/typ_1p20V_25C: -0.18049 ns (at least 0), u_front_3.head[17]_reg/Q to u_front_3.u_posted_buffer.u_sram.u_macro/A_DIN[1]; 12 of 32805 endpoints miss, by 1.301 ns in all
            fail hold/func/fast_1p32V_m40C: -0.16602 ns (at least 0), u_front_3.head[17]_reg/Q to u_front_3.u_posted_buffer.u_sram.u_macro/A_DIN[1]; 47 of 32805 endpoints miss, by 2.443 ns in all
            fail hold/shift/slow_1p08V_125C: -0.19776 ns (at least 0), u_front_3.head[17]_reg/Q to u_front_3.u_posted_buffer.u_sram.u_macro/A_DIN[1]; 10 of 32805 endpoints miss, by 0.9173 ns in all
            fail hold/shift/typ_1p20V_25C: -0.18047 ns (at least 0), u_front_3.head[17]_reg/Q to u_front_3.u_posted_buffer.u_sram.u_macro/A_DIN[1]; 12 of 32805 endpoints miss, by 1.301 ns in all
            fail hold/shift/fast_1p32V_m40C: -0.16601 ns (at least 0), u_front_3.head[17]_reg/Q to u_front_3.u_posted_buffer.u_sram.u_macro/A_DIN[1]; 47 of 32805 endpoints miss, by 2.443 ns in all

Every other check passed::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 21 s
    PASS  structure    7 of 7 items passed, 63 s
    PASS  bench        16 of 16 items passed, 135 s
    PASS  placement    3 of 3 items passed, 146 s
    PASS  crossings    7 of 7 items passed, 193 s
    PASS  grid         7 of 7 items passed, 203 s
    PASS  antenna      1 of 1 items passed, 213 s
    PASS  coverage     3 of 3 items passed, 260 s
    PASS  equiv        6 of 6 items passed, 308 s
    PASS  macros       7 of 7 items passed, 391 s
    PASS  parasitics   3 of 3 items passed, 519 s
    PASS  corners      12 of 12 items passed, 540 s
    PASS  power        4 of 4 items passed, 741 s
    PASS  routing      6 of 6 items passed, 1113 s
    PASS  gatesim      24 of 24 items passed, 1190 s
    PASS  ir           2 of 2 items passed, 1218 s
    PASS  lvs          10 of 10 items passed, 1229 s
    PASS  exceptions   3 of 3 items passed, 1283 s
    PASS  constrained  19 of 19 items passed, 1284 s
    PASS  clocks       16 of 16 items passed, 1284 s
    PASS  sdc          21 of 21 items passed, 1288 s
    PASS  rtl          7 of 7 items passed, 1473 s
    PASS  mutants      2 of 2 items passed, 1491 s

The run ended in 103 minutes, most of it in the DRC deck, with this
verdict and these figures::

    ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for cerium_xbar: run once with --record, and commit it
    figures: bench_mbytes_per_s=2133.3 bench_write_latency_cycles=8 bench_completion_latency_cycles=6 synth_cells=76067 die_area_um2=4.7868e+06 core_area_um2=4.686e+06 cell_area_um2=2.0866e+06 wire_length_um=9.1823e+06 power_mw=136.3 period_ns=7.5 setup_slack_ns=-2.9758 hold_slack_ns=-0.19776
    SIGNOFF FAIL cerium_xbar (not signed off): 27 passed; failed: slack, electrical, record; not applicable: frozen, rebuilt, levels, faults

DRC passed with the note that density was not checked, and gatesim and
goals passed after the lines above were taken.

The setup misses have two causes. The worst paths pass the unrepaired
``sg13g2_o21ai_1`` net of record 12 (-2.976 ns). The other misses, down
to about -0.5 ns, end mostly at the input buffer of front end 0, whose
``mst0_req_valid`` input passes a 0.6 ns hold delay cell and a fanout tree
of ``sg13g2_buf_1`` before the write enables of 120 head registers, and
at the back ends' error records. The hold misses are the data inputs of
the SRAMs of lane 3 and the two-entry input buffers. The slew and
capacitance misses are the same net and the outputs of the head registers
of front end 2, which drive the crossbar across the die. The fanout misses
are seven clock buffers at the roots of gated clock trees, with up to 32
sinks, which the tree builder left above the kit's limit of 8.

The sky130 reference ran ``--only function,logic`` on its netlist::

    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 21 s
    PASS  structure    7 of 7 items passed, 28 s
    PASS  equiv        6 of 6 items passed, 53 s
    PASS  crossings    9 of 9 items passed, 307 s
    PASS  coverage     3 of 3 items passed, 313 s
    PASS  bench        16 of 16 items passed, 404 s
    PASS  gatesim      24 of 24 items passed, 592 s
    PASS  rtl          7 of 7 items passed, 788 s
    PASS  mutants      2 of 2 items passed, 974 s
    SIGNOFF PARTIAL cerium_xbar_sky130 (not signed off): 10 passed; not applicable: frozen; not run: lock, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, c

The project's own checks ran on the same databases and netlists.

=====================  ===========================================================
Check                  Result on r3
=====================  ===========================================================
floorplan and scan     pass, ``FLOORPLAN CHECK PASS``
scan shift             pass, 16 chains, 3,707 shift cycles
four-state run         pass, 35 control outputs known in every cycle after reset
clock report           pass, core port registers 2.011 to 2.563 ns, SRAMs within
                       -0.078 to +0.108 ns of the register mean
utilization            fail, 60.4% after routing against the expected 57%
log comparison         fail, 68 differences in 4 of 48 runs
=====================  ===========================================================

The log comparison reads the gate-level runs that sign-off kept for the
sky130 netlist and for the IHP final netlist. The logs differ only in the
two random runs started from random states 2 and 3, from about backplane
cycle 4,000 on, in the order of requests at the targets. The other 44
runs match beat for beat. The same comparison of the p08 synthesized
netlist with a reference of the same RTL passed for all 48 runs, so a
change since then, in the RTL or in the bench's random runs, lets a state
that reset does not set change the order at the ports. The cause was not
found in this run.
