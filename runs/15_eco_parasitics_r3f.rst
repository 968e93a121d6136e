ECO r3f: corner parasitics and estimates for new nets
=====================================================

After the ECO of r3e, the sign-off command read setup 0.4 ns worse than the
finish stage's own figure on the same database (record 14). Two causes were
found, and run r3f repeated the ECO stage of commit a192c74 on another copy
of the routed database of r3 to measure the fix.

Sign-off scales the extracted wire capacitance by corner. Its SPEF files
carry the same nets and totals as the flow's own extraction (on r3e, 119,402 nets
compared, equal sums), with ``*C_UNIT 1.12 PF`` at the slow corner and
``*C_UNIT 0.88 PF`` at the fast corner. The corners check says so::

    note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

With the r3e database in one OpenSTA session, the flow's SPEF gave a worst
setup slack of -0.07 ns and sign-off's slow SPEF gave -0.46 ns. The flow
now writes a copy of the SPEF for each corner with the same scale in its
unit line (``corner_spef`` in ``flow/open.tcl``), and the ECO stage, the
finish stage and the block's Liberty views read it.

The repair in the ECO stage also saw every net that it created as bare pins,
because only the SPEF was loaded::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

It then put an ``sg13g2_buf_1`` on a 0.44 pF net to five scan enable
buffers 1,100 um apart, and hold buffers on 0.34 pF nets to SRAM data
inputs (3.3 ns of slew at sign-off). The stage now loads placement
estimates ahead of the SPEF, so that new and changed nets take those. The
first attempt loaded them before the fill was removed, and repair stopped::

    [ERROR EST-0104] inconsistent parasitics state

They are now read after ``remove_fillers`` and ``global_route
-start_incremental``.

The ECO stage of r3f started from the slow corner at -2.976 ns, the same
figure as the whole sign-off run of r3 (-2.9758 ns). It added 83 buffers
in 218 nets for slew and capacitance, resized 62 cells for setup, inserted
124 hold buffers and routed 1,659 nets again. It took 75 minutes on four
threads. The table below compares the finish stage's own slow-corner
figure with ``signoff run --only timing`` on the finished database
(``build/signoff/r3f``).

=====  ============  ============  =========  ==========  ==========  ===========
Run    Flow WNS      Sign-off WNS  Failing    Hold        Slew pins   Cap. pins
       (ns)          (ns)          endpoints  (ns)
=====  ============  ============  =========  ==========  ==========  ===========
r3e    -0.066        -0.464        177        -0.006      334         70
r3f    -0.335        -0.3347       30         met         91          64
=====  ============  ============  =========  ==========  ==========  ===========

The flow and sign-off now agree on setup to the picosecond. The worst path
runs from ``u_front_0.burst_open_reg`` to ``u_front_0.head[88]_reg``.
The capacitance misses are SRAM data outputs (96 fF at most, against the
SRAM's 64 fF), and the seven fanout misses are the clock tree of r3, which
r3f keeps.

Most of the remaining slew misses sit on nets of front end 2 whose cells
lie in the channel between that lane's two SRAMs. Ten nets there carry 1.6
to 2.4 mm of wire for pins 220 to 620 um apart. Their wires leave the
channel at its west end and come back along the lane, where the direct way
out is the channel's east mouth (``header_addr[5]``, two pins at x = 720
and 980 um, has 2,241 um of wire spread over x = 125 to 996 um). The
channel's east mouth is where every SRAM pin net of the lane leaves. This
was read from the final DEF and was not changed in this run.
