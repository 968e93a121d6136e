Placement p09: phase copies and larger repeaters
================================================

Run p09 placed commit 61e9116 with the flow of commit 988f3ed. The RTL
gives each front end, back end, arbiter and the completion crossbar its own
copy of the phase register, holds the beat target decoded in the front
end's beat register, and compares each wait count with its limit from the
count register alone. The place stage keeps ``sg13g2_buf_1`` and
``sg13g2_buf_2`` out of setup repair, which in p08 had strung about 30
``sg13g2_buf_1`` repeaters on each net that crosses the die.

The table below compares the two runs at the slow corner, with wires
estimated from placement and ideal clocks.

=====  =======  ========  ==========  ===========  ==============
Run    RTL      WNS core  TNS core    Hold core    Utilization
=====  =======  ========  ==========  ===========  ==============
p08    2014d27  -1.264    -1,039.4    not run      55.7%
p09    61e9116  -0.612    -63.0       -0.569       55.5%
=====  =======  ========  ==========  ===========  ==============

The worst path now runs from the request crossbar's entry register through
the tag compare into an arbiter's fairness counter::

    fe_request_entry[5]_reg  -> u_arbiter_3.fairness_count[27]_reg    -0.612
    2    0.021    0.109    0.383    0.383 ^ fe_request_entry[5]_reg/Q (sg13g2_sdfrbpq_2)
    ...
    1    0.004    0.114    0.315    7.508 ^ _098944_/Y (sg13g2_nor3_2)

It is about 40 gates deep, with no repeater chain left. Commits 56fef46 and
d5fbc70 replace that compare with a registered lookup and were not placed
in this run. The hold figure is with ideal clocks, before the clock tree,
and comes mostly from the SRAM data inputs.

The target for the placed design, -0.375 ns, is not met in p09.
