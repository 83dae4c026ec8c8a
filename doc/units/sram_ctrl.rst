.. =====================================================================
..  sram_ctrl.rst   SRAM controller and scrubber datasheet
.. =====================================================================

=======================================
sram_ctrl, SRAM controller and scrubber
=======================================

1 Design
========

``sram_ctrl`` runs the 1M x 72 pipelined (NoBL) SRAM in mem_clk. It takes
memory commands from a 512-word command FIFO that the executor fills in
core_clk, takes write data from the executor's write data FIFO and returns
read data into the executor's read data FIFO. One SRAM cycle is issued per
mem_clk cycle, so the peak is 150 M words/s (1,200 MB/s).

A command word carries write [0], length minus one [7:1] and word address
[27:8] in its data bits (``fabric_pkg``, MC_*). A read command returns
exactly its words, corrected, into the read data FIFO. A word with a double
error is returned unchanged, so the FIFO decoder behind it flags it again.
A write command takes exactly its words from the write data FIFO and, after
its last word, returns one all-zero confirmation word into the read data
FIFO. The confirmation tells the executor that the write has reached the
SRAM pipeline, which lets it answer WRNP only then and end every write cut
off by a memory reset with ST_ABORTED.

A command waits in one of two queue slots and then moves into the burst
register, which holds the command that is being issued with the address of
its next word. The FIFO is popped whenever a slot is free, which a
registered flag tells, so a one-word command can follow another in every
cycle. Write data is granted to the executor a word at a time and waits
in a buffer of seven words, which is filled ahead of the write commands
whenever it has room. The choice of the next SRAM cycle then depends only
on registered state, so every term of it is one vote away from a
flip-flop.

The scrubber walks all 1M addresses with reads of its own and writes back
the corrected word of every single error, unless a command wrote that
address after the scrub read. Double errors are never written back. They
are counted and logged, as are write-backs.

The command FIFO stores 28 data bits and the check bits of each word in
one EBR. The event FIFO (24 data bits) and the write buffer are
distributed RAM.

2 Ports
=======

The ports are listed in the following table. Words are 72-bit codewords.

==============================  ===  =====  =========================================
Signal                          Dir  Clock  Meaning
==============================  ===  =====  =========================================
``mem_rst[2:0]``, ``mem_srst``  in   mem    resets of copy k, voted synchronous reset
``core_rst[2:0]``,              in   core   the same for the core side
``core_srst``
``cmd_valid``, ``cmd_word``     in   core   command FIFO write
``cmd_ready``                   out  core   command FIFO has room
``cmd_flush``                   in   core   flush of both pointer sets
``cmd_hold``                    out  core   the FIFO refuses transfers
``wd_valid``, ``wd_word``       in   mem    one write word, sent on a grant
``wd_ready``                    out  mem    grant, one word may follow
``wd_hold``                     in   mem    write data FIFO in hold
``rd_push``, ``rd_word``        out  mem    read data or confirmation word
``rd_space``                    in   mem    read data FIFO has room
``rd_hold``                     in   mem    read data FIFO in hold
``sram_addr[19:0]``             out  mem    address, one cycle ahead of the pin
``sram_ce_n``, ``sram_we_n``    out  mem    chip enable, write enable, same timing
``sram_adv_n``                  out  mem    constant 0, every cycle loads an address
``sram_oe_n``                   out  mem    output enable, high while parked
``dq_out``, ``dq_oe``           out  mem    write data and its drive enable
``dq_in``                       in   mem    read data from the input registers
``park``                        in   core   stop issuing, deselect, OE# high
``cfg_scrub_interval[15:0]``    in   core   scrub timer (section 6)
``event_valid``                 out  core   strobe, one error log event
``event_kind[3:0]``             out  core   1 corrected by scrub, 2 uncorrectable
``event_addr[19:0]``            out  core   SRAM word address of the event
``stat_*``                      out  core   counters (section 6)
==============================  ===  =====  =========================================

Write data moves on grants. ``wd_ready`` high in cycle t grants one word,
and the executor can then send one word in cycle t + 1 by raising
``wd_valid`` with the word on ``wd_word``. ``wd_valid`` must be low in
every cycle that does not follow a grant. The controller takes exactly
the words sent with ``wd_valid`` high, in the order sent, and ignores
``wd_word`` in every other cycle. A grant that is not used lapses.
``wd_ready`` is a vote of the controller's own state and does not depend
on ``wd_valid``. The executor registers it before it pops its FIFO, and
the controller registers ``wd_valid`` and ``wd_word`` on arrival, so both
wires between the units have a whole cycle.

The steps of one write word are given in the following table.

=====  ==============================================================
Cycle  Step
=====  ==============================================================
t      ``wd_ready`` high
t + 1  word sent, ``wd_valid`` high
t + 2  word in the arrival register, written into the buffer
t + 3  earliest cycle in which the burst register issues it
t + 4  its address on ``sram_addr`` (cycle c of section 3)
=====  ==============================================================

A grant is given in cycle t + 1 only if fewer than seven words are
claimed in cycle t. The claimed words are those in the buffer, the one in
the arrival register, the one that may be sent in cycle t and the one of
the grant of cycle t. The word that issues in cycle t is not subtracted,
so the rule depends on registers alone. A write burst at one word per
cycle claims four words when the next grant is decided, one of each kind,
so five words would keep it going without a gap. The buffer holds seven,
because its distributed RAM has eight words and the fill then fits in
three bits. No word can be written over before it issues, because every
word that can still arrive holds a slot from its grant on.

``rd_word`` and the command FIFO pop come straight from registers, so no
path from the issue choice leaves the unit. ``rd_push`` is the vote of the
return stage of the marks and is not gated by ``rd_hold``, because the FIFO
refuses every word while it is in hold. The executor registers ``rd_push``
and ``rd_word`` once before its FIFO, so the wire between the two units
has a whole cycle, and ``rd_space`` and ``rd_hold`` are read one cycle
after the push to count a refused word.

3 SRAM cycles
=============

Cycle c below is the cycle in which a command is on ``sram_addr``,
``sram_ce_n`` and ``sram_we_n``. ``sram_io`` registers those at the end of
c, and the SRAM samples them half a cycle later on its inverted clock. The
cycle of each step is given in the following table for ``RD_LATENCY = 5``,
the value that the read budget of the clock and reset plan gives.

=====  ==========================================================
Cycle  Step
=====  ==========================================================
c      address and control on the outputs
c + 2  write data on ``dq_out`` with ``dq_oe`` high
c + 5  read data on ``dq_in``, taken at the end of the cycle
c + 6  syndrome registered
c + 7  corrected word registered
c + 8  ``rd_push`` with the word (or the confirmation of a write)
c + 9  error flags of the word registered, word written into the read
       data FIFO
=====  ==========================================================

A write is never issued in the cycle after a read, so one deselect cycle
separates them (``TURNAROUND = 1``). With the read budget the SRAM drives
read data of cycle c until about c + 4.8, and the FPGA drives write data of
cycle c + 2 from c + 5.45, which leaves 0.65 cycle. A write issued at c + 1
would drive from c + 4.45 against that read. A read after a write needs no
gap.

A command enters a queue slot one cycle after it is at the head of the
FIFO, and the burst register one cycle later, from which its first word
issues. Commands follow each other without a gap, one-word commands
included, apart from the turnaround. A write waits in place whenever the
write buffer does not hold its next word.

4 Budget
========

The 840 MB/s of mixed traffic is 105 M words/s. With 128-word bursts the
traffic takes 105 M of the 150 M cycles per second, plus at most one
turnaround cycle per command (0.4 M). The scrubber at the reset interval of
255 cycles reads 0.59 M words/s. A scrub read holds back the next command
for up to three cycles, so the scrubber takes at most 1.8 M cycles per
second. About 43 M cycles per second are spare. Short commands cost more.
With 4-word bursts alternating reads and writes, 105 M words/s need
105 + 105/8 = 118 M cycles, which still fits. One-word commands alternating
reads and writes need 1.5 cycles per word, so 105 M words/s take 158 M
cycles and do not fit, but the links cannot deliver such traffic at that
rate either, because each transaction also carries two header words. Reads
alone or writes alone of one word each take one cycle per word.

5 Scrubber
==========

The scrubber waits until ``cfg_scrub_interval`` cycles have passed since
its last read and enters its read phase. No command is moved into the
burst register during the read phase and the write-back phase, so the
scrubber gets the first cycle in which the burst register is empty. Its
phase advances in the cycle after its read or write-back was issued.
With no command in the way, scrub reads are exactly
``cfg_scrub_interval`` cycles apart.

While the read is in the SRAM pipeline, every write issued to the same
address sets a dirty flag. The address compare is registered, so a write
sets the flag two cycles after it is issued, and a write-back is never
issued in the cycle after any write. When the error flags of the returned
word are known, a single error leads to a write-back of the corrected word
at the next free cycle that is not right after a read or a write, unless
the dirty flag is set. Then the address advances, wrapping from 0xFFFFF to
0, and a pass is counted. An interval of 0 stops the scrubber. A read that
issues while the interval is 0 leaves the timer run out, so the scrubber
starts again as soon as a nonzero interval arrives. One pass at
the reset value of 255 takes 1M x 255 / 150 MHz = 1.78 s.

The error flags of a scrub read are known ten cycles after it issues, and
the phase passes through idle to the next read in two more, so reads
cannot come closer than 12 cycles. A write-back adds two cycles, which
makes the least spacing 14 after a corrected word. Any smaller nonzero
interval gives that spacing.

6 Configuration and statistics
==============================

The configuration input is given in the following table. It comes from
core_clk and is synchronized copy by copy.

======================  =====  ===========================================
Input                   Reset  Meaning
======================  =====  ===========================================
``cfg_scrub_interval``  255    mem_clk cycles between scrub reads, 0 stops
======================  =====  ===========================================

The counters are given in the following table. They are 32-bit, wrapping,
in core_clk and not protected. Each event is counted in a 4-bit Gray
counter in mem_clk, which crosses to core_clk and is summed there.

======================  ========================================================
Counter                 Counts
======================  ========================================================
``stat_sram_single``    SRAM words read with a single error (commands and scrub)
``stat_sram_double``    SRAM words read with a double error
``stat_scrub_fixed``    scrub write-backs
``stat_scrub_pass``     completed scrub passes
``stat_sram_overflow``  words the read data FIFO refused (zero if the
                        executor's reservation holds)
``stat_event_drop``     events lost because the event FIFO was full or
                        two events met in one cycle
======================  ========================================================

Error log events cross to core_clk through a 16-word ``lut_fifo`` and are
given out at most every second core cycle. Kind 2 (uncorrectable) is logged
for every double error read by a command or by the scrubber, in the cycle
after its flags are registered. Kind 1 (corrected) is logged for every
scrub write-back, in the cycle in which it is on the outputs.

7 Park, reset and flush
=======================

``park`` stops the controller from starting any SRAM cycle, and every
cycle already issued completes. A write gets its data two cycles after
its address, and OE# stays low until the last read is in the capture
register, so every word returned while parking is real. A burst in
progress is suspended and resumes when ``park`` falls. ``park`` is raised
only by the keyed reload, which is followed by a configuration reload.

``sram_io`` synchronizes ``park`` on its own and, while parked, holds CE#,
WE# and OE# high and the DQ drivers off, so the shared flash lines are
freed even if the controller does not stop. The two synchronizers can show
``park`` one cycle apart in either direction. The gates of ``sram_io``
close late enough that they never cut a cycle the controller has issued,
because a cut write would be confirmed without reaching the SRAM. The
steps are given in the following table, counted from the cycle p in which
the synchronizer of ``sram_io`` first shows ``park``. The pins follow one
cycle later.

==========  ================================================================
Cycle       Step
==========  ================================================================
p - 1 to    ``park`` seen by the controller, which issues no SRAM cycle from
p + 1       the next cycle on
p + 3       last write data on ``dq_out``, at the latest
p + 6       OE# raised by the controller, at the latest
p + 6       CE#, WE# and OE# forced high by ``sram_io``
p + 8       DQ drivers forced off by ``sram_io``
p + 9       ``park_done`` asserted
==========  ================================================================

When ``park`` falls, ``park_done`` falls and the gates of ``sram_io``
open in the cycle in which its synchronizer shows it, which is never
later than the first cycle the controller issues. The park history of
``sram_io`` is not triplicated. A gate needs six or more of its bits set,
so one upset cannot close it in traffic.

A reset of mem_clk resets every register of the controller, which holds
CE#, WE# and OE# high while it lasts, and the command FIFO and both data FIFOs hold until their other side has seen it.
When any of the three FIFOs is in hold, the controller drops the burst in
progress, its next command and the write buffer, gives no grant, and
drops a word that arrives on a grant given before the hold. Read data
still in the pipeline is then refused by the read data FIFO and not
counted as overflow. Every hold lasts several cycles, since each FIFO side
waits for the other side to echo it, so a word sent on an old grant always
arrives within the hold.

8 Protected state
=================

The following registers are triplicated sets. The mark pipeline is
triplicated because one flipped mark would add or remove a word in the read
data stream and shift every later response.

================  ==========================================================
Set               Contents
================  ==========================================================
``queue_tmr``     two commands waiting for the burst register, slot
                  pointers and fill, FIFO hold seen
``burst_tmr``     command being issued: write, next address, words left
``buffer_tmr``    write buffer fill, read and write slot, ready to write,
                  grant, grant of the last cycle, word arrived
``scrub_tmr``     scrub phase, address hit and dirty flag, issued and
                  returned flags, address and its step, interval timer and
                  its nonzero flag
``mark_tmr``      per SRAM cycle in flight: command read, scrub read, write,
                  confirmation
``bus_tmr``       CE#, WE#, OE# and address to the I/O registers
``match_tmr``     burst and scrub address equal, per bit pair
``park_tmr``,     synchronizers of ``park`` and ``cfg_scrub_interval``
``interval_tmr``
================  ==========================================================

Write data, read data, the arrival word, the write buffer words and the
scrub word are codewords. The address pipeline kept for the error log and
the registered error flags are not protected. A flipped flag can only skip
a write-back or rewrite a word with its own corrected value.

9 Out-of-context timing
=======================

The unit is placed and routed alone with targets a third above its clocks
(200 MHz on mem_clk, 117 MHz on core_clk) by ``make ooc UNIT=sram_ctrl``,
with the synthesis script of the flow. Seeds 1 to 3 were run with
``--seed`` added to the same command and the HeAP placer of the flow. The
results are given in the following table. The 200 MHz target is missed on
every seed.

====  ============  ============  ==========================================
Seed  mem_clk       core_clk      Worst mem_clk path
====  ============  ============  ==========================================
1     181.9 MHz     172.2 MHz     command FIFO read side, inside the FIFO
2     173.4 MHz     171.6 MHz     queue fill, FIFO pop and fetch pointer
3     181.1 MHz     184.0 MHz     park vote through ``advance`` into the
                                  write buffer ready flag
====  ============  ============  ==========================================

The figures spread by about 10 MHz between seeds. Before the write data
grants the same seeds gave 175.3, 183.9 and 164.4 MHz on mem_clk
(``runs/ooc/mem_path.md``).

Routing takes about three quarters of each path. Synthesis relaxes every
cone to the depth of the deepest one in the unit, so the compare of the
FIFO pointers is mapped as a chain of five LUTs although three would do.
Four groups of nets are kept (``advance_k``, ``head_k``, ``moved_k``,
``idle_k``), which holds the burst update to the two-level mux it is
written as. Without them the three seeds reached 168 to 179 MHz with 89
LUT4 fewer, before the write data grants. The burst address increment, a
20-bit carry chain between the vote and that mux, was the worst path of
seed 2 before the grants (5.44 ns) and is not changed.

The unit uses 3,077 LUT4, 303 CCU2C and 26 distributed RAM blocks (3,787
LUT4 equivalents), 2,745 flip-flops and 1 DP16KD.

10 Verification
================

``tests/cases/unit_mem`` runs ``sram_ctrl`` in Verilator against a model of
the SRAM with the cycle timing of section 3 (``make -C tests/cases/unit_mem
sram``). It seeds single errors on every word of the first 256 addresses
and random single and double errors above, runs write commands aimed at the
word the scrubber has just read and the two after it, then mixed traffic
with a park in the middle, and last 400 one-word reads, 400 one-word writes
and 400 alternating ones queued during a park. The bench sends write data
as the executor does, one word in the cycle after a grant and on 85% of the
grants, and shows a word that no command writes on ``wd_word`` in every
other cycle. It checks every returned word and confirmation, that every
word written by a command reaches DQ once and in the order sent (any other
word on DQ must be a scrub write-back of the corrected word), that the word
shown without ``wd_valid`` never reaches DQ ("write data taken while not
offered"), that every word sent was written by the end of the run, the
two-cycle write data timing, the turnaround rule, OE# while parked, every
event against the seeded errors, the final SRAM contents against the
commands (so a stale write-back fails) and the counters against the SRAM
model, and that the one-word commands issue at one per cycle (1.5 when
alternating) within eight cycles. With no traffic it then measures the
spacing of scrub reads at ten intervals from 255 down to 1, with a single
error planted in every second word read, and checks each gap against the
interval and the least spacing of section 5. Planted bugs in the dirty
flag, the turnaround, the return stage, the confirmation word, the queue
pop, the grant count (one word more), the arrival flag (a word taken on
every grant), the buffer read pointer and the scrub timer load (reads
three cycles late) are each caught (``mutants.sh``). A scrub pass
over all 1M words is not run, so ``stat_scrub_pass`` is not checked, and a
mem_clk reset is exercised only in the executor testbench. A command write
to the scrub address issued in the cycle right before the write-back is not
reached by the stimulus, and removing the guard against it was not caught
on seeds 1 to 30 of the bench as it was before the write data grants.

The park bench (``make -C tests/cases/unit_mem park``) joins the controller
and ``sram_io`` and drives the pins into an SRAM model clocked like the
board, with OE# acting without a clock. It parks 250 times in mixed
traffic, with ``park`` reaching the two synchronizers up to one cycle apart
either way. Write data is sent on grants as above. It checks that every
write the SRAM takes has DQ driven and never carries the word shown without
``wd_valid``, that no read word returned around a park is noise, that
nothing is in flight and every pin is released while ``park_done`` is high,
and that ``park_done`` follows within 16 cycles. The final SRAM contents
are checked against the commands, so a write confirmed but cut at the pins
fails. Planted bugs that release DQ at ``park``, close the gates of
``sram_io`` one cycle after it or raise OE# over reads in flight are each
caught (``mutants.sh``).
