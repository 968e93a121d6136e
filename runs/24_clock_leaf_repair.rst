Clock leaf repair
=================

Release run r7 failed the sign-off clock check on its port registers:
``u_front_1.head[102]_reg`` took its clock at 3.732 ns against a port
register mean of 3.014 ns at the slow corner, and 41 of 2,407 port
registers were more than 0.5 ns from the mean. The late registers are the
``head`` registers of lane 1's input link buffer, which sit east of the
SRAMs and take their clock from leaf buffers hung on branch points far
away. The clock path of ``u_front_1.head[97]_reg`` in r7's clock tree
database, with wires estimated from placement, shows it::

    clkbuf_leaf_272_clk_core_regs   sg13g2_buf_16   1373.8  1005.5  3.903
    clkbuf_8_75_0_clk_core_regs     sg13g2_buf_16    419.5  1266.3  3.128
    clkbuf_7_37_0_clk_core_regs     sg13g2_buf_16    457.4  1255.0  2.983

The leaf buffer is 1,215 um from its branch point, and that one wire costs
0.78 ns. Of r7's leaf buffers, 188 sat more than 300 um from their branch,
the west port strip's among them.

Cause
-----

The tree builder bisects the sinks of every branch with k-means, and its
source (``HTreeBuilder::refineBranchingPointsWithClustering``, read in the
OpenROAD repository, not run in a debugger) caps each half at 50% of the
sinks once a fanout limit is set, as the kit's limit of 8 is. The log
shows the equal halves at every level (``Sinks per sub-region: 508``, 254,
127 and down to 4). Where the SRAMs leave one half of a region nearly
empty, the half is filled with sinks from across the macros. The builder's
options do not reach this: ``-clustering_unbalance_ratio`` 0.7, 0.8, 0.9
and 0.95, ``-balance_levels``, and a run without ``set_max_fanout`` gave
the same 4,515 clock cells and the same arrivals on r7's placement.

Fix
---

The clock tree stage now repairs the tree after it is built (commits
239c560, af418f5 and 4ed3bea, ``flow/cts.tcl``). Each leaf buffer more than
``CTS_LEAF_REACH`` (200 um) from its branch is moved to the nearest buffer
of the same tree at the same depth that has a free load (fewer than 8) and
whose arrival is at most ``CTS_LEAF_WINDOW`` (0.1 ns) later than its own
branch's. Sinks more than ``CTS_SINK_REACH`` (400 um) from their driver,
mostly in the small gated trees, then get an ``sg13g2_buf_16`` beside them,
up to 8 sinks within 100 um each. The macro tree, every buffer on the way
to an SRAM clock pin, is neither moved nor loaded.

Two first versions failed the project's clock report on the SRAMs. The
first measured an SRAM's distance from the macro's origin, gave every SRAM
clock pin a buffer of its own and made the SRAMs arrive 0.242 to 0.532 ns
after the register mean. The second left the SRAM nets alone but moved
register leaves onto the macro tree's delay chain, whose three SRAMs then
arrived up to 0.190 ns after the mean, against the report's window of
0.15 ns.

Figures
-------

The settings were chosen on r7's placed database with a scratch script
that runs the same builder call and the same steps, timed at the slow
corner alone with wires estimated from placement right after the tree,
before any repair. Spread is the largest distance of a register from the mean of its
group.

=======================================  ===========  ==========  =========  ==========  =========
Tree on r7's placement                   Port spread  All spread  WNS (ns)   TNS (ns)    Buffers
                                         (ns)         (ns)                               added
=======================================  ===========  ==========  =========  ==========  =========
builder alone (as r7)                    0.647        0.697       -1.250     -60.4       --
leaves moved (200 um)                    0.345        0.417       -0.523     -47.4       --
leaves moved, sinks over 250 um          0.353        0.561       -0.523     -56.4       295
leaves moved, sinks over 300 um          0.357        0.462       -0.523     -50.6       152
leaves moved, sinks over 400 um          0.318        0.391       -0.523     -46.3       67
=======================================  ===========  ==========  =========  ==========  =========

A shorter reach for sinks adds a buffer level to more registers, and the
spread grows again. The flow's clock tree stage with the final script, on
r7's placed database and four threads (run t9), gave the figures below from
the project's clock report and the stage report, against r7's own clock
tree stage.

==========================================  ======================  ======================
Figure                                      r7                      t9
==========================================  ======================  ======================
west port registers (min / mean / max)      2.837 / 3.160 / 3.719   2.869 / 3.202 / 3.441
east port registers (min / mean / max)      2.927 / 2.948 / 2.979   2.971 / 3.001 / 3.041
all ``clk_core`` registers (spread)         0.903                   0.702
SRAMs against the register mean             -0.021 to +0.143 ns     -0.017 to +0.147 ns
leaves moved, buffers added                 --                      146, 65
clock buffers and inverters, area           5,325, 210,425 um2      5,390, 213,373 um2
hold cells after the tree                   3,084                   3,300
setup after the tree's repair (WNS / TNS)   -0.055 / -0.124 ns      -0.083 / -0.139 ns
utilization after the tree                  60.9%                   61.1%
==========================================  ======================  ======================

The SRAM clocks stay within the report's window with 3 ps to spare, so the
window is close at the clock tree stage. Run t9 stopped after the clock tree
stage. The first version of the script went on to global routing on r7's
placement with r7's RTL (run r8): -0.470 ns, TNS -109.0 ns, with every
worst path in the fairness timers that commit e4349a0 takes off the
arbiter's decision, so its total is not a measure of the tree.
Not measured here: the fast corner, clock slew at typical, and any routed
figure of the repaired tree, which the release run r9 gives (record 25).
