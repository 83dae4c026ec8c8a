.. =====================================================================
..  registers.rst   Register map of the SPI register bus
.. =====================================================================

===================================
Fabric receive engine register map
===================================

1 Access
========

The spacecraft controller reaches the registers through an SPI slave in
mode 0 (SCK idle low, data sampled on the rising edge), most significant
bit first. Every address selects one 32-bit register. A frame starts with
CS_N falling and carries a command byte and a 16-bit address, followed by
the data. The frames are given in the following table.

=====  =======  =======  ==================================================
Frame  Command  Bits     Layout after the address
=====  =======  =======  ==================================================
Write  0x02     56       32 data bits on MOSI
Read   0x03     64       8 dummy bits, then 32 data bits on MISO
=====  =======  =======  ==================================================

A write takes effect after its last data bit, and a frame that ends early
writes nothing. MISO is driven only while CS_N is low. SCK may run up to
16 MHz, and its high and low times must each be at least 25 ns. The budget
behind these limits is in ``doc/clocks_resets.rst``, section 6.

Configuration registers are triplicated, so a single upset never changes
their value. Counters are not protected. Reserved bits read as zero and
should be written as zero.

2 Register summary
==================

The registers are listed in the following table. Access RW is read and
write, R is read only, W is write only (reads return the value given in
section 3), and W1C bits are cleared by writing one.

=============  ================  ======  ============  ====================================
Address        Name              Access  Reset         Content
=============  ================  ======  ============  ====================================
0x0000         ID                R       0xFAB501xx    design, version, image
0x0001         STATUS            R       varies        ports, clocks, PLLs, sequences
0x0002         PORT_STATE        R       0x00000000    port sequencer states
0x0003         IRQ_STATUS        W1C     0x00000000    interrupt causes
0x0004         IRQ_ENABLE        RW      0x00000000    interrupt enables
0x0005         PORT_CTRL         RW      0x0000000F    port enable and forced isolation
0x0006         DOMAIN_RESET      W       0x00000000    single-domain reset requests
0x0007         RELOAD            W       0x00000000    keyed fallback reload
0x0008         WDOG_CTRL         RW      0x00000000    watchdog enable and action
0x0009         WDOG_INTERVAL     RW      0x00000537    watchdog interval, ticks
0x000A         WDOG_KICK         W       0x00000000    watchdog key
0x000B         SRAM_DELAY        W       0x00000000    SRAM read capture trim
0x000C-0x000F  MDIO0-MDIO3       RW      0x00000000    PHY management lines, one per port
0x0010-0x0019  CFG0-CFG9         RW      section 4     timers and limits
0x0020         LOG_WPTR          R       0x00000000    error log write pointer
0x0021         LOG_RPTR          RW      varies        error log read pointer
0x0022         LOG_HIGH          R       -             entry at LOG_RPTR, bits 63:32
0x0023         LOG_LOW           R       -             entry at LOG_RPTR, bits 31:0
0x0024         LOG_LOST          R       0x00000000    events lost
0x0028-0x002B  CLOCK0-CLOCK3     R       -             clock monitor of each port
0x0100-0x020F  STAT              R       0x00000000    statistics counters, section 6
=============  ================  ======  ============  ====================================

3 Register fields
=================

3.1 ID and status
-----------------

The identity and status fields are given in the following table.

==========  =======  ==================================================================
Register    Bits     Field
==========  =======  ==================================================================
ID          31:16    design identifier, 0xFAB5
ID          15:8     version, 0x01
ID          7:0      image, 0x00 flight, 0x01 fallback
STATUS      3:0      port n up (sequencer in UP)
STATUS      7:4      port n receive clock in range
STATUS      8        PLL A locked
STATUS      9        PLL B locked
STATUS      10       watchdog expired
STATUS      11       reload failed (IRQ_STATUS bit 17)
STATUS      18:12    single-domain reset running, bits as DOMAIN_RESET
STATUS      19       error log not empty
PORT_STATE  4n+2:4n  state of port n: 0 PHY_RESET, 1 WAIT, 2 JOIN, 3 UP, 4 DRAIN
CLOCKn      11:0     rx_clk[n] edges in the last window of 1,024 core cycles
CLOCKn      13:12    0 stopped, 1 slow, 2 in range, 3 fast
==========  =======  ==================================================================

3.2 Interrupts
--------------

irq_n is low while any bit of IRQ_STATUS is set together with its bit in
IRQ_ENABLE. Both registers have the fields given in the following table.

======  ===============================================================
Bits    Cause
======  ===============================================================
0       watchdog expired
1       uncorrectable ECC error logged
2       corrected ECC error logged
3       other event logged (kinds 5 to 7 and 9 to 14 of section 5)
7:4     port n isolated (left UP)
11:8    port n PHY reset pulsed again after the retry timeout
15:12   port n drain timed out
16      an event waited while the error log was full
17      reload failed: reload_n was low for 749 us without a restart
======  ===============================================================

3.3 Port and domain control
---------------------------

PORT_CTRL bits 3:0 enable ports 0 to 3, and bits 7:4 force ports 0 to 3
into isolation. A disabled or forced port drains and then holds its PHY in
reset. DOMAIN_RESET bits start one single-domain reset each: bit 0 core,
bit 1 mem, bit 2 tx, bits 6:3 rx[0] to rx[3]. A read returns the sequences
still running. The sequence is given in ``doc/clocks_resets.rst``, section
3.2.

MDIOn drives the management lines of PHY n directly: bit 0 MDC, bit 1 MDIO
output value, bit 2 MDIO output enable. Bit 3 reads the MDIO pin. While
port n is isolated its MDC and MDIO are driven low whatever the register
holds.

3.4 Watchdog
------------

The watchdog counts ticks of 2^16 core cycles (0.749 ms). WDOG_CTRL bit 0
enables it, and bit 1 makes an expiry start the fallback reload. Writing
0x4B49434B to WDOG_KICK restarts the count. The watchdog expires when the
count passes WDOG_INTERVAL (reset value 1,335 ticks, 1.0 s), which sets
IRQ_STATUS bit 0 and logs an event. A read of WDOG_KICK returns the count
in bits 15:0 and the expired flag in bit 16. Disabling the watchdog clears
both.

3.5 Fallback reload
-------------------

Writing 0x524C4F44 to RELOAD starts the reload, and any other value is
ignored. The register bus first parks the SRAM: the SRAM I/O registers
force CE#, WE# and OE# high and disable the DQ outputs once the SRAM
cycles already issued are complete. When the park is in place (nine mem_clk
cycles after it is seen in mem_clk), or after 4,096 core cycles, reload_n
is driven low, which pulls PROGRAMN low and makes the device load the image
at its next boot address. If the device has not restarted after 749 us,
reload_n is released, the SRAM is unparked, and IRQ_STATUS bit 17 is set.
A read of RELOAD returns the state: 0 idle, 1 parking, 2 reload_n low.

3.6 SRAM capture trim
---------------------

A write to SRAM_DELAY moves the DELAYF of the 71 DQ inputs that have one
(sram_dq[70:0]). Bit 2 reloads the default delay, otherwise bit 0 moves it
exactly one 25 ps tap, up when bit 1 is one and down when it is zero. Each
write that sets bit 0 or bit 2 gives one MOVE or LOADN pulse of one mem_clk
cycle, within 5 core cycles of the write. The request is answered through
mem_clk and back in at most 20 core cycles (229 ns), and a write made
before then is ignored. The SPI framing never allows that, because a write
frame of 56 bits takes 3.5 us at 16 MHz. Writes should be made only while
the SRAM is idle. A read returns bit 1 of the last accepted write in bit 1,
where it was written, and the DELAYF limit flag in bit 3. The limit flag is
set when the delay stands at tap 127 and the last direction was up, or at
tap 0 and the last direction was down, and it is read back within 5 core
cycles of the move. Bits 0 and 2 read as zero.

The default delay is 52 taps (1.3 ns). It is set at configuration and
reloaded by bit 2, and it places the read sample in the centre of the
capture window of the SRAM timing budget (clock and reset plan, section
7), 0.97 ns from its early edge and 0.90 ns from its late edge.

4 Configuration registers
=========================

The configuration registers hold the timers and limits of the units as
their cfg_* inputs. Each is 16 bits wide in bits 15:0. They are given in the
following table.

=======  ======  ===================  =======  =========  ===================================
Address  Name    Output               Reset    Unit       Meaning
=======  ======  ===================  =======  =========  ===================================
0x0010   CFG0    cfg_replay_timeout   8,750    cycles     resend of the oldest frame
0x0011   CFG1    cfg_keepalive        875      cycles     CONTROL frame after a quiet link
0x0012   CFG2    cfg_ctrl_gap         175      cycles     gap after a CONTROL frame is queued
0x0013   CFG3    cfg_init_interval    17,500   cycles     QUIET length and INIT repeat
0x0014   CFG4    cfg_lock_timeout     43,750   cycles     lock timeout, 0 for none
0x0015   CFG5    cfg_age_limit        16       grants     arbitration age limit, 0 for none
0x0016   CFG6    cfg_scrub_interval   255      mem_clk    cycles between scrub reads, 0 stops,
                                                          at least 12, or 14 after a write-back
0x0017   CFG7    cfg_phy_reset_pulse  14       ticks      PHY reset pulse
0x0018   CFG8    cfg_phy_retry        5,340    ticks      PHY retry timeout
0x0019   CFG9    cfg_rx_stable        14       ticks      RXC stable before rejoin, 0 as 1
=======  ======  ===================  =======  =========  ===================================

Cycles are core_clk cycles (11.43 ns) unless marked, and a tick is 2^16 core
cycles (0.749 ms). The values are derived in the specification, sections
6.2, 7.3 and 8.6. CFG6 crosses to mem_clk bit by bit through a
synchronizer, so a write can be seen torn for one mem_clk cycle, which at
most spaces one scrub read wrongly.

5 Error log
===========

The error log holds 512 entries of 64 bits in one SEC-DED protected block
RAM pair. Every source holds one pending event, and the log takes one
pending event per cycle, lowest source first. A pending event waits while
the log is full and sets IRQ_STATUS bit 16. An event that arrives while its
source still holds one is counted in LOG_LOST and is not logged. Every such
event counts once, also when several sources lose one in the same cycle.
The log never overwrites an entry that has not been read.

Events are registered where they enter the register bus, so an event
becomes pending one cycle after its source raised it. The entry is written
to the log RAM, and IRQ_STATUS bits 1 to 3 are set, one cycle after the
event is granted, and LOG_WPTR advances with the grant. LOG_LOST rises
three cycles after the loss. An entry is therefore in the log RAM one
cycle after LOG_WPTR passes it, long before the next SPI read, which comes
at least 131 core cycles later (``doc/clocks_resets.rst``, section 6).

LOG_WPTR and LOG_RPTR are 10-bit pointers with a wrap bit above the 512
entries, both reset to zero, and the log is empty when they are equal.
LOG_HIGH and LOG_LOW return the entry at LOG_RPTR, and bit 31 of LOG_RPTR
reads as one if that entry had an uncorrectable error in the log RAM.
While the log is empty, LOG_HIGH, LOG_LOW and bit 31 show whatever word
the log RAM holds at LOG_RPTR and have no meaning, so bit 31 has no fixed
reset value. Writing LOG_RPTR releases the entries before the written
value. A value past LOG_WPTR sets LOG_RPTR to LOG_WPTR.

The log RAM is corrected on every read and scrubbed. The scrub reads one
word every 256 core cycles through the read port, so a pass of the 512
words takes about 512 x 260 cycles (1.5 ms). A word with a single error
is written back corrected in the next cycle in which no entry is logged,
unless an entry was logged at that address after the scrub read, because
that entry is newer. A word with a double error is left as it is and is
flagged when it is read. The entry at LOG_RPTR is held in a register, so a
scrub read never changes what LOG_HIGH and LOG_LOW return. Scrub
corrections are neither logged nor counted. The entry format is given in
the following table.

=====  ==========================================================
Bits   Field
=====  ==========================================================
63:60  kind (table below)
59:56  qualifier: port, or domain for a quiesce time-out
55:48  source
47:28  SRAM word address, the counter number for ECC counters, or the
       statistics index for the counter RAM
27:0   time in units of 256 core cycles (2.93 us)
=====  ==========================================================

The kinds are given in the following table.

====  ==========================================================  ==================
Kind  Event                                                       Qualifier, address
====  ==========================================================  ==================
1     corrected ECC error (scrub write-back, or ECC counter)      port, address
2     uncorrectable ECC error                                     port, address
5     port left UP (isolation)                                    port, zero
6     PHY reset pulsed again after the retry timeout              port, zero
7     port drain timed out                                        port, zero
8     watchdog expired                                            zero, zero
9     single-domain reset went on without quiesce_done            domain, zero
10    lock ended without its paired write (overlap, timeout,      holder port, first
      flush)                                                      locked word
11    posted paired write refused because its lock had ended      port, address
12    transaction dropped (request with an uncorrectable header   port, address
      word 1, unknown response command)
13    posted write ended by a mem_clk reset before the SRAM       port, first word
      controller confirmed it                                     address
14    response received with a status other than ST_OK (written   port, response
      to the SRAM as usual)                                       addr field
====  ==========================================================  ==================

The domain of kind 9 is numbered as the DOMAIN_RESET bits (0 core, 1 mem,
2 tx, 3 + n rx[n]). The sources of the flight image are given in the
following table.

========  ==================================================================
Source    Unit
========  ==================================================================
0         watchdog
1         SRAM controller and scrubber
2 to 5    port sequencer of port 0 to 3
6         single-domain reset sequencer
7 to 30   ECC counters of port n at 7 + 6n: mac_tx single, link_rx single,
          mac_tx double, link_rx double, sorter double, link_tx replay
          double; the address field gives the counter number 0 to 5
31        executor
32        statistics counter RAM, uncorrectable word (kind 2), qualifier
          the port of the index
========  ==================================================================

An ECC counter event is taken from the event pulses that the unit reports
to the counter bank (section 6), so the log and the counter see the same
events. Events of one counter that fall in the same core cycle give one
entry (a lost slot length and a dropped frame in link_rx, or two mac_tx
events that cross to core_clk together). A mac_tx event is logged when it
reaches core_clk, and one that reaches it while the core domain is in reset
is neither counted nor logged.

The executor holds its events in three pending slots (lock, issue and
response engine) and sends one per cycle, so events that occur in the same
cycle reach the log one after the other. They are counted in LOG_LOST
only when source 31 still holds one, as for every other source.

6 Statistics
============

The statistics are 32-bit wrapping counters, read at 0x0100 plus an
index. They are not protected against upsets. Port n uses the indices
64n to 64n + 35, given in the following table, and indices that hold no
counter read as zero.

=======  ==============================================================
Index    Counters of port n
=======  ==============================================================
0-1      mac_rx: aborts, preamble errors
3-6      mac_tx: underruns, format errors, ECC single, ECC double
8-19     link_rx: frames, FCS, length, alignment, bad header, ECC single,
         ECC double, wrong epoch, accepted, duplicate, out of window, nak
20-25    sorter: requests, responses, stalls, bad transactions, ECC double,
         discarded
26-33    link_tx: data frames, nak resends, timeout resends, control
         frames, init frames, protocol errors, dropped responses, replay
         ECC double
34-35    credit_mgr: control frames due, refused releases
=======  ==============================================================

The shared counters follow at the indices in the following table.

=======  ==============================================================
Index    Counters
=======  ==============================================================
256-265  executor: issued, reads, writes, responses, locks, locks ended,
         paired writes refused, bad commands (unknown response commands
         included), aborted, uncorrectable
266-271  sram_ctrl: single errors, double errors, scrub write-backs,
         scrub passes, read data overflow, events dropped
=======  ==============================================================

The address of counter i of port n is 0x0100 + 64n + i. Addresses up to
0x02FF that hold no counter read as zero. Each counter is described in the
datasheet of its unit.

The port counters are kept in one SEC-DED block RAM pair by the counter
bank of the register bus (statistics counter bank datasheet). The units
report events, and the bank adds them to the RAM words. A read of a port
counter is exact. It returns every event that reached the bank up to four
core cycles after the read request, which the SPI slave makes in the core
cycle in which it takes the last address bit, and none later. Events
reach the bank one cycle after they occur in the core units. A MAC event
raises its count on the second MAC clock edge after it occurs and reaches
the bank after the third or fourth core clock edge that follows (MAC
datasheet, section 3). Every register read is answered ten core cycles
after the request.

The port counters are cleared only by a reset of the sys domain. A
single-domain reset of core, mem, tx or rx[n] does not clear them, and the
reset itself adds no count. A unit reports no events while it is held in
reset, and ``mac_rx`` discards without a count a burst that is running on
RX_DV when the rx[n] domain is released. MAC events that reach core_clk
while the core domain is in reset are lost.

What the traffic does around a reset is counted as it happens. The
receive FIFO of port n refuses frames from the start of an rx[n] reset
sequence to the end of its RELEASE step, for the 64 cycles of JOIN, and
while the core domain is in reset. A frame that ``mac_rx`` sees refused
at its SFD or at a word is an rx abort (MAC datasheet, section 3), unless
the core domain is in reset when its event crosses. A core reset ends the
link epochs, so the INIT frames of the restart, the resends and the
frames of the old epoch that follow are counted by the link units as
usual. A core reset also empties the tx FIFO of every port from its core
side. A frame that ``mac_tx`` has started is then sent at its full length
with a complemented FCS, which the neighbor counts as an FCS error, and is
counted neither as an underrun nor as a format error.

A port counter that meets an uncorrectable RAM error is logged (section 5)
and goes on from a wrong value. One upset in the counter bank changes at
most one counter or one read answer (statistics counter bank datasheet,
section 6).

The shared counters are 32-bit registers in their units. The executor
counters are cleared while the core domain is in reset. The SRAM
controller counters cross as 4-bit Gray counts that are summed in
core_clk, and after a core reset each starts again from up to 15. A
mem_clk reset sets the Gray counts to zero in one step that can change
several bits at once. A sample taken between those bits adds a second
step, so each counter can gain up to 30 false counts.
