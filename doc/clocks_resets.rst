.. =====================================================================
..  clocks_resets.rst   Clock and reset plan, interface timing
.. =====================================================================

==========================================
Fabric receive engine clock and reset plan
==========================================

1 Clocks
========

The engine has seven clock domains. Clocks from different sources are
asynchronous to each other, and every crossing between them is a FIFO, a
synchronized single bit or a synchronized Gray count. The clocks are given
in the following table.

=============  =========  ====================  ===================================
Clock          Frequency  Source                Use
=============  =========  ====================  ===================================
ref_clk        25 MHz     oscillator, pin A4    PLL A and PLL B reference
rx_clk[0..3]   125 MHz    phy_rxc pins (PCLK)   MAC receive of each port
tx_clk         125 MHz    PLL A CLKOP           MAC transmit, RGMII TXC of all PHYs
mem_clk        150 MHz    PLL A CLKOS           SRAM controller and SRAM pins
core_clk       87.5 MHz   PLL B CLKOP           link, queues, execution, registers
=============  =========  ====================  ===================================

The SPI clock of the controller is not a clock domain. SCK, CS_N and MOSI
are sampled in core_clk (section 6).

2 PLLs
======

Both PLLs are EHXPLLL cells fed back from CLKOP. Their settings are given in
the following table.

=====  ========  =========  =========  =========  ======================
PLL    CLKI_DIV  CLKFB_DIV  VCO        Output     Divider, CPHASE
=====  ========  =========  =========  =========  ======================
A      1         5          750 MHz    CLKOP      6, 3 (tx_clk 125 MHz)
A                                      CLKOS      5, 3 (mem_clk 150 MHz)
B      2         7          612.5 MHz  CLKOP      7, 3 (core_clk 87.5 MHz)
=====  ========  =========  =========  =========  ======================

PLL B has the values that ``ecppll -i 25 -o 87.5`` computes. For PLL A,
``ecppll -i 25 -o 125 --clkout1 150`` chooses a 625 MHz VCO and gives
156.25 MHz on CLKOS, so its dividers were set by hand for a 750 MHz VCO,
which both outputs divide exactly. The PLL modules contain the EHXPLLL only
when SYNTHESIS is defined. In simulation the testbench drives the clock and
lock variables of the two PLL modules (sim_tx_clk, sim_mem_clk, sim_core_clk
and sim_locked) by hierarchical name.

3 Resets
========

3.1 Reset chains
----------------

Every domain has three reset synchronizer chains (module ``reset_sync``,
instances named ``<domain>_rst_tmr`` with copies c0, c1 and c2). Chain k is
set asynchronously by copy k of the source register of its domain and
released on the second clock edge of its domain after that copy clears,
and it drives rst[k], which resets copy k of every triplicated set of the
domain. An upset in one chain or one source copy therefore resets one
copy, which the other two rewrite on the next clock. The vote of the
three chains, registered once, is srst, the synchronous reset of the
unprotected registers of the domain. The reset sources of each domain are
given in the following table.

==========  ==========  ===================================================
Domain      Clock       Reset asserted while
==========  ==========  ===================================================
sys         core_clk    PLL B is not locked
core        core_clk    PLL B is not locked, or a core reset sequence runs
mem         mem_clk     PLL A is not locked, or a mem reset sequence runs
tx          tx_clk      PLL A is not locked, or a tx reset sequence runs
rx[n]       rx_clk[n]   port n is not in JOIN or UP (section 5), or an
                        rx[n] reset sequence runs
==========  ==========  ===================================================

The sys domain holds the register bus, the reset sequencers, the clock
monitors and the port sequencers. It is the core clock without the
register-requested core reset, so the register bus keeps its configuration
and can always be reached.

The sources of a domain are joined in a source register in core_clk
(module ``reset_source``, instances named ``<domain>_source_tmr``), whose
three copies have no voter. Copy k is loaded in every cycle from copy k of
the next state of the reset sequencer of its domain, and for rx[n] also of
the port sequencer, so it changes on the same edge as their state. The sys
source register is loaded with zero. Each source register is set
asynchronously while PLL A (mem, tx) or PLL B (sys, core, rx[n]) is not
locked and follows its input again from the first core_clk edge after the
lock, so the sys and core domains leave reset on the third core_clk edge
after PLL B locks. Every asynchronous set of a chain is therefore driven by
a flip-flop. A decode of the voted state is not used, because state bits
that change together reach it through separate voters, and the step from
PENDING (001) to QUIESCE (010) could then pass through RESET (011).

3.2 Single-domain reset
-----------------------

A write to DOMAIN_RESET starts the reset of one domain alone. The sequence
stops the core-side partner of every FIFO and handshake that the domain
touches, resets the domain together with both pointer sets of those FIFOs,
and releases it. Its steps change only at the end of a 16-cycle pass of the
sys prescaler (section 5), so a request waits in PENDING for at most 16
cycles. The steps are given in the following table.

=======  ======================================  ====================================
Step     Outputs                                 Ends at a pass end, when
=======  ======================================  ====================================
PENDING  busy only                               always (at most 16 cycles)
QUIESCE  quiesce                                 quiesce_done is high, or after 256
                                                 passes (4,096 cycles)
RESET    quiesce, flush, domain reset asserted   after one pass (16 cycles)
RELEASE  quiesce, flush, domain reset released   after two passes (32 cycles)
=======  ======================================  ====================================

In QUIESCE the partner stops issuing and ends every command that is
outstanding in the domain as the specification, section 6.1, states, so no
write is replayed and no read is waited for after the release. If
quiesce_done does not come within 4,096 cycles (46.8 us), the sequence goes
on and logs a quiesce timeout event. The flush is held through RELEASE, so
the FIFOs refuse transfers until both of their sides are out of reset, and
the first access after the sequence meets empty FIFOs on both sides. The
partner and FIFOs of each domain are given in the following table.

======  =====================================  =====================================
Domain  Partner in core_clk (quiesce)          Flushed FIFOs (core side)
======  =====================================  =====================================
core    none                                   all far sides see core in reset
mem     executor (mem_quiesce)                 command, write data, read data
tx      link transmitters (tx_quiesce)         tx FIFO of every port (tx_flush)
rx[n]   none                                   rx FIFO of port n (rx_flush[n])
======  =====================================  =====================================

A core reset ends every link epoch, so every port restarts its link with
INIT once the core domain is released.

A core reset also empties the tx FIFO of every port from its core side,
while ``mac_tx`` keeps running in tx_clk. The reset crosses to tx_clk in
the stop flag of the FIFO handshake, and the read side holds until both
sides are out of reset. ``mac_tx`` takes that hold as the loss of every
word it still owes. A frame already on the wire that still owed words is
sent at its full length with zero bytes and the complement of its FCS, so
the neighbor drops it, and a frame not yet started is not sent. The next
frame on the wire is then the first one written after the release (MAC
datasheet, section 1.5). The tx flush of a port in DRAIN is handled in
the same way.

4 Clock monitor
===============

One monitor measures the four rx_clk[n] in core_clk. Each port has a
4-bit Gray counter that runs in rx_clk[n] without a reset, so it counts
while its domain is held in reset. Its three copies cross to core_clk copy
by copy (``tmr_sync``). The ports take windows of 1,024 core cycles
(11.7 us) in turn, port n in the windows in which bits 11:10 of the sys
prescaler equal n. In its window, each core-side copy adds the difference
of successive samples of that port to one shared count. At 125 MHz a
window counts 1,024 x 125 / 87.5 = 1,463 edges. The result of each window
is given in the following table.

======  ===========  ==========  ============================================
Status  Count        Meaning     Typical cause
======  ===========  ==========  ============================================
0       below 8      stopped     PHY unpowered or in reset
1       8 to 1,389   slow        10 or 100 Mb/s (25 MHz counts 293)
2       1,390-1,536  in range    125 MHz within 5 %
3       above 1,536  fast        fault
======  ===========  ==========  ============================================

The 5 % band is wide against the 100 ppm of the PHY and the reference and
narrow against the 25 MHz and 2.5 MHz clocks of a PHY at a lower speed.
Each port is measured once every four windows, so a lost clock is reported
at most four windows (46.8 us) after it stops. The count saturates at
4,095.

The Gray counters keep their value through a reset of the sys domain,
but the core-side samples restart at zero. The first window after PLL B
locks, which is the window of port 0, can therefore count up to 15 edges
of a stopped clock and report port 0 as slow once.

5 Port isolation and rejoin
===========================

Each port has a sequencer (``port_ctrl``) in core_clk. A triplicated
16-bit prescaler in the sys domain gives a tick every 2^16 core cycles
(0.749 ms) and divides time into passes of 16 cycles. The sequencer changes
state only at the end of a pass, so it answers a change of its inputs
within 16 cycles. Its two tick timers (the PHY timer and the stable count)
are bit-serial. Each holds 16 bits that rotate by one place per cycle, and
each pass compares the value with its limit register bit by bit and adds a
tick where one is due. A write to CFG7, CFG8 or CFG9 therefore applies to a
timer that is already running. The states are given in the following
table.

=========  =====  ========  ========  =========  ====================================
State      Code   rx reset  PHY rst   port_off   Leaves when
=========  =====  ========  ========  =========  ====================================
PHY_RESET  0      held      asserted  yes        cfg_phy_reset_pulse ticks
WAIT       1      held      released  yes        clock in range for cfg_rx_stable
                                                 ticks (JOIN), or cfg_phy_retry
                                                 ticks (PHY_RESET)
JOIN       2      released  released  no         64 cycles (UP), clock lost (DRAIN)
UP         3      released  released  no         clock lost, disabled or forced
                                                 isolation (DRAIN)
DRAIN      4      held      released  no         flush_done, or 2^16 cycles
=========  =====  ========  ========  =========  ====================================

WAIT moves to JOIN only on a tick, so JOIN always starts just after a tick
and ends on the 64th cycle. DRAIN counts whole passes and always starts at
a pass boundary, so its limit is exactly 2^16 cycles.

The outputs in the table, port_up, rx_flush and tx_flush are held in a
triplicated register that is loaded from the decode of the next state, so
they change on the same clock edge as the state and every unit sees them
straight from a voter. An input that changes just after a pass end is
taken at the next one, and the state and the outputs change on the edge
16 cycles after the input did. The limit bit that a pass compares in each
cycle is registered one cycle ahead from CFG7 to CFG9 with the prescaler
decodes, so a write reaches the comparison one cycle later.

port_flush is asserted in every state but UP. In DRAIN the receive domain
is already held in reset and the rx FIFO is flushed on both sides, and the
link receiver, sorter, link transmitter, credit manager and executor drain
their part of the port. The flush that these units see is registered once
more at the top level, joined with the receive flush that an accepted INIT
asks for, and is also loaded from the next state of the sequencer.
flush_done is the AND of their five answers. Only
then are the RGMII, MDC and MDIO outputs driven low and the PHY reset
asserted. The reset is released on a timer because a PHY in reset gives no
RXC, and the port waits in WAIT for a stable 125 MHz RXC, which a PHY gives
only once autonegotiation has reached 1000 Mb/s. If that does not happen
within cfg_phy_retry ticks, the PHY reset is pulsed again. When port_flush
falls on entry to UP, the link transmitter restarts the link with INIT.
Every port starts in PHY_RESET after configuration, and a disabled port
stays there.

6 SPI timing budget
===================

SCK, CS_N and MOSI pass through two synchronizer stages in core_clk, and a
rising SCK edge is detected one cycle later. MOSI is sampled with the same
delay as SCK. MISO is launched in the cycle after the detected rising edge,
so each bit has a whole SCK period to reach the controller before the next
rising edge. The setup budget is given in the following table.

==================================================  ========
Term                                                Time
==================================================  ========
Sampling uncertainty, one core cycle                11.4 ns
Second synchronizer stage and edge detect           22.9 ns
MISO register to pad (assumed)                      6.0 ns
Board flight, both ways (assumed)                   2.0 ns
Controller MISO setup (assumed)                     5.0 ns
Total                                               47.3 ns
==================================================  ========

The SCK period must exceed 47.3 ns, a limit of 21.1 MHz. The rated maximum
is 16 MHz (62.5 ns), which leaves 15.2 ns. MISO changes no earlier than two
core cycles (22.9 ns) after the rising edge that the controller sampled on,
which covers any controller hold time. SCK high and low must each last at
least 25 ns (two core cycles plus margin) so that no level is missed, and
CS_N must be high for at least 50 ns between frames.

A read request is made in the cycle in which the last address bit is
taken, and the register bus answers ten core cycles (114 ns) later. The
first data bit is launched eight SCK periods after that bit, at least
500 ns at 16 MHz, so the answer is always in place. Two read requests are
at least 24 SCK periods (1.5 us, 131 core cycles) apart.

7 SRAM interface timing budget
==============================

Address, control and write data leave I/O registers on the rising edge of
mem_clk. The SRAM clock is forwarded through an ODDRX1F with D0 low and D1
high, so it is mem_clk inverted, and the SRAM samples the outputs half a
cycle after they leave. Read data is taken in the input register of each DQ
pin on the rising edge of mem_clk, after a DELAYF trim that is common to
the pins and set through SRAM_DELAY. The one exception, sram_dq[71], is
described at the end of this section. The figures used are given in the
following table. Every figure is assumed: the SRAM part is not chosen and
the ECP5 input and output figures are not yet taken from a timing report.

==========================================  ==================  ==============
Figure                                      Value               Source
==========================================  ==================  ==============
mem_clk period T                            6.67 ns             design
SRAM clock to output tCO                    3.0 ns              assumed SRAM
SRAM output hold tDOH                       1.3 ns              assumed SRAM
SRAM input setup tS                         1.4 ns              assumed SRAM
SRAM input hold tH                          0.4 ns              assumed SRAM
SRAM clock to high Z tCHZ                   3.0 ns              assumed SRAM
Board flight, each way                      0.5 ns              assumed board
FPGA output register to pad                 3.0 to 4.5 ns       assumed FPGA
Skew between output pins                    0.3 ns              assumed FPGA
Input register sampling point after edge    1.0 to 2.0 ns       assumed FPGA
Input register setup, hold                  0.3 ns              assumed FPGA
DELAYF range                                0 to 3.2 ns         128 x 25 ps
==========================================  ==================  ==============

Writes, address and control: the clock and the data leave through the same
kind of I/O register and the same flight, so only the pin skew separates
them. Setup at the SRAM is T/2 - 0.3 = 3.03 ns against tS = 1.4 ns, a margin
of 1.63 ns. Hold is also 3.03 ns against tH = 0.4 ns, a margin of 2.63 ns.

The DQ output enables are I/O registers as well, and their inputs must
reach pins on both the top and the bottom edge in one cycle. ``sram_ctrl``
raises ``dq_oe`` exactly two cycles after it lowers ``sram_we_n`` (SRAM
controller datasheet, section 3), and ``sram_io`` closes the data gate at
park two cycles after the control gate, so the enable of each edge is
known one cycle early from the gated WE#. ``sram_io`` registers that value
in a triplicated register and then in one fabric register for each group
of six pins, twelve in all, and each of these feeds its enable I/O
registers with no LUT between, so no single register or LUT drives
enables on both edges. The placer is free to put the group registers anywhere,
and in the pin-level runs the two groups on the bottom edge are placed
nearer the middle, about 5 ns of routing from their pins. The group
registers are set by mem_rst, as ``dq_oe`` is cleared, so the enables turn
on and off at the edges that ``dq_oe`` gives. In simulation every group is
compared with ``dq_oe`` at each edge.

Reads: counted from the mem_clk edge n at which an address leaves its I/O
register, the SRAM samples it at n + T/2 plus output delay and flight, and
drives its data after its second following edge. At the FPGA pads the data
is valid from n + 2T + 11.83 ns (3.33 + 4.5 + 0.5 + 3.0 + 0.5) at the
latest to n + 2T + 15.30 ns (3.33 + 3.0 + 0.5 + 6.67 + 1.3 + 0.5) at the
earliest, a window of 3.47 ns. The input register samples the pads at the
edge n + 4T = n + 2T + 13.33 ns plus 1.0 to 2.0 ns, less the DELAYF value d.
Setup and hold of that register then require 12.13 <= 14.33 - d and
15.33 - d <= 15.00, so d from 0.33 ns to 2.20 ns works and d = 1.3 ns
(52 taps) centers the sample with 0.9 ns on each side. The DELAYF of
``sram_io`` resets to 52 taps, and SRAM_DELAY trims it from there. Capture
on a falling
edge would need d of 3.7 ns or more, beyond the DELAYF range, which is why
the forwarded clock is inverted rather than the capture edge.

The read data of the address that left its I/O register at edge n is
therefore in the input registers after edge n + 4 and is taken by the SRAM
controller at edge n + 5. The simulation branch of ``sram_io`` has one
extra register in the read path so that dq_in has the same latency in
simulation, where the SRAM model responds without delay.

Pin T3, which carries sram_dq[71], has no I/O logic in the device database
(pin and bank plan, section 2), so that bit has fabric registers and no
DELAYF. Its extra delay x is the routed delay of a fabric path less that of
the I/O cell it replaces, with the fabric register clock assumed to arrive
like the I/O register clock and the 0.3 ns pin skew kept. The three
cells are held in the logic rows next to the pin (X17 to X19, Y92 and
Y93, with the pin at X18/Y95), the data register in X18/Y93/SLICEA, and
each path has its own launch edge.

The data register launches on the falling edge, half a cycle before the
I/O registers, and drives the pad through one LUT. Its value for edge n
therefore leaves at n - T/2 and is sampled by the SRAM at n + T/2. Setup
requires T - 0.3 - x >= tS, so x <= 4.97 ns. The next value leaves at
n + T/2 + x, and hold requires x - 0.3 >= tH, so x >= 0.70 ns. The
register takes dq_out[71] from a controller register half a cycle after
that register is clocked, so this internal path has T/2 = 3.33 ns.

The enable register launches on the rising edge with the I/O registers.
Write data of edge m is sampled at m + T/2, and the driver must be on by
then, so T/2 - 0.3 - x >= tS and x <= 1.63 ns. A write is issued no
sooner than two cycles after a read (``TURNAROUND = 1``), so for a read
whose address leaves at edge n the first write data leaves at n + 4. The
SRAM drives that read after the clock edge at n + 2.5T and releases DQ
at most tCHZ after the edge at n + 3.5T, which reaches it after the output
delay and 0.5 ns of flight. The driver of sram_dq[71] turns on at
n + 4T plus the output delay and x, so it never drives with the SRAM if
x >= 0.5 + tCHZ + 0.3 - T/2 = 0.47 ns. A falling-edge enable with the
routed x of about 1 ns would turn on 2.8 ns too early. When the bus turns
the other way, the driver releases DQ x later than the I/O pins, and a
read issued right after the last write is driven no sooner than
T/2 + 0.5 ns after the I/O pins release it, so x <= 3.53 ns, which the
setup bound already covers.

Note that the I/O-register pins turn on with x = 0, so with tCHZ = 3.0 ns
they overlap the release of a read by up to 0.47 ns. They are clear of it
only for tCHZ <= 2.53 ns or with a second turnaround cycle, which would
also let sram_dq[71] launch its enable on the falling edge.

The capture register takes the pad through three LUTs in place of the
trim, and the read window above needs its input delay to exceed that of
an I/O register (0.60 ns) by 0.33 ns to 2.20 ns. The bounds are given in
the following table.

==========================  ============  =====================
Path of sram_dq[71]         Launch edge   Allowed extra delay x
==========================  ============  =====================
pad to capture register     rising        0.33 to 2.20 ns
data register to pad        falling       0.70 to 4.97 ns
enable register to pad      rising        0.47 to 1.63 ns
dq_out to data register     rising        below 3.33 ns
==========================  ============  =====================

The pin-level check (``make -C tests/cases/unit_top dq71``) places and
routes ``sram_io`` alone on these pins with the cells held next to T3. The
extremes of x, and of the routed delay of the internal path, on seeds 1
to 4 are given in the following table.

==========================  ==============  ==============
Path of sram_dq[71]         Routed figure   Least margin
==========================  ==============  ==============
pad to capture register     1.58-1.67 ns    0.53 ns
data register to pad        1.45-1.78 ns    0.75 ns
enable register to pad      0.94-1.15 ns    0.47 ns
dq_out to data register     0.91 ns         2.42 ns
==========================  ==============  ==============

Without the hold the same netlist on seed 1 gives 4.34, 5.34 and 4.69 ns
for the first three paths, so the figures hold only where the placement
keeps the cells at the pin. The bit is a SEC-DED check bit, so a wrong
value in it alone is corrected on every read, which hides a fault but uses
up the correction of that word.

8 RGMII timing budget
=====================

Both directions use the internal delays of the PHY (RGMII-ID), so the
FPGA receives data centered on RXC and sends data edge aligned with TXC.
The PHY must be strapped for this mode, because no management access is
possible before its RXC is in range. A 90-degree transmit clock was not
chosen because it needs a further PLL output and global clock, and
because TXC and TXD from identical ODDRX1F cells on one clock have the
smallest skew the device can give. Figures marked (a) are assumed and must
be replaced by the PHY datasheet, the ECP5 datasheet for speed grade 8 and
the board layout.

The receive budget at the FPGA pins is given in the following table.

==========================================  =========  =========
Item                                        Setup ns   Hold ns
==========================================  =========  =========
RGMII v2.0 receiver window (TsetupR,        1.00       1.00
TholdR)
board skew RXC to RXD, RX_CTL (a)           -0.10      -0.10
IDDRX1F capture, centered, PCLK pin (a)     -0.52      -0.52
margin                                      0.38       0.38
==========================================  =========  =========

The capture figures assume the centered GDDRX1 input of the datasheet with
its default input delay. ``rgmii_rx_io`` sets only the DELAYG tap count
(``DELAY_TAPS``, default 0, about 25 ps per tap (a)), so the tap count
that gives those figures must be found on the board. Each tap adds to the
hold margin and takes from the setup margin.

The transmit budget at the PHY pins is given in the following table. The
PHY requires TXD and TX_CTL within TskewT of TXC in RGMII-ID mode.

==========================================  =========
Item                                        ns
==========================================  =========
RGMII v2.0 TskewT allowed                   +/-0.50
ODDRX1F to ODDRX1F skew, same bank (a)      +/-0.20
board skew TXC to TXD, TX_CTL (a)           +/-0.10
margin                                      0.20
==========================================  =========

9 Clock domain crossings
========================

The crossings outside the data FIFOs are given in the following table.
The data FIFOs (receive FIFO, tx FIFO, command, write data and read data
FIFOs and the SRAM event FIFO) are ``async_fifo`` or ``lut_fifo``
instances, whose triplicated Gray pointers cross copy by copy
(microarchitecture, section 2.3).

=============================  ==========  ==========  ===============================
Signal                         From        To          Synchronizer
=============================  ==========  ==========  ===============================
rx clock Gray count (4 bits)   rx_clk[n]   core_clk    tmr_sync, Gray coded
SCK, CS_N, MOSI                pins        core_clk    tmr_sync
park                           core_clk    mem_clk     tmr_sync
park_done                      mem_clk     core_clk    tmr_sync
cfg_scrub_interval (16 bits)   core_clk    mem_clk     tmr_sync, quasi-static
port_off                       core_clk    tx_clk      tmr_sync in ``mac_tx``
MAC event counts (3-bit        rx_clk[n],  core_clk    two registers, Gray coded
Gray, one per counter)         tx_clk
SRAM counters (4-bit Gray)     mem_clk     core_clk    two registers, Gray coded
reset chain sources            core_clk    every       reset_sync, asynchronous
                                                       assertion only
PLL lock                       PLL         core_clk    reset source register,
                                                       asynchronous assertion only
MDIO input                     pin         core_clk    two registers
SRAM delay request, load, up   core_clk    mem_clk     tmr_sync, four-phase handshake
SRAM delay done, limit flag    mem_clk     core_clk    tmr_sync
=============================  ==========  ==========  ===============================

The SRAM delay request is raised with its load and up bits in one core
cycle, and the mem_clk side acts one cycle after it first sees the
request, so the two bits have settled by then. MOVE, LOADN and DIRECTION
of the 71 DELAYF cells come from plain mem_clk registers and change only
while the handshake is busy. They are not voted, because a voter output
can glitch and DELAYF steps on the falling edge of MOVE.

Each Gray count changes at most one bit per source cycle, and its routed
skew must stay below one period of the faster clock. The crossing check of
the flow (flow document, section 6) bounds the ``tmr_sync``, FIFO and Gray
count classes. It knows a counter crossing by its first register, which is
named ``gray_meta`` in ``mac_stat_cross`` and in ``sram_ctrl``, and bounds
its routed delay by one period of the faster clock less 1 ns. A change of
cfg_scrub_interval can be sampled torn for one mem_clk cycle, which at most
spaces one scrub read wrongly.

10 Verification
===============

``tests/cases/unit_top`` runs the reset controller, register bus and SRAM
pins in Verilator with seven independent clocks. It checks the SPI budget of
section 6 at 16 MHz against a random SCK phase and shows the check failing
at 40 MHz, the upset of one reset chain or one copy of the mem source
register masked and of two chains not, the mem reset sequence order with
every mem chain set on the edge that enters RESET and held for one pass,
the isolation, PHY reset retry at 25 MHz and rejoin of one port while the
others stay up, and the keyed reload with the SRAM parked before reload_n
falls. The same bench checks that each SRAM_DELAY write gives exactly one
MOVE or LOADN pulse of one mem_clk cycle, with DIRECTION steady across it,
and that the limit flag reads back at tap 127. The SRAM
timing of section 7 is checked by no run, except the sram_dq[71] paths,
which the pin-level check of that section reads from routed designs.
