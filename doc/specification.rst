=============================================================================
Faille-TDEC Specification
=============================================================================

:Block:  ``tdec``
:Kit:    IHP SG13G2
:Clocks: ``clk`` 100 MHz, ``llr_clk`` 61.44 MHz

Figures in this document are planned unless they are marked as measured. A
measured figure names the run that made it, and the physical and synthesis
runs are recorded in ``runs/runs.rst``.


1. Design overview
==================

Faille-TDEC is a radix-4 max-log-MAP turbo decoder for LTE Cat-1, built as one
flat block named ``tdec``. It loads one code block of up to 6,144 bits from the
demapper through an asynchronous LLR stream, runs up to 8 iterations in place
on 13 SRAM macros, and returns hard decisions on an AXI4-Stream output towards
the CRC and HARQ block. The decode datapath completes one radix-4 trellis step
(a step pair, two trellis positions) per core cycle at 100 MHz.

The baseband sequencer controls the block through a 64-bit operation stream.
Configuration words set the block size, the QPP interleaver coefficients, the
iteration count, the window count and the extrinsic scaling. Bundle words set
the operations of each phase of a half-iteration, which a loop buffer replays
for every window. A LOAD word starts one block. The block then takes its LLRs,
decodes them and sends its hard decisions, and only after the last hard
decision has been transferred does it accept the next word. Ports and word
formats are specified in the Faille-TDEC Interface Specification.

At the chosen width W = 10 the block has 30,704 cell instances without
buffers and ties, against an estimate of 31,000 (measured by the width trial,
``runs/17_width_trial.rst``), and 13 macros. It is hardened flat, so one
database holds the whole design and there is no partition or abstract below
it.

The main figures are listed below with their status.

=============================== ========================================== ==============================
Item                            Figure                                     Status
=============================== ========================================== ==============================
Block size K                    40 to 6,144, multiple of 8                 Specified
Iterations                      1 to 8                                     Specified
Decode time, K = 6,144, 6 it.   38,040 cycles (limit 38,400)               Measured, ``test=workload``
Block rate, K = 6,144, 6 it.    14.3 Mbit/s including the load             From the measured time
State-metric width W            10 (accepted 9 to 11)                      Chosen by the width trial
Cell instances                  30,704 without buffers and ties            Measured, width trial
Macros                          13, 2.19 mm²                               Kit data
Core                            2.61 mm × 2.01 mm, 53.28% utilization      Measured, floorplan of a714aef
=============================== ========================================== ==============================


2. Units and pipeline
=====================

2.1 Units
---------

The units are listed below in data-flow order. Each unit is one or more
SystemVerilog modules, one module per file.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Function
   * - Operation decode
     - Takes ``op_data`` words through a skid register, checks them, and holds
       the configuration (K, f1, f2, iterations, window count, scale).
   * - Loop buffer
     - Holds the six bundles (prologue, steady and epilogue for each
       constituent decoder) and replays the steady bundle for each window.
       Only the EXT bits and the entry fields can change, so only these are
       stored.
   * - Window sequencer
     - Counts step pairs, windows and half-iterations, and issues the replayed
       bundle each cycle.
   * - LLR FIFO
     - Eight entries of 49 bits (beat and ``llr_tlast``). The write side runs
       on ``llr_clk``, the read side on the gated core clock, and the pointers
       cross in Gray code.
   * - LLR load
     - Checks the framing, writes systematic and first-parity LLRs into the
       extrinsic banks, packs second-parity LLRs eight to a word, and computes
       the tail metrics.
   * - QPP address generators (2)
     - One for the read stream in forward order and one for the write-back
       stream in reverse order. Each produces one even and one odd position
       per cycle with a one-cycle update loop.
   * - Bank swap and read path
     - Steers each position to the bank of its parity, selects among the three
       1024-word strips, and returns the data to the branch-metric unit in
       4 cycles.
   * - Branch-metric units (2)
     - Radix-4 branch metrics for the forward and for the backward side.
   * - State register file
     - 16 entries of eight W-bit metrics (Section 3.6). The bundles name the
       entries that the recursions start from and that receive the tail,
       boundary and end-of-window metrics.
   * - Forward ACS
     - Eight radix-4 add-compare-select circuits with modulo normalization,
       one step pair per cycle.
   * - Backward ACS
     - The same, with a ``start`` input that loads the window's start metrics
       in the same cycle as its first step pair (Section 3.4). The boundary
       metrics are its own results, so no separate ACS computes them.
   * - Extrinsic unit
     - Radix-4 a-posteriori and extrinsic LLRs for both positions of a step
       pair, scaling, saturation and hard decisions, in four stages.
   * - Write-back
     - Writes extrinsic values in place, and in the final half-iteration
       writes hard decisions into the boundary memories.
   * - Hard-decision output
     - Reads the packed hard decisions and streams them east.
   * - Memory BIST
     - Runs March C- on all 13 macros through their BIST ports.

The core keeps a copy of the configuration and the bundles, taken at LOAD
and held until ``block_done``. The datapath reads this copy, which is placed
beside it, instead of the registers of the operation front end at the west
edge.

2.2 Block sequence
------------------

A block passes through three phases in series.

1. The load reads K/2 + 2 beats from the LLR FIFO, one beat per cycle when
   the FIFO holds data. It stores the LLRs and computes the tail metrics of
   both constituent decoders from the two tail beats.
2. The decoder runs 2I half-iterations (I iterations). Even half-iterations
   belong to the first constituent decoder (natural order) and odd ones to the
   second (interleaved order). The next half-iteration starts only after the
   last extrinsic value of the previous one has been written, because the
   extrinsic values are updated in place.
3. The hard-decision output reads the decisions of the final half-iteration
   and sends ceil(K/32) beats.

2.3 Window pipeline
-------------------

A half-iteration runs sliding windows of L = 64 step pairs. The forward ACS
computes window w while the backward ACS and the extrinsic unit process window
w - 1. The forward metrics and branch inputs of each step pair go to the ping
window buffer, while the backward side reads the pong buffer in reverse order.
The two buffers change roles after each window. A half-iteration of nw windows
therefore takes nw + 1 window periods: a prologue (forward pass of window 0),
nw - 1 steady periods and an epilogue (backward pass of the last window).

The forward side is a pipeline of read address, address register at the bank
pins, SRAM access, capture register at the bank pins, strip select and swap,
branch-metric unit and forward ACS. The backward side reads the window buffer,
recomputes the branch metrics from the stored inputs, runs the backward ACS
and the extrinsic unit, and writes the extrinsic values back to the positions
that they were read from. The window-buffer word passes a second register
after the macro's capture register, and the backward branch-metric unit and
the extrinsic unit take it from there. The slot lengths of a half-iteration
are prepared one window slot ahead.

The extrinsic unit has four stages: branch sums with the larger sum of each
gamma pair, the maximum per input pair, the maximum per decision, and the
scaled and saturated extrinsic value with the hard decision. Each
compare-select level therefore has a cycle of its own. The write-back of a
step pair follows its backward ACS step by four cycles, and the last
write-back of a half-iteration is presented 13 cycles after its backward read
was issued. The next half-iteration waits for it.

The backward pass of a window must begin in the cycle after the forward pass
wrote that window's last word, so the buffers have no slack. Any bubble
therefore stalls the forward and the backward side together.

The a-priori read path takes 4 cycles from the QPP address register to the
branch-metric unit's input register, as planned and as built. Its stages are
listed below.

===== ==================================================== =====================================
Cycle Logic                                                Register at the end of the cycle
===== ==================================================== =====================================
1     Bank swap by parity, route to the bank pins          Wrapper input register
2     Macro input setup                                    Macro clock edge (access starts)
3     Macro clock to data (7.3 to 7.5 ns)                  Capture register at the bank pins
4     Strip select across the row, lane swap               Branch-metric unit input register
===== ==================================================== =====================================

A valid QPP permutation keeps the parity of the index (f1 odd, f2 even, K
even), so lane 0 of a step pair always uses the even banks and lane 1 the odd
banks. The write-back in reverse order uses the same lanes.


3. Decoding algorithm
=====================

The decoder computes the algorithm of this section, which the
reference model implements bit for bit. The hard decisions and extrinsic
values of the RTL must equal the model's.

3.1 Widths
----------

All widths follow from the state-metric width W, which is one package
parameter (``STATE_METRIC_WIDTH`` in ``rtl/tdec_pkg.sv``). The accepted values
are 9, 10 and 11, and W is set to 10. The throughput does not depend on it.

W was chosen by synthesizing the RTL with the 16-entry state register file,
the register clock gates and the four-stage extrinsic unit, with only the
width changed (``scripts/width_trial.sh``, ``runs/17_width_trial.rst``). The
flow settings are those of ``flow/config.mk`` (``read_slang``, slow corner,
``ABC_AREA = 1``, ``REMOVE_ABC_BUFFERS = 1``). W = 10 comes nearest the
estimate of 31,000 cells. The measured results are listed below. Cells are
counted without the SRAM macros.

===== ================================ ========== =========================== =======
W     Cells without buffers and ties   All cells  Cell area without buffers   Flops
===== ================================ ========== =========================== =======
9     28,571                           34,967     466,495 µm²                 5,237
10    30,704                           37,577     496,335 µm²                 5,475
11    33,115                           40,583     528,645 µm²                 5,721
===== ================================ ========== =========================== =======

The derived widths are listed below for the three accepted values. At
W = 10, A is 7 bits (sys plus a-priori saturates at -64 to 63), P is
6 bits (parity -32 to 31) and D is 96.

============================================= ============ ======= ======= =======
Quantity                                      Formula      W = 9   W = 10  W = 11
============================================= ============ ======= ======= =======
Systematic plus a-priori, A                   W - 3        6       7       8
Parity, P                                     W - 4        5       6       7
Start offset and branch-metric spread, D      3·2^(W-5)    48      96      192
Metric spread bound                           3D           144     288     576
Candidate spread bound                        5D           240     480     960
Wrap limit                                    2^(W-1)      256     512     1024
Extrinsic-unit arithmetic                     W + 3        12      13      14
Window-buffer word                            12W - 14     94      106     118
Boundary entry (metrics)                      8W           72      80      88
State register file                           16 · 8W      1,152   1,280   1,408
============================================= ============ ======= ======= =======

LLRs at the port and extrinsic values in memory are 8 bits, two's complement.
The saturation function is

.. code-block:: text

   sat(x, n) = min(max(x, -2^(n-1)), 2^(n-1) - 1)

3.2 Trellis and branch metrics
------------------------------

The constituent code is the LTE code with feedback polynomial 13 (octal) and
parity polynomial 15 (octal). A state is s = 4·r1 + 2·r2 + r3. For an input
bit u

.. code-block:: text

   a          = u ^ r2 ^ r3
   z          = a ^ r1 ^ r3
   next(s, u) = 4·a + (s >> 1)

A termination step uses u = r2 ^ r3, so that a = 0, with z = r1 ^ r3 and
next = s >> 1.

An LLR greater than zero means that bit 0 is more likely. The radix-2 branch
metric of a bit u with parity z is

.. code-block:: text

   g2 = (u ? 0 : As) + (z ? 0 : Ps)

Step pair j covers positions k0 = 2j and k1 = 2j + 1. From state s with the
input pair (u0, u1) the branch passes z0 = parity(s, u0), s1 = next(s, u0),
z1 = parity(s1, u1) and ends in s2 = next(s1, u1). Its metric is

.. code-block:: text

   gamma = (u0 ? 0 : A_k0) + (z0 ? 0 : P_k0) + (u1 ? 0 : A_k1) + (z1 ? 0 : P_k1)

The branch-metric unit produces the 16 values gamma[{u0, z0, u1, z1}] (index
bit 3 is u0, bit 0 is z1), and each ACS picks its values by the branch's z0
and z1.

3.3 Load and tail metrics
-------------------------

The load sets ext[p] = 0 for all positions p, stores sys[p] and p1[p] for
each position in natural order, and stores p2[k] for each interleaved index k.
The tail metrics T_d of decoder d are computed from its six tail LLRs (x_t,
z_t for t = 0, 1, 2) by three termination steps.

.. code-block:: text

   b3 = [0, -D, -D, -D, -D, -D, -D, -D]
   for t = 2, 1, 0:
       xs = sat(x_t, A)
       zs = sat(z_t, P)
       b_t[s] = b_(t+1)[s >> 1] + (u ? 0 : xs) + (z ? 0 : zs)   (termination u, z of s)
   T_d = b_0

These are exact integers. All three termination steps end in state 0, so the
spread of T_d is at most 3D.

3.4 Half-iteration
------------------

Half-iteration h runs from 0 to 2I - 1. It belongs to decoder d = h mod 2 and
iteration it = h / 2, and it is the final one when h = 2I - 1. Positions are
addressed by

.. code-block:: text

   pos(k) = k                            for d = 0
   pos(k) = pi(k) = (f1·k + f2·k²) mod K  for d = 1

The inputs of position k are

.. code-block:: text

   La(k) = ext[pos(k)]   as it stands at the start of the half-iteration
   A_k   = sat(sys[pos(k)] + La(k), A)
   P_k   = sat(p1[pos(k)], P)   for d = 0
   P_k   = sat(p2[k], P)        for d = 1

The forward recursion starts from alpha_0 = [0, -D, ..., -D], and
alpha_(j+1)[s2] is the maximum of alpha_j[s] + gamma over the four branches
(s, u0, u1) that end in s2.

The Np = K/2 step pairs form nw = ceil(Np / 64) windows. Window w holds step
pairs 64w up to, but not including, min(64w + 64, Np). The backward pass of
window w runs under the steady bundle when w < nw - 1 and under the epilogue
bundle when w = nw - 1.

For window w with first step pair b and end e (exclusive), the backward pass
is

The reads and writes of the state register file rf do not take place window
by window as written below. They follow the order of Section 3.6, in which a
window's start read comes before the end-of-window write of the window before
it.

.. code-block:: text

   beta_e = rf[BS of the window's slot]
   for j = e - 1 down to b:
       Lam[s, u0, u1] = alpha_j[s] + gamma(s, u0, u1) + beta_(j+1)[s2]
       M[u0 u1]       = max over s of Lam[s, u0, u1]
       L0             = max(M00, M01) - max(M10, M11)
       L1             = max(M00, M10) - max(M01, M11)
       beta_j[s]      = max over (u0, u1) of beta_(j+1)[s2] + gamma(s, u0, u1)
       if EXT of the bundle:
           ext[pos(2j)]     = sat(floor((L0 - A_2j)     · scale / 16), 8)
           ext[pos(2j + 1)] = sat(floor((L1 - A_(2j+1)) · scale / 16), 8)
       if final:
           hd[pos(2j)]      = (L0 < 0)
           hd[pos(2j + 1)]  = (L1 < 0)
   rf[ED of the window's slot] = beta_b
   if not final:
       boundary[d][w] = rf[ED of the window's slot]

The forward recursion starts from rf[FS of the prologue slot] in place of
alpha_0. Under the standard program this is alpha_0, and beta_e is T_d for
the last window, the uniform vector [0, ..., 0] in the first iteration and
boundary[d][w + 1] otherwise. The floor rounds towards minus infinity (an
arithmetic shift right by four). In the first iteration the backward
recursion does not read the boundary memories, which still hold the previous
block's data. Ties in a maximum do not matter, because only the values are used.

3.5 Modulo normalization
------------------------

State metrics are W-bit two's complement numbers that wrap. There is no
subtraction step. A metric a is taken as at least b when the wrapped W-bit
difference a - b is non-negative as a signed number. The extrinsic unit first
re-bases each metric set to its state 0,

.. code-block:: text

   alpha_hat[s] = signed_W(alpha[s] - alpha[0])
   beta_hat[s]  = signed_W(beta[s]  - beta[0])

and then computes Lam, M, L0 and L1 in exact (W + 3)-bit arithmetic. L0 and L1
are differences, so the re-basing leaves them unchanged. The wrapped hardware
and the exact-integer model agree as long as each metric set and each set of
compared candidates spans less than 2^(W-1).

The bound is derived as follows.

* A radix-2 branch metric is a sum of 0 or As and 0 or Ps. Across the branches
  of one trellis step it therefore spans at most 2^(A-1) + 2^(P-1) =
  2^(W-4) + 2^(W-5) = 3·2^(W-5) = D. D is also the offset given to the states
  that cannot start the trellis.
* The code has memory 3, so any state can be reached from any state in
  three radix-2 steps. Three steps after any start vector, each metric lies
  between the largest metric of three steps earlier plus the three smallest
  branch metrics and the same plus the three largest. The spread is then at
  most 3D.
* The start vectors stay within the same bound. alpha_0 spans D and reaches at
  most 3D after one step pair. The uniform vector spans 0. T_d spans at most
  3D (Section 3.3), and boundary metrics are recursion results themselves.
* The four candidates of an ACS differ by the spread of the metrics plus the
  spread of a radix-4 branch metric (2D), at most 5D = 15·2^(W-5), which is
  less than 2^(W-1) = 16·2^(W-5) for any W.
* In the extrinsic unit each re-based metric lies within ±3D and gamma within
  ±2D, so Lam lies within ±8D = ±0.75·2^W and L0 and L1 within ±16D =
  ±1.5·2^W. Both fit in W + 3 bits.

At W = 10 the candidates span at most 5D = 480 against a wrap limit of
512. The reference model asserts the spread of alpha, of beta and of the
four candidates of each state at each step, and stops with an error where one
of them reaches 2^(W-1). On the test blocks at W = 10 its largest spans are
183 for alpha, 176 for beta and 286 for the candidates (measured by
``make cases``). The test vectors use LLR = round(8 · 2y / sigma²), saturated
to 8 bits, at an Es/N0 of -4.2 dB (``model/gen_cases.py``).


3.6 State register file
-----------------------

The state register file holds 16 entries rf[0] to rf[15] of eight W-bit
metrics. Entry 0 is the read-only forward start vector alpha_0, and entries
1 to 15 are registers that read as eight zero metrics (the uniform vector)
after ``rst_n``. The entries keep their values from block to block, and a
LOAD does not clear them, and neither does a memory BIST run. A read of an
entry that has not been written since ``rst_n`` therefore returns the
uniform vector.

Each slot of the loop buffer names entries in the fields FS, BS, BD, ED and
TD (interface, Section 3.4). The standard program allocates the entries as
listed below.

====== ================================================ ============================ ====================
Entry  Content                                          Writer                       Reader
====== ================================================ ============================ ====================
0      alpha_0 = [0, -D, ..., -D]                       None (constant)              Prologue slots (FS)
1      Free                                             None                         None
2      T_0, tail metrics of decoder 0                   Block start (TD of slot 2)   Slot 2 (BS)
3      T_1, tail metrics of decoder 1                   Block start (TD of slot 5)   Slot 5 (BS)
4      Start of the next backward window, decoder 0     Boundary prefetch (BD, 1)    Slot 1 (BS)
5      Start of the next backward window, decoder 1     Boundary prefetch (BD, 4)    Slot 4 (BS)
6      End-of-window metrics beta_b, decoder 0          Backward ACS (ED, 1 and 2)   Boundary store
7      End-of-window metrics beta_b, decoder 1          Backward ACS (ED, 4 and 5)   Boundary store
8-15   Free                                             None                         None
====== ================================================ ============================ ====================

The accesses of one block and one half-iteration are listed below, with s
the slot of the window concerned. A window w < nw - 1 runs under the steady
slot of decoder d and the last window under the epilogue slot.

============================ ================================================================
Access                       Effect
============================ ================================================================
Tail write (block start)     rf[TD of slot 2] = T_0, then rf[TD of slot 5] = T_1
Forward start                alpha_0 of the half-iteration = rf[FS of slot 3·d]
Prefetch P(w), w < nw - 1    rf[BD of s] = boundary[d][w + 1], or the uniform vector when
                             it = 0
Start read R(w)              beta_e of window w = rf[BS of s]
End-of-window write E(w)     rf[ED of s] = beta_b of window w
Boundary store (not final)   boundary[d][w] = rf[ED of s], in the cycle after E(w)
============================ ================================================================

Window w's backward pass runs in window period w + 1 (Section 2.3). The
accesses of one block take place in the following total order.

1. The two tail writes, T_0 in the first cycle of the block's decode and T_1
   in the next. When both name one entry, T_1 is therefore stored. A block
   that is answered with an error beat is not decoded and writes no entry.
2. For each half-iteration h in turn:

   a. the forward start read, before any other access of h;
   b. for each window period p from 0 to nw: R(p - 1), then E(p - 2) with
      its boundary store, then P(p), each where its window exists;
   c. E(nw - 1) with its boundary store, after the epilogue and before the
      forward start read of h + 1.

A window's start read therefore comes before the end-of-window write of the
window before it. No two writes fall in one cycle, and a boundary store
always reads the beta_b just written. The forward start read, the start
reads and the boundary stores share one read port, and the schedule never
places two of them in one cycle.

A BUNDLE word whose entry fields break a rule of the interface, Section 3.4,
is malformed and dropped, so the slot keeps its previous value. Every other
allocation is executed as the table above defines, also where entries are
shared between slots or never written. An allocation decodes exactly as the
standard program when EXT is 1 in every steady and epilogue slot, FS is 0,
each steady slot reads the entry it prefetches (BS = BD), each epilogue slot
reads its tail entry (BS = TD), and the two tail entries differ from each
other and from every BD and ED.


4. Memories
===========

4.1 Macros
----------

All 13 macros are SG13G2 kit macros with bit masks and BIST ports. Each one
sits behind a wrapper that registers its inputs and captures its outputs next
to its pins. A read request presented in cycle t returns its data during
cycle t + 3 and holds it until the next read is captured. A write presented in
cycle t is written at the clock edge that ends cycle t + 1.

The macros and their uses are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 8 14 48

   * - Macro
     - Count
     - Instances
     - Use and accesses
   * - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
     - 6
     - E0 to E2, O0 to O2
     - Extrinsic banks for even (E) and odd (O) positions, one 1024-word strip
       of 2,048 positions per pair. Port A reads, port B writes back.
   * - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
     - 1
     - P
     - Second-parity LLRs, eight per word. One read every four cycles in the
       second decoder's half-iterations.
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 4
     - W0, W1 (ping), W2, W3 (pong)
     - Window buffers of 128 bits by 64 step pairs. One write to the ping
       pair and one read from the pong pair per cycle.
   * - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 2
     - B0, B1
     - Window-boundary backward metrics, one read and one write per window.
       Hard decisions in the final half-iteration.

The extrinsic banks store the extrinsic value alone rather than the sum of
extrinsic and systematic LLR. The sum would need the systematic LLR in the
window word, which does not fit within 128 bits at W = 11. The branch-metric
unit adds the systematic LLR on read instead.

4.2 Word layouts
----------------

The layouts of the extrinsic banks and the second-parity memory do not depend
on W. They are listed below.

=================== ==========================================================
Memory              Word layout
=================== ==========================================================
E0 to E2, O0 to O2  [7:0] sys, [15:8] p1, [23:16] ext, [31:24] zero
P                   p2[k] in word k / 8, bits [8·(k mod 8) +: 8]
=================== ==========================================================

The second-parity memory uses 768 words at K = 6,144. The write-back writes
the ext byte only (bit mask 0x00FF0000) through port B, and the load writes
whole words through port B.

A window-buffer word is the 128-bit pair {W1, W0} (ping) or {W3, W2} (pong) at
address j mod 64. It holds the forward metrics of step pair j, with state s at
bits [W·s +: W], followed by A_2j, P_2j, A_(2j+1) and P_(2j+1). A boundary
entry is the 96-bit pair {B1, B0} and holds eight backward metrics in the same
order. The bit fields for each accepted W are listed below. Bits above the
last field are written as zero and are not read.

==================== ============ ============ ============
Field                W = 9        W = 10       W = 11
==================== ============ ============ ============
**Window word**
alpha_j (8 × W)      [71:0]       [79:0]       [87:0]
A_2j                 [77:72]      [86:80]      [95:88]
P_2j                 [82:78]      [92:87]      [102:96]
A_(2j+1)             [88:83]      [99:93]      [110:103]
P_(2j+1)             [93:89]      [105:100]    [117:111]
Used / spare         94 / 34      106 / 22     118 / 10
**Boundary entry**
beta (8 × W)         [71:0]       [79:0]       [87:0]
Used / spare         72 / 24      80 / 16      88 / 8
==================== ============ ============ ============

An elaboration-time assertion holds the window word (12W - 14 bits) within
128 bits and the boundary entry (8W bits) within 96 bits.

Boundary entries 0 to 127 belong to decoder 0 and entries 128 to 255 to
decoder 1, indexed by window. At most 48 windows are used. In the final
half-iteration, which always belongs to decoder 1, the first decoder's half is
free and holds the hard decisions. Even positions p go to B0 word p / 64, bit
(p / 2) mod 32, and odd positions to B1 at the same word and bit, written by
bit mask. Words 0 to 95 are used at K = 6,144. The output reads 96 words from
each macro and sends 192 beats, one beat per cycle. A boundary prefetch and
the hard-decision writes meet once per window at most, and each meeting costs
one bubble in the final half-iteration (46 at K = 6,144, measured by
``test=workload``).

4.3 Bank addressing
-------------------

Position p lies in the even banks when p is even and in the odd banks when it
is odd. Its strip is p >> 11 (0 to 2) and its address (p mod 2048) >> 1.


5. Clocks
=========

The block has two clocks, which are asynchronous to each other. Their periods
in the two modes are listed below.

============= ============= ============================ ==================
Clock         Port          Functional mode (``func``)   Shift mode
============= ============= ============================ ==================
``clk``       ``clk``       10.000 ns (100 MHz)          40 ns (25 MHz)
``llr_clk``   ``llr_clk``   16.276 ns (61.44 MHz)        40 ns (25 MHz)
============= ============= ============================ ==================

Setup uncertainty is 0.3 ns and hold uncertainty 0.05 ns in both modes.

The only clock-domain crossings are the Gray-coded FIFO pointers (two-flop
synchronizers), the FIFO storage read by the core side under the synchronized
pointers, the cross-domain resets and ``bist_start``. Each is bounded by a
maximum delay of at most 10 ns that ignores clock latency, with the hold check
removed. Clock groups are not used.


6. Resets
=========

6.1 Synchronization
-------------------

Each reset pin passes a two-flop synchronizer on its own domain's ungated
clock. The synchronizer flops have no reset of their own, so the raw pin is
their data input and a reset is asserted and released on a clock edge of the
domain that it resets, two edges after the pin (three when the first stage
goes metastable). All other flops of the domain
are reset asynchronously from the synchronizer's output. A handshake output
and the logic behind it therefore enter and leave reset on the same edge, and
no port accepts a transfer while the logic behind it is in reset. A transfer
accepted before the ready output falls is cleared with the rest of the state.
In test mode the synchronizer is bypassed and the pin drives the flops
directly.

The synchronized resets are listed below.

==================== ================================ =============================================
Reset                Source                           Clears
==================== ================================ =============================================
``core_rst_n``       ``rst_n`` on ``clk``             All core-domain flops
``core_llr_rst_n``   ``llr_rst_n`` on ``clk``         FIFO read side, load in progress
``llr_side_rst_n``   ``rst_n`` and ``llr_rst_n`` on   FIFO write side and all ``llr_clk`` flops
                     ``llr_clk``
==================== ================================ =============================================

The FIFO read side is reset by ``core_rst_n`` and ``core_llr_rst_n`` together,
so either pin clears both sides of the FIFO.

6.2 Minimum length
------------------

Both reset pins must be held low for at least 70 ns. The length is set by
``llr_clk``, the slower of the two clocks that must see each reset. After the
pin falls, the ``llr_clk`` synchronizer asserts its output within three
periods: one until the next edge, one edge that a metastable first stage may
lose, and one through the second flop. The pin must stay low at least one
period longer, so that the resets of the two FIFO sides overlap and neither
side runs while the other is still being cleared. Four ``llr_clk`` periods
are 65.1 ns, and the remaining 4.9 ns cover setup and hold at the two
synchronizers and the skew between them. On ``clk`` the same 70 ns give at
least six cycles of synchronized reset.

Both clocks must run while a reset is asserted, because the synchronizers
take the reset on clock edges.

6.3 Reset of one domain alone
-----------------------------

``rst_n`` alone clears all core state and both sides of the FIFO. The
configuration becomes invalid, the loop buffer returns to the standard
program, a block in flight is aborted without output, and a running or pending
BIST stops with ``bist_done`` and ``bist_fail`` low. ``op_ready`` and
``hd_tvalid`` are low while the core is in reset, and ``llr_tready`` is low
while the LLR side is in reset.

``llr_rst_n`` alone clears both sides of the FIFO. A load in progress is
aborted, and the block is answered with one error beat, which is sent after
the core-side copy of ``llr_rst_n`` has been released. The configuration, the
bundles, a decode in progress and an output in progress are not affected.

After either reset the demapper must restart at the beginning of a code
block. A load aborted by either reset, or started while the core-side copy of
``llr_rst_n`` is asserted, takes no beat after the release, and the first
load that runs after the release takes the first block sent after it. With
this rule and the framing by ``llr_tlast``, a reset of either domain alone
costs at most the block in flight and does not shift the blocks that
follow.


7. Clock gating
===============

7.1 Root clock gate
-------------------

The core clock passes one root clock gate (a latch-based ``sg13g2_slgcp_1``
behind a wrapper). Everything behind it stops while the block is idle. This
includes the decoder, the load, the hard-decision output, the BIST controller,
the FIFO read side and all SRAM clock pins. The operation front end (skid
register, decode, configuration registers and loop buffer), the wake-up and
in-flight logic and the reset and BIST synchronizers stay on the ungated
clock.

The gate is enabled when any of the following holds:

* a block is in flight, from the cycle its LOAD is accepted until its last
  output beat transfers
* BIST is pending or running
* ``core_rst_n`` is asserted, or was released less than 8 cycles ago
* ``core_llr_rst_n`` is asserted, or was released less than 8 cycles ago
* ``test_mode`` is 1 (test enable of the gate)

The root gate serves the idle-power target, since the modem spends most of
its DRX cycle idle with this clock running. It is held open during reset so
that the gated logic is clocked while it is cleared. The two FIFO sides leave
reset on their own clocks, up to about three ``llr_clk`` periods (about five
``clk`` cycles) apart. The eight further cycles after a release let the read
side and its pointer synchronizers sample the write side after both sides are
out of reset, so the two sides agree before the clock stops. Without them, a
``llr_rst_n`` during idle could leave the read side with a stale pointer until
the next block.

7.2 Register clock gates
------------------------

Below the root gate, and on the ungated clock, every register group of eight
or more bits with a common enable has a clock gate of its own, through the
same wrapper and with ``scan_en`` on the test input. The gate sits in the
module that holds the register, and the group is a set of plain flops on the
gated clock, without an enable multiplexer. A group with a reset keeps its
gate open while the reset is asserted, so the reset value lands on a clock
edge even where the reset has no falling edge. A group stays on its parent
clock only where its enable is high in nearly every cycle of a decode. There
the gate would save almost nothing, while it would add insertion delay and
skew in the recursion loops and a clock-gating check on the enable.

The groups are listed below. The bits are those of ``make census``, which
reads the RTL through synthesis up to flop mapping and groups the flops by
clock and enable, so flops that synthesis finds constant are not counted.
The step share of the ungated groups is taken from the schedule of a
6,144-bit block (Section 9). A half-iteration then lasts at least 3,148
cycles, 3,072 of which carry a forward step and 3,072 a backward step.

.. list-table::
   :header-rows: 1
   :widths: 30 12 26 32

   * - Group
     - Bits
     - Enable
     - Gate
   * - Skid register ``word``
     - 64
     - Word accepted
     - Gated
   * - Configuration registers ``cfg``, ``cfg_valid``
     - 54
     - Valid CONFIG word
     - Gated
   * - Loop buffer slots
     - 2 x 4 + 4 x 13
     - Valid BUNDLE word for the slot
     - Gated per slot
   * - LLR FIFO input register
     - 49
     - Beat accepted
     - Gated (``llr_clk``)
   * - LLR FIFO entries
     - 8 x 49
     - Write of the entry
     - Gated per entry (``llr_clk``)
   * - Configuration copy ``block_cfg``, ``block_bundles``
     - 113
     - LOAD accepted (``start``)
     - Gated
   * - State register file, entries 1 to 15
     - 15 x 88
     - Write of the entry
     - Gated per entry, entry 0 is a constant without flops
   * - Forward and backward start registers of the state register file
     - 2 x 88
     - Start read for the recursion
     - Gated per register
   * - Tail metrics, one entry per decoder
     - 2 x 85
     - Tail beat decoded
     - Gated per entry
   * - Tail beat
     - 48
     - Tail beat accepted
     - Gated
   * - Bank write address and words
     - 42
     - Data beat accepted
     - Gated
   * - Second-parity word, four quarters
     - 4 x 16
     - Data beat of the quarter
     - Gated per quarter, the last quarter's gate also clocks the 10-bit
       word address
   * - Handover position and step, one per window buffer
     - 2 x 52
     - Last forward step of a window in that buffer
     - Gated per buffer
   * - Slot lengths of the window sequencer
     - 22
     - Slot change
     - Gated
   * - Read capture of E0 to O2
     - 6 x 32
     - Read of the macro
     - Gated per macro
   * - Read capture of P
     - 64
     - Read of the macro
     - Gated
   * - Read capture of W0 to W3
     - 4 x 64
     - Read of the macro
     - Gated per macro
   * - Read capture of B0 and B1
     - 2 x 48
     - Read of the macro
     - Gated per macro
   * - Hard-decision entries
     - 3 x 64
     - Read data of the entry arrives
     - Gated per entry
   * - Hard-decision block constants (entry count, last beat, tail mask)
     - 47
     - Output start
     - Gated
   * - ``hd_tdata``
     - 32
     - Beat or error beat loaded
     - Gated
   * - Hard-decision beat position
     - 9
     - Output start or beat loaded
     - Gated
   * - BIST sequencer, with its 10-bit address
     - 20
     - BIST start, running or draining
     - Gated, the address keeps its step enable behind the gate
   * - Forward ACS metrics
     - 88
     - Forward step
     - Not gated, high in 3,072 of 3,148 cycles
   * - Backward ACS metrics
     - 88
     - Backward step
     - Not gated, high in 3,072 of 3,148 cycles
   * - Window-buffer read word ``selected_word``
     - 118
     - Window-buffer read data arrives
     - Not gated, one read per backward step
   * - BMU input register ``branch_sysapr``, ``branch_parity_llr``
     - 30
     - Bank read data arrives
     - Not gated, one read per forward step
   * - Forward QPP position and step
     - 52
     - Load or forward step
     - Not gated, one update per forward step
   * - Reverse QPP position and step
     - 52
     - Load or write-back step
     - Not gated, one update per backward step
   * - Load beat counter
     - 12
     - Load idle or beat accepted
     - Not gated, the counter is cleared in every idle cycle
   * - 21 groups of fewer than 8 bits
     - 57
     - Various
     - Not gated, a gate would outweigh its group

At W = 10, ``make census`` on commit aa5a053 counts 5,763 flop bits. Of
these, 3,444 (59.8%) are clocked by one of the 66 register gates, 472 remain
behind an enable multiplexer in groups of fewer than eight bits or in the
ungated groups of the table, and the rest load in every cycle of their clock.
Before the census, 563 of 4,031 flops (14.0%) sat behind 12 register gates.


8. Modes
========

The block has two modes, functional and scan shift. Their settings are
listed below.

========== ============= =========== ================================================
Mode       ``test_mode`` ``scan_en`` Clocks
========== ============= =========== ================================================
``func``   0             0           ``clk`` 10 ns, ``llr_clk`` 16.276 ns
``shift``  1             1           Both 40 ns (25 MHz)
========== ============= =========== ================================================

In ``shift`` the root gate and all register clock gates are open and the
reset synchronizers are bypassed, so the reset pins drive every flop
directly. The chains are shifted with ``rst_n`` and ``llr_rst_n`` held high
and ``bist_start`` held low, and the shift constraints hold them so. Timing is signed off in both modes at
``slow_1p08V_125C`` for setup and hold with 5% OCV, and at
``fast_1p32V_m40C`` for hold.


9. Throughput
=============

A 6,144-bit block at six iterations must decode in at most 38,400 core cycles
after its load. The testbench counts from the first ``clk`` edge after the
last LLR beat is accepted to the edge that transfers ``hd_tlast``, with
``hd_tready`` held high, and prints ``FIGURE decode_cycles N``. The load is
K/2 + 2 = 3,074 beats, because the tail is carried in two beats, and the count
starts after the last of them.

The testbench run ``test=workload`` decodes two K = 6,144 blocks at six
iterations and measures 38,040 cycles (``bench_decode_cycles``). The parts of
this figure are listed below. The output line is the remainder of the
measured total.

=========================================================== ==========
Item                                                        Cycles
=========================================================== ==========
12 half-iterations of 49 window slots of 64 cycles          37,632
Pipeline fill and write-back drain, 13 per half-iteration   156
Bubbles in the final half-iteration                         46
Hard-decision output, 192 beats and latency                 206
**Total (measured)**                                        **38,040**
=========================================================== ==========

The bubbles occur where a boundary prefetch meets the hard-decision writes.
The margin is 360 cycles (0.9%). The fill and drain per half-iteration must
stay at 20 cycles or fewer.

Other sizes take at most 2I((nw + 1)·64 + 20) + nw + ceil(K/32) + 14 cycles,
counted the same way, where I is the iteration count and nw the window count.
The testbench checks the limit only at K = 6,144 and six iterations.

Load, decode and output run in series, because the next LOAD is accepted only
after ``hd_tlast`` has been transferred. The decode and output take 380.4 µs,
which is 16.2 Mbit/s for the 6,144 bits of a block. The load takes 3,074
``llr_clk`` cycles, 50.0 µs when the demapper sends one beat per cycle, so a
block takes 430.4 µs in all, which is 14.3 Mbit/s. This is above the Cat-1
peak of 10.3 Mbit/s. While a block decodes, the FIFO already accepts up to
eight beats of the next block.


10. Timing budgets
==================

Every budget below applies at the slow corner with 5% OCV and 0.3 ns setup
uncertainty, with scan flops and clock gates included.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Path
     - Budget
   * - SRAM read to capture register
     - The 1024-word macros take 7.3 to 7.5 ns from clock to data (64x64 and
       256x48 about 5.2 ns), which leaves about 1.5 ns. The capture register
       sits at the macro pins, and the macro clock arrives no later than the
       capture register's clock. A capture group whose registers lie mostly
       more than 100 µm from their pins after global placement (W1 and O0
       at the present netlist) is placed in front of the pins with its clock
       gate before the placement is made again (Section 11.2); the other
       groups stay where the placer puts them, at a mean of 60 to 105 µm
       from their pins after placement (run 34). A repair that resizes a
       capture register where its larger cell finds no room within the
       reach puts it back to its former master at its place (Section 11.2):
       in run 34 the global-route stage had resized six of W0's and W1's
       and legalized them alone, about 290 µm away in the W2 to W3 channel.
   * - A-priori read
     - 4 cycles from the QPP address register to the branch-metric unit's
       input register (Section 2.3). The strip select spans a bank row of
       about 2,100 µm and has a cycle of its own.
   * - ACS loop
     - Add, compare-select and modulo normalization in one cycle. The
       four-way maximum is formed by six parallel comparisons. The target is
       7.5 ns of logic.
   * - QPP update
     - One cycle, a 13-bit modular addition for each of the two positions.
   * - Ports
     - The budgets of the Faille-TDEC Integration Notes, Section 6, measured
       from the mean clock arrival at the port registers.

Placed timing at the slow corner must be within 0.5 ns of the period before
routing starts. The placement at W = 11 meets this with a worst slack of
-0.24 ns (``runs/06_placement_w11.rst``).


11. Floorplan
=============

11.1 Core size
--------------

The macro area is listed below.

==================================== ======= ==================== ===========
Macro                                Count   Size (µm)            Area (mm²)
==================================== ======= ==================== ===========
``RM_IHPSG13_2P_1024x32_c2_bm_bist`` 6       685.49 × 385.37      1.585
``RM_IHPSG13_1P_1024x64_c2_bm_bist`` 1       784.48 × 336.46      0.264
``RM_IHPSG13_1P_64x64_c2_bm_bist``   4       784.48 × 64.36       0.202
``RM_IHPSG13_1P_256x48_c2_bm_bist``  2       596.48 × 118.78      0.142
**Total**                            13                           **2.193**
==================================== ======= ==================== ===========

Utilization is counted as the floorplan tool and sign-off count it, cells and
macros over the core area, and the floorplan sets it to 52% at an aspect
ratio of 1.3:1. The outline was sized so from the synthesized cell area of
the RTL at freeze (commit ``f727d63``) and is fixed since. The frozen
outline is listed below (floorplan stage of the build in
``runs/12_first_signoff.rst``).

==================================== ==================================
Item                                 Frozen outline
==================================== ==================================
Cells at the floorplan               35,236, 537,157 µm²
Macros                               13, 2,192,606 µm²
Core                                 2610.24 µm × 2010.96 µm (1.30:1)
Die                                  2658.24 µm × 2063.88 µm, 5,486,288 µm²
Utilization                          52.00%
==================================== ==================================

11.2 Placement
--------------

The macro placement is sketched below.

.. code-block:: text

    north  +-------+--------------------------------------------------------+
           |       |  E0 (R0)           E1 (R0)           E2 (R0)           |  pins face south
           |       |--------------------------------------------------------|
           | op_*  |  P                                              B0     |
     west  | llr_* |  W0     read path, BMU, ACS, state RF,          B1     |  east: hd_*
           | FIFO  |  W1     extrinsic, write-back, QPP          HD output  |
           | load  |  W2                                                    |
           |       |  W3                                                    |
           |       |--------------------------------------------------------|
           |       |  O0 (MX)           O1 (MX)           O2 (MX)           |  pins face north
    south  +-------+--------------------------------------------------------+
                      scan_*, bist_*, test_mode

The even banks E0, E1 and E2 form the north row (orientation R0) and the odd
banks O0, O1 and O2 the south row (MX). Both rows are flush with the north or
south edge and with the east edge of the core, and their pins face the
central band. The macros are not rotated, because their power pins run
upright on Metal4 and their signal pins lie on one long edge. The banks of a
row are 30 µm apart, since their side edges carry no pins. A row is therefore
3 × 685.49 + 2 × 30 = 2,116.5 µm long.

The west stripe takes the width that remains and holds the operation front
end, the LLR FIFO and the load. It must not be narrower than 300 µm, and it
is 494.7 µm at the W = 11 floorplan.

The band's macros are stacked from north to south in two columns. The west
column beside the datapath holds P (MX), W0 (R0), W1 (MX), W2 (R0) and W3
(MX), and the east column beside the hard-decision output holds B0 (R0) and
B1 (MX). P faces the north row, and the other macros face each other in
pairs across a common pin channel. Keep-outs of 40 µm surround every macro,
and the macro channels carry soft placement blockages. At the W = 11
floorplan the pin channels are 140.6 µm in the west column and 333.0 µm in
the east column. Logic is placed at a target density of 50% around the data
flow instead of being spread over all free rows. Pins are placed by script
on the edges given in the Faille-TDEC Interface Specification, Section 2.

The capture registers of a macro are the registers whose data input is the
only load of one of its outputs, and its capture clock gate the gate that
clocks most of them; both are found by query on the netlist. After global
placement, a group with more than half of its registers beyond 100 µm of
their pins gets a place for each register just outside the keep-out in
front of its pin, alternating between the first two rows, and one for the
gate in the third row in front of the group's mean. The group is fixed
while the placement is made again and released for legalization. At the
present netlist this applies to W1 (49 of 64 registers beyond 100 µm, a
mean of 221.6 µm) and O0 (22 of 32, 243.6 µm); moving all thirteen groups
overfilled the ends of the W0 to W1 channel (run 33).

The rows in front of the window memories' pins fill up as the tree, hold
and electrical repairs add cells (run 21: 90% of the rows in front of W1's
pins). At the start of each ECO round, a macro input over its slew limit
and a macro output over 80% of its load limit on the extracted parasitics
(the electrical repair's own margin) therefore get a guard buffer of their
own, placed in the first rows in front of the pin: an input is driven from
there, and an output drives only that buffer, so the long wire ends on a
standard cell. The nets of the other macro inputs over 80% of their slew
limits are held against buffering during the round's electrical and setup
repairs, which would otherwise buffer them again on their estimates of the
wire. Each pin's figure is read from its net's full check report as a
number, since the violators report takes a load slack within 1 fF of zero
as met. A clock gate whose output net carries more than 80% of its load
limit at a round's start gets an ``sg13g2_buf_16`` beside it, held, since
the kit's clock gates have one drive strength and no repair changes a clock
net.

The electrical repair times a net that it may change on a straight estimate
of its wire, which misses the detour of a net routed round the macros. In
the ECO rounds after the first, every standard-cell net that the extracted
parasitics of the round's start put over a slew or load limit therefore gets
an ``sg13g2_buf_8`` beside its driver, which no later repair may remove or
resize. Clock nets, port nets and macro nets are left out.

An ECO round legalizes its guard buffers, and then the cells that its repair
adds or resizes, together with the unchanged logic cells within 60 µm along
the rows and 12 µm across them of one of those cells, and no cell moves
further than that, so that the neighbours shift to make room. Legalized
alone, with every other cell held, a repaired cell that found no free site
beside it went to the nearest free sites however far: in run 22 a capture
register of W0's read data, resized by the second ECO round, moved 454 µm
across W1 and W2. Registers, clock cells, spare cells and cells on a macro
pin or a port stay in place, and so does a neighbour with a net whose pins'
cells span more than 150 µm (half perimeter), since a shifted cell's nets
are routed again: in run 34's first round a shifted ``sg13g2_nand2b_1``
had its 563 µm net routed again to 1,907 µm, east round W0, at 0.443 pF and
4.1 ns of slew (run 35). A cell that the repair put on a macro or in its
keep-out starts from the nearest point outside. If no legal placement
exists within the reach, those cells and the repaired cells that the
placer names as not placed are legalized first on their own, the
neighbours that it names stay held, and the rest are legalized within the
reach again, up to four times while the placer names new cells, then
within twice the reach. A resized cell that the placer names goes back to
its former master at its place instead. Last, every repaired cell is
legalized alone, while a guard buffer takes the place of the nearest cell
that touches no macro, clock or port and has 1 ns of setup slack, and that
cell moves to the nearest free sites. The stage log lists each repaired
cell that moved beyond the reach and each resized cell put back. Every
attempt starts again from the repair's places and orientations, and the
round stops if a cell is left out of its row's orientation.

An ECO round's setup repair sizes, buffers, swaps pins and clones gates,
and removes no buffer: on the routed database of commit 019cce7 the
removal of a buffer stopped the first round in the router
(GRT-0703, no segment of the routing connects to the pin position), and
with buffer removal alone left out the repair ran through (run 36).

The global-route stage legalizes its repaired cells alone, with every
unchanged cell held, since neighbours free to shift there moved 1,501
cells up to 95.5 µm and took setup from -0.24 to -0.71 ns in a trial
(run 35). A resized cell that this moves further than the reach goes back
to its former master at its place, and the other repaired cells are
legalized again: in run 34 the stage had resized W1's capture registers of
bits 28 to 31 and W0's of bits 28 and 31, found no free site in the rows in
front of the pins, and put them about 290 µm away in the W2 to W3 channel,
which left those six outputs at 230 to 350 fF against 64 fF after detailed
routing. In run 35 it put 12 resized cells back, the ten capture
registers among them.

A diode (``sg13g2_antennanp``) stands beside every signal input of a
macro, beside every input port of the block and beside every cell input
on an input port's net: within the 40 µm keep-out and 24 µm beyond it of a
macro pin, within the 24 µm core margin and 16 µm beyond it of a port, and
within 15 µm of a cell input. The tie cell of a constant macro input within
that reach protects the gate as a diode does and takes its place. The
router's antenna check sees neither the metal nor the gates inside an SRAM,
whose own wire takes part of the limit on its inputs, so a net that it
passes can still break the rule on the GDS; and the chip's route extends
the block's input nets with metal that the block's checks never see.

Before global placement, each macro input and each input port gets its
protection on the free site nearest its pin, fixed there
(``flow/diodes.tcl``): a constant input's tie cell is moved there, and any
other pin gets a diode, so that the placer spreads the logic round them.
Neighbouring constant inputs of one macro at one level, at most eight
within 24 µm along its edge, share one tie cell, fixed beside the middle
one; the floorplan stage gives every constant input its own, and the pin
channel between W0 and W1 serves 280 constant inputs. The spare groups
take no site that such a cell holds. Clock pins of the macros and the
clock ports get their diodes in the global-route stage, after the tree,
since the tree's latency balancing stopped the session on a diode on a
clock net. That stage also gives a diode to each cell input on a port's
net and to any pin that its repair left without one: each takes the empty
site nearest its pin within the reach, and a pin without one takes the
nearest site that no fixed cell, diode, driven cell or protecting tie cell
holds, while the cells there are legalized around it. Each ECO round gives
a diode on an empty site to any such pin that its repair left without one,
and the final stage, of both release builds, stops on a pin without one.
A repair that splits a protected net among buffers can leave one buffer
driving only diodes whose pins another buffer drives; once the diodes are
connected again to their pins' nets, such a buffer and the chain of
buffers behind it are removed, since a net with a driver and no load
stops the detailed router (run 40).

Run 39 tried two other ways. Added in the global-route stage alone, with
the cells that they covered legalized around them, 2,298 diodes moved
3,877 cells, and the route of the repaired placement left 1,237 global
cells over capacity, most of them over and between the window memories
W0 to W2. Fixed before placement with a tie cell for each constant input,
they left 23 global cells one track over capacity at the two mouths of the
W0 to W1 channel on the first route, against 0 without diodes. That
channel opens only at its ends, and the nets of its cells leave it on
Metal3 and Metal5. The global router takes 0.05 of Metal5's capacity off,
which holds no cell pin, and 0.65, 0.50 and 0.15 off Metal2 to Metal4;
with 0.15 off Metal5 the repaired placement of run 39 left 35 to 58
global cells over capacity at the mouths, and with 0.05 none (run 40).

The own check ``make antenna-gds`` measures the antenna ratios on the
filled GDS with the metal and gates inside the macros, a diode or driver
counting only from the metal that joins it to the gate (Section 15).

The ECO stage runs at most three rounds, each from the database of the round
before, and judges each round by both modes at every sign-off corner
(setup and hold slack, negative slack totals and pins over their slew, load
and fanout limits, in one penalty). A round with a lower penalty than the
best so far becomes the best, however small the gain. The rounds stop after
a round that gains less than 0.005, after one that is worse than the best
by more than 0.05, and after one that reaches a penalty of zero. The best
round is the ECO database.

The penalty counts setup and hold slack below an ECO margin of 0.020 ns in
every view as a miss, so the rounds stop on that margin rather than on
zero. The margin covers the difference between the flow's views and the
sign-off timing. Run 14's correlation table named the settings in which
they differed; once the views were timed as the sign-off does (one mode and
one corner a session, the SDC read on the extracted parasitics, the corner
capacitance in the SPEF header), the views gave the sign-off figures
exactly on run 13's database. On runs 29 and 31 the views of the ECO
database and the sign-off figures of the final database differed by at most
0.001 ns in setup and hold at every corner. The largest effect in run 14's
table that the views could still carry, a second corner loaded in one
session, was 5 to 10 ps; the margin is twice its upper end. The repairs
themselves aim higher: 0.05 ns of setup and 0.03 ns of hold.

Each legalization of the flow runs in a fresh session of one thread on
the database written just before it, and the stage's session takes the
places found there. Inside a session, the detailed placer gave two
different placements of identical databases (run 32), which made two
builds of one commit part in the ECO rounds.

11.3 Clock structure
--------------------

``clk`` enters on the west edge. The ungated front end is placed in the west
stripe beside the operation pins, and the root gate sits between the front
end and the datapath, so that the gated tree fans out from one point to the
bank rows, the band's macros and the datapath. Every SRAM clock pin lies
behind the root gate. The capture registers are meant to sit at the macro
pins, and the tree is built so that a macro's clock arrives no later than its
capture register's clock. Up to release 1.0 no stage placed the capture
registers; the global placer pulls them toward their loads, and in the
placement of run 26 most of
W1's 64 capture registers lie in the W2 to W3 channel and not at W1's pins,
so W1's capture clock gate drives a 261 µm wire to the root buffer of its
tree (300.2 fF against its 300 fF limit at slow, runs/27). The ECO puts a
clock buffer beside a clock gate whose output carries more than 80% of its
load limit (run 28). In run 29 the gate drove 232 fF, under that trigger,
and its capture registers were clocked about 1.7 ns after their scan-chain
neighbours, which the first ECO round's hold repair covered. Since commit
b8221bf the placement stage puts W1's and O0's capture groups with their
clock gates in front of their pins (Section 11.2); in run 34 the first ECO
round found every capture clock gate's output under 80% of its load limit
on the routed database, while the global-route stage had moved four of
W1's registers away again (Section 10), and no build of that flow has
passed sign-off yet. ``llr_clk`` also enters on the west edge and drives only the
FIFO write side and its synchronizers in the west stripe.

The tree builder's buffers that drive registers are moved to the middle of
their loads once the tree is built, since the builder moves buffers that
fall on a macro out along the channels, away from the registers behind them.
The ungated register branch, which holds the synchronizers and most port
registers, is kept within 0.10 ns of the mean register latency of its clock
at the slow corner, so that the port budgets taken at the mean arrival hold
for it. A register that the tree leaves on a net that also drives clock
buffers, more than 120 µm from that net's driver, moves to the nearest leaf
of the same clock source whose driver lies within 120 µm of it. Where no such
leaf has room, the register stays on the trunk net; run 35 left
``core.decode.backward[67]`` there, 379 µm from the driver, with 167.5 ps of
clock-pin slew at typical in sign-off against the 150 ps limit. The
global-route stage therefore routes the block once in a session of its own
before it changes anything, reads the clock-pin slew of every register at
slow with the functional SDC, and gives each register over 140 ps a clock
buffer of its own (``sg13g2_buf_2``) beside it on its clock net. The guard
follows from that register: 131.6 ps at typical on the global routes gave
167.5 ps in sign-off, a factor of 1.27, which puts the guard at 118 ps at
typical, and the slow corner read 1.21 to 1.44 times typical on the global
routes for the registers over 100 ps. On the tree of commit 0dff08b it
picks two registers on the same trunk net, ``core.decode.backward[67]``
(166.3 ps) and ``core.decode.state_rf.tail_second`` (153.6 ps). The tree is
routed on default rules.

11.4 Spare cells
----------------

Spare cells are placed in groups after global placement, ahead of scan
stitching. A group is one run of cells on one row, as listed below.

=================== ===== =========== ==============================================
Cell                Count Area (µm²)  Inputs
=================== ===== =========== ==============================================
``sg13g2_dfrbpq_1`` 1     48.99       ``D`` and ``RESET_B`` tied low, ``CLK`` on the
                                      leaf of the nearest register with room
``sg13g2_nand2_1``  1     7.26        Tied low
``sg13g2_nor2_1``   1     7.26        Tied low
``sg13g2_mux2_1``   1     18.14       Tied low
``sg13g2_tielo``    2     14.52       One for the flop and one for the gates
**Group**           6     **96.16**
=================== ===== =========== ==============================================

The group's area, 96.16 µm², is the sum of the cells' exact areas; the
rounded figures in the table add to 96.17 µm².

The reach of a group is measured from a cell's centre to the mean of the
centres of the group's cells, and it must not exceed 120 µm. Every cell
centre lies on the centre line of its row, so the groups are laid out to
reach every row and not only the placed logic. Clock and repair buffers that
later stages add then stay in reach wherever they are placed. In run 13 the
groups covered only the logic of the placement, and six repair buffers at
the east edge below B1 lay up to 238.2 µm from a group. The rows are read from the
database with the macros and hard keep-outs cut out. They fill the west
stripe, the band, the channels between the west-column macros and the east
pin channel, 2.34 mm² in 778 rows.

The groups are laid out for 114 µm, 6 µm less than the reach, so that a
group which an ECO frees and legalizes again still reaches its rows. A
square grid can then have a pitch of at most √2 × 114 µm = 161 µm, and
160 µm is used. The grid is shifted over one pitch in steps of 10 µm, and the
offset that leaves the fewest squares holding a row is kept. Each of those
squares takes one group at the row site nearest its centre, and any row piece
still out of reach takes a group of its own. The groups are fixed in place,
so that legalization moves the logic around them.

The group size follows from the covered rows and the share of 1.5%, as
derived below.

========================================== ====================================
Item                                       Value
========================================== ====================================
Row area free of macros and keep-outs      2,342,568 µm²
Squares of 160 µm holding a row            126
Squares that the row area alone would fill 91.5
Cell area of the final database, run 19    807,856 µm²
Spare area at 1.5%                         12,118 µm²
Group size, 12,118 µm² / 126               96.2 µm²
========================================== ====================================

The squares along the west stripe, the channels and the band's edges hold
rows only in part, which is why 126 groups are needed rather than 92. The
earlier estimate of 150 to 250 µm² a group would take 2.9 to 4.8% of the cell
area on this grid. The group above, a flop and three gates with their ties,
comes within 0.1% of 96.2 µm². The share falls as later stages add scan,
clock and repair cells (run 19 grew from 652,845 µm² placed to 807,856 µm²
final, and a group of 78 µm² ended at 1.22%), so the groups take about 1.86%
of the placed logic and end near 1.5%.

The spare-cell check reads the final database and holds the limits below.
Cells of a group whose output an ECO has connected count as logic, but they
still count towards the size of their group.

=============================== ==============================================
Item                            Limit
=============================== ==============================================
Share                           1.25 to 1.75% of the cell area, counting every
                                standard cell except spare, decap, fill and
                                antenna cells
Group size                      88 to 104 µm², about one small gate more or less
                                than the group above
Inputs                          Every input on a tie cell, except a flop's
                                clock, which must be on a driven net
Reach                           120 µm from every logic cell and from every
                                point of every row centre line
=============================== ==============================================


12. Power grid and IR drop
==========================

The block grid uses Metal1 followpins and TopMetal1 straps, with a ring on
Metal5 and TopMetal1. Metal5 straps are placed over the macros only, where
they cross each macro to reach its Metal4 supply pins (``VDD!``,
``VDDARRAY!`` and ``VSS!``). Metal5 straps over the core would run parallel
to the followpins, and the grid tool rejects them (PDN-0179), so the rows
connect to TopMetal1 directly. Signals route on Metal2 to Metal5.
TopMetal2 holds only metal fill, which leaves a corridor over each tap
position free for the chip's straps (Faille-TDEC Integration Notes,
Section 3.2).

The supply enters at five taps per rail from the chip's TopMetal2, on block
pins on TopMetal1 along the north and south edges. The taps lie near one
sixth, two sixths, three sixths, four sixths and five sixths of the die
width. Each of these positions carries a pair of TopMetal1 straps, one for
each rail, from die edge to die edge, so a tap lies 1 to 11 µm off its sixth
(measured at the W = 11 grid). Each rail has three taps on one edge and two
on the other, interleaved with the other rail. ``VDD`` has its three taps on
the north edge (near 1/6, 3/6 and 5/6) and ``VSS`` its three on the south
edge. Sign-off feeds the grid only at these ten points.

Static IR drop must not exceed 2% per rail at 1.25 times the power of the
sustained back-to-back decode workload. Drop scales with current, so the limit
at the workload's power is 2% / 1.25 = 1.6%, and this is the figure that
sign-off checks. The workload is the testbench's back-to-back decode run, and
the power window is its busy phase. The drop of the chip grid up to the taps
adds to the block's drop and is budgeted at chip level.


13. Test
========

Full scan uses 8 chains. Chains 0 to 6 hold the core-domain flops, balanced in
length and stitched in placement order. Chain 7 holds the ``llr_clk`` flops.
No chain crosses a clock domain or ends on the first stage of a synchronizer.
No chain begins or ends on a macro's capture register, since the registers
at a chain's ends face the scan ports and their clock arrivals are bounded
against the mean of the port registers (0.5 ns in the functional mode),
while a capture clock gate's branch can come early: run 35's chains 1 and
2 began and chain 1 ended on O0's capture registers, 0.657 ns before the
mean at slow.
Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The scan ports are
present in the RTL, with ``scan_out`` tied low until the chains are inserted
by the flow. The flow swaps the scan flops in at the floorplan and stitches
the chains after the spare cells are placed. A shift simulation through all
chains runs on the final netlist.


14. Memory BIST
===============

The BIST controller runs March C- on all 13 macros in parallel through their
BIST ports. One command stream is broadcast to all wrappers, with all-zero
and all-one backgrounds. The elements are

.. code-block:: text

   up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

where up counts addresses 0 to 1023 and down counts 1023 to 0. A wrapper makes
no access and no comparison for an address at or above its depth. The
two-port macros are tested through port A. Each wrapper reports whether its
captured read word is not all zeros and whether it is not all ones. The
controller keeps the background of each read, delayed by the four cycles to
the compare, picks the matching flag of each wrapper and collects the 13
results into ``bist_fail``. The expected value is kept in the controller
because synthesis merges equal registers, and a copy in each wrapper became
one register that reached all 13 macros within one cycle. A run is 10 × 1024 accesses, one
per cycle. The testbench (``test=bist``) measures 10,259 to 10,260 core cycles
per run, about 103 µs, and allows at most 10,342 (1% above 10,240).

``bist_start`` is synchronized by two flops on the ungated clock, and its
rising edge sets BIST pending. A rising edge while BIST is pending or running
joins that run. BIST starts when it is pending and no block is in flight, and
a LOAD is held while BIST is pending or running. The port
behaviour is given in the Faille-TDEC Interface Specification, Sections 6 and
9. BIST overwrites all macros. This does not affect later blocks, because each
block is loaded in full and the first iteration does not read the boundary
memories. A BIST run of the testbench is simulated on the final netlist.


15. Targets
===========

The targets are listed below with the means of measurement. Run 29
measured every one of them; the Faille-TDEC Tapeout Checklist gives each
figure with its run and result.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Target
     - Requirement
     - Measured by
   * - Decode time
     - At most 38,400 cycles for K = 6,144 at six iterations (38,040
       measured)
     - Testbench, ``test=workload``
   * - Size
     - Near the estimate of 31,000 cells, counted without the buffers added
       by ABC (30,704 measured at W = 10). The sign-off size check allows 1.5
       times the planned 62,000 cells.
     - Width trial, then each synthesis
   * - Utilization
     - 52% at the floorplan when the outline was frozen (52.00% at W = 11).
       The outline stays as frozen, and the review changes C1 and C2 fill it
       to 53.28% at W = 10 (floorplan of commit a714aef)
     - Floorplan database
   * - Static IR drop
     - At most 1.6% per rail at the workload's power
     - Sign-off
   * - Idle power
     - Standard-cell power in the idle window at most 15% of that in the
       busy window, at the typical corner
     - OpenSTA on the final netlist with parasitics and the workload's
       activity
   * - Spare cells
     - Groups totalling about 1.5% of cell area, inputs tied, every logic cell
       within 120 µm of a group, held to the limits of Section 11.4
     - Final database, ``scripts/check_spares.tcl``
   * - Decap
     - Decap cells in all row space free after spare cells, fill cells only
       in gaps narrower than ``sg13g2_decap_4``
     - Final database
   * - Scan
     - 8 chains shift through on the final netlist
     - Shift simulation
   * - Reset
     - No control output unknown after reset
     - Four-state Icarus simulation
   * - Antenna, fill, DRC, LVS
     - No antenna violation, SG13G2 density rules met on every layer, DRC
       and LVS clean on the final filled GDS
     - Sign-off, with fill added by a tiled KLayout script; antenna also
       by ``make antenna-gds`` on the filled GDS, with the macros' own
       metal and gates
   * - Timing
     - Setup and hold met in both modes at both corners with extracted
       parasitics and 5% OCV
     - Sign-off
   * - Memory BIST
     - Passes on all 13 macros in simulation of the final netlist
     - Sign-off, ``test=bist``

16. Release 1.2: cause code on the error beat
=============================================

16.1 Change
-----------

Release 1.2 sends the cause of a dropped block in ``hd_tdata[1:0]`` of its
error beat (Faille-TDEC Interface Specification, Section 5.2). The base
layers of release 1.1 are kept, so the change is a metal-only ECO on the
spare cells of Section 11.4. The RTL of release 1.1 and its flow scripts
stay as they are, and ``make`` still rebuilds release 1.1. The RTL, bench,
model and check changes are patches in ``eco/`` that the build applies to a
copy of the sources in ``build/eco/src``, and ``eco/eco.mk`` builds
release 1.2 from release 1.1's final database.

Two registers are added, each with the core reset. The high bit of the
code is a copy of ``cfg_valid`` taken at the LOAD, ``block_cfg_valid``,
beside the configuration copy on ``block_clk``. The low bit,
``error_cause_low`` in the load unit on the core clock, is set by the LOAD
and follows the inverted abort input while the load is in LOAD, so it
holds 0 only when the load left LOAD on its framing. A discarding or
aborting load keeps both bits, which gives the first-cause rule and the
ranking of Section 5.2 of the interface. The output register of
``hd_tdata`` loads ``{30'h0, block_cfg_valid, error_cause_low}`` on an error
beat in place of 0.

.. code-block:: text

   block_cfg_valid  <= start ? cfg_valid : block_cfg_valid              (block_clk, enable start)
   error_cause_low  <= start ? 1 : (state == LOAD ? !llr_abort_n : error_cause_low)
   hd_tdata[1:0]    <= load_beat ? data[1:0] : {block_cfg_valid, error_cause_low}

The three causes then give 01 (LOAD without a valid configuration: the load
never enters LOAD), 10 (the load leaves LOAD on an early or late
``llr_tlast`` while the abort input is high) and 11 (the load leaves LOAD
on the abort input, or a LOAD with a valid configuration meets the
asserted core-side copy of ``llr_rst_n``).

16.2 Spare flops
----------------

Each spare flop keeps the clock net that it took at the spare stage, the
net of the nearest register (Section 11.4), since the kept clock tree
forbids moving a clock pin, and sign-off compares each register's clock and
reset with the RTL. The flops were therefore chosen first, by their clock
and their distance from the load unit, and the RTL registers were written
on those clocks. Of the 126 spare flops, 40 sit on leaves of the root
gate's output (the core clock) and 6 on ``core.block_gate``, whose enable
is ``start`` (with reset). ``spare_424_1117`` on ``block_clk``, 62 µm from
the load unit's state register, takes ``block_cfg_valid``, which needs no
hold logic because its gate opens only at the LOAD. ``spare_424_1276`` on
the core clock, 110 µm from it, takes ``error_cause_low`` with a spare
multiplexer that holds its value, since a spare flop has no enable. Both
take the core reset from a branch of its buffer tree beside them. The
first build of the patch took it from the branch of the load unit's state
register, which then drove 10 pins against the library's fanout limit of 8
(run 37), so branches with four loads were taken instead.

A spare flop that the patch uses is a register like any other, and the
150 ps limit of the sign-off's clock-pin slew check applies to it. The
clock-pin slew of every spare flop was read on release 1.1's final
database with its extracted parasitics at each corner
(``eco/spare_clock_slew.tcl``), as listed below.

================ ============ ========== ============ =========================
Corner           Worst (ps)   Mean (ps)  Under 120 ps Used flops (ps)
================ ============ ========== ============ =========================
Slow             99.5         45.7       126 of 126   32.7 and 49.3
Typical          70.3         30.1       126 of 126   21.2 and 34.3
Fast             53.2         21.0       126 of 126   14.6 and 25.2
================ ============ ========== ============ =========================

Every spare flop meets the limit by at least 79.7 ps at typical, the
sign-off's corner for the check, and 120 ps leaves 20% for the difference
between the flow's extraction and the sign-off's. The worst,
``spare_104_28``, sits on a leaf of a FIFO entry gate at the west edge. The
used flops are listed first and second in the last column
(``spare_424_1117`` and ``spare_424_1276``). The 254.5 ps of run 36 were
read on the global routes of the clock-slew session, before the tree's
leaves were routed in detail.

16.3 Cells and nets
-------------------

The patch uses 19 cells of 10 groups and adds 19 nets, as listed below.
Every other input of a used cell stays on its tie. A multiplexer with its
select tied low serves as a buffer and a NAND gate with both inputs joined
as an inverter, so that each of the two code bits crosses the 2 mm from
the load unit to the output register in seven stages of about 320 µm,
one buffer and one inverter in each of six groups along the central band.

=================== ================================================= ===================================================================
Group               Cells used                                        Function
=================== ================================================= ===================================================================
``spare_424_1117``  ``dfrbpq_1``                                      ``block_cfg_valid`` on ``block_clk``
``spare_424_1276``  ``dfrbpq_1``, ``mux2_1``, ``nor2_1``, ``nand2_1`` ``error_cause_low``, its hold multiplexer and its OR with ``start``
``spare_584_973``   ``mux2_1``, ``nand2_1``                           Repeaters of the high and low code bits
``spare_904_973``   ``mux2_1``, ``nand2_1``                           Repeaters
``spare_1224_973``  ``mux2_1``, ``nand2_1``                           Repeaters
``spare_1544_1117`` ``mux2_1``, ``nand2_1``                           Repeaters
``spare_1864_1117`` ``mux2_1``, ``nand2_1``                           Repeaters
``spare_2184_1117`` ``mux2_1``, ``nand2_1``                           Repeaters
``spare_2504_1117`` ``mux2_1``                                        Next state of ``hd_tdata[1]``
``spare_2504_958``  ``mux2_1``                                        Next state of ``hd_tdata[0]``
=================== ================================================= ===================================================================

The taps are existing nets of release 1.1, named by their drivers in
``eco/patch_netlist.tcl``: ``cfg_valid``, the LOAD pulse after its hold
delay cell, the load unit's LOAD state bit, the inverted core-side copy of
``llr_rst_n``, two branches of the core reset tree, two buffered copies of
the output unit's idle select (``load_beat`` inverted) and the next-state
nets of ``hd_tdata[0]`` and ``hd_tdata[1]``. No tap drives more than 8 pins
after the patch.

After the patch, 116 of the 126 groups are whole. Of the used groups,
``spare_424_1117`` keeps its three gates, the six repeater groups keep
their flop and NOR gate, and the two output groups keep their flop, NAND
and NOR gates, so 8 flops and 13 gates of those groups remain for later
changes beside the whole groups.

16.4 Layers
-----------

The base layers of release 1.1, every layer up to and including the
contacts (Activ, GatPoly, the implants, wells and Cont), are fixed. The
layers that the patch may change follow from what it touches, listed
below. Everything above them must be equal to release 1.1, so the
``[frozen]`` table of ``signoff/tdec_eco.toml`` names TopVia1, TopMetal1,
TopVia2 and TopMetal2, whose wires, vias and fill the check compares, and
keeps the base layers by its ``base_layers`` item.

========================= ================================================
Layer                     Reason the patch changes it
========================= ================================================
Metal1                    Cell pins and the access wires to them. A spare
                          pin leaves its tie net and joins a patched net
                          on Metal1. The fill script fills Metal1 again
                          around the new wires.
Via1                      Pin access from Metal1 to the routing layers
Metal2 to Metal5          Signal routing (Section 11), and their fill
Via2 to Via4              Vias between the routing layers
========================= ================================================

The Activ and GatPoly fill keeps out of the cells and base shapes only, so
it is the same as release 1.1's. TopVia1 and TopMetal1 carry only the block
grid, whose special wiring the patch holds, and TopMetal2 belongs to the
chip.

16.5 Route of the patched nets
------------------------------

A net whose pins the patch changes loses its wires: the 19 new nets, the
tapped nets, which gain a load, the two next-state nets of ``hd_tdata``,
which change their load, and the tie nets, which lose loads. Every other
net keeps the wiring of release 1.1. The route runs in a session of its
own from the patched DEF (``eco/held_route.py``), in which every other
routed net is made a special net with its shapes as special wires, so that
the router treats them as fixed and moves none of them. The database's
wire iterator leaves out the router's minimum-area patches, so they are
read from the DEF's routing statements and held as well; without them the
first build of run 37 routed new wires across 15 patches of held nets. The new wires are then
written net by net into the patched database, which keeps release 1.1's
object order and library data (``eco/copy_wires.py``).

A held wire can lie over a spare pin that the patch connects, or beside
the new route of a tapped net, where the router then cannot clear the spot.
The route therefore runs in rounds of up to eight iterations: a held net
named in a violation of a round is released and routed again in the next,
and a round without violations ends the route, at most five rounds. The
nets released so are listed in ``build/eco/layout/released_nets.txt`` and
in the run record. A diode is a cell, so an antenna on a patched net must
be mended by its route, and the final database is checked for antennas,
and for a diode beside each macro input, each input port and each cell
input on a port's net (Section 11.2), before it is written.

16.6 Scan
---------

The two registers of the patch are spare flops (``sg13g2_dfrbpq_1``) and
are not on the scan chains, whose order and length stay as in release 1.1.
Their faults are therefore not covered by scan: the two flops, the four
multiplexers, the two gates near the load unit and the twelve repeaters of
the two code bits, 19 cells, and the select of ``hd_tdata[1:0]``'s new
multiplexers. Scan still observes ``hd_tdata[1:0]`` through their
registers, which load the multiplexers' outputs in capture. The shift
simulation of the final netlist runs on release 1.2 as on release 1.1.

16.7 Build and sign-off
-----------------------

``make signoff`` rebuilds release 1.1, signs it off with
``signoff/tdec.toml`` into ``build/signoff/tdec``, then builds release 1.2
by ``eco/eco.mk`` (patched copy, its synthesis, the ECO layout, GDS and
views) and signs it off with ``signoff/tdec_eco.toml`` into
``build/signoff/tdec_eco``, each beside its own checks. The two sign-offs
write their own record rows in ``runs/signoff.csv`` (names ``tdec`` and
``tdec_eco``). ``signoff/tdec_eco.toml`` includes the locked limits
unchanged, names the patched copy's description and synthesized netlist,
keeps release 1.1's ports, placement, base layers, pins, pin order,
outline and clock tree under ``[frozen]`` with the layers of Section 16.4,
and holds cells added, removed, moved and resized at zero as goals.
