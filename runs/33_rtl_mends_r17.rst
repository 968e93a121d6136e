Run r17: make signoff of the mended RTL, commit 77f1d2a
=======================================================

Change
------

Four defects of the RTL signed off in r15 were mended, each with a bench
check that failed on the old RTL:

==========================  ==================================================  =========================
Module                      Mend                                                Bench check
==========================  ==================================================  =========================
``cx_delayed_table``        a repeat taken inside the discard time keeps its    ``retry``, three cases at
                            entry until the table decides it, also while the    hold windows 8 and 30
                            answer path is busy or it waits behind another
                            request
``cx_master_front``         a burst-stall abort also ends the burst's beat      ``timeout``, gaps from one
                            that waits in the front end's beat register         cycle under the limit to
                                                                                three over it
``cx_control_slave``        a data phase left over from the fabric reset is     ``reset_fabric``, power-up
                            dropped, so no register loads at the release        from random values
                            without a transfer
``cx_control``              each domain sees the other's reset only as a        none, see below
                            synchronous clear of its handshake ends
==========================  ==================================================  =========================

The bench of commit 9cae454 failed its ``retry``, ``timeout`` and
``reset_fabric`` runs on the old RTL with these lines, and passes on
commit 77f1d2a:

.. code-block:: text

   MISMATCH 15566.0 ns repeat of master 0 delayed addr 40000a00 cmd 3 tag 1 taken 69 backplane
     cycles after its completion, inside a discard time of 80 (16 OK beats going out): answered
     RETRY, 3 attempts in all, and the write reached target 1 2 times
   MISMATCH 504821.0 ns target 1 received posted beat 7444fa18 d1000192731d2482 ff 7 3 1 that
     starts no burst in order
   MISMATCH 790.0 ns after a power-up alone on the bus, register 004 reads 00000001, expected
     00000000, the ahb_hwdata f112390d driven at fabric edge 3 after rst_fabric_n rose

Two checks of ``reset_fabric`` changed with the interface specification's
fabric reset section. A write started while ``rst_fabric_n`` is asserted
now ends without effect, and the error between the core's and the slave's
release is now sent six core cycles after the rise, because the core drops
errors for up to five.

The reset crossing of the fourth mend cannot be shown by a two-state
simulation. On the synthesized netlist of this RTL, traced from the outputs
of each reset's synchronizers, ``rst_fabric_n`` reached 7 reset pins, 10 data
pins and 2 clock-gate enables in the ``clk_core`` domain before the mend, and
``rst_core_n`` 7 reset pins, 88 data pins and 2 clock-gate enables in the
``clk_fabric`` domain. After it, each reaches in the other domain only the
data pins of synchronizer first stages. That trace was a script outside the
project. The sign-off crossing report of r17 is the record of the mend.

The CI check of commit ee72859, from a clean clone with an empty home
folder, passed in 26 minutes with coverage of 99.3% of lines and 98.6%
of branches, and 28 of 30 mutants and 16 of 20 in control caught. Of the new
survivors, mutant 99 changes the answer of a repeat taken as its entry is
freed with ``DISCARD_TIME`` at 0 (specification, section 9.5) and has no
bench check yet. Mutant 30 removes a term that the RTL makes redundant,
which was reasoned and not proven.

Run
---

Run r17 is ``make signoff`` from a clean clone of commit 77f1d2a on 14
threads, with the build folder empty at the start. The thread count was
raised from eight because every stage result changes with the RTL anyway,
and so that a whole run fits into one working day. The CI check of commit
1ef99bf ran beside the run's routing.

==================  ============  =============================
Stage               Ended         Duration
==================  ============  =============================
synthesis           21:21         1 min
floorplan to place  21:32         11 min
clock tree          21:37         5 min
global route        21:55         18 min
route               22:55         60 min (r16: 97 min)
eco_1               23:56         61 min (r16: 92 min)
==================  ============  =============================

Stages
------

Synthesis maps 78,481 cells with 16,105 flip-flops (r15: 78,406). The stage
reports compare with r15's as below.

=============  ============================  ============================
Stage          r15                           r17
=============  ============================  ============================
place          -0.098 ns, TNS -1.533 ns      -0.065 ns, TNS -0.461 ns
clock tree     -0.001 ns                     met
global route   -0.083 ns, TNS -0.390 ns,     -0.088 ns, TNS -0.239 ns,
               hold -0.016 ns                hold met, no overflow
route          -0.714 ns, TNS -55.638 ns,    -0.457 ns, TNS -34.978 ns,
               hold -0.087 ns                hold -0.067 ns
=============  ============================  ============================

Detailed routing ended with no violation and no antenna violation, and
placed 184,839 fill cells. The route figures are the first ECO round's
reading of the routed database and its extracted SPEF.

The first ECO round found 3 delay cells on failing paths and swapped 2 of
them, added 2 clock buffers for useful skew around a mean port register
arrival of 3.346 ns at slow, and gave 246 of 4,741 unchanged clock nets
their guides back (r15: 219 of 4,610).

The first round ended at 23:56 after 61 minutes with no routing violation,
and the second round read it at -1.344 ns (TNS -8.739 ns) with hold met and
62.0% utilization, worse than r15's -0.081 ns. The second round's own
report gives as worst path ``mst2_req_valid`` into ``u_front_2.head[7]``.
The NAND gate ``_085343_`` on it drives one load through 0.442 pF at a slew
of 2.159 ns. Its net ``_028703_`` joins two cells 343 um apart in lane 2's
channel, between the lane's two macros. It had 0.087 pF in the routed
database's SPEF and 0.392 pF in the first round's, with coupling to the
pins of lane 2's completion buffer macro, although neither of its cells
was moved or resized. Two more nets of the same head logic went from 0.169
to 0.384 pF and from 0.135 to 0.352 pF. The first round had inserted 45
buffers beside SRAM pins and rerouted 5,884 nets, and detailed placement
moved cells by up to 135.8 um. The detailed router began with 13,173
violations, so it ripped up and rerouted nets around them, and in lane
2's channel it found room only on long detours.

Continuation
------------

The first continuation of r17 (a clean clone of commit b3a48d8, whose flow
inputs equal 77f1d2a's) began at 00:30 with a stamp check that extracted
the routed database again, because the extraction rule went by file dates
and the clone's scripts were newer. That SPEF differs from the first only
in its date line, and the first round's reading of it gave the same
figures (-0.457 ns, TNS -34.978 ns, hold -0.067 ns). The changed SPEF hash
then started the first round again, and that rerun was stopped after 26
minutes. The first round's database was kept, its stamp set by hand to
the new SPEF, and ``make signoff`` resumed at 01:00. Commit c786b00 then
gave each extraction a content stamp and made an ECO round's stamp hash
its SPEF without the date line.

==================  ============  =============================
Stage               Ended         Duration
==================  ============  =============================
eco_2               01:46         44 min
eco                 02:51         63 min
finish              02:54         3 min
views               03:03         9 min, stopped
==================  ============  =============================

The second round took the three nets over the 1.0 ns path-slew limit,
inserted 29 buffers beside SRAM pins and 16 after drivers, rerouted 1,776
nets and gave 110 clock nets their guides back. The third round read it at
-1.485 ns (TNS -4.916 ns) with hold met. Its worst paths were again in
lane 2's head logic, now on other nets: ``net48367`` went from 0.148 to
0.383 pF, while ``_028703_``, buffered after its driver, went back to
0.094 pF. The third round inserted 9 buffers beside SRAM pins and 9 after
drivers and rerouted 649 nets. Its finish stage reported -0.091 ns (TNS
-0.091 ns) on one path, ``u_front_2.head_pointer[2]`` into
``u_front_2.head[8]``, with hold met, no routing violation and one antenna
violation that three repair passes left. That violation is on
``net62308``, a branch of the scan enable tree into the clock gates of lane
0's completion buffer and lane 1's delayed data. Its Metal3 cumulative
area ratio is 1,152.94 against 200. Each of the second and third rounds
had buffered that net after its driver.

A placement picture of RUDY congestion on r17's placed database shows the
densest horizontal band of the core in lane 2's channel, from the west
end of its macros to about x = 1,300 um. The front end's ``head`` logic of
lane 2 lies in that channel from x = 265 to 1,130 um, while the floorplan
plan keeps the channel for the read data registers and the SRAM control.
That is the cause found for the long routes. It was not changed in this
run, because a change of the placement starts a new run.

The stage stopped in the views at 03:03, and commit dc75e09 added a fourth
ECO round on the third round's extracted wires, which the finish stage
reads. A round that meets every limit keeps its database, so a run that
closes in three rounds gives the same result. The stamps of the earlier
stages were written again in the new format by ``make`` on their own,
each target touched after its stamp, and ``make signoff`` of a clean clone
of dc75e09 resumed at 03:05 with the third round's extraction.

Fourth round and buffer sizing
------------------------------

The fourth round (03:07 to 03:44, 37 minutes) read the third at -0.091 ns.
Its setup repair resized 10 cells and swapped pins on 41, and ended at
+0.270 ns on its own timing, in which the nets of the changed cells take
placement estimates. It inserted one buffer beside an SRAM pin, rerouted
170 nets, gave no clock net its guides back, and its antenna repair left no
violation. Its finish stage reported -0.147 ns (TNS -0.147 ns) on the same
path, ``u_front_2.head_pointer[2]`` into ``u_front_2.head[8]``, with hold
met.

That path runs from the head pointer at x = 1,406 um west through three
``sg13g2_buf_1`` to the head multiplexer gates at x = 290 um in lane 2's
channel, and back east through ``place48366`` (``sg13g2_buf_4`` at x = 399
um, 0.334 pF) to ``_085337_`` at x = 1,009 um. The multiplexer gates sit
where the port data enter the channel, so the select crosses the channel
twice.

On the third round's wires, a trial resize of the first ``sg13g2_buf_1``
to ``sg13g2_buf_4``, timed on the extracted SPEF, which the resized cell
keeps, gave +0.081 ns on that path. Commit cc0b198 therefore added the
stage ``eco_fix`` after the fourth round. It resizes each buffer of a path
within 0.05 ns of missing setup to the size in ``ECO_FIX_BUFFERS`` that
gives the best worst slack, timed on the extracted wires, as long as hold
keeps 0.05 ns. It then legalizes the cells and routes their nets again.
Run on the fourth round's database at commit cc0b198 on 14 threads, it
resized ``place48366`` to ``sg13g2_buf_8`` (worst slack +0.110 ns) and
``place50037`` to ``sg13g2_buf_4`` (+0.148 ns), with hold at 0.052 ns, and
rerouted 20 nets, none of them a clock net.

The block sign-off of the fourth round's layout was started from the clone
of dc75e09 and stopped at 04:04 to free the machine for this stage. The
lines that it had printed are below, without the lock check, which printed
N/A because that clone had no locked limits beside it. ``signoff run --only
lock`` from the project's own checkout passed 2 of 2 items.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 25 s
   PASS  placement    3 of 3 items passed, 81 s
   PASS  structure    7 of 7 items passed, 132 s
   PASS  grid         7 of 7 items passed, 209 s
   PASS  bench        16 of 16 items passed, 279 s
   PASS  antenna      1 of 1 items passed, 283 s

Block sign-off
--------------

The finish stage read the ``eco_fix`` database of commit cc0b198 and
reported +0.148 ns of setup slack at the slow corner, from
``u_front_0.burst_open`` into ``u_front_0.head[91]``, with hold met. Its
views were built by ``make -j 4 views`` and ``make signoff`` of a clean
clone of commit 4120dd5 in the project's own folder (with the build folder
linked to the kept stages) began the block's sign-off at 04:29. The lines
below were printed by 05:35. The ``drc`` check and those after it
had not printed when this record was written.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  placement    3 of 3 items passed, 70 s
   PASS  structure    7 of 7 items passed, 107 s
   PASS  grid         7 of 7 items passed, 136 s
   PASS  antenna      1 of 1 items passed, 184 s
   PASS  bench        16 of 16 items passed, 210 s
   PASS  crossings    7 of 7 items passed, 272 s
   PASS  coverage     3 of 3 items passed, 282 s
   PASS  equiv        6 of 6 items passed, 308 s
   PASS  macros       7 of 7 items passed, 330 s
   PASS  parasitics   3 of 3 items passed, 511 s
   FAIL  electrical   17 of 19 items passed, 529 s
   PASS  slack        39 of 39 items passed, 537 s
   PASS  corners      12 of 12 items passed, 539 s
   PASS  gatesim      24 of 24 items passed, 821 s
   PASS  power        4 of 4 items passed, 1013 s
   PASS  mutants      2 of 2 items passed, 1079 s
   PASS  routing      6 of 6 items passed, 1338 s
   PASS  ir           2 of 2 items passed, 1399 s
   PASS  rtl          7 of 7 items passed, 1513 s
   PASS  exceptions   3 of 3 items passed, 1770 s
   PASS  constrained  19 of 19 items passed, 1772 s
   FAIL  clocks       15 of 16 items passed, 1772 s
   PASS  sdc          21 of 21 items passed, 1775 s
   PASS  lvs          10 of 10 items passed, 2136 s

The two failing items were::

   fail slew/func/slow_1p08V_125C: 5 pins over; worst wire66936/A 1.135 ns (at most 1),
     ANTENNA_614/A 1.06 ns (at most 1)
   fail port_skew/func/slow_1p08V_125C/clk_core: 0.63054 ns (at most 0.5),
     u_front_0.spare[76]_reg/CLK at 3.675, mean 3.045; 248 of 2442 port registers over

The five slew pins are all on ``net66875``, which ``fanout66935``
(``sg13g2_buf_2``) drives to the scan enable pins of two clock gates in
lane 2, the buffer ``wire66936`` and the diode ``ANTENNA_614``. The net has
the same 0.284 pF on the fourth round's wires, so the fourth round's
antenna repair, after its electrical check, left it. Commit 3070096 made
``eco_fix`` resize such a driver as well. Run at that commit on the fourth
round's database, the stage resized ``place48366`` to ``sg13g2_buf_8``,
``place50037`` to ``sg13g2_buf_4`` and ``fanout66935`` to ``sg13g2_buf_8``,
which left no net over the slew limit, worst setup +0.148 ns and hold
0.052 ns on the extracted wires, and rerouted 30 nets, none of them a clock
net, with no routing or antenna violation. A new extraction of the result,
timed at the slow corner by a script outside the project, gave +0.148 ns
on ``u_front_0.head[91]`` and no pin over its slew or capacitance limit.
No sign-off run has read that database yet.

The port register arrivals were measured with a script outside the
project, at the slow corner on the extracted SPEF of each stage, over the
2,432 clock pins that the ECO stage counts as port registers. Against
their mean, ``u_front_0.spare[76]`` arrived 0.473 ns late on the routed
database (mean 3.346 ns) and 0.504 ns late after the fourth round (mean
3.355 ns), with the 16 registers over 0.5 ns all in lane 0. The sign-off
counts 2,442 registers on port paths with a mean of 3.045 ns and finds 248
over. The lane 0 registers were thus the latest already at route, and the
ECO rounds added about 0.03 ns to them. On the ``eco_fix`` database of
commit 3070096 the same script finds the latest port registers on the
leaves ``clknet_leaf_173_clk_core_regs`` to ``clknet_leaf_198_clk_core_regs``,
eight port registers each and all 0.45 to 0.50 ns after the mean, and the
earliest on ``clknet_8_74_0_clk_core_regs`` (one register, 0.39 ns before
it) and ``clknet_leaf_134_clk_core_regs`` (0.29 ns before it). The figures
of the sign-off and of this script differ, and the difference was not
traced.

The reset crossings of the fourth mend are in the sign-off's crossing
report of this run. ``crossings`` passed 7 of 7 items. Its table lists 313
crossings in the functional mode: 132 configuration words and 167 error
capture bits as qualified data, six synchronizer first stages of the
handshakes, the phase error and the core ready, and the eight reset rows
below. Each raw reset reaches only the two reset synchronizers of its own
domain and of the other domain.

.. code-block:: text

   rst_core_n    u_control.u_core_reset.released_reg                      clk_core    reset
   rst_core_n    u_control.u_core_reset.u_sync.first_stage_reg            clk_core    reset
   rst_core_n    u_control.u_core_reset_in_fabric.released_reg            clk_fabric  reset
   rst_core_n    u_control.u_core_reset_in_fabric.u_sync.first_stage_reg  clk_fabric  reset
   rst_fabric_n  u_control.u_fabric_reset.released_reg                    clk_fabric  reset
   rst_fabric_n  u_control.u_fabric_reset.u_sync.first_stage_reg          clk_fabric  reset
   rst_fabric_n  u_control.u_fabric_reset_in_core.released_reg            clk_core    reset
   rst_fabric_n  u_control.u_fabric_reset_in_core.u_sync.first_stage_reg  clk_core    reset

The report judges where a raw reset goes, so it covers the synchronizers
and not the cells behind a synchronizer's asynchronously cleared output.
That part of the mend rests on the trace of the synthesized netlist above,
in which each domain's copy of the other reset reaches only the data pins
of synchronizer first stages.

Late clock branches
-------------------

The port registers that the block sign-off found late all sat in two
branches of the register clock tree. Their clock paths, read on the fourth
round's extracted SPEF at the slow corner with a script outside the
project, showed buffers that delay a whole branch and shorten no wire:

- ``clkbuf_near_1262324`` and ``clkbuf_near_1162323``, which the clock tree
  stage puts beside a group of sinks far from their driver, here each beside
  a single tree buffer (``clkbuf_5_10_1`` and ``clkbuf_5_0_0``), adding
  0.163 and 0.206 ns;
- ``clkbuf_5_10_1_clk_core_regs`` at (333, 983) um, while its driver
  ``clkbuf_5_10_0`` and its four loads stand near y = 1,255 um, so the wire
  ran 270 um down to it and back up. Lane 0's west port registers, such as
  ``u_front_0.spare[76]``, arrived 3.676 ns after the clock edge, against
  a register mean of 3.045 ns in the sign-off.

The sign-off's mean is that of every register of the clock, 15,719 clock
pins, while the ECO rounds and the earlier script took the mean of the port
registers alone (3.355 ns), which explains the difference noted above.

Commit 113b11a adds the ``eco_clock`` stage between the fourth round and
``eco_fix``. In each branch whose earliest register arrives more than
0.3 ns after the register mean at the slow corner it takes out the
``clkbuf_near`` buffers that drive only tree buffers, and tree buffers
more than 100 um outside the box of their driver and loads, and routes the
nets that take their loads again. On r17's ``eco_4`` database it took out
nine ``clkbuf_near`` buffers and ``clkbuf_5_10_1``, ``clkbuf_7_8_0`` and
``clkbuf_7_12_0``, and rerouted nine clock nets with no routing or antenna
violation. A first version, which took a ``clkbuf_near`` buffer only when
it drove a single tree buffer, left the corner's registers behind
``clkbuf_near_2862340`` at +0.489 ns, and was not kept.

Lane 0's west branch came about 0.5 ns earlier, and its registers'
launches into five SRAM data inputs of lanes 0 and 1 then missed hold by
up to 0.184 ns at the slow corner. ``eco_fix`` therefore repairs hold
before it sizes buffers. On the ``eco_clock`` database it inserted 45 hold
buffers, resized the same three buffers as before, and rerouted 773 nets
with no routing violation after one antenna repair.

Measured with the same script on each extracted database, over the 2,355
registers on port paths in the sign-off's timing tables of the earlier
run:

===============  ===========  =============  ==========  ==========
Database         Latest port  Earliest port  Setup       Hold
===============  ===========  =============  ==========  ==========
``eco_clock``    +0.417 ns    -0.207 ns      -0.154 ns   -0.184 ns
final            +0.416 ns    -0.209 ns      +0.082 ns   +0.046 ns
===============  ===========  =============  ==========  ==========

The latest port register is now ``u_front_2.head[19]``, behind the useful
skew buffer ``eco_2_skew_366824`` of the second round. The finish stage
reports setup met with +0.082 ns on the west inputs.

Block sign-off of commit 6b8dc6e
--------------------------------

A block sign-off of commit 113b11a, started at 10:18 from a clean clone,
reported for both slew rows of ``signoff/pending`` "nothing fails under the
pending row: remove the row", so it was stopped at 10:36, the rows were
removed (commit 6b8dc6e), and ``make -j 4 views`` and ``make signoff`` ran
from a clean clone of commit 6b8dc6e in the project's folder, with the build
folder of the run linked in. The flow stages found their stamps unchanged
and the views were built again by file date. By 13:08 the block sign-off
had printed the lines below, with its DRC still running::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  placement    3 of 3 items passed, 81 s
   PASS  structure    7 of 7 items passed, 126 s
   PASS  grid         7 of 7 items passed, 182 s
   PASS  antenna      1 of 1 items passed, 223 s
   PASS  bench        16 of 16 items passed, 230 s
   PASS  crossings    7 of 7 items passed, 312 s
   PASS  equiv        6 of 6 items passed, 342 s
   PASS  coverage     3 of 3 items passed, 379 s
   PASS  macros       7 of 7 items passed, 505 s
   PASS  parasitics   3 of 3 items passed, 636 s
   PASS  electrical   19 of 19 items passed, 637 s
   PASS  slack        39 of 39 items passed, 643 s
   PASS  corners      12 of 12 items passed, 644 s
   PASS  gatesim      24 of 24 items passed, 842 s
   PASS  power        4 of 4 items passed, 1030 s
   PASS  mutants      2 of 2 items passed, 1080 s
   PASS  routing      6 of 6 items passed, 1265 s
   PASS  ir           2 of 2 items passed, 1313 s
   PASS  rtl          7 of 7 items passed, 1376 s
   PASS  exceptions   3 of 3 items passed, 1680 s
   PASS  clocks       16 of 16 items passed, 1680 s
   PASS  constrained  19 of 19 items passed, 1681 s
   PASS  sdc          21 of 21 items passed, 1683 s
   PASS  lvs          10 of 10 items passed, 1885 s

The port register figures below were read from that run's timing tables,
over the 2,355 registers on port paths that they list, against the mean of
all 15,719 register clock pins, with a script outside the project:

=======  ==========  ==========  ==========
Corner   Mean        Latest      Earliest
=======  ==========  ==========  ==========
slow     3.034 ns    +0.416 ns   -0.209 ns
typical  1.928 ns    +0.316 ns   -0.146 ns
fast     1.322 ns    +0.263 ns   -0.106 ns
=======  ==========  ==========  ==========

The sky130 reference (``make signoff-reference``) and the project's own
checks ran from the project's folder at the same content of every input,
while the block sign-off was in its DRC, because ``make signoff`` would
have run them only after it. The reference passed 10 of 10 items with
68,825 cells. The floorplan, abstract, timing model, scan shift (16 chains,
3,710 shift cycles), four-state (35 control outputs known after reset),
clock report, utilization (46.0%) and log comparison (48 runs, 305,328
beats equal) checks passed. The hand-off SDC check failed in the shift
mode with 2 unconstrained endpoints, the D pins of the two synchronizers
``u_control.u_core_reset_seen_sync`` and
``u_control.u_fabric_reset_seen_sync`` that the fourth mend added: with
``test_mode`` high the reset synchronizers pass the raw reset ports, which
these first stages then sample as data. The functional mode passed.

Block sign-off of commit 9cd5041
--------------------------------

``make -j 4 views`` and ``make signoff`` ran again from a clean clone of
commit 9cd5041, whose flow and design inputs equal those of 6b8dc6e, in the
project's folder with the same build folder linked in, from 13:36 on 14
threads. The views were built again by file date in 5 minutes, and the block
sign-off started at 13:41. Its DRC started at 13:57, and its longest rule
deck, ``extra0``, ran on one thread until about 16:30. The block sign-off
printed the same 29 lines as the earlier run above, with other times (LVS
passed at 1969 s), and then::

   PASS  drc          3 of 3 items passed, 10099 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cerium_xbar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures: setup +0.081863 ns at the slow corner, hold +0.046047 ns,
78,473 synthesized cells, 145.31 mW in the workload run, wire length
9,595,160 um, 73,800 timed endpoints, 16 exceptions on 6,784 endpoints
(``runs/signoff.csv``, written by the run). The crossing table of the run
lists each raw reset pin only at the two stages of the four reset
synchronizers, four rows for each pin, in the functional mode. The port
register figures, read from its timing tables with the same script outside
the project over the registers on port paths that they list (2,349 at the
slow corner, 2,446 at typical and fast), equal those of the earlier run
above: +0.416/-0.209 ns at slow, +0.316/-0.146 ns at typical and
+0.263/-0.106 ns at fast from the register mean.

In the same ``make signoff`` the sky130 reference passed 10 of 10 items with
68,825 cells, and the floorplan, abstract, timing model, functional
hand-off SDC, scan shift (16 chains, 3,710 shift cycles), four-state,
clock report, utilization (46.0%) and log comparison (48 runs, 305,328
beats equal) checks passed. The hand-off SDC check failed in the shift mode
on the 2 endpoints above, so ``make signoff`` ended with "signoff steps
failed: check-views".

Commit 6611932 changed that check: it now asks the timer for a constrained
maximum path to each endpoint that ``check_setup`` lists as unconstrained,
and passes it only if one is found. The two D pins are bounded by the reset
pins' maximum delay of 7.5 ns, with slacks of 6.870 and 6.644 ns at the slow
corner. From the project's folder at commit 6611932, on the same views,
``make signoff-reference``, ``check-floorplan``, ``check-views``,
``scan-sim``, ``xcheck``, ``clock-report``, ``utilization`` and
``compare-logs`` all passed (14:44 to 15:09, beside the block sign-off's
DRC), and the hand-off SDC check passed both modes, the shift mode with 2
endpoints bounded by a path delay alone. With the reset pins' maximum delay
taken out of the hand-off SDC (``tests/cases/handoff_sdc_reset_bound.sed``)
the shift mode failed on those 2 endpoints, and with the phase input renamed
(``tests/cases/handoff_sdc_unmatched.sed``) both modes still failed. A whole
``make signoff`` of commit 6611932 was not run; its block inputs are those
of 9cd5041.

Not done
--------

The clock tree stage was not changed, so a layout from the tree up would
again put buffers among tree buffers, which ``eco_clock`` then takes out.
The sign-off's DRC does not check density ("density was not checked").
