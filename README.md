# Faille-TDEC

Faille-TDEC is a radix-4 max-log-MAP turbo decoder for LTE Cat-1 in IHP SG13G2 at 100 MHz. The block `tdec` loads a code block of up to 6,144 bits from the demapper over an asynchronous LLR stream, decodes it in place on 13 SRAM macros with up to 8 iterations, and streams the hard decisions out on AXI4-Stream. It holds about 32,000 logic cells besides the macros, and it is hardened flat.

![Routed tdec](runs/tdec_final.png)

The picture shows the routed block of the clean rebuild (run 13): the even extrinsic banks along the north edge, the odd banks along the south edge, the second-parity and window memories at the west end of the central band and the boundary memories at its east end. The die is 2658.24 µm × 2063.88 µm.

## Status

The design is **not signed off**. A clean `make signoff` (build/ empty, commit `f01d936`, 2 h 48 min on eight threads) rebuilt the block to a filled GDS and ended SIGNOFF FAIL: 26 checks passed, including DRC, LVS, routing, antenna, equivalence, RTL comparison, gate-level simulation of all bench runs on the final netlist (BIST included), power and IR drop; slack, electrical, crossings and record failed. Crossings was fixed afterwards in the configuration (a shift-mode entry that matched nothing) and passes with `--only crossings` on the same build. Setup misses by 0.78 ns and hold by 0.16 ns after two ECO rounds, and the spare-cell reach misses (run 13, `signoff/pending`).

RTL freeze is declared at commit `f727d63` (the last RTL change), with the outline fixed at a die of 2658.24 µm × 2063.88 µm (5,486,288 µm²) and a core of 2610.24 µm × 2010.96 µm. After freeze an RTL change needs a reason from a report, a review row or a failing test, written in its commit. The figures below come from the clean run of `make signoff` on commit `f01d936` (run 13) unless the source column names another run. Every miss stands in `signoff/pending` with its figure.

The targets are listed below with their measured results.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Decode time, K = 6,144, 6 iterations | at most 38,400 cycles | 38,028 cycles | bench `test=workload` |
| Bench on RTL and final netlist | every run passes | 11 of 11 on RTL; gatesim 22 of 22 | sign-off, run 13 |
| Mutants, coverage | 26 of 30, 14 of 20 control; 90% | 26 of 30, 17 of 20; 99.3% lines, 98.5% branches | sign-off, run 13 |
| Logic cells | about 31,000 | 32,014 | sign-off `logic_cells` |
| Utilization, outline | 52%, about 1.3:1 | 52.00%, core 1.30:1, die 2658.24 x 2063.88 um | floorplan check |
| Setup, slow corner, 5% OCV | no negative slack | -0.779 ns (58 endpoints, TNS -14.39 ns) | sign-off slack |
| Hold, all corners | no negative slack | -0.162 ns (scan_in[0] port path) | sign-off slack |
| Slew and capacitance | Liberty limits | 44 slew and 12 capacitance pins over at slow | sign-off electrical |
| Clock slew, skew | at most 150 ps at typical | 66.6 ps | sign-off clocks |
| Static IR drop | at most 1.6% | 0.69% VSS, 0.66% VDD at 73.3 mW | sign-off ir |
| Idle power | at most 15% of full load | 3.45% (53.05 mW busy, 1.83 mW idle) | `make idle-final` |
| Antenna, routing | zero violations | 0, 0 | sign-off |
| DRC, LVS, fill density | clean | DRC 3 of 3 with density, LVS 13 of 13 | sign-off |
| Spare cells | about 1.5%, every cell within 120 um | 1.49%, but 6 cells over 120 um (worst 238.2 um), groups of 101.6 um2 | `make spares-check` |
| Decap | all free row space | 0 um left, fill only in gaps under 1.92 um | `make decap-check` |
| Scan | 8 chains shift through | 8 of 8 pass (510 x 6, 511, 460) | `make scan-shift` |
| No control output unknown after reset | passes | passes on RTL and final netlist | `make reset-final` |
| Whole sign-off | SIGNOFF PASS | SIGNOFF FAIL (26 passed) | run 13 |

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; `signoff help` documents it), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT`. The flow reads the kit's cells and SRAM views where they lie and copies none of them.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the lock, design and bench checks, the mutants, the coverage, the four-state reset check, the flow through placement, the early sign-off on the placed database and the floorplan check, in about 18 minutes on eight threads. Other targets:

| Target | What it does |
|---|---|
| `make` | the whole flow to the filled GDS and the hand-off views |
| `make signoff` | rebuilds everything, then runs the sign-off command beside the own checks and ends with their verdicts |
| `make bench`, `mutants`, `coverage` | the functional sign-off groups |
| `make cases`, `model-test` | the test vectors in `tests/cases/` from the reference model, and the model's self-test |
| `make unit` | the unit, core, memory, BIST, decode and FIFO benches in `tests/unit/` |
| `make reset-check [NETLIST=file.v]` | the four-state reset simulation of the RTL or of a netlist |
| `make synth`, `floorplan`, `pdn`, `place`, `spares`, `scan`, `cts`, `groute`, `decap`, `route`, `eco`, `final`, `gds` | the flow stages in order; each reruns when the content of its inputs changes |
| `make views` | the hand-off views in `build/flow/tdec/views/` (GDS, LEF, Liberty and SPEF per corner, netlists, CDL, SDC per mode, spare-cell map) |
| `make own-checks` | floorplan, spare-cell, decap, scan-shift, four-state reset and idle-power checks on the final build |
| `make early`, `floorplan-check`, `gds-density` | early sign-off, floorplan targets, and the kit's density deck on the final GDS |

Build results go to `build/`, which is never committed.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `tdec_pkg.sv` sets `STATE_METRIC_WIDTH` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/` | generated test vectors in `cases/`, unit benches in `unit/`, the benches of the reset, power and scan checks |
| `constraints/` | the SDC of the `func` and `shift` modes |
| `flow/` | synthesis settings, the OpenROAD stages, the GDS stream and fill, the views |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table, run records and the layout picture |
