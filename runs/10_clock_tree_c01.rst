Clock tree c01: tree sizing and the clock gates
===============================================

The first tree, built on the placed database of p08 with buffers at most
100 um apart and the kit's clock wire estimate, reached 2.8 to 3.9 ns of
insertion delay on ``clk_core`` and 1.1 ns of skew::

    Clock clk_core
      2.808         network latency u_front_3.u_posted_buffer.g_slot[9].tail_fields[2]_reg/CLK
              3.935 network latency u_front_1.head[83]_reg/CLK

The kit's estimate for clock wires (2.49 ohm and 0.145 fF per um) is about
four times the Metal4 and Metal5 figures of the same file, and the tree
builder then placed a buffer every 100 um across the 3 mm die. Six trees
were built on the p08 placement, each in about four minutes, and timed
with the kit's estimate. The table below lists them.

=====  ===============  ========  ========  ==================  ======  ============
Tree   Wire estimate    Spacing   Cluster   Insertion (ns)      Skew    Tree cells
                        (um)      (um)
=====  ===============  ========  ========  ==================  ======  ============
a      Metal4           100       60        2.73 to 3.50        0.77    6,140
b      Metal4           250       60        1.94 to 2.63        0.69    5,105
c      Metal5           400       60        1.48 to 2.07        0.60    4,890
d      Metal5           400       100       1.47 to 1.90        0.43    4,381
e      kit's estimate   400       100       1.91 to 2.64        0.73    4,381
f      kit's estimate   200       100       2.23 to 3.03        0.80    4,825
=====  ===============  ========  ========  ==================  ======  ============

The figures of trees a to d are the tree builder's own estimate. The
project's clock report timed tree d again with the kit's estimate and gave
1.96 to 2.49 ns at all registers, 2.01 to 2.44 ns at the port registers
and 2.11 to 2.19 ns at the SRAM clock pins, which is still the best of the
six. The flow builds tree d: a Metal5 wire estimate for the tree builder
alone, buffers at most 400 um apart and clusters of 8 sinks within 100 um.

Run c01 built that tree on p09 and repaired setup and hold at the slow and
fast corners together (commit 988f3ed). The stage took 14 minutes.

=========  ========  ========  =========  ============  ===========
Stage      WNS core  TNS core  Hold core  Hold buffers  Utilization
=========  ========  ========  =========  ============  ===========
p09        -0.612    -63.0     -0.569     0             55.5%
c01 tree   -0.876    -185.3    not read   0             not read
c01        -0.557    -46.5     -0.003     2,685         60.3%
=========  ========  ========  =========  ============  ===========

The worst path after the tree ends on a clock gate's enable. The gates sit
a level above their registers in the tree, so their clock arrives about
1.2 ns earlier than the registers' and the enable loses that time::

    2.351 source latency u_front_1.u_delayed_table.entry_valid[1]_reg/CLK ^
   -1.139 target latency u_front_1.u_delayed_table.g_entry[3].u_payload.u_gate.u_gate/CLK ^

The enables of ``u_back_*.u_error_record`` were the worst of these, and
commit e702ebb chooses that record from registers. The clock gates' enables
stay the first paths to read after the next tree.
