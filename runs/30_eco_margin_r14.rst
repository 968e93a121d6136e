ECO setup margin, port leaves and delay cells: trials t5 to t7b, run r14
========================================================================

Cause of r13's setup misses
---------------------------

Run r13 (record 29) left 39 endpoints under setup at the slow corner. A
script read r13's final database on its extracted wires and listed, for
each failing endpoint, its clock leaf net, the leaf's eight sinks, and the
worst setup slack at their data pins and outputs. The 39 endpoints sit on
28 leaves. 11 of those leaves carry port registers. The leaf of the worst
endpoint, ``u_front_2.after_request_held[1]_reg``, carries none, and its
registers had 0.907 ns of setup slack to spare at their outputs.

Record 29 said the capture clock of that path arrives 0.34 ns before the
launch clock. That was a misreading. The capture leaf's late arrival is
3.147 ns at slow, and the launch register's is 3.189 ns. The 0.34 ns comes
from the 5% early and late derates on about 3 ns of insertion delay, of
which the two clocks share only enough for 0.086 ns of reconvergence
credit. Useful skew can take such a path: the leaf only needs to be later.

Useful skew added no buffer in either ECO round of r13. Each round's setup
repair ended with a worst slack of 0.000 ns on the ECO's own timing, and
then measured -0.254 and -0.257 ns on the extracted wires of its result.
The repair times the nets of the cells it changes on placement estimates,
which miss the routes' detours and vias. So when the skew step searched
for failing paths, it found none.

Commit c19d01b
--------------

* Setup repair, useful skew and the clock gate step aim for
  ``ECO_SETUP_MARGIN`` (0.3 ns) above zero. Hold repair keeps that margin.
* A leaf with port registers may take a skew buffer while its latest port
  register's arrival at slow is under the port registers' mean plus
  ``ECO_PORT_WINDOW`` (0.2 ns). The sign-off bound is 0.5 ns.

Trial t5
--------

Run t5 copied r13's routed database and its extracted wires. It ran the ECO
stage of c19d01b on them, on eight threads and in two rounds, as ``make``
does. Run r14 (below) routed the same database, and its first round's log
gives the same counts: 26 skew buffers and 5,671 nets routed again. So t5
shows what r14's ECO stage does.

First round:

* Setup repair found 1,094 endpoints under the margin and resized 348
  cells. Its own timing ended at +0.176 ns.
* 26 skew buffers were added on 23 leaves, 15 of them leaves with port
  registers. The second sizing ended at +0.302 ns.
* 130 hold buffers were added.
* The path-slew step of commit e3b8da7 found nets for the first time: six,
  each on a failing path with its driver's slew over 1.0 ns.
* 5,671 nets were routed again (r13: 3,922).

On its own extracted wires the first round timed at -0.086 ns, TNS
-0.27 ns (r13: -0.254 ns, -3.5 ns). Hold was -0.310 ns on 37 endpoints,
scan shift paths into ``u_front_1.head[65]_reg`` and its neighbours (r13:
-0.018 ns).

Those registers' clock comes through ``clknet_8_83_0_clk_core_regs``, a
tree net from x = 671 um to the far sinks at x = 77 and x = 816 um. The
first round routed that net again, although none of its seven cells moved
or changed master and the ECO did not take its wire. Its route grew from
1,454 um to 2,373 um, by way of Metal5 at y = 1,491 um; r13's route has no
wire north of y = 1,303 um. Its extracted capacitance went from 0.272 to
0.498 pF, and its delay to ``clkbuf_near_2663881`` at slow went from
0.306 ns (r13's first round) to 0.862 ns. The reason the router took it
again was not found.

The second round added one skew buffer and 74 hold buffers. It split the
same gated header clock of ``u_front_1.u_completion_buffer`` as r13 did,
and routed 2,419 nets again. The finish stage timed -0.131 ns, TNS
-0.291 ns, with hold met and 61.9% utilization.

``signoff run --only slack,electrical,clocks`` on t5's final database, four
threads::

    FAIL  electrical   17 of 19 items passed, 281 s
      fail slew/func/slow_1p08V_125C: 2 pins over; worst wire63571/A 1 ns (at most 1),
        _077345_/Y 1 ns (at most 1)
    OPEN  slack        38 of 39 items passed, 281 s
      fail setup/func/slow_1p08V_125C: -0.13132 ns (at least 0), u_front_3.tail[4]_reg/Q to
        u_front_3.head[80]_reg/D; 3 of 32941 endpoints miss, by 0.2908 ns in all
    FAIL  clocks       12 of 16 items passed, 793 s
      fail port_skew/func/slow_1p08V_125C/clk_core: 0.78083 ns (at most 0.5),
        u_front_1.head[75]_reg/CLK at 3.754, mean 2.973; 26 of 2408 port registers over
      fail slew/func/typ_1p20V_25C: 160.11 ps (at most 150),
        u_front_1.u_completion_buffer.header_tag[1]_reg/CLK; 3 of 16068 pins over
      fail port_skew/func/typ_1p20V_25C/clk_core: 0.60878 ns (at most 0.5),
        u_front_1.head[75]_reg/CLK at 2.499, mean 1.89; 7 of 2408 port registers over
    figures: period_ns=7.5 setup_slack_ns=-0.13132 hold_slack_ns=0.022141

Setup went from 39 endpoints to 3. The port registers that missed their
bound are those behind ``clknet_8_83_0``, not the ones the skew step
delayed. The clock pin slew is the gated header clock split in the second
round. The two slew pins are at the limit to the printed digit.

All three remaining setup paths start at ``u_front_3.tail[4]_reg``. Each
passes an ``sg13g2_dlygate4sd3_1`` (``hold65737``, 0.651 ns at slow) that
hold repair put after the register, ahead of a fanout buffer to eight
loads. At fast, the hold slack at those loads is 0.437 to 0.466 ns, and the
delay cell adds 0.251 ns. The ECO's own timing put these paths above the
margin after sizing, so a step that looked for delay cells after repair
found none. This was tried: the first start of t6 swapped 0 of 0 cells
and was stopped.

Commit b9ebc20 takes the delay cells on failing paths before repair, on the
extracted wires, in the same pass that finds the slow nets of commit
e3b8da7. After setup repair, each becomes the first cell of
``ECO_HOLD_SWAP`` (``sg13g2_buf_2``, ``sg13g2_dlygate4sd1_1``,
``sg13g2_dlygate4sd2_1``) that leaves at least ``HOLD_MARGIN`` (0.05 ns)
of hold slack at its output with the mode pins free.

Trial t6
--------

Run t6 ran a third ECO round, with the step, on t5's final database, on
four threads. Its script had the delay cell search as a loop of its own;
the committed version merges it into the slow net pass. The round:

* swapped ``hold65737`` for an ``sg13g2_buf_2``, the one delay cell on a
  failing path,
* added no skew buffer and seven hold buffers,
* split the clock net that the second round had split, for three far
  sinks,
* buffered four SRAM inputs beside their pins and routed 596 nets again.

The finish stage timed +0.106 ns with hold met. ``signoff run --only
slack,electrical,clocks`` on t6's final database, four threads::

    PASS  electrical   19 of 19 items passed, 256 s
    FAIL  slack        39 of 40 items passed, 256 s
      fail pending/*: nothing fails under the pending row cerium_xbar:slack: remove the row
    FAIL  clocks       14 of 16 items passed, 804 s
      fail port_skew/func/slow_1p08V_125C/clk_core: 0.76573 ns (at most 0.5),
        u_front_1.head[75]_reg/CLK at 3.739, mean 2.973; 26 of 2408 port registers over
      fail port_skew/func/typ_1p20V_25C/clk_core: 0.5965 ns (at most 0.5),
        u_front_1.head[75]_reg/CLK at 2.487, mean 1.89; 7 of 2408 port registers over
    figures: period_ns=7.5 setup_slack_ns=0.10568 hold_slack_ns=0.050423

Setup and hold are met at every corner and mode. The slack check fails
only on the pending row, because nothing is left under it. The two slew
pins of t5 are gone, and so is the clock pin slew. Only the port registers
behind ``clknet_8_83_0_clk_core_regs`` remain, past their bound by
0.266 ns.

A step was written to route such nets again, and tried; it was not
committed. Before the ECO round's early exit, it read the routed length of
every clock net with ``report_wire_length``. A clock net longer than 200 um
and than 2.0 times the half perimeter of its cells was routed again with
the changed nets, and a round with such a net did not keep its database as
it was. On r13's final database three clock nets pass this bound, and on
t5's four:

=================================  ===========  ==============  =====
Clock net                          Length (um)  Half perimeter  Ratio
=================================  ===========  ==============  =====
``clknet_5_1_0_clk_core_regs``     1,256        322             3.9
``delaynet_79_clk_core``           763          308             2.5
``clknet_8_83_0_clk_core_regs``    2,376        1,027           2.3
``clknet_5_0_0_clk_core_regs``     911          395             2.3
=================================  ===========  ==============  =====

Trials t7 and t7b
-----------------

Run t7 ran a fourth round with the step on t6's final database, on four
threads. Its first start kept t6's database as it was, because the early
exit came before the step. With the step moved ahead of the exit, the round
took the four nets above, destroyed their wires with those of 102 changed
nets, and routed them again with no violation. All four came back within 4 um
of their old lengths. The likely reason is that incremental global routing
takes only nets whose connections changed, so the detailed router follows
the old guide.

Run t7b disconnected and connected each of the four nets' drivers again
before the incremental global route, so that the global router would take
them. It routed 106 nets with no violation left, and the four nets came
back at 1,256.67, 762.75, 2,379.99 and 911.00 um, the same as in t7. So
with the nets around them in place the routers take the same long way, and
the reason given above for t7 was not the whole cause. Neither run was
timed or signed off. The step was not committed, and the tree net of lane 1
stays open.

Run r14
-------

Run r14 is ``make signoff`` from a clean clone of commit c19d01b on eight
threads. Its place, clock tree, global route and route stage reports equal
r13's, and its first ECO round's log and reports equal t5's. Its final
timing is t5's to the picosecond. The block's sign-off run gave::

    FAIL  electrical   17 of 19 items passed, 623 s
      fail slew/func/slow_1p08V_125C: 2 pins over; worst wire63571/A 1 ns (at most 1),
        _077345_/Y 1 ns (at most 1)
    OPEN  slack        38 of 39 items passed, 625 s
      fail setup/func/slow_1p08V_125C: -0.13132 ns (at least 0), u_front_3.tail[4]_reg/Q to
        u_front_3.head[80]_reg/D; 3 of 32941 endpoints miss, by 0.2908 ns in all
    FAIL  clocks       12 of 16 items passed, 1361 s
      fail port_skew/func/slow_1p08V_125C/clk_core: 0.78083 ns (at most 0.5),
        u_front_1.head[75]_reg/CLK at 3.754, mean 2.973; 26 of 2408 port registers over
      fail slew/func/typ_1p20V_25C: 160.11 ps (at most 150),
        u_front_1.u_completion_buffer.header_tag[1]_reg/CLK; 3 of 16068 pins over
    PASS  drc          3 of 3 items passed, 5217 s
    SIGNOFF FAIL cerium_xbar (not signed off): 26 passed; failed: clocks, electrical; open: slack;
      not applicable: frozen, rebuilt, levels, faults, record

DRC (density not checked), LVS (10 of 10 items), antennas, routing, the
grid and IR drop (0.16% on VDD, 0.13% on VSS), power (146.3 mW on the
workload), the bench (16 of 16), gate-level simulation (24 of 24), mutants
(28 of 30, 16 of 20 in control) and coverage (99.3% of lines, 98.6% of
branches) passed. Hold is +0.022 ns at worst, at the fast corner. The
command's ``--record`` wrote ``runs/signoff.csv`` from this run.

The reference level passed its 10 function and logic checks (68,266
cells, SIGNOFF PARTIAL as ``--only`` gives), and the project's own checks
passed: floorplan, abstract, timing models (12 ports within 0.050 ns at
each corner), hand-off SDC in both modes, scan shift (16 chains, 3,710
cycles), the four-state run (35 outputs), the clock report, utilization
and the log comparison (48 runs, 284,296 beats). ``make signoff`` failed
on the block's verdict alone.

Each class against r13 is given below, with trial t6 for the third round.

====================================  ========================  ========================  ====================
Figure                                r13                       r14                       t6 (third round)
====================================  ========================  ========================  ====================
Setup, slow corner                    -0.257 ns, 39 endpoints   -0.131 ns, 3 endpoints    +0.106 ns
Setup TNS                             -2.49 ns                  -0.29 ns                  0
Hold, every corner                    +0.047 ns                 +0.022 ns                 +0.050 ns
Cell pins over the slew limit         none (0.994 ns)           2 at 1 ns                 none
Clock pins over 150 ps at typical     none (132.3 ps)           3 (160.1 ps)              none
Port register spread from mean, slow  0.487 ns                  0.781 ns (26 over)        0.766 ns (26 over)
====================================  ========================  ========================  ====================

Open
----

* The tree net ``clknet_8_83_0_clk_core_regs``: the first ECO round routed
  it again by way of y = 1,491 um although none of its cells changed, and
  neither routing it again nor disconnecting its driver gave a shorter
  route. Its cause is not found. A fix at the cause, for example one that
  keeps the router off tree nets whose cells did not change, is left for
  the next run.
* Commit b9ebc20 has been through a whole ECO round (t6, and t6b on the
  committed code, which gave the same log and sign-off figures) but not
  through ``make signoff``.
* The repeat split of record 29 recurs: t6 split the net that the second
  round had made from the same gated clock.
