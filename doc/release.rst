=============================================================================
Faille-TDEC Release 1.0
=============================================================================

1. Release
==========

Release 1.0 hands ``tdec`` to chip integration. It has not been made,
because the block is not signed off. The candidate for it is the build of
run 21, listed below. Its views can be used for integration work, but the
misses of Section 4 stand against it, and ``signoff run --release`` has not
been run. That run cannot pass while the main testbench catches 25 of the
30 mutants drawn over all modules against the release bar of 26
(``runs/15_mutant_survivors.rst``, Sections 5 and 7).

=================================== ==========================================
Item                                Entry
=================================== ==========================================
Candidate commit                    18f1ba1 (documents and the pending list
                                    changed after it)
Run                                 Run 21, clean ``make signoff``
                                    (``runs/21_make_signoff.rst``)
Sign-off verdict                    SIGNOFF FAIL, 25 passed; failed drc (one Metal2 fill spacing spot), slack (hold -0.004 ns), clocks (1 pin), electrical; open record
``final.odb`` sha256                2025b70e467e66ae2f89dd7626293e5415b2b470eaa307d08aa33847d64d7513
``final.gds`` sha256                9a5df52770fd0edbe9ed8c1d14d65a53b442a7411daaacfd8129888290bcca12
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
Hold                        -0.004 ns at the fast corner on one endpoint,
                            ``core.E0.read_address[4]`` to
                            ``core.E2.memory/A_ADDR[4]`` (run 21)
Slew                        8 pins over at slow, the data inputs of the
                            window memories ``W2`` and ``W3`` (worst 1.231 ns
                            against 0.595 ns), whose drivers sit outside the
                            pins' channels, so that the last wire detours
                            around the macros (run 21)
Capacitance                 2 read-data outputs of ``W1`` and ``W2`` over
                            64 fF (worst 86.0 fF, run 21)
Clock slew                  1 of 5,601 clock pins, 317 ps at typical, behind
                            a buffer that repair placed on a clock net
                            (run 21)
DRC                         One Metal2 fill spacing spot in run 21
                            (M2Fil.b). The fill script of commit 0fb19a7
                            removes it on run 21's layout, but sign-off has
                            not read a layout filled by it.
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
