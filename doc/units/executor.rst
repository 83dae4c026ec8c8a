.. =====================================================================
..  executor.rst   Transaction executor datasheet
.. =====================================================================

============================================
executor, arbitration, locking and execution
============================================

1 Design
========

The executor takes whole transactions from the eight queue heads (four
ports, request and response channel), turns each into at most one memory
command for ``sram_ctrl``, and builds the responses that go back through
``link_tx``. It owns the write data FIFO (core_clk to mem_clk) and the read
data FIFO (mem_clk to core_clk), 512 words each in 2 EBR. ``fabric_top``
connects it to ``sram_ctrl``, and the unit bench joins the two in
``execute_memory``.

Issue runs in four registered stages and makes a choice in every cycle.
Stage 1 marks, for every head, whether the lock rules and the resources
let it go. Stage 2 picks one eligible head by age, pressure and round
robin. Stage 3 copies the picked head's fields, and stage 4 decides its
action under the lock and whether the read space and a table entry are
free for it. The head is issued from stage 4 if it is still shown, its
port is not flushed, ``mem_quiesce`` is low, the lock is as it was in
stage 4, and the command FIFO, the stream and the write word of the cycle
before leave room for it. Stage 1 leaves out the heads that stages 2 to 4
hold, so no head is picked twice on its way, and up to one transaction is
issued per cycle.

The ports lie at the edges of the die and the executor in its middle, so
stage 1 and the issue never use a port signal of the same cycle. The bit
of each head in ``seen_tmr`` is formed from its head flag, its response
room, the port flush and the grant of cycle t - 1, and stage 1 and the
issue read it in cycle t. Such a bit still holds in cycle t for the
reasons given in section 5, so ``q_issue`` always names a head that the
sorter shows in that cycle.

Every transaction that touches the SRAM or needs a response gets an entry
in a 32-entry in-flight table, in issue order. The response engine takes
the entries in that order. A read entry pops its words from the read data
FIFO as they arrive and sends them to the requesting port at full rate,
then header word 0 and header word 1. A word that the FIFO flags as a
double error is sent with its data bits as read and its check bits
computed from them, and the response carries ST_UNCORR. Every other word
is sent as the FIFO corrected it. A write entry pops the
confirmation word of its write and, for WRNP, sends RESP_WR. Responses
that need no SRAM cycle are entries too, so all responses leave in issue
order through one stream. The engine takes the next entry in the cycle in
which the last one ends.

2 Ports
=======

The ports are listed in the following table. All are in core_clk unless
marked, p is the port and v the channel.

==============================  ====  ==========================================
Signal                          Dir   Meaning
==============================  ====  ==========================================
``rst[2:0]``, ``srst``          in    resets of copy k, voted synchronous reset
``mem_clk``, ``mem_rst[2:0]``   in    memory side of the two data FIFOs
``q_head_valid[p][v]``          in    whole transaction queued
``q_head_hdr0/1[p][v]``         in    its header codewords
``q_head_double[p][v]``         in    header word 1 had a double error
``q_issue[p][v]``               out   strobe, the head is taken
``q_data_valid/word/last[p]``   in    data stream of the issued transaction
``rsp_avail[p][8:0]``           in    response words that can be reserved,
                                      registered in ``port``
``rsp_reserve[p]``,             out   strobe, words reserved for one response
``rsp_reserve_words[p]``
``rsp_cancel[p]``,              out   strobe, a reserved response was dropped
``rsp_cancel_words[p]``               (port flush)
``rsp_valid``, ``rsp_port``,    out   response stream, kind 0 data, 1 header
``rsp_kind``, ``rsp_word``            word 0, 2 header word 1 (last)
``port_flush[p]``               in    level, drain the port, one cycle ahead
                                      of the port's own units
``flush_done[p]``               out   the port's part of the drain is complete
``mem_quiesce``                 in    level, stop and end memory work
``mem_quiesce_done``            out   no entry left
``mem_flush``                   in    flush of the core sides of the three FIFOs
``cmd_valid``, ``cmd_word``,    out,  command FIFO in ``sram_ctrl``
``cmd_ready``, ``cmd_hold``     in
``wd_valid/word/ready/hold``    mem   write data FIFO, memory side, one word
                                      sent per grant (section 4)
``rd_push/word/space/hold``     mem   read data FIFO, memory side
``cfg_lock_timeout``,           in    section 6
``cfg_age_limit``
``event_valid/kind/qual/addr``  out   error log event (section 6)
``stat_*``                      out   counters (section 6)
==============================  ====  ==========================================

3 Actions
=========

Each head gets one of the actions in the following table. The lock
columns follow the lock rules of the specification (section 4.3).

========================================  ====================  ====================
Head                                      Action                Response (words)
========================================  ====================  ====================
RD, no other port's lock overlaps         SRAM read             RESP_RD (len + 2)
RDEX, no lock held                        SRAM read, takes      RESP_RD (len + 2)
                                          the lock
RDEX, lock held by its own port           none                  RESP_RD, len words
                                                                of zero, ST_BAD_CMD
WR, WRNP, no other port's lock overlaps   SRAM write            RESP_WR for WRNP (2)
WR, WRNP with excl, lock of its port      SRAM write, frees     RESP_WR for WRNP (2)
and tag                                   the lock
WR, WRNP with excl, no such lock          none, data dropped    ST_LOCK_REF for
                                                                WRNP, logged for WR
unknown request command                   none                  RESP_WR, ST_BAD_CMD
request with header word 1 uncorrectable  none, data dropped    none, logged
RESP_RD                                   SRAM write of data    none
RESP_WR                                   SRAM write of header  none
                                          word 0
unknown response command                  none                  none, logged
RD, WR, WRNP overlapping another port's   wait                  none
lock, RDEX while another port holds one
========================================  ====================  ====================

A holder's request that overlaps its own lock and is not the paired write
ends the lock and executes. A request with an uncorrectable header word 1
has no usable return address, so it is not answered.

A head is eligible when its action is not a wait, its port is not flushed,
no FIFO is in hold, ``mem_quiesce`` is low, and the following resources are
free: a table entry (all actions but a drop), ``rsp_avail`` for the
response, ``cmd_ready`` for an SRAM command, the read-space counter for the
words the command will return (len for a read, 1 for the confirmation of a
write), and for a data stream no other stream running and room in the
write data FIFO for the whole stream.

The response room is two cycles old when stage 1 uses it. ``link_tx`` and
``credit_mgr`` lower ``rsp_avail`` in the cycle after a reservation,
``port`` registers it, and ``seen_tmr`` registers the result of the
compare with the head's response size. The bit that stage 1 reads in
cycle t therefore counts every reservation up to cycle t - 3 and misses
those of cycles t - 2 and t - 1. Only a request head reserves, and a port
shows one request head. A port granted in cycle t - 2 shows no head in
cycle t - 1, so its bit in cycle t is false. A port granted in cycle
t - 1 is left out in cycle t by the grant term of its bit. A head
that stage 1 passes is held in stages 2 to 4 until it issues, and no other
head of its port can reserve meanwhile. The space it was judged on can
only grow until then, except by a flush or a link leaving UP, which the
issue does not check in any case. So no reservation exceeds the room.

Stage 1 applies the lock rules that need no address compare: an RDEX waits
while another port holds the lock, and a paired write is recognized by
port and tag. The range compare is made once, in stage 4, for the picked
head. A request found there to overlap another port's lock is not issued,
and its head is left out of stage 1 until the lock ends, so it costs one
pick and never blocks another queue.

The write data level reaches the executor through the FIFO's Gray decode,
so each copy registers it before use. A write is issued at most five
cycles after the level it was judged on, and each of those cycles can
push one word, so stage 1 asks for the stream length plus five words. The
read space and the table are judged in stage 4 against what is left if
the slot held at that moment issues, which only errs on the safe side
because pops and finished entries can only add to them.

Among eligible heads, a head whose age has reached ``cfg_age_limit`` goes
first. Otherwise the highest pressure wins. Ties go round robin, starting
after the head issued last. The age of a head counts the issues that went
to other heads while it was eligible, saturates at 255 and is cleared when
the head is issued. A head ages at an issue if it was eligible in any cycle
since the issue before, because a write head is not eligible while a
stream runs and the streams of other ports can cover every issue cycle. A
head held in stages 2 to 4 counts as eligible, although stage 1 leaves it
out. Heads already in stages 2 to 4 when a head becomes aged still issue
ahead of it.

4 Cycle timing
==============

The steps of one issue are given in the following table, with cycle 0 the
cycle in which stage 1 sees the head.

=====  ================================================================
Cycle  Step
=====  ================================================================
-1     the port shows the head, ``seen_tmr`` registers its flags
0      stage 1 evaluates the head
1      stage 2 picks it
2      stage 3 copies its fields
3      stage 4 decides its action and checks read space and table
4      ``q_issue``, ``rsp_reserve``, table entry written
5      command (and the word of a RESP_WR) into its FIFO
6      entry taken by the engine at the earliest
=====  ================================================================

Heads of different ports are issued in consecutive cycles. A port shows
its next head no earlier than the cycle after its last data word, so one
port is served at most once per sorter turnaround. The data words of a
write enter the write data FIFO one cycle after the sorter sends them.

A response word is registered before it leaves, so ``rsp_valid`` follows
the engine by one cycle. The engine spends one cycle per data word and one
per header word and takes the next entry in the cycle in which the last
one ends, so a one-word read takes three cycles (29.2 M responses/s) and
a posted write two. The engine reads the table through a register that
follows the read pointer, so after a take it waits one cycle before it can
take again, which matters only for a posted write.

Read data from ``sram_ctrl`` is registered on arrival in mem_clk and
written into the read data FIFO one cycle later. The strobe ``rd_push``
goes into a triplicated register (``arrival_tmr``) and ``rd_word`` into
a plain one, since it is a codeword. The controller is placed far from the
FIFO on the device, so the wire between them gets a whole cycle and only
the local vote of the strobe reaches the write pointer. A word is
therefore written into the FIFO at the end of cycle c + 9 instead of
c + 8, with c the cycle of its SRAM command at the controller outputs
(``sram_ctrl.rst``, section 3). The read-space reservation does not
depend on that delay. A word in the register was counted at issue and has
not been popped, so the FIFO still holds at most 512 words minus the
counter, and the counter never goes below zero. A word that arrives while
the FIFO is in hold is refused by the FIFO itself.

Write data leaves on grants from ``sram_ctrl`` (``sram_ctrl.rst``, section
2). ``wd_ready`` is registered in a triplicated register (``grant_tmr``),
whose vote pops the write data FIFO in the next cycle, and ``wd_valid`` is
high when the FIFO shows a word in a cycle with that registered grant. The
FIFO read side therefore sees only registers of its own unit, and the word
sent and its strobe are registered again in ``sram_ctrl``. A grant that
finds the FIFO empty lapses.

5 Port flush and memory reset
=============================

The executor registers ``port_flush[p]`` in ``seen_tmr`` and ``port``
registers it once more in ``flush_tmr`` before ``link_rx``, ``sorter`` and
``link_tx`` see it, so both registers change in the same cycle. A head
that the executor saw shown in cycle t - 1 is therefore still shown in
cycle t unless its flush register is set, or its port was granted in
cycle t - 1, because the sorter hides a head only after a flush, an issue
or the stream that follows an issue. The bit that the issue reads in cycle
t is formed from exactly these terms. In the first cycle of a flush a head of port p can
still be issued, and the sorter takes it, since its own flush starts one
cycle later.

From the second cycle of ``port_flush[p]`` the heads of port p are not
eligible. A table entry of port p whose response starts while the flush is
registered is run without sending its words. Its read data is still popped at full rate, and
``rsp_cancel[p]`` returns its reservation after the last word. A response
that had started before the flush is sent whole. Once no entry of port p is
left and no stream of port p runs, a lock held by port p is ended and
logged, and then ``flush_done[p]`` rises. It needs both ``port_flush[p]``
and its registered copy, so it falls in the cycle in which the flush falls.

``mem_quiesce`` stops all issue and ends every table entry, with the
outcome of the specification, section 6.1. The engine sees the quiesce and
the read data FIFO hold one cycle late, so a read that is running can send
one more word from the FIFO before it ends. Words that arrive meanwhile are
popped and dropped. ``mem_quiesce_done`` rises when the
table is empty. A data stream that is still running when a FIFO goes into
hold is run to its end without writing the FIFO, because its command has
been flushed. When the read data FIFO is in hold the read-space counter is
set back to 512.

A posted write ended by the quiesce is not answered. It is logged as kind
13 and counted in ``stat_aborted``. A posted write is told apart from the
write of a received response by the code of its table entry, and the
latter is neither answered nor logged.

6 Configuration, log and statistics
===================================

The configuration inputs are ``cfg_lock_timeout`` (core_clk cycles from
the RDEX issue to the end of its lock, 0 for none) and ``cfg_age_limit``
(issues to other heads before a head goes first, 0 for no aging, values
above 255 act as 255). Their reset values are those of the register map,
section 4.

The executor is source 31 of the error log. It logs the events in the
following table. ``event_qual`` holds the port and ``event_addr`` the word
address given in the table.

====  ==========================================================  =================
Kind  Event                                                       Address
====  ==========================================================  =================
10    lock ended without its paired write (overlap, timeout,      first locked word
      flush)
11    posted paired write refused because its lock had ended      request addr
12    transaction dropped (uncorrectable header word 1, unknown   request addr
      response command)
13    posted write ended by the mem reset sequence                request addr
14    RESP_RD or RESP_WR received with a status other than        response addr
      ST_OK, written to the SRAM as usual
====  ==========================================================  =================

Each event is first held in one of three triplicated pending slots: the
lock slot (kind 10), the issue slot (kinds 11, 12 and 14) and the engine
slot (kind 13). The outputs show one slot per cycle, the lock slot first
and the engine slot last, one cycle after the event at the earliest. Two
lock ends are at least two cycles apart, because a new RDEX must issue in
between, and the lock slot is always shown in the next cycle, so it takes
the port and the first locked word from the lock itself. An issue with an
event and a posted write ended by the quiesce wait while their slot would
not be free in the next cycle. No slot is overwritten before it is shown,
so events of one cycle are all logged.

The counters are given in the following table. They are 32-bit, wrapping
and not protected, and they are indices 256 to 265 of the register map,
ahead of the six counters of ``sram_ctrl``.

=====================  ============================================
Counter                Counts
=====================  ============================================
``stat_issued``        transactions issued, drops included
``stat_reads``         SRAM read commands
``stat_writes``        SRAM write commands
``stat_responses``     response-channel transactions executed
``stat_locks``         locks taken
``stat_lock_ended``    locks ended without their paired write
``stat_lock_refused``  paired writes refused
``stat_bad_cmd``       requests answered with ST_BAD_CMD or
                       dropped, and unknown response commands
``stat_aborted``       responses ended with ST_ABORTED, and posted
                       writes ended by the mem reset sequence
``stat_rsp_uncorr``    responses with ST_UNCORR
=====================  ============================================

7 Protected state
=================

The following registers are triplicated sets, and copy k of every set
computes its next value from the copies k of the sets alone, so the issue
stages exist three times.

===============  =========================================================
Set              Contents
===============  =========================================================
``seen_tmr``     each head's eligibility from the head flag, response
                 room, flush and grant of the last cycle, the head flags
                 and the port flushes
``stage_tmr``    stage 1, eligible heads
``choice_tmr``   stage 2, the picked head, one-hot
``pick_tmr``     stage 3, the picked head's index, kind, length, tag and
                 range
``slot_tmr``     stage 4, action, lock effects, issue flags, lock range
                 and tag
``control_tmr``  read-space counter, table pointers, last grant, stream
``halt_tmr``     FIFO holds and quiesce, taken one cycle late
``abort_tmr``    quiesce and read data FIFO hold, taken one cycle late
``push_tmr``     strobes of the registered command and write word, and
                 whether the word is a header word or a stream word
``arrival_tmr``  ``rd_push`` registered on its way into the read data
                 FIFO, in mem_clk
``grant_tmr``    ``wd_ready`` registered, pops the write data FIFO, in
                 mem_clk
``lock_tmr``     lock: held, port, tag, range, timer, request heads
                 waiting on it
``count_tmr``    table entries per port, with the issue and the answer of
                 the last cycle
``age_tmr``      eight head ages, whether each has reached the limit,
                 and whether each was eligible in the last cycle and
                 since the last issue
``engine_tmr``   response engine phase, words left, flags
``cur_tmr``      kind, length, port and flags of the entry being answered
``out_tmr``      registered ``rsp_valid``, port, kind and cancel
``events_tmr``   the three pending log slots, kind and port
===============  =========================================================

Fields that only leave the unit are data and are kept once, from copy 0:
the picked head's address, return address, pressure and reservation, the
response header fields of the entry being answered, and the addresses of
the pending log events. The write data level and the table-full flag of
stage 1 are registered once per copy without a voter and are rewritten
every cycle, so an upset lasts one cycle in one copy. Table entries are
(72,64) codewords in distributed RAM, and the entry read for the engine is
corrected on its way out of its register.

8 Area and out-of-context timing
================================

The unit was synthesized alone with the steps of ``flow/synth.tcl`` and
placed and routed with ``nextpnr-ecp5 --out-of-context`` and the HeAP
placer at seeds 1 to 3, with targets a third above its clocks. The results
are given in the following table for three versions of the RTL: db3fd1d
before the issue pipeline was reworked (``runs/area/executor.md``),
a23ad08 with that rework, and d57f3fe with the registered port signals
(``runs/ooc/core_path.md``).

==========================  ===================  ===================  ===================
Item                        db3fd1d              a23ad08              d57f3fe
==========================  ===================  ===================  ===================
LUT4 equivalents            11,409               8,810                9,226
flip-flops                  3,727                3,213                3,369
clk, target 117 MHz         96.1, 88.4, 93.1     103.5, 104.4, 110.0  117.5, 117.4, 118.3
mem_clk, target 200 MHz     148.1, 135.5, 133.6  151.5, 161.3, 162.5  160.3, 166.4, 172.7
issue interval              6 cycles             1 cycle              1 cycle
one-word read answered in   6 cycles             3 cycles             3 cycles
==========================  ===================  ===================  ===================

The clk target is met at seeds 1 to 3 with less than 1.2 % to spare, and
missed (112.5 MHz) by ``make ooc UNIT=executor``, which gives nextpnr no
seed. The remaining core_clk paths run from the voters through the issue
decision into the log slots, and through the range compare into the
action of stage 4. The mem_clk paths lie inside the write side of the
read data FIFO, and that target is missed. The figures of db3fd1d come
from the default placer, the others from HeAP.

With the read data register of section 4 the mem_clk side reaches 175.1,
172.7 and 168.4 MHz with HeAP and 161.7, 163.2 and 168.6 MHz with the
static placer on seeds 1 to 3 (``runs/ooc/mem_path.md``). Its worst path
in every run ends in the ready flag of the read data FIFO write side,
which compares the pointer after the next push with the read pointer.
With the write data grants of section 4 the same HeAP seeds give 167.3,
163.7 and 177.1 MHz on mem_clk, against 170.1, 169.3 and 160.3 MHz for
the tree just before, and the worst paths still end in that flag. The
core_clk side fell from 107.7 to 109.4 MHz to 102.7 to 104.3 MHz on
unchanged logic. The unit then uses 8,826 LUT4 equivalents and 3,291
flip-flops.

9 Verification
==============

``tests/cases/unit_mem`` runs ``execute_memory`` with the SRAM model in
Verilator (``make -C tests/cases/unit_mem exec``). Four sender models fill
the queues with reads, posted and non-posted writes, exclusive reads with
their paired writes (some sent after the lock timeout), unknown commands,
uncorrectable header words and response-channel writes, over a shared
address window that makes the lock rules meet. A reference model takes
each issue in order and checks that no blocked head was issued and that
every response (header fields, status and data) and every reservation and
cancel match. A read of a word with a double error must return a clean
codeword of the stored data bits and ST_UNCORR. No reservation may take a
port beyond its response room, which is 600 words on ports 0 to 2 and 160
words on port 3, so that the room limits port 3. The port model registers ``rsp_avail`` and takes the
flush one cycle after ``port_flush``, as ``port`` does. Port flushes and
the mem reset sequence (quiesce, reset with flush, release) run at random
times. Arbitration order is not checked in this run, only that every
transaction is issued in the end. In every mem_clk cycle the bench
checks that ``wd_valid`` is high only in a cycle that follows a grant on
``wd_ready``. A planted bug that sends without the grant is caught by that
check, and one that pops the FIFO on ``wd_ready`` itself, a cycle before
the word is sent, by the response data (``mutants.sh``).

The bench also checks the log events. A refused posted write, a dropped
transaction and a response with a bad status must each be logged once,
with its port and address, within 40 cycles of its issue. A lock end must
name the last lock taken, once, and the lock ends must equal the locks
taken less the paired writes. A posted-write abort must name a posted
write issued before the mem reset sequence began, and at least one must
occur in the run. ``stat_aborted`` must lie between the ST_ABORTED
responses plus the logged posted-write aborts and that sum plus the
cancels. Before the random traffic, a directed sweep lets the lock time
out in the cycle in which another port's drop, refused posted write or
bad-status response issues, at sixteen offsets around the timeout.

The run with ``+short`` checks the rates and the read space. One one-word
read is shown on every port in the same cycle, and the four must be issued
in four consecutive cycles and their twelve response words must leave in
twelve consecutive cycles. Every port then queues eight 128-word reads,
which run the read space out while reads are on their way to issue.
Last, every port queues groups of one posted write and sixteen one-word
reads (the DR-13 mix), and the responses of an 8,000-cycle window must
reach the 1.48 M/s per port of DR-13. The bench shows a port's next head
eight cycles after an issue, and stage 1 sees it one cycle later, so the
mix is limited there and reaches 25.2 M responses/s.

The same run then checks the age limit while write streams run. Ports 1
and 2 queue 40 two-word writes each at pressure 3, port 3 queues either
nothing or 40 one-word reads at pressure 3, and port 0 then shows one
two-word write at pressure 0. Port 0 must be issued after at most
``cfg_age_limit`` grants to other ports. The grants counted are given in
the following table.

==================  ===============  ================
``cfg_age_limit``   Reads, port 3    Grants to others
==================  ===============  ================
4                   none             4
16                  none             16
4                   40               4
16                  40               16
==================  ===============  ================

In every run the read data FIFO must never be written while full
(``stat_sram_overflow`` of ``sram_ctrl`` stays 0).
