=============================================================================
Run 14: Correlation of the flow's timing with sign-off
=============================================================================

1. Run
======

The routed database of run 13 (``final.odb``, equal to its ``eco.odb``) was
timed in probe sessions of OpenROAD with the settings of the flow's own
reports (``reports.tcl``, ``extract_corners``) and then with one setting at
a time changed towards those of the sign-off timing, as its generated
``sta.tcl``, ``effective.sdc``, parasitics script and SPEF headers show
them. The sign-off figures are those of run 13's sign-off run. Each probe
took about one minute on one thread. The probe scripts were throw-away and
are not part of the flow.

2. Settings compared
====================

The settings below were read from both sides.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Setting
     - Flow (run 13)
     - Sign-off
   * - Sessions
     - Both corners in one session
     - One session for each mode and corner
   * - Modes
     - Functional only, scan controls held at 0 in the reports
     - Functional and shift
   * - Corners
     - Slow and fast
     - Slow, typical and fast
   * - Order of SDC and SPEF
     - SDC first, on no parasitics, SPEF after it
     - SPEF, SDC, then the SPEF again
   * - Slow capacitance
     - Nominal extraction times 1.12 in the values
     - Nominal extraction, ``*C_UNIT 1.12 PF``
   * - Fast capacitance
     - Nominal times 0.786 (the second ``adjust_rc`` of the loop acts on
       the first)
     - Nominal extraction, ``*C_UNIT 0.88 PF``
   * - Resistance, vias included
     - 7,542,036 Ω in all
     - 7,542,036 Ω in all
   * - Liberty
     - Kit views, SRAM views of the PDK
     - The same views (its own SRAM copies only repair a quoted
       ``max_capacitance`` of the kit's copies)
   * - Derates and clocks
     - 5% from the SDC, clocks propagated by the SDC's helper
     - The same, with on-chip-variation analysis and recovery, removal and
       gating checks on

3. Result
=========

The table gives the flow's figures, read with its own settings, beside the
sign-off figures for the same database. Setup is in ns with the number of
failing endpoints, and the electrical columns count the pins over a limit.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 42

   * - Mode, corner
     - Flow
     - Sign-off
     - Cause of the difference
   * - func, slow, setup
     - -0.780, TNS -14.39, 58
     - -0.779, TNS -14.39, 58
     - None
   * - func, slow, hold
     - +0.15, none failing
     - -0.066, 2 failing
     - Order of SDC and SPEF
   * - func, fast, hold
     - +0.03, none failing
     - -0.162, 4 failing
     - Order of SDC and SPEF; fast capacitance
   * - func, typ, hold
     - Not timed
     - -0.153, 3 failing
     - No typical corner
   * - shift, slow and fast
     - Not timed
     - Setup +5.28, hold -0.066 and -0.162
     - No shift mode
   * - func, slow, slew and capacitance
     - 44 and 12, not reported by the ECO stage
     - 44 and 12
     - None (same pins)
   * - func, fast, slew and capacitance
     - 1 and 1
     - 4 and 1
     - Fast capacitance
   * - func, typ, slew and capacitance
     - Not timed
     - 8 and 2
     - No typical corner

The hold misses are all on scan-in port paths (``scan_in[0]`` to the first
flop of chain 0 at -0.162 ns). The SDC sets each input delay against the
register whose clock arrival is nearest the tree's mean (``at_mean_arrival``).
Read before any parasitics, the SDC measures a tree without wires and picks
a register whose arrival on the extracted wires lies far from the mean, so
every port budget moved by about 0.27 ns at the fast corner and 0.38 ns at
the slow one. The flow's own figure therefore showed hold met where sign-off
saw it missed, and no repair stage saw these paths at all.

The probes below separate the causes at the fast corner (functional mode,
worst scan-in hold slack and failing endpoints).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Probe
     - Worst (ns)
     - Failing
     - TNS (ns)
   * - Flow SPEF, SDC first, two corners (the flow)
     - +0.08
     - 0
     - 0.000
   * - Flow SPEF, SDC first, fast alone
     - +0.11
     - 0
     - 0.000
   * - Sign-off SPEF, SDC first, fast alone
     - +0.11
     - 0
     - 0.000
   * - Flow SPEF, SPEF first, fast alone
     - -0.15
     - 4
     - -0.467
   * - Sign-off SPEF, SPEF first, two corners
     - -0.17
     - 5
     - -0.477
   * - Sign-off SPEF, SPEF first, fast alone
     - -0.162
     - 4
     - -0.443

The order of SDC and SPEF is worth 0.27 ns, the fast capacitance 12 ps of
hold and three slew pins, and a second corner in the session 5 to 10 ps,
since the SDC then picks one reference register for both corners. With
every setting as in the sign-off timing, the flow's probe gave the sign-off
figures exactly in all five views (functional slow, typical, fast, shift
slow, fast), except one fanout pin that counts an antenna diode.

A placement estimate of the routed database was also compared net by net
with its slow extraction. The estimate held 513.6 pF of wire against
544.4 pF nominal and 609.4 pF at the slow corner, and on the 291 nets over
200 fF the slow extraction was a median 1.79 times the estimate (4.9 times
at the 90th percentile). Endpoint by endpoint, the slack after detailed
routing was a median 0.23 ns below that after the tree (0.27 ns on the 239
endpoints under 0.5 ns, 0.73 ns at their 90th percentile).

4. Changes
==========

Every repair and report stage now times as the sign-off does:

- The SDC is read on the parasitics that the stage times with, and these
  are read again after it (``constrain_extracted`` in the routed stages, a
  fresh estimate before the second read in the tree stage, the SDC after
  the first estimate in the global-route stage).
- One nominal extraction is written for each corner with the capacitance
  unit of its header scaled, 1.12 slow, 1.00 typical and 0.88 fast.
- The ECO judges every round in five sessions of one mode and one corner
  each (``timing.tcl``), functional at slow, typical and fast and shift at
  slow and fast.
- Estimates take the corner's capacitance factor times 1.06 (1.19 slow,
  0.93 fast), the measured ratio of nominal extraction to estimate.

Only functional and shift constraints in separate sessions correlate. In
this OpenROAD, ``define_scene`` with two modes timed only the mode whose SDC
was read last, and the scenes of the other mode found no paths, so the
repair sessions keep the functional SDC with the scan controls free, which
times the shift paths as well, and the shift mode is checked afterwards in
its own session.

5. Not checked
==============

Functional and shift setup at the fast corner and at typical were read only
from sign-off. The probes used run 13's database only. The effect of the
estimate scaling on the repair stages is measured by the next run.
