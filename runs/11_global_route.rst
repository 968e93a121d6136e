Global route g01 to g04: SRAM channels and layer room
=====================================================

The first global route of the clock tree database of p09 (commit 61e9116)
ran round after round of congestion iterations. Each round of 30 ended by
giving up the wide-spacing rule of one clock root net, for example::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_front_1.u_completion_buffer.u_header.gated_clk

The tree had put that rule on 480 root nets, so the clock tree step now
builds without it (``-apply_ndr none``). With the rules removed, two sets
of layer adjustments were routed for ten rounds each. The overflow lay at
both ends of the SRAM channels, on the horizontal layers, where every
signal of the two macros of a lane leaves the channel.

=====  =======  ========================  ======  ========  ============
Run    RTL      Adjustment M2/M3/M4/M5    Rounds  Channel   Overflow
=====  =======  ========================  ======  ========  ============
g01    61e9116  0.65 / 0.5 / 0.15 / 0.15  10      80 um     2,540
g02    61e9116  0.45 / 0.3 / 0.1 / 0.1    10      80 um     102
g03    61e9116  0.45 / 0.3 / 0.1 / 0.1    50      80 um     69
g04    61e9116  0.45 / 0.2 / 0.1 / 0.05   15      80 um     0
r2     e702ebb  0.45 / 0.2 / 0.1 / 0.05   50      80 um     431
r3     e702ebb  0.45 / 0.2 / 0.1 / 0.05   15      100 um    0
=====  =======  ========================  ======  ========  ============

Run r2 placed the RTL of e702ebb, whose placement put more logic at the
mouths of lane 2's channel, and its overflow was again on Metal3 at both
ends of that channel::

    Metal3          1002260        586731           58.54%            15 /  1 / 220
    Total          3748104       1289829           34.41%            26 / 12 / 431

The channel was widened from 80 um to 100 um (commit d67856c), which the
lane height allows, and run r3 routed the same RTL with no overflow after
15 rounds. Runs g01 to g04 were routed outside the flow, on a copy of the
database, and only r2 and r3 ran the flow's global route stage.

After the timing repair at global route, run r3 inserted 356 jumpers for
333 antenna nets and rerouted, and the stage's own report then read a
worst slack of -1.461 ns on a single ``sg13g2_o21ai_1`` that drove a
0.257 pF net with a slew of 3.8 ns::

    1    0.257    3.825    2.901    8.092 ^ _073568_/Y (sg13g2_o21ai_1)

The repair had ended at -0.193 ns before that. The antenna repair now runs
before the timing repair (run r3b, from the same clock tree database). It
then found 121 antenna nets instead of 461, and the stage ended at
-0.518 ns (TNS -29.3 ns) and a hold slack of -0.068 ns with wires from
global routing. The first r3b stage stopped at its last command, because
its script was edited while it ran, and was run again unchanged.
