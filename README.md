# Faille-TDEC

Faille-TDEC is a radix-4 max-log-MAP turbo decoder for LTE Cat-1 in IHP SG13G2 at 100 MHz. The block `tdec` loads a code block of up to 6,144 bits from the demapper over an asynchronous LLR stream, decodes it in place on 13 SRAM macros with up to 8 iterations, and streams the hard decisions out on AXI4-Stream. A dropped block is answered with one error beat, which from release 1.2 on carries its cause (configuration, framing or LLR-side reset) in `hd_tdata[1:0]`. The recursions run on a 16-entry state register file whose entries the operation bundles name, and every register group of eight bits or more with a common enable sits behind a clock gate unless its enable is high in nearly every busy cycle. It holds about 30,700 logic cells besides the macros at a state-metric width of 10 bits, and it is hardened flat.

![Routed tdec](runs/tdec_final_36.png)

The picture shows the routed block of run 36 (commit 9bce962, build B), release 1.1, drawn by `make layout_image`; release 1.2 keeps its cells and changes wires of 50 nets only: the even extrinsic banks along the north edge, the odd banks along the south edge, the second-parity and window memories in the central band west of the decoder logic and the boundary memories at its east end. The die is 2658.24 µm × 2063.88 µm.

## Status

At the head the flow puts an antenna diode beside every SRAM input, every input port and every cell input on a port's net (`flow/diodes.tcl`; Faille-TDEC Specification, Section 11.2), and `make antenna-gds` measures the filled GDS with the metal and gates inside the SRAMs, which the sign-off command's antenna check does not see. Measured so outside the project, the layouts of releases 1.1 and 1.2 (the builds of commit 3ccfef9) break the antenna rule on four SRAM input nets (O0 `B_ADDR[9]` 263 and `A_BIST_ADDR[0]` 241 on Metal3, B1 `A_BIST_ADDR[7]` 230 and B0 `A_BIST_ADDR[6]` 224 on Metal4, against 200). The head's build with the diodes now passes global routing, with none of its global cells over capacity on either route, and detailed routing with 0 violations, since the global router takes 0.05 of Metal5's capacity off in place of 0.15 (runs/40_channel_capacity.rst). A GDS of that routed database, streamed and filled in a copy of the flow whose final stage reports a pin without a diode instead of stopping, passed `make antenna-gds`'s check: 31 rules, 0 markers (run 40, Section 6). That layout is not finished, and the head gives no signed-off layout yet: its one ECO round came out worse than the routed database (setup 1.723 ns short at slow against 0.248 ns), so the routed database, with setup 0.248 ns and hold 0.201 ns short, stayed the ECO database, and the final stage stopped on one port cell 22.54 µm from its diode, whose diode the detailed-route stage's antenna repair had moved; holding the diodes and port cells through that stage's legalization alone left the same pin at the same distance, and the stage now holds them from before the antenna repair (run 40, Section 5). No build of that last change has finished, so `make` at the head is not shown to give a layout. Every other figure below comes from the release builds, without the diodes, as each row names.

Release 1.2 sends the cause of a dropped block on the error beat, as a metal-only ECO of release 1.1 on its spare cells (doc/release.rst, Section 1; Faille-TDEC Specification, Section 16). It is commit 57a1240 as run 37 built it, and the release 1.2 figures below come from that run. Run 37 rebuilt release 1.1 with `make NUM_CORES=7` in a fresh clone from an empty build folder (its 23 release files equal release 1.1's list) and built release 1.2 on that database with `eco/eco.mk`: 19 spare cells of 10 groups wired in metal, 0 cells added, removed, moved or resized, 50 nets routed again, of which 10 untouched nets were released from the held wiring. The sign-off of `signoff/tdec_eco.toml` gave **SIGNOFF PASS, 30 checks passed**, with `frozen` (0 cells added, removed, moved or resized), `equiv` and `rtl` passing, and every own check of the ECO build passed; the ECO stage run twice from one release 1.1 database gave the same sha256 in all 23 release files, and release 1.1's configuration on the rebuilt database gave SIGNOFF PASS with 31 passed (runs/37_cause_eco.rst). Its files are listed in `release/1.2/tdec.sha256` and its abstracts committed in `release/1.2/abstracts/`. No `make signoff` ran from an empty build folder at the release 1.2 commit, so that step of the release stays open; the two misses below stay listed.

`tdec` passed sign-off at release 1.1, commit 9bce962, and it is not signed off for release (below). Run 36 built that commit twice, side by side in two fresh clones on 7 flow threads: A by `make signoff NUM_CORES=7 SIGNOFF_FLAGS=--record`, B by `make NUM_CORES=7`. Build A gave **SIGNOFF PASS, 29 checks passed** (not applicable: frozen, rebuilt, levels, faults, record), and every own check passed; every file of the two builds, from the synthesized netlist through `final.odb`, `final.gds` and every view, has the same sha256 (runs/36_release_build.rst). Both builds ran synthesis through detailed routing at 019cce7, whose stage inputs there are equal to 9bce962's, and were started again at the ECO stage at 9bce962 after the first ECO round had stopped with GRT-0703. A third fresh clone, C, then ran `make NUM_CORES=7` of 9bce962 wholly from an empty folder (2 h 31 min beside another build): all 45 files equal to A's, and the release list checks 23 of 23 against it (runs/36_release_build.rst, Section 9). Build A took 58 min from synthesis to the routed database, 72 min for the two ECO rounds, 9 min for the GDS, fill and views, and 34 min for the sign-off command beside the own checks. Every figure below comes from run 36 unless its source names another run, and `runs/signoff.csv` is run 36's record.

Release 1.1 is the design of commit 9bce962 as run 36 built it (doc/release.rst, Section 1). Its list of release files with their sha256 is `release/tdec.sha256`, and its abstracts, `tdec.lef` and the Liberty views of the three corners, are committed in `release/abstracts/` and named in `[[rebuilt]]` of `signoff/tdec.toml`, so that a sign-off of a rebuild fails when the abstracts differ; on build B, `signoff run signoff/tdec.toml --only rebuilt` with them passed 4 of 4 items, and `make release-check` passed. The commit after 9bce962 adds those files and the record; no flow stage reads them. Two targets are missed at the release and stay open, as at release 1.0: at a release only the main testbench counts, and it catches 25 of the 30 mutants drawn over all modules against the bar of 26 (release 1.0's release run; the RTL and benches are unchanged, and `signoff run --release` was not run on run 36's build); and the utilization at the floorplan is 53.28% against the specification's 52%, because the outline stays as frozen. Release 1.0 (commit 631baaa, run 29) is recorded in doc/release.rst, Section 2.

The targets are listed below with their measured results for release 1.1 (run 36); release 1.2's figures (run 37) follow in the last rows and in runs/37_cause_eco.rst. Release 1.2 changes only wires, so the functional, size, floorplan and power targets hold as for release 1.1, measured again in run 37 where a row says so.

| Target | Requirement | Measured | Result | Source |
|---|---|---|---|---|
| Decode time, K = 6,144, 6 iterations | at most 38,400 cycles | 38,040 cycles | pass | bench `test=workload`, run 36 |
| Bench on RTL | every run passes | 16 of 16 items, 12 runs including `test=rf` | pass | sign-off bench, run 36 |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30 and 17 of 20 with the faulty-macro bench; 25 of 30 (83.3%) by the main bench alone | pass; miss at a release | sign-off mutants, run 36; main bench alone, run 29; runs/15_mutant_survivors.rst |
| Coverage | 90% of lines and branches | 99.3% lines, 98.6% branches | pass | sign-off coverage, run 36 |
| Logic cells | about 31,000 | 30,700 at W = 10 (33,115 at 11, 28,571 at 9) | pass | sign-off size, run 36; width trial, runs/17_width_trial.rst |
| Flops behind a register clock gate | gating throughout | 3,444 of 5,763 flop bits (59.8%), 66 register gates | pass | `make census`, run 29's clone (RTL unchanged since) |
| Utilization, outline | 52%, about 1.3:1, outline fixed at freeze | 53.28% in the frozen outline (52.00% at freeze), core 1.30:1 | miss (listed) | floorplan check, run 36 |
| Setup, slow corner, 5% OCV | no negative slack | +0.105 ns at slow; met in both modes at every corner | pass | sign-off slack, run 36 |
| Hold, both modes, all corners | no negative slack | +0.060 ns slow, +0.060 ns typical, +0.030 ns fast | pass | sign-off slack, run 36 |
| Slew and capacitance | Liberty limits | no slew, load or fanout pin over at any corner | pass | sign-off electrical, run 36 |
| Routing | no violations, no overflow | 0 routing violations, 3.90 m of wire; 0 global cells over capacity | pass | sign-off routing; `groute.log`, run 36 |
| Clock slew and port skew | 150 ps at typical; port registers within 0.5 ns | worst 88.5 ps, 0 of 5,601 clock pins over; port skew 0.393 ns for `clk` at slow | pass | sign-off clocks, run 36 |
| Static IR drop | at most 1.6% at the workload's power | 0.691% VSS (8.29 mV), 0.582% VDD (6.98 mV) at 67.58 mW | pass | sign-off ir, run 36 |
| Idle power | at most 15% of full load | 4.93% (2.33 mW against 47.22 mW, standard cells) | pass | `make idle-final`, run 36 |
| Antenna, LVS | zero violations, clean | antenna 0 nets in sign-off; on the GDS with the SRAMs' own metal and gates, 4 SRAM input nets over 200 (224 to 263) in the layouts of releases 1.1 and 1.2; 0 markers on the GDS of the head's routed database with the diodes (not a finished layout); LVS 13 of 13 items | antenna: miss at releases 1.1 and 1.2, open at the head; LVS pass | sign-off, run 36; GDS figures of the releases measured outside the project, run 39; `make antenna-gds` on the head's routed database, run 40 |
| DRC and fill density | clean on the filled GDS | clean: 862 rules of the kit's deck, density included | pass | sign-off drc, run 36 |
| Spare cells | about 1.5%, every cell within 120 µm | 1.50% of the final logic, 126 groups of 96.16 µm², worst 112.7 µm | pass | `make spares-check`, run 36 |
| Scan, reset, BIST | chains shift; no unknown control output; BIST fault seen | 8 of 8 chains (716 × 4, 717 × 3, 460); pass; all 13 macros fail BIST under a fault on the final netlist | pass | own checks, run 36 |
| Hand-off views | each read back against the final database | pins, netlists, Liberty at three corners and SDC views pass | pass | `make view-checks`, run 36 |
| Repeatable build | `make` gives the released hashes | three builds equal in all 45 files through the views, one wholly from an empty folder, 7 flow threads | pass | run 36 |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed | pass | run 36 |
| Release 1.2: error-beat cause | 01, 10, 11 per cause and ranking | every cause and meeting case in the patched bench (16 of 16 items), on the final netlist 6 of 6 cause runs | pass | sign-off bench, `eco/cause_final.sh`, run 37 |
| Release 1.2: metal-only | no cell added, removed, moved or resized | 0, 0, 0, 0; 50 nets routed again; base layers, TopMetal1 and TopMetal2 unchanged | pass | sign-off frozen, run 37 |
| Release 1.2: timing | no negative slack | setup +0.099 ns at slow, hold +0.027 ns at fast, no electrical pin over | pass | sign-off, run 37 |
| Release 1.2: whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed, equiv and rtl included | pass | run 37 |

Open items:

- Antenna: the layouts of releases 1.1 and 1.2 break the antenna rule on four SRAM input nets when the GDS is measured with the SRAMs' own metal and gates (above); a metal-only ECO cannot add the diodes, and the releases are rebuilt from their own commits. The head's flow adds them and routes (run 40), and the GDS of its routed database passed `make antenna-gds`'s check with 0 markers, but the head has no finished layout: its first ECO round lost 1.7 ns of setup on `core.decode` paths, whose cause was not traced, while six guard buffers of W0's and W1's pins found no room in the W0 to W1 channel's rows and were placed 160 to 215 µm away; the routed database kept setup 0.248 ns and hold 0.201 ns short at slow, with 8 slew and 11 load pins over. No sign-off, view, release 1.2 ECO build or `make antenna-gds` of a finished layout with the diodes has run, and the release lists and abstracts are release 1.1's and 1.2's, so a sign-off of the head's build would fail the rebuilt check too. The diodes on the clock pins of the macros and the clock ports are added after the clock tree, since the tree's latency balancing stopped on a diode on a clock net. The diodes on cell inputs that an SRAM output drives were left out on reasoning (the LEF gives each output pin its driver's diffusion on Metal2); the GDS check of run 40 found no marker without them.
- Release 1.2: no `make signoff` ran to its end from an empty build folder at a release 1.2 commit; release 1.1 was rebuilt from empty and the ECO was built and signed off on that build (run 37). Run 38, `make signoff NUM_CORES=7` of 29ebc6a in a fresh clone from an empty folder, wrote every file through the views equal to run 36's (release 1.1's list 23 of 23) and was stopped during release 1.1's sign-off, before the ECO build, because the flow ran at about half of run 36's speed (5 h 23 min to the views). 10 untouched nets, one of them a clock leaf, were released from the held wiring and routed again; unpatched paths lost 6 ps of setup at slow and 3 ps of hold at fast; the 19 patch cells are outside the scan chains.

- Repeatable build: three builds of 9bce962 were equal in every file they wrote (run 36): A and B were restarted at the ECO stage after running the stages before it at 019cce7, by equal stage inputs, and C ran wholly from an empty folder. Builds at other thread counts were not compared. Build D, `make signoff NUM_CORES=7` of the release commit bee31b6 wholly from an empty folder, wrote the same 45 files and gave SIGNOFF PASS with 31 passed, the rebuilt and record checks included, and every own check passed (runs/36_release_build.rst, Section 9). Every legalization runs in a fresh session of one thread, since the detailed placer gave two placements of identical databases inside a session (runs/32_repeatable_eco.rst), and every SPEF has a fixed date line. Release 1.0's own build is not repeatable (run 31).
- The routed database still carries misses for the ECO rounds (run 36: setup -0.774 ns, hold -0.266 ns at fast, 9 slew and 19 load pins at slow; the slew pins are SRAM data inputs, the load pins are outputs of W0's and W1's capture registers (4), of `core.decode.qpp_setup` registers (8), of three hold buffers, three logic cells and one macro, P's `A_DOUT[55]`). Two ECO rounds closed them. The rows between W0 and W1 were 83% full at global route in run 35, with 63 of the tree's delay buffers among them, so repaired cells there find little room (runs/35_release_build.rst, Section 2). A second electrical repair on the final global routes was tried and overfilled the routes (runs/33_placement_trials.rst). The configuration copy's registers (`core.block_cfg`) still drive their loads from the edge of their loads' box nearest the front end; placing them at the centre of their loads was tried and not kept (run 33).
- The ECO's setup repair removes no buffer since 9bce962: buffer removal stopped run 36's first ECO round with GRT-0703 (no segment of the routing connects to the pin position), and the net behind it was not found (runs/36_release_build.rst, Section 3).
- Mutants at a release: 25 of 30 by the main bench against 26. Survivors 4, 14, 19 and 20 are proved unobservable at unit level (runs/30_mutant_proofs.rst), which does not change the count, and mutant 30 (W2 out of BIST) is caught only by the faulty-macro bench, which the design check keeps out of the main bench (runs/15_mutant_survivors.rst; `signoff/pending`).
- Utilization: 53.28% against 52% in the frozen outline (`signoff/pending`).
- Capture registers: W1's and O0's capture groups and clock gates are placed in front of their pins; the other eleven groups stay where the placer puts them. A resized capture register that finds no room within the reach goes back to its former master at its place, in the global-route stage and in the ECO rounds, and its load is then left to the ECO's driver buffers (runs 35 and 36).
- The sign-off's DRC and LVS do not look inside the kit's four SRAM masters.
- Interface behaviour that no test checks: the main testbench checks that no word is accepted while a block or BIST holds `op_ready` low, but not the edges at which `op_ready` rises after a block's `hd_tlast` and after `bist_done`, or falls after a BIST request (Faille-TDEC Interface Specification, Sections 3.1 and 6). Its demapper goes on with its block after a reset and the testbench adds a LOAD for the rest, so no test runs a demapper that restarts at the beginning of a code block, as Section 7 requires of the demapper. The decode-time bound for sizes other than 6,144 bits at six iterations (Faille-TDEC Specification, Section 9) is not checked by a test.

The record check compares a run's figures with `runs/signoff.csv`. That file is written by `make signoff SIGNOFF_FLAGS=--record` (or `signoff run signoff/tdec.toml --record`), under which the record check is not applicable, and it is committed from a run that passes. A plain `make signoff` compares its main figures with run 36's: each within 2%, and a slack within 2% of the period.

## Runs

The runs that decided something are listed in `runs/runs.rst`, each with a short record. Run 13 is the last whole sign-off of the frozen RTL. Run 14 correlates the flow's timing with the sign-off command's on run 13's database, and run 16 records the repair stages that followed from it (every repair reads the SDC on its own parasitics, corner capacitance scaled as sign-off reads it, ECO rounds that keep the best database). Run 18 is the first build of the new RTL, stopped in global routing by congestion, which the lower placement density of commit aa5a053 removes. Run 19 is the build of commit aa5a053 through the sign-off command. Run 20 traces run 19's clock-slew, port-skew and setup misses to the tree builder's placement of buffers around the macros and to checks that the repair stages did not time, and run 21 is the clean `make signoff` of the fixes. Run 22 traces run 21's misses, adds guard buffers at macro pins, hold padding in the later ECO rounds and a full global route of the repaired placement, and is the clean `make signoff` of them. Run 23 legalizes the ECO's cells with their neighbours free to shift, which removed run 22's clock and capacitance misses, and run 24 adds driver buffers on long routed nets, which removed run 23's slew misses. Run 25 guards macro outputs within the repair's margin of their load limits, which removed run 24's capacitance miss, and changes the rule that keeps an ECO round; run 26 is a clean build with those changes, whose second ECO round moved misses to BIST address pins that the repair had buffered again; run 27 holds such nets during the repair and lets a round that trades misses start the next one, and leaves one load pin at W1's capture clock gate; run 28 adds a clock buffer beside that gate and passes sign-off on run 26's routed database. Run 29 is the clean, uninterrupted `make signoff` of commit 631baaa, which reads bracketed instance names as the database holds them, and passes sign-off. Run 30 corrects the miter of the mutant proofs, which had ignored every output bit where the RTL gave 0, and runs every proof and check again: mutant 4 is now proved at unit level. Run 31 repeats run 29 as a plain `make signoff` of a fresh clone and passes sign-off and the record check with another ECO outcome. Run 32 finds where two builds of one commit part: the detailed placer's rip-up and replace in the ECO's legalization gives different placements of identical databases inside a session and one in a fresh session. Run 33 judges capture-group placement, the configuration copy and a second electrical repair at global route. Run 34 builds the head of that work twice side by side: every database is equal in both builds through the first ECO round, and both stop in the final stage. Run 35 traces run 34's 0.443 pF net to a shifted neighbour whose long net was routed again, keeps such neighbours in place and resized capture registers at their pins, and builds the head twice: both builds are equal through every view, and the sign-off fails on the clock port skew and one clock pin's slew. Run 36 gives registers with slow clock edges a clock buffer of their own, takes buffer removal out of the ECO's setup repair after it stopped the first round with GRT-0703, and builds the release commit 9bce962 twice: both builds are equal in every file through the views, and the sign-off passes; release 1.1 is made from it. Run 39 puts antenna diodes at the macro inputs and input ports and records the trials of where to place them. Run 40 gives the global router more of Metal5 so that the W0 to W1 channel routes with the diodes, counts each global route's overflow from a fresh report, removes buffers that the diodes left driving nothing, and measures the GDS of the routed database with 0 antenna markers; its ECO round and final stage did not finish the layout.

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; `signoff help` documents it), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, SBY with ABC for the mutant proofs, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, a Python with the `klayout` module in `$PYTHON_EXE` for the GDS stream and fill and the antenna cases, and the IHP SG13G2 PDK in `$PDK_ROOT`. Runs 29 and 36 used OpenROAD 26Q2, Yosys 0.69+post, KLayout 0.30.8, Verilator 5.046, Icarus Verilog 13.0, SBY 0.68 and `signoff` 1.6d. The flow reads the kit's cells and SRAM views where they lie and copies none of them.

## Use

The test command, which CI runs through `.ci/run`, is:

    make -j2 ci NUM_CORES=8

It runs the lock, design and bench checks, the mutants, the coverage, the four-state reset check, the flow through placement, the early sign-off on the placed database, the floorplan check and the GDS antenna check's cases, with the functional checks beside the flow; a local run of `.ci/run` with an empty HOME in a fresh clone of 5b76192 passed (exit status 0) in 18 min, beside a flow build. The lock check compares the locked limits in `signoff/` with the specification's copy where the sign-off command finds one. `make signoff` of release 1.0's commit took a little over two hours on 14 threads (`NUM_CORES=14`, run 29). At the head every flow stage runs on `FLOW_THREADS` = 7 threads whatever `NUM_CORES` says, since a repeatable build was shown at that count only (run 34); `NUM_CORES` sets the sign-off command's and the own checks' jobs. In run 35 the flow took 2 h 53 min from the start to the views on 7 threads, its stop and restart at the ECO stage included, with two builds side by side (10 min synthesis, 49 detailed route, 84 the two ECO rounds, by build A's files), and the sign-off command another 41 min beside the own checks. In run 36, build A took 58 min from the start to the routed database, 72 min for the two ECO rounds after its restart at the ECO stage, 9 min for the GDS, fill and views and 34 min for the sign-off command beside the own checks. Other targets:

| Target | What it does |
|---|---|
| `make` | the whole flow to the filled GDS and the hand-off views, every stage on `FLOW_THREADS` = 7 threads |
| `make release-check` | compares the build's final database, GDS, netlist, SPEF and every view with the release's sha256 list, `release/tdec.sha256`, and fails on a missing or different file; the committed list is release 1.1's (run 36: passed on build B, and failed with one hash of a copy of the list changed) |
| `make release-files` | writes that list and the released abstracts (`release/abstracts/`) from the build, for a release commit |
| `make signoff` | rebuilds everything, then runs the sign-off command beside the own checks for release 1.1 and then for release 1.2, and ends with their verdicts |
| `make eco`, `eco-signoff` | release 1.2: the patched copy in `build/eco/src`, its synthesis, the ECO layout, GDS and views in `build/eco/flow/tdec` (`eco/eco.mk`), and its sign-off with `signoff/tdec_eco.toml` beside its own checks |
| `make eco-bench` | the patched copy's bench (lock, design and bench checks), which CI runs |
| `make eco-release-check`, `eco-release-files` | release 1.2's list `release/1.2/tdec.sha256` against an ECO build, and the list and abstracts written from one |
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
| `make own-checks` | floorplan, spare-cell, decap, scan-shift, four-state reset, idle-power, faulty-macro, view and GDS antenna checks on the final build |
| `make antenna-gds`, `antenna-gds-cases` | antenna ratios on the final GDS with the macros' own metal and gates, a diode counting only from the metal that joins it (a copy of the kit's deck written at run time, `scripts/antenna_gds.sh`), and the same check on three small layouts, two of which it must fail (`tests/cases/antenna/`) |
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
| `eco/` | release 1.2: the RTL, bench and check patches, the ECO scripts and `eco.mk` |
| `constraints/` | the SDC of the `func` and `shift` modes |
| `flow/` | synthesis settings, the OpenROAD stages, the GDS stream and fill, the views |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, tapeout checklist and release notes |
| `runs/` | run table, run records and the layout pictures |
