=============================================================================
Faille-TDEC Release 1.0
=============================================================================

1. Release
==========

Release 1.0 hands ``tdec`` to chip integration. It has not been made,
although ``tdec`` passed sign-off in run 28, because the release bar on
mutants is missed (Section 4). The candidate for it is the build of run 28,
listed below. Its views can be used for integration work, but the
misses of Section 4 stand against it, and ``signoff run --release`` has not
been run. That run cannot pass while the main testbench catches 25 of the
30 mutants drawn over all modules against the release bar of 26
(``runs/15_mutant_survivors.rst``, Sections 5 and 7).

=================================== ==========================================
Item                                Entry
=================================== ==========================================
Candidate commit                    6148b16 (flow of 0eb2ad1; documents and
                                    the record changed after it)
Run                                 Run 28, the ECO stage and sign-off on the
                                    routed database of run 26's clean build
                                    (``runs/28_clock_gate_buffer.rst``,
                                    ``runs/26_clean_build.rst``)
Sign-off verdict                    SIGNOFF PASS, 29 passed
``final.odb`` sha256                dd28c74859ecb93b6a9ff9399ace56e1c0305d5cf900808ae075cab398720c14
``final.gds`` sha256                74b7e72b6712e6e21f7c74e7c4ff6f002ecda8585b6a518ba526e356d2ed45c3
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
figure; the mutants and utilization items stand in ``signoff/pending``.

=========================== ================================================
Item                        Figure and reason
=========================== ================================================
Global-route overflow       3 global cells over capacity after the
                            global-route repair (run 26); detailed routing
                            cleared them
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
