Sign-off of r6, and the ECO and hold repair that followed
==========================================================

The sign-off run of r6 (record 21) ran as the last step of its
``make signoff`` and was stopped after 19 of its checks. This record gives
what those checks found, the causes read from r6's databases, and the flow
changes that followed: two ECO rounds, setup repair without buffering in
the ECO, a strong buffer on every net left over its slew or capacitance
limit, useful skew on clock leaf nets, and hold repair that keeps setup.

Sign-off of r6
--------------

Fifteen of the checks that ran passed: lock, design, size, structure,
bench (16 of 16), placement, grid, crossings, coverage, antenna, equiv,
macros, gatesim (24 of 24), parasitics and corners. Frozen and rebuilt were
not applicable. The two that failed are below, with the sign-off command's
own lines::

    OPEN  electrical   15 of 19 items passed
      fail slew/func/slow_1p08V_125C: 101 pins over; worst ANTENNA_655/A 1.674 ns (at most 1)
      fail slew/func/typ_1p20V_25C: 2 pins over; worst ANTENNA_655/A 1.088 ns (at most 1)
    OPEN  slack        36 of 39 items passed
      fail setup/func/slow_1p08V_125C: -0.26348 ns (at least 0),
        u_back_0.u_tag_table.state[1]_reg/Q to u_back_0.u_monitor.tag_waited_reg/D;
        94 of 32945 endpoints miss, by 4.768 ns in all
      fail hold/func/fast_1p32V_m40C: -0.039029 ns (at least 0),
        cpl_data[227]_reg/Q to u_front_3.u_completion_buffer.u_sram.u_macro/A_DIN[35]

The slew and hold misses repeat in the shift mode. Capacitance passed, so
no SRAM data output is over 64 fF any more (60 in r4). Mutants, rtl,
routing, power, ir, drc, lvs, clocks, sdc, constrained, exceptions, goals,
record, levels and faults did not run. The flow's own
report at finish listed the same slew pins, in the same order.

Causes
------

The worst setup path carries 24 ``sg13g2_buf_4`` in a row, each driving the
next with 4 to 7 fF, which add 3.2 ns. They were inserted by the setup
repair of the ECO stage (``rebuffer68018`` to ``rebuffer68041``). The
chain appears in the repair's own estimate as well, and it was not in the
global-route database, whose longest buffer chain is five cells. Why the
repair kept buffering one net was not established. A likely cause is that
it read the extracted wires, and that a net which it changes keeps its old
extracted load until it is routed again, so the net looks slow after each
buffer.

The three worst slew pins are antenna diodes on one net. The ECO's
``repair_design`` had split a long net with ``fanout68006`` at
(1,264, 1,192) um, next to its one real load, but the diodes placed for the
old route stayed on the new net at x = 578 to 588 um, so the new net ran
680 um to reach them (0.467 pF). Most other slew pins are on nets that the
router took the long way round: ``u_front_2.u_completion_buffer.header_addr[18]``
has 0.39 pF for two loads 520 um apart. ``repair_design`` judges a net by
its Steiner tree and leaves such nets alone.

The hold miss is on an SRAM data input at the fast corner, after the
ECO's rerouting. The ECO estimated hold as met.

Changes
-------

The ECO stage runs twice (``eco_1`` on the routed database, ``eco`` on
``eco_1``), each round on the extracted wires of the database before it,
so that the second round sees the first round's nets as routed. In each
round setup repair sizes and swaps pins but inserts no buffer, and
``repair_design`` keeps a 10% margin. A net still over its slew or
capacitance limit after repair gets an ``sg13g2_buf_8`` after its driver.
A first version took the diodes off such nets instead, and destroying them
during incremental routing crashed the next antenna repair (a segmentation
fault in diode placement), so the diodes stay.

The estimates of the repair alone on r6's routed database, without
rerouting, were as below.

=================================================  ==========  ===========================
ECO repair on r6's routed database                 WNS (ns)    Buffer chains
=================================================  ==========  ===========================
before repair (extracted wires)                    -0.683      five cells at most
setup repair with buffering, as in r6              -0.076      one of 24 cells
setup repair without buffering, 10% margin         -0.132      five cells at most
=================================================  ==========  ===========================

Hold repair after the clock tree
--------------------------------

On the placement of RTL aac80a1 (the release run, record 23) the clock
tree stage ended at -1.571 ns with hold met. Setup repair had reached
0.000 ns before hold repair, which was allowed to spend setup and put seven
``sg13g2_dlygate4sd3_1`` on one path into ``u_front_1.read_last_reg``. The
path's hold miss came from a posted-write slot register whose gated clock
arrives 0.75 ns before the capture register's at the fast corner (1.425
against 2.173 ns). The stage was run again on the same placed database on
four threads in two variants:

=============================================  ========  =======  ============
Clock tree stage on the same placement         WNS (ns)  Hold     Hold buffers
=============================================  ========  =======  ============
hold repair may spend setup (as before)        -1.571    met      3,068
the same with ``-balance_levels``              -1.571    met      3,068
hold repair keeps setup                        -0.055    met      3,084
=============================================  ========  =======  ============

The tree builder's ``-balance_levels`` changed nothing. Hold repair now
keeps setup at the clock tree and at global route. In the ECO stage it
keeps setup first, and spends setup only if hold is still missed, since
sign-off fails either.

Useful skew
-----------

The first ECO round on r6's routed database (without the changes of the
next paragraph) left -0.307 ns (TNS -5.3 ns) after extraction, with hold
met. The worst 70 endpoints were listed with the slack of their launch
paths and their clock leaf nets. Most are ``error_record`` bits behind the
back ends' gated error-record clocks, whose launch paths have 3.2 to 5.2 ns
to spare. The arbiters' ``fairness_count`` registers, with 1.0 to 1.6 ns to
spare, come next.

The ECO stage now delays the clock of such registers after setup repair.
Each clock leaf net that feeds an endpoint still missing setup gets up to
four ``sg13g2_buf_8`` after its driver, as long as every register on the
net is a plain register, none takes or drives a port, and each keeps 0.2 ns
more on its launch paths than the delay added. Hold repair follows. On the
extracted wires of r6's first round, ten buffers took the second round's
estimate from -0.162 ns to met, with hold met.

ECO rounds on r6's routed database
----------------------------------

Run r6t repeats the ECO stage on the routed database of r6 (RTL 5ec1c9a),
on six threads. Its first round ran a version of the stage whose slew step
did nothing (the violator report was printed rather than read), and which
had no useful skew. Its second round ran the stage of commit 2cd550d, which
the release run uses. A third round was run with a scratch version that
also repairs setup again after the useful skew step and keeps a database
that meets every limit as it is. That version is not in the flow. Each
row below is the finish stage's report on the extracted wires at the slow
corner, except the first round, which is the second round's report before
its repair (both corners).

===============================  ========  ========  ===========  ==========
Database                         WNS (ns)  TNS (ns)  Hold         Slew pins
===============================  ========  ========  ===========  ==========
r6, one round (sign-off)         -0.263    -4.77     -0.039 fast  101
r6t, first round                 -0.307    -5.35     met          not counted
r6t, second round                -0.113    -2.96     met          8
r6t, third round (scratch)       -0.109    -1.50     met (slow)   2
===============================  ========  ========  ===========  ==========

What is left is not a repair problem. The worst paths of the second and
third rounds run into the arbiters' ``fairness_count`` registers from the
back ends' ``hold_master`` registers through about 25 levels of logic, and
into the input links' ``spare_data`` registers from ``mst3_req_valid``,
whose capture registers are clocked 0.2 ns before the reference register of
the port budgets. The slew pin left after the third round is an SRAM data
input, ``u_front_1.u_completion_buffer.u_sram.u_macro/A_DIN[27]``, driven by
the ``sg13g2_buf_8`` that the slew step inserted. Buffer and pin are 500 um
apart, and the routed net carries 0.383 pF, the same detour into the SRAM
channel as in records 16 and 17.
