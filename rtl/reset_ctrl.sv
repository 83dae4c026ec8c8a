// =====================================================================
//  reset_ctrl.sv   Domain resets, clock monitors and port sequencing
// =====================================================================

module reset_ctrl
  import fabric_pkg::*;
(
  input  logic              core_clk,
  input  logic              mem_clk,
  input  logic              tx_clk,
  input  logic [PORTS-1:0]  rx_clk,
  input  logic              pll_a_locked,
  input  logic              pll_b_locked,

  output logic [2:0]        sys_rst,
  output logic              sys_srst,
  output logic [2:0]        core_rst,
  output logic              core_srst,
  output logic [2:0]        mem_rst,
  output logic              mem_srst,
  output logic [2:0]        tx_rst,
  output logic              tx_srst,
  output logic [2:0]        rx_rst [PORTS],
  output logic [PORTS-1:0]  rx_srst,

  input  logic [6:0]        domain_reset_req,
  output logic [6:0]        domain_reset_busy,
  output logic [6:0]        domain_quiesce_timeout,
  output logic              mem_quiesce,
  input  logic              mem_quiesce_done,
  output logic              tx_quiesce,
  input  logic              tx_quiesce_done,
  output logic              mem_flush,
  output logic [PORTS-1:0]  tx_flush,
  output logic [PORTS-1:0]  rx_flush,

  input  logic [PORTS-1:0]  port_enable,
  input  logic [PORTS-1:0]  port_force_isolate,
  output logic [2:0]        port_flush_next [PORTS],
  input  logic [PORTS-1:0]  flush_done,
  output logic [PORTS-1:0]  port_off,
  output logic [PORTS-1:0]  phy_rst_n,
  output logic [PORTS-1:0]  port_up,
  output logic [2:0]        port_state [PORTS],
  output logic [PORTS-1:0]  port_down_event,
  output logic [PORTS-1:0]  port_retry_event,
  output logic [PORTS-1:0]  port_drain_timeout,
  output logic [PORTS-1:0]  clock_ok,
  output logic [1:0]        clock_status [PORTS],
  output logic [11:0]       clock_count [PORTS],

  input  logic [15:0]       cfg_phy_reset_pulse,
  input  logic [15:0]       cfg_phy_retry,
  input  logic [15:0]       cfg_rx_stable,

  output logic              tick [3]
);

  // ===================================================================
  //  System reset, core_clk, PLL B lock only
  // ===================================================================

  logic [2:0] sys_source;

  reset_source sys_source_tmr (
    .clk(core_clk), .locked(pll_b_locked), .d(3'b000), .q(sys_source));

  reset_sync sys_rst_tmr (
    .clk(core_clk), .source(sys_source), .rst(sys_rst), .srst(sys_srst));

  // ===================================================================
  //  Prescaler, 2^16 core cycles (0.749 ms)
  // ===================================================================

  // The low bits pace everything else: a 16-cycle pass for the serial
  // port timers and the sequencer steps, 64 cycles for JOIN and 1,024
  // for a clock monitor window, whose port is given by the next two.
  logic [15:0] prescale_d [3], prescale_v [3];
  logic [1:0]  window_port [3], done_port [3];
  logic        pass_end [3], join_end [3], window_done [3];
  logic        pulse_bit [3], retry_bit [3], stable_bit [3], drain_bit [3];
  logic [15:0] stable_limit;

  // The decodes and the timer limit bits of the port sequencers are
  // registered one count ahead, to keep the wide ANDs and the limit
  // multiplexers out of the timer loops. Each copy has its own, rewritten
  // every cycle from its own voter, so they need no vote. The stable
  // count is compared on the tick that completes the window, before that
  // tick is added, so its limit is one less (zero stays zero).
  assign stable_limit = cfg_rx_stable - 16'(cfg_rx_stable != 16'd0);

  for (genvar k = 0; k < 3; k++) begin : g_prescale
    logic [15:0] ahead;

    assign prescale_d[k]  = prescale_v[k] + 16'd1;
    assign ahead          = prescale_d[k];
    assign window_port[k] = prescale_v[k][11:10];

    always_ff @(posedge core_clk)
      if (sys_rst[k]) begin
        pass_end[k]    <= 1'b0;
        join_end[k]    <= 1'b0;
        window_done[k] <= 1'b0;
        done_port[k]   <= 2'd0;
        tick[k]        <= 1'b0;
        pulse_bit[k]   <= 1'b0;
        retry_bit[k]   <= 1'b0;
        stable_bit[k]  <= 1'b0;
        drain_bit[k]   <= 1'b0;
      end else begin
        pass_end[k]    <= &ahead[3:0];
        join_end[k]    <= &ahead[5:0];
        window_done[k] <= ahead[9:0] == 10'd1;
        done_port[k]   <= ahead[11:10] - 2'd1;
        tick[k]        <= &ahead;
        pulse_bit[k]   <= cfg_phy_reset_pulse[ahead[3:0]];
        retry_bit[k]   <= cfg_phy_retry[ahead[3:0]];
        stable_bit[k]  <= stable_limit[ahead[3:0]];
        drain_bit[k]   <= ahead[3:2] != 2'b11;     // 4,095, DRAIN of 2^16 cycles
      end
  end

  tmr_reg #(.W(16)) prescale_tmr (
    .clk(core_clk), .rst(sys_rst), .d(prescale_d), .v(prescale_v));

  // ===================================================================
  //  Single-domain reset sequences
  // ===================================================================

  // Index 0 core, 1 mem, 2 tx, 3 + n rx[n]. Only mem and tx have a core
  // partner that must end its outstanding work first.
  logic [6:0] seq_quiesce, seq_flush;
  logic [6:0] quiesce_done;
  logic [2:0] seq_reset_next [7];

  assign quiesce_done = {4'b1111, tx_quiesce_done, mem_quiesce_done, 1'b1};

  for (genvar d = 0; d < 7; d++) begin : g_seq
    reset_seq #(.PARTNER(d == 1 || d == 2)) seq (
      .clk          (core_clk),
      .rst          (sys_rst),
      .pass_end     (pass_end),
      .request      (domain_reset_req[d]),
      .quiesce_done (quiesce_done[d]),
      .quiesce      (seq_quiesce[d]),
      .flush        (seq_flush[d]),
      .reset_next   (seq_reset_next[d]),
      .busy         (domain_reset_busy[d]),
      .timeout      (domain_quiesce_timeout[d]));
  end

  assign mem_quiesce = seq_quiesce[1];
  assign tx_quiesce  = seq_quiesce[2];
  assign mem_flush   = seq_flush[1];

  logic unused_seq;
  assign unused_seq = ^{seq_quiesce[6:3], seq_quiesce[0], seq_flush[0]};

  // ===================================================================
  //  Clock monitor and port sequencers
  // ===================================================================

  logic             rx_ok   [PORTS][3];
  logic [2:0]       rx_hold_next [PORTS];
  logic [PORTS-1:0] port_rx_flush, port_tx_flush;
  logic             flush_next [PORTS][3];

  clock_monitor monitor (
    .core_clk    (core_clk),
    .rst         (sys_rst),
    .window_done (window_done),
    .window_port (window_port),
    .done_port   (done_port),
    .rx_clk      (rx_clk),
    .ok          (rx_ok),
    .status      (clock_status),
    .count       (clock_count));

  for (genvar n = 0; n < PORTS; n++) begin : g_port
    assign clock_ok[n]        = clock_status[n] == 2'd2;
    assign port_flush_next[n] = {flush_next[n][2], flush_next[n][1], flush_next[n][0]};

    port_ctrl control (
      .clk              (core_clk),
      .rst              (sys_rst),
      .pass_end         (pass_end),
      .tick             (tick),
      .join_end         (join_end),
      .pulse_bit        (pulse_bit),
      .retry_bit        (retry_bit),
      .stable_bit       (stable_bit),
      .drain_bit        (drain_bit),
      .clock_ok         (rx_ok[n]),
      .enable           (port_enable[n]),
      .force_isolate    (port_force_isolate[n]),
      .flush_done       (flush_done[n]),
      .rx_hold_next     (rx_hold_next[n]),
      .flush_next       (flush_next[n]),
      .rx_flush         (port_rx_flush[n]),
      .tx_flush         (port_tx_flush[n]),
      .port_off         (port_off[n]),
      .phy_rst_n        (phy_rst_n[n]),
      .up               (port_up[n]),
      .state            (port_state[n]),
      .down_event       (port_down_event[n]),
      .retry_event      (port_retry_event[n]),
      .drain_timeout    (port_drain_timeout[n]));
  end

  assign rx_flush = port_rx_flush | seq_flush[6:3];
  assign tx_flush = port_tx_flush | {PORTS{seq_flush[2]}};

  // ===================================================================
  //  Domain reset chains
  // ===================================================================

  // Chain k of a domain is set by copy k of its source register, so an
  // upset in one sequencer copy or one chain resets one copy only. A
  // decode of the voted sequencer state can pass through RESET when two
  // state bits change together, so every chain is set by a register that
  // is loaded from the next state and set while its PLL is not locked.
  logic [2:0] core_source, mem_source, tx_source;
  logic [2:0] rx_source [PORTS];

  reset_source core_source_tmr (
    .clk(core_clk), .locked(pll_b_locked), .d(seq_reset_next[0]), .q(core_source));
  reset_source mem_source_tmr (
    .clk(core_clk), .locked(pll_a_locked), .d(seq_reset_next[1]), .q(mem_source));
  reset_source tx_source_tmr (
    .clk(core_clk), .locked(pll_a_locked), .d(seq_reset_next[2]), .q(tx_source));

  reset_sync core_rst_tmr (
    .clk(core_clk), .source(core_source), .rst(core_rst), .srst(core_srst));
  reset_sync mem_rst_tmr (
    .clk(mem_clk), .source(mem_source), .rst(mem_rst), .srst(mem_srst));
  reset_sync tx_rst_tmr (
    .clk(tx_clk), .source(tx_source), .rst(tx_rst), .srst(tx_srst));

  for (genvar n = 0; n < PORTS; n++) begin : g_rx
    reset_source rx_source_tmr (
      .clk(core_clk), .locked(pll_b_locked), .d(rx_hold_next[n] | seq_reset_next[3+n]),
      .q(rx_source[n]));

    reset_sync rx_rst_tmr (
      .clk(rx_clk[n]), .source(rx_source[n]), .rst(rx_rst[n]), .srst(rx_srst[n]));
  end

endmodule

// =====================================================================
//  Single-domain reset sequence, core_clk
// =====================================================================

// Steps change only on pass_end, so QUIESCE starts on a pass boundary,
// RESET lasts one 16-cycle pass and RELEASE two, and the quiesce limit
// is counted in whole passes.
module reset_seq #(
  parameter bit PARTNER = 1'b0
) (
  input  logic       clk,
  input  logic [2:0] rst,
  input  logic       pass_end [3],
  input  logic       request,
  input  logic       quiesce_done,
  output logic       quiesce,
  output logic       flush,
  output logic [2:0] reset_next,
  output logic       busy,
  output logic       timeout
);

  typedef enum logic [2:0] {
    SEQ_IDLE      = 3'd0,
    SEQ_PENDING   = 3'd1,
    SEQ_QUIESCE   = 3'd2,
    SEQ_RESET     = 3'd3,
    SEQ_RELEASE   = 3'd4,
    SEQ_RELEASE_2 = 3'd5
  } seq_state_e;

  logic [2:0] state_d [3], state_v [3];
  logic       expired [3];
  logic       timeout_k [3];

  // ===================================================================
  //  Quiesce limit, 256 passes (4,096 cycles)
  // ===================================================================

  if (PARTNER) begin : g_limit
    logic [7:0] passes_d [3], passes_v [3];

    for (genvar k = 0; k < 3; k++) begin : g_copy
      assign expired[k]  = &passes_v[k];
      assign passes_d[k] = state_v[k] != SEQ_QUIESCE ? 8'd0
                                                     : passes_v[k] + 8'(pass_end[k]);
    end

    tmr_reg #(.W(8)) passes_tmr (.clk, .rst, .d(passes_d), .v(passes_v));
  end else begin : g_no_limit
    assign expired = '{1'b0, 1'b0, 1'b0};
  end

  // ===================================================================
  //  Steps
  // ===================================================================

  for (genvar k = 0; k < 3; k++) begin : g_copy
    always_comb begin
      state_d[k]   = state_v[k];
      timeout_k[k] = 1'b0;
      case (seq_state_e'(state_v[k]))
        SEQ_IDLE:
          if (request) state_d[k] = SEQ_PENDING;
        SEQ_PENDING:
          if (pass_end[k]) state_d[k] = SEQ_QUIESCE;
        SEQ_QUIESCE:
          if (pass_end[k] && (quiesce_done || expired[k])) begin
            state_d[k]   = SEQ_RESET;
            timeout_k[k] = !quiesce_done;
          end
        SEQ_RESET:
          if (pass_end[k]) state_d[k] = SEQ_RELEASE;
        SEQ_RELEASE:
          if (pass_end[k]) state_d[k] = SEQ_RELEASE_2;
        default:
          if (pass_end[k]) state_d[k] = SEQ_IDLE;
      endcase
    end

    assign reset_next[k] = state_d[k] == SEQ_RESET;
  end

  tmr_reg #(.W(3)) seq_tmr (.clk, .rst, .d(state_d), .v(state_v));

  assign busy    = state_v[0] != SEQ_IDLE;
  assign quiesce = busy && state_v[0] != SEQ_PENDING;
  assign flush   = quiesce && state_v[0] != SEQ_QUIESCE;
  assign timeout = timeout_k[0];

endmodule

// =====================================================================
//  Triplicated reset source, core_clk
// =====================================================================

// Copy k is loaded from d[k] and set while the PLL is not locked. The
// copies have no voter, because each one sets only its own chain and is
// rewritten from its own sequencer copy in every cycle.
module reset_source (
  input  logic       clk,
  input  logic       locked,
  input  logic [2:0] d,
  output logic [2:0] q
);

  reset_source_copy c0 (.clk, .locked, .d(d[0]), .q(q[0]));
  reset_source_copy c1 (.clk, .locked, .d(d[1]), .q(q[1]));
  reset_source_copy c2 (.clk, .locked, .d(d[2]), .q(q[2]));

endmodule

(* keep_hierarchy *)
module reset_source_copy (
  input  logic clk,
  input  logic locked,
  input  logic d,
  output logic q
);

  (* keep *) logic state /*verilator public_flat_rw*/;

  always_ff @(posedge clk or negedge locked)
    if (!locked) state <= 1'b1;
    else         state <= d;

  assign q = state;

endmodule

// =====================================================================
//  Triplicated reset synchronizer, asynchronous assert
// =====================================================================

// Chain k drives rst[k]. srst is the vote of the three chains,
// registered once, for registers outside the triplicated sets.
module reset_sync (
  input  logic       clk,
  input  logic [2:0] source,
  output logic [2:0] rst,
  output logic       srst
);

  reset_sync_copy c0 (.clk, .source(source[0]), .rst(rst[0]));
  reset_sync_copy c1 (.clk, .source(source[1]), .rst(rst[1]));
  reset_sync_copy c2 (.clk, .source(source[2]), .rst(rst[2]));

  logic srst_q;

  always_ff @(posedge clk)
    srst_q <= (rst[0] & rst[1]) | (rst[0] & rst[2]) | (rst[1] & rst[2]);

  assign srst = srst_q;

endmodule

(* keep_hierarchy *)
module reset_sync_copy (
  input  logic clk,
  input  logic source,
  output logic rst
);

  (* keep, async_reg *) logic meta  /*verilator public_flat_rw*/;
  (* keep, async_reg *) logic state /*verilator public_flat_rw*/;

  always_ff @(posedge clk or posedge source)
    if (source) {state, meta} <= 2'b11;
    else        {state, meta} <= {meta, 1'b0};

  assign rst = state;

endmodule
