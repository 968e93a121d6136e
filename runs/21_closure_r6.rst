Run r6: make signoff with the pin cells and the cut spacing
============================================================

Run r6 is ``make signoff`` from a clean clone, on eight threads. It began at
commit cd099dc (RTL 5ec1c9a). Two commits reached it before the stages that
read them: 957852c (east and north port registers and SRAM read data cells
only, record 19) before global placement, and 8039383 (the stock clock tree
again, record 20) before the clock tree. The first clock tree stage of the
clone ran the floorplan tree of a181e85 and was stopped after it (-0.586 ns),
and the stage ran again with the stock tree. Every later stage read files of
commit 8039383. The arbiter changes of commit aac80a1 (findings R35 to R41)
came later and are not in this run.

Stages
------

The figures below come from the stage reports of the flow, at the slow
corner with the 5% derates, wires estimated from placement up to the clock
tree and from global routing at global route.

=============  ========  ========  =======  ========  ======
Stage          WNS (ns)  TNS (ns)  Hold     Overflow  Util.
=============  ========  ========  =======  ========  ======
place          -0.138    -1.2      --       --        55.2%
cts            -0.381    -0.9      met      --        60.7%
global route   -0.237    -11.1     -0.008   0         61.3%
=============  ========  ========  =======  ========  ======

Against r4 at global route (-0.364 ns, TNS -27.6 ns, 11.24 m of wire) the
run is 0.13 ns better with 11.47 m of wire. The port report of the global
route stage gives the longest east pin-to-register distance as 90 um
(2,218 um in r4), the farthest SRAM data output load as 43 um (350 um in
r4's final database), no SRAM output into a buffer (105 in r4), and 686 hold
cells on port paths (905 in r4's final database). The worst input paths
are the link buffers' select logic behind ``tgt*_cpl_valid`` and
``mst*_req_valid`` (east input setup -0.235 ns, west -0.083 ns), which pay
about 0.3 ns of derate on the 3 ns clock tree and carry hold cells, because
the inputs' minimum delay is 0 ns.

Detailed routing and the ECO stage
----------------------------------

Detailed routing with the 0.23 um cut spacing for different nets took 83
minutes (r4: 70 without it) and ended with no violation of the router's
rules, 9,481,782 um of wire and 855,728 vias. Antenna repair found 141 nets,
then 13, then 1, and the third round left none::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 9481782 um.
    [INFO ANT-0002] Found 0 net violations.

The ECO stage read the extracted parasitics with the corner scaling and the
SDC after them. Before its repair it reported -0.683 ns (TNS -43.8 ns) and
hold at -0.126 ns, against -0.827 ns (TNS -25.7 ns) and -0.071 ns on r4's
routed database read the same way. Setup repair left 4 endpoints at
-0.076 ns by its own estimate, and hold repair met hold with 108 buffers::

    final |  0 |  129 |  60 |  0 |  54 | +0.1% | -0.076 | -1225.2 | -0.1 |  4 | error_record\[101\]_reg/D
    [INFO RSZ-0032] Inserted 108 hold buffers.
    ECO: 2334 nets to route again

The picture ``r6_lane2_channel.png`` shows the routed SRAM channel of lane
2, between the two macros of front end 2, with its Metal3 wires running
east and west along the channel. The detoured nets of records 16 and 17
were counted from a DEF with a scratch script that is no longer kept, and
they were not counted in r6.

Result at finish
----------------

The finish stage extracted the final database and read the SDC after the
SPEF, as sign-off does (on r4's database it gives sign-off's -0.264 ns and
TNS -4.082 ns exactly). At the slow corner it reports:

=============================  ==================  ==================
Figure                         r4, final           r6, final
=============================  ==================  ==================
setup WNS / TNS                -0.264 / -4.08 ns   -0.263 / -4.77 ns
hold, slow corner              met                 met
west input setup               -0.264 ns           -0.006 ns
east input setup               -0.085 ns           -0.006 ns
hold cells on port paths       905                 686
longest east pin to register   2,218 um            90 um
SRAM data outputs into buffer  105                 0
farthest SRAM data output      350 um              43 um
utilization                    61.3%               61.4%
=============================  ==================  ==================

The worst path is now inside target back end 0, from
``u_back_0.u_tag_table.state[1]_reg`` to
``u_back_0.u_monitor.tag_waited_reg``. ``make utilization`` passes on the
r6 databases (46.0% at the floorplan, sides 0.500; 55.2%, 60.7%, 61.3% and
61.4% after placement, the tree, routing and finish).

Not run in this session: the sign-off run of r6 (``make signoff`` was
writing the views when the session ended), its hand-off views and their
checks, the fast-corner hold of the final database, and the project's own
checks on it other than the utilization check. ``signoff run --only lvs`` on r6's GDS passed every LVS item, with no
short, in 758 s on one core. It failed only on its pending row, which
names a short that no longer occurs, so the row is removed::

    FAIL  lvs          10 of 11 items passed, 758 s
            fail pending/*: nothing fails under the pending row cerium_xbar:lvs: remove the row
