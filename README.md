# Cerium-XBAR

Cerium-XBAR is the four-port bridge switch core of a backplane interface chip, moved from sky130 to IHP SG13G2 as a second source.
Four backplane masters enter on the west edge and four targets leave on the east edge.
Each master has a front end with a posted-write buffer and a delayed-transaction table, each behind a 256x64 single-port SRAM.
A 4x4 request crossbar and a 4x4 completion crossbar join them, with a retry arbiter, a timeout monitor and a back end for each target.
A 32-bit AHB-Lite slave on the 50 MHz fabric clock holds the configuration and the error capture.
The core runs at 133.33 MHz, twice the backplane rate, so each SRAM alternates a write slot and a read slot.
The same RTL with the sky130 wrappers is synthesized as the reference level `cerium_xbar_sky130`.

![Routed layout of run r10](runs/r10_layout.png)

The block is **not signed off**.
Release 1.0 is commit 53d6dc9, built by run r10, `make signoff` from a clean checkout, whose sign-off run ends SIGNOFF OPEN: 26 checks pass, DRC and LVS among them, and setup, slew at the SRAM inputs and one clock pin's slew stay open (`runs/25_release_r10.rst`).
The list of open items is in `signoff/pending`, and the figures below say where each target stands.
Commit 16d6701 after the release rewrites the retry arbiter's decision logic without changing its cycle behaviour (`runs/26_arbiter_decision_path.rst`); it has been taken to global route, not through `make signoff`.

## Targets and results

The table below gives each target of the specification against the latest measured figure, with the run that gave it.
Figures marked r10 come from the release run (`runs/25_release_r10.rst`) at commit 53d6dc9, and bench figures from its sign-off run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, four disjoint pairs | at least 2,100 MB/s | 2,133.3 MB/s | r10, bench, test=workload |
| Posted write latency, west to east | at most 9 core cycles | 8 (6 without a switch of target) | r10, bench, test=latency |
| Completion latency, east to west | at most 9 core cycles | 6 | r10, bench, test=latency |
| Core clock setup, placed, slow corner | at least -0.375 ns (5% of 7.5 ns) | -0.154 ns (TNS -1.6 ns) | r10, place |
| Core clock setup, routed, slow corner | met | -0.224 ns, 51 of 32,945 endpoints (TNS -3.18 ns); r7 -0.332 ns | r10, sign-off |
| Hold, every corner and mode | met | met, +0.048 ns at worst | r10, sign-off |
| Fabric clock, routed | met | met | r10, sign-off |
| Starting utilization | 46% | 46.0% (55.4% placed, 61.1% after the tree, 61.6% final) | r10, `make utilization` |
| Outline, about 2:1 | fixed at RTL freeze | core 3,060.96 x 1,530.90 um, die 3,081.12 x 1,553.58 um (4.787 mm2) | freeze, e702ebb |
| Cell count | planned 31,000, size check at 1.5 x 62,000 | 76,251 synthesized at `DTT_ENTRIES` = 4, 120,715 placed standard cells without fill | r10, sign-off and final |
| Port registers near the mean clock arrival | within 0.5 ns of their mean (sign-off bound) | met: every port register within 0.5 ns of its mean at every corner (0.340 ns at the slow corner, r7 0.718 ns); clock slew 163.7 ps against 150 ps on 1 of 16,068 clock pins at typical | r10, sign-off |
| Static IR drop | at most 3% per rail | 0.19% on VDD, 0.18% on VSS | r10, sign-off |
| Power, workload run | no bound | 147.3 mW (r7: 146.6 mW) | r10, sign-off |
| Slew, capacitance and fanout | within the kit's and the SRAM's limits | slew over the SRAM's input limit on 8 SRAM address and data pins at the slow corner (1.065 ns against 0.595 ns), 6 at typical and fast; capacitance and fanout met | r10, sign-off |
| DRC, LVS, antennas, routing | clean | DRC clean (density not checked), LVS 10 of 10 items, antennas and routing clean | r10, sign-off |
| Mutants caught | 85% of all, 70% in control | 93.3% (28 of 30) and 80% in control (16 of 20) | r10, sign-off |
| Coverage, lines and branches | at least 90% | 99.3% and 98.6% | r10, sign-off |
| Sky130 reference | no unmapped cells, same bench | 66,451 cells, all 10 function and logic checks pass, gatesim 24 of 24 | r10, reference sign-off run |
| Log comparison, reference against IHP netlist | beat for beat | 48 of 48 runs equal, 281,520 beats | r10, `make compare-logs` |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 checks passed, slack, clocks and electrical open | r10, sign-off |

## Status

Closed: the specification, the interface specification, the review table, both Murphi protocol models (`make model`), the full RTL at 4 DTT entries and its testbench, and the flow from synthesis through clock tree, routing, the ECO stage, GDS and the hand-off views (`make views`, with their checks).
The RTL was frozen at commit e702ebb. After freeze the retry arbiter changed for review findings R29 and R36 (repeat grants up to the burst cap, commit 5ec1c9a, and round membership under the cap, commit aac80a1), its fairness timers are cleared by the grant alone (commit e4349a0, cycle for cycle the same), and its decision logic was rewritten after the release (commit 16d6701, proven equal register for register), each with its reason in the commit message.
The outline was fixed at freeze (`flow/config.mk`), and coverage runs in CI.

Run r10 (record 25) is the release run: `make signoff` from a clean checkout, with `signoff run signoff/cerium_xbar.toml --record` in both modes at the slow, typical and fast corners, the sky130 reference's `--only function,logic` run, and the project's own checks.
It began at commit 2c5bd89, its first ECO round stopped on a scripting fault, and commit 53d6dc9, which changes only `flow/eco.tcl`, was pulled before the stage ran again, so r10 equals a clean run of 53d6dc9 on eight threads.

Changes since r7, each with its run:

- The clock tree stage moves each leaf buffer more than 200 um from its branch to the nearest buffer of its tree at the same depth, and gives sinks more than 400 um from their driver a buffer beside them (record 24). The port registers' largest distance from their mean fell from 0.718 to 0.340 ns at the slow corner, within the sign-off's 0.5 ns (r10).
- The fairness timers are cleared by the grant alone, which takes them, 92 of r7's 170 failing endpoints, off the arbiters' decision path.
- The ECO stage keeps every register that a data port reaches off its useful skew and sizes again after the skew step. Setup at sign-off went from -0.332 ns on 170 endpoints (r7) to -0.224 ns on 51, and hold from -0.011 ns to met.

Open, each listed in `signoff/pending` with its figure:

- Setup: -0.224 ns on 51 endpoints in r10, worst from back end 2's tag table into the enable of its error record's clock gate, which must arrive a clock level before the registers' own clock.
- Slew: 8 SRAM address and data pins over the SRAM's input limit at the slow corner, on drivers that the placer leaves up to 739 um from their macro in lanes 2 and 3.
- Clock slew: one register clock pin behind a gated header clock of front end 3 sees 176 ps at the typical corner against 150 ps, on a leaf net to which the leaf repair added two far buffers.
- The west port registers and the SRAM input drivers are left to the placer: held at their pins they overflowed global routing (record 19). The longest west pin-to-register distance is 1,477 um.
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
