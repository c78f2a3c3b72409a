=============================================================================
Faille-TDEC Release 1.0
=============================================================================

1. Release
==========

Release 1.0 hands ``tdec`` to chip integration. It has not been made,
because the block is not signed off. The candidate for it is the build of
run 23, listed below. Its views can be used for integration work, but the
misses of Section 4 stand against it, and ``signoff run --release`` has not
been run. That run cannot pass while the main testbench catches 25 of the
30 mutants drawn over all modules against the release bar of 26
(``runs/15_mutant_survivors.rst``, Sections 5 and 7).

=================================== ==========================================
Item                                Entry
=================================== ==========================================
Candidate commit                    241057e (documents, the pending list and
                                    the ECO script changed after it)
Run                                 Run 23, ``make signoff`` in a fresh clone
                                    (``runs/23_eco_legalization.rst``)
Sign-off verdict                    SIGNOFF FAIL, 27 passed; failed electrical
                                    (2 slew pins) and clocks (only run 22's
                                    pending row, since removed); open record
``final.odb`` sha256                0996ac4c37aae071666e54eb181ff87c13aa6ce6d46ad9039a479ff19554b94f
``final.gds`` sha256                9d970c2d3785f7ba4d450b02eadff42de9ab170761bc6168c91bb981bd9dbf5c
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
Slew                        2 standard-cell pins over the library's
                            2.507 ns at slow (worst 2.724 ns), on a net
                            routed round the window memories that the ECO's
                            electrical repair estimates as a straight
                            wire; no macro pin over (run 23)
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
