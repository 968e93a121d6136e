Run r10: release run
====================

Run r10 is ``make signoff`` from a clean clone of the repository on eight
threads, at commit 2c5bd89: the retry arbiter whose fairness timers are
cleared by the grant alone (commit e4349a0) and the clock leaf repair of
record 24. Run r9, the same flow at commit 4ed3bea, had ended with the
machine during detailed routing. r10 placed, built the tree and routed
globally exactly as r9 had, to the last digit of those stage reports.

The first ECO round of r10 stopped after its setup repair::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    Error: eco.tcl, 107 invalid command name "NULL"

The useful-skew step named the port registers through the database, and a
port's own top-level cell has no database instance. Commit 53d6dc9 names
them by their timing names. It was pulled into the clone and ``make
signoff`` started again. Only ``flow/eco.tcl`` changed, and the stages up to
detailed routing, whose inputs are hashed by content, were kept, so r10
equals a clean run of 53d6dc9 on eight threads.

Stages
------

The figures below come from the stage reports of the flow at the slow
corner with the 5% derates. Wires are estimated from placement up to the
clock tree and from global routing at global route. The route and eco_1
rows are each database timed on its own extracted wires at the start of the
ECO round that read it. Hold is the worst of the slow and fast corners.

=============  ========  ========  =======  ========  ======
Stage          WNS (ns)  TNS (ns)  Hold     Overflow  Util.
=============  ========  ========  =======  ========  ======
place          -0.154    -1.6      --       --        55.4%
cts            -0.092    -0.2      met      --        61.1%
global route   -0.173    -5.8      met      0         61.5%
route          -0.807    -81.9     -0.021   0         61.5%
eco_1          -0.598    -7.8      -0.124   0         61.6%
eco (finish)   -0.224    -3.2      met      0         61.6%
=============  ========  ========  =======  ========  ======

The finish row is at the slow corner alone.

The clock tree stage moved 168 of 463 leaf buffers that sat more than
200 um from their branch and added 78 buffers beside sinks more than 400 um
from their driver. At global route the worst path runs from
``fe_request_entry[12]_reg`` into ``u_arbiter_3.cap_count[0]_reg`` through
about 30 levels of logic (record 26), and the port report gives the
longest west pin-to-register distance as 1,477 um (``mst1_req_addr[13]``
to ``u_front_1.head[93]_reg``) and the longest east as 94 um, with 821 hold
cells on port paths. Detailed routing ended with no violation of the
router's rules, 9,481,164 um of wire and 855,822 vias, and antenna repair
found 121 nets, then 5, then 1, and none after the fourth round.

ECO rounds
----------

The first round found 250 slew and 21 fanout violations and inserted 126
buffers on 238 nets. Setup repair by sizing reached -0.136 ns by its own
estimate, useful skew added 3 clock buffers, hold repair inserted 101
buffers without spending setup, and 25 nets still over their slew or
capacitance limit got a buffer after their driver. 2,771 nets were routed
again, and antenna repair found 31 nets, then 1, then none.

The second round started from -0.598 ns (TNS -7.8 ns) and -0.124 ns of hold
on the extracted wires of the first. The worst path ran from
``tgt2_req_valid_reg`` at the east edge to the enable of lane 2's PWB
macro, with a 0.51 pF wire on an ``sg13g2_buf_8`` and 1.12 ns of slew at
the pin. The round found 82 slew and 6 fanout violations (20 buffers),
reached -0.126 ns by its estimate, added 4 clock buffers and 12 hold
buffers and 20 buffers after drivers, and routed 991 nets again, with
9,528,927 um of wire, 861,142 vias and no antenna net at the end. The
finish stage timed it at -0.224 ns on its extracted wires.

Clocks and slew before the ECO
------------------------------

While the ECO stage ran, ``signoff run --only clocks,electrical`` was run on
the routed database (``route.odb``) from a separate checkout. The clocks
check kept every port register within 0.334 ns of its mean at the slow
corner (r7: 0.718 ns) and 0.243 ns at typical, so the leaf repair of record
24 meets the port bound. One register clock pin,
``u_front_3.u_completion_buffer.header_addr[4]_reg/CLK``, saw 176.1 ps of
slew at typical against 150 ps. Its leaf net is driven by an
``sg13g2_buf_16`` at x = 336 um, and it also carries two buffers that the
leaf repair added beside far sinks, at x = 706 and 852 um, so the net
spans about 520 um::

    clkbuf_3_3_0_u_front_3.u_completion_buffer.u_header.gated_clk  sg13g2_buf_16  336.5  75.6
    clkbuf_near_1063948                                            sg13g2_buf_16  705.6 230.6
    clkbuf_near_963947                                             sg13g2_buf_16  852.5 238.1

The repair hangs its new buffer on the far sink's old driver, which keeps
the long wire. The routed database had 356 pins over 1 ns of slew at the
slow corner before the ECO, the worst the test enables of the DTT payload
clock gates (1.783 ns).

Sign-off
--------

``signoff run signoff/cerium_xbar.toml --record`` ran on the final database
on eight threads. The checks that did not pass are below with the
command's own lines::

    OPEN  electrical   13 of 19 items passed, 621 s
      fail slew/func/slow_1p08V_125C: 8 pins over; worst
        u_front_3.u_completion_buffer.u_sram.u_macro/A_ADDR[1] 1.065 ns (at most 0.5952)
      fail slew/func/typ_1p20V_25C: 6 pins over; worst
        u_front_2.u_completion_buffer.u_sram.u_macro/A_ADDR[1] 0.8152 ns (at most 0.476)
      fail slew/func/fast_1p32V_m40C: 6 pins over (and the same in shift)
    OPEN  slack        38 of 39 items passed, 623 s
      fail setup/func/slow_1p08V_125C: -0.22369 ns (at least 0),
        u_back_2.u_tag_table.state[0]_reg/Q to u_back_2.u_error_record.u_gate.u_gate/GATE;
        51 of 32945 endpoints miss, by 3.178 ns in all
    OPEN  clocks       14 of 16 items passed, 1473 s
      fail slew/func/typ_1p20V_25C: 163.65 ps (at most 150),
        u_front_3.u_completion_buffer.header_addr[4]_reg/CLK; 1 of 16068 pins over

Lock, design, size, structure, equiv, bench (16 of 16), placement,
crossings, grid, antenna, macros, coverage (lines 99.3%, branches 98.6%),
parasitics, corners, power, routing, ir, gatesim (24 of 24), rtl,
exceptions, constrained, sdc, mutants (28 of 30 and 16 of 20 in control,
the survivors of r7), goals, LVS (10 of 10 items) and DRC (density not
checked, 5,897 s) passed. Hold is met in every mode and corner (+0.048 ns
at worst). The clocks check holds every port register within 0.340 ns of
its mean at the slow corner (r7: 0.718 ns). The verdict is the command's
own line::

    SIGNOFF OPEN cerium_xbar (not signed off): 26 passed; open: slack, clocks, electrical;
      not applicable: frozen, rebuilt, levels, faults, record

The figures include 147.3 mW of power in the workload run, 76,251
synthesized cells, 9,528,927 um of wire and a static IR drop of 2.29 mV on
``VDD`` and 2.11 mV on ``VSS``. ``runs/signoff.csv`` holds the figures that
the run recorded.

=================================  =====================  =====================
Class                              r7                     r10
=================================  =====================  =====================
setup, slow corner                 -0.332 ns, 170 ends    -0.224 ns, 51 ends
hold                               -0.011 ns              met (+0.048 ns)
slew pins, slow corner             11 (1.035 ns)          8 SRAM inputs (1.065 ns
                                                          against 0.595 ns)
port registers from their mean     0.718 ns               0.340 ns
clock slew, typical                177.9 ps on 4 pins     163.7 ps on 1 pin
verdict                            FAIL (clocks)          OPEN
=================================  =====================  =====================

Project checks
--------------

The project's own checks ran as the last steps of ``make signoff``, and
every one passed, so ``make signoff`` ended without a failed step. Most of
them were also run by hand on the final database and views from a separate
checkout of the release commit while the sign-off run went on, with the
same results. The results are below.

============================  ================================================================
Check                         Result on r10
============================  ================================================================
``make check-floorplan``      every item (79), placed database
``make utilization``          46.0% at the floorplan before scan, sides 0.500; 55.4%, 61.1%,
                              61.5% and 61.6% placed, after the tree, routed and final
``make clock-report``         tree built, SRAM clocks 0.051 ns before to 0.034 ns after the
                              register mean (specification, section 6.6)
``make check-abstract``       every item, 1,952 ports, 2,031 pin-table rows
``make check-timing-model``   12 ports within 31 ps at slow, 29 ps at typical, 26 ps at fast
``make check-handoff-sdc``    both modes, no unmatched name, no unconstrained endpoint
``make scan-sim``             16 chains of the hand-off netlist, 3,710 shift cycles, no mismatch
``make xcheck``               35 control outputs known in every cycle after reset
``make compare-logs``         48 of 48 gate-level runs of both levels equal, 281,520 beats
============================  ================================================================

The reference level's ``signoff run signoff/cerium_xbar_sky130.toml --only
function,logic`` gave SIGNOFF PARTIAL with all 10 checks passing, 66,451 cells, the same
bench figures (2,133.3 MB/s, latency 8 and 6), lines 99.3% and branches
98.6% covered, mutants 28 of 30 and 16 of 20 in control, and gatesim 24 of
24.

Open
----

Setup, slew at the SRAM inputs and the clock slew at typical stay in
``signoff/pending`` with these figures. The worst setup paths are the error
capture of back end 2, whose tag table state reaches the enable of the
error record's clock gate, a clock level ahead of the registers, and the
input link select logic of lane 2 (``head_pointer`` into ``head``). The
slew pins are SRAM address and data inputs of the completion buffers of
lanes 2 and 3, whose drivers the placer leaves away from the macro. They
and the clock slew pin were not repaired further here. The arbiters'
decision paths, the worst at global route, were shortened after the
release (record 26) and have not been through sign-off.
