Asity-PDEC interface
====================

Asity-PDEC takes rate-matched LLRs of one downlink-control candidate at a time on its west
edge and sends each candidate's status and payload on its east edge at a latency fixed by the
candidate's parameters and the retry budget. Software sets the retry budget and threshold and
reads counters through a request/acknowledge register port on the north edge. The
specification (doc/plan.rst) defines the decoding and A(N, K).

Ports
-----

=============== ===== ====== ======== ===================================================
port            dir   width  clock    meaning
=============== ===== ====== ======== ===================================================
``clk_dec``     in    1      none     decoder clock, 900 MHz
``clk_reg``     in    1      none     register clock, 100 MHz, asynchronous to ``clk_dec``
``rst_dec_n``   in    1      async    decoder reset, low active
``rst_reg_n``   in    1      async    register reset, low active
``llr_valid``   in    1      clk_dec  beat offered
``llr_last``    in    1      clk_dec  last beat of the candidate
``llr_data``    in    48     clk_dec  LLR k of the beat in bits 6k+5:6k, k = 0 to 7
``llr_desc``    in    40     clk_dec  descriptor, sampled with the first beat
``llr_ready``   out   1      clk_dec  beat accepted in a cycle with ``llr_valid`` high
``res_valid``   out   1      clk_dec  result beat
``res_first``   out   1      clk_dec  the beat is a status word
``res_data``    out   32     clk_dec  status or payload
``reg_req``     in    1      clk_reg  access requested
``reg_we``      in    1      clk_reg  write
``reg_addr``    in    8      clk_reg  word address
``reg_wdata``   in    32     clk_reg  write data
``reg_ack``     out   1      clk_reg  access completes in this cycle
``reg_rdata``   out   32     clk_reg  read data, valid with ``reg_ack``
``scan_en``     in    1      none     scan shift enable, 0 in functional mode
``scan_mode``   in    1      none     scan mode, 0 in functional mode
``scan_in``     in    16     clk_dec  chain inputs
``scan_out``    out   16     clk_dec  chain outputs
=============== ===== ====== ======== ===================================================

Every output comes from a flop. ``llr_ready``, ``res_valid`` and ``reg_ack`` are then ANDed
with their domain's reset, so they are low from the cycle in which the reset pin falls.

LLR port
--------

A beat is accepted in a cycle in which ``llr_valid`` and ``llr_ready`` are both high. The
demapper holds a beat until it is accepted. ``llr_ready`` depends only on the decoder's state,
never on ``llr_valid`` or the beat in the same cycle. Beat b of a candidate carries
e_(8b+k) in lane k. In the last expected beat, lanes at or above E - 8b are ignored.

The descriptor is sampled on the first beat and must be held for the whole candidate.

============ ================================================
bits         field
============ ================================================
2:0          n - 5 (N = 32 to 512)
13:3         E, rate-matched length, 1 to 2047
21:14        K, payload with CRC, 25 to 164
37:22        RNTI
39:38        tag, echoed in the status
============ ================================================

The expected number of beats is ceil(E/8). ``llr_last`` must be high on the last of them.

``llr_ready`` is low

- after a decoder reset until the decoder has taken the configuration bundle (Resets),
- for a first beat while both input banks hold candidates,
- for the expected last beat of an accepted candidate until the engine is free 16 cycles
  later and the frozen-set scan has finished,
- for a first beat in the first cycle in which it is offered, because the descriptor is
  checked in that cycle,
- for a first beat, and for any beat of a rejected candidate, in a cycle c in which the result
  port is reserved in cycle c + 4, or from the cycle after a protocol error's last beat until
  its status has been sent,
- in at most 8 further cycles for each beat, as rate recovery needs.

Results
-------

A candidate's beats are sent back to back with ``res_valid`` high, the first with
``res_first`` high. Beat 0 is the status word.

======== ===============================================================
bits     status field
======== ===============================================================
0        CRC pass
1        descriptor error
2        protocol error (``llr_last`` early or missing)
5:3      retrials run, 0 to 7
17:6     best metric: the chosen path's metric when the CRC passed, the
         best metric of the last attempt otherwise, 0 for an error
19:18    tag
27:20    K as given in the descriptor
31:28    0
======== ===============================================================

A decoded candidate sends ceil((K - 24)/32) payload beats after the status. Payload bit a_j
(in the order of NR multiplexing and channel coding, section 7.3.1, first bit first) is in beat 1 + floor(j/32) at bit
31 - (j mod 32). Unused bits are 0. A candidate whose CRC failed sends the same number of
beats, all zero. An error status has no payload beats.

Latency
~~~~~~~

c0 is the cycle in which the expected last beat is accepted. ``res_first`` is high in cycle
c0 + L with

  L = 16 + (1 + R) A(N, K) + K + 6

where R is the retry budget captured with the candidate's first beat and A(N, K) is the
attempt length of the specification (model/pdec_model.py prints it). L does not depend on
the data or on how many retrials ran. Results never overlap. Decoded results leave in the
order of the candidates' last beats, and an error status can overtake a decoded result that
is still in the engine. The parser matches them by the tag. At most four candidates are
outstanding at once, from the first beat to the status, so four tags suffice if none is reused
before its status has been sent or a decoder reset has dropped it.

Errors
~~~~~~

A descriptor that breaks the ranges of the specification (Parameters of a candidate) is
rejected on its first beat. Its beats are consumed up to and including the one with
``llr_last``, and its status (descriptor error) is sent in cycle c + 4, where c is the cycle
in which that beat was accepted.

For an accepted descriptor, ``llr_last`` on a beat before the expected last one, or an
expected last beat without ``llr_last``, is a protocol error. In the second case the beats
that follow are consumed up to the one with ``llr_last``. The candidate is not decoded, and
its status (protocol error) is sent in the first cycle at or after c + 4 in which the result
port is free, c being the cycle in which the beat with ``llr_last`` was accepted. Its latency
is not fixed. At most one error status waits at a time, because no candidate starts while one
waits.

An error status has bits 0, 5:3 and 17:6 at 0. A rejected descriptor takes an input bank for
its first beat only. A protocol-error candidate's bank is free again once its status is sent.

Registers
---------

Word addresses. Unlisted addresses read 0 and ignore writes. Bits outside a register's fields
read 0 and ignore writes.

======= ============== ====== ======== ==================================================
addr    name           access reset    fields
======= ============== ====== ======== ==================================================
0x00    ID             RO     see text 0x50DC_0000 plus P (4 or 8)
0x01    RETRY          RW     0        2:0 retry budget R
0x02    THRESHOLD      RW     0xFFF    11:0 best-metric threshold for a retrial
0x03    STATUS         RO     0        0 configuration in force, 1 decoder out of reset
0x04    CANDIDATES     RO     0        statuses sent
0x05    PASSED         RO     0        statuses with CRC pass
0x06    RETRIALS       RO     0        retrial attempts run
0x07    ERRORS         RO     0        statuses with descriptor or protocol error
======= ============== ====== ======== ==================================================

The counters are 32 bits, wrap, and are cleared by ``rst_dec_n``. A status is counted, with
the retrials that it reports, when it is sent.

STATUS bit 0 is 0 after a register reset, and after bit 1 falls, until the decoder has taken
the bundle, and then 1 while the decoder holds every completed write. Bit 1 follows
``rst_dec_n`` through a two-stage synchroniser, so it lags the pin by two or three ``clk_reg``
cycles. "The decoder is in reset" below means this bit is 0, so an access that starts within
three ``clk_reg`` cycles after the ``rst_dec_n`` pin changes may be served under either rule.

Access protocol
~~~~~~~~~~~~~~~

The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds them
until a cycle in which ``reg_ack`` is high. The access completes in that cycle, and
``reg_rdata`` is valid in it for a read. ``reg_ack`` is high for one cycle per access. The
requester may present the next access in the following cycle. ``reg_ack`` is high at the
earliest in the second cycle of a request.

- A write to RETRY or THRESHOLD is acknowledged after the decoder has taken a configuration
  bundle that contains it. While the decoder is in reset it is acknowledged at once, because
  the bundle is sent again before any candidate is taken. A decoder reset during the
  exchange completes the write in the same way.
- A read of a counter is acknowledged after the decoder has returned a snapshot. While the
  decoder is in reset it returns 0 at once, and a decoder reset during the exchange also
  completes it with 0.
- Other accesses are acknowledged in the second cycle of the request, once the register
  reset has been released for two ``clk_reg`` cycles and the reset-value bundle has crossed,
  or while the decoder is in reset. After both resets an access served in the window below
  may leave the bundle owed, so the next access can wait for it.

At the rated clocks every access that no register reset drops is acknowledged within 20
``clk_reg`` cycles of its first cycle, and a RETRY or THRESHOLD write or a counter read that
starts 20 cycles or more after the last reset edge within 10. The decoder takes the bundle that
follows a reset within 20 ``clk_reg`` cycles of the release (specification, Clocking and
resets).

A candidate captures R and the threshold in the cycle in which its first beat is accepted.
A candidate whose first beat is accepted after the write's acknowledge uses the new value.
For a first beat accepted between the request and the acknowledge, either value may be used.
A candidate already begun keeps its values.

Resets
------

Each reset must be held low for at least the length that the specification gives (Clocking and
resets). A reset of one domain alone clears that domain and leaves the other running.

``rst_dec_n`` alone:

- drops every candidate in the decoder and every result not yet sent, without a status,
- holds ``llr_ready`` and ``res_valid`` low from the cycle in which the pin falls,
- clears the counters and marks the decoder's copy of the configuration invalid,
- after release, the register side sends the whole configuration again, and ``llr_ready``
  stays low until the decoder has taken it. The register values are kept.

``rst_reg_n`` alone:

- sets the registers to their reset values and holds ``reg_ack`` low from the cycle in which
  the pin falls,
- after release, the register side sends the reset-value bundle, and no access is
  acknowledged until the decoder has taken it. While the decoder is itself in reset,
  accesses are acknowledged as the access protocol says, since the bundle is sent again when
  it leaves reset. The decoder keeps deciding with its current copy until the bundle
  arrives, and candidates already begun keep their captured values.

Both together clear both domains. The first beat can be accepted once the bundle has crossed.

After ``rst_dec_n`` the next beat accepted is a first beat. The demapper is expected to
restart at a candidate boundary. Beats of a cut candidate that are offered after the reset
are taken as a new candidate and end in a protocol error.

An input bank is free again at the end of its candidate's last attempt slot, so the next
candidate can load while the traceback runs.

Where requests meet
-------------------

=========================================== =============================================
case                                        outcome
=========================================== =============================================
configuration write and a first beat        either value before the acknowledge, the new
                                            one after it
counter read and a counted event            order free: the snapshot counts the event or
                                            not
error status and decoded results            decoded beats keep their cycles, a fixed-latency
                                            error is held back at the LLR port, a protocol
                                            error waits for a free cycle
two candidates on the trace memory          the next attempt starts after the traceback
                                            read of the previous candidate
``rst_reg_n`` during a register access      the access is dropped without ``reg_ack``, and
                                            the requester repeats it
``rst_dec_n`` during a register access      the access completes; a counter read returns 0,
                                            or the last count when it is answered within
                                            the synchroniser window
=========================================== =============================================
