Asity-PDEC specification
========================

Asity-PDEC decodes NR downlink-control candidates (NR multiplexing and channel coding, sections 5.3.1, 5.4.1 and 7.3)
with a CRC-aided successive-cancellation list decoder of list size 8. A candidate that fails
its CRC can be decoded again up to R times, each time with one decision flipped. The block
sits between the demapper on its west edge and the DCI parser on its east edge, and is built
flat in ASAP7 at 900 MHz. The ports, registers and result formats are in the interface
description (doc/interface.rst). This document fixes the algorithm bit for bit, the cycle
schedule, the memories, clocking, resets and the floorplan. The reference model in model/
follows it and is the oracle of the testbench. Section and table numbers refer to the 3GPP
specification NR multiplexing and channel coding.

Names
-----

=================== ==============================================================
item                name
=================== ==============================================================
top module          ``asity_pdec``, one flat level
ECO revision        ``asity_pdec_eco``
clocks              ``clk_dec`` (decoder, 1.111 ns), ``clk_reg`` (register port, 10 ns)
resets              ``rst_dec_n``, ``rst_reg_n``
modes               ``func``, ``shift``, ``capture``, ``atspeed``
parameter           ``P``, f/g units per path, 4 or 8
=================== ==============================================================

Units
-----

All units run on ``clk_dec`` except ``pdec_regs`` and the register side of ``pdec_cfg_cdc``.

====================== ===================================================================
unit                   job
====================== ===================================================================
``pdec_llr_in``        LLR port handshake, descriptor check, beat count, ``llr_ready``
``pdec_rate_recovery`` repetition combining, puncturing and shortening, sub-block
                       de-interleaving into the input banks ``u_in_bank[0:1]``
``pdec_frozen_set``    reliability threshold scan for the incoming candidate, and the
                       information-bit lookup for the decoding one
``pdec_sc_engine``     node schedule, f/g units, path banks ``u_path[0:7].u_bank[0:1]``,
                       pointer tables, lower-stage LLR and partial-sum flops
``pdec_crossbar``      128 bits from any path's banks or flops to every path's f/g units
``pdec_list_unit``     path metrics, 16-to-8 sorter, CRC syndromes, trace writes, flip
``pdec_retry_ctrl``    candidate and attempt sequencing, retrial decision, flip positions,
                       gap memory ``u_gap``
``pdec_traceback``     trace memory ``u_trace``, traceback and CRC de-interleaving
``pdec_result_out``    result beats at the scheduled cycle, error statuses
``pdec_regs``          register file and request/acknowledge port
``pdec_cfg_cdc``       configuration bundle into ``clk_dec``, counter snapshots back
====================== ===================================================================

SRAMs, clock gates and synchronisers are behind the wrappers ``pdec_sram_2p_64x64``,
``pdec_sram_1p_256x32``, ``pdec_clock_gate``, ``pdec_sync`` and ``pdec_reset_sync``.

Number formats
--------------

==================== ======= ===================================================
quantity             bits    range and rule
==================== ======= ===================================================
channel LLR (port)   6       two's complement, -32 to 31, positive favours bit 0
internal LLR         8       two's complement, saturated to -127 to 127
path metric          12      unsigned, saturated to 4095
cut margin           12      unsigned, 4095 is the largest value
CRC syndrome         24      one per path
==================== ======= ===================================================

The value -128 is never produced, so the magnitude of an LLR always fits in 7 bits.

Decoding algorithm
------------------

Parameters of a candidate
~~~~~~~~~~~~~~~~~~~~~~~~~

The descriptor gives n (N = 2^n), the rate-matched length E, the payload length K including
the 24 CRC bits, the RNTI and a tag. A = K - 24 is the number of payload bits. The candidate
is accepted only when 25 <= K <= 164, 1 <= E <= 2047, K <= E, and n equals the value that
section 5.3.1 gives for E and K with n_min = 5, n_max = 9 and R_min = 1/8. That
rule never gives K > N. Any other descriptor is rejected (interface description, Errors).
n_PC is 0.

Rate recovery
~~~~~~~~~~~~~

The transmitter's sub-block interleaver (section 5.4.1.1) maps coded bit d to
y_j = d_J(j), with J(j) = P(floor(32 j / N)) (N/32) + (j mod N/32) and P the 32-entry
pattern of Table 5.4.1.1-1. Bit selection (section 5.4.1.2) gives e_k = y_((k + o) mod N) with

- o = 0 and repetition where E >= N,
- o = N - E (puncturing) where E < N and 16 K <= 7 E,
- o = 0 (shortening) where E < N and 16 K > 7 E.

The decoder forms one 8-bit LLR for every y_j and stores it at the natural index J(j):

- a position that receives e_k takes the saturated sum of its e_k in increasing k, each
  addition saturated to -127 to 127,
- a punctured position (j < N - E) takes 0,
- a shortened position (j >= E) takes 127.

There is no channel interleaver on the downlink.

Frozen and information bits
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reliability sequence Q (Table 5.3.1.2-1, 1,024 entries, least reliable
first) is read from its most reliable end. Entries of N or more are skipped. An entry i is
pre-frozen

- when puncturing, if i = J(j) for some j < N - E, or if i < ceil(3N/4 - E/2) (E >= 3N/4)
  or i < ceil(9N/16 - E/4) (E < 3N/4),
- when shortening, if i = J(j) for some j >= E.

The first K entries that are not pre-frozen form the information set. The unit keeps the
sequence index T of the K-th such entry, so that during decoding leaf i is an information bit
exactly when it is not pre-frozen and its sequence index is T or more. The scan reads eight
entries a cycle and takes at most 128 cycles from the first beat.

The K information bits in increasing leaf index carry c'_0 to c'_(K-1), the output of the
CRC interleaver. k counts the information bits of an attempt from 0.

CRC interleaver and syndrome
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The CRC is CRC24C (section 5.1) over the payload with 24 ones prepended, and its
last 16 bits are scrambled with the RNTI (section 7.3.2), the most significant RNTI bit on
the first of them. The interleaver (section 5.3.1.1, Table 5.3.1.1-1, K_max = 164) gives
c'_k = c_pi(k), where pi(k) = PI_max(m_k) - (164 - K) and m_k is the k-th table index m whose
entry is at least 164 - K.

Each path keeps a 24-bit syndrome S. An information bit k decided as b adds b times the
column x^(163 - PI_max(m_k)) mod g(x), where g is the CRC24C generator, to S by XOR. Every
path starts an attempt with S0(K) = (x^K + x^(K+1) + ... + x^(K+23)) mod g(x), which
accounts for the prepended ones. A path passes when S equals the RNTI in bits 15:0 of the
syndrome, bits 23:16 being 0. A syndrome is a polynomial of degree below 24, bit 23 holding
the coefficient of x^23.

Successive cancellation
~~~~~~~~~~~~~~~~~~~~~~~

Leaves u_0 to u_(N-1) are decoded in increasing index. A node at stage s (2^s leaves) holds an
LLR vector of length 2^s. The root is stage n and holds the channel LLRs in natural order.
For a node with LLRs L (length 2m, first half a, second half b):

- the left child gets f(a_i, b_i) = sign(a_i) sign(b_i) min(\|a_i\|, \|b_i\|), negative
  exactly when one input is negative, and 0 when either input is 0,
- the right child gets g(a_i, b_i, beta_i) = sat(b_i + a_i) for beta_i = 0 and
  sat(b_i - a_i) for beta_i = 1, where beta is the left child's partial-sum vector,
- the node's own partial sums are [beta_left XOR beta_right, beta_right].

Path metrics
~~~~~~~~~~~~

The hard decision of an LLR L is 1 when L < 0. Deciding u against L costs \|L\| when u differs
from the hard decision and 0 otherwise. A path metric adds the cost and saturates at 4095.

An attempt starts with one valid path in slot 0 with metric 0 and syndrome S0(K). Slots 1 to
7 are invalid and carry metric 4095. Invalid slots run like valid ones (they read the channel,
decide 0 at frozen leaves and follow their parents), but never pass and never become valid.

- At a frozen leaf every valid path decides u = 0 and adds its cost.
- At an information leaf each slot l yields two extensions, e = 2l (u = 0) and
  e = 2l + 1 (u = 1), with metric and validity from the slot. The sixteen extensions are
  ranked by the key (invalid, metric, e), smallest first. Slot j of the next step takes the
  extension of rank j, j = 0 to 7, with its parent slot e >> 1, its bit e & 1, its
  metric and its validity. At the flip position of a retrial, slot j takes rank j + 1
  instead, so the best extension is dropped.

Every information leaf writes one trace word (Memories) and, in attempt 0, one gap word. The
cut margin of information bit k is the metric of rank 8 minus the metric of rank 7 when at
least nine extensions are valid and rank 8's metric is below 4095, and 4095 otherwise.

End of an attempt and retrials
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After leaf N - 1 the attempt passes when some valid slot's syndrome matches. The chosen slot
is the passing slot of smallest metric, the lowest slot on a tie. If no slot passes, the
best slot is the valid slot of smallest metric, the lowest slot on a tie, and its metric is
the attempt's best metric.

Retrial t (t = 1 to R) flips at information bit k_t. Ordering the pairs (cut margin, k) of
attempt 0 in increasing order, k_t is the k of the t-th pair. Attempt 0 keeps the smallest
pair in flops as it writes ``u_gap``, which gives k_1 at its end. During retrial t a scan of
``u_gap`` (K reads, which retrials never write) finds the smallest pair above (margin of k_t,
k_t), which gives k_(t+1) before retrial t ends. The search costs no cycle between attempts. A retrial t + 1 runs when
attempt t failed, its best metric is below the threshold, and t < R. Otherwise the candidate
ends with the last attempt that ran. Its result is the chosen path's payload when that
attempt passed, and zeros otherwise.

Payload
~~~~~~~

Traceback reads the chosen slot's bits from information bit K - 1 down to 0 through the
parents, giving c'_k. c_pi(k) = c'_k, and the payload is a_j = c_j for j = 0 to A - 1.

Schedule
--------

The engine visits the nodes in the usual depth-first order and runs a pass for each child
computation. A pass at stage s produces the 2^s LLRs of one child of a stage s + 1 node for
all eight paths at once. P f/g units per path give P LLRs a cycle.

Storage of the stages
~~~~~~~~~~~~~~~~~~~~~

Let b = log2(2P) + 1 (5 at P = 8, 4 at P = 4). LLR vectors of stage s with s >= b sit in the
path banks, the first half in bank 0 and the second half in bank 1, so that one read of both
banks gives P pairs (a_i, b_i) of a pass at P = 8 and two passes' worth at P = 4. Vectors of
stages below b sit in flops. The channel LLRs of stage n sit in the input bank. The same split
holds for partial sums: a left child's partial sums at stage s >= b are written to the path
banks, those below b are flops.

Pass cost
~~~~~~~~~

With d(s) = max(1, 2^s / P) data cycles a pass costs:

================================== ======================== ========================
pass                               f                        g
================================== ======================== ========================
s = n - 1 (input bank), P = 8      N/8 + 3                  N/8 + 3
s = n - 1 (input bank), P = 4      N/8 + 4                  N/8 + 4
b - 1 <= s < n - 1 (bank input)    d(s) + 3                 d(s) + 3 (s < b), d(s) + 4 (s >= b)
s < b - 1 (flop input)             d(s)                     d(s)
================================== ======================== ========================

The three extra cycles of a bank pass cover the read, the registered read data and the
write, so the next pass always reads complete data. At P = 4 the top stage's last input word
feeds two four-lane cycles, which adds one cycle. A g pass with partial sums in the banks
reads them in one extra cycle ahead of its LLR reads. The top stage reads one input-bank word
(eight LLRs) a cycle, so it takes two reads for every eight outputs.

When a left child at stage t >= b completes, its partial sums are materialised in the path
banks. This costs t - b + 4 cycles, one read for each stage from t - 1 down to b through the
path pointers, and the combine and write. At t = 8 the two words of each half are written in
the last two of these cycles.

An information leaf costs 6 cycles after the pass that produced its LLR: path metric update
1, sorter 4, pointer, partial-sum, CRC and trace update 1. The next pass reads under the new
pointers in the following cycle, 7 cycles after the leaf LLR was registered. A frozen leaf
costs no extra cycle.

An attempt ends with 4 cycles for the CRC check and the retrial decision.

Attempt length
~~~~~~~~~~~~~~

A(N, K) = sum over passes + 6 K + sum over left-child completions at t >= b of (t - b + 4) + 4.

The schedule does not depend on the data. model/pdec_model.py computes A for every N, K and P.
Some values:

======= ===== ============ ============
N       K     A at P = 8   A at P = 4
======= ===== ============ ============
32      25    228          250
128     25    515          636
512     164   2,603        3,212
======= ===== ============ ============

The limits are 3,000 cycles at P = 8 and 3,400 at P = 4.

Latency
~~~~~~~

Cycle c0 is the cycle in which the expected last beat is accepted (``llr_valid`` and
``llr_ready`` high). Attempt 0 starts in cycle c0 + D with D = 16. The candidate holds the
engine for 1 + R attempt slots of A cycles each, whether they run or not, and then for the
traceback of B(K) = K + 4 cycles. ``res_first`` is high in cycle c0 + L with

  L = D + (1 + R) A(N, K) + B(K) + T, T = 2.

The next candidate's attempt 0 may start in cycle c0 + D + (1 + R) A + B at the earliest.

Memories
--------

=============================== ============= ===================================================
instance                        macro         contents
=============================== ============= ===================================================
``u_in_bank[0:1]``              64x64, 1R1W   one candidate: LLR i in word i/8, bits 8(i mod 8)+7:8(i mod 8)
``u_path[l].u_bank[h]``         64x64, 1R1W   path l, half h: LLRs of stages b to n-1, partial sums of
                                              stages b to n-1
``u_trace``                     256x32, 1RW   word k: bits 7:0 decided bit of slot j at bit j,
                                              bits 31:8 parent of slot j at bits 8+3j+2:8+3j
``u_gap``                       256x32, 1RW   word k: bits 11:0 cut margin, bits 20:12 leaf index, rest 0
=============================== ============= ===================================================

Path bank words 0 to 29 hold LLRs at P = 8: stage s (b <= s <= n-1) starts at word
2^(s-4) - 2 of each half and takes 2^(s-4) words per half (a stage-s vector has 2^(s-1)
LLRs per half). Words 32 to 36 hold partial sums: stage s's 2^(s-1) bits per half start at
bit 0 of word 32 + (s - 5) for s = 5 to 7, and stage 8's 128 bits per half take words 35 and
36. At P = 4 stage s starts at word 2^(s-4) - 1 (stages 4 to 8 take words 0 to 30) and the
partial sums of stages 4 to 8 follow from word 31. The engine may use another map as long as
the stated cycle counts hold.

Path pointers
~~~~~~~~~~~~~

Path l writes only its own banks and flops. For each stage s < n, a pointer ptr[l][s] names
the physical path whose stage-s LLRs path l reads, and a second pointer row names where its
stage-s partial sums are. A pass at stage s reads stage s + 1 through ptr[l][s + 1], writes
its own stage s and sets ptr[l][s] = l. At an information leaf, slot j copies the pointer
rows and the lower-stage partial-sum flops of its parent slot. No LLR is copied. Each path
reads exactly one 128-bit source a cycle through the crossbar, either two bank words or one
of its flop vectors.

Clocking and resets
-------------------

==================== ========== ================ =============== ================
clock                period     setup unc.       hold unc.       modes
==================== ========== ================ =============== ================
``clk_dec``          1.111 ns   35 ps            5 ps            func, atspeed
``clk_reg``          10 ns      300 ps           5 ps            func, atspeed
both                 10 ns      300 ps           5 ps            shift, capture
==================== ========== ================ =============== ================

The ECO revision, the speed grade and the compact derivative take 10 ps of hold uncertainty on
both clocks in every mode. The speed grade runs ``clk_dec`` at 1.0 ns in ``func`` and
``atspeed``, and its bounds of one decoder period are 1,000 ps, in ``capture`` too.

``clk_reg`` is asynchronous to ``clk_dec`` in ``func``. The other three modes are the scan test
(Test protocol):

- ``shift`` loads and unloads the chains, with both clocks from the tester in phase.
- ``capture`` is the stuck-at capture on the same tester clocks, one domain at a time.
- ``atspeed`` is the transition test of the decoder domain. ``clk_dec`` comes from the chip's
  test clock controller at its functional period, and ``clk_reg`` is held.

The engine and list unit run on a clock gated by ``pdec_clock_gate`` that is off in attempt
slots that the candidate does not need and between candidates, and on while the decoder reset
is asserted, so that the gated registers see the reset. The SRAM clocks are ungated
``clk_dec``.

Each reset is asserted asynchronously and released through a two-stage synchroniser in its
own domain. Every other register has no reset or a synchronous one, because the kit's scan
flops have no asynchronous reset. ``llr_ready``, ``res_valid`` and ``reg_ack`` are ANDed
with their domain's synchronised reset after their flops, so they fall when the reset pin
falls.

Each reset must be held low for at least four cycles of each clock, 40 ns at the rated
periods. The synchronised reset falls with the pin, so every register of the domain takes at
least four edges of its clock in reset. The four ``clk_reg`` cycles also cover the crossing:

- After ``rst_dec_n`` falls, the register side sees the decoder reset through its own
  two-stage synchroniser by the third ``clk_reg`` edge at worst and drops its request at the
  fourth, before the decoder can leave reset.
- ``rst_reg_n`` drops the request at its first ``clk_reg`` edge. At the rated clocks the
  decoder's acknowledge falls within 4.4 ns and has cleared the acknowledge synchroniser before
  the register side leaves reset. Behind a slower ``clk_dec`` the next bundle waits for it.

The configuration crosses into ``clk_dec`` as a bundle (retry budget and threshold) held
stable by the register side and qualified by a four-phase request and acknowledge, each
through a two-stage synchroniser. Counters return the same way as a snapshot. The crossing
rules seen at the ports are in the interface description.

An access that needs the decoder, and the bundle that follows a reset, pass the stages below.
A synchroniser takes two edges of its destination clock, and we count one more at worst.

========================================= ======= ====== =====
stage                                     clock   cycles worst
========================================= ======= ====== =====
register reset synchroniser               clk_reg 2      3
decoder reset synchroniser                clk_dec 2      3
decoder seen running                      clk_reg 2      3
access registered                         clk_reg 1      1
bundle loaded                             clk_reg 1      1
request raised                            clk_reg 1      1
request synchronised, bundle taken        clk_dec 3      4
acknowledge synchronised                  clk_reg 2      3
request dropped, ``reg_ack`` registered   clk_reg 1      1
acknowledge cleared for the next bundle   clk_reg 2      3
========================================= ======= ====== =====

The decoder's stages take at most 4.4 ns and end within the ``clk_reg`` cycle in which the
request rises, so at the rated clocks they add no ``clk_reg`` edge. With the first cycle of a
RETRY or THRESHOLD write or a counter read counted as cycle 1, ``reg_ack`` comes in these
cycles:

=================================================================== ===== =====
access                                                              cycle worst
=================================================================== ===== =====
with no exchange in flight                                          7     8
presented in the cycle after another such access's ``reg_ack``      7     9
waiting from the first ``clk_reg`` edge after ``rst_reg_n`` rises   15    19
first seeing the decoder running after ``rst_dec_n``                13    16
=================================================================== ===== =====

After a register reset the access waits for the reset synchroniser and the whole exchange of
the reset-value bundle, and after a decoder reset for the exchange of the resent bundle. Every
other access is acknowledged in cycle 2 or waits only for such a bundle, so it is done sooner.
The decoder takes the bundle that follows a reset at most 55 ns after a register reset ends
and 58 ns after a decoder reset ends. These worst cases meet the bounds of the interface
description (Access protocol). In simulation every synchroniser takes its two edges, and the
reset runs of the testbench print 62 or 63 ``clk_dec`` cycles for a configuration write and 7
``clk_reg`` cycles for a counter read.

Floorplan
---------

The outline is a rectangle of about 1.6 to 1 with the data flow from west to east. Its area was
derived once, from the synthesis at the RTL freeze, at 46% utilisation of cells and macros, and
the die and core are fixed numbers since. The floorplan stops if a netlist moves the starting
utilisation more than half a point off 46%. The pin placer chose the pins' places within the
stretches below for the first tapeout, and every later layout keeps those exact shapes, which
the floorplan reads from a generated list (flow/pins.txt), so a new layout drops into the same
place on the chip. The macros take about 4,900 um2 (eighteen 8.36 x 28 um and two 8.36 x 42 um).

- West band: LLR pins at mid-height, ``pdec_llr_in``, rate recovery, frozen set, and the two
  input banks in a column with pins facing east.
- Middle: the 16 path banks in two rows, four path units along the north core edge and four
  along the south. A path's two banks face one pin channel of about 15 um (FN, channel, N),
  so a path unit is about 31.7 um wide and the rows take 133 um with a 6 um gap for the clock
  pins. The band between the rows holds the f/g units, the crossbar, sorter, CRC and pointers
  at lower placement density, which leaves room for the ECO's hold buffers.
- East band: ``u_trace`` and ``u_gap`` with pins facing west, traceback, result formatter,
  result pins at mid-height.
- North edge: register and scan pins over the west band, clock pins in the middle gap.

At the frozen netlist (P = 4, RTL freeze below) synthesis gives 6,994 um2 of cells, so 46%
of cells and macros gives a core of 25,882 um2, 203.526 x 127.170 um (3,769 sites by 471 rows)
at 1.6 to 1. Eight rows of
2.16 um margin make the die 207.8 x 131.5 um (27,330 um2). The macro rows take 133.1 um
with a 6.0 um clock gap, which leaves side bands of 35.1 um, and the middle band between the
rows is 71.2 um high. A 2 um halo keeps cells off the macros' edges.

Macros are N or FN only. Signals route on M1 to M7. The grid has M1 and M2 rails, M5 and M6
straps over the macros, whose supply pins are on M4, and M8 and M9 straps for the supply pins
at the chip's bump pitch. The runs that fixed these sizes are recorded in runs/
(synth_p, place_p4).

Cell classes
~~~~~~~~~~~~

We count the standard cells of a layout by the step that put them in. Synthesis names the
logic and the flops, and the layout steps name what they insert: ``hold`` for hold repair,
``rebuffer``, ``load_slew`` and ``remap`` for the other repairs, ``clkbuf`` for the clock
tree, ``input``, ``output``, ``scan_en_port`` and ``scan_mode_port`` for the port buffers,
``TAP`` and ``PHY_EDGE`` for taps, ``FILLER`` for fill. The scan-enable tree is found
instead as the buffers and inverters in the fan-out of ``scan_en``, because its repair
names them like any other. scripts/cell_breakdown.py applies these rules and stops on a
cell that none of them covers.

Hold buffers are the cells whose name starts with ``hold`` and every instance of the kit's
delay cells (HB1 to HB4) under any name. The same rule holds in the base and in the ECO
revision, so a hold fix that the ECO places by hand must take a ``hold`` name or a delay
cell. Their share is taken against the area of every standard cell of the layout, hold
buffers included, without fill, taps and macros. Fill and taps follow from the rows and
not from the logic, and the 4,916 um2 of macros would lower the share by a third and hide a
growing repair. The share covers the whole layout, so in the ECO revision the base's hold
buffers count with the ECO's own.

Power grid
----------

We size the grid for static drop at SS (0.63 V), where the 3% limit is 18.9 mV. We aim at
2% (12.6 mV) for the base revision, so that the ECO revision with its hold buffers still
stays under the limit. The macros draw the figures that the targets assume, 1.2 mW
for each 64x64 and 1.0 mW for each 256x32, and their views carry no power of their own.
The drop rests on these figures and on typical-only macro views, so it is an estimate.

On the workload each rail carries about 56 mA at SS:

=============================== ========== ==========
load                            mW         mA
=============================== ========== ==========
18 banks (64x64), 1.90 mA each  21.6       34.3
2 memories (256x32)             2.0        3.2
cells and nets                  11.5       18.3
total                           35.1       55.7
=============================== ========== ==========

The 16 path banks alone draw 30.5 mA, and a bank draws about 8 uA/um2, nine times the
logic's density. The drop therefore gathers in the two bank rows along the north and south
core edges, 133 um long and 28 um high, with 15.2 mA in each.

- M1 and M2 rails (0.018 um) follow the rows and reach M5 at every strap crossing.
- M5 straps are 0.12 um every 5.4 um over the logic and every 2.7 um over the macros. Three
  straps of each rail cross the M4 supply rails of every bank, except bank 0 of paths 1, 3,
  5 and 7, which stands 0.1 um east of its neighbour and gets two.
- M6 straps are 0.288 um every 5.4 um. They carry a bank row's current sideways to M7.
- M7 straps are 0.544 um every 21.6 um. M7 carries signals, so this is the one layer that
  we made lighter, from the earlier 10.8 um pitch.
- M8 and M9 straps are 2 um, the layers' widest, every 10.8 um. No signal uses them, so
  they stay wide and carry the bump current along the rows.

Our estimate for a bank midway between two bumps of its rail, at the bank rows' average
density, is:

=============================== ==========
path of the current             mV at SS
=============================== ==========
bump to the bank, M9 and M8     2.0
M7 down to M6                   1.0
M6 along the row                1.7
M5, V4 and V5 into the bank     1.4
total                           6.1 (0.97%)
=============================== ==========

The layout gives 6.7 mV (1.06%) at the worst bank (``u_path[3].u_bank[0]``, VSS) and
7.8 mV (1.23%) at the worst cell, one of the buffers that drive the SRAM clock pins at the
end of a pin channel. With M7 at 10.8 um the worst drop was 1.0%. The halved M7 gives the
router 7% more M7 tracks for 0.2 points of drop. M5, M6, M8 and M9 stay as they were,
because lighter M5 or M6 straps would take the margin from the bank rows, and lighter M8 or
M9 straps would free nothing.

Bumps
~~~~~

The chip is expected to feed the block from bumps on a 50 um grid for each rail, with the
rails 25 um apart along a row. Each bump's 16 um pad lands on the block's M9 strap of its
rail, and the block's figures take the bumps as ideal sources, so the chip's own drop to
the bumps comes on top. The chip's grid must place the bumps here (die coordinates, centre
of the pad):

====== ============================================ ==================
rail   x (um)                                       y (um)
====== ============================================ ==================
VSS    6.16, 49.36, 103.36, 157.36, 200.56          15, 65, 115
VDD    20.56, 74.56, 128.56, 171.76                 15, 65, 115
====== ============================================ ==================

Each x position is an M9 strap of its rail within 7.5 um of the 50 um grid (VSS near 0, 50,
100, 150 and 200 um, VDD near 25, 75, 125 and 175 um). The VSS straps stand at
6.16 + 10.8k um and the VDD straps at 9.76 + 10.8k um. We keep the rows where they were,
because the rows at 15 and 115 um lie on the centre lines of the bank rows and the row at
65 um feeds the middle band and both side columns.

Scan
----

Sixteen chains balanced to within one flop are stitched by placement after the first global
placement. The ``clk_reg`` flops head one chain and cross to ``clk_dec`` once through a
lockup latch. Reset synchroniser flops stay off the chains. Clock gates take ``scan_en`` as
their test enable.

Test protocol
-------------

We test the block through its chains, with ``scan_mode`` at 1 from the first shift edge to the
last unload edge. A stuck-at pattern is loaded in ``shift``, captured in ``capture`` and unloaded
in ``shift`` while the next pattern is loaded. A transition pattern of the decoder domain is
loaded the same way. ``scan_en`` then falls during slow cycles, the chip's test clock controller
gives ``clk_dec`` a launch pulse and a capture pulse at its functional period (``atspeed``), and
the chains are unloaded. The register domain has no at-speed test. Its functional period equals
the tester's, so the stuck-at capture already tests it at its own period.

Test signals
~~~~~~~~~~~~

A held value is set by case analysis in the mode's constraints. A timed signal has the tester's
budget of 2 ns each way against the mean clock arrival at the block's registers, with a minimum
of 0. A functional budget is the one that ``func`` gives (integration notes, Port budgets).

============================== ============ ======== ======== ============
signal                         func         shift    capture  atspeed
============================== ============ ======== ======== ============
``scan_mode``                  held 0       held 1   held 1   held 1
``scan_en``                    held 0       held 1   timed    held 0
``rst_dec_n``, ``rst_reg_n``   asynchronous timed    held 1   held 1
``scan_in``, ``scan_out``      LLR budget   timed    timed    LLR budget
LLR, result and register ports functional   timed    timed    functional
============================== ============ ======== ======== ============

The scan ports carry no data in ``func`` and ``atspeed``, so they take the LLR port's budget there
and no end is left untimed.

``scan_en`` is left free in ``capture``, so its fall from shift to capture and its rise back are
timed at the scan enable of every flop and at the test enable of the engine's clock gate (the
gating check), at every corner. It reaches registers of both domains, and its window is given
against the mean arrival of ``clk_dec``, whose domain holds the clock gate and all but the head
of one chain. Every pin of both domains is timed against that one window. In ``atspeed`` it
falls during slow cycles ahead of the launch, so it is held at 0 there and its timing is that of
the capture mode. With ``scan_en`` low in both captures, the engine's clock gate passes a capture
pulse only when its functional enable, a flop of the retry control loaded by the pattern, is
high.

Clock domains
~~~~~~~~~~~~~

Each capture pulses one domain, never both. If both pulsed, a crossing's launching flop and the
first flop of its synchroniser would take the same edge, and the pattern would pass only while
the skew between the two clock pins, which the chip's test clock controller sets, stayed within
the crossings' hold slack. The block cannot promise that skew.

- In ``capture`` the tester pulses either ``clk_dec`` or ``clk_reg``.
- In ``atspeed`` ``clk_reg`` is held from the last shift edge to the first unload edge, so no
  register-domain edge falls between the launch and the capture.

The crossings therefore keep their functional bound in ``capture`` and ``atspeed``, one decoder
period on the data path without clock latency, and lose only their hold check. In ``capture``
the exception covers the paths between the two domains' registers only. Paths from the ports
keep both checks, because the tester drives the ports in phase with both clocks. The crossings' hold slack with both
domains pulsing is measured in the capture mode as well, as the skew that a chip would need to
break the rule.

The at-speed constraints still define ``clk_reg`` at its functional period, so that the register
domain, its port and the crossings are timed exactly as in ``func``. A held clock can only relax
these checks.

Resets
~~~~~~

Under ``scan_mode`` both reset synchronisers are bypassed (``pdec_reset_sync`` passes the pin in
place of its second stage), so each reset pin drives its domain's resets directly. In ``shift``
the tester drives both as plain inputs of their domains, timed as above. In ``capture`` and
``atspeed`` it holds both inactive, so every register's reset is constant there. The synchroniser
flops are off the chains and their outputs are not selected under ``scan_mode``, so the scan test
does not cover them.

SRAMs
~~~~~

The macros are not on the chains, and their wrappers connect them straight to the functional
logic, with no bypass and no test input. Their clocks are ungated ``clk_dec``, so they take every
decoder edge of shift and of both captures. Nothing holds their enables under ``scan_en``, so
during shift they are read and written at whatever addresses the shifting chains present. Their
contents at a capture are therefore unknown, and their read data are unknown after any edge
without a read.

- Logic from a macro's read data to the next flops sees unknown values, so only its faults that
  need no known read data can be detected.
- Logic whose only loads are a macro's address, enable, mask or write data is observed only
  through the macro's functional path: a write, a read of the same word on the next decoder
  edge, and the capture of the read data on the edge after. The at-speed capture has two pulses
  and cannot observe this logic. The stuck-at capture can only with patterns of at least three
  decoder pulses.
- The arrays themselves are covered by no scan pattern and need a memory test, which the block
  does not provide. The register port gives no access to them, so only decoding reaches them.

RTL freeze
----------

The RTL is frozen with P = 4. The last change to the logic in rtl/ is commit 8512e53, which
repairs the frozen set's query rules at the launch and the first-beat hold after a protocol
error (runs/rtl_repair.rst), and later commits to rtl/ change comments only. The first
synthesis had set P to the value whose cell count comes nearest the planned 48,000 (52,023
cells at P = 4, 61,701 at P = 8). From here on an RTL change needs a reason from a
sign-off report, a review finding or a failing test, and it is recorded with that reason.

Base revision
-------------

The base revision ``asity_pdec`` is laid out by make from the RTL, and the ECO revision starts
from its routed database. Its first tapeout was commit 269c06f (runs/closing_p4.rst), and the
RTL repair of release 1.8 laid it out again with the first tapeout's pins
(runs/rtl_repair.rst). The base's RTL, constraints and flow scripts (rtl/, constraints/,
flow/, tools/synth.tcl and tools/flow.mk) change only with a reason from a report, a review
or a failing test, which is recorded with the change, so that make rebuilds the shipped
database exactly.

ECO revision
------------

The ECO revision ``asity_pdec_eco`` ships beside the base and differs from it only in two
rules that test-chip correlation moved. It is made by a script on the base's final, routed and
filled database, so the base's RTL, constraints and scripts stay as they are and make rebuilds
the base first.

==================================== ================ ================
rule                                 base             ECO revision
==================================== ================ ================
hold uncertainty, SS and FF          5 ps             10 ps
data transition                      180 ps           120 ps
==================================== ================ ================

Every other target is the base's: setup at SS with 35 ps of uncertainty and 5% OCV in every
mode, 90 ps of clock transition, 3% of IR drop on each rail, the SLVT share and the port
budgets. The ECO's constraints are the base's four mode files with these three lines changed,
kept as patches in eco/ that make applies to copies in the build folder.

What stays
~~~~~~~~~~

The RTL, the macros, every flop and latch, the clock tree (its buffers, clock gates, nets and
sinks), the outline and the pins are the base's. The script sets all of them dont_touch and
never repairs clock nets. Only three kinds of change are made:

- a cell is resized (a stronger drive of the same function),
- a buffer or delay cell is added,
- a hold buffer of the base is removed (only while the share is over 9.5%).

The legaliser may then move a new or resized cell, while every other cell is locked.

We count these changes as follows, and both limits are checked by make:

- Cells are the base's standard cells without fill and taps, 70,580 in the closing base.
  Fill is removed and placed again by every ECO and follows from the rows alone. Taps and
  macros are fixed, and any change to them fails the count.
- A cell is changed when it was added, removed or moved (its place or orientation differs
  from the base's DEF). Added, removed and moved cells together must stay under 4% of the
  base's cells. A cell resized in place keeps its name, place and nets and is listed but not
  counted.
- Hold buffers and their area are those of the cell classes (Floorplan, Cell classes), and
  the base's hold buffers count with the ECO's own, so the share is that of the revision as
  it ships. The ECO's own hold cells could never reach 10% of the cell area within the 4%
  limit (2,980 buffers of at most 0.1 um2 are about 3%), so counting them alone would bind
  nothing. The closing base holds 7.21%, because its hold repair uses the kit's delay cells.

Repair
~~~~~~

The script reads the base's SPEF, times both modes at both corners in one session, and reads
slew in a third mode without case analysis, because the sign-off also reads the nets that case
analysis holds constant (the scan enable tree). Pins over the slew limit are sorted into
classes by their net, and each class has its own fix:

============== ======================================== ===================================
class          net                                      fix
============== ======================================== ===================================
weak driver    resizable driver, up to 12 loads, 50 um  stronger driver in place
long net       as above, over 50 um of half perimeter   stronger driver, else a buffer
fixed driver   flop, macro or input port drives it      buffer beside the driver
high fanout    over 12 loads                            buffer at the far half of the loads
============== ======================================== ===================================

A stronger driver is taken only where the row has room for it between its neighbours, and
only where the cell's own inputs keep their slew. Otherwise the net gets a buffer.

The repair aims at 110 ps, 8% under the limit. On the base, the sign-off's extraction read a
pin's slew from 10.3 ps less to 4.4 ps more than the flow's own, and new wires are only
estimated until they are routed, so the aim leaves their error and that spread in hand.

Hold buffers of the base are then taken out, largest first and each size by falling slack,
where every path through the buffer keeps 5 ps of hold slack without the buffer's delay at
the slow corner, which is more than it adds at either corner. Removal stops at a share of
9.5%, half a point under the limit for the base's later changes, so on the closing base,
at 7.21%, none is taken out. A buffer whose driver would then break the slew aim is put
back.

Ends under 5 ps of hold slack get a BUFx2 delay cell in front of the end pin, named ``hold``,
while the end keeps 10 ps of setup slack. The base kept hold within 0.1 ps of the sign-off's
figure, so 5 ps covers the new wires. On the closing base no end needs one.

Unchanged cells are locked during legalisation and released after it. The route then changes
the wiring of the nets that the ECO changed and of the fewest neighbours that the router needs,
so that the base's wiring, parasitics and coupling stay as signed off wherever nothing changed:

- The touched nets (nets of the base whose pins changed or moved) and the ECO's new nets lose
  their wires and are routed. Every other net's wiring is fixed while the router works
  (eco/held_route.tcl), because the router otherwise tidies pin stubs and pushes neighbours
  across the whole die.
- The router neither counts nor mends a fault against fixed wiring, so each round is checked
  with every net released. A held net that a violation names joins the routed set with its
  wires as a start, and in the second, third and fourth rounds so does every held net within
  0.5, 1 and 2 um of a violation. A net that the router stops on for want of pin access is
  released too. The first round stops after three iterations.
- A violation left after the last round stops the stage with an error.

Eleven nets near the roots of the clock tree carry the tree's rule of double spacing (48 nm on
M4 and M5, 64 nm on M6 and M7). The router keeps such a rule on the nets that it routes, but
not between a new wire and a held net's fixed wiring. The route step therefore ends with a
spacing pass:

- After the rounds, every wire and via of a routed net is compared with the ruled wires of the
  held nets. A place is a routed shape on the same layer that runs beside a ruled wire closer
  than the rule's spacing. Taper wires at the pins follow the default rule and are left out.
- The routed nets at such places lose their wires and are routed again with every other net
  held. During that route each ruled wire of a held net has a strip of obstruction on both
  sides, from the layer's minimum spacing out to the rule's, which takes exactly the next track
  and is legal against the wire.
- The strips are removed before the check of each round and before anything is written, and
  only that check decides, since the router flags line ends near a strip that mean nothing once
  it is gone. A net with a rule of its own is released only when a violation names it.
- Up to two passes run, and a place left after them stops the stage like a violation.

The pass routes nothing when it finds no place, so the base's pin repair and the speed grade
come out as before.

The stage lists every routed net with its class (touched, new, or released with the round and
the reason) in its reports (eco_routed_nets.rpt), and make checks the final layout against it:
every net whose wiring differs from the base's must be listed by the ECO or by the pin repair.
The sign-off's routing check holds nets with a rule to the LEF's spacing only, so ``make
eco-check-ndr`` (eco/check_ndr_spacing.py) reads the rules from the final DEF and counts every
place where a wire or via of a listed net runs beside a held net's ruled wire closer than the
rule. It prints each place with its nets, layer, length and gap and fails on any. Its failing
case adds an M4 wire on the track next to a root net (24 nm where the rule asks for 48 nm).

A held net keeps its wires, but a new wire on the next track adds coupling to its load. On the
closing ECO that took held nets that drive SRAM inputs through delay cells from 110.4 to
114.7 ps. After extraction, every held net that is over the 110 ps aim and slower than in the
base is therefore a victim, and each routed net with a wire on the same layer beside a victim's,
closer than the layer's pitch, gets a rule of double spacing and is routed again while the
victims and every other net stay held. Up to two such passes run. Held clock nets are not
victims, because respacing every new wire beside them released thousands of neighbours
(runs/eco_held_p4.rst). The layout is then filled and
extracted. A further round, up to three in all, repairs on that extraction while a net is within
4% of the slew limit (115 ps), where the sign-off could read it over, or a hold end is under 0 ps.

Proof and sign-off
~~~~~~~~~~~~~~~~~~

The ECO's netlist is proved equal to the base's final netlist register by register, with
scan live, and to the RTL as the base's netlist is. Its sign-off configuration includes the
same locked limits and keeps logic, ports, pins, pin order, outline and clock tree frozen
against the base's final DEF. The 120 ps limit is read from its constraints by the sign-off's
electrical check at every pin, corner and mode. The 10 ps of hold uncertainty is in its
constraints too, and its configuration raises the decoder clock's bar to 10 ps in ``func`` and
``atspeed``. The locked entries for the register clock and for the shift and capture modes bind
first, so there the constraints alone carry the 10 ps.

Speed grade
-----------

The speed grade ``asity_pdec_1g`` is the ECO revision run with a 1 GHz decoder clock. It ships
in the same outline with the same pins, so it drops into the same place on the chip. It is
made by a script on the ECO revision's final database (grade/grade.tcl), and both released
revisions build as before.

==================================== ================ ================
rule                                 ECO revision     speed grade
==================================== ================ ================
clk_dec period                       1.111 ns         1.000 ns
clk_dec setup uncertainty            35 ps            35 ps
decoder-period bounds on resets and  1,111 ps         1,000 ps
clock crossings
SRAM power, 64x64 / 256x32           1.2 / 1.0 mW     1.34 / 1.12 mW
==================================== ================ ================

Every other rule is the ECO revision's: 10 ps of hold uncertainty on both clocks in every mode,
120 ps of data transition, 90 ps of clock transition, the register clock and the shift and
capture modes at 100 MHz, the port budgets in picoseconds, 3% of IR drop on each rail, at most 10% of the cell
area in hold buffers and at most 28% of the cells in SLVT. The port budgets keep their
picoseconds, so the block keeps 111 ps less of each decoder period behind an input or ahead of
an output. The SRAM figures are the specification's scaled by 1000/900 and rounded up. The
grade's constraints are the ECO revision's copies with patches in grade/. The functional and
at-speed patches set the period and the bounds of one decoder period, and the capture patch
sets the crossings' bound. The shift constraints are the ECO's unchanged.

What changes
~~~~~~~~~~~~

The RTL, the macros, every flop and latch, every delay cell, the clock tree, the outline, the
pins, the fill and every wire are the ECO revision's. The only change is a cell's threshold
voltage. The kit's SLVT cells have the LVT cells' footprints and pins and differ only in their
implant layers, so a cell swapped in place keeps its site and its wires, and the layout needs
no new route.

The script reads the ECO revision's SPEF and times both modes at both corners. It sorts the ends
under 25 ps of setup slack at SS by the unit of their start and end and by what takes most of
their path's time (an SRAM arc, wire, a stage with more than 12 loads, or cell delay, each when
over a quarter of the path). Along each such path it swaps the LVT cells with the longest stage
delay first, until the end has 25 ps. A swap that leaves any hold path of either mode under
3 ps is undone, and that cell is not swapped again. Every swap is then tried back in LVT, the
cells with most slack first, and stays LVT where the paths through the cell and through the
drivers of its inputs keep 25 ps. A last round mends any end that this left under 25 ps.

The aim of 25 ps covers the difference between the flow's timer and the sign-off's, which read
the ECO revision's setup 13.9 ps higher, and leaves margin. Hold cannot be bought back without
new cells and wires, so the 3 ps keep protects it instead. Resizing, where the row has room, and
buffers on long wires were planned for the wire and fan-out classes, but no end in those classes
needed them (runs/grade_p4.rst).

We count the changes against the ECO revision's final DEF, over its standard cells without fill
and taps (71,207):

- swapped: same function and drive, other threshold voltage, same place,
- resized: another drive of the same function,
- added and removed: names that appear in only one of the two layouts,
- moved: a place or orientation that differs.

The 4% limit on added, removed and moved cells is the ECO revision's and does not bind the
grade, whose counts are reported. The SLVT share is counted over every standard cell but fill
and taps, against the specification's 28%.

Proof and sign-off
~~~~~~~~~~~~~~~~~~

The grade's netlist is proved equal to the ECO revision's netlist register by register, with
scan live, and to the RTL. Its sign-off configuration includes the locked 1 GHz limits, and
keeps logic, ports, pins, pin order, outline and clock tree frozen against the ECO revision's
final DEF. The scan shift, the four-state run, the clock slew, the SLVT share, the hold-buffer
share and the hand-off check run on it as on the other revisions.

Power and drop
~~~~~~~~~~~~~~

At 1 GHz the SRAMs are taken at the specification's figures scaled by 1000/900 (1.34 mW for
each 64x64 bank and 1.12 mW for each 256x32 memory), and the workload runs the decoder clock at
1 ns. The sign-off then gives 38.9 mW at SS, 26.6 mW of it in the macros, and a static drop of
1.25% on VDD and 1.37% on VSS, both at ``clkbuf_macro_5`` (runs/grade_p4.rst). These are
estimates, as the SRAM figures are. The grid was derived from 55.7 mA a rail (Power grid). The
grade draws about 62 mA, and its drop stays under half the limit.

Compact derivative
------------------

The compact derivative ``asity_pdec_compact`` is a new layout of the frozen RTL, from the same
synthesized netlist, for a chip that gives the decoder at most 85% of the released outline. It
keeps the ports on the same edges in the same order, so that only the pin places move, and it
is built to the ECO revision's rules from the start: 10 ps of hold uncertainty in every mode,
120 ps of data transition and 90 ps on the clock trees. The released revisions keep their
scripts, constraints and results. The derivative has its own floorplan, power grid and clock
files in compact/ and its own build folder.

Outline
~~~~~~~

85% of the released 27,330 um2 is 23,230.5 um2, 19.5 um2 under the specification's goal of
23,250 um2, so the derivative is held to the smaller figure. The floorplan takes that area at
1.60 and rounds the core down to whole rows and sites.

============================ ================= =================
figure                       base              derivative
============================ ================= =================
die                          207.846 x 131.490 192.888 x 120.420
die area (um2)               27,330            23,228
core-to-die margin           2.16 um (8 rows)  1.08 um (4 rows)
core                         203.526 x 127.170 190.728 x 118.260
core area (um2)              25,882            22,555
utilisation at the start     46.2%             53.0%
============================ ================= =================

The margin holds only the pins and their first vias. The grid has no ring and its straps stop
at the core edge, so four rows serve. The requirements' starting utilisation of 46% fixed the
base's outline and cannot hold here, since 11,955 um2 of cells and macros at 46% need a core of
25,989 um2, more than the whole 85% die. The derivative starts at 53.0%, or 53.8% with the
spare cells that a later stage places (Spare cells), and its floorplan stops
above 55%, beyond which the cells grown by placement, the trees and repair (1.3 to 1.4 times the
netlist) and the macros would pass two thirds of the core.

Macros and bands
~~~~~~~~~~~~~~~~

The macro rows are the base's. Each path's two banks face one 15 um pin channel, a path unit is
31.7 um wide, and four units with a 6 um clock gap take 133.3 um along the north and south core
edges. The narrower core leaves side bands of 28.7 um (base 35.1 um). The input banks stand in
a column of 72 um against the west edge and the traceback and gap memories in a column of
100 um against the east edge, each with a 16 um channel at mid-height for its port, so both
columns fit the 118.3 um core. The middle band between the bank rows is 62.3 um high (base
71.2 um).

The band holds the f/g units at the channel mouths, the crossbar, the sorter, CRC and
pointers. The crossbar broadcasts every path's 128-bit source to the muxes of every path. In
the base's routed layout a vertical cut through the band (at x = 86 um) is crossed by 916 M4
and 569 M6 wires, 62% of its M4 tracks. A third of the M4 tracks lie beside the rails' via
stacks under the M5 straps, so the same crossings in the derivative's band would take 71% of
its M4 tracks and 69% of its M6 tracks, which leaves no room to count on. The band is
therefore judged by global routes of the real outline and not by a track budget.

The base's cells with taps take 9,178 um2, which would fill 60% of the derivative's rows on
average. Placed as in the base, the side bands would reach about 80%, so the derivative takes
a placement density of 0.65 with the base's 60% cap on the middle band and lets the side bands,
which route easily in the base, take the rest.

Pins
~~~~

Each port keeps its edge, its place in the order along that edge and its layer. The floorplan
reads them from the base's floorplan and moves each pin by whole multiples of 0.192 um, where
the tracks of M4 and M5 (0.048 um) and M6 and M7 (0.064 um) meet again:

====================================== ===== =========================== ======
ports                                  edge  region                      layers
====================================== ===== =========================== ======
``llr_*`` (91)                         west  14 um at mid-height         M4, M6
``res_*`` (34)                         east  14 um at mid-height         M4, M6
``reg_*``, ``scan_*``, ``rst_*`` (111) north over the west band, 24.7 um M5, M7
``clk_*`` (2)                          north over the clock gap          M5, M7
====================================== ===== =========================== ======

At the base's two-track pin pitch the west region has 145 M4 and 109 M6 places for 91 pins and
the north region 256 M5 and 192 M7 places for 111 pins. The register, scan and reset pins spread
over 31 um in the base, so their clusters keep their spacing and the gaps between them close.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The supply current is the base's, 55.7 mA a rail at SS, because the logic and the macros are
the same. The bank rows are unchanged in length and density, so the M1 and M2 rails, the M5,
M6 and M7 straps and the macro grid keep the base's widths and pitches. The cells between the
bank rows are denser than in the base, which the rails and M5 straps carry over the same short
distances as before.

The chip's bumps stand 50 um apart on each rail, with the rails 25 um apart along a row, and
each 16 um pad must lie inside the die on an M9 strap of its rail. The derivative's M8 and M9
straps are 2 um every 10 um for each rail, with the other rail 5 um beside them, so a strap
of either rail lies under every grid point. Four bumps of each rail fit a row and three rows
fit the height, and the grid is centred on the die:

====== ==================================== ==================
rail   x (um)                               y (um)
====== ==================================== ==================
VSS    8.94, 58.94, 108.94, 158.94          10.21, 60.21, 110.21
VDD    33.94, 83.94, 133.94, 183.94         10.21, 60.21, 110.21
====== ==================================== ==================

The power grid step prints this table from the straps that it built, and stops if a bump has
no strap of its rail within 1 um or its pad leaves the die. With 12 bumps each rail carries
4.6 mA a bump (base 3.7 mA on VSS). The estimate of the Power grid section then gives 6.4 mV on
VSS and 6.0 mV on VDD, about 1.3% once scaled by how far the base's layout exceeded its own
estimate, under the aim of 2% and the limit of 3%.

Clock plan and hold
~~~~~~~~~~~~~~~~~~~

The base carried 9,525 hold buffers in release 1.7 (651.5 um2, 7.21% of the cell area; 9,628 and
7.35% in release 1.8). Sorted by the ends that they padded then (runs/hold_p4.rst), 59% pad the write data of the SRAMs and 30% pad scan links, and
both follow from the clock plan rather than from the logic:

- The SRAM clock pins hang from the input net of the nearest ungated leaf, up to two relays
  away, so they arrive 43 ps after their write registers on average at SS. The macros' views
  have one typical corner, so their 50 ps hold check is the same at FF, where the shortest
  write data take 46 ps. With 10 ps of uncertainty the write data fail even at zero skew, and
  the macros must be clocked ahead of the flops that write them.
- A scan link between flops of one leaf keeps about 18 ps of hold at FF, which the 20 ps margin
  of the global route's repair pads anyway. The 35% of links that cross leaves carry the leaves'
  skew as well.

The derivative's clock stage (compact/cts.tcl) keeps the base's tree settings and repair steps
and changes three things:

- The 38 SRAM clock pins get a branch of their own from a net beside the decoder root, led
  40 ps at FF ahead of each macro's write registers. The least lead is the check and
  uncertainty (60 ps) less the shortest write data (46 ps), 14 ps, and the 10 ps margin of the
  repair comes on top. The write paths pay about twice the lead at SS out of about 130 ps, and
  the read paths gain it. The rclk and wclk pins of a bank share one net, so the read address
  and enable pay the lead as the write data do. They keep more than 100 ps of setup at SS.
- After the tree the chains are stitched again by leaf, 16 chains of 461 or 462 flops with the
  ``clk_reg`` flops and the lockup latch at the head of one chain and no chain ending on a
  synchroniser's first stage. Links between leaves fall from about 2,600 to 310.
- A root buffer that the tree builder placed more than 10 um from its clock pin gets a buffer
  beside the pin. The decoder root otherwise stood 54 um inside the core, and the port's net
  reached 140 ps of slew at SS.

With the SRAMs led, the global route keeps 10 ps of hold in hand instead of the base's 20 ps,
which was set for the SRAM data pins. The remaining hold buffers are then a few hundred, on
links between leaves, ports and the configuration bundle in the shift mode. The ``clk_reg``
tree is 166 ps shallower than the decoder's, and holding it back was tried and dropped, since
it moved about as many buffers as it saved and left a scan input with 12 ps of setup.

The spare flops are no sinks of either tree. Their clock pins are on their cluster's tie net,
which no clock reaches, and the chain stitching skips them by name, so they stay off the scan
chains and the clock trees. They are set dont_touch right after the tree is built.

Spare cells
~~~~~~~~~~~

The derivative goes to tapeout, so it carries spare cells. A logic fix found after tapeout can
then be made in the metal and via masks alone, by wiring spares into the logic (Metal-only
ECO). The released revisions carry none and keep their layouts.

The spares come in clusters of 24 with a tie cell each. A cluster holds what a fix of the
control, CRC, sorter-select and register-port logic asks for, plus two flops for a new state
bit:

======================== ======= ====== ===================================================
type                     cluster total  used for
======================== ======= ====== ===================================================
``INVx1``                2       112    inversions, a mux select
``INVx3``                1       56     an inversion on a longer net
``BUFx2``, ``BUFx4``     1 each  56     a repeater on a rewired net, hold padding
``NAND2x1``, ``NOR2x1``  2 each  112    any small function, a decoder term
``NAND3x1``, ``NOR3x1``  1 each  56     a three-input decoder condition
``AOI21x1``, ``OAI21x1`` 1 each  56     an enable or qualify term
``AOI22x1``, ``OAI22x1`` 1 each  56     a two-way select, inverted
``AO21x1``, ``OA21x2``   1 each  56     the forms that synthesis uses most here
``AO22x1``               1       56     a two-way mux, with an ``INVx1`` on the select
``XOR2x2``, ``XNOR2x2``  1 each  56     a CRC or syndrome term, a compare bit
``AND2x2``, ``OR2x2``    1 each  56     a gate without inversion
``SDFHx1``               2       112    a new state bit, a scan flop as every register here
``TIELOx1``              1       56     ties every input of the cluster
======================== ======= ====== ===================================================

The kit has no mux cell, so a mux is an ``AO22x1`` or an ``AOI22x1`` with an inverter on its
select. Each spare has the smallest drive that synthesis and repair may use in this design.
The cells below x1 are barred in both to ease routing, so the netlist holds none and a patch
synthesized with the same script never asks for one. We take the plain two-level gates rather
than the wide ``AO332`` forms that the netlist also uses, since a fix maps onto any of them and
the small ones cost less area. The spares are LVT, and the power recovery leaves them so
(Power recovery), because a fix made in metal cannot change their implant and may land on a
path that needs the speed.

The 56 clusters hold 1,344 spares and 56 tie cells, 174.7 um2. That is 1.91% of the
standard-cell area (9,146 um2 with taps and fill left out) and 2.01% of the 69,648 standard
cells, about the usual 2% allowance, and it takes 0.77% of the core. A fix of the kind that we
expect touches a register field and a decoder condition and adds a state bit, a few tens of
gates, so two or three clusters near the logic take it. Over about 12,300 um2 of open rows one
cluster serves about 220 um2.

A stage between placement and the clock tree (compact/spares.tcl) places the clusters on the
placed database, and finds everything by query:

- Macros come from the database, with the floorplan's 2 um halo. Two macros that face each
  other across up to 17 um bound a channel that the floorplan keeps for its wires: the eight
  pin channels between a path's banks, the two clock gaps, the port channels of the side
  columns and the unit gaps. No spare may stand in a halo or a channel.
- Rows are sampled on a 2 um grid, and a sample in a halo or a channel is not free.
- Units are found by the instance names of their registers (``u_regs``, ``u_cfg_cdc``,
  ``u_retry_ctrl``, ``u_sc_engine.u_schedule``, ``u_list_unit`` with the sorter and the CRC,
  ``u_result_out``, ``u_llr_in``, ``u_frozen_set``). Synthesis flattens the logic, so only the
  registers keep their unit's name, and 2,020 of them mark the control and register-port logic.

Placement fills the pin channels with the paths' logic (16,747 cells by the spare stage's count). Each
channel with more than 20 cells therefore gets a cluster at its mouth, which took 12 clusters
in release 1.7. The others share out a demand that is six tenths the free row area, so that all
the logic has spares in reach, and four tenths the control registers. The rows are cut into
parts of equal demand, and each cluster stands at the open sample nearest its part's centre,
at least 3 um clear of every halo and channel. The spares are created there with every other
cell locked, so that the legaliser moves only them (6.0 um at most), and are then fixed. The
stage stops if a spare reaches into a halo or a channel. In release 1.7, 31 clusters stood in the
middle band, 11 in the west band and 14 in the east band, and the stage does not report these
counts for the placement of release 1.8.

Every input of a cluster's spares is on its tie net ``spare_NNN_low``, and every output is
open. A spare flop has its clock, data, scan enable and scan input on that net and its only
output, ``QN``, open. The spare gates, tie cells and tie nets are dont_touch from the spare
stage on, so that repair neither buffers a tie net nor sizes or removes a spare. The spare
flops are held only once the tree is built, since the tree builder stops on a dont_touch flop.

================== ====================================================
name               what
================== ====================================================
``spare_NNN_KK``   spare KK (00 to 23) of cluster NNN (000 to 055)
``spare_NNN_tie``  the cluster's ``TIELOx1``
``spare_NNN_low``  the cluster's tie net
================== ====================================================

The reach of a type is the largest Manhattan distance from a logic cell's centre to the nearest
spare of that type (``make compact-check-spares`` prints it):

==================== ===== ============= ======================
type                 count every cell    cells outside channels
==================== ===== ============= ======================
``INVx1``            112   40.9 um       26.5 um
``INVx3``            56    41.8 um       26.8 um
``BUFx2``            56    42.0 um       26.7 um
``BUFx4``            56    40.5 um       27.3 um
``NAND2x1``          112   39.9 um       27.8 um
``NOR2x1``           112   40.9 um       25.5 um
``NAND3x1``          56    41.0 um       26.9 um
``NOR3x1``           56    41.3 um       29.2 um
``AOI21x1``          56    42.2 um       26.3 um
``OAI21x1``          56    42.3 um       28.6 um
``AOI22x1``          56    42.1 um       28.1 um
``OAI22x1``          56    40.2 um       26.7 um
``AO21x1``           56    41.7 um       25.5 um
``OA21x2``           56    40.7 um       26.4 um
``AO22x1``           56    41.3 um       28.9 um
``XOR2x2``           56    41.6 um       28.7 um
``XNOR2x2``          56    41.7 um       29.3 um
``AND2x2``           56    41.4 um       28.1 um
``OR2x2``            56    42.2 um       27.3 um
``SDFHx1``           112   40.6 um       23.8 um
==================== ===== ============= ======================

The worst cells stand at the far end of a 28 um pin channel, whose spares wait at its mouth.

``make compact-check-spares`` reads the shipped DEF, netlist and chain record. It counts the
spares by type with their shares, and fails unless every cluster has its tie cell and the same
mix, every spare input is on its own cluster's tie net, no other cell is on a tie net, every
output is open, no spare overlaps a halo or a channel and no spare flop is on a chain or a
clock net. Its failing case moves a spare buffer's input on the tie net to its output. The
other checks of the derivative count the spares too: the equivalence proofs, the scan shift
and the four-state run print how many spare and tie cells the netlist holds, the hand-off
netlist and GDS carry them, the test-mode timing leaves the 112 spare flops' scan enables on
tie nets out of its scan-enable check, the threshold-voltage check counts them apart, and the
power breakdown gives them a group of their own (0.015 mW at SS, all leakage).

Routing and views
~~~~~~~~~~~~~~~~~

The derivative's router keeps its wires on M2 to M7 and reaches the cells' M1 pins by vias.
Its M1 jogs across a cell's M1 pin had left a V0 without the M1 enclosure that the kit's deck
asks for (V0.M1.AUX.3), which the sign-off's sampled DRC found once.

The derivative's hand-off views name the block ``asity_pdec_compact`` (LEF macro, Liberty cell,
netlist module, SPEF design, SDC current design and GDS top cell), so that one chip can hold it
beside a released revision, whose views name it ``asity_pdec``. The layout and its sign-off keep
``asity_pdec``, and the views are renamed as they are written. The layout's own via cells in
the GDS take the block's name as a prefix, since one of them shares a base via's name with
another M6 enclosure.

Proof and sign-off
~~~~~~~~~~~~~~~~~~

The derivative's shipped netlist, after the power recovery, is proved equal to the RTL as the
base's is, and to the synthesized netlist with its registers matched freely, since the lockup
latch has no partner there. The proofs read the RVT libraries and the netlist runs the kit's
RVT models beside the LVT ones. Its sign-off configuration includes the locked limits of the derivative, with a frozen
table against the base's final DEF that keeps the ports and their order. The floorplan check,
the scan shift, the four-state run, the clock slew, the SLVT share, the hold-buffer share, the
utilisation at the start (53.0%, or 53.8% with the spares counted) and routed (at most 65%),
the spare check and the hand-off check run on it as on
the other revisions.

Power recovery
~~~~~~~~~~~~~~

The derivative has not taped out, so it is where the block's power is recovered. Its locked
goals are 10.5 mW of logic power (every cell but the SRAM macros) and 0.42 mW of leakage on
the workload at SS. Its first release drew 11.32 mW of logic power with every standard cell
LVT, 0.83 mW of it leakage. By our split of that figure (runs/power_compact.rst) the clock
network takes 70% of the logic power, 3.28 mW in the tree and 4.58 mW in the registers' clock
pins, and the registers, buffers and inverters leak half of the 0.83 mW.

The RTL is shared by the four designs and stays frozen, so the registers keep their clocks and
their clock pins keep toggling. What the layout can change without moving a cell is a cell's
threshold voltage. The kit's RVT cells have the LVT cells' footprints, pins and metal and differ
only in their implant layers. In the kit's SS libraries they leak 6.8 times less than their LVT
twins, and their internal power is 6% to 9% lower at the slews of a register's clock pin and of
a tree buffer.

From the breakdown, a swap of every cell but the clock trees' could take up to 0.69 mW of the
leakage and 0.28 to 0.40 mW of the registers' clock pin power, which together exceed the
0.82 mW that the logic goal asks for. The paths that must stay LVT for setup set how much of
that is kept. The recovered layout saved 0.59 mW of leakage and 0.46 mW of internal power
(runs/power_compact.rst).

The recovery stage (compact/power.tcl) reads the final stage's layout and SPEF and times both
modes at both corners:

- Every standard cell with an RVT twin is swapped to it, except the buffers and gates of the
  clock trees (421 in release 1.8) and the cells that dont_touch holds, which are the
  scan-enable tree's (313) and the 1,400 spare and tie cells (Spare cells). The spares
  leak 0.015 mW at SS as LVT, about seven times what they would as RVT.
- Along each setup path under the guard band, the swapped cells with the longest stage delay
  go back to LVT first, then the capturing register, until the end meets the guard band. The
  rounds repeat until no end is under it. Registers go back for setup only in rounds after one
  in which no other cell could, because their clock pins draw power in every cycle. Cells are
  found by their database names, which keep the escapes of bus indices.
- A hold path under 5 ps, or under its starting slack where that is less, gives back its
  capturing register, whose RVT hold time is longer. A swap only slows the launch, so no other
  cell needs to go back for hold.
- A data pin over 115 ps gives back the driver of its net.
- The stage stops with an error when an end, a hold path or a pin still misses its aim, or when
  a cell changed in any other way than its threshold voltage. The layout keeps the start's
  wires, fill and extraction.

The constraints already hold 35 ps of setup uncertainty and 5% OCV on cells and wires. The guard
band of 20 ps on top covers the difference between the stage's timer on the flow's extraction
and the sign-off's timer on its own. On this layout the two read the worst setup path 20.8 ps
apart before the recovery and 3.0 ps apart after it, the sign-off higher both times. The
difference changes from path to path, so the guard band holds the largest seen here. It costs
1,102 cells that stay LVT and 0.017 mW of logic power, 0.009 mW of it leakage, measured by one
run of the stage without it. Hold keeps 5 ps, half its uncertainty, and data transition keeps
5 ps under its limit. On the speed grade the stage's timer and the sign-off agreed within
0.2 ps on the worst hold path at FF and on the worst data transition.

The clock trees keep their LVT cells. They leak 0.018 mW, and RVT buffers would save about
0.09 mW of the trees' 1.34 mW of internal power. They would also slow every clock arrival and
weaken every tree net, where the clock pins reach 84.5 ps of the 90 ps limit at SS, and the
tree's balance and the SRAM branch's 40 ps lead at FF (Clock plan and hold) were set with LVT
delays. The registers are swapped, so the leaves now load RVT clock pins. The clock slew check
reads the same worst pin, 84.5 ps at the ``clk_reg`` root, and the sign-off's skew is given in
the run record.

No step beyond the swap changes the dynamic power. The registers' clock pins are the largest
item and follow from the frozen RTL. The trees' switching power (1.92 mW) is their wires and
the clock pins' capacitance, which no sizing takes away, and smaller tree buffers would spend
the slew margin and move cells and wires for part of the trees' internal power. The hold
buffers draw 0.003 mW. The swap alone meets both goals.

The kit's deck has one rule between threshold-voltage layers, that LVT, SLVT and SRAMVT do not
overlap (VT.AUX.2), and no width or spacing rule on them, so an RVT cell between LVT neighbours
brings no rule of its own. The whole-die diagnostic found no marker beyond the classes that
stock blocks break on release 1.8's recovered layout (runs/rtl_repair.rst), and on the first
recovered layout every rule's count equal to that of the layout before the swap
(runs/power_compact.rst).

Metal-only ECO
~~~~~~~~~~~~~~

Once the derivative has taped out, a logic fix must keep every cell where it is and change only
metal and vias. The spares make that possible: each stands placed and powered with its inputs
on its cluster's tie net, so a fix takes a spare into the logic by moving its pins onto signal
nets. ``make metal-eco CASE=name`` makes such a fix from an RTL patch,
``tests/cases/name.patch``, and the derivative's shipped database, netlist, DEF, SPEF and
constraints, in ``build/metal/name/``. The shipped results stay as they are.

The steps are:

1. The patch is applied to copies of the RTL, and the copies are synthesized with the base's
   script, parameter and functional constraints. The unchanged RTL synthesized this way gives
   the base's netlist byte for byte.
2. The patch search (metal/find_patch.py) finds the logic that differs from the shipped
   netlist, maps it onto the types of the free spares and assigns each cell to a spare.
3. The rewire step (metal/rewire.tcl) applies the patch to the shipped database, pads hold on
   spare buffers and routes only the changed nets with every other net's wiring held.
4. Up to three rounds, each a layout session of its own, split slow nets onto spare buffers,
   route again and extract (metal/final_timing.tcl, metal/slew_repair.tcl). The session after the
   last writes the timing rows.
5. The GDS is merged as the derivative's, and the four constraint files are the derivative's.

The stage stops with an error when the spares in reach cannot take the patch, when a spare that
the patch names is not free, when a cell is added, removed, moved, resized or turned, when the
router leaves a violation or a place beside a held net's rule, and when a data pin is over
120 ps or a setup or hold end is under 0 ps at SS or FF in the functional or shift mode. Its
summary (``reports/metal_summary.rpt``) gives the spares used by type, the nets routed by class,
the spare buffers used for hold and slew, setup and hold at both corners in both modes before
and after, the layers whose wiring changed and the run time of each step.

Patch search
^^^^^^^^^^^^

We compare the new and the shipped netlist by simulation, with each cell's function taken from
its Liberty view. The stored value of every register, every input port, every SRAM output and
the output of every latch and clock gate is a free variable, drawn from its name alone, so that
both netlists see the same values. ``scan_en`` and ``scan_mode`` are held at 0, which turns each
scan flop of the layout into the plain flop of the synthesized netlist. Each net gets a
signature of 65,536 patterns, computed bit-parallel. Random patterns seldom meet a decode of a
wide field, so a quarter of the patterns hold every bus under 16, another quarter its
complement, and two blocks are mostly 0 and mostly 1. With even bits alone, a change that only a
read of address 0x07 shows was missed.

Registers are matched by name without the suffix that synthesis appends
(``u_regs.retry[0]$_DFFE_PP_`` is ``u_regs.retry[0]``), since the scan swap keeps the names, and
the search stops if fewer than 98% of the shipped registers are found. An endpoint is a
register's next state, an output port other than ``scan_out``, an SRAM input or a register's
asynchronous pin. Endpoints whose signatures differ, and registers that only the new netlist
has, are the change.

A changed enable shows at every bit of the bank that it loads, while the shipped netlist
carries it on one net. The search therefore first looks for shipped nets within eight gates of
the changed endpoints that, driven by a net of the new netlist, put the endpoints right, and
takes the one that mends the most first. Where synthesis rebuilt the logic around a change, it
also tries to keep the old driver's function on a net of its own and join it to a new net with
one AND, OR or XOR, or to put a mux on a new register, and keeps the form with the fewest
gates. A net that reaches a flop only through hold buffers is replaced ahead of them, so that
the shipped hold padding stays in the path.

From each such point the search walks back through the new netlist and stops at every net whose
signature, in either polarity, equals that of a shipped net outside the logic that the patch
replaces. That shipped net is a cut point. A register that only the new netlist has becomes a
spare flop, and its data cone is walked too. The logic between the cut points and the endpoints
is written as a module of its own, and synthesis maps it onto the free spares' types alone
(tools/metal_map.tcl). An input that reads an old function is constrained to arrive late, so
that it passes the fewest gates. A constant comes from a tie net, or from a spare inverter on one
for a 1.

Each patch cell takes a free spare of the same function and size, LVT or RVT, nearest the
centroid of the pins that it connects to and within 45 um of it (``METAL_REACH_UM``). The largest
distance from a logic cell to the nearest spare of a type is 42 um (Spare cells), and 45 um of
wire adds about 6 ps and 8 fF. New flops are placed first, then the gates from the endpoints
back. A spare flop is clocked from the clock-tree leaf net, among those that clock shipped
registers of the same source, whose driver is nearest to it. Where the spares in reach cannot
take the patch, the search stops with a message that starts ``spare shortage:`` and names, for
each type short, how many the patch needs, how many are free in reach, and where. Before it
writes ``patch.json``, the search applies the patch to the shipped netlist in memory and
simulates it again with a second set of patterns: every endpoint must equal the new netlist's.

Rewire and route
^^^^^^^^^^^^^^^^

The rewire step checks that every spare that the patch names is free (a spare name, no tie
master, every input on its tie net and the output open) and that every net it names exists or
is new, before it changes anything. Spare pins then leave the tie net for their signal nets,
rewired pins of shipped cells move to their new nets, and the pins that the patch disconnects
are left open. Logic that no endpoint uses any more stays in place, disconnected at its output.
Dont-touch is lifted for the edit and set again.

An end that now misses hold takes free spare buffers from the nearest clusters in front of its
pin until the estimate keeps 20 ps, while its setup stays at or above 0 ps. The wires are not
routed yet, and on the first case the extracted hold came out 12 ps under the estimate, which
the margin covers.

The nets whose pins changed (each used cluster's tie net and the clock leaf of a spare flop
among them) and the new nets lose their wires and are routed from M2 to M7, as the derivative
was, by the ECO revision's held-route step (ECO revision, Repair), which also keeps the held
clock root nets' rule of double spacing. Every instance, fill and taps included, is compared
with the start after the edit and again after each route.

A patch joins signals from distant parts of the block, so a shipped net can gain a load tens of
microns away and a small spare can drive a long new net. After each route and extraction, a
net is split when a data pin on it is over 120 ps, or over the aim of 110.4 ps on a net that
the stage routed, the aim of the shipped design's own repair. Shipped nets that the stage did
not touch keep their wiring. The loads that the stage connected more than 10 um from the driver
move to a free BUFx4 or BUFx2 within reach of the driver or of those loads, the driver's own
loads stay, and an inverter pair of one cluster serves only where no buffer is in reach. A net
whose driver has a slow input waits one round. Each round is a fresh layout session, because
the shift and slew scenes of a session keep the parasitics that it read first.

Proof and tests
^^^^^^^^^^^^^^^

Each case has its own sign-off configuration (``tests/cases/name.toml``, run by ``make
metal-signoff CASE=name``). It includes the derivative's limits, takes the resynthesized netlist
for equivalence and the patched RTL with a patched copy of the bench and model for the RTL and
function checks, and its frozen table keeps the base layers, the placement, ports, pins, pin
order and outline against the shipped DEF. Its port, macro, scan, power and crossing entries are
copies of the derivative's and must change with them. Spare flops keep their cluster names, so
a new flop of the configuration bundle is matched by a crossing entry of the case's own.

``make metal-tests`` runs the stage's tests on the passing case, ``retry_short``:

- the patch search's unit test on a small netlist pair (tests/cases/find_patch), which finds a
  patch and stops with a shortage at a short reach;
- the stage refusing a patch that names one spare twice and a tie cell (``metal-rewire-fails``),
  stopping on ``register_timer``, which needs 32 flops by the register unit
  (``metal-shortage-fails``), and stopping on ``retry_short`` with no slew rounds
  (``metal-slew-fails``);
- the stage on ``retry_short``, its route and rule checks (``metal-checks``), the case bench on
  the patched RTL, the case bench failing on the unchanged compact (``metal-case-bench-fails``)
  and the case's sign-off.

A fix on a path with less setup slack than a spare gate's delay cannot be made in metal. The
case ``retry_always``, which makes the retrial test ignore the metric, puts a gate on the path
from the attempt metric to the retrial decision, which has 20 ps of setup at SS, and the stage
stops on its setup miss. It stays in tests/cases as a case that the stage does not close.

Pin repair
----------

The kit's deck asks that a V0 under a cell's M1 pin keep the pin's own M1 edges on two opposite
sides (V0.M1.AUX.3). The router can join two VIA12 cuts on one pin by an M1 wire drawn across
the pin's shape, and the metal beyond both edges of the shape then takes that enclosure away.
The technology LEF does not give the router this rule. Release 1.2's base held 65 nets with
such a wire, and three of them crossed a pin over a V0.

Each shipped revision's final layout is therefore its routed layout after a metal-only repair
(eco/pin_repair.tcl):

- A net is at fault when its own M1 wires overlap an M1 shape of one of its pins and reach
  past both long edges of that shape. The nets are found from the wiring and the cells' pin
  shapes, not from marker places.
- Their wires are removed and the router routes them again from M2, so that their pins are
  reached by VIA12 cuts only. Every other net keeps its wiring, which is held fixed while the
  router works (eco/held_route.tcl). A net that a violation of the new wires names joins the
  routed set, from M2 as well.
- No instance is added, removed, moved, resized or swapped. Macros, fill, taps, the clock tree,
  pins and the outline stay as they are.
- The step stops with an error when the router leaves a violation or when any net still
  crosses a pin on M1 after it, and reports the timing of both modes at both corners before and
  after.

The layout before the repair stays a stage of its own. The base's final stage writes it as
before, the repair reads it, and the ECO revision starts from the repaired base. The ECO's
rounds and the speed grade's swap write their own layouts as before, and each gets the same
repair, which finds nothing where the router drew no such wire. The compact derivative routes
on M2 to M7 and has no M1 wire, so it is not repaired.

The base's sign-off configuration has a frozen table against the final stage's DEF that keeps
the netlist, the base layers (every cell and fill in its place), the clock tree, the ports, the
pins, their order and the outline, and the layers V7, M8, V8 and M9. The check holds unchanged
what it names, so the layers listed are those above the repair's reach, which carry only the
supply grid. The repair may change M1 to M7 and the vias between. The ECO revision's and the
speed grade's frozen tables stay against their starts, which are now the repaired layouts.
