Route r3: the first routed block
================================

Run r3 took the RTL at freeze (commit e702ebb) from synthesis through
detailed routing with the flow of commit d67856c, in 116 minutes on eight
threads. The SRAM channel was 100 um, and global routing ended with no
overflow after 15 rounds. Detailed routing ended with no violation of the
router's rules. Three rounds of antenna repair and routing followed::

    [INFO ANT-0002] Found 140 net violations.
    [INFO ANT-0002] Found 7 net violations.
    [INFO ANT-0002] Found 2 net violations.
    [INFO ANT-0002] Found 0 net violations.

The routed block has 9,182,307 um of signal wire and 837,185 vias.

The finish stage ran on the routed database directly, without the ECO
stage that follows routing in the committed flow (the database was copied
to ``eco.odb``). Its own timing, with parasitics from OpenROAD's extraction
at the slow corner, is given below.

============  ========  ========  =========
Stage         WNS core  TNS core  Hold core
============  ========  ========  =========
cts           -0.011    -0.0      0.000
global route  -1.461    -34.3     -0.138
final         -2.215    -12.3     -0.213
============  ========  ========  =========

The worst paths all pass one ``sg13g2_o21ai_1`` in front end 2 whose
output net crosses the die to the east target registers. Its load of
0.310 pF gives a slew of 4.6 ns::

    1    0.310    4.600    3.518    8.761 ^ _073568_/Y (sg13g2_o21ai_1)

This is the net that global routing left unrepaired after its antenna
reroute (record 11). The ECO stage extracts the routed wires and repairs
such nets on the routed database, and was not part of r3.

``r3_layout.png`` is the routed block without its supply nets. Metal5,
which carries the crossbar data from west to east, covers most of the
core east of the SRAMs.
