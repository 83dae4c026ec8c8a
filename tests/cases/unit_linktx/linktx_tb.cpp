// =====================================================================
//  linktx_tb.cpp   Sanity bench for link_tx and credit_mgr
// =====================================================================

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <functional>
#include <map>
#include <random>
#include <string>
#include <vector>

#include "verilated.h"
#include "verilated_syms.h"
#include "Vtb_linktx.h"

// =====================================================================
//  Formats
// =====================================================================

enum { FT_DATA = 0, FT_CONTROL = 1, FT_INIT = 2, FT_INIT_ACK = 3 };
enum { LS_DOWN = 0, LS_QUIET = 1, LS_PENDING = 2, LS_UP = 3 };

static uint8_t hsiao_column(int j) {
  int n = 0;
  for (int a = 0; a < 8; a++)
    for (int b = a + 1; b < 8; b++)
      for (int c = b + 1; c < 8; c++) {
        if (n == j) return (1u << a) | (1u << b) | (1u << c);
        n++;
      }
  return static_cast<uint8_t>(~((1u << ((j - 56) % 8)) | (1u << ((j - 55) % 8)) |
                                (1u << ((j - 54) % 8))));
}

static uint8_t check_bits(uint64_t data) {
  uint8_t check = 0;
  for (int j = 0; j < 64; j++)
    if ((data >> j) & 1) check ^= hsiao_column(j);
  return check;
}

struct Word {
  uint64_t data  = 0;
  uint8_t  check = 0;
};

static Word encode(uint64_t data) { return Word{data, check_bits(data)}; }

// A nonzero syndrome that names no bit is a double error
static bool is_double(const Word &w) {
  const uint8_t syndrome = check_bits(w.data) ^ w.check;
  if (syndrome == 0) return false;
  for (int j = 0; j < 64; j++)
    if (syndrome == hsiao_column(j)) return false;
  return (syndrome & (syndrome - 1)) != 0;
}

static void put(VlWide<3> &port, const Word &w) {
  port[0] = static_cast<uint32_t>(w.data);
  port[1] = static_cast<uint32_t>(w.data >> 32);
  port[2] = w.check;
}

static Word get(const VlWide<3> &port) {
  return Word{static_cast<uint64_t>(port[0]) | (static_cast<uint64_t>(port[1]) << 32),
              static_cast<uint8_t>(port[2] & 0xff)};
}

struct Header {
  unsigned ftype = 0, epoch = 0, ack_epoch = 0, nak_valid = 0;
  unsigned seq = 0, ack = 0, nak = 0, payload = 0;
  unsigned credit_req = 0, credit_rsp = 0;

  uint64_t word0() const {
    return uint64_t(ftype & 15) | uint64_t(epoch & 15) << 4 | uint64_t(ack_epoch & 15) << 8 |
           uint64_t(nak_valid & 1) << 12 | uint64_t(seq & 255) << 16 |
           uint64_t(ack & 255) << 24 | uint64_t(nak & 255) << 32 |
           uint64_t(payload & 255) << 40;
  }
  uint64_t word1() const {
    return uint64_t(credit_req & 0xffff) | uint64_t(credit_rsp & 0xffff) << 16;
  }
  static Header parse(uint64_t w0, uint64_t w1) {
    Header h;
    h.ftype      = w0 & 15;
    h.epoch      = (w0 >> 4) & 15;
    h.ack_epoch  = (w0 >> 8) & 15;
    h.nak_valid  = (w0 >> 12) & 1;
    h.seq        = (w0 >> 16) & 255;
    h.ack        = (w0 >> 24) & 255;
    h.nak        = (w0 >> 32) & 255;
    h.payload    = (w0 >> 40) & 255;
    h.credit_req = w1 & 0xffff;
    h.credit_rsp = (w1 >> 16) & 0xffff;
    return h;
  }
};

struct Frame {
  uint64_t              start = 0;       // cycle of the descriptor word
  uint64_t              end   = 0;       // cycle of the last word
  Header                hdr;
  std::vector<uint64_t> payload;
  unsigned              doubles = 0;     // words with a double error
};

struct RspWord {
  unsigned kind;
  Word     word;
};

// =====================================================================
//  Bench
// =====================================================================

struct Bench {
  Vtb_linktx          dut;
  uint64_t            cycle = 0;
  std::mt19937        rng{1};
  bool                stall = false;     // random tx FIFO back-pressure
  bool                accept_double = false;
  bool                upset_double  = false;   // set rd_double under the next replay word
  std::string         plant;             // monitor corruption for checker tests
  int                 failures = 0;
  std::string         test;

  std::vector<Frame>  frames;
  std::vector<Word>   partial;
  uint64_t            partial_start = 0;
  std::deque<RspWord> stream;
  unsigned            next_tag = 0;
  unsigned            rx_restarts = 0;
  unsigned            seen_two = 0;
  unsigned            seen_control = 0;
  unsigned            last_state = LS_DOWN;
  uint64_t            quiet_since = 0;   // cycle that entered QUIET

  // ---------------------------------------------------------------
  //  Clocking
  // ---------------------------------------------------------------

  void tick() {
    if (!stream.empty()) {
      dut.rsp_valid = 1;
      dut.rsp_port  = 0;
      dut.rsp_kind  = stream.front().kind;
      put(dut.rsp_word, stream.front().word);
      stream.pop_front();
    } else {
      dut.rsp_valid = 0;
    }
    dut.tx_ready = stall ? (rng() % 3 != 0) : 1;

    dut.clk = 0;
    dut.eval();
    if (dut.tx_valid && dut.tx_ready) capture(get(dut.tx_word));
    if (dut.rx_restart) rx_restarts++;
    dut.clk = 1;
    dut.eval();
    cycle++;
    if (upset_double) upset_rd_double();
    if (dut.link_state == LS_QUIET && last_state != LS_QUIET) quiet_since = cycle;
    last_state = dut.link_state;

    dut.rsp_reserve  = 0;
    dut.rsp_cancel   = 0;
    dut.rx_hdr_valid = 0;
    dut.rx_nak_req   = 0;
    dut.rx_dup_seen  = 0;
    dut.q_release_req = 0;
    dut.q_release_rsp = 0;
  }

  void run(int cycles) { for (int i = 0; i < cycles; i++) tick(); }

  bool run_until(const std::function<bool()> &done, int limit) {
    for (int i = 0; i < limit; i++) {
      if (done()) return true;
      tick();
    }
    return done();
  }

  // ---------------------------------------------------------------
  //  Checks
  // ---------------------------------------------------------------

  void expect(bool ok, const char *what) {
    if (!ok) {
      failures++;
      std::printf("FAIL %s cycle %llu: %s\n", test.c_str(),
                  static_cast<unsigned long long>(cycle), what);
    }
  }

  void capture(Word w) {
    if (plant == "ecc" && frames.size() == 2 && partial.size() == 1) w.check ^= 0x10;
    if (!(accept_double && is_double(w)))
      expect(check_bits(w.data) == w.check, "word on the tx FIFO is not a clean codeword");
    partial.push_back(w);
    if (partial.size() == 1) partial_start = cycle;
    const unsigned words = (partial[0].data >> 16) & 255;
    const unsigned bytes = partial[0].data & 0x7ff;
    if (partial.size() < 3 || partial.size() < 1u + words) return;

    Frame f;
    f.start = partial_start;
    f.end   = cycle;
    f.hdr   = Header::parse(partial[1].data, partial[2].data);
    for (size_t i = 3; i < partial.size(); i++) f.payload.push_back(partial[i].data);
    for (const Word &p : partial) f.doubles += is_double(p);
    expect(bytes == 16 + 8 * f.hdr.payload, "descriptor byte count");
    expect(words == 2 + f.hdr.payload, "descriptor word count");
    partial.clear();

    if (plant == "payload" && f.hdr.ftype == FT_DATA && f.payload.size() > 3)
      std::swap(f.payload[0], f.payload[3]);
    if (plant == "seq" && f.hdr.ftype == FT_DATA && f.hdr.seq == 5) f.hdr.seq = 21;
    if (plant == "stale" && f.hdr.ftype == FT_DATA) f.hdr.ack = 0;
    if (plant == "credit" && f.hdr.ftype == FT_CONTROL) f.hdr.credit_req ^= 1;
    if (plant == "late" && f.hdr.ftype == FT_CONTROL && ++seen_control == 4) f.start += 40;
    if (plant == "resend" && f.hdr.ftype == FT_DATA && f.hdr.seq == 2 && ++seen_two == 2)
      f.hdr.seq = 3;
    frames.push_back(f);
  }

  std::vector<Frame> of_type(unsigned ftype, size_t from = 0) const {
    std::vector<Frame> out;
    for (size_t i = from; i < frames.size(); i++)
      if (frames[i].hdr.ftype == ftype) out.push_back(frames[i]);
    return out;
  }

  // ---------------------------------------------------------------
  //  Upsets in the replay RAM and the slot length table
  // ---------------------------------------------------------------

  const VerilatedVar *find_memory(const std::string &scope_end, const std::string &name) {
    const VerilatedScopeNameMap *scopes = dut.contextp()->scopeNameMap();
    if (scopes)
      for (const auto &scope : *scopes) {
        const std::string &s = scope.first;
        if (s.size() < scope_end.size() ||
            s.compare(s.size() - scope_end.size(), scope_end.size(), scope_end) != 0)
          continue;
        VerilatedVarNameMap *vars = scope.second->varsp();
        if (!vars) continue;
        auto it = vars->find(name.c_str());
        if (it != vars->end()) return &it->second;
      }
    std::printf("FAIL %s: memory %s.%s is not public\n", test.c_str(), scope_end.c_str(), name.c_str());
    std::exit(2);
  }

  // Flip bits of an entry, with entries of up to four bytes
  static void flip_entry(const VerilatedVar *var, unsigned entry, uint32_t mask) {
    const unsigned bytes = var->entSize();
    uint8_t *base = static_cast<uint8_t *>(var->datap()) + size_t(entry) * bytes;
    for (unsigned i = 0; i < bytes && i < 4; i++) base[i] ^= uint8_t(mask >> (8 * i));
  }

  // Payload word w of slot s sits at {w[7:6], s, w[5:0]}. The RAM is
  // three banks of four 1024 x 18 blocks, and mask selects data bits
  // 17:0 of the word.
  void flip_replay(unsigned slot, unsigned position, uint32_t mask) {
    const unsigned address = (position >> 6) << 10 | slot << 6 | (position & 63);
    const std::string block = "replay_ram.g_bank[" + std::to_string(address >> 10) +
                              "].g_quarter[0].ebr";
    flip_entry(find_memory(block, "mem"), address & 1023, mask);
  }

  void flip_length(unsigned slot, uint32_t mask) {
    flip_entry(find_memory("transmitter", "length_ram"), slot, mask);
  }

  // One upset of the rd_double flip-flop while a clean replay word is
  // pushed. It holds until the next edge, as a real upset would.
  void upset_rd_double() {
    const uint8_t *push = static_cast<const uint8_t *>(find_memory("transmitter", "act_push_ram")->datap());
    if (!push[0]) return;
    *static_cast<uint8_t *>(find_memory("replay_ram", "rd_double")->datap()) = 1;
    upset_double = false;
  }

  // ---------------------------------------------------------------
  //  Peer and executor stimulus
  // ---------------------------------------------------------------

  void peer(const Header &h) {
    dut.rx_hdr_valid = 1;
    dut.rx_hdr0      = h.word0();
    dut.rx_hdr1      = h.word1();
    tick();
  }

  void peer_ack(unsigned te, unsigned ack, int nak = -1, unsigned credit_rsp = 0) {
    Header h;
    h.ftype      = FT_CONTROL;
    h.epoch      = 5;
    h.ack_epoch  = te;
    h.ack        = ack;
    h.nak_valid  = nak >= 0;
    h.nak        = nak >= 0 ? nak : 0;
    h.credit_rsp = credit_rsp;
    peer(h);
  }

  // One response of data_words data words, words pushed to the stream
  // in interface order: data, header word 0, header word 1.
  std::vector<uint64_t> respond(unsigned data_words) {
    const unsigned tag  = next_tag++;
    const unsigned size = 2 + data_words;
    bool ok = run_until([&] { return dut.rsp_avail >= size; }, 5000);
    expect(ok, "rsp_avail never covered a response");
    dut.rsp_reserve       = 1;
    dut.rsp_reserve_words = size;
    tick();

    std::vector<uint64_t> slot;
    const uint64_t h0 = 8ull | uint64_t(tag & 255) << 16 | uint64_t(data_words ? data_words - 1 : 0) << 8;
    const uint64_t h1 = 0x40000ull + tag;
    slot.push_back(h0);
    slot.push_back(h1);
    for (unsigned i = 0; i < data_words; i++) {
      const uint64_t d = 0xD000000000000000ull | uint64_t(tag) << 16 | i;
      stream.push_back({0, encode(d)});
      slot.push_back(d);
    }
    stream.push_back({1, encode(h0)});
    stream.push_back({2, encode(h1)});
    return slot;
  }

  void drain_stream() { run_until([&] { return stream.empty(); }, 1000); }

  // ---------------------------------------------------------------
  //  Bring-up: reset, INIT both ways, flush, INIT_ACK both ways
  // ---------------------------------------------------------------

  void start(unsigned init_interval = 100, unsigned timeout = 60000,
             unsigned gap = 20, unsigned keepalive = 60000) {
    dut.cfg_init_interval  = init_interval;
    dut.cfg_replay_timeout = timeout;
    dut.cfg_ctrl_gap       = gap;
    dut.cfg_keepalive      = keepalive;
    dut.link_enable = 0;
    dut.port_flush  = 0;
    dut.tx_quiesce  = 0;
    dut.rx_ack      = 0;
    dut.reset       = 1;
    run(5);
    dut.reset = 0;
    run(2);
    dut.link_enable = 1;
  }

  // Called while PENDING, it takes the next repeat of INIT.
  unsigned bring_up(unsigned expect_te = 1) {
    const size_t first = frames.size();
    const bool pending = dut.link_state == LS_PENDING;
    const uint64_t begin = dut.link_state == LS_QUIET ? quiet_since : cycle;
    bool ok = run_until([&] { return !of_type(FT_INIT, first).empty(); }, 1000);
    expect(ok, "no INIT after the quiet interval");
    if (!ok) return 0;
    const Frame init = of_type(FT_INIT, first)[0];
    expect(init.hdr.epoch >= 1 && init.hdr.epoch <= 15, "INIT epoch out of 1..15");
    if (!pending)
      expect(init.start - begin >= dut.cfg_init_interval, "INIT before the quiet interval ended");
    expect(dut.link_state == LS_PENDING, "link not PENDING while sending INIT");
    const unsigned te = init.hdr.epoch;
    if (expect_te) expect(te == expect_te, "INIT epoch not the one expected");

    // Peer INIT: flush first, INIT_ACK only after it
    Header h;
    h.ftype = FT_INIT;
    h.epoch = 5;
    peer(h);
    tick();
    expect(dut.flush_req && dut.rx_hold && !dut.rx_open, "INIT did not request a flush");
    dut.port_flush = 1;
    run(3);
    expect(!dut.flush_req, "flush_req held after port_flush");
    expect(dut.flush_done, "flush_done not given with nothing outstanding");
    const size_t before_ack = frames.size();
    run(20);
    expect(of_type(FT_INIT_ACK, before_ack).empty(), "INIT_ACK sent while flushing");
    const unsigned restarts = rx_restarts;
    dut.port_flush = 0;
    run(2);
    expect(rx_restarts == restarts + 1, "no rx_restart at the end of the flush");
    ok = run_until([&] { return !of_type(FT_INIT_ACK, before_ack).empty(); }, 200);
    expect(ok, "no INIT_ACK after the flush");
    if (ok) {
      expect(of_type(FT_INIT_ACK, before_ack)[0].hdr.ack_epoch == 5, "INIT_ACK names the wrong epoch");
    }
    expect(dut.rx_open && dut.rx_epoch == 5, "receive side not open on epoch 5");

    // Peer INIT_ACK
    h       = Header();
    h.ftype = FT_INIT_ACK;
    h.epoch = 5;
    h.ack_epoch = te;
    peer(h);
    tick();
    expect(dut.link_state == LS_UP, "INIT_ACK did not bring the link up");
    expect(dut.rsp_avail == 511, "rsp_avail not saturated after bring-up");
    return te;
  }

  // A port restart asks for a receive flush in the cycle that enters QUIET
  // and clears re at once. The flush ends with rx_restart and re still 0.
  void port_restart_begun() {
    expect(dut.flush_req && dut.rx_hold && !dut.rx_open, "port restart did not request a receive flush");
    expect(dut.rx_epoch == 0, "receive epoch not cleared by the port restart");
  }

  void port_restart_flush(unsigned hold) {
    const unsigned restarts = rx_restarts;
    dut.port_flush = 1;
    run(hold);
    dut.port_flush = 0;
    run(2);
    expect(rx_restarts == restarts + 1, "no rx_restart at the end of the port restart flush");
    expect(dut.rx_epoch == 0 && !dut.rx_open && !dut.rx_hold, "receive side not closed on re = 0 after the flush");
  }

  // The only INIT_ACK after a port restart is the bring-up answer to INIT(5)
  void expect_no_restart_ack(size_t mark) {
    auto acks = of_type(FT_INIT_ACK, mark);
    expect(acks.size() == 1 && acks[0].hdr.ack_epoch == 5, "INIT_ACK sent for the port restart flush");
  }
};

// =====================================================================
//  Tests
// =====================================================================

// Back-to-back short responses share one slot until it cannot take a
// largest response, and the rest goes out when the sender goes idle.
static void test_packing(Bench &b) {
  b.start();
  b.bring_up();
  const size_t first = b.frames.size();
  std::vector<uint64_t> expected;
  for (int i = 0; i < 25; i++) {
    b.run_until([&] { return b.stream.size() < 3; }, 100);
    auto slot = b.respond(1);
    expected.insert(expected.end(), slot.begin(), slot.end());
  }
  b.drain_stream();
  b.run(400);

  auto data = b.of_type(FT_DATA, first);
  b.expect(data.size() == 2, "25 short responses did not give exactly two frames");
  if (data.size() == 2) {
    b.expect(data[0].hdr.seq == 0 && data[1].hdr.seq == 1, "sequence numbers not 0 and 1");
    b.expect(data[0].payload.size() == 63, "first frame not closed at 21 responses");
    b.expect(data[1].payload.size() == 12, "second frame does not hold the last 4");
    std::vector<uint64_t> got = data[0].payload;
    got.insert(got.end(), data[1].payload.begin(), data[1].payload.end());
    b.expect(got == expected, "packed payload differs from the responses");
  }
  b.expect(b.dut.stat_data_frames == 2, "stat_data_frames not 2");
}

// Sixteen unacknowledged frames fill the window; an ack opens it again.
static void test_window(Bench &b) {
  b.start();
  const unsigned te = b.bring_up();
  const size_t first = b.frames.size();
  for (int i = 0; i < 16; i++) {
    b.respond(1);
    b.drain_stream();
    b.run(40);
  }
  b.run(200);
  auto data = b.of_type(FT_DATA, first);
  b.expect(data.size() == 16, "not 16 frames in a full window");
  for (size_t i = 0; i < data.size(); i++)
    b.expect(data[i].hdr.seq == i, "window frames out of sequence");
  b.expect(b.dut.rsp_avail == 0, "rsp_avail not zero with the window full");
  b.run(500);
  b.expect(b.of_type(FT_DATA, first).size() == 16, "a frame was sent beyond ack + 16");

  b.peer_ack(te, 4);
  b.tick();
  b.expect(b.dut.rsp_avail == 511, "rsp_avail not back after ack 4");
  for (int i = 0; i < 4; i++) {
    b.respond(1);
    b.drain_stream();
    b.run(40);
  }
  b.run(200);
  data = b.of_type(FT_DATA, first);
  b.expect(data.size() == 20, "ack 4 did not allow exactly four more frames");
  for (size_t i = 16; i < data.size(); i++)
    b.expect(data[i].hdr.seq == i, "frames after the ack out of sequence");
  b.expect(b.dut.rsp_avail == 0, "rsp_avail not zero with the window full again");
}

// A nak resends exactly the named frame; a nak outside the window is
// ignored and counted.
static void test_nak(Bench &b) {
  b.start();
  const unsigned te = b.bring_up();
  const size_t first = b.frames.size();
  for (int i = 0; i < 4; i++) {
    b.respond(3);
    b.drain_stream();
    b.run(40);
  }
  b.run(100);
  auto sent = b.of_type(FT_DATA, first);
  b.expect(sent.size() == 4, "four frames not sent");
  const size_t mark = b.frames.size();

  b.peer_ack(te, 1, 2);
  b.run(200);
  auto again = b.of_type(FT_DATA, mark);
  b.expect(again.size() == 1, "nak did not give exactly one resend");
  if (again.size() == 1 && sent.size() == 4) {
    b.expect(again[0].hdr.seq == 2, "resent frame is not the nak'd one");
    b.expect(again[0].payload == sent[2].payload, "resent payload differs");
  }
  b.expect(b.dut.stat_nak_resends == 1, "stat_nak_resends not 1");

  const unsigned errors = b.dut.stat_proto_errors;
  const size_t mark2 = b.frames.size();
  b.peer_ack(te, 1, 9);
  b.run(200);
  b.expect(b.of_type(FT_DATA, mark2).empty(), "nak outside the window caused a resend");
  b.expect(b.dut.stat_proto_errors == errors + 1, "nak outside the window not counted");
}

// The oldest unacknowledged frame is resent when the timer expires.
static void test_timeout(Bench &b) {
  const unsigned timeout = 300;
  b.start(100, timeout);
  const unsigned te = b.bring_up();
  const size_t first = b.frames.size();
  b.respond(2);
  b.drain_stream();
  b.run(30);
  b.respond(2);
  b.drain_stream();
  b.run(30);
  auto sent = b.of_type(FT_DATA, first);
  b.expect(sent.size() == 2, "two frames not sent");
  if (sent.size() != 2) return;

  const size_t mark = b.frames.size();
  b.run_until([&] { return !b.of_type(FT_DATA, mark).empty(); }, 2 * timeout);
  auto again = b.of_type(FT_DATA, mark);
  b.expect(again.size() == 1 && again[0].hdr.seq == 0, "timeout did not resend frame 0 alone");
  if (!again.empty()) {
    const uint64_t waited = again[0].start - sent[0].start;
    b.expect(waited >= timeout && waited <= timeout + 40, "timeout resend outside its window");
    b.expect(again[0].payload == sent[0].payload, "timeout resend payload differs");
  }

  b.peer_ack(te, 1);
  const uint64_t acked = b.cycle;
  const size_t mark2 = b.frames.size();
  b.run_until([&] { return !b.of_type(FT_DATA, mark2).empty(); }, 2 * timeout);
  auto next = b.of_type(FT_DATA, mark2);
  b.expect(next.size() == 1 && next[0].hdr.seq == 1, "after ack 1 the timeout did not resend frame 1");
  if (!next.empty()) {
    const uint64_t waited = next[0].start - acked;
    b.expect(waited >= timeout && waited <= timeout + 40, "timer not restarted by the ack");
  }
  b.expect(b.dut.stat_timeout_resends == 2, "stat_timeout_resends not 2");
}

// A credit release with nothing to send gives a CONTROL frame after the
// gap, carrying the new counters.
static void test_credit_release(Bench &b) {
  const unsigned gap = 60;
  b.start(100, 60000, gap, 60000);
  b.bring_up();
  b.run(200);
  const size_t first = b.frames.size();

  b.dut.q_release_req   = 1;
  b.dut.q_release_words = 10;
  b.tick();
  b.run_until([&] { return !b.of_type(FT_CONTROL, first).empty(); }, 400);
  auto ctrl = b.of_type(FT_CONTROL, first);
  b.expect(ctrl.size() == 1, "no CONTROL frame after a request-queue release");
  if (!ctrl.empty()) {
    b.expect(ctrl[0].hdr.credit_req == 10 && ctrl[0].hdr.credit_rsp == 0,
             "CONTROL frame does not carry credit_req 10");
    b.expect(ctrl[0].hdr.ack_epoch == 5, "CONTROL frame ack_epoch is not the receive epoch");
  }

  // Second release inside the gap waits for it
  const size_t mark = b.frames.size();
  const uint64_t last = ctrl.empty() ? b.cycle : ctrl[0].start;
  b.dut.q_release_rsp   = 1;
  b.dut.q_release_words = 7;
  b.tick();
  b.run_until([&] { return !b.of_type(FT_CONTROL, mark).empty(); }, 400);
  auto second = b.of_type(FT_CONTROL, mark);
  b.expect(second.size() == 1, "no CONTROL frame after a response-queue release");
  if (!second.empty()) {
    b.expect(second[0].hdr.credit_req == 10 && second[0].hdr.credit_rsp == 7,
             "second CONTROL frame counters wrong");
    b.expect(second[0].start - last >= gap, "CONTROL frames closer than cfg_ctrl_gap");
  }
}

// With nothing to send, CONTROL frames repeat at the keepalive interval.
static void test_keepalive(Bench &b) {
  const unsigned keepalive = 400;
  b.start(100, 60000, 20, keepalive);
  b.bring_up();
  b.run(keepalive + 50);
  const size_t first = b.frames.size();
  b.run(4 * keepalive + 100);
  auto ctrl = b.of_type(FT_CONTROL, first);
  b.expect(ctrl.size() >= 4, "fewer than four keepalive frames");
  for (size_t i = 1; i < ctrl.size(); i++) {
    const uint64_t spacing = ctrl[i].start - ctrl[i - 1].start;
    b.expect(spacing >= keepalive && spacing <= keepalive + 20, "keepalive spacing off");
  }
  b.expect(b.of_type(FT_DATA, first).empty(), "DATA frame without a response");
}

// A replay carries the ack and credit values current at its resend,
// with the original payload.
static void test_substitution(Bench &b) {
  b.start();
  const unsigned te = b.bring_up();
  const size_t first = b.frames.size();
  b.respond(4);
  b.drain_stream();
  b.run(60);
  auto sent = b.of_type(FT_DATA, first);
  b.expect(sent.size() == 1, "frame 0 not sent");
  if (sent.empty()) return;
  b.expect(sent[0].hdr.ack == 0 && sent[0].hdr.credit_req == 0, "first send not with ack 0");

  b.dut.rx_ack          = 3;
  b.dut.q_release_req   = 1;
  b.dut.q_release_words = 20;
  b.tick();
  b.dut.rx_nak_req = 1;
  b.dut.rx_nak_seq = 4;
  b.tick();
  b.run(100);

  const size_t mark = b.frames.size();
  b.peer_ack(te, 0, 0);
  b.run(100);
  auto again = b.of_type(FT_DATA, mark);
  b.expect(again.size() == 1, "nak of frame 0 did not resend it");
  if (!again.empty()) {
    b.expect(again[0].hdr.seq == 0, "replay sequence changed");
    b.expect(again[0].hdr.ack == 3, "replay does not carry the current ack");
    b.expect(again[0].hdr.credit_req == 20, "replay does not carry the current release counter");
    b.expect(again[0].payload == sent[0].payload, "replay payload differs");
  }

  // The pending nak went out on the first header after it
  bool nak_seen = false;
  for (size_t i = first; i < b.frames.size(); i++)
    if (b.frames[i].hdr.nak_valid && b.frames[i].hdr.nak == 4) nak_seen = true;
  b.expect(nak_seen, "rx_nak_req never reached a header");
}

// Neighbor response credits limit rsp_avail; a release beyond what was
// consumed is refused.
static void test_credit_limit(Bench &b) {
  b.start();
  const unsigned te = b.bring_up();
  for (int i = 0; i < 5; i++) {
    b.respond(128);
    b.drain_stream();
    b.run(10);
  }
  b.run_until([&] { return b.of_type(FT_DATA).size() == 5; }, 3000);
  for (const Frame &f : b.of_type(FT_DATA))
    if (!b.stall) b.expect(f.end - f.start <= 2 * (f.payload.size() + 3) + 8,
                           "frame words reach the tx FIFO slower than one per two cycles");
  b.expect(b.dut.rsp_credit == 768 - 650, "credits after 650 words not 118");
  b.expect(b.dut.rsp_avail == 118, "rsp_avail not limited by credits");
  b.expect(b.of_type(FT_DATA).size() == 5, "five 130-word responses not in five frames");
  b.peer_ack(te, 0, -1, 260);
  b.run(3);
  b.expect(b.dut.rsp_avail == 378, "release of 260 words not credited");
  const unsigned refused = b.dut.stat_rel_refused;
  b.peer_ack(te, 0, -1, 1000);
  b.run(3);
  b.expect(b.dut.rsp_avail == 378, "release beyond consumption changed credits");
  b.expect(b.dut.stat_rel_refused == refused + 1, "refused release not counted");
}

// A flush waits for every reservation, drops words and keeps the replay.
static void test_flush(Bench &b) {
  b.start();
  b.bring_up();
  b.dut.rsp_reserve       = 1;
  b.dut.rsp_reserve_words = 4;
  b.tick();
  b.dut.port_flush = 1;
  b.run(5);
  b.expect(!b.dut.flush_done, "flush_done with a reservation outstanding");
  b.expect(b.dut.rsp_avail == 0, "rsp_avail not zero during a flush");
  b.dut.rsp_cancel       = 1;
  b.dut.rsp_cancel_words = 4;
  b.tick();
  b.tick();
  b.expect(b.dut.flush_done, "flush_done missing after the cancel");
  b.stream.push_back({0, encode(1)});
  b.stream.push_back({1, encode(2)});
  b.stream.push_back({2, encode(3)});
  b.drain_stream();
  b.run(3);
  b.expect(b.dut.stat_rsp_dropped == 3, "words during the flush not dropped");
  b.dut.port_flush = 0;
  b.run(10);
  b.expect(b.dut.rsp_avail == 511, "credit not returned by the cancel");
}

// An INIT whose ack_epoch is not te restarts the transmit side after the
// receive flush; one that names te leaves it UP. Isolation drops to DOWN.
static void test_restart(Bench &b) {
  b.start();
  const unsigned te = b.bring_up();
  b.respond(2);
  b.drain_stream();
  b.run(40);

  auto peer_init = [&](unsigned epoch, unsigned ack_epoch) {
    Header h;
    h.ftype     = FT_INIT;
    h.epoch     = epoch;
    h.ack_epoch = ack_epoch;
    b.peer(h);
    b.tick();
    b.dut.port_flush = 1;
    b.run(4);
    b.dut.port_flush = 0;
    b.run(40);
  };

  const size_t mark = b.frames.size();
  peer_init(6, te);
  b.expect(b.dut.link_state == LS_UP, "INIT naming te restarted the transmit side");
  b.expect(b.dut.rx_epoch == 6 && b.dut.rx_open, "receive epoch not 6 after the flush");
  auto acks = b.of_type(FT_INIT_ACK, mark);
  b.expect(acks.size() == 1 && acks[0].hdr.ack_epoch == 6, "INIT(6) not answered once");

  Header other;
  other.ftype     = FT_INIT;
  other.epoch     = 8;
  other.ack_epoch = (te % 15) + 1;
  b.peer(other);
  b.tick();
  b.expect(!b.dut.flush_req, "INIT naming another stream started a flush");

  peer_init(7, 0);
  b.expect(b.dut.link_state == LS_QUIET, "INIT without te did not restart the transmit side");
  b.expect(b.dut.rsp_avail == 0, "rsp_avail not zero after a transmit restart");
  const size_t mark2 = b.frames.size();
  b.run_until([&] { return !b.of_type(FT_INIT, mark2).empty(); }, 400);
  auto inits = b.of_type(FT_INIT, mark2);
  b.expect(inits.size() == 1 && inits[0].hdr.epoch == (te % 15) + 1, "restart INIT epoch not te + 1");
  b.expect(b.of_type(FT_DATA, mark2).empty(), "DATA frame sent while not UP");

  b.dut.link_enable = 0;
  b.run(3);
  b.expect(b.dut.link_state == LS_DOWN && !b.dut.tx_valid, "link_enable low did not give DOWN");
  b.expect(b.dut.rx_epoch == 0 && !b.dut.rx_open, "receive side open while DOWN");
  const size_t mark3 = b.frames.size();
  b.run(300);
  b.expect(b.frames.size() == mark3, "frame sent while DOWN");
  b.dut.link_enable = 1;
  b.run(2);
  b.expect(b.dut.link_state == LS_QUIET, "rejoin did not enter QUIET");
}

// Sequence numbers wrap at 256 and slots are reused with acks flowing.
static void test_wrap(Bench &b) {
  b.start();
  const unsigned te = b.bring_up();
  const size_t first = b.frames.size();
  std::vector<std::vector<uint64_t>> sent;
  unsigned released = 0;
  for (unsigned i = 0; i < 300; i++) {
    sent.push_back(b.respond(1 + i % 5));
    b.drain_stream();
    const size_t want = i + 1;
    b.run_until([&] { return b.of_type(FT_DATA, first).size() >= want; }, 400);
    released += 3 + i % 5;
    b.peer_ack(te, (i + 1) & 255, -1, released & 0xffff);
  }
  b.run(100);
  auto data = b.of_type(FT_DATA, first);
  b.expect(data.size() == 300, "not 300 frames across the sequence wrap");
  for (size_t i = 0; i < data.size() && i < sent.size(); i++) {
    b.expect(data[i].hdr.seq == (i & 255), "sequence number does not wrap at 256");
    b.expect(data[i].payload == sent[i], "payload wrong after slot reuse");
  }
  b.expect(b.dut.stat_proto_errors == 0, "acks across the wrap counted as errors");
}

// After a reset the new te follows the ack_epoch heard during QUIET.
// INIT is ignored while QUIET and when its ack_epoch names another stream.
static void test_epoch(Bench &b) {
  b.start();
  b.run(20);
  Header h;
  h.ftype     = FT_INIT;
  h.epoch     = 4;
  b.peer(h);
  b.tick();
  b.expect(!b.dut.flush_req, "INIT during QUIET started a flush");
  h           = Header();
  h.ftype     = FT_CONTROL;
  h.epoch     = 4;
  h.ack_epoch = 9;
  b.peer(h);

  const size_t first = b.frames.size();
  b.run_until([&] { return !b.of_type(FT_INIT, first).empty(); }, 400);
  auto inits = b.of_type(FT_INIT, first);
  b.expect(inits.size() == 1 && inits[0].hdr.epoch == 10, "te after reset is not ack_epoch + 1");

  h           = Header();
  h.ftype     = FT_INIT;
  h.epoch     = 4;
  h.ack_epoch = 3;
  b.peer(h);
  b.tick();
  b.expect(!b.dut.flush_req, "INIT naming another stream started a flush");
  h.ack_epoch = 10;
  b.peer(h);
  b.tick();
  b.expect(b.dut.flush_req, "INIT naming te while PENDING did not start a flush");
}

// A quiesced sender finishes its frame and starts no other.
static void test_quiesce(Bench &b) {
  b.start();
  b.bring_up();
  const size_t first = b.frames.size();
  b.respond(100);
  b.drain_stream();
  b.respond(3);
  b.drain_stream();
  b.run_until([&] { return !b.dut.tx_idle; }, 100);
  b.dut.tx_quiesce = 1;
  bool idle = b.run_until([&] { return b.dut.tx_idle; }, 400);
  b.expect(idle, "tx_idle not reached under tx_quiesce");
  b.expect(b.partial.empty(), "tx_idle with a frame cut short");
  const size_t held = b.of_type(FT_DATA, first).size();
  b.run(300);
  b.expect(b.of_type(FT_DATA, first).size() == held, "frame started under tx_quiesce");
  b.dut.tx_quiesce = 0;
  b.run(300);
  b.expect(b.of_type(FT_DATA, first).size() == 2, "frames not sent after tx_quiesce fell");
}

// A double error read restarts the port only when a resend of the same
// frame reads it again. A one-cycle upset of rd_double on the first
// resend of frame 0 is counted and nothing else. Two upsets in each of
// two replay words of frame 1 poison its first resend without a restart,
// and the second resend restarts the whole port, which flushes with no
// INIT_ACK and comes back on the next epoch.
static void test_replay_double(Bench &b) {
  b.start(100, 300);
  const unsigned te = b.bring_up();
  const size_t first = b.frames.size();
  b.respond(8);
  b.drain_stream();
  b.run(60);
  auto sent = b.of_type(FT_DATA, first);
  b.expect(sent.size() == 1 && sent[0].doubles == 0, "frame 0 not sent clean");
  if (sent.size() != 1) return;

  // Transient on frame 0
  const uint64_t quiet_before = b.quiet_since;
  b.upset_double = true;
  size_t mark = b.frames.size();
  b.run_until([&] { return b.of_type(FT_DATA, mark).size() >= 2; }, 800);
  auto resends = b.of_type(FT_DATA, mark);
  b.expect(!b.upset_double, "rd_double upset never applied");
  b.expect(resends.size() == 2 && resends[0].hdr.seq == 0 && resends[1].hdr.seq == 0,
           "frame 0 not resent twice at the timeout");
  for (const Frame &f : resends)
    b.expect(f.doubles == 0 && f.payload == sent[0].payload, "resend of frame 0 not clean");
  b.expect(b.dut.stat_replay_double == 1, "rd_double upset not counted once");
  b.expect(b.dut.link_state == LS_UP && b.quiet_since == quiet_before,
           "one rd_double upset restarted the port");

  // Persistent double error in frame 1
  b.peer_ack(te, 1);
  mark = b.frames.size();
  b.respond(8);
  b.drain_stream();
  b.run(60);
  sent = b.of_type(FT_DATA, mark);
  b.expect(sent.size() == 1 && sent[0].hdr.seq == 1 && sent[0].doubles == 0, "frame 1 not sent clean");
  if (sent.size() != 1) return;

  b.flip_replay(1, 4, 0x3);
  b.flip_replay(1, 6, 0x3);
  b.accept_double = true;
  mark = b.frames.size();
  b.run_until([&] { return !b.of_type(FT_DATA, mark).empty(); }, 700);
  b.run(40);
  auto poisoned = b.of_type(FT_DATA, mark);
  b.expect(poisoned.size() == 1 && poisoned[0].hdr.seq == 1, "frame 1 not resent at the timeout");
  if (poisoned.empty()) return;
  b.expect(poisoned[0].doubles == 2, "resend does not carry both double errors");
  b.expect(poisoned[0].payload.size() == 10, "resend cut short");
  if (poisoned[0].payload.size() == 10) {
    std::vector<uint64_t> expected = sent[0].payload;
    expected[4] ^= 0x3;
    expected[6] ^= 0x3;
    b.expect(poisoned[0].payload == expected, "resend payload differs beyond the flipped bits");
  }
  b.expect(b.dut.link_state == LS_UP && b.quiet_since == quiet_before,
           "first double error read of frame 1 restarted the port");

  b.run_until([&] { return b.of_type(FT_DATA, mark).size() >= 2; }, 700);
  poisoned = b.of_type(FT_DATA, mark);
  b.expect(poisoned.size() == 2 && poisoned[1].hdr.seq == 1 && poisoned[1].doubles == 2,
           "second resend of frame 1 missing or clean");
  const bool restarted = b.run_until([&] { return b.dut.link_state == LS_QUIET; }, 40);
  b.expect(restarted, "second double error read of frame 1 did not restart the port");
  b.port_restart_begun();
  b.expect(b.dut.stat_replay_double == 5, "double errors not counted once per word read");
  b.expect(b.dut.rsp_avail == 0, "rsp_avail not zero after the restart");
  b.port_restart_flush(4);

  const size_t mark2 = b.frames.size();
  const unsigned next_te = b.bring_up((te % 15) + 1);
  b.expect(b.of_type(FT_DATA, mark2).empty(), "DATA frame sent between the restart and UP");
  b.expect(b.partial.empty(), "frame left unfinished across the restart");
  auto inits = b.of_type(FT_INIT, mark2);
  b.expect(!inits.empty() && inits[0].hdr.ack_epoch == 0, "INIT after the port restart not ack_epoch 0");
  b.expect_no_restart_ack(mark);
  if (!next_te) return;

  const size_t mark3 = b.frames.size();
  auto slot = b.respond(2);
  b.drain_stream();
  b.run(60);
  auto fresh = b.of_type(FT_DATA, mark3);
  b.expect(fresh.size() == 1, "no DATA frame on the new epoch");
  if (!fresh.empty()) {
    b.expect(fresh[0].hdr.seq == 0 && fresh[0].hdr.epoch == next_te, "new frame not seq 0 of the new epoch");
    b.expect(fresh[0].doubles == 0 && fresh[0].payload == slot, "new frame payload wrong");
  }
  b.expect(b.dut.stat_replay_double == 5, "double errors counted after the restart");
}

// A slot length with a double error is never sent. The frame is dropped
// before its descriptor, and the replay timer reads the length again. A
// length of frame 0 that reads clean again is sent with no restart. A
// persistent one on frame 1 restarts the whole port at its second read.
// The flush is held past the quiet interval here, so INIT leaves while
// it still runs, and a peer INIT inside the flush is ignored.
static void test_length_double(Bench &b) {
  b.start(100, 300);
  const unsigned te = b.bring_up();
  const size_t first = b.frames.size();
  b.respond(4);
  b.drain_stream();
  b.run(60);
  auto sent = b.of_type(FT_DATA, first);
  b.expect(sent.size() == 1 && sent[0].payload.size() == 6, "frame 0 not sent with 6 words");
  if (sent.size() != 1) return;

  // Transient on frame 0
  const uint64_t quiet_before = b.quiet_since;
  b.flip_length(0, 0x3);
  size_t mark = b.frames.size();
  bool read = b.run_until([&] { return b.dut.stat_replay_double == 1; }, 700);
  b.expect(read, "double error in the length of frame 0 not read at the timeout");
  b.flip_length(0, 0x3);
  b.run_until([&] { return !b.of_type(FT_DATA, mark).empty(); }, 700);
  auto resent = b.of_type(FT_DATA, mark);
  b.expect(resent.size() == 1 && resent[0].hdr.seq == 0 && resent[0].payload == sent[0].payload,
           "frame 0 not resent whole after its length read clean");
  b.expect(b.dut.link_state == LS_UP && b.quiet_since == quiet_before,
           "one double error read of a length restarted the port");
  b.expect(b.dut.stat_replay_double == 1, "double error not counted once");

  // Persistent double error in the length of frame 1
  b.peer_ack(te, 1);
  mark = b.frames.size();
  b.respond(4);
  b.drain_stream();
  b.run(60);
  sent = b.of_type(FT_DATA, mark);
  b.expect(sent.size() == 1 && sent[0].hdr.seq == 1, "frame 1 not sent");
  if (sent.size() != 1) return;

  b.flip_length(1, 0x3);
  mark = b.frames.size();
  read = b.run_until([&] { return b.dut.stat_replay_double == 2; }, 700);
  b.expect(read, "double error in the length of frame 1 not read at the timeout");
  b.run(40);
  b.expect(b.dut.link_state == LS_UP && b.quiet_since == quiet_before,
           "first double error read of the length of frame 1 restarted the port");
  const bool restarted = b.run_until([&] { return b.dut.link_state == LS_QUIET; }, 700);
  b.expect(restarted, "second double error read of a length did not restart the port");
  b.port_restart_begun();
  b.expect(b.dut.stat_replay_double == 3, "double errors not counted once per read");

  b.dut.port_flush = 1;
  const bool init_sent = b.run_until([&] { return !b.of_type(FT_INIT, mark).empty(); }, 400);
  b.expect(init_sent, "no INIT while the port restart flush runs");
  if (init_sent) {
    const Frame init = b.of_type(FT_INIT, mark)[0];
    b.expect(init.hdr.epoch == (te % 15) + 1 && init.hdr.ack_epoch == 0,
             "INIT during the port restart flush not INIT(te + 1) with ack_epoch 0");
  }
  Header h;
  h.ftype = FT_INIT;
  h.epoch = 7;
  b.peer(h);
  b.port_restart_flush(20);
  b.run(40);
  b.expect(b.of_type(FT_INIT_ACK, mark).empty(), "INIT_ACK sent for the port restart flush");

  const unsigned next_te = b.bring_up((te % 15) + 1);
  b.expect(b.of_type(FT_DATA, mark).empty(), "frame sent from a slot length with a double error");
  b.expect(b.partial.empty(), "part of a frame sent from a slot length with a double error");
  if (!next_te) return;
  const size_t mark2 = b.frames.size();
  auto slot = b.respond(3);
  b.drain_stream();
  b.run(60);
  auto fresh = b.of_type(FT_DATA, mark2);
  b.expect(fresh.size() == 1 && fresh[0].hdr.seq == 0 && fresh[0].payload == slot,
           "new epoch does not carry the next response");
}

// =====================================================================
//  Main
// =====================================================================

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  std::string only, plant;
  bool stall = false;
  for (int i = 1; i < argc; i++) {
    std::string a = argv[i];
    if (a.rfind("+test=", 0) == 0)  only  = a.substr(6);
    if (a.rfind("+plant=", 0) == 0) plant = a.substr(7);
    if (a == "+stall")              stall = true;
  }

  const std::map<std::string, void (*)(Bench &)> tests = {
    {"packing",        test_packing},
    {"window",         test_window},
    {"nak",            test_nak},
    {"timeout",        test_timeout},
    {"credit_release", test_credit_release},
    {"keepalive",      test_keepalive},
    {"substitution",   test_substitution},
    {"credit_limit",   test_credit_limit},
    {"flush",          test_flush},
    {"restart",        test_restart},
    {"wrap",           test_wrap},
    {"epoch",          test_epoch},
    {"quiesce",        test_quiesce},
    {"replay_double",  test_replay_double},
    {"length_double",  test_length_double},
  };

  int failed = 0, ran = 0;
  for (const auto &[name, body] : tests) {
    if (!only.empty() && only != name) continue;
    Bench *b  = new Bench;
    b->test   = name;
    b->plant  = plant;
    b->stall  = stall;
    body(*b);
    std::printf("%-16s %s (%llu cycles, %zu frames)\n", name.c_str(),
                b->failures ? "FAIL" : "pass",
                static_cast<unsigned long long>(b->cycle), b->frames.size());
    failed += b->failures != 0;
    ran++;
    delete b;
  }
  if (ran == 0) {
    std::printf("no test named %s\n", only.c_str());
    return 2;
  }
  return failed ? 1 : 0;
}
