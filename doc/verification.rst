Asity-PDEC verification
=======================

The top-level testbench ``tb/asity_pdec_tb.sv`` (module ``asity_pdec_tb``) checks ``asity_pdec``
at its ports only. It was written from the interface description and the specification, not
from the RTL, and it takes its expected results from the reference model, which writes them into
``tests/cases/``. It instantiates the design with its default parameters, reads P from the ID
register and computes every latency itself. The package ``tb/asity_pdec_tb_pkg.sv`` holds the
register map, the attempt length A(N, K), the status fields and the current time in picoseconds.

Testbench
---------

``clk_dec`` runs at the period given by ``+period_ns``. ``clk_reg`` runs between 9.975 and
9.995 ns, with its period and phase drawn from ``+seed``, so the two clocks drift against each
other and a reset of 40 ns still spans four ``clk_reg`` cycles. Outputs are sampled at the rising
edge. Inputs change 150 ps (``clk_dec``) or 1 ns (``clk_reg``) after it, and reset edges are moved
at least 60 ps away from every clock edge, so a zero-delay netlist sees no race. The bench checks
every reset edge against both clocks when it drives it. Between beats and between accesses the
data, ``llr_last``, descriptor and register fields carry random values, except in the workload
run.

The simulator returns ``$realtime`` in whole units of the bench's 1 ns timescale. The bench
therefore reads the time in the package, whose time unit is 1 ps. With the coarse time the reset
edges land up to 1 ns late, some of them on a clock edge, and the edge check above fails on them.

One process drives the LLR port and one the register port. The LLR driver holds each beat until
``llr_ready`` and inserts random gaps where a run asks for them. The register driver holds a
request until ``reg_ack`` and, across a register reset, either holds it (the requester repeating
it) or drops it, as the seed decides.

The functions of the package are left for the simulator to inline. A bench function kept out of
line becomes a member of the bench's C++ class, and the sign-off build, which moves a long
process into a file of its own, then declares that member outside its class, which the C++
compiler rejects.

Expected results
~~~~~~~~~~~~~~~~

We keep the expected result port as a table from cycle to beat. A cycle is counted at every
rising edge of ``clk_dec``, and c is the cycle whose edge accepts a beat.

=================== ========================================================================
candidate           beats expected
=================== ========================================================================
decoded             status in c0 + L, L = 16 + (1 + R) A(N, K) + K + 6, payload after it
descriptor error    status in c + 4
protocol error      status in the first cycle at or after c + 4 that the table leaves free
=================== ========================================================================

A(N, K) is computed from the pass costs of the specification (Schedule) and checked at start
against its table (228, 515, 2,603 and 3,212 cycles). R is the value in force when the
candidate's first beat is accepted. A missing beat, a beat in a cycle that the table leaves free
and a wrong word all fail, so overlapping or reordered results are caught without a rule of
their own. A decoder reset empties the table, since the interface drops every unsent result.

The bench never offers a first beat while a configuration write or the bundle that follows a
register reset is in flight, so R is never ambiguous. A candidate that passes its CRC in
attempt 0 decodes alike under any R, and the reset runs use such candidates with an R of their
own choosing.

Register side and the decoder reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register side sees the decoder reset through STATUS bit 1, two or three ``clk_reg`` edges
after the pin. We count the edges since ``rst_dec_n`` last changed and give each access one of
three views of the decoder, taken at the first edge of its request:

- in the first three edges after a change, either state, and the access may be served under
  either rule,
- from the fourth edge on, running or in reset as the pin says.

A repeated request takes the view at the first edge after ``rst_reg_n`` rises. An access that a
decoder reset edge meets while it waits is served under either rule.

After a register reset the reset-value bundle is owed. An access acknowledged with the decoder
seen running shows that the bundle has been taken. An access in the window may have been
served with the decoder in reset, which leaves the bundle owed, so the bench marks it undecided
until the next access outside the window, or a STATUS read of 3, settles it. A decoder reset
alone owes no bundle to the register side.

An access is timed to the second cycle of its request when one of these holds:

- a RETRY or THRESHOLD write or a counter read with the decoder seen in reset,
- any other access once the reset-value bundle has crossed.

Both need the register reset released for two edges before the request. The other accesses
are held to the watchdog of 400 ``clk_reg`` cycles only.

Checks
~~~~~~

Each run prints a PASS or FAIL line for each group of checks, and a group that a run needs but
never exercised fails.

=========== =================================================================================
group       rule
=========== =================================================================================
results     every result beat, its ``res_first`` and its word
latency     every status in the cycle of the table above
llr_port    no first beat accepted in the first cycle in which it is offered, no first beat and
            no beat of a rejected descriptor accepted while the result port is reserved four
            cycles later, no first beat accepted from the cycle after a protocol error's last
            beat until the cycle predicted for its status, no expected last beat accepted
            before c0 + (1 + R) A + K + 4 of the previous decoded candidate, and none held more
            than 8 cycles after the latest of three cycles: its offer, that bound, and 128
            cycles after its first beat (the frozen-set scan)
order       no status sent while the status of a protocol error is owed whose last beat came
            before the first beat of the status's own candidate
reg_port    ``reg_ack`` only during a request, never in its first cycle, one cycle per access,
            in the second cycle where the rules above say so
registers   ID = 0x50DC_0000 + P with P of 4 or 8, reset values, read-back of RETRY (2:0) and
            THRESHOLD (11:0), STATUS (1:0), zero from unlisted addresses, STATUS in the first
            access after a reset
resets      ``llr_ready`` and ``res_valid`` low at every edge with ``rst_dec_n`` low and for
            four edges after it rises, ``reg_ack`` low with ``rst_reg_n`` low and for three
            edges after it rises
counters    each counter within the counts of statuses seen at the request and at the
            acknowledge, exactly when idle, cleared by ``rst_dec_n`` only, 0 from a read that a
            decoder reset cuts. The upper bound of RETRIALS also admits the retrials of results
            not yet sent, which is looser than the interface
throughput  workload and back-to-back runs: the expected last beat accepted within 8 cycles of
            the engine becoming free, and the attempt length
coverage    reset runs: every reset phase below hit, errors run: each kind of error status aimed
            at a reserved result cycle, and a rejected descriptor and a decoded candidate each
            offered behind a late ``llr_last`` whose status waited, back-to-back run: a rate-1
            candidate decoded right after a punctured one
bench       vector files well formed, error statuses with bits 0, 5:3 and 17:6 at 0, A(N, K)
            against the specification's table, every reset edge at least 60 ps from both clocks
=========== =================================================================================

The release bounds follow from the two-stage synchronisers. The decoder cannot take a bundle
in the first four ``clk_dec`` edges after its reset ends, and the register side cannot see the
decoder's acknowledge in the first three ``clk_reg`` edges after its own.

STATUS in the first access after a reset may read 0 only where the decoder can be seen in
reset, and 3 only where it can be seen running. It may read 2 only where no reset-value bundle is
owed, because an access after a register reset waits for that bundle. It never reads 1.

Test vectors
------------

``model/gen_cases.py`` writes one file for each set, read with ``$readmemh`` as 64-bit words.
A record is two header words, one word for each beat sent (``llr_data`` in 47:0) and one for
each expected result beat (status first, in 31:0). A word of all ones ends the file.

====== ======= =====================================================================
word   bits    field
====== ======= =====================================================================
w0     39:0    ``llr_desc``
w0     48:40   beats sent, 1 to 511
w0     57:49   index of the beat with ``llr_last``, the last one sent
w1     2:0     R the result assumes
w1     14:3    threshold the result assumes
w1     15      1 when the status latency is fixed
w1     18:16   result beats, 1 to 6
w1     26:19   K
w1     30:27   n
====== ======= =====================================================================

The retry and back-to-back sets also hold weak candidates. These are drawn at low SNR, at
every code length but mostly at N = 256 and 512, and the generator draws each one again until
it fails attempt 0 in the model. They are decoded with R from 1 to 7 and a threshold of 4095.
At high SNR the best path always sits in slot 0, so a decoder with one path slot, one comparison
of the sorter or one bit of a ranking key wrong still finds the right codeword. In a weak
candidate every slot's metric reaches the status, through the cut margins that order the flips,
the number of retrials and the best metric of the last attempt.

The bench cross-checks the copies of K, n and the tag against the descriptor and the status,
the fixed-latency bit against the kind of status, the number of result beats against
ceil((K - 24) / 32), and the zero fields of every error status. A record whose status has the
descriptor-error bit is a rejected descriptor. A protocol error is early when ``llr_last`` comes
before beat ceil(E / 8) - 1, else late.

Runs
----

Each run is named by its plusargs. ``+period_ns`` is added last by the sign-off command.

====================== ========== ======================================================================
run                    set        what it does
====================== ========== ======================================================================
+test=workload         workload   N = 512, K = 164 candidates back to back at R = 0 and 1, no gaps,
                                  prints ``FIGURE attempt_cycles`` (the latency difference, which must
                                  equal A(512, 164)) and ``FIGURE cycles``; its activity gives power
+test=mixed            mixed      every n, repetition, puncturing and shortening, CRC failures, random
                                  gaps and random R for candidates that pass in attempt 0, counter
                                  reads in traffic
+test=retry            retry      retrials that a later flip recovers, a threshold that stops the
                                  retrial, retrials that all fail, then 32 weak candidates, and a
                                  ``rst_dec_n`` pulse in retrial 1, 2 and 3 of a candidate, each
                                  followed by one that a flip at retrial 2 recovers
+test=errors           errors     the set in order, then each error kind aimed at offsets -2 to
                                  beats + 1 around a decoded result, a rejected descriptor right
                                  behind a protocol error status that waits, a one-beat rejected
                                  descriptor aimed at a long result while a shorter one waits for
                                  the engine, four rounds of the short records in random order,
                                  back to back and with gaps, then each late protocol error aimed at
                                  offsets -1 to 2 around a decoded result and followed at once by a
                                  one-beat rejected descriptor or by a candidate that decodes
+test=regs             mixed      register map, writes to read-only and unlisted addresses, back-to-back
                                  accesses, configuration written while a candidate decodes, a first
                                  beat right after ``reg_ack`` of a RETRY write, accesses during a long
                                  decoder reset
+test=backtoback       backtoback N = 512, K = 164, R = 0 followed at once by N = 32, K = 25, then 16 weak
                                  candidates back to back at R = 1 to 7, then the rate_one set at R = 0
+test=rst_dec +seed=1  mixed      ``rst_dec_n`` alone, see below
+test=rst_dec +seed=2  mixed
+test=rst_reg +seed=1  mixed      ``rst_reg_n`` alone
+test=rst_reg +seed=2  mixed
+test=rst_both +seed=1 mixed      both resets together
+test=rst_both +seed=2 mixed
====================== ========== ======================================================================

The twelve runs took 10.9 s together on the RTL in the sign-off of release 1.8's clean
checkout (``rtl_simulation_s``), of which the retry run took 3.9 s and the back-to-back run
1.7 s. The limit is 40 s for all runs.

The short records of the errors set drive ``llr_last`` into every state of the LLR port: on
the first beat, on a middle beat, on the beat before the expected last one, on the expected last
beat while it is held for the engine, one and 22 beats late, on the first and on a later beat of
a rejected descriptor, and with the next candidate's first beat in the following cycle or after
a gap. Between beats ``llr_last`` carries random values.

The rate_one set holds seven pairs sent without noise, every LLR at +8 or -8. Each is a
punctured candidate (N = 64 to 512), whose leaf 0 is pre-frozen, followed by a rate-1 candidate
(E = K, K = 25, 33, 60, 100, 128, 130 and 164, N = 32 to 256), whose T is 0, so its leaf 0
carries information. The generator checks both properties and that the model decodes every
candidate with CRC pass and metric 0. In one pair a one-beat rejected descriptor comes between
the two, and the bench pulses ``rst_dec_n`` alone between those of another. Neither is a decoded
candidate, so the rate-1 candidate still follows the punctured one in decoding order.

The order group keeps the owed protocol error statuses in the order of their last beats. A
status seen is matched to the earliest owed candidate with the same word, so equal words cannot
make it fail, and a decoder reset empties the list. The candidate whose ``llr_last`` comes 22
beats late cannot be aimed into a result, because its expected last beat waits for the engine,
so its followers meet only a status sent at c + 4.

Reset runs
~~~~~~~~~~

Every reset in these runs is held for exactly 40 ns. Each reset run goes through the same steps
with the resets of its name:

- traffic for a random time, then a reset in its midst (twice, from different states), with a
  non-default configuration unless both resets fall,
- ``rst_dec`` only: a reset in the middle of a result, whose remaining beats must not appear,
- ``rst_reg`` only: a reset while a candidate streams, three times. That candidate keeps its R,
  and the next one, offered right after the first acknowledge, must decode with R = 0,
- a sweep of the reset over every ``clk_dec`` cycle of a RETRY write, from its request to two
  cycles after its acknowledge,
- a sweep of a second reset over every ``clk_dec`` cycle of the bundle that follows a reset,
- with ``rst_dec_n``: a sweep over 24 cycles of a candidate's beats with random gaps, sometimes
  offering the next first beat while the reset is still low,
- ``rst_dec`` only: a sweep over every ``clk_reg`` cycle of a CANDIDATES read with a candidate
  counted, from its request to one cycle after its acknowledge.

After every reset a RETRY or STATUS read is presented in the first cycle after the reset ends.
With ``rst_dec_n`` alone the next candidate's first beat is offered in that cycle too, and with a
register reset it is offered right after that access is acknowledged. Every few steps of a sweep,
and after every reset in traffic, we also check the configuration and STATUS registers, wait for
the candidate's result and compare the counters. At the moment a reset falls we note the phase
of the port in its domain. Every phase must be hit:

- LLR port: beat offered with ``llr_ready`` high, beat stalled, beat accepted at the last edge,
  no beat offered,
- register port: first cycle of a request, later cycle without acknowledge, acknowledge, idle.

Each reset run prints how many accesses fell in the window of a decoder reset edge. With both
resets the first STATUS read gives 0 after some resets and 3 after others, so the RTL serves
accesses in the window under both rules.

Mutant check
------------

With the vectors above the sign-off's mutant check catches 28 of the 30 mutants of its draw
over all modules and 17 of the 20 in control logic. The weak candidates catch the mutants that
spoil one path slot (a crossbar bit of the stage-7 partial sums, the second half of the top
flop stage of one path), one comparison of the 16-to-8 ranking or one bit of a ranking key.
The port sequences of the errors run catch an inverted ``accept && llr_last`` condition in the
state logic of the LLR port.

Five survive, numbered below as in the sign-off's draw. Four of them change no output for
any input, and the fifth moves only a cycle that the specification leaves free, so no test of
the specification can catch them. The sign-off's own proof set none of them aside. Two tests
were written against the retry-control pair before this was seen, and they stay in as tests of
their own: a one-beat rejected descriptor aimed at a long result while a shorter one waits for
the engine (errors run), and a decoder reset in retrials 1 to 3 followed by a candidate that
needs the scan of the gap memory (retry run).

Mutant 20, ``test_enable`` inverted at the SE pin of the engine's clock gate
  With ``scan_en`` at 0 the engine clock then runs in every cycle. The design gates it off only
  while the node walk is parked, between candidates and in slots that no attempt uses, so the
  extra edges all fall there. Every enable in the engine and the list unit is then 0, because
  each comes from ``att_start`` or from a control flop of the schedule or the list unit, and
  these are 0 once the walk parks. The path banks, the LLR and partial-sum flops, the pointer
  rows and the slot metrics, validity and syndromes therefore hold. The registers without an
  enable (crossbar selects, sorter ranks, the outcome pipeline, the control qualifiers) are
  reloaded from these held values, and each is read only under a strobe that stays 0 until the
  next attempt. The CRC column search runs on, but ``att_start`` restarts it, and from the next
  edge it runs alike in both versions. Every attempt therefore starts from the same state, and
  ``u_trace``, ``u_gap`` and the retry control see the same strobes and words. Only power
  differs.

Mutant 23, ``engine_hit[0]`` stuck at 1 in the read enable of input bank 0
  Input bank 0 then reads in every cycle, at the address that the unchanged logic gives it. A
  read writes no word, so the contents are the same. The read data has two users, and each takes
  it only in the cycle after a read that it issued itself: rate recovery for a repetition add
  (``c_read`` under ``c_add``), and the engine through ``load_in_first`` and ``load_in_second``,
  which follow its read enable by one cycle. The design issues both reads too, at the same
  address. The extra reads only replace data that the macro leaves unknown and nothing uses.

Mutant 95, ``launch`` inverted as the load condition of ``win_beats``
  ``win_beats`` then follows the payload beats of ``waiting_k`` in every cycle but the launch.
  The result formatter reads it only with ``win_valid``, at the end of the candidate's last
  attempt slot. ``waiting_k`` changes only with a candidate record, which comes in the cycle
  after the expected last beat is accepted. The LLR port takes that beat only after a cycle with
  ``eng_free_ahead`` high, and the retry control raises that flag when it returns to idle, K - 13
  cycles after the traceback starts, and drops it with the record. A record therefore never
  arrives between a launch and its ``win_valid`` (the RTL states this as its
  ``record_while_busy`` assertion), and ``waiting_k`` still holds the K that the launch copied. A
  decoder reset ends the candidate before its ``win_valid``. Both versions read the same value.

Mutant 100, the decoder reset lost on ``pair_valid``
  ``pair_valid`` then differs from the design only at the first edge of a decoder reset, where it
  takes ``gap_valid`` or ``read_valid`` of the cycle before instead of 0. Both of these are reset
  at that edge. At the next edge it can load ``best_pair``. ``best_pair`` is read only through
  ``flip_next`` at the end of an attempt slot, and after a reset no slot ends before a launch,
  which sets ``best_pair`` to its empty value. No output can differ.

Mutant 104, the n = 5 start row of the frozen-set scan lost
  The n = 5 case of ``top_row`` never matches, so an N = 32 candidate starts its scan at row
  123, like N = 512. Rows above 20 hold no position below 32, so the scan finds the same
  threshold T and the decoding is unchanged. It only takes longer. In the mixed run the expected
  last beat of an N = 32 candidate offered to an idle decoder was accepted 128 cycles after its
  first beat instead of 25. From row 123 the scan reads at most 124 rows, so it ends at most 128
  cycles after the first beat, and the beat is accepted at the latest in the cycle after. The
  specification bounds the scan at 128 cycles from the first beat (Frozen and information bits)
  and lets rate recovery hold a beat for 8 more cycles (interface description, LLR port). It
  fixes no earlier cycle, and results are timed from the accepted last beat, so none moves. The
  llr_port group checks that bound. A tighter one would test this implementation rather than
  the specification.

Metal-only ECO cases
--------------------

The metal-only ECO stage of the compact derivative is tested with RTL patches in tests/cases
(doc/plan.rst, Metal-only ECO). A case whose function checks need it carries patches of the
bench and the model too (``CASE_bench.patch``, ``CASE_model.patch``), which are applied to
copies in the case's build folder. The patched model writes the case's own vectors there, and
the shipped bench, model and vectors stay as they are.

For ``retry_short`` (RETRY bit 3, SHORT) the patched model takes SHORT as an argument of
``candidate_result`` and sets R to 0 for N = 32, and the vector generator stores SHORT in bit 31
of a record's control word. With SHORT off it writes every shipped set byte for byte, and the
retry set gains four records at R = 7: two of N = 32 that lose their retrials and return after
297 cycles in place of 2,047, and two of N = 64 that keep them. The case bench reads RETRY back
with bit 3, sets and clears SHORT in the register run, carries each record's SHORT with its R
into the configuration writes, and times an N = 32 result at R = 0 while SHORT is in force.

``make metal-case-bench CASE=retry_short`` runs the twelve runs on the patched RTL, and ``make
metal-case-bench-fails`` shows the case bench failing where the change is missing: the register
run on the shipped compact's final netlist (read-back of bit 3) and the retry run on the
unchanged RTL (N = 32 results late and with retrials), since the retry run takes over an hour at
gate level. Ten hand changes of the new lines were each caught by at least one run.

Review findings
---------------

======================================================= =============================================
finding or case                                         covered by
======================================================= =============================================
R1, next candidate overwrites the trace memory          backtoback (both payloads), workload
R2, attempt figure and cycle budget                     workload (``attempt_cycles``), A(N, K) of
                                                        every decoded candidate through its latency
R3, early or late ``llr_last`` behind a long candidate  errors (aimed statuses), placed timing of
                                                        ``llr_ready`` in the flow
R4, ``rst_dec_n`` alone loses the configuration         rst_dec (RETRY read and the next candidate's
                                                        latency under the non-default R)
R5, a beat accepted as the reset asserts                rst_dec, rst_both (resets group, phases)
R6, cloned paths read stale lower-stage LLRs            payloads at N = 32 to 512 in mixed and
                                                        backtoback. The path metrics and survivors
                                                        are compared in the model's own tests
R7, absent extensions made the first bits ambiguous     retry (flips at retrials 1 to 3 recover)
R8, path units do not fit                               not a bench matter (floorplan check)
S1, error status on an earlier result beat              errors (rejected descriptors aimed at the
                                                        result beats of a decoded candidate, also
                                                        while the next one waits for the engine)
S2, ``reg_ack`` means the new R is in force             regs (first beat offered in the cycle after
                                                        ``reg_ack``, latency under the new R)
S3, ``rst_reg_n`` alone and the reset bundle            rst_reg (registers read reset values, the
                                                        begun candidate keeps its R, the next takes
                                                        R = 0, STATUS 3 from the first access)
P1, one-beat rejected candidate before a status         errors (llr_port group: no first beat in its
                                                        first offered cycle or with c + 4 reserved)
P2, error status overtakes a decoded result             errors (statuses in their cycles)
P3, flip position of retrial 1                          retry
P4, bank map at P = 4                                   not simulated (see below)
P5, stage-8 partial-sum writes                          every latency in workload and mixed
P6, gated clock during reset                            not a bench matter (four-state simulation)
======================================================= =============================================

Readings of the interface
-------------------------

Where the interface description leaves a choice, the bench takes these readings:

- "Acknowledged at once" means in the second cycle of the request, the earliest the port allows.
- "Within three ``clk_reg`` cycles after the pin changes" covers the first three ``clk_reg``
  edges after the pin. An access whose first edge comes later is held to the rule of the pin.
- A local access while the decoder is in reset and the reset-value bundle is still owed is not
  timed, although the access protocol answers it in its second cycle.
- A counter read that ``rst_dec_n`` cuts may still return its snapshot when it is acknowledged in
  the first four ``clk_reg`` edges after the pin falls. STATUS bit 1 falls at the second or
  third edge, and the exchange may end at that edge. From the fifth edge on it must return 0.
- The hold of first beats after a protocol error ends with the cycle before its status, so a
  first beat accepted in the status cycle passes. The cycle that the bench predicts for that
  status counts as reserved from the cycle in which the last beat is accepted.
- The bounds of the access protocol take the first cycle of a request as cycle 1 and end with
  the cycle of ``reg_ack``. A request held across a register reset ends its cycle 1 at the
  first ``clk_reg`` edge after ``rst_reg_n`` rises, and after both resets the bundle's bound
  counts from the later release. The bench does not time them.

Not covered
-----------

- P = 4. The runs cannot override the parameter, so only the default is simulated. The bench
  reads P from ID and would check P = 4 latencies the same way.
- ``llr_ready`` for first beats while both input banks are full is not checked. The limit of 8
  stall cycles a beat for rate recovery is checked on the expected last beat only.
- A first beat accepted between a configuration write and its acknowledge, where either value may
  be used, is never offered.
- Beats of a candidate cut by ``rst_dec_n`` are never offered after the reset, so the protocol
  error that they would give is not tested.
- The access that follows one served in the window of a decoder reset is not timed unless STATUS
  read 3 first, because the bench cannot tell under which rule the earlier one was served.
- Counter wrap-around, reserved register bits, ``reg_rdata`` outside ``reg_ack`` and the scan
  ports.
