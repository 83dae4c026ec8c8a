#!/bin/sh
# =====================================================================
#  mutants.sh   Show that the unit_top bench fails on planted bugs
# =====================================================================

set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${BUILD:-$ROOT/build}/top/mutants
status=0

# Each line: name, file, sed expression
while IFS='|' read -r name file expr; do
  [ -z "$name" ] && continue
  dir=$OUT/$name
  rm -rf "$dir" && mkdir -p "$dir/rtl"
  cp "$ROOT"/rtl/*.sv "$dir/rtl/"
  sed -i "$expr" "$dir/rtl/$file"
  if cmp -s "$dir/rtl/$file" "$ROOT/rtl/$file"; then
    echo "MUTANT $name did not apply"; status=1; continue
  fi
  make -s -C "$ROOT/tests/cases/unit_top" RTL="$dir/rtl" BUILD="$dir/build" \
       "$dir/build/top/unit/Vunit_top_dut" > "$dir/build.log" 2>&1 || {
    echo "MUTANT $name did not build"; status=1; continue; }
  if "$dir/build/top/unit/Vunit_top_dut" > "$dir/run.log" 2>&1; then
    echo "MUTANT $name survived"; status=1
  else
    echo "MUTANT $name caught: $(grep -m1 FAIL "$dir/run.log")"
  fi
done <<'LIST'
miso_on_fall|spi_slave.sv|s/assign rise\[k\]  = pins_sync\[k\]\[0\] \&\& !frame_v\[k\]\[0\];/assign rise[k]  = !pins_sync[k][0] \&\& frame_v[k][0];/
reload_no_park|regbus.sv|s/if (reload_start) reload_d\[k\] = {RELOAD_PARK, 16'd0};/if (reload_start) reload_d[k] = {RELOAD_PULSE, 16'd0};/
drain_no_wait|port_ctrl.sv|s/          if (flush_done) begin$/          if (1'b1) begin/
timer_no_carry|port_ctrl.sv|s/port_d\[k\].timer.carry  = timer_inc;/port_d[k].timer.carry  = 1'b0;/
reset_no_quiesce|reset_ctrl.sv|s/if (pass_end\[k\] \&\& (quiesce_done || expired\[k\])) begin/if (pass_end[k]) begin/
reset_late|reset_ctrl.sv|s/assign reset_next\[k\] = state_d\[k\] == SEQ_RESET;/assign reset_next[k] = state_v[k] == SEQ_RESET;/
monitor_one_port|clock_monitor.sv|s/measure_d\[k\].status\[done_port\[k\]\] = status_now;/measure_d[k].status[0] = status_now;/
log_no_scrub|regbus.sv|s/assign scrub_write = scrub_v\[0\].state == SCRUB_FIX \&\& !write_v\[0\]\[9\];/assign scrub_write = 1'b0;/
log_scrub_stale|regbus.sv|s/assign hit_now    = write_v\[k\]\[9\] \&\& write_v\[k\]\[8:0\] == scrub_v\[k\].address;/assign hit_now    = 1'b0;/
log_lost_once|log_arbiter.sv|s/    lost_count <= lost_count + 32'(lost_sum);/    lost_count <= lost_count + 32'(lost_sum != 0);/
log_shown_live|regbus.sv|s/if (!scrub_pipe\[LOG_LATENCY-1\]) begin/if (1'b1) begin/
delay_readback|regbus.sv|s/sram_delay_limit, 1'b0, control_v\[0\]\[29\], 1'b0}/sram_delay_limit, control_v[0][29], 2'd0}/
shared_chain|reset_ctrl.sv|s/reset_sync_copy c1 (.clk, .source(source\[1\]), .rst(rst\[1\]));/reset_sync_copy c1 (.clk, .source(source[1]), .rst());\n  assign rst[1] = rst[0];/
shared_source|reset_ctrl.sv|s/reset_source_copy c2 (.clk, .locked, .d(d\[2\]), .q(q\[2\]));/reset_source_copy c2 (.clk, .locked, .d(d[2]), .q());\n  assign q[2] = q[0];/
LIST

# The DELAYF default against the read capture window
dir=$OUT/trim_zero
rm -rf "$dir" && mkdir -p "$dir/rtl"
cp "$ROOT"/rtl/*.sv "$dir/rtl/"
sed -i 's/DEL_VALUE(CAPTURE_TAPS)/DEL_VALUE(0)/' "$dir/rtl/sram_io.sv"
if cmp -s "$dir/rtl/sram_io.sv" "$ROOT/rtl/sram_io.sv"; then
  echo "MUTANT trim_zero did not apply"; status=1
elif python3 "$ROOT/tests/cases/unit_top/trim_check.py" --rtl "$dir/rtl" --out "$dir/trim" > "$dir/run.log" 2>&1; then
  echo "MUTANT trim_zero survived"; status=1
else
  echo "MUTANT trim_zero caught: $(grep -m1 FAIL "$dir/run.log")"
fi

exit $status
