// =====================================================================
//  exec_tb.cpp   Executor and SRAM controller against a reference model
// =====================================================================

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <map>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "Vexecute_memory.h"
#include "verilated.h"

// =====================================================================
//  Codewords and formats
// =====================================================================

struct Word {
  uint64_t data  = 0;
  uint8_t  check = 0;
  bool operator==(const Word &o) const { return data == o.data && check == o.check; }
  bool operator!=(const Word &o) const { return !(*this == o); }
};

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

static uint8_t check_of(uint64_t data) {
  uint8_t c = 0;
  for (int j = 0; j < 64; j++)
    if ((data >> j) & 1) c ^= hsiao_column(j);
  return c;
}

static Word encode(uint64_t data) { return Word{data, check_of(data)}; }

static Word flip(Word w, int bit) {
  if (bit < 64) w.data ^= 1ull << bit;
  else          w.check ^= static_cast<uint8_t>(1u << (bit - 64));
  return w;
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

enum { RD = 0, WR = 1, WRNP = 2, RDEX = 3, RESP_RD = 8, RESP_WR = 9, BAD = 6 };
enum { ST_OK = 0, ST_UNCORR = 1, ST_LOCK_REF = 2, ST_ABORTED = 3, ST_BAD_CMD = 4 };

struct Hdr0 {
  unsigned cmd = 0, excl = 0, pressure = 0, len_m1 = 0, tag = 0, status = 0;
  uint32_t addr = 0;
  uint64_t pack() const {
    return uint64_t(cmd & 15) | uint64_t(excl & 1) << 4 | uint64_t(pressure & 3) << 5 |
           uint64_t(len_m1 & 127) << 8 | uint64_t(tag & 255) << 16 | uint64_t(status & 15) << 24 |
           uint64_t(addr & 0xFFFFF) << 32;
  }
  static Hdr0 unpack(uint64_t d) {
    Hdr0 h;
    h.cmd = d & 15; h.excl = (d >> 4) & 1; h.pressure = (d >> 5) & 3; h.len_m1 = (d >> 8) & 127;
    h.tag = (d >> 16) & 255; h.status = (d >> 24) & 15; h.addr = (d >> 32) & 0xFFFFF;
    return h;
  }
};

struct Txn {
  Hdr0              h;
  uint32_t          ret_addr = 0;
  std::vector<Word> data;
  bool              bad_hdr1 = false;
};

struct Response {
  unsigned          cmd = 0, status = 0, tag = 0, len_m1 = 0, pressure = 0;
  uint32_t          addr = 0, ret_addr = 0;
  std::vector<Word> data;
  std::vector<bool> data_unknown;
  bool              may_abort = false, status_free = false;
  unsigned          words() const { return cmd == RESP_RD ? len_m1 + 3 : 2; }
};

// =====================================================================
//  Bench
// =====================================================================

constexpr int      PORTS = 4;
constexpr int      RD_LATENCY = 5;
constexpr uint32_t SPACE = 8192;
constexpr uint32_t LOCK_TIMEOUT = 3000;
constexpr double   CORE_MHZ = 87.5;
// Response words each port can take. Port 3 has little more than one
// long read, so its response room limits what is issued to it.
constexpr unsigned RESPONSE_SPACE[PORTS] = {600, 600, 600, 160};

// Log event kinds of the executor
enum { EV_LOCK_ENDED = 10, EV_WRITE_REFUSE = 11, EV_BAD_HEADER = 12, EV_POSTED_ABORT = 13,
       EV_RESP_STATUS = 14 };

struct Bench {
  Vexecute_memory dut;
  std::mt19937_64 rng;
  int             errors = 0;
  uint64_t        mem_next = 0, core_next = 777;
  uint32_t        mem_half = 3333, core_half = 5714;
  bool            mem_high = false, core_high = false;
  uint64_t        mem_cycle = 0, core_cycle = 0;

  explicit Bench(uint64_t seed) : rng(seed) {}
  int  pick(int n) { return static_cast<int>(rng() % static_cast<uint64_t>(n)); }
  bool chance(int percent) { return pick(100) < percent; }
  uint32_t lock_timeout = LOCK_TIMEOUT;
  void fail(const std::string &what) {
    if (errors < 25)
      std::printf("FAIL core cycle %llu: %s\n", static_cast<unsigned long long>(core_cycle), what.c_str());
    errors++;
  }

  // ---------------------------------------------------------------
  //  SRAM model
  // ---------------------------------------------------------------
  std::map<uint32_t, Word> sram;
  struct Op { bool read, write; uint32_t addr; };
  std::map<uint64_t, Op>       ops;
  std::map<uint64_t, Word>     dq_at;
  std::map<uint64_t, uint32_t> resolve_at;
  uint64_t                     mem_reset_end = 0;
  bool                         trace = std::getenv("EXEC_TRACE") != nullptr;
  uint32_t                     trace_addr = std::getenv("EXEC_ADDR") ? std::strtoul(std::getenv("EXEC_ADDR"), nullptr, 16) : 0xFFFFFFFF;

  static Word initial(uint32_t a) { return encode(a * 0x9E3779B97F4A7C15ull + 17); }
  Word &cell(uint32_t a) {
    auto it = sram.find(a);
    if (it == sram.end()) it = sram.emplace(a, initial(a)).first;
    return it->second;
  }

  // A word may be sent only in the cycle after a grant
  bool granted = false;

  void mem_edge() {
    dut.eval();
    if (dut.wd_sent && !granted) fail("write data sent without a grant");
    granted = dut.wd_granted;

    bool ce = !dut.sram_ce_n, we = !dut.sram_we_n;
    if (ce) {
      ops[mem_cycle] = Op{!we, we, static_cast<uint32_t>(dut.sram_addr)};
      if (!we) resolve_at[mem_cycle + 2] = dut.sram_addr;
    }
    auto two = ops.find(mem_cycle - 2);
    bool due = two != ops.end() && two->second.write;
    if (dut.dq_oe != due && !dut.mem_rst && mem_cycle > mem_reset_end + 4)
      fail("dq_oe not two cycles after a write");
    if (dut.mem_rst) mem_reset_end = mem_cycle;
    if (due && dut.dq_oe) {
      sram[two->second.addr] = get(dut.dq_out);
      if (trace && two->second.addr == trace_addr)
        std::printf("core %llu sram write %05x %016llx\n", (unsigned long long)core_cycle, trace_addr,
                    (unsigned long long)get(dut.dq_out).data);
    }
    if (trace && ce && !we && dut.sram_addr == trace_addr)
      std::printf("core %llu sram read %05x\n", (unsigned long long)core_cycle, trace_addr);
    auto r = resolve_at.find(mem_cycle);
    if (r != resolve_at.end()) {
      dq_at[mem_cycle - 2 + RD_LATENCY] = cell(r->second);
      resolve_at.erase(r);
    }
    dut.mem_clk = 1;
    dut.eval();
    mem_cycle++;
    auto d = dq_at.find(mem_cycle);
    if (d != dq_at.end()) { put(dut.dq_in, d->second); dq_at.erase(d); }
    else                  put(dut.dq_in, Word{0x0123456789ABCDEFull, 0x33});
    ops.erase(mem_cycle - 8);
    dut.eval();
  }

  // ---------------------------------------------------------------
  //  Reference memory at command level
  // ---------------------------------------------------------------
  std::map<uint32_t, Word> expect;
  std::set<uint32_t>       unknown;
  std::set<uint32_t>       double_at;

  void seed_errors() {
    for (uint32_t a = 0; a < SPACE; a++) {
      int k = pick(1000);
      if (a < 256 && k >= 990) k = 12;
      if (k < 10) sram[a] = flip(initial(a), pick(72));
      else if (k < 13) {
        int x = pick(72), y;
        do y = pick(72); while (y == x);
        sram[a] = flip(flip(initial(a), x), y);
        double_at.insert(a);
      }
    }
  }

  // Value a read must return, and whether it is flagged. A word with a
  // double error comes back as a clean codeword of its stored data bits.
  Word read_value(uint32_t a, bool &uncorr) {
    auto it = expect.find(a);
    if (it != expect.end()) return it->second;
    if (double_at.count(a)) {
      uncorr = true;
      return encode(sram.count(a) ? sram_initial_double[a].data : initial(a).data);
    }
    return initial(a);
  }
  std::map<uint32_t, Word> sram_initial_double;

  // ---------------------------------------------------------------
  //  Lock model
  // ---------------------------------------------------------------
  bool     lock_held = false;
  int      lock_port = 0;
  unsigned lock_tag = 0;
  uint32_t lock_low = 0, lock_high = 0;
  uint64_t lock_expire = 0;

  // ---------------------------------------------------------------
  //  Sorter model, per port
  // ---------------------------------------------------------------
  struct Port {
    std::deque<Txn>    queue[2];
    uint64_t           busy_until = 0;
    std::deque<Word>   stream;
    uint64_t           stream_start = 0;
    bool               flushing = false;
    bool               flush_seen = false;    // the port's own flush register
    uint64_t           flush_from = 0;
    // Sender state for the exclusive-read rule
    bool               excl_open = false;
    unsigned           excl_tag = 0;
    uint32_t           excl_addr = 0, excl_len = 0;
    uint64_t           excl_when = 0;
    bool               excl_late = false;
    unsigned           next_tag = 0;
    // Response side
    std::deque<Response> expected;
    std::deque<unsigned> reserved;
    unsigned           outstanding = 0;
    unsigned           avail = 511;           // rsp_avail leaves the port registered
    std::vector<Word>  words;
    Hdr0               got_h0;
    bool               got_h0_valid = false;
    uint64_t           answered = 0;
  } port[PORTS];

  Word make_data(bool allow_single) {
    Word w = encode(rng());
    if (allow_single && chance(3)) w = flip(w, pick(72));
    return w;
  }

  uint32_t pick_addr(int p, unsigned len) {
    // Shared window for lock traffic, the rest private to the port
    if (chance(35)) return static_cast<uint32_t>(pick(256));
    return 1024 + 1024 * p + static_cast<uint32_t>(pick(1024 - static_cast<int>(len)));
  }

  bool generating = true;
  uint64_t quiesce_from = 0, quiesce_until = 0;
  bool quiescing = false;

  void generate(int p) {
    Port &pt = port[p];
    if (!generating || pt.flushing) return;
    if (pt.queue[0].size() < 3 && chance(20)) {
      Txn t;
      unsigned len = chance(80) ? 1 + pick(8) : 1 + pick(128);
      t.h.len_m1   = len - 1;
      t.h.pressure = pick(4);
      t.h.tag      = pt.next_tag++ & 255;
      t.ret_addr   = static_cast<uint32_t>(rng() & 0xFFFFF);
      int kind = pick(100);
      if (pt.excl_open && core_cycle >= pt.excl_when) {
        // Paired write of the open exclusive read
        t.h.cmd  = chance(50) ? WRNP : WR;
        t.h.excl = 1;
        t.h.tag  = pt.excl_tag;
        t.h.len_m1 = pt.excl_len - 1;
        t.h.addr = pt.excl_addr;
        for (unsigned i = 0; i < pt.excl_len; i++) t.data.push_back(make_data(true));
        pt.excl_open = false;
      } else if (kind < 2 && pt.excl_open) {
        // Another initiator on the same link: exclusive write with a tag
        // that holds no lock
        t.h.cmd  = WRNP;
        t.h.excl = 1;
        t.h.tag  = (pt.excl_tag + 1 + pick(200)) & 255;
        t.h.addr = pt.excl_addr;
        for (unsigned i = 0; i < len; i++) t.data.push_back(make_data(true));
      } else if (kind < 30) {
        t.h.cmd = RD;
        t.h.addr = pick_addr(p, len);
      } else if (kind < 50) {
        t.h.cmd = WR;
        t.h.addr = pick_addr(p, len);
        for (unsigned i = 0; i < len; i++) t.data.push_back(make_data(true));
      } else if (kind < 70) {
        t.h.cmd = WRNP;
        t.h.addr = pick_addr(p, len);
        for (unsigned i = 0; i < len; i++) t.data.push_back(make_data(true));
      } else if (kind < 80 && !pt.excl_open) {
        t.h.cmd = RDEX;
        t.h.len_m1 = pick(4);
        t.h.addr = static_cast<uint32_t>(pick(250));
        pt.excl_open = true;
        pt.excl_tag  = t.h.tag;
        pt.excl_addr = t.h.addr;
        pt.excl_len  = t.h.len_m1 + 1;
        pt.excl_late = chance(10);
        pt.excl_when = core_cycle + (pt.excl_late ? 2 * lock_timeout : 100 + pick(300));
      } else if (kind < 82) {
        t.h.cmd = BAD;
        t.h.addr = pick_addr(p, 1);
      } else if (kind < 84) {
        t.h.cmd = RD;
        t.h.addr = pick_addr(p, len);
        t.bad_hdr1 = true;
      } else {
        t.h.cmd = RD;
        t.h.addr = pick_addr(p, len);
      }
      pt.queue[0].push_back(t);
    }
    if (pt.queue[1].size() < 3 && chance(8)) {
      Txn t;
      unsigned len = 1 + pick(8);
      t.h.len_m1   = len - 1;
      t.h.pressure = pick(4);
      t.h.tag      = pick(256);
      t.h.addr     = 1024 + 1024 * p + static_cast<uint32_t>(pick(1000));
      t.ret_addr   = static_cast<uint32_t>(rng() & 0xFFFFF);
      if (chance(60)) {
        t.h.cmd = RESP_RD;
        if (chance(15)) t.h.status = chance(50) ? ST_UNCORR : ST_ABORTED;
        for (unsigned i = 0; i < len; i++) t.data.push_back(make_data(true));
      } else {
        t.h.cmd = RESP_WR;
        t.h.status = pick(2) ? ST_OK : ST_ABORTED;
      }
      pt.queue[1].push_back(t);
    }
  }

  // ---------------------------------------------------------------
  //  Log events
  // ---------------------------------------------------------------
  // Refusals, drops and responses with a bad status are known at issue
  // and must each be logged once. A lock end must name the last lock
  // taken, once. A posted-write abort must name a posted write that was
  // issued before the memory reset began.
  struct Event { unsigned kind; int port; uint32_t addr; uint64_t due; };
  std::deque<Event> events_due;
  struct Posted { int port; uint32_t addr; uint64_t issued; };
  std::deque<Posted> posted;
  uint64_t lock_take_cycle = 0, lock_end_logs = 0, paired_frees = 0, posted_abort_logs = 0;
  uint64_t events_seen = 0;
  bool     lock_end_logged = true;
  static constexpr uint64_t EVENT_WINDOW = 40;

  void expect_event(unsigned kind, int p, uint32_t addr) {
    events_due.push_back(Event{kind, p, addr, core_cycle + EVENT_WINDOW});
  }

  void check_event(unsigned kind, int p, uint32_t addr) {
    events_seen++;
    char buf[160];
    std::snprintf(buf, sizeof buf, "event kind %u port %d address %05x", kind, p, addr);
    if (kind == EV_LOCK_ENDED) {
      lock_end_logs++;
      if (lock_end_logged) fail(std::string(buf) + ": lock end logged twice or with no lock taken");
      else if (p != lock_port || addr != lock_low) fail(std::string(buf) + ": not the last lock taken");
      lock_end_logged = true;
      return;
    }
    if (kind == EV_POSTED_ABORT) {
      posted_abort_logs++;
      for (auto it = posted.begin(); it != posted.end(); ++it)
        if (it->port == p && it->addr == addr && quiescing && it->issued < quiesce_from) {
          posted.erase(it);
          return;
        }
      fail(std::string(buf) + ": no posted write was cut there");
      return;
    }
    for (auto it = events_due.begin(); it != events_due.end(); ++it)
      if (it->kind == kind && it->port == p && it->addr == addr) {
        events_due.erase(it);
        return;
      }
    fail(std::string(buf) + ": not expected");
  }

  void check_events_due() {
    while (!events_due.empty() && events_due.front().due < core_cycle) {
      const Event &e = events_due.front();
      char buf[160];
      std::snprintf(buf, sizeof buf, "event kind %u port %d address %05x not logged", e.kind, e.port, e.addr);
      fail(buf);
      events_due.pop_front();
    }
    while (!posted.empty() && core_cycle - posted.front().issued > 20000) posted.pop_front();
  }

  // ---------------------------------------------------------------
  //  Issue: reference decision and expected response
  // ---------------------------------------------------------------
  uint64_t issued = 0, locks = 0, refused = 0, bad = 0, aborted_seen = 0, uncorr_seen = 0;
  uint64_t responses = 0, cancels = 0, flushes = 0, quiesces = 0, lock_timeouts = 0;

  void write_model(uint32_t a, const Word &w) {
    // Single errors are corrected on the way in, so the SRAM holds the
    // clean word
    Word c = w;
    uint8_t s = check_of(w.data) ^ w.check;
    if (s != 0)
      for (int j = 0; j < 72; j++) {
        uint8_t col = j < 64 ? hsiao_column(j) : static_cast<uint8_t>(1u << (j - 64));
        if (s == col) { c = flip(w, j); break; }
      }
    expect[a] = c;
    unknown.erase(a);
    double_at.erase(a);
    last_write[a] = core_cycle;
  }
  std::map<uint32_t, uint64_t> last_write;

  void on_issue(int p, int v) {
    Port &pt = port[p];
    if (pt.queue[v].empty()) { fail("issue of an empty queue"); return; }
    Txn t = pt.queue[v].front();
    if (trace)
      std::printf("%llu issue p%d v%d cmd %u excl %u tag %u addr %05x len %u (lock %d p%d tag %u %05x-%05x)\n",
                  (unsigned long long)core_cycle, p, v, t.h.cmd, t.h.excl, t.h.tag, t.h.addr, t.h.len_m1 + 1,
                  lock_held, lock_port, lock_tag, lock_low, lock_high);
    pt.queue[v].pop_front();
    issued++;

    if (lock_held && core_cycle >= lock_expire) { lock_held = false; lock_timeouts++; }
    if (lock_held && port[lock_port].flush_seen) lock_held = false;

    unsigned len  = t.h.len_m1 + 1;
    uint32_t last = t.h.addr + t.h.len_m1;
    bool overlap  = lock_held && t.h.addr <= lock_high && lock_low <= last;
    bool holder   = lock_held && lock_port == p;
    bool near_expiry = lock_held && lock_expire - core_cycle < 3;

    Response r;
    r.tag = t.h.tag; r.len_m1 = t.h.len_m1; r.pressure = t.h.pressure;
    r.addr = t.ret_addr; r.ret_addr = t.h.addr;
    bool respond = false;

    auto do_read = [&](unsigned status_if_ok) {
      r.cmd = RESP_RD;
      bool uncorr = false;
      for (unsigned i = 0; i < len; i++) {
        uint32_t a = t.h.addr + i;
        r.data.push_back(read_value(a, uncorr));
        r.data_unknown.push_back(unknown.count(a) != 0);
        if (unknown.count(a)) r.status_free = true;
      }
      r.status = uncorr ? ST_UNCORR : status_if_ok;
      respond = true;
    };
    auto do_write = [&]() {
      for (unsigned i = 0; i < len; i++) write_model(t.h.addr + i, t.data[i]);
    };

    if (v == 1) {
      if (t.h.status != ST_OK) expect_event(EV_RESP_STATUS, p, t.h.addr);
      if (t.h.cmd == RESP_RD) do_write();
      else                    write_model(t.h.addr, encode(t.h.pack()));
      return;
    }
    if (t.bad_hdr1) { bad++; expect_event(EV_BAD_HEADER, p, t.h.addr); return; }

    switch (t.h.cmd) {
      case RD:
        if (overlap && !holder && !near_expiry) fail("read issued into another port's lock");
        if (overlap && holder) lock_held = false;
        do_read(ST_OK);
        break;
      case RDEX:
        if (lock_held && !holder && !near_expiry) fail("RDEX issued while another port holds the lock");
        if (holder) {
          r.cmd = RESP_RD;
          r.status = ST_BAD_CMD;
          for (unsigned i = 0; i < len; i++) { r.data.push_back(Word{}); r.data_unknown.push_back(false); }
          respond = true;
        } else {
          do_read(ST_OK);
          lock_held = true; lock_port = p; lock_tag = t.h.tag;
          lock_low = t.h.addr; lock_high = last;
          if (!lock_end_logged) fail("lock taken again before the end of the last was logged");
          lock_end_logged = false;
          lock_take_cycle = core_cycle;
          lock_expire = core_cycle + lock_timeout + 1;
          locks++;
        }
        break;
      case WR:
      case WRNP:
        if (t.h.excl) {
          bool paired = holder && lock_tag == t.h.tag;
          if (paired) {
            do_write();
            lock_held = false;
            paired_frees++;
            lock_end_logged = true;
            if (t.h.cmd == WR) posted.push_back(Posted{p, t.h.addr, core_cycle});
          } else {
            refused++;
            if (t.h.cmd == WR) expect_event(EV_WRITE_REFUSE, p, t.h.addr);
          }
          if (t.h.cmd == WRNP) { r.cmd = RESP_WR; r.status = paired ? ST_OK : ST_LOCK_REF; respond = true; }
        } else {
          if (overlap && !holder && !near_expiry) fail("write issued into another port's lock");
          if (overlap && holder) lock_held = false;
          do_write();
          if (t.h.cmd == WRNP) { r.cmd = RESP_WR; r.status = ST_OK; respond = true; }
          else posted.push_back(Posted{p, t.h.addr, core_cycle});
        }
        break;
      default:
        r.cmd = RESP_WR; r.status = ST_BAD_CMD; respond = true; bad++;
        break;
    }
    if (respond) {
      pt.expected.push_back(r);
    }
  }

  // ---------------------------------------------------------------
  //  core_clk edge
  // ---------------------------------------------------------------
  void check_response_word(int p, unsigned kind, const Word &w) {
    Port &pt = port[p];
    if (kind == 0) { pt.words.push_back(w); return; }
    if (kind == 1) {
      if (w != encode(w.data)) fail("response header word 0 is not a clean codeword");
      pt.got_h0 = Hdr0::unpack(w.data);
      pt.got_h0_valid = true;
      return;
    }
    if (!pt.got_h0_valid) { fail("header word 1 without header word 0"); return; }
    pt.got_h0_valid = false;
    responses++;
    pt.answered++;
    if (pt.expected.empty()) { fail("response with none expected on port " + std::to_string(p)); pt.words.clear(); return; }
    Response e = pt.expected.front();
    pt.expected.pop_front();
    Hdr0 h = pt.got_h0;
    uint32_t ret = static_cast<uint32_t>(w.data & 0xFFFFF);
    bool aborted = h.status == ST_ABORTED;
    if (aborted) aborted_seen++;
    if (h.status == ST_UNCORR) uncorr_seen++;
    if (aborted && !e.may_abort) fail("ST_ABORTED without a memory reset");
    if (h.cmd != e.cmd || h.tag != e.tag || h.len_m1 != e.len_m1 || h.pressure != e.pressure ||
        h.addr != e.addr || ret != e.ret_addr)
      fail("response header fields differ on port " + std::to_string(p));
    if (!aborted && h.status != e.status && !(e.status_free && (h.status == ST_OK || h.status == ST_UNCORR)))
      fail("response status " + std::to_string(h.status) + " expected " + std::to_string(e.status));
    unsigned want_words = e.cmd == RESP_RD ? e.len_m1 + 1 : 0;
    if (pt.words.size() != want_words) fail("response data word count differs");
    else
      for (unsigned i = 0; i < want_words; i++) {
        // An abort ends a read that may have sent some of its words
        // already, and the rest are zero
        Word want = e.data[i];
        if (e.data_unknown[i]) continue;
        if (aborted && pt.words[i] == Word{}) continue;
        if (pt.words[i] != want) {
          char buf[200];
          std::snprintf(buf, sizeof buf, "response data word %u of %u differs at %05x: got %016llx:%02x want %016llx:%02x status %u/%u",
                        i, want_words, e.ret_addr + i, (unsigned long long)pt.words[i].data, pt.words[i].check,
                        (unsigned long long)want.data, want.check, h.status, e.status);
          fail(buf);
          break;
        }
      }
    pt.words.clear();
    release_reservation(p, e.words());
  }

  void release_reservation(int p, unsigned words) {
    Port &pt = port[p];
    if (pt.reserved.empty()) { fail("response without a reservation"); return; }
    if (pt.reserved.front() != words) fail("reservation differs from the response size");
    pt.outstanding -= pt.reserved.front();
    pt.reserved.pop_front();
  }

  void core_edge() {
    dut.eval();

    // Issues, stream and responses of this cycle
    for (int p = 0; p < PORTS; p++) {
      int count = 0;
      for (int v = 0; v < 2; v++)
        if (dut.q_issue[p][v]) {
          count++;
          if (!dut.q_head_valid[p][v]) fail("issue of a head that is not valid");
          Txn t = port[p].queue[v].front();
          on_issue(p, v);
          if (recording) issue_cycles.push_back(core_cycle);
          if (t.data.size() >= 64 && q_step == 0 && generating && chance(20)) quiesce_soon = true;
          unsigned n = static_cast<unsigned>(t.data.size());
          port[p].busy_until = core_cycle + n + 7;
          port[p].stream.assign(t.data.begin(), t.data.end());
          port[p].stream_start = core_cycle + 4;
        }
      if (count > 1) fail("two issues on one port in one cycle");
      if (dut.rsp_reserve[p]) {
        port[p].reserved.push_back(dut.rsp_reserve_words[p]);
        port[p].outstanding += dut.rsp_reserve_words[p];
        if (port[p].outstanding > RESPONSE_SPACE[p]) fail("reservation beyond the response space");
      }
      if (dut.rsp_cancel[p]) {
        cancels++;
        if (!port[p].flushing) fail("cancel on a port that is not flushing");
        if (port[p].expected.empty()) fail("cancel with no response expected");
        else {
          Response e = port[p].expected.front();
          port[p].expected.pop_front();
          if (dut.rsp_cancel_words[p] != e.words()) fail("cancel words differ");
          release_reservation(p, e.words());
        }
      }
    }
    if (dut.rsp_valid) check_response_word(dut.rsp_port, dut.rsp_kind, get(dut.rsp_word));
    if (dut.rsp_valid && recording) word_cycles.push_back(core_cycle);
    if (trace && dut.exec_event)
      std::printf("%llu event kind %u qual %u addr %05x (model lock %d port %d)\n",
                  (unsigned long long)core_cycle, dut.exec_kind, dut.exec_qual, dut.exec_addr,
                  lock_held, lock_port);
    if (dut.exec_event) check_event(dut.exec_kind, dut.exec_qual, dut.exec_addr);
    check_events_due();

    // Flush completion
    for (int p = 0; p < PORTS; p++)
      if (port[p].flushing && dut.flush_done[p] && core_cycle > port[p].flush_from + 2) {
        if (!port[p].expected.empty()) fail("flush_done with responses still owed");
        if (lock_held && lock_port == p) lock_held = false;
        port[p].flushing = false;
        port[p].expected.clear();
        port[p].excl_open = false;
        port[p].words.clear();
        port[p].got_h0_valid = false;
        dut.port_flush[p] = 0;
      }

    dut.core_clk = 1;
    dut.eval();
    core_cycle++;

    // Inputs of the next cycle
    for (int p = 0; p < PORTS; p++) {
      Port &pt = port[p];
      generate(p);

      // The sorter takes the flush one cycle late, so a head issued in the
      // first flush cycle is still taken and the queues empty after it.
      bool seen = dut.port_flush[p];
      if (seen && !pt.flush_seen) {
        pt.queue[0].clear();
        pt.queue[1].clear();
      }
      pt.flush_seen = seen;

      for (int v = 0; v < 2; v++) {
        bool valid = !pt.queue[v].empty() && core_cycle > pt.busy_until && !pt.flush_seen;
        dut.q_head_valid[p][v]  = valid;
        dut.q_head_double[p][v] = valid && pt.queue[v].front().bad_hdr1;
        if (valid) {
          const Txn &t = pt.queue[v].front();
          put(dut.q_head_hdr0[p][v], encode(t.h.pack()));
          Word h1 = encode(t.ret_addr);
          if (t.bad_hdr1) h1 = flip(flip(h1, 3), 40);
          put(dut.q_head_hdr1[p][v], h1);
        }
      }
      dut.q_data_valid[p] = 0;
      dut.q_data_last[p]  = 0;
      if (!pt.stream.empty() && core_cycle >= pt.stream_start) {
        dut.q_data_valid[p] = 1;
        put(dut.q_data_word[p], pt.stream.front());
        pt.stream.pop_front();
        dut.q_data_last[p] = pt.stream.empty();
      }
      dut.rsp_avail[p] = pt.avail;
      unsigned avail = RESPONSE_SPACE[p] > pt.outstanding ? RESPONSE_SPACE[p] - pt.outstanding : 0;
      pt.avail = avail > 511 ? 511 : avail;
    }

    // Port flush now and then
    if (generating && !quiescing && pick(6000) == 0) {
      int p = pick(PORTS);
      if (!port[p].flushing) {
        port[p].flushing = true;
        port[p].flush_from = core_cycle;
        dut.port_flush[p] = 1;
        flushes++;
      }
    }

    // Memory domain reset sequence now and then
    run_quiesce();
    dut.eval();
  }

  // Quiesce, then reset and flush, as the reset controller runs it
  int      q_step = 0;
  uint64_t q_time = 0;
  bool     quiesce_soon = false;   // a long write stream has just been issued

  void run_quiesce() {
    switch (q_step) {
      case 0:
        if (generating && (pick(20000) == 0 || quiesce_soon)) {
          quiesce_soon = false;
          q_step = 1; q_time = core_cycle; quiescing = true; quiesces++;
          quiesce_from = core_cycle;
          if (trace) std::printf("%llu quiesce\n", (unsigned long long)core_cycle);
          dut.mem_quiesce = 1;
          for (int p = 0; p < PORTS; p++)
            for (auto &e : port[p].expected) e.may_abort = true;
          // Writes still on their way may be lost
          for (auto &w : last_write)
            if (core_cycle - w.second < 2000) unknown.insert(w.first);
        }
        break;
      case 1:
        if (trace && dut.mem_quiesce_done) std::printf("%llu quiesce done\n", (unsigned long long)core_cycle);
        if (dut.mem_quiesce_done) { q_step = 2; q_time = core_cycle; dut.mem_flush = 1; dut.mem_rst = 7; dut.mem_srst = 1; }
        else if (core_cycle - q_time > 4096) { fail("mem_quiesce_done did not come"); q_step = 2; }
        break;
      case 2:
        if (core_cycle - q_time >= 16) { q_step = 3; q_time = core_cycle; dut.mem_rst = 0; dut.mem_srst = 0; }
        break;
      case 3:
        if (core_cycle - q_time >= 32) {
          q_step = 0; dut.mem_flush = 0; dut.mem_quiesce = 0; quiescing = false;
        }
        break;
    }
  }

  // ---------------------------------------------------------------
  //  Lock timeout meeting another logged event
  // ---------------------------------------------------------------
  // The lock of port 0 times out while another port's drop, refused
  // posted write or bad-status response issues. The head is shown at
  // sixteen offsets around the timeout, so one of them issues in the
  // very cycle of the lock end, and both events must be logged.
  void directed_sweep() {
    uint32_t saved = lock_timeout;
    lock_timeout = 40;
    dut.cfg_lock_timeout = lock_timeout;

    for (int offset = 0; offset < 16; offset++)
      for (int type = 0; type < 3; type++) {
        Txn rdex;
        rdex.h.cmd    = RDEX;
        rdex.h.addr   = 200;
        rdex.h.tag    = 0x40 + offset;
        rdex.ret_addr = 0x300;
        port[0].queue[0].push_back(rdex);
        uint64_t before = locks;
        for (int n = 0; n < 200 && locks == before; n++) run_core(1);
        if (locks == before) { fail("directed RDEX not issued"); return; }

        run_core(lock_take_cycle + lock_timeout - 12 + offset - core_cycle);

        Txn t;
        int p = 1 + type, v = 0;
        t.h.addr   = 1024 + 1024 * p + 16 * offset;
        t.h.tag    = 0x80 + offset;
        t.ret_addr = 0x400;
        if (type == 0) {
          t.h.cmd    = RD;
          t.bad_hdr1 = true;
        } else if (type == 1) {
          t.h.cmd  = WR;
          t.h.excl = 1;
          t.data.push_back(make_data(false));
        } else {
          t.h.cmd    = RESP_WR;
          t.h.status = ST_ABORTED;
          v = 1;
        }
        port[p].queue[v].push_back(t);
        run_core(lock_timeout + 60);
      }

    lock_timeout = saved;
    dut.cfg_lock_timeout = saved;
  }

  // ---------------------------------------------------------------
  //  Burst of one-word reads
  // ---------------------------------------------------------------
  // One read is shown on every port in the same cycle. The executor
  // issues one transaction per cycle and answers a one-word read in three
  // cycles, so the four issues must fall in consecutive cycles and the
  // twelve response words must leave in twelve consecutive cycles.
  bool                  recording = false;
  std::vector<uint64_t> issue_cycles, word_cycles;

  void burst() {
    issue_cycles.clear();
    word_cycles.clear();
    recording = true;
    for (int p = 0; p < PORTS; p++) {
      Txn t;
      t.h.cmd    = RD;
      t.h.tag    = port[p].next_tag++ & 255;
      t.h.addr   = 1024 + 1024 * static_cast<uint32_t>(p) + 512 + static_cast<uint32_t>(pick(512));
      t.ret_addr = static_cast<uint32_t>(rng() & 0xFFFFF);
      port[p].queue[0].push_back(t);
    }
    run_core(200);
    recording = false;
    char buf[160];
    if (issue_cycles.size() != PORTS || word_cycles.size() != 3 * PORTS) {
      std::snprintf(buf, sizeof buf, "burst: %zu issues and %zu response words", issue_cycles.size(),
                    word_cycles.size());
      fail(buf);
      return;
    }
    uint64_t issue_span = issue_cycles.back() - issue_cycles.front() + 1;
    uint64_t word_span  = word_cycles.back() - word_cycles.front() + 1;
    std::printf("burst: 4 issues in %llu cycles, 12 response words in %llu cycles\n",
                (unsigned long long)issue_span, (unsigned long long)word_span);
    if (issue_span != PORTS) fail("burst: the four reads were not issued in consecutive cycles");
    if (word_span != 3 * PORTS) fail("burst: the responses did not leave back to back");
  }

  // ---------------------------------------------------------------
  //  Long reads
  // ---------------------------------------------------------------
  // Every port queues 128-word reads, so the read space runs out with
  // reads on their way to issue. The read data FIFO must never be
  // written while full (sram_ctrl counts that in stat_sram_overflow).
  void long_reads(int reads) {
    for (int p = 0; p < PORTS; p++)
      for (int r = 0; r < reads; r++) {
        Txn t;
        t.h.cmd      = RD;
        t.h.len_m1   = 127;
        t.h.pressure = pick(4);
        t.h.tag      = port[p].next_tag++ & 255;
        t.h.addr     = 1024 + 1024 * static_cast<uint32_t>(p) + 128 * static_cast<uint32_t>(r % 7);
        t.ret_addr   = static_cast<uint32_t>(rng() & 0xFFFFF);
        port[p].queue[0].push_back(t);
      }
    for (int n = 0; n < 200 && !idle(); n++) run_core(100);
    if (!idle()) fail("long reads not drained");
    std::printf("long reads: %u read data FIFO overflows\n", static_cast<uint32_t>(dut.stat[14]));
  }

  // ---------------------------------------------------------------
  //  Short reads
  // ---------------------------------------------------------------
  // Every port queues groups of one posted write and sixteen one-word
  // reads, the mix of the DR-13 review case, and the responses that
  // complete in a window are counted.
  double short_reads(int groups, uint64_t warmup, uint64_t window) {
    for (int p = 0; p < PORTS; p++) {
      uint32_t base = 1024 + 1024 * static_cast<uint32_t>(p);
      for (int g = 0; g < groups; g++) {
        Txn w;
        w.h.cmd      = WR;
        w.h.pressure = pick(4);
        w.h.addr     = base + static_cast<uint32_t>(pick(512));
        w.data.push_back(make_data(false));
        port[p].queue[0].push_back(w);
        for (int r = 0; r < 16; r++) {
          Txn t;
          t.h.cmd      = RD;
          t.h.pressure = pick(4);
          t.h.tag      = port[p].next_tag++ & 255;
          t.h.addr     = base + 512 + static_cast<uint32_t>(pick(512));
          t.ret_addr   = static_cast<uint32_t>(rng() & 0xFFFFF);
          port[p].queue[0].push_back(t);
        }
      }
    }
    run_core(warmup);
    uint64_t before[PORTS];
    for (int p = 0; p < PORTS; p++) before[p] = port[p].answered;
    run_core(window);
    uint64_t total = 0;
    for (int p = 0; p < PORTS; p++) {
      uint64_t got = port[p].answered - before[p];
      std::printf("short reads port %d: %llu responses in %llu cycles, %.2f M/s\n", p,
                  (unsigned long long)got, (unsigned long long)window, CORE_MHZ * double(got) / double(window));
      total += got;
    }
    return CORE_MHZ * double(total) / double(window);
  }

  // ---------------------------------------------------------------
  //  Age limit under write streams
  // ---------------------------------------------------------------
  // Ports 1 and 2 queue two-word writes of pressure 3, so a write stream
  // runs in nearly every cycle, and port 0 shows one write of pressure 0.
  // Port 0 must be issued after at most the age limit of grants to the
  // other ports (specification 4.1).
  unsigned age_wait(unsigned limit, int writes, int reads) {
    dut.cfg_age_limit = limit;
    for (int p = 1; p <= 2; p++)
      for (int i = 0; i < writes; i++) {
        Txn t;
        t.h.cmd      = WR;
        t.h.pressure = 3;
        t.h.len_m1   = 1;
        t.h.addr     = 1024 + 1024 * static_cast<uint32_t>(p) + 2 * static_cast<uint32_t>(i);
        t.data.push_back(make_data(false));
        t.data.push_back(make_data(false));
        port[p].queue[0].push_back(t);
      }
    for (int i = 0; i < reads; i++) {
      Txn t;
      t.h.cmd      = RD;
      t.h.pressure = 3;
      t.h.tag      = port[3].next_tag++ & 255;
      t.h.addr     = 1024 + 1024 * 3 + static_cast<uint32_t>(i);
      t.ret_addr   = static_cast<uint32_t>(rng() & 0xFFFFF);
      port[3].queue[0].push_back(t);
    }
    run_core(40);

    Txn t;
    t.h.cmd    = WR;
    t.h.len_m1 = 1;
    t.h.addr   = 1024 + 900;
    t.data.push_back(make_data(false));
    t.data.push_back(make_data(false));
    port[0].queue[0].push_back(t);

    uint64_t before = issued;
    for (int n = 0; n < 20000 && !port[0].queue[0].empty(); n++) run_core(1);
    unsigned others = static_cast<unsigned>(issued - before) - 1;
    for (int n = 0; n < 200 && !idle(); n++) run_core(100);
    if (!idle()) fail("age writes not drained");

    std::printf("age limit %u, %d reads on port 3: port 0 issued after %u grants to other ports\n",
                limit, reads, others);
    if (others > limit) fail("age limit " + std::to_string(limit) + " did not bound the wait");
    dut.cfg_age_limit = 16;
    return others;
  }

  void step() {
    uint64_t t = std::min(mem_next, core_next);
    if (t == mem_next) {
      if (!mem_high) mem_edge();
      else { dut.mem_clk = 0; dut.eval(); }
      mem_high = !mem_high;
      mem_next += mem_half;
    }
    if (t == core_next) {
      if (!core_high) core_edge();
      else { dut.core_clk = 0; dut.eval(); }
      core_high = !core_high;
      core_next += core_half;
    }
  }

  void run_core(uint64_t n) {
    uint64_t stop = core_cycle + n;
    while (core_cycle < stop) step();
  }

  bool idle() const {
    for (int p = 0; p < PORTS; p++)
      if (!port[p].queue[0].empty() || !port[p].queue[1].empty() || !port[p].expected.empty() ||
          !port[p].stream.empty())
        return false;
    return true;
  }
};

// =====================================================================
//  Main
// =====================================================================

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  uint64_t seed = 1, cycles = 200000;
  bool short_run = false;
  for (int i = 1; i < argc; i++) {
    std::string a = argv[i];
    if (a.rfind("+seed=", 0) == 0) seed = std::stoull(a.substr(6));
    if (a.rfind("+cycles=", 0) == 0) cycles = std::stoull(a.substr(8));
    if (a == "+short") short_run = true;
  }

  Bench b(seed);
  b.seed_errors();
  for (uint32_t a : b.double_at) b.sram_initial_double[a] = b.sram[a];
  b.dut.cfg_lock_timeout   = LOCK_TIMEOUT;
  b.dut.cfg_age_limit      = 16;
  b.dut.cfg_scrub_interval = 40;
  b.generating = false;
  b.dut.core_rst = 7; b.dut.mem_rst = 7; b.dut.core_srst = 1; b.dut.mem_srst = 1;
  b.run_core(10);
  b.dut.core_rst = 0; b.dut.mem_rst = 0; b.dut.core_srst = 0; b.dut.mem_srst = 0;

  b.run_core(20);

  // The DR-13 review case asks for 1.48 M responses/s on every port.
  if (short_run) {
    b.burst();
    b.long_reads(8);
    double limit = 4 * 1.48;
    double rate  = b.short_reads(80, 2000, 8000);
    std::printf("short reads: %.2f M responses/s, at least %.2f required\n", rate, limit);
    if (rate < limit) b.fail("short reads answered below the DR-13 rate");
    for (int n = 0; n < 200 && !b.idle(); n++) b.run_core(100);
    if (!b.idle()) b.fail("short reads not drained");
    if (b.dut.stat[14] != 0) b.fail("read data FIFO written while full");
    b.age_wait(4, 40, 0);
    b.age_wait(16, 40, 0);
    b.age_wait(4, 40, 40);
    b.age_wait(16, 40, 40);
    if (b.errors) { std::printf("FAIL %d errors\n", b.errors); return 1; }
    std::printf("PASS\n");
    return 0;
  }

  b.directed_sweep();
  if (b.lock_end_logs != 48) b.fail("directed sweep logged " + std::to_string(b.lock_end_logs) + " lock ends of 48");
  b.generating = true;

  b.run_core(cycles);
  b.generating = false;
  for (int n = 0; n < 200 && (!b.idle() || b.q_step != 0); n++) b.run_core(100);
  if (!b.idle()) {
    int owed = 0, queued = 0;
    for (int p = 0; p < PORTS; p++) { owed += b.port[p].expected.size(); queued += b.port[p].queue[0].size() + b.port[p].queue[1].size(); }
    b.fail("not drained: " + std::to_string(queued) + " queued, " + std::to_string(owed) + " responses owed");
  }

  // Let the last lock time out and every event come out
  b.run_core(b.lock_timeout + 100);
  if (b.lock_end_logs != b.locks - b.paired_frees)
    b.fail("lock ends logged " + std::to_string(b.lock_end_logs) + ", locks taken and not freed " +
           std::to_string(b.locks - b.paired_frees));
  if (!b.events_due.empty()) b.fail(std::to_string(b.events_due.size()) + " events never logged");
  uint32_t stat_aborted = b.dut.stat[8];
  if (stat_aborted < b.aborted_seen + b.posted_abort_logs ||
      stat_aborted > b.aborted_seen + b.posted_abort_logs + b.cancels)
    b.fail("stat_aborted " + std::to_string(stat_aborted) + " outside " +
           std::to_string(b.aborted_seen + b.posted_abort_logs) + " to " +
           std::to_string(b.aborted_seen + b.posted_abort_logs + b.cancels));

  std::printf("seed %llu events %llu lock ends %llu posted aborts %llu stat_aborted %u\n",
              (unsigned long long)seed, (unsigned long long)b.events_seen,
              (unsigned long long)b.lock_end_logs, (unsigned long long)b.posted_abort_logs,
              static_cast<uint32_t>(b.dut.stat[8]));
  std::printf("seed %llu issued %llu responses %llu locks %llu timeouts %llu refused %llu bad %llu "
              "uncorr %llu aborted %llu cancels %llu flushes %llu quiesces %llu\n",
              (unsigned long long)seed, (unsigned long long)b.issued, (unsigned long long)b.responses,
              (unsigned long long)b.locks, (unsigned long long)b.lock_timeouts,
              (unsigned long long)b.refused, (unsigned long long)b.bad,
              (unsigned long long)b.uncorr_seen, (unsigned long long)b.aborted_seen,
              (unsigned long long)b.cancels, (unsigned long long)b.flushes, (unsigned long long)b.quiesces);

  if (b.issued < 1000 || b.locks == 0 || b.refused == 0 || b.uncorr_seen == 0 || b.flushes == 0 ||
      b.quiesces == 0)
    b.fail("stimulus did not reach every case");
  if (b.posted_abort_logs == 0) b.fail("no posted write cut by a memory reset was logged");
  if (b.dut.stat[14] != 0) b.fail("read data FIFO written while full");

  if (b.errors) { std::printf("FAIL %d errors\n", b.errors); return 1; }
  std::printf("PASS\n");
  return 0;
}
