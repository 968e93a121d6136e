Run r4: make signoff from a clean checkout
==========================================

Run r4 is ``make signoff`` in a fresh clone of the repository with an empty
build folder, on eight threads. It started at commit 872e1bf, which set the
clock-tree buffers at most 150 um apart and gave the ECO, finish and view
stages the corner wire capacitance of record 15. Three commits reached the
clone while it ran, each before the stage that reads it: the ECO stage's
order of parasitics (a192c74) and the bench's target model (c34688d, see
section 3), pulled during detailed routing, and the ECO stage's setup
repair without buffer removal (78f0036).

The ECO stage of the first pass stopped in its first setup repair
iteration::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    Error: eco.tcl, 43 GRT-0703

The make loop then ran its other steps, which failed for want of the final
database, as they must. With 78f0036, ``make signoff`` was started again in
the same clone. The content stamps of every stage up to extraction matched,
so it began at the ECO stage. Between 872e1bf and 78f0036 only
``flow/eco.tcl`` changed among the flow's inputs, so the run equals a clean
run of 78f0036 on eight threads.

1. Flow
-------

The table below gives each stage's own figures at the slow corner. From the
ECO stage on, wires are extracted and their capacitance is raised by 12%
as in sign-off.

=============  ========  ========  =======  ========  ======
Stage          WNS core  TNS core  Hold     Overflow  Util.
               (ns)      (ns)      (ns)
=============  ========  ========  =======  ========  ======
place          -0.131    -2.7      --       --        55.1%
cts            -0.057    -0.1      met      --        60.5%
global route   -0.364    -27.6     met      0         61.2%
eco, before    -0.827    -25.0     -0.071   --        61.3%
eco, after     -0.171    -3.4      met      --        61.3%
=============  ========  ========  =======  ========  ======

Synthesis to placement took 11 minutes, the clock tree 3, global routing
20, detailed routing 70, extraction 1 and the ECO stage 42. The finish
stage, the GDS and the three Liberty views took 6 minutes more.

The clock tree now has no buffer above the fanout limit of 8, where r3 had
seven at the roots of gated trees with 16 to 32 sinks. Detailed routing
ended with no violation of the router's rules, 9,279,434 um of wire and
847,140 vias, and antenna repair went from 148 nets to 10 and to none. For
slew, capacitance and fanout, the ECO stage inserted 70 buffers in 218
nets and resized 48 cells. It brought setup
to +0.002 ns before routing with 58 resized cells and 20 buffers, and
inserted 74 hold buffers. It routed 1,729 nets again, and antennas went
from 14 nets to 1, 1 and none. The rerouted nets gave back 0.17 ns of
setup.

2. Sign-off
-----------

``signoff run signoff/cerium_xbar.toml --record`` ran whole on the
finished database in the modes ``func`` and ``shift`` at the slow, typical
and fast corners, in about 96 minutes, most of them in DRC. Its verdict::

    SIGNOFF FAIL cerium_xbar (not signed off): 26 passed; failed: lvs, record; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults

The command's own lines for the checks that did not pass, with the modes
and corners that repeat a line left out::

    OPEN  electrical   9 of 19 items passed, 467 s
            fail slew/func/slow_1p08V_125C: 99 pins over; worst place55274/A 1.566 ns (at most 1), u_front_2.u_completion_buffer.header_be[6]_reg/Q 1.42 ns (at most 1)
            fail capacitance/func/slow_1p08V_125C: 60 pins over; worst u_front_2.u_completion_buffer.u_sram.u_macro/A_DOUT[21] 108.7 fF (at most 64), u_front_0.u_completion_buffer.u_sram.u_macro/A_DOUT[42] 100.9 fF (at most 64); listed pins need set_max_capacitance on the design
            fail slew/func/typ_1p20V_25C: 3 pins over; worst u_front_0.u_posted_buffer.u_sram.u_macro/A_DIN[51] 0.5901 ns (at most 0.476), u_front_2.u_completion_buffer.u_sram.u_macro/A_DIN[29] 0.4893 ns (at most 0.476)
            fail capacitance/func/fast_1p32V_m40C: 18 pins over; worst u_front_2.u_completion_buffer.u_sram.u_macro/A_DOUT[21] 86.42 fF (at most 64), u_front_0.u_completion_buffer.u_sram.u_macro/A_DOUT[42] 80.27 fF (at most 64); listed pins need set_max_capacitance on the design
    OPEN  slack        38 of 39 items passed, 474 s
            fail setup/func/slow_1p08V_125C: -0.26435 ns (at least 0), mst0_req_addr[29] to u_front_0.head[109]_reg/D; 65 of 32945 endpoints miss, by 4.082 ns in all
    FAIL  lvs          9 of 10 items passed, 1176 s
            fail shorts: 1 shorts: _042072_ [_098471_/Y (2571.60, 429.03)] with net58816 [_110679_/B (2662.32, 440.37)]
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row cerium_xbar:record: remove the row
    PASS  drc          3 of 3 items passed, 5724 s
            note: density was not checked

Every other check passed: lock, design, size, structure, bench, placement,
coverage, crossings, grid, antenna, equiv, macros, parasitics, corners,
power, routing, ir, gatesim, exceptions, clocks, constrained, sdc, rtl,
mutants and goals. Hold is met in both modes at every corner (worst
+0.045 ns), and no clock buffer is above the fanout limit. The record check
failed only because its pending row was still listed; the run wrote its 16
figures to ``runs/signoff.csv``, and the row is removed. Its main figures
are power 140.36 mW, setup -0.264 ns, hold +0.045 ns, 76,067 synthesized
cells, 9.29 m of wire and a die of 4.787 mm2.

Against r3, setup went from -2.976 ns (169 endpoints) to -0.264 ns (65
endpoints), hold from -0.198 ns to met, slew misses from 323 to 99 pins and
fanout misses from 7 to none. LVS, which passed on r3, now finds one short.

The worst setup path enters at ``mst0_req_addr[29]`` and passes two hold
delay cells (0.59 and 0.75 ns) and a ``sg13g2_buf_2`` on a 280 fF net.
The slew misses are mostly on nets of front end 2 whose cells sit in the
SRAM channel of lane 2. As in r3f (record 15), their wires leave the
channel around the west end of the SRAM row, where global routing had
guided them straight out of its east mouth. The capacitance misses are SRAM
data outputs above the 64 fF to which their Liberty tables reach.

The LVS short joins ``_042072_`` and ``net58816``, which both drive pins of
``_111482_`` and ``_111506_`` near x = 2,620 um, y = 430 to 440 um. Both
nets are the same in the routed and in the final database, so the ECO
stage did not touch them. Their wires, vias and pins, read from the final
DEF with the kit's LEF shapes, overlap nowhere, and the detailed router
reported no violation. The cause was not found in this run.

3. Reference and own checks
---------------------------

``signoff run signoff/cerium_xbar_sky130.toml --only function,logic`` gave
SIGNOFF PARTIAL with all 10 of its checks passing (65,663 cells, gatesim 24
of 24). The project's own checks gave the results below, in the order that
``make signoff`` runs them.

=====================  =========================================================
Check                  Result
=====================  =========================================================
floorplan and scan     pass
scan shift             pass, 16 chains, 3,707 shift cycles
four-state run         pass, 35 control outputs known in every cycle after reset
clock report           pass, SRAM clocks -0.065 to +0.091 ns from the register mean
utilization            fail, 61.3% after routing against 57.0%
log comparison         pass, 48 runs, 268,348 beats equal on every link
=====================  =========================================================

The clock report gives these arrivals at the slow corner. The port
registers of ``clk_core`` see 2.837 to 3.368 ns (mean 3.058 ns, spread
0.531 ns), the eight SRAMs 2.939 to 3.096 ns, and the ports of
``clk_fabric`` 1.303 to 1.432 ns.

The log comparison differed in 4 of 48 runs on r3 (record 13). The target
model of the bench took request beats that the switch offered before the
first core reset, from flip-flops that reset had not yet set. Those beats
differ between the two netlists, and a delayed one shifted the target's
random draws and freed a retired tag early. The model now leaves every beat
before the first core reset on the link (commit c34688d), and the interface
specification says that the neighbours must ignore the ports until then.
The bench, coverage and mutant checks passed with the change.

The ``make signoff`` loop ended with ``signoff steps failed: signoff-block
utilization`` after 158 minutes for its second pass.
