Run c02: a clock tree built from the floorplan
==============================================

In run r4 the stock tree builder gave the ``clk_core`` port registers 2.84
to 3.37 ns of insertion delay, and with the 5% derates each nanosecond of
clock path that a launch and a capture register do not share costs 0.1 ns
of setup. Run c02 tried a tree built from the floorplan (commit a181e85,
``flow/cts.tcl``): a root buffer at the ``clk_core`` pin, a trunk of
``sg13g2_buf_16`` at most 400 um apart to a hub at the core centre, equal
chains from the hub to a tap in each lane, the crossbar column and the
back-end strip, one branch for each group of registers, clock gates moved
to the median of their registers, and branches padded to the latest
register branch. It ran on the placed database of r4 on four threads, and
the clock report gave these figures at the slow corner with placement
wires:

=============================================  ========================  ========================
Figure                                         r4, stock tree            c02
=============================================  ========================  ========================
west port registers (min / mean / max)         2.831 / 3.107 / 3.360     2.165 / 2.306 / 2.481
spread at the west port registers              0.528 ns                  0.316 ns
spread at the east port registers              0.341 ns                  0.319 ns
SRAMs against the register mean                -0.056 to +0.107 ns       -0.043 to +0.043 ns
all ``clk_core`` registers (mean, spread)      2.982, 0.548 ns           2.363, 0.881 ns
clock buffers and inverters, area              5,242, 206,707 um2        4,639, 127,095 um2
hold buffers after the tree                    2,621                     1,954
setup after the tree (WNS / TNS)               -0.057 / -0.07 ns         -0.114 / -0.72 ns
setup at global route (WNS / TNS)              -0.364 / -27.6 ns         -0.676 / -49.4 ns
utilization after the tree                     60.5%                     58.6%
=============================================  ========================  ========================

The tree is shorter and smaller, and the port registers of each edge are
closer together, but setup at global route is 0.3 ns worse. The worst path
runs from ``lookup_master[7]_reg`` (clock at 2.466 ns) to
``u_arbiter_3.fairness_count[11]_reg`` (1.985 ns), 0.48 ns of skew against
the path with 0.048 ns of reconvergence credit. The late registers sit
behind clock gates whose registers spread over up to 2 mm (one DTT entry's
payload follows its data along the lane). Balancing every branch to them
raised the insertion delay of the whole core to 3.1 ns and added 1,127
buffers, so they were left as built, and the spread over all registers grew
to 0.88 ns. Moving each gate to its registers cut the worst enable loss only
from 1.42 to 1.21 ns, because the loss comes from the spread of the gate's
registers and not from where the gate sits.

On the placement of the closure run (RTL 5ec1c9a, east port registers and
SRAM read data cells at their pins) the same tree gave -0.586 ns
(TNS -2.4 ns) after its repair. Hold repair had put delay cells on setup
paths whose capture registers sit behind the late gated subtrees, for
example ``hold64248`` (0.64 ns) right after ``u_front_3.issue_burst[0]_reg``
on its path to ``fe_beat_addr[124]_reg``. The closure run therefore went
back to the stock tree (commit 8039383). The stock tree on the placement of
run p3 gave -0.261 ns after its repair.

Left for the next round: balancing the late gated subtrees at a lower cost
(a clock gate copy for each cluster of registers, which the sign-off
equivalence check must accept, or placement that keeps each gate's
registers together), or skewing the early capture registers on purpose.
Not measured: the fast corner, clock slew at typical, and any routed or
signed-off figure of this tree.
