Run r7: release run
===================

Run r7 is ``make signoff`` from a clean clone of the repository, on eight
threads, with RTL aac80a1 (the arbiter of findings R29 and R36). It began
at commit 412b7ff. Its first clock tree stage ended at -1.571 ns, because
hold repair spent setup (record 22), and the run was stopped during global
routing. Commits 7d8ec40 (hold repair keeps setup) and 482e118 (two ECO
rounds) were pulled and the run started again. Since ``flow/open.tcl``
changed, every stage from the floorplan ran again, and synthesis, whose
inputs had not changed, was kept. Commits 3841801 (useful skew) and
2cd550d (a buffer, not diode removal, on nets over their slew limit)
reached the clone during detailed routing, before the ECO stage. Only
``flow/eco.tcl`` changed from 482e118 to 2cd550d, so r7 equals a clean run
of 2cd550d on eight threads. The release commit changes only documents and
the clock report's settings after 2cd550d, so a clean ``make signoff`` of
it rebuilds the same database.

Stages
------

The figures below come from the stage reports of the flow at the slow
corner with the 5% derates. Wires are estimated from placement up to the
clock tree and from global routing at global route. The route and eco_1
rows are each database timed on its own extracted wires at the start of
the ECO round that read it. Hold is the worst
of the slow and fast corners.

=============  ========  ========  =======  ========  ======
Stage          WNS (ns)  TNS (ns)  Hold     Overflow  Util.
=============  ========  ========  =======  ========  ======
place          -0.110    -1.4      --       --        55.3%
cts            -0.055    -0.1      met      --        60.9%
global route   -0.548    -57.6     -0.280   0         61.7%
route          -0.652    -94.4     -0.162   0         61.7%
eco_1          -0.301    -21.6     met      0         61.8%
eco (finish)   -0.332    -19.4     -0.011   0         61.9%
=============  ========  ========  =======  ========  ======

The finish row is at the slow corner alone.

The placement repeats exactly on eight threads: the first attempt and the
restart gave the same placed figures. At global route the worst path runs
from ``fe_request_entry[12]_reg`` into ``u_arbiter_2.fairness_count``
through about 30 levels of logic and a chain of four ``sg13g2_buf_16``
repeaters, and hold repair, which now keeps setup, left -0.280 ns on
``mst1_cpl_data[63]_reg/SCD`` (a shift path) with 28 buffers. The port
report at global route gives the longest west pin-to-register distance as
1,742 um and the longest east as 94 um, 700 hold cells on port paths, no
SRAM output into a buffer and the farthest SRAM output load 64 um away.

Detailed routing ended with no violation of the router's rules, 9,490,394
um of wire and 857,689 vias, and antenna repair found 131 nets, then 5,
then 1, and none after the third round.

ECO rounds
----------

The first round started from -0.652 ns (TNS -94.4 ns) and hold at
-0.162 ns on the extracted wires. ``repair_design`` found 248 slew
violations and inserted 113 buffers, setup repair reached -0.281 ns by its
own estimate, 21 clock buffers gave useful skew, hold repair met hold with
89 buffers without spending setup, and 26 nets got a buffer after their
driver. 3,339 nets were routed again, and antenna repair found 37 nets,
then 3, then none. The second round started from -0.301 ns (TNS -21.6 ns)
with hold met at both corners::

    final |  0 |  32 |  0 |  0 |  78 | +0.0% | -0.097 | -1244.4 | -0.1 |  3 | u_arbiter_2.fairness_count\[6\]_reg/D
    ECO: 1 clock buffers for useful skew
    [INFO RSZ-0032] Inserted 11 hold buffers.
    ECO: 491 nets to route again

It routed 491 nets again, with 9,495,936 um of wire and 862,534 vias at the
end, no router violation and no antenna net. Its estimate of -0.097 ns
became -0.332 ns once the database was extracted at finish, the same gap
between the repair's estimate and the routed result as in r6 (record 22).

Sign-off
--------

``signoff run signoff/cerium_xbar.toml --record`` ran on the final
database. The checks that had finished when this record was written are
below, with the command's own lines for those that failed::

    OPEN  electrical   17 of 19 items passed
      fail slew/func/slow_1p08V_125C: 11 pins over; worst place55906/A 1.035 ns (at most 1)
      fail slew/shift/slow_1p08V_125C: 11 pins over; worst place55906/A 1.035 ns (at most 1)
    OPEN  slack        36 of 39 items passed
      fail setup/func/slow_1p08V_125C: -0.33238 ns (at least 0),
        fe_request_entry[12]_reg/Q to u_arbiter_1.fairness_count[28]_reg/D;
        170 of 32945 endpoints miss, by 19.4 ns in all
      fail hold/func/slow_1p08V_125C: -0.010981 ns (at least 0),
        u_front_2.head[48]_reg/Q to u_front_2.u_posted_buffer.u_sram.u_macro/A_DIN[32]
      fail hold/shift/slow_1p08V_125C: -0.011001 ns (at least 0)
    FAIL  clocks       12 of 16 items passed
      fail port_skew/func/slow_1p08V_125C/clk_core: 0.7177 ns (at most 0.5),
        u_front_1.head[102]_reg/CLK at 3.732, mean 3.014; 41 of 2407 port registers over
      fail slew/func/typ_1p20V_25C: 177.88 ps (at most 150),
        u_front_3.u_completion_buffer.header_be[1]_reg/CLK; 4 of 16068 pins over
      fail port_skew/func/typ_1p20V_25C/clk_core: 0.55702 ns (at most 0.5); 11 of 2407 over

Lock, design, size, structure, bench (16 of 16), equiv, crossings, antenna,
grid, placement, coverage, macros, parasitics, corners, power, routing,
gatesim (24 of 24), constrained, exceptions, sdc, ir, rtl and mutants
passed. LVS passed all 10 items, DRC passed with density not checked (4,406
s), and goals passed. Frozen, rebuilt, levels, faults and record were not
applicable, the record writing 16 figures to ``runs/signoff.csv``. The
verdict is the command's own line::

    SIGNOFF FAIL cerium_xbar (not signed off): 26 passed; failed: clocks;
      open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The figures include 146.6 mW of power in the workload run and 75,733
synthesized cells.

The clocks check failed, where r4 passed it. The west port registers of lane
1 sit on branches up to 3.75 ns long (the clock report gives the west port
registers 2.854 to 3.736 ns, specification section 6.6). Neither that
register's clock net nor the gated header clock of the slew pins carries a
buffer of the ECO's useful skew, so both come from the tree as built.

Against r6, slew misses fell from 101 pins to 11 and hold at the fast
corner is met, while setup is 0.07 ns worse. The worst paths are the
arbiters' fairness timers (record 22), the capacitance and fanout limits
hold at every corner, and hold at the typical and fast corners is met.

Project checks
--------------

The project's own checks were run by hand on the final database and the
views while the sign-off run went on, with the scripts of the release
commit, into a folder outside the run's build folder. Each printed PASS.

============================  ================================================================
Check                         Result on r7
============================  ================================================================
``make utilization``          46.0% at the floorplan, sides 0.500; 55.3%, 60.9%, 61.7% and
                              61.9% placed, after the tree, routed and final
``make clock-report``         tree built, SRAM clocks 0.036 ns before to 0.128 ns after the
                              register mean (specification, section 6.6)
``make check-abstract``       every item, 1,952 ports, 2,031 pin-table rows
``make check-timing-model``   12 ports within 32 ps at slow, 27 ps at typical, 24 ps at fast
``make check-handoff-sdc``    both modes, no unmatched name, no unconstrained endpoint
``make scan-sim``             16 chains of the hand-off netlist, 3,710 shift cycles, no mismatch
``make xcheck``               35 control outputs known in every cycle after reset
============================  ================================================================

The clock report of commit 2cd550d stops on a missing setting, as it did
when run by hand on r7's database: it still read the widths of the crossbar
column and the back-end strip from the settings of the floorplan tree,
which commit 8039383 had removed. The release commit gives the report its
own settings, and the figures above come from that version, which still
fails on its bad input case (``tests/cases/clock_sram_late.tcl``, an SRAM
clock 0.771 ns late). The steps of ``make signoff`` after the block's
sign-off run (the reference level and the project checks) had not finished
when this record was written, and the figures here come from the runs by
hand.

The reference level's ``signoff run signoff/cerium_xbar_sky130.toml --only
function,logic`` was run by hand from the release tree into a folder of its
own: SIGNOFF PARTIAL with all 10 checks passing, 66,320 cells, the same
bench figures (2,133.3 MB/s, latency 8 and 6), lines 99.3% and branches
98.6% covered, and mutants 28 of 30 and 85% in control. ``make compare-logs``
on its gate-level logs and those of the block's sign-off run found 48 of 48
runs equal, 281,520 beats.

Open
----

Setup, hold at the slow corner, slew and the clocks check stay in
``signoff/pending`` with these figures. The remaining setup paths are logic depth in the arbiters'
fairness timers and the input links' select logic. The worst slew pin is on
a 1 mm net (0.30 pF) from ``u_front_1.u_completion_buffer.header_be[4]_reg``
at x = 1,057 um to a buffer at x = 39 um, driven by the register alone,
which the ECO's ``repair_design`` left with its 10% margin. The other slew
pins and the hold miss on an SRAM data input were not examined.
