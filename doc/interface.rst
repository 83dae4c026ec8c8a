.. =====================================================================
..  interface.rst   Behaviour at the ports and registers
.. =====================================================================

======================================
Fabric receive engine interface
======================================

1 Design
========

The engine connects to its board through four RGMII links, each with its
own PHY management and reset lines, a 1M x 72 pipelined synchronous SRAM,
the SPI register port of the spacecraft controller with an interrupt and a
reload line, the chip select of the configuration flash and a 25 MHz
reference clock. A neighbor board sees only the link protocol of section 3
of the specification, carried in Ethernet frames. The controller sees the
32-bit registers of ``doc/registers.rst``. Frame, word and transaction
formats are those of section 2 of the specification.

Every port and its pin, bank and I/O standard are listed in section 5 of
``doc/pins.rst``. The timing budgets of the SPI, SRAM and RGMII pins are in
sections 6, 7 and 8 of ``doc/clocks_resets.rst``, and the port sequencer and
its timers are in section 5 of that document.

2 Ports
=======

2.1 Port groups
---------------

The port groups are given in the following table. n is the port number 0
to 3. PHY 0 and PHY 1 are in bank 6, and PHY 2 and PHY 3 in bank 3.

======================  ================================  =====  ===============  ========================
Group                   Ports                             Dir    Standard         Timing
======================  ================================  =====  ===============  ========================
RGMII receive, PHY n    ``phy_rxc[n]``,                   in     LVCMOS25         125 MHz DDR on RXC
                        ``phy_rx_ctl[n]``,
                        ``phy_rxd[4n+3:4n]``
RGMII transmit, PHY n   ``phy_txc[n]``,                   out    LVCMOS25 fast    125 MHz DDR, tx_clk
                        ``phy_tx_ctl[n]``,
                        ``phy_txd[4n+3:4n]``
MDC, PHY n              ``phy_mdc[n]``                    out    LVCMOS25 slow    set by register writes
MDIO, PHY n             ``phy_mdio[n]``                   inout  LVCMOS25 slow    set by register writes
PHY reset n             ``phy_rst_n[n]``                  out    LVCMOS25 slow    ticks of 0.749 ms
SRAM clock and control  ``sram_clk``, ``sram_a[19:0]``,   out    LVCMOS25 fast    mem_clk, 150 MHz
                        ``sram_ce_n``, ``sram_we_n``,
                        ``sram_adv_n``, ``sram_oe_n``
SRAM data               ``sram_dq[71:0]``                 inout  LVCMOS33 8 mA    mem_clk, 150 MHz
Flash chip select       ``flash_cs_n``                    out    LVCMOS33 4 mA    constant high
SPI inputs              ``spi_sck``, ``spi_cs_n``,        in     LVCMOS25         sampled in core_clk
                        ``spi_mosi``
SPI output              ``spi_miso``                      out    LVCMOS25 slow    launched in core_clk
Interrupt               ``irq_n``                         out    LVCMOS25 slow    level in core_clk
Reload                  ``reload_n``                      out    LVCMOS25 slow    driven low or released
Reference clock         ``ref_clk``                       in     LVCMOS25         25 MHz
======================  ================================  =====  ===============  ========================

``spi_cs_n`` has the internal pull-up of its pin. Every other input needs
a driven level or a board pull, and ``phy_mdio[n]`` needs the usual board
pull-up because it is released whenever the controller does not drive it.

2.2 Pin states
--------------

A port counts as isolated while its sequencer is in PHY_RESET or WAIT,
which covers every state in which its PHY may be unpowered or held in
reset. The state of every output is given in the following table.

===========================  ===============  ======================  ================
Output                       Configuration    After configuration     Port isolated
===========================  ===============  ======================  ================
``phy_txc[n]``               not driven       low                     low
``phy_txd``, ``phy_tx_ctl``  not driven       low                     low
``phy_mdc[n]``               not driven       low                     low
``phy_mdio[n]``              not driven       low                     low
``phy_rst_n[n]``             not driven       low                     low in PHY_RESET
``sram_clk``                 not driven       static, then running    not affected
                                              once PLL A locks
SRAM CE#, WE#, OE#           not driven       high                    not affected
``sram_adv_n``               not driven       low                     not affected
``sram_a``                   not driven       zero                    not affected
``sram_dq``                  not driven       not driven              not affected
``flash_cs_n``               config engine    high                    not affected
``spi_miso``                 not driven       not driven              not affected
``irq_n``                    not driven       high                    not affected
``reload_n``                 not driven       not driven              not affected
===========================  ===============  ======================  ================

Every port starts in PHY_RESET after configuration, so its PHY is held in
reset and its outputs are low. Outside isolation the RGMII and management
outputs follow the link and the MDIO registers, and ``phy_txc[n]`` runs in
JOIN, UP and DRAIN. While the mem domain is in reset CE#, WE# and OE# are
high. While the SRAM is parked for a reload CE#, WE# and OE# are high and
the DQ drivers are off. ``sram_oe_n`` must have a board pull-up, because
the SRAM clock stops and the pins float while the device configures.

2.3 RGMII
---------

The links run at 1000 Mb/s only. A PHY that comes up at 10 or 100 Mb/s
gives an RXC outside the band of the clock monitor, and its port stays
isolated.

TXC leaves the device edge aligned with TXD and TX_CTL, and receive data
is captured in the I/O cells on RXC with no input delay. Both clock delays
of the PHY (RGMII-ID) must therefore be enabled. The timing budget of
these pins is in section 8 of ``doc/clocks_resets.rst``, and its figures
are assumed.

The engine never asserts TX_ER. A frame that cannot be sent whole,
because the transmit FIFO ran dry or a word had an uncorrectable error, is
ended with a wrong FCS so that the neighbor drops it, and it is recovered
by replay. An uncorrectable error that a resend reads again from the
replay buffer would recur in every resend, so it restarts both sides of
the port instead (specification, section 3.1), and the responses held for
that link are lost. Frames are separated by at least 12 bytes of idle. On receive,
RX_ER counts as an alignment error and the frame is dropped whole. The
receiver needs at least three idle bytes between frames, and the next
frame is lost after a shorter gap (``doc/units/mac.rst``, section 5).

2.4 PHY management and reset
----------------------------

MDC and MDIO are driven bit by bit from the MDIOn registers (section 3.3
of ``doc/registers.rst``), and the MDIO pin is read through two core_clk
registers. Each MDC edge takes one 56-bit SPI write, so at 16 MHz the MDC
period is at least 7.1 us. While a port is isolated its MDC and MDIO are
held low whatever the register holds, and the stored value reaches the
pins when the port leaves WAIT. The PHY must therefore reach 1000 Mb/s from
its own strapping and autonegotiation, because no management access is
possible before its RXC is in range.

``phy_rst_n[n]`` is low while port n is in PHY_RESET. The sequencer timers
count a tick that runs freely, so the pulse lasts between the value of
CFG7 and one tick more (specification, section 6.2).

2.5 SRAM
--------

The SRAM must be a 1M x 72 pipelined synchronous SRAM without bus
turnaround cycles (NoBL), with 3.3 V I/O and LVTTL-compatible inputs. The
engine drives CLK, A[19:0], CE#, WE#, ADV/LD# and OE#, and ADV/LD# is held
low so that every cycle loads a new address. Byte write enables, sleep
and any further chip enables are not driven and must be tied active on
the board, so every write is a whole 72-bit word. The cycle timing is
given in section 3 of ``doc/units/sram_ctrl.rst``.

Every word on DQ is a (72,64) codeword with the data bits on DQ[63:0] and
the check bits on DQ[71:64]. The scrubber reads every word in turn and
writes back the corrected word after a single error, and its cycles look
like any other read and write. The whole 1M-word space is open to every
neighbor, and no range is protected.

2.6 Controller interface
------------------------

The SPI frames and the SCK limits are given in section 1 of
``doc/registers.rst`` and section 6 of ``doc/clocks_resets.rst``. In
addition, CS_N must fall at least 25 ns before the first rising SCK edge
and rise at least 25 ns after the last one, because CS_N and SCK are
sampled together in core_clk. ``spi_miso`` is driven only while the
sampled CS_N is low. It stays low until the first data bit of a read,
which appears after the rising SCK edge of the last dummy bit.

A write takes effect at most four core cycles (46 ns) after the rising
SCK edge of its last data bit. A read samples its register once, 10 to 12
core cycles after the rising SCK edge of the last address bit, so all 32
bits of a counter or pointer come from one cycle. A port statistics
counter returns every event that reached the counter bank up to 5 to 7
core cycles after that edge, and none later. No read has a side
effect. Unassigned addresses read as zero, writes to them and to
read-only registers are ignored, and a frame cut short writes nothing.

``irq_n`` is a push-pull output. It is low for as long as any bit of
IRQ_STATUS is set together with its bit in IRQ_ENABLE.

``reload_n`` is wired to PROGRAMN on the board and is either driven low or
released. It is driven low only during the reload pulse of section 3.5 of
``doc/registers.rst``.

2.7 Reference clock and flash
-----------------------------

``ref_clk`` feeds both PLLs. Every domain is held in reset until its PLL
is locked, so nothing is sent on any port before then. ``flash_cs_n`` is
held high in user mode, and ``sram_dq[67:64]`` share their pins with the
flash data lines D0 to D3 (``doc/pins.rst``, section 3).

3 Link as seen by a neighbor
============================

3.1 Frames the engine sends
---------------------------

The engine sends only responses, in the Ethernet framing of section 2.2
of the specification. The frames that a neighbor can expect are given in
the following table, where CFGn are the configuration registers of
``doc/registers.rst`` in core cycles.

==========================  =====================================================
Frame                       Sent when
==========================  =====================================================
INIT_ACK(x)                 an INIT(x) was accepted and its receive flush ended
INIT(te)                    the transmit side is PENDING, at once and every CFG3
DATA resend, named frame    a nak names a frame not yet acked, once per nak
DATA resend, oldest frame   frames have been unacked for CFG0 without progress
DATA, first send            a packed frame closed and fewer than 16 unacked
CONTROL                     a nak or a duplicate ack is pending, or the counters
                            changed and CFG2 has passed, or nothing was sent for
                            CFG1
==========================  =====================================================

Two CONTROL frames can leave closer together than CFG2 when the first one
waited behind DATA frames.

Responses on one link leave in the order of the requests on that link,
because a port's request queue is executed in order and every response
passes through one ordered stream. Responses on different links are not
ordered against each other. A DATA frame holds whole responses only, up to
21 one-word read responses, and is closed early when the transmitter would
otherwise go idle. A resent frame carries the payload of its first send
with the current ack, nak and credit fields.

3.2 Frames the neighbor must send
---------------------------------

A neighbor must follow section 3 of the specification. It may send RD,
WR, WRNP and RDEX on the request channel and RESP_RD and RESP_WR on the
response channel, and the engine writes each response into its own SRAM
at the response's ``addr``. A transaction must lie wholly inside its
frame, no transaction may be sent beyond the credits of its channel, no
burst may run past word 0xFFFFF, and no RDEX may be sent on a link until
the paired write of the previous RDEX on that link has been sent. The
outcome of frames that break a rule is given in the following table. The
last three cases change what the neighbor may rely on.

==============================================  ============================================
Frame or field                                  Outcome
==============================================  ============================================
bad FCS, length, alignment or link header       dropped whole and counted, no state changes
DATA of another epoch, or while closed          dropped and counted
DATA beyond R + 15                              dropped and counted, no ack
DATA already committed, or below R              dropped, ack sent again
ack or nak outside the sent range               ignored and counted
release value beyond the credits used           ignored and counted
INIT with epoch 0                               ignored and counted
unknown request command                         RESP_WR with ST_BAD_CMD
unknown response command                        logged and dropped
second RDEX from the lock holder's link         RESP_RD with ST_BAD_CMD (specification,
                                                section 4.3)
transaction longer than the rest of its frame   rest of the frame dropped and counted, and
                                                the frame is still acknowledged, so those
                                                transactions are lost
transaction beyond the channel's credits        held in its reorder slot until queue space
                                                frees, nothing overwritten, R and the
                                                neighbor's window stop meanwhile
burst past word 0xFFFFF                         continues at word 0, not covered by the lock
                                                rules
==============================================  ============================================

3.3 Acknowledgements and replay
-------------------------------

The ack field is R, the oldest sequence not yet copied into the queues.
An ack of a therefore means that every transaction of the frames below a
is queued in the engine, not that it has executed. The engine sends one
nak for each value of E at which it sees a gap and repeats the ack at once
for every duplicate. A lost nak is covered by the neighbor's replay
timeout. The engine never resends a response in a later epoch.

3.4 Credits and keepalive
-------------------------

The credits of both sides start at the full queue of section 3.4 of the
specification at the INIT_ACK that ends a handshake. The engine raises
its release counters when the executor takes a transaction out of a
queue, and words discarded by a flush are never released. It spends the
neighbor's response credits when the executor reserves a response, before
the response is sent, and never again for a resend. While its transmit
side is not DOWN the engine sends a frame at least every CFG1 cycles, so a
lost CONTROL frame is always followed by another.

3.5 Start-up, epochs and restarts
---------------------------------

When port n reaches UP, its transmit side starts in QUIET. For CFG3
cycles it sends CONTROL frames only and ignores every INIT. It then
chooses its epoch, sends INIT, with ack_epoch 0 if it has no receive
epoch, repeats it every CFG3 cycles and goes UP on the matching INIT_ACK.
The epoch rules are those of section 3.1 of the specification. The
transmit side of a port restarts on the events in the following table.

=============================================  ==========================================
Event                                          Seen by the neighbor
=============================================  ==========================================
core domain reset                              INIT after the quiet interval, every port
isolation and rejoin of port n                 no frames, then INIT after the quiet
                                               interval
PORT_CTRL disable or forced isolation          as isolation
neighbor's INIT with ack_epoch 0 while UP      INIT_ACK after the receive flush, then
                                               the engine's own INIT
=============================================  ==========================================

3.6 Transactions of an old epoch
--------------------------------

A neighbor may assume the points of section 3.7 of the specification.
Seen from the link, a restart of either transmit side abandons every
transaction the neighbor has outstanding on that link. Each of them was
executed once or not at all, and the engine sends no response to it after
its own INIT or INIT_ACK. A double error read twice from the engine's
replay buffer restarts both sides of the engine's port, and the INIT that follows
carries ack_epoch 0, so the neighbor restarts its transmit side as well. A
reset of the mem domain alone does not end an epoch. Its transactions are
ended as the specification, section 6.1, states.

4 Register bus as seen by the controller
========================================

4.1 Availability
----------------

The register bus, the reset sequencers, the port sequencers and the clock
monitors are in the sys domain, which is reset only while PLL B is
unlocked. No single-domain reset resets them, that of the core domain
included. Their state across each event is given in the following table.

=====================  ===============  ==============  ===============  ==========
Event                  SPI frames       CFG, control    Counters         Error log
=====================  ===============  ==============  ===============  ==========
PLL B unlocked         ignored, MISO    reset values    zero             emptied
                       not driven
core domain reset      served           kept            kept, except     kept
                                                        as noted below
mem, tx or rx reset    served           kept            kept, except     kept
                                                        as noted below
keyed reload           cut at restart   lost            lost             lost
=====================  ===============  ==============  ===============  ==========

A core reset clears the executor counters and restarts the SRAM
controller counters from up to 15, and a mem_clk reset can add false
counts to the SRAM controller counters. The port counters, MAC counters
included, are kept through every single-domain reset (``doc/registers.rst``,
section 6). A configuration register written
while the core domain is in reset keeps
the new value, and the units use it once they leave reset. STATUS bits 3:0
report the port sequencers, so they stay set through a core reset while
every link restarts.

4.2 Writes with an action
-------------------------

The writes that do more than store a value are listed in the following
table. Every other register is read and written as stored.

================  =====================================================
Register          Action of a write
================  =====================================================
IRQ_STATUS        clears the bits written as one
PORT_CTRL         a port that loses enable or gains forced isolation
                  drains and enters PHY_RESET
DOMAIN_RESET      starts one sequence for each bit written as one
RELOAD            0x524C4F44 starts the reload, other values nothing
WDOG_KICK         0x4B49434B restarts the watchdog count
SRAM_DELAY        one 25 ps tap move or a reload of the default delay
LOG_RPTR          releases the log entries below the written value
================  =====================================================

5 Requests that meet
====================

5.1 SRAM words
--------------

The executor issues one transaction at a time, and the SRAM controller
runs the commands in issue order. Scrub cycles are placed only between
commands, never inside a burst. The outcomes where accesses meet on one
word are given in the following table.

===============================================  ===============================================
Case                                             Outcome
===============================================  ===============================================
two ports write one word                         one after the other, whole, the order free
a read and another port's write of one word      the read sees all of the write or none of it,
                                                 the order free
requests of one link                             executed in the order received
request and response channel of one link         order free
a request sent after RESP_WR of a WRNP arrived   sees the write, because RESP_WR is sent only
                                                 once the write is in the SRAM pipeline
scrub write-back against a later write           write-back skipped when the write was issued
                                                 after the scrub read, the write's data stays
scrub write-back against a read                  the read returns the corrected word either way
read of a word with two errors                   its data bits returned with ST_UNCORR,
                                                 logged, never written back
===============================================  ===============================================

5.2 Lock
--------

The outcome of every request that meets the lock at a queue head is given
in section 4.3 of the specification, responses included, which the lock
does not apply to. The cases where the lock meets another source are given
in the following table. The holder is the port whose RDEX took the lock.

===============================================  ===============================================
Case                                             Outcome
===============================================  ===============================================
waiting request of another port                  waits at its queue head, other queues go on
scrub write-back inside the range                executes, it rewrites the same data
paired write issued after the lock timeout       refused, the timeout runs CFG4
                                                 cycles from the RDEX issue
flush or isolation of the holder's port          lock ended and logged once the port's reads
                                                 have drained and its queues are empty
mem domain reset                                 lock kept. An RDEX still waiting for data is
                                                 answered with ST_ABORTED, and its lock ends
                                                 with the paired write or at the timeout
core domain reset                                lock cleared with the rest of the core state
===============================================  ===============================================

5.3 Resets and isolation against work in flight
-----------------------------------------------

The outcome of each reset or flush for the work it meets is given in the
following table. A write whose SRAM cycles are cut may have been
performed wholly, in part or not at all.

======================  ======================  ===========================  ==========================
Event                   Queued transactions     Issued transactions          Frames
======================  ======================  ===========================  ==========================
rx[n] reset             kept                    kept                         port n receive FIFO lost,
                                                                             resent by the neighbor
tx reset                kept                    kept                         frames on the wire cut
                                                                             with a bad FCS, resent
                                                                             from the replay buffers
mem reset               kept, issued after the  as specification, section    kept
                        sequence                6.1
core reset              lost on every port      lost, SRAM burst cut         frames on the wire cut
                                                                             with a bad FCS, reorder
                                                                             and replay buffers lost,
                                                                             every link restarts
isolation of port n     lost, not executed      reads drained, no response,  reorder slots and replay
                                                writes performed whole       buffer of port n lost
INIT flush of port n    lost, not executed      as isolation                 reorder slots lost,
                                                                             replay buffer kept
======================  ======================  ===========================  ==========================

No command is replayed after any of these events, and no read is waited
for after them. The isolation or receive flush of one port never stalls
the other ports.

5.4 Register bus
----------------

The outcomes where a register access meets another event are given in
the following table.

===============================================  ===============================================
Case                                             Outcome
===============================================  ===============================================
SPI access during any single-domain reset        served normally (section 4.1)
PLL B losing lock during an SPI frame            frame lost, registers back to reset values
DOMAIN_RESET bit whose sequence is running       that bit ignored
several DOMAIN_RESET bits in one write           the sequences run together. This is not
                                                 tested, so start one at a time
IRQ_STATUS clear in the cycle its bit is set     the bit ends cleared, the event stays in the
                                                 error log
LOG_RPTR write in the cycle of a new entry       judged against LOG_WPTR before the entry,
                                                 which is kept
event while the log is full                      held pending at its source, IRQ_STATUS bit
                                                 16, no entry overwritten
second event of a source not yet logged          counted in LOG_LOST
WDOG_KICK in the tick of an expiry               the kick wins, no expiry
RELOAD key or watchdog reload during a reload    ignored
SRAM_DELAY write during a tap move               ignored
SRAM_DELAY write during SRAM traffic             reads during the move may be captured wrong
                                                 and flagged by SEC-DED, so write only while
                                                 the SRAM is idle
MDIOn write while port n is isolated             stored, the pins stay low until WAIT ends
PORT_CTRL change during DRAIN                    the drain ends first
===============================================  ===============================================

6 Verification
==============

The cases of section 5 are exercised by the tests in the following
table. Their status is kept in ``doc/design_review.rst``.

========================  ======================================================
Section                   Tests
========================  ======================================================
5.1 SRAM words            ``tests/cases/unit_mem`` (exec and sram benches),
                          top-level traffic cases
5.2 Lock                  ``unit_mem`` exec bench, ``tb_dr02``,
                          ``tb_two_rdex``, Murphi ``link_msg_lock``
5.3 Resets, isolation     ``tb_reset_core``, ``tb_reset_mem``, ``tb_reset_tx``,
                          ``tb_reset_rx1``, ``tb_dr06``, ``tb_dr07``,
                          ``unit_mem`` exec bench
5.4 Register bus          ``tests/cases/unit_top``, ``tb_spi``
========================  ======================================================

The following outcomes were read from the RTL and are covered by no
test: an IRQ_STATUS clear in the cycle of a new event, a LOG_RPTR write in
the cycle of a new entry, combined domain resets, an SRAM_DELAY move
during traffic, and a lock held across a mem reset.
