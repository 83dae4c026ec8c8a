// =====================================================================
//  link_tx.sv   Response transmitter, replay buffer and link state
// =====================================================================

module link_tx
  import fabric_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic [2:0]  rst,
  input  logic        srst,

  // executor
  output logic [8:0]  rsp_avail,
  input  logic        rsp_reserve,
  input  logic        rsp_valid,
  input  logic [1:0]  rsp_port,
  input  logic [1:0]  rsp_kind,
  input  word_t       rsp_word,
  input  logic        rsp_cancel,

  // credit_mgr
  input  logic [8:0]  rsp_credit,
  input  logic [15:0] rel_req,
  input  logic [15:0] rel_rsp,
  input  logic        ctrl_due,
  output logic        hdr_sent,
  output logic        ctrl_sent,
  output logic        frame_sent,
  output logic        ack_changed,
  output logic        data_due,
  output logic [15:0] nbr_rsp_rel,
  output logic        nbr_rel_valid,
  output logic        credit_restart,
  output logic        release_restart,

  // link_rx
  input  logic [7:0]  rx_ack,
  input  logic        rx_nak_req,
  input  logic [7:0]  rx_nak_seq,
  input  logic        rx_dup_seen,
  input  logic        rx_hdr_valid,
  input  logic [63:0] rx_hdr0,
  input  logic [63:0] rx_hdr1,
  output logic [3:0]  rx_epoch,
  output logic        rx_open,
  output logic        rx_hold,
  output logic        rx_restart,

  // tx FIFO
  output logic        tx_valid,
  output word_t       tx_word,
  input  logic        tx_ready,
  input  logic        tx_quiesce,
  output logic        tx_idle,

  // port control
  input  logic        link_enable,
  input  logic        port_flush,
  output logic        flush_req,
  output logic        flush_done,
  output logic [1:0]  link_state,

  // configuration and statistics
  input  logic [15:0] cfg_replay_timeout,
  input  logic [15:0] cfg_init_interval,
  output logic [7:0]  stat_event
);

  // ===================================================================
  //  Constants and helpers
  // ===================================================================

  // A response is at most 2 + 128 words and its size is known only when
  // its header, the last word, arrives. It therefore starts in the open
  // slot only while at least that much room is left.
  localparam int          MAX_RESPONSE = 2 + MAX_BURST;
  localparam logic [7:0]  START_LIMIT  = 8'(MAX_PAYLOAD - MAX_RESPONSE);
  localparam int          SKID_DEPTH   = 4;

  // The split decode of ecc_ram is used because the one-cycle decode
  // behind the six-bank select does not close at the out-of-context
  // target. Replay reads are not latency critical.
  localparam int          READ_LATENCY = 4;

  typedef enum logic [1:0] {
    LS_DOWN    = 2'd0,
    LS_QUIET   = 2'd1,
    LS_PENDING = 2'd2,
    LS_UP      = 2'd3
  } link_state_e;

  typedef enum logic [2:0] {
    SS_IDLE   = 3'd0,
    SS_START  = 3'd1,
    SS_LENGTH = 3'd2,
    SS_DESC   = 3'd3,
    SS_HDR0   = 3'd4,
    SS_HDR1   = 3'd5,
    SS_BODY   = 3'd6
  } send_state_e;

  typedef struct packed {
    logic [7:0] una;              // A, oldest unacknowledged
    logic [7:0] snd;              // N, next sequence to send first
    logic [7:0] nxt;              // sequence of the open slot
    logic       moved;            // A moved in the last cycle
  } window_s;

  typedef struct packed {
    logic        busy;            // response words arriving
    logic [7:0]  count;           // data words of that response
    logic [7:0]  fill;            // payload words in the open slot
    logic [7:0]  tail;            // fill + 2 + count, next data position
    logic [4:0]  reserved;        // reservations without their last word
  } pack_s;

  typedef struct packed {
    send_state_e state;
    logic [1:0]  ftype;
    logic [7:0]  seq;
    logic [7:0]  len;
    logic [7:0]  left;            // payload reads still to issue
  } send_s;

  typedef struct packed {
    logic [READ_LATENCY-1:0] pipe;    // replay RAM reads in flight
    logic [1:0]              wr_ptr;
    logic [1:0]              rd_ptr;
    logic [2:0]              count;
  } out_s;

  typedef struct packed {
    link_state_e state;
    logic [3:0]  te;
    logic        te_known;        // te survived, not lost in a reset
    logic [3:0]  re;
    logic [3:0]  pending_re;
    logic        flush_wait;
    logic        flushing;
    logic        adopt;
    logic        init_due;
    logic        init_ack_due;
    logic        double_read;     // DATA frame read with a double error
    logic        strike;          // a read of strike_seq gave a double error
    logic        strike_armed;    // that read came before the current one
    logic [7:0]  strike_seq;
    logic        replay_lost;     // second double error on one frame
  } link_s;

  // The timer counts down. Its load and its zero test are registered
  // flags beside the count.
  typedef struct packed {
    logic [15:0] count;
    logic        load;            // load the count in this cycle
    logic        zero;            // count is zero
  } timer_s;

  typedef struct packed {
    logic       resend_due;
    logic [7:0] resend_seq;
    logic       resend_new;       // resend_seq loaded in the last cycle
    logic       resend_ok;        // resend_seq in [A, N) in the last cycle
    logic       nak_due;
    logic [7:0] nak_seq;
    logic       dup_due;
    logic [7:0] sent_ack;
  } notice_s;

  localparam int WINDOW_W = $bits(window_s);
  localparam int PACK_W   = $bits(pack_s);
  localparam int SEND_W   = $bits(send_s);
  localparam int OUT_W    = $bits(out_s);
  localparam int LINK_W   = $bits(link_s);
  localparam int NOTICE_W = $bits(notice_s);
  localparam int TIMER_W  = $bits(timer_s);

  localparam link_s LINK_INIT = '{state: LS_DOWN, default: '0};
  localparam pack_s PACK_INIT = '{tail: 8'd2, default: '0};
  localparam timer_s TIMER_INIT = '{zero: 1'b1, default: '0};

  // Payload word w of slot s is held at {w[7:6], s, w[5:0]}. Payload
  // positions stop at 189, so the address stays below 3,072 and needs
  // no adder. Slot words 190 and 191 are never used.
  function automatic logic [11:0] slot_address(logic [3:0] slot, logic [7:0] position);
    return {position[7:6], slot, position[5:0]};
  endfunction

  // Distance of at most one window, 0 to 16
  function automatic logic within_window(logic [7:0] distance);
    return distance[7:5] == '0 && !(distance[4] && distance[3:0] != '0);
  endfunction

  function automatic logic [3:0] next_epoch(logic [3:0] epoch);
    return epoch == 4'd15 ? 4'd1 : epoch + 4'd1;
  endfunction

  // Slot lengths are kept as a shortened (72,64) codeword, eight data
  // bits with their eight check bits.
  function automatic logic [15:0] length_encode(logic [7:0] length);
    return {secded_check({56'd0, length}), length};
  endfunction

  function automatic logic [8:0] length_decode(logic [15:0] stored);
    logic [7:0] syndrome, length;
    logic       correctable;
    syndrome    = secded_check({56'd0, stored[7:0]}) ^ stored[15:8];
    length      = stored[7:0];
    correctable = syndrome == 8'd0 || $countones(syndrome) == 1;
    for (int j = 0; j < 8; j++)
      if (syndrome == hsiao_column(j)) begin
        length[j]   = ~length[j];
        correctable = 1'b1;
      end
    return {!correctable, length};
  endfunction

  // Descriptor ahead of every frame in the tx FIFO
  function automatic logic [63:0] frame_descriptor(logic [7:0] payload);
    logic [63:0] data;
    data        = '0;
    data[10:0]  = 11'd16 + {payload, 3'd0};
    data[23:16] = payload + 8'd2;
    return data;
  endfunction

  // ===================================================================
  //  Protected state
  // ===================================================================

  logic [WINDOW_W-1:0] window_d [3], window_v [3];
  logic [PACK_W-1:0]   pack_d   [3], pack_v   [3];
  logic [SEND_W-1:0]   send_d   [3], send_v   [3];
  logic [OUT_W-1:0]    out_d    [3], out_v    [3];
  logic [LINK_W-1:0]   link_d   [3], link_v   [3];
  logic [NOTICE_W-1:0] notice_d [3], notice_v [3];
  logic [TIMER_W-1:0]  timer_d  [3], timer_v  [3];

  tmr_reg #(.W(WINDOW_W))                    window_tmr (.clk, .rst, .d(window_d), .v(window_v));
  tmr_reg #(.W(PACK_W),   .INIT(PACK_INIT))  pack_tmr   (.clk, .rst, .d(pack_d),   .v(pack_v));
  tmr_reg #(.W(SEND_W))                      send_tmr   (.clk, .rst, .d(send_d),   .v(send_v));
  tmr_reg #(.W(OUT_W))                       out_tmr    (.clk, .rst, .d(out_d),    .v(out_v));
  tmr_reg #(.W(LINK_W),   .INIT(LINK_INIT))  link_tmr   (.clk, .rst, .d(link_d),   .v(link_v));
  tmr_reg #(.W(NOTICE_W))                    notice_tmr (.clk, .rst, .d(notice_d), .v(notice_v));
  tmr_reg #(.W(TIMER_W),  .INIT(TIMER_INIT)) timer_tmr  (.clk, .rst, .d(timer_d),  .v(timer_v));

  // ===================================================================
  //  Shared inputs
  // ===================================================================

  /* verilator lint_off UNUSEDSIGNAL */
  link_hdr0_t rx_h0;
  link_hdr1_t rx_h1;
  logic       ram_single;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       rsp_mine;
  logic [8:0] table_word;         // {double, length} of the slot being started
  word_t      ram_word;
  logic       ram_double;

  assign rx_h0    = link_hdr0_t'(rx_hdr0);
  assign rx_h1    = link_hdr1_t'(rx_hdr1);
  assign rsp_mine = rsp_valid && rsp_port == 2'(PORT);

  // Header terms from the inputs alone, shared by the three copies
  logic hdr_link, hdr_init, hdr_init_ack, hdr_restart, hdr_old_epoch;

  always_comb begin
    hdr_link      = rx_hdr_valid && (rx_h0.ftype == FT_DATA || rx_h0.ftype == FT_CONTROL);
    hdr_init      = rx_hdr_valid && rx_h0.ftype == FT_INIT && !port_flush;
    hdr_init_ack  = rx_hdr_valid && rx_h0.ftype == FT_INIT_ACK;
    hdr_restart   = hdr_init && rx_h0.ack_epoch == 4'd0 && rx_h0.epoch != 4'd0;
    hdr_old_epoch = rx_h0.ack_epoch != 4'd0;
  end

  // ===================================================================
  //  Next state, one copy each
  // ===================================================================

  logic        act_ram_write        [3];
  logic [11:0] act_ram_waddr        [3];
  logic        act_ram_read         [3];
  logic        act_close            [3];
  logic        act_push_hdr         [3];
  logic        act_push_ram         [3];
  logic        act_hdr_counted      [3];
  logic        act_ctrl             [3];
  logic        act_frame            [3];
  logic        act_rx_restart       [3];
  logic        act_release_restart  [3];
  logic        act_credit_restart   [3];
  logic        act_nbr_valid        [3];
  logic        act_new_data         [3];
  logic        act_nak_resend       [3];
  logic        act_timeout_resend   [3];
  logic        act_init             [3];
  logic        act_proto_error      [3];
  logic        act_drop             [3];

  for (genvar k = 0; k < 3; k++) begin : g_copy
    window_s w,  wn;
    pack_s   p,  pn;
    send_s   s,  sn;
    out_s    o,  on;
    link_s   l,  ln;
    notice_s n,  nn;
    timer_s  t,  tn;

    assign w = window_s'(window_v[k]);
    assign p = pack_s'(pack_v[k]);
    assign s = send_s'(send_v[k]);
    assign o = out_s'(out_v[k]);
    assign l = link_s'(link_v[k]);
    assign n = notice_s'(notice_v[k]);
    assign t = timer_s'(timer_v[k]);

    logic       ack_ok, nak_ok, full;
    logic       idle_go, owe_init, resend_turn, timeout, fresh, take_resend;
    logic       pick_init_ack, pick_init, pick_resend, pick_timeout, pick_new, pick_control;
    logic       waiting;
    logic [2:0] reads_pending;
    logic       up, te_match, init_open, link_fields, accept_rsp, rsp_end, room, push, pop, all_acked;
    logic [5:0] reserved_next;
    logic       restart_tx, resend_started, expired, reload, strike_live;

    always_comb begin
      wn = w;  pn = p;  sn = s;  on = o;  ln = l;  nn = n;  tn = t;

      act_ram_write[k]        = 1'b0;
      act_ram_waddr[k]        = '0;
      act_ram_read[k]         = 1'b0;
      act_close[k]            = 1'b0;
      act_push_hdr[k]         = 1'b0;
      act_push_ram[k]         = 1'b0;
      act_hdr_counted[k]      = 1'b0;
      act_ctrl[k]             = 1'b0;
      act_frame[k]            = 1'b0;
      act_rx_restart[k]       = 1'b0;
      act_release_restart[k]  = 1'b0;
      act_credit_restart[k]   = 1'b0;
      act_nbr_valid[k]        = 1'b0;
      act_new_data[k]         = 1'b0;
      act_nak_resend[k]       = 1'b0;
      act_timeout_resend[k]   = 1'b0;
      act_init[k]             = 1'b0;
      act_proto_error[k]      = 1'b0;
      act_drop[k]             = 1'b0;

      resend_started = 1'b0;
      reload         = 1'b0;

      up          = l.state == LS_UP;
      te_match    = rx_h0.ack_epoch == l.te;
      init_open   = (l.state == LS_PENDING || up) && !l.flush_wait && !l.flushing;
      restart_tx  = up && ((hdr_restart && !l.flush_wait && !l.flushing) || l.replay_lost);
      expired     = t.zero && !t.load;
      waiting     = w.nxt != w.snd;
      wn.moved    = 1'b0;

      // N - A and N' - A are at most 16, so 16 frames sent or 16 closed
      // slots is the only full case, and a number x lies in [A, N] exactly
      // when x - A and N - x are both at most 16. It lies in [A, N) when
      // x - A and N - 1 - x are. The two distances of each test are formed
      // side by side from the voted window.
      full        = w.snd[3:0] == w.una[3:0] && w.snd[4] != w.una[4];
      all_acked   = w.snd == w.una;
      room        = !(w.nxt[3:0] == w.una[3:0] && w.nxt[4] != w.una[4]);
      ack_ok      = within_window(rx_h0.ack - w.una) && within_window(w.snd - rx_h0.ack);
      nak_ok      = within_window(rx_h0.nak - w.una) && within_window(w.snd + ~rx_h0.nak);

      // The resend test is registered, so it holds for the current A and
      // resend number once neither has changed in the last cycle. A step
      // of N keeps it, because N steps only while N - A is below 16.
      nn.resend_ok  = within_window(n.resend_seq - w.una) && within_window(w.snd + ~n.resend_seq);
      nn.resend_new = 1'b0;

      // ---------------------------------------------------------------
      //  Acknowledgements, naks and credits from the peer
      // ---------------------------------------------------------------

      link_fields = hdr_link && up && te_match;

      if (link_fields) begin
        act_nbr_valid[k] = 1'b1;

        if (ack_ok) begin
          wn.moved  = rx_h0.ack != w.una;
          wn.una    = rx_h0.ack;
        end else begin
          act_proto_error[k] = 1'b1;
        end

        // The nak is checked against the old A to keep it off the ack
        // path. A nak below the new A is dropped when the resend starts.
        if (rx_h0.nak_valid) begin
          if (nak_ok) begin
            nn.resend_due = 1'b1;
            nn.resend_seq = rx_h0.nak;
            nn.resend_new = 1'b1;
          end else begin
            act_proto_error[k] = 1'b1;
          end
        end
      end

      // ---------------------------------------------------------------
      //  Handshake
      // ---------------------------------------------------------------

      ln.flushing = port_flush;
      if (l.flush_wait && port_flush) ln.flush_wait = 1'b0;

      // After a reset te is lost. QUIET keeps the ack_epoch of the last
      // frame from the peer in its place, the epoch under which the peer
      // may still hold this port's old stream, and the new te follows it.
      if (l.state == LS_QUIET && !l.te_known && rx_hdr_valid)
        ln.te = rx_h0.ack_epoch;

      // Init timer
      if ((l.state == LS_QUIET || l.state == LS_PENDING) && expired) begin
        ln.state    = LS_PENDING;
        ln.init_due = 1'b1;
        reload      = 1'b1;
        if (l.state == LS_QUIET) begin
          ln.te       = next_epoch(ln.te);
          ln.te_known = 1'b1;
        end
      end

      // Peer INIT. One whose ack_epoch names an older stream of this port
      // is ignored, and the peer answers this port's own INIT first. A
      // restart (an INIT with ack_epoch 0 while UP) is formed above from
      // the shared header terms.
      if (hdr_init && init_open && (!hdr_old_epoch || te_match)) begin
        if (rx_h0.epoch == 4'd0) begin
          act_proto_error[k] = 1'b1;
        end else begin
          ln.flush_wait = 1'b1;
          ln.adopt      = 1'b1;
          ln.pending_re = rx_h0.epoch;
        end
      end

      // The window and the resend flag are already clear in PENDING,
      // because every way into QUIET clears them and nothing sets them
      // before UP.
      if (hdr_init_ack && l.state == LS_PENDING && te_match) begin
        ln.state              = LS_UP;
        ln.init_due           = 1'b0;
        reload                = 1'b1;
        act_credit_restart[k] = 1'b1;
      end

      // End of a receive flush. A pending epoch of 0 marks the flush of a
      // port restart, which leaves the receive side closed and owes no
      // INIT_ACK. A peer INIT with epoch 0 is never adopted.
      if (l.flushing && !port_flush && l.adopt) begin
        ln.adopt               = 1'b0;
        ln.re                  = l.pending_re;
        ln.init_ack_due        = l.pending_re != '0;
        nn.sent_ack            = '0;
        act_rx_restart[k]      = 1'b1;
        act_release_restart[k] = 1'b1;
      end

      // ---------------------------------------------------------------
      //  Response packing
      // ---------------------------------------------------------------

      accept_rsp = up && room && !port_flush;
      rsp_end    = rsp_mine && rsp_kind == 2'd2;

      if (rsp_mine) begin
        act_ram_waddr[k] = slot_address(w.nxt[3:0], rsp_kind == 2'd0 ? p.tail :
                                                     rsp_kind == 2'd1 ? p.fill : p.fill + 8'd1);
        act_ram_write[k] = accept_rsp && rsp_kind != 2'd3 &&
                           !(rsp_kind == 2'd0 && p.count == 8'(MAX_BURST));
        act_drop[k]      = !act_ram_write[k];

        if (rsp_kind == 2'd0 && p.count != 8'(MAX_BURST)) begin
          pn.count = p.count + 8'd1;
          pn.tail  = p.tail + 8'd1;
        end
        pn.busy = !rsp_end;
        if (rsp_end) begin
          pn.count = '0;
          pn.tail  = p.fill + 8'd2;
          if (accept_rsp) begin
            if (p.tail > START_LIMIT) begin
              act_close[k] = 1'b1;
              wn.nxt       = w.nxt + 8'd1;
              pn.fill      = '0;
              pn.tail      = 8'd2;
            end else begin
              pn.fill = p.tail;
              pn.tail = p.tail + 8'd2;
            end
          end
        end
      end

      // Close a part-filled slot when the sender would otherwise go idle.
      // rsp_avail already counts such a slot as used, so no outstanding
      // reservation loses its slot.
      if (!rsp_mine && !p.busy && p.fill != '0 && accept_rsp &&
          s.state == SS_IDLE && !waiting) begin
        act_close[k] = 1'b1;
        wn.nxt       = w.nxt + 8'd1;
        pn.fill      = '0;
        pn.tail      = 8'd2;
      end

      reserved_next = 6'(p.reserved) + 6'(rsp_reserve) - 6'(rsp_end) - 6'(rsp_cancel);
      pn.reserved   = reserved_next[5] ? 5'd0 : reserved_next[4:0];

      // ---------------------------------------------------------------
      //  Sender
      // ---------------------------------------------------------------

      reads_pending = 3'($countones(o.pipe));

      // Choice of frame, the first that applies in the order of the
      // sending table. Each choice is formed flat from the voted state.
      // A nak resend waits a cycle for the registered test after a new
      // nak or a step of A.
      idle_go       = s.state == SS_IDLE && o.pipe == '0 && l.state != LS_DOWN && !tx_quiesce;
      owe_init      = l.state == LS_PENDING && l.init_due;
      resend_turn   = up && n.resend_due;
      timeout       = up && !all_acked && expired;
      fresh         = up && waiting && !full;
      pick_init_ack = idle_go && l.init_ack_due;
      pick_init     = idle_go && !l.init_ack_due && owe_init;
      take_resend   = idle_go && !l.init_ack_due && !owe_init && resend_turn &&
                      !n.resend_new && !w.moved;
      pick_resend   = take_resend && n.resend_ok;
      pick_timeout  = idle_go && !l.init_ack_due && !owe_init && !resend_turn && timeout;
      pick_new      = idle_go && !l.init_ack_due && !owe_init && !resend_turn && !timeout && fresh;
      pick_control  = idle_go && !l.init_ack_due && !owe_init && !resend_turn && !timeout && !fresh &&
                      (n.nak_due || n.dup_due || ctrl_due);

      case (s.state)
        SS_IDLE: begin
          if (pick_init_ack || pick_init || pick_resend || pick_timeout || pick_new || pick_control)
            sn.state = SS_START;
          if (pick_init_ack)                            sn.ftype = 2'(FT_INIT_ACK);
          if (pick_init)                                sn.ftype = 2'(FT_INIT);
          if (pick_resend || pick_timeout || pick_new)  sn.ftype = 2'(FT_DATA);
          if (pick_control)                             sn.ftype = 2'(FT_CONTROL);
          if (pick_resend)  sn.seq = n.resend_seq;
          if (pick_timeout) sn.seq = w.una;
          if (pick_new) begin
            sn.seq = w.snd;
            wn.snd = w.snd + 8'd1;
          end
          if (take_resend) nn.resend_due = 1'b0;
          resend_started        = pick_resend || pick_timeout;
          act_init[k]           = pick_init;
          act_nak_resend[k]     = pick_resend;
          act_timeout_resend[k] = pick_timeout;
          act_new_data[k]       = pick_new;
        end

        SS_START: sn.state = SS_LENGTH;

        SS_LENGTH: begin
          sn.state = SS_DESC;
          sn.len   = s.ftype == 2'(FT_DATA) ? table_word[7:0] : 8'd0;
          sn.left  = sn.len;
        end

        // A DATA frame whose slot length has a double error is dropped
        // before its descriptor, because a frame of the wrong length would
        // leave with a good FCS. The registered double error flag marks it,
        // which keeps the length decode off the sender state. No replay
        // word is read while a frame starts, so the flag here is the length.
        SS_DESC, SS_HDR0, SS_HDR1: begin
          if (s.state == SS_DESC && l.double_read) begin
            sn.state = SS_IDLE;
          end else if (o.count < 3'(SKID_DEPTH)) begin
            act_push_hdr[k] = 1'b1;
            sn.state = s.state == SS_DESC ? SS_HDR0 :
                       s.state == SS_HDR0 ? SS_HDR1 :
                       s.len   == '0      ? SS_IDLE : SS_BODY;

            if (s.state == SS_HDR0) begin
              if (s.ftype == 2'(FT_DATA) || s.ftype == 2'(FT_CONTROL)) begin
                nn.nak_due  = 1'b0;
                nn.dup_due  = 1'b0;
                nn.sent_ack = rx_ack;
              end
              if (s.ftype == 2'(FT_INIT))     ln.init_due     = 1'b0;
              if (s.ftype == 2'(FT_INIT_ACK)) ln.init_ack_due = 1'b0;
            end

            if (s.state == SS_HDR1) begin
              act_frame[k]       = 1'b1;
              act_hdr_counted[k] = s.ftype == 2'(FT_DATA) || s.ftype == 2'(FT_CONTROL);
              act_ctrl[k]        = s.ftype == 2'(FT_CONTROL);
            end
          end
        end

        SS_BODY: begin
          if (4'(o.count) + 4'(reads_pending) < 4'(SKID_DEPTH)) begin
            act_ram_read[k]  = 1'b1;
            sn.left          = s.left - 8'd1;
            if (s.left == 8'd1) sn.state = SS_IDLE;
          end
        end

        default: sn.state = SS_IDLE;
      endcase

      // Notices for the next header
      if (rx_nak_req) begin
        nn.nak_due = 1'b1;
        nn.nak_seq = rx_nak_seq;
      end
      if (rx_dup_seen) nn.dup_due = 1'b1;

      // ---------------------------------------------------------------
      //  Skid buffer toward the tx FIFO
      // ---------------------------------------------------------------

      act_push_ram[k] = o.pipe[READ_LATENCY-1];
      push      = act_push_hdr[k] || act_push_ram[k];
      pop       = tx_ready && o.count != '0;
      on.pipe   = {o.pipe[READ_LATENCY-2:0], act_ram_read[k]};
      on.count  = o.count + 3'(push) - 3'(pop);
      on.wr_ptr = o.wr_ptr + 2'(push);
      on.rd_ptr = o.rd_ptr + 2'(pop);

      // ---------------------------------------------------------------
      //  Replay timer
      // ---------------------------------------------------------------

      if (up && (w.moved || resend_started || all_acked)) reload = 1'b1;

      // ---------------------------------------------------------------
      //  Restarts
      // ---------------------------------------------------------------

      // A double error read from the replay RAM or the length table
      // restarts the whole port only when an earlier read of the same
      // frame gave one too. rd_double and the length register are not
      // triplicated, so one upset can fake a single read, and the resend
      // by nak or timeout reads the frame again. A poisoned word leaves
      // unchanged and mac_tx ends its frame with a wrong FCS.
      ln.double_read = (act_push_ram[k] && ram_double) ||
                       (s.state == SS_LENGTH && s.ftype == 2'(FT_DATA) && table_word[8]);

      // Strike of the frame read last cycle. s.seq still names it, because
      // the next frame starts only after the read pipeline has drained.
      strike_live = within_window(l.strike_seq - w.una) && within_window(w.snd + ~l.strike_seq);
      if (!strike_live) ln.strike = 1'b0;
      if (s.state == SS_START) ln.strike_armed = 1'b1;

      ln.replay_lost = l.double_read && l.strike && l.strike_armed && l.strike_seq == s.seq;
      if (l.double_read && !(l.strike && l.strike_seq == s.seq)) begin
        ln.strike       = 1'b1;
        ln.strike_armed = 1'b0;
        ln.strike_seq   = s.seq;
      end

      // Port restart. The receive side is flushed as for an adopted INIT
      // but closes with re = 0, so the next INIT carries ack_epoch 0 and
      // the peer restarts its own transmit side. re is cleared at once
      // rather than at the end of the flush, because the flush can outlast
      // QUIET. A flush already requested or running is requested again and
      // ends this way, and a peer INIT adopted in this cycle is dropped.
      if (up && l.replay_lost) begin
        ln.flush_wait   = 1'b1;
        ln.adopt        = 1'b1;
        ln.pending_re   = '0;
        ln.re           = '0;
        ln.init_ack_due = 1'b0;
      end

      // A restart lets a frame in progress finish, because the MAC is
      // still sending. Only DOWN drops it, and the tx FIFO is flushed
      // with the port then.
      if (restart_tx || (l.state == LS_DOWN && link_enable)) begin
        ln.state         = LS_QUIET;
        ln.init_due      = 1'b0;
        wn               = '0;
        pn.fill          = '0;
        pn.tail          = 8'd2;
        nn.resend_due    = 1'b0;
        ln.strike        = 1'b0;
        reload           = 1'b1;
      end

      // One load and one decrement serve both timers. A load is taken one
      // cycle after it is asked for, in the state that the timer then runs
      // in, and the timer does not count as expired in that cycle. Between
      // loads it counts down to zero in every state, because each state
      // that does not use it is left only through a load. This keeps the
      // link state and the choice of frame off the timer.
      tn.load = reload;
      if (t.load) begin
        tn.count = up ? cfg_replay_timeout : cfg_init_interval;
        tn.zero  = up ? cfg_replay_timeout == '0 : cfg_init_interval == '0;
      end else begin
        if (!t.zero) tn.count = t.count - 16'd1;
        tn.zero = t.count[15:1] == '0;
      end

      // Isolation clears only what DOWN reads again. The timer, the
      // sequence, length and type of the sender, the pending epoch, the
      // nak and resend numbers and the last ack sent are all loaded
      // before they are next used.
      if (!link_enable) begin
        ln.state        = LS_DOWN;
        ln.re           = '0;
        ln.flush_wait   = 1'b0;
        ln.flushing     = port_flush;
        ln.adopt        = 1'b0;
        ln.init_due     = 1'b0;
        ln.init_ack_due = 1'b0;
        ln.strike       = 1'b0;
        wn              = '0;
        pn.fill         = '0;
        pn.tail         = 8'd2;
        sn.state        = SS_IDLE;
        on              = '0;
        nn.resend_due   = 1'b0;
        nn.nak_due      = 1'b0;
        nn.dup_due      = 1'b0;
        act_push_hdr[k] = 1'b0;
        act_ram_read[k] = 1'b0;
      end

      window_d[k] = wn;
      pack_d[k]   = pn;
      send_d[k]   = sn;
      out_d[k]    = on;
      link_d[k]   = ln;
      notice_d[k] = nn;
      timer_d[k]  = tn;
    end
  end

  // ===================================================================
  //  Voted views for outputs
  // ===================================================================

  /* verilator lint_off UNUSEDSIGNAL */
  window_s win0;
  pack_s   pack0;
  send_s   send0;
  out_s    out0;
  link_s   link0;
  notice_s note0;
  /* verilator lint_on UNUSEDSIGNAL */

  assign win0  = window_s'(window_v[0]);
  assign pack0 = pack_s'(pack_v[0]);
  assign send0 = send_s'(send_v[0]);
  assign out0  = out_s'(out_v[0]);
  assign link0 = link_s'(link_v[0]);
  assign note0 = notice_s'(notice_v[0]);

  // ===================================================================
  //  Replay RAM and slot lengths
  // ===================================================================

  // The read address is formed again from the slot and the words read.
  // Driven straight from send_tmr, the static placer stacked the block
  // RAMs on one site and never legalised them.
  logic [11:0] read_addr;

  assign read_addr = slot_address(send0.seq[3:0], send0.len - send0.left);

  // The RAM and the header check tree are kept as their own modules, so
  // that synthesis sizes the sender logic by its own depth.
  (* keep_hierarchy *)
  ecc_ram #(.DEPTH(WINDOW * SLOT_WORDS), .LATENCY(READ_LATENCY)) replay_ram (
    .wr_clk    (clk),
    .wr_en     (act_ram_write[0]),
    .wr_addr   (act_ram_waddr[0]),
    .wr_word   (rsp_word),
    .rd_clk    (clk),
    .rd_en     (act_ram_read[0]),
    .rd_addr   (read_addr),
    .rd_word   (ram_word),
    .rd_single (ram_single),
    .rd_double (ram_double)
  );

  // A slot closed by the last word of a response holds the tail, and one
  // closed while no response word arrives holds the fill. Both are
  // encoded from the voted fields and the input only selects.
  logic [15:0] length_ram [WINDOW];
  logic [15:0] close_tail, close_fill;

  assign close_tail = length_encode(pack0.tail);
  assign close_fill = length_encode(pack0.fill);

  always_ff @(posedge clk)
    if (act_close[0]) length_ram[win0.nxt[3:0]] <= rsp_mine ? close_tail : close_fill;

  // The stored length is registered before it is decoded, one state
  // ahead of its use. It is a codeword, so the register needs no copies.
  logic [15:0] table_raw;

  always_ff @(posedge clk) table_raw <= length_ram[send0.seq[3:0]];

  assign table_word = length_decode(table_raw);

  // ===================================================================
  //  Header words and skid buffer
  // ===================================================================

  link_hdr0_t  tx_h0;
  link_hdr1_t  tx_h1;
  logic        counted;
  logic [63:0] header_data, descriptor;
  logic [7:0]  header_check, h0_check, h1_check;
  word_t       header_word;
  word_t       skid [SKID_DEPTH];

  assign counted = send0.ftype == 2'(FT_DATA) || send0.ftype == 2'(FT_CONTROL);

  always_comb begin
    tx_h0               = '0;
    tx_h0.ftype         = 4'(send0.ftype);
    tx_h0.epoch         = link0.te;
    tx_h0.ack_epoch     = link0.re;
    tx_h0.payload_words = send0.len;
    if (send0.ftype == 2'(FT_DATA)) tx_h0.seq = send0.seq;
    if (counted) begin
      tx_h0.ack       = rx_ack;
      tx_h0.nak_valid = note0.nak_due;
      tx_h0.nak       = note0.nak_due ? note0.nak_seq : 8'd0;
    end

    tx_h1 = '0;
    if (counted) begin
      tx_h1.credit_req = rel_req;
      tx_h1.credit_rsp = rel_rsp;
    end

    descriptor = frame_descriptor(send0.len);
    case (send0.state)
      SS_DESC: header_data = descriptor;
      SS_HDR0: header_data = tx_h0;
      default: header_data = tx_h1;
    endcase
  end

  // Each header word is encoded on its own and the state selects among
  // the check bits, so the selection does not lie ahead of the parity
  // trees. With its check bits zero the syndrome of a word is the check
  // of its data, which the balanced trees of secded_rows give.
  (* keep_hierarchy *)
  secded_rows h0_rows (.word({8'd0, 64'(tx_h0)}), .syndrome(h0_check));
  (* keep_hierarchy *)
  secded_rows h1_rows (.word({8'd0, 64'(tx_h1)}), .syndrome(h1_check));

  always_comb
    case (send0.state)
      SS_DESC: header_check = secded_check(descriptor);
      SS_HDR0: header_check = h0_check;
      default: header_check = h1_check;
    endcase

  assign header_word = {header_check, header_data};

  // A header word and a replay word never arrive in one cycle, because a
  // frame starts only once the read pipeline is empty, so the registered
  // pipeline end selects the word.
  always_ff @(posedge clk)
    if (act_push_hdr[0] || act_push_ram[0])
      skid[out0.wr_ptr] <= act_push_ram[0] ? ram_word : header_word;

  assign tx_valid = out0.count != '0;
  assign tx_idle  = send0.state == SS_IDLE && out0.pipe == '0 && out0.count == '0;
  assign tx_word  = skid[out0.rd_ptr];

  // ===================================================================
  //  Outputs
  // ===================================================================

  logic [5:0] slots_used, slots_left;
  logic [8:0] replay_words;

  always_comb begin
    slots_used = 6'(5'(win0.nxt[4:0] - win0.una[4:0])) + 6'(pack0.fill != '0) +
                 6'(pack0.reserved);
    slots_left = slots_used < 6'(WINDOW) ? 6'(WINDOW) - slots_used : 6'd0;
    case (slots_left)
      6'd0:    replay_words = 9'd0;
      6'd1:    replay_words = 9'(MAX_RESPONSE);
      6'd2:    replay_words = 9'(2 * MAX_RESPONSE);
      6'd3:    replay_words = 9'(3 * MAX_RESPONSE);
      default: replay_words = 9'd511;
    endcase
    rsp_avail = '0;
    if (link0.state == LS_UP && !port_flush)
      rsp_avail = rsp_credit < replay_words ? rsp_credit : replay_words;
  end

  assign hdr_sent        = act_hdr_counted[0];
  assign ctrl_sent       = act_ctrl[0];
  assign frame_sent      = act_frame[0];
  assign ack_changed     = link0.re != '0 && rx_ack != note0.sent_ack;
  assign data_due        = link0.state == LS_UP && win0.nxt != win0.snd;
  assign nbr_rsp_rel     = rx_h1.credit_rsp;
  assign nbr_rel_valid   = act_nbr_valid[0];
  assign credit_restart  = act_credit_restart[0];
  assign release_restart = act_release_restart[0];

  assign rx_epoch   = link0.re;
  assign rx_hold    = link0.flush_wait || link0.flushing || port_flush;
  assign rx_open    = link0.re != '0 && !rx_hold;
  assign rx_restart = act_rx_restart[0];

  assign flush_req  = link0.flush_wait;
  assign flush_done = port_flush && pack0.reserved == '0 && !pack0.busy;
  assign link_state = link0.state;

  // ===================================================================
  //  Statistics
  // ===================================================================

  // One pulse per count, in the order of the statistics map
  always_ff @(posedge clk)
    if (srst)
      stat_event <= '0;
    else
      stat_event <= {(act_push_ram[0] && ram_double) ||
                       (send0.state == SS_LENGTH && send0.ftype == 2'(FT_DATA) && table_word[8]),
                     act_drop[0], act_proto_error[0], act_init[0], act_ctrl[0],
                     act_timeout_resend[0], act_nak_resend[0], act_new_data[0]};

endmodule
