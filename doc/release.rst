=============================================================================
Faille-TDEC Release 1.0
=============================================================================

1. Release
==========

Release 1.0 hands ``tdec`` to chip integration. The entries below are filled
when the release is made, from the run that builds it.

No release has been made. The present commit cannot be released, because
``signoff run --release`` requires that nothing is open. The present RTL
(unchanged since commit 1f7f838) has no physical sign-off until run 19, the
build of commit aa5a053, and its main testbench catches 25 of the 30
mutants drawn over all modules against the release bar of 26
(``runs/15_mutant_survivors.rst``, Section 5).

=================================== ==========================================
Item                                Entry
=================================== ==========================================
Commit                              to be filled at release
Run                                 to be filled at release (``runs/``)
Sign-off verdict                    to be filled at release
``final.odb`` sha256                to be filled at release
``tdec.gds`` sha256                 to be filled at release
Tools                               to be filled at release (OpenROAD,
                                    Yosys, KLayout, ``signoff`` versions)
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

Every item that is open at release is listed here with its figure and
reason, as it stands in ``signoff/pending``. The list is filled at release.
The items open at the present commit are listed below.

=========================== ================================================
Item                        Figure and reason
=========================== ================================================
Physical sign-off           Open: run 19. Timing, electrical, IR drop,
                            power, idle power, DRC, LVS, antenna, fill,
                            spare cells, decap, scan shift, BIST and reset
                            on the final netlist have no figure for the
                            present RTL.
Mutants at a release        25 of 30 by the main testbench, one below the
                            bar of 26. Mutant 30 (macro ``W2`` held out of
                            BIST) is caught only by the faulty-macro bench,
                            which does not count at a release. The proof of
                            mutant 4 had no verdict.
Utilization                 53.28% at the floorplan against 52%, because the
                            outline stays as frozen (run 18, a714aef).
``signoff/pending`` rows    Setup, hold, slew, capacitance and spare-cell
                            rows of run 13 on the frozen RTL (commit
                            f01d936). They describe the frozen netlist and
                            are replaced from run 19.
=========================== ================================================


5. Caveats
==========

The caveats for integration are those of the Faille-TDEC Integration Notes,
Section 11, as they stand at the release commit.
