// =====================================================================
//  executor.sv   Arbitration, locking and execution of queued transactions
// =====================================================================

module executor
  import fabric_pkg::*;
(
  input  logic        clk,
  input  logic [2:0]  rst,
  input  logic        srst,
  input  logic        mem_clk,
  input  logic [2:0]  mem_rst,

  // Queue heads
  input  logic        q_head_valid  [PORTS][VCS],
  input  word_t       q_head_hdr0   [PORTS][VCS],
  input  word_t       q_head_hdr1   [PORTS][VCS],
  input  logic        q_head_double [PORTS][VCS],
  output logic        q_issue       [PORTS][VCS],
  input  logic        q_data_valid  [PORTS],
  input  word_t       q_data_word   [PORTS],
  input  logic        q_data_last   [PORTS],

  // Responses
  input  logic [8:0]  rsp_avail         [PORTS],
  output logic        rsp_reserve       [PORTS],
  output logic [8:0]  rsp_reserve_words [PORTS],
  output logic        rsp_cancel        [PORTS],
  output logic [8:0]  rsp_cancel_words  [PORTS],
  output logic        rsp_valid,
  output logic [1:0]  rsp_port,
  output logic [1:0]  rsp_kind,
  output word_t       rsp_word,

  // Port flush and memory domain reset
  input  logic        port_flush [PORTS],
  output logic        flush_done [PORTS],
  input  logic        mem_quiesce,
  output logic        mem_quiesce_done,
  input  logic        mem_flush,

  // Command FIFO, core side (in sram_ctrl)
  output logic        cmd_valid,
  output word_t       cmd_word,
  input  logic        cmd_ready,
  input  logic        cmd_hold,

  // Write data and read data FIFOs, mem side
  output logic        wd_valid,
  output word_t       wd_word,
  input  logic        wd_ready,
  output logic        wd_hold,
  input  logic        rd_push,
  input  word_t       rd_word,
  output logic        rd_space,
  output logic        rd_hold,

  // Configuration, log and statistics
  input  logic [15:0] cfg_lock_timeout,
  input  logic [15:0] cfg_age_limit,
  output logic        event_valid,
  output logic [3:0]  event_kind,
  output logic [3:0]  event_qual,
  output logic [19:0] event_addr,
  output logic [31:0] stat_issued,
  output logic [31:0] stat_reads,
  output logic [31:0] stat_writes,
  output logic [31:0] stat_responses,
  output logic [31:0] stat_locks,
  output logic [31:0] stat_lock_ended,
  output logic [31:0] stat_lock_refused,
  output logic [31:0] stat_bad_cmd,
  output logic [31:0] stat_aborted,
  output logic [31:0] stat_rsp_uncorr
);

  localparam int HEADS    = PORTS * VCS;
  localparam int ENTRIES  = 32;
  localparam int TW       = $clog2(ENTRIES);
  localparam int WD_SPARE = 5;

  localparam logic [3:0] EV_LOCK_ENDED   = 4'd10;
  localparam logic [3:0] EV_WRITE_REFUSE = 4'd11;
  localparam logic [3:0] EV_BAD_HEADER   = 4'd12;
  localparam logic [3:0] EV_POSTED_ABORT = 4'd13;
  localparam logic [3:0] EV_RESP_STATUS  = 4'd14;

  // ===================================================================
  //  Types
  // ===================================================================

  typedef enum logic [2:0] {
    ACT_WAIT,          // blocked by the lock
    ACT_READ,          // SRAM read, RESP_RD
    ACT_WRITE,         // SRAM write of the data stream
    ACT_WRITE_ONE,     // SRAM write of header word 0 (RESP_WR completion)
    ACT_IMM_RD,        // RESP_RD of zero words, no SRAM cycle
    ACT_IMM_WR,        // RESP_WR, no SRAM cycle
    ACT_DROP           // nothing but a log entry
  } act_e;

  typedef enum logic [1:0] {
    ENT_MEM_READ,
    ENT_MEM_WRITE,
    ENT_IMM_RD,
    ENT_IMM_WR
  } entry_type_e;

  typedef enum logic [1:0] {
    CODE_OK,
    CODE_BAD_CMD,
    CODE_LOCK_REF,
    CODE_POSTED        // request write without a response
  } code_e;

  typedef enum logic [1:0] {
    LOG_NONE,
    LOG_REFUSE,
    LOG_DROP,
    LOG_STATUS
  } log_e;

  // In-flight table entry, held as one (72,64) codeword
  typedef struct packed {
    logic [19:0]  rsp_ret_addr;   // the request's addr
    logic [19:0]  rsp_addr;       // the request's ret_addr
    code_e        code;
    logic [1:0]   pressure;
    logic [7:0]   tag;
    logic [6:0]   len_m1;
    logic [1:0]   port;
    logic         respond;
    entry_type_e  kind;
  } entry_t;

  typedef struct packed {
    logic        held;
    logic [1:0]  port;
    logic [7:0]  tag;
    logic [19:0] low;
    logic [19:0] high;
    logic [15:0] timer;
    logic [PORTS-1:0] waiting;    // request heads found overlapping
  } lock_t;

  typedef struct packed {
    logic [9:0]      read_space;
    logic [TW:0]     table_wr;
    logic [TW:0]     table_ready;
    logic [TW:0]     table_rd;
    logic [2:0]      last_grant;
    logic            stream;
    logic [1:0]      stream_port;
    logic            stream_keep;
  } control_t;

  // eligible is stage 1 without leaving out the heads held in stages 2
  // to 4. A write head is not eligible while a stream runs, which can
  // cover every issue cycle, so waited keeps whether a head was eligible
  // in any cycle since the last issue.
  typedef struct packed {
    logic [HEADS-1:0]   eligible;
    logic [HEADS-1:0]   waited;
    logic [HEADS-1:0]   aged;
    logic [HEADS*8-1:0] count;
  } age_t;

  // Table entries per port. An issue or an answered entry is counted one
  // cycle later, from more and fewer.
  typedef struct packed {
    logic [PORTS-1:0]   more;
    logic [PORTS-1:0]   fewer;
    logic [PORTS*6-1:0] count;
  } entries_t;

  typedef enum logic [1:0] {
    PH_DATA,
    PH_HDR0,
    PH_HDR1
  } phase_e;

  typedef struct packed {
    logic        busy;
    logic        took;            // current is one cycle old
    logic        discard;
    logic        aborted;
    logic        uncorr;
    phase_e      phase;
    logic        last;            // left is zero
    logic [6:0]  left;            // data words after this one
  } engine_t;

  // Fields of the entry being answered that the engine steps on
  typedef struct packed {
    entry_type_e kind;
    logic [6:0]  len_m1;
    logic        respond;
    logic        posted;
    logic [1:0]  port;
  } step_t;

  // Header fields of the response, data only
  typedef struct packed {
    logic [19:0] rsp_ret_addr;
    logic [19:0] rsp_addr;
    code_e       code;
    logic [1:0]  pressure;
    logic [7:0]  tag;
  } answer_t;

  localparam control_t CONTROL_INIT = '{read_space: 10'(MEMFIFO_WORDS), default: '0};

  // ===================================================================
  //  FIFOs to and from the memory domain
  // ===================================================================

  logic  wd_push, wd_space_ok, wd_fifo_hold, wd_shown;
  word_t wd_push_word;
  logic [9:0] wd_level;
  logic  unused_wd_single, unused_wd_double;
  logic [9:0] unused_wd_rd_level;
  logic  grant_d [3], grant_v [3];

  async_fifo #(.DEPTH(MEMFIFO_WORDS)) write_data_fifo (
    .wr_clk(clk), .wr_rst(rst), .wr_flush(mem_flush),
    .wr_valid(wd_push), .wr_word(wd_push_word), .wr_ready(wd_space_ok),
    .wr_start(1'b0), .wr_commit(1'b0), .wr_commit_word('0), .wr_abort(1'b0),
    .wr_level(wd_level), .wr_hold(wd_fifo_hold),
    .rd_clk(mem_clk), .rd_rst(mem_rst), .rd_flush(1'b0),
    .rd_valid(wd_shown), .rd_word(wd_word),
    .rd_single(unused_wd_single), .rd_double(unused_wd_double),
    .rd_ready(grant_v[0]), .rd_level(unused_wd_rd_level), .rd_hold(wd_hold));

  // A grant on wd_ready is registered here before it pops the FIFO, and
  // the word sent is registered in sram_ctrl, so each wire between the two
  // units has a whole mem_clk cycle. wd_valid marks the word sent.
  assign grant_d  = '{wd_ready, wd_ready, wd_ready};
  assign wd_valid = wd_shown && grant_v[0];

  tmr_reg #(.W(1)) grant_tmr (.clk(mem_clk), .rst(mem_rst), .d(grant_d), .v(grant_v));

  // Read data is registered once on arrival. sram_ctrl sits far from the
  // FIFO on the device, so its push gets a whole mem_clk cycle on the wire
  // and only the local vote of the strobe reaches the write pointer.
  logic  arrival_d [3], arrival_v [3];
  word_t arrival_word;

  assign arrival_d = '{rd_push, rd_push, rd_push};

  tmr_reg #(.W(1)) arrival_tmr (.clk(mem_clk), .rst(mem_rst), .d(arrival_d), .v(arrival_v));

  always_ff @(posedge mem_clk) arrival_word <= rd_word;

  logic  rdata_valid, rdata_double, rdata_fifo_hold, rdata_pop;
  word_t rdata_word;
  logic  unused_rdata_single;
  logic [9:0] unused_rdata_level, unused_rdata_wr_level;

  async_fifo #(.DEPTH(MEMFIFO_WORDS)) read_data_fifo (
    .wr_clk(mem_clk), .wr_rst(mem_rst), .wr_flush(1'b0),
    .wr_valid(arrival_v[0]), .wr_word(arrival_word), .wr_ready(rd_space),
    .wr_start(1'b0), .wr_commit(1'b0), .wr_commit_word('0), .wr_abort(1'b0),
    .wr_level(unused_rdata_wr_level), .wr_hold(rd_hold),
    .rd_clk(clk), .rd_rst(rst), .rd_flush(mem_flush),
    .rd_valid(rdata_valid), .rd_word(rdata_word),
    .rd_single(unused_rdata_single), .rd_double(rdata_double),
    .rd_ready(rdata_pop), .rd_level(unused_rdata_level), .rd_hold(rdata_fifo_hold));

  // ===================================================================
  //  Head decode, shared by the three copies
  // ===================================================================

  typedef enum logic [2:0] {
    K_READ,
    K_RDEX,
    K_WRITE,           // WR or WRNP
    K_BAD,
    K_DROP_REQ,        // request with an uncorrectable header word 1
    K_RESP_RD,
    K_RESP_WR,
    K_DROP
  } head_kind_e;

  head_kind_e  head_kind   [HEADS];
  txn_hdr0_t   head_hdr0   [HEADS];
  logic [7:0]  head_len    [HEADS];
  logic [7:0]  head_need   [HEADS];
  logic [8:0]  head_wd_len [HEADS];
  logic [19:0] head_last   [HEADS];
  logic        head_fits   [HEADS];
  logic        head_data   [HEADS];
  logic        head_status [HEADS];
  logic        head_higher [HEADS][HEADS];
  logic        head_level  [HEADS][HEADS];
  logic [7:0]  age_limit;

  for (genvar i = 0; i < HEADS; i++) begin : g_head
    localparam int P = i / VCS;
    localparam int V = i % VCS;

    txn_hdr0_t h0;

    assign h0 = txn_hdr0_t'(q_head_hdr0[P][V][63:0]);

    always_comb begin
      head_hdr0[i]   = h0;
      head_len[i]    = 8'(h0.len_m1) + 8'd1;
      head_wd_len[i] = 9'(h0.len_m1) + 9'(WD_SPARE);
      head_last[i]   = V == 0 ? h0.addr + 20'(h0.len_m1) : '0;
      head_data[i]   = cmd_has_data(h0.cmd) && (V == 0) == !cmd_is_response(h0.cmd);
      head_status[i] = V == 1 && h0.status != ST_OK;

      if (V == 0) begin
        unique case (h0.cmd)
          CMD_RD:           head_kind[i] = K_READ;
          CMD_RDEX:         head_kind[i] = K_RDEX;
          CMD_WR, CMD_WRNP: head_kind[i] = K_WRITE;
          default:          head_kind[i] = K_BAD;
        endcase
        if (q_head_double[P][V]) head_kind[i] = K_DROP_REQ;
      end else begin
        unique case (h0.cmd)
          CMD_RESP_RD: head_kind[i] = K_RESP_RD;
          CMD_RESP_WR: head_kind[i] = K_RESP_WR;
          default:     head_kind[i] = K_DROP;
        endcase
      end

      // Response words to reserve
      unique case (head_kind[i])
        K_READ, K_RDEX:  head_need[i] = head_len[i] + 8'd2;
        K_WRITE:         head_need[i] = h0.cmd == CMD_WRNP ? 8'd2 : 8'd0;
        K_BAD:           head_need[i] = 8'd2;
        default:         head_need[i] = 8'd0;
      endcase

      head_fits[i] = 9'(head_need[i]) <= rsp_avail[P];
    end
  end

  // Pressure order of every pair of heads
  always_comb
    for (int i = 0; i < HEADS; i++)
      for (int j = 0; j < HEADS; j++) begin
        head_higher[j][i] = head_hdr0[j].pressure > head_hdr0[i].pressure;
        head_level[j][i]  = head_hdr0[j].pressure == head_hdr0[i].pressure;
      end

  assign age_limit = cfg_age_limit > 16'd255 ? 8'd255 : cfg_age_limit[7:0];

  // ===================================================================
  //  Protected state
  // ===================================================================

  // Stage 4 result: the action, the flags the issue checks, and the range
  // and tag that a lock taken by the head needs
  typedef struct packed {
    logic        valid;
    logic        waits;           // the head was found waiting on the lock
    logic [2:0]  index;
    act_e        act;
    logic        held;            // lock held when the action was decided
    logic        ready;           // read space and a table entry are free
    logic        memory;          // an SRAM command
    logic        writes;          // an SRAM write
    logic        quiet;           // needs the stream to be free
    logic        logs;            // leaves a log event
    logic [7:0]  mem_words;
    logic        data;
    logic        takes;
    logic        frees;
    logic        ends;
    log_e        log;
    logic [7:0]  tag;
    logic [19:0] low;
    logic [19:0] high;
  } slot_t;

  // Stage 3 result: the chosen head's fields. Length, tag and range come
  // from request heads only, because only those meet the lock.
  typedef struct packed {
    logic        valid;
    logic [2:0]  index;
    head_kind_e  kind;
    logic        data;
    logic        status;
    logic        excl;
    logic        nonposted;
    logic [7:0]  len;
    logic [6:0]  len_m1;
    logic [7:0]  tag;
    logic [19:0] low;
    logic [19:0] last;
  } pick_t;

  // The action of a chosen head under the lock rules, with the issue
  // flags that follow from it
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic slot_t decide(pick_t pick, logic held, logic holder, logic paired,
                                   logic overlap, logic space_len, logic space_one, logic room);
    slot_t slot;
    act_e  act;

    slot = '0;
    unique case (pick.kind)
      K_READ: begin
        act = overlap && !holder ? ACT_WAIT : ACT_READ;
        slot.ends = overlap && holder;
      end
      K_RDEX: begin
        act = !held ? ACT_READ : holder ? ACT_IMM_RD : ACT_WAIT;
        slot.takes = !held;
      end
      K_WRITE:
        if (pick.excl) begin
          act = paired ? ACT_WRITE : pick.nonposted ? ACT_IMM_WR : ACT_DROP;
          slot.frees = paired;
          slot.log   = paired || pick.nonposted ? LOG_NONE : LOG_REFUSE;
        end else begin
          act = overlap && !holder ? ACT_WAIT : ACT_WRITE;
          slot.ends = overlap && holder;
        end
      K_BAD:     act = ACT_IMM_WR;
      K_RESP_RD: act = ACT_WRITE;
      K_RESP_WR: act = ACT_WRITE_ONE;
      default:   act = ACT_DROP;
    endcase

    if (pick.kind == K_DROP_REQ || pick.kind == K_DROP) slot.log = LOG_DROP;
    else if (pick.status)                              slot.log = LOG_STATUS;

    // A head found waiting is left out of stage 1 until the lock ends.
    slot.waits     = pick.valid && act == ACT_WAIT;
    slot.valid     = pick.valid && act != ACT_WAIT;
    slot.index     = pick.index;
    slot.act       = act;
    slot.held      = held;
    slot.data      = pick.data;
    slot.tag       = pick.tag;
    slot.low       = pick.low;
    slot.high      = pick.last;
    slot.writes    = act == ACT_WRITE || act == ACT_WRITE_ONE;
    slot.memory    = slot.writes || act == ACT_READ;
    slot.quiet     = slot.writes || pick.data;
    slot.logs      = slot.log != LOG_NONE;
    slot.mem_words = act == ACT_READ ? pick.len : slot.writes ? 8'd1 : 8'd0;
    slot.ready     = (act == ACT_DROP || room) &&
                     (act == ACT_READ ? space_len : slot.writes ? space_one : 1'b1);
    return slot;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */


  typedef struct packed {
    logic       lock;
    logic       issue;
    log_e       issue_log;
    logic [1:0] issue_port;
    logic       engine;
    logic [1:0] engine_port;
  } events_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] port;
    logic [1:0] kind;
    logic       cancel;
  } stream_out_t;

  logic [HEADS-1:0] stage_d [3], stage_v [3];
  logic [HEADS-1:0] choice_d [3], choice_v [3];
  pick_t            pick_d [3], pick_v [3];
  slot_t            slot_d [3], slot_v [3];
  control_t         control_d [3], control_v [3];
  lock_t            lock_d [3], lock_v [3];
  age_t             age_d [3], age_v [3];
  entries_t         count_d [3], count_v [3];
  engine_t          engine_d [3], engine_v [3];
  step_t            cur_d [3], cur_v [3];
  events_t          events_d [3], events_v [3];
  stream_out_t      out_d [3], out_v [3];
  logic [2:0]       push_d [3], push_v [3];
  logic             halt_d [3], halt_v [3];
  logic             abort_d [3], abort_v [3];

  tmr_reg #(.W(HEADS)) stage_tmr (.clk, .rst, .d(stage_d), .v(stage_v));
  tmr_reg #(.W(HEADS)) choice_tmr (.clk, .rst, .d(choice_d), .v(choice_v));
  tmr_reg #(.W($bits(pick_t))) pick_tmr (.clk, .rst, .d(pick_d), .v(pick_v));
  tmr_reg #(.W($bits(slot_t))) slot_tmr (.clk, .rst, .d(slot_d), .v(slot_v));
  tmr_reg #(.W($bits(control_t)), .INIT(CONTROL_INIT)) control_tmr (
    .clk, .rst, .d(control_d), .v(control_v));
  tmr_reg #(.W($bits(lock_t))) lock_tmr (.clk, .rst, .d(lock_d), .v(lock_v));
  tmr_reg #(.W($bits(age_t))) age_tmr (.clk, .rst, .d(age_d), .v(age_v));
  tmr_reg #(.W($bits(entries_t))) count_tmr (.clk, .rst, .d(count_d), .v(count_v));
  tmr_reg #(.W($bits(engine_t))) engine_tmr (.clk, .rst, .d(engine_d), .v(engine_v));
  tmr_reg #(.W($bits(step_t))) cur_tmr (.clk, .rst, .d(cur_d), .v(cur_v));
  tmr_reg #(.W($bits(events_t))) events_tmr (.clk, .rst, .d(events_d), .v(events_v));
  tmr_reg #(.W($bits(stream_out_t))) out_tmr (.clk, .rst, .d(out_d), .v(out_v));
  tmr_reg #(.W(3)) push_tmr (.clk, .rst, .d(push_d), .v(push_v));

  // The holds last many cycles and are taken one cycle late, which keeps
  // their wide fan-out off the issue path and the engine. abort ends the
  // reads in flight, so a read may send one more word from the FIFO.
  for (genvar k = 0; k < 3; k++) begin : g_halt
    assign halt_d[k]  = mem_quiesce || cmd_hold || wd_fifo_hold || rdata_fifo_hold;
    assign abort_d[k] = mem_quiesce || rdata_fifo_hold;
  end

  tmr_reg #(.W(1), .INIT(1'b1)) halt_tmr (.clk, .rst, .d(halt_d), .v(halt_v));
  tmr_reg #(.W(1)) abort_tmr (.clk, .rst, .d(abort_d), .v(abort_v));

  // ===================================================================
  //  Issue pipeline, per copy
  // ===================================================================

  // Stage 1 registers which heads are eligible, stage 2 the winner,
  // stage 3 its fields and stage 4 its action, and the head is issued
  // from stage 4. A choice is made every cycle from the state of three
  // cycles before, so the issue checks every condition again that an
  // issue can change: the head is still shown, the lock is as it was when
  // the action was decided, and the table, read space, FIFOs and stream
  // are free. Stage 1 leaves out the heads held in stages 2 to 4 and
  // stage 2 its own last choice, so no head is chosen twice on its way.
  logic             issue_k [3];
  logic [HEADS-1:0] eligible_k [3];

  // Port inputs, one cycle old
  // The heads, their response room and the flushes come from the ports at
  // the die edges, so stage 1 and the issue read them from a register.
  // The sorter takes the flush through a register of its own, so a head
  // shown in the last cycle is still shown now unless the flush was set
  // or its port was granted in the last cycle. live holds that result.
  typedef struct packed {
    logic [HEADS-1:0] live;
    logic [HEADS-1:0] shown;
    logic [PORTS-1:0] flush;
  } seen_t;

  seen_t            seen_d [3], seen_v [3];
  logic [HEADS-1:0] live [3];

  for (genvar k = 0; k < 3; k++) begin : g_seen
    always_comb begin
      for (int i = 0; i < HEADS; i++) begin
        seen_d[k].shown[i] = q_head_valid[i / VCS][i % VCS];
        seen_d[k].live[i]  = q_head_valid[i / VCS][i % VCS] && head_fits[i] && !port_flush[i / VCS] &&
                             !(issue_k[k] && slot_v[k].index[2:1] == 2'(i / VCS));
      end
      for (int p = 0; p < PORTS; p++)
        seen_d[k].flush[p] = port_flush[p];
    end

    assign live[k] = seen_v[k].live;
  end

  tmr_reg #(.W($bits(seen_t))) seen_tmr (.clk, .rst, .d(seen_d), .v(seen_v));

  // The write data level comes through the FIFO's Gray decode, so each
  // copy registers it (rewritten every cycle, no voter). A write issues
  // at most five cycles after the level it was judged on, and each of
  // those cycles can push one word, hence the five spare words.
  logic [9:0] wd_level_q [3];

  for (genvar k = 0; k < 3; k++) begin : g_wd_level
    always_ff @(posedge clk) wd_level_q[k] <= wd_level;
  end

  for (genvar k = 0; k < 3; k++) begin : g_issue
    // Stage 1 looks at the table one cycle late, from a register of its
    // own copy, because the issue checks the table again.
    logic table_full;

    always_ff @(posedge clk)
      table_full <= control_v[k].table_wr[TW-1:0] == control_v[k].table_rd[TW-1:0] &&
                    control_v[k].table_wr[TW] != control_v[k].table_rd[TW];

    // Stage 1: lock rules and resources
    // Below 512 words the room left in the write data FIFO, less one, is
    // the inverted level.
    always_comb begin
      logic mem_ok, write_ok, stream_free;
      logic [8:0] room;

      room = ~wd_level_q[k][8:0];

      mem_ok      = cmd_ready && !table_full && !halt_v[k];
      stream_free = !control_v[k].stream;
      write_ok    = mem_ok && stream_free && control_v[k].read_space != '0;

      for (int i = 0; i < HEADS; i++) begin
        logic holder, other, paired, read_ok, wd_ok, ok;

        holder  = lock_v[k].held && lock_v[k].port == 2'(i / VCS);
        other   = lock_v[k].held && !holder;
        paired  = holder && lock_v[k].tag == head_hdr0[i].tag;
        read_ok = mem_ok && control_v[k].read_space >= 10'(head_len[i]);
        wd_ok   = !wd_level_q[k][9] && head_wd_len[i] <= room;

        if (i % VCS == 0) begin
          unique case (head_kind[i])
            K_READ:   ok = read_ok;
            K_RDEX:   ok = !other && (holder ? !table_full : read_ok);
            K_WRITE:  ok = !head_hdr0[i].excl || paired ? write_ok && wd_ok
                         : stream_free && (head_hdr0[i].cmd != CMD_WRNP || !table_full);
            K_BAD:    ok = !table_full;
            default:  ok = stream_free || !head_data[i];
          endcase
        end else begin
          unique case (head_kind[i])
            K_RESP_RD: ok = write_ok && wd_ok;
            K_RESP_WR: ok = write_ok && !wd_level_q[k][9] && 9'(WD_SPARE) <= room;
            default:   ok = 1'b1;
          endcase
        end

        if (i % VCS == 0 && lock_v[k].waiting[i / VCS]) ok = 1'b0;
        eligible_k[k][i] = ok && live[k][i] && !halt_v[k];

        if (choice_v[k][i]) ok = 1'b0;
        if (pick_v[k].valid && pick_v[k].index == 3'(i)) ok = 1'b0;
        if (slot_v[k].valid && slot_v[k].index == 3'(i)) ok = 1'b0;
        stage_d[k][i] = ok && live[k][i] && !halt_v[k];
      end
    end

    // Stage 2: aged heads first, then the highest pressure, then round
    // robin after the last grant. Each head is compared with each other
    // head, so the winner comes out one-hot in one step.
    always_comb begin
      logic [HEADS-1:0] candidate;

      candidate = stage_v[k] & ~choice_v[k];
      for (int i = 0; i < HEADS; i++) begin
        logic beaten;

        beaten = 1'b0;
        for (int j = 0; j < HEADS; j++)
          if (j != i) begin
            logic earlier, aged_j, aged_i, beats;

            earlier = 3'(j - 1) - control_v[k].last_grant < 3'(i - 1) - control_v[k].last_grant;
            aged_j  = age_v[k].aged[j];
            aged_i  = age_v[k].aged[i];
            beats   = aged_j != aged_i ? aged_j
                    : aged_j ? earlier
                    : head_higher[j][i] || (head_level[j][i] && earlier);
            beaten |= candidate[j] && beats;
          end
        choice_d[k][i] = candidate[i] && !beaten;
      end
    end

    // Stage 3: the chosen head's fields
    always_comb begin
      pick_d[k] = '0;
      for (int i = 0; i < HEADS; i++)
        if (choice_v[k][i]) begin
          pick_d[k].kind   = head_kind_e'(pick_d[k].kind | head_kind[i]);
          pick_d[k].index |= 3'(i);
          pick_d[k].valid |= live[k][i];
          pick_d[k].data  |= head_data[i];
          pick_d[k].status |= head_status[i];
          if (i % VCS == 0) begin
            pick_d[k].len       |= head_len[i];
            pick_d[k].len_m1    |= head_hdr0[i].len_m1;
            pick_d[k].last      |= head_last[i];
            pick_d[k].excl      |= head_hdr0[i].excl;
            pick_d[k].nonposted |= head_hdr0[i].cmd == CMD_WRNP;
            pick_d[k].tag       |= head_hdr0[i].tag;
            pick_d[k].low       |= head_hdr0[i].addr;
          end
        end
    end

    // Stage 4: the action under the lock
    // The read space and the table are judged against what is left if
    // the slot now held issues. Pops and finished entries only add to
    // them, so the results still hold at issue. The slot is decided for
    // both outcomes of the range compare, which comes last.
    always_comb begin
      logic [11:0] space, held, length, sum;
      logic [10:0] carry;
      logic        room, holder, paired, fits_len, fits_one;
      /* verilator lint_off UNUSEDSIGNAL */
      logic [20:0] below, above;
      logic [11:0] after;
      /* verilator lint_on UNUSEDSIGNAL */
      slot_t       clear, meet;

      // The space less the held slot and the picked length takes one
      // carry chain, because the three terms are reduced to two in LUTs
      // first. held is -1 less the slot's words and length is exactly -len,
      // so one is added back.
      space  = 12'(control_v[k].read_space);
      held   = ~12'(slot_v[k].valid ? slot_v[k].mem_words : 8'd0);
      length = ~12'(pick_v[k].len_m1);
      sum    = space ^ held ^ length;
      carry  = 11'(space & held | space & length | held & length);
      after  = sum + {carry, 1'b1};
      room   = control_v[k].table_wr - control_v[k].table_rd + (TW+1)'(slot_v[k].valid) <
               (TW+1)'(ENTRIES);
      holder = lock_v[k].held && lock_v[k].port == pick_v[k].index[2:1];
      paired = holder && lock_v[k].tag == pick_v[k].tag;

      fits_len = !after[11];
      fits_one = space > ~held;

      clear = decide(pick_v[k], lock_v[k].held, holder, paired, 1'b0, fits_len, fits_one, room);
      meet  = decide(pick_v[k], lock_v[k].held, holder, paired, 1'b1, fits_len, fits_one, room);

      // Both compares as subtractions, so that they map to carry chains
      below = {1'b0, lock_v[k].high} - {1'b0, pick_v[k].low};
      above = {1'b0, pick_v[k].last} - {1'b0, lock_v[k].low};
      slot_d[k] = lock_v[k].held && !below[20] && !above[20] ? meet : clear;
    end

    // Issue: the head is still shown and nothing changed under it
    assign issue_k[k] = slot_v[k].valid && live[k][slot_v[k].index] && !halt_v[k] && !mem_quiesce &&
                        slot_v[k].held == lock_v[k].held && slot_v[k].ready &&
                        (!slot_v[k].memory || cmd_ready) &&
                        (!slot_v[k].quiet || !control_v[k].stream) &&
                        (!slot_v[k].writes || !push_v[k][0]) &&
                        (!slot_v[k].logs || !(events_v[k].issue && events_v[k].lock));
  end

  // ===================================================================
  //  Table of transactions in flight
  // ===================================================================

  // Entries are written at the edge of their issue, and table_ready
  // trails table_wr by one cycle so that current has sampled the entry
  // before the engine takes it. current follows table_rd every cycle, so
  // it is one cycle old right after a take (engine took).
  // The word of the slot is written at table_wr in every cycle in which
  // the table is not full, issued or not, to keep the issue off the write
  // enable. table_wr only moves on an issue, so a word that was not
  // issued lands in a free entry and is written over later.
  word_t  table_mem [ENTRIES];
  word_t  current, table_word;
  logic   table_write;

  always_ff @(posedge clk) begin
    if (table_write) table_mem[control_v[0].table_wr[TW-1:0]] <= table_word;
    current <= table_mem[control_v[0].table_rd[TW-1:0]];
  end

  word_t      current_fixed;
  entry_t     entry;
  logic [7:0] unused_current_syndrome;
  logic       unused_current_single, unused_current_double;

  secded_dec current_dec (
    .word      (current),
    .syndrome  (unused_current_syndrome),
    .corrected (current_fixed),
    .single    (unused_current_single),
    .double    (unused_current_double)
  );

  assign entry = entry_t'(current_fixed[63:0]);

  // ===================================================================
  //  Issue effects and the response engine, per copy
  // ===================================================================

  logic       lock_end_k     [3];
  logic       posted_abort_k [3];
  logic       take_k         [3];
  logic       emit_k [3], pop_k [3], done_k [3], cancel_k [3];
  logic [1:0] emit_kind_k [3];

  for (genvar k = 0; k < 3; k++) begin : g_copy
    always_comb begin
      logic [2:0]  g;
      logic [1:0]  gp;
      logic        ok, step, finish, engine_free, available, seen, grows;
      logic [9:0]  left;
      logic [9:0]  space [4];
      logic [7:0]  age;

      g  = slot_v[k].index;
      gp = g[2:1];
      ok = issue_k[k];

      control_d[k]  = control_v[k];
      lock_d[k]     = lock_v[k];
      lock_end_k[k] = 1'b0;

      if (ok) begin
        control_d[k].last_grant = g;
        if (slot_v[k].act != ACT_DROP)
          control_d[k].table_wr = control_v[k].table_wr + 1'b1;
        if (slot_v[k].data) begin
          control_d[k].stream      = 1'b1;
          control_d[k].stream_port = gp;
          control_d[k].stream_keep = slot_v[k].act == ACT_WRITE;
        end
      end

      if (control_v[k].stream && q_data_last[control_v[k].stream_port])
        control_d[k].stream = 1'b0;

      // A stream that outlives a memory reset belongs to a command that
      // was flushed, so its remaining words must not reach the FIFO.
      if (control_v[k].stream && halt_v[k])
        control_d[k].stream_keep = 1'b0;

      // Ages count the issues that went elsewhere while a head was eligible.
      // The step is formed from registers and the issue only selects it.
      // live drops the eligible bit of a head whose port was granted in
      // the last cycle, because that bit still describes the issued head.
      age_d[k].eligible = eligible_k[k];
      for (int i = 0; i < HEADS; i++) begin
        age   = age_v[k].count[8*i +: 8];
        seen  = age_v[k].eligible[i] && live[k][i] || age_v[k].waited[i];
        grows = seen && age != 8'hFF;
        age_d[k].waited[i] = seen && !ok;
        age_d[k].aged[i]   = age_limit != '0 && age >= age_limit;
        age_d[k].count[8*i +: 8] = !ok ? age : g == 3'(i) ? 8'd0 : grows ? age + 8'd1 : age;
      end

      // Lock
      if (lock_v[k].held) begin
        if (lock_v[k].timer != '0) lock_d[k].timer = lock_v[k].timer - 16'd1;
        if (lock_v[k].timer == 16'd1 ||
            (seen_v[k].flush[lock_v[k].port] && count_v[k].count[6*lock_v[k].port +: 6] == '0 &&
             !count_v[k].more[lock_v[k].port] &&
             !(control_v[k].stream && control_v[k].stream_port == lock_v[k].port))) begin
          lock_d[k].held = 1'b0;
          lock_end_k[k]  = 1'b1;
        end
      end
      if (ok && slot_v[k].ends) begin
        lock_d[k].held = 1'b0;
        lock_end_k[k]  = 1'b1;
      end
      if (ok && slot_v[k].frees) lock_d[k].held = 1'b0;
      // The fields of a free lock are loaded from any slot that would
      // take it, which keeps the issue off their path. Only held waits
      // for the issue.
      if (!lock_v[k].held && slot_v[k].takes) begin
        lock_d[k].port  = gp;
        lock_d[k].tag   = slot_v[k].tag;
        lock_d[k].low   = slot_v[k].low;
        lock_d[k].high  = slot_v[k].high;
        lock_d[k].timer = cfg_lock_timeout;
      end
      if (ok && slot_v[k].takes) lock_d[k].held = 1'b1;

      for (int p = 0; p < PORTS; p++)
        lock_d[k].waiting[p] = lock_v[k].held && seen_v[k].shown[p*VCS] && !seen_v[k].flush[p] &&
                               (lock_v[k].waiting[p] || (slot_v[k].waits && gp == 2'(p)));

      // Response engine
      // A read whose words will never come (memory domain quiesced or in
      // reset) is finished with zero words and ST_ABORTED. Words still
      // arriving then belong to aborted entries and are dropped. A posted
      // write cut this way waits until its log slot is free.
      engine_free       = !(events_v[k].engine && (events_v[k].lock || events_v[k].issue));
      engine_d[k]       = engine_v[k];
      engine_d[k].took  = 1'b0;
      emit_k[k]         = 1'b0;
      emit_kind_k[k]    = 2'd0;
      posted_abort_k[k] = 1'b0;
      pop_k[k]          = abort_v[k] && rdata_valid;
      done_k[k]         = 1'b0;
      cancel_k[k]       = 1'b0;
      step              = 1'b0;
      finish            = 1'b0;

      control_d[k].table_ready = control_v[k].table_wr;

      if (engine_v[k].busy) begin
        unique case (engine_v[k].phase)
          PH_DATA: begin
            unique case (cur_v[k].kind)
              ENT_MEM_READ:
                if (abort_v[k] || engine_v[k].aborted) begin
                  step = 1'b1;
                  engine_d[k].aborted = 1'b1;
                end else if (rdata_valid) begin
                  step     = 1'b1;
                  pop_k[k] = 1'b1;
                  engine_d[k].uncorr = engine_v[k].uncorr || rdata_double;
                end
              ENT_MEM_WRITE:
                if (abort_v[k] || engine_v[k].aborted) begin
                  finish = !cur_v[k].posted || engine_free;
                  engine_d[k].aborted = 1'b1;
                  posted_abort_k[k]   = cur_v[k].posted && engine_free;
                end else if (rdata_valid) begin
                  finish   = 1'b1;
                  pop_k[k] = 1'b1;
                end
              default:
                step = 1'b1;
            endcase

            if (step) begin
              emit_k[k]         = !engine_v[k].discard;
              engine_d[k].left  = engine_v[k].left - 7'd1;
              engine_d[k].last  = engine_v[k].left == 7'd1;
              finish            = engine_v[k].last;
            end
            if (finish) begin
              if (cur_v[k].respond) engine_d[k].phase = PH_HDR0;
              else                  done_k[k] = 1'b1;
            end
          end
          PH_HDR0: begin
            emit_k[k]         = !engine_v[k].discard;
            emit_kind_k[k]    = 2'd1;
            engine_d[k].phase = PH_HDR1;
          end
          default: begin
            emit_k[k]      = !engine_v[k].discard;
            emit_kind_k[k] = 2'd2;
            done_k[k]      = 1'b1;
            cancel_k[k]    = engine_v[k].discard;
          end
        endcase
      end

      if (done_k[k]) engine_d[k].busy = 1'b0;

      // The next entry is taken in the cycle the last one ends
      available = control_v[k].table_rd != control_v[k].table_ready && !engine_v[k].took;
      take_k[k] = available && (!engine_v[k].busy || done_k[k]);
      cur_d[k]  = cur_v[k];
      if (take_k[k]) begin
        engine_d[k]           = '0;
        engine_d[k].busy      = 1'b1;
        engine_d[k].took      = 1'b1;
        engine_d[k].discard   = seen_v[k].flush[entry.port];
        engine_d[k].phase     = entry.kind == ENT_IMM_WR ? PH_HDR0 : PH_DATA;
        engine_d[k].left      = entry.len_m1;
        engine_d[k].last      = entry.len_m1 == '0;
        control_d[k].table_rd = control_v[k].table_rd + 1'b1;
        cur_d[k] = '{kind: entry.kind, len_m1: entry.len_m1, respond: entry.respond,
                     posted: entry.code == CODE_POSTED, port: entry.port};
      end

      // Entries per port
      for (int p = 0; p < PORTS; p++) begin
        logic more, fewer;
        more  = count_v[k].more[p];
        fewer = count_v[k].fewer[p];
        count_d[k].more[p]  = ok && slot_v[k].act != ACT_DROP && gp == 2'(p);
        count_d[k].fewer[p] = done_k[k] && cur_v[k].port == 2'(p);
        count_d[k].count[6*p +: 6] = count_v[k].count[6*p +: 6] + {{5{fewer && !more}}, more != fewer};
      end

      // Read space
      // The FIFO in hold has both pointer sets at zero, so the count
      // starts again from the full size. All four sums come from
      // registers, and the issue and the pop select one at the end.
      left     = control_v[k].read_space - 10'(slot_v[k].mem_words);
      space[0] = control_v[k].read_space;
      space[1] = control_v[k].read_space + 10'd1;
      space[2] = left;
      space[3] = left + 10'd1;
      control_d[k].read_space = rdata_fifo_hold ? 10'(MEMFIFO_WORDS) : space[{ok, pop_k[k]}];

      // Log slots, the lock slot sent first, one per cycle
      events_d[k] = events_v[k];
      if (events_v[k].lock)        events_d[k].lock   = 1'b0;
      else if (events_v[k].issue)  events_d[k].issue  = 1'b0;
      else if (events_v[k].engine) events_d[k].engine = 1'b0;

      if (lock_end_k[k]) events_d[k].lock = 1'b1;
      if (ok && slot_v[k].log != LOG_NONE) begin
        events_d[k].issue      = 1'b1;
        events_d[k].issue_log  = slot_v[k].log;
        events_d[k].issue_port = gp;
      end
      if (posted_abort_k[k]) begin
        events_d[k].engine      = 1'b1;
        events_d[k].engine_port = cur_v[k].port;
      end
    end

    // The strobes are triplicated: a flipped one would add or lose a
    // command or a write word. So is the choice of the write word.
    always_comb begin
      logic issue_one, mem_command, stream_word;

      issue_one   = issue_k[k] && slot_v[k].act == ACT_WRITE_ONE;
      mem_command = issue_k[k] && (slot_v[k].act == ACT_READ || slot_v[k].act == ACT_WRITE ||
                                   slot_v[k].act == ACT_WRITE_ONE);
      stream_word = control_v[k].stream && control_v[k].stream_keep && !halt_v[k] &&
                    q_data_valid[control_v[k].stream_port];

      push_d[k] = {!control_v[k].stream && slot_v[k].act == ACT_WRITE_ONE, mem_command,
                   issue_one || stream_word};
      out_d[k]  = '{valid: emit_k[k], port: cur_v[k].port, kind: emit_kind_k[k], cancel: cancel_k[k]};
    end
  end

  // ===================================================================
  //  Chosen head's data fields, from copy 0
  // ===================================================================

  // These travel to the command, the table entry, the reservation and
  // the log only, so one register is kept.
  typedef struct packed {
    logic [19:0] addr;
    logic [6:0]  len_m1;
    logic [19:0] ret_addr;
    logic [1:0]  pressure;
    logic [7:0]  need;
    logic        bad;
    logic        excl;
  } pick_data_t;

  pick_data_t pick_data, pick_next;

  always_comb begin
    pick_next = '0;
    for (int i = 0; i < HEADS; i++)
      if (pick_v[0].index == 3'(i)) begin
        pick_next.addr   |= head_hdr0[i].addr;
        pick_next.len_m1 |= head_hdr0[i].len_m1;
        if (i % VCS == 0) begin
          pick_next.ret_addr |= q_head_hdr1[i / VCS][0][19:0];
          pick_next.pressure |= head_hdr0[i].pressure;
          pick_next.need     |= head_need[i];
          pick_next.bad      |= head_kind[i] == K_BAD;
          pick_next.excl     |= head_kind[i] == K_WRITE && head_hdr0[i].excl;
        end
      end
  end

  always_ff @(posedge clk) pick_data <= pick_next;

  // ===================================================================
  //  Issue outputs from copy 0
  // ===================================================================

  logic [2:0] grant;
  logic [1:0] grant_port;
  logic       grant_any;
  act_e       grant_act;

  assign grant      = slot_v[0].index;
  assign grant_port = grant[2:1];
  assign grant_any  = issue_k[0];
  assign grant_act  = slot_v[0].act;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    for (genvar v = 0; v < VCS; v++) begin : g_vc
      assign q_issue[p][v] = grant_any && grant == 3'(p*VCS + v);
    end

    assign rsp_reserve[p] = grant_any && grant_port == 2'(p) && pick_data.need != '0;
    assign rsp_reserve_words[p] = 9'(pick_data.need);

    assign flush_done[p] = port_flush[p] && seen_v[0].flush[p] &&
                           count_v[0].count[6*p +: 6] == '0 && !count_v[0].more[p] &&
                           !(lock_v[0].held && lock_v[0].port == 2'(p)) &&
                           !(control_v[0].stream && control_v[0].stream_port == 2'(p));
  end

  // Memory command and write data
  // Both are registered once on their way to the FIFOs, which keeps the
  // issue decision apart from the FIFO pointer logic. The write of a
  // RESP_WR takes header word 0 of a response head. It can only issue
  // while no stream runs, so the word is chosen without the issue. The
  // header word and the stream word are registered apart and chosen by a
  // bit of push_tmr, which keeps the 72-bit multiplexers short.
  word_t cmd_next_word, header_next, data_next, header_word, data_word;

  always_comb begin
    logic [63:0] command;
    command                    = '0;
    command[MC_WRITE]          = grant_act != ACT_READ;
    command[MC_LEN_LSB +: 7]   = grant_act == ACT_WRITE_ONE ? 7'd0 : pick_data.len_m1;
    command[MC_ADDR_LSB +: 20] = pick_data.addr;
    cmd_next_word = secded_encode(command);

    header_next = '0;
    data_next   = '0;
    for (int p = 0; p < PORTS; p++) begin
      header_next |= grant_port == 2'(p) ? q_head_hdr0[p][1] : '0;
      data_next   |= control_v[0].stream_port == 2'(p) ? q_data_word[p] : '0;
    end
  end

  assign cmd_valid    = push_v[0][1];
  assign wd_push      = push_v[0][0];
  assign wd_push_word = push_v[0][2] ? header_word : data_word;

  always_ff @(posedge clk) begin
    cmd_word    <= cmd_next_word;
    header_word <= header_next;
    data_word   <= data_next;
  end

  // Table write
  always_comb begin
    entry_t fields;
    fields.rsp_ret_addr = pick_data.addr;
    fields.rsp_addr     = pick_data.ret_addr;
    fields.code         = grant_act == ACT_IMM_RD ? CODE_BAD_CMD
                        : grant_act == ACT_IMM_WR ? (pick_data.bad ? CODE_BAD_CMD : CODE_LOCK_REF)
                        : grant_act == ACT_WRITE && !grant[0] && pick_data.need == '0 ? CODE_POSTED
                        : CODE_OK;
    fields.pressure     = pick_data.pressure;
    fields.tag          = slot_v[0].tag;
    fields.len_m1       = pick_data.len_m1;
    fields.port         = grant_port;
    fields.respond      = pick_data.need != '0;
    fields.kind         = grant_act == ACT_READ ? ENT_MEM_READ
                        : grant_act == ACT_IMM_RD ? ENT_IMM_RD
                        : grant_act == ACT_IMM_WR ? ENT_IMM_WR
                        : ENT_MEM_WRITE;
    table_word  = secded_encode(fields);
    table_write = control_v[0].table_wr[TW-1:0] != control_v[0].table_rd[TW-1:0] ||
                  control_v[0].table_wr[TW] == control_v[0].table_rd[TW];
  end

  // ===================================================================
  //  Response outputs, registered
  // ===================================================================

  answer_t     answer;
  word_t       out_word, read_word;
  logic [8:0]  out_cancel_words;
  logic [7:0]  read_check;

  // A read word with a double error leaves as a codeword of its data
  // bits, or mac_tx would poison every frame that carries it, resends
  // included. ST_UNCORR in header word 0 still flags it.
  secded_rows read_rows (.word({8'd0, rdata_word[63:0]}), .syndrome(read_check));

  assign read_word = rdata_double ? {read_check, rdata_word[63:0]} : rdata_word;

  always_ff @(posedge clk)
    if (take_k[0])
      answer <= '{rsp_ret_addr: entry.rsp_ret_addr, rsp_addr: entry.rsp_addr, code: entry.code,
                  pressure: entry.pressure, tag: entry.tag};

  always_ff @(posedge clk) begin
    txn_hdr0_t h0;
    txn_hdr1_t h1;

    h0          = '0;
    h0.addr     = answer.rsp_addr;
    h0.status   = engine_v[0].aborted              ? ST_ABORTED
                : answer.code == CODE_BAD_CMD      ? ST_BAD_CMD
                : answer.code == CODE_LOCK_REF     ? ST_LOCK_REF
                : engine_v[0].uncorr               ? ST_UNCORR
                : ST_OK;
    h0.tag      = answer.tag;
    h0.len_m1   = cur_v[0].len_m1;
    h0.pressure = answer.pressure;
    h0.cmd      = cur_v[0].kind == ENT_MEM_READ || cur_v[0].kind == ENT_IMM_RD ? CMD_RESP_RD
                                                                            : CMD_RESP_WR;
    h1          = '0;
    h1.ret_addr = answer.rsp_ret_addr;

    unique case (emit_kind_k[0])
      2'd1:    out_word <= secded_encode(h0);
      2'd2:    out_word <= secded_encode(h1);
      default: out_word <= cur_v[0].kind == ENT_MEM_READ && !engine_v[0].aborted && !abort_v[0]
                           ? read_word : word_t'(0);
    endcase

    out_cancel_words <= cur_v[0].kind == ENT_MEM_READ || cur_v[0].kind == ENT_IMM_RD
                      ? 9'(cur_v[0].len_m1) + 9'd3 : 9'd2;
  end

  assign rsp_valid = out_v[0].valid;
  assign rsp_port  = out_v[0].port;
  assign rsp_kind  = out_v[0].kind;
  assign rsp_word  = out_word;

  for (genvar p = 0; p < PORTS; p++) begin : g_cancel
    assign rsp_cancel[p]       = out_v[0].cancel && out_v[0].port == 2'(p);
    assign rsp_cancel_words[p] = out_cancel_words;
  end

  assign rdata_pop        = pop_k[0];
  assign mem_quiesce_done = mem_quiesce && control_v[0].table_rd == control_v[0].table_wr &&
                            !engine_v[0].busy;

  // ===================================================================
  //  Log events
  // ===================================================================

  // Three pending slots, shown one per cycle: the lock slot, the issue
  // slot and the engine slot. Lock ends are at least two cycles apart and
  // the lock slot is shown first, so it reads the port and range from the
  // lock, which no new RDEX can replace in that time. An issue or a posted
  // write with an event waits while its slot would not be free in the
  // next cycle. The addresses are data and are kept once.
  logic [19:0] issue_addr, engine_addr;

  always_ff @(posedge clk) begin
    if (issue_k[0] && slot_v[0].log != LOG_NONE) issue_addr <= pick_data.addr;
    if (posted_abort_k[0]) engine_addr <= answer.rsp_ret_addr;
  end

  always_comb begin
    event_valid = events_v[0].lock || events_v[0].issue || events_v[0].engine;
    if (events_v[0].lock) begin
      event_kind = EV_LOCK_ENDED;
      event_qual = {2'b00, lock_v[0].port};
      event_addr = lock_v[0].low;
    end else if (events_v[0].issue) begin
      event_kind = events_v[0].issue_log == LOG_REFUSE ? EV_WRITE_REFUSE
                 : events_v[0].issue_log == LOG_DROP   ? EV_BAD_HEADER
                 : EV_RESP_STATUS;
      event_qual = {2'b00, events_v[0].issue_port};
      event_addr = issue_addr;
    end else begin
      event_kind = EV_POSTED_ABORT;
      event_qual = {2'b00, events_v[0].engine_port};
      event_addr = engine_addr;
    end
  end

  // ===================================================================
  //  Statistics
  // ===================================================================

  logic [9:0]  stat_hit;
  logic [31:0] stat_count [10];

  always_ff @(posedge clk)
    if (srst) stat_hit <= '0;
    else      stat_hit <= {done_k[0] && engine_v[0].uncorr,
                           done_k[0] && (engine_v[0].aborted || posted_abort_k[0]),
                           grant_any && (pick_data.bad || slot_v[0].log == LOG_DROP ||
                                         grant_act == ACT_IMM_RD),
                           grant_any && pick_data.excl && grant_act != ACT_WRITE,
                           lock_end_k[0],
                           grant_any && slot_v[0].takes,
                           grant_any && grant[0] && grant_act != ACT_DROP,
                           grant_any && (grant_act == ACT_WRITE || grant_act == ACT_WRITE_ONE),
                           grant_any && grant_act == ACT_READ,
                           grant_any};

  always_ff @(posedge clk)
    for (int s = 0; s < 10; s++)
      if (srst)             stat_count[s] <= '0;
      else if (stat_hit[s]) stat_count[s] <= stat_count[s] + 32'd1;

  assign stat_issued       = stat_count[0];
  assign stat_reads        = stat_count[1];
  assign stat_writes       = stat_count[2];
  assign stat_responses    = stat_count[3];
  assign stat_locks        = stat_count[4];
  assign stat_lock_ended   = stat_count[5];
  assign stat_lock_refused = stat_count[6];
  assign stat_bad_cmd      = stat_count[7];
  assign stat_aborted      = stat_count[8];
  assign stat_rsp_uncorr   = stat_count[9];

  logic unused;
  assign unused = ^{unused_wd_single, unused_wd_double, unused_wd_rd_level, unused_rdata_single,
                    unused_rdata_level, unused_rdata_wr_level, unused_current_syndrome,
                    unused_current_single, unused_current_double, current_fixed[71:64],
                    wd_space_ok};

endmodule
