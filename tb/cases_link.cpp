// =====================================================================
//  cases_link.cpp   Double errors on a link and illegal DATA frames
// =====================================================================

#include <algorithm>
#include <cstdio>
#include <stdexcept>

#include "harness.hpp"

namespace tb {

using namespace fabric;

namespace {

// Statistics indices of port n at 64 n + index
constexpr int STAT_LINKRX_BAD_HEADER = 12;
constexpr int STAT_LINKTX_ECC2       = 33;
constexpr int STAT_EXEC_UNCORR       = 256 + 9;

// INIT to INIT_ACK with the flush, and the longest frame on the wire
// (specification, sections 8.6 and 8.1)
constexpr double HANDSHAKE_US = 62.4;
constexpr double MAX_FRAME_US = 12.59;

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

std::string hex(uint64_t value) {
  char text[24];
  std::snprintf(text, sizeof text, "0x%llx", (unsigned long long)value);
  return text;
}

std::string micro(double ps) {
  char text[24];
  std::snprintf(text, sizeof text, "%.1f us", ps / US);
  return text;
}

void verdict(Harness& h, bool pass, const std::string& text) {
  if (pass)
    std::printf("     PASS %s\n", text.c_str());
  else
    h.fail(text);
}

bool settled(Harness& h, int port) {
  Phy& phy = *h.phys[size_t(port)];
  return phy.peer->quiet() && phy.rx_idle();
}

// =====================================================================
//  Read of an SRAM word with a double error
// =====================================================================

// The word lies in the block of port 1, which sends nothing, so the
// neighbor of port 0 has no copy of it to compare against.
int uncorrectable_read(Harness& h) {
  h.start();
  if (!h.wait_ports_up(h.active_ports, 6000 * US)) return h.failures();

  Phy& phy = *h.phys[0];
  Peer& peer = *phy.peer;
  peer.stop_generation();
  std::mt19937_64 rng(h.seed);

  uint32_t bad_addr  = AddressPlan::request_base(1) + uint32_t(h.config.integer("word", 0x26000));
  uint32_t good_addr = AddressPlan::request_base(0) + 0x1000;
  for (int bit : {3, 17}) {
    h.sram->memory.inject(bad_addr, bit);
    h.scoreboard->engine.memory.inject(bad_addr, bit);
  }
  uint64_t stored = h.sram->memory.raw(bad_addr).data;
  h.expect(h.sram->memory.read(bad_addr).double_error(), "word " + hex(bad_addr) + " holds no double error");

  // Responses as the neighbor takes them
  int bad_count = 0, good_count = 0;
  Transaction bad_response, good_response;
  auto scoreboard_response = peer.on_response;
  peer.on_response = [&](const Transaction& rsp, uint64_t now) {
    scoreboard_response(rsp, now);
    if (rsp.h0.tag == 1 && bad_count++ == 0) bad_response = rsp;
    if (rsp.h0.tag == 2 && good_count++ == 0) good_response = rsp;
  };
  int sends = 0;
  phy.to_peer_hook = [&](Bytes& b, uint64_t) {
    LinkParse parse = parse_frame(b);
    if (parse.check == LinkCheck::ok && parse.frame.hdr0.ftype == FT_DATA)
      for (const Transaction& t : split_payload(parse.frame.payload).transactions)
        sends += t.h0.cmd == CMD_RESP_RD && t.h0.tag == 1;
    return true;
  };
  uint64_t fcs_before = peer.link.stats.rx_fcs + peer.link.stats.rx_length;
  uint32_t uncorr_before = h.stat(STAT_EXEC_UNCORR);

  peer.enqueue(request(CMD_RD, bad_addr, 1, 1, rng));
  h.run_for(5 * US);
  peer.enqueue(request(CMD_RD, good_addr, 1, 2, rng));
  h.run_until([&] { return bad_count && good_count; }, h.config.real("answer_us", 300) * US, nullptr);

  // Three more replay timeouts, so a resend would be seen
  uint32_t replay_timeout = h.read_reg(0x0010);
  h.run_for(3 * replay_timeout * CORE_PERIOD);

  uint64_t bad_fcs = peer.link.stats.rx_fcs + peer.link.stats.rx_length - fcs_before;
  uint32_t uncorr = h.stat(STAT_EXEC_UNCORR) - uncorr_before;
  verdict(h, bad_count == 1,
          "RESP_RD of word " + hex(bad_addr) + " arrived " + std::to_string(bad_count) + " times, required once");
  if (bad_count) {
    const TxnHdr0& r = bad_response.h0;
    bool header = r.cmd == CMD_RESP_RD && r.status == ST_UNCORR && r.len_m1 == 0 && bad_response.data.size() == 1;
    verdict(h, header, "response cmd " + std::to_string(r.cmd) + " status " + std::to_string(r.status) + " words " +
                           std::to_string(bad_response.data.size()) + ", required RESP_RD, ST_UNCORR, 1 word");
    uint64_t data = bad_response.data.empty() ? ~stored : bad_response.data[0];
    verdict(h, data == stored, "response data " + hex(data) + ", stored data bits " + hex(stored));
  }
  verdict(h, good_count == 1, "later RESP_RD of word " + hex(good_addr) + " arrived " + std::to_string(good_count) +
                                  " times, required once");
  if (good_count)
    verdict(h, good_response.h0.status == ST_OK,
            "later response status " + std::to_string(good_response.h0.status) + ", required ST_OK");
  verdict(h, sends == 1, "frames with a good FCS that carried it: " + std::to_string(sends) + ", required 1");
  verdict(h, bad_fcs == 0, std::to_string(bad_fcs) + " frames of port 0 failed FCS or length at the neighbor");
  verdict(h, uncorr == 1, "executor uncorrectable reads " + std::to_string(uncorr) + ", required 1");

  phy.to_peer_hook = nullptr;
  h.drain(h.config.real("drain_timeout_us", 200) * US);
  h.final_checks();
  return h.failures();
}

// =====================================================================
//  Two upsets in one word of a replay slot
// =====================================================================

// Payload word w of slot s is replay RAM word {w[7:6], s, w[5:0]}, and
// each word spreads over four 1024 x 18 blocks. Word 2 of a frame that
// holds one RESP_RD is its first data word, in bank 0 and block 0.
Signal& replay_block(Harness& h) {
  std::vector<Signal*> found = h.signals.match([](const Signal& s) {
    return s.name == "mem" && s.scope.find("g_port[0].") != std::string::npos &&
           s.scope.find("replay_ram.g_bank[0].g_quarter[0]") != std::string::npos;
  });
  if (found.size() != 1)
    throw std::runtime_error("replay RAM block of port 0 found " + std::to_string(found.size()) +
                             " times: the case needs the fault build");
  return *found[0];
}

// Header of a frame from the engine, also when its FCS is wrong
LinkHdr0 sent_header(const Bytes& b) {
  MacResult mac = mac_receive(b, false);
  return mac.words.empty() ? LinkHdr0{} : LinkHdr0::unpack(mac.words[0]);
}

// Data of a later read must match the SRAM, because the neighbor's shadow
// copy is given up at its restart.
bool answered_from_sram(Harness& h, const Transaction& rsp, uint32_t addr, int length) {
  if (rsp.h0.cmd != CMD_RESP_RD || rsp.h0.status != ST_OK || int(rsp.data.size()) != length) return false;
  for (int i = 0; i < length; i++)
    if (rsp.data[size_t(i)] != h.sram->memory.raw(addr + uint32_t(i)).data) return false;
  return true;
}

// Bound on the return to UP under new epochs on both sides, from the
// upsets at the lost first send of frame S:
//   resend of S by nak or timeout, first double error read   CFG0 + F
//   next resend of S, second read, port restart              CFG0 + F
//   engine QUIET, then its INIT                              CFG3
//   INIT to the neighbor, its restart, INIT_ACK back         H
//   neighbor QUIET, then its INIT                            its init interval
//   INIT to the engine, receive flush, INIT_ACK back         H
// F is the longest frame ahead of a resend (12.59 us) and H the INIT to
// INIT_ACK time with the flush (62.4 us).
int replay_double(Harness& h) {
  h.start();
  if (!h.wait_ports_up(h.active_ports, 6000 * US)) return h.failures();

  Phy& phy = *h.phys[0];
  Peer& peer = *phy.peer;
  peer.stop_generation();
  std::mt19937_64 rng(h.seed);
  Signal& block = replay_block(h);
  constexpr uint32_t WORD = 2;
  constexpr int POISONED_SENDS = 2;          // first and second double error read of S

  uint32_t replay_timeout = h.read_reg(0x0010);
  uint32_t init_interval  = h.read_reg(0x0013);
  uint32_t peer_interval  = peer.link.config.init_interval;
  double bound = (2.0 * replay_timeout + init_interval + peer_interval) * CORE_PERIOD +
                 (2 * MAX_FRAME_US + 2 * HANDSHAKE_US) * US;
  h.note("bound on the return to UP: 2 x CFG0 " + std::to_string(replay_timeout) + " + CFG3 " +
         std::to_string(init_interval) + " + neighbor " + std::to_string(peer_interval) +
         " cycles, two longest frames and two handshakes, " + micro(bound));

  // Responses as the neighbor takes them
  std::vector<int> answered_tags;
  Transaction later_response;
  auto scoreboard_response = peer.on_response;
  peer.on_response = [&](const Transaction& rsp, uint64_t now) {
    scoreboard_response(rsp, now);
    answered_tags.push_back(rsp.h0.tag);
    if (rsp.h0.tag == 2) later_response = rsp;
  };

  // Requests in flight when the neighbor restarts its transmit side
  int neighbor_restarts = 0;
  size_t in_flight = 0;
  auto kept_restart = peer.link.on_transmit_restart;
  peer.link.on_transmit_restart = [&]() {
    neighbor_restarts++;
    in_flight = peer.outstanding();
    kept_restart();
  };

  // The neighbor loses the first send of the response frame, and the
  // upsets land while the frame waits for its ack.
  bool dropping = true;
  int seq = -1, epoch = -1, poisoned = 0, poisoned_other = 0;
  int neighbor_epoch = peer.link.tx_epoch();
  double flipped_at = 0;
  std::vector<double> poisoned_at;
  phy.to_peer_hook = [&](Bytes& b, uint64_t) {
    LinkParse parse = parse_frame(b);
    if (parse.check == LinkCheck::fcs) {
      LinkHdr0 header = sent_header(b);
      bool same = header.ftype == FT_DATA && int(header.seq) == seq && int(header.epoch) == epoch;
      (same ? poisoned : poisoned_other)++;
      poisoned_at.push_back(h.now_ps());
      return true;
    }
    if (!dropping || parse.check != LinkCheck::ok || parse.frame.hdr0.ftype != FT_DATA) return true;
    dropping = false;
    seq   = parse.frame.hdr0.seq;
    epoch = parse.frame.hdr0.epoch;
    uint32_t element = (uint32_t(seq % WINDOW) << 6) | WORD;
    block.flip(element, 3);
    block.flip(element, 17);
    flipped_at = h.now_ps();
    h.note("first send of seq " + std::to_string(seq) + " dropped, replay word " + std::to_string(element) +
           " bits 3 and 17 flipped");
    return false;
  };
  int engine_restarts = 0;
  int last_state = h.link_state(0);
  h.cycle_hooks.push_back([&](uint64_t) {
    int state = h.link_state(0);
    if (seq >= 0 && last_state == 3 && state != 3) engine_restarts++;
    last_state = state;
  });

  uint64_t lost_before   = peer.stats.lost_by_restart;
  uint32_t double_before = h.stat(STAT_LINKTX_ECC2);
  peer.enqueue(request(CMD_RD, AddressPlan::request_base(0) + 0x2000, 4, 1, rng));
  h.run_until([&] { return seq >= 0; }, 200 * US, "the response frame");
  if (seq < 0) return h.failures();

  // A second read whose response follows in frame S + 1, behind the gap
  peer.enqueue(request(CMD_RD, AddressPlan::request_base(0) + 0x2800, 2, 3, rng));

  // Up again under new epochs on both sides
  bool back = h.run_until(
      [&] {
        return engine_restarts > 0 && h.ports_up(0x1) && peer.link.rx_open() && peer.link.rx_epoch() != epoch &&
               peer.link.tx_epoch() != neighbor_epoch;
      },
      bound - (h.now_ps() - flipped_at), nullptr);
  double took = h.now_ps() - flipped_at;
  verdict(h, back, std::string("link ") + (back ? "UP again" : "not UP again") + " with engine epoch " +
                       std::to_string(peer.link.rx_epoch()) + " (was " + std::to_string(epoch) +
                       ") and neighbor epoch " + std::to_string(peer.link.tx_epoch()) + " (was " +
                       std::to_string(neighbor_epoch) + ") " + micro(took) + " after the upsets, bound " +
                       micro(bound));
  for (size_t i = 0; i < poisoned_at.size(); i++)
    h.note("frame with a wrong FCS " + micro(poisoned_at[i] - flipped_at) + " after the upsets");

  // The two reads in flight lost with the restart
  uint64_t lost = peer.stats.lost_by_restart - lost_before;
  bool first_lost = std::count(answered_tags.begin(), answered_tags.end(), 1) == 0;
  bool second_lost = std::count(answered_tags.begin(), answered_tags.end(), 3) == 0;
  verdict(h, lost == in_flight && lost == 2 && first_lost && second_lost,
          std::to_string(lost) + " requests lost by the restart, " + std::to_string(in_flight) +
              " in flight at it, reads 1 and 3 " + (first_lost && second_lost ? "both unanswered" : "answered") +
              ", required the 2 in flight");

  // A later read is answered from the SRAM
  uint32_t later_addr = AddressPlan::request_base(0) + 0x3000;
  peer.enqueue(request(CMD_RD, later_addr, 2, 2, rng));
  bool answered = h.run_until([&] { return !later_response.data.empty(); }, 200 * US, nullptr);
  bool right = answered && answered_from_sram(h, later_response, later_addr, 2);
  verdict(h, right, std::string("later read ") +
                        (answered ? (right ? "answered with the SRAM data" : "answered with wrong data or status")
                                  : "not answered within 200 us"));

  // Exactly one restart on each side
  h.cycle_hooks.pop_back();
  verdict(h, engine_restarts == 1, "engine left UP " + std::to_string(engine_restarts) + " times, required once");
  verdict(h, neighbor_restarts == 1,
          "neighbor restarted its transmit side " + std::to_string(neighbor_restarts) + " times, required once");

  // Poisoned sends and the double errors counted
  uint32_t counted = h.stat(STAT_LINKTX_ECC2) - double_before;
  verdict(h, poisoned == POISONED_SENDS && poisoned_other == 0,
          "sends of seq " + std::to_string(seq) + " with a wrong FCS " + std::to_string(poisoned) + ", other " +
              std::to_string(poisoned_other) + ", required " + std::to_string(POISONED_SENDS) + " and 0");
  verdict(h, counted == uint32_t(poisoned),
          "replay double errors counted " + std::to_string(counted) + ", required one per poisoned send");
  h.peer_drops_allowed[0] = uint64_t(poisoned);

  phy.to_peer_hook = nullptr;
  h.drain(h.config.real("drain_timeout_us", 200) * US);
  verdict(h, peer.outstanding() == 0, std::to_string(peer.outstanding()) + " requests unanswered after the drain");
  peer.on_response = scoreboard_response;
  peer.link.on_transmit_restart = kept_restart;
  h.final_checks();
  return h.failures();
}

// =====================================================================
//  One upset of the replay RAM double error flag
// =====================================================================

// rd_double of the replay RAM is set anew after every clock edge until a
// read consumes it, which the replay double error event shows one cycle
// later. The word itself stays clean, so its frame leaves with a good FCS
// and the read counts as one double error that no resend repeats.
constexpr int EVENT_REPLAY_DOUBLE = 38;

int replay_transient(Harness& h) {
  h.start();
  if (!h.wait_ports_up(h.active_ports, 6000 * US)) return h.failures();

  Phy& phy = *h.phys[0];
  Peer& peer = *phy.peer;
  peer.stop_generation();
  std::mt19937_64 rng(h.seed);

  std::vector<Signal*> flags = h.signals.match([](const Signal& s) {
    return s.name == "rd_double" && s.scope.find("g_port[0].") != std::string::npos &&
           s.scope.find("replay_ram") != std::string::npos;
  });
  if (flags.size() != 1)
    throw std::runtime_error("rd_double of the replay RAM of port 0 found " + std::to_string(flags.size()) +
                             " times: the case needs the fault build");
  Signal& flag = *flags[0];
  Signal& events = h.signals.find("fabric_top", "stat_event");

  // Epochs before the upset
  int engine_epoch   = peer.link.rx_epoch();
  int neighbor_epoch = peer.link.tx_epoch();
  uint64_t lost_before   = peer.stats.lost_by_restart;
  uint64_t restarts_before = peer.link.stats.restarts;
  uint32_t double_before = h.stat(STAT_LINKTX_ECC2);

  // Upset during the first send of the first response frame
  bool armed = false, consumed = false;
  int forced = 0, left_up = 0, last_state = h.link_state(0);
  h.cycle_hooks.push_back([&](uint64_t) {
    int state = h.link_state(0);
    if (last_state == 3 && state != 3) left_up++;
    last_state = state;
    if (!armed || consumed) return;
    if ((events.get(0) >> EVENT_REPLAY_DOUBLE) & 1) {
      consumed = true;
      h.note("rd_double consumed after " + std::to_string(forced) + " forced cycles");
      return;
    }
    flag.set(1);
    forced++;
  });

  int poisoned = 0;
  phy.to_peer_hook = [&](Bytes& b, uint64_t) {
    poisoned += parse_frame(b).check == LinkCheck::fcs;
    return true;
  };

  // Reads whose responses must all arrive with the SRAM data
  const int READS = 4;
  std::vector<Transaction> responses(READS);
  auto scoreboard_response = peer.on_response;
  peer.on_response = [&](const Transaction& rsp, uint64_t now) {
    scoreboard_response(rsp, now);
    if (rsp.h0.tag >= 1 && rsp.h0.tag <= READS) responses[size_t(rsp.h0.tag - 1)] = rsp;
  };
  auto read_addr = [](int i) { return AddressPlan::request_base(0) + 0x2000 + 0x100 * uint32_t(i); };

  armed = true;
  for (int i = 0; i < READS; i++) peer.enqueue(request(CMD_RD, read_addr(i), 4, uint8_t(1 + i), rng));
  uint32_t replay_timeout = h.read_reg(0x0010);
  double limit = 200 * US + 3 * replay_timeout * CORE_PERIOD;
  h.run_until(
      [&] {
        for (const Transaction& rsp : responses)
          if (rsp.data.empty()) return false;
        return true;
      },
      limit, nullptr);
  h.run_for(3 * replay_timeout * CORE_PERIOD);
  h.cycle_hooks.pop_back();

  verdict(h, consumed, "one forced rd_double read " + std::string(consumed ? "seen" : "never seen") + " in a send");
  int delivered = 0;
  for (int i = 0; i < READS; i++) delivered += answered_from_sram(h, responses[size_t(i)], read_addr(i), 4);
  verdict(h, delivered == READS,
          std::to_string(delivered) + " of " + std::to_string(READS) + " reads answered with the SRAM data");
  verdict(h, left_up == 0 && peer.link.stats.restarts == restarts_before,
          "engine left UP " + std::to_string(left_up) + " times, neighbor restarted " +
              std::to_string(peer.link.stats.restarts - restarts_before) + " times, required none");
  verdict(h, peer.link.rx_epoch() == engine_epoch && peer.link.tx_epoch() == neighbor_epoch,
          "engine epoch " + std::to_string(peer.link.rx_epoch()) + " (was " + std::to_string(engine_epoch) +
              "), neighbor epoch " + std::to_string(peer.link.tx_epoch()) + " (was " +
              std::to_string(neighbor_epoch) + ")");
  uint64_t lost = peer.stats.lost_by_restart - lost_before;
  verdict(h, lost == 0, std::to_string(lost) + " requests lost by a restart, required none");
  uint32_t counted = h.stat(STAT_LINKTX_ECC2) - double_before;
  verdict(h, counted == 1 && poisoned == 0,
          "replay double errors counted " + std::to_string(counted) + ", frames with a wrong FCS " +
              std::to_string(poisoned) + ", required 1 and 0");

  phy.to_peer_hook = nullptr;
  h.drain(h.config.real("drain_timeout_us", 200) * US);
  peer.on_response = scoreboard_response;
  h.final_checks();
  return h.failures();
}

// =====================================================================
//  Illegal DATA frames from the neighbor
// =====================================================================

// Each variant is sent with the header of the neighbor's real frame N,
// which follows after a gap longer than the keepalive, so that the ack
// in between is seen.
enum class Illegal { empty, one_word, long_frame };

const char* illegal_name(Illegal kind) {
  switch (kind) {
    case Illegal::empty:    return "payload_words 0, 46 bytes";
    case Illegal::one_word: return "payload_words 1, 46 bytes";
    default:                return "payload_words 4, 56 bytes";
  }
}

Bytes illegal_frame(Illegal kind, const LinkFrame& real, const Transaction& stale_write) {
  LinkFrame frame;
  frame.hdr0 = real.hdr0;
  frame.hdr1 = real.hdr1;
  switch (kind) {
    case Illegal::empty:
      break;
    case Illegal::one_word:
      frame.payload.push_back(real.payload.at(0));
      break;
    case Illegal::long_frame:
      frame.payload = stale_write.pack();
      frame.payload.push_back(0);
      break;
  }
  frame.hdr0.payload_words = uint8_t(kind == Illegal::long_frame ? 4 : frame.payload.size());
  return build_frame(frame, DEST_MAC, SRC_MAC);
}

int illegal_data(Harness& h) {
  h.start();
  if (!h.wait_ports_up(h.active_ports, 6000 * US)) return h.failures();

  Phy& phy = *h.phys[0];
  Peer& peer = *phy.peer;
  peer.stop_generation();
  std::mt19937_64 rng(h.seed);
  uint64_t gap = uint64_t(h.config.real("gap_us", 30) * 87.5);

  for (Illegal kind : {Illegal::empty, Illegal::one_word, Illegal::long_frame}) {
    int index = int(kind);
    std::string name = std::string(illegal_name(kind)) + ": ";
    if (!h.run_until([&] { return settled(h, 0); }, 500 * US, "the link to settle")) break;

    uint32_t addr = AddressPlan::request_base(0) + 0x4000 + 0x100 * uint32_t(index);
    Transaction write = request(CMD_WR, addr, 2, 0, rng);
    write.h1.ret_addr = 0;
    Transaction stale_write = write;
    for (uint64_t& word : stale_write.data) word = ~word;
    uint32_t bad_header_before = h.stat(STAT_LINKRX_BAD_HEADER);
    uint64_t responses_before  = peer.stats.responses;

    // Illegal frame first, the real frame N after the gap
    int seq = -1;
    Bytes real;
    uint64_t illegal_at = 0, real_at = 0;
    std::vector<int> acks;
    phy.to_engine_hook = [&](Bytes& b, uint64_t now) {
      LinkParse parse = parse_frame(b);
      if (seq >= 0 || parse.check != LinkCheck::ok || parse.frame.hdr0.ftype != FT_DATA) return true;
      seq  = parse.frame.hdr0.seq;
      real = b;
      Bytes bad = illegal_frame(kind, parse.frame, stale_write);
      LinkCheck check = parse_frame(bad).check;
      if (check != LinkCheck::bad_payload_length)
        h.fail(name + "testbench frame fails the model's check " + link_check_name(check));
      phy.queue_frame(bad);
      int state = h.port_state(0);
      h.scoreboard->to_engine(0, bad, now, (state == 2 || state == 3) && !h.rx_reset(0));
      illegal_at = now;
      return false;
    };
    phy.to_peer_hook = [&](Bytes& b, uint64_t) {
      LinkParse parse = parse_frame(b);
      if (illegal_at && !real_at && parse.check == LinkCheck::ok && parse.frame.hdr0.ftype <= FT_CONTROL &&
          parse.frame.hdr0.ack_epoch == peer.link.tx_epoch())
        acks.push_back(parse.frame.hdr0.ack);
      return true;
    };
    h.cycle_hooks.push_back([&](uint64_t now) {
      if (!illegal_at || real_at || now < illegal_at + gap || !phy.rx_idle()) return;
      phy.queue_frame(real);
      int state = h.port_state(0);
      h.scoreboard->to_engine(0, real, now, (state == 2 || state == 3) && !h.rx_reset(0));
      real_at = now;
    });

    peer.enqueue(write);
    peer.enqueue(request(CMD_RD, addr, 2, uint8_t(10 + index), rng));
    h.run_until([&] { return real_at != 0; }, 200 * US, "the real frame N");
    bool answered = h.run_until([&] { return peer.stats.responses > responses_before && settled(h, 0); },
                                200 * US, nullptr);
    phy.to_engine_hook = nullptr;
    phy.to_peer_hook = nullptr;
    h.cycle_hooks.pop_back();

    // Ack held at N, counted once, real frame executed
    int moved = 0, other = seq;
    for (int ack : acks)
      if (ack != seq) {
        moved++;
        other = ack;
      }
    std::string held = std::to_string(acks.size()) + " frames from the engine before the real frame " +
                       std::to_string(seq) + " arrived, ";
    verdict(h, !acks.empty() && moved == 0,
            name + held + (moved ? std::to_string(moved) + " with ack " + std::to_string(other) + " where " +
                                       std::to_string(seq) + " is required"
                                 : "all with ack " + std::to_string(seq)));
    uint32_t counted = h.stat(STAT_LINKRX_BAD_HEADER) - bad_header_before;
    verdict(h, counted == 1, name + "bad link headers counted " + std::to_string(counted) + ", required 1");
    verdict(h, answered, name + "read of the real frame " + (answered ? "answered" : "not answered"));
    bool written = true;
    for (int i = 0; i < 2; i++) written = written && h.sram->memory.raw(addr + uint32_t(i)).data == write.data[size_t(i)];
    verdict(h, written, name + "write of the real frame " + (written ? "found" : "not found") + " in the SRAM at " +
                            hex(addr));

    // A lost read would hold every later variant behind it
    if (!answered) peer.abandon(uint8_t(10 + index));
  }

  h.drain(h.config.real("drain_timeout_us", 200) * US);
  h.final_checks();
  return h.failures();
}

}  // namespace

// =====================================================================
//  Dispatch
// =====================================================================

bool link_scenario(const std::string& scenario) {
  return scenario == "uncorrectable_read" || scenario == "replay_double" || scenario == "replay_transient" ||
         scenario == "illegal_data";
}

int link_case(Harness& h, const std::string& scenario) {
  if (scenario == "uncorrectable_read") return uncorrectable_read(h);
  if (scenario == "replay_double") return replay_double(h);
  if (scenario == "replay_transient") return replay_transient(h);
  return illegal_data(h);
}

}  // namespace tb
