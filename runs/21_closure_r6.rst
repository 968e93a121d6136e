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
