// =====================================================================
//  peer.cpp   Neighbor board as requester on one link
// =====================================================================

#include "peer.hpp"

#include <algorithm>
#include <sstream>

namespace fabric {

namespace {

constexpr uint32_t RETURN_STRIDE = MAX_BURST;   // peer words per tag
constexpr size_t   ERROR_NOTES   = 16;

bool inside(uint32_t addr, int length, uint32_t base, uint32_t words) {
  return addr >= base && uint64_t(addr) + uint64_t(length) <= uint64_t(base) + words;
}

}  // namespace

Peer::Peer(const PeerConfig& config_in)
    : link(config_in.link), config(config_in), rng_(config_in.seed), tag_busy_(256, false) {
  uint32_t request_base  = AddressPlan::request_base(config.port);
  uint32_t response_base = AddressPlan::response_base(config.port);
  shadow_request_.resize(AddressPlan::REQUEST_WORDS);
  shadow_response_.resize(AddressPlan::RESPONSE_WORDS);
  for (uint32_t i = 0; i < AddressPlan::REQUEST_WORDS; i++)
    shadow_request_[i] = MemoryImage::pattern(request_base + i, config.memory_seed);
  for (uint32_t i = 0; i < AddressPlan::RESPONSE_WORDS; i++)
    shadow_response_[i] = MemoryImage::pattern(response_base + i, config.memory_seed);

  link.sink = [this](const std::vector<uint64_t>& payload) { return sink(payload); };
  link.on_transmit_restart = [this]() { lose_outstanding(); };
}

void Peer::reset(uint64_t now) {
  lose_outstanding();
  link.reset(now);
}

void Peer::lose_outstanding() {
  stats.lost_by_restart += outstanding_.size();
  if (!outstanding_.empty() || stats.packed[0] + stats.packed[1] > 0) shadow_valid_ = false;
  outstanding_.clear();
  std::fill(tag_busy_.begin(), tag_busy_.end(), false);
  exclusive_open_ = false;
  backlog_.erase(std::remove_if(backlog_.begin(), backlog_.end(),
                                [](const Backlog& b) { return b.txn.h0.excl && !b.directed; }),
                 backlog_.end());
}

void Peer::note(const std::string& text) {
  if (errors.size() < ERROR_NOTES) errors.push_back(text);
}

// =====================================================================
//  Generation
// =====================================================================

int Peer::draw_length() {
  const TrafficMix& mix = config.mix;
  if (int(rng_() % 100) < mix.short_percent) return std::min(1 + int(rng_() % 8), mix.burst_max);
  return mix.burst_min + int(rng_() % uint64_t(mix.burst_max - mix.burst_min + 1));
}

uint32_t Peer::draw_address(uint32_t base, uint32_t words, int length) {
  return base + uint32_t(rng_() % (words - uint32_t(length) + 1));
}

Transaction Peer::make_request(uint8_t cmd, uint32_t addr, int length) {
  Transaction txn;
  txn.h0.cmd      = cmd;
  txn.h0.len_m1   = uint8_t(length - 1);
  txn.h0.addr     = addr & ADDR_MASK;
  txn.h0.pressure = uint8_t(rng_() % 4);
  if (cmd == CMD_RD || cmd == CMD_RDEX || cmd == CMD_WRNP) {
    for (int i = 0; i < 256; i++) {
      uint8_t tag = uint8_t(next_tag_ + i);
      if (!tag_busy_[tag]) {
        tag_busy_[tag] = true;
        txn.h0.tag     = tag;
        next_tag_      = uint8_t(tag + 1);
        break;
      }
    }
    txn.h1.ret_addr = (uint32_t(txn.h0.tag) * RETURN_STRIDE) & ADDR_MASK;
  }
  if (cmd_has_data(cmd))
    for (int i = 0; i < length; i++) txn.data.push_back(rng_());
  return txn;
}

void Peer::generate() {
  const TrafficMix& mix = config.mix;
  int total = mix.read + mix.write + mix.write_np + mix.exclusive + mix.response;
  if (total <= 0) return;

  while (config.generate && int(backlog_.size()) < config.backlog &&
         generated_ < config.request_limit) {
    // Tags for every non-posted request in the backlog and in flight
    size_t busy = std::count(tag_busy_.begin(), tag_busy_.end(), true);
    if (busy >= 250) break;

    int pick = int(rng_() % uint64_t(total));
    enum { READ, WRITE, WRITE_NP, EXCLUSIVE, RESPONSE } kind;
    if (pick < mix.read)
      kind = READ;
    else if ((pick -= mix.read) < mix.write)
      kind = WRITE;
    else if ((pick -= mix.write) < mix.write_np)
      kind = WRITE_NP;
    else if ((pick -= mix.write_np) < mix.exclusive)
      kind = exclusive_open_ ? READ : EXCLUSIVE;
    else
      kind = RESPONSE;

    uint32_t request_base  = AddressPlan::request_base(config.port);
    uint32_t response_base = AddressPlan::response_base(config.port);
    int length = draw_length();
    Transaction txn;
    switch (kind) {
      case READ:
        txn = make_request(CMD_RD, draw_address(request_base, AddressPlan::REQUEST_WORDS, length), length);
        break;
      case WRITE:
        txn = make_request(CMD_WR, draw_address(request_base, AddressPlan::REQUEST_WORDS, length), length);
        break;
      case WRITE_NP:
        txn = make_request(CMD_WRNP, draw_address(request_base, AddressPlan::REQUEST_WORDS, length), length);
        break;
      case EXCLUSIVE: {
        length = 1 + int(rng_() % uint64_t(config.exclusive_max));
        uint32_t addr = draw_address(AddressPlan::SHARED_BASE, AddressPlan::SHARED_WORDS, length);
        txn = make_request(CMD_RDEX, addr, length);
        exclusive_open_ = true;
        break;
      }
      case RESPONSE: {
        bool data = rng_() % 5 != 0;
        if (!data) length = 1;
        uint32_t addr = draw_address(response_base, AddressPlan::RESPONSE_WORDS, length);
        txn = make_request(data ? CMD_RESP_RD : CMD_RESP_WR, addr, length);
        txn.h0.tag      = uint8_t(rng_());
        txn.h1.ret_addr = uint32_t(rng_()) & ADDR_MASK;
        break;
      }
    }
    backlog_.push_back(Backlog{std::move(txn), false});
    generated_++;
  }
}

void Peer::enqueue(const Transaction& txn) { backlog_.push_back(Backlog{txn, true}); }

bool Peer::abandon(uint8_t tag) {
  auto match = std::find_if(outstanding_.begin(), outstanding_.end(),
                            [&](const Pending& p) { return p.request.h0.tag == tag; });
  if (match == outstanding_.end()) return false;
  outstanding_.erase(match);
  tag_busy_[tag] = false;
  stats.abandoned++;
  return true;
}

// =====================================================================
//  Packing
// =====================================================================

void Peer::record_packed(const Transaction& txn, uint64_t now) {
  const TxnHdr0& h0 = txn.h0;
  int vc = txn.vc();
  stats.packed[vc]++;
  stats.packed_words[vc] += txn.words();

  uint32_t request_base  = AddressPlan::request_base(config.port);
  uint32_t response_base = AddressPlan::response_base(config.port);
  bool in_request  = inside(h0.addr, h0.length(), request_base, AddressPlan::REQUEST_WORDS);
  bool in_response = inside(h0.addr, h0.length(), response_base, AddressPlan::RESPONSE_WORDS);

  Pending pending;
  pending.request   = txn;
  pending.packed_at = now;

  switch (h0.cmd) {
    case CMD_RD:
      stats.packed_reads++;
      if (in_request)
        for (int i = 0; i < h0.length(); i++)
          pending.expected.push_back(shadow_request_[h0.addr - request_base + i]);
      break;
    case CMD_RDEX:
      stats.packed_exclusive++;
      break;
    case CMD_WR:
    case CMD_WRNP:
      stats.packed_writes++;
      if (in_request && !h0.excl)
        for (int i = 0; i < h0.length(); i++) shadow_request_[h0.addr - request_base + i] = txn.data[i];
      break;
    case CMD_RESP_RD:
      if (in_response)
        for (int i = 0; i < h0.length(); i++) shadow_response_[h0.addr - response_base + i] = txn.data[i];
      break;
    case CMD_RESP_WR:
      if (in_response) shadow_response_[h0.addr - response_base] = h0.pack();
      break;
    default:
      break;
  }

  if (h0.cmd == CMD_RD || h0.cmd == CMD_RDEX || h0.cmd == CMD_WRNP) {
    stats.packed_nonposted++;
    outstanding_.push_back(std::move(pending));
  }
}

void Peer::pack(uint64_t now) {
  while (!backlog_.empty()) {
    const Transaction& txn = backlog_.front().txn;
    int words = txn.words();
    int vc = txn.vc();
    if (!link.fits_open(words) || link.credits(vc) < words) break;
    link.append(txn.pack());
    link.spend(vc, words);
    record_packed(txn, now);
    backlog_.pop_front();
  }
}

std::optional<TxFrame> Peer::poll(uint64_t now) {
  now_ = now;
  generate();
  pack(now);
  std::optional<TxFrame> frame = link.poll(now);
  if (frame && tx_hook && !tx_hook(*frame, now)) {
    frame->deliver = false;
    stats.frames_dropped++;
  }
  return frame;
}

uint64_t Peer::next_timer(uint64_t now) {
  generate();
  uint64_t next = link.next_timer(now);
  if (!backlog_.empty()) {
    const Transaction& txn = backlog_.front().txn;
    if (link.fits_open(txn.words()) && link.credits(txn.vc()) >= txn.words()) next = now;
  }
  return next;
}

bool Peer::quiet() const {
  return backlog_.empty() && outstanding_.empty() && link.outstanding() == 0 &&
         link.open_words() == 0;
}

// =====================================================================
//  Responses from the engine
// =====================================================================

LinkCheck Peer::receive(const Bytes& frame, uint64_t now) {
  now_ = now;
  return link.receive(frame, now);
}

bool Peer::sink(const std::vector<uint64_t>& payload) {
  Split split = split_payload(payload);
  if (split.truncated) stats.unexpected++;

  for (const Transaction& rsp : split.transactions) {
    const TxnHdr0& h0 = rsp.h0;
    link.add_release(rsp.vc(), rsp.words());
    if (on_response) on_response(rsp, now_);
    if (!cmd_is_response(h0.cmd)) {
      stats.unexpected++;
      note("request received from the engine");
      continue;
    }

    // Return buffer write
    if (h0.cmd == CMD_RESP_RD)
      for (int i = 0; i < h0.length(); i++) memory.write_data(h0.addr + i, rsp.data[i]);
    else
      memory.write_data(h0.addr, h0.pack());
    stats.responses++;

    // Responses of one port come back in request order
    auto match = std::find_if(outstanding_.begin(), outstanding_.end(),
                              [&](const Pending& p) { return p.request.h0.tag == h0.tag; });
    if (match == outstanding_.end()) {
      stats.unexpected++;
      std::ostringstream text;
      text << "response tag " << int(h0.tag) << " matches no request";
      note(text.str());
      continue;
    }
    if (match != outstanding_.begin()) {
      stats.order_mismatch++;
      note("response out of request order");
    }
    Pending pending = std::move(*match);
    outstanding_.erase(match);
    const TxnHdr0& req = pending.request.h0;
    tag_busy_[req.tag] = false;

    uint64_t latency = now_ - pending.packed_at;
    stats.latency_count++;
    stats.latency_sum += latency;
    stats.latency_max = std::max(stats.latency_max, latency);

    switch (req.cmd) {
      case CMD_RD:
        if (h0.cmd != CMD_RESP_RD || h0.status != ST_OK || h0.len_m1 != req.len_m1) {
          stats.status_errors++;
          note("read answered with a wrong header");
          break;
        }
        stats.read_words_back += rsp.data.size();
        if (!pending.expected.empty() && rsp.data != pending.expected) {
          stats.data_mismatch++;
          std::ostringstream text;
          text << "read data mismatch at 0x" << std::hex << req.addr;
          note(text.str());
        }
        break;

      case CMD_RDEX:
        if (h0.cmd == CMD_RESP_RD && h0.status == ST_OK) {
          Transaction write;
          write.h0          = req;
          write.h0.cmd      = CMD_WRNP;
          write.h0.excl     = true;
          write.h1          = pending.request.h1;
          for (uint64_t word : rsp.data) write.data.push_back(word + 1);
          tag_busy_[req.tag] = true;
          backlog_.push_front(Backlog{std::move(write), false});
        } else {
          stats.status_errors++;
          exclusive_open_ = false;
          note("exclusive read refused");
        }
        break;

      case CMD_WRNP:
        if (h0.cmd != CMD_RESP_WR) {
          stats.status_errors++;
          note("write answered with read data");
        } else if (req.excl && h0.status == ST_LOCK_REF) {
          stats.lock_refused++;
          exclusive_open_ = false;
        } else if (h0.status != ST_OK) {
          stats.status_errors++;
          note("write answered with an error status");
        } else if (req.excl) {
          stats.increments_done++;
          for (int i = 0; i < req.length(); i++) {
            uint32_t word = req.addr + i - AddressPlan::SHARED_BASE;
            if (word < AddressPlan::SHARED_WORDS) stats.shared_increments[word]++;
          }
          exclusive_open_ = false;
        }
        break;

      default:
        break;
    }
  }
  return true;
}

// =====================================================================
//  End of run
// =====================================================================

uint64_t Peer::check_memory(const MemoryImage& engine_memory,
                            std::vector<std::string>& report) const {
  if (!shadow_valid_) {
    report.push_back("port " + std::to_string(config.port) + " shadow invalid after a restart");
    return 1;
  }
  uint64_t mismatches = 0;
  uint32_t request_base  = AddressPlan::request_base(config.port);
  uint32_t response_base = AddressPlan::response_base(config.port);
  for (uint32_t i = 0; i < AddressPlan::REQUEST_WORDS; i++)
    if (engine_memory.raw(request_base + i).data != shadow_request_[i]) mismatches++;
  for (uint32_t i = 0; i < AddressPlan::RESPONSE_WORDS; i++)
    if (engine_memory.raw(response_base + i).data != shadow_response_[i]) mismatches++;
  if (mismatches)
    report.push_back("port " + std::to_string(config.port) + " memory words differ: " +
                     std::to_string(mismatches));
  return mismatches;
}

}  // namespace fabric
