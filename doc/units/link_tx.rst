.. =====================================================================
..  link_tx.rst   Response transmitter unit datasheet
.. =====================================================================

==============================
link_tx response transmitter
==============================

1 Design
========

``link_tx`` is the transmit side of one port in core_clk. It packs the
executor's responses into replay slots, sends DATA, CONTROL, INIT and
INIT_ACK frames into the tx FIFO toward ``mac_tx``, keeps every DATA
frame until the neighbor acknowledges it, and owns the link state machine
of section 3.1 of the specification.

The replay buffer is one ``ecc_ram`` of 16 slots of 192 words (3,072
words, 12 EBR). Frame s of an epoch lives in slot s mod 16. Only the
payload is stored, because the two link header words are built at send
time from the current sequence, acknowledgement and credit values and are
encoded then. A resent frame therefore carries the values current at its
resend and the payload of its first send. Payload word w of slot s is
held at RAM address {w[7:6], s, w[5:0]}. Payload positions end at 189,
so every address lies below 3,072, and the write and read addresses are
formed by wiring alone. The payload length of each
closed slot is kept in a 16-entry distributed RAM as eight data bits with
their eight Hsiao check bits (a shortened form of the (72,64) code).

Every pointer, counter, timer, sequence number and state machine is held
in one of the ``tmr_reg`` sets of section 9. The next-state logic is
written once and instantiated per copy, so copy k reads only ``v[k]``.
RAM addresses, header fields and strobes to other units are taken from
copy 0.

2 Ports
=======

The ports are listed in the following table. All are in core_clk.

=========================  ====  ===============================================
Signal                     Dir   Meaning
=========================  ====  ===============================================
``rst[2:0]``, ``srst``     in    copy k on ``rst[k]``, statistics on ``srst``
``rsp_avail[8:0]``         out   words the executor can reserve now
``rsp_reserve``            in    strobe, one response reserved
``rsp_valid``              in    response word, taken when ``rsp_port = PORT``
``rsp_port[1:0]``          in    port of the response word
``rsp_kind[1:0]``          in    0 data, 1 header word 0, 2 header word 1
``rsp_word``               in    response codeword
``rsp_cancel``             in    strobe, a reserved response ended without words
``rsp_credit[8:0]``        in    neighbor response credits from ``credit_mgr``
``rel_req``, ``rel_rsp``   in    16-bit release counters from ``credit_mgr``
``ctrl_due``               in    ``credit_mgr`` asks for a CONTROL frame
``hdr_sent``               out   strobe, a DATA or CONTROL header took the
                                 release counters
``ctrl_sent``              out   strobe, a CONTROL frame was built
``frame_sent``             out   strobe, a frame of any type was built
``ack_changed``            out   ``rx_ack`` differs from the last ack sent
``data_due``               out   a closed DATA frame waits for its first send
``nbr_rsp_rel[15:0]``      out   neighbor response release counter
``nbr_rel_valid``          out   strobe, ``nbr_rsp_rel`` is from a usable frame
``credit_restart``         out   strobe, transmit side UP, credits rebuilt
``release_restart``        out   strobe, new receive epoch, release counters
                                 cleared
``rx_ack[7:0]``            in    R from ``link_rx``
``rx_nak_req``             in    strobe, send a nak for ``rx_nak_seq[7:0]``
``rx_dup_seen``            in    strobe, send the ack again
``rx_hdr_valid``           in    strobe, ``rx_hdr0``, ``rx_hdr1`` hold a legal
                                 header
``rx_hdr0``, ``rx_hdr1``   in    data bits of the two link header words
``rx_epoch[3:0]``          out   receive epoch re, 0 for none
``rx_open``                out   DATA frames of ``rx_epoch`` may be accepted
``rx_hold``                out   ``link_rx`` must start no new frame
``rx_restart``             out   strobe, reset E, R and commit flags
``tx_valid``, ``tx_word``  out   word toward the tx FIFO
``tx_ready``               in    tx FIFO not full
``tx_quiesce``             in    level, start no new frame
``tx_idle``                out   no frame in progress and the skid buffer empty
``link_enable``            in    port may run, low while isolated or in reset
``port_flush``             in    level, port flush of section 3.7
``flush_req``              out   an INIT asks for the receive flush
``flush_done``             out   every reservation is resolved
``link_state[1:0]``        out   0 DOWN, 1 QUIET, 2 PENDING, 3 UP
``stat_event[7:0]``        out   one-cycle event pulses, section 8
=========================  ====  ===============================================

The minimum of replay space and neighbor credits is taken here, so
``port.sv`` routes ``credit_mgr`` output ``rsp_credit`` into this unit and
the executor sees only ``rsp_avail``. Neighbor credits reach ``credit_mgr``
through this unit, because only the transmit side knows whether a frame's
ack_epoch equals the transmit epoch.

3 Response packing
==================

Responses go into the open slot, which is slot N' mod 16 for the next
sequence number N' to be closed. A response at payload position P has its
header words at positions P and P + 1 and its data words from P + 2. Data words arrive first, so their position is fixed before the
size of the response is known. The size is known only when header word 1,
the last word, arrives.

A response of up to 2 + 128 = 130 words must fit wherever it starts, so a
response may start only at P of at most 190 - 130 = 60. When a response
ends with the slot holding more than 60 words, the slot is closed at once.
A part-filled slot is also closed when no response is arriving, the sender
is idle and no closed frame waits for its first send, which is the point
at which the MAC would otherwise go idle. Back-to-back one-word read
responses (3 words each) thus fill a slot with 21 responses (63 words).
Such a frame takes 16 + 504 + 38 = 558 bytes of line time, or 4.46 us, so
a port can return 4.7 M short responses/s against the 1.48 M/s of design
review case DR-13.

Each outstanding reservation may need a slot of its own, so the replay
term of ``rsp_avail`` counts slots rather than words. With F empty slots,
a part-filled open slot counted as used, and Q reservations whose last
word has not arrived, the term is 130 x (F - Q), saturated at 511. Closing
a part-filled slot therefore never takes the slot of an outstanding
reservation, and a response that starts in a part-filled slot always fits.
``rsp_avail`` is the smaller of this term and ``rsp_credit``, and zero
unless the link is UP and ``port_flush`` is low. A reservation is reflected
in the cycle after ``rsp_reserve``.

A response word that arrives with no slot open, after 128 data words, or
while the link is not UP or the port is flushing is dropped and counted in
``stat_rsp_dropped``. A response whose last word is dropped leaves the
fill of the slot unchanged, so a half-written response is never sent.

4 Sending
=========

The sender builds one frame at a time. When idle and with no replay RAM
read in flight, it chooses the first frame in the following order.

=====  ================================  ========================================
Order  Condition                         Frame
=====  ================================  ========================================
1      INIT_ACK owed                     INIT_ACK(re)
2      PENDING and the init timer fired  INIT(te)
3      UP and a nak inside [A, N)        DATA resend of the nak'd frame
4      UP, A /= N, replay timer expired  DATA resend of frame A
5      UP, closed frame waiting,         DATA, first send of frame N
       (N - A) mod 256 < 16
6      nak or duplicate ack pending,     CONTROL
       or ``ctrl_due``
=====  ================================  ========================================

A frame enters the tx FIFO as a descriptor word, the two header words and
the payload. The descriptor is the format that ``mac_tx`` reads, with the
link frame bytes 16 + 8 x payload_words in bits 10:0 and the word count
2 + payload_words in bits 23:16. ``mac_tx`` pads short frames to 46 bytes.
Header words are encoded with ``secded_encode`` as they are built, and
payload words are the corrected words of the replay RAM. A payload word
with a double error is passed on unchanged, so ``mac_tx`` ends its frame
with a wrong FCS. Every other word is a clean codeword.

The header fields are filled as follows. Ack, nak and both credit fields
are zero in INIT and INIT_ACK frames, as the specification requires.

=================  ============================================================
Field              Value
=================  ============================================================
ftype              type chosen above
epoch              te
ack_epoch          re (the epoch acknowledged, in an INIT_ACK)
seq                sequence of a DATA frame, otherwise zero
ack                ``rx_ack`` when header word 0 is built
nak_valid, nak     pending nak from ``rx_nak_req``, cleared by this header
payload_words      slot length for DATA, otherwise zero
credit_req, _rsp   ``rel_req`` and ``rel_rsp`` when header word 1 is built
=================  ============================================================

While ``tx_quiesce`` is high no new frame is started, and ``tx_idle``
rises once the frame in progress is wholly in the tx FIFO. The tx_clk
domain reset uses this to stop every transmitter at a frame boundary.

The replay RAM uses the split decode of ``ecc_ram`` (``LATENCY`` 4),
because the one-cycle decode behind its six-bank select closed at only
84 MHz out of context. The words pass through a four-word skid buffer, and
a replay RAM read is issued only while the buffer and the reads in flight
hold fewer than four words, so the RAM latency never overruns it. With the
tx FIFO accepting, a frame enters it at one word per two cycles or better,
far above the 15.6 M words/s that the MAC drains.

5 Acknowledgements and replay
=============================

A header from ``link_rx`` is used for acknowledgements, naks and neighbor
credits only if it is a DATA or CONTROL frame, the link is UP and its
ack_epoch equals te. Its fields are then handled as follows.

=================================  ===========================================
Field                              Action
=================================  ===========================================
ack a, (a - A) mod 256 <=          A = a, the slots below a are free
(N - A) mod 256
nak n, (n - A) mod 256 <           resend frame n once
(N - A) mod 256
either outside its range           ignored, counted in ``stat_proto_errors``
credit_rsp                         passed to ``credit_mgr`` with
                                   ``nbr_rel_valid``
=================================  ===========================================

The nak is checked against A before this header's ack is applied, which
keeps the two comparisons in parallel. Because N - A is at most 16, a
number x lies in [A, N] exactly when x - A and N - x are both at most 16,
and in [A, N) when x - A and N - 1 - x are, so each range test is two
distances formed side by side. A nak below the new A is dropped when its
resend would start. The resend number is tested against the window into a
registered flag every cycle, and the sender waits one cycle for that flag
after a nak is taken or A moves, so a resend starts no earlier than two
cycles after the header that carried its nak. The replay timer runs while
A differs from N and is restarted when A moves and when any frame is
resent. It is loaded with ``cfg_replay_timeout`` and counts down, and
frame A is resent when it reaches zero.

An ack can free the slot that a resend is still reading. That slot can
then be reopened and written while the resend streams, but the frame is
below the neighbor's R and is dropped there as a duplicate.

6 Link state
============

The transmit side follows section 3.1 of the specification. The states as
implemented are given in the following table.

=========  ==================================================================
State      Behavior
=========  ==================================================================
DOWN       ``link_enable`` low. Nothing is sent, re = 0, the replay buffer
           and skid buffer are empty. Reset leaves the unit here with te
           marked lost.
QUIET      entered from DOWN and on a transmit restart, with the timer
           cleared. CONTROL frames only, and every INIT is ignored.
PENDING    entered when the timer reaches ``cfg_init_interval``. te is
           chosen then, and INIT(te) is sent at once and again at every
           further expiry.
UP         entered on INIT_ACK with ack_epoch = te. A = N = 0,
           ``credit_restart`` is strobed.
=========  ==================================================================

A new te is the one after the current value, wrapping from 15 to 1. After a
reset the current value is lost, so during QUIET the te register holds the
ack_epoch y of the last frame received from the peer (0 if none), and the
new te follows y. The new epoch then differs from the one under which the
peer may still hold this port's old stream.

An INIT(x) with ack_epoch y is accepted while PENDING or UP if y is 0 or
te. It starts a receive flush. The unit raises ``rx_hold`` and ``flush_req``
in the next cycle and drops ``rx_open``. ``flush_req`` falls when
``port_flush`` is seen. When ``port_flush`` falls, ``rx_restart`` and
``release_restart`` are strobed in that cycle, re becomes x in the next,
and INIT_ACK(x) is owed. If the link was UP and y is 0, the transmit side
also restarts at once. An INIT with any other y is ignored, as are INITs
that arrive while a flush is requested or running. An INIT with x = 0 is
counted as a protocol error. A frame that is being sent at a restart is
finished, because the MAC is still sending it.

A double error read from the replay buffer for a DATA frame is first
registered as a flag in ``link_tmr``. In the next cycle it sets a strike
on the sequence of the frame being read, or, if the strike is already set
on that frame from an earlier read, sets the restart flag. Further double
errors within the same read of a frame do not count. A double error on
another frame moves the strike, and the strike is cleared when A
passes it, on a restart and in DOWN. ``rd_double`` of the replay RAM and
the registered slot length are single registers, so one upset can give one
false double error read but never a restart. The restart flag acts in the
following cycle, while UP. In that cycle the transmit side restarts,
re is cleared, and a receive flush is requested as for an accepted INIT
with a pending epoch of 0. When ``port_flush`` falls, ``rx_restart`` and
``release_restart`` are strobed, re stays 0 and no INIT_ACK is owed. An
INIT_ACK owed before the restart is dropped. Because re is cleared at the
restart, the next INIT carries ack_epoch 0 even if the flush outlasts
QUIET. A flush that is already requested or running is requested again
and ends in the same way, and a peer INIT accepted in the cycle of the
restart is dropped. The peer repeats its INIT at every init interval.

A payload word with a double error is sent as read and its frame is
finished with a wrong FCS. A slot length with a double error is found in
the sender before the descriptor, and that frame is dropped whole with
nothing written to the tx FIFO. The frame stays in [A, N), so the replay
timer keeps running and resends it, or frame A ahead of it, when it
expires. The restart empties the window, so the
responses in the replay buffer are lost. Each error is counted in
``stat_replay_double`` and logged as an ECC counter event (register map,
section 5).

``port_flush`` must stay high until every unit of the port has raised
``flush_done``. ``flush_req`` is only a request and falls as soon as the
flush has started, so it cannot itself hold the flush.

7 Port flush
============

While ``port_flush`` is high, ``rsp_avail`` is zero, every response word is
dropped, and the reservation count falls with each last word and each
``rsp_cancel``. ``flush_done`` is high while ``port_flush`` is high, no
reservation is outstanding and no response is half received. A receive
flush with the link UP keeps the replay buffer and the sender running.
Isolation lowers ``link_enable``, which empties the replay and skid
buffers at once. A partial frame may then remain in the tx FIFO, so the
port must flush the tx FIFO (``tx_flush``) whenever ``link_enable`` falls.

8 Configuration and statistics
==============================

The configuration inputs are ``cfg_replay_timeout`` (cycles before frame A
is resent) and ``cfg_init_interval`` (cycles of the QUIET interval and
between INIT frames), both 16 bits. Their reset values are those of the
register map, section 4. The timer takes the value when it is started, so
a new value applies from the next start.

The unit keeps no counter. It reports every counted event as a one-cycle
pulse on ``stat_event``, registered and cleared by ``srst``, and the
32-bit counters are kept in the counter bank (``stat_bank``) at map indices
26 to 33. The bits are listed in the following table with the names of
their counters.

====  ==========================  ===================================================
Bit   Counter                     Counts
====  ==========================  ===================================================
0     ``stat_data_frames``        first sends of DATA frames
1     ``stat_nak_resends``        resends started by a nak
2     ``stat_timeout_resends``    resends started by the replay timer
3     ``stat_ctrl_frames``        CONTROL frames
4     ``stat_init_frames``        INIT frames
5     ``stat_proto_errors``       acks and naks out of range, INIT with epoch 0
6     ``stat_rsp_dropped``        response words dropped
7     ``stat_replay_double``      double errors in replay words and slot lengths
====  ==========================  ===================================================

9 Protected state
=================

The triplicated sets are listed in the following table. Their copies match
``*_tmr.c[012].state``.

================  =====  ======================================================
Set               Bits   Contents
================  =====  ======================================================
``window_tmr``    25     A, N, the sequence of the open slot, A moved
``pack_tmr``      30     response busy flag, data count, slot fill, next data
                         position, reservations
``send_tmr``      29     sender state, frame type (two bits), sequence,
                         length, reads left
``out_tmr``       11     read pipeline, skid pointers and count
``link_tmr``      32     link state, te and its lost flag, re, pending
                         epoch, flush and INIT flags, double error flag,
                         strike flag, armed flag and sequence, restart flag
``notice_tmr``    29     resend request, number and test, nak, duplicate
                         ack, last ack sent
``timer_tmr``     18     init timer or replay timer counting down, its
                         load and zero flags
================  =====  ======================================================

The replay RAM write address is wired from the open slot and the fill or
data position, so no adder sits in front of the block RAM write port. The
read address is formed from the slot and the words still to read, because
with the address driven straight from ``send_tmr`` the static placer
stacked the block RAMs on one site and never legalised them. The slot
length is written into its table in the cycle of the close, from copy 0,
so no pending write is held across a cycle. Both the tail and the fill
are encoded, and the response input selects which is written. The init
and replay timers share one count. A load is asked for in one cycle and
taken in the next, with the value of the link state the timer then runs
in, and the timer does not count as expired in that cycle. Between loads
the count falls to zero in every state, and its zero test is a registered
flag. The replay timer is therefore reloaded two cycles after A moves and
one cycle after a resend starts, and neither the link state nor the choice
of frame reaches the count. Each of the three header words has its own
parity tree, and the sender state selects among the check bits.

Isolation clears the link state and flags, the window, the fill and tail
of the open slot, the sender state, the skid buffer and the three notice
flags. The timer, the sequence, length and type of the sender, the
pending epoch, the nak and resend numbers and the last ack sent keep their
values, because each is loaded again before it is next read.

10 Cycle timing
===============

The latencies at the unit boundary are given in the following table.

===================================  =========================================
Event in cycle t                     Effect
===================================  =========================================
``rsp_reserve``                      ``rsp_avail`` lowered in t + 1
``rx_hdr_valid`` with an ack         A and ``rsp_avail`` updated in t + 1
``rx_hdr_valid`` with INIT           ``rx_hold``, ``flush_req`` in t + 1
``rx_hdr_valid`` with a nak, idle    resend starts in t + 2, descriptor on
                                     ``tx_word`` in t + 6
first cycle with ``port_flush`` low  ``rx_restart`` strobe in t, re in t + 1
idle with a frame to send            descriptor on ``tx_word`` in t + 4,
                                     first payload read in t + 6, its word
                                     on ``tx_word`` in t + 11
replay RAM read                      word in the skid buffer in t + 5
replay RAM read of a double error    on the second read of one frame,
                                     ``link_state`` QUIET, ``flush_req``,
                                     ``rx_hold`` and re = 0 in t + 7
idle with a DATA frame to send       if its slot length has a double error,
                                     frame dropped, and on the second read
                                     of one frame ``link_state`` QUIET and
                                     ``flush_req`` in t + 5
===================================  =========================================

11 Out-of-context results
=========================

``make -C tests/cases/unit_linktx ooc`` synthesizes one ``link_tx`` with
the four-port ``credit_mgr`` (``ooc_linktx.sv``) and places and routes it
out of context at 117 MHz, a third above core_clk. The static placer did
not converge on an earlier netlist. On seeds 1 to 4 the overlap of the
block RAMs stayed at 16.7% to 50% after more than 2,000 iterations, so the
figures are from the heap placer (``OOC_PLACER=heap``). The mapped cells
of ``link_tx`` alone are from the steps of ``flow/synth.tcl`` and are
given in the following table, beside those of the previous version.
LUT4 equivalents count a CCU2C as two and a TRELLIS_DPR16X4 as four.

================================  =============  ==============
Figure                            Previous       Current
================================  =============  ==============
LUT4 (logic)                      2,602          2,823
CCU2C (two LUT4 each)             37             37
TRELLIS_DPR16X4                   22             22
LUT4 equivalents                  2,764          2,985
TRELLIS_FF                        657            670
DP16KD                            12             12
================================  =============  ==============

Both units together reach 114.22, 113.12 and 119.85 MHz on seeds 1 to 3,
against 105.78, 110.16 and 105.13 MHz for the previous version built
again on the same tools, so the target is met on seed 3 only. The worst
paths start at ``window_tmr`` or ``send_tmr`` and pass the voter and the
choice of frame into ``send_tmr`` (8.34 to 8.84 ns). The previous version
was limited by the link state, the choice of frame and the timer select
ahead of ``timer_tmr`` and ``window_tmr``, and by the header encoder ahead
of the skid buffer, which the registered timer load and zero flag, the
two-distance range tests, the registered resend test, the flat choice of
frame and the separate header trees removed, at the cost of 221 LUT4
equivalents. Earlier versions were
limited by the one-cycle decode behind the six-bank select
of ``ecc_ram`` (84 MHz), by the replay RAM write address adders (98 MHz),
by the path from ``link_tx`` through ``credit_mgr`` back into the sender
(102 MHz) and by the link state restart of A, N and N' (106.2 MHz). Both
units exceed the LUT estimates of the requirements (1,500 and 2,500),
mainly because every next-state cone is built three times and every
protected bit has a voter in each copy. The figures include the replay
``ecc_ram``, which is built from 1024 x 18 blocks in three banks and maps
to 305 LUT4 alone (436 with six banks of 512 x 36).

12 Sanity bench
===============

The bench in ``tests/cases/unit_linktx`` drives ``link_tx`` and
``credit_mgr`` of port 0 from C++ on Verilator. It plays the executor, the
receive side and the tx FIFO, decodes every frame from the codewords, and
checks every word for a clean check field. ``make`` runs the cases below,
again with random tx FIFO back-pressure, then the planted faults. All
cases passed on the final RTL.

==================  ==========================================================
Case                Checked
==================  ==========================================================
packing             25 back-to-back one-word responses give frames of 21 and 4
                    responses, payload in order
window              16 frames without ack fill the window, ``rsp_avail`` is
                    0, ack 4 opens exactly four more
nak                 a nak resends exactly that frame, a nak outside [A, N) is
                    ignored and counted
timeout             frame A is resent within 40 cycles after the timeout, the
                    ack restarts the timer
credit_release      a release gives a CONTROL frame with the new counter, no
                    sooner than ``cfg_ctrl_gap`` after the last was queued
keepalive           CONTROL frames at ``cfg_keepalive`` spacing when idle
substitution        a resend carries the current ack and release counter and
                    the original payload, a pending nak reaches a header
credit_limit        ``rsp_avail`` follows 768 + released - consumed, a
                    release beyond consumption is refused
flush               ``flush_done`` waits for the cancel, words are dropped
restart             INIT naming te, INIT naming another stream, INIT with
                    ack_epoch 0, DOWN and rejoin
wrap                300 frames across the sequence wrap with slot reuse
epoch               te after reset follows the ack_epoch heard in QUIET,
                    INIT ignored while QUIET
quiesce             ``tx_quiesce`` ends at a frame boundary, ``tx_idle``
replay_double       one upset of ``rd_double`` under a resend is counted
                    and restarts nothing. Two flipped bits in each of two
                    replay words give a whole resend with those words and
                    no restart, and the second resend gives QUIET with a
                    receive flush and re = 0, ``rx_restart`` at its end, no
                    INIT_ACK, INIT(te + 1) with ack_epoch 0 and the next
                    response on the new epoch
length_double       two flipped bits in a slot length give no frame, and
                    the frame is sent whole with no restart once the length
                    reads clean again. A persistent length error gives the
                    same port restart at its second read, with the flush
                    held past QUIET. The INIT sent during the flush carries
                    ack_epoch 0 and a peer INIT inside the flush is ignored
==================  ==========================================================

Seven corruptions of the captured stream and the sixteen RTL mutants listed
in ``mutants.tsv`` were each seen to fail their case. The bench flips bits
of the replay RAM and the length table, and sets ``rd_double``, through
the signals made public in ``public.vlt``. It does not model ``link_rx``, the MAC or the executor,
exercises only port 0 of ``credit_mgr``, and injects no faults into the
triplicated copies.
