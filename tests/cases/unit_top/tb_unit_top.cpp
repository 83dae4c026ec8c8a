// =====================================================================
//  tb_unit_top.cpp   Register bus, reload, resets and port sequencing
// =====================================================================

#include "Vunit_top_dut.h"
#include "Vunit_top_dut___024root.h"
#include "verilated.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <functional>
#include <random>
#include <string>
#include <type_traits>
#include <utility>
#include <vector>

// =====================================================================
//  Clocks and time, in picoseconds
// =====================================================================

namespace {

constexpr uint64_t NS = 1000;
constexpr uint64_t US = 1000 * NS;

// MISO budget at the controller, assumed figures of doc/clocks_resets.rst:
// clock to pad 6 ns, board 2 ns, controller setup 5 ns
constexpr uint64_t MISO_SETUP = 13 * NS;
constexpr uint64_t MISO_HOLD  = 3 * NS;

constexpr uint64_t CORE_HALF = 5714;
constexpr uint64_t TICK      = 65536 * 2 * CORE_HALF;

struct Clock {
  const char* name;
  uint64_t    half;
  uint64_t    next;
  bool        running;
  bool        level;
};

Vunit_top_dut* dut;
uint64_t now = 0;
int      failures = 0;
std::mt19937_64 rng(1);

std::vector<Clock> clocks = {
  {"core", CORE_HALF, 1000, true, false},
  {"mem",  3333,      1300, true, false},
  {"tx",   4000,      1700, true, false},
  {"rx0",  4000,      2100, true, false},
  {"rx1",  4001,      2300, true, false},
  {"rx2",  3999,      2500, true, false},
  {"rx3",  4000,      2900, true, false},
};

void drive_clocks() {
  dut->core_clk = clocks[0].level;
  dut->mem_clk  = clocks[1].level;
  dut->tx_clk   = clocks[2].level;
  uint8_t rx = 0;
  for (int n = 0; n < 4; n++) rx |= clocks[3 + n].level << n;
  dut->rx_clk = rx;
}

void fail(const std::string& what) {
  std::printf("FAIL at %.3f us: %s\n", now / double(US), what.c_str());
  failures++;
}

void expect(bool condition, const std::string& what) {
  if (!condition) fail(what);
}

// =====================================================================
//  Monitors
// =====================================================================

struct Monitor {
  uint8_t  miso       = 0;
  uint64_t miso_change = 0;
  uint64_t sck_rise    = 0;
  bool     reading     = false;
  int      hold_errors = 0;

  bool     reload_low       = false;
  uint64_t park_seen        = 0;
  bool     park_before_load = false;
} monitor;

std::function<void()> watcher;

void observe() {
  if (dut->spi_miso != monitor.miso) {
    if (monitor.reading && now - monitor.sck_rise < MISO_HOLD) monitor.hold_errors++;
    monitor.miso        = dut->spi_miso;
    monitor.miso_change = now;
  }

  if (!dut->reload_n && !monitor.reload_low) {
    monitor.reload_low       = true;
    monitor.park_before_load = dut->sram_oe_n && dut->sram_ce_n && !dut->dq_driven &&
                               monitor.park_seen != 0 && monitor.park_seen < now;
  }
  if (dut->reload_n) monitor.reload_low = false;
  if (dut->sram_oe_n && dut->sram_ce_n && !dut->dq_driven) {
    if (monitor.park_seen == 0) monitor.park_seen = now;
  } else
    monitor.park_seen = 0;

  if (watcher) watcher();
}

void advance(uint64_t until) {
  while (true) {
    uint64_t next = UINT64_MAX;
    for (auto& c : clocks)
      if (c.running && c.next < next) next = c.next;
    if (next > until) break;
    now = next;
    for (auto& c : clocks)
      if (c.running && c.next == now) {
        c.level = !c.level;
        c.next += c.half;
      }
    drive_clocks();
    dut->eval();
    observe();
  }
  now = until;
  dut->eval();
  observe();
}

void wait_for(uint64_t duration) { advance(now + duration); }

void core_cycles(int count) { wait_for(uint64_t(count) * 2 * CORE_HALF); }

void set_clock(int index, uint64_t half, bool running) {
  auto& c = clocks[index];
  c.half = half;
  if (running && !c.running) c.next = now + half;
  c.running = running;
  if (!running) c.level = false;
  drive_clocks();
}

// =====================================================================
//  SPI controller, mode 0, MSB first
// =====================================================================

struct SpiResult {
  uint32_t data;
  int      setup_errors;
};

SpiResult spi(bool write, uint16_t address, uint32_t data, uint64_t half) {
  SpiResult result{0, 0};
  wait_for(rng() % (4 * CORE_HALF) + 100);

  dut->spi_cs_n = 0;
  dut->spi_sck  = 0;
  wait_for(half);

  std::vector<int> out;
  uint8_t command = write ? 0x02 : 0x03;
  for (int i = 7; i >= 0; i--) out.push_back((command >> i) & 1);
  for (int i = 15; i >= 0; i--) out.push_back((address >> i) & 1);
  int data_start = out.size() + (write ? 0 : 8);
  int total      = data_start + 32;
  for (int i = out.size(); i < total; i++) {
    int bit = i - data_start;
    out.push_back(write && bit >= 0 ? (data >> (31 - bit)) & 1 : 0);
  }

  for (int i = 0; i < total; i++) {
    dut->spi_mosi = out[i];
    wait_for(half);

    dut->spi_sck     = 1;
    monitor.sck_rise = now;
    monitor.reading  = !write && i >= data_start;
    dut->eval();
    if (!write && i >= data_start) {
      if (now - monitor.miso_change < MISO_SETUP && i > data_start) result.setup_errors++;
      result.data = (result.data << 1) | monitor.miso;
    }
    wait_for(half);
    dut->spi_sck = 0;
  }

  wait_for(half);
  dut->spi_cs_n   = 1;
  monitor.reading = false;
  wait_for(4 * half);
  return result;
}

constexpr uint64_t SCK_16MHZ = 31250;

uint32_t read(uint16_t address) {
  SpiResult r = spi(false, address, 0, SCK_16MHZ);
  if (r.setup_errors) fail("MISO setup budget missed at 16 MHz, register " + std::to_string(address));
  return r.data;
}

void write(uint16_t address, uint32_t data) { spi(true, address, data, SCK_16MHZ); }

std::string hex(uint32_t value) {
  char text[16];
  std::snprintf(text, sizeof text, "%08x", value);
  return text;
}

// =====================================================================
//  Register addresses
// =====================================================================

enum : uint16_t {
  R_ID = 0x0000, R_STATUS = 0x0001, R_PORT_STATE = 0x0002, R_IRQ_STATUS = 0x0003,
  R_IRQ_ENABLE = 0x0004, R_PORT_CTRL = 0x0005, R_DOMAIN_RESET = 0x0006,
  R_RELOAD = 0x0007, R_WDOG_CTRL = 0x0008, R_WDOG_INTERVAL = 0x0009,
  R_WDOG_KICK = 0x000A, R_SRAM_DELAY = 0x000B, R_CFG = 0x0010, R_LOG_WPTR = 0x0020,
  R_LOG_RPTR = 0x0021, R_LOG_HIGH = 0x0022, R_LOG_LOW = 0x0023, R_LOG_LOST = 0x0024,
  R_CLOCK_MONITOR = 0x0028, R_STAT = 0x0100
};

constexpr uint32_t RELOAD_KEY = 0x524C4F44;
constexpr uint32_t KICK_KEY   = 0x4B49434B;

// =====================================================================
//  Tests
// =====================================================================

void test_spi() {
  expect(read(R_ID) == 0xFAB50100, "ID reads " + hex(read(R_ID)));
  expect(read(R_STAT + 256) == 0x12345678, "shared statistics register 256");

  write(R_CFG + 0, 0x00001234);
  write(R_CFG + 3, 0x0000BEEF);
  expect(read(R_CFG + 0) == 0x1234, "replay timeout read back");
  expect(read(R_CFG + 3) == 0xBEEF, "init interval read back");
  expect(read(R_CFG + 4) == 43750, "lock timeout reset value");

  int errors = 0;
  for (int i = 0; i < 40; i++) {
    uint32_t value = rng() & 0xFFFF;
    write(R_CFG + 5, value);
    SpiResult r = spi(false, R_CFG + 5, 0, SCK_16MHZ);
    if (r.data != value || r.setup_errors) errors++;
  }
  expect(errors == 0, "random-phase writes and reads at 16 MHz: " + std::to_string(errors) + " bad");
  expect(monitor.hold_errors == 0, "MISO changed within the hold window");

  // Past the budget the check must report setup misses
  SpiResult fast = spi(false, R_ID, 0, 12500);
  expect(fast.setup_errors > 0, "a 40 MHz read passed the MISO budget check");
  std::printf("spi: 16 MHz clean, 40 MHz gives %d setup misses as it must\n", fast.setup_errors);
}

void test_upset() {
  auto* root = dut->rootp;
  write(R_CFG + 0, 0x00005A5A);

  // One chain of the system reset asserted for one cycle
  root->unit_top_dut__DOT__resets__DOT__sys_rst_tmr__DOT__c1__DOT__state = 1;
  dut->eval();
  expect(root->unit_top_dut__DOT__registers__DOT__g_cfg_set__BRA__0__KET____DOT__cfg_tmr__DOT__c1__DOT__state == 8750,
         "upset of chain 1 did not reset copy 1");
  expect(dut->sys_rst == 0x2, "sys_rst after the upset of chain 1");
  core_cycles(4);
  expect(root->unit_top_dut__DOT__registers__DOT__g_cfg_set__BRA__0__KET____DOT__cfg_tmr__DOT__c1__DOT__state == 0x5A5A,
         "copy 1 not rewritten after the chain upset");
  expect(read(R_CFG + 0) == 0x5A5A, "configuration lost to a single chain upset");

  // Metastable first stage of one mem chain
  int pulses = 0, wrong = 0;
  watcher = [&] {
    if (dut->mem_rst & 0x4) pulses++;
    if (dut->mem_rst & 0x3) wrong++;
  };
  root->unit_top_dut__DOT__resets__DOT__mem_rst_tmr__DOT__c2__DOT__meta = 1;
  dut->eval();
  core_cycles(4);
  watcher = nullptr;
  expect(pulses > 0 && wrong == 0, "mem chain 2 upset reached other chains or never pulsed");

  // One copy of the mem source register, rewritten on the next core edge
  pulses = 0;
  wrong  = 0;
  watcher = [&] {
    if (dut->mem_rst & 0x1) pulses++;
    if (dut->mem_rst & 0x6) wrong++;
  };
  root->unit_top_dut__DOT__resets__DOT__mem_source_tmr__DOT__c0__DOT__state = 1;
  dut->eval();
  core_cycles(4);
  watcher = nullptr;
  expect(pulses > 0 && wrong == 0, "mem source copy 0 upset reached other chains or never pulsed");

  // Two chains at once are not masked, which shows the check can fail
  root->unit_top_dut__DOT__resets__DOT__sys_rst_tmr__DOT__c0__DOT__state = 1;
  root->unit_top_dut__DOT__resets__DOT__sys_rst_tmr__DOT__c1__DOT__state = 1;
  dut->eval();
  core_cycles(4);
  uint32_t after = read(R_CFG + 0);
  expect(after == 8750, "a double chain upset was masked, value " + hex(after));
  std::printf("upset: one chain masked, two chains reset the register to %u as expected\n", after);
}

void test_reload() {
  write(R_IRQ_ENABLE, 1u << 17);
  write(R_RELOAD, 0x12345678);
  core_cycles(20);
  expect(read(R_RELOAD) == 0, "wrong key started a reload");
  expect(dut->reload_n == 1, "reload_n low after a wrong key");
  expect(!dut->sram_oe_n && dut->sram_ce_n == 0, "SRAM parked after a wrong key");

  write(R_RELOAD, RELOAD_KEY);
  uint64_t start = now;
  while (dut->reload_n && now - start < 100 * US) core_cycles(1);
  expect(!dut->reload_n, "reload_n never went low");
  expect(monitor.park_before_load, "SRAM not parked (CE# and OE# high, DQ undriven) before reload_n");

  uint64_t low = now;
  while (!dut->reload_n && now - low < 2000 * US) core_cycles(16);
  uint64_t width = now - low;
  expect(dut->reload_n, "reload_n never released");
  expect(width > 700 * US, "reload pulse shorter than 700 us");
  uint32_t irq = read(R_IRQ_STATUS);
  expect(irq & (1u << 17), "reload failure not reported, IRQ status " + hex(irq));
  expect(!dut->irq_n, "irq_n not asserted for the reload failure");
  write(R_IRQ_STATUS, 1u << 17);
  expect(dut->irq_n, "irq_n still low after clearing");
  std::printf("reload: parked, pulsed for %.1f us, failure reported\n", width / double(US));
}

void test_watchdog() {
  write(R_WDOG_INTERVAL, 1);
  write(R_WDOG_CTRL, 1);
  write(R_WDOG_KICK, KICK_KEY);
  for (int i = 0; i < 4; i++) {
    wait_for(TICK / 2);
    write(R_WDOG_KICK, KICK_KEY);
  }
  expect(!(read(R_IRQ_STATUS) & 1), "watchdog expired although kicked");

  write(R_WDOG_KICK, 0x0BADBEEF);
  wait_for(3 * TICK);
  expect(read(R_IRQ_STATUS) & 1, "watchdog did not expire");
  write(R_WDOG_CTRL, 0);
  write(R_IRQ_STATUS, 1);
}

int port_state(int port) { return (read(R_PORT_STATE) >> (4 * port)) & 7; }

// The flush register copy and the registered rx_flush come from two
// decodes of the next state and must agree in every cycle
int flush_mismatch = 0;

void check_flush() {
  if ((dut->port_flush ^ dut->rx_flush) & 0xF) flush_mismatch++;
}

void test_ports() {
  watcher = check_flush;
  write(R_CFG + 7, 1);      // PHY reset pulse, ticks
  write(R_CFG + 8, 4);      // retry, ticks
  write(R_CFG + 9, 1);      // rx stable, ticks
  dut->flush_done = 0xF;
  wait_for(5 * TICK);
  for (int n = 0; n < 4; n++) expect(port_state(n) == 3, "port " + std::to_string(n) + " not up");
  expect(dut->phy_rst_n == 0xF && dut->port_off == 0 && dut->port_flush == 0, "up ports not released");
  expect(dut->rx0_rst == 0, "rx0 domain still in reset");
  expect(((read(R_CLOCK_MONITOR) >> 12) & 3) == 2, "clock monitor of port 0 not in range");

  // Loss of RXC: drain, then PHY reset
  dut->flush_done = 0xE;
  set_clock(3, 4000, false);
  wait_for(60 * US);
  expect(port_state(0) == 4, "port 0 not draining after clock loss");
  expect((dut->port_flush & 1) && (dut->rx_flush & 1) && dut->rx0_rst == 0x7, "drain outputs");
  expect(!(dut->port_off & 1) && (dut->phy_rst_n & 1), "port 0 off before the drain ended");
  dut->flush_done = 0xF;
  core_cycles(8);
  expect(port_state(0) == 0 && !(dut->phy_rst_n & 1) && (dut->port_off & 1), "PHY reset not asserted");

  // 25 MHz during autonegotiation is refused and the reset is pulsed again
  set_clock(3, 20000, true);
  wait_for(3 * TICK);
  expect(port_state(0) == 1, "port 0 not waiting for its clock");
  expect(((read(R_CLOCK_MONITOR) >> 12) & 3) == 1, "25 MHz not reported slow");
  int resets = 0;
  uint8_t last = dut->phy_rst_n & 1;
  watcher = [&] {
    check_flush();
    uint8_t level = dut->phy_rst_n & 1;
    if (last && !level) resets++;
    last = level;
  };
  wait_for(6 * TICK);
  watcher = check_flush;
  expect(resets >= 1, "PHY reset not pulsed again after the retry timeout");

  set_clock(3, 4000, true);
  wait_for(8 * TICK);
  expect(port_state(0) == 3, "port 0 did not rejoin at 125 MHz");
  for (int n = 1; n < 4; n++) expect(port_state(n) == 3, "port " + std::to_string(n) + " disturbed");
  watcher = nullptr;
  expect(flush_mismatch == 0, std::to_string(flush_mismatch) + " samples with port_flush unlike rx_flush");
  std::printf("ports: isolation, %d PHY reset retries at 25 MHz, rejoin\n", resets);
}

void test_domain_reset() {
  bool   reset_before_quiesce = false, release_before_flush_end = false;
  bool   saw_reset = false, saw_release = false, saw_flush = false;
  bool   reset_with_flush = false;
  uint64_t quiesce_at = 0, flush_at = 0, release_at = 0;
  dut->mem_quiesce_done = 0;
  watcher = [&] {
    if (dut->mem_quiesce && !quiesce_at) quiesce_at = now;
    if (dut->mem_flush && !flush_at) {
      flush_at         = now;
      reset_with_flush = dut->mem_rst == 0x7;
    }
    if (dut->mem_rst == 0x7) {
      saw_reset = true;
      if (!dut->mem_quiesce || !dut->mem_flush) reset_before_quiesce = true;
    }
    if (saw_reset && dut->mem_rst == 0 && !saw_release) {
      saw_release = true;
      release_at  = now;
      release_before_flush_end = dut->mem_flush;
    }
    if (dut->mem_flush) saw_flush = true;
  };
  write(R_DOMAIN_RESET, 0x2);
  core_cycles(50);
  expect(quiesce_at != 0 && !saw_reset, "mem reset before the executor quiesced");
  dut->mem_quiesce_done = 1;
  core_cycles(80);
  watcher = nullptr;
  expect(saw_reset && saw_flush && !reset_before_quiesce, "mem reset without quiesce and flush");
  expect(saw_release && release_before_flush_end, "flush ended before the mem reset released");

  // RESET asserts every chain on the core edge that enters it and lasts
  // one pass, after which a chain releases on the second mem_clk edge
  const uint64_t pass = 16 * 2 * CORE_HALF, mem_period = 2 * clocks[1].half;
  uint64_t held = release_at - flush_at;
  expect(reset_with_flush, "mem chains not all set on the edge that entered RESET");
  expect(held >= pass + mem_period && held <= pass + 2 * mem_period,
         "mem reset held " + std::to_string(held) + " ps from the RESET step");
  std::printf("domain reset: mem reset held %.1f ns from the RESET step\n", held / 1000.0);
  expect(!dut->mem_quiesce && !dut->mem_flush && dut->mem_rst == 0, "mem sequence did not end");
  expect(read(R_DOMAIN_RESET) == 0, "domain reset still busy");
}

// Pulses on one two-bit counter, read back exactly through the counter
// bank, with holes and out-of-map indices reading zero
void test_stats() {
  const uint16_t counter = R_STAT + 2 * 64 + 14;
  uint32_t base = read(counter), sent = 0;
  for (int round = 0; round < 4; round++) {
    for (int i = 0; i < 3000; i++) {
      uint32_t pulse = round == 3 ? 3 : uint32_t(rng() & 3);
      dut->stat_pulse = uint8_t(pulse);
      sent += (pulse & 1) + (pulse >> 1);
      core_cycles(1);
    }
    dut->stat_pulse = 0;
    core_cycles(8);
    uint32_t got = read(counter) - base;
    expect(got == sent, "counter reads " + std::to_string(got) + " after " + std::to_string(sent) + " events");
  }
  expect(read(R_STAT + 2 * 64 + 7) == 0, "index 7 of port 2 holds no counter");
  expect(read(R_STAT + 2 * 64 + 40) == 0, "index 40 of port 2 holds no counter");
  expect(read(R_STAT + 300) == 0, "index 300 holds no counter");
  std::printf("stats: %u events counted exactly\n", sent);
}

void test_log() {
  uint32_t start = read(R_LOG_WPTR);
  write(R_LOG_RPTR, start);
  const uint32_t addresses[3] = {0x12345, 0x00001, 0xFFFFF};
  for (uint32_t a : addresses) {
    dut->event_valid = 1;
    dut->event_kind  = 2;
    dut->event_addr  = a;
    core_cycles(1);
    dut->event_valid = 0;
    core_cycles(3);
  }
  expect(read(R_LOG_WPTR) == ((start + 3) & 0x3FF), "log write pointer did not advance by 3");
  for (int i = 0; i < 3; i++) {
    uint32_t high = read(R_LOG_HIGH);
    expect(high >> 28 == 2, "log entry kind " + hex(high));
    expect(((high >> 16) & 0xFF) == 1, "log entry source " + hex(high));
    uint32_t address = ((high & 0xFFFF) << 4) | (read(R_LOG_LOW) >> 28);
    expect(address == addresses[i], "log entry address " + hex(address));
    write(R_LOG_RPTR, (start + i + 1) & 0x3FF);
  }
  uint32_t irq = read(R_IRQ_STATUS);
  expect(irq & 2, "uncorrectable event did not set its interrupt bit");
}

// Three sources raise an event in every cycle of a burst. The log takes
// one a cycle, lowest source first, so sources 6 and 7 each lose one
// event in every cycle but the first, and every event is either logged
// or counted in LOG_LOST exactly once.
void test_lost() {
  constexpr int BURST = 20;
  uint32_t start = read(R_LOG_WPTR);
  write(R_LOG_RPTR, start);
  uint32_t lost_before = read(R_LOG_LOST);

  dut->event_kind = 12;
  dut->event_addr = 0x0ABCD;
  dut->event_valid = 7;
  core_cycles(BURST);
  dut->event_valid = 0;
  core_cycles(16);

  uint32_t logged = (read(R_LOG_WPTR) - start) & 0x3FF;
  uint32_t lost   = read(R_LOG_LOST) - lost_before;
  expect(lost == 2 * (BURST - 1), "LOG_LOST rose by " + std::to_string(lost) + ", expected " +
         std::to_string(2 * (BURST - 1)));
  expect(logged == BURST + 2, std::to_string(logged) + " entries logged, expected " +
         std::to_string(BURST + 2));
  expect(logged + lost == 3 * BURST, "events neither logged nor counted");

  uint32_t last = (start + logged) & 0x3FF;
  for (uint32_t i = 0; i < 3; i++) {
    write(R_LOG_RPTR, (last - 3 + i) & 0x3FF);
    uint32_t source = (read(R_LOG_HIGH) >> 16) & 0xFF;
    expect(source == (i == 0 ? 1u : 5u + i), "entry " + std::to_string(i) + " of the drain from source " +
           std::to_string(source));
  }
  write(R_LOG_RPTR, last);
  write(R_IRQ_STATUS, 1u << 3);
  std::printf("lost: %u logged and %u lost of %d events\n", logged, lost, 3 * BURST);
}

// SRAM_DELAY: each write gives exactly one MOVE or LOADN pulse of one
// mem_clk cycle, DIRECTION is steady across it and low for a move up, the
// limit flag comes back at tap 127, and bit 1 reads back where written
void test_delay() {
  struct Pulses {
    int up = 0, down = 0, loads = 0, bad_width = 0, direction_changed = 0;
  } seen;
  bool     move = false, load = false, direction = false;
  uint64_t move_start = 0, load_start = 0;
  const uint64_t mem_period = 2 * clocks[1].half;

  watcher = [&] {
    if (dut->delay_move && !move) {
      move_start = now;
      direction  = dut->delay_direction;
    }
    if (!dut->delay_move && move) {
      (dut->delay_direction ? seen.down : seen.up)++;
      if (now - move_start != mem_period) seen.bad_width++;
      if (dut->delay_direction != direction) seen.direction_changed++;
    }
    if (!dut->delay_loadn && !load) load_start = now;
    if (dut->delay_loadn && load) {
      seen.loads++;
      if (now - load_start != mem_period) seen.bad_width++;
    }
    move = dut->delay_move;
    load = !dut->delay_loadn;
  };

  write(R_SRAM_DELAY, 0x3);
  uint32_t after_up = read(R_SRAM_DELAY);
  write(R_SRAM_DELAY, 0x1);
  uint32_t after_down = read(R_SRAM_DELAY);
  write(R_SRAM_DELAY, 0x4);
  uint32_t after_load = read(R_SRAM_DELAY);

  expect(seen.up == 1 && seen.down == 1 && seen.loads == 1,
         "SRAM_DELAY pulses: " + std::to_string(seen.up) + " up, " + std::to_string(seen.down) +
         " down, " + std::to_string(seen.loads) + " loads");
  expect(after_up == 0x2, "SRAM_DELAY after a move up reads " + hex(after_up));
  expect(after_down == 0x0, "SRAM_DELAY after a move down reads " + hex(after_down));
  expect(after_load == 0x0, "SRAM_DELAY after a load reads " + hex(after_load));

  // 52 taps after the load, so the 75th move up reaches the end
  uint32_t before_end = 0;
  for (int i = 0; i < 75; i++) {
    if (i == 74) before_end = read(R_SRAM_DELAY);
    write(R_SRAM_DELAY, 0x3);
  }
  uint32_t at_end = read(R_SRAM_DELAY);
  write(R_SRAM_DELAY, 0x4);
  uint32_t reloaded = read(R_SRAM_DELAY);
  watcher = nullptr;

  expect(seen.up == 76, "SRAM_DELAY gave " + std::to_string(seen.up) + " moves up for 76 writes");
  expect(seen.bad_width == 0, std::to_string(seen.bad_width) + " delay pulses not one mem_clk cycle");
  expect(seen.direction_changed == 0, "DIRECTION changed during a MOVE pulse");
  expect((before_end & 0x8) == 0, "SRAM_DELAY limit set at tap 126: " + hex(before_end));
  expect((at_end & 0x8) != 0, "SRAM_DELAY limit not set at tap 127: " + hex(at_end));
  expect((reloaded & 0x8) == 0, "SRAM_DELAY limit still set after a load: " + hex(reloaded));
}

// =====================================================================
//  Error log scrub
// =====================================================================

uint8_t hsiao_column(int j) {
  int n = 0;
  for (int a = 0; a < 8; a++)
    for (int b = a + 1; b < 8; b++)
      for (int c = b + 1; c < 8; c++) {
        if (n == j) return (1u << a) | (1u << b) | (1u << c);
        n++;
      }
  return static_cast<uint8_t>(~((1u << ((j - 56) % 8)) | (1u << ((j - 55) % 8)) | (1u << ((j - 54) % 8))));
}

struct LogWord {
  uint64_t data;
  uint8_t  check;
  uint8_t syndrome() const {
    uint8_t c = 0;
    for (int j = 0; j < 64; j++)
      if ((data >> j) & 1) c ^= hsiao_column(j);
    return c ^ check;
  }
};

// The log RAM is two 36-bit blocks: bits 35:0 and 71:36 of the codeword
auto& log_half(int half) {
  auto* root = dut->rootp;
  return half == 0
    ? root->unit_top_dut__DOT__registers__DOT__log_ram__DOT__g_bank__BRA__0__KET____DOT__g_half__BRA__0__KET____DOT__ebr__DOT__mem
    : root->unit_top_dut__DOT__registers__DOT__log_ram__DOT__g_bank__BRA__0__KET____DOT__g_half__BRA__1__KET____DOT__ebr__DOT__mem;
}

LogWord log_raw(int address) {
  uint64_t low = log_half(0)[address], high = log_half(1)[address];
  return LogWord{low | (high & 0xFFFFFFF) << 36, static_cast<uint8_t>(high >> 28)};
}

void log_flip(int bit, int address) {
  if (bit < 36) log_half(0)[address] ^= 1ull << bit;
  else          log_half(1)[address] ^= 1ull << (bit - 36);
}

// Copy 0 of the scrub state, where the RTL has one: state [19:18],
// timer [17:10], address [9:1]
template <typename Root, typename = void>
struct ScrubProbe {
  static bool     present(Root*) { return false; }
  static uint32_t state(Root*) { return 0; }
};

template <typename Root>
struct ScrubProbe<Root, std::void_t<decltype(std::declval<Root&>()
    .unit_top_dut__DOT__registers__DOT__scrub_tmr__DOT__c0__DOT__state)>> {
  static bool     present(Root*) { return true; }
  static uint32_t state(Root* root) {
    return root->unit_top_dut__DOT__registers__DOT__scrub_tmr__DOT__c0__DOT__state;
  }
};

using Scrub = ScrubProbe<std::remove_pointer_t<decltype(std::declval<Vunit_top_dut&>().rootp)>>;

constexpr int SCRUB_PASS = 512 * 264;

void log_event(uint32_t address) {
  dut->event_valid = 1;
  dut->event_kind  = 2;
  dut->event_addr  = address;
  core_cycles(1);
  dut->event_valid = 0;
}

void test_scrub() {
  // Single errors in three written entries, a double error in a fourth
  uint32_t start = read(R_LOG_WPTR);
  for (uint32_t i = 0; i < 4; i++) {
    log_event(0x50000 + i);
    core_cycles(3);
  }
  int first = start & 0x1FF;
  LogWord clean[4];
  for (int i = 0; i < 4; i++) clean[i] = log_raw((first + i) & 0x1FF);
  log_flip(5, first);
  log_flip(40, (first + 1) & 0x1FF);
  log_flip(70, (first + 2) & 0x1FF);
  log_flip(3, (first + 3) & 0x1FF);
  log_flip(60, (first + 3) & 0x1FF);

  if (!Scrub::present(dut->rootp)) {
    fail("scrub state of the error log not found in the RTL");
    core_cycles(SCRUB_PASS);
  } else {
    // Reads of the entry at LOG_RPTR started at every phase of the scrub
    // period, so one of them samples in the cycle of a scrub word
    write(R_LOG_RPTR, start);
    int wrong = 0;
    for (int offset = 0; offset < 260; offset++) {
      for (int n = 0; n < 300 && (Scrub::state(dut->rootp) >> 18) != 1; n++) core_cycles(1);
      core_cycles(offset);
      if (read(R_LOG_HIGH) != 0x20015000) wrong++;
    }
    expect(wrong == 0, std::to_string(wrong) + " reads of LOG_HIGH wrong during the scrub");
  }

  for (int i = 0; i < 3; i++) {
    LogWord w = log_raw((first + i) & 0x1FF);
    expect(w.data == clean[i].data && w.check == clean[i].check,
           "log RAM word " + std::to_string((first + i) & 0x1FF) + " not corrected by the scrub");
  }
  expect(log_raw((first + 3) & 0x1FF).syndrome() != 0, "double error in the log RAM written back");
  write(R_LOG_RPTR, (start + 3) & 0x3FF);
  expect(read(R_LOG_RPTR) >> 31, "double error in the log RAM not flagged in LOG_RPTR bit 31");
  write(R_LOG_RPTR, (start + 4) & 0x3FF);

  // A log write that lands between the scrub read and its write-back
  // must not be overwritten by the stale corrected word
  if (!Scrub::present(dut->rootp)) return;
  uint32_t target = read(R_LOG_WPTR);
  int address = target & 0x1FF;
  log_flip(12, address);
  bool hit = false;
  for (int n = 0; n < SCRUB_PASS && !hit; n++) {
    uint32_t s = Scrub::state(dut->rootp);
    if ((s >> 18) == 1 && ((s >> 1) & 0x1FF) == uint32_t(address) && ((s >> 10) & 0xFF) == 0) {
      log_event(0x6789A);
      hit = true;
    } else
      core_cycles(1);
  }
  expect(hit, "scrub never read the next log address");
  core_cycles(20);
  write(R_LOG_RPTR, target);
  uint32_t high = read(R_LOG_HIGH), low = read(R_LOG_LOW);
  uint32_t logged = ((high & 0xFFFF) << 4) | (low >> 28);
  expect(logged == 0x6789A && high >> 28 == 2,
         "log entry written during a scrub read was overwritten, reads " + hex(high) + " " + hex(low));
  expect(log_raw(address).syndrome() == 0, "log entry written during a scrub read has an error");
  write(R_LOG_RPTR, (target + 1) & 0x3FF);
  std::printf("scrub: 3 single errors corrected, double error kept, write during a scrub read kept\n");
}

}  // namespace

// =====================================================================
//  Main
// =====================================================================

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  dut = new Vunit_top_dut;

  dut->spi_cs_n = 1;
  dut->spi_sck  = 0;
  dut->stat_pulse = 0;
  dut->flush_done = 0;
  dut->mem_quiesce_done = 1;
  dut->tx_quiesce_done  = 1;
  dut->pll_a_locked = 0;
  dut->pll_b_locked = 0;
  drive_clocks();
  dut->eval();
  wait_for(2 * US);
  dut->pll_a_locked = 1;
  dut->pll_b_locked = 1;
  wait_for(2 * US);

  struct { const char* name; void (*run)(); } tests[] = {
    {"spi", test_spi}, {"stats", test_stats}, {"reload", test_reload}, {"watchdog", test_watchdog},
    {"domain_reset", test_domain_reset}, {"log", test_log}, {"lost", test_lost}, {"scrub", test_scrub},
    {"delay", test_delay}, {"ports", test_ports},
    {"upset", test_upset},
  };
  for (auto& t : tests) {
    int before = failures;
    t.run();
    std::printf("%-13s %s\n", t.name, failures == before ? "PASS" : "FAIL");
  }

  delete dut;
  std::printf("%s: %d failures\n", failures ? "FAIL" : "PASS", failures);
  return failures ? 1 : 0;
}
