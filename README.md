# Cerium-XBAR

Cerium-XBAR is the four-port bridge switch core of a backplane interface chip, moved from sky130 to IHP SG13G2 as a second source.
Four backplane masters enter on the west edge and four targets leave on the east edge.
Each master has a front end with a posted-write buffer and a delayed-transaction table, each behind a 256x64 single-port SRAM.
A 4x4 request crossbar and a 4x4 completion crossbar join them, with a retry arbiter, a timeout monitor and a back end for each target.
A 32-bit AHB-Lite slave on the 50 MHz fabric clock holds the configuration and the error capture.
The core runs at 133.33 MHz, twice the backplane rate, so each SRAM alternates a write slot and a read slot.
The same RTL with the sky130 wrappers is synthesized as the reference level `cerium_xbar_sky130`.

![Routed layout of run r6](runs/r6_layout.png)

The block is **not signed off**.
The list of open items is in `signoff/pending`, and the figures below say where each target stands.

## Targets and results

The table below gives each target of the specification against the latest measured figure, with the run that gave it.
Sign-off figures come from run r4, the last whole sign-off run, which is `make signoff` from a clean checkout (RTL e702ebb, flow of commit 78f0036), recorded in `runs/16_signoff_r4.rst`.
Figures marked r6 come from run r6, `make signoff` from a clean checkout of RTL 5ec1c9a and flow 8039383 (`runs/21_closure_r6.rst`): flow figures from its stage reports, sign-off figures from the 19 checks that its sign-off run reached before it was stopped (`runs/22_eco_rounds.rst`).
Bench figures come from `signoff run --only bench` and the reference's `--only function,logic` run on commit ee6bf6a (RTL aac80a1).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, four disjoint pairs | at least 2,100 MB/s | 2,133.3 MB/s | ee6bf6a, bench, test=workload |
| Posted write latency, west to east | at most 9 core cycles | 8 (6 without a switch of target) | ee6bf6a, bench, test=latency |
| Completion latency, east to west | at most 9 core cycles | 6 | ee6bf6a, bench, test=latency |
| Core clock setup, placed, slow corner | at least -0.375 ns (5% of 7.5 ns) | -0.138 ns (TNS -1.2 ns) | r6, place |
| Core clock setup, routed, slow corner | met | -0.263 ns, 94 endpoints (TNS -4.77 ns) in r6; -0.264 ns, 65 endpoints (TNS -4.08 ns) in r4 | r6 and r4, sign-off |
| Hold, every corner and mode | met | met in r4; -0.039 ns on one SRAM data input at the fast corner in r6 | r4 and r6, sign-off |
| Fabric clock, routed | met | met | r4, sign-off |
| Starting utilization | 46% | 46.0% (51.0% with scan, 55.2% placed, 60.7% after the tree, 61.4% routed) | r6, `make utilization` |
| Outline, about 2:1 | fixed at RTL freeze | core 3,060.96 x 1,530.90 um, die 3,081.12 x 1,553.58 um (4.787 mm2) | freeze, e702ebb |
| Cell count | planned 31,000, size check at 1.5 x 62,000 | 76,075 at `DTT_ENTRIES` = 4 | synthesis s04 |
| Port registers near the mean clock arrival | sign-off bound | met (clocks check) | r4, sign-off |
| Static IR drop | at most 3% per rail | met (ir check) | r4, sign-off |
| Power, workload run | no bound | 140.4 mW | r4, sign-off |
| Slew, capacitance and fanout | within the kit's and the SRAM's limits | slew over 1 ns on 101 pins, capacitance and fanout met (r4: 60 SRAM data outputs above 64 fF) | r6, sign-off |
| DRC, LVS, antennas, routing | clean | DRC clean (density not checked), LVS one short (cause found, record 18), antennas and routing clean; r6: LVS clean, no router violation, no antenna net | r4, sign-off; r6, `--only lvs` and route |
| Mutants caught | 85% of all, 70% in control | 28 of 30 and 16 of 20 | aac80a1 tree, `--only mutants` |
| Coverage, lines and branches | at least 90% | 99.3% and 98.1% | r4, sign-off |
| Sky130 reference | no unmapped cells, same bench | 66,320 cells, all function and logic checks pass | ee6bf6a, reference sign-off |
| Log comparison, reference against IHP netlist | beat for beat | 48 of 48 runs equal, 268,348 beats | r4, `make compare-logs` |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: slack and electrical open, LVS failed, 26 checks pass | r4, sign-off |


## Status

Closed: the specification, the interface specification, the review table, both Murphi protocol models (`make model`), the full RTL at 4 DTT entries and its testbench, and the flow from synthesis through clock tree, routing, the ECO stage, GDS and the hand-off views (`make views`, with their checks).
The RTL was frozen at commit e702ebb. After freeze the retry arbiter changed twice for review findings R29 and R36 (repeat grants up to the burst cap, commit 5ec1c9a, and round membership under the cap, commit aac80a1), each with its reason in the commit message.
The outline was fixed at freeze (`flow/config.mk`), and coverage runs in CI.

Run r4 (record 16) is the last whole sign-off run: `make signoff` from a clean checkout, `signoff run signoff/cerium_xbar.toml --record` in both modes at the slow, typical and fast corners, the sky130 reference's `--only function,logic` run, and the project's own checks.
Run r6 (record 21) is `make signoff` from a clean checkout of RTL 5ec1c9a. Its sign-off run was stopped after 19 checks (record 22): setup -0.263 ns on 94 endpoints, hold -0.039 ns on one SRAM data input at the fast corner, slew over 1 ns on 101 pins, and capacitance met.

Changes since r4, each with its run:

- The east and north port registers and the SRAM read data cells are placed at their pins before global placement (record 19). The longest east pin-to-register distance fell from 2,218 um to 90 um, and no SRAM data output drives a buffer or exceeds 64 fF (r6, sign-off).
- The flow reads the SDC after the wires, so that it takes the same reference register for the port budgets as sign-off; on r4's database the flow's input-port slack now equals sign-off's -0.264 ns.
- Via cuts of different nets are kept 0.23 um apart, because the sign-off LVS extraction merges cuts at the kit's minimum 0.22 um; that was r4's one short (record 18). `signoff run --only lvs` on r6's GDS passes with no short.
- The utilization check holds the starting 46% and the 2:1 sides, and reports the later stages against the figures measured in r4.
- Hold repair keeps setup slack: allowed to spend it, it took the clock tree stage of RTL aac80a1 from 0.000 to -1.571 ns, and kept it ends at -0.055 ns with hold met (record 22).
- The ECO stage runs two rounds on extracted wires, its setup repair inserts no buffers (r6's strung 24 in a row), every net left over its slew or capacitance limit gets a strong buffer, and registers that still miss setup with time to spare on their launch paths take their clock later by buffers on their clock leaf net (record 22).

Open, each listed in `signoff/pending` with its figure:

- Setup and hold: -0.264 ns in r4 and -0.263 ns in r6 by sign-off, and -0.039 ns of hold at the fast corner in r6. The release run r7, with the ECO changes above, is running and has not reached sign-off.
- Slew: 101 pins over 1 ns at the slow corner in r6, on diodes left far from a net that the ECO split and on nets that the router took the long way round.
- The west port registers and the SRAM input drivers are left to the placer: held at their pins they overflowed global routing (record 19). The longest west pin-to-register distance is 1,652 um.
- The clock tree built from the floorplan (record 20) is not in the flow, because its unbalanced gated subtrees lost 0.3 ns of setup.
- Parking holds no grant (review finding R38), which the specification states as a deviation.
- Not done: the hand-off views of a signed-off run, and release 1.0.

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
| `make floorplan`, `pdn`, `global-place`, `place`, `cts`, `global-route`, `route` | one checkpoint database per stage in `build/cerium_xbar/` |
| `make finish`, `gds` | final database, scan-inserted netlist, DEF, nominal SPEF and GDS |
| `make views` | every hand-off view: GDS, abstract LEF and pin table, scan chain table, Liberty and SPEF at slow, typical and fast, and one standalone SDC per mode (`doc/integration.rst`, section 2) |
| `make check-views` | the checks of the abstract, the timing models and the hand-off SDC |
| `make signoff` | every level from a clean checkout to GDS, the `signoff` command on both levels, and the project's own checks |
| `make check-floorplan` | the project's floorplan and scan check on the placed database |
| `make scan-sim`, `xcheck` | scan shift through every chain, and the four-state Icarus run, on a netlist |
| `make clock-report`, `utilization`, `compare-logs` | clock arrival at port registers and SRAMs, utilization by stage, and the beat-for-beat log comparison of the two netlists |
| `make synth-sky130` | the sky130 reference netlist and its unplaced DEF |
| `make model` | both Murphi protocol models (outside CI) |

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | the specification: clocks, units, pipeline, memories, size, floorplan, budgets |
| `doc/interface.rst` | ports, link protocol, transactions, timeouts, registers and resets, as the bench checks them |
| `doc/integration.rst` | hand-off views, supplies and the kit-difference list |
| `doc/design_review.rst` | review findings with their fixes and covering tests |
| `doc/models.rst` | the Murphi protocol models and their findings |
| `runs/README.rst` | the run table and the records of the runs that decided something |
