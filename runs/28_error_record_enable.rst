Error record on a data enable
=============================

The worst setup path of release run r10 (-0.224 ns at the slow corner) ran
from ``u_back_2.u_tag_table.state[0]_reg`` through about 6.4 ns of logic
into the enable of the clock gate in front of ``u_back_2.u_error_record``::

    fail setup/func/slow_1p08V_125C: -0.22369 ns (at least 0),
      u_back_2.u_tag_table.state[0]_reg/Q to u_back_2.u_error_record.u_gate.u_gate/GATE

The enable of a clock gate is checked against the gate's own clock pin,
which sits a tree level above the registers it gates. At the clock tree of
r12 the gate of ``u_back_2`` took its clock at 2.677 ns and its registers
at 3.311 ns, and in r10 the difference was about 0.95 ns. ``error_load`` is
the OR of every timeout and end condition of the back end, so it is among
its latest signals.

Fix
---

Each back end now loads its error record through a plain register with a
data enable (``error_load ? error_next : error_record``), so the enable
path ends at the D pins on the ordinary leaf clock (commit 68ea729). The
behaviour is the same in every cycle in the functional mode. In scan
capture the gated register had loaded in every cycle, and the new one loads
only on ``error_load``.

The old and new ``cx_target_back`` were compared in a Yosys miter with every
register bit cut, so that each bit's next state, asynchronous reset and
reset value and every output are compared for every state and input. The old
clock-gated register was read as a register whose next state is
``enable ? d : q``, the wrapper's function with ``test_mode`` at 0. The
proof ran at every target number at 4 and 8 entries, in a scratch folder,
and is not part of the repository::

    target 2, 4 entries, exit 0
      CUT t2_e4_equal_old.il: 160 cells, 1280 register bits
      CUT t2_e4_equal_new.il: 164 cells, 1280 register bits
      SAT proof finished - no model found: SUCCESS!
      ports: old 3248, new 3248, differing by name: 0

The other seven runs gave the same lines. On a copy with the tag-wait cause
code changed, and on one with the enable widened to ``error_load ||
bp_edge``, all eight runs failed (``SAT proof finished - model found:
FAIL!``).

Figures
-------

``signoff run --only lock,design,bench`` passed, with the bench at 16 of 16
items, 2,133.3 MB/s and latencies of 8 and 6 cycles, as in r10. ``signoff
run --only mutants,coverage`` passed with the survivors of record 26
(``cx_delayed_table.sv`` line 130, ``cx_tag_table.sv`` lines 132 and 306,
``cx_posted_buffer.sv`` line 228).

The synthesized block grows from 77,592 to 78,414 cells and from 2,060,303
to 2,065,177 um2, with 216 clock gates against 220. One back end alone goes
from 8,424 to 8,538 cells. Timed alone at the slow corner with an ideal
clock and no wires, the record's D pins keep 2.594 ns, against about
2.30 ns at the old gate once its early clock is counted, because
``error_load`` now drives 43 multiplexer selects. The change was placed and
routed only in run r13.

The posted-write buffers' ``u_head`` gates have the next latest enables,
with 0.9 to 1.4 ns to spare on an ideal clock before buffering. They were
not changed.
