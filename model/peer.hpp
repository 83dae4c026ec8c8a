// =====================================================================
//  peer.hpp   Neighbor board as requester on one link
// =====================================================================

#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <optional>
#include <random>
#include <string>
#include <vector>

#include "link.hpp"
#include "memory.hpp"
#include "transaction.hpp"

namespace fabric {

// =====================================================================
//  Traffic and address plan
// =====================================================================

// Weights of the generated kinds, relative to their sum
struct TrafficMix {
  int read       = 30;
  int write      = 30;
  int write_np   = 15;
  int exclusive  = 5;
  int response   = 20;
  int burst_min  = 1;
  int burst_max  = MAX_BURST;
  int short_percent = 50;     // bursts drawn from 1..8 instead
};

// Engine words used by the peer on port p. Requests stay in their own
// region so read data can be predicted from the peer's shadow; response
// traffic goes to a separate area because the two channels are not
// ordered against each other.
struct AddressPlan {
  static constexpr uint32_t BLOCK          = 0x40000;
  static constexpr uint32_t REQUEST_WORDS  = 0x30000;
  static constexpr uint32_t RESPONSE_WORDS = 0x0FF00;
  static constexpr uint32_t SHARED_BASE    = 0xFFF00;   // exclusive counters
  static constexpr uint32_t SHARED_WORDS   = 16;

  static uint32_t request_base(int port) { return uint32_t(port) * BLOCK; }
  static uint32_t response_base(int port) { return request_base(port) + REQUEST_WORDS; }
};

struct PeerConfig {
  LinkConfig link;
  int        port      = 0;
  uint64_t   seed      = 1;
  uint64_t   memory_seed = 0;      // engine image content, for the shadow
  TrafficMix mix;
  bool       generate  = true;
  int        backlog   = 24;
  uint64_t   request_limit = UINT64_MAX;
  int        exclusive_max = 4;    // words per exclusive read
};

struct PeerStats {
  uint64_t packed[VCS]      = {0, 0};
  uint64_t packed_words[VCS] = {0, 0};
  uint64_t packed_reads     = 0;
  uint64_t packed_writes    = 0;
  uint64_t packed_nonposted = 0;
  uint64_t packed_exclusive = 0;
  uint64_t responses        = 0;
  uint64_t read_words_back  = 0;
  uint64_t data_mismatch    = 0;
  uint64_t order_mismatch   = 0;
  uint64_t unexpected       = 0;
  uint64_t status_errors    = 0;
  uint64_t lock_refused     = 0;
  uint64_t increments_done  = 0;
  uint64_t lost_by_restart  = 0;
  uint64_t latency_count    = 0;
  uint64_t latency_sum      = 0;
  uint64_t latency_max      = 0;
  uint64_t frames_dropped   = 0;
  uint64_t abandoned        = 0;
  uint64_t shared_increments[AddressPlan::SHARED_WORDS] = {};
};

// =====================================================================
//  Peer
// =====================================================================

class Peer {
 public:
  explicit Peer(const PeerConfig& config);
  Peer(const Peer&) = delete;
  Peer& operator=(const Peer&) = delete;

  void reset(uint64_t now);

  // Frames out (packing within credits first) and in
  std::optional<TxFrame> poll(uint64_t now);
  LinkCheck              receive(const Bytes& frame, uint64_t now);
  uint64_t               next_timer(uint64_t now);

  // Directed traffic, packed in order ahead of generated traffic
  void enqueue(const Transaction& txn);

  // Requester time-out of one request whose response was lost
  bool abandon(uint8_t tag);

  // Fault hook on every frame sent: may edit the bytes; false drops it.
  std::function<bool(TxFrame&, uint64_t now)> tx_hook;

  // Observer of every transaction received from the engine
  std::function<void(const Transaction&, uint64_t now)> on_response;

  bool   quiet() const;
  size_t outstanding() const { return outstanding_.size(); }
  void   stop_generation() { config.generate = false; }

  // End-of-run comparison with the engine's memory image
  uint64_t check_memory(const MemoryImage& engine_memory, std::vector<std::string>& errors) const;

  LinkEndpoint link;
  MemoryImage  memory;
  PeerConfig   config;
  PeerStats    stats;
  std::vector<std::string> errors;     // first few mismatches, for reports

 private:
  struct Pending {
    Transaction           request;
    std::vector<uint64_t> expected;
    uint64_t              packed_at = 0;
  };

  struct Backlog {
    Transaction txn;
    bool        directed = false;
  };

  void        generate();
  Transaction make_request(uint8_t cmd, uint32_t addr, int length);
  int         draw_length();
  uint32_t    draw_address(uint32_t base, uint32_t words, int length);
  void        pack(uint64_t now);
  void        record_packed(const Transaction& txn, uint64_t now);
  bool        sink(const std::vector<uint64_t>& payload);
  void        note(const std::string& text);
  void        lose_outstanding();

  std::mt19937_64       rng_;
  std::deque<Backlog>   backlog_;
  std::deque<Pending>   outstanding_;
  std::vector<bool>     tag_busy_;
  uint8_t               next_tag_ = 0;
  uint64_t              generated_ = 0;
  uint64_t              now_ = 0;

  // Engine memory as this peer expects it
  std::vector<uint64_t> shadow_request_;
  std::vector<uint64_t> shadow_response_;
  bool                  shadow_valid_ = true;

  // One exclusive read at a time, until its paired write is answered
  bool                  exclusive_open_ = false;
};

}  // namespace fabric
