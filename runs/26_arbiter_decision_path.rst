Arbiter decision path
=====================

At global route of runs r9 and r10 the worst setup paths run from a front
end's registered request entry into a retry arbiter, through the tag lookup,
the eligible and capped candidates, the fairness expiry, the repeat decision,
the pool multiplexer and one round-robin pick, into ``grant``,
``round_mask``, ``slot_pending`` and ``cap_count``::

    Startpoint: fe_request_entry[12]_reg
    Endpoint: u_arbiter_3.cap_count[0]_reg
                                3.076    3.076   clock network delay (propagated)
                                        -0.173   slack (VIOLATED)

Cause
-----

The arbiter chose the pool first and picked from it afterwards, so the pick
waited for the whole decision (forced, repeated, served level), and the
winner's index then selected the winner's entry, priority and tag. Synthesized
alone with the flow's settings and timed at the slow corner with inputs at
0.5 ns and no wires, its worst path from ``request_entry`` had 38 cells and
arrived at 5.647 ns.

Fix
---

The decision logic of ``cx_retry_arbiter`` is rewritten without changing a
register or its next-state function. Every pool is picked at once (the
expired candidates, each level's candidates and each level's open round),
the winner is selected among the picks at the end, the served level is one
flat expression, and the winner's entry, priority and tag are selected by the
one-hot winner. The arbiter no longer uses ``cx_round_robin``, which the
completion crossbar still uses. Its area grows from 10,100 to 11,154 um2,
and the block's synthesized cells from 76,259 to 77,592.

The old and new modules were compared in a Yosys miter with every register
cut, so that each register's next state, enable, reset and reset value, and
every output, are compared for every register state and input. The proof
ran in a scratch folder and is not part of the repository::

    registers cut: old 10, new 10
    ports: old 62, new 62, differing by name: 0
    PROOF A: every input, entries out of range included, with the tag lookup cut as well
    SAT proof finished - no model found: SUCCESS!
    PROOF B: entries below 8 (DTT_ENTRIES=8), lookup not cut
    SAT proof finished - no model found: SUCCESS!

Proof A also passed at 4 and 12 entries. On a copy with one comparison of
``lower_active`` changed from ``<`` to ``<=`` it failed
(``SAT proof finished - model found: FAIL!``).

Figures
-------

Alone, at 8 entries, the worst arrival in ns and the cells on the path are
given below, before buffering and without wires.

=================  =====================  =====================
Endpoint           From request_entry     From the registers
=================  =====================  =====================
``grant_entry``    5.647 (38) to 4.025    5.113 (30) to 4.126
``slot_pending``   5.632 (38) to 4.178    5.098 (30) to 4.279
``round_mask``     5.528 (36) to 3.978    4.994 (28) to 4.141
``cap_count``      5.315 (37) to 4.059    4.781 (29) to 4.160
=================  =====================  =====================

After buffering and sizing by OpenROAD, still without wires, the worst path
from ``request_entry`` went from 4.583 to 3.761 ns at the block's 4 entries.

Runs a1 and a2 take the old and the new arbiter through the flow to global
route on four threads, from the same commit otherwise. Their stage reports at
the slow corner are given below.

=====  ============  ========  ========  =======  ======  ===========================
Run    Stage         WNS (ns)  TNS (ns)  Hold     Util.   Worst arbiter endpoint (ns)
=====  ============  ========  ========  =======  ======  ===========================
a1     place         -0.154    -1.6      --       55.4%   --
a1     cts           -0.092    -0.2      met      61.1%   --
a1     global route  -0.105    -3.4      -0.090   61.7%   -0.105
a2     place         -0.045    -0.5      --       55.4%   --
a2     cts           -0.004    -0.0      met      61.2%   --
a2     global route  -3.040    -66.5     -0.015   61.8%   -0.021
=====  ============  ========  ========  =======  ======  ===========================

Every arbiter endpoint of a2 is at -0.021 ns or better at global route. The
worse totals of a2 come from lane 2, which the changed netlist placed
differently. Two nets there, ``_080808_`` and ``_088993_``, carry 0.34 and
0.39 pF for pins 135 and 105 um apart after the last incremental global route
of the stage, and one of them drives ``tgt0_req_data[36]`` to ``tgt3`` through
an ``sg13g2_o21ai_1`` with 5.1 ns of slew (-3.040 ns). ``mst2_req_valid``
reaches lane 2's ``spare_data`` registers at -0.752 ns. Both are the lane 2
channel detours and west port placement that stay open in the closure work,
and neither was routed or repaired further here. The change was not taken to
detailed routing or sign-off.

Bench and mutants
-----------------

``signoff run --only lock,design,bench,mutants,coverage`` passed with the new
arbiter (bench 16 of 16). The mutants left one new survivor,
``cx_retry_arbiter.sv`` line 137 (``lower_active`` held at 1 in
``u_arbiter_2``), because the bench checked the priority levels at target 0
alone.

The priority check now runs at every target, in two steps with the burst
cap at 0: two masters at level 3, one at level 2 and one at level 1, where
each level's reserved slot is skipped while no lower level requests, and
one master at each level, where each slot passes to the highest lower
level that requests. The expected grant orders were worked out by hand
from the interface specification's arbitration rules. The check it
replaces, two level 0 masters taking turns in the slot of level 3 at target
0, was removed. With it, the mutant run catches 28 of 30 (the survivors of
r7, ``cx_delayed_table.sv`` line 130 and ``cx_tag_table.sv`` line 132) and
16 of 20 in control, the same survivors as before. The new check also
passed on the old arbiter, and on copies with ``lower_active`` held at 1 at
one level or all, or at 0, it failed with the grant orders listed below::

    MISMATCH 69836.0 ns grants at target 2 ran 30120110201301201, expected 30120130120120101

``make assertion-cases`` still sees ``no_release_after_grant`` fail on its
bad case.
