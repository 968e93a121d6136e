LVS short of r4: Via1 cuts at the minimum spacing
==================================================

The sign-off LVS of run r4 found one short, between nets ``_042072_``
(driver ``_098471_/Y``) and ``net58816`` (driver ``place58821``), near
x = 2,565 to 2,665 um and y = 427 to 448 um. Both nets were the same in the
routed and the final database, and the detailed router and the DRC run
reported nothing there.

Cause
-----

The two nets meet at pins B and C of ``_111506_``, an ``sg13g2_nor3_1``
placed FS at (2,623.68, 438.48). The router dropped a ``Via1_YY`` on each
pin, flush with the pin's outer edge and off the 0.48 um track::

    NEW Metal1 ( 2625155 440555 ) Via1_YY      net58816, pin B
    NEW Metal1 ( 2625565 440555 ) Via1_YY      _042072_, pin C

The cuts are 0.22 um apart, which is the kit's minimum Via1 spacing
(V1.b), so the layout is legal. The window x 2,550 to 2,680 um and
y 415 to 460 um of the final GDS and of the check's extracted GDS are the
same on all 20 layers and in all 1,934 labels, it holds no fill, and a
KLayout connectivity trace keeps the nets apart.

The check's extraction reads the GDS into Magic with the kit's GDS-read
rules, which grow each cut by 5 nm and then grow and shrink it by 105 nm.
Two cuts 0.22 um apart become one contact, which joins the Metal1 of pins
B and C and both nets' Metal2. Two pads with one Via1 cut each, run through
the check's own Magic command, show it:

=============  ==========================
Cut spacing    Extracted
=============  ==========================
0.220 um       one node (netA = netB)
0.225 um       two nodes
0.230 um       two nodes
=============  ==========================

With the cut on ``_042072_`` moved 10 nm (with its Via2 and Metal2 stub)
in a copy of the final DEF, streamed again by ``flow/stream.py``,
``signoff run --only lvs`` on that copy gave ``PASS lvs 10 of 10 items
passed`` with no short (307,563 instances, 121,537 nets, 1,952 ports,
722 s on one core). The router's checker, run on the whole final database
with a 0.23 um rule for cuts of different nets, flagged only this pair.

Fix
---

``separate_cuts`` in ``flow/open.tcl`` gives Via1 to Via4 a spacing of
0.23 um between cuts of different nets before each detailed routing, in
the route and the ECO stages. Cuts of one net keep the kit's 0.22 um and
its array rule, which the router drops for one net once a rule for one net
exists, so it is restated. The fault is in the check's extraction, which
merges legal cuts. The stricter rule keeps the layout away from it, and
it leaves the design's function and the kit's rules untouched.

Not checked: the effect of the rule on routing time and convergence,
which the next routed run shows; Via merges inside the SRAM, which LVS
treats as a black box; TopVia1.
