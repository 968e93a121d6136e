# Cerium-XBAR

Cerium-XBAR is the four-port bridge switch core of a backplane interface chip, moved from sky130 to IHP SG13G2 as a second source.
Four backplane masters enter on the west edge and four targets leave on the east edge.
Each master has a front end with a posted-write buffer and a delayed-transaction table, each behind a 256x64 single-port SRAM.
A 4x4 request crossbar and a 4x4 completion crossbar join them, with a retry arbiter, a timeout monitor and a back end for each target.
A 32-bit AHB-Lite slave on the 50 MHz fabric clock holds the configuration and the error capture.
The core runs at 133.33 MHz, twice the backplane rate, so each SRAM alternates a write slot and a read slot.
The same RTL with the sky130 wrappers is synthesized as the reference level `cerium_xbar_sky130`.

![Routed layout of run r17](runs/r17_layout.png)

Run r15 signed off the block at commit 795beb0 with SIGNOFF PASS. The RTL has since been mended in four places, each with a bench check that failed before the mend (record 33):
- a repeat taken inside the discard time keeps its entry while it waits to be decided (commit 8375918, `test=retry`);
- a burst-stall abort also ends the burst's beat waiting in the front end's beat register (commit 79a52b4, `test=timeout`);
- a data phase left over from the fabric reset is dropped, so no register loads at the release without a transfer (commit 310f5f5, `test=reset_fabric`);
- each clock domain sees the other's reset only as a synchronous clear of its handshake ends (commit f91a56c), shown by the sign-off's crossing report, where each raw reset reaches only reset synchronizers.

Their layout is run r17, `make signoff` of commit 77f1d2a on 14 threads, continued from its kept stages as the flow gained a fourth ECO round, a stage for late clock branches and a last hold repair and buffer sizing (record 33).
Its block sign-off from a clean clone of commit 9cd5041, with nothing in `signoff/pending`, gave SIGNOFF PASS: 29 checks passed and 5 were not applicable, with DRC, LVS, timing at every corner, the port register bound, the clocks and the electrical limits.
In that `make signoff` the sky130 reference and every own check passed except the hand-off SDC check of the shift mode, which counted 2 endpoints as unconstrained that only the reset pins' maximum delay bounds. Commit 6611932 changed the check to ask the timer for a constrained path to each endpoint that `check_setup` lists (integration notes, section 2.5), and at that commit every own check passed on the same views (record 33).

## Targets and results

Each target of the specification is listed below with its measured figure and the run that gave it.
Run r17 is described above and in record 33. Bench, timing, clock and electrical figures come from its block sign-off run; the sky130 reference and the project's own checks ran on the same views.
The port register figures are the latest and earliest arrival among the registers on port paths in the sign-off's timing tables, against its register mean, read from its tables with a script outside the project.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, four disjoint pairs | at least 2,100 MB/s | 2,133.3 MB/s | r17, bench, test=workload |
| Posted write latency, west to east | at most 9 core cycles | 8 (6 without a switch of target) | r17, bench, test=latency |
| Completion latency, east to west | at most 9 core cycles | 6 | r17, bench, test=latency |
| Core clock setup, placed, slow corner | at least -0.375 ns (5% of 7.5 ns) | -0.065 ns (TNS -0.5 ns) | r17, place |
| Core clock setup, routed, slow corner | met | +0.082 ns | r17, sign-off |
| Hold, every corner and mode | met | +0.046 ns at worst, fast corner | r17, sign-off |
| Fabric clock, routed | met | met | r17, sign-off |
| Starting utilization | 46% | 46.0% (55.7% placed, 61.3% after the tree, 62.1% final) | r17, utilization check and stage reports |
| Outline, about 2:1 | fixed at RTL freeze | core 3,060.96 x 1,530.90 um, die 3,081.12 x 1,553.58 um (4.787 mm2) | freeze, e702ebb |
| Cell count | planned 31,000, size check at 1.5 x 62,000 | 78,473 synthesized, size check 2 of 2 items | r17, sign-off |
| Port registers near the mean clock arrival | within 0.5 ns of the register mean | latest +0.416 ns, earliest -0.209 ns at slow; +0.316 and -0.146 ns at typical; +0.263 and -0.106 ns at fast | r17, sign-off (clocks 16 of 16) |
| Clock slew | at most 150 ps at typical | met | r17, sign-off (clocks 16 of 16) |
| Static IR drop | at most 3% per rail | met | r17, sign-off (ir 2 of 2) |
| Power, workload run | no bound | 145.3 mW (r15: 146.4 mW) | r17, sign-off |
| Slew, capacitance and fanout | within the kit's and the SRAM's limits | met | r17, sign-off (electrical 19 of 19) |
| DRC, LVS, antennas, routing | clean | DRC clean (density not checked), LVS 10 of 10 items, antennas and routing clean | r17, sign-off |
| Mutants caught | 85% of all, 70% in control | 93.3% (28 of 30) and 85% in control (17 of 20) | r17, sign-off |
| Coverage, lines and branches | at least 90% | pass, 3 of 3 items | r17, sign-off |
| Sky130 reference | no unmapped cells, same bench | 68,825 cells, all 10 function and logic checks pass, gatesim 24 of 24 | r17, reference sign-off run |
| Log comparison, reference against IHP netlist | beat for beat | 48 of 48 runs equal, 305,328 beats | r17, `make compare-logs` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 checks passed, 5 not applicable | r17, sign-off of commit 9cd5041 |

The project's own checks on r17's views passed at commit 6611932: floorplan, abstract, timing models at three corners, the hand-off SDC of both modes, scan shift through 16 chains (3,710 shift cycles), the four-state simulation, the clock report, utilization and the log comparison (48 runs, 305,328 beats).

## Release

Release 1.0 is commit 53d6dc9, built by run r10 (record 25), which was not signed off, and `doc/integration.rst` describes its views.
The signed-off run r15 wrote every view of the hand-off table and its views passed the project's view checks, but it is not a release.
The signed-off run r17 of the mended RTL, whose views passed the same checks at commit 6611932, is not a release either.
The history of the design and the flow since release 1.0 is kept in `runs/README.rst` (section "Changes since release 1.0").

## Open

- The timeout run of the bench gained a burst with two partial middle beats at commit 37b4fbd, after the block sign-off of commit 9cd5041. On a clean clone of 37b4fbd the bench check passed 16 of 16 items and the gate-level runs on the synthesized netlist 12 of 12 (`signoff run --only gatesim`, whose items on the final netlist could not run there, since that clone held no layout). The gate-level runs on r17's final netlist have not been repeated with the new burst.
- The first ECO round's incremental global route gives new guides to clock nets it did not change (219 in r15 and t10), and the ECO gives them their old guides back (record 31). It routes 4,747 nets where 3,147 were to be rerouted, which fits a rip-up of the nets that cross gcells its first pass left overflowed, but no run or reading of the router's source has confirmed that cause.
- The clock tree stage still puts a buffer among tree buffers where a group of them lies far from their driver, and can leave a tree buffer outside its branch; in r17 this made two branches of port registers late by up to 0.63 ns. The `eco_clock` stage takes such buffers out of late branches of the routed database (record 33), and the clock tree stage itself was not changed, since that would lay the block out again from the tree.
- The ECO rounds give a leaf with port registers a useful skew buffer only while its latest port register arrives within `ECO_PORT_WINDOW` after the port registers' mean, while sign-off counts its bound from the mean of all the clock's registers, 0.31 ns earlier in r17 (record 33). The window was not changed, since that redoes the rounds.
- In r17 the head multiplexer of lane 2 lies in the lane's SRAM channel, where the port data enter it, so its select and its result cross the channel, and each ECO round rerouted some of those nets the long way round (record 33). The plan keeps the channel for the read data registers and the SRAM control. The placement was not changed, and the last buffer sizing met setup on the routed wires.
- A stage is redone when its inputs' content changes, but the hand-off views still follow file dates, so a fresh checkout builds them again.
- `doc/integration.rst` describes release 1.0 (r10), not r15 or r17 (record 25).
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

It runs `signoff run signoff/cerium_xbar.toml --only lock,design,bench,mutants,coverage`, the assertion case and the bench cases, the flow through global placement with the project's floorplan and scan check, `signoff run --early` on the placed database, and the sky130 reference synthesis with `signoff run --early` on its netlist.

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
| `make assertion-cases` | the arbiter's release assertion on its bad input, which must stop the simulation |
| `make bench-cases` | the bench check on a copy of the sources with one RTL line edited by a case of `tests/cases`, which must fail the run that the case names |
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
