# Faille-TDEC

Faille-TDEC is a radix-4 max-log-MAP turbo decoder for LTE Cat-1 in IHP SG13G2 at 100 MHz. The block `tdec` loads a code block of up to 6,144 bits from the demapper over an asynchronous LLR stream, decodes it in place on 13 SRAM macros with up to 8 iterations, and streams the hard decisions out on AXI4-Stream. It holds about 31,000 cell instances besides the macros, and it is hardened flat.

![Placed tdec](runs/tdec_placed.png)

The picture shows the placed block at W = 11 (run 06): the even extrinsic banks along the north edge, the odd banks along the south edge, the second-parity and window memories at the west end of the central band and the boundary memories at its east end.

## Status

The design is **not signed off**. One command rebuilds it from the committed files through scan, clock tree and detailed routing (run 09), but the routed database still misses setup by 1.35 ns and hold by 0.14 ns after extraction, and the ECO, spare cells and decap in the main chain, GDS, fill, DRC, LVS and the whole sign-off run are still open. The figures below come from commit `916ee6e` and the runs named in the table. Items that a run of the `signoff` command has not judged are written as not measured.

The targets are listed below with their measured results.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Decode time, K = 6,144, 6 iterations | at most 38,400 cycles | 38,028 cycles | bench `test=workload` |
| Bench on RTL | every run passes | 11 of 11 runs pass | `signoff run --only lock,design,bench` |
| Mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30, 17 of 20 | `signoff run --only mutants` |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.5% of branches | `signoff run --only coverage` |
| Cell estimate | about 31,000 | 30,938 at W = 11, buffers and ties aside | runs/03 |
| Utilization at the floorplan | 52% | 52.00% | runs/06 |
| Placed timing, slow corner, 5% OCV | WNS no worse than -0.5 ns | -0.24 ns, TNS -1.81 ns (ideal clocks) | runs/06 |
| Constraints and taps (early sign-off) | pass | SIGNOFF PARTIAL, no failure | `make early` |
| Routed setup and hold, extracted | no negative slack | setup -1.35 ns (TNS -10.50 ns), hold -0.14 ns; own extraction, not the sign-off run | runs/09 |
| Routing and antennas | zero violations | `signoff` routing 6 of 6 and antenna 1 of 1 pass on the routed database (a probe with `--only`, not a sign-off run) | runs/09 |
| Structure and crossings | listed schemes only | `signoff` structure 6 of 6 and crossings 7 of 7 pass on the routed database (same probe) | runs/09 |
| Static IR drop | at most 1.6% at the workload's power | not measured | |
| Idle power | at most 15% of full load | 1.14% on the placed netlist at W = 11 (estimate: no clock tree, no parasitics) | `make idle-power` |
| DRC, LVS, fill density | clean | not measured (no GDS yet) | |
| Spare cells | groups of about 1.5% within 120 um | 1.73%, worst cell 113 um, but groups of 101.6 um² (plan 150 to 250) and not yet in the main chain | runs/08 |
| Decap | decap in all free row space | no gap of decap_4 width left, not yet in the main chain | runs/08 |
| Scan | 8 chains shift through | 8 chains stitched (508 to 509 flops, chain 7 460); no shift simulation yet | runs/09 |
| Memory BIST on the final netlist | passes | passes on RTL only (`test=bist`) | |
| No control output unknown after reset | four-state simulation passes | passes on the RTL and the placed netlist at W = 11 | `make reset-check` |
| Whole sign-off | SIGNOFF PASS | not run | |

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; `signoff help` documents it), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, KLayout, Python 3 with NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT`. The flow reads the kit's cells and SRAM views where they lie and copies none of them.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the bench, lock and design checks, the mutants, the four-state reset check, the flow through placement, the early sign-off on the placed database and the floorplan check. Other targets:

| Target | What it does |
|---|---|
| `make bench` | lock, design and the 11 bench runs on the RTL |
| `make mutants`, `make coverage` | the mutant and coverage checks |
| `make cases` | regenerates the test vectors in `tests/cases/` from the reference model |
| `make model-test` | the reference model's self-test |
| `make unit` | the unit and core benches in `tests/unit/` |
| `make reset-check` | the four-state reset simulation of the RTL, or of `NETLIST=file.v` |
| `make idle-power NETLIST=file.v [SPEF=file.spef]` | idle against busy standard-cell power from the workload's activity |
| `make synth`, `floorplan`, `pdn`, `place`, `scan`, `cts`, `route` | the flow stages; each reruns when the content of its inputs changes |
| `make spares`, `spares-check`, `decap`, `decap-check` | the spare-cell and decap stages beside the main chain, and their checks |
| `make floorplan-check`, `make early` | the floorplan targets and the early sign-off on the placed database |
| `make signoff` | the whole sign-off run; it fails until the routed database and GDS exist |

Build results go to `build/`, which is never committed.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `tdec_pkg.sv` sets `STATE_METRIC_WIDTH` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/cases/` | generated test vectors; `tests/unit/` unit benches; `tests/reset/` and `tests/power/` the benches of the reset and power checks |
| `constraints/` | the SDC of the `func` and `shift` modes |
| `flow/` | synthesis settings and the OpenROAD stages |
| `scripts/` | the project's own checks: floorplan, reset, idle power, spare cells and decap |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table, run records and the layout picture |
