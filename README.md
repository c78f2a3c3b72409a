# Faille-TDEC

Faille-TDEC is a radix-4 max-log-MAP turbo decoder for LTE Cat-1 in IHP SG13G2 at 100 MHz. The block `tdec` loads a code block of up to 6,144 bits from the demapper over an asynchronous LLR stream, decodes it in place on 13 SRAM macros with up to 8 iterations, and streams the hard decisions out on AXI4-Stream. The recursions run on a 16-entry state register file whose entries the operation bundles name, and every register group of eight bits or more with a common enable sits behind a clock gate unless its enable is high in nearly every busy cycle. It holds about 30,700 logic cells besides the macros at a state-metric width of 10 bits, and it is hardened flat.

![Routed tdec](runs/tdec_final.png)

The picture shows the routed block of run 19 (commit aa5a053, the W = 10 netlist with the state register file and the clock gates): the even extrinsic banks along the north edge, the odd banks along the south edge, the second-parity and window memories in the central band west of the decoder logic and the boundary memories at its east end. The die is 2658.24 µm × 2063.88 µm.

## Status

The design is **not signed off**. The figures come from commit aa5a053 (functional figures, and the physical build of run 19); the commits after it change documents, the CI command line, the mutant proof list and the pending list only. The RTL was reopened after its freeze by a review of the frozen RTL against the requirements (design review rows C1 to C3): the 16-entry state register file, register clock gating throughout, a four-stage extrinsic unit and a state-metric width of 10 bits, with the outline kept as frozen. The functional figures below come from commit aa5a053. The physical figures of the new RTL come from run 19, a build of commit aa5a053 through `make signoff` in a work-tree build folder (not a fresh clone), which is described under Runs. Figures of the frozen RTL (run 13, commit f01d936) are marked as such. Every miss stands in `signoff/pending` with its figure.

The targets are listed below with their measured results.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Decode time, K = 6,144, 6 iterations | at most 38,400 cycles | 38,040 cycles | bench `test=workload`, aa5a053 |
| Bench on RTL | every run passes | 16 of 16 items, 12 runs including `test=rf` | `make bench`, aa5a053 |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30 and 17 of 20 with the faulty-macro bench; 25 of 30 by the main bench alone, one short of the release bar | `make mutants`, 1f7f838 (runs/15) |
| Coverage | 90% of lines and branches | 99.3% lines, 98.6% branches | `make coverage`, 1f7f838 |
| Logic cells | about 31,000 | 30,704 at W = 10 (33,115 at 11, 28,571 at 9) | width trial, runs/17 |
| Flops behind a register clock gate | gating throughout | 3,444 of 5,763 flop bits (59.8%), 66 register gates | `make census`, aa5a053 |
| Utilization, outline | 52%, about 1.3:1, outline fixed at freeze | 53.28% in the frozen outline (52.00% at freeze), core 1.30:1 | floorplan, runs/18 |
| Setup, slow corner, 5% OCV | no negative slack | -0.297 ns, 2 of 12,842 endpoints (reset to one register gate's enable, window-buffer select); run 13: -0.779 ns | sign-off slack, run 19, aa5a053 |
| Hold, both modes, all corners | no negative slack | met; run 13: -0.162 ns | sign-off slack, run 19 |
| Slew and capacitance | Liberty limits | 31 slew and 2 capacitance pins over at slow; run 13: 44 and 12 | sign-off electrical, run 19 |
| Routing | no violations, no overflow | 0 overflow after 15 congestion iterations, 0 routing violations | run 19 |
| Clock slew and port skew | 150 ps at typical; port registers within 0.5 ns | 46 clock pins behind register gates up to 401.8 ps; 0.577 ns on 4 port registers | sign-off clocks, run 19 |
| Static IR drop | at most 1.6% at the workload's power | 0.68% VSS, 0.58% VDD | sign-off ir, run 19 |
| Idle power | at most 15% of full load | 4.16% | `make idle-final`, run 19 |
| Antenna, LVS | zero violations, clean | pass, LVS 13 of 13 | sign-off, run 19 |
| DRC and fill density | clean on the filled GDS | 3 of 5 items: Metal2 and Metal3 density 20.9% to 24.3% in two 800 µm windows against 25% | sign-off drc, run 19 |
| Spare cells | about 1.5%, every cell within 120 µm | 126 groups of 78.02 µm², worst 112.6 µm, but 1.22% of the final logic area | `make spares-check`, run 19 |
| Scan, reset, BIST | chains shift; no unknown control output; BIST fault seen | 8 of 8 chains; pass; pass on the final netlist | own checks, run 19 |
| Whole sign-off | SIGNOFF PASS | run 19: SIGNOFF FAIL, 25 passed; drc, slack and clocks failed, electrical and record open; run 13 (frozen RTL): SIGNOFF FAIL, 26 passed | runs/13, runs/19 |

## Runs

The runs that decided something are listed in `runs/runs.rst`, each with a short record. Run 13 is the last whole sign-off of the frozen RTL. Run 14 correlates the flow's timing with the sign-off command's on run 13's database, and run 16 records the repair stages that followed from it (every repair reads the SDC on its own parasitics, corner capacitance scaled as sign-off reads it, ECO rounds that keep the best database). Run 18 is the first build of the new RTL, stopped in global routing by congestion, which the lower placement density of commit aa5a053 removes. Run 19 is the build of commit aa5a053 through the sign-off command.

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
