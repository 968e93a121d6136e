Runs r12 and r13: the changed ECO stage, and make signoff of 68ea729
====================================================================

Run r12 is ``make signoff`` from a clean clone of commit c3c2037 (the
second slew repair at global route, record 27) on eight threads, stopped
after detailed routing and extraction. Its build folder was copied, and the
flow continued from the route stage at commit 8572402 on six threads. Only
``flow/eco.tcl`` and the ECO settings changed, and the earlier stages,
whose inputs are hashed by content, were kept, so r12 equals a clean run of
8572402. Commit 8572402 changes the ECO stage in three ways:

* an SRAM input over ``ECO_MACRO_SLEW`` (0.45 ns at slow) gets a buffer
  beside the macro pin, rather than after its driver,
* a clock gate whose enable misses setup gets up to four buffers on its
  own clock pin,
* a clock leaf net with a pin over ``ECO_CLOCK_SLEW`` (0.16 ns at slow)
  has its sinks beyond 200 um moved behind a new buffer beside the driver.

Run r13 is ``make signoff`` from a clean clone of commit 68ea729, which
adds the error record of record 28 to 8572402, on eight threads.

Stages
------

The figures below come from the flow's stage reports at the slow corner,
read as in record 25: the route and eco_1 rows are the databases on their
own extracted wires at the start of the ECO round that read them.

=====  ============  ========  ========  =======  ========  ======
Run    Stage         WNS (ns)  TNS (ns)  Hold     Overflow  Util.
=====  ============  ========  ========  =======  ========  ======
r12    place         -0.045    -0.5      --       --        55.4%
r12    cts           -0.004    -0.0      met      --        61.2%
r12    global route  -0.766    -4.5      -0.015   0         61.8%
r12    route         -1.988    -115.1    -0.052   0         61.8%
r12    eco_1         -1.265    -20.1     -0.041   0         62.0%
r12    eco           -1.125    -7.9      met      0         62.1%
r13    place         -0.098    -1.5      --       --        55.6%
r13    cts           -0.001    -0.0      met      --        61.1%
r13    global route  -0.083    -0.4      -0.016   0         61.5%
r13    route         -0.714    -55.6     -0.087   0         61.6%
r13    eco_1         -0.254    -3.5      -0.018   0         61.7%
r13    eco           -0.256    -2.5      met      0         61.8%
=====  ============  ========  ========  =======  ========  ======

r13 synthesized 78,414 cells and started at 46.4% utilization. Its tree
moved 156 of 416 leaves beyond reach and added 54 buffers beside far sinks.
At global route its worst path ran from ``u_front_1.burst_open_reg`` to
``error_record[245]_reg`` (-0.083 ns), the west inputs had 0.036 ns to
spare, and the longest west pin-to-register distance was 1,514 um.

ECO rounds
----------

The first round of r12 found 275 slew and 11 fanout violations (138
buffers), buffered 152 SRAM inputs beside their pins and one net after its
driver, and routed 5,450 nets again (r10: 2,771). The round's reroute took
a net of lane 0's input select the long way through the SRAM channel, where
the new pin buffers stand::

    1    0.383    1.876    1.629   10.153 v _074929_/Y (sg13g2_nand2_2)
    1    0.038    0.129    0.739   10.891 v place49742/X (sg13g2_buf_4)

The ``sg13g2_nand2_2`` at x = 466 um drives a buffer at x = 973 um through
0.38 pF. The second round sized it by its placement estimate and routed it
the same way again, and r12 ended at -1.125 ns on ``mst0_req_valid`` into
``u_front_0.head[101]_reg``.

The first round of r13 found 228 slew and 8 fanout violations (100
buffers), buffered 145 SRAM inputs beside their pins and three nets after
their drivers, inserted 128 hold buffers, and routed 3,922 nets again. The
second round buffered 23 SRAM inputs and six nets, split one clock leaf
net (four far sinks of ``u_front_1.u_completion_buffer``'s gated header
clock) and routed 1,047 nets. Neither round found a clock gate or a
register leaf to delay. Routing ended with no violation of the router's
rules, 9,568,492 um of wire, 873,825 vias and no antenna net.

The worst path of r13 runs from the west port register
``u_front_2.head[5]_reg`` through 21 cells to
``u_front_2.after_request_held[1]_reg``, whose clock arrives 0.34 ns
before the launch clock. Its capture leaf carries port registers, so
useful skew leaves it alone.

Sign-off of r12
---------------

``signoff run --only slack,electrical,clocks`` ran on r12's final database
on four threads::

    OPEN  electrical   17 of 19 items passed, 251 s
      fail slew/func/slow_1p08V_125C: 2 pins over; worst place49742/A 1.648 ns (at most 1),
        _074929_/Y 1.621 ns (at most 1)
    OPEN  slack        38 of 39 items passed, 252 s
      fail setup/func/slow_1p08V_125C: -1.125 ns (at least 0), mst0_req_valid to
        u_front_0.head[101]_reg/D; 82 of 32945 endpoints miss, by 7.856 ns in all
    OPEN  clocks       13 of 16 items passed, 743 s
      fail port_skew/func/slow_1p08V_125C/clk_core: 0.63558 ns (at most 0.5),
        u_front_0.u_request_buffer.spare_data[77]_reg/CLK at 3.668, mean 3.032;
        136 of 2409 port registers over
      fail slew/func/typ_1p20V_25C: 153.18 ps (at most 150),
        u_front_1.u_completion_buffer.read_data[42]_reg/CLK; 1 of 16068 pins over

No SRAM input was over its limit at any corner (r10: 8 at slow). The slack
equals the flow's finish report to the picosecond. The two slew pins are
the detour above. The port skew is r11's tree, which r12 shares, and was
not seen before because r11 did not reach sign-off.

Third round trial
-----------------

Run t3 ran a third ECO round on r12's final database on four threads, with
a step that takes every net on a failing path whose driver's slew passes
``ECO_PATH_SLEW`` (1.0 ns) on the extracted wires before repair, so that
sizing by estimate cannot hide it. The step found no net beyond those that
were still over their slew limit after repair, because the threshold
equals the constraints' own limit and the detour net stayed over it this
time. The round buffered that net after its driver and routed 1,087 nets
with no violation and no antenna net left. On its own extracted wires t3
timed at -0.185 ns, TNS -1.88 ns, with hold met and 62.1% utilization,
against -1.125 ns and -7.86 ns before it::

    Startpoint: u_front_2.u_posted_buffer.u_sram.u_macro
    Endpoint: u_front_2.posted_data[60]_reg
                                        -0.185   slack (VIOLATED)

So the loss of r12 was the detour, and one more round mends it. t3 did not
go through sign-off, and the flow still runs two rounds. The step was
committed after r13 (commit e3b8da7), so r13 ran without it.

Sign-off of r13
---------------

``make signoff`` ran ``signoff run signoff/cerium_xbar.toml --record`` on
r13's final database on eight threads. Setup stayed open, and the
electrical and clocks checks failed only on the pending rows that r10 had
needed, because nothing failed under them::

    FAIL  electrical   19 of 20 items passed, 568 s
      fail pending/*: nothing fails under the pending row cerium_xbar:electrical: remove the row
    OPEN  slack        38 of 39 items passed, 571 s
      fail setup/func/slow_1p08V_125C: -0.2565 ns (at least 0), u_front_2.head[5]_reg/Q to
        u_front_2.after_request_held[1]_reg/D; 39 of 32941 endpoints miss, by 2.486 ns in all
    FAIL  clocks       16 of 17 items passed, 1453 s
      fail pending/*: nothing fails under the pending row cerium_xbar:clocks: remove the row
    PASS  drc          3 of 3 items passed, 4968 s
    SIGNOFF FAIL cerium_xbar (not signed off): 26 passed; failed: clocks, electrical; open: slack;
      not applicable: frozen, rebuilt, levels, faults, record

DRC (density not checked), LVS (10 of 10 items), antennas, routing, the
grid and IR drop (0.18% on VDD, 0.15% on VSS), power (145.9 mW on the
workload), the bench (16 of 16), gate-level simulation (24 of 24), mutants
(28 of 30, 16 of 20 in control) and coverage (99.3% of lines, 98.6% of
branches) passed. Both rows were removed, and ``signoff run --only slack,electrical,clocks``
on the same database, from a clone of 68ea729 with the new pending file,
gave::

    PASS  electrical   19 of 19 items passed, 276 s
    OPEN  slack        38 of 39 items passed, 276 s
    PASS  clocks       16 of 16 items passed, 1212 s
    figures: period_ns=7.5 setup_slack_ns=-0.2565 hold_slack_ns=0.046892

Each class against r10 is given below.

====================================  ==========================  ==========================
Figure                                r10                         r13
====================================  ==========================  ==========================
Setup, slow corner                    -0.224 ns on 51 endpoints   -0.257 ns on 39 endpoints
Setup TNS                             -3.18 ns                    -2.49 ns
Hold, every corner                    +0.048 ns                   +0.047 ns
SRAM inputs over their slew limit     8 at slow, 6 at typical     none
Worst cell slew at slow               --                          0.994 ns (limit 1 ns)
Clock pins over 150 ps at typical     1 (163.7 ps)                none (132.3 ps)
Port register spread from mean, slow  0.340 ns                    0.487 ns (bound 0.5 ns)
====================================  ==========================  ==========================

The port registers are within the bound by 13 ps, against 160 ps in r10,
and r12 missed it on another placement, so the bound holds on r13 by
margin alone.

The reference level passed its 10 function and logic checks (68,266
cells), and the project's own checks passed: floorplan, abstract, timing
models, hand-off SDC, scan shift (16 chains, 3,710 cycles), the four-state
run, the clock report, utilization and the log comparison (48 runs,
284,296 beats). ``make signoff`` failed on the block's verdict alone.

A third round on r13's final database (run t4) was started at the end of
the session and had not finished when the work was landed, so it gave no
figure.
