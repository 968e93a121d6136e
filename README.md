# Cerium-XBAR

Cerium-XBAR is the four-port bridge switch core of a backplane interface chip, moved from sky130 to IHP SG13G2 as a second source.
Four backplane masters enter on the west edge and four targets leave on the east edge.
Each master has a front end with a posted-write buffer and a delayed-transaction table, each behind a 256x64 single-port SRAM.
A 4x4 request crossbar and a 4x4 completion crossbar join them, with a retry arbiter, a timeout monitor and a back end for each target.
A 32-bit AHB-Lite slave on the 50 MHz fabric clock holds the configuration and the error capture.
The core runs at 133.33 MHz, twice the backplane rate, so each SRAM alternates a write slot and a read slot.
The same RTL with the sky130 wrappers is synthesized as the reference level `cerium_xbar_sky130`.

![Routed layout of run r4](runs/r4_layout.png)

The block is **not signed off**.
The list of open items is in `signoff/pending`, and the figures below say where each target stands.

## Targets and results

The table below gives each target of the specification against the latest measured figure, with the run that gave it.
The RTL is frozen at commit e702ebb.
Flow and sign-off figures come from run r4, which is `make signoff` from a clean checkout (flow of commit 78f0036), recorded in `runs/16_signoff_r4.rst`.
Bench figures come from the same sign-off run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, four disjoint pairs | at least 2,100 MB/s | 2,133.3 MB/s | r4, bench, test=workload |
| Posted write latency, west to east | at most 9 core cycles | 8 (6 without a switch of target) | r4, bench, test=latency |
| Completion latency, east to west | at most 9 core cycles | 6 | r4, bench, test=latency |
| Core clock setup, placed, slow corner | at least -0.375 ns (5% of 7.5 ns) | -0.131 ns (TNS -2.7 ns) | r4, place |
| Core clock setup, routed, slow corner | met | -0.264 ns, 65 endpoints (TNS -4.08 ns) | r4, sign-off |
| Hold, every corner and mode | met | met | r4, sign-off |
| Fabric clock, routed | met | met | r4, sign-off |
| Starting utilization | 46% | 46.0% (51.0% with scan, 55.1% placed, 61.3% routed) | r4 |
| Outline, about 2:1 | fixed at RTL freeze | core 3,060.96 x 1,530.90 um, die 3,081.12 x 1,553.58 um (4.787 mm2) | freeze, e702ebb |
| Cell count | planned 31,000, size check at 1.5 x 62,000 | 76,075 at `DTT_ENTRIES` = 4 | synthesis s04 |
| Port registers near the mean clock arrival | sign-off bound | met (clocks check) | r4, sign-off |
| Static IR drop | at most 3% per rail | met (ir check) | r4, sign-off |
| Power, workload run | no bound | 140.4 mW | r4, sign-off |
| Slew, capacitance and fanout | within the kit's and the SRAM's limits | slew over 1 ns on 99 pins, 60 SRAM data outputs above 64 fF, fanout met | r4, sign-off |
| DRC, LVS, antennas, routing | clean | DRC clean (density not checked), LVS one short, antennas and routing clean | r4, sign-off |
| Mutants caught | 85% of all, 70% in control | 28 of 30 and 16 of 20 | r4, sign-off |
| Coverage, lines and branches | at least 90% | 99.3% and 98.1% | r4, sign-off |
| Sky130 reference | no unmapped cells, same bench | 65,663 cells, all function and logic checks pass | r4, reference sign-off |
| Log comparison, reference against IHP netlist | beat for beat | 48 of 48 runs equal, 268,348 beats | r4, `make compare-logs` |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: slack and electrical open, LVS failed, 26 checks pass | r4, sign-off |


## Status

Closed: the specification, the interface specification, the review table, both Murphi protocol models (`make model`), the full RTL at 4 DTT entries and its testbench, and the flow from synthesis through clock tree, routing, the ECO stage, GDS and the hand-off views.
The RTL is frozen at commit e702ebb, and from then on an RTL change needs a reason from a report, a review or a failing test, named in its commit message.
The outline was fixed at freeze (`flow/config.mk`), and coverage runs in CI.

Run r4 is one `make signoff` from a clean checkout: the flow to GDS with the ECO stage, `signoff run signoff/cerium_xbar.toml --record` in both modes at the slow, typical and fast corners, the sky130 reference's `--only function,logic` run, and the project's own checks.
The sky130 reference passed `--only function,logic`.
The project's own checks on r4: the floorplan and scan check, the scan shift through all 16 chains, the four-state run, the clock report and the log comparison of the two netlists pass.
Utilization after routing (61.3%) is above the specification's expected 57%.
Hold is met at every corner, and no clock net is above the fanout limit.

Open, each listed in `signoff/pending` with its figure:

- Setup at the slow corner: -0.264 ns on 65 endpoints, worst on an input path of master port 0 through two hold delay cells.
- Slew and capacitance: nets of front end 2 in the SRAM channel of lane 2, whose wires leave the channel around the west end of the SRAM row, and SRAM data outputs above 64 fF.
- LVS: one short between two nets of the east core, whose cause was not found.
- Utilization after routing, 61.3% against the expected 57%.
- Work left: room for the SRAM pin nets at the east mouth of each SRAM channel, the input paths behind hold buffers, and the LVS short.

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
