# Cerium-XBAR

Cerium-XBAR is the four-port bridge switch core of a backplane interface chip, moved from sky130 to IHP SG13G2 as a second source.
Four backplane masters enter on the west edge and four targets leave on the east edge.
Each master has a front end with a posted-write buffer and a delayed-transaction table, each behind a 256x64 single-port SRAM.
A 4x4 request crossbar and a 4x4 completion crossbar join them, with a retry arbiter, a timeout monitor and a back end for each target.
A 32-bit AHB-Lite slave on the 50 MHz fabric clock holds the configuration and the error capture.
The core runs at 133.33 MHz, twice the backplane rate, so each SRAM alternates a write slot and a read slot.
The same RTL with the sky130 wrappers is synthesized as the reference level `cerium_xbar_sky130`.

![Routed layout of run r17](runs/r17_layout.png)

Run r15 signed off the block at commit 795beb0: `signoff run` gave SIGNOFF PASS on `cerium_xbar` with all 29 of its checks passing and nothing in `signoff/pending`.
The RTL has since been mended in four places, listed under Open, so the RTL of this commit is not signed off.
Its layout is run r17, `make signoff` of commit 77f1d2a on 14 threads, continued at commit 4120dd5 after the flow gained a fourth ECO round and a last buffer sizing (record 33). Its block sign-off met setup and hold at every corner and passed LVS, crossings, IR drop, power, routing and antennas, but failed two checks, which `signoff/pending` lists with their figures. Its DRC had not ended when this was written, and the sky130 reference and the project's own checks have not run on r17. The two misses are the port registers' clock arrivals (0.631 ns from their mean at the slow corner, against 0.5 ns) and the slew of one scan enable net (1.135 ns, against 1 ns). Commit 3070096 resizes that net's driver in the last stage, and a new extraction of its result shows no pin over its slew limit and setup met by 0.148 ns, but no sign-off run has followed it yet.

## Targets and results

Each target of the specification is listed below with its measured figure and the run that gave it.
Run r15 is `make signoff` from a clean clone of commit 24cdd89 on eight threads, moved on to commit 795beb0 before its sign-off step, which changed no input of a flow stage (record 31).
Bench figures come from its sign-off run.
The layout and sign-off figures are those of the RTL before the four mends.
On the current RTL the bench gives the same throughput and latencies, coverage is 99.3% of lines and 98.6% of branches (the CI check of commit ee72859), and 28 of 30 mutants and 17 of 20 in control are caught (`signoff run --only mutants` on commit f6cfe67).
Run r17 placed the current RTL at -0.065 ns (TNS -0.46 ns) and global-routed it at -0.088 ns (TNS -0.24 ns) with no overflow and hold met. Its ECO rounds left long routes in lane 2's channel (-1.344, -1.485, -0.091 and -0.147 ns), and the last buffer sizing ended at +0.148 ns in the finish stage's report (record 33).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, four disjoint pairs | at least 2,100 MB/s | 2,133.3 MB/s | r15, bench, test=workload |
| Posted write latency, west to east | at most 9 core cycles | 8 (6 without a switch of target) | r15, bench, test=latency |
| Completion latency, east to west | at most 9 core cycles | 6 | r15, bench, test=latency |
| Core clock setup, placed, slow corner | at least -0.375 ns (5% of 7.5 ns) | -0.098 ns (TNS -1.5 ns) | r15, place |
| Core clock setup, routed, slow corner | met | +0.071 ns | r15, sign-off |
| Hold, every corner and mode | met | +0.051 ns at worst, fast corner | r15, sign-off |
| Fabric clock, routed | met | met | r15, sign-off |
| Starting utilization | 46% | 46.4% (55.6% placed, 61.1% after the tree, 61.8% final) | r15, stage reports |
| Outline, about 2:1 | fixed at RTL freeze | core 3,060.96 x 1,530.90 um, die 3,081.12 x 1,553.58 um (4.787 mm2) | freeze, e702ebb |
| Cell count | planned 31,000, size check at 1.5 x 62,000 | 78,406 synthesized at `DTT_ENTRIES` = 4 (78,379 without buffers and ties) | r15, sign-off |
| Port registers near the mean clock arrival | within 0.5 ns of their mean | 0.476 ns at the slow corner, 0.358 ns at typical, 0.286 ns at fast | r15, sign-off |
| Clock slew | at most 150 ps at typical | 105.9 ps | r15, sign-off |
| Static IR drop | at most 3% per rail | 0.17% on VDD, 0.15% on VSS | r15, sign-off |
| Power, workload run | no bound | 146.4 mW | r15, sign-off |
| Slew, capacitance and fanout | within the kit's and the SRAM's limits | met, worst cell slew 0.994 ns at slow | r15, sign-off |
| DRC, LVS, antennas, routing | clean | DRC clean (density not checked), LVS 10 of 10 items, antennas and routing clean | r15, sign-off |
| Mutants caught | 85% of all, 70% in control | 96.7% (29 of 30) and 85% in control (17 of 20) | r15, sign-off |
| Coverage, lines and branches | at least 90% | 99.3% and 98.6% | r15, sign-off |
| Sky130 reference | no unmapped cells, same bench | 68,266 cells, all 10 function and logic checks pass, gatesim 24 of 24 | r15, reference sign-off run |
| Log comparison, reference against IHP netlist | beat for beat | 48 of 48 runs equal, 293,624 beats | r15, `make compare-logs` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 checks passed, 5 not applicable | r15, sign-off |

The project's own checks all passed in r15: floorplan, abstract, timing models at three corners, hand-off SDC in both modes, scan shift through 16 chains, the four-state simulation, the clock report, utilization and the log comparison.

## Release

Release 1.0 is commit 53d6dc9, built by run r10 (record 25), which was not signed off, and `doc/integration.rst` describes its views.
The signed-off run r15 wrote every view of the hand-off table and its views passed the project's view checks, but it is not a release.
The history of the design and the flow since release 1.0 is kept in `runs/README.rst` (section "Changes since release 1.0").

## Open

- Four defects of the RTL signed off in r15 are mended, each with a bench check that failed before the mend (record 33):
  - a repeat taken inside the discard time keeps its entry while it waits to be decided (commit 8375918);
  - a burst-stall abort also ends the burst's beat waiting in the front end's beat register (commit 79a52b4);
  - a data phase left over from the fabric reset is dropped, so no register loads at the release without a transfer (commit 310f5f5);
  - each clock domain sees the other's reset only as a synchronous clear of its handshake ends (commit f91a56c).
  Their layout, run r17, has not yet been signed off, so the current RTL is not signed off and has no release.
- The first ECO round's incremental global route gives new guides to clock nets it did not change (219 in r15 and t10), and the ECO gives them their old guides back (record 31). It routes 4,747 nets where 3,147 were to be rerouted, which fits a rip-up of the nets that cross gcells its first pass left overflowed, but no run or reading of the router's source has confirmed that cause.
- The port registers met their 0.5 ns bound at the slow corner with 0.024 ns to spare in r15 (record 31), and miss it in r17 by 0.131 ns, with 248 of 2,442 over (record 33). Lane 0's registers, `u_front_0.spare[76]` the latest, were already the latest at route, and the ECO rounds added about 0.03 ns to them. The clock tree or the ECO stage has to bring them back before the block can be signed off.
- In r17 the head multiplexer of lane 2 lies in the lane's SRAM channel, where the port data enter it, so its select and its result cross the channel, and each ECO round rerouted some of those nets the long way round (record 33). The plan keeps the channel for the read data registers and the SRAM control. The placement was not changed, and the last buffer sizing met setup on the routed wires.
- A stage is redone when its inputs' content changes, but the hand-off views still follow file dates, so a fresh checkout builds them again.
- `doc/integration.rst` describes release 1.0 (r10), not r15 (record 25).
- The clock leaf repair reads its arrival window in seconds against arrivals in nanoseconds, so its 0.1 ns window is in effect zero, and it is left so (record 27).
- The mutant check on commit f6cfe67 (`signoff run --only mutants`, on the mended RTL) caught 28 of 30 mutants and 17 of 20 in control. The survivors are listed below, with mutant 27 set aside by the check.
  - Mutant 0 (`cx_delayed_table.sv` line 140) delays a master's next delayed request by one core cycle, which its miter shows and which the interface specification leaves free (sections 1.2, 4.7 and 4.8).
  - Mutant 30 (`cx_target_back.sv` line 200) removes the `~swallow` term of `closing_load`, which `closing_load` makes redundant by already needing `take_block` low. Its miter proves by k-induction, with the invariant that `swallow` implies `take_block`, that it changes no output of the target back end (`make formal` on commit 721a85c, specification section 9.5).
  - Mutant 94 is proven by k-induction to change nothing that a master front end reads, and mutants 97 and 105 (104 in r15's draw) are proven by PDR to change no output of the tag table for targets that keep the completion rules of sections 4.5 and 4.6.
  - Mutant 99 (`cx_delayed_table.sv` line 137), which lets a repeat hit an entry freed one cycle earlier, is now caught by `test=retry` (specification, section 9.5). The check drives master 3 alone, the master whose delayed table the draw mutates, so a draw that put the mutant in another master's table would not be caught.
- The interface specification does not state what the block does when a target breaks sections 4.5 and 4.6 with late answers on retired tags, and the tag table proof assumes that no target does (specification, section 9.5).
- Parking on the last master holds no grant, which the specification states as a deviation (review finding R38 in `doc/design_review.rst`).

## Build and test

The project needs these tools on the path: the `signoff` command (the project's sign-off, which judges every check), Yosys with `read_slang`, OpenROAD and OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout and `jq`, with the IHP SG13G2 and sky130 kits in `$PDK_ROOT` and the flow scripts' platforms in `$FLOW_HOME`.
`make model` also needs Rumur (Debian package `rumur`), and `make formal` SymbiYosys (`sby`) with Yices and ABC.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/cerium_xbar.toml --only lock,design,bench,mutants,coverage`, the flow through global placement with the project's floorplan and scan check, `signoff run --early` on the placed database, and the sky130 reference synthesis with `signoff run --early` on its netlist.

The targets below build the block and its views.
Each stage is rebuilt when the content of its inputs or settings changes.

| Target | What it builds or runs |
|---|---|
| `make synth` | flat IHP netlist, `build/cerium_xbar/synth.v` |
| `make floorplan`, `pdn`, `global-place`, `place`, `cts`, `global-route`, `route`, `eco` | one checkpoint database per stage in `build/cerium_xbar/`, the ECO stage in four rounds (`eco_1.odb`, `eco_2.odb`, `eco.odb`, `eco_4.odb`), the late clock branches (`eco_clock.odb`) and a last hold repair and buffer sizing (`eco_fix.odb`) |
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
