=============================================================================
Faille-TDEC Release 1.0
=============================================================================

1. Release
==========

Release 1.0 hands ``tdec`` to chip integration. It has not been made,
because the block is not signed off. The candidate for it is the build of
run 27, listed below. Its views can be used for integration work, but the
misses of Section 4 stand against it, and ``signoff run --release`` has not
been run. That run cannot pass while the main testbench catches 25 of the
30 mutants drawn over all modules against the release bar of 26
(``runs/15_mutant_survivors.rst``, Sections 5 and 7).

=================================== ==========================================
Item                                Entry
=================================== ==========================================
Candidate commit                    7f86f95 (documents and the pending list
                                    changed after it)
Run                                 Run 27, the ECO stage and sign-off on the
                                    routed database of run 26's clean build
                                    (``runs/27_held_macro_nets.rst``,
                                    ``runs/26_clean_build.rst``)
Sign-off verdict                    SIGNOFF FAIL, 28 passed; failed electrical
                                    (1 load pin, 0.2 fF over)
``final.odb`` sha256                0dc67a1dad3834612d218ac10221f441c06608fb5d9e5d168a3bc7e0481a3da4
``final.gds`` sha256                0dd85341b227fd9f8fa8c3ac573b225fd2b6e6cef19bbf5c9d502aae4e4f7213
Tools                               OpenROAD 26Q2, Yosys 0.69+post,
                                    KLayout 0.30.8, ``signoff`` 1.6d
=================================== ==========================================


2. Delivered views
==================

The views of ``make views`` are delivered as built by the release run. Each
names ``final.odb`` by its hash in its first line (the GDS in its library
name), and ``make view-checks`` has read each back against that database.
The delivered files are listed below.

==================================== ====================================
View                                 Files
==================================== ====================================
Filled GDS                           ``tdec.gds``
LVS netlist                          ``tdec.cdl``, ``tdec_pg.v``
Netlist                              ``tdec.v``
Abstract                             ``tdec.lef``
Timing models                        ``tdec_slow.lib``, ``tdec_typ.lib``,
                                     ``tdec_fast.lib``
Parasitics                           ``tdec_slow.spef``, ``tdec_typ.spef``,
                                     ``tdec_fast.spef``
Constraints                          ``tdec_func_CORNER.sdc``,
                                     ``tdec_shift_CORNER.sdc``
Spare-cell map                       ``spare_map.txt``
IR and checklist results             Faille-TDEC Tapeout Checklist,
                                     sign-off ``report.json``
==================================== ====================================


3. Results
==========

The release run's figure for every target is given in the Faille-TDEC
Tapeout Checklist, which is refreshed from that run before the release.


4. Open items
=============

Every item that is open at the candidate commit is listed below with its
figure, as it stands in ``signoff/pending``.

=========================== ================================================
Item                        Figure and reason
=========================== ================================================
Capacitance                 ``core.W1.capture_gate.gate/GCLK`` 300.2 fF
                            against 300 fF at slow: W1's capture clock gate
                            drives a 261 µm wire to its tree's root buffer,
                            placed among W1's capture registers in the W2
                            to W3 channel (run 27)
Global-route overflow       3 global cells over capacity after the
                            global-route repair (run 26); detailed routing
                            cleared them
Record                      ``runs/signoff.csv`` is written by a run that
                            passes
Mutants at a release        25 of 30 by the main testbench, one below the
                            bar of 26. Mutant 30 (macro ``W2`` held out of
                            BIST) is caught only by the faulty-macro bench,
                            which does not count at a release.
Utilization                 53.28% at the floorplan against 52%, because the
                            outline stays as frozen (run 18, a714aef).
=========================== ================================================


5. Caveats
==========

The caveats for integration are those of the Faille-TDEC Integration Notes,
Section 11, as they stand at the release commit.
