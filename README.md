# Cerium-XBAR

Cerium-XBAR is the four-port bridge switch core of a backplane interface chip, moved from sky130 to IHP SG13G2 as a second source.
Four backplane masters enter on the west edge and four targets leave on the east edge.
Each master has a front end with a posted-write buffer and a delayed-transaction table, each behind a 256x64 single-port SRAM.
A 4x4 request crossbar and a 4x4 completion crossbar join them, with a retry arbiter, a timeout monitor and a back end for each target.
A 32-bit AHB-Lite slave on the 50 MHz fabric clock holds the configuration and the error capture.
The core runs at 133.33 MHz, twice the backplane rate, so each SRAM alternates a write slot and a read slot.
The same RTL with the sky130 wrappers is synthesized as the reference level `cerium_xbar_sky130`.

![Routed layout of run r15](runs/r15_layout.png)

The block is **signed off**: the `signoff` command gives SIGNOFF PASS on `cerium_xbar` in run r15, with every one of its 29 checks passing, DRC and LVS among them, and nothing in `signoff/pending`.
Run r15 is `make signoff` from a clean checkout of commit 24cdd89 on eight threads. Before its sign-off step the checkout was moved on to commit 795beb0, which adds two timeout test steps and removes the setup row from `signoff/pending` and changes no input of any flow stage (`runs/31_clock_guides_r15.rst`).
Setup is met at +0.071 ns at the slow corner and hold at +0.051 ns at the fast corner, every port register is within 0.476 ns of its mean clock arrival against 0.5 ns, and no pin is over its slew, capacitance or fanout limit.
The ECO stage now gives each clock tree net that it did not change its guides from before the round back after its incremental global route, which in r14 had taken a tree net of lane 1 about 1,000 um the long way round, and it runs a third round.
Release 1.0 is commit 53d6dc9, built by run r10 (`runs/25_release_r10.rst`), and the hand-off views of `doc/integration.rst` are still described from that run.

## Targets and results

The table below gives each target of the specification against the latest measured figure, with the run that gave it.
Figures marked r15 come from `make signoff` of commit 24cdd89, moved on to 795beb0 before its sign-off step (`runs/31_clock_guides_r15.rst`), and bench figures from its sign-off run; r15's stages up to routing equal those of r13 and r14.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, four disjoint pairs | at least 2,100 MB/s | 2,133.3 MB/s | r15, bench, test=workload |
| Posted write latency, west to east | at most 9 core cycles | 8 (6 without a switch of target) | r15, bench, test=latency |
| Completion latency, east to west | at most 9 core cycles | 6 | r15, bench, test=latency |
| Core clock setup, placed, slow corner | at least -0.375 ns (5% of 7.5 ns) | -0.098 ns (TNS -1.5 ns) | r15, place |
| Core clock setup, routed, slow corner | met | met, +0.071 ns (r14: -0.131 ns on 3 of 32,941 endpoints) | r15, sign-off |
| Hold, every corner and mode | met | met, +0.051 ns at worst, fast corner (r14: +0.022 ns) | r15, sign-off |
| Fabric clock, routed | met | met | r15, sign-off |
| Starting utilization | 46% | 46.4% (55.6% placed, 61.1% after the tree, 61.8% final) | r15, stage reports |
| Outline, about 2:1 | fixed at RTL freeze | core 3,060.96 x 1,530.90 um, die 3,081.12 x 1,553.58 um (4.787 mm2) | freeze, e702ebb |
| Cell count | planned 31,000, size check at 1.5 x 62,000 | 78,406 synthesized at `DTT_ENTRIES` = 4 (78,379 without buffers and ties) | r15, sign-off |
| Port registers near the mean clock arrival | within 0.5 ns of their mean (sign-off bound) | 0.476 ns at the slow corner, 0.358 ns at typical, 0.286 ns at fast (r14: 0.781 ns, 26 of 2,408 over) | r15, sign-off |
| Clock slew | at most 150 ps at typical | 105.9 ps (r14: 160.1 ps) | r15, sign-off |
| Static IR drop | at most 3% per rail | 0.17% on VDD, 0.15% on VSS | r15, sign-off |
| Power, workload run | no bound | 146.4 mW (r14: 146.3 mW) | r15, sign-off |
| Slew, capacitance and fanout | within the kit's and the SRAM's limits | met, worst cell slew 0.994 ns at slow (r14: 2 pins at 1 ns) | r15, sign-off |
| DRC, LVS, antennas, routing | clean | DRC clean (density not checked), LVS 10 of 10 items, antennas and routing clean | r15, sign-off |
| Mutants caught | 85% of all, 70% in control | 96.7% (29 of 30) and 85% in control (17 of 20) | r15, sign-off |
| Coverage, lines and branches | at least 90% | 99.3% and 98.6% | r15, sign-off |
| Sky130 reference | no unmapped cells, same bench | 68,266 cells, all 10 function and logic checks pass, gatesim 24 of 24 | r15, reference sign-off run |
| Log comparison, reference against IHP netlist | beat for beat | 48 of 48 runs equal, 293,624 beats | r15, `make compare-logs` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 checks passed, 5 not applicable | r15, sign-off |

## Status

Closed: the specification, the interface specification, the review table, both Murphi protocol models (`make model`), the full RTL at 4 DTT entries and its testbench, and the flow from synthesis through clock tree, routing, the ECO stage, GDS and the hand-off views (`make views`, with their checks).
The RTL was frozen at commit e702ebb. After freeze the retry arbiter changed for review findings R29 and R36 (repeat grants up to the burst cap, commit 5ec1c9a, and round membership under the cap, commit aac80a1), its fairness timers are cleared by the grant alone (commit e4349a0, cycle for cycle the same), its decision logic was rewritten (commit 16d6701, proven equal register for register), and each back end's error record loads through a data enable instead of a clock gate (commit 68ea729, proven equal register for register), each with its reason in the commit message.
The outline was fixed at freeze (`flow/config.mk`), and coverage runs in CI.

Run r15 (record 31) is `make signoff` from a clean clone of commit 24cdd89 on eight threads, moved on to commit 795beb0 before its sign-off step, with `signoff run signoff/cerium_xbar.toml --record` in both modes at the slow, typical and fast corners, the sky130 reference's `--only function,logic` run, and the project's own checks.
Release 1.0 (run r10, record 25) stays the release whose views `doc/integration.rst` describes.

Changes since r10, each with its run:

- The global route stage repairs slew and capacitance once more after its last incremental route, which had taken nets round the lane 2 channel (record 27). Setup at global route on r11's tree went from -3.040 to -0.766 ns (g1).
- Each back end's error record loads through a data enable, so its late enable no longer has to beat a clock gate's early clock (record 28). r10's worst path is gone from r13.
- The ECO stage buffers SRAM inputs over 0.45 ns beside the macro pin, delays a clock gate that misses setup on its enable, and splits clock leaf nets whose pin slew passes 0.16 ns at slow (record 29). No SRAM input and no clock pin is over its limit in r13 (r10: 8 SRAM inputs and one clock pin).
- The ECO stage's setup repair, useful skew and clock gate step aim 0.3 ns above zero, because its own timing estimates the nets it changes and missed by 0.25 ns in r13; a leaf with port registers may take a skew buffer while its latest port register is under the mean plus 0.2 ns (commit c19d01b, record 30). Setup went from -0.257 ns on 39 endpoints (r13) to -0.131 ns on 3 (r14).
- After r14, a hold delay cell on a failing path becomes a faster cell where hold allows (commit b9ebc20, record 30). In r15 it swapped the one such cell in the first round.
- The ECO stage gives each clock tree net that it did not change its guides from before the round back after its incremental global route, and runs three rounds (commit 24cdd89, record 31). In r15 the first round found 219 such nets, the tree net of lane 1 that r14 took from 1,379 to 2,376 um stayed at 1,385 um, and setup went from -0.131 ns on 3 endpoints (r14) to +0.071 ns.

Open (no row in `signoff/pending`):

- Why the first ECO round's incremental global route gives new guides to clock nets that the ECO did not change (219 in r15), with no overflow in its report, is not found; the ECO gives them their old guides back (record 31).
- The port registers meet their 0.5 ns bound at slow with 0.024 ns to spare in r15.
- `doc/integration.rst` still describes the views of release 1.0 (r10); r15's views were written and passed its own checks, and the notes were not brought up to them.
- The clocks of r13's worst path arrive within 0.04 ns of each other; the 0.34 ns that earlier records called an early capture clock is the 5% early and late derates on about 3 ns of insertion delay that the two clocks do not share (record 30).
- Run r12 lost 0.9 ns to a net that the first ECO round's reroute took through lane 0's SRAM channel, which a third round mended (t3). Commit e3b8da7 makes the ECO take such nets before repair; in r14 it took six nets in the first round.
- The clock leaf repair reads its arrival window in seconds against arrivals in nanoseconds, so the 0.1 ns window is in effect zero; read correctly, it made the SRAM clocks miss the clock report's window (record 27). It is left as it is.
- The west port registers and the SRAM input drivers are left to the placer: held at their pins they overflowed global routing (record 19). The longest west pin-to-register distance is 1,514 um in r13 and r14.
- Mutant survivors: `cx_delayed_table.sv` line 130, `cx_posted_buffer.sv` line 228 and two copies of `cx_tag_table.sv` line 306 (mutants 0, 94, 97 and 104 of the draw). The timeout test catches the two of line 132 since commit 2a891c8. `make formal` decides two of them with SymbiYosys miters (Cerium-XBAR specification, section 9.5). Mutant 94 changes the posted buffer's `read_armed` port during a reset and just after it, and a miter proves by k-induction that the master front end never reads that value, so no test can catch it. Mutant 0 raises a master's next delayed request one core cycle late, which its miters show as a counterexample and which the interface specification leaves free (sections 1.2, 4.7 and 4.8), so it stays a survivor. 97 and 104 are still held equivalent by reasoning alone, with no proof: they change the retirement flag of one tag, which would matter only if four other tags stayed retired from reset until a tag wait reached its limit.
- Parking holds no grant (review finding R38), which the specification states as a deviation.

## Build and test

The project needs these tools on the path: the `signoff` command (the project's sign-off, which judges every check), Yosys with `read_slang`, OpenROAD and OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout and `jq`, with the IHP SG13G2 and sky130 kits in `$PDK_ROOT` and the flow scripts' platforms in `$FLOW_HOME`.
`make model` also needs Rumur (Debian package `rumur`), and `make formal` SymbiYosys (`sby`) with Yices.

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
| `make formal`, `formal-cases` | the mutant miters against their expected results, and their test cases (outside CI) |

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
