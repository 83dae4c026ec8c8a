.. =====================================================================
..  spec.rst   Fabric receive engine specification
.. =====================================================================

========================================
Fabric receive engine specification
========================================

1 Design
========

The engine terminates four point-to-point transaction links on one
LFE5U-85F-8BG381. Each link runs over gigabit Ethernet to a neighboring
board that runs the same protocol. A link carries frames with sequence,
acknowledgement and credit fields, and each frame carries one or more
transactions in the OCP 2.2 style of "External DDR2-Constrained NOC-Based
24-Processors MPSOC Design and Implementation on Single FPGA" (section
II.E, Table 2). The engine checks every frame, holds out-of-order frames in
a 16-slot reorder buffer until the missing frame is resent, sorts the
transactions into a request and a response queue per port, executes them
against a 1M x 72 synchronous SRAM and returns responses, acknowledgements
and credits on the same link.

Both ends of a link run the protocol of section 3. A neighbor may send
requests and responses. The engine itself sends only responses, together
with the acknowledgement and credit fields of its receive side. The
register map is in ``doc/registers.rst`` and the internal interfaces are in
``doc/microarchitecture.rst``. The Murphi evidence for section 3 is in
``doc/model_check.rst``.

2 Formats
=========

2.1 Words
---------

Every word in a RAM, a FIFO or the SRAM is a 72-bit codeword of one (72,64)
Hsiao SEC-DED code. The layout is given in the following table.

=======  ==========  ===============================================
Bits     Field       Meaning
=======  ==========  ===============================================
63:0     data        data bits, byte k of a word in bits 8k+7:8k
71:64    check       check bit i in bit 64+i
=======  ==========  ===============================================

The check matrix has one column per data bit. The column of data bit j
(j = 0 to 55) is the j-th three-element subset of the check rows 0 to 7,
taking subsets {a, b, c} with a < b < c in lexicographic order. The column
of data bit j (j = 56 to 63) is the complement of the cyclic triple
{i, i+1, i+2} modulo 8 with i = j - 56. Check bit i is the XOR of every
data bit whose column contains row i, so every row holds 26 data bits and
its own check bit. The syndrome is the check computed from the data bits
XOR the stored check bits. It is decoded as follows.

================================  ===========================================
Syndrome                          Action
================================  ===========================================
zero                              word is good
weight 1 (row i)                  check bit i is flipped, data is good
equal to the column of data j     data bit j is flipped and corrected
any other value                   uncorrectable, flagged as a double error
================================  ===========================================

Every column has odd weight, so a double error gives an even non-zero
syndrome and can never be taken for a single error. A word is encoded once,
where it is assembled, and is corrected at every read. A word with a double
error is passed on unchanged, so the next decoder flags it again. The one
exception is a data word of a RESP_RD whose read had a double error. It is
encoded a second time from its data bits as read, and ST_UNCORR marks the
response instead (section 2.5). ``secded_*`` in ``rtl/fabric_pkg.sv``
implements this code.

2.2 Ethernet framing
--------------------

A link frame travels in an Ethernet frame with the fields below, in wire
order.

======================  ========  ==========================================
Field                   Bytes     Content
======================  ========  ==========================================
preamble and SFD        8         55 x 7, D5
destination address     6         02-00-00-00-01-0p, not checked
source address          6         02-00-00-00-00-0p, not checked
EtherType               2         88-B5 (local experimental 1)
link frame              46-1536   link header, payload, zero padding
FCS                     4         CRC-32 of addresses to last pad byte
interframe gap          12        idle
======================  ========  ==========================================

Both addresses are locally administered, and p is the number of the
sending port (0 to 3). The fifth byte tells the sender (00) from the
addressed neighbor (01).

Byte k of the link frame (k = 0 follows the EtherType) is data byte k mod 8
of word k div 8. The transmitter pads the link frame with zero bytes to the
46 bytes of a minimum Ethernet frame, so its length is always
max(46, 16 + 8 x payload_words) bytes. The longest Ethernet frame is 1,554
bytes, which is longer than the 1,518 bytes of IEEE 802.3. The PHYs do not
limit frame length, but a capture tool must be set to accept such frames.

The FCS is the IEEE 802.3 CRC-32 (reflected polynomial EDB88320, initial
value FFFFFFFF, complemented, least significant byte first). The receiver
runs the same CRC without the final complement over everything from the
destination address to the last FCS byte and accepts the frame only if the
result is the residue DEBB20E3. On receive the CRC is computed from the data
bits of the encoded word, and on transmit from the last corrected word
register (section 7).

The receiver flags a length error for a link frame shorter than 46 bytes or
longer than 1,536 bytes and for any other EtherType, and an alignment error
for RX_ER during the frame. An odd nibble count cannot occur at 1000 Mb/s.
A frame with any error is stored with its descriptor and dropped whole by
the link receiver.

2.3 Receive FIFO descriptor
---------------------------

``mac_rx`` writes one descriptor word ahead of every stored frame. Its data
bits are given in the following table, and every other bit is zero.

=======  ==================================================================
Bits     Field
=======  ==================================================================
10:0     bytes of the link frame, padding included, FCS excluded
23:16    words stored after the descriptor (FCS bytes included)
32       FCS good
33       length error (runt, giant, wrong EtherType)
34       alignment error (RX_ER during the frame)
=======  ==================================================================

2.4 Link header
---------------

Every link frame begins with two header words. Word 0 is laid out as in the
following table.

=======  ===============  ================================================
Bits     Field            Meaning
=======  ===============  ================================================
3:0      ftype            0 DATA, 1 CONTROL, 2 INIT, 3 INIT_ACK
7:4      epoch            sender's transmit epoch (1 to 15)
11:8     ack_epoch        epoch that ack, nak and credits refer to
12       nak_valid        nak holds a negative acknowledgement
15:13    reserved
23:16    seq              sequence number of a DATA frame
31:24    ack              R, oldest sequence not yet released
39:32    nak              sequence to resend
47:40    payload_words    words after the link header
63:48    reserved
=======  ===============  ================================================

Word 1 carries the cumulative credit release counters of the sender's own
receive queues, as in the following table.

=======  ===============  ================================================
Bits     Field            Meaning
=======  ===============  ================================================
15:0     credit_req       request queue words released, modulo 2^16
31:16    credit_rsp       response queue words released, modulo 2^16
47:32    credit_tel       telemetry channel, sent as zero
63:48    reserved
=======  ===============  ================================================

Reserved bits are sent as zero and ignored on receive. The fields of each
frame type are used as follows.

==========  ==============  ====================  ========  ==============
ftype       epoch           ack_epoch             seq       payload_words
==========  ==============  ====================  ========  ==============
DATA        transmit epoch  receive epoch or 0    sequence  2 to 190
CONTROL     te or 0         receive epoch or 0    zero      0
INIT        new epoch e     receive epoch or 0    zero      0
INIT_ACK    te or 0         epoch x acknowledged  zero      0
==========  ==============  ====================  ========  ==============

The receive epoch is the peer's transmit epoch learned from its last INIT,
and 0 means that the receive side has none. A port whose transmit epoch is
not yet chosen (section 3.1) sends 0 in the epoch field. Epoch 0 is never a
transmit epoch. Ack, nak and both credit fields are valid in DATA and
CONTROL frames and are zero in INIT and INIT_ACK frames.

A frame is legal only if its FCS is good, its descriptor has no error, its
ftype is 0 to 3, payload_words fits the frame type as above, and the
descriptor byte count equals max(46, 16 + 8 x payload_words). The link
receiver drops an illegal frame whole and counts it, so no field of such a
frame changes any state.

2.5 Transaction header
----------------------

Every transaction is two header words followed by its data words. Word 0 is
laid out as in the following table.

=======  ===============  ================================================
Bits     Field            Meaning
=======  ===============  ================================================
3:0      cmd              command, table below
4        excl             write is the paired write of an exclusive read
6:5      pressure         arbitration level, 3 is most urgent
7        reserved
14:8     len_m1           burst length minus one (1 to 128 words)
15       reserved
23:16    tag              requester's tag, echoed in the response
27:24    status           response status, zero in requests
31:28    reserved
51:32    addr             word address in the target SRAM
63:52    reserved
=======  ===============  ================================================

Word 1 holds ``ret_addr`` in bits 19:0, the requester's word address for
the response, and zero elsewhere. The commands are listed in the following
table. The channel of a transaction is cmd bit 3.

======  ===========  ========  ===========  ==================================
cmd     Name         Channel   Data words   Response
======  ===========  ========  ===========  ==================================
0       RD           request   0            RESP_RD of len words
1       WR           request   len          none (posted)
2       WRNP         request   len          RESP_WR
3       RDEX         request   0            RESP_RD of len words, takes lock
8       RESP_RD      response  len          none
9       RESP_WR      response  0            none
======  ===========  ========  ===========  ==================================

A transaction occupies 2 + data words of queue space, and that is also its
size in credits. A response copies tag, pressure and len_m1 from its
request and sends excl as zero. It carries the request's ``ret_addr`` in
``addr`` and the request's ``addr`` in ``ret_addr``. The receiver of a
response writes its data words, or for RESP_WR one completion word equal to
the data bits of response header word 0, to its own SRAM from ``addr``
upward. A response with a status other than ST_OK is written the same way
and is logged. The status values are given in the following table.

======  =============  ======================================================
Value   Name           Meaning
======  =============  ======================================================
0       ST_OK          completed
1       ST_UNCORR      a word read had a double error, its data bits are sent
2       ST_LOCK_REF    paired write refused because its lock had ended
3       ST_ABORTED     ended by a mem_clk domain reset (section 6.1)
4       ST_BAD_CMD     unknown command or exclusive-read rule violated
======  =============  ======================================================

A RESP_RD always carries len data words, so it has the size that was
reserved for it. With ST_OK and ST_UNCORR they are the words read. A word
whose read had a double error carries its data bits as read and check bits
computed from them, so its frame is sent with a good FCS. With ST_BAD_CMD
they are zero. With ST_ABORTED the words sent before the memory reset began
are the words read and the rest are zero (section 6.1).

An unknown command on the request channel is taken as a command without
data and is answered with RESP_WR and ST_BAD_CMD. An unknown command on the
response channel is logged and dropped.

3 Link protocol
===============

3.1 Link state and epochs
-------------------------

Each port has a transmit side, owned by ``link_tx``, and a receive side,
owned by ``link_rx``. The transmit side is DOWN, QUIET, PENDING or UP and
has a transmit epoch te from 1 to 15. The receive side has a receive epoch
re, which is 0 until the peer's first INIT has been adopted. The states of
the transmit side are given in the following table.

=========  =================================================================
State      Behavior
=========  =================================================================
DOWN       port isolated or in reset, nothing is sent
QUIET      replay buffer empty, waits one init interval, sends CONTROL only
PENDING    sends INIT(te) at once and at every init interval after that
UP         sends DATA and CONTROL frames, sequence and credits in use
=========  =================================================================

A restart of the transmit side empties the replay buffer and enters QUIET
with the init timer loaded. When the timer expires the side chooses te and
enters PENDING. After a restart without a reset te is the next value after
the current one, wrapping from 15 to 1. After a reset of the core domain the
current value is lost, so te is one more than the ack_epoch of the last
legal frame received during QUIET, or 1 if no frame was received. That
ack_epoch is the epoch under which the peer still holds this port's old
stream, and the new epoch must differ from it.

The following events drive the link state. An INIT(x) frame carries x in
its epoch field and the sender's receive epoch y in its ack_epoch field.

=========================================  ==================================
Event                                      Action
=========================================  ==================================
end of reset, rejoin after isolation       restart the transmit side
INIT(x) while QUIET                        ignored
INIT(x) with y not 0 and not te            ignored
any other INIT(x)                          close the receive side, run the
                                           receive flush, set re = x, reset
                                           E, R, commit flags and release
                                           counters, open, send INIT_ACK(x).
                                           If UP and y is 0, also restart
                                           the transmit side
INIT_ACK(x) with x = te while PENDING      UP, seq 0, ack 0, credits 768
                                           words per channel
any other INIT_ACK                         ignored
second double error read of one frame      if UP, restart the transmit side,
                                           set re = 0, close the receive
                                           side, run the receive flush and
                                           reset E, R, commit flags and
                                           release counters. No INIT_ACK
                                           is sent
=========================================  ==================================

An INIT whose y is neither 0 nor te comes from a peer that still holds an
older stream of this port, and adopting it would accept responses to
requests that this port has already abandoned. The peer answers this
port's own INIT first, and its next INIT then carries y = te.

Every accepted INIT is answered with a flush, including a repeated INIT of
an epoch that is already the receive epoch. Frames on one link are never
reordered, so a repeated INIT always arrives ahead of the first DATA frame
of its epoch, and a flush at that point discards nothing of that epoch. The
receive side reads no frame while its flush runs, so frames behind the INIT
wait in the receive FIFO.

The receive flush is the drain of an isolation without the PHY reset. The
port's queue heads are made ineligible, its reads in flight drain and are
discarded, both of its queues and all reorder slots are emptied, and then
the lock is released if this port holds it. Flushed words are never
counted as released. INIT_ACK(x) is sent only after the flush is complete,
so the peer, which rebuilds its credits at 768 words on that INIT_ACK, can
never see full credits while old transactions are still queued.

A double error in a replay word or in the stored length of a replay slot
would fail every resend of that frame alike, so replay cannot recover it. A
payload word with a double error is sent as read, and its frame ends with a
wrong FCS. A frame whose length has a double error is not sent, and the
replay timer resends it later. The first such read of a frame is only
noted, because one upset of the decoder flag can cause it. A double error
on a later read of the same frame, by a nak or timeout resend, restarts the
port. One on another frame moves the note to that frame, and the note is
cleared when the frame is acknowledged. The port restarts as after an
isolation, without the PHY reset. The receive side must restart too,
because the peer abandons every transaction of the link on the new INIT and
would otherwise be sent responses that it no longer expects. The next INIT
carries y = 0, so the peer also restarts its transmit side. The responses
in the replay buffer are lost.

The transmit side is restarted by an INIT only when y is 0, which means
that the peer's receive side holds no stream of this port. Restarting on
every INIT would make two ports that restart together restart each other
forever once a frame is lost.

The QUIET interval must be longer than the lifetime of any frame sent
before the restart (section 8.6). Without it, an INIT_ACK that answers an
INIT of the previous start-up can arrive after the new INIT has been sent
with the same epoch, and the port goes UP against a receive side that has
not yet been flushed.

A frame's seq and payload are used only if it is a DATA frame, the receive
side is open and the frame's epoch equals re. Its ack, nak and credit
fields are used only if the transmit side is UP and the frame's ack_epoch
equals te. A frame that fails either test is otherwise still legal, and its
other fields are still used. Because frames are not reordered, the models
of section 5 still pass without these two epoch tests. The tests are kept
because they cost little and guard against a frame that the handshake rules
failed to stop.

3.2 Sequence window
-------------------

Sequence numbers are 8 bits and the window is 16 frames. Frame s of an
epoch goes to reorder slot s mod 16. The receive side keeps the values in
the following table.

=========  ==================================================================
Value      Meaning
=========  ==================================================================
R          oldest sequence not yet released by the sorter, sent as ack
E          lowest sequence at or above R whose slot is not committed
commit     one flag per slot, set when a frame is written, cleared on release
nak_sent   a nak has been sent for the current value of E
=========  ==================================================================

A DATA frame of the receive epoch with sequence s is handled by d = (s - R)
mod 256 as follows.

==================  =========================================================
Case                Action
==================  =========================================================
d < 16, slot free   write the slot and commit it. If s > E and nak_sent is
                    clear, send a nak for E and set nak_sent
d < 16, committed   duplicate, drop and send the ack again
d >= 128            duplicate below R, drop and send the ack again
16 <= d < 128       outside the window, drop and count
==================  =========================================================

After a commit, E advances over committed slots up to R + 16, and nak_sent
is cleared whenever E changes. A nak that has not yet been sent is dropped
when E changes, because its frame has arrived. The sorter reads slot R when
it is committed, copies its transactions into the queues, clears the commit
flag and advances R.

The window is bounded by R and not by E. The sender may hold frames up to
ack + 15, so with ack = E a frame of sequence E + 15 would map to the slot
of a frame below E that the sorter has not yet emptied. The receiver would
then take the new frame for a duplicate, or E would step over a frame that
was never written. With ack = R every slot in the window belongs to exactly
one sequence, and only that frame can commit it.

The sender keeps te, the next sequence N, the oldest unacknowledged
sequence A and a replay slot for every frame from A to N - 1. It handles
the link fields of every frame whose ack_epoch equals te as follows.

================================  ===========================================
Field                             Action
================================  ===========================================
ack a with (a - A) mod 256 <=     free the replay slots below a, set A = a,
(N - A) mod 256                   restart the replay timer if A moved
nak n with (n - A) mod 256 <      resend frame n once
(N - A) mod 256
ack or nak outside these ranges   protocol error, ignored and counted
================================  ===========================================

The sender sends a new DATA frame only if (N - A) mod 256 < 16. The replay
timer runs while A differs from N. It is restarted when A moves and when a
frame is resent, and on expiry frame A is resent. A resent frame carries
the current ack, nak and credit fields of the sender's own receive side.

The sequence space of 256 is more than twice the window, so a duplicate
below R can never be taken for a frame inside the window.

3.3 Control frames and timers
-----------------------------

CONTROL frames are not sequenced and are never resent. Every DATA frame
carries the current ack, nak and credit fields too, so a CONTROL frame is
sent only when no DATA frame is due. It is sent in the following cases:

* at once when a nak or a duplicate ack is pending
* when ack or a release counter has changed since the last frame, but no
  earlier than cfg_ctrl_gap after the last CONTROL frame was queued
* when no frame of any kind has been sent for cfg_keepalive

The keepalive repeats the counters while the link is otherwise idle, so a
lost update is always followed by another. The timers of the link
(cfg_replay_timeout, cfg_keepalive, cfg_ctrl_gap and cfg_init_interval)
count core_clk cycles of 11.43 ns. Their values are derived in section 8.6
and are the reset values of the register map, section 4.

3.4 Credits
-----------

A credit is one word of queue space. Each port has a request queue and a
response queue of 768 words each. The receive side keeps one cumulative
16-bit release counter per queue, raised by the words the executor takes
out of it, and sends both in every DATA and CONTROL frame. The sender keeps
per channel the cumulative words consumed and the last release value
received. It may send a transaction of c words on channel v only if
(consumed + c - released) mod 2^16 <= 768, and it adds c to consumed when
it sends the transaction for the first time. A resent frame spends no
credits. A release value r is accepted only if (r - released) mod 2^16 is
at most (consumed - released) mod 2^16, and any other value is a protocol
error that is ignored and counted.

Credits are rebuilt only by the handshake. On INIT_ACK the sender sets
consumed and released to zero, and the receive side reset its release
counters to zero at the end of the flush that preceded that INIT_ACK.
Because the flush emptied both queues, every transaction that is later
delivered in order finds its space.

The engine sends responses only. Its ``link_tx`` spends the neighbor's
response credits (``nbr_rsp_rel``), and the executor reserves them with the
replay space before it issues a request that has a response.

3.5 Exclusive read rule
-----------------------

A sender must not send an RDEX on a link until the paired write of the
previous RDEX on that link has been sent. The engine answers an RDEX from
the port that holds the lock at once with RESP_RD and ST_BAD_CMD, without
reading the SRAM and without changing the lock, so the paired write queued
behind it still finds its lock. Without this rule a second RDEX (tag 2)
queued between an RDEX (tag 1) and its paired write waits at the head of
the ordered queue for a lock that only the write behind it can release,
and nothing moves until the lock timeout, which then refuses the valid
paired write.

3.6 Receive pipeline
--------------------

``link_rx`` and the sorter work on one port in core_clk as follows. Every
register takes its next value from the values at the start of the cycle,
and no bypass exists except those stated here.

1. The window test of a frame reads R and the commit flags registered at
   the start of the cycle in which its header word 0 is decoded. A release
   in the same cycle is not seen, which can only make the window smaller
   by one frame for one cycle.
2. Payload words are written to the slot one per cycle. The commit flag is
   set by the clock edge that writes the last word, so the sorter can read
   the slot from the next cycle on.
3. E advances by one slot per cycle while the slot of E is committed and
   E - R is below 16, and every step clears nak_sent.
4. A nak for E is raised when a slot beyond E is committed, the slot of E
   is not, and nak_sent is clear, and the nak sets nak_sent. The receive
   side keeps H, one above the highest committed sequence, for this test.
5. The sorter registers the commit flag of slot R and starts on the slot in
   the following cycle if no copy is in progress. For each transaction it
   reads the header word through the slot RAM latency of 4 cycles, checks
   that the transaction fits its queue, and then copies it one word per
   cycle, writing each word into the queue one cycle after it returns.
6. The release (commit flag cleared, R advanced, ``head_release``) comes
   two cycles after the last queue write of the slot, so no read of the
   slot is outstanding when a new frame may claim it.
7. The ack field is the registered R. The credit fields are the registered
   release counters, which grow when the executor takes words out of a
   queue.

Rule 4 requests a nak in one case that section 3.2 does not: a resent
frame that fills E while a later slot is still missing gives a nak for the
next missing frame at once, not at the next commit beyond it. The frame
named is missing, so the sender resends it once and nothing else changes.
The bit-exact model follows rule 4. The cycle model of section 5 checks
the stricter rule of section 3.2, with E advancing over every committed
slot in one cycle, a slot RAM latency of 3 cycles and the release in the
cycle of the last queue write. These differences delay a nak, a step of E
or a release by a few cycles, or add one nak for a frame that is missing,
and they change no slot content, ack or credit.

3.7 Requesters
--------------

A requester on a neighbor board may assume the following about its
transactions on a link:

* A transaction in a frame whose sequence the ack has passed is in the
  engine's queue and is executed once, unless a flush or reset of that
  port comes first.
* A request whose response has arrived is complete.
* A request still outstanding when the requester's own transmit side
  restarts is abandoned. It may or may not have executed, including a
  posted write and the paired write of an exclusive read, and no response
  to it arrives afterward.
* A lock taken by an abandoned exclusive read is released by the flush
  that ended its epoch.
* No transaction is ever executed twice.

4 Execution
===========

4.1 Eligibility and arbitration
-------------------------------

The executor chooses one of eight queue heads (four ports, two channels)
per issue. A head is eligible when all of the following hold:

* the whole transaction is in its queue
* its port is not being flushed
* for a request with a response, ``rsp_avail`` covers the response words
* for a transaction with an SRAM command, the read-space counter covers
  the words that the command returns (section 4.2)
* the memory domain is not being reset
* no lock blocks it (section 4.3)

Among eligible heads the highest pressure level wins, and equal levels are
served round robin starting after the head granted last. A head that has
been eligible while cfg_age_limit grants went to other heads is served next
ahead of every pressure level, and its count is cleared when it is granted.
A blocked head never blocks another queue. Responses carry the pressure of
their request.

4.2 Read-space reservation
--------------------------

The read data FIFO from mem_clk holds 512 words and the SRAM fills it at
150 M words/s while the core drains it at 87.5 M words/s. Every read
returns its words through this FIFO, and every write returns one
confirmation word once its last word has been issued to the SRAM. The
executor keeps a read-space counter, reset to 512. At issue it lowers the
counter by the burst length of a read and by one for a write, and it
raises the counter by one for every word it pops. A command is issued only
if the counter covers its words, so the FIFO can never overflow.

4.3 Locking
-----------

The engine holds at most one lock, keyed by port and tag, covering the word
range of its RDEX. The lock rules are given in the following table, where
"overlapping" means that the request's word range meets the locked range.

=========================================  ===================================
Request at a queue head                    Outcome
=========================================  ===================================
RDEX, no lock held                         executes and takes the lock
RDEX, lock held by another port            waits
RDEX, lock held by its own port            RESP_RD with ST_BAD_CMD at once,
                                           lock unchanged
WR or WRNP with excl, lock held by the     executes and releases the lock
same port and tag
WR or WRNP with excl, no such lock         refused, WRNP answered with
                                           ST_LOCK_REF, WR logged
other request of another port, overlaps    waits
other request of the holder's port,        ends the lock, executes normally
overlaps
other request, no overlap                  executes
response                                   executes, the lock does not apply
=========================================  ===================================

A lock is also ended by the lock timeout, counted from the RDEX issue, and
by a flush of its port, after the port's reads in flight have drained and
its queues have been emptied. An ended lock is logged. The holder's port
never waits on the lock, so no cycle of waits can form.

5 Model checking
================

The link protocol and the lock rules were model-checked in Murphi (rumur)
before the link RTL was written, at window 2 and sequence space 6. Slots
map by sequence modulo the window, so the sequence space must be a
multiple of the window, and it is more than twice the window as 256 is
for 16. The runs, their sizes and the planted faults are recorded in
``doc/model_check.rst``. ``make model`` runs the models and ``make
model-counterexamples`` shows each planted fault failing.

The message model has the neighbor board with up to two initiators on
port 0, the engine and a writer on port 1. Frames are lost at any point
and never reordered, every timer can expire at any time, and either side
can be reset, isolated or restarted by a double error in a replay slot.
It checks that every delivered transaction is the one sent, in order and
once, that an ack never frees a frame that was not delivered, that no
queue exceeds its credits, that an exclusive sequence is atomic, that no
initiator receives a response it does not expect, and that from every
state both transmit sides can return to UP with every initiator and the
writer finished.

The cycle model has ``link_rx``, the sorter, the queue and the release
counters of one port, with the simplifications listed at the end of
section 3.6, driven by a sender that obeys the
protocol. It checks the content of every slot that the sorter reads, the
frames that every ack frees, the queue limit and that everything sent can
be delivered.

The models changed the protocol in the following points.

=====  =====================================================================
Item   Finding and decision
=====  =====================================================================
1      With ack = E the window reaches slots that the sorter has not yet
       emptied. E then steps over a slot that holds an older frame, and the
       sender frees frames that were never stored. Ack and window are
       taken from R (section 3.2).
2      A port that adopted the peer's INIT during its own restart received
       responses to requests it had abandoned. INIT is ignored while QUIET
       and when its ack_epoch names an older stream of the port (3.1).
3      After a reset the epoch restarted at 1 and could equal the epoch
       under which the peer still held the old stream. The epoch after a
       reset is learned from the peer's ack_epoch (3.1).
4      Without the quiet interval a stale INIT_ACK let the port go UP before
       the peer had flushed, and the peer accepted a new frame into the old
       stream. The first INIT waits one init interval (3.1, 8.6).
5      An INIT_ACK sent before the flush leaves old transactions queued and
       executed after the restart. The flush ends before INIT_ACK (3.1).
6      A second RDEX from the lock holder's port waits at the queue head in
       front of the paired write that would free the lock. The sender holds
       it back and the engine refuses it at once (3.5).
7      Removing the payload epoch test or the ack_epoch test leaves both
       models passing, because frames are not reordered and the handshake
       rules already stop old frames. Both tests are kept (3.1).
8      A double error in a replay slot that restarts the transmit side
       alone leaves the receive side open across the restart. A request of
       the old stream is then answered after the port's new INIT, or its
       response is flushed by the peer and its initiator is left waiting.
       The double error restarts the whole port as an isolation without
       the PHY reset, so its INIT carries ack_epoch 0 (3.1).
=====  =====================================================================

What the models leave out, among them the combination of two initiators
with restarts and the lock timeout, is listed in ``doc/model_check.rst``,
section 5.

6 Reset, isolation and rejoin
=============================

6.1 Reset of one domain
-----------------------

Each clock domain can be reset alone through the register bus
(``doc/registers.rst``, DOMAIN_RESET). A reset of one domain is a sequence.
The partner side of every FIFO and handshake of the domain is stopped
first, both pointer sets of every such FIFO are reset, and each FIFO or
handshake refuses transfers until both of its sides are out of reset. The
first transfer after the reset is accepted in the first cycle in which both
sides are ready. The steps and their lengths are in the clock and reset
plan, section 3.2. The sequence and its outcome are given for each domain
in the following table.

==========  ======================================  ============================
Domain      Sequence                                Outcome
==========  ======================================  ============================
rx_clk[n]   port n receive FIFO flushed on both     frames in the FIFO and the
            sides, link_rx abandons the frame it    frame being read are lost
            is reading without a commit, MAC        and resent by replay, link
            receive reset                           state and queues kept
tx_clk      link_tx of every port stops at a        frames on the wire are cut
            frame boundary, all transmit FIFOs      and fail the neighbor FCS,
            flushed on both sides, MAC transmit     frames in the FIFOs are
            reset                                   lost, DATA frames resent by
                                                    replay
mem_clk     executor stops issuing, command,        see below, scrub restarts
            write data and read data FIFOs          at address 0
            flushed on both sides, SRAM cycles
            end, read-space counter reset
core_clk    MAC receive FIFOs refuse frames, the    every port restarts (3.1),
            memory side idles, all core state       neighbors restart too, all
            reset, transmit FIFOs emptied from      queued work and locks lost,
            the core side                           an SRAM burst in progress
                                                    is cut, frames on the wire
                                                    are cut and fail the
                                                    neighbor FCS
==========  ======================================  ============================

A mem_clk reset ends every transaction that the executor has issued and
not yet answered, whether its SRAM cycles are done or not. A read and a
non-posted write are answered with ST_ABORTED. A read keeps the data words
already sent, and its remaining words are sent as zero (section 2.5). A
posted write is not answered and is logged. The write of a received
response is neither answered nor logged. A write ended this way may have
been performed wholly, in part or not at all. The lock is kept. Queued
transactions stay queued and are issued after the sequence.

No command is ever replayed after a reset and no read is waited for after
it. The register bus, the reset and port sequencers and the clock monitors
are reset only while PLL B is unlocked (clock and reset plan, section 3.1),
so a core_clk reset keeps the configuration registers.

6.2 Isolation and rejoin
------------------------

A clock monitor in core_clk counts rx_clk[n] edges over a fixed window
(clock and reset plan, section 4). A port whose count leaves the in-range
band (a stopped clock, or a PHY that fell back to 2.5 or 25 MHz), or that
is disabled or forced into isolation through PORT_CTRL, is isolated in the
following order:

1. The receive domain is held in reset and the receive FIFO is flushed on
   both sides. The transmit side goes DOWN, its replay buffer is emptied
   and the tx FIFO is flushed.
2. The port's queue heads become ineligible, its reads in flight drain and
   are discarded, and both of its queues and all reorder slots are
   emptied.
3. The lock is released if this port holds it, once no transaction of the
   port is left in the executor.
4. The RGMII and MDC/MDIO outputs are driven low, so an unpowered PHY is
   not back-powered, and the PHY reset is asserted. This step waits until
   every unit reports its drain done, or at most 2^16 core cycles, after
   which the drain time-out is logged.

The other ports keep running. The rejoin follows the timers in the
following table. They count ticks of 2^16 core cycles (0.749 ms) that run
freely, so the pulse and the retry timeout last between their value and
one tick more, and the stable window between one tick less and its value.
A stable window of 0 acts as 1.
The PHY figures are assumed device figures.

===================  ======================  ===========  =====================================
Step                 Register                Value        Rule
===================  ======================  ===========  =====================================
PHY reset pulse      cfg_phy_reset_pulse     10.5 ms      at least the minimum reset pulse of
                                                          the PHY (10 ms, assumed)
stable clock window  cfg_rx_stable           10.5 ms      rx_clk stays in range this long
                                                          before the port rejoins, about 900
                                                          monitor windows
rejoin retry         cfg_phy_retry           4.0 s        covers autonegotiation to 1000 Mb/s
                                                          (3 s, assumed) and the stable window
===================  ======================  ===========  =====================================

The PHY reset is released when its pulse ends. Once rx_clk has been in
range for the stable window, the receive domain leaves reset and 64 core
cycles later the transmit side restarts (3.1). If that has not happened
within the retry timeout, counted from the release of the PHY reset, the
PHY reset is pulsed again and the retry is logged. The neighbor sees a new
INIT with ack_epoch 0, flushes and restarts its own transmit side, so both
directions rebuild window and credits.

7 Upset protection
==================

7.1 Protected state
-------------------

Every register that holds its value across cycles in a feedback loop is
triplicated. This covers sequence state, credit counters, queue and FIFO
pointers, state machines, timers, the lock table and the configuration
registers. A set is an instance whose name ends in ``_tmr`` with copies
``c0``, ``c1`` and ``c2``, each holding one register ``state``, so every
copy matches ``*_tmr.c[012].state``. Copy k takes its next value from logic
fed by its own voted value v[k] and is reset by rst[k], so a flipped copy
is rewritten on the next clock. Statistics counters (``stat_*``) are not
protected, and a flip may change a count. Every data word in a RAM, a FIFO
or the SRAM is a (72,64) codeword (section 2.1).

7.2 Overlapping codes at the MAC
--------------------------------

No register holds a data word that neither the FCS nor SEC-DED covers. On
receive, the FCS is computed from the data bits of the encoded word
register, so an upset in the byte assembly before the encoder makes the FCS
fail and the frame is dropped. On transmit, the FCS is computed from the
last corrected word register, so only the output register follows it, and
an upset there makes the neighbor's FCS fail. The resulting loss is
recovered by replay.

7.3 Scrubbing
-------------

The scrubber in ``sram_ctrl`` reads one SRAM word every cfg_scrub_interval
mem_clk cycles in the gaps between commands. At the reset value of 255
cycles a full pass of 1M words takes 1M x 255 / 150 MHz = 1.78 s. Reads
cannot come closer than 12 cycles, or 14 after a write-back, which is the
time that a read, its error check and the write-back take, and a smaller
cfg_scrub_interval gives that spacing. A word with a single error is
written back corrected only if no write to that address was issued
between the scrub read and the write-back, because such a write holds
newer data. A double error is never written back and is
logged. ``regbus`` scrubs its error log RAM in the same way, one word
every 256 core cycles. Reorder slots, queues, replay slots and FIFOs are not
scrubbed, because every word is rewritten or read and corrected within a
lock timeout in normal operation.

8 Derived sizes and margins
===========================

8.1 Payload per port
--------------------

A write or read response of 1,024 bytes takes the following wire bytes.

===========================================  =======
Field                                        Bytes
===========================================  =======
preamble, SFD and interframe gap             20
Ethernet header                              14
link header                                  16
transaction header                           16
data                                         1,024
FCS                                          4
total                                        1,094
===========================================  =======

One port carries 125 x 1,024 / 1,094 = 117.0 MB/s of payload each way
against the 116 MB/s required, and four ports carry 468 MB/s against 464
MB/s. The 1,094 bytes take 8.75 us on the wire. The longest frame (1,536
bytes of link frame) takes 1,574 wire bytes, which is 12.59 us.

The 117.0 MB/s hold for a wire that carries nothing else. When both
directions carry reads at line rate, each inbound 1,024-byte write or
response shares its wire with the 16-byte read request that fills the
other direction, so one transaction takes 1,110 wire bytes and a port
carries at most 125 x 1,024 / 1,110 = 115.3 MB/s. The required 116 MB/s
allows at most 1,103.4 wire bytes per transaction. The two figures of the
requirements, line rate each way and 464 MB/s for four ports, therefore
contradict each other for mixed reads and writes with this transaction
header. The external figure, 116 MB/s, stays the target of the rate
cases, which stay listed misses until a shorter read request is
specified (a one-word request gives 1,102 bytes and 116.15 MB/s).

8.2 Core paths
--------------

The request and response paths in core_clk each move 64 bits per cycle,
which is 87.5 x 8 = 700 MB/s. Four ports deliver 4 x 125 / 1,094 = 0.457 M
transactions/s of 130 words, which is 59.4 M words/s or 68% of a path.

8.3 SRAM budget
---------------

The SRAM moves one word per mem_clk cycle, which is 1,200 MB/s. Mixed
traffic of 840 MB/s is 105 M words/s. The SRAM controller adds one idle
cycle where a write follows a read and none where a read follows a write,
and a one-word command takes two cycles (SRAM controller datasheet,
section 3). The scrubber at the reset interval of 255 cycles reads 0.59 M
words/s, and each scrub read can add one idle cycle, so it takes at most
1.18 M cycles/s. With commands of b words, at most every second command is
a write that follows a read, so the load is at most
105 x (1 + 1 / 2b) + 1.18 M cycles/s. That fits 150 M cycles/s for b of 2
words or more (2 words give 132.4). For 128-word bursts the load is
106.6 M cycles/s, which leaves 29% of the cycles free.

The executor issues up to one transaction per core cycle, and its
response engine spends b + 2 cycles on a read of b words and two on a
posted write (executor datasheet, section 4). Half reads and half posted
writes of b words at 105 M words/s take 52.5 (b + 4) / b M engine
cycles/s, which fits 87.5 M for b of 6 words or more, and that is the
tighter of the two limits. Traffic of single words reaches neither. The
840 MB/s requirement is kept and is met for transactions of 6 words or
more. Above the budget, credits throttle the senders and no frame is
dropped for lack of space.

8.4 Queue depth and the credit round trip
-----------------------------------------

A released credit reaches the sender in the next frame on the reverse link
and comes back as queued words after the contributions in the following
table (DR-01, reverse link busy with maximum frames).

===========================================================  ========
Contribution                                                 us
===========================================================  ========
reverse link finishes a maximum frame already started        12.59
maximum frame that carries the release, received whole       12.59
neighbor receive and transmit paths (assumed)                1.00
1,024-byte transaction on the wire                           8.75
receive FIFO, link_rx and sorter copy of 130 words           3.50
total                                                        38.43
===========================================================  ========

At line rate the sender must hold 38.43 / 8.75 = 4.4, so 5 transactions
of 130 words (650 words) in flight. The 768-word queue holds 5 such
transactions, which is 43.75 us of line time and 5.3 us of margin.

8.5 Replay slots and the ack round trip
---------------------------------------

The ack of a 1,024-byte frame returns 8.75 + 3.50 + 12.59 + 12.59 + 0.50
= 37.93 us after the frame starts, when the reverse link is busy with
maximum frames. That is 4.3 frames of 8.75 us, so 5 of the 16 replay slots
cover it. For a minimum frame the round trip is 0.67 + 1.00 + 12.59 +
12.59 + 0.50 = 27.4 us, and sixteen slots cover it for any frame of 27.4 /
16 = 1.71 us (214 wire bytes) or longer. Shorter frames are sent only when
the MAC would otherwise be idle, because results are packed into an open
slot until it is full (DR-13).

8.6 Timers and frame lifetime
-----------------------------

A frame, once queued for transmit, reaches the peer's link receiver within
the time of a maximum frame ahead of it and its own maximum length, 2 x
12.59 + 1.00 = 26.2 us. A stale INIT_ACK needs the INIT to reach the peer
(26.2 us), the flush (at most 512 read data words drained at 87.5 M
words/s, 5.9 us, rounded to 10 us) and the way back (26.2 us), which is
62.4 us. The timer values of section 3.3 follow from these bounds, and the
two limits of the executor (section 4) are given with them.

=====================  ===========================================  ==========
Timer                  Bound                                        Value
=====================  ===========================================  ==========
cfg_replay_timeout     ack round trip 37.9 us + keepalive 10 us     100 us
cfg_keepalive          lost update repeated within                  10 us
cfg_ctrl_gap           0.672 us CONTROL frame at most 34% of idle   2 us
cfg_init_interval      stale INIT_ACK lifetime 62.4 us              200 us
cfg_lock_timeout       longest exclusive read sequence              500 us
cfg_age_limit          bounds the wait of an eligible head          16 grants
=====================  ===========================================  ==========

A 10 us keepalive adds one 84-byte frame per 10 us to an idle link (6.7%),
which is never taken from data because CONTROL frames are sent only when no
DATA frame is due.

8.7 FIFO depths and clock tolerance
-----------------------------------

The receive FIFO is written at up to 125 MHz +100 ppm with one word per 8
rx_clk cycles (15.6 M words/s) and read at one word per core_clk cycle
(87.5 M words/s), so it never fills from a rate difference. Its 512 words
hold two maximum frames of 194 stored words, one being read and one being
written, as store-and-forward needs. A frame that does not fit while
link_rx is stopped by a flush is aborted, counted and resent by replay. The
memory FIFOs cross between two PLL outputs of one reference, so their
clocks have no relative drift. The read data FIFO is protected by the
read-space reservation (4.2). A neighbor whose clock is 100 ppm fast
delivers 0.01% more words than this engine's transmitter, which the credit
margin of 8.4 absorbs.

8.8 SRAM pins
-------------

The requirements place the whole 72-bit SRAM on the 3.3 V top and bottom
banks, but banks 0, 1 and 8 hold 27 + 33 + 13 = 73 user pins while the
SRAM needs 72 DQ, 20 address and 5 clock and control pins, 97 in all. The
package and the bank voltages are the external figures and are kept. The
72 DQ take 72 of the 73 pins at 3.3 V, and the last one is the flash chip
select. Address, clock and control are LVCMOS25 outputs in bank 7, which
meet the 2.0 V input threshold of a 3.3 V LVTTL-compatible SRAM (assumed
device figure). The pin and bank plan is about 165 of the 205 user pins.
