.. =====================================================================
..  pins.rst   Pin and bank plan, configuration and dual boot
.. =====================================================================

==============================
Fabric receive engine pin plan
==============================

1 Bank plan
===========

The design uses 165 of the 205 user I/O of the LFE5U-85F-8BG381. The bank
voltages are fixed by the board. The top and bottom banks run at 3.3 V and
carry the SRAM data, and the left and right banks run at 2.5 V and carry the
SRAM address and control, the four RGMII PHYs and the controller interface.
The use of each bank is given in the following table.

====  ============  =====  ====  ====  =============================================
Bank  Side          VCCIO  Pins  Used  Use
====  ============  =====  ====  ====  =============================================
0     top           3.3 V  27    27    sram_dq[26:0]
1     top           3.3 V  33    33    sram_dq[59:27]
8     bottom        3.3 V  13    13    sram_dq[71:60], flash chip select
7     left, upper   2.5 V  32    26    SRAM clock, address and control, ref_clk
6     left, lower   2.5 V  33    30    PHY 0 and PHY 1
3     right, lower  2.5 V  33    30    PHY 2 and PHY 3
2     right, upper  2.5 V  34    6     SPI, interrupt, reload
====  ============  =====  ====  ====  =============================================

Every RGMII receive clock enters on a primary clock pin: phy_rxc[0] on
PCLKT6_0, phy_rxc[1] on PCLKT6_1, phy_rxc[2] on PCLKT3_0 and phy_rxc[3] on
PCLKT3_1. The receive data and control of both PHYs of a bank are placed in
the rows next to those clock pins, and the transmit and management pins in
the lower half of the bank. The 2.5 V outputs use the default drive
strength, because Trellis sets DRIVE only on 3.3 V pins. Each PHY has its
own MDC, MDIO and reset, so an isolated PHY sees no line driven by the
traffic of its neighbor. While a
port is isolated its RGMII outputs, MDC and MDIO are driven low, because
the PHY may be unpowered and a high output would back-power it through its
input clamps.

The 25 MHz reference (ref_clk) enters on A4, the ULC_GPLL0T_IN pin of bank
7, which feeds PLL A directly. PLL B takes the same clock over the primary
clock network.

2 SRAM pin arithmetic
=====================

The requirements put the whole 72-bit SRAM on the 3.3 V top and bottom
banks. Those banks hold 27 + 33 + 13 = 73 user pins, while the SRAM needs
72 DQ, 20 address and 5 clock and control pins (CLK, CE#, WE#, ADV/LD#,
OE#), which is 97. The package and the bank voltages are the external
figures and are kept. The 72 DQ take every 3.3 V pin except the flash chip
select. The address, clock and control pins are LVCMOS25 outputs in bank 7,
and their high level of at least VCCIO - 0.4 V = 2.1 V meets the 2.0 V input
threshold of a 3.3 V LVTTL-compatible SRAM (an assumed device figure).

Pin T3 of bank 8, which carries sram_dq[71], lies in a tile (SPICB0) for
which the Trellis database holds no I/O logic configuration, so no I/O
register or DELAYF can be used there. The bit cannot move to another pin,
because the only 3.3 V pin outside the DQ bus is the flash chip select,
which must stay on CSSPIN. sram_dq[71] is therefore registered in the
fabric without a trim, and ``flow/check_pins.py`` fails any port that needs
I/O logic on such a pin. Its cells must be placed in the logic rows next
to the pin (X17 to X19, Y92 and Y93, the data register in X18/Y93/SLICEA),
and its data register launches on the falling edge of mem_clk (clock and
reset plan, section 7).

3 Configuration pins
====================

The configuration flash shares bank 8. Its chip select (CSSPIN, pin R2) is
the port flash_cs_n, held high in user mode so the flash stays deselected.
Its data lines D0 to D3 (pins W2, V2, Y2 and W1) are also SRAM data bits, as
given in the following table. The flash clock (MCLK) is a dedicated pin and
takes no user I/O.

==========  ===  ===========
Flash line  Pin  SRAM bit
==========  ===  ===========
D0          W2   sram_dq[67]
D1          V2   sram_dq[66]
D2          Y2   sram_dq[65]
D3          W1   sram_dq[64]
==========  ===  ===========

During configuration the FPGA pins are high-impedance and the SRAM clock
stops, so a pull-up on the registered CE# is never sampled and an SRAM left
in a read cycle would keep driving D0 to D3. SRAM OE# is therefore a bank 7
output with a board pull-up, and OE# acts on the SRAM outputs without a
clock. Before a reload the register bus parks the SRAM: CE#, WE# and OE#
are forced high in the I/O registers and the DQ outputs are disabled, and
only then is reload_n driven low.

The ECP5 has no fabric primitive that starts a reload, so reload_n (pin H17,
bank 2) is wired on the board to PROGRAMN. It is driven low only during the
reload pulse and is high-impedance otherwise, and PROGRAMN keeps its own
pull-up. The reload sequence and its keys are in ``doc/registers.rst``.

4 Dual boot
===========

The flash holds the flight image, the fallback image, a second copy of the
fallback image and a jump entry at the top of the flash. ``ecpmulti``
builds the layout and writes the next boot address of each image, and
``flow/check_flash.py`` checks both. The addresses, for a 128 Mbit flash
(an assumed board figure), are given in the flow document, section 8.

At power-up the device loads the image at address 0. A reload through
PROGRAMN loads the image at the next boot address of the running image, so
the keyed reload of the flight image starts the fallback image. A reload
from the fallback image loads its copy, because ``ecpmulti`` needs two
chained images besides the golden one, and a reload from the copy returns
to the flight image. Both copies report the fallback image code in ID.

A next boot address is read from the image that is running, so it cannot
lead to the fallback image when the flight image itself is corrupt. When
the image at address 0 fails its CRC or has no valid preamble, the ECP5
dual-boot logic reads the jump entry at the top of the flash and loads the
golden image it points to, which is the fallback image. The jump entry
lies outside every image, so rewriting the flight image never touches it,
and the sectors of the fallback images and of the jump entry can be locked
in the flash.

The fallback image has the pins and the register map of the flight image.
It holds every PHY in reset with its outputs low and contains no link and
no executor. It runs the register bus with the error log, the watchdog and
the reload, the clock monitors, and the SRAM controller with its scrubber.
Writes to PORT_CTRL, MDIO0 to MDIO3 and CFG0 to CFG5 are stored but have
no effect, and the port and executor counters read zero.

5 Pin table
===========

Every port of ``fabric_top`` and its pin, bank and I/O standard are given in
the following table. ``fallback_top`` has the same ports and uses the same
constraints file. The table is generated from ``constraints/fabric.lpf``
and the Trellis device database by ``tools/check_pins.py --table``, and the
same script fails when the table and the LPF differ.

.. pin-table-begin

=============  ===  ====  ========================  ========  =======  =========
Port           Pin  Bank  Pin function              I/O type  Drive    Direction
=============  ===  ====  ========================  ========  =======  =========
flash_cs_n     R2   8     HOLDN/DI/BUSY/CSSPIN/CEN  LVCMOS33  4 mA     output
irq_n          H18  2                               LVCMOS25  default  output
phy_mdc[0]     N5   6                               LVCMOS25  default  output
phy_mdc[1]     L1   6                               LVCMOS25  default  output
phy_mdc[2]     N20  3                               LVCMOS25  default  output
phy_mdc[3]     U19  3                               LVCMOS25  default  output
phy_mdio[0]    N4   6                               LVCMOS25  default  inout
phy_mdio[1]    N1   6                               LVCMOS25  default  inout
phy_mdio[2]    P19  3                               LVCMOS25  default  inout
phy_mdio[3]    T18  3                               LVCMOS25  default  inout
phy_rst_n[0]   P5   6                               LVCMOS25  default  output
phy_rst_n[1]   P1   6                               LVCMOS25  default  output
phy_rst_n[2]   P18  3                               LVCMOS25  default  output
phy_rst_n[3]   U18  3                               LVCMOS25  default  output
phy_rx_ctl[0]  G1   6     PCLKC6_0                  LVCMOS25           input
phy_rx_ctl[1]  F1   6     PCLKC6_1                  LVCMOS25           input
phy_rx_ctl[2]  M19  3     PCLKC3_0                  LVCMOS25           input
phy_rx_ctl[3]  M20  3     PCLKC3_1                  LVCMOS25           input
phy_rxc[0]     H2   6     PCLKT6_0                  LVCMOS25           input
phy_rxc[1]     G2   6     PCLKT6_1                  LVCMOS25           input
phy_rxc[2]     L19  3     PCLKT3_0                  LVCMOS25           input
phy_rxc[3]     L20  3     PCLKT3_1                  LVCMOS25           input
phy_rxd[0]     J4   6     GR_PCLK6_0                LVCMOS25           input
phy_rxd[1]     J5   6                               LVCMOS25           input
phy_rxd[2]     J3   6     GR_PCLK6_1                LVCMOS25           input
phy_rxd[3]     K3   6                               LVCMOS25           input
phy_rxd[4]     K2   6                               LVCMOS25           input
phy_rxd[5]     J1   6                               LVCMOS25           input
phy_rxd[6]     H1   6                               LVCMOS25           input
phy_rxd[7]     K1   6                               LVCMOS25           input
phy_rxd[8]     L16  3     GR_PCLK3_0                LVCMOS25           input
phy_rxd[9]     L17  3                               LVCMOS25           input
phy_rxd[10]    L18  3     GR_PCLK3_1                LVCMOS25           input
phy_rxd[11]    M18  3                               LVCMOS25           input
phy_rxd[12]    N16  3                               LVCMOS25           input
phy_rxd[13]    M17  3                               LVCMOS25           input
phy_rxd[14]    N18  3                               LVCMOS25           input
phy_rxd[15]    P17  3                               LVCMOS25           input
phy_tx_ctl[0]  K5   6     VREF1_6                   LVCMOS25  default  output
phy_tx_ctl[1]  M3   6                               LVCMOS25  default  output
phy_tx_ctl[2]  P16  3     VREF1_3                   LVCMOS25  default  output
phy_tx_ctl[3]  R20  3                               LVCMOS25  default  output
phy_txc[0]     K4   6                               LVCMOS25  default  output
phy_txc[1]     N3   6                               LVCMOS25  default  output
phy_txc[2]     N17  3                               LVCMOS25  default  output
phy_txc[3]     P20  3                               LVCMOS25  default  output
phy_txd[0]     L4   6                               LVCMOS25  default  output
phy_txd[1]     L5   6                               LVCMOS25  default  output
phy_txd[2]     M5   6                               LVCMOS25  default  output
phy_txd[3]     M4   6                               LVCMOS25  default  output
phy_txd[4]     L3   6                               LVCMOS25  default  output
phy_txd[5]     L2   6                               LVCMOS25  default  output
phy_txd[6]     N2   6                               LVCMOS25  default  output
phy_txd[7]     M1   6                               LVCMOS25  default  output
phy_txd[8]     R16  3                               LVCMOS25  default  output
phy_txd[9]     R17  3                               LVCMOS25  default  output
phy_txd[10]    T16  3                               LVCMOS25  default  output
phy_txd[11]    N19  3                               LVCMOS25  default  output
phy_txd[12]    T20  3                               LVCMOS25  default  output
phy_txd[13]    U20  3                               LVCMOS25  default  output
phy_txd[14]    T19  3                               LVCMOS25  default  output
phy_txd[15]    R18  3                               LVCMOS25  default  output
ref_clk        A4   7     ULC_GPLL0T_IN             LVCMOS25           input
reload_n       H17  2                               LVCMOS25  default  output
spi_cs_n       E17  2                               LVCMOS25           input
spi_miso       F18  2                               LVCMOS25  default  output
spi_mosi       E18  2                               LVCMOS25           input
spi_sck        D18  2                               LVCMOS25           input
sram_a[0]      B3   7                               LVCMOS25  default  output
sram_a[1]      E4   7                               LVCMOS25  default  output
sram_a[2]      D5   7                               LVCMOS25  default  output
sram_a[3]      C3   7                               LVCMOS25  default  output
sram_a[4]      D3   7                               LVCMOS25  default  output
sram_a[5]      F4   7                               LVCMOS25  default  output
sram_a[6]      E3   7                               LVCMOS25  default  output
sram_a[7]      E5   7                               LVCMOS25  default  output
sram_a[8]      F5   7                               LVCMOS25  default  output
sram_a[9]      A2   7                               LVCMOS25  default  output
sram_a[10]     B1   7                               LVCMOS25  default  output
sram_a[11]     B2   7     VREF1_7                   LVCMOS25  default  output
sram_a[12]     C2   7                               LVCMOS25  default  output
sram_a[13]     C1   7                               LVCMOS25  default  output
sram_a[14]     D1   7                               LVCMOS25  default  output
sram_a[15]     D2   7                               LVCMOS25  default  output
sram_a[16]     E1   7                               LVCMOS25  default  output
sram_a[17]     H4   7     GR_PCLK7_1                LVCMOS25  default  output
sram_a[18]     G5   7                               LVCMOS25  default  output
sram_a[19]     H5   7     GR_PCLK7_0                LVCMOS25  default  output
sram_adv_n     B4   7                               LVCMOS25  default  output
sram_ce_n      C5   7                               LVCMOS25  default  output
sram_clk       B5   7                               LVCMOS25  default  output
sram_dq[0]     A6   0     ULC_GPLL1T_IN             LVCMOS33  8 mA     inout
sram_dq[1]     B6   0     ULC_GPLL1C_IN             LVCMOS33  8 mA     inout
sram_dq[2]     E6   0                               LVCMOS33  8 mA     inout
sram_dq[3]     D6   0                               LVCMOS33  8 mA     inout
sram_dq[4]     E7   0                               LVCMOS33  8 mA     inout
sram_dq[5]     D7   0                               LVCMOS33  8 mA     inout
sram_dq[6]     C6   0                               LVCMOS33  8 mA     inout
sram_dq[7]     C7   0                               LVCMOS33  8 mA     inout
sram_dq[8]     E8   0                               LVCMOS33  8 mA     inout
sram_dq[9]     D8   0                               LVCMOS33  8 mA     inout
sram_dq[10]    C8   0                               LVCMOS33  8 mA     inout
sram_dq[11]    B8   0                               LVCMOS33  8 mA     inout
sram_dq[12]    A7   0                               LVCMOS33  8 mA     inout
sram_dq[13]    A8   0                               LVCMOS33  8 mA     inout
sram_dq[14]    D9   0                               LVCMOS33  8 mA     inout
sram_dq[15]    E9   0                               LVCMOS33  8 mA     inout
sram_dq[16]    C9   0                               LVCMOS33  8 mA     inout
sram_dq[17]    D10  0                               LVCMOS33  8 mA     inout
sram_dq[18]    E10  0                               LVCMOS33  8 mA     inout
sram_dq[19]    B9   0                               LVCMOS33  8 mA     inout
sram_dq[20]    C10  0                               LVCMOS33  8 mA     inout
sram_dq[21]    A9   0     GR_PCLK0_1                LVCMOS33  8 mA     inout
sram_dq[22]    B10  0     GR_PCLK0_0                LVCMOS33  8 mA     inout
sram_dq[23]    A10  0     PCLKT0_1                  LVCMOS33  8 mA     inout
sram_dq[24]    A11  0     PCLKC0_1                  LVCMOS33  8 mA     inout
sram_dq[25]    B11  0     PCLKT0_0                  LVCMOS33  8 mA     inout
sram_dq[26]    C11  0     PCLKC0_0                  LVCMOS33  8 mA     inout
sram_dq[27]    D11  1     PCLKT1_1                  LVCMOS33  8 mA     inout
sram_dq[28]    E11  1     PCLKC1_1                  LVCMOS33  8 mA     inout
sram_dq[29]    B12  1     PCLKT1_0                  LVCMOS33  8 mA     inout
sram_dq[30]    C12  1     PCLKC1_0                  LVCMOS33  8 mA     inout
sram_dq[31]    D12  1     GR_PCLK1_0                LVCMOS33  8 mA     inout
sram_dq[32]    E12  1     GR_PCLK1_1                LVCMOS33  8 mA     inout
sram_dq[33]    A12  1                               LVCMOS33  8 mA     inout
sram_dq[34]    A13  1                               LVCMOS33  8 mA     inout
sram_dq[35]    B13  1                               LVCMOS33  8 mA     inout
sram_dq[36]    C13  1                               LVCMOS33  8 mA     inout
sram_dq[37]    D13  1                               LVCMOS33  8 mA     inout
sram_dq[38]    E13  1                               LVCMOS33  8 mA     inout
sram_dq[39]    A14  1                               LVCMOS33  8 mA     inout
sram_dq[40]    C14  1                               LVCMOS33  8 mA     inout
sram_dq[41]    D14  1                               LVCMOS33  8 mA     inout
sram_dq[42]    E14  1                               LVCMOS33  8 mA     inout
sram_dq[43]    A15  1                               LVCMOS33  8 mA     inout
sram_dq[44]    B15  1                               LVCMOS33  8 mA     inout
sram_dq[45]    C15  1                               LVCMOS33  8 mA     inout
sram_dq[46]    D15  1                               LVCMOS33  8 mA     inout
sram_dq[47]    E15  1                               LVCMOS33  8 mA     inout
sram_dq[48]    A16  1                               LVCMOS33  8 mA     inout
sram_dq[49]    B16  1                               LVCMOS33  8 mA     inout
sram_dq[50]    C16  1                               LVCMOS33  8 mA     inout
sram_dq[51]    D16  1                               LVCMOS33  8 mA     inout
sram_dq[52]    B17  1                               LVCMOS33  8 mA     inout
sram_dq[53]    C17  1                               LVCMOS33  8 mA     inout
sram_dq[54]    A17  1                               LVCMOS33  8 mA     inout
sram_dq[55]    B18  1                               LVCMOS33  8 mA     inout
sram_dq[56]    A18  1                               LVCMOS33  8 mA     inout
sram_dq[57]    B19  1                               LVCMOS33  8 mA     inout
sram_dq[58]    A19  1     URC_GPLL1T_IN             LVCMOS33  8 mA     inout
sram_dq[59]    B20  1     URC_GPLL1C_IN             LVCMOS33  8 mA     inout
sram_dq[60]    R1   8     D7/IO7                    LVCMOS33  8 mA     inout
sram_dq[61]    T1   8     D6/IO6                    LVCMOS33  8 mA     inout
sram_dq[62]    U1   8     D5/MISO2/IO5              LVCMOS33  8 mA     inout
sram_dq[63]    V1   8     D4/MOSI2/IO4              LVCMOS33  8 mA     inout
sram_dq[64]    W1   8     D3/IO3                    LVCMOS33  8 mA     inout
sram_dq[65]    Y2   8     D2/IO2                    LVCMOS33  8 mA     inout
sram_dq[66]    V2   8     D1/MISO/IO1               LVCMOS33  8 mA     inout
sram_dq[67]    W2   8     D0/MOSI/IO0               LVCMOS33  8 mA     inout
sram_dq[68]    T2   8     SN/CSN                    LVCMOS33  8 mA     inout
sram_dq[69]    U2   8     CS1N                      LVCMOS33  8 mA     inout
sram_dq[70]    R3   8     DOUT/CSON                 LVCMOS33  8 mA     inout
sram_dq[71]    T3   8     WRITEN                    LVCMOS33  8 mA     inout
sram_oe_n      A3   7                               LVCMOS25  default  output
sram_we_n      C4   7                               LVCMOS25  default  output
=============  ===  ====  ========================  ========  =======  =========

.. pin-table-end

6 Pin check
===========

``tools/check_pins.py`` reads the LPF, the port list of the top level and
the CABGA381 package data of the Trellis database, and fails unless all of
the following hold:

* every port bit has exactly one LOCATE and one IOBUF with an IO_TYPE, and
  every constrained name is a port bit;
* every pin is a user pin of the package and no pin is used twice;
* the IO_TYPE voltage equals the bank VCCIO (2.5 V in banks 2, 3, 6 and 7,
  3.3 V in banks 0, 1 and 8);
* phy_rxc[0] to phy_rxc[3] are on PCLKT6_0, PCLKT6_1, PCLKT3_0 and
  PCLKT3_1, and ref_clk is on a bank 7 PLL input;
* ref_clk has a 25 MHz and each phy_rxc a 125 MHz FREQUENCY constraint;
* only SRAM data bits share the flash data pins, and flash_cs_n is on
  CSSPIN;
* the pin table of section 5 matches the LPF.

``tests/cases/unit_top/pins_cases.sh`` runs the check on the LPF and on
eleven copies of it, each with one planted fault, and fails unless the
LPF passes and every copy fails with the expected message.
