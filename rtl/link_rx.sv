// =====================================================================
//  link_rx.sv   Link receiver, sequence window and reorder slots
// =====================================================================

module link_rx
  import fabric_pkg::*;
#(
  parameter int SLOT_LATENCY = 4
) (
  input  logic        clk,
  input  logic [2:0]  rst,
  input  logic        srst,

  // Receive FIFO, show-ahead read side
  input  logic        fifo_valid,
  input  word_t       fifo_word,
  input  logic        fifo_hold,
  output logic        fifo_ready,
  output logic        fifo_flush,

  // Reorder slot read port
  output logic        head_valid,
  output logic [3:0]  head_slot,
  output logic [7:0]  head_words,
  input  logic        slot_rd_en,
  input  logic [11:0] slot_rd_addr,
  output word_t       slot_rd_word,
  output logic        slot_rd_double,
  input  logic        head_release,

  // Transmit side
  output seq_t        rx_ack,
  output logic        rx_nak_req,
  output seq_t        rx_nak_seq,
  output logic        rx_dup_seen,
  output logic        rx_hdr_valid,
  output word_t       rx_hdr0,
  output word_t       rx_hdr1,
  input  logic [3:0]  rx_epoch,
  input  logic        rx_open,
  input  logic        rx_hold,
  input  logic        rx_restart,

  // Port control
  input  logic        port_flush,
  output logic        flush_done,

  // Statistics, one pulse per count
  output logic [12:0] stat_event
);

  localparam int MIN_LINK_BYTES = MIN_FRAME - ETH_HDR;

  // Payload word w of slot s is held at {w[7:6], s, w[5:0]}. Payload
  // positions stop at 189, so the address stays below 3,072 and needs
  // no adder.
  function automatic logic [11:0] slot_address(logic [3:0] slot, logic [7:0] position);
    return {position[7:6], slot, position[5:0]};
  endfunction

  // ===================================================================
  //  Protected state
  // ===================================================================

  typedef enum logic [2:0] {
    P_DESC, P_HDR0, P_HDR1, P_BODY, P_LOST
  } phase_e;

  typedef enum logic [2:0] {
    DROP_NONE, DROP_FCS, DROP_LENGTH, DROP_ALIGN, DROP_HEADER, DROP_ECC
  } drop_e;

  typedef enum logic [1:0] {
    V_NEW, V_HELD, V_BELOW, V_AHEAD
  } verdict_e;

  // Decoded fields of the word in stage 2. They steer the parser, so they
  // are triplicated rather than read from the codeword register.
  typedef struct packed {
    logic        valid;
    logic        uncorrectable;
    logic [2:0]  flags;             // descriptor 34:32
    logic [7:0]  payload;           // 47:40
    logic [7:0]  high;              // 23:16
    logic [10:0] low;               // 10:0
  } field_t;

  typedef struct packed {
    phase_e      phase;
    drop_e       drop;
    logic [7:0]  left;              // frame words still to come
    logic [7:0]  implied;           // payload words the byte count gives
    logic        minimum;           // 46 bytes, up to 3 payload words
    logic        exact;             // 16 + 8 x implied bytes, at most 1,536
    logic [4:0]  seq;               // low bits of the sequence
    logic [7:0]  unwritten;         // payload words still to write
    logic [3:0]  ftype;
    logic        in_epoch;
    verdict_e    verdict;
    logic        write;
    logic [7:0]  position;          // payload words written
    logic        commit;
    logic [1:0]  hold;              // cycles left before rx_hold takes over
  } parse_t;

  // E and H lie in R to R + 16, so H is kept modulo 32 and every window
  // distance is taken in five bits.
  typedef struct packed {
    seq_t        r;
    seq_t        e;
    logic [4:0]  h;                 // one above the highest committed
    logic        nak_sent;
    logic [15:0] commit;
  } window_t;

  logic    pop_d    [3], pop_v    [3];
  field_t  field_d  [3], field_v  [3];
  parse_t  parse_d  [3], parse_v  [3];
  window_t window_d [3], window_v [3];

  tmr_reg #(.W(1))                pop_tmr    (.clk, .rst, .d(pop_d),    .v(pop_v));
  tmr_reg #(.W($bits(field_t)))   field_tmr  (.clk, .rst, .d(field_d),  .v(field_v));
  tmr_reg #(.W($bits(parse_t)))   parse_tmr  (.clk, .rst, .d(parse_d),  .v(parse_v));
  tmr_reg #(.W($bits(window_t)))  window_tmr (.clk, .rst, .d(window_d), .v(window_v));

  // ===================================================================
  //  Stage 1, FIFO pop
  // ===================================================================

  // A FIFO that holds has zeroed its pointers, so whatever the pipeline
  // carries belongs to a frame that is gone and the next word read is a
  // descriptor. A port flush alone keeps the frame position, because the
  // frames behind an INIT stay in the FIFO through the receive flush.
  logic  pipe_kill;
  word_t in_word;

  assign pipe_kill  = fifo_hold;
  assign fifo_ready = !srst && !port_flush && !rx_hold && parse_v[0].hold == '0 &&
                      parse_v[0].phase != P_LOST;

  for (genvar k = 0; k < 3; k++) begin : g_pop
    assign pop_d[k] = fifo_valid && fifo_ready && !pipe_kill;
  end

  always_ff @(posedge clk)
    if (fifo_valid && fifo_ready) in_word <= fifo_word;

  // ===================================================================
  //  Stage 2, decode
  // ===================================================================

  word_t      fixed_word;
  logic [7:0] fixed_syndrome;
  logic       fixed_flawed;
  /* verilator lint_off UNUSEDSIGNAL */
  logic       fixed_single, fixed_double;
  /* verilator lint_on UNUSEDSIGNAL */
  word_t      word_q;
  word_t      hdr0_q;

  // The decoder and the slot RAM are kept as their own modules, so that
  // synthesis sizes the parser and window logic by their own depth.
  (* keep_hierarchy *)
  secded_dec decoder (
    .word      (in_word),
    .syndrome  (fixed_syndrome),
    .corrected (fixed_word),
    .single    (fixed_single),
    .double    (fixed_double)
  );

  // A non-zero syndrome of even weight marks a double error. It is taken
  // from the syndrome directly because the column match behind the
  // decoder's own flag does not fit the cycle. Three or more errors that
  // give an odd syndrome matching no column are not flagged here.
  assign fixed_flawed = fixed_syndrome != 8'd0 && !(^fixed_syndrome);

  for (genvar k = 0; k < 3; k++) begin : g_field
    assign field_d[k] = '{
      valid:         pop_v[k] && !pipe_kill,
      uncorrectable: fixed_flawed,
      flags:         fixed_word[34:32],
      payload:       fixed_word[47:40],
      high:          fixed_word[23:16],
      low:           fixed_word[10:0]
    };
  end

  always_ff @(posedge clk) begin
    word_q <= fixed_word;
    if (field_v[0].valid && parse_v[0].phase == P_HDR0) hdr0_q <= word_q;
  end

  // ===================================================================
  //  Parser
  // ===================================================================

  for (genvar k = 0; k < 3; k++) begin : g_parse
    always_comb begin
      field_t     f;
      parse_t     p, n;
      /* verilator lint_off UNUSEDSIGNAL */
      window_t    w;
      /* verilator lint_on UNUSEDSIGNAL */
      logic [7:0] distance;
      logic [8:0] stored;
      verdict_e   verdict;
      logic       sized, fits, good, last;

      f = field_v[k];
      p = parse_v[k];
      w = window_v[k];
      n = p;
      n.commit = 1'b0;
      if (p.hold != '0) n.hold = p.hold - 2'd1;

      // Window position of the sequence in stage 2
      distance = f.high - w.r;
      if (distance < 8'(WINDOW))  verdict = w.commit[f.high[3:0]] ? V_HELD : V_NEW;
      else if (distance[7])       verdict = V_BELOW;
      else                        verdict = V_AHEAD;

      // The byte count must be max(46, 16 + 8 x payload_words), which
      // also holds DATA to 190 payload words. It is sorted at the
      // descriptor into a 46-byte frame or an exact length with its
      // payload count, so the test at link header word 0 is one equality
      // and the bytes are not kept.
      stored = 9'((12'(f.low) + 12'd11) >> 3);
      sized  = f.low[3:0] == FT_DATA ? f.payload[7:1] != 7'd0 : f.payload == 8'd0;
      fits   = sized && (p.minimum ? f.payload[7:2] == 6'd0 : p.exact && f.payload == p.implied);
      good   = p.drop == DROP_NONE && !f.uncorrectable;
      last   = p.unwritten == 8'd1;

      if (f.valid) begin
        if (p.left != 8'd0) n.left = p.left - 8'd1;

        unique case (p.phase)
          P_DESC: begin
            n.left    = f.high;
            n.implied = f.low[10:3] - 8'd2;
            n.minimum = f.low == 11'(MIN_LINK_BYTES);
            n.exact   = f.low[2:0] == 3'd0 && f.low <= 11'(8 * SLOT_WORDS);
            n.write   = 1'b0;
            if      (f.uncorrectable)                n.drop = DROP_ECC;
            else if (!f.flags[0])                    n.drop = DROP_FCS;
            else if (f.flags[1])                     n.drop = DROP_LENGTH;
            else if (f.flags[2])                     n.drop = DROP_ALIGN;
            else if (f.low[10:0] < 11'(MIN_LINK_BYTES) || f.high < 8'd3 || stored != 9'(f.high))
                                                     n.drop = DROP_LENGTH;
            else                                     n.drop = DROP_NONE;
            if (f.uncorrectable)                n.phase = P_LOST;
            else if (f.high != 8'd0)      n.phase = P_HDR0;
          end

          P_HDR0: begin
            n.seq       = f.high[4:0];
            n.position  = '0;
            n.unwritten = f.payload;
            n.ftype     = f.low[3:0];
            n.in_epoch  = rx_open && f.low[7:4] == rx_epoch;
            n.verdict   = verdict;
            if (p.drop == DROP_NONE) begin
              if      (f.uncorrectable)                   n.drop = DROP_ECC;
              else if (f.low[3:0] > FT_INIT_ACK || !fits) n.drop = DROP_HEADER;
            end
            n.phase = p.left == 8'd1 ? P_DESC : P_HDR1;
          end

          P_HDR1: begin
            if (p.drop == DROP_NONE && f.uncorrectable) n.drop = DROP_ECC;
            n.write  = good && p.ftype == FT_DATA && p.in_epoch && p.verdict == V_NEW;
            n.commit = n.write && p.unwritten == 8'd0;
            // Frames behind an INIT must wait for the receive flush. rx_hold
            // from link_tx rises two cycles after rx_hdr_valid, so reads
            // stop here until it has taken over.
            if (good && p.ftype == FT_INIT) n.hold = 2'd3;
            n.phase  = p.left == 8'd1 ? P_DESC : P_BODY;
          end

          P_BODY: begin
            if (p.write && p.unwritten != 8'd0) begin
              n.position  = p.position + 8'd1;
              n.unwritten = p.unwritten - 8'd1;
              n.commit    = last;
            end
            if (p.left == 8'd1) n.phase = P_DESC;
          end

          default: ;
        endcase
      end

      // Restart and flush
      if (rx_restart || port_flush) begin
        n.write  = 1'b0;
        n.commit = 1'b0;
      end
      if (pipe_kill) begin
        n.phase  = P_DESC;
        n.left   = '0;
        n.write  = 1'b0;
        n.commit = 1'b0;
      end

      parse_d[k] = n;
    end
  end

  // A descriptor with a double error gives no frame length, so the FIFO
  // is flushed to find the next frame boundary.
  assign fifo_flush = parse_v[0].phase == P_LOST && !fifo_hold;

  // ===================================================================
  //  Slot writes
  // ===================================================================

  // A payload word is written from the decode register in the cycle its
  // fields are parsed, with the address wired from the voted parser. The
  // length table is written before the first payload word, while the
  // count of words still to write equals the payload length.
  logic        slot_wr_en;
  logic [11:0] slot_wr_addr;

  assign slot_wr_en   = field_v[0].valid && parse_v[0].phase == P_BODY && parse_v[0].write &&
                        parse_v[0].unwritten != 8'd0 &&
                        !rx_restart && !port_flush && !pipe_kill;
  assign slot_wr_addr = slot_address(parse_v[0].seq[3:0], parse_v[0].position);

  /* verilator lint_off UNUSEDSIGNAL */
  logic slot_rd_single;
  /* verilator lint_on UNUSEDSIGNAL */

  (* keep_hierarchy *)
  ecc_ram #(.DEPTH(WINDOW * SLOT_WORDS), .LATENCY(SLOT_LATENCY)) slot_ram (
    .wr_clk    (clk),
    .wr_en     (slot_wr_en),
    .wr_addr   (slot_wr_addr),
    .wr_word   (word_q),
    .rd_clk    (clk),
    .rd_en     (slot_rd_en),
    .rd_addr   (slot_rd_addr),
    .rd_word   (slot_rd_word),
    .rd_single (slot_rd_single),
    .rd_double (slot_rd_double)
  );

  // ===================================================================
  //  Window
  // ===================================================================

  // The commit flag is set in the cycle after the last word is written,
  // so the sorter can read the slot no earlier than two cycles after
  // that write.
  logic nak_fire [3];

  for (genvar k = 0; k < 3; k++) begin : g_window
    always_comb begin
      window_t w, n;
      /* verilator lint_off UNUSEDSIGNAL */
      parse_t  p;
      /* verilator lint_on UNUSEDSIGNAL */
      logic    gap;

      w = window_v[k];
      p = parse_v[k];
      n = w;

      if (head_release && w.commit[w.r[3:0]]) begin
        n.commit[w.r[3:0]] = 1'b0;
        n.r = w.r + 8'd1;
      end

      if (p.commit) begin
        n.commit[p.seq[3:0]] = 1'b1;
        if (p.seq - w.r[4:0] >= w.h - w.r[4:0]) n.h = p.seq + 5'd1;
      end

      gap         = w.h != w.e[4:0] && !w.commit[w.e[3:0]];
      nak_fire[k] = gap && !w.nak_sent;
      if (w.commit[w.e[3:0]] && w.e[4:0] - w.r[4:0] < 5'(WINDOW)) begin
        n.e        = w.e + 8'd1;
        n.nak_sent = 1'b0;
      end else if (nak_fire[k]) n.nak_sent = 1'b1;

      if (rx_restart || port_flush) n = '0;

      window_d[k] = n;
    end
  end

  assign head_valid = window_v[0].commit[window_v[0].r[3:0]];
  assign head_slot  = window_v[0].r[3:0];
  assign rx_ack     = window_v[0].r;

  // ===================================================================
  //  Slot lengths
  // ===================================================================

  // The payload length of each slot is a table, so it is held in
  // distributed RAM as a (72,64) codeword whose upper 56 data bits are
  // zero and not stored. It is written when the slot write starts, while
  // the slot is not yet committed. A length with an uncorrectable error
  // is shown as zero, so the sorter releases the slot and queues nothing
  // from it, and the loss is counted in stat_ecc_double.
  //
  // The entry of R is read at the next value of R and registered, which
  // keeps the table and the window voters apart. A slot is committed at
  // least one cycle after its length is written, so the register holds
  // the new length by the time the slot is shown.
  localparam logic [7:0][7:0] LENGTH_COLUMN = '{
    hsiao_column(7), hsiao_column(6), hsiao_column(5), hsiao_column(4),
    hsiao_column(3), hsiao_column(2), hsiao_column(1), hsiao_column(0)
  };

  logic [15:0] mem [WINDOW];
  logic        length_write;
  logic [15:0] length_entry;
  logic [7:0]  length_syndrome, length_fixed;
  logic        length_single, length_double;

  assign length_write = field_v[0].valid && parse_v[0].phase == P_HDR1 && parse_v[0].verdict == V_NEW;

  always_ff @(posedge clk)
    if (length_write)
      mem[parse_v[0].seq[3:0]] <= {secded_check({56'd0, parse_v[0].unwritten}), parse_v[0].unwritten};

  always_ff @(posedge clk)
    length_entry <= mem[window_d[0].r[3:0]];

  assign length_syndrome = secded_check({56'd0, length_entry[7:0]}) ^ length_entry[15:8];

  always_comb begin
    length_fixed  = length_entry[7:0];
    length_single = 1'b0;
    for (int j = 0; j < 8; j++) begin
      if (length_syndrome == LENGTH_COLUMN[j]) begin
        length_fixed[j] = !length_fixed[j];
        length_single   = 1'b1;
      end
      if (length_syndrome == 8'(1 << j)) length_single = 1'b1;
    end
    length_double = length_syndrome != 8'd0 && !length_single;
  end

  assign head_words = head_valid && !length_double ? length_fixed : 8'd0;

  // ===================================================================
  //  Reports to the transmit side
  // ===================================================================

  logic header_good, dup_seen;

  assign header_good = field_v[0].valid && parse_v[0].phase == P_HDR1 && !pipe_kill &&
                       parse_v[0].drop == DROP_NONE && !field_v[0].uncorrectable;
  assign dup_seen    = header_good && parse_v[0].ftype == FT_DATA && parse_v[0].in_epoch &&
                       (parse_v[0].verdict == V_HELD || parse_v[0].verdict == V_BELOW);

  always_ff @(posedge clk)
    if (srst) begin
      rx_hdr_valid <= 1'b0;
      rx_dup_seen  <= 1'b0;
      rx_nak_req   <= 1'b0;
      rx_nak_seq   <= '0;
      flush_done   <= 1'b0;
    end else begin
      rx_hdr_valid <= header_good;
      rx_dup_seen  <= dup_seen && !rx_restart && !port_flush;
      rx_nak_req   <= nak_fire[0] && !rx_restart && !port_flush;
      rx_nak_seq   <= window_v[0].e;
      flush_done   <= port_flush;
    end

  always_ff @(posedge clk)
    if (header_good) begin
      rx_hdr0 <= hdr0_q;
      rx_hdr1 <= word_q;
    end

  // ===================================================================
  //  Statistics
  // ===================================================================

  // Events are registered before they leave, so the counter bank stays
  // off the parser paths.
  typedef struct packed {
    logic  frame;
    drop_e drop;
    logic  single;
    logic  wrong_epoch;
    logic  accepted;
    logic  duplicate;
    logic  out_of_window;
    logic  nak;
    logic  length_lost;
  } events_t;

  events_t events, events_q;
  logic    length_counted;
  /* verilator lint_off UNUSEDSIGNAL */
  parse_t  p0;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    p0 = parse_v[0];
    events = '0;
    events.frame  = field_v[0].valid && p0.phase == P_DESC && !pipe_kill;
    events.single = pop_v[0] && !pipe_kill && fixed_syndrome != 8'd0 && ^fixed_syndrome;
    // A drop is counted at the last word of its frame, where the reason
    // is registered, or at the descriptor of a frame without words.
    if (field_v[0].valid && !pipe_kill) begin
      if (p0.phase != P_DESC && p0.phase != P_LOST && p0.left == 8'd1)
        events.drop = p0.drop;
      else if (p0.phase == P_DESC && (field_v[0].uncorrectable || field_v[0].high == 8'd0))
        events.drop = parse_d[0].drop;
    end
    if (header_good && p0.ftype == FT_DATA) begin
      events.wrong_epoch   = !p0.in_epoch;
      events.accepted      = p0.in_epoch && p0.verdict == V_NEW;
      events.out_of_window = p0.in_epoch && p0.verdict == V_AHEAD;
      events.duplicate     = p0.in_epoch && (p0.verdict == V_HELD || p0.verdict == V_BELOW);
    end
    events.nak = rx_nak_req;
    events.length_lost = head_valid && length_double && !length_counted;
  end

  always_ff @(posedge clk)
    if (srst) begin
      events_q       <= '0;
      length_counted <= 1'b0;
    end else begin
      events_q       <= events;
      length_counted <= head_valid && length_double && !head_release;
    end

  // ECC double takes two bits, because a lost length and a dropped frame
  // can be counted in the same cycle.
  assign stat_event = {events_q.nak, events_q.out_of_window, events_q.duplicate,
                       events_q.accepted, events_q.wrong_epoch,
                       events_q.length_lost, events_q.drop == DROP_ECC,
                       events_q.single,
                       events_q.drop == DROP_HEADER, events_q.drop == DROP_ALIGN,
                       events_q.drop == DROP_LENGTH, events_q.drop == DROP_FCS,
                       events_q.frame};

endmodule
