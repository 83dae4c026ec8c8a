#!/bin/sh
# =====================================================================
#  mutants.sh   Show that the unit benches fail on planted bugs
# =====================================================================

set -u
ROOT=$(cd ../../.. && pwd)
OUT=${BUILD:-$ROOT/build}/mem/mutants
status=0

# Each line: bench, name, file, sed expression
while IFS='|' read -r bench name file expr; do
  [ -z "$name" ] && continue
  dir=$OUT/$name
  rm -rf "$dir" && mkdir -p "$dir/rtl"
  cp "$ROOT"/rtl/fabric_pkg.sv "$ROOT"/rtl/tmr_*.sv "$ROOT"/rtl/secded_*.sv "$ROOT"/rtl/ebr_512x36.sv \
     "$ROOT"/rtl/ecc_ram.sv "$ROOT"/rtl/async_fifo.sv "$ROOT"/rtl/lut_fifo.sv \
     "$ROOT"/rtl/sram_ctrl.sv "$ROOT"/rtl/sram_io.sv "$ROOT"/rtl/executor.sv "$dir/rtl/" 2>/dev/null
  sed -i "$expr" "$dir/rtl/$file"
  if cmp -s "$dir/rtl/$file" "$ROOT/rtl/$file"; then
    echo "MUTANT $name did not apply"; status=1; continue
  fi
  case $bench in
    fifo) target=$dir/build/mem/async_c1/Vasync_fifo ;;
    sram) target=$dir/build/mem/sram/Vsram_ctrl ;;
    park) target=$dir/build/mem/park/Vmemory_pins ;;
    exec) target=$dir/build/mem/exec/Vexecute_memory ;;
    ram)  target=$dir/build/mem/ram_3072_3/Vecc_ram ;;
  esac
  make -s -C "$ROOT/tests/cases/unit_mem" RTL="$dir/rtl" BUILD="$dir/build" "$target" \
       > "$dir/build.log" 2>&1 || { echo "MUTANT $name did not build"; status=1; continue; }
  # The executor bench also runs its rate cases.
  if "$target" +seed=1 > "$dir/run.log" 2>&1 &&
     { [ "$bench" != exec ] || "$target" +short >> "$dir/run.log" 2>&1; }; then
    echo "MUTANT $name survived"; status=1
  else
    echo "MUTANT $name caught: $(grep -m1 FAIL "$dir/run.log")"
  fi
done <<'LIST'
ram|bank_clear|ecc_ram.sv|s/assign bank_clear = BANKS > 1 \&\& select_v\[0\] != BW'(b);/assign bank_clear = 1'b0;/
fifo|stall_ignored|async_fifo.sv|s/assign advance_k\[k\] = !rd_v\[k\].pipe\[LATENCY-1\] || rd_ready;/assign advance_k[k] = 1'b1;/
fifo|remote_stop|async_fifo.sv|s/wr_d\[k\].hold = wr_d\[k\].stop || rd_seen\[k\].stop;/wr_d[k].hold = wr_d[k].stop;/
fifo|no_correct|secded_fix.sv|s/corrected = word ^ hit;/corrected = word;/
fifo|commit_order|async_fifo.sv|s/if (commit \&\& !start) wr_d\[k\].publish = frame_v\[k\].write;/if (commit \&\& !start) wr_d[k].publish = frame_v[k].write + PW'(1);/
fifo|full_next|async_fifo.sv|s/assign full_next = (pointer_plus ^ (pointer_plus >> 1)) == target;/assign full_next = full_now;/
fifo|return_fetch|async_fifo.sv|s/return_d\[k\].read    = read_k\[k\];/return_d[k].read    = rd_v[k].fetch;/
fifo|level_stop_ignored|async_fifo.sv|s/level_open \&\& !wr_seen\[0\].stop ?/level_open ?/
fifo|level_from_sync|async_fifo.sv|s/level_open \&\& !wr_seen\[0\].stop ? from_gray(level_seen)/!rd_v[0].hold \&\& !wr_seen[0].stop ? from_gray(wr_seen[0].gray)/
sram|stale_writeback|sram_ctrl.sv|s/scrub_d\[k\].dirty = 1'b1;/scrub_d[k].dirty = 1'b0;/
sram|no_turnaround|sram_ctrl.sv|s/parameter int TURNAROUND = 1/parameter int TURNAROUND = 0/
sram|return_stage|sram_ctrl.sv|s/localparam int MARKS  = RD_LATENCY + 4;/localparam int MARKS  = RD_LATENCY + 3;/
exec|lock_ignored|executor.sv|s/act = overlap \&\& !holder ? ACT_WAIT : ACT_READ;/act = ACT_READ;/
exec|tag_ignored|executor.sv|s/paired = holder \&\& lock_v\[k\].tag == pick_v\[k\].tag;/paired = holder;/
exec|no_cancel|executor.sv|s/cancel_k\[k\]    = engine_v\[k\].discard;/cancel_k[k]    = 1'b0;/
exec|stale_stream|executor.sv|s/control_d\[k\].stream_keep = 1'b0;/control_d[k].stream_keep = control_v[k].stream_keep;/
exec|posted_abort_unlogged|executor.sv|s/posted_abort_k\[k\]   = cur_v\[k\].posted \&\& engine_free;/posted_abort_k[k]   = 1'b0;/
exec|posted_abort_uncounted|executor.sv|s/done_k\[0\] \&\& (engine_v\[0\].aborted || posted_abort_k\[0\]),/done_k[0] \&\& engine_v[0].aborted,/
exec|response_status_unlogged|executor.sv|s/head_status\[i\] = V == 1 \&\& h0.status != ST_OK;/head_status[i] = 1'b0;/
exec|event_collision|executor.sv|s/else if (events_v\[k\].issue)  events_d\[k\].issue  = 1'b0;/if (events_v[k].issue) events_d[k].issue = 1'b0;/
exec|stale_entry|executor.sv|s/control_v\[k\].table_ready \&\& !engine_v\[k\].took;/control_v[k].table_ready;/
exec|chosen_twice|executor.sv|s/if (choice_v\[k\]\[i\]) ok = 1'b0;//
exec|space_held_ignored|executor.sv|s/held   = ~12'(slot_v\[k\].valid ? slot_v\[k\].mem_words : 8'd0);/held   = ~12'(0);/
exec|grant_unseen|executor.sv|s/!(issue_k\[k\] \&\& slot_v\[k\].index\[2:1\] == 2'(i \/ VCS));/1'b1;/
exec|room_ignored|executor.sv|s/q_head_valid\[i \/ VCS\]\[i % VCS\] \&\& head_fits\[i\] \&\&/q_head_valid[i \/ VCS][i % VCS] \&\&/
exec|double_passed|executor.sv|s/assign read_word = rdata_double ? {read_check, rdata_word\[63:0\]} : rdata_word;/assign read_word = rdata_word;/
exec|age_at_issue|executor.sv|s/seen  = age_v\[k\].eligible\[i\] \&\& live\[k\]\[i\] || age_v\[k\].waited\[i\];/seen  = stage_v[k][i];/
exec|age_held_unseen|executor.sv|s/seen  = age_v\[k\].eligible\[i\] \&\& live\[k\]\[i\] ||/seen  = stage_v[k][i] ||/
sram|no_confirm|sram_ctrl.sv|s/issued.confirm    = go_write \&\& op_last_k\[k\];/issued.confirm    = 1'b0;/
sram|pop_when_empty|sram_ctrl.sv|s/queue_d\[k\].busy = \&queue_d\[k\].full || queue_d\[k\].halt;/queue_d[k].busy = |queue_d[k].full || queue_d[k].halt;/
sram|grant_overrun|sram_ctrl.sv|s/claimed < 4'(BUFFER_WORDS);/claimed <= 4'(BUFFER_WORDS);/
sram|take_on_grant|sram_ctrl.sv|s/buffer_d\[k\].arrived = wd_valid;/buffer_d[k].arrived = buffer_v[k].open;/
sram|head_held|sram_ctrl.sv|s/buffer_v\[k\].head + 3'(pop);/buffer_v[k].head;/
sram|scrub_late|sram_ctrl.sv|s/interval_v\[k\]} - 17'd4;/interval_v[k]} - 17'd1;/
exec|send_ungranted|executor.sv|s/assign wd_valid = wd_shown \&\& grant_v\[0\];/assign wd_valid = wd_shown;/
exec|pop_on_wire|executor.sv|s/.rd_ready(grant_v\[0\])/.rd_ready(wd_ready)/
park|dq_off_at_park|sram_io.sv|s/assign gate_data    = \&park_seen\[PARK_HOLD+1:1\];/assign gate_data    = parked;/
park|gate_too_early|sram_io.sv|s/localparam int PARK_HOLD = 6;/localparam int PARK_HOLD = 1;/
park|enable_early|sram_io.sv|s/.d(tristate_v\[g % 3\])/.d(tristate_d[g % 3])/
park|oe_with_reads|sram_ctrl.sv|s/bus_d\[k\].oe_n = park_v\[k\] \&\& !read_out;/bus_d[k].oe_n = park_v[k];/
LIST
exit $status
