Clock guides kept through the ECO reroute: trial t8, run r15
============================================================

Cause
-----

In r14 (record 30) the first ECO round routed ``clknet_8_83_0_clk_core_regs``
again although none of its cells changed, and its route grew by about
1,000 um. The 26 port registers behind it missed their mean arrival by up to
0.781 ns. Routing that net again after the round (t7, t7b) gave the same
detour.

The ECO destroys the wires of the nets it changes and ends an incremental
global route before detailed routing. The detailed router follows the guides
that the global router writes. The guides of ``clknet_8_83_0`` in r13's
routed database stay south of y = 1,311 um. After t5's first round they
reach y = 1,498 um. So the global router gave the net new guides and took
its wire, and the detailed router followed them. Why the global router took
an unchanged clock net was not found.

Commit 24cdd89
--------------

* Before the incremental global route ends, the ECO keeps the guides and
  the pins of every routed clock net that it did not change. After the
  route, a clock net whose guides changed while its pins did not gets its
  old guides back. The detailed router then routes it within them.
* The incremental global route prints its congestion report.
* The ECO stage has a third round (``eco_2``), because in t6 a third round
  took setup from -0.131 to +0.106 ns.

Trial t8
--------

Run t8 copied r14's build folder and ran ``make`` on commit 24cdd89 to the
finish stage on eight threads. The stages up to route were kept, because
their inputs had not changed. The route SPEF that t8 extracted again equals
r14's, apart from its date line.

In the first round the global router's own lines read::

    [INFO GRT-0009] rerouting 3147 nets.
    Total          2472645        157654            6.38%             0 /  0 /  0
    [INFO GRT-0014] Routed nets: 4747
    ECO: 219 of 4610 unchanged clock nets had new guides and get their own back

So 219 clock nets that the ECO had not changed had new guides, with no
overflow left in the report. The wires of all 219 had been destroyed. The
second and third rounds found none.

``report_wire_length`` on the 219 nets (um):

===================================  ======  =========  =========
Net                                  route   t5 eco_1   t8 eco_1
===================================  ======  =========  =========
``clknet_8_83_0_clk_core_regs``      1,379   2,376      1,385
``delaynet_79_clk_core``             676     763        675
``clknet_5_0_0_clk_core_regs``       859     911        860
all 219                              51,094  51,584     51,270
===================================  ======  =========  =========

In t8 each of the 219 nets is within 13 um of its routed length.

The rounds, as timed at the start of the next round on extracted wires,
at the slow corner for setup and the fast corner for hold:

=======  =========  ========  =========  ============  ===========
Round    WNS (ns)   TNS (ns)  Hold (ns)  Skew buffers  Nets routed
=======  =========  ========  =========  ============  ===========
route    -0.714     -55.6     -0.087     --            --
1        -0.081     -0.3      -0.002     26            5,673
2        -0.011     -0.0      met        7             1,776
3        +0.071     0.0       +0.051     0             270
=======  =========  ========  =========  ============  ===========

The third round's figures are the sign-off command's, because the finish
stage prints a met slack as 0.000 ns.

In t5 the first round ended at -0.086 ns with hold at -0.310 ns, on scan
paths into registers behind ``clknet_8_83_0``. The delay cell step of commit
b9ebc20 swapped ``hold65737`` for an ``sg13g2_buf_2`` in the first round.
Every round's detailed route ended with no violation.

``signoff run --only slack,electrical,clocks`` on t8's final database, four
threads::

    PASS  electrical   19 of 19 items passed, 303 s
    FAIL  slack        39 of 40 items passed, 303 s
      fail pending/*: nothing fails under the pending row cerium_xbar:slack: remove the row
    PASS  clocks       16 of 16 items passed, 808 s
    figures: period_ns=7.5 setup_slack_ns=0.070655 hold_slack_ns=0.050748

With the row removed (commit 795beb0), ``--only slack,lock`` passed with the
same figures. The port registers are within 0.476 ns of their mean at slow
(bound 0.5 ns), 0.358 ns at typical and 0.286 ns at fast. The clock pin
slew at typical is 105.9 ps. The worst setup path is
``u_front_3.head_pointer[0]_reg`` to ``u_front_3.head[81]_reg``.

Run r15
-------

Run r15 is ``make signoff`` from a clean clone of commit 24cdd89 on eight
threads. Its synthesis netlist and route SPEF equal r14's, apart from the
SPEF's date line, and the ECO lines and timing in the logs of its three
rounds equal t8's. Before its sign-off step began, the clone was moved on
to commit 795beb0. That commit adds two steps to the timeout test, with
their row in the specification's bench table, and removes the setup row
from ``signoff/pending``. No flow stage reads those files.

The block's sign-off run gave::

    PASS  electrical   19 of 19 items passed, 564 s
    PASS  slack        39 of 39 items passed, 565 s
    PASS  ir           2 of 2 items passed, 1040 s
    PASS  lvs          10 of 10 items passed, 1131 s
    PASS  clocks       16 of 16 items passed, 1363 s
    PASS  mutants      2 of 2 items passed, 1447 s
    PASS  drc          3 of 3 items passed, 5344 s
    SIGNOFF PASS cerium_xbar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The other checks of the block passed too. Its report gives setup +0.070655 ns at slow, hold +0.050748 ns at fast, port registers
within 0.476 ns of their mean at slow, clock pin slew 105.9 ps at typical,
IR drop 0.170% on VDD and 0.147% on VSS, and 146.4 mW. DRC ran 862 KLayout
rules in 5,344 s with no marker; density was not checked. LVS treats the
SRAM as a black box.

The sky130 reference's ``--only function,logic`` run passed all 10 checks
with 68,266 cells. The project's own checks in the same ``make signoff``
passed: floorplan, abstract, timing models at three corners (12 ports
within 0.050 ns), hand-off SDC in both modes, scan shift (16 chains, 3,710
cycles), xcheck (35 outputs), clock report, utilization (46.0% at the
floorplan before scan, 61.8% final) and the log comparison (48 runs,
293,624 beats). The make run ended with exit 0.

======================  ====================  ====================
Class                   r14                   r15
======================  ====================  ====================
Setup, slow             -0.131 ns on 3        +0.071 ns
Setup TNS               -0.29 ns              0
Hold, fast              +0.022 ns             +0.051 ns
Cell slew, slow         2 pins at 1 ns        none over, 0.994 ns
Clock pin slew, typ     160.1 ps              105.9 ps
Port skew, slow         0.781 ns, 26 over     0.476 ns
Mutants, all            28 of 30              29 of 30
Mutants, control        16 of 20              17 of 20
IR drop, VDD            0.16%                 0.17%
Power                   146.3 mW              146.4 mW
Verdict                 SIGNOFF FAIL          SIGNOFF PASS
======================  ====================  ====================

Open and unchecked
------------------

* Why the incremental global route gave new guides to 219 unchanged clock
  nets, with no overflow in its report, was not found. The ECO restores
  them rather than stopping it.
* The port registers pass their bound by 0.024 ns at slow.
* Integration notes still describe release 1.0 (r10); the views of r15
  were written and passed the sign-off run, and the notes were not
  brought up to them.
* Four mutants survive and are held to be equivalent by reasoning from the
  RTL alone, with no proof (README).
