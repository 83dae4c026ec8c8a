// =====================================================================
//  reset_sources.sv   Reset chains set from good and decoded sources
// =====================================================================

(* keep_hierarchy *)
module source_chain (
  input  logic clk,
  input  logic source,
  output logic rst
);

  (* keep, async_reg *) logic meta;
  (* keep, async_reg *) logic state;

  always_ff @(posedge clk or posedge source)
    if (source) {state, meta} <= 2'b11;
    else        {state, meta} <= {meta, 1'b0};

  assign rst = state;

endmodule

// ---------------------------------------------------------------------
//  Sequencer shared by both tops
// ---------------------------------------------------------------------

module source_step (
  input  logic       clk,
  input  logic       rst,
  input  logic       request,
  output logic [1:0] state,
  output logic [1:0] state_next
);

  assign state_next = request ? state + 2'd1 : state;

  always_ff @(posedge clk)
    state <= rst ? 2'd0 : state_next;

endmodule

// ---------------------------------------------------------------------
//  PLL lock, registered decode and pin
// ---------------------------------------------------------------------

module sources_good (
  input  logic       ref_clk,
  input  logic       rst_pin,
  input  logic       request,
  output logic [2:0] rst
);

  logic clk, locked, reset_q;
  logic [1:0] state, state_next;

  pll_b pll (.ref_clk, .core_clk(clk), .locked);
  source_step step (.clk, .rst(rst[0]), .request, .state, .state_next);

  always_ff @(posedge clk)
    reset_q <= state_next == 2'd3;

  source_chain lock_chain    (.clk, .source(~locked), .rst(rst[0]));
  source_chain decoded_chain (.clk, .source(reset_q),  .rst(rst[1]));
  source_chain pin_chain     (.clk, .source(rst_pin),  .rst(rst[2]));

endmodule

// ---------------------------------------------------------------------
//  Decoded state and a merged source
// ---------------------------------------------------------------------

module sources_bad (
  input  logic       ref_clk,
  input  logic       request,
  output logic [2:0] rst
);

  logic clk, locked, reset_q;
  logic [1:0] state, state_next;

  pll_b pll (.ref_clk, .core_clk(clk), .locked);
  source_step step (.clk, .rst(rst[0]), .request, .state, .state_next);

  always_ff @(posedge clk)
    reset_q <= state_next == 2'd3;

  source_chain lock_chain    (.clk, .source(~locked),           .rst(rst[0]));
  source_chain decoded_chain (.clk, .source(state == 2'd3),     .rst(rst[1]));
  source_chain merged_chain  (.clk, .source(~locked | reset_q), .rst(rst[2]));

endmodule
