// =====================================================================
//  tb_4state.v   Unknown control outputs after reset, Icarus
// =====================================================================

`timescale 1ps / 1ps

module tb_4state;

  reg         ref_clk = 1'b0;
  reg  [3:0]  phy_rxc = 4'b0000;
  reg  [3:0]  phy_rx_ctl = 4'b0000;
  reg  [15:0] phy_rxd = 16'h0000;
  reg         spi_sck = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0;
  wire [71:0] sram_dq;
  wire [3:0]  phy_mdio;
  wire        sram_clk, sram_ce_n, sram_we_n, sram_adv_n, sram_oe_n, flash_cs_n;
  wire [19:0] sram_a;
  wire [3:0]  phy_txc, phy_tx_ctl, phy_mdc, phy_rst_n;
  wire [15:0] phy_txd;
  wire        spi_miso, irq_n, reload_n;

  // Board pull-ups on the shared and open-drain lines
  pullup dq_pull [71:0] (sram_dq);
  pullup mdio_pull [3:0] (phy_mdio);

  fabric_top dut (
    .ref_clk, .sram_clk, .sram_a, .sram_ce_n, .sram_we_n, .sram_adv_n, .sram_oe_n,
    .sram_dq, .flash_cs_n, .phy_rxc, .phy_rx_ctl, .phy_rxd, .phy_txc, .phy_tx_ctl,
    .phy_txd, .phy_mdc, .phy_mdio, .phy_rst_n, .spi_sck, .spi_cs_n, .spi_mosi,
    .spi_miso, .irq_n, .reload_n);

  always #20000 ref_clk = ~ref_clk;

  always #4000 phy_rxc = ~phy_rxc;

  // ===================================================================
  //  Listed control outputs
  // ===================================================================

  wire [22:0] control = {sram_clk, sram_ce_n, sram_we_n, sram_adv_n, sram_oe_n, flash_cs_n,
                         phy_txc, phy_tx_ctl, phy_mdc, phy_rst_n, irq_n};

  // reload_n is driven low or released, so Z is legal there and only X
  // counts as unknown
  wire reload_unknown = reload_n === 1'bx;

  integer         checks = 0, unknown = 0;
  time            settle;
  reg [8*16-1:0]  plant;

  // A forced unknown on the named output shows that the check can fail
  initial
    if ($value$plusargs("plant=%s", plant)) begin
      #1;
      #(settle + 100000);
      case (plant)
        "sram_ce_n": force sram_ce_n = 1'bx;
        "reload_n":  force reload_n = 1'bx;
        default: begin
          $display("ERROR tb-4state: no output %0s to plant", plant);
          $finish;
        end
      endcase
    end

  initial begin
    if (!$value$plusargs("settle=%d", settle)) settle = 8000000;
    #(settle);
    repeat (1000) begin
      #11428;
      checks = checks + 1;
      if (^control === 1'bx || reload_unknown) begin
        unknown = unknown + 1;
        if (unknown <= 8)
          $display("FAIL %0t ps: unknown control output %b, reload_n %b", $time, control, reload_n);
      end
    end
    $display("%0d checks, %0d with an unknown control output", checks, unknown);
    if (unknown == 0 && checks > 0) $display("PASS tb-4state");
    else                            $display("FAIL tb-4state");
    $finish;
  end

endmodule
