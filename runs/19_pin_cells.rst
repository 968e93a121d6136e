Runs p10 to p14: port registers and SRAM pin cells placed at their pins
=======================================================================

In run r4 global placement put port registers where their fanout pulled
them. The worst setup path of sign-off ran from ``mst0_req_addr[29]``
through two hold delay cells and a buffer on a 280 fF net to a register
about a millimetre from its pin, and 97 SRAM data outputs drove a buffer
(60 of them over the macro's 64 fF at the slow corner). The report that
the flow now writes at each stage (``report_ports`` in
``flow/pin_cells.tcl``) gives, on r4's databases:

====================================  ==================  ==================
Figure                                r4, placed          r4, final
====================================  ==================  ==================
longest west pin to register          1,883 um            1,771 um
longest east pin to register          2,218 um            2,218 um
hold cells on port paths              0                   905 (14,778 um2)
west input setup slack                +0.279 ns           -0.264 ns
east input setup slack                +0.200 ns           -0.085 ns
farthest SRAM data output load        355 um              350 um
SRAM data outputs into a buffer       97                  105
====================================  ==================  ==================

Change
------

``flow/preplace.tcl`` runs before global placement. It finds by query the
register behind each output port (through buffers) and the registers that
each input reaches through at most four gates (the two-entry link buffer's
select logic), every driver of an SRAM input but the clock (tie cells
included), and the gate and register that take each SRAM data output. Each
is put on the free legal site nearest its pin, the SRAM cells first, and
held fixed for global placement. A register that both takes a port and
drives an SRAM input, such as a link buffer's head register, stays at the
port, because the port budget is the tighter.

Runs
----

Each run took r4's power grid database (p10, p11) or that of RTL 5ec1c9a
(p12, p13) through ``global_place.tcl`` and ``place.tcl`` on four threads.

=====  ====================================  ===========  ==================  =========
Run    Placed at the pins                    HPWL (m)     Setup WNS / TNS     Util.
=====  ====================================  ===========  ==================  =========
r4     nothing                               6.53         -0.131 / -2.7 ns    55.1%
p10    all, the head registers at the SRAM   8.01         -0.142 / -4.4 ns    55.6%
       and the channels kept free
p11    all, the channels kept free           8.29         -0.343 / -3.9 ns    55.6%
p13    all but the west ports, channels      7.75         stopped             --
       kept free
p12    all, the channels open                7.33         -0.100 / -1.7 ns    55.3%
p14    ports on every edge and SRAM read     7.13         -0.105 / -1.3 ns    55.2%
       data cells, the channels open
r6     ports on the east and north edges     6.77         -0.138 / -1.2 ns    55.2%
       and SRAM read data cells
=====  ====================================  ===========  ==================  =========

Keeping the SRAM channels free of every other cell during global placement
cost 1.0 m of wire (p11 against p12). p11 went on through the stock clock tree
(setup -0.453 ns) and global routing, which stopped with overflow on 41,660
edges, most of them west of x = 1,000 um and in the rows north and south of
the macro stack, where the lanes' signals go round the macros::

    Metal2          583191        369487           63.36%             1 / 16 / 11289
    Metal3         1002281        705020           70.34%            48 /  1 / 15349
    [ERROR GRT-0116] Global routing finished with congestion.

So the channels stay open. Placing the west port registers at the pins cost
0.55 m (p11 against p13), the price of the port strip that the specification
plans west of the macros.

On p12 at placement, the longest backplane pin-to-register distance is
152 um, the farthest SRAM data output load is 21 um, and no SRAM output
drives a buffer. The worst west input path is ``mst3_req_valid`` into the
link buffer's select logic, whose fanout reaches every bit of the head and
spare registers. After the stock clock tree its slack is -0.261 ns, with
3.17 ns of clock latency at the reference register and 2.95 ns at the
capture register, so 0.21 ns of the path is the 5% derate on the tree.

Global routing on the stock clock tree then decided what stays:

=====  ============  ====================  ===============  ==================
Run    CTS WNS (ns)  Global route wire     Overflow         GRT WNS / TNS
=====  ============  ====================  ===============  ==================
r4     -0.057        11.24 m               0                -0.364 / -27.6 ns
p11    -0.453        15.33 m               41,660 (failed)  --
p12    -0.261        13.80 m               28,328 (failed)  --
p14    -0.461        12.10 m               215 (failed)     --
r6     -0.381        11.47 m               0                -0.237 / -11.1 ns
=====  ============  ====================  ===============  ==================

Held at their pins, the drivers of the SRAM inputs (about 200 tie cells for
each macro's mask and test pins, the data and address drivers) crowd the
channels and their mouths, and they made most of the overflow of p12 (p12
against p14). The west port registers held at their pins add 0.4 m of wire
and still overflowed on 215 edges (p14 against r6). The committed flow
(commit 957852c) therefore places only the east and north port registers
and the SRAM read data cells, as run r6 (record 21) does. With it the
longest east pin-to-register distance is 90 um against 2,218 um in r4, and
the farthest SRAM data output load 17 um after placement and 43 um after
global routing, with no SRAM output into a buffer. The west port registers
stay where the placer puts them (longest 1,652 um, ``mst3_req_addr[31]``
into ``u_front_3.head[111]``), which leaves finding R30 open on the west
edge. Spreading the west registers over the 150 um strip, instead of
packing them against the edge, is the next thing to try there.
