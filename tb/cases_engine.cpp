// =====================================================================
//  cases_engine.cpp   Arbiter age limit and scrub interval cases
// =====================================================================

#include <algorithm>
#include <cstdio>
#include <map>
#include <sstream>
#include <vector>

#include "Vfabric_top.h"
#include "harness.hpp"

namespace tb {

using namespace fabric;

namespace {

Transaction posted_write(uint32_t addr, int length, int pressure, std::mt19937_64& rng) {
  Transaction t;
  t.h0.cmd      = CMD_WR;
  t.h0.len_m1   = uint8_t(length - 1);
  t.h0.pressure = uint8_t(pressure);
  t.h0.addr     = addr & ADDR_MASK;
  for (int i = 0; i < length; i++) t.data.push_back(rng());
  return t;
}

std::string join(const std::vector<int>& values, size_t count) {
  std::ostringstream text;
  for (size_t i = 0; i < values.size() && i < count; i++) text << (i ? " " : "") << values[i];
  if (values.size() > count) text << " ...";
  return text.str();
}

}  // namespace

// =====================================================================
//  Age limit behind competing write streams
// =====================================================================

// A head is served next once it has been eligible while cfg_age_limit
// grants went to other heads, so no grant of port 0 may follow more than
// cfg_age_limit of them. Eligibility starts in the cycle after the port
// shows the head, when stage 1 first sees it, and for the first head in
// the cycle after the paired write ends the lock.
int age_limit(Harness& h) {
  const Config& c = h.config;
  int      limit  = int(c.integer("cfg_age_limit", 16));
  int      writes = int(c.integer("stream_writes", 90));
  uint32_t locked = uint32_t(c.integer("locked_word", 0xB0000));
  uint32_t stream = uint32_t(c.integer("stream_base", 0xB1000));
  std::mt19937_64 rng(h.seed + 23);

  h.start();
  if (!h.wait_ports_up(0xF, 6000 * US)) return h.failures();

  // Lock of port 3
  Transaction rdex;
  rdex.h0.cmd      = CMD_RDEX;
  rdex.h0.addr     = locked;
  rdex.h0.tag      = 1;
  rdex.h1.ret_addr = MAX_BURST;
  h.phys[3]->peer->enqueue(rdex);
  auto holds = [&] { return h.scoreboard->engine.lock().held && h.scoreboard->engine.lock().port == 3; };
  if (!h.run_until(holds, 500 * US, "the exclusive read to take the lock")) return h.failures();

  // The neighbor sends the paired write as soon as the read data arrives,
  // so its frames are held until the other queues have filled.
  h.phys[3]->hold_traffic = true;

  // Write streams of ports 0 to 2
  std::map<uint64_t, int> locked_data;
  for (int p = 0; p < 3; p++) {
    int pressure = p == 0 ? int(c.integer("low_pressure", 0)) : 3;
    Transaction first = posted_write(locked, 1, pressure, rng);
    locked_data[first.data[0]] = p;
    h.phys[size_t(p)]->peer->enqueue(first);
    for (int i = 0; i < writes; i++)
      h.phys[size_t(p)]->peer->enqueue(posted_write(stream + 0x1000u * uint32_t(p) + 4u * uint32_t(i), 2, pressure, rng));
  }

  Signal& issue = *h.q_issue;
  Signal& heads = h.signals.find("fabric_top", "q_head_valid");
  auto queued = [&] {
    for (int p = 0; p < 3; p++) {
      const Peer& peer = *h.phys[size_t(p)]->peer;
      if (peer.stats.packed[0] != uint64_t(writes) + 1 || peer.link.outstanding() != 0 || !heads.get(uint32_t(2 * p)))
        return false;
    }
    return true;
  };
  if (!h.run_until(queued, 1000 * US, "the write streams to be queued")) return h.failures();
  h.run_for(10 * US);

  // Grants and SRAM writes
  std::vector<int> issue_order, sram_order, waits, unseen;
  bool     released = false, early = false, shown_at_release = false;
  bool     eligible = false;
  int      waiting = 0, passed_unseen = 0;
  uint64_t release_cycle = 0;
  h.cycle_hooks.push_back([&](uint64_t now) {
    int granted = -1;
    for (uint32_t i = 0; i < 8; i++)
      if (issue.get(i)) granted = int(i);
    int port = granted / 2;

    if (granted >= 0 && !released) {
      if (granted == 6) {
        released = true;
        release_cycle = now;
        shown_at_release = heads.get(0) != 0;
      } else if (port < 3) {
        early = true;
      }
    } else if (granted >= 0 && port < 3) {
      issue_order.push_back(port);
      if (granted == 0) {
        waits.push_back(waiting);
        unseen.push_back(passed_unseen);
        waiting = passed_unseen = 0;
      } else if (eligible) {
        waiting++;
      } else {
        passed_unseen++;
      }
    }

    // Seen by stage 1 in the next cycle
    eligible = released && heads.get(0) != 0 && granted != 0;
  });

  auto scoreboard_write = h.sram->on_write;
  h.sram->on_write = [&, scoreboard_write](uint32_t addr, const Word72& word) {
    if (scoreboard_write) scoreboard_write(addr, word);
    int port = -1;
    if (addr == locked) {
      auto found = locked_data.find(word.data);
      if (found != locked_data.end()) port = found->second;
    } else if (addr >= stream && addr < stream + 0x3000u && ((addr - stream) & 0xFFFu) % 4 == 0) {
      port = int((addr - stream) >> 12);
    }
    if (port >= 0) sram_order.push_back(port);
  };

  // Release and drain
  h.phys[3]->hold_traffic = false;
  h.drain(3000 * US);

  // Verdict
  int longest = waits.empty() ? -1 : *std::max_element(waits.begin(), waits.end());
  int over = int(std::count_if(waits.begin(), waits.end(), [&](int w) { return w > limit; }));
  std::printf("     lock released at cycle %llu, port 0 head shown %d\n", (unsigned long long)release_cycle,
              int(shown_at_release));
  std::printf("     SRAM write order: %s\n", join(sram_order, 60).c_str());
  std::printf("     port 0 waits in grants to other heads: %s\n", join(waits, 40).c_str());
  std::printf("     other grants while port 0 showed no head: %s\n", join(unseen, 40).c_str());
  std::printf("%s age limit: longest wait %d grants, bound cfg_age_limit = %d, %d of %zu grants over\n",
              longest >= 0 && longest <= limit && over == 0 ? "PASS" : "FAIL", longest, limit, over, waits.size());

  h.expect(!early, "a write of ports 0 to 2 was issued while port 3 held the lock");
  h.expect(released, "the paired write was never issued");
  h.expect(shown_at_release, "port 0 showed no head when the lock ended");
  h.expect(waits.size() == size_t(writes) + 1,
           "port 0 was granted " + std::to_string(waits.size()) + " times, expected " + std::to_string(writes + 1));
  h.expect(over == 0, "port 0 waited up to " + std::to_string(longest) + " grants to other heads, limit " +
                          std::to_string(limit) + " (cfg_age_limit)");
  h.expect(sram_order == issue_order, "SRAM write order of ports 0 to 2 differs from their issue order");
  h.expect(issue_order.size() == size_t(3 * (writes + 1)),
           std::to_string(issue_order.size()) + " grants to ports 0 to 2, expected " + std::to_string(3 * (writes + 1)));
  h.final_checks();
  return h.failures();
}

// =====================================================================
//  Scrub read spacing without traffic
// =====================================================================

// Reads must be exactly cfg_scrub_interval mem_clk cycles apart, or the
// scrubber's least spacing where that is larger.
int scrub_interval(Harness& h) {
  const Config& c = h.config;
  size_t      count    = size_t(c.integer("scrub_reads", 64));
  int64_t     least    = c.integer("scrub_least_spacing", 0);
  std::string settings = c.text("scrub_settings", "");

  struct Read {
    uint64_t cycle;
    uint32_t addr;
  };
  std::vector<Read> reads;
  bool     recording = false;
  size_t   heard = 0;
  uint64_t writes = 0;
  // The self-test plant loses one read from the record
  h.sram->on_command = [&](uint64_t cycle, uint32_t addr, bool write) {
    if (write) writes++;
    else if (recording && !(h.plant == "scrub_skip" && heard++ == count / 2))
      reads.push_back(Read{cycle, addr});
  };

  h.start();

  // Reset value first, then each setting in turn
  std::vector<int64_t> values;
  std::istringstream list(settings);
  for (std::string item; std::getline(list, item, ',');) values.push_back(std::stoll(item, nullptr, 0));
  if (values.empty()) values.push_back(-1);

  for (int64_t value : values) {
    if (value >= 0) h.write_reg(0x16, uint32_t(value));
    uint32_t interval = h.read_reg(0x16);
    uint32_t written = value >= 0 ? uint32_t(value) : 255;
    h.expect(interval == written, "CFG6 reads " + std::to_string(interval) + ", expected " + std::to_string(written));

    // The first two reads may still follow the old value or a torn CFG6
    // crossing, so the spacing is taken from the third read on.
    reads.clear();
    heard = 0;
    recording = true;
    double span = double(count + 4) * double(std::max<uint32_t>(interval, 16) + 8) * MEM_PERIOD;
    h.run_until([&] { return reads.size() >= count + 3; }, span + 50 * US, "the scrub reads");
    recording = false;
    if (reads.size() < count + 3) continue;

    uint64_t expected = std::max<uint64_t>(interval, uint64_t(least));
    std::map<uint64_t, size_t> spacing;
    size_t skipped = 0;
    for (size_t i = 1; i < reads.size(); i++) {
      if (reads[i].addr != ((reads[i - 1].addr + 1) & ADDR_MASK)) skipped++;
      if (i >= 3) spacing[reads[i].cycle - reads[i - 1].cycle]++;
    }
    std::ostringstream seen;
    for (const auto& entry : spacing) seen << " " << entry.first << " x" << entry.second;
    uint64_t typical = 0;
    size_t   most = 0;
    for (const auto& entry : spacing)
      if (entry.second > most) {
        typical = entry.first;
        most = entry.second;
      }
    bool ok = spacing.size() == 1 && typical == expected;
    std::printf("%s scrub CFG6 = %u: spacing in mem_clk cycles%s over %zu reads, expected %llu, "
                "addresses 0x%05X to 0x%05X, %zu skipped, pass %.3f s\n",
                ok && !skipped ? "PASS" : "FAIL", interval, seen.str().c_str(), reads.size(),
                (unsigned long long)expected, reads.front().addr, reads.back().addr, skipped,
                double(typical) * double(MEMORY_WORDS) / 150e6);
    h.expect(ok, "scrub reads at CFG6 = " + std::to_string(interval) + " spaced" + seen.str());
    h.expect(skipped == 0, std::to_string(skipped) + " scrub reads out of address order");
  }

  h.expect(writes == 0, std::to_string(writes) + " SRAM writes without traffic");
  h.final_checks();
  return h.failures();
}

}  // namespace tb
