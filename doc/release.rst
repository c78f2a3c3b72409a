=============================================================================
Faille-TDEC Release 1.0
=============================================================================

1. Release
==========

Release 1.0 hands ``tdec`` to chip integration. The entries below are filled
when the release is made, from the run that builds it.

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

=========================== ================================================
Item                        Figure and reason
=========================== ================================================
to be filled at release
=========================== ================================================


5. Caveats
==========

The caveats for integration are those of the Faille-TDEC Integration Notes,
Section 11, as they stand at the release commit.
