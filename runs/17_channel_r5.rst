Run r5: SRAM channel of 120 um, to detailed route
=================================================

Runs r3f and r4 left slew misses on nets whose cells sit in the SRAM channel
of lane 2 and whose wires leave the channel around the west end of the SRAM
row (records 15 and 16). Run r5 widened the channel from 100 um to 120 um,
which the fixed outline allows, and took the flow of commit a7802b3 from
synthesis to detailed routing on four threads::

    make route BUILD=build/x1 THREADS=4 MACRO_CHANNEL=120

It stopped there for want of time, so it has no ECO stage, extraction or
sign-off run. The floorplan check, which holds the channel at 100 um, was
not run on it.

The table below compares it with r4 at the same stages. Detoured nets are
those whose routed wire is longer than 2.5 times their pins' half perimeter
plus 150 um, counted from a DEF of each routed database with a scratch
script that is not part of the project.

=====  =======  ============  ============  ========  ==============  ==========
Run    Channel  CTS WNS (ns)  GRT WNS (ns)  Overflow  Detoured nets   Their wire
=====  =======  ============  ============  ========  ==============  ==========
r4     100 um   -0.057        -0.364        0         29              21.4 mm
r5     120 um   -0.230        -0.768        0         13              8.4 mm
=====  =======  ============  ============  ========  ==============  ==========

In r4 the longest of them are front end 2's channel nets (2.38 mm of wire
for 572 um of half perimeter). In r5 none of the detoured nets leaves an
SRAM channel, and the longest is a clock net of 1.1 mm. Detailed routing
of r5 ended with no violation of the router's rules, 9,101,489 um of wire
and 838,327 vias, and one antenna net was left after three rounds.

The wider channel changed the placement, and the slack at global route is
0.4 ns worse than in r4 (TNS -88.1 ns against -27.6 ns). Whether the
routed and extracted slack follows that figure was not measured, so the
channel stays at 100 um in the committed flow.
