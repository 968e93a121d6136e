Flow runs
=========

Each row is one run of the flow on the IHP SG13G2 block, oldest first.
Slack is setup slack at the slow corner (1.08 V, 125 C) with wires
estimated from placement, the 5% derates and the 0.25 ns core uncertainty.
Hold, global-route overflow and DRC are measured only after the clock tree
and routing, which these runs do not reach. The area column gives the core
and the utilization after detailed placement (cells and macros over the
core).

=====  ==============  ======  ========  ===========  ========  ====  ========  ===  ===================  =====
Run    RTL             Stage   WNS core  TNS core     WNS       Hold  Overflow  DRC  Core (um)            Util.
                               (ns)      (ns)         fabric
=====  ==============  ======  ========  ===========  ========  ====  ========  ===  ===================  =====
p00    76a8466 [1]_    place   --        --           --        --    --        --   3081.6 x 1542.2      --
p01    76a8466 [1]_    place   -11.840   -30,570.1    0.000     --    --        --   3081.6 x 1542.2      56%  
p02    45b39c5         place   -2.390    -3,997.9     0.000     --    --        --   3081.6 x 1542.2      55.7%
p03    45b39c5         place   -1.228    -739.1       0.000     --    --        --   3081.6 x 1542.2      55.5%
p04    ca6be28         place   -1.198    -573.1       0.000     --    --        --   3107.5 x 1553.6      55.6%
p05    79d26fa         place   --        --           --        --    --        --   3010.6 x 1504.4      --
p06    81da8a9         place   -2.009    -910.0       0.000     --    --        --   3010.1 x 1504.4      55.4%
p07    f9bbbf5 [2]_    place   -1.660    -960.9       0.000     --    --        --   3065.3 x 1530.9      55.7%
p08    2014d27 [2]_    place   -1.264    -1,039.4     0.000     --    --        --   3065.3 x 1530.9      55.7%
p09    61e9116         place   -0.612    -63.0        0.000     --    --        --   not kept             55.5%
p10    e702ebb [3]_    place   -0.142    -4.4         0.000     --    --        --   3081.1 x 1553.6      55.6%
p11    e702ebb [3]_    place   -0.343    -3.9         0.000     --    --        --   3081.1 x 1553.6      55.6%
p12    5ec1c9a [3]_    place   -0.100    -1.7         0.000     --    --        --   3081.1 x 1553.6      55.3%
p13    5ec1c9a [3]_    place   --        --           --        --    --        --   3081.1 x 1553.6      --
p14    5ec1c9a [3]_    place   -0.105    -1.3         0.000     --    --        --   3081.1 x 1553.6      55.2%
=====  ==============  ======  ========  ===========  ========  ====  ========  ===  ===================  =====

A dash marks a figure that the run did not produce. p00 was stopped in
``repair_design``, p01 placed without setup repair, and p05 was stopped in
``repair_timing`` on a legal placement.

.. [3] Port registers and SRAM pin cells placed at their pins before global
   placement, in the variants of record 19. p11, p12 and p14 went on to
   global routing, which overflowed (record 19), and p13 was stopped.

.. [2] Synthesized without ABC's buffering (commit b8fb372), 76,732 cells.

.. [1] The RTL of the working tree after that commit, copied while the top
   level was being connected, with two syntax errors mended in the copy
   (``!|expired_candidates`` and a signal used before its declaration).

Full-flow runs
--------------

The runs below take the RTL at freeze (commit e702ebb) through the later
stages. Each row is one stage of one run. Slack is at the slow corner, with
propagated clocks from the clock tree on, and hold is the worst of the slow
and fast corners. Wires are estimated from placement up to the clock tree
and from global routing at global route. The routed rows are the sign-off
command's own figures, with parasitics extracted from the layout.

=====  ============  ========  ========  =======  ========  ===========  ======
Run    Stage         WNS core  TNS core  Hold     Overflow  DRC          Util.
                     (ns)      (ns)      (ns)               (router)
=====  ============  ========  ========  =======  ========  ===========  ======
r2     place         -0.114    -1.4      --       --        --           55.2%
r2     cts           -0.047    -0.1      -0.057   --        --           60.0%
r2     global route  --        --        --       431       --           --
r3     place         -0.131    -2.7      --       --        --           55.1%
r3     cts           -0.011    -0.0      -0.135   --        --           59.8%
r3     global route  -1.461    -34.3     -0.138   0         --           60.4%
r3     route         -2.976    -34.9     -0.198   0         0            60.4%
r3b    global route  -0.518    -29.3     -0.068   0         --           60.5%
r3f    eco           -0.335    -2.3      met      --        --           60.5%
r4     place         -0.131    -2.7      --       --        --           55.1%
r4     cts           -0.057    -0.1      met      --        --           60.5%
r4     global route  -0.364    -27.6     met      0         --           61.2%
r4     eco           -0.264    -4.1      met      0         0            61.3%
r5     cts           -0.230    -0.6      met      --        --           60.4%
r5     global route  -0.768    -88.1     met      0         --           61.1%
c02    cts           -0.114    -0.7      met      --        --           58.6%
c02    global route  -0.676    -49.4     met      0         --           58.9%
r6     place         -0.138    -1.2      --       --        --           55.2%
r6     cts           -0.381    -0.9      met      --        --           60.7%
r6     global route  -0.237    -11.1     -0.008   0         --           61.3%
r6     eco           -0.263    -4.8      -0.039   0         0            61.4%
r6t    eco_1         -0.307    -5.3      met      0         0            61.5%
r6t    eco           -0.113    -3.0      met      0         0            61.5%
r7     place         -0.110    -1.4      --       --        --           55.3%
r7     cts           -0.055    -0.1      met      --        --           60.9%
r7     global route  -0.548    -57.6     -0.280   0         --           61.7%
r7     route         -0.652    -94.4     -0.162   0         0            61.7%
r7     eco_1         -0.301    -21.6     met      0         0            61.8%
r7     eco           -0.332    -19.4     -0.011   0         0            61.9%
r8     cts           -0.083    -0.1      met      --        --           61.3%
r8     global route  -0.470    -109.0    -0.049   0         --           61.8%
t9     cts           -0.083    -0.1      met      --        --           61.1%
r9     place         -0.154    -1.6      --       --        --           55.4%
r9     cts           -0.092    -0.2      --       --        --           61.1%
r9     global route  -0.173    -5.8      met      0         --           61.5%
r10    place         -0.154    -1.6      --       --        --           55.4%
r10    cts           -0.092    -0.2      met      --        --           61.1%
r10    global route  -0.173    -5.8      met      0         --           61.5%
r10    route         -0.807    -81.9     -0.021   0         0            61.5%
r10    eco_1         -0.598    -7.8      -0.124   0         0            61.6%
r10    eco           -0.224    -3.2      met      0         0            61.6%
a1     global route  -0.105    -3.4      -0.090   0         --           61.7%
a2     global route  -3.040    -66.5     -0.015   0         --           61.8%
g1     global route  -0.766    -4.5      -0.015   0         --           61.8%
r11    place         -0.045    -0.5      --       --        --           55.4%
r11    cts           -0.004    -0.0      met      --        --           61.2%
r11    global route  -3.040    -66.5     -0.015   0         --           61.8%
r11    route         -1.818    -287.2    -0.054   0         0            --
r11    eco_1         -0.393    -9.7      met      0         0            61.9%
r12    place         -0.045    -0.5      --       --        --           55.4%
r12    cts           -0.004    -0.0      met      --        --           61.2%
r12    global route  -0.766    -4.5      -0.015   0         --           61.8%
r12    route         -1.988    -115.1    -0.052   0         0            61.8%
r12    eco_1         -1.265    -20.1     -0.041   0         0            62.0%
r12    eco           -1.125    -7.9      met      0         0            62.1%
t3     eco           -0.185    -1.9      met      0         0            62.1%
r13    place         -0.098    -1.5      --       --        --           55.6%
r13    cts           -0.001    -0.0      met      --        --           61.1%
r13    global route  -0.083    -0.4      -0.016   0         --           61.5%
r13    route         -0.714    -55.6     -0.087   0         0            61.6%
r13    eco_1         -0.254    -3.5      -0.018   0         0            61.7%
r13    eco           -0.257    -2.5      met      0         0            61.8%
t5     eco_1         -0.086    -0.3      -0.310   0         0            61.8%
t5     eco           -0.131    -0.3      met      0         0            61.9%
t6     eco           +0.106    0.0       met      0         0            61.9%
r14    place         -0.098    -1.5      --       --        --           55.6%
r14    cts           -0.001    -0.0      met      --        --           61.1%
r14    global route  -0.083    -0.4      -0.016   0         --           61.5%
r14    route         -0.714    -55.6     -0.087   0         0            61.6%
r14    eco_1         -0.086    -0.3      -0.310   0         0            61.8%
r14    eco           -0.131    -0.3      met      0         0            61.9%
t8     eco_1         -0.081    -0.3      -0.002   0         0            61.8%
t8     eco_2         -0.011    -0.0      met      0         0            61.8%
t8     eco           +0.071    0.0       met      0         0            61.8%
r15    place         -0.098    -1.5      --       --        --           55.6%
r15    cts           -0.001    -0.0      met      --        --           61.1%
r15    global route  -0.083    -0.4      -0.016   0         --           61.5%
r15    route         -0.714    -55.6     -0.087   0         0            61.6%
r15    eco_1         -0.081    -0.3      -0.002   0         0            61.8%
r15    eco_2         -0.011    -0.0      met      0         0            61.8%
r15    eco           +0.071    0.0       met      0         0            61.8%
t10    place         -0.098    -1.5      --       --        --           55.6%
t10    cts           -0.001    -0.0      met      --        --           61.1%
t10    global route  -0.083    -0.4      -0.016   0         --           61.5%
t10    route         -0.714    -55.6     -0.087   0         0            61.6%
t10    eco_1         -0.081    -0.3      -0.002   0         0            61.8%
r16    place         -0.098    -1.5      --       --        --           55.6%
r16    cts           -0.001    -0.0      met      --        --           61.1%
r16    global route  -0.083    -0.4      -0.016   0         --           61.5%
r16    route         -0.714    -55.6     -0.087   0         0            61.6%
r16    eco_1         -0.081    -0.3      -0.002   0         0            61.8%
r16    eco_2         -0.011    -0.0      met      0         0            61.8%
r16    eco           +0.071    0.0       met      0         0            61.8%
r17    place         -0.065    -0.5      --       --        --           55.7%
r17    cts           0.000     0.0       met      --        --           61.3%
r17    global route  -0.088    -0.2      met      0         --           61.8%
r17    route         -0.457    -35.0     -0.067   0         0            61.8%
r17    eco_1         -1.344    -8.7      met      0         0            62.0%
r17    eco_2         -1.485    -4.9      met      0         0            62.1%
r17    eco           -0.091    -0.1      met      0         0            62.1%
r17    eco_4         -0.147    -0.1      met      0         0            62.1%
r17    eco_fix       +0.148    0.0       met      0         0            62.1%
r17    eco_clock     -0.154    -0.2      -0.184   0         0            62.1%
r17    eco_fix       +0.082    0.0       met      0         0            62.1%
=====  ============  ========  ========  =======  ========  ===========  ======

Run r2 used a channel of 80 um between the SRAMs of a lane and stopped at
global route. Runs r3 and r3b use 100 um. Run r3b starts from the clock
tree database of r3 and repairs antennas before timing at global route,
and its detailed routing was stopped to free the machine for the sign-off
run of r3. The route row of r3 gives the slow corner of the whole sign-off
run (``build/signoff/r3``), finished without the ECO stage.
The hold figure of r3 at the clock tree is on ``clk_fabric``; ``clk_core``
hold was met there.
Run r3f repeats the ECO stage on the routed database of r3 with the
corner wire capacitance of record 15, and its row gives
``signoff run --only timing``. Run r4 is ``make signoff`` from a clean
checkout (record 16), and its eco row gives the whole sign-off run.
Run r5 widens the SRAM channel to 120 um and stopped after detailed
routing (record 17). Run c02 is the clock tree built from the floorplan on
the placed database of r4 (record 20). Run r6 is ``make signoff`` from a
clean checkout of RTL 5ec1c9a with the east port registers and the SRAM read
data cells placed at their pins (records 19 and 21). Its eco row gives the
sign-off command's figures from the part of its sign-off run that ran
(record 22). Run r6t repeats the ECO stage on the routed database of r6 with
the two rounds of record 22. Its eco_1 row is the first round timed on its
own extracted wires at the start of the second, and its eco row is the
finish stage's report after the second. Run r7 is the release
run, ``make signoff`` from a clean clone of the release commit (record 23).
Its route row is the routed database on its extracted wires at the start of
the first ECO round, its eco_1 row the first round at the start of the
second, and its eco row the finish stage's report at the slow corner.
Runs r8 and t9 build the clock tree again on the placed database of r7
with the leaf repair of record 24, r8 with a first version of the script
that made the SRAM clocks late, on to global routing, and t9 with the
final one.
Run r9 is ``make signoff`` from a clean clone of commit 4ed3bea (the
fairness timer cleared by the grant alone, and the leaf repair) on eight
threads. The machine it ran on was replaced during detailed routing, which
ended the run and lost its build folder, so only the figures read from its
stage reports before then are given. Its hold figure at the clock tree was
not read.
Run r10 is the release run, ``make signoff`` from a clean clone of commit
2c5bd89 that was restarted at its ECO stage with commit 53d6dc9 (record 25).
Its rows are read as those of r7, and its eco row gives the sign-off
command's setup and hold.
Runs a1 and a2 take the old and the rewritten retry arbiter through the
flow to global route on four threads (record 26).
Run g1 takes the clock tree database of r11 through the global route
stage with a second slew repair after its last incremental route, on four
threads (record 27). Run r11 is ``make signoff`` from a clean clone of
commit 28a7544 on eight threads. The machine was replaced during its second
ECO round, which ended the run and lost its build folder, so its rows come
from the stage reports read before then (record 27).
Run r12 is ``make signoff`` of commit c3c2037 to detailed routing,
continued from the route stage with the changed ECO stage of commit 8572402
on six threads, and run r13 is ``make signoff`` from a clean clone of
commit 68ea729 on eight threads (record 29). Their rows are read as those
of r10, and r12's eco row and r13's eco row give the sign-off command's
setup and hold. Run t3 is a third ECO round on r12's final database on four
threads, timed on its own extracted wires.
Run t5 is the ECO stage of commit c19d01b, both rounds on eight threads,
on r13's routed database, and run r14 is ``make signoff`` from a clean
clone of c19d01b on eight threads, whose stages up to route equal r13's
and whose ECO rounds equal t5's (record 30). Run t6 is a third ECO round
on t5's final database on four threads, with the delay cell step of commit
b9ebc20. The eco rows of t5, t6 and r14 are the finish stage's timing on
the final database, which the sign-off command matched to the picosecond.
Runs t7 and t7b, a fourth round that routed long clock nets again, are
described in record 30 and have no row, because they were not timed.
Run t8 is the ECO stage of commit 24cdd89, in three rounds on eight
threads, on r14's routed database, and run r15 is ``make signoff`` from a
clean clone of that commit on eight threads (record 31). The eco_1 and
eco_2 rows give each round's timing as the next round read it from its
extracted wires, and the eco rows give the sign-off command's setup and
hold, because the finish stage prints a met slack as 0.000 ns.
Run t10 is ``make signoff`` from a clean clone of commit 2cda29a on eight
threads, on a new machine of the same kind with the same tool versions. Its
rows equal r15's to the last digit of each stage report, and its first ECO
round again gave 219 unchanged clock nets their guides back. It was stopped
in its second ECO round to free the machine, so it has no
sign-off figures.
Run r16 is ``make signoff`` from a clean clone of commit d0bf10d on eight
threads, meant as the release run of release 1.1 (record 32). Every stage
report equals r15's, and its block sign-off gave SIGNOFF PASS with r15's
setup (+0.071 ns) and hold (+0.051 ns).
Run r17 is ``make signoff`` from a clean clone of commit 77f1d2a on 14
threads, the first layout of the RTL with the four mends of record 33,
continued from its kept stages at commits b3a48d8, dc75e09, cc0b198 and
4120dd5 as the flow gained a fourth ECO round and the ``eco_fix`` stage.
Its rows are the stage reports. The route row and each ECO round's row
are the next stage's reading of that database and its extracted SPEF,
and the ``eco`` row of r17 had one antenna violation, which the fourth
round repaired. The first ``eco_fix`` row is the finish stage's report of
that stage at commit cc0b198, on the fourth round's database. The last two
rows are the stages of commit 113b11a: ``eco_clock`` as ``eco_fix`` read it
before its repairs, and ``eco_fix`` as the finish stage read it. The block
sign-off of r17 is that of a clean clone of commit 9cd5041, which gave
SIGNOFF PASS with setup +0.082 ns and hold +0.046 ns (record 33).

Changes since release 1.0
-------------------------

The changes below were made to the design and the flow after release 1.0
(run r10, record 25), oldest first, each with the run that measured it.

* The global route stage repairs slew and capacitance once more after its
  last incremental route, which had taken nets round the lane 2 channel
  (record 27). Setup at global route on r11's tree went from -3.040 to
  -0.766 ns (g1).
* Each back end's error record loads through a data enable instead of a
  clock gate, so its late enable no longer has to beat the gate's early
  clock (commit 68ea729, record 28). The worst path of r10 is gone from r13.
* The ECO stage buffers SRAM inputs over 0.45 ns beside the macro pin,
  delays a clock gate that misses setup on its enable, and splits clock
  leaf nets whose pin slew passes 0.16 ns at slow (record 29). No SRAM input
  and no clock pin is over its limit in r13 (r10: 8 SRAM inputs and one
  clock pin).
* Run r12 lost 0.9 ns to a net that the first ECO round's reroute took
  through lane 0's SRAM channel, which a third round mended (t3). Commit
  e3b8da7 makes the ECO take such nets before repair, and in r14 it took
  six nets in the first round (records 29 and 30).
* The ECO stage's setup repair, useful skew and clock gate step aim 0.3 ns
  above zero, because its own timing estimates the nets it changes and
  missed by 0.25 ns in r13. A leaf with port registers may take a skew
  buffer while its latest port register is under the mean plus 0.2 ns
  (commit c19d01b, record 30). Setup went from -0.257 ns on 39 endpoints
  (r13) to -0.131 ns on 3 (r14).
* The clocks of r13's worst path arrive within 0.04 ns of each other. The
  0.34 ns that earlier records called an early capture clock is the 5%
  early and late derates on about 3 ns of insertion delay that the two
  clocks do not share (record 30).
* A hold delay cell on a failing path becomes a faster cell where hold
  allows (commit b9ebc20, record 30). In r15 it swapped the one such cell
  in the first round.
* The ECO stage gives each clock tree net that it did not change its guides
  from before the round back after its incremental global route, and runs
  three rounds (commit 24cdd89, record 31). In r15 the first round found
  219 such nets, the tree net of lane 1 that r14 took from 1,379 to
  2,376 um stayed at 1,385 um, and setup went from -0.131 ns on 3
  endpoints (r14) to +0.071 ns.

From r4 to r15 the sign-off figures moved as listed below.

=========================  ==========================  ==========================  ==========================
Figure                     r4                          r14                         r15
=========================  ==========================  ==========================  ==========================
Setup, slow corner         -0.264 ns, 65 endpoints     -0.131 ns, 3 endpoints      +0.071 ns
Hold, worst corner         +0.045 ns                   +0.022 ns                   +0.051 ns
Port registers, slow       --                          0.781 ns, 26 over 0.5 ns    0.476 ns
Clock slew, typical        --                          160.1 ps                    105.9 ps
Cell slew, slow            99 pins over 1 ns           2 pins at 1 ns              worst 0.994 ns
LVS                        9 of 10, one short          10 of 10                    10 of 10
Verdict                    SIGNOFF FAIL                SIGNOFF FAIL                SIGNOFF PASS
=========================  ==========================  ==========================  ==========================

The r4 figures come from record 16 and the r14 and r15 figures from records
30 and 31.

Synthesis runs
--------------

The synthesis runs below set ``DTT_ENTRIES`` and the mapping script.
Cells are the mapped count from Yosys ``stat``, macros included.

=====  ==========  ===========  ========  =========  ==========  ====================================
Run    RTL         DTT entries  Cells     Buffers    Flip-flops  Change
=====  ==========  ===========  ========  =========  ==========  ====================================
s01    ca6be28     8            159,795   84,714     17,023      first full synthesis
s02    8f8cfe3     4            65,830    25         14,675      ABC maps without buffering
s03    b8fb372     4            76,732    25         16,039      RETRY lifetime counters added (p07)
s04    e702ebb     4            76,075    25         16,068      RTL at freeze (r2, r3, r3b)
s05    77f1d2a     4            78,481    25         16,105      RTL with the four mends (r17)
=====  ==========  ===========  ========  =========  ==========  ====================================

No setting of ``DTT_ENTRIES`` in the accepted range of 4 to 12 comes near the planned 31,000 cells, so it is set to 4, the nearest.
ABC's own buffering (s01) built fanout trees without placement and added 85,000 buffers, so buffering is left to ``repair_design``.

The records below explain the runs that decided something.

====================================  ============================================================
Record                                Decision
====================================  ============================================================
``01_sram_liberty_limit.rst``         read a copy of the SRAM Liberty with a 0.064 pF output limit
``02_scan_enable_tree.rst``           build the scan enable tree while stitching (p00 to p01)
``03_placement_timing.rst``           Kogge-Stone carries and setup repair in the place stage
``04_floorplan_check.rst``            the floorplan check fails on a flipped macro
``05_timing_driven_placement.rst``    timing-driven global placement (p02 to p03)
``06_repair_after_legalization.rst``  setup repair stays ahead of legalization (p04 to p06)
``07_mode_trees.rst``                 test_mode tree and repair of the mode nets (p06 to p07)
``08_placement_p08.rst``              the remaining setup paths are repeater chains and the phase fanout
``09_placement_p09.rst``              phase copies and no small repeaters in setup repair (p08 to p09)
``10_clock_tree_c01.rst``             clock tree sized on Metal5 wires, clusters of 8 within 100 um
``11_global_route.rst``               layer room for the SRAM channels, a 100 um channel, antennas first
``12_route_r3.rst``                   the first routed block and its worst net
``13_signoff_r3.rst``                 the first whole sign-off run, and the project's own checks
``14_eco_r3e.rst``                    the ECO stage on the routed database of r3
``15_eco_parasitics_r3f.rst``         corner wire capacitance and estimates for the ECO's new nets
``16_signoff_r4.rst``                 make signoff from a clean checkout, the sign-off run and own checks
``17_channel_r5.rst``                 a 120 um SRAM channel removes the channel detours, to detailed route
``18_lvs_short.rst``                  the LVS short is two Via1 cuts at the minimum spacing, merged by the check
``19_pin_cells.rst``                  east port registers and SRAM read data cells placed at their pins
``20_clock_tree_c02.rst``             a clock tree built from the floorplan, not kept
``21_closure_r6.rst``                 make signoff from a clean checkout with the pin cells and the LVS fix
``22_eco_rounds.rst``                 two ECO rounds, useful skew and hold repair that keeps setup (r6t)
``23_release_r7.rst``                 release run r7, make signoff from a clean clone
``24_clock_leaf_repair.rst``          clock leaves moved to their nearest branch (t9)
``25_release_r10.rst``                release run r10, make signoff from a clean clone
``26_arbiter_decision_path.rst``      the arbiter picks from every pool at once (a1, a2)
``27_repair_after_reroute.rst``       slew repair after the last global route (g1), ECO trials, r11
``28_error_record_enable.rst``        the error record loads through a data enable, not a clock gate
``29_release_r12_r13.rst``            the ECO buffers SRAM inputs at their pins (r12, t3), make signoff run r13
``30_eco_margin_r14.rst``             the ECO aims above zero, swaps delay cells, reroutes long clock nets (t5 to t7, r14)
``31_clock_guides_r15.rst``           unchanged clock nets keep their guides through the ECO reroute (t8), make signoff run r15
``32_release_r16.rst``                make signoff run r16 of commit d0bf10d, block signed off, and its views
``33_rtl_mends_r17.rst``              four RTL mends and their bench checks, make signoff run r17
====================================  ============================================================

``p08_placement_density.png`` is the placement density of p08 after
detailed placement, in 40 um bins, with the eight SRAMs at the west edge and
the pins on all four sides. ``r3_layout.png``, ``r4_layout.png`` and
``r6_layout.png`` are the routed blocks of r3, r4 and r6 without their supply
nets, and ``r7_layout.png``, ``r10_layout.png``, ``r13_layout.png``, ``r14_layout.png``, ``r15_layout.png`` and ``r17_layout.png`` those of the runs r7, r10, r13, r14, r15 and r17 (r17 after its ``eco_fix`` stage). ``r6_placement_density.png`` is the placement density of r6, and
``r6_lane2_channel.png`` the routed SRAM channel of lane 2 in r6. The die of both is
3,081.12 x 1,553.58 um, fixed at RTL freeze, and its floorplan counted 46.0% (51.0% with scan flops).

``signoff.csv`` holds the main figures of the whole sign-off run of r15. It
is written by ``signoff run --record``, which ``make signoff`` calls, and
the record check compares later runs with it.
