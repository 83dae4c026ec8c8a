// =====================================================================
//  linkrx_tb.cpp   Sanity bench for link_rx and sorter
// =====================================================================

#include <algorithm>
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
#include "Vtb_linkrx.h"
#include "Vtb_linkrx___024root.h"

#include "crc32.hpp"
#include "ethernet.hpp"
#include "formats.hpp"
#include "secded.hpp"

using namespace fabric;

// =====================================================================
//  Port helpers
// =====================================================================

static void put(VlWide<3>& port, const Word72& w) {
  port[0] = uint32_t(w.data);
  port[1] = uint32_t(w.data >> 32);
  port[2] = w.check;
}

static Word72 get(const VlWide<3>& port) {
  return Word72{uint64_t(port[0]) | (uint64_t(port[1]) << 32), uint8_t(port[2] & 0xff)};
}

// =====================================================================
//  Stimulus
// =====================================================================

struct Txn {
  int                   vc = VC_REQUEST;
  uint64_t              hdr0 = 0;
  uint64_t              hdr1 = 0;
  std::vector<uint64_t> data;

  int words() const { return TXN_HDR_WORDS + int(data.size()); }
  bool operator==(const Txn& o) const {
    return vc == o.vc && hdr0 == o.hdr0 && hdr1 == o.hdr1 && data == o.data;
  }
};

struct Frame {
  LinkFrame        link;
  std::vector<Txn> txns;
};

static std::mt19937_64 rng(1);

static Txn random_txn(int max_words, int vc_choice = -1) {
  static const uint8_t commands[] = {CMD_RD, CMD_WR, CMD_WRNP, CMD_RDEX, CMD_RESP_RD, CMD_RESP_WR};
  Txn t;
  TxnHdr0 h;
  for (;;) {
    h.cmd = commands[rng() % 6];
    if (vc_choice >= 0 && int(cmd_is_response(h.cmd)) != vc_choice) continue;
    int limit = std::min(MAX_BURST, max_words - TXN_HDR_WORDS);
    if (cmd_has_data(h.cmd) && limit < 1) continue;
    h.len_m1 = uint8_t(rng() % std::max(1, std::min(limit, 24)));
    if (rng() % 8 == 0 && limit >= 1) h.len_m1 = uint8_t(limit - 1);
    break;
  }
  h.tag      = uint8_t(rng());
  h.pressure = uint8_t(rng() % 4);
  h.addr     = uint32_t(rng()) & ADDR_MASK;
  TxnHdr1 h1;
  h1.ret_addr = uint32_t(rng()) & ADDR_MASK;
  t.vc   = cmd_is_response(h.cmd) ? VC_RESPONSE : VC_REQUEST;
  t.hdr0 = h.pack();
  t.hdr1 = h1.pack();
  for (int i = 0; i < h.data_words(); i++) t.data.push_back(rng());
  return t;
}

static Txn write_txn(int length) {
  TxnHdr0 h;
  h.cmd    = CMD_WR;
  h.len_m1 = uint8_t(length - 1);
  h.addr   = uint32_t(rng()) & ADDR_MASK;
  Txn t;
  t.hdr0 = h.pack();
  t.hdr1 = TxnHdr1{}.pack();
  for (int i = 0; i < length; i++) t.data.push_back(rng());
  return t;
}

static Frame data_frame(uint8_t seq, uint8_t epoch, std::vector<Txn> txns) {
  Frame f;
  f.txns               = txns;
  f.link.hdr0.ftype    = FT_DATA;
  f.link.hdr0.epoch    = epoch;
  f.link.hdr0.seq      = seq;
  f.link.hdr1.credit_req = uint16_t(rng());
  for (const Txn& t : txns) {
    f.link.payload.push_back(t.hdr0);
    f.link.payload.push_back(t.hdr1);
    f.link.payload.insert(f.link.payload.end(), t.data.begin(), t.data.end());
  }
  f.link.hdr0.payload_words = uint8_t(f.link.payload.size());
  return f;
}

static Frame random_frame(uint8_t seq, uint8_t epoch, int max_txns = 4) {
  std::vector<Txn> txns;
  int room = 60;
  int count = 1 + int(rng() % max_txns);
  for (int i = 0; i < count && room >= 4; i++) {
    Txn t = random_txn(room);
    room -= t.words();
    txns.push_back(t);
  }
  return data_frame(seq, epoch, txns);
}

static Frame control_frame(uint8_t ftype, uint8_t epoch) {
  Frame f;
  f.link.hdr0.ftype = ftype;
  f.link.hdr0.epoch = epoch;
  return f;
}

enum class Damage { none, fcs, ethertype, alignment };

// Descriptor and words as mac_rx stores them, encoded
static std::vector<Word72> stored(const Frame& f, Damage damage = Damage::none) {
  Bytes bytes = build_frame(f.link, DEST_MAC, SRC_MAC);
  if (damage == Damage::fcs) bytes[ETH_HDR + 3] ^= 0x10;
  MacResult mac = mac_receive(bytes, false);
  if (damage == Damage::ethertype) mac.desc.len_err = true;
  if (damage == Damage::alignment) mac.desc.align_err = true;
  std::vector<Word72> out;
  out.push_back(secded_encode(mac.desc.pack()));
  for (uint64_t w : mac.words) out.push_back(secded_encode(w));
  return out;
}

// Ethernet frame with a good FCS whose link frame is cut or zero-padded
// to the given byte count, whatever its payload_words says
static Bytes sized_frame(const LinkFrame& f, size_t link_length) {
  Bytes out(DEST_MAC.begin(), DEST_MAC.end());
  out.insert(out.end(), SRC_MAC.begin(), SRC_MAC.end());
  out.push_back(uint8_t(ETHERTYPE >> 8));
  out.push_back(uint8_t(ETHERTYPE & 0xFF));
  Bytes body = link_bytes(f);
  body.resize(link_length, 0);
  out.insert(out.end(), body.begin(), body.end());
  uint32_t fcs = crc32(out.data(), out.size());
  for (int i = 0; i < 4; i++) out.push_back(uint8_t(fcs >> (8 * i)));
  return out;
}

// =====================================================================
//  Bench
// =====================================================================

struct Bench {
  Vtb_linkrx*         top;
  uint64_t            cycle = 0;
  std::string         plant;
  int                 failures = 0;

  // Receive FIFO
  std::deque<Word72>  fifo;
  int                 fifo_hold_left = 0;
  uint64_t            pops = 0;
  bool                flush_seen = false;

  // Executor
  bool                paused = false;
  unsigned            issue_percent = 60;
  bool                streaming = false;
  int                 stream_vc = 0;
  Txn                 stream_txn;
  int                 stream_left = 0;
  uint64_t            issue_cycle = 0;
  uint64_t            last_data_cycle = 0;
  bool                release_due[VCS] = {false, false};
  int                 release_expect[VCS] = {0, 0};
  uint64_t            release_total[VCS] = {0, 0};
  std::vector<Txn>    executed[VCS];
  std::vector<Word72> raw_data;            // data words as streamed
  std::vector<bool>   issued_double[VCS];  // q_head_double at each issue
  bool                discard_expected = false;

  // Slot hand-over: first cycle of each slot at the sorter, and its release
  std::vector<std::pair<uint64_t, uint64_t>> slot_spans;
  bool                 slot_open = false;
  uint64_t             slot_start = 0;

  // Transmit side
  std::vector<uint8_t> naks;
  int                  dups = 0;
  std::vector<std::pair<uint64_t, uint64_t>> headers;
  bool                 emulate_tx_hold = false;
  int                  tx_hold_timer = -1;

  explicit Bench(Vtb_linkrx* t) : top(t) {}

  void fail(const char* what) {
    std::printf("  FAIL at cycle %llu: %s\n", (unsigned long long)cycle, what);
    failures++;
  }

  void reset() {
    top->reset      = 1;
    top->rx_epoch   = 1;
    top->rx_open    = 1;
    top->rx_hold    = 0;
    top->rx_restart = 0;
    top->port_flush = 0;
    top->q_issue    = 0;
    top->fifo_valid = 0;
    top->fifo_hold  = 0;
    for (int i = 0; i < 6; i++) tick();
    top->reset = 0;
    for (int i = 0; i < 4; i++) tick();
  }

  void push(const std::vector<Word72>& words) { fifo.insert(fifo.end(), words.begin(), words.end()); }

  void tick() {
    top->clk = 0;

    bool valid = !fifo.empty() && fifo_hold_left == 0;
    top->fifo_valid = valid;
    top->fifo_hold  = fifo_hold_left > 0;
    put(top->fifo_word, valid ? fifo.front() : Word72{});
    top->q_issue = 0;
    top->eval();

    if (!top->reset) observe();

    if (valid && top->fifo_ready) {
      fifo.pop_front();
      pops++;
    }
    if (fifo_hold_left > 0) fifo_hold_left--;
    if (top->fifo_flush && fifo_hold_left == 0) {
      fifo.clear();
      fifo_hold_left = 4;
      flush_seen = true;
    }

    top->clk = 1;
    top->eval();
    cycle++;
  }

  void observe() {
    bool head[VCS] = {bool(top->q_head_valid & 1), bool(top->q_head_valid & 2)};

    // Heads stay down while a stream runs
    if (streaming && (head[0] || head[1])) fail("head valid during a data stream");

    // Data stream
    if (top->q_data_valid) {
      if (!streaming) fail("data word with no stream");
      else {
        int expected_cycle = stream_txn.data.empty() ? int(issue_cycle + 5) : int(last_data_cycle + 1);
        if (plant == "data_timing") expected_cycle++;
        if (int(cycle) != expected_cycle) fail("data word not 5 cycles after issue, one a cycle");
        last_data_cycle = cycle;
        Word72  raw = get(top->q_data_word);
        Decoded d   = secded_decode(raw);
        raw_data.push_back(raw);
        uint64_t value = d.word.data;
        if (plant == "data" && stream_txn.data.size() == 3) value ^= 1;
        stream_txn.data.push_back(value);
        stream_left--;
        bool last = top->q_data_last;
        if (last != (stream_left == 0)) fail("q_data_last misplaced");
        if (last) {
          streaming = false;
          executed[stream_vc].push_back(stream_txn);
        }
      }
    }

    // Releases
    for (int v = 0; v < VCS; v++) {
      if (!((top->q_release >> v) & 1)) continue;
      int words = v ? top->q_release_words_rsp : top->q_release_words_req;
      if (plant == "release" && v == 1) words++;
      uint64_t due = release_expect[v] > TXN_HDR_WORDS ? last_data_cycle + 1 : issue_cycle + 1;
      if (release_due[v] && cycle != due) fail("release not one cycle after the stream");
      if (!release_due[v] && discard_expected) {
        release_total[v] += words;
        continue;
      }
      if (!release_due[v]) fail("release with no transaction issued");
      else if (words != release_expect[v]) fail("release count differs from transaction size");
      release_due[v] = false;
      release_total[v] += words;
    }

    // Issue
    if (!streaming && !paused && (rng() % 100) < issue_percent) {
      int start = int(rng() % 2);
      for (int i = 0; i < VCS; i++) {
        int v = (start + i) % VCS;
        if (!head[v] || release_due[v]) continue;
        Txn t;
        t.vc   = v;
        t.hdr0 = secded_decode(get(v ? top->q_head_hdr0_rsp : top->q_head_hdr0_req)).word.data;
        t.hdr1 = secded_decode(get(v ? top->q_head_hdr1_rsp : top->q_head_hdr1_req)).word.data;
        TxnHdr0 h = TxnHdr0::unpack(t.hdr0);
        top->q_issue = uint8_t(1u << v);
        issued_double[v].push_back((top->q_head_double >> v) & 1);
        top->eval();
        release_due[v]    = true;
        release_expect[v] = h.total_words();
        issue_cycle       = cycle;
        if (h.data_words() > 0) {
          streaming   = true;
          stream_vc   = v;
          stream_txn  = t;
          stream_left = h.data_words();
        } else {
          executed[v].push_back(t);
        }
        break;
      }
    }

    // Slot spans
    if (top->slot_head_valid && !slot_open) {
      slot_open  = true;
      slot_start = cycle;
    }
    if (top->slot_head_release) {
      slot_spans.push_back({slot_start, cycle});
      slot_open = false;
    }

    // Transmit side reports
    if (top->rx_nak_req) naks.push_back(top->rx_nak_seq);
    if (top->rx_dup_seen) dups++;
    if (top->rx_hdr_valid) {
      headers.push_back({get(top->rx_hdr0).data, get(top->rx_hdr1).data});
      LinkHdr0 h = LinkHdr0::unpack(get(top->rx_hdr0).data);
      if (emulate_tx_hold && h.ftype == FT_INIT) tx_hold_timer = 1;
    }
    if (tx_hold_timer == 0) top->rx_hold = 1;
    if (tx_hold_timer >= 0) tx_hold_timer--;
  }

  bool idle() const {
    return fifo.empty() && !streaming && !release_due[0] && !release_due[1] &&
           !top->q_head_valid && !top->slot_head_valid;
  }

  // Runs until nothing moves for a while
  bool settle(uint64_t limit = 200000) {
    int quiet = 0;
    for (uint64_t i = 0; i < limit; i++) {
      tick();
      quiet = idle() ? quiet + 1 : 0;
      if (quiet > 60) return true;
    }
    fail("bench did not settle");
    return false;
  }

  void run(int cycles) {
    for (int i = 0; i < cycles; i++) tick();
  }

  // Sends frames in order within the window of 16 above rx_ack
  void send_window(const std::vector<Frame>& frames) {
    size_t next = 0;
    uint64_t limit = cycle + 2000000;
    while (next < frames.size() && cycle < limit) {
      uint8_t seq = frames[next].link.hdr0.seq;
      if (uint8_t(seq - top->rx_ack) < WINDOW && fifo.size() < 400) push(stored(frames[next++]));
      tick();
    }
    if (next < frames.size()) fail("sender window never opened");
  }

  void expect_delivery(const std::vector<Frame>& frames) {
    std::vector<Txn> expect[VCS];
    uint64_t         words[VCS] = {0, 0};
    for (const Frame& f : frames)
      for (const Txn& t : f.txns) {
        expect[t.vc].push_back(t);
        words[t.vc] += t.words();
      }
    for (int v = 0; v < VCS; v++) {
      if (executed[v].size() != expect[v].size()) {
        std::printf("  channel %d: %zu transactions executed, %zu expected\n", v,
                    executed[v].size(), expect[v].size());
        fail("transaction count");
        continue;
      }
      for (size_t i = 0; i < expect[v].size(); i++)
        if (!(executed[v][i] == expect[v][i])) {
          std::printf("  channel %d transaction %zu differs\n", v, i);
          fail("transaction content or order");
          break;
        }
      if (release_total[v] != words[v]) {
        std::printf("  channel %d: %llu words released, %llu expected\n", v,
                    (unsigned long long)release_total[v], (unsigned long long)words[v]);
        fail("released words");
      }
    }
  }

  void expect_equal(const char* what, uint64_t got, uint64_t want) {
    if (plant == what) want++;
    if (got != want) {
      std::printf("  %s = %llu, expected %llu\n", what, (unsigned long long)got,
                  (unsigned long long)want);
      fail(what);
    }
  }

  void expect_naks(const std::vector<uint8_t>& want) {
    std::vector<uint8_t> w = want;
    if (plant == "nak") w.push_back(0);
    if (naks != w) {
      std::printf("  naks:");
      for (uint8_t n : naks) std::printf(" %u", n);
      std::printf(", expected:");
      for (uint8_t n : w) std::printf(" %u", n);
      std::printf("\n");
      fail("nak requests");
    }
  }
};

// =====================================================================
//  Tests
// =====================================================================

static std::vector<Frame> sequence(int first, int count, uint8_t epoch = 1, int max_txns = 4) {
  std::vector<Frame> frames;
  for (int i = 0; i < count; i++) frames.push_back(random_frame(uint8_t(first + i), epoch, max_txns));
  return frames;
}

static void test_inorder(Bench& b) {
  auto frames = sequence(0, 40);
  b.send_window(frames);
  b.settle();
  b.expect_delivery(frames);
  b.expect_equal("rx_ack", b.top->rx_ack, 40);
  b.expect_equal("stat_accepted", b.top->stat_accepted, 40);
  b.expect_equal("stat_frames", b.top->stat_frames, 40);
  uint64_t req = 0, rsp = 0;
  for (auto& f : frames)
    for (auto& t : f.txns) (t.vc ? rsp : req)++;
  b.expect_equal("stat_request", b.top->stat_request, req);
  b.expect_equal("stat_response", b.top->stat_response, rsp);
  b.expect_naks({});
  b.expect_equal("dups", b.dups, 0);
  b.expect_equal("headers", b.headers.size(), 40);

  // Copy time of each slot: three cycles plus T + 13 per transaction
  b.expect_equal("slot_spans", b.slot_spans.size(), 40);
  b.expect_equal("stat_stall", b.top->stat_stall, 0);
  for (size_t i = 0; i < b.slot_spans.size() && i < frames.size(); i++) {
    uint64_t want = b.plant == "copy_time" ? 4 : 3;
    for (auto& t : frames[i].txns) want += t.words() + 13;
    uint64_t got = b.slot_spans[i].second - b.slot_spans[i].first;
    if (got != want) {
      std::printf("  slot %zu took %llu cycles, expected %llu\n", i, (unsigned long long)got,
                  (unsigned long long)want);
      b.fail("copy time");
      break;
    }
  }
}

static void test_gap_nak(Bench& b) {
  auto frames = sequence(0, 9);
  for (int s : {0, 1, 3, 4, 5}) b.push(stored(frames[s]));
  b.settle();
  b.expect_equal("rx_ack", b.top->rx_ack, 2);
  b.expect_naks({2});
  b.push(stored(frames[2]));
  b.settle();
  b.expect_equal("rx_ack", b.top->rx_ack, 6);
  b.push(stored(frames[7]));
  b.settle();
  b.push(stored(frames[8]));
  b.settle();
  b.expect_naks({2, 6});
  b.push(stored(frames[6]));
  b.settle();
  b.expect_equal("rx_ack", b.top->rx_ack, 9);
  b.expect_naks({2, 6});
  b.expect_equal("stat_nak", b.top->stat_nak, 2);
  b.expect_delivery(frames);
}

static void test_duplicate(Bench& b) {
  auto frames = sequence(0, 7);
  for (int s : {0, 1, 2, 3}) b.push(stored(frames[s]));
  b.settle();
  b.push(stored(frames[1]));              // below R
  b.settle();
  b.expect_equal("dups", b.dups, 1);
  for (int s : {5, 6}) b.push(stored(frames[s]));
  b.settle();
  Frame other = random_frame(6, 1);       // held slot, other content
  b.push(stored(other));
  b.settle();
  b.expect_equal("dups", b.dups, 2);
  b.push(stored(frames[4]));
  b.settle();
  b.expect_equal("stat_duplicate", b.top->stat_duplicate, 2);
  b.expect_equal("stat_accepted", b.top->stat_accepted, 7);
  b.expect_equal("rx_ack", b.top->rx_ack, 7);
  b.expect_naks({4});
  b.expect_delivery(frames);
}

static void test_wrap(Bench& b) {
  b.issue_percent = 100;
  auto frames = sequence(0, 300, 1, 2);
  b.send_window(frames);
  b.settle();
  b.expect_delivery(frames);
  b.expect_equal("rx_ack", b.top->rx_ack, 300 % 256);
  b.expect_equal("stat_accepted", b.top->stat_accepted, 300);
  b.expect_naks({});
}

static void test_bad_descriptor(Bench& b) {
  auto frames = sequence(0, 6);
  b.push(stored(frames[0]));
  b.push(stored(frames[1]));
  b.push(stored(random_frame(2, 1), Damage::fcs));
  b.push(stored(random_frame(2, 1), Damage::ethertype));
  b.push(stored(random_frame(2, 1), Damage::alignment));
  b.settle();
  b.expect_equal("rx_ack", b.top->rx_ack, 2);
  b.expect_equal("stat_fcs", b.top->stat_fcs, 1);
  b.expect_equal("stat_length", b.top->stat_length, 1);
  b.expect_equal("stat_align", b.top->stat_align, 1);

  // Illegal headers: unknown type, payload longer than the frame
  Frame bad_type = random_frame(2, 1);
  bad_type.link.hdr0.ftype = 7;
  b.push(stored(bad_type));
  Frame bad_length = random_frame(2, 1);
  b.push([&] {
    auto w = stored(bad_length);
    LinkHdr0 h = LinkHdr0::unpack(w[1].data);
    h.payload_words = uint8_t(h.payload_words + 8);
    w[1] = secded_encode(h.pack());
    return w;
  }());
  b.settle();
  b.expect_equal("stat_bad_header", b.top->stat_bad_header, 2);
  b.expect_equal("headers", b.headers.size(), 2);
  b.expect_equal("rx_ack", b.top->rx_ack, 2);

  for (int s : {2, 3, 4, 5}) b.push(stored(frames[s]));
  b.settle();
  b.expect_delivery(frames);
  b.expect_equal("stat_accepted", b.top->stat_accepted, 6);
  b.expect_naks({});
}

// Frame at R whose payload_words breaks the length rule, then the real
// frame R. The illegal one must be dropped as a bad link header with no
// trace in the window, the headers or the queues.
static void expect_header_drop(Bench& b, const Frame& illegal) {
  auto frames = sequence(0, 2);
  b.push(stored(frames[0]));
  b.settle();
  Frame bad = illegal;
  bad.link.hdr0.seq = 1;
  b.push(stored(bad));
  b.settle();
  b.expect_equal("stat_bad_header", b.top->stat_bad_header, 1);
  b.expect_equal("rx_ack", b.top->rx_ack, 1);
  b.expect_equal("headers", b.headers.size(), 1);
  b.expect_equal("stat_accepted", b.top->stat_accepted, 1);

  b.push(stored(frames[1]));
  b.settle();
  b.expect_equal("rx_ack", b.top->rx_ack, 2);
  b.expect_equal("stat_accepted", b.top->stat_accepted, 2);
  b.expect_equal("dups", b.dups, 0);
  b.expect_delivery(frames);
  b.expect_naks({});
}

static void test_payload_zero(Bench& b) {
  expect_header_drop(b, data_frame(1, 1, {}));
}

static void test_payload_one(Bench& b) {
  Frame one = data_frame(1, 1, {});
  one.link.payload.push_back(rng());
  one.link.hdr0.payload_words = 1;
  expect_header_drop(b, one);
}

// A WR of two words in a 56-byte frame, where 48 bytes are required
static void test_payload_padded(Bench& b) {
  Frame padded = data_frame(1, 1, {write_txn(2)});
  padded.link.payload.push_back(0);
  padded.link.hdr0.payload_words = 4;
  expect_header_drop(b, padded);
}

// Smallest DATA frame (one RD, 46 bytes) and largest (190 words, 1,536 bytes)
static void test_legal_bounds(Bench& b) {
  TxnHdr0 read;
  read.cmd  = CMD_RD;
  read.addr = uint32_t(rng()) & ADDR_MASK;
  Txn smallest;
  smallest.hdr0 = read.pack();
  smallest.hdr1 = TxnHdr1{}.pack();
  std::vector<Frame> frames = {data_frame(0, 1, {smallest}),
                               data_frame(1, 1, {write_txn(MAX_BURST), write_txn(58)})};
  b.expect_equal("smallest payload", frames[0].link.hdr0.payload_words, TXN_HDR_WORDS);
  b.expect_equal("largest payload", frames[1].link.hdr0.payload_words, MAX_PAYLOAD);
  for (auto& f : frames) b.push(stored(f));
  b.settle();
  b.expect_equal("rx_ack", b.top->rx_ack, 2);
  b.expect_equal("stat_accepted", b.top->stat_accepted, 2);
  b.expect_equal("stat_bad_header", b.top->stat_bad_header, 0);
  b.expect_delivery(frames);
}

// Every frame type against payload_words 0 to 191 and 255, each with byte
// counts around its legal length. The verdict of link_rx on each frame
// must be that of link_receive. DATA frames carry a foreign epoch, so a
// good one raises rx_hdr_valid and writes nothing.
static void test_length_sweep(Bench& b) {
  std::vector<int> counts;
  for (int p = 0; p <= 191; p++) counts.push_back(p);
  counts.push_back(255);

  int frames = 0, legal = 0, mismatches = 0;
  for (uint8_t ftype = FT_DATA; ftype <= FT_INIT_ACK; ftype++)
    for (int p : counts) {
      int length = std::max(MIN_FRAME - ETH_HDR, MIN_LINK_BYTES + 8 * p);
      std::vector<int> sizes;
      for (int s : {46, 47, 48, length - 8, length - 1, length, length + 1, length + 8})
        if (s >= MIN_FRAME - ETH_HDR && s <= MAX_LINK_BYTES + 8 &&
            std::find(sizes.begin(), sizes.end(), s) == sizes.end())
          sizes.push_back(s);

      for (int s : sizes) {
        LinkFrame f;
        f.hdr0.ftype         = ftype;
        f.hdr0.epoch         = 2;
        f.hdr0.payload_words = uint8_t(p);
        MacResult mac  = mac_receive(sized_frame(f, size_t(s)), false);
        LinkCheck want = link_receive(mac).check;

        size_t   headers = b.headers.size();
        uint64_t bad     = b.top->stat_bad_header;
        uint64_t length_errors = b.top->stat_length;
        std::vector<Word72> words = {secded_encode(mac.desc.pack())};
        for (uint64_t w : mac.words) words.push_back(secded_encode(w));
        b.push(words);
        b.settle();

        LinkCheck got = LinkCheck::fcs;
        if (b.headers.size() == headers + 1)                 got = LinkCheck::ok;
        else if (b.top->stat_bad_header == bad + 1)          got = LinkCheck::bad_payload_length;
        else if (b.top->stat_length == length_errors + 1)    got = LinkCheck::length;
        if (want == LinkCheck::bad_type) want = LinkCheck::bad_payload_length;
        if (b.plant == "sweep" && ftype == FT_DATA && p == 2 && s == 46) want = LinkCheck::length;

        frames++;
        legal += want == LinkCheck::ok;
        if (got != want && mismatches++ < 8)
          std::printf("  ftype %u, payload_words %d, %d bytes: link_rx %s, model %s\n", ftype, p, s,
                      link_check_name(got), link_check_name(want));
      }
    }
  std::printf("  %d frames, %d legal, %d verdicts differ from the model\n", frames, legal, mismatches);
  b.expect_equal("verdicts differing", mismatches, 0);
  b.expect_equal("rx_ack", b.top->rx_ack, 0);
  b.expect_equal("stat_accepted", b.top->stat_accepted, 0);
}

// E = 16, frame 16 lost, 17 to 20 held. The replay of 16 arrives with a
// sequence bit flipped to read 17 and a bad FCS, then a good frame that
// claims the held slot 17.
static void test_dr03(Bench& b) {
  auto frames = sequence(0, 21);
  for (int s = 0; s < 16; s++) b.push(stored(frames[s]));
  b.settle();
  b.expect_equal("rx_ack", b.top->rx_ack, 16);
  for (int s = 17; s <= 20; s++) b.push(stored(frames[s]));
  b.settle();
  b.expect_naks({16});

  Frame flipped = frames[16];
  flipped.link.hdr0.seq = 17;
  b.push(stored(flipped, Damage::fcs));
  b.settle();
  b.expect_equal("stat_fcs", b.top->stat_fcs, 1);
  b.expect_equal("rx_ack", b.top->rx_ack, 16);

  b.push(stored(flipped));
  b.settle();
  b.expect_equal("stat_duplicate", b.top->stat_duplicate, 1);

  b.push(stored(frames[16]));
  b.settle();
  b.expect_equal("rx_ack", b.top->rx_ack, 21);
  b.expect_delivery(frames);
}

static void test_split(Bench& b) {
  b.paused = true;
  std::vector<Frame> frames;
  for (int s = 0; s < 8; s++) {
    std::vector<Txn> txns;
    for (int i = 0; i < 4; i++) txns.push_back(random_txn(40, (s + i) % 2));
    frames.push_back(data_frame(uint8_t(s), 1, txns));
  }
  for (auto& f : frames) b.push(stored(f));
  b.run(3000);
  b.paused = false;
  b.settle();
  b.expect_delivery(frames);
}

// The sender breaks the credit rule: six 130-word writes into 768 words
static void test_stall(Bench& b) {
  b.paused = true;
  std::vector<Frame> frames;
  for (int s = 0; s < 8; s++) frames.push_back(data_frame(uint8_t(s), 1, {write_txn(MAX_BURST)}));
  for (auto& f : frames) b.push(stored(f));
  b.run(4000);
  b.expect_equal("stat_stall", b.top->stat_stall, 1);
  b.expect_equal("rx_ack", b.top->rx_ack, 5);
  b.expect_equal("stat_accepted", b.top->stat_accepted, 8);
  b.paused = false;
  b.settle();
  b.expect_delivery(frames);
}

static void test_ecc(Bench& b) {
  auto frames = sequence(0, 12);
  int  singles = 0;
  for (int s = 0; s < 10; s++) {
    auto w = stored(frames[s]);
    int  index = int(rng() % w.size());
    w[index] = flip_bit(w[index], int(rng() % 72));
    singles++;
    b.push(w);
  }
  b.settle();
  b.expect_equal("stat_ecc_single", b.top->stat_ecc_single, singles);

  // Double error in the link header drops the frame
  auto hdr = stored(frames[10]);
  hdr[1] = flip_bit(flip_bit(hdr[1], 3), 40);
  b.push(hdr);
  b.settle();
  b.expect_equal("stat_ecc_double", b.top->stat_ecc_double, 1);
  b.expect_equal("rx_ack", b.top->rx_ack, 10);

  // Double error in a payload word is carried through unchanged
  Frame data = data_frame(10, 1, {write_txn(4)});
  frames[10] = data;
  auto pay = stored(data);
  pay[7] = flip_bit(flip_bit(pay[7], 7), 9);
  b.raw_data.clear();
  b.push(pay);
  b.settle();
  bool flagged = b.raw_data.size() == 4 && secded_decode(b.raw_data[2]).double_error();
  b.expect_equal("payload double flagged", flagged, 1);
  auto& last = b.executed[VC_REQUEST].back().data;
  if (last.size() == 4) last[2] = data.txns[0].data[2];

  // Double error in a descriptor flushes the FIFO
  auto desc = stored(frames[11]);
  desc[0] = flip_bit(flip_bit(desc[0], 1), 2);
  b.push(desc);
  b.settle();
  b.expect_equal("fifo flush", b.flush_seen, 1);
  b.expect_equal("stat_ecc_double", b.top->stat_ecc_double, 2);
  b.push(stored(frames[11]));
  b.settle();
  b.expect_equal("rx_ack", b.top->rx_ack, 12);
  b.expect_delivery(frames);
}

// INIT, then a DATA frame of the new epoch waiting behind it in the FIFO
static void test_init_hold(Bench& b) {
  b.emulate_tx_hold = true;
  auto old = sequence(0, 3);
  for (auto& f : old) b.push(stored(f));
  b.settle();
  b.push(stored(control_frame(FT_INIT, 2)));
  auto next = sequence(0, 2, 2);
  uint64_t before = b.pops;
  for (auto& f : next) b.push(stored(f));
  size_t behind = stored(next[0]).size() + stored(next[1]).size();
  b.run(40);
  if (b.top->rx_hold != 1) b.fail("rx_hold emulation did not start");
  b.expect_equal("frames behind INIT kept", b.fifo.size() >= behind, 1);
  b.expect_equal("INIT header reported", b.headers.size(), 4);
  (void)before;

  b.top->port_flush = 1;
  b.run(20);
  b.expect_equal("rx flush_done", b.top->rx_flush_done, 1);
  b.expect_equal("sorter flush_done", b.top->sorter_flush_done, 1);
  b.expect_equal("frames behind INIT kept", b.fifo.size() >= behind, 1);
  b.top->port_flush = 0;
  b.tick();
  b.top->rx_epoch   = 2;
  b.top->rx_restart = 1;
  b.tick();
  b.top->rx_restart = 0;
  b.top->rx_hold    = 0;
  b.emulate_tx_hold = false;
  b.settle();
  std::vector<Frame> all = old;
  all.insert(all.end(), next.begin(), next.end());
  b.expect_delivery(all);
  b.expect_equal("rx_ack", b.top->rx_ack, 2);
  b.expect_equal("stat_frames", b.top->stat_frames, 6);
  b.expect_equal("frames dropped", b.top->stat_fcs + b.top->stat_length + b.top->stat_align +
                 b.top->stat_bad_header + b.top->stat_ecc_double, 0);
}

// Flush with frames held in the window and transactions queued
static void test_flush(Bench& b) {
  b.paused = true;
  auto frames = sequence(0, 6);
  for (int s : {0, 1, 2, 4, 5}) b.push(stored(frames[s]));
  b.run(2000);
  b.top->port_flush = 1;
  b.run(10);
  b.expect_equal("rx flush_done", b.top->rx_flush_done, 1);
  b.expect_equal("sorter flush_done", b.top->sorter_flush_done, 1);
  b.top->port_flush = 0;
  b.tick();
  b.top->rx_restart = 1;
  b.tick();
  b.top->rx_restart = 0;
  b.paused = false;
  b.run(500);
  b.expect_equal("heads_after_flush", b.top->q_head_valid, 0);
  b.expect_equal("executed after flush", b.executed[0].size() + b.executed[1].size(), 0);
  b.expect_equal("rx_ack", b.top->rx_ack, 0);

  auto again = sequence(0, 4);
  for (auto& f : again) b.push(stored(f));
  b.settle();
  b.expect_delivery(again);
}

static void test_epoch_window(Bench& b) {
  auto frames = sequence(0, 3);
  b.push(stored(frames[0]));
  b.push(stored(random_frame(1, 3)));         // wrong epoch
  b.push(stored(random_frame(40, 1)));        // beyond the window
  b.settle();
  b.top->rx_open = 0;
  b.push(stored(random_frame(1, 1)));         // receive side closed
  b.settle();
  b.top->rx_open = 1;
  b.push(stored(frames[1]));
  b.push(stored(frames[2]));
  b.settle();
  b.expect_equal("stat_wrong_epoch", b.top->stat_wrong_epoch, 2);
  b.expect_equal("stat_out_of_window", b.top->stat_out_of_window, 1);
  b.expect_equal("headers", b.headers.size(), 6);
  b.expect_delivery(frames);
  b.expect_naks({});
}

// Uncorrectable header words in the queue RAM: word 0 of the second
// request (discard of the channel) and word 1 of a response
static void test_queue_double(Bench& b) {
  b.paused = true;
  std::vector<Txn> requests = {random_txn(2, 0), random_txn(2, 0), random_txn(2, 0)};
  Frame first = data_frame(0, 1, requests);
  b.push(stored(first));
  b.run(200);
  auto& row = b.top->rootp->tb_linkrx__DOT__parser__DOT__queue_ram__DOT__g_bank__BRA__0__KET____DOT__g_half__BRA__0__KET____DOT__ebr__DOT__mem;
  row[4] ^= 0x22;                         // request word 2 is at {2, channel 0}

  Txn   response = random_txn(2, 1);
  Frame second   = data_frame(1, 1, {response});
  auto  words    = stored(second);
  words[4] = flip_bit(flip_bit(words[4], 0), 33);
  b.push(words);
  b.run(200);

  b.discard_expected = true;
  b.paused = false;
  b.settle();
  b.expect_equal("stat_discard", b.top->stat_discard, 1);
  b.expect_equal("stat_queue_double", b.top->stat_queue_double, 2);
  b.expect_equal("requests executed", b.executed[0].size(), 1);
  b.expect_equal("responses executed", b.executed[1].size(), 1);
  b.expect_equal("request words released", b.release_total[0], 6);
  b.expect_equal("response words released", b.release_total[1], 2);
  b.expect_equal("q_head_double", b.issued_double[1].size() == 1 && b.issued_double[1][0], 1);
  if (!b.executed[0].empty() && !(b.executed[0][0] == requests[0])) b.fail("first request differs");
  if (!b.executed[1].empty() && b.executed[1][0].hdr0 != response.hdr0) b.fail("response header differs");
}

// Upsets in the slot length store while frames are held behind a gap:
// one bit is corrected, two bits release the slot empty and are counted
static void test_length_ecc(Bench& b) {
  auto frames = sequence(0, 6);
  auto& lengths = b.top->rootp->tb_linkrx__DOT__receiver__DOT__mem;
  for (int s : {1, 2}) b.push(stored(frames[s]));
  b.settle();
  lengths[1] ^= 0x0004;
  b.push(stored(frames[0]));
  b.settle();
  b.expect_equal("rx_ack", b.top->rx_ack, 3);
  b.expect_equal("stat_ecc_double", b.top->stat_ecc_double, 0);

  for (int s : {4, 5}) b.push(stored(frames[s]));
  b.settle();
  lengths[4] ^= 0x0101;
  b.push(stored(frames[3]));
  b.settle();
  b.expect_equal("rx_ack", b.top->rx_ack, 6);
  b.expect_equal("stat_ecc_double", b.top->stat_ecc_double, 1);
  frames[4].txns.clear();
  b.expect_delivery(frames);
}

// =====================================================================
//  Main
// =====================================================================

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  std::string only, plant;
  for (int i = 1; i < argc; i++) {
    std::string a = argv[i];
    if (a.rfind("+test=", 0) == 0) only = a.substr(6);
    if (a.rfind("+plant=", 0) == 0) plant = a.substr(7);
  }

  const std::vector<std::pair<std::string, std::function<void(Bench&)>>> tests = {
    {"inorder", test_inorder},   {"gap_nak", test_gap_nak},
    {"duplicate", test_duplicate}, {"wrap", test_wrap},
    {"bad_descriptor", test_bad_descriptor}, {"dr03", test_dr03},
    {"split", test_split},       {"stall", test_stall},
    {"ecc", test_ecc},           {"init_hold", test_init_hold},
    {"flush", test_flush},       {"epoch_window", test_epoch_window},
    {"queue_double", test_queue_double},
    {"length_ecc", test_length_ecc},
    {"payload_zero", test_payload_zero}, {"payload_one", test_payload_one},
    {"payload_padded", test_payload_padded}, {"legal_bounds", test_legal_bounds},
    {"length_sweep", test_length_sweep},
  };

  int failed = 0, ran = 0;
  for (auto& [name, body] : tests) {
    if (!only.empty() && name != only) continue;
    auto* top = new Vtb_linkrx;
    Bench b(top);
    b.plant = plant;
    rng.seed(std::hash<std::string>{}(name));
    b.reset();
    body(b);
    std::printf("%-16s %s (%llu cycles)\n", name.c_str(), b.failures ? "FAIL" : "pass",
                (unsigned long long)b.cycle);
    failed += b.failures ? 1 : 0;
    ran++;
    top->final();
    delete top;
  }
  if (ran == 0) {
    std::printf("no test named %s\n", only.c_str());
    return 2;
  }
  std::printf("%d of %d tests failed\n", failed, ran);
  return failed ? 1 : 0;
}
