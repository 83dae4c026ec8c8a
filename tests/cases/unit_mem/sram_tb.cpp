// =====================================================================
//  sram_tb.cpp   SRAM controller testbench with pipelined SRAM model
// =====================================================================

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <map>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "Vsram_ctrl.h"
#include "verilated.h"

// =====================================================================
//  Codewords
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

// A word with a single error corrected, any other word unchanged
static Word corrected(Word w) {
  uint8_t s = check_of(w.data) ^ w.check;
  for (int j = 0; j < 64; j++)
    if (s == hsiao_column(j)) w.data ^= 1ull << j;
  for (int j = 0; j < 8; j++)
    if (s == (1u << j)) w.check ^= static_cast<uint8_t>(1u << j);
  return w;
}

// Shown on wd_word whenever no word is sent, so a word taken without
// wd_valid reaches DQ as this value
static const Word POISON{0xBAD0BAD0BAD0BAD0ull, 0x3C};

static Word flip(Word w, int bit) {
  if (bit < 64) w.data ^= 1ull << bit;
  else          w.check ^= static_cast<uint8_t>(1u << (bit - 64));
  return w;
}

// 0 clean, 1 single, 2 double or worse
static int errors_in(const Word &w) {
  uint8_t s = check_of(w.data) ^ w.check;
  if (s == 0) return 0;
  for (int j = 0; j < 72; j++) {
    uint8_t col = j < 64 ? hsiao_column(j) : static_cast<uint8_t>(1u << (j - 64));
    if (s == col) return 1;
  }
  return 2;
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

// =====================================================================
//  Bench
// =====================================================================

constexpr int      RD_LATENCY = 5;
constexpr uint32_t REGION     = 4096;

struct Bench {
  Vsram_ctrl      dut;
  std::mt19937_64 rng;
  int             errors = 0;
  uint64_t        now = 0, mem_next = 0, core_next = 1234;
  uint32_t        mem_half = 3333, core_half = 5714;
  bool            mem_high = false, core_high = false;
  uint64_t        cycle = 0;

  // SRAM array and the value every command read must return
  std::map<uint32_t, Word> sram, expect;
  std::set<uint32_t>       single_at, double_at;

  // Streams
  std::deque<Word>     write_words;      // mem side, in command order
  std::deque<Word>     sent_words;       // sent on a grant, not yet on DQ
  std::deque<Word>     read_expect;      // words rd_push must deliver
  std::deque<uint64_t> cmd_queue;        // core side, not yet accepted

  // SRAM pipeline
  struct Op { bool read; bool write; uint32_t addr; };
  std::map<uint64_t, Op>   ops;          // by cycle
  std::map<uint64_t, Word> dq_at;        // dq_in during a cycle
  std::map<uint64_t, uint32_t> resolve_at;

  // Counts
  uint64_t single_reads = 0, double_reads = 0, fixed_seen = 0, uncorr_seen = 0;
  uint64_t cmd_reads = 0, cmd_writes = 0, words_read = 0, confirms = 0;
  bool     parking = false;
  uint64_t park_from = 0, park_until = 16;
  bool     traffic = true;

  // Issue rate of back-to-back one-word commands
  bool     measuring = false, data_always = false;
  uint64_t rate_cycles = 0, rate_first = 0, rate_last = 0;

  // Scrub read spacing, with a write-back after every second read
  struct Gap { uint64_t cycles; bool written; };
  bool             spacing = false, wrote_back = false;
  uint64_t         scrub_reads = 0, last_scrub = 0;
  std::vector<Gap> gaps;

  explicit Bench(uint64_t seed) : rng(seed) {}

  int  pick(int n) { return static_cast<int>(rng() % static_cast<uint64_t>(n)); }
  bool chance(int percent) { return pick(100) < percent; }

  void fail(const std::string &what) {
    if (errors < 20)
      std::printf("FAIL cycle %llu %s\n", static_cast<unsigned long long>(cycle), what.c_str());
    errors++;
  }

  Word &cell(uint32_t addr) {
    auto it = sram.find(addr);
    if (it == sram.end()) it = sram.emplace(addr, encode(addr * 0x9E3779B97F4A7C15ull)).first;
    return it->second;
  }

  // Words never written read back clean, single errors corrected
  Word expected(uint32_t addr) {
    auto it = expect.find(addr);
    if (it != expect.end()) return it->second;
    return encode(addr * 0x9E3779B97F4A7C15ull);
  }

  // Every word of the first HOT addresses has a single error. In the
  // first phase only writes run, each to the address of the scrubber's
  // last read or one or two ahead of it, so that they meet its read and
  // its write-back in the SRAM pipeline.
  static constexpr uint32_t HOT = 256;
  uint32_t traffic_lo = 0, traffic_hi = HOT;
  bool     racing = true;
  std::deque<uint32_t> scrub_seen;

  void seed_errors() {
    for (uint32_t a = 0; a < REGION; a++) {
      Word clean = encode(a * 0x9E3779B97F4A7C15ull);
      int  kind  = a < HOT ? 0 : pick(1000);
      if (kind < 15) {
        sram[a] = flip(clean, pick(72));
        single_at.insert(a);
      } else if (kind < 20) {
        int x = pick(72), y;
        do y = pick(72); while (y == x);
        sram[a] = flip(flip(clean, x), y);
        double_at.insert(a);
        expect[a] = sram[a];
      }
    }
  }

  // One-word commands queued in the FIFO while parked, then released
  void queue_single(bool write, uint32_t addr) {
    cmd_queue.push_back((write ? 1ull : 0ull) | (static_cast<uint64_t>(addr) << 8));
    if (write) {
      Word w = encode(rng());
      write_words.push_back(w);
      expect[addr] = w;
      read_expect.push_back(Word{});
    } else {
      read_expect.push_back(expected(addr));
    }
  }

  // ---------------------------------------------------------------
  //  Command generation, in order, against the expected memory
  // ---------------------------------------------------------------
  void make_command() {
    bool     write = chance(45);
    uint32_t len   = chance(70) ? 1 + pick(4) : 1 + pick(128);
    if (racing) {
      if (scrub_seen.empty()) return;
      write = true;
      len   = 1;
    }
    if (traffic_hi - traffic_lo <= len) len = 1;
    uint32_t addr  = traffic_lo + static_cast<uint32_t>(pick(static_cast<int>(traffic_hi - traffic_lo - len)));
    if (racing) {
      addr = scrub_seen.front();
      scrub_seen.pop_front();
    }
    uint64_t data  = (write ? 1ull : 0ull) | (static_cast<uint64_t>(len - 1) << 1) |
                     (static_cast<uint64_t>(addr) << 8);
    cmd_queue.push_back(data);
    if (write) {
      for (uint32_t i = 0; i < len; i++) {
        Word w = encode(rng());
        write_words.push_back(w);
        expect[addr + i] = w;
      }
      read_expect.push_back(Word{});
      cmd_writes++;
    } else {
      for (uint32_t i = 0; i < len; i++) read_expect.push_back(expected(addr + i));
      cmd_reads++;
    }
  }

  // ---------------------------------------------------------------
  //  mem_clk edge
  // ---------------------------------------------------------------
  bool granted = false;

  void mem_edge() {
    dut.eval();

    // Outputs of this cycle
    bool     ce   = !dut.sram_ce_n;
    bool     we   = !dut.sram_we_n;
    uint32_t addr = dut.sram_addr;

    if (parking && cycle >= park_from && ce) fail("SRAM cycle while parked");
    if (parking && cycle >= park_from + RD_LATENCY - 1 && !dut.sram_oe_n)
      fail("OE# low while parked with no read in flight");
    if (!parking && cycle >= park_until && dut.sram_oe_n) fail("OE# high while not parked");
    if (dut.sram_adv_n) fail("ADV# high");

    if (ce && measuring) {
      if (rate_cycles++ == 0) rate_first = cycle;
      rate_last = cycle;
    }

    if (ce && spacing) {
      if (we) {
        wrote_back = true;
      } else {
        if (scrub_reads++ > 0) gaps.push_back(Gap{cycle - last_scrub, wrote_back});
        last_scrub = cycle;
        wrote_back = false;
        if (scrub_reads % 2 == 0) {
          uint32_t next = (addr + 1) & 0xFFFFF;
          sram[next] = flip(cell(next), pick(72));
          single_at.insert(next);
        }
      }
    }

    if (ce) {
      ops[cycle] = Op{!we, we, addr};
      if (!we) resolve_at[cycle + 2] = addr;
      if (!we && racing) scrub_seen.push_back(addr + static_cast<uint32_t>(pick(3)));
      if (we) {
        auto prev = ops.find(cycle - 1);
        if (prev != ops.end() && prev->second.read) fail("write right after a read");
      }
    }

    // Write data two cycles after its address
    auto two_back = ops.find(cycle - 2);
    bool write_due = two_back != ops.end() && two_back->second.write;
    if (dut.dq_oe != write_due) fail("dq_oe not exactly two cycles after a write");
    // Command write data in the order sent, or else a scrub write-back
    // of the corrected word
    if (write_due && dut.dq_oe) {
      uint32_t a = two_back->second.addr;
      Word     w = get(dut.dq_out);
      if (w == POISON) fail("write data taken while not offered");
      else if (!sent_words.empty() && w == sent_words.front()) sent_words.pop_front();
      else if (w != corrected(cell(a)) || errors_in(cell(a)) != 1)
        fail("write word lost, repeated or out of order");
      sram[a] = w;
    }

    // Reads resolve once every earlier write has its data in
    auto r = resolve_at.find(cycle);
    if (r != resolve_at.end()) {
      Word w = cell(r->second);
      int  e = errors_in(w);
      if (e == 1) single_reads++;
      if (e == 2) double_reads++;
      dq_at[cycle - 2 + RD_LATENCY] = w;
      resolve_at.erase(r);
    }

    // Read data stream
    if (dut.rd_push) {
      Word got = get(dut.rd_word);
      if (read_expect.empty()) {
        fail("read data with no command outstanding");
      } else {
        Word want = read_expect.front();
        read_expect.pop_front();
        if (got != want) {
          char buf[160];
          std::snprintf(buf, sizeof buf, "read word %016llx:%02x, expected %016llx:%02x",
                        static_cast<unsigned long long>(got.data), got.check,
                        static_cast<unsigned long long>(want.data), want.check);
          fail(buf);
        }
        if (want == Word{}) confirms++;
        else words_read++;
      }
    }

    // wd_ready is a grant, registered here as in the executor
    granted = dut.wd_ready;

    dut.mem_clk = 1;
    dut.eval();
    cycle++;

    // Inputs of the next cycle
    auto d = dq_at.find(cycle);
    if (d != dq_at.end()) { put(dut.dq_in, d->second); dq_at.erase(d); }
    else                  put(dut.dq_in, Word{0xDEADBEEFDEADBEEFull, 0x5A});

    bool send = granted && !write_words.empty() && (data_always || chance(85));
    dut.wd_valid = send;
    put(dut.wd_word, send ? write_words.front() : POISON);
    if (send) {
      sent_words.push_back(write_words.front());
      write_words.pop_front();
    }

    ops.erase(cycle - 8);
    dut.eval();
  }

  // ---------------------------------------------------------------
  //  core_clk edge
  // ---------------------------------------------------------------
  void core_edge() {
    dut.eval();
    if (dut.cmd_valid && dut.cmd_ready) cmd_queue.pop_front();

    if (dut.event_valid) {
      uint32_t a = dut.event_addr;
      if (dut.event_kind == 1) {
        fixed_seen++;
        if (!single_at.count(a)) fail("corrected event at an address with no single error");
      } else if (dut.event_kind == 2) {
        uncorr_seen++;
        if (!double_at.count(a)) fail("uncorrectable event at an address with no double error");
      } else {
        fail("unknown event kind");
      }
    }

    dut.core_clk = 1;
    dut.eval();

    if (traffic && cmd_queue.size() < 4 && read_expect.size() + write_words.size() < 600 &&
        (racing || chance(30)))
      make_command();
    dut.cmd_valid = !cmd_queue.empty() && chance(80);
    if (dut.cmd_valid) {
      Word w = encode(cmd_queue.front());
      put(dut.cmd_word, w);
    }
    dut.park = parking;
    dut.eval();
  }

  void step() {
    uint64_t t = std::min(mem_next, core_next);
    now = t;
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

  void run_mem_cycles(uint64_t n) {
    uint64_t stop = cycle + n;
    while (cycle < stop) step();
  }
};

// =====================================================================
//  Main
// =====================================================================

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  uint64_t seed = 1;
  for (int i = 1; i < argc; i++) {
    std::string a = argv[i];
    if (a.rfind("+seed=", 0) == 0) seed = std::stoull(a.substr(6));
  }

  Bench b(seed);
  b.seed_errors();
  b.dut.cfg_scrub_interval = 6;
  b.dut.rd_space = 1;
  b.dut.mem_rst  = 7;
  b.dut.core_rst = 7;
  b.dut.mem_srst = 1;
  b.dut.core_srst = 1;
  b.run_mem_cycles(10);
  b.dut.mem_rst  = 0;
  b.dut.core_rst = 0;
  b.dut.mem_srst = 0;
  b.dut.core_srst = 0;

  // Writes racing the scrubber on the hot words, then wider traffic
  b.dut.cfg_scrub_interval = 1;
  b.run_mem_cycles(Bench::HOT * 12);
  b.racing     = false;
  b.traffic_lo = Bench::HOT;
  b.traffic_hi = REGION / 2;
  b.dut.cfg_scrub_interval = 6;
  b.run_mem_cycles(30000);

  // Park in mid-traffic
  b.parking   = true;
  b.park_from = b.cycle + 6;
  b.run_mem_cycles(400);
  b.parking    = false;
  b.park_until = b.cycle + 6;
  b.run_mem_cycles(30000);

  // One-word commands back to back, reads, writes, then both mixed. A
  // write after a read waits one turnaround cycle. A scrub read left
  // pending by the park may take a few cycles first.
  b.traffic = false;
  for (int n = 0; n < 100 && !b.read_expect.empty(); n++) b.run_mem_cycles(100);
  b.dut.cfg_scrub_interval = 0;
  b.data_always = true;
  const char *mixes[] = {"reads", "writes", "alternating"};
  const int   limits[] = {1000, 1000, 1500};
  for (int mix = 0; mix < 3; mix++) {
    constexpr int COUNT = 400;
    b.parking   = true;
    b.park_from = b.cycle + 6;
    for (int i = 0; i < COUNT; i++) {
      bool write = mix == 1 || (mix == 2 && (i & 1));
      b.queue_single(write, Bench::HOT + static_cast<uint32_t>(b.pick(REGION / 2 - Bench::HOT)));
    }
    for (int n = 0; n < 1000 && !b.cmd_queue.empty(); n++) b.run_mem_cycles(10);
    if (!b.cmd_queue.empty()) {
      b.fail("command FIFO still full after 10,000 cycles");
      break;
    }
    b.run_mem_cycles(50);
    b.parking     = false;
    b.park_until  = b.cycle + 12;
    b.rate_cycles = 0;
    b.measuring   = true;
    for (int n = 0; n < 100 && !b.read_expect.empty(); n++) b.run_mem_cycles(100);
    b.measuring = false;
    uint64_t span = b.rate_last - b.rate_first + 1;
    std::printf("%s: %llu one-word commands in %llu cycles\n", mixes[mix],
                static_cast<unsigned long long>(b.rate_cycles), static_cast<unsigned long long>(span));
    if (b.rate_cycles != COUNT) b.fail("one-word commands lost or added");
    if (span * 1000 > static_cast<uint64_t>(limits[mix]) * COUNT + 8000)
      b.fail(std::string(mixes[mix]) + ": one-word commands slower than the issue rule");
  }
  b.data_always = false;

  // Drain, then let the scrubber finish the region
  b.traffic = false;
  for (int n = 0; n < 100 && !b.read_expect.empty(); n++) b.run_mem_cycles(100);
  if (!b.read_expect.empty())
    b.fail("read data still outstanding after the drain: " + std::to_string(b.read_expect.size()) +
           " words, " + std::to_string(b.cmd_queue.size()) + " commands, " +
           std::to_string(b.write_words.size()) + " write words");
  if (!b.write_words.empty() || !b.sent_words.empty())
    b.fail("write words left after the drain: " + std::to_string(b.write_words.size()) +
           " not sent, " + std::to_string(b.sent_words.size()) + " sent and not written");
  b.dut.cfg_scrub_interval = 2;
  b.run_mem_cycles(3 * REGION * 4);

  // Every word holds what the commands wrote, so no write-back was stale,
  // single errors are scrubbed and double errors are left alone
  uint32_t fixed = 0, wrong = 0;
  for (uint32_t a = 0; a < REGION; a++) {
    Word want = b.expected(a);
    if (b.cell(a) != want) wrong++;
    else if (b.single_at.count(a) && !b.expect.count(a)) fixed++;
  }
  if (wrong) b.fail(std::to_string(wrong) + " SRAM words differ from the command model");

  // Statistics against the SRAM model
  b.run_mem_cycles(100);
  if (b.dut.stat_sram_single != b.single_reads) b.fail("stat_sram_single differs from the model");
  if (b.dut.stat_sram_double != b.double_reads) b.fail("stat_sram_double differs from the model");
  if (b.dut.stat_scrub_fixed != b.fixed_seen + b.dut.stat_event_drop)
    b.fail("stat_scrub_fixed differs from the corrected events");
  if (b.dut.stat_sram_overflow != 0) b.fail("read data FIFO overflow counted");

  // Scrub reads with no traffic come exactly CFG6 cycles apart, and no
  // closer than the read, check and write-back steps allow. The first
  // gaps after a change are left out, as the new value may be sampled
  // torn.
  constexpr uint64_t LEAST = 12, LEAST_WRITTEN = 14;
  const uint16_t intervals[] = {255, 40, 15, 14, 13, 12, 11, 4, 3, 1};
  b.spacing = true;
  for (uint16_t interval : intervals) {
    uint64_t step = std::max<uint64_t>(interval, LEAST_WRITTEN);
    b.dut.cfg_scrub_interval = interval;
    b.run_mem_cycles(3 * step);
    b.gaps.clear();
    b.run_mem_cycles(20 * step);
    uint64_t plain = 0, written = 0, low = UINT64_MAX, high = 0;
    for (const auto &gap : b.gaps) {
      uint64_t want = std::max<uint64_t>(interval, gap.written ? LEAST_WRITTEN : LEAST);
      (gap.written ? written : plain)++;
      low  = std::min(low, gap.cycles);
      high = std::max(high, gap.cycles);
      if (gap.cycles != want)
        b.fail("CFG6 " + std::to_string(interval) + ": scrub reads " + std::to_string(gap.cycles) +
               " cycles apart, expected " + std::to_string(want));
    }
    std::printf("CFG6 %3u: scrub reads %llu to %llu cycles apart (%llu gaps, %llu with a write-back)\n",
                interval, static_cast<unsigned long long>(low), static_cast<unsigned long long>(high),
                static_cast<unsigned long long>(plain + written), static_cast<unsigned long long>(written));
    if (plain < 5 || written < 5) b.fail("CFG6 " + std::to_string(interval) + ": too few scrub reads");
  }
  b.spacing = false;

  std::printf("seed %llu reads %llu writes %llu words %llu confirms %llu single %llu "
              "double %llu fixed %u events %llu/%llu passes %u drops %u\n",
              static_cast<unsigned long long>(seed),
              static_cast<unsigned long long>(b.cmd_reads), static_cast<unsigned long long>(b.cmd_writes),
              static_cast<unsigned long long>(b.words_read), static_cast<unsigned long long>(b.confirms),
              static_cast<unsigned long long>(b.single_reads), static_cast<unsigned long long>(b.double_reads),
              fixed, static_cast<unsigned long long>(b.fixed_seen),
              static_cast<unsigned long long>(b.uncorr_seen), b.dut.stat_scrub_pass,
              b.dut.stat_event_drop);

  if (b.cmd_reads < 100 || b.cmd_writes < 100 || b.fixed_seen == 0 || b.uncorr_seen == 0 ||
      fixed == 0)
    b.fail("stimulus did not reach every case");

  if (b.errors) {
    std::printf("FAIL %d errors\n", b.errors);
    return 1;
  }
  std::printf("PASS\n");
  return 0;
}
