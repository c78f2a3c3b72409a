# Faille-TDEC

Faille-TDEC is a radix-4 max-log-MAP turbo decoder for LTE Cat-1 in IHP SG13G2 at 100 MHz. The block `tdec` loads a code block of up to 6,144 bits from the demapper over an asynchronous LLR stream, decodes it in place on 13 SRAM macros with up to 8 iterations, and streams the hard decisions out on AXI4-Stream. The recursions run on a 16-entry state register file whose entries the operation bundles name, and every register group of eight bits or more with a common enable sits behind a clock gate unless its enable is high in nearly every busy cycle. It holds about 30,700 logic cells besides the macros at a state-metric width of 10 bits, and it is hardened flat.

![Routed tdec](runs/tdec_final.png)

The picture shows the routed block of run 29 (commit 631baaa), drawn by `make layout_image`: the even extrinsic banks along the north edge, the odd banks along the south edge, the second-parity and window memories in the central band west of the decoder logic and the boundary memories at its east end. The die is 2658.24 µm × 2063.88 µm.

## Status

`tdec` passed sign-off at release 1.0, commit 631baaa, and it is not signed off for release (below). Run 29, one uninterrupted `make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record` of commit 631baaa in a fresh clone with an empty build folder, gave **SIGNOFF PASS, 29 checks passed** (not applicable: frozen, rebuilt, levels, faults, record), and every own check passed (runs/29_clean_release_run.rst). It took 2 h 11 min on 14 threads, by its logs: 43 minutes to the routed database, 46 for the ECO rounds, 6 for the GDS, fill and views, and 36 for the own checks and the sign-off command side by side. Every figure below comes from run 29 unless its source names another run, and `runs/signoff.csv` is run 29's record.

Release 1.0 is the design of commit 631baaa as run 29 built it (doc/release.rst). Two targets are missed at the release and stay open: at a release only the main testbench counts, and it catches 25 of the 30 mutants drawn over all modules against the bar of 26, so `signoff run signoff/tdec.toml --release` on run 29's build gives SIGNOFF FAIL with 29 passed and the mutants check failed; and the utilization at the floorplan is 53.28% against the specification's 52%, because the outline stays as frozen. The commits from 631baaa to e5d7cce change documents, the run record, `.ci/run`, the wording of `signoff/pending`, the sign-off recipe of the Makefile so that `make -n signoff` no longer starts the sign-off command, and the mutant proofs in `formal/` with the `make formal` target (run 30); no stage of the flow reads any of them. The commits after e5d7cce change the flow (below), and the design that they build is not signed off.

**The flow at the head of `main` does not build a signed-off block.** Commits b8221bf to e544ae5 change the flow after release 1.0 to make the build repeat byte for byte and to take the largest misses out of the routed database. Run 35 built that flow twice, side by side in two fresh clones with empty build folders on 7 flow threads (commit 8028bc4 to the routed database and e544ae5, whose only change is in the ECO stage, from the ECO on): every file the two builds wrote, from the synthesized netlist through `final.odb`, `final.gds` and every view, has the same sha256 (runs/35_release_build.rst). The ECO rounds met every view within their margins with no slew or load pin over (setup +0.099 ns, hold +0.030 ns at fast), and every own check passed, but the sign-off command gave **SIGNOFF FAIL, 28 passed, clocks failed**: the port skew of `clk` at slow is 0.657 ns against 0.5 at `core.O0.rd_data[8]`, a capture register of O0 that ends scan chain 1, and one clock pin, `core.decode.backward[67]`, left on a trunk net of the tree, has 167.5 ps of slew at typical against 150. So release 1.1 is not made (doc/release.rst, Section 1), and release 1.0 below stays the released design; every figure of the table comes from its run 29. Commit 0dff08b, after run 35, changes the scan stitching for the first clock item and has not been built through.

The targets are listed below with their measured results (release 1.0, run 29).

| Target | Requirement | Measured | Result | Source |
|---|---|---|---|---|
| Decode time, K = 6,144, 6 iterations | at most 38,400 cycles | 38,040 cycles | pass | bench `test=workload`, run 29 |
| Bench on RTL | every run passes | 16 of 16 items, 12 runs including `test=rf` | pass | sign-off bench, run 29 |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30 and 17 of 20 with the faulty-macro bench; 25 of 30 (83.3%) by the main bench alone | pass; miss at a release | sign-off mutants, run 29; runs/15_mutant_survivors.rst |
| Coverage | 90% of lines and branches | 99.3% lines, 98.6% branches | pass | sign-off coverage, run 29 |
| Logic cells | about 31,000 | 30,700 at W = 10 (33,115 at 11, 28,571 at 9) | pass | sign-off size, run 29; width trial, runs/17_width_trial.rst |
| Flops behind a register clock gate | gating throughout | 3,444 of 5,763 flop bits (59.8%), 66 register gates | pass | `make census`, run 29's clone |
| Utilization, outline | 52%, about 1.3:1, outline fixed at freeze | 53.28% in the frozen outline (52.00% at freeze), core 1.30:1 | miss (listed) | floorplan check, run 29 |
| Setup, slow corner, 5% OCV | no negative slack | +0.199 ns at slow; met in both modes at every corner | pass | sign-off slack, run 29 |
| Hold, both modes, all corners | no negative slack | +0.047 ns slow, +0.047 ns typical, +0.030 ns fast | pass | sign-off slack, run 29 |
| Slew and capacitance | Liberty limits | no slew or load pin over at any corner | pass | sign-off electrical, run 29 |
| Routing | no violations, no overflow | 0 routing violations, 3.94 m of wire; 0 global cells over capacity | pass | sign-off routing; `groute.log`, run 29 |
| Clock slew and port skew | 150 ps at typical; port registers within 0.5 ns | worst 77.7 ps, 0 of 5,601 clock pins over; port skew 0.379 ns for `clk` at slow | pass | sign-off clocks, run 29 |
| Static IR drop | at most 1.6% at the workload's power | 0.675% VSS (8.09 mV), 0.783% VDD (9.40 mV) at 71.53 mW | pass | sign-off ir, run 29 |
| Idle power | at most 15% of full load | 4.12% (2.10 mW against 51.05 mW, standard cells) | pass | `make idle-final`, run 29 |
| Antenna, LVS | zero violations, clean | antenna 0 nets; LVS 13 of 13 items | pass | sign-off, run 29 |
| DRC and fill density | clean on the filled GDS | clean: 862 rules of the kit's deck, density included | pass | sign-off drc, run 29 |
| Spare cells | about 1.5%, every cell within 120 µm | 1.48% of the final logic, 126 groups of 96.16 µm², worst 112.7 µm | pass | `make spares-check`, run 29 |
| Scan, reset, BIST | chains shift; no unknown control output; BIST fault seen | 8 of 8 chains (716 × 4, 717 × 3, 460); pass; all 13 macros fail BIST under a fault on the final netlist | pass | own checks, run 29 |
| Hand-off views | each read back against the final database | pins, netlists, Liberty at three corners and SDC views pass | pass | `make view-checks`, run 29 |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed | pass | run 29 |

Open items:

- The head's build does not pass sign-off (above, runs/35_release_build.rst, Section 7): the clocks check fails on the port skew of `clk` (0.657 ns against 0.5 at slow; the chain end `core.O0.rd_data[8]` sits behind O0's capture clock gate, whose branch arrives 0.657 ns before the mean) and on the slew of `core.decode.backward[67]`'s clock pin (167.5 ps against 150 at typical), which the global-route stage found no leaf for within 120 µm and left on the trunk net. Both come from the scan, clock-tree and global-route stages. Since commit 0dff08b no scan chain begins or ends on a capture register, which on the clock-tree stage's estimate put the ends of the `clk` chains at 3.694 to 4.028 ns against build A's 3.406 to 3.923 ns; that commit was not built through to sign-off. A clock buffer of its own for each register left on a trunk net was tried at global route and not kept, since it went to 14 registers where one had missed (runs/35_release_build.rst, Section 9).
- The routed database still carries misses for the ECO rounds (run 35: setup -0.371 ns, hold -0.090 ns, 14 slew and 20 load pins at slow; the load pins are capture-register outputs, no macro pin). Two ECO rounds closed them. The rows between W0 and W1 are 83% full at global route, with 63 of the tree's delay buffers among them, so repaired cells there find little room (runs/35_release_build.rst, Section 2). A second electrical repair on the final global routes was tried and overfilled the routes (runs/33_placement_trials.rst). The configuration copy's registers (`core.block_cfg`) still drive their loads from the edge of their loads' box nearest the front end; placing them at the centre of their loads was tried and not kept (run 33).
- Mutants at a release: 25 of 30 by the main bench against 26. Survivors 4, 14, 19 and 20 are proved unobservable at unit level (runs/30_mutant_proofs.rst), which does not change the count, and mutant 30 (W2 out of BIST) is caught only by the faulty-macro bench, which the design check keeps out of the main bench (runs/15_mutant_survivors.rst; `signoff/pending`).
- Utilization: 53.28% against 52% in the frozen outline (`signoff/pending`).
- Capture registers: at the head, W1's and O0's capture groups and clock gates are placed in front of their pins (all within 49.4 µm in runs 34 and 35, from a mean of 221.6 and 243.6 µm); the other eleven groups stay where the placer puts them (a mean of 60 to 105 µm). A resized capture register that finds no room within the reach goes back to its former master at its place, in the global-route stage and in the ECO rounds, and its load is then left to the ECO's driver buffers (run 35). In release 1.0 W1's registers lay away from W1's pins, its capture clock gate drove 232 fF, and hold there was met by hold buffers.
- Repeatable build: closed at the head through the views. Every legalization runs in a fresh session of one thread, since the detailed placer gave two placements of identical databases inside a session (runs/32_repeatable_eco.rst), and every SPEF has a fixed date line; run 35's two builds were equal in every file they wrote, through `final.odb`, `final.gds` and every view. Builds at other thread counts were not compared, and no build of e544ae5 ran wholly from an empty folder (its ECO and later stages ran in folders whose earlier stages 8028bc4 had built, by equal inputs). Release 1.0's own build is not repeatable (run 31).
- The sign-off's DRC and LVS do not look inside the kit's four SRAM masters.

The record check compares a run's figures with `runs/signoff.csv`. That file is written by `make signoff SIGNOFF_FLAGS=--record` (or `signoff run signoff/tdec.toml --record`), under which the record check is not applicable, and it is committed from a run that passes. A plain `make signoff` compares its main figures with run 29's: each within 2%, and a slack within 2% of the period.

## Runs

The runs that decided something are listed in `runs/runs.rst`, each with a short record. Run 13 is the last whole sign-off of the frozen RTL. Run 14 correlates the flow's timing with the sign-off command's on run 13's database, and run 16 records the repair stages that followed from it (every repair reads the SDC on its own parasitics, corner capacitance scaled as sign-off reads it, ECO rounds that keep the best database). Run 18 is the first build of the new RTL, stopped in global routing by congestion, which the lower placement density of commit aa5a053 removes. Run 19 is the build of commit aa5a053 through the sign-off command. Run 20 traces run 19's clock-slew, port-skew and setup misses to the tree builder's placement of buffers around the macros and to checks that the repair stages did not time, and run 21 is the clean `make signoff` of the fixes. Run 22 traces run 21's misses, adds guard buffers at macro pins, hold padding in the later ECO rounds and a full global route of the repaired placement, and is the clean `make signoff` of them. Run 23 legalizes the ECO's cells with their neighbours free to shift, which removed run 22's clock and capacitance misses, and run 24 adds driver buffers on long routed nets, which removed run 23's slew misses. Run 25 guards macro outputs within the repair's margin of their load limits, which removed run 24's capacitance miss, and changes the rule that keeps an ECO round; run 26 is a clean build with those changes, whose second ECO round moved misses to BIST address pins that the repair had buffered again; run 27 holds such nets during the repair and lets a round that trades misses start the next one, and leaves one load pin at W1's capture clock gate; run 28 adds a clock buffer beside that gate and passes sign-off on run 26's routed database. Run 29 is the clean, uninterrupted `make signoff` of commit 631baaa, which reads bracketed instance names as the database holds them, and passes sign-off. Run 30 corrects the miter of the mutant proofs, which had ignored every output bit where the RTL gave 0, and runs every proof and check again: mutant 4 is now proved at unit level. Run 31 repeats run 29 as a plain `make signoff` of a fresh clone and passes sign-off and the record check with another ECO outcome. Run 32 finds where two builds of one commit part: the detailed placer's rip-up and replace in the ECO's legalization gives different placements of identical databases inside a session and one in a fresh session. Run 33 judges capture-group placement, the configuration copy and a second electrical repair at global route. Run 34 builds the head of that work twice side by side: every database is equal in both builds through the first ECO round, and both stop in the final stage. Run 35 traces run 34's 0.443 pF net to a shifted neighbour whose long net was routed again, keeps such neighbours in place and resized capture registers at their pins, and builds the head twice: both builds are equal through every view, and the sign-off fails on the clock port skew and one clock pin's slew.

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; `signoff help` documents it), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, SBY with ABC for the mutant proofs, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, a Python with the `klayout` module in `$PYTHON_EXE` for the GDS stream and fill, and the IHP SG13G2 PDK in `$PDK_ROOT`. Run 29 used OpenROAD 26Q2, Yosys 0.69+post, KLayout 0.30.8, Verilator 5.046, Icarus Verilog 13.0, SBY 0.68 and `signoff` 1.6d. The flow reads the kit's cells and SRAM views where they lie and copies none of them.

## Use

The test command, which CI runs through `.ci/run`, is:

    make -j2 ci NUM_CORES=8

It runs the lock, design and bench checks, the mutants, the coverage, the four-state reset check, the flow through placement, the early sign-off on the placed database and the floorplan check, with the functional checks beside the flow; a local run of `.ci/run` with an empty HOME in a fresh clone of 6db4c99 passed in 19 min. The lock check compares the locked limits in `signoff/` with the specification's copy where the sign-off command finds one. `make signoff` of release 1.0's commit took a little over two hours on 14 threads (`NUM_CORES=14`, run 29). At the head every flow stage runs on `FLOW_THREADS` = 7 threads whatever `NUM_CORES` says, since a repeatable build was shown at that count only (run 34); `NUM_CORES` sets the sign-off command's and the own checks' jobs. In run 35 the flow took 2 h 53 min from the start to the views on 7 threads, its stop and restart at the ECO stage included, with two builds side by side (10 min synthesis, 49 detailed route, 84 the two ECO rounds, by build A's files), and the sign-off command another 41 min beside the own checks. Other targets:

| Target | What it does |
|---|---|
| `make` | the whole flow to the filled GDS and the hand-off views, every stage on `FLOW_THREADS` = 7 threads |
| `make release-check` | compares the build's final database, GDS, netlist, SPEF and every view with the release's sha256 list, `release/tdec.sha256`, and fails on a missing or different file; no list is committed until a release build passes (seen to pass on a list of run 29's build and to fail with one hash changed) |
| `make release-files` | writes that list and the released abstracts (`release/abstracts/`) from the build, for a release commit |
| `make signoff` | rebuilds everything, then runs the sign-off command beside the own checks and ends with their verdicts |
| `make bench`, `mutants`, `coverage` | the functional sign-off groups |
| `make cases`, `model-test` | the test vectors in `tests/cases/` from the reference model, and the model's self-test |
| `make unit` | the unit, core, memory, BIST, decode, FIFO and register-file benches in `tests/unit/` |
| `make census` | the register census: flops grouped by clock and enable |
| `make formal` | the equivalence proofs of surviving mutants in `formal/`, and the check patches that each proof harness must see |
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
