// =====================================================================
//  harness.hpp   Top-level testbench of fabric_top
// =====================================================================

#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <optional>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "engine.hpp"
#include "ethernet.hpp"
#include "memory.hpp"
#include "peer.hpp"

class Vfabric_top;
class VerilatedContext;

namespace tb {

using fabric::Bytes;
using fabric::Transaction;
using fabric::Word72;

constexpr double   NS          = 1000.0;             // time unit is the picosecond
constexpr double   US          = 1000.0 * NS;
constexpr double   CORE_PERIOD = 1e6 / 87.5;
constexpr double   MEM_PERIOD  = 1e6 / 150.0;
constexpr double   GIG_PERIOD  = 8000.0;
constexpr uint64_t TICK_CYCLES = 65536;
constexpr int      PORTS       = fabric::PORTS;

// =====================================================================
//  Case configuration
// =====================================================================

class Config {
 public:
  void        load(const std::string& path);
  void        set(const std::string& key, const std::string& value) { values_[key] = value; }
  bool        has(const std::string& key) const { return values_.count(key) != 0; }
  std::string text(const std::string& key, const std::string& fallback) const;
  int64_t     integer(const std::string& key, int64_t fallback) const;
  double      real(const std::string& key, double fallback) const;
  void        check_used() const;

 private:
  std::map<std::string, std::string> values_;
  mutable std::map<std::string, bool> used_;
};

// =====================================================================
//  Public signals, through the Verilator scope table
// =====================================================================

struct Signal {
  std::string scope;
  std::string name;
  uint8_t*    data     = nullptr;
  uint32_t    bits     = 0;
  uint32_t    bytes    = 0;      // per element
  uint32_t    elements = 1;

  uint64_t get(uint32_t element = 0) const;
  bool     bit(uint32_t element, uint32_t index) const;
  void     flip(uint32_t element, uint32_t index);
  void     set(uint64_t value);
  Word72   word(uint32_t element) const;
};

class Signals {
 public:
  void                build(VerilatedContext* context);
  Signal&             find(const std::string& scope_suffix, const std::string& name);
  std::vector<Signal*> match(const std::function<bool(const Signal&)>& keep);
  size_t              size() const { return all_.size(); }

 private:
  std::vector<std::unique_ptr<Signal>> all_;
};

// =====================================================================
//  Drifting clock
// =====================================================================

struct Clock {
  std::string name;
  double      half    = 0;       // nominal half period
  double      ppm     = 0;
  double      next    = 0;
  bool        level   = false;
  bool        running = true;
  uint64_t    edges   = 0;

  void   schedule(std::mt19937_64& rng, double drift_step);
  double next_rise() const { return level ? next + half : next; }
};

class Harness;

// =====================================================================
//  RGMII PHY with its neighbor peer
// =====================================================================

enum class PhyMode { off, reset, autoneg, up };

class Phy {
 public:
  Phy(Harness& harness, int port);

  void power(bool on);
  void set_mode(PhyMode mode);
  PhyMode mode() const { return mode_; }

  // Receive clock edges toward the FPGA and the transmit capture
  void after_rx_edge(bool level);
  void after_tx_edge();
  void core_cycle(uint64_t now);

  void queue_frame(const Bytes& frame, bool rx_error_at = false, size_t error_byte = 0);
  bool rx_idle() const { return symbols_.empty(); }

  // Edit or drop frames in either direction: false drops the frame
  std::function<bool(Bytes&, uint64_t now)> to_engine_hook;
  std::function<bool(Bytes&, uint64_t now)> to_peer_hook;

  std::unique_ptr<fabric::Peer> peer;
  bool     hold_traffic     = false;    // frames from the peer wait in the peer
  uint64_t hold_until       = 0;
  bool     check_isolation  = true;
  double   autoneg_time     = 150.0 * US;
  double   autoneg_half     = 20.0 * NS;   // 25 MHz during autonegotiation

  // Byte times on the receive pins while up, and the RX_DV bursts in them
  uint64_t rx_bytes         = 0;
  uint64_t burst_start      = 0;
  std::function<void(uint64_t first, uint64_t bytes)> on_burst;

  // Every TX_EN burst from the FPGA, preamble included, with its first and
  // last core cycle. A case that sets it judges the preamble and SFD itself.
  std::function<void(const Bytes& burst, uint64_t first, uint64_t last)> on_tx_burst;

  uint64_t frames_to_engine = 0;
  uint64_t frames_to_peer   = 0;
  uint64_t frames_lost_down = 0;
  uint64_t bytes_to_peer    = 0;
  uint64_t isolation_checks = 0;
  std::vector<Bytes> sent_record;        // frames from the FPGA, kept when recording

 private:
  void   set_rx_pins(uint8_t nibble, bool ctl);
  void   tx_byte(uint8_t byte, bool enable, bool error);
  void   finish_frame();

  Harness& h_;
  int      port_;
  PhyMode  mode_ = PhyMode::up;
  bool     powered_ = true;
  double   autoneg_end_ = 0;

  std::deque<uint16_t> symbols_;          // bit 8 DV, bit 9 ER, bits 7:0 data
  uint16_t current_ = 0;

  bool     txc_prev_ = false;
  uint8_t  tx_low_ = 0;
  bool     tx_en_ = false;
  bool     in_frame_ = false;
  Bytes    tx_frame_;
  uint64_t tx_first_ = 0;
  uint64_t idle_bytes_ = 1000;
  uint64_t off_since_edges_ = 0;
};

// =====================================================================
//  Pipelined NoBL SRAM, 1M x 72
// =====================================================================

class Sram {
 public:
  explicit Sram(uint64_t seed);

  void rising_edge(Harness& h);                 // SRAM clock, mem_clk falling
  void update_bus(Harness& h);                  // after every mem_clk edge
  bool driving(int bit) const;

  fabric::MemoryImage memory;
  std::function<void(uint32_t addr, const Word72& word)> on_write;
  std::function<void(uint64_t cycle, uint32_t addr, bool write)> on_command;   // at each ADV/LD# load

  bool     clock_stopped = false;               // configuration in progress
  bool     oe_pullup     = true;
  bool     in_reload     = false;
  uint64_t cycles = 0, reads = 0, writes = 0, burst_steps = 0;
  uint64_t contention = 0, undriven_writes = 0, shared_line_drive = 0;

 private:
  struct Op {
    bool     valid = false;
    bool     write = false;
    uint32_t addr  = 0;
  };

  std::array<Op, 3> stage_{};
  uint32_t burst_addr_ = 0;
  bool     burst_write_ = false;
  bool     burst_valid_ = false;
  bool     read_out_ = false;
  Word72   out_word_{};
  bool     oe_n_ = true;
  std::array<uint32_t, 3> line_{}, line_late_{};
  std::mt19937_64 rng_;
};

// =====================================================================
//  SPI controller, mode 0
// =====================================================================

class Spi {
 public:
  void   start(Harness& h, const std::vector<int>& bits, int check_from, std::function<void(uint64_t)> done);
  void   event(Harness& h);
  void   miso_changed(double now);
  double next_event() const { return busy_ ? next_ : 1e300; }
  bool   busy() const { return busy_; }

  double half  = 31250.0;              // 16 MHz
  double setup = 13000.0;              // clock to pad, board and controller setup
  double hold  = 3000.0;
  double phase = 0;                    // offset after the next core_clk rise
  uint64_t transfers = 0, setup_errors = 0, hold_errors = 0;
  double   worst_margin = 1e300;

 private:
  bool     busy_ = false;
  double   next_ = 0;
  int      step_ = 0;
  int      check_from_ = 0;
  std::vector<int> bits_;
  uint64_t in_ = 0;
  double   last_miso_change_ = -1e300;
  double   last_rise_ = -1e300;
  std::function<void(uint64_t)> done_;
};

// =====================================================================
//  Scoreboard
// =====================================================================

struct PendingWrite {
  uint32_t addr;
  Word72   word;
  int      port;
};

class Scoreboard {
 public:
  Scoreboard(const fabric::EngineConfig& config, uint64_t memory_seed);

  void to_engine(int port, const Bytes& bytes, uint64_t now, bool accepted);
  void to_peer(int port, const Bytes& bytes, uint64_t now);
  void issue(int port, int vc, uint64_t now);
  void response(int port, const Transaction& rsp, uint64_t now);
  void sram_write(uint32_t addr, const Word72& word, const fabric::MemoryImage& before);
  void port_down(int port, uint64_t now);
  void core_reset(uint64_t now);
  void writes_uncertain();
  void resolve_lost(const fabric::MemoryImage& sram);
  void finish(const fabric::MemoryImage& sram, bool sram_faults);

  void error(const std::string& text);

  fabric::Engine engine;
  std::vector<std::string> errors;
  uint64_t error_count = 0;
  bool     allow_aborted = false;
  std::function<void(int port, const fabric::Execution& ex, const fabric::Lock& before, uint64_t now)> on_issue;
  bool     enabled = true;
  std::string plant;
  bool     check_credits = true;
  uint64_t issued[PORTS][2] = {};
  uint64_t responses_checked = 0, responses_aborted = 0, stale_accepted = 0;
  uint64_t sram_writes_checked = 0, scrub_writes = 0, lost_writes = 0;
  uint64_t read_space_retries = 0;
  uint64_t response_frames = 0, resends_checked = 0;
  int      most_credit_words = 0;
  std::map<uint32_t, bool> loose_words;        // lost writes, compared loosely

 private:
  struct LinkView {
    uint8_t  epoch = 0;                        // engine transmit epoch in use
    uint16_t consumed = 0;
    uint16_t released = 0;
    uint8_t  ack = 0;
    bool     counting = false;
    std::map<int, std::vector<uint64_t>> first_payload;
    int      highest_seq = -1;
  };

  void sync_model_tx(int port, uint64_t now);

  std::deque<Transaction>  expected_[PORTS];
  std::deque<Transaction>  stale_[PORTS];
  std::deque<PendingWrite> writes_;
  size_t                   uncertain_ = 0;
  LinkView                 view_[PORTS];
};

// =====================================================================
//  Fault injection
// =====================================================================

enum class FaultKind { tmr, ram, datapath, sram, ram_double, sram_double };

struct Fault {
  FaultKind kind;
  uint64_t  cycle;
  Signal*   target = nullptr;
  uint32_t  element = 0;
  uint32_t  bit = 0;
  uint32_t  bit2 = 0;
  uint32_t  addr = 0;
  uint64_t  applied = UINT64_MAX;
  bool      explained = false;

  // Set to wait for a preamble byte or the SFD in wire_byte, which it
  // holds from the cycle after PREAMBLE byte 0 up to HEADER byte 0. Copy
  // 0 is read, as no copy is flipped in the runs that aim at the preamble.
  Signal*   tx_state = nullptr;
  Signal*   tx_count = nullptr;
  bool      in_preamble() const;

  std::string describe() const;
};

// =====================================================================
//  Harness
// =====================================================================

struct Record {
  std::vector<Bytes>              frames[PORTS];
  std::vector<std::vector<uint64_t>> responses[PORTS];
  std::vector<uint32_t>           stats;
  std::unique_ptr<fabric::MemoryImage> memory;
};

class Harness {
 public:
  Harness(const Config& config, const std::string& plant);
  ~Harness();

  // Time
  void     run_for(double ps);
  void     run_cycles(uint64_t cycles);
  bool     run_until(const std::function<bool()>& done, double timeout_ps, const char* what);
  double   now_ps() const { return now_; }
  uint64_t now() const { return cycle_; }

  // Registers over SPI
  void     write_reg(uint32_t addr, uint32_t value);
  uint32_t read_reg(uint32_t addr);

  // Checks
  void fail(const std::string& text);
  void expect(bool condition, const std::string& text);
  int  failures() const { return int(failures_.size()) + int(scoreboard->error_count); }
  void note(const std::string& text);

  // Bring-up and end of run
  void start();
  bool ports_up(uint32_t mask) const;
  bool wait_ports_up(uint32_t mask, double timeout_ps);
  bool drain(double timeout_ps);
  void final_checks();
  void snapshot(Record& record);

  // Observation
  int      port_state(int port) const;
  int      link_state(int port) const;
  uint32_t stat(int index);
  bool     reload_low() const;
  bool     rx_reset(int port) const;

  // Faults
  std::vector<Fault> faults;
  std::vector<Signal*> tmr_targets();
  std::vector<Signal*> ram_targets();
  std::vector<Signal*> datapath_targets();
  bool preamble_upset(int port, const Bytes& burst, uint64_t first, size_t& start);
  bool faults_pending() const { return next_fault_ < faults.size() || !waiting_.empty(); }
  uint64_t preamble_drops = 0;
  uint64_t preamble_misframes = 0;

  Vfabric_top*      top = nullptr;
  VerilatedContext* context = nullptr;
  Signals           signals;
  Config            config;
  std::string       plant;
  std::mt19937_64   rng;
  std::unique_ptr<Sram>       sram;
  Spi                         spi;
  std::unique_ptr<Scoreboard> scoreboard;
  std::vector<std::unique_ptr<Phy>> phys;
  std::array<Clock, 7>        clocks;
  bool      recording = false;
  Record*   record = nullptr;
  uint32_t  active_ports = 0xF;
  uint64_t  peer_drops_allowed[PORTS] = {};   // FCS and length drops a case accounts for
  uint64_t  fifo_overflows = 0;
  uint64_t  seed = 1;
  bool      quiet = false;
  bool      netlist = false;
  std::vector<std::function<void(uint64_t)>> cycle_hooks;
  std::vector<std::function<void()>>         mem_hooks;     // after every mem_clk rise

  // Signals used every cycle
  Signal* sim_core_clk = nullptr;
  Signal* sim_mem_clk = nullptr;
  Signal* sim_tx_clk = nullptr;
  Signal* sim_locked_a = nullptr;
  Signal* sim_locked_b = nullptr;
  Signal* q_issue = nullptr;
  Signal* rd_push = nullptr;
  Signal* rd_space = nullptr;
  Signal* rd_hold  = nullptr;
  bool    rd_pushed = false;
  Signal* port_state_sig = nullptr;
  Signal* port_off_sig = nullptr;
  Signal* link_state_sig[PORTS] = {};
  Signal* rx_rst_sig = nullptr;
  Signal* core_rst_sig = nullptr;
  Signal* reload_low_n = nullptr;
  Signal* miso = nullptr;
  Signal* miso_oe = nullptr;

 private:
  void step();
  void before_core_rise();
  void after_core_rise();
  void apply_faults();

  double   now_ = 0;
  uint64_t cycle_ = 0;
  double   drift_step_ = 0.5;
  int      last_port_state_[PORTS] = {};
  int      last_link_state_[PORTS] = {};
  bool     last_core_reset_ = true;
  bool     last_reload_low_ = false;
  uint8_t  last_miso_ = 0;
  size_t   next_fault_ = 0;
  std::vector<size_t> waiting_;
  std::set<uint32_t> sram_flipped_;
  std::vector<std::string> failures_;
};

// Case bodies, selected by the scenario key
int run_case(const Config& config, const std::string& plant);
bool link_scenario(const std::string& scenario);
int  link_case(Harness& h, const std::string& scenario);

}  // namespace tb
