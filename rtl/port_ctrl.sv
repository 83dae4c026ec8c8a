// =====================================================================
//  port_ctrl.sv   Port isolation and rejoin sequence
// =====================================================================

module port_ctrl (
  input  logic        clk,
  input  logic [2:0]  rst,
  input  logic        pass_end [3],
  input  logic        tick [3],
  input  logic        join_end [3],
  input  logic        pulse_bit [3],
  input  logic        retry_bit [3],
  input  logic        stable_bit [3],
  input  logic        drain_bit [3],
  input  logic        clock_ok [3],
  input  logic        enable,
  input  logic        force_isolate,
  input  logic        flush_done,

  output logic [2:0]  rx_hold_next,
  output logic        flush_next [3],
  output logic        rx_flush,
  output logic        tx_flush,
  output logic        port_off,
  output logic        phy_rst_n,
  output logic        up,
  output logic [2:0]  state,
  output logic        down_event,
  output logic        retry_event,
  output logic        drain_timeout
);

  typedef enum logic [2:0] {
    PORT_PHY_RESET = 3'd0,
    PORT_WAIT      = 3'd1,
    PORT_JOIN      = 3'd2,
    PORT_UP        = 3'd3,
    PORT_DRAIN     = 3'd4
  } port_state_e;

  // The timers are bit-serial. Their bits rotate by one place per cycle
  // in step with the prescaler, so bits[0] holds bit <phase> and a
  // 16-cycle pass ends on pass_end. Every decision is taken on pass_end,
  // from the comparison gathered over the pass that ends there.
  typedef struct packed {
    logic        zero;                      // whole pass reads zero
    logic        carry;
    logic        ge;                        // bits so far >= limit bits
    logic [15:0] bits;
  } serial_t;

  typedef struct packed {
    port_state_e state;
    serial_t     timer;
    serial_t     stable;
  } port_t;

  port_t port_d [3], port_v [3];
  logic  down_k [3], retry_k [3], drain_timeout_k [3];

  // ===================================================================
  //  Next state, per copy
  // ===================================================================

  for (genvar k = 0; k < 3; k++) begin : g_copy
    port_t  current;
    logic   isolate;
    logic   timer_now, stable_now, timer_limit;
    logic   timer_ge, stable_ge;
    logic   timer_clear, timer_inc, stable_clear, stable_inc;

    assign current = port_v[k];
    assign isolate = !enable || force_isolate;

    // Serial compare
    assign timer_now  = !current.timer.zero && current.timer.bits[0];
    assign stable_now = !current.stable.zero && current.stable.bits[0];

    always_comb
      case (current.state)
        PORT_PHY_RESET: timer_limit = pulse_bit[k];
        PORT_WAIT:      timer_limit = retry_bit[k];
        default:        timer_limit = drain_bit[k];
      endcase

    assign timer_ge  = (timer_now && !timer_limit) ||
                       (timer_now == timer_limit && current.timer.ge);
    assign stable_ge = (stable_now && !stable_bit[k]) ||
                       (stable_now == stable_bit[k] && current.stable.ge);

    // State and timer operations for the next pass
    always_comb begin
      port_d[k].state    = current.state;
      timer_clear        = 1'b0;
      timer_inc          = 1'b0;
      stable_clear       = 1'b0;
      stable_inc         = 1'b0;
      down_k[k]          = 1'b0;
      retry_k[k]         = 1'b0;
      drain_timeout_k[k] = 1'b0;

      case (current.state)
        PORT_PHY_RESET:
          if (isolate)
            timer_clear = 1'b1;
          else if (tick[k]) begin
            if (timer_ge) begin
              port_d[k].state = PORT_WAIT;
              timer_clear     = 1'b1;
              stable_clear    = 1'b1;
            end else
              timer_inc = 1'b1;
          end

        PORT_WAIT:
          if (isolate) begin
            port_d[k].state = PORT_PHY_RESET;
            timer_clear     = 1'b1;
          end else if (tick[k] && timer_ge) begin
            port_d[k].state = PORT_PHY_RESET;
            timer_clear     = 1'b1;
            retry_k[k]      = 1'b1;
          end else if (tick[k] && clock_ok[k] && stable_ge)
            port_d[k].state = PORT_JOIN;
          else begin
            timer_inc    = tick[k];
            stable_inc   = tick[k] && clock_ok[k];
            stable_clear = !clock_ok[k];
          end

        PORT_JOIN:
          if (isolate || !clock_ok[k]) begin
            port_d[k].state = PORT_DRAIN;
            timer_clear     = 1'b1;
            timer_inc       = 1'b1;
          end else if (join_end[k])
            port_d[k].state = PORT_UP;

        PORT_UP:
          if (isolate || !clock_ok[k]) begin
            port_d[k].state = PORT_DRAIN;
            timer_clear     = 1'b1;
            timer_inc       = 1'b1;
            down_k[k]       = 1'b1;
          end

        PORT_DRAIN:
          if (flush_done) begin
            port_d[k].state = PORT_PHY_RESET;
            timer_clear     = 1'b1;
          end else if (timer_ge) begin
            port_d[k].state    = PORT_PHY_RESET;
            timer_clear        = 1'b1;
            drain_timeout_k[k] = 1'b1;
          end else
            timer_inc = 1'b1;

        default: begin
          port_d[k].state = PORT_PHY_RESET;
          timer_clear     = 1'b1;
        end
      endcase

      // Hold the state and gate the strobes except on pass_end
      if (!pass_end[k]) begin
        port_d[k].state    = current.state;
        down_k[k]          = 1'b0;
        retry_k[k]         = 1'b0;
        drain_timeout_k[k] = 1'b0;
      end
    end

    // Serial timers
    always_comb begin
      port_d[k].timer.bits  = {timer_now ^ current.timer.carry, current.timer.bits[15:1]};
      port_d[k].stable.bits = {stable_now ^ current.stable.carry, current.stable.bits[15:1]};

      if (pass_end[k]) begin
        port_d[k].timer.zero   = timer_clear;
        port_d[k].timer.carry  = timer_inc;
        port_d[k].timer.ge     = 1'b1;
        port_d[k].stable.zero  = stable_clear;
        port_d[k].stable.carry = stable_inc;
        port_d[k].stable.ge    = 1'b1;
      end else begin
        port_d[k].timer.zero   = current.timer.zero;
        port_d[k].timer.carry  = timer_now && current.timer.carry;
        port_d[k].timer.ge     = timer_ge;
        port_d[k].stable.zero  = current.stable.zero;
        port_d[k].stable.carry = stable_now && current.stable.carry;
        port_d[k].stable.ge    = stable_ge;
      end
    end

    assign rx_hold_next[k] = port_d[k].state != PORT_JOIN && port_d[k].state != PORT_UP;
  end

  tmr_reg #(.W($bits(port_t))) port_tmr (.clk, .rst, .d(port_d), .v(port_v));

  // ===================================================================
  //  Registered outputs
  // ===================================================================

  // The outputs are decoded from the next state and registered, so they
  // change in the same cycle as the state and reach the units across the
  // die straight from a voter.
  typedef struct packed {
    logic up;
    logic rx_flush;
    logic tx_flush;
    logic off;
    logic phy_rst_n;
  } drive_t;

  function automatic drive_t drive_of(port_state_e s);
    drive_of.up        = s == PORT_UP;
    drive_of.rx_flush  = s != PORT_UP;
    drive_of.tx_flush  = s != PORT_UP && s != PORT_JOIN;
    drive_of.off       = s == PORT_PHY_RESET || s == PORT_WAIT;
    drive_of.phy_rst_n = s != PORT_PHY_RESET;
  endfunction

  drive_t drive_d [3], drive_v [3];

  // The next flush is decoded again from UP and JOIN alone, in a module
  // of its own so that synthesis cannot share the next-state logic. That
  // logic reads flush_done, which the units answer from copy 0 of the
  // flush register that flush_next feeds at the top level.
  for (genvar k = 0; k < 3; k++) begin : g_drive
    logic up_next;

    (* keep_hierarchy *)
    port_up_next decode (
      .state(port_v[k].state), .pass_end(pass_end[k]), .join_end(join_end[k]),
      .isolate(!enable || force_isolate), .clock_ok(clock_ok[k]), .up_next);

    assign drive_d[k]    = drive_of(port_d[k].state);
    assign flush_next[k] = !up_next;
  end

  tmr_reg #(.W($bits(drive_t)), .INIT(drive_of(PORT_PHY_RESET))) drive_tmr (
    .clk, .rst, .d(drive_d), .v(drive_v));

  assign state         = port_v[0].state;
  assign up            = drive_v[0].up;
  assign rx_flush      = drive_v[0].rx_flush;
  assign tx_flush      = drive_v[0].tx_flush;
  assign port_off      = drive_v[0].off;
  assign phy_rst_n     = drive_v[0].phy_rst_n;
  assign down_event    = down_k[0];
  assign retry_event   = retry_k[0];
  assign drain_timeout = drain_timeout_k[0];

endmodule

// =====================================================================
//  Next state is UP, from UP and JOIN only
// =====================================================================

module port_up_next (
  input  logic [2:0] state,
  input  logic       pass_end,
  input  logic       join_end,
  input  logic       isolate,
  input  logic       clock_ok,
  output logic       up_next
);

  localparam logic [2:0] JOIN = 3'd2;
  localparam logic [2:0] UP   = 3'd3;

  assign up_next = (state == UP && !(pass_end && (isolate || !clock_ok))) ||
                   (state == JOIN && pass_end && join_end && !isolate && clock_ok);

endmodule
