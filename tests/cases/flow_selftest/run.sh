#!/usr/bin/env bash
# =====================================================================
#  run.sh   Flow checks on good and planted bad inputs
# =====================================================================

set -u
cd "$(dirname "$0")/../../.."

BUILD=${BUILD:-build}
PYTHON=${PYTHON:-python3}
OUT=$BUILD/flow/selftest
DEMO=$BUILD/flow/demo
CASES=tests/cases
IODB=/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json
DEMO_SRC="rtl/tmr_copy.sv rtl/tmr_reg.sv rtl/tmr_sync.sv $CASES/flow_demo/reset_chain.sv $CASES/flow_demo/flow_demo.sv"
CLOCKS=$CASES/flow_demo/clocks.tsv
passed=0
failed=0
rm -rf "$OUT" && mkdir -p "$OUT"

# Run one case, log its output and compare the exit status.
check() {
  local name=$1 want=$2
  shift 2
  "$@" > "$OUT/$name.log" 2>&1
  local got=$?
  if [ "$got" = "$want" ]; then
    passed=$((passed + 1))
    echo "PASS  $name (exit $got)  $(tail -n 1 "$OUT/$name.log")"
  else
    failed=$((failed + 1))
    echo "FAIL  $name (exit $got, want $want)"
    tail -n 5 "$OUT/$name.log" | sed 's/^/      /'
  fi
}

# ---------------------------------------------------------------------
#  Stand-in design through the whole flow
# ---------------------------------------------------------------------

check demo_lint          0 make --no-print-directory flow-demo DEMO_TARGETS=lint
check demo_synth         0 make --no-print-directory flow-demo DEMO_TARGETS="synth check-tmr"
check demo_pins          0 make --no-print-directory flow-demo DEMO_TARGETS=check-pins
check demo_packonly      0 make --no-print-directory flow-demo DEMO_TARGETS=pnr-packonly
check demo_seeds         0 make --no-print-directory flow-demo DEMO_TARGETS="-j2 pnr-seeds"
check demo_timing        0 make --no-print-directory flow-demo DEMO_TARGETS=timing
check demo_regions       0 make --no-print-directory flow-demo DEMO_TARGETS=check-regions FLOW_CHECK_SEEDS="1 2"
check demo_crossings     0 make --no-print-directory flow-demo DEMO_TARGETS=crossings FLOW_CHECK_SEEDS="1 2"
check demo_pack          0 make --no-print-directory flow-demo DEMO_TARGETS=pack
check demo_png           0 make --no-print-directory flow-demo DEMO_TARGETS=placement-png

# ---------------------------------------------------------------------
#  check_tmr: copies merged by synthesis without kept hierarchy
# ---------------------------------------------------------------------

mkdir -p "$OUT/flat"
TMPDIR=/tmp FLOW_SYNTH_DIR=$OUT/flat FLOW_SRC="$DEMO_SRC" \
  yosys -q -l "$OUT/flat/synth.log" -c $CASES/flow_tmr_bad/synth_flat.tcl
check tmr_merged         1 $PYTHON flow/check_tmr.py "$OUT/flat/flow_demo.json" --top flow_demo
mkdir -p "$OUT/cross"
TMPDIR=/tmp FLOW_TOP=cross_copy FLOW_SYNTH_DIR=$OUT/cross \
  FLOW_SRC="rtl/tmr_copy.sv rtl/tmr_reg.sv $CASES/flow_tmr_bad/cross_copy.sv" \
  yosys -q -l "$OUT/cross/synth.log" -c flow/synth.tcl
check tmr_reads_demo     0 $PYTHON flow/check_tmr.py "$DEMO/synth/flow_demo.json" --top flow_demo --own-voters
check tmr_reads_crossed  1 $PYTHON flow/check_tmr.py "$OUT/cross/cross_copy.json" --top cross_copy --own-voters
check tmr_no_netlist     2 $PYTHON flow/check_tmr.py "$OUT/absent.json" --top flow_demo

# ---------------------------------------------------------------------
#  check_resets: chains set from a decoded state and from a merged
#  source, a netlist without chains, a cut netlist
# ---------------------------------------------------------------------

RESET_SRC="rtl/ecp5_cells.sv rtl/pll_b.sv $CASES/flow_resets_bad/reset_sources.sv"
for top in sources_good sources_bad; do
  mkdir -p "$OUT/$top"
  TMPDIR=/tmp FLOW_TOP=$top FLOW_SYNTH_DIR=$OUT/$top FLOW_SRC="$RESET_SRC" \
    yosys -q -l "$OUT/$top/synth.log" -c flow/synth.tcl
done
check resets_demo        0 $PYTHON flow/check_resets.py "$DEMO/synth/flow_demo.json" --top flow_demo
check resets_good        0 $PYTHON flow/check_resets.py "$OUT/sources_good/sources_good.json" --top sources_good
check resets_bad         1 $PYTHON flow/check_resets.py "$OUT/sources_bad/sources_bad.json" --top sources_bad
sed -n 's/^check_resets: FAIL \([a-z_]*\): .*/\1/p' "$OUT/resets_bad.log" > "$OUT/resets_bad_chains.txt"
check resets_bad_listed  0 diff $CASES/flow_resets_bad/failing_chains.txt "$OUT/resets_bad_chains.txt"
check resets_no_chain    1 $PYTHON flow/check_resets.py "$OUT/cross/cross_copy.json" --top cross_copy
head -c 4000 "$DEMO/synth/flow_demo.json" > "$OUT/cut.json"
check resets_cut         2 $PYTHON flow/check_resets.py "$OUT/cut.json" --top flow_demo
check resets_cut_stated  0 grep -q "^check_resets: FAIL cannot run" "$OUT/resets_cut.log"

# ---------------------------------------------------------------------
#  check_pins: missing I/O standard, wrong bank voltage, wrong clock,
#  I/O logic on a pin without it
# ---------------------------------------------------------------------

for lpf in missing_io_type wrong_bank wrong_frequency; do
  check "pins_$lpf"      1 $PYTHON flow/check_pins.py "$DEMO/synth/flow_demo.json" --top flow_demo \
    --lpf $CASES/flow_pins_bad/$lpf.lpf --banks flow/banks.tsv --clocks $CLOCKS --iodb $IODB
done

# A DELAYF input or an I/O register on T3, whose tile has no I/O logic words
mkdir -p "$OUT/trim"
TMPDIR=/tmp FLOW_TOP=trim_pin FLOW_SYNTH_DIR=$OUT/trim \
  FLOW_SRC="rtl/ecp5_cells.sv $CASES/flow_pins_bad/trim_pin.sv" \
  yosys -q -l "$OUT/trim/synth.log" -c flow/synth.tcl
for lpf in trim_pin no_iologic out_no_iologic; do
  want=1
  [ "$lpf" = trim_pin ] && want=0
  check "pins_$lpf"      $want $PYTHON flow/check_pins.py "$OUT/trim/trim_pin.json" --top trim_pin \
    --lpf $CASES/flow_pins_bad/$lpf.lpf --banks flow/banks.tsv --clocks $CASES/flow_pins_bad/clocks.tsv \
    --iodb $IODB
done

# ---------------------------------------------------------------------
#  logic_depth: a cone past its budget, a gated clock, a cut netlist
# ---------------------------------------------------------------------

check depth_demo         0 $PYTHON flow/logic_depth.py "$DEMO/synth/flow_demo.json" --top flow_demo \
  --clocks $CLOCKS
for mode in deep gated_clock truncated; do
  $PYTHON $CASES/flow_depth_bad/plant.py "$DEMO/synth/flow_demo.json" "$OUT/depth_$mode.json" $mode \
    > "$OUT/plant_depth_$mode.log" 2>&1
done
check depth_deep         1 $PYTHON flow/logic_depth.py "$OUT/depth_deep.json" --top flow_demo --clocks $CLOCKS
check depth_gated_clock  2 $PYTHON flow/logic_depth.py "$OUT/depth_gated_clock.json" --top flow_demo \
  --clocks $CLOCKS
check depth_truncated    2 $PYTHON flow/logic_depth.py "$OUT/depth_truncated.json" --top flow_demo \
  --clocks $CLOCKS

# ---------------------------------------------------------------------
#  check_fit: more LUTs than the device holds
# ---------------------------------------------------------------------

$PYTHON $CASES/flow_fit_bad/plant.py "$DEMO/pnr/packonly/report.json" "$OUT/overfull.json" \
  > "$OUT/plant_fit.log" 2>&1
check fit_overfull       1 $PYTHON flow/check_fit.py "$OUT/overfull.json"

# ---------------------------------------------------------------------
#  check_regions: regions without a gap, a copy placed in the wrong one
# ---------------------------------------------------------------------

FLOW_FLOORPLAN=$CASES/flow_demo/floorplan.tsv FLOW_REGION_GAP=0 FLOW_REGIONS_SCRIPT=flow/regions.py \
  FLOW_REGIONS_OUT=$OUT/gap0_regions.json \
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$DEMO/synth/flow_demo.json" \
  --lpf $CASES/flow_demo/flow_demo.lpf --run flow/plan_regions.py -l "$OUT/gap0.log" -q > /dev/null 2>&1
check regions_no_gap     1 $PYTHON flow/check_regions.py "$OUT/gap0_regions.json"
$PYTHON $CASES/flow_regions_bad/plant.py "$DEMO/pnr/seed1/routed.json" "$DEMO/pnr/seed1/regions.json" \
  "$OUT/planted_routed.json" > "$OUT/plant_regions.log" 2>&1
check regions_planted    1 $PYTHON flow/check_regions.py "$DEMO/pnr/seed1/regions.json" \
  --placed "$OUT/planted_routed.json"

# Regions drawn where a first placement without regions put each set
check regions_guided     0 make --no-print-directory FLOW_TOP=flow_demo FLOW_PLACER=static REGION_MODE=placed \
  FLOW_OUT="$OUT/guided" FLOW_SRC="$DEMO_SRC" FLOW_LPF=$CASES/flow_demo/flow_demo.lpf FLOW_CLOCKS=$CLOCKS \
  FLOW_FLOORPLAN=$CASES/flow_demo/floorplan.tsv check-regions
$PYTHON $CASES/flow_regions_bad/plant.py "$OUT/guided/pnr/seed1/routed.json" "$OUT/guided/pnr/seed1/regions.json" \
  "$OUT/planted_guided.json" > "$OUT/plant_guided.log" 2>&1
check regions_guided_planted 1 $PYTHON flow/check_regions.py "$OUT/guided/pnr/seed1/regions.json" \
  --placed "$OUT/planted_guided.json"

# ---------------------------------------------------------------------
#  crossings: an unsynchronized register, a delay past the bound, block
#  RAM pins on the wrong clock, a block RAM width the device lacks
# ---------------------------------------------------------------------

make --no-print-directory FLOW_TOP=cdc_bad FLOW_OUT="$OUT/cdc" FLOW_LPF=$CASES/flow_demo/flow_demo.lpf \
  FLOW_CLOCKS=$CLOCKS FLOW_FLOORPLAN=$CASES/flow_cdc_bad/floorplan.tsv \
  FLOW_SRC="rtl/tmr_copy.sv rtl/tmr_reg.sv rtl/tmr_sync.sv $CASES/flow_demo/reset_chain.sv $CASES/flow_cdc_bad/cdc_bad.sv" \
  pnr > "$OUT/cdc_pnr.log" 2>&1
check cdc_unsynchronized 1 $PYTHON flow/crossings.py "$OUT/cdc/pnr/seed1/routed.json" \
  "$OUT/cdc/pnr/seed1/report.json" --clocks $CLOCKS
$PYTHON $CASES/flow_cdc_bad/plant_delay.py "$DEMO/pnr/seed1/report.json" "$OUT/slow_report.json" \
  > "$OUT/plant_delay.log" 2>&1
check cdc_over_bound     1 $PYTHON flow/crossings.py "$DEMO/pnr/seed1/routed.json" \
  "$OUT/slow_report.json" --clocks $CLOCKS
$PYTHON $CASES/flow_cdc_bad/plant_delay.py "$DEMO/pnr/seed1/report.json" "$OUT/slow_gray_report.json" \
  gray_meta > "$OUT/plant_gray_delay.log" 2>&1
check cdc_gray_over_bound 1 $PYTHON flow/crossings.py "$DEMO/pnr/seed1/routed.json" \
  "$OUT/slow_gray_report.json" --clocks $CLOCKS

# Block RAM pins are timed by the port clock that samples them, so a
# 36-bit block takes DIB on the write clock and gives DOA on the read
# clock. The design holds good and wrong writes, so both must be found.
make --no-print-directory FLOW_TOP=cdc_ram FLOW_OUT="$OUT/cdc_ram" FLOW_LPF=$CASES/flow_demo/flow_demo.lpf \
  FLOW_CLOCKS=$CLOCKS FLOW_FLOORPLAN=$CASES/flow_cdc_ram/floorplan.tsv \
  FLOW_SRC="rtl/tmr_copy.sv rtl/tmr_reg.sv rtl/ebr_512x36.sv $CASES/flow_demo/reset_chain.sv $CASES/flow_cdc_ram/cdc_ram.sv" \
  pnr > "$OUT/cdc_ram_pnr.log" 2>&1
RAM_SEED=$OUT/cdc_ram/pnr/seed1
check cdc_ram_wrong_clock 1 $PYTHON flow/crossings.py "$RAM_SEED/routed.json" "$RAM_SEED/report.json" \
  --clocks $CLOCKS --out "$OUT/cdc_ram_crossings.tsv"
check cdc_ram_expected   0 $PYTHON $CASES/flow_cdc_ram/expect.py "$OUT/cdc_ram_crossings.tsv" \
  $CASES/flow_cdc_ram/expected.tsv
$PYTHON $CASES/flow_cdc_ram/plant_width.py "$RAM_SEED/routed.json" "$OUT/cdc_ram_width.json" \
  > "$OUT/plant_width.log" 2>&1
check cdc_ram_bad_width  2 $PYTHON flow/crossings.py "$OUT/cdc_ram_width.json" "$RAM_SEED/report.json" \
  --clocks $CLOCKS

# ---------------------------------------------------------------------
#  timing: a missed clock, hold violations, a missing Fmax section
# ---------------------------------------------------------------------

for mode in slow hold no-fmax; do
  $PYTHON $CASES/flow_timing_bad/plant.py "$DEMO/pnr/seed1" "$OUT/seed_$mode" $mode > /dev/null 2>&1
  check "timing_$mode"   1 $PYTHON flow/timing.py "$OUT/seed_$mode" "$DEMO/pnr/seed2" --clocks $CLOCKS
done
check timing_no_other    1 $PYTHON flow/timing.py "$DEMO/pnr/seed1" "$OUT/seed_slow" --clocks $CLOCKS

# ---------------------------------------------------------------------
#  check_flash: images swapped, fallback slot erased
# ---------------------------------------------------------------------

PACK=$DEMO/pack
FLASH_ARGS="--fallback-addr 0x200000 --spare-addr 0x400000 --flash-mbit 128"
ecpmulti --input $PACK/fallback.bit --input $PACK/flight.bit --address 0x400000 \
  --golden $PACK/flight.bit --goldenaddr 0x200000 --flashsize 128 --output "$OUT/swapped.bin" > /dev/null 2>&1
check flash_swapped      1 $PYTHON flow/check_flash.py "$OUT/swapped.bin" --flight $PACK/flight.bit \
  --fallback $PACK/fallback.bit $FLASH_ARGS
$PYTHON $CASES/flow_flash_bad/erase_slot.py $PACK/flash.bin "$OUT/erased.bin" 0x200000 > /dev/null 2>&1
check flash_erased       1 $PYTHON flow/check_flash.py "$OUT/erased.bin" --flight $PACK/flight.bit \
  --fallback $PACK/fallback.bit $FLASH_ARGS

echo "flow-selftest: $passed passed, $failed failed"
[ "$failed" = 0 ]
