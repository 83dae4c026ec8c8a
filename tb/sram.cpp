// =====================================================================
//  sram.cpp   Pipelined NoBL SRAM model, 1M x 72
// =====================================================================

#include "Vfabric_top.h"
#include "harness.hpp"

namespace tb {

Sram::Sram(uint64_t seed) : rng_(seed ^ 0x5A5A5A5Aull) { memory.fill(seed); }

// =====================================================================
//  Clock edge
// =====================================================================

// Address and control are taken at edge k, and the data of that cycle
// moves at edge k + 2 in both directions (pipelined, no bus turnaround).
void Sram::rising_edge(Harness& h) {
  if (clock_stopped) return;
  Vfabric_top* top = h.top;
  cycles++;

  // Data phase of the cycle taken two edges ago
  Op done = stage_[1];
  read_out_ = done.valid && !done.write;
  if (read_out_) {
    out_word_ = memory.raw(done.addr);
    reads++;
  }
  if (done.valid && done.write) {
    bool driven = top->sram_dq__en[0] == 0xFFFFFFFFu && top->sram_dq__en[1] == 0xFFFFFFFFu &&
                  (top->sram_dq__en[2] & 0xFF) == 0xFF;
    Word72 word;
    word.data  = uint64_t(top->sram_dq__out[0]) | (uint64_t(top->sram_dq__out[1]) << 32);
    word.check = uint8_t(top->sram_dq__out[2] & 0xFF);
    if (!driven) {
      if (undriven_writes++ == 0) h.fail("SRAM write cycle with DQ not driven by the FPGA");
    } else {
      if (on_write) on_write(done.addr, word);
      memory.write(done.addr, word);
      writes++;
    }
  }

  // Address phase
  stage_[1] = stage_[0];
  Op op;
  uint32_t addr = top->sram_a & fabric::ADDR_MASK;
  if (!top->sram_adv_n) {
    burst_valid_ = !top->sram_ce_n;
    if (burst_valid_) {
      op           = Op{true, !top->sram_we_n, addr};
      burst_addr_  = addr;
      burst_write_ = op.write;
      if (on_command) on_command(cycles, addr, op.write);
    }
  } else if (burst_valid_) {
    burst_addr_ = (burst_addr_ & ~3u) | ((burst_addr_ + 1) & 3u);
    op = Op{true, burst_write_, burst_addr_};
    burst_steps++;
  }
  stage_[0] = op;
}

// =====================================================================
//  Bus
// =====================================================================

// OE# acts without a clock. While the device configures, every FPGA pin
// is released, so OE# takes its board pull-up.
void Sram::update_bus(Harness& h) {
  Vfabric_top* top = h.top;
  oe_n_ = clock_stopped ? oe_pullup : top->sram_oe_n;
  bool drives = read_out_ && !oe_n_;

  uint32_t enable[3] = {top->sram_dq__en[0], top->sram_dq__en[1], top->sram_dq__en[2] & 0xFFu};
  if (clock_stopped) enable[0] = enable[1] = enable[2] = 0;
  if (drives && (enable[0] | enable[1] | enable[2])) {
    if (contention++ == 0) h.fail("SRAM and FPGA drive DQ together");
  }
  if (drives && in_reload) {
    if (shared_line_drive++ == 0) h.fail("SRAM drives the shared flash lines D0 to D3 during a reload");
  }

  // The RTL gets the board's read latency from one extra register in the
  // simulation branch of sram_io. The netlist has no such register, so
  // here the lines reach its pins one mem_clk period late instead.
  bool rose = h.clocks[1].level;
  if (h.netlist && rose) line_late_ = line_;

  uint32_t sram_value[3] = {uint32_t(out_word_.data), uint32_t(out_word_.data >> 32), out_word_.check};
  for (int i = 0; i < 3; i++) {
    uint32_t floating = uint32_t(rng_());
    line_[size_t(i)] = drives ? sram_value[i] : floating;
    uint32_t other = h.netlist ? line_late_[size_t(i)] : line_[size_t(i)];
    top->sram_dq[i] = (top->sram_dq__out[i] & enable[i]) | (other & ~enable[i]);
  }
  top->sram_dq[2] &= 0xFFu;
}

bool Sram::driving(int bit) const {
  (void)bit;
  return read_out_ && !oe_n_;
}

}  // namespace tb
