// =====================================================================
//  sram_ctrl.sv   Pipelined SRAM controller with SEC-DED and scrubber
// =====================================================================

module sram_ctrl
  import fabric_pkg::*;
#(
  parameter int RD_LATENCY = 5,
  parameter int TURNAROUND = 1
) (
  input  logic        mem_clk,
  input  logic [2:0]  mem_rst,
  input  logic        mem_srst,
  input  logic        core_clk,
  input  logic [2:0]  core_rst,
  input  logic        core_srst,

  // Command FIFO, core side
  input  logic        cmd_valid,
  input  word_t       cmd_word,
  output logic        cmd_ready,
  input  logic        cmd_flush,
  output logic        cmd_hold,

  // Write data FIFO, mem side
  input  logic        wd_valid,
  input  word_t       wd_word,
  output logic        wd_ready,
  input  logic        wd_hold,

  // Read data FIFO, mem side
  output logic        rd_push,
  output word_t       rd_word,
  input  logic        rd_space,
  input  logic        rd_hold,

  // SRAM, one cycle ahead of the I/O registers
  output logic [19:0] sram_addr,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv_n,
  output logic        sram_oe_n,
  output word_t       dq_out,
  output logic        dq_oe,
  input  word_t       dq_in,

  // Core clock side
  input  logic        park,
  input  logic [15:0] cfg_scrub_interval,
  output logic        event_valid,
  output logic [3:0]  event_kind,
  output logic [19:0] event_addr,
  output logic [31:0] stat_sram_single,
  output logic [31:0] stat_sram_double,
  output logic [31:0] stat_scrub_fixed,
  output logic [31:0] stat_scrub_pass,
  output logic [31:0] stat_sram_overflow,
  output logic [31:0] stat_event_drop
);

  // Marks travel with every SRAM cycle from issue to the corrected-word
  // register. Stage n is valid n cycles after the cycle on the outputs.
  localparam int MARKS  = RD_LATENCY + 4;
  localparam int RETURN = MARKS - 1;

  function automatic logic [3:0] from_gray4(logic [3:0] gray);
    return {gray[3], ^gray[3:2], ^gray[3:1], ^gray[3:0]};
  endfunction

  localparam logic [3:0] EV_CORRECTED = 4'd1;
  localparam logic [3:0] EV_UNCORR    = 4'd2;

  typedef enum logic [1:0] {
    SCRUB_IDLE,
    SCRUB_READ,
    SCRUB_WAIT,
    SCRUB_WRITE
  } scrub_phase_e;

  typedef struct packed {
    logic cmd_read;
    logic scrub_read;
    logic write;
    logic confirm;
  } mark_t;

  // The burst register holds the command being issued and addr is the
  // word on the next SRAM cycle. left counts the words after it.
  typedef struct packed {
    logic        active;
    logic        write;
    logic        last;            // left is zero
    logic [19:0] addr;
    logic [6:0]  left;
  } burst_t;

  typedef struct packed {
    scrub_phase_e phase;
    logic         dirty;
    logic         hit;             // write to the scrub address last cycle
    logic         issued;          // scrub cycle of this phase on the bus
    logic         returned;        // scrub read word checked, flags valid
    logic         move;            // address moves on this cycle
    logic         enabled;         // interval not zero
    logic [19:0]  addr;
    logic [16:0]  timer;           // bit 16 set once the interval has run out
  } scrub_t;

  typedef struct packed {
    logic        write;
    logic        single;          // len_m1 is zero
    logic [6:0]  len_m1;
    logic [19:0] addr;
  } command_t;

  // Two slots hold the commands that wait for the burst register, read
  // and written in turn. The FIFO is popped whenever a slot is free, a
  // registered condition, so the popped word always finds a place and a
  // one-word command can follow another every cycle. A slot is written
  // only by the pop, so the issue choice reaches just the slot pointer.
  typedef struct packed {
    logic        halt;            // a FIFO side in hold
    logic        busy;            // both slots full or halt, no pop
    logic        read;            // slot that the burst register takes next
    logic        write;           // slot that the next pop fills
    logic [1:0]  full;
    command_t    [1:0] slot;
  } queue_t;

  // Write data is granted a word at a time. A grant on wd_ready in cycle
  // t lets the executor send one word in cycle t + 1, which is registered
  // on arrival and written into the buffer in cycle t + 2. A grant is
  // given only if the buffer can hold every word that may still arrive.
  // The grant leaves the pop of its own cycle out, which keeps the
  // decision on registers alone. A write burst at one word per cycle then
  // needs five words, and the distributed RAM has eight, of which seven
  // are used so that the fill fits in three bits.
  localparam int BUFFER_WORDS = 7;

  typedef struct packed {
    logic        grant;           // on wd_ready
    logic        open;            // grant of the last cycle
    logic        arrived;         // word in arrival_word
    logic        ready;           // a word held, no read in the turnaround, no halt
    logic [2:0]  count;
    logic [2:0]  head;
    logic [2:0]  tail;
  } write_buffer_t;

  typedef struct packed {
    logic        ce_n;
    logic        we_n;
    logic        oe_n;
    logic [19:0] addr;
  } bus_t;

  localparam bus_t BUS_IDLE = '{ce_n: 1'b1, we_n: 1'b1, oe_n: 1'b1, addr: '0};

  // ===================================================================
  //  Command FIFO and core-side inputs
  // ===================================================================

  logic  cmd_out_valid, cmd_out_ready, cmd_out_hold;
  word_t cmd_out_word;
  logic  unused_cmd_single, unused_cmd_double;
  logic [9:0] unused_cmd_level, unused_cmd_rd_level;

  // A command word uses data bits 27:0 (MC_*), so the FIFO stores 36
  // bits in one block RAM.
  async_fifo #(.DEPTH(MEMFIFO_WORDS), .USED_BITS(28)) cmd_fifo (
    .wr_clk(core_clk), .wr_rst(core_rst), .wr_flush(cmd_flush),
    .wr_valid(cmd_valid), .wr_word(cmd_word), .wr_ready(cmd_ready),
    .wr_start(1'b0), .wr_commit(1'b0), .wr_commit_word('0), .wr_abort(1'b0),
    .wr_level(unused_cmd_level), .wr_hold(cmd_hold),
    .rd_clk(mem_clk), .rd_rst(mem_rst), .rd_flush(1'b0),
    .rd_valid(cmd_out_valid), .rd_word(cmd_out_word),
    .rd_single(unused_cmd_single), .rd_double(unused_cmd_double),
    .rd_ready(cmd_out_ready), .rd_level(unused_cmd_rd_level), .rd_hold(cmd_out_hold));

  logic        park_src [3], park_v [3];
  logic [15:0] interval_src [3], interval_v [3];

  assign park_src     = '{park, park, park};
  assign interval_src = '{cfg_scrub_interval, cfg_scrub_interval, cfg_scrub_interval};

  tmr_sync #(.W(1))  park_tmr     (.clk(mem_clk), .rst(mem_rst), .src(park_src), .v(park_v));
  tmr_sync #(.W(16)) interval_tmr (.clk(mem_clk), .rst(mem_rst), .src(interval_src), .v(interval_v));

  // ===================================================================
  //  Protected state
  // ===================================================================

  queue_t        queue_d [3], queue_v [3];
  burst_t        burst_d [3], burst_v [3];
  write_buffer_t buffer_d [3], buffer_v [3];
  scrub_t        scrub_d [3], scrub_v [3];
  mark_t         [MARKS-1:0] mark_d [3], mark_v [3];
  bus_t          bus_d [3], bus_v [3];
  logic [9:0]    match_d [3], match_v [3];

  tmr_reg #(.W($bits(queue_t))) queue_tmr (.clk(mem_clk), .rst(mem_rst), .d(queue_d), .v(queue_v));
  tmr_reg #(.W($bits(burst_t))) burst_tmr (.clk(mem_clk), .rst(mem_rst), .d(burst_d), .v(burst_v));
  tmr_reg #(.W($bits(write_buffer_t))) buffer_tmr (.clk(mem_clk), .rst(mem_rst), .d(buffer_d), .v(buffer_v));
  tmr_reg #(.W($bits(scrub_t))) scrub_tmr (.clk(mem_clk), .rst(mem_rst), .d(scrub_d), .v(scrub_v));
  tmr_reg #(.W($bits(mark_t) * MARKS)) mark_tmr (.clk(mem_clk), .rst(mem_rst), .d(mark_d), .v(mark_v));
  tmr_reg #(.W($bits(bus_t)), .INIT(BUS_IDLE)) bus_tmr (.clk(mem_clk), .rst(mem_rst), .d(bus_d), .v(bus_v));
  tmr_reg #(.W(10)) match_tmr (.clk(mem_clk), .rst(mem_rst), .d(match_d), .v(match_v));

  // ===================================================================
  //  Return path
  // ===================================================================

  word_t       dq_q, held_word, fixed_word;
  logic [7:0]  held_syndrome;
  logic        checked_single, checked_double, checked_read;
  logic [19:0] mark_addr [MARKS];
  logic [19:0] checked_addr;

  logic [7:0] dq_syndrome;

  (* keep_hierarchy *)
  secded_rows rows (.word(dq_q), .syndrome(dq_syndrome));

  always_ff @(posedge mem_clk) begin
    dq_q          <= dq_in;
    held_word     <= dq_q;
    held_syndrome <= dq_syndrome;
  end

  word_t fix_word;
  logic  fix_single, fix_double;

  (* keep_hierarchy *)
  secded_fix fix (
    .word      (held_word),
    .syndrome  (held_syndrome),
    .corrected (fix_word),
    .single    (fix_single),
    .double    (fix_double)
  );

  // A write confirmation is zeroed in the corrected-word register, so
  // rd_word leaves the unit straight from a flip-flop.
  always_ff @(posedge mem_clk)
    fixed_word <= mark_v[0][RETURN-1].confirm ? word_t'(0) : fix_word;

  // Error flags
  // The OR of 72 column matches is too deep for the cycle of the
  // correction, so the flags are registered one cycle after their word.
  // The first step decodes the high nibble of the syndrome and, for each
  // value of it, whether the low nibble names a column.
  function automatic logic [255:0] correctable();
    logic [255:0] table_bits;
    table_bits = '0;
    for (int j = 0; j < 72; j++)
      table_bits[j < 64 ? hsiao_column(j) : 8'(1 << (j - 64))] = 1'b1;
    return table_bits;
  endfunction

  localparam logic [255:0] CORRECTABLE = correctable();

  logic [15:0] flag_high, flag_named;
  logic        flag_nonzero, flag_single;

  always_ff @(posedge mem_clk) begin
    for (int n = 0; n < 16; n++) begin
      flag_high[n]  <= held_syndrome[7:4] == 4'(n);
      flag_named[n] <= CORRECTABLE[{4'(n), held_syndrome[3:0]}];
    end
    flag_nonzero <= held_syndrome != '0;
  end

  assign flag_single = |(flag_high & flag_named);

  always_ff @(posedge mem_clk) begin
    checked_single <= flag_single;
    checked_double <= flag_nonzero && !flag_single;
  end

  mark_t ret;
  logic  ret_read;

  assign ret      = mark_v[0][RETURN];
  assign ret_read = ret.cmd_read || ret.scrub_read;

  always_ff @(posedge mem_clk) begin
    if (mem_srst) checked_read <= 1'b0;
    else          checked_read <= ret_read;
    checked_addr <= mark_addr[RETURN];
  end

  // ===================================================================
  //  Issue, one SRAM cycle per mem_clk cycle
  // ===================================================================

  // Every term of the choice below is a register, voted once. The
  // command is moved from the queue into the burst register before it
  // issues, and the FIFO holds and the write-data check are folded into
  // registered flags, so a burst cycle is one LUT behind the voters. The
  // scrubber only runs while no burst is loaded, so the burst active bit
  // alone selects the address and the write data.
  logic        scrub_read_k  [3];
  logic        scrub_write_k [3];
  logic        pop_k         [3];
  logic        op_last_k     [3];

  // Kept nets hold the burst update to the mux levels that it is written
  // with. Synthesis otherwise folds advance into every field and maps the
  // cones as deep as the deepest one of the unit.
  (* keep *) logic     advance_k [3];
  (* keep *) command_t head_k    [3];
  (* keep *) burst_t   moved_k   [3];
  (* keep *) burst_t   idle_k    [3];

  for (genvar k = 0; k < 3; k++) begin : g_issue
    always_comb begin
      logic        halt, read_near, read_after, read_out, scrub_ready;
      logic        advance, go_read, go_write, take, taken, pop, held, finish;
      logic [2:0]  count;
      logic [3:0]  claimed;
      burst_t      loaded, stepped, moved, idle;
      command_t    incoming, head;
      logic [19:0] burst_next, scrub_next;
      mark_t       issued;

      burst_next = burst_v[k].addr + 20'd1;
      scrub_next = scrub_v[k].addr + 20'd1;

      // Burst and scrub address compared in bit pairs a cycle ahead, so
      // match holds the compare for the address now on the bus
      for (int p = 0; p < 10; p++)
        match_d[k][p] = burst_v[k].addr[2*p +: 2] == scrub_v[k].addr[2*p +: 2];

      // A FIFO side in hold means the core side was reset or flushed, so
      // the burst in progress is dropped with it. The holds last many
      // cycles and are taken one cycle late, except that the burst active
      // bit is cleared on the live holds, so no burst cycle needs halt.
      halt = queue_v[k].halt;

      // A write-back waits for a cycle with nothing on the bus, which
      // covers the first turnaround cycle and a write right before it.
      read_near = 1'b0;
      for (int t = 1; t < TURNAROUND; t++)
        read_near |= mark_v[k][t].cmd_read || mark_v[k][t].scrub_read;

      // Burst
      advance_k[k] = burst_v[k].active && !park_v[k] && (!burst_v[k].write || buffer_v[k].ready);
      advance      = advance_k[k];
      go_read      = advance && !burst_v[k].write;
      go_write     = advance && burst_v[k].write;
      finish       = advance && burst_v[k].last;

      op_last_k[k] = burst_v[k].last;

      // Scrubber
      scrub_ready = !park_v[k] && !halt && !burst_v[k].active && !scrub_v[k].issued;

      scrub_read_k[k]  = scrub_ready && scrub_v[k].phase == SCRUB_READ;
      scrub_write_k[k] = scrub_ready && scrub_v[k].phase == SCRUB_WRITE &&
                         !scrub_v[k].dirty && !scrub_v[k].hit && !read_near &&
                         bus_v[k].ce_n;

      // Queue
      // A command is not loaded while the scrubber is in a read or
      // write-back phase, so the scrubber is served between two commands.
      // The phase alone is used, which can cost a spare cycle but keeps
      // the issued and dirty flags out of this path.
      take = !(scrub_v[k].phase inside {SCRUB_READ, SCRUB_WRITE}) && (finish || !burst_v[k].active);

      pop_k[k]  = !queue_v[k].busy;
      head_k[k] = queue_v[k].slot[queue_v[k].read];
      head      = head_k[k];
      taken     = take && queue_v[k].full[queue_v[k].read];

      incoming.write  = cmd_out_word[MC_WRITE];
      incoming.len_m1 = cmd_out_word[MC_LEN_LSB +: 7];
      incoming.single = cmd_out_word[MC_LEN_LSB +: 7] == '0;
      incoming.addr   = cmd_out_word[MC_ADDR_LSB +: 20];

      queue_d[k] = queue_v[k];
      if (pop_k[k] && cmd_out_valid) begin
        queue_d[k].slot[queue_v[k].write] = incoming;
        queue_d[k].write                  = !queue_v[k].write;
      end
      for (int i = 0; i < 2; i++)
        queue_d[k].full[i] = !halt && ((queue_v[k].full[i] && !(taken && queue_v[k].read == 1'(i))) ||
                                       (pop_k[k] && cmd_out_valid && queue_v[k].write == 1'(i)));
      queue_d[k].read = !halt && (queue_v[k].read ^ taken);
      if (halt) queue_d[k].write = 1'b0;
      queue_d[k].halt = cmd_out_hold || wd_hold || rd_hold;
      queue_d[k].busy = &queue_d[k].full || queue_d[k].halt;

      // Burst state
      // The fields are loaded from head whenever the register is free or
      // issues its last word, and only active follows the exact choice.
      // Each field is a two-level mux, the first level on registers only
      // and the second on advance, which is one LUT behind the voters.
      loaded       = burst_v[k];
      loaded.write = head.write;
      loaded.addr  = head.addr;
      loaded.left  = head.len_m1;
      loaded.last  = head.single;

      stepped      = burst_v[k];
      stepped.addr = burst_next;
      stepped.left = burst_v[k].left - 7'd1;
      stepped.last = burst_v[k].left == 7'd1;

      moved_k[k] = burst_v[k].last   ? loaded : stepped;
      idle_k[k]  = burst_v[k].active ? burst_v[k] : loaded;
      moved      = moved_k[k];
      idle       = idle_k[k];

      burst_d[k]        = advance ? moved : idle;
      burst_d[k].active = !queue_d[k].halt && ((burst_v[k].active && !finish) || taken);

      // Marks
      issued.cmd_read   = go_read;
      issued.scrub_read = scrub_read_k[k];
      issued.write      = go_write || scrub_write_k[k];
      issued.confirm    = go_write && op_last_k[k];
      mark_d[k]         = {mark_v[k][MARKS-2:0], issued};

      // Write buffer
      // ready looks one cycle ahead at the reads that the turnaround rule
      // will see, taken from the marks as they are written.
      // held is written from the registered fill and pop rather than from
      // count, which maps two LUTs deeper on the way from advance to ready.
      pop   = go_write;
      count = halt ? 3'd0 : buffer_v[k].count + 3'(buffer_v[k].arrived) - 3'(pop);
      held  = !halt && (buffer_v[k].arrived || buffer_v[k].count > 3'd1 ||
                        (buffer_v[k].count == 3'd1 && !pop));

      read_after = 1'b0;
      for (int t = 0; t < TURNAROUND; t++)
        read_after |= mark_d[k][t].cmd_read || mark_d[k][t].scrub_read;

      buffer_d[k].count   = count;
      buffer_d[k].ready   = held && !read_after && !queue_d[k].halt;
      buffer_d[k].head    = halt ? 3'd0 : buffer_v[k].head + 3'(pop);
      buffer_d[k].tail    = halt ? 3'd0 : buffer_v[k].tail + 3'(buffer_v[k].arrived);
      buffer_d[k].arrived = wd_valid;

      // Grants
      // Every word that can still arrive holds a slot: the one in the
      // arrival register, the one sent in this cycle on the last grant and
      // the one that the current grant allows.
      claimed = 4'(buffer_v[k].count) + 4'(buffer_v[k].arrived) +
                4'(buffer_v[k].open) + 4'(buffer_v[k].grant);

      buffer_d[k].open  = buffer_v[k].grant && !halt;
      buffer_d[k].grant = !queue_d[k].halt && claimed < 4'(BUFFER_WORDS);

      // Bus
      // OE# rises on park only once the last read is in the capture
      // register, so every read word returned while parking is real.
      read_out = 1'b0;
      for (int t = 0; t < RD_LATENCY - 1; t++)
        read_out |= mark_v[k][t].cmd_read || mark_v[k][t].scrub_read;

      bus_d[k].ce_n = !(advance || scrub_read_k[k] || scrub_write_k[k]);
      bus_d[k].we_n = !issued.write;
      bus_d[k].oe_n = park_v[k] && !read_out;
      bus_d[k].addr = burst_v[k].active ? burst_v[k].addr : scrub_v[k].addr;

      // Scrubber
      // The phase moves one cycle after its read or write-back issues, on
      // the registered issued flag, which also keeps that cycle from
      // being claimed twice. A write-back is dropped if any write reached
      // the scrubbed address after its read, because the corrected word
      // would be stale.
      // The timer is loaded one cycle after the read, and the steps from
      // expiry through IDLE and READ to the next read take three more, so
      // it starts at the interval less four. Below four it starts expired.
      scrub_d[k] = scrub_v[k];
      scrub_d[k].issued  = scrub_read_k[k] || scrub_write_k[k];
      scrub_d[k].enabled = interval_v[k] != '0;
      scrub_d[k].move    = 1'b0;
      scrub_d[k].addr    = scrub_v[k].move ? scrub_next : scrub_v[k].addr;
      if (scrub_v[k].phase == SCRUB_READ && scrub_v[k].issued)
        scrub_d[k].timer = {1'b0, interval_v[k]} - 17'd4;
      else if (!scrub_v[k].timer[16])
        scrub_d[k].timer = scrub_v[k].timer - 17'd1;

      // A write on the bus that meets the scrub address sets hit in the
      // next cycle and dirty one cycle later. The write-back is therefore
      // never issued right behind a write, and the phase looks at both.
      scrub_d[k].hit      = mark_v[k][0].write && &match_v[k];
      scrub_d[k].returned = scrub_v[k].phase == SCRUB_WAIT && mark_v[k][RETURN].scrub_read;
      if (scrub_v[k].hit) scrub_d[k].dirty = 1'b1;

      unique case (scrub_v[k].phase)
        SCRUB_IDLE:
          if (scrub_v[k].timer[16] && scrub_v[k].enabled) scrub_d[k].phase = SCRUB_READ;
        SCRUB_READ:
          if (scrub_v[k].issued) begin
            scrub_d[k].phase = SCRUB_WAIT;
            scrub_d[k].dirty = 1'b0;
          end
        SCRUB_WAIT:
          if (scrub_v[k].returned) begin
            if (checked_single && !scrub_v[k].dirty && !scrub_v[k].hit) begin
              scrub_d[k].phase = SCRUB_WRITE;
            end else begin
              scrub_d[k].phase = SCRUB_IDLE;
              scrub_d[k].move  = 1'b1;
            end
          end
        SCRUB_WRITE:
          if (scrub_v[k].issued || scrub_v[k].dirty || scrub_v[k].hit) begin
            scrub_d[k].phase = SCRUB_IDLE;
            scrub_d[k].move  = 1'b1;
          end
        default:
          scrub_d[k].phase = SCRUB_IDLE;
      endcase
    end
  end

  assign cmd_out_ready = pop_k[0];
  assign wd_ready      = buffer_v[0].grant;

  // ===================================================================
  //  Write data and bus outputs
  // ===================================================================

  // The scrubber keeps the corrected word until its write-back issues.
  // wd_word is registered on arrival, so the wire from the executor ends
  // at a flip-flop and the buffer write enable comes from a local vote.
  // The write is not gated by halt, which clears the buffer anyway.
  word_t scrub_word, arrival_word;
  word_t buffer_word [8];
  word_t write_data [3];

  always_ff @(posedge mem_clk) begin
    if (ret.scrub_read) scrub_word <= fixed_word;

    arrival_word <= wd_word;
    if (buffer_v[0].arrived) buffer_word[buffer_v[0].tail] <= arrival_word;

    write_data[0] <= burst_v[0].active ? buffer_word[buffer_v[0].head] : scrub_word;
    write_data[1] <= write_data[0];
    write_data[2] <= write_data[1];

    mark_addr[0] <= bus_d[0].addr;
    for (int t = 1; t < MARKS; t++) mark_addr[t] <= mark_addr[t-1];
  end

  assign sram_addr  = bus_v[0].addr;
  assign sram_ce_n  = bus_v[0].ce_n;
  assign sram_we_n  = bus_v[0].we_n;
  assign sram_oe_n  = bus_v[0].oe_n;
  assign sram_adv_n = 1'b0;
  assign dq_out     = write_data[2];
  assign dq_oe      = mark_v[0][2].write;

  // ===================================================================
  //  Read data to the executor
  // ===================================================================

  // Every write command returns one zero word after its last write, so
  // the executor knows that the write reached the SRAM.
  // rd_push is not gated by rd_hold, because the FIFO refuses words in
  // hold anyway and the gate would be a path from the executor and back
  // across the die in one cycle.
  assign rd_push = ret.cmd_read || ret.confirm;
  assign rd_word = fixed_word;

  // The executor registers rd_push and rd_word once before its FIFO, so
  // a refused word shows on the FIFO flags one cycle after its push.
  logic pushed;

  always_ff @(posedge mem_clk)
    if (mem_srst) pushed <= 1'b0;
    else          pushed <= rd_push;

  // ===================================================================
  //  Events to the error log
  // ===================================================================

  // An uncorrectable word and a scrub write-back in the same cycle both
  // want the event FIFO, and the write-back event is then dropped and
  // counted.
  logic  scrub_fixing, scrub_wrapped;
  logic  ev_push, ev_space, ev_valid, ev_hold_wr, ev_hold_rd;
  logic  ev_pop, ev_pace, ev_lost;
  word_t ev_word, ev_out;
  logic  unused_ev_single, unused_ev_double;
  logic [4:0] unused_ev_level, unused_ev_rd_level;

  logic scrub_at_end;

  always_ff @(posedge mem_clk)
    scrub_at_end <= scrub_v[0].addr == 20'hFFFFF;

  // A write-back is logged while it is on the bus, with its address in
  // mark_addr[0], which keeps the event encoder off the issue loop.
  assign scrub_fixing  = scrub_v[0].issued && scrub_v[0].phase == SCRUB_WRITE;
  assign scrub_wrapped = scrub_at_end && scrub_v[0].addr == 20'h00000;

  logic        ev_want, ev_clash, ev_clash_q;
  logic [23:0] ev_next, ev_fields;

  always_comb begin
    ev_want  = 1'b0;
    ev_clash = 1'b0;
    ev_next  = {EV_CORRECTED, mark_addr[0]};
    if (checked_read && checked_double) begin
      ev_want  = 1'b1;
      ev_next  = {EV_UNCORR, checked_addr};
      ev_clash = scrub_fixing;
    end else if (scrub_fixing) begin
      ev_want = 1'b1;
    end
  end

  always_ff @(posedge mem_clk) begin
    if (mem_srst) begin
      ev_push    <= 1'b0;
      ev_clash_q <= 1'b0;
    end else begin
      ev_push    <= ev_want;
      ev_clash_q <= ev_clash;
    end
    ev_fields <= ev_next;
  end

  // Encoded behind the register, on the way into the FIFO RAM
  assign ev_word = secded_encode({40'd0, ev_fields});

  assign ev_lost = ev_clash_q || (ev_push && (!ev_space || ev_hold_wr));

  lut_fifo #(.USED_BITS(24)) event_fifo (
    .wr_clk(mem_clk), .wr_rst(mem_rst), .wr_flush(1'b0),
    .wr_valid(ev_push), .wr_word(ev_word), .wr_ready(ev_space),
    .wr_start(1'b0), .wr_commit(1'b0), .wr_commit_word('0), .wr_abort(1'b0),
    .wr_level(unused_ev_level), .wr_hold(ev_hold_wr),
    .rd_clk(core_clk), .rd_rst(core_rst), .rd_flush(1'b0),
    .rd_valid(ev_valid), .rd_word(ev_out),
    .rd_single(unused_ev_single), .rd_double(unused_ev_double),
    .rd_ready(ev_pop), .rd_level(unused_ev_rd_level), .rd_hold(ev_hold_rd));

  // One event every second core cycle leaves the error log time to take
  // it before the next one arrives.
  always_ff @(posedge core_clk)
    if (core_srst) ev_pace <= 1'b0;
    else           ev_pace <= !ev_pace;

  assign ev_pop      = ev_valid && ev_pace;
  assign event_valid = ev_pop;
  assign event_kind  = ev_out[23:20];
  assign event_addr  = ev_out[19:0];

  // ===================================================================
  //  Statistics
  // ===================================================================

  // Events are counted in 4-bit Gray counters in mem_clk and summed into
  // the 32-bit counters in core_clk. A counter moves by at most one per
  // mem_clk cycle, so four bits cover the crossing delay.
  localparam int STATS = 6;

  logic [STATS-1:0] stat_event;
  logic [31:0]      stat_count [STATS];

  always_ff @(posedge mem_clk)
    if (mem_srst) stat_event <= '0;
    else          stat_event <= {ev_lost,
                                 pushed && !rd_hold && !rd_space,
                                 scrub_wrapped,
                                 scrub_fixing,
                                 checked_read && checked_double,
                                 checked_read && checked_single};

  for (genvar s = 0; s < STATS; s++) begin : g_stat
    logic [3:0] count, count_next, gray, seen;
    (* async_reg *) logic [3:0] gray_meta, gray_sync;

    assign count_next = count + 4'(stat_event[s]);

    always_ff @(posedge mem_clk)
      if (mem_srst) begin
        count <= '0;
        gray  <= '0;
      end else begin
        count <= count_next;
        gray  <= count_next ^ (count_next >> 1);
      end

    always_ff @(posedge core_clk) begin
      gray_meta <= gray;
      gray_sync <= gray_meta;
    end

    always_ff @(posedge core_clk)
      if (core_srst) begin
        seen          <= '0;
        stat_count[s] <= '0;
      end else begin
        seen          <= from_gray4(gray_sync);
        stat_count[s] <= stat_count[s] + 32'(4'(from_gray4(gray_sync) - seen));
      end
  end

  assign stat_sram_single   = stat_count[0];
  assign stat_sram_double   = stat_count[1];
  assign stat_scrub_fixed   = stat_count[2];
  assign stat_scrub_pass    = stat_count[3];
  assign stat_sram_overflow = stat_count[4];
  assign stat_event_drop    = stat_count[5];

  logic unused;
  assign unused = ^{unused_cmd_single, unused_cmd_double, unused_cmd_level, unused_cmd_rd_level,
                    unused_ev_single, unused_ev_double, unused_ev_level, unused_ev_rd_level,
                    ev_hold_rd, ev_out[71:24], ret.write, fix_single, fix_double};

endmodule
