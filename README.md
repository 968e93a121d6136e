# Cerium-XBAR

Cerium-XBAR is the four-port bridge switch core of a backplane interface chip, moved from sky130 to IHP SG13G2 as a second source.
Four backplane masters enter on the west edge and four targets leave on the east edge.
Each master has a front end with a posted-write buffer and a delayed-transaction table, each behind a 256x64 single-port SRAM.
A 4x4 request crossbar and a 4x4 completion crossbar join them, with a retry arbiter, a timeout monitor and a back end for each target.
A 32-bit AHB-Lite slave on the 50 MHz fabric clock holds the configuration and the error capture.
The core runs at 133.33 MHz, twice the backplane rate, so each SRAM alternates a write slot and a read slot.
The same RTL with the sky130 wrappers is synthesized as the reference level `cerium_xbar_sky130`.

![Routed layout of run r13](runs/r13_layout.png)

The block is **not signed off**.
Run r13, `make signoff` from a clean checkout of commit 68ea729, leaves one check open: setup misses by 0.257 ns on 39 of 32,941 endpoints at the slow corner (`runs/29_release_r12_r13.rst`).
Every other check of the block passes in its sign-off run, DRC and LVS among them, and so do the reference level and the project's own checks.
Its verdict line reads SIGNOFF FAIL only because the pending rows for slew and clocks, which r13 no longer needed, were still in place; with them removed, `signoff run --only slack,electrical,clocks` on r13's database gives OPEN for setup alone.
Release 1.0 is commit 53d6dc9, built by run r10 (`runs/25_release_r10.rst`), and the hand-off views of `doc/integration.rst` are described from that run.
The open item is in `signoff/pending`, and the figures below say where each target stands.
Commit e3b8da7 after r13 adds one step to the ECO stage, tried in run t3 but not yet through `make signoff`.

## Targets and results

The table below gives each target of the specification against the latest measured figure, with the run that gave it.
Figures marked r13 come from `make signoff` of commit 68ea729 (`runs/29_release_r12_r13.rst`), and bench figures from its sign-off run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, four disjoint pairs | at least 2,100 MB/s | 2,133.3 MB/s | r13, bench, test=workload |
| Posted write latency, west to east | at most 9 core cycles | 8 (6 without a switch of target) | r13, bench, test=latency |
| Completion latency, east to west | at most 9 core cycles | 6 | r13, bench, test=latency |
| Core clock setup, placed, slow corner | at least -0.375 ns (5% of 7.5 ns) | -0.098 ns (TNS -1.5 ns) | r13, place |
| Core clock setup, routed, slow corner | met | -0.257 ns, 39 of 32,941 endpoints (TNS -2.49 ns); r10 -0.224 ns on 51 | r13, sign-off |
| Hold, every corner and mode | met | met, +0.047 ns at worst | r13, sign-off |
| Fabric clock, routed | met | met | r13, sign-off |
| Starting utilization | 46% | 46.4% (55.6% placed, 61.1% after the tree, 61.8% final) | r13, stage reports |
| Outline, about 2:1 | fixed at RTL freeze | core 3,060.96 x 1,530.90 um, die 3,081.12 x 1,553.58 um (4.787 mm2) | freeze, e702ebb |
| Cell count | planned 31,000, size check at 1.5 x 62,000 | 78,406 synthesized at `DTT_ENTRIES` = 4 (78,379 without buffers and ties) | r13, sign-off |
| Port registers near the mean clock arrival | within 0.5 ns of their mean (sign-off bound) | met: 0.487 ns at the slow corner, 0.368 ns at typical, 0.296 ns at fast (r10: 0.340 ns at slow) | r13, sign-off |
| Clock slew | at most 150 ps at typical | 132.3 ps at worst (r10: 163.7 ps on one pin) | r13, sign-off |
| Static IR drop | at most 3% per rail | 0.18% on VDD, 0.15% on VSS | r13, sign-off |
| Power, workload run | no bound | 145.9 mW (r10: 147.3 mW) | r13, sign-off |
| Slew, capacitance and fanout | within the kit's and the SRAM's limits | met at every corner: worst SRAM input 0.275 ns at typical against 0.476 ns, worst cell 0.994 ns at slow against 1 ns (r10: 8 SRAM inputs over) | r13, sign-off |
| DRC, LVS, antennas, routing | clean | DRC clean (density not checked), LVS 10 of 10 items, antennas and routing clean | r13, sign-off |
| Mutants caught | 85% of all, 70% in control | 93.3% (28 of 30) and 80% in control (16 of 20) | r13, sign-off |
| Coverage, lines and branches | at least 90% | 99.3% and 98.6% | r13, sign-off |
| Sky130 reference | no unmapped cells, same bench | 68,266 cells, all 10 function and logic checks pass, gatesim 24 of 24 | r13, reference sign-off run |
| Log comparison, reference against IHP netlist | beat for beat | 48 of 48 runs equal, 284,296 beats | r13, `make compare-logs` |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 26 checks passed, slack open, and electrical and clocks failed only on their pending rows, which nothing failed; with those rows removed, electrical and clocks pass | r13, sign-off |

## Status

Closed: the specification, the interface specification, the review table, both Murphi protocol models (`make model`), the full RTL at 4 DTT entries and its testbench, and the flow from synthesis through clock tree, routing, the ECO stage, GDS and the hand-off views (`make views`, with their checks).
The RTL was frozen at commit e702ebb. After freeze the retry arbiter changed for review findings R29 and R36 (repeat grants up to the burst cap, commit 5ec1c9a, and round membership under the cap, commit aac80a1), its fairness timers are cleared by the grant alone (commit e4349a0, cycle for cycle the same), its decision logic was rewritten (commit 16d6701, proven equal register for register), and each back end's error record loads through a data enable instead of a clock gate (commit 68ea729, proven equal register for register), each with its reason in the commit message.
The outline was fixed at freeze (`flow/config.mk`), and coverage runs in CI.

Run r13 (record 29) is `make signoff` from a clean clone of commit 68ea729 on eight threads, with `signoff run signoff/cerium_xbar.toml --record` in both modes at the slow, typical and fast corners, the sky130 reference's `--only function,logic` run, and the project's own checks.
Release 1.0 (run r10, record 25) stays the release whose views `doc/integration.rst` describes.

Changes since r10, each with its run:

- The global route stage repairs slew and capacitance once more after its last incremental route, which had taken nets round the lane 2 channel (record 27). Setup at global route on r11's tree went from -3.040 to -0.766 ns (g1).
- Each back end's error record loads through a data enable, so its late enable no longer has to beat a clock gate's early clock (record 28). r10's worst path is gone from r13.
- The ECO stage buffers SRAM inputs over 0.45 ns beside the macro pin, delays a clock gate that misses setup on its enable, and splits clock leaf nets whose pin slew passes 0.16 ns at slow (record 29). No SRAM input and no clock pin is over its limit in r13 (r10: 8 SRAM inputs and one clock pin).

Open, each listed in `signoff/pending` with its figure:

- Setup: -0.257 ns on 39 endpoints in r13, worst from the west port register `u_front_2.head[5]_reg` through 21 cells into `u_front_2.after_request_held[1]_reg`, whose clock arrives 0.34 ns before the launch clock.
- The port registers lie within 0.487 ns of their mean at the slow corner in r13, 13 ps inside the bound, and run r12 on another placement missed it by 0.136 ns, so the bound holds by margin alone (record 29).
- Run r12 lost 0.9 ns to a net that the first ECO round's reroute took through lane 0's SRAM channel, which a third round mended (t3). Commit e3b8da7 makes the ECO take such nets before repair; it has not been through `make signoff`.
- The clock leaf repair reads its arrival window in seconds against arrivals in nanoseconds, so the 0.1 ns window is in effect zero; read correctly, it made the SRAM clocks miss the clock report's window (record 27). It is left as it is.
- The west port registers and the SRAM input drivers are left to the placer: held at their pins they overflowed global routing (record 19). The longest west pin-to-register distance is 1,514 um in r13.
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
| `make floorplan`, `pdn`, `global-place`, `place`, `cts`, `global-route`, `route`, `eco` | one checkpoint database per stage in `build/cerium_xbar/`, the ECO stage in two rounds (`eco_1.odb`, `eco.odb`) |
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
