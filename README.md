# Cerium-XBAR

Cerium-XBAR is the four-port bridge switch core of a backplane interface chip, moved from sky130 to IHP SG13G2 as a second source.
Four backplane masters enter on the west edge and four targets leave on the east edge.
Each master has a front end with a posted-write buffer and a delayed-transaction table, each behind a 256x64 single-port SRAM.
A 4x4 request crossbar and a 4x4 completion crossbar join them, with a retry arbiter, a timeout monitor and a back end for each target.
A 32-bit AHB-Lite slave on the 50 MHz fabric clock holds the configuration and the error capture.
The core runs at 133.33 MHz, twice the backplane rate, so each SRAM alternates a write slot and a read slot.
The same RTL with the sky130 wrappers is synthesized as the reference level `cerium_xbar_sky130`.

![Routed layout of run r7](runs/r7_layout.png)

The block is **not signed off**.
Release 1.0 is built by run r7, `make signoff` from a clean checkout of the RTL and flow of commit 2cd550d, whose sign-off run ends SIGNOFF FAIL on setup, hold, slew and clock skew at the port registers, with DRC and LVS clean (`runs/23_release_r7.rst`).
The list of open items is in `signoff/pending`, and the figures below say where each target stands.

## Targets and results

The table below gives each target of the specification against the latest measured figure, with the run that gave it.
Sign-off figures marked r7 come from the release run (`runs/23_release_r7.rst`), RTL aac80a1 and flow 2cd550d, and those marked r4 from the earlier whole sign-off run (`runs/16_signoff_r4.rst`) where r7 gives no figure.
Bench figures come from the sign-off run of r7.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, four disjoint pairs | at least 2,100 MB/s | 2,133.3 MB/s | r7, bench, test=workload |
| Posted write latency, west to east | at most 9 core cycles | 8 (6 without a switch of target) | r7, bench, test=latency |
| Completion latency, east to west | at most 9 core cycles | 6 | r7, bench, test=latency |
| Core clock setup, placed, slow corner | at least -0.375 ns (5% of 7.5 ns) | -0.110 ns (TNS -1.4 ns) | r7, place |
| Core clock setup, routed, slow corner | met | -0.332 ns, 170 endpoints (TNS -19.4 ns); best -0.263 ns in r6 and -0.264 ns in r4 | r7, sign-off |
| Hold, every corner and mode | met | -0.011 ns on one SRAM data input at the slow corner, func and shift; met at typical and fast | r7, sign-off |
| Fabric clock, routed | met | met | r7, sign-off |
| Starting utilization | 46% | 46.0% (55.3% placed, 60.9% after the tree, 61.9% final) | r7, `make utilization` |
| Outline, about 2:1 | fixed at RTL freeze | core 3,060.96 x 1,530.90 um, die 3,081.12 x 1,553.58 um (4.787 mm2) | freeze, e702ebb |
| Cell count | planned 31,000, size check at 1.5 x 62,000 | 75,733 synthesized at `DTT_ENTRIES` = 4, 120,884 placed without fill | r7, sign-off and final |
| Port registers near the mean clock arrival | within 0.5 ns of their mean (sign-off bound) | 0.718 ns at the slow corner, 41 of 2,407 port registers over; clock slew 177.9 ps against 150 ps on 4 pins at typical | r7, sign-off |
| Static IR drop | at most 3% per rail | 0.27% on VDD, 0.28% on VSS | r7, sign-off |
| Power, workload run | no bound | 146.6 mW (r4: 140.4 mW) | r7, sign-off |
| Slew, capacitance and fanout | within the kit's and the SRAM's limits | slew over 1 ns on 11 pins at the slow corner (1.035 ns worst), capacitance and fanout met | r7, sign-off |
| DRC, LVS, antennas, routing | clean | DRC clean (density not checked), LVS 10 of 10 items, antennas and routing clean | r7, sign-off |
| Mutants caught | 85% of all, 70% in control | 93.3% (28 of 30) and 85% in control | r7 RTL, reference sign-off run |
| Coverage, lines and branches | at least 90% | 99.3% and 98.6% | r7 RTL, reference sign-off run |
| Sky130 reference | no unmapped cells, same bench | 66,320 cells, all 10 function and logic checks pass | r7 RTL, reference sign-off run |
| Log comparison, reference against IHP netlist | beat for beat | 48 of 48 runs equal, 281,520 beats | r7, `make compare-logs` |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 26 checks passed, clocks failed, slack and electrical open | r7, sign-off |

## Status

Closed: the specification, the interface specification, the review table, both Murphi protocol models (`make model`), the full RTL at 4 DTT entries and its testbench, and the flow from synthesis through clock tree, routing, the ECO stage, GDS and the hand-off views (`make views`, with their checks).
The RTL was frozen at commit e702ebb. After freeze the retry arbiter changed twice for review findings R29 and R36 (repeat grants up to the burst cap, commit 5ec1c9a, and round membership under the cap, commit aac80a1), each with its reason in the commit message.
The outline was fixed at freeze (`flow/config.mk`), and coverage runs in CI.

Run r7 (record 23) is the release run: `make signoff` from a clean checkout, with `signoff run signoff/cerium_xbar.toml --record` in both modes at the slow, typical and fast corners, the sky130 reference's `--only function,logic` run, and the project's own checks.
It began at commit 412b7ff, and the flow commits up to 2cd550d reached it before the stages that read them, so it equals a clean run of 2cd550d on eight threads.
Later commits change documents and the clock report's settings only, and a clean `make signoff` of the release commit rebuilds r7's database.

Changes since r4, each with its run:

- The east and north port registers and the SRAM read data cells are placed at their pins before global placement (record 19). The longest east pin-to-register distance fell from 2,218 um to 94 um, and no SRAM data output drives a buffer or exceeds 64 fF (r7, sign-off).
- The flow reads the SDC after the wires, so that it takes the same reference register for the port budgets as sign-off, and the finish stage's figures equal sign-off's (r7: -0.332 ns in both).
- Via cuts of different nets are kept 0.23 um apart, because the sign-off LVS extraction merges cuts at the kit's minimum 0.22 um; that was r4's one short (record 18).
- The utilization check holds the starting 46% and the 2:1 sides, and reports the later stages against the figures measured in r4.
- Hold repair keeps setup slack: allowed to spend it, it took the clock tree stage of RTL aac80a1 from 0.000 to -1.571 ns, and kept it ends at -0.055 ns with hold met (record 22).
- The ECO stage runs two rounds on extracted wires, its setup repair inserts no buffers (r6's strung 24 in a row), every net left over its slew or capacitance limit gets a strong buffer, and registers that still miss setup with time to spare on their launch paths take their clock later by buffers on their clock leaf net (record 22). Slew misses fell from 101 pins in r6 to 11 in r7.

Open, each listed in `signoff/pending` with its figure:

- Setup: -0.332 ns on 170 endpoints in r7, worst from the front ends' registered request entries (`fe_request_entry`) into the arbiters' fairness timers through about 30 levels of logic. The best sign-off figure is -0.263 ns (r6, RTL 5ec1c9a).
- Hold: -0.011 ns on one SRAM data input at the slow corner in r7.
- Slew: 11 pins over 1 ns at the slow corner in r7 (1.035 ns worst). The worst is a 1 mm net (0.30 pF) from a completion buffer register of front end 1 to a buffer at the west edge, driven by the register alone; the others were not examined.
- The west port registers and the SRAM input drivers are left to the placer: held at their pins they overflowed global routing (record 19). The longest west pin-to-register distance is 1,742 um, and the west port registers' clock spreads over 0.88 ns.
- The clock tree built from the floorplan (record 20) is not in the flow, because its unbalanced gated subtrees lost 0.3 ns of setup.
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
