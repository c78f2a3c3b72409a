# Faille-TDEC

Faille-TDEC is a radix-4 max-log-MAP turbo decoder for LTE Cat-1 in IHP SG13G2 at 100 MHz. The block `tdec` loads a code block of up to 6,144 bits from the demapper over an asynchronous LLR stream, decodes it in place on 13 SRAM macros with up to 8 iterations, and streams the hard decisions out on AXI4-Stream. The recursions run on a 16-entry state register file whose entries the operation bundles name, and every register group of eight bits or more with a common enable sits behind a clock gate unless its enable is high in nearly every busy cycle. It holds about 30,700 logic cells besides the macros at a state-metric width of 10 bits, and it is hardened flat.

![Routed tdec](runs/tdec_final.png)

The picture shows the routed block of run 28 (flow of commit 0eb2ad1): the even extrinsic banks along the north edge, the odd banks along the south edge, the second-parity and window memories in the central band west of the decoder logic and the boundary memories at its east end. The die is 2658.24 µm × 2063.88 µm.

## Status

`tdec` passed sign-off in run 28: **SIGNOFF PASS, 29 checks passed**, with every own check passing. The run is `make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record` of commit f81c77a (whose flow is that of 0eb2ad1; the clone took the pending list of 6148b16 before the sign-off step) in the clone of run 26. Run 26 is a `make signoff` in a fresh clone with an empty build folder, and every stage before the ECO has the same inputs at 0eb2ad1, so run 28 kept their stamps and ran the ECO stage and everything after it on run 26's routed database (runs/26, runs/27, runs/28). It is therefore not one uninterrupted `make signoff` from an empty folder, and a clean run of the commit builds another routed database, since the tree stage's last mirroring pass is not repeatable. Release 1.0 is not made: at a release the main bench catches 25 of 30 mutants against the bar of 26, and the utilization is 53.28% against 52% (doc/release.rst). The figures below come from run 28 unless the source names another run; `runs/signoff.csv` is run 28's record. The commits after 6148b16 change documents and the record only.

The targets are listed below with their measured results.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Decode time, K = 6,144, 6 iterations | at most 38,400 cycles | 38,040 cycles | bench `test=workload`, run 28 |
| Bench on RTL | every run passes | 16 of 16 items, 12 runs including `test=rf` | sign-off bench, run 28 |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30 and 17 of 20 with the faulty-macro bench; 25 of 30 by the main bench alone, one short of the release bar | sign-off mutants, run 28; runs/15 |
| Coverage | 90% of lines and branches | 99.3% lines, 98.6% branches | sign-off coverage, run 28 |
| Logic cells | about 31,000 | 30,700 at W = 10 (33,115 at 11, 28,571 at 9) | sign-off size, run 28; width trial, runs/17 |
| Flops behind a register clock gate | gating throughout | 3,444 of 5,763 flop bits (59.8%), 66 register gates | `make census`, aa5a053 (RTL unchanged since) |
| Utilization, outline | 52%, about 1.3:1, outline fixed at freeze | 53.28% in the frozen outline (52.00% at freeze), core 1.30:1 | floorplan check, run 28 |
| Setup, slow corner, 5% OCV | no negative slack | met in both modes at every corner, +0.184 ns at slow | sign-off slack, run 28 |
| Hold, both modes, all corners | no negative slack | met in both modes at every corner, +0.013 ns at fast | sign-off slack, run 28 |
| Slew and capacitance | Liberty limits | no slew or load pin over at any corner | sign-off electrical, run 28 |
| Routing | no violations, no overflow | 0 routing violations, 3.94 m of wire; 3 global cells over capacity after the global-route repair (run 26), which detailed routing cleared | runs 26 and 28 |
| Clock slew and port skew | 150 ps at typical; port registers within 0.5 ns | 0 of 5,601 clock pins over (worst 83.8 ps); port skew 0.358 ns for `clk` at slow | sign-off clocks, run 28 |
| Static IR drop | at most 1.6% at the workload's power | 0.669% VSS (8.02 mV), 0.782% VDD (9.38 mV) at 71.49 mW | sign-off ir, run 28 |
| Idle power | at most 15% of full load | 4.12% | `make idle-final`, run 28 |
| Antenna, LVS | zero violations, clean | antenna 0 nets; LVS 13 of 13 items | sign-off, run 28 |
| DRC and fill density | clean on the filled GDS | clean: 862 rules of the kit's deck, density included | sign-off drc, run 28 |
| Spare cells | about 1.5%, every cell within 120 µm | 1.48% of the final logic, 126 groups of 96.16 µm², worst 112.7 µm | `make spares-check`, run 28 |
| Scan, reset, BIST | chains shift; no unknown control output; BIST fault seen | 8 of 8 chains (716 × 4, 717 × 3, 460); pass; pass on the final netlist | own checks, run 28 |
| Hand-off views | each read back against the final database | pins, netlists, Liberty at three corners and SDC views pass | `make view-checks`, run 28 |
| Whole sign-off | SIGNOFF PASS | run 28: SIGNOFF PASS, 29 passed, on run 26's routed database; run 27: SIGNOFF FAIL, 28 passed (1 load pin, 0.2 fF over) | runs/28, runs/27 |

The record check compares a run's figures with `runs/signoff.csv`. That file is written by `make signoff SIGNOFF_FLAGS=--record` (or `signoff run signoff/tdec.toml --record`), under which the record check is not applicable, and it is committed from a run that passes. Run 28 passed and wrote it, and it is committed.

## Runs

The runs that decided something are listed in `runs/runs.rst`, each with a short record. Run 13 is the last whole sign-off of the frozen RTL. Run 14 correlates the flow's timing with the sign-off command's on run 13's database, and run 16 records the repair stages that followed from it (every repair reads the SDC on its own parasitics, corner capacitance scaled as sign-off reads it, ECO rounds that keep the best database). Run 18 is the first build of the new RTL, stopped in global routing by congestion, which the lower placement density of commit aa5a053 removes. Run 19 is the build of commit aa5a053 through the sign-off command. Run 20 traces run 19's clock-slew, port-skew and setup misses to the tree builder's placement of buffers around the macros and to checks that the repair stages did not time, and run 21 is the clean `make signoff` of the fixes. Run 22 traces run 21's misses, adds guard buffers at macro pins, hold padding in the later ECO rounds and a full global route of the repaired placement, and is the clean `make signoff` of them. Run 23 legalizes the ECO's cells with their neighbours free to shift, which removed run 22's clock and capacitance misses, and run 24 adds driver buffers on long routed nets, which removed run 23's slew misses. Run 25 guards macro outputs within the repair's margin of their load limits, which removed run 24's capacitance miss, and changes the rule that keeps an ECO round; run 26 is a clean build with those changes, whose second ECO round moved misses to BIST address pins that the repair had buffered again; run 27 holds such nets during the repair and lets a round that trades misses start the next one, and leaves one load pin at W1's capture clock gate; run 28 adds a clock buffer beside that gate and passes sign-off.

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; `signoff help` documents it), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, SBY with ABC for the mutant proofs, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT`. The flow reads the kit's cells and SRAM views where they lie and copies none of them.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the lock, design and bench checks, the mutants, the coverage, the four-state reset check, the flow through placement, the early sign-off on the placed database and the floorplan check. `.ci/run` runs it as `make -j2 ci NUM_CORES=8`, so the functional checks run beside the flow. Other targets:

| Target | What it does |
|---|---|
| `make` | the whole flow to the filled GDS and the hand-off views |
| `make signoff` | rebuilds everything, then runs the sign-off command beside the own checks and ends with their verdicts |
| `make bench`, `mutants`, `coverage` | the functional sign-off groups |
| `make cases`, `model-test` | the test vectors in `tests/cases/` from the reference model, and the model's self-test |
| `make unit` | the unit, core, memory, BIST, decode, FIFO and register-file benches in `tests/unit/` |
| `make census` | the register census: flops grouped by clock and enable |
| `make formal` | the equivalence proofs of surviving mutants in `formal/` |
| `make bist-fault`, `bist-fault-final` | the faulty-macro BIST runs on the RTL and on the final netlist |
| `make reset-check [NETLIST=file.v]` | the four-state reset simulation of the RTL or of a netlist |
| `make synth`, `floorplan`, `pdn`, `place`, `spares`, `scan`, `cts`, `groute`, `decap`, `route`, `eco`, `final`, `gds` | the flow stages in order; each reruns when the content of its inputs changes |
| `make views` | the hand-off views in `build/flow/tdec/views/` (GDS, LEF, Liberty and SPEF per corner, netlists, CDL, SDC per mode and corner, spare-cell map) |
| `make view-checks`, `view-faults` | each view read back against the final database, and each check shown to catch a planted fault |
| `make own-checks` | floorplan, spare-cell, decap, scan-shift, four-state reset, idle-power, faulty-macro and view checks on the final build |
| `make early`, `floorplan-check`, `gds-density` | early sign-off, floorplan targets, and the kit's density deck on the final GDS |
| `scripts/width_trial.sh` | synthesis cell counts at W = 9, 10 and 11 |

Build results go to `build/`, which is never committed.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `tdec_pkg.sv` sets `STATE_METRIC_WIDTH` |
| `tb/` | the self-checking top-level testbench and the faulty-macro bench |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/` | generated test vectors in `cases/`, unit benches in `unit/`, the benches of the reset, power, scan, BIST-fault and view checks |
| `formal/` | mutant patches, proof harnesses and the proof script |
| `constraints/` | the SDC of the `func` and `shift` modes |
| `flow/` | synthesis settings, the OpenROAD stages, the GDS stream and fill, the views |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, tapeout checklist and release notes |
| `runs/` | run table, run records and the layout pictures |
