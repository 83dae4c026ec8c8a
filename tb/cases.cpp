// =====================================================================
//  cases.cpp   Scenarios of the top-level testbench
// =====================================================================

#include <algorithm>
#include <array>
#include <cmath>
#include <cstdio>
#include <set>

#include "Vfabric_top.h"
#include "crc32.hpp"
#include "harness.hpp"
#include "rates.hpp"

namespace tb {

using namespace fabric;

namespace {

// Statistics indices of port n at 64 n + index
constexpr int STAT_LINKRX_FCS       = 9;
constexpr int STAT_LINKRX_ECC1      = 13;
constexpr int STAT_LINKRX_ECC2      = 14;
constexpr int STAT_LINKRX_DUPLICATE = 17;
constexpr int STAT_MACTX_ECC1       = 5;
constexpr int STAT_MACTX_ECC2       = 6;
constexpr int STAT_SORTER_STALL     = 22;
constexpr int STAT_SORTER_ECC2      = 24;
constexpr int STAT_LINKTX_NAK       = 27;
constexpr int STAT_LINKTX_TIMEOUT   = 28;
constexpr int STAT_LINKTX_ECC2      = 33;
constexpr int STAT_SRAM_SINGLE      = 256 + 10;
constexpr int STAT_SRAM_DOUBLE      = 256 + 11;
constexpr int STAT_SCRUB_FIXED      = 256 + 12;

uint64_t stat_sum(Harness& h, int index) {
  uint64_t sum = 0;
  for (int p = 0; p < PORTS; p++)
    if ((h.active_ports >> p) & 1) sum += h.stat(64 * p + index);
  return sum;
}

Transaction request(uint8_t cmd, uint32_t addr, int length, uint8_t tag, std::mt19937_64& rng) {
  Transaction t;
  t.h0.cmd      = cmd;
  t.h0.len_m1   = uint8_t(length - 1);
  t.h0.addr     = addr & ADDR_MASK;
  t.h0.tag      = tag;
  t.h1.ret_addr = (uint32_t(tag) * MAX_BURST) & ADDR_MASK;
  if (cmd_has_data(cmd))
    for (int i = 0; i < length; i++) t.data.push_back(rng());
  return t;
}

// =====================================================================
//  Wire faults and stalls
// =====================================================================

struct Delayed {
  uint64_t due;
  Bytes    bytes;
};

void install_wire_faults(Harness& h, std::vector<std::deque<Delayed>>& delayed) {
  const Config& c = h.config;
  double drop_engine    = c.real("drop_to_engine_percent", 0) / 100;
  double drop_peer      = c.real("drop_to_peer_percent", 0) / 100;
  double corrupt_engine = c.real("corrupt_to_engine_percent", 0) / 100;
  double corrupt_peer   = c.real("corrupt_to_peer_percent", 0) / 100;
  double duplicate      = c.real("duplicate_percent", 0) / 100;
  double stall          = c.real("stall_percent", 0) / 100;
  uint64_t stall_cycles = uint64_t(c.real("stall_us", 20) * 87.5);
  uint64_t delay        = uint64_t(c.real("peer_delay_us", 0) * 87.5);

  auto chance = [&h](double p) { return p > 0 && std::uniform_real_distribution<double>(0, 1)(h.rng) < p; };

  for (int p = 0; p < PORTS; p++) {
    Phy& phy = *h.phys[size_t(p)];
    phy.to_engine_hook = [&h, &phy, chance, drop_engine, corrupt_engine, duplicate](Bytes& b, uint64_t) {
      if (chance(drop_engine)) return false;
      if (chance(corrupt_engine)) b[14 + h.rng() % (b.size() - 14)] ^= uint8_t(1u << (h.rng() % 8));
      if (chance(duplicate)) phy.queue_frame(b);
      return true;
    };
    phy.to_peer_hook = [&h, &delayed, p, chance, drop_peer, corrupt_peer, delay](Bytes& b, uint64_t now) {
      if (chance(drop_peer)) return false;
      if (chance(corrupt_peer)) b[14 + h.rng() % (b.size() - 14)] ^= uint8_t(1u << (h.rng() % 8));
      if (delay == 0) return true;
      delayed[size_t(p)].push_back(Delayed{now + delay, b});
      return false;
    };
  }

  h.cycle_hooks.push_back([&h, &delayed, chance, stall, stall_cycles](uint64_t now) {
    for (int p = 0; p < PORTS; p++) {
      auto& line = delayed[size_t(p)];
      while (!line.empty() && line.front().due <= now) {
        h.phys[size_t(p)]->peer->receive(line.front().bytes, now);
        line.pop_front();
      }
    }
    if (stall > 0 && now % 64 == 0)
      for (auto& phy : h.phys) {
        if (phy->hold_traffic && phy->hold_until <= now) phy->hold_traffic = false;
        if (!phy->hold_traffic && chance(stall * 64.0 / double(stall_cycles))) {
          phy->hold_traffic = true;
          phy->hold_until = now + stall_cycles;
        }
      }
  });
}

// =====================================================================
//  Common run: bring-up, traffic, drain, checks
// =====================================================================

struct Expectations {
  uint64_t peer_resends = 0, engine_resends = 0, duplicates = 0, fcs_drops = 0, seq_wrap = 0;
};

void common_expectations(Harness& h) {
  const Config& c = h.config;
  uint64_t peer_resends = 0, peer_data = 0;
  for (int p = 0; p < PORTS; p++)
    if ((h.active_ports >> p) & 1) {
      const LinkStats& s = h.phys[size_t(p)]->peer->link.stats;
      peer_resends += s.resent_nak + s.resent_timeout;
      peer_data = std::max<uint64_t>(peer_data, s.data_sent);
    }
  uint64_t engine_resends = stat_sum(h, STAT_LINKTX_NAK) + stat_sum(h, STAT_LINKTX_TIMEOUT);
  auto at_least = [&](const char* key, uint64_t value, const char* what) {
    int64_t want = c.integer(key, 0);
    h.expect(int64_t(value) >= want, std::string(what) + " " + std::to_string(value) + ", needed " +
                                         std::to_string(want));
  };
  at_least("expect_peer_resends", peer_resends, "neighbor resends");
  at_least("expect_engine_resends", engine_resends, "engine resends");
  at_least("expect_duplicates", stat_sum(h, STAT_LINKRX_DUPLICATE), "duplicates dropped by the engine");
  at_least("expect_fcs_drops", stat_sum(h, STAT_LINKRX_FCS), "FCS drops in the engine");
  at_least("expect_data_frames", peer_data, "DATA frames sent by one neighbor");
  at_least("expect_credit_words", uint64_t(h.scoreboard->most_credit_words),
           "most response words outstanding against the neighbor's credits");
  h.expect(stat_sum(h, STAT_SORTER_STALL) == 0,
           "sorter stalls " + std::to_string(stat_sum(h, STAT_SORTER_STALL)) + " (credit rule broken)");
}

void report(Harness& h) {
  Scoreboard& s = *h.scoreboard;
  std::printf("    ");
  if (!h.netlist) {
    Signal& heads = h.signals.find("fabric_top", "q_head_valid");
    Signal& avail = h.signals.find("fabric_top", "rsp_avail");
    std::printf(" queue heads");
    for (uint32_t i = 0; i < 8; i++) std::printf(" %llu", (unsigned long long)heads.get(i));
    std::printf(", rsp_avail");
    for (uint32_t i = 0; i < 4; i++) std::printf(" %llu", (unsigned long long)avail.get(i));
    std::printf(",");
  }
  std::printf(" reference queued");
  for (int p = 0; p < PORTS; p++)
    std::printf(" %zu/%zu", s.engine.queued(p, 0), s.engine.queued(p, 1));
  std::printf("\n");
  for (int p = 0; p < PORTS; p++) {
    const LinkStats& ls = s.engine.link(p).stats;
    std::printf("     reference port %d: frames %llu accepted %llu delivered %llu wrong epoch %llu duplicate %llu\n", p,
                (unsigned long long)ls.rx_frames, (unsigned long long)ls.rx_accepted,
                (unsigned long long)ls.rx_delivered, (unsigned long long)ls.rx_wrong_epoch,
                (unsigned long long)ls.rx_duplicate);
  }
  std::printf("     cycles %llu, responses checked %llu, aborted %llu, stale %llu, SRAM writes checked %llu, "
              "scrub %llu, lost %llu, resends checked %llu, read-space retries %llu\n",
              (unsigned long long)h.now(), (unsigned long long)s.responses_checked,
              (unsigned long long)s.responses_aborted, (unsigned long long)s.stale_accepted,
              (unsigned long long)s.sram_writes_checked, (unsigned long long)s.scrub_writes,
              (unsigned long long)s.lost_writes, (unsigned long long)s.resends_checked,
              (unsigned long long)s.read_space_retries);
  for (int p = 0; p < PORTS; p++) {
    std::printf("     port %d statistics:", p);
    for (int i = 0; i < 36; i++) std::printf(" %u", h.stat(64 * p + i));
    std::printf("\n");
  }
  for (int p = 0; p < PORTS; p++) {
    const Phy& phy = *h.phys[size_t(p)];
    const PeerStats& ps = phy.peer->stats;
    std::printf("     port %d: frames in %llu out %llu, packed %llu/%llu, issued %llu/%llu, responses %llu\n", p,
                (unsigned long long)phy.frames_to_engine, (unsigned long long)phy.frames_to_peer,
                (unsigned long long)ps.packed[0], (unsigned long long)ps.packed[1],
                (unsigned long long)s.issued[p][0], (unsigned long long)s.issued[p][1],
                (unsigned long long)ps.responses);
  }
}

// Traffic runs until every active neighbor has sent its requests
void run_requests(Harness& h) {
  uint64_t requests = uint64_t(h.config.integer("requests", 200));
  h.run_until(
      [&] {
        for (int p = 0; p < PORTS; p++)
          if ((h.active_ports >> p) & 1) {
            const PeerStats& s = h.phys[size_t(p)]->peer->stats;
            if (s.packed[0] + s.packed[1] < requests) return false;
          }
        return true;
      },
      h.config.real("traffic_timeout_us", 6000) * US, "the neighbors to send their requests");
}

int traffic(Harness& h) {
  std::vector<std::deque<Delayed>> delayed(PORTS);
  h.start();
  if (!h.wait_ports_up(h.active_ports, h.config.real("up_timeout_us", 6000) * US)) return h.failures();
  install_wire_faults(h, delayed);
  run_requests(h);
  h.drain(h.config.real("drain_timeout_us", 3000) * US);
  for (auto& phy : h.phys) phy->to_engine_hook = phy->to_peer_hook = nullptr;
  common_expectations(h);
  h.final_checks();
  report(h);
  return h.failures();
}

// =====================================================================
//  DR-03: held window, resend with a flipped sequence bit and bad FCS
// =====================================================================

int dr03(Harness& h) {
  h.start();
  if (!h.wait_ports_up(h.active_ports, 6000 * US)) return h.failures();

  // Port 0: drop the first send of one DATA frame, then corrupt the
  // sequence field of its first resend without fixing the FCS.
  Phy& phy = *h.phys[0];
  int target = -1, resends = 0, later = 0;
  uint64_t corrupted_at = 0;
  phy.to_engine_hook = [&](Bytes& b, uint64_t now) {
    LinkParse parse = parse_frame(b);
    if (parse.check != LinkCheck::ok || parse.frame.hdr0.ftype != FT_DATA) return true;
    int seq = parse.frame.hdr0.seq;
    if (target < 0 && seq >= 16) {
      target = seq;
      return false;
    }
    if (seq == target && resends++ == 0) {
      b[ETH_HDR + 2] ^= 0x01;
      corrupted_at = now;
      return true;
    }
    if (target >= 0 && seq_diff(uint8_t(seq), uint8_t(target)) < 16 && seq != target) later++;
    return true;
  };
  run_requests(h);
  h.drain(4000 * US);
  h.expect(target >= 0, "no DATA frame reached sequence 16");
  h.expect(resends >= 2, "the lost frame was resent " + std::to_string(resends) + " times, needed 2");
  h.expect(later >= 1, "no frame was held behind the lost one");
  h.expect(h.stat(STAT_LINKRX_FCS) >= 1, "the corrupted resend was not counted as an FCS drop");
  h.note("DR-03 target seq " + std::to_string(target) + " corrupted at cycle " + std::to_string(corrupted_at) +
         ", frames held " + std::to_string(later));
  common_expectations(h);
  h.final_checks();
  report(h);
  return h.failures();
}

// =====================================================================
//  DR-04: the CONTROL frame with the credit release is lost
// =====================================================================

int dr04(Harness& h) {
  h.start();
  if (!h.wait_ports_up(h.active_ports, 6000 * US)) return h.failures();
  uint64_t keepalive = uint64_t(h.config.integer("cfg_keepalive", 875));
  uint64_t limit = uint64_t(h.config.integer("resume_limit_cycles", 875 + 600));

  // Port 0 sends 128-word writes until its request credits run out.
  Phy& phy = *h.phys[0];
  Peer& peer = *phy.peer;
  uint16_t last_release = 0;
  bool armed = false, dropped = false;
  uint64_t dropped_at = 0, resumed_at = 0;
  phy.to_peer_hook = [&](Bytes& b, uint64_t now) {
    LinkParse parse = parse_frame(b);
    if (parse.check != LinkCheck::ok) return true;
    const LinkFrame& f = parse.frame;
    uint16_t release = f.hdr1.credit_req;
    bool changed = release != last_release && f.hdr0.ftype == FT_CONTROL;
    last_release = release;
    if (!armed && peer.link.credits(VC_REQUEST) < 130 && peer.link.outstanding() == 0) armed = true;
    if (armed && !dropped && changed) {
      dropped = true;
      dropped_at = now;
      return false;
    }
    return true;
  };
  phy.to_engine_hook = [&](Bytes& b, uint64_t now) {
    LinkParse parse = parse_frame(b);
    if (dropped && !resumed_at && parse.check == LinkCheck::ok && parse.frame.hdr0.ftype == FT_DATA)
      resumed_at = now;
    return true;
  };
  run_requests(h);
  h.drain(4000 * US);
  h.expect(dropped, "no CONTROL frame with a credit release was caught while the sender was blocked");
  if (dropped) {
    h.expect(resumed_at != 0, "the sender never resumed after the lost release");
    uint64_t wait = resumed_at - dropped_at;
    h.note("DR-04 release lost at cycle " + std::to_string(dropped_at) + ", sender resumed after " +
           std::to_string(wait) + " cycles");
    h.expect(!resumed_at || wait <= limit,
             "sender resumed " + std::to_string(wait) + " cycles after the lost release, keepalive " +
                 std::to_string(keepalive));
  }
  common_expectations(h);
  h.final_checks();
  report(h);
  return h.failures();
}

// =====================================================================
//  DR-13: a posted write and sixteen one-word reads per frame
// =====================================================================

int dr13(Harness& h) {
  h.start();
  if (!h.wait_ports_up(h.active_ports, 6000 * US)) return h.failures();
  double measure_us = h.config.real("measure_us", 200);
  double warmup_us  = h.config.real("warmup_us", 50);
  double target     = h.config.real("target_mps", 1.48);

  std::mt19937_64 rng(h.seed);
  for (auto& phy : h.phys) phy->peer->stop_generation();
  // Tags run round the 256 values, and at most 216 reads are open. The
  // next group is queued only when the neighbor has packed the last one,
  // because its open frame is also empty while it waits for credits.
  bool feeding = true;
  int next_tag[PORTS] = {};
  uint64_t queued[PORTS] = {}, packed_before[PORTS] = {};
  for (int p = 0; p < PORTS; p++) packed_before[p] = h.phys[size_t(p)]->peer->stats.packed[VC_REQUEST];
  h.cycle_hooks.push_back([&](uint64_t) {
    if (!feeding) return;
    for (int p = 0; p < PORTS; p++) {
      if (!((h.active_ports >> p) & 1)) continue;
      Peer& peer = *h.phys[size_t(p)]->peer;
      if (peer.stats.packed[VC_REQUEST] - packed_before[p] < queued[p] || peer.outstanding() > 200) continue;
      queued[p] += 17;
      uint32_t base = AddressPlan::request_base(p);
      Transaction w = request(CMD_WR, base + uint32_t(rng() % 0x1000), 1, 0, rng);
      w.h1.ret_addr = 0;
      peer.enqueue(w);
      for (int i = 0; i < 16; i++)
        peer.enqueue(request(CMD_RD, base + 0x2000 + uint32_t(rng() % 0x1000), 1, uint8_t(next_tag[p]++), rng));
    }
  });

  h.run_for(warmup_us * US);
  uint64_t start[PORTS];
  for (int p = 0; p < PORTS; p++) start[p] = h.phys[size_t(p)]->peer->stats.responses;
  h.run_for(measure_us * US);
  for (int p = 0; p < PORTS; p++) {
    if (!((h.active_ports >> p) & 1)) continue;
    double rate = double(h.phys[size_t(p)]->peer->stats.responses - start[p]) / measure_us;
    char text[160];
    std::snprintf(text, sizeof text, "DR-13 port %d: %.3f M responses/s (target %.2f)", p, rate, target);
    std::printf("     %s\n", text);
    h.expect(rate >= target, text);
  }
  feeding = false;
  h.drain(3000 * US);
  h.final_checks();
  report(h);
  return h.failures();
}

// =====================================================================
//  Sustained rates: line rate per port, memory traffic, DR-01
// =====================================================================

int rates(Harness& h) {
  h.start();
  if (!h.wait_ports_up(h.active_ports, 6000 * US)) return h.failures();
  double warmup_us  = h.config.real("warmup_us", 100);
  double measure_us = h.config.real("measure_us", 300);

  // Reads and posted writes in strict turn, queued by the testbench in
  // place of the generator, whose random order leaves runs of reads that
  // the outbound wire cannot clear within the window
  struct Turn { uint64_t queued = 0; uint8_t tag = 0; };
  std::array<Turn, PORTS> turns{};
  std::mt19937_64 turn_rng(h.seed + 11);
  int turn_words   = int(h.config.integer("burst_min", MAX_BURST));
  size_t turn_depth = size_t(h.config.integer("backlog", 16));
  bool turning = h.config.integer("alternate", 0) != 0;
  if (turning) {
    for (int p = 0; p < PORTS; p++) {
      Peer& peer = *h.phys[size_t(p)]->peer;
      peer.stop_generation();
      turns[size_t(p)].queued = peer.stats.packed[0] + peer.stats.packed[1];
    }
    h.cycle_hooks.push_back([&](uint64_t) {
      for (int p = 0; turning && p < PORTS; p++) {
        Peer& peer = *h.phys[size_t(p)]->peer;
        Turn& turn = turns[size_t(p)];
        while (turn.queued - peer.stats.packed[0] - peer.stats.packed[1] < turn_depth) {
          uint32_t words = AddressPlan::REQUEST_WORDS - uint32_t(turn_words) + 1;
          uint32_t addr  = AddressPlan::request_base(p) + uint32_t(turn_rng() % words);
          bool read = turn.queued % 2 == 0;
          peer.enqueue(request(read ? CMD_RD : CMD_WR, addr, turn_words, turn.tag, turn_rng));
          if (read) turn.tag++;
          turn.queued++;
        }
      }
    });
  }

  // Payload words of first sends in each direction, by channel
  struct Count { uint64_t in = 0, out = 0, responses_in = 0, wire_in = 0, wire_out = 0; };
  std::array<Count, PORTS> counts{};
  // A DATA frame counts once, when it carries the next sequence number of
  // its epoch. Resends and frames after a lost one are not counted.
  struct Next { int epoch = -1; uint8_t seq = 0; };
  std::array<Next, PORTS> next_in{}, next_out{};
  auto first_send = [](Next& next, const LinkHdr0& h0) {
    if (h0.epoch != next.epoch) {
      next.epoch = h0.epoch;
      next.seq   = h0.seq;
    }
    if (h0.seq != next.seq) return false;
    next.seq = uint8_t(next.seq + 1);
    return true;
  };
  bool measuring = false;
  RateProbe probe(h);
  for (int p = 0; p < PORTS; p++) {
    h.phys[size_t(p)]->to_engine_hook = [&, p](Bytes& b, uint64_t) {
      if (measuring) counts[size_t(p)].wire_in += b.size() + PREAMBLE_BYTES + 1 + IFG_BYTES;
      LinkParse parse = parse_frame(b);
      bool data = parse.check == LinkCheck::ok && parse.frame.hdr0.ftype == FT_DATA;
      bool first = measuring && data && first_send(next_in[size_t(p)], parse.frame.hdr0);
      probe.frame_in(p, b, first || !data);
      if (!first) return true;
      Split split = split_payload(parse.frame.payload);
      for (const Transaction& t : split.transactions) {
        counts[size_t(p)].in += t.data.size();
        if (t.h0.cmd == CMD_RESP_RD) counts[size_t(p)].responses_in += t.data.size();
      }
      return true;
    };
    h.phys[size_t(p)]->to_peer_hook = [&, p](Bytes& b, uint64_t) {
      if (measuring) counts[size_t(p)].wire_out += b.size() + PREAMBLE_BYTES + 1 + IFG_BYTES;
      LinkParse parse = parse_frame(b);
      bool data = parse.check == LinkCheck::ok && parse.frame.hdr0.ftype == FT_DATA;
      bool first = measuring && data && first_send(next_out[size_t(p)], parse.frame.hdr0);
      probe.frame_out(p, b, first || !data);
      if (!first) return true;
      for (const Transaction& t : split_payload(parse.frame.payload).transactions)
        counts[size_t(p)].out += t.data.size();
      return true;
    };
  }

  h.run_for(warmup_us * US);
  measuring = true;
  probe.counting(true);
  uint64_t sram_start = h.sram->reads + h.sram->writes;
  h.run_for(measure_us * US);
  measuring = false;
  probe.counting(false);
  double memory = double(h.sram->reads + h.sram->writes - sram_start) * 8 / measure_us;

  auto check = [&](const char* key, double value, const std::string& what) {
    char text[200];
    double target = h.config.real(key, 0);
    std::snprintf(text, sizeof text, "%s %.1f MB/s (target %.1f)", what.c_str(), value, target);
    std::printf("     %s\n", text);
    if (target > 0) h.expect(value >= target, text);
  };
  for (int p = 0; p < PORTS; p++) {
    if (!((h.active_ports >> p) & 1)) continue;
    std::string port = "port " + std::to_string(p);
    check("target_in_mbps", double(counts[size_t(p)].in) * 8 / measure_us, port + " payload in");
    check("target_out_mbps", double(counts[size_t(p)].out) * 8 / measure_us, port + " payload out");
    check("target_response_mbps", double(counts[size_t(p)].responses_in) * 8 / measure_us,
          port + " response channel in");
    std::printf("     %s wire in %.1f %%, out %.1f %% of 125 MB/s\n", port.c_str(),
                double(counts[size_t(p)].wire_in) / measure_us / 1.25,
                double(counts[size_t(p)].wire_out) / measure_us / 1.25);
  }
  check("target_memory_mbps", memory, "SRAM reads plus writes");
  probe.print(measure_us);
  for (auto& phy : h.phys) phy->to_engine_hook = phy->to_peer_hook = nullptr;
  turning = false;
  h.drain(h.config.real("drain_timeout_us", 4000) * US);
  common_expectations(h);
  h.final_checks();
  report(h);
  return h.failures();
}

// =====================================================================
//  DR-02 and the two exclusive reads of one port
// =====================================================================

int exclusive(Harness& h, bool two_reads) {
  h.start();
  if (!h.wait_ports_up(h.active_ports, 6000 * US)) return h.failures();
  std::mt19937_64 rng(h.seed + 5);
  Peer& holder = *h.phys[0]->peer;
  Peer& other  = *h.phys[1]->peer;
  uint32_t shared = AddressPlan::SHARED_BASE;

  // Quiet the generators on the two ports so the tags are ours
  holder.stop_generation();
  other.stop_generation();
  h.run_until([&] { return holder.quiet() && other.quiet(); }, 1000 * US, "ports 0 and 1 to go quiet");

  holder.enqueue(request(CMD_RDEX, shared, 2, 1, rng));
  if (two_reads) holder.enqueue(request(CMD_RDEX, shared + 4, 1, 2, rng));
  for (int i = 0; i < 4; i++)
    holder.enqueue(request(CMD_WR, AddressPlan::request_base(0) + 0x100 + 8 * uint32_t(i), 4, 0, rng));

  // Writer on port 1 while the lock is held
  bool queued = false;
  uint64_t lock_taken = 0, lock_released = 0, writer_issued = 0, holder_writes_locked = 0;
  int bad_cmd = 0;
  h.scoreboard->on_issue = [&](int port, const Execution& ex, const Lock& before, uint64_t now) {
    const TxnHdr0& r = ex.request.h0;
    if (ex.lock_event == LockEvent::taken && !lock_taken) lock_taken = now;
    if (ex.lock_event == LockEvent::released) lock_released = now;
    if (port == 1 && r.cmd == CMD_WR && r.addr == shared) writer_issued = now;
    if (port == 0 && r.cmd == CMD_WR && !r.excl && before.held && before.port == 0) holder_writes_locked++;
    if (port == 0 && r.cmd == CMD_RDEX && ex.response && ex.response->h0.status == ST_BAD_CMD) bad_cmd++;
  };
  // The paired write is held back at the neighbor until the writer has
  // waited at its queue head for 20 us, so the two really meet.
  uint64_t writer_waiting = 0;
  h.cycle_hooks.push_back([&](uint64_t now) {
    if (h.scoreboard->engine.lock().held && h.scoreboard->engine.lock().port == 0 && !queued) {
      Transaction w = request(CMD_WR, shared, 2, 0, rng);
      w.h1.ret_addr = 0;
      other.enqueue(w);
      queued = true;
      h.phys[0]->hold_traffic = true;
    }
    if (queued && !writer_waiting && h.scoreboard->engine.queued(1, 0) > 0) writer_waiting = now;
    if (writer_waiting && now > writer_waiting + 1750) h.phys[0]->hold_traffic = false;
  });
  h.drain(3000 * US);

  h.note("lock taken at cycle " + std::to_string(lock_taken) + ", released " + std::to_string(lock_released) +
         ", writer on port 1 issued " + std::to_string(writer_issued) + ", writer queued from " +
         std::to_string(writer_waiting));
  h.expect(lock_taken != 0, "the exclusive read never took the lock");
  h.expect(lock_released > lock_taken, "the paired write never released the lock");
  h.expect(writer_issued > lock_released, "the other port's overlapping write was not held behind the lock");
  h.expect(!h.scoreboard->engine.lock().held, "a lock is still held at the end");
  h.expect(holder.stats.increments_done >= 1, "no paired write completed");
  h.expect(holder.stats.lock_refused == 0, "the paired write was refused");
  h.expect(holder_writes_locked >= 1, "no posted write of the holder ran while the lock was held");
  if (two_reads) h.expect(bad_cmd == 1, "second exclusive read answered " + std::to_string(bad_cmd) +
                                            " times with ST_BAD_CMD, expected once");
  h.final_checks();
  report(h);
  return h.failures();
}

// =====================================================================
//  Single-domain reset in mid-traffic (DR-08)
// =====================================================================

int domain_reset(Harness& h) {
  std::vector<std::deque<Delayed>> delayed(PORTS);
  h.start();
  if (!h.wait_ports_up(h.active_ports, 6000 * US)) return h.failures();
  install_wire_faults(h, delayed);
  std::string domain = h.config.text("domain", "mem");
  int bit = domain == "core" ? 0 : domain == "mem" ? 1 : domain == "tx" ? 2 : 3 + int(domain.back() - '0');
  h.scoreboard->allow_aborted = true;

  h.run_for(h.config.real("reset_after_us", 150) * US);

  // A frame waits at the PHY of an rx domain reset and leaves at the
  // first receive cycle after the release.
  Signal& mem_rst = h.signals.find("fabric_top", "mem_rst");
  Signal& tx_rst  = h.signals.find("fabric_top", "tx_rst");
  int rx_port = bit >= 3 ? bit - 3 : -1;
  if (rx_port >= 0) h.phys[size_t(rx_port)]->hold_traffic = true;

  uint64_t asserted = 0, released = 0;
  bool was = false;
  h.cycle_hooks.push_back([&](uint64_t now) {
    bool in_reset = bit == 0   ? h.core_rst_sig->get() != 0
                    : bit == 1 ? mem_rst.get() != 0
                    : bit == 2 ? tx_rst.get() != 0
                               : h.rx_rst_sig->get(uint32_t(rx_port)) != 0;
    if (in_reset && !was) asserted = now;
    if (!in_reset && was) {
      released = now;
      if (rx_port >= 0) h.phys[size_t(rx_port)]->hold_traffic = false;
    }
    was = in_reset;
  });

  // Commands still queued for the memory domain may be ended without a
  // trace once the quiesce starts
  if (bit <= 1) h.scoreboard->writes_uncertain();
  h.write_reg(0x0006, 1u << bit);
  h.run_until([&] { return released != 0; }, 500 * US, "the domain reset to end");
  if (bit <= 1) h.scoreboard->writes_uncertain();
  h.run_for(5 * US);
  if (bit <= 1) h.scoreboard->resolve_lost(h.sram->memory);
  uint32_t status = h.read_reg(0x0001);
  h.expect(((status >> 12) & 0x7F) == 0, "STATUS shows a domain reset still running");
  h.note(domain + " reset from cycle " + std::to_string(asserted) + " to " + std::to_string(released));

  if (bit == 0)
    h.wait_ports_up(h.active_ports, 3000 * US);
  h.run_for(h.config.real("after_us", 200) * US);
  h.drain(3000 * US);
  for (auto& phy : h.phys) phy->to_engine_hook = phy->to_peer_hook = nullptr;
  h.expect(asserted != 0 && released > asserted, "the " + domain + " domain was never reset");

  uint64_t status_errors = 0;
  for (auto& phy : h.phys) status_errors += phy->peer->stats.status_errors;
  h.expect(status_errors == h.scoreboard->responses_aborted,
           "neighbors saw " + std::to_string(status_errors) + " error responses, aborted " +
               std::to_string(h.scoreboard->responses_aborted));
  h.final_checks();
  report(h);
  return h.failures();
}

// =====================================================================
//  SB-1, SB-2: frames around a receive or core reset
// =====================================================================

// Everything is placed in byte times on the receive pins of the port. A
// burst is one stretch of RX_DV, preamble and SFD included, and a span
// ends one byte after its last byte.
struct Span {
  uint64_t first, last;
};

struct RxWatch {
  std::vector<Span> bursts, holds, rx_resets, core_resets;
  bool     hold_on = false, rx_on = false, core_on = false;
  uint64_t hold_from = 0, rx_from = 0, core_from = 0;
  uint64_t asserted = 0, released = 0, release_byte = 0;
  uint64_t unit_events = 0, unit_checks = 0;
};

struct Bounds {
  uint64_t low = 0, high = 0, at_sfd = 0;
};

bool span_touches(const std::vector<Span>& spans, uint64_t first, uint64_t last, bool open_end) {
  for (const Span& s : spans)
    if (first < s.last && last > s.first) return true;
  return open_end;
}

bool span_holds(const std::vector<Span>& spans, uint64_t first, uint64_t last, bool open_from, uint64_t from) {
  for (const Span& s : spans)
    if (first >= s.first && last <= s.last) return true;
  return open_from && first >= from;
}

// The receive FIFO refuses a frame if it holds at the SFD or when a word
// is due. The MAC meets the SFD two byte times after the pins, and a word
// 24 + 8 k byte times after the SFD. A burst that meets an rx reset is cut
// or discarded uncounted, and a refusal while the core domain is in reset
// is not counted, because the crossing passes no event then. Placements
// closer than the margin to an edge count either way.
Bounds refused_frames(const RxWatch& w, uint64_t from, uint64_t to) {
  constexpr uint64_t MARGIN = 5, CROSSING = 10;
  Bounds out;
  for (const Span& burst : w.bursts) {
    if (burst.first < from || burst.first >= to) continue;
    std::vector<uint64_t> due = {burst.first + 9};
    int64_t body = int64_t(burst.last - burst.first) - 8 - ETH_HDR;
    int64_t words = body > 0 ? std::min<int64_t>((body + 7) / 8, 193) : 0;
    for (int64_t k = 1; k <= words; k++) due.push_back(burst.first + 8 + ETH_HDR + 8 * uint64_t(k) + 2);
    bool cut = span_touches(w.rx_resets, burst.first - MARGIN, burst.last + MARGIN, w.rx_on);
    bool certain = false, possible = false, sfd = false;
    for (uint64_t d : due) {
      possible = possible || span_touches(w.holds, d - MARGIN, d + MARGIN, w.hold_on);
      bool held = !cut && span_holds(w.holds, d - MARGIN, d + MARGIN, w.hold_on, w.hold_from) &&
                  !span_touches(w.core_resets, d - MARGIN, d + CROSSING + MARGIN, w.core_on);
      if (held && d == due.front()) sfd = true;
      certain = certain || held;
    }
    out.low += certain;
    out.high += possible;
    out.at_sfd += sfd;
  }
  return out;
}

int rx_release(Harness& h) {
  h.start();
  if (!h.wait_ports_up(h.active_ports, 6000 * US)) return h.failures();
  const Config& c = h.config;
  int  port  = int(c.integer("port", 1));
  bool core  = c.text("domain", "rx") == "core";
  int  bit   = core ? 0 : 3 + port;
  int  limit = int(c.integer("reset_limit", 300));
  Phy& phy   = *h.phys[size_t(port)];
  std::string name = "port " + std::to_string(port);
  Signal& hold   = h.signals.find("g_port[" + std::to_string(port) + "].link", "fifo_wr_hold");
  Signal& events = h.signals.find("fabric_top", "stat_event");
  h.scoreboard->allow_aborted = true;

  // Minimum frames with a good FCS and a foreign EtherType, which the link
  // receiver drops as length errors. The body starts with non-preamble
  // bytes and holds a preamble run with an SFD, so a receiver that took a
  // running burst for a new one would count a preamble error or store a
  // false frame.
  Bytes frame(DEST_MAC.begin(), DEST_MAC.end());
  frame.insert(frame.end(), SRC_MAC.begin(), SRC_MAC.end());
  frame.push_back(0x08);
  frame.push_back(0x00);
  for (int i = 0; i < 46; i++) frame.push_back(i < 10 ? 0xA3 : i < 17 ? 0x55 : i == 17 ? 0xD5 : uint8_t(i));
  Bytes longer = frame;
  longer.push_back(0x5A);
  for (Bytes* f : {&frame, &longer}) {
    uint32_t fcs = crc32(f->data(), f->size());
    for (int i = 0; i < 4; i++) f->push_back(uint8_t(fcs >> (8 * i)));
  }
  const int SLOT = PREAMBLE_BYTES + 1 + int(frame.size()) + IFG_BYTES;

  RxWatch  w;
  bool     streaming = false, longer_first = false;
  uint64_t stream_from = 0;
  phy.on_burst = [&w](uint64_t first, uint64_t bytes) { w.bursts.push_back(Span{first, first + bytes}); };
  h.cycle_hooks.push_back([&](uint64_t now) {
    uint64_t b = phy.rx_bytes;
    bool hold_now = hold.get() & 1, rx_now = h.rx_reset(port), core_now = h.core_rst_sig->get() != 0;
    if (hold_now != w.hold_on) {
      if (hold_now) w.hold_from = b;
      else w.holds.push_back(Span{w.hold_from, b + 1});
    }
    if (rx_now != w.rx_on) {
      if (rx_now) {
        w.rx_from  = b;
        w.asserted = now;
      } else {
        w.rx_resets.push_back(Span{w.rx_from, b + 1});
        w.released     = now;
        w.release_byte = b;
      }
    }
    // The event registers of the core units are cleared by srst, which
    // follows the reset chains by a cycle, so the check starts one cycle
    // after the assertion.
    if (core_now && w.core_on) {
      w.unit_checks++;
      for (uint32_t p = 0; p < PORTS; p++)
        if (events.get(p)) w.unit_events++;
    }
    if (core_now && !w.core_on) {
      w.core_from = b;
      w.asserted  = now;
    }
    if (!core_now && w.core_on) {
      w.core_resets.push_back(Span{w.core_from, b + 1});
      w.released = now;
    }
    w.hold_on = hold_now;
    w.rx_on   = rx_now;
    w.core_on = core_now;
    if (streaming && now >= stream_from && phy.rx_idle()) {
      phy.queue_frame(longer_first ? longer : frame);
      longer_first = false;
    }
  });

  auto counters = [&] {
    return std::array<uint32_t, 3>{h.stat(64 * port), h.stat(64 * port + 1), h.stat(64 * port + 9)};
  };
  auto settle = [&] {
    streaming = false;
    h.run_until([&] { return phy.rx_idle() && !w.hold_on; }, 200 * US, "the line to go idle");
    h.run_for(2 * US);
  };

  std::array<uint32_t, 3> start = counters(), last = start;
  uint64_t refused_at_sfd = 0, resets = 0;
  Bounds   total;

  // One reset and its check of the counters
  auto check_reset = [&](uint64_t first_byte, const std::string& what) {
    std::array<uint32_t, 3> now = counters();
    Bounds expect = refused_frames(w, first_byte, phy.rx_bytes);
    uint32_t aborts = now[0] - last[0];
    h.expect(now[1] == last[1], name + " " + what + ": preamble errors rose by " + std::to_string(now[1] - last[1]));
    h.expect(now[2] == last[2], name + " " + what + ": FCS drops rose by " + std::to_string(now[2] - last[2]));
    h.expect(aborts >= expect.low && aborts <= expect.high,
             name + " " + what + ": rx aborts rose by " + std::to_string(aborts) + ", frames refused " +
                 std::to_string(expect.low) + " to " + std::to_string(expect.high));
    total.low += expect.low;
    total.high += expect.high;
    refused_at_sfd += expect.at_sfd;
    last = now;
    resets++;
  };

  if (!core) {
    // The release point is swept across a frame slot. The sequence steps
    // on 16-cycle passes, so a write started at the same phase of a pass
    // is released the same number of cycles later. The stream starts one
    // slot and the wanted position ahead of the release, and the error
    // measured at the last release corrects the next start. A core cycle
    // is 1.43 byte times, so a first frame one byte longer gives the byte
    // in between.
    phy.hold_traffic = true;
    std::vector<bool> covered(size_t(SLOT), false);
    int      covered_count = 0, target = -1;
    double   estimate = -1, correction = 0, bytes_per_cycle = CORE_PERIOD / GIG_PERIOD;
    uint64_t pass_phase = 0;
    for (int i = 0; i < limit && covered_count < SLOT; i++) {
      do target = (target + 1) % SLOT; while (covered[size_t(target)]);
      settle();
      if (pass_phase)
        while ((h.now() - pass_phase) % 16 != 0) h.run_cycles(1);
      uint64_t write_at = h.now(), first_byte = phy.rx_bytes;
      double   lead   = target + SLOT + correction;
      double   cycles = std::ceil(lead / bytes_per_cycle);
      longer_first = cycles * bytes_per_cycle - lead >= 0.5;
      stream_from  = estimate > cycles ? write_at + uint64_t(estimate - cycles) : write_at;
      streaming    = true;
      w.released   = 0;
      h.write_reg(0x0006, 1u << bit);
      if (!h.run_until([&] { return w.released > write_at; }, 100 * US, "the rx reset to end")) break;
      estimate   = double(w.released - write_at);
      pass_phase = w.asserted;

      // Position of the release in the frame slot: the byte on the pins
      // when it was seen, counted from the first preamble byte of the last
      // burst started
      uint64_t started = phy.burst_start;
      if (started >= first_byte && w.release_byte > started) {
        int position = int(std::min<uint64_t>(w.release_byte - 1 - started, uint64_t(SLOT - 1)));
        if (!covered[size_t(position)]) covered_count++;
        covered[size_t(position)] = true;
        int error = (position - target + SLOT + SLOT / 2) % SLOT - SLOT / 2;
        correction = std::clamp(correction - error / 2.0, -8.0, 8.0);
      }
      h.run_cycles(uint64_t(4 * SLOT / bytes_per_cycle));
      settle();
      check_reset(first_byte, "reset " + std::to_string(i));
    }
    std::string missing;
    for (int p = 0; p < SLOT; p++)
      if (!covered[size_t(p)]) missing += " " + std::to_string(p);
    h.expect(missing.empty(), name + ": release never placed at slot bytes" + missing);
    h.note(std::to_string(resets) + " rx resets, release at " + std::to_string(covered_count) + " of " +
           std::to_string(SLOT) + " slot bytes");
    phy.hold_traffic = false;
  } else {
    // Core resets at random times in the stream, with the neighbor's own
    // frames between the stream frames, as the link restarts after each
    int count = int(c.integer("resets", 4));
    std::mt19937_64 rng(h.seed + 31);
    for (int i = 0; i < count; i++) {
      uint64_t first_byte = phy.rx_bytes;
      stream_from = h.now();
      streaming   = true;
      h.run_cycles(200 + rng() % 2000);
      w.released = 0;
      uint64_t write_at = h.now();
      h.write_reg(0x0006, 1u << bit);
      if (!h.run_until([&] { return w.released > write_at; }, 100 * US, "the core reset to end")) break;
      h.wait_ports_up(h.active_ports, 3000 * US);
      h.run_for(20 * US);
      settle();
      check_reset(first_byte, "core reset " + std::to_string(i));
    }
    h.expect(w.unit_checks > 0 && w.unit_events == 0,
             std::to_string(w.unit_events) + " event pulses from the core units in " +
                 std::to_string(w.unit_checks) + " cycles of core reset");
    h.note(std::to_string(resets) + " core resets, " + std::to_string(w.unit_checks) +
           " cycles of core reset watched for unit events");
  }

  // After an rx reset the FIFO holds through RELEASE with the MAC running.
  // In a core reset it holds while the core domain is in reset, when the
  // crossing passes no event, so a refusal there may go uncounted.
  if (core)
    h.expect(total.high > 0, name + ": no frame met the receive FIFO hold of a core reset");
  else
    h.expect(refused_at_sfd > 0, name + ": no SFD fell while the receive FIFO was held");
  h.note("rx aborts " + std::to_string(last[0] - start[0]) + ", frames refused " + std::to_string(total.low) +
         " to " + std::to_string(total.high) + ", " + std::to_string(refused_at_sfd) + " of them at the SFD");

  h.drain(3000 * US);
  h.final_checks();
  report(h);
  return h.failures();
}

// =====================================================================
//  Core resets while every port transmits
// =====================================================================

// A core reset empties the tx FIFOs from the core side while mac_tx runs
// on. The burst on the wire of a port when a reset starts is the one the
// reset may cut, and it must either arrive whole or fail its FCS. Every
// other burst must be a good frame. The tx side sees the flush a few
// cycles after the core reset, so a burst that starts up to CUT_MARGIN
// core cycles after it still counts as on the wire.
constexpr uint64_t CUT_MARGIN = 8;

struct TxBurst {
  uint64_t  first, last;
  size_t    bytes;
  bool      framed;
  LinkCheck check;
};

int core_reset_tx(Harness& h) {
  h.start();
  if (!h.wait_ports_up(h.active_ports, 6000 * US)) return h.failures();
  const Config& c = h.config;
  int      count     = int(c.integer("resets", 6));
  uint64_t spread    = uint64_t(c.integer("reset_spread_cycles", 2000));
  uint64_t responses = uint64_t(c.integer("responses_after", 8));
  int64_t  in_flight = c.integer("expect_in_flight", count);
  int64_t  idle      = c.integer("expect_idle", 0);
  int      quiet     = int(c.integer("idle_resets", 0));
  h.scoreboard->allow_aborted = true;

  std::array<std::vector<TxBurst>, PORTS> bursts;
  for (int p = 0; p < PORTS; p++)
    h.phys[size_t(p)]->on_tx_burst = [&bursts, p](const Bytes& burst, uint64_t first, uint64_t last) {
      bool framed = burst.size() > 8 && burst[7] == SFD_BYTE;
      for (int i = 0; framed && i < PREAMBLE_BYTES; i++) framed = burst[size_t(i)] == PREAMBLE_BYTE;
      LinkCheck check = framed ? parse_frame(Bytes(burst.begin() + 8, burst.end())).check : LinkCheck::fcs;
      bursts[size_t(p)].push_back(TxBurst{first, last, burst.size(), framed, check});
    };

  std::vector<Span> resets;
  bool     in_reset = false;
  uint64_t from = 0;
  h.cycle_hooks.push_back([&](uint64_t now) {
    bool now_in_reset = h.core_rst_sig->get() != 0;
    if (now_in_reset && !in_reset) from = now;
    if (!now_in_reset && in_reset) resets.push_back(Span{from, now});
    in_reset = now_in_reset;
  });

  // The first two resets fall at random points of the frame stream and
  // measure the delay from the register write to the reset, which is
  // fixed for writes at one phase of the 16-cycle sequencer pass. Each
  // later reset is aimed at the end of a frame on one port, offset by the
  // next entry of aims, so the resets also meet the gap and the start of
  // the next frame. The last idle_resets resets each hold the requests of
  // one port until no frame has ended on its wire for 1,000 cycles, longer
  // than the longest frame, so a reset also meets an idle transmitter. Every reset is followed by the restart of
  // every link and traffic on every port.
  const std::vector<int64_t> aims = {-24, 0, 6, 12, 18, 30, -12, 3, 9, 24};   // bytes after the frame end
  std::mt19937_64 rng(h.seed + 57);
  int64_t delay = 0;
  for (int i = 0; i < count; i++) {
    size_t held = PORTS;
    if (i < 2) {
      h.run_cycles(200 + rng() % spread);
    } else if (i >= count - quiet) {
      held = size_t(i % PORTS);
      h.phys[held]->hold_traffic = true;
      h.phys[held]->hold_until   = UINT64_MAX;
      bool idle_wire = h.run_until(
          [&] {
            const auto& list = bursts[held];
            return !list.empty() && h.now() > list.back().last + 1000;
          },
          400 * US, "a quiet wire on the held port");
      if (!idle_wire) break;
    } else {
      size_t port = size_t(i % PORTS), seen = bursts[port].size();
      if (!h.run_until([&] { return bursts[port].size() > seen; }, 200 * US, "a frame on the aimed port")) break;
      const TxBurst& last = bursts[port].back();
      int64_t period = int64_t(last.last - last.first) + 9;
      if (seen > 0 && last.first - bursts[port][seen - 1].last < 64)
        period = int64_t(last.last - bursts[port][seen - 1].last);
      int64_t offset = int64_t(std::lround(double(aims[size_t(i - 2) % aims.size()]) * GIG_PERIOD / CORE_PERIOD));
      int64_t write  = int64_t(last.last) + period + offset - delay;
      int64_t phase  = (write - int64_t(resets[0].first)) % 16;
      write += phase <= 8 ? -phase : 16 - phase;
      while (write <= int64_t(h.now())) write += 16 * ((period + 15) / 16);
      h.run_cycles(uint64_t(write - int64_t(h.now())));
    }
    if (!resets.empty())
      while ((h.now() - resets[0].first) % 16 != 0) h.run_cycles(1);
    size_t   done     = resets.size();
    uint64_t write_at = h.now();
    h.write_reg(0x0006, 1u);
    if (!h.run_until([&] { return resets.size() > done; }, 100 * US, "the core reset to end")) break;
    if (i == 1) delay = int64_t(resets[1].first - write_at);
    if (held < PORTS) h.phys[held]->hold_traffic = false;
    if (!h.wait_ports_up(h.active_ports, 3000 * US)) break;

    std::array<uint64_t, PORTS> before{};
    for (int p = 0; p < PORTS; p++) before[size_t(p)] = h.phys[size_t(p)]->peer->stats.responses;
    bool moving = h.run_until(
        [&] {
          for (int p = 0; p < PORTS; p++)
            if (((h.active_ports >> p) & 1) && h.phys[size_t(p)]->peer->stats.responses < before[size_t(p)] + responses)
              return false;
          return true;
        },
        2000 * US, nullptr);
    h.expect(moving, "core reset " + std::to_string(i) + ": fewer than " + std::to_string(responses) +
                         " responses on some port after the links came up");
  }
  h.expect(int(resets.size()) == count,
           std::to_string(resets.size()) + " core resets seen of " + std::to_string(count));

  h.drain(3000 * US);
  for (auto& phy : h.phys) phy->on_tx_burst = nullptr;

  // Judge every burst against the reset spans
  int64_t cut_candidates = 0, idle_pairs = 0;
  for (int p = 0; p < PORTS; p++) {
    std::vector<bool> used(resets.size(), false);
    std::string name = "port " + std::to_string(p);
    for (const TxBurst& b : bursts[size_t(p)]) {
      int overlap = -1;
      for (size_t r = 0; r < resets.size() && overlap < 0; r++)
        if (b.first <= resets[r].first + CUT_MARGIN && b.last >= resets[r].first) overlap = int(r);
      bool good = b.framed && b.check == LinkCheck::ok;
      if (overlap >= 0 && !used[size_t(overlap)]) {
        used[size_t(overlap)] = true;
        cut_candidates++;
        std::string phase = b.first > resets[size_t(overlap)].first
                                ? "started " + std::to_string(b.first - resets[size_t(overlap)].first) +
                                      " cycles into the reset"
                                : "byte " + std::to_string(uint64_t(double(resets[size_t(overlap)].first - b.first) *
                                                                    CORE_PERIOD / GIG_PERIOD)) + " on the wire at the reset";
        h.note(name + ", core reset " + std::to_string(overlap) + ": burst of " + std::to_string(b.bytes) +
               " bytes at cycles " + std::to_string(b.first) + " to " + std::to_string(b.last) + ", " + phase +
               ", " + (!b.framed ? "no preamble and SFD" : link_check_name(b.check)));
        if (b.framed && b.check == LinkCheck::fcs) h.peer_drops_allowed[p]++;
        h.expect(good || !b.framed || b.check == LinkCheck::fcs,
                 name + ": frame cut by core reset " + std::to_string(overlap) + " has a good FCS but fails " +
                     link_check_name(b.check));
        continue;
      }
      if (good) continue;
      std::string where = "before the first core reset";
      for (size_t r = 0; r < resets.size(); r++)
        if (b.first > resets[r].last)
          where = std::to_string(b.first - resets[r].last) + " cycles after core reset " + std::to_string(r) + " ended";
        else if (b.last >= resets[r].first)
          where = "during core reset " + std::to_string(r);
      h.fail(name + ": burst of " + std::to_string(b.bytes) + " bytes at cycles " + std::to_string(b.first) +
             " to " + std::to_string(b.last) + ", " + where + ", " +
             (!b.framed ? "without a good preamble and SFD" : std::string("fails ") + link_check_name(b.check)));
    }
    idle_pairs += std::count(used.begin(), used.end(), false);
  }
  h.expect(cut_candidates >= in_flight, std::to_string(cut_candidates) +
                                            " frames were on the wire when a core reset started, needed " +
                                            std::to_string(in_flight));
  h.expect(idle_pairs >= idle, std::to_string(idle_pairs) + " times a port was idle when a core reset started, needed " +
                                   std::to_string(idle));
  h.note(std::to_string(resets.size()) + " core resets, " + std::to_string(cut_candidates) +
         " frames on the wire at their start, " + std::to_string(idle_pairs) + " times a port idle");

  h.final_checks();
  report(h);
  return h.failures();
}

// =====================================================================
//  Isolation with an exclusive read queued (DR-06), power cycle (DR-07)
// =====================================================================

int isolation(Harness& h, bool with_lock) {
  h.start();
  if (!h.wait_ports_up(h.active_ports, 6000 * US)) return h.failures();
  std::mt19937_64 rng(h.seed + 9);
  int dead = int(h.config.integer("isolate_port", 2));
  Peer& victim = *h.phys[size_t(dead)]->peer;
  uint32_t shared = AddressPlan::SHARED_BASE + 8;

  h.run_for(h.config.real("isolate_after_us", 100) * US);

  // Port 0 holds the lock and keeps its paired write back, so port 2's
  // exclusive read of the same words waits at its queue head.
  Peer& holder = *h.phys[0]->peer;
  if (with_lock) {
    holder.stop_generation();
    victim.stop_generation();
    h.run_until([&] { return holder.outstanding() == 0 && victim.outstanding() == 0; }, 500 * US,
                "ports 0 and 2 to go idle");
    h.phys[0]->hold_traffic = false;
    holder.enqueue(request(CMD_RDEX, shared, 2, 7, rng));
    h.run_until([&] { return h.scoreboard->engine.lock().held; }, 300 * US, "the lock of port 0");
    h.phys[0]->hold_traffic = true;
    victim.enqueue(request(CMD_RDEX, shared, 2, 9, rng));
    h.run_until([&] { return h.scoreboard->engine.queued(dead, 0) > 0; }, 300 * US,
                "the exclusive read of the port to isolate");
    h.run_for(20 * US);
  }

  uint64_t others_before = 0;
  for (int p = 0; p < PORTS; p++)
    if (p != dead) others_before += h.scoreboard->issued[p][0] + h.scoreboard->issued[p][1];

  // PHY power cycle
  h.phys[size_t(dead)]->power(false);
  h.note("PHY " + std::to_string(dead) + " powered off");
  h.run_until([&] { return h.port_state(dead) == 0; }, 200 * US, "the port to be isolated");
  uint64_t isolated_at = h.now();
  if (with_lock) {
    h.expect(!h.scoreboard->engine.lock().held || h.scoreboard->engine.lock().port != dead,
             "the isolated port holds the lock");
    h.phys[0]->hold_traffic = false;
  }
  h.run_for(h.config.real("off_us", 100) * US);
  uint64_t others_during = 0;
  for (int p = 0; p < PORTS; p++)
    if (p != dead) others_during += h.scoreboard->issued[p][0] + h.scoreboard->issued[p][1];
  h.expect(others_during > others_before, "the other ports stalled while port " + std::to_string(dead) +
                                              " was isolated");

  h.phys[size_t(dead)]->power(true);
  h.note("PHY " + std::to_string(dead) + " powered on");
  h.wait_ports_up(1u << dead, 8000 * US);
  h.note("port " + std::to_string(dead) + " rejoined " + std::to_string(h.now() - isolated_at) + " cycles after isolation");

  // Traffic on the rejoined port
  uint64_t issued_before = h.scoreboard->issued[dead][0];
  for (int i = 0; i < 8; i++)
    victim.enqueue(request(CMD_RD, AddressPlan::request_base(dead) + 64 * uint32_t(i), 4, uint8_t(100 + i), rng));
  h.drain(3000 * US);
  h.expect(h.scoreboard->issued[dead][0] >= issued_before + 8, "the rejoined port carried no traffic");
  h.final_checks();
  report(h);
  return h.failures();
}

// =====================================================================
//  DR-15: forced isolation with the management lines driven high
// =====================================================================

int isolated_pins(Harness& h) {
  h.start();
  if (!h.wait_ports_up(h.active_ports, 6000 * US)) return h.failures();
  for (int p = 0; p < PORTS; p++) h.write_reg(uint32_t(0x0C + p), 0x7);
  h.run_for(20 * US);
  uint64_t checks = h.phys[1]->isolation_checks;
  h.write_reg(0x0005, 0x0F | (1u << (4 + 1)));
  h.run_until([&] { return h.port_state(1) == 0; }, 300 * US, "port 1 to be isolated");
  h.run_for(200 * US);
  h.expect(h.phys[1]->isolation_checks > checks + 1000, "too few isolation pin checks on port 1");
  h.expect(((h.top->phy_mdc >> 0) & 1) == 1, "port 0 MDC not driven from its register while up");
  h.write_reg(0x0005, 0x0F);
  h.wait_ports_up(0x2, 6000 * US);
  h.drain(3000 * US);
  h.final_checks();
  report(h);
  return h.failures();
}

// =====================================================================
//  DR-09: SRAM released before and during a reload
// =====================================================================

int reload(Harness& h) {
  h.start();
  if (!h.wait_ports_up(h.active_ports, 6000 * US)) return h.failures();
  h.run_for(h.config.real("reload_after_us", 100) * US);
  bool controller_pin = h.config.integer("reload_by_pin", 0) != 0;
  h.sram->oe_pullup = h.config.integer("oe_pullup", 1) != 0;

  if (controller_pin) {
    // The controller pulls PROGRAMN in the middle of a read burst
    h.run_until([&] { return h.sram->driving(64); }, 300 * US, "an SRAM read");
    h.sram->in_reload     = true;
    h.sram->clock_stopped = true;
  } else {
    h.write_reg(0x0007, 0x524C4F44);
    h.run_until([&] { return h.reload_low(); }, 200 * US, "reload_n to fall");
  }
  h.expect(h.sram->in_reload, "the reload never started");

  // The device is configuring from here, so nothing it sends is checked
  h.scoreboard->enabled = false;
  h.run_for(50 * US);
  h.expect(h.sram->shared_line_drive == 0, "SRAM drove the flash lines during the reload");
  h.note("reload window checked, SRAM reads " + std::to_string(h.sram->reads));
  return h.failures();
}

// =====================================================================
//  DR-14: register access at the rated SCK, sampling phase swept
// =====================================================================

int spi_sweep(Harness& h) {
  h.start();
  int steps = int(h.config.integer("phase_steps", 24));
  uint32_t errors = 0;
  for (int i = 0; i < steps; i++) {
    h.spi.phase = CORE_PERIOD * i / steps;
    uint32_t value = 0x1000u + uint32_t(i * 37);
    h.write_reg(0x0010, value);
    uint32_t back = h.read_reg(0x0010);
    uint32_t id = h.read_reg(0x0000);
    if (back != value || id != 0xFAB50100u) errors++;
  }
  h.spi.phase = 0;
  h.write_reg(0x0010, 8750);
  h.expect(errors == 0, std::to_string(errors) + " of " + std::to_string(steps) + " phase steps read back wrong");
  char text[120];
  std::snprintf(text, sizeof text, "SPI at %.1f MHz: %llu transfers, worst MISO setup margin %.2f ns",
                0.5e6 / h.spi.half, (unsigned long long)h.spi.transfers,
                h.spi.worst_margin / NS);
  h.note(text);
  h.expect(h.spi.setup_errors == 0, std::to_string(h.spi.setup_errors) + " MISO setup violations");
  return h.failures();
}

// =====================================================================
//  Fault injection against a fault-free run
// =====================================================================

struct FaultPlan {
  uint64_t up_cycle = 0, end_cycle = 0;
};

int run_recorded(const Config& config, const std::string& plant, Record& record,
                 const std::function<void(Harness&)>& arm, FaultPlan& plan, const char* name,
                 std::function<void(Harness&)> after = nullptr, bool checks = true) {
  Harness h(config, plant);
  h.record = &record;
  h.quiet = true;
  h.start();
  if (!h.wait_ports_up(h.active_ports, 6000 * US)) return h.failures() + 1;
  plan.up_cycle = h.now();
  if (arm) arm(h);
  h.run_for(h.config.real("traffic_us", 300) * US);
  h.drain(h.config.real("drain_timeout_us", 3000) * US);
  plan.end_cycle = h.now();
  h.snapshot(record);
  if (checks) h.final_checks();
  if (after) after(h);
  std::printf("     %s run: %llu cycles, %zu faults\n", name, (unsigned long long)h.now(), h.faults.size());
  return h.failures();
}

int compare_records(const Record& golden, const Record& faulted, bool frames, const std::set<int>& free_stats,
                    bool stats, bool corrected_memory) {
  int differences = 0;
  auto fail = [&](const std::string& text) {
    if (differences++ < 12) std::printf("FAIL fault run: %s\n", text.c_str());
  };
  for (int p = 0; p < PORTS; p++) {
    if (frames && golden.frames[p] != faulted.frames[p]) {
      size_t n = std::min(golden.frames[p].size(), faulted.frames[p].size()), i = 0;
      while (i < n && golden.frames[p][i] == faulted.frames[p][i]) i++;
      fail("port " + std::to_string(p) + " frames differ from frame " + std::to_string(i) + " of " +
           std::to_string(golden.frames[p].size()));
    }
    if (golden.responses[p] != faulted.responses[p])
      fail("port " + std::to_string(p) + " response transactions differ");
  }
  if (stats)
    for (size_t i = 0; i < golden.stats.size() && i < faulted.stats.size(); i++)
      if (golden.stats[i] != faulted.stats[i] && !free_stats.count(int(i % 64 + (i >= 256 ? 1000 : 0))))
        fail("statistics counter " + std::to_string(i) + " is " + std::to_string(faulted.stats[i]) +
             ", fault-free " + std::to_string(golden.stats[i]));
  uint64_t words = 0;
  for (uint32_t a = 0; a < MEMORY_WORDS; a++) {
    const Word72& g = golden.memory->raw(a);
    const Word72& f = faulted.memory->raw(a);
    if (g == f) continue;
    if (corrected_memory && secded_decode(g).word == secded_decode(f).word) continue;
    words++;
  }
  if (words) fail(std::to_string(words) + " SRAM words differ from the fault-free run");
  return differences;
}

// The statistics RAM reports an uncorrectable word as a log entry of
// kind 2 from its own source, with the counter index as address. The
// entry is searched among the first entries of the log.
constexpr int STAT_DOUBLE_INDEX = 64 + 8;
constexpr int STAT_SINGLE_INDEX = 8;
constexpr int STAT_LOG_SOURCE   = 32;

bool find_stat_double(Harness& h) {
  uint32_t read_pointer = h.read_reg(0x0021) & 0x3FF;
  uint32_t write_pointer = h.read_reg(0x0020) & 0x3FF;
  for (int i = 0; i < 32 && read_pointer != write_pointer; i++) {
    uint32_t high = h.read_reg(0x0022), low = h.read_reg(0x0023);
    uint32_t address = ((high & 0xFFFF) << 4) | (low >> 28);
    if (high >> 28 == 2 && ((high >> 16) & 0xFF) == STAT_LOG_SOURCE && address == STAT_DOUBLE_INDEX) {
      std::printf("     statistics RAM double error logged at entry %u\n", read_pointer);
      return true;
    }
    read_pointer = (read_pointer + 1) & 0x3FF;
    h.write_reg(0x0021, read_pointer);
  }
  return false;
}

int fault_sweep(const Config& config, const std::string& plant) {
  int failures = 0;
  std::string runs = config.text("fault_runs", "masked,covered,double");
  auto wanted = [&](const char* name) { return runs.find(name) != std::string::npos; };

  // Only the masked run is compared with a fault-free run
  Record golden;
  FaultPlan plan;
  if (wanted("masked")) {
    failures += run_recorded(config, plant, golden, nullptr, plan, "fault-free");
    if (failures) return failures;
  }

  int tmr_count  = int(config.integer("fault_tmr", 64));
  int ram_count  = int(config.integer("fault_ram", 32));
  int path_count = int(config.integer("fault_datapath", 8));
  int sram_count = int(config.integer("fault_sram", 8));
  int preamble_count = int(config.integer("fault_preamble", 0));
  // Faults are spread over the traffic that follows the link bring-up
  uint64_t traffic_cycles = uint64_t(config.real("traffic_us", 300) * 87.5);
  uint64_t first = 0, last = 0;
  auto window = [&](Harness& h) {
    first = h.now() + 500;
    last  = first + (traffic_cycles > 2500 ? traffic_cycles - 2500 : 1);
  };

  // Upsets that the voters and the decoders must mask completely
  Record masked;
  FaultPlan plan_masked;
  uint64_t tmr_sets = 0;
  if (wanted("masked")) failures += run_recorded(config, plant, masked, [&](Harness& h) {
    window(h);
    std::mt19937_64 rng(h.seed * 31 + 7);
    std::vector<Signal*> tmr = h.tmr_targets(), ram = h.ram_targets();
    tmr_sets = tmr.size();
    if (tmr.empty() || ram.empty()) {
      h.fail("no writable upset targets: the case needs the fault build");
      return;
    }
    int count = tmr_count < 0 ? int(tmr.size()) : tmr_count;
    std::vector<Fault> list;
    for (int i = 0; i < count; i++) {
      Signal* s = tmr_count < 0 ? tmr[size_t(i)] : tmr[rng() % tmr.size()];
      list.push_back(Fault{FaultKind::tmr, 0, s, 0, uint32_t(rng() % s->bits)});
    }
    for (int i = 0; i < ram_count; i++) {
      Signal* s = ram[rng() % ram.size()];
      list.push_back(Fault{FaultKind::ram, 0, s, uint32_t(rng() % s->elements), uint32_t(rng() % s->bits)});
    }
    // One flip always lands in a live counter word of the statistics RAM
    for (Signal* s : ram)
      if (s->scope.find("registers.counters") != std::string::npos &&
          s->scope.find("g_half[0]") != std::string::npos)
        list.push_back(Fault{FaultKind::ram, 0, s, STAT_SINGLE_INDEX, 5});
    std::shuffle(list.begin(), list.end(), rng);
    for (size_t i = 0; i < list.size(); i++) list[i].cycle = first + (last - first) * i / list.size();

    // Two copies of one set flipped together outvote the third
    if (plant == "unmasked")
      for (Signal* s : tmr)
        if (s->bits >= 8 && s->scope.find("window_tmr.c0") != std::string::npos) {
          std::string sibling = s->scope.substr(0, s->scope.size() - 1) + "1";
          Signal& other = h.signals.find(sibling, "state");
          for (uint32_t b = 0; b < s->bits; b++) {
            list.push_back(Fault{FaultKind::tmr, first + 10, s, 0, b});
            list.push_back(Fault{FaultKind::tmr, first + 10, &other, 0, b});
          }
          std::sort(list.begin(), list.end(), [](const Fault& a, const Fault& b) { return a.cycle < b.cycle; });
          break;
        }
    h.faults = list;
    h.note(std::to_string(tmr.size()) + " triplicated copies, " + std::to_string(ram.size()) + " RAMs");
  }, plan_masked, "masked-fault");
  std::set<int> corrected = {STAT_MACTX_ECC1, STAT_LINKRX_ECC1, 1000 + 10, 1000 + 12};
  if (wanted("masked")) failures += compare_records(golden, masked, true, corrected, true, false);
  if (wanted("masked")) std::printf("     %llu triplicated copies in the design\n", (unsigned long long)tmr_sets);

  // Upsets that a code further on must catch: FCS for the MAC registers,
  // SEC-DED in the SRAM. Frames may be resent, transactions may not change.
  Record covered;
  FaultPlan plan_covered;
  Config covered_config = config;
  covered_config.set("sram_faults", "1");
  covered_config.set("allow_peer_fcs", "1");
  if (wanted("covered")) failures += run_recorded(covered_config, plant, covered, [&](Harness& h) {
    window(h);
    std::mt19937_64 rng(h.seed * 37 + 11);
    std::vector<Signal*> path = h.datapath_targets();
    if (path.empty()) h.fail("no writable data-path registers: the case needs the fault build");
    std::vector<Fault> list;
    for (int i = 0; i < path_count && !path.empty(); i++) {
      Signal* s = path[rng() % path.size()];
      list.push_back(Fault{FaultKind::datapath, 0, s, 0, uint32_t(rng() % s->bits)});
    }
    for (int i = 0; i < sram_count; i++) {
      Fault f{FaultKind::sram, 0, nullptr, 0, uint32_t(rng() % 72)};
      f.addr = UINT32_MAX;
      list.push_back(f);
    }
    std::shuffle(list.begin(), list.end(), rng);
    for (size_t i = 0; i < list.size(); i++) list[i].cycle = first + (last - first) * i / list.size();

    // Random draws seldom meet a preamble, so some wire_byte upsets wait
    // for one, on each port in turn. Their own generator leaves the draws
    // above as they were. Every second one flips bit 7, which turns 0x55
    // into an SFD, so that the neighbor also frames a burst early.
    std::mt19937_64 aim(h.seed * 43 + 17);
    for (int i = 0; i < preamble_count; i++) {
      std::string mac = "g_port[" + std::to_string(i % PORTS) + "].link.transmit_mac";
      Fault f{FaultKind::datapath, first + (last - first) * uint64_t(2 * i + 1) / uint64_t(2 * preamble_count),
              &h.signals.find(mac, "wire_byte"), 0, i % 2 ? 7u : uint32_t(aim() % 7)};
      f.tx_state = &h.signals.find(mac + ".state_tmr.c0", "state");
      f.tx_count = &h.signals.find(mac + ".count_tmr.c0", "state");
      list.push_back(f);
    }
    std::stable_sort(list.begin(), list.end(), [](const Fault& a, const Fault& b) { return a.cycle < b.cycle; });
    h.faults = list;
    h.note(std::to_string(path.size()) + " data-path registers");
  }, plan_covered, "covered-fault", [&](Harness& h) {
    int aimed = 0, seen = 0;
    for (const Fault& f : h.faults)
      if (f.tx_state) {
        aimed++;
        seen += f.explained;
      }
    std::printf("     preamble upsets: %llu bursts dropped and %llu misframed by the neighbors, %d of %d aimed upsets seen\n",
                (unsigned long long)h.preamble_drops, (unsigned long long)h.preamble_misframes, seen, aimed);
    h.expect(seen == aimed, std::to_string(aimed - seen) + " of the upsets aimed at a preamble reached no burst");
  });
  // A resend changes the timing, and the neighbors draw tags and kinds
  // by timing, so this run is judged by the scoreboard and the neighbors
  // rather than against the fault-free run.
  (void)covered;

  // Two flipped bits in one word must be flagged
  Config doubles = config;
  doubles.set("allow_peer_fcs", "1");
  doubles.set("drain_timeout_us", "100");
  Record flagged;
  FaultPlan plan_double;
  uint64_t flags = 0;
  bool stat_logged = false;
  if (wanted("double")) run_recorded(doubles, plant, flagged, [&](Harness& h) {
    window(h);
    std::mt19937_64 rng(h.seed * 41 + 13);
    h.scoreboard->enabled = false;
    std::vector<Signal*> ram = h.ram_targets();
    std::vector<Fault> list;
    // One counter word of the statistics RAM first, port 1 frames, so its
    // log entry is among the earliest
    for (Signal* s : ram)
      if (s->scope.find("registers.counters") != std::string::npos &&
          s->scope.find("g_half[0]") != std::string::npos)
        list.push_back(Fault{FaultKind::ram_double, first + 100, s, STAT_DOUBLE_INDEX, 3, 17});
    if (list.empty()) h.fail("the statistics RAM is not among the upset targets");
    for (Signal* s : ram) {
      if (s->scope.find("g_port[0]") == std::string::npos) continue;
      for (uint32_t e = 0; e < s->elements; e++)
        list.push_back(Fault{FaultKind::ram_double, first + 1000, s, e, 3, 17});
    }
    h.faults = list;
  }, plan_double, "double-fault", [&](Harness& h) {
    flags = h.stat(STAT_LINKRX_ECC2) + h.stat(STAT_MACTX_ECC2) + h.stat(STAT_SORTER_ECC2) +
            h.stat(STAT_LINKTX_ECC2);
    uint32_t irq = h.read_reg(0x0003);
    std::printf("     double errors flagged on port 0: %llu, IRQ_STATUS 0x%08x\n", (unsigned long long)flags, irq);
    if (!(irq & 0x2)) flags = 0;
    stat_logged = find_stat_double(h);
  }, false);
  if (wanted("double") && flags == 0) {
    std::printf("FAIL fault run: two flipped bits in every word of port 0's RAMs were not flagged\n");
    failures++;
  }
  if (wanted("double") && !stat_logged) {
    std::printf("FAIL fault run: two flipped bits in a statistics RAM word were not logged\n");
    failures++;
  }
  (void)STAT_SRAM_SINGLE;
  (void)STAT_SRAM_DOUBLE;
  (void)STAT_SCRUB_FIXED;
  return failures;
}

}  // namespace

// =====================================================================
//  Dispatch
// =====================================================================

// Engine cases in cases_engine.cpp
int age_limit(Harness& h);
int scrub_interval(Harness& h);

int run_case(const Config& config, const std::string& plant) {
  std::string scenario = config.text("scenario", "traffic");
  config.integer("ci", 1);
  config.text("binary", "normal");
  if (scenario == "faults") return fault_sweep(config, plant);

  Harness h(config, plant);
  int failures = 0;
  if (scenario == "traffic")
    failures = traffic(h);
  else if (link_scenario(scenario))
    failures = link_case(h, scenario);
  else if (scenario == "dr03")
    failures = dr03(h);
  else if (scenario == "dr04")
    failures = dr04(h);
  else if (scenario == "dr13")
    failures = dr13(h);
  else if (scenario == "rates")
    failures = rates(h);
  else if (scenario == "dr02")
    failures = exclusive(h, false);
  else if (scenario == "two_rdex")
    failures = exclusive(h, true);
  else if (scenario == "domain_reset")
    failures = domain_reset(h);
  else if (scenario == "rx_release")
    failures = rx_release(h);
  else if (scenario == "core_reset_tx")
    failures = core_reset_tx(h);
  else if (scenario == "isolation")
    failures = isolation(h, h.config.integer("with_lock", 1) != 0);
  else if (scenario == "isolated_pins")
    failures = isolated_pins(h);
  else if (scenario == "reload")
    failures = reload(h);
  else if (scenario == "spi")
    failures = spi_sweep(h);
  else if (scenario == "age_limit")
    failures = age_limit(h);
  else if (scenario == "scrub")
    failures = scrub_interval(h);
  else
    throw std::runtime_error("unknown scenario " + scenario);
  h.config.check_used();
  return failures;
}

}  // namespace tb
