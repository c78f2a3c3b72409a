=============================================================================
Run 16: Repair stages on correlated timing
=============================================================================

1. Run
======

The flow changes that follow from run 14 were made in the stage scripts and
judged in two builds on four and two threads. The first rebuilt run 13's
RTL from the floorplan through detailed routing and the ECO with the
changed stages. The second ran the new ECO stage on run 13's own routed
database, so that its round compares directly with run 13's first round.

2. Causes
=========

2.1 ECO rounds
--------------

Both ECO rounds of run 13 repaired with no estimate for the nets that they
changed. Every new or split net was timed with its pin capacitance only:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0038] Inserted 33 buffers in 131 nets.

The buffers of the second round were sized for no wire, and five of the
twelve capacitance misses of run 13 are on them (``fanout9301`` at 450 fF,
``fanout9323``, ``wire9319``, ``wire9320``, ``wire9326``), with a sixth
(``wire9168``) from the first round. The legalization after each round also
moved unchanged neighbours (up to 170 µm), whose nets were then routed
again. The first round took setup from -3.69 to -0.59 ns, and the second,
which worked on nets that the first had left unrepaired in fact, ended at
-0.78 ns.

2.2 Global-route repair
-----------------------

In run 13 the repair on global routes met setup and hold in its own session,
but read -1.17 ns of setup and -0.76 ns of fast hold after the incremental
reroute. Legalization had moved cells on clock nets, the reroute gave a
trunk net a detour, and ``clkbuf_2_0_0_bist.clk_regs`` went from 0.345 to
0.891 ns at the fast corner (0.246 ns once extracted). The skew that
followed was partly repaired as hold in the next stages.

2.3 Slew and capacitance
------------------------

The 44 slew pins of run 13 are the same in both modes. They are the data,
BIST and enable inputs of the window-buffer memories ``W0`` to ``W2``
(limit 0.60 ns at the slow corner, 0.476 ns at typical), the next-address
nets of ``W2`` (``core.W2.address[0]`` at 3.83 ns, driven by ``_49757_``),
and the net of ``fanout9301`` with its loads. The twelve capacitance pins
are the ECO buffers above, two pre-route fanout buffers, two ``W2`` read
registers and two memory outputs (``O0`` and ``P``, limit 64 fF). None was
repaired because the ECO saw new nets without wire, and the pre-route
estimates held the longest nets at half their extracted capacitance or
less (run 14).

2.4 Hold on scan-in ports
-------------------------

No stage saw the scan-in hold misses, since each read its SDC before any
parasitics (run 14). Hold repair was then never asked for these paths.

3. Changes
==========

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Stage
     - Change
   * - Tree, global route, ECO
     - SDC read on the stage's parasitics, and the parasitics read again
       after it. The scan enable is left free while repairing and the test
       mode is held off, since with it free the repair chased the reset
       pins' bypass paths that neither mode has (recovery on
       ``core.B1.rdata[13]`` in a first try of this run).
   * - Tree
     - Placement estimate with the slow capacitance times 1.19 and fast
       times 0.93, and a setup margin of 0.20 ns in place of 0.10 ns.
   * - Global route
     - Global-route estimate with the slow capacitance times 1.06 and fast
       times 0.83. Electrical repair with 20% margins. Cells that the
       repair left unchanged are locked while the new and resized ones are
       legalized. The second setup pass runs only if buffer chains were
       removed.
   * - Route, ECO
     - One nominal extraction, with slow, typical and fast SPEFs that
       differ only in their capacitance unit.
   * - ECO
     - A placement estimate behind the extracted parasitics, so that every
       net that the repair changes has a wire. Unchanged cells locked
       during legalization. Rounds run by ``eco_rounds.tcl``: each starts
       from the best database so far and is judged in five sessions of one
       mode and one corner (``timing.tcl``). The stage keeps the best
       database and stops at the first round that does not lower the
       penalty (worst setup and hold slack, a hundredth of the negative
       slack sum, and 10 ps for each pin over an electrical limit, at
       least 5 ps better).

The setup margin of the tree stage is derived from run 14. Endpoint by
endpoint, routing cost a median 0.27 ns on the endpoints near the limit.
The scaled estimate already gives the tree stage the slow corner's wire
capacitance, and 0.20 ns of margin on top of it covers the median loss, so
the ECO is left with the tail of long nets.

4. Result
=========

The table compares the pre-route stages of run 13 and of this run (slow
setup, hold at each corner, on the stage's own estimates).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage and figure
     - Run 13
     - Run 16
     - Note
   * - Tree, setup
     - +0.11 ns
     - +0.18 ns
     - Run 16 on the scaled estimate
   * - Tree, hold slow and fast
     - +0.08, +0.04 ns
     - +0.02, +0.04 ns
     -
   * - Global route before repair, setup
     - -0.77 ns, TNS -73.2 ns
     - -0.58 ns, TNS -38.4 ns
     -
   * - Global route after repair, setup
     - -1.17 ns, TNS -120.1 ns
     - +0.01 ns, TNS 0
     - After the incremental reroute
   * - Global route after repair, hold slow and fast
     - -0.21, -0.76 ns
     - +0.11, +0.05 ns
     -
   * - Global route overflow
     - 0
     - 0
     -
   * - Detailed route, extracted, setup
     - -3.69 ns, TNS -39.2 ns, 118 ends
     - -0.19 ns, TNS -2.3 ns, 20 ends
     - Five views, ``route_modes.rpt``
   * - Detailed route, hold slow, typical, fast
     - -0.17, -0.22, -0.24 ns
     - -0.09, -0.08, -0.11 ns
     -
   * - Detailed route, slew and capacitance pins (slow)
     - 161 and 59
     - 122 and 20
     -
   * - Detailed route, routing violations
     - 0
     - 0
     -

The repaired global route of this run legalized 556 new and resized cells
(largest move 251 µm) with 42,787 held in place.

The ECO stage was judged on run 13's routed database, where its first round
compares directly with run 13's. The sign-off command (``--only
timing,electrical`` on a copy of ``signoff/tdec.toml`` pointing at the
round's database) gave the same figures as the stage's own five sessions.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (sign-off)
     - Run 13, two rounds
     - New ECO, one round
     - Note
   * - Setup, slow
     - -0.779 ns, 58 ends
     - -0.047 ns, 1 end
     -
   * - Hold, worst of all views
     - -0.162 ns, 4 ends
     - +0.029 ns
     - Scan-in ports repaired
   * - Slew pins, slow, typical, fast
     - 44, 8, 4
     - 29, 8, 4
     -
   * - Capacitance pins, slow
     - 12
     - 2
     - ``W2`` read registers
   * - Routing violations
     - 0
     - 0
     -

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.046824 ns, core.decode.window_buffer.read_word[0]$_DFF_P_/Q to core.decode.extrinsic_unit.g_reduce[1].candidate[14]$_DFF_PN0_/D; 1 of 9933 endpoints miss
   figures: period_ns=10 setup_slack_ns=-0.046824 hold_slack_ns=0.029448

5. Open points
==============

The remaining slew pins are the ``W2`` next-address nets and the inputs of
the window-buffer memories, the same nets as in run 13. They are single
loads whose routes are far longer than their span, for example
``core.W2.addr[0]`` (an ``o21ai_1``, 301 µm between pins, 258 fF of wire) and
``net6079`` to ``core.W0.memory/A_DIN[29]`` (a ``buf_4`` that the repair
inserted, 685 µm, 376 fF). Electrical repair sizes each stage by its
estimate, which holds such nets at half their routed capacitance, so a
wire-length bound on the nets into the west-column memories is the next
step. It was not tried.

In that round, one antenna violation was left after the single repair and
reroute of the ECO stage, and the final stage stops on it. The stage should
alternate antenna repair and detailed routing until the check is clean.

The full ECO of the rebuilt block (four threads) was in the routing of its
first round when this record was written and was stopped. The test round
on run 13's database wrote its database and SPEFs but stopped in its last
report, because the stage script was edited while it ran, so its figures
were taken by the five sessions and the sign-off command afterwards. The rebuilt
block's route was judged only on its own five sessions. Typical-corner hold
is not repaired, only checked. Shift mode is repaired through the
functional SDC with the scan enable free and checked in its own sessions.
