.. =====================================================================
..  link_rx.rst   Link receiver datasheet
.. =====================================================================

==========================
link_rx, link receiver
==========================

1 Design
========

``link_rx`` owns the receive side of one link. It reads frames from the
port's receive FIFO, checks each frame's descriptor and link header,
reports every good link header to ``link_tx``, and writes each new DATA
frame of the receive epoch into the reorder slot given by its sequence
number modulo 16. The sorter reads the slots in sequence order and hands
each one back when it is empty. The unit runs in core_clk and reads at most
one FIFO word per cycle, which is more than five times the word rate of a
gigabit link.

The reorder buffer is one ``ecc_ram`` of 16 slots of 192 words (3,072
words, 12 EBR), built with LATENCY 4 (parameter ``SLOT_LATENCY``) so that
its decode has a cycle of its own at 117 MHz. Payload word j of the frame
in slot s is stored at address {j[7:6], s, j[5:0]}, which stays below
3,072 because j ends at 189, so every slot address is formed by wiring.
The link header is not stored, because everything the sorter needs from it
is the payload length, which is kept in the slot length store (section 8). The window state follows the specification,
section 3.2: R (oldest sequence not released, sent as ack), E (lowest
sequence at or above R whose slot is not committed), one commit flag per
slot and the nak flag.

2 Ports
=======

The ports are listed in the following table. All are in core_clk. Words
are 72-bit codewords.

=======================  =====  ==================================================
Signal                   Dir    Meaning
=======================  =====  ==================================================
``rst[2:0]``             in     reset of copy k, asynchronous assertion
``srst``                 in     voted synchronous reset of unprotected registers
``fifo_valid``           in     receive FIFO shows a word
``fifo_word``            in     that word
``fifo_hold``            in     receive FIFO refuses transfers (flush or reset)
``fifo_ready``           out    pop the word shown
``fifo_flush``           out    flush the receive FIFO, held until ``fifo_hold``
``head_valid``           out    the slot of R is committed
``head_slot[3:0]``       out    R modulo 16
``head_words[7:0]``      out    payload words in that slot
``slot_rd_en``           in     read the slot RAM
``slot_rd_addr[11:0]``   in     {word[7:6], slot, word[5:0]}
``slot_rd_word``         out    corrected word, four cycles after ``slot_rd_en``
``slot_rd_double``       out    that word had an uncorrectable error
``head_release``         in     strobe, the slot of R is empty, R advances
``rx_ack[7:0]``          out    R
``rx_nak_req``           out    strobe, send one nak for ``rx_nak_seq``
``rx_nak_seq[7:0]``      out    E at the time of the strobe
``rx_dup_seen``          out    strobe, a duplicate was dropped, send the ack again
``rx_hdr_valid``         out    strobe, a frame with a good link header was read
``rx_hdr0``              out    its link header word 0, corrected codeword
``rx_hdr1``              out    its link header word 1, corrected codeword
``rx_epoch[3:0]``        in     receive epoch that DATA frames must carry
``rx_open``              in     DATA frames are accepted
``rx_hold``              in     no FIFO word is read (receive flush in progress)
``rx_restart``           in     strobe, clear R, E, commit flags and nak flag
``port_flush``           in     level, drop all slots and stop reading
``flush_done``           out    the slots are empty (one cycle after ``port_flush``)
``stat_event[12:0]``     out    one-cycle event pulses, section 7
=======================  =====  ==================================================

3 Frame checks
==============

The descriptor is checked first and the link header next. The first
failing check in the following table decides the drop reason, which is the
order of the bit-exact model (``link_receive``). A dropped frame is still
read to its last stored word, and none of its fields changes any state.

=====  ========================================================  ==================
Order  Check                                                     Counted in
=====  ========================================================  ==================
1      descriptor word has an uncorrectable error                ``stat_ecc_double``
2      descriptor FCS good bit is clear                          ``stat_fcs``
3      descriptor length error bit is set                        ``stat_length``
4      descriptor alignment error bit is set                     ``stat_align``
5      bytes below 46, fewer than 3 words, or words differ from  ``stat_length``
       (bytes + 11) div 8
6      link header word 0 has an uncorrectable error             ``stat_ecc_double``
7      ftype above 3                                             ``stat_bad_header``
8      payload_words outside 2 to 190 in a DATA frame or not     ``stat_bad_header``
       zero in another frame, or bytes not equal to
       max(46, 16 + 8 payload_words)
9      link header word 1 has an uncorrectable error             ``stat_ecc_double``
=====  ========================================================  ==================

A slot length with an uncorrectable error is also counted in
``stat_ecc_double``. Such a slot is shown to the sorter with
``head_words`` zero, so it is released with nothing queued from it.

A descriptor with an uncorrectable error gives no frame length, so the
frame boundary is lost. The unit then stops reading and asserts
``fifo_flush`` until the FIFO holds, and the frames in the FIFO are lost
and are resent by the peer. Reserved header fields are not checked.

4 Window
========

A frame that passes every check raises ``rx_hdr_valid``. A DATA frame whose
epoch equals ``rx_epoch`` while ``rx_open`` is high is then handled by
d = (seq - R) mod 256 as in the specification, section 3.2. The actions of
the unit are given in the following table.

===================  ==========================================  ======================
Case                 Action                                      Counted in
===================  ==========================================  ======================
d < 16, slot free    payload written, slot committed after the   ``stat_accepted``
                     last word
d < 16, committed    nothing written, ``rx_dup_seen``            ``stat_duplicate``
d >= 128             nothing written, ``rx_dup_seen``            ``stat_duplicate``
16 <= d < 128        nothing written                             ``stat_out_of_window``
other epoch, closed  nothing written                             ``stat_wrong_epoch``
===================  ==========================================  ======================

E steps by one per cycle over committed slots while E - R is below 16, and
every step clears the nak flag. A nak is requested when a slot beyond E is
committed, the slot of E is not, and the nak flag is clear, and the request
sets the flag. The unit keeps H, one above the highest committed sequence,
so that this test is a comparison of H with E. E is used for naks only, so
its one-step advance delays a nak by a few cycles and changes nothing else.

This is rule 4 of the specification, section 3.6, and the rule of the
bit-exact model (``gap_beyond_expected`` after E has moved). The case in
which it requests one nak more than section 3.2 is described there.
``rx_nak_req`` is registered and is counted in ``stat_nak``.

The commit flag of a slot is set in the cycle in which its last payload
word is written, so the sorter cannot read the slot before the write is
complete.

5 Restart, flush and INIT
=========================

``rx_restart`` clears R, E, H, the commit flags and the nak flag, and a
frame being written when it arrives is never committed. ``port_flush`` does
the same for as long as it is high and stops reading the FIFO. The parser
keeps its place in the frame stream, because in the receive flush of an
INIT the frames behind the INIT stay in the FIFO. ``head_valid`` falls with
the commit flags, which tells the sorter to abandon the slot it is reading.

The specification requires that frames behind an INIT wait in the FIFO
while the receive flush runs. ``link_tx`` raises ``rx_hold`` two cycles
after ``rx_hdr_valid``, so the unit stops reading for three cycles after a
good INIT header to cover that gap. An INIT frame is at least seven stored
words, so its own tail is still in the FIFO when reading stops.

A FIFO flush or a reset of the receive domain (``fifo_hold``) ends any frame
in progress without a commit and returns the parser to the descriptor of
the next frame, because the FIFO then holds no partial frame. An isolation
flushes the FIFO in this way.

6 Timing
========

The pipeline is listed in the following table, with cycle 0 the cycle in
which a word is popped.

=====  ============================================================
Cycle  Step
=====  ============================================================
0      ``fifo_valid`` and ``fifo_ready``, word popped
1      raw word registered, SEC-DED decode
2      corrected word and its fields registered, parser step, slot
       RAM write presented
3      commit flag set after the last word
4      ``head_valid`` for a frame committed in cycle 3
=====  ============================================================

``rx_hdr_valid`` follows in cycle 3 of header word 1. A frame of n stored
words occupies n + 1 read cycles, and frames follow each other without a
gap.

7 Configuration and statistics
==============================

The unit has no ``cfg_*`` input and keeps no counter. It reports every
counted event as a one-cycle pulse on ``stat_event``, and the 32-bit
counters are kept in the counter bank (``stat_bank``) at map indices 8 to
19. Each event is registered once before it leaves the unit, so its pulse
follows the event by one cycle, and the pulses are cleared by ``srst``.
ECC double has two bits, because a lost slot length and a dropped frame
can fall in the same cycle. The bits are listed in the following table
with the names of their counters.

========  ========================  ==============================================
Bits      Counter                   Counts
========  ========================  ==============================================
0         ``stat_frames``           descriptors read
1         ``stat_fcs``              frames dropped for a bad FCS
2         ``stat_length``           frames dropped for a length error
3         ``stat_align``            frames dropped for an alignment error
4         ``stat_bad_header``       frames dropped for an illegal link header
5         ``stat_ecc_single``       corrected single errors in FIFO words
6, 7      ``stat_ecc_double``       frames dropped for an uncorrectable word (6),
                                    slots released for an uncorrectable length (7)
8         ``stat_wrong_epoch``      DATA frames of another epoch or while closed
9         ``stat_accepted``         DATA frames written into a slot
10        ``stat_duplicate``        DATA frames dropped as duplicates
11        ``stat_out_of_window``    DATA frames beyond R + 15
12        ``stat_nak``              nak requests
========  ========================  ==============================================

Note that the bit-exact model counts length and alignment errors together
(``rx_length``), so ``stat_length`` plus ``stat_align`` compares with it.

8 Protection
============

The triplicated sets are listed in the following table. Each copy computes
its next value from its own voted copy. The RAM write port is driven from
the voted copy 0 of ``field_tmr`` and ``parse_tmr``, because a flipped
write address would place a word in a committed slot.

==================  =====  ======================================================
Set                 Bits   Contents
==================  =====  ======================================================
``pop_tmr``         1      stage 1 valid
``field_tmr``       32     decoded fields of the word in stage 2
``parse_tmr``       56     parser phase, drop reason, frame counters, payload
                           length implied by the byte count, payload words to
                           write and position, sequence bits 4:0
``window_tmr``      38     R, E, H modulo 32, nak flag, commit flags
==================  =====  ======================================================

The word count of the descriptor is checked against its byte count at the
descriptor. The byte count is also sorted there into the 46-byte minimum
frame, an exact length of 16 + 8 n bytes (n = bytes div 8 - 2, at most
1,536 bytes), or neither, and n is registered. The length check at link
header word 0 is then an 8-bit equality of payload_words with n, or for a
minimum frame a test that payload_words is below 4, so the byte count is
not kept. The payload position counts up over the body for the slot
address, while a second count of the payload words still to write counts
down from the payload length, and the slot is committed when it reaches
its last word.
E and H lie between R and R + 16, so H and every window distance are kept
in five bits. The payload length of each slot is held
in the slot length store, 16 entries of 16 bits in distributed RAM
(``mem``, four TRELLIS_DPR16X4). An entry is a (72,64) codeword of the
length whose upper 56 data bits are zero and are not stored, so it
holds the 8 length bits and the 8 check bits of ``secded_check``. It is
written in the cycle of link header word 1 of a frame whose slot is new,
which is before the slot can be committed. The entry of R is read at the
next value of R into a register and corrected on the way to
``head_words``. A slot is committed at least one cycle after its length is
written, so the register holds the new length by the time the slot is
shown. A syndrome that names no data or
check bit marks the length as uncorrectable. The table holds data, not
state in a feedback loop, so it is not triplicated.

A word counts as uncorrectable when its syndrome is non-zero and of even
weight. This is the double-error case of the code, and it is taken from the
syndrome because the full column match does not fit the cycle at 117 MHz.
Three or more errors that give an odd syndrome matching no column are not
flagged by this unit.

The data words themselves are codewords on their whole path. The fields
that steer the parser are taken from the decoder output into
``field_tmr``, because a flip in the registered codeword would otherwise
change a sequence number before any decoder could see it. ``rx_hdr0`` and
``rx_hdr1`` are corrected codewords, and ``link_tx`` reads their data bits.

9 Resources
===========

The unit was synthesized alone with the steps of ``flow/synth.tcl``
(Yosys, ``synth_ecp5 -nowidelut`` without ``share``). The counts of the
previous version are given beside them in the following table. LUT4
equivalents count a CCU2C as two and a TRELLIS_DPR16X4 as four, as
``flow/utilization.py`` does.

=========================  ===========  ===========
Item                       Previous     Current
=========================  ===========  ===========
LUT4                       2,070        2,089
CCU2C                      48           33
TRELLIS_DPR16X4            4            4
LUT4 equivalents           2,182        2,171
TRELLIS_FF                 938          941
DP16KD                     12           12
=========================  ===========  ===========

The slot RAM is built from 1024 x 18 blocks in three banks. The unit was
placed and routed together with the sorter, out of context at 117 MHz
with the HeAP placer (``make ooc-heap SEED=n`` in
``tests/cases/unit_linkrx``). The results of both versions on the same
tools are given in the following table.

=====  ==============  ==============
Seed   Previous (MHz)  Current (MHz)
=====  ==============  ==============
1      123.52          127.39
2      124.58          117.79
3      118.79          113.44
4      119.03          123.03
5      126.50          123.41
6      117.70          122.37
=====  ==============  ==============

The current version meets the target on five of six seeds. Seed 3 misses
it by 0.27 ns on the path from the parser phase register through seven
LUTs to the write enable of a slot RAM block, and 7.00 ns of its 8.81 ns
are routing. The static placer did not converge on an earlier netlist and
was not run.
