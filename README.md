# Cerium-XBAR

Cerium-XBAR is the four-port bridge switch core of a backplane interface chip, moved from sky130 to IHP SG13G2 as a second source.
Four backplane masters enter on the west edge and four targets leave on the east edge.
Each master has a front end with a posted-write buffer and a delayed-transaction table, each behind a 256x64 single-port SRAM.
A 4x4 request crossbar and a 4x4 completion crossbar join them, with a retry arbiter, a timeout monitor and a back end for each target.
A 32-bit AHB-Lite slave on the 50 MHz fabric clock holds the configuration and the error capture.
The core runs at 133.33 MHz, twice the backplane rate, so each SRAM alternates a write slot and a read slot.
The same RTL with the sky130 wrappers is synthesized as the reference level `cerium_xbar_sky130`.

![Routed layout of run r14](runs/r14_layout.png)

The block is **not signed off**.
Run r14, `make signoff` from a clean checkout of commit c19d01b, leaves setup open at -0.131 ns on 3 of 32,941 endpoints at the slow corner (r13: -0.257 ns on 39), and fails the electrical and clock checks (`runs/30_eco_margin_r14.rst`).
Two cell pins pass the 1 ns slew limit at slow (both printed as 1 ns), three pins of one gated clock have 160.1 ps of slew at typical against 150 ps, and 26 of 2,408 port registers are up to 0.781 ns from their mean clock arrival at the slow corner against 0.5 ns, all of them behind one clock tree net that the ECO's reroute took the long way.
Every other check of the block passes in its sign-off run, DRC and LVS among them, and so do the reference level and the project's own checks.
The stages up to routing are those of r13 (commit 68ea729, `runs/29_release_r12_r13.rst`), in which only setup stayed open.
Release 1.0 is commit 53d6dc9, built by run r10 (`runs/25_release_r10.rst`), and the hand-off views of `doc/integration.rst` are described from that run.
The setup miss is the row in `signoff/pending`, and the figures below say where each target stands.
Commit b9ebc20 after r14 swaps a hold delay cell on a failing path for a faster cell where hold allows; a third ECO round with it on the final database of trial t5, which equals r14's (run t6), met setup at +0.106 ns, hold at +0.050 ns and the electrical check under the sign-off command, and left only the port registers behind that tree net. It has not been through `make signoff`.

## Targets and results

The table below gives each target of the specification against the latest measured figure, with the run that gave it.
Figures marked r14 come from `make signoff` of commit c19d01b (`runs/30_eco_margin_r14.rst`), and bench figures from its sign-off run; r14's stages up to routing equal those of r13 (`runs/29_release_r12_r13.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, four disjoint pairs | at least 2,100 MB/s | 2,133.3 MB/s | r14, bench, test=workload |
| Posted write latency, west to east | at most 9 core cycles | 8 (6 without a switch of target) | r14, bench, test=latency |
| Completion latency, east to west | at most 9 core cycles | 6 | r14, bench, test=latency |
| Core clock setup, placed, slow corner | at least -0.375 ns (5% of 7.5 ns) | -0.098 ns (TNS -1.5 ns) | r14, place |
| Core clock setup, routed, slow corner | met | -0.131 ns, 3 of 32,941 endpoints (TNS -0.29 ns); r13 -0.257 ns on 39; trial t6 +0.106 ns | r14, sign-off |
| Hold, every corner and mode | met | met, +0.022 ns at worst, fast corner (r13: +0.047 ns) | r14, sign-off |
| Fabric clock, routed | met | met | r14, sign-off |
| Starting utilization | 46% | 46.4% (55.6% placed, 61.1% after the tree, 61.9% final) | r14, stage reports |
| Outline, about 2:1 | fixed at RTL freeze | core 3,060.96 x 1,530.90 um, die 3,081.12 x 1,553.58 um (4.787 mm2) | freeze, e702ebb |
| Cell count | planned 31,000, size check at 1.5 x 62,000 | 78,406 synthesized at `DTT_ENTRIES` = 4 (78,379 without buffers and ties) | r14, sign-off |
| Port registers near the mean clock arrival | within 0.5 ns of their mean (sign-off bound) | **missed**: 0.781 ns at the slow corner (26 of 2,408 over) and 0.609 ns at typical (7 over), behind one tree net that the ECO's reroute lengthened; r13 met it at 0.487 ns | r14, sign-off |
| Clock slew | at most 150 ps at typical | **missed**: 160.1 ps on 3 pins of a gated clock that the ECO split (r13: 132.3 ps) | r14, sign-off |
| Static IR drop | at most 3% per rail | 0.16% on VDD, 0.13% on VSS | r14, sign-off |
| Power, workload run | no bound | 146.3 mW (r13: 145.9 mW) | r14, sign-off |
| Slew, capacitance and fanout | within the kit's and the SRAM's limits | **missed**: 2 cell pins over the 1 ns slew limit at slow, both printed as 1 ns; capacitance and fanout met (r13: all met, worst cell 0.994 ns) | r14, sign-off |
| DRC, LVS, antennas, routing | clean | DRC clean (density not checked), LVS 10 of 10 items, antennas and routing clean | r14, sign-off |
| Mutants caught | 85% of all, 70% in control | 93.3% (28 of 30) and 80% in control (16 of 20) | r14, sign-off |
| Coverage, lines and branches | at least 90% | 99.3% and 98.6% | r14, sign-off |
| Sky130 reference | no unmapped cells, same bench | 68,266 cells, all 10 function and logic checks pass, gatesim 24 of 24 | r14, reference sign-off run |
| Log comparison, reference against IHP netlist | beat for beat | 48 of 48 runs equal, 284,296 beats | r14, `make compare-logs` |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 26 checks passed, slack open, electrical and clocks failed | r14, sign-off |

## Status

Closed: the specification, the interface specification, the review table, both Murphi protocol models (`make model`), the full RTL at 4 DTT entries and its testbench, and the flow from synthesis through clock tree, routing, the ECO stage, GDS and the hand-off views (`make views`, with their checks).
The RTL was frozen at commit e702ebb. After freeze the retry arbiter changed for review findings R29 and R36 (repeat grants up to the burst cap, commit 5ec1c9a, and round membership under the cap, commit aac80a1), its fairness timers are cleared by the grant alone (commit e4349a0, cycle for cycle the same), its decision logic was rewritten (commit 16d6701, proven equal register for register), and each back end's error record loads through a data enable instead of a clock gate (commit 68ea729, proven equal register for register), each with its reason in the commit message.
The outline was fixed at freeze (`flow/config.mk`), and coverage runs in CI.

Run r14 (record 30) is `make signoff` from a clean clone of commit c19d01b on eight threads, with `signoff run signoff/cerium_xbar.toml --record` in both modes at the slow, typical and fast corners, the sky130 reference's `--only function,logic` run, and the project's own checks.
Release 1.0 (run r10, record 25) stays the release whose views `doc/integration.rst` describes.

Changes since r10, each with its run:

- The global route stage repairs slew and capacitance once more after its last incremental route, which had taken nets round the lane 2 channel (record 27). Setup at global route on r11's tree went from -3.040 to -0.766 ns (g1).
- Each back end's error record loads through a data enable, so its late enable no longer has to beat a clock gate's early clock (record 28). r10's worst path is gone from r13.
- The ECO stage buffers SRAM inputs over 0.45 ns beside the macro pin, delays a clock gate that misses setup on its enable, and splits clock leaf nets whose pin slew passes 0.16 ns at slow (record 29). No SRAM input and no clock pin is over its limit in r13 (r10: 8 SRAM inputs and one clock pin).
- The ECO stage's setup repair, useful skew and clock gate step aim 0.3 ns above zero, because its own timing estimates the nets it changes and missed by 0.25 ns in r13; a leaf with port registers may take a skew buffer while its latest port register is under the mean plus 0.2 ns (commit c19d01b, record 30). Setup went from -0.257 ns on 39 endpoints (r13) to -0.131 ns on 3 (r14).
- After r14, a hold delay cell on a failing path becomes a faster cell where hold allows (commit b9ebc20, record 30). A third ECO round with it (t6) met setup at +0.106 ns; it has not been through `make signoff`.

Open (setup is the row in `signoff/pending`; the port register, clock slew and electrical misses fail the verdict and have no row):

- Setup: -0.131 ns on 3 endpoints in r14, all from `u_front_3.tail[4]_reg` through a hold delay cell of 0.651 ns into west port registers of lane 3 (pending row). Commit b9ebc20 swaps that cell; in t6 setup was met.
- Port registers: 26 of 2,408 are up to 0.781 ns from their mean at the slow corner in r14, all behind `clknet_8_83_0_clk_core_regs`, a tree net of lane 1 that the first ECO round routed again from 1,454 to 2,373 um although none of its cells changed. Routing it again on its own (t7, t7b) gave the same route, and the cause is not found (record 30).
- Clock slew: three pins of the gated header clock of `u_front_1.u_completion_buffer` at 160.1 ps at typical in r14; a third round split the net again (t6) and passed.
- Electrical: two cell pins over the 1 ns slew limit at slow in r14, both printed as 1 ns; a third round (t6) passed.
- The clocks of r13's worst path arrive within 0.04 ns of each other; the 0.34 ns that earlier records called an early capture clock is the 5% early and late derates on about 3 ns of insertion delay that the two clocks do not share (record 30).
- Run r12 lost 0.9 ns to a net that the first ECO round's reroute took through lane 0's SRAM channel, which a third round mended (t3). Commit e3b8da7 makes the ECO take such nets before repair; in r14 it took six nets in the first round.
- The clock leaf repair reads its arrival window in seconds against arrivals in nanoseconds, so the 0.1 ns window is in effect zero; read correctly, it made the SRAM clocks miss the clock report's window (record 27). It is left as it is.
- The west port registers and the SRAM input drivers are left to the placer: held at their pins they overflowed global routing (record 19). The longest west pin-to-register distance is 1,514 um in r13 and r14.
- Mutant survivors: `cx_delayed_table.sv` line 130, `cx_tag_table.sv` lines 132 and 306, `cx_posted_buffer.sv` line 228.
- Parking holds no grant (review finding R38), which the specification states as a deviation.

## Build and test

The project needs these tools on the path: the `signoff` command (the project's sign-off, which judges every check), Yosys with `read_slang`, OpenROAD and OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout and `jq`, with the IHP SG13G2 and sky130 kits in `$PDK_ROOT` and the flow scripts' platforms in `$FLOW_HOME`.
`make model` also needs Rumur (Debian package `rumur`).

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/cerium_xbar.toml --only lock,design,bench,mutants,coverage`, the flow through global placement with the project's floorplan and scan check, `signoff run --early` on the placed database, and the sky130 reference synthesis with `signoff run --early` on its netlist.

The targets below build the block and its views.
Each stage is rebuilt when the content of its inputs or settings changes.

| Target | What it builds or runs |
|---|---|
| `make synth` | flat IHP netlist, `build/cerium_xbar/synth.v` |
| `make floorplan`, `pdn`, `global-place`, `place`, `cts`, `global-route`, `route`, `eco` | one checkpoint database per stage in `build/cerium_xbar/`, the ECO stage in three rounds (`eco_1.odb`, `eco_2.odb`, `eco.odb`) |
| `make finish`, `gds` | final database, scan-inserted netlist, DEF, nominal SPEF and GDS |
| `make views` | every hand-off view: GDS, abstract LEF and pin table, scan chain table, Liberty and SPEF at slow, typical and fast, and one standalone SDC per mode (`doc/integration.rst`, section 2) |
| `make check-views` | the checks of the abstract, the timing models and the hand-off SDC |
| `make signoff` | every level from a clean checkout to GDS, the `signoff` command on both levels, and the project's own checks |
| `make check-floorplan` | the project's floorplan and scan check on the placed database |
| `make scan-sim`, `xcheck` | scan shift through every chain, and the four-state Icarus run, on a netlist |
| `make clock-report`, `utilization`, `compare-logs` | clock arrival at port registers and SRAMs, utilization by stage, and the beat-for-beat log comparison of the two netlists |
| `make synth-sky130` | the sky130 reference netlist and its unplaced DEF |
| `make model` | both Murphi protocol models (outside CI) |

## Hand-off

The views handed to chip integration are listed below with the target that writes them, all into `build/cerium_xbar/`.
None is committed, and `doc/integration.rst` describes each.

| View | Make target | File |
|---|---|---|
| Layout | `make gds` | `final.gds` |
| Abstract | `make views` | `final_abstract.lef` |
| Pin order | `make views` | `final_pins.txt` |
| Timing models, slow, typical and fast | `make views` | `final_slow.lib`, `final_typ.lib`, `final_fast.lib` |
| Scan-inserted netlist | `make finish` | `final.v` |
| Scan chains | `make views` | `final_chains.txt` |
| Parasitics, slow, typical and fast | `make views` | `final_slow.spef`, `final_typ.spef`, `final_fast.spef` |
| Constraints, one per mode | `make views` | `final_func.sdc`, `final_shift.sdc` |
| Kit-difference list | committed | `doc/integration.rst`, section 9 |

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | the specification: clocks, units, pipeline, memories, size, floorplan, budgets |
| `doc/interface.rst` | ports, link protocol, transactions, timeouts, registers and resets, as the bench checks them |
| `doc/integration.rst` | hand-off views, supplies and the kit-difference list |
| `doc/design_review.rst` | review findings with their fixes and covering tests |
| `doc/models.rst` | the Murphi protocol models and their findings |
| `runs/README.rst` | the run table and the records of the runs that decided something |
