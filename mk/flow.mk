# =====================================================================
#  flow.mk   Synthesis, place and route, checks and flash image
# =====================================================================

PYTHON          ?= python3
TRELLIS_DB      ?= /usr/local/share/trellis/database

FLOW_TOP        ?= fabric_top
FLOW_SRC        ?= rtl/fabric_pkg.sv $(filter-out rtl/fabric_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_LINT_SRC   ?= $(FLOW_SRC)
FLOW_LPF        ?= constraints/fabric.lpf
FLOW_CLOCKS     ?= flow/clocks.tsv
FLOW_FLOORPLAN  ?= flow/floorplan.tsv
FLOW_OUT        ?= $(BUILD)

# A stamp is named after a hash of the content of a stage's inputs, its
# settings and its tool version, so file dates never decide a rerun.
flow_key = $(shell { printf '%s\n' '$(1)'; cat $(sort $(wildcard $(2))); } | sha256sum | cut -c1-16)
keep_report = > $(1); status=$$?; cat $(1); exit $$status

YOSYS_VERSION   := $(shell yosys -V 2>&1)
NEXTPNR_VERSION := $(shell nextpnr-ecp5 --version 2>&1)

.PHONY: lint synth check-tmr check-tmr-reads check-pins check-resets depth pnr pnr-seeds pnr-packonly check-regions \
        crossings timing placement-png ooc pack release mutants mutants-synth mutants-rest

# =====================================================================
#  Lint
# =====================================================================

lint:
	verilator --lint-only -Wall --top-module $(FLOW_TOP) flow/lint_waivers.vlt $(FLOW_LINT_SRC)

# =====================================================================
#  Synthesis
# =====================================================================

SYNTH_DIR   := $(FLOW_OUT)/synth
SYNTH_KEY   := $(call flow_key,$(FLOW_TOP) $(FLOW_SRC) $(YOSYS_VERSION),$(FLOW_SRC) flow/synth.tcl flow/utilization.py)
SYNTH_STAMP := $(SYNTH_DIR)/.stamp-$(SYNTH_KEY)
NETLIST     := $(SYNTH_DIR)/$(FLOW_TOP).json

$(SYNTH_STAMP):
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	TMPDIR=/tmp FLOW_TOP=$(FLOW_TOP) FLOW_SYNTH_DIR=$(SYNTH_DIR) FLOW_SRC="$(FLOW_SRC)" \
	  yosys -q -l $(SYNTH_DIR)/synth.log -c flow/synth.tcl
	$(PYTHON) flow/utilization.py $(NETLIST) --top $(FLOW_TOP) $(call keep_report,$(SYNTH_DIR)/utilization.txt)
	touch $@

synth: $(SYNTH_STAMP)

check-tmr: $(SYNTH_STAMP)
	$(PYTHON) flow/check_tmr.py $(NETLIST) --top $(FLOW_TOP) $(call keep_report,$(SYNTH_DIR)/check_tmr.txt)

# Copy k of a set must compute its next value from its own voter k.
check-tmr-reads: $(SYNTH_STAMP)
	$(PYTHON) flow/check_tmr.py $(NETLIST) --top $(FLOW_TOP) --own-voters \
	  $(call keep_report,$(SYNTH_DIR)/check_tmr_reads.txt)

check-pins: $(SYNTH_STAMP)
	$(PYTHON) flow/check_pins.py $(NETLIST) --top $(FLOW_TOP) --lpf $(FLOW_LPF) \
	  --banks flow/banks.tsv --clocks $(FLOW_CLOCKS) --iodb $(TRELLIS_DB)/ECP5/LFE5U-85F/iodb.json \
	  $(call keep_report,$(SYNTH_DIR)/check_pins.txt)

# The asynchronous input of every reset chain must come from a
# flip-flop, a PLL lock or a pin, never through logic that can glitch.
check-resets: $(SYNTH_STAMP)
	$(PYTHON) flow/check_resets.py $(NETLIST) --top $(FLOW_TOP) $(call keep_report,$(SYNTH_DIR)/check_resets.txt)

# Every register-to-register cone deeper than its clock allows, with the
# critical paths of a routed run as a cross-check when DEPTH_AGAINST
# names its report.json.
DEPTH_AGAINST ?=

depth: $(SYNTH_STAMP)
	$(PYTHON) flow/logic_depth.py $(NETLIST) --top $(FLOW_TOP) --clocks $(FLOW_CLOCKS) \
	  --out $(SYNTH_DIR)/depth.tsv $(if $(DEPTH_AGAINST),--against $(DEPTH_AGAINST)) \
	  $(call keep_report,$(SYNTH_DIR)/depth.txt)

# =====================================================================
#  Place and route
# =====================================================================

FLOW_SEED        ?= 1
FLOW_SEEDS       ?= $(FLOW_SEED) 2 3 4
FLOW_CHECK_SEEDS ?= $(FLOW_SEED)

# The static placer stayed in strict legalisation for over 15 minutes on
# the engine with copy regions, and has been seen to loop there when a
# region cannot be met, so HeAP is the default and every nextpnr run
# has a time limit.
FLOW_PNR_LIMIT   ?= 3h

# FLOW_REGIONS=0 places the engine without copy regions, to time the
# design apart from the region plan (run A of runs/pnr/README.md).
# REGION_MODE=placed draws three small regions per set where a first
# placement without regions (the guide) put the set, and floorplan cuts
# the areas of FLOW_FLOORPLAN into stripes.
DEVICE         := --85k --package CABGA381 --speed 8
REGION_GAP     := 2
# The copies of the engine at 92673e6 (95 % of the logic cells) do not
# fit the device in regions filled to 0.6, and fill 0.75 placed with the
# least wire on the smaller netlist of run D (runs/pnr/regions.md).
REGION_FILL    := 0.75
REGION_MODE    ?= placed
FLOW_PLACER    ?= heap
FLOW_ROUTER    ?= router1
FLOW_REGIONS   ?= 1
PNR_OPTIONS    := --placer $(FLOW_PLACER) --router $(FLOW_ROUTER) --threads 1
REGION_HOOKS   := $(if $(filter 1,$(FLOW_REGIONS)),--pre-place flow/regions.py --pre-route flow/region_repair.py)

# Pin T3 (sram_dq[71]) has no I/O logic, so every design on the engine
# pins holds that bit's fabric registers next to the pin.
PIN_HOOKS      := $(if $(filter constraints/fabric.lpf,$(FLOW_LPF)),--pre-place flow/pin_cells.py)
REGION_SCRIPTS := flow/regions.py flow/plan_regions.py flow/region_repair.py $(FLOW_FLOORPLAN)
REGION_ENV     := FLOW_FLOORPLAN=$(FLOW_FLOORPLAN) FLOW_REGION_GAP=$(REGION_GAP) \
                  FLOW_REGIONS_SCRIPT=flow/regions.py FLOW_REGION_MODE=$(REGION_MODE) \
                  FLOW_REGION_FILL=$(REGION_FILL)
GUIDED         := $(and $(filter 1,$(FLOW_REGIONS)),$(filter placed,$(REGION_MODE)))

# HeAP squares the cell count in an int to get its tries per cell, which
# overflows on the engine and leaves 10,000 tries, too few to legalise a
# carry chain beside the regions. The limit is lifted for region runs,
# whose length FLOW_PNR_LIMIT still bounds.
HEAP_LIMIT     := $(if $(and $(filter heap,$(FLOW_PLACER)),$(filter 1,$(FLOW_REGIONS))),--placer-heap-cell-placement-timeout 0)

PNR_DIR   := $(FLOW_OUT)/pnr$(if $(filter 1,$(FLOW_REGIONS)),,-free)
PNR_KEY   := $(call flow_key,$(SYNTH_KEY) $(DEVICE) $(PNR_OPTIONS) $(HEAP_LIMIT) $(PIN_HOOKS) $(REGION_HOOKS) $(REGION_GAP) \
               $(REGION_MODE) $(REGION_FILL) $(NEXTPNR_VERSION),$(FLOW_LPF) $(REGION_SCRIPTS) flow/pin_cells.py)
GUIDE_KEY := $(call flow_key,$(SYNTH_KEY) $(DEVICE) $(PNR_OPTIONS) $(PIN_HOOKS) $(NEXTPNR_VERSION),$(FLOW_LPF) flow/pin_cells.py)
seed_stamp  = $(PNR_DIR)/seed$(1)/.stamp-$(PNR_KEY)

# The guide is the same placement without regions, so its exit code is
# kept but not judged.
$(PNR_DIR)/guide%/.stamp-$(GUIDE_KEY): $(SYNTH_STAMP)
	rm -rf $(@D) && mkdir -p $(@D)
	timeout $(FLOW_PNR_LIMIT) nextpnr-ecp5 $(DEVICE) $(PNR_OPTIONS) --seed $* --json $(NETLIST) --lpf $(FLOW_LPF) \
	  $(PIN_HOOKS) --no-route --write $(@D)/guide.json -l $(@D)/pnr.log -q; echo $$? > $(@D)/exit_code
	test -s $(@D)/guide.json
	touch $@

.PRECIOUS: $(PNR_DIR)/guide%/.stamp-$(GUIDE_KEY)

$(PNR_DIR)/seed%/.stamp-$(PNR_KEY): $(SYNTH_STAMP) $(if $(GUIDED),$(PNR_DIR)/guide%/.stamp-$(GUIDE_KEY))
	rm -rf $(@D) && mkdir -p $(@D)
	$(REGION_ENV) FLOW_REGIONS_OUT=$(@D)/regions.json FLOW_PLACED_OUT=$(@D)/placed.json \
	  $(if $(GUIDED),FLOW_REGION_GUIDE=$(PNR_DIR)/guide$*/guide.json) \
	  timeout $(FLOW_PNR_LIMIT) nextpnr-ecp5 $(DEVICE) $(PNR_OPTIONS) $(HEAP_LIMIT) --seed $* --json $(NETLIST) \
	  --lpf $(FLOW_LPF) $(PIN_HOOKS) $(REGION_HOOKS) --write $(@D)/routed.json --textcfg $(@D)/$(FLOW_TOP).config \
	  --report $(@D)/report.json --detailed-timing-report -l $(@D)/pnr.log -q; \
	  echo $$? > $(@D)/exit_code
	touch $@

pnr: $(call seed_stamp,$(FLOW_SEED))
	@code=$$(cat $(PNR_DIR)/seed$(FLOW_SEED)/exit_code); echo "pnr: seed $(FLOW_SEED) exit code $$code"; \
	  test "$$code" = 0

pnr-seeds: $(foreach seed,$(FLOW_SEEDS),$(call seed_stamp,$(seed)))
	@for seed in $(FLOW_SEEDS); do \
	  echo "pnr: seed $$seed exit code $$(cat $(PNR_DIR)/seed$$seed/exit_code)"; done

# Packing alone, with the region plan checked, stands in for place and
# route where a full run does not fit the time.
PACKONLY_DIR   := $(PNR_DIR)/packonly
PACKONLY_STAMP := $(PACKONLY_DIR)/.stamp-$(PNR_KEY)

$(PACKONLY_STAMP): $(SYNTH_STAMP)
	rm -rf $(@D) && mkdir -p $(@D)
	nextpnr-ecp5 $(DEVICE) --json $(NETLIST) --lpf $(FLOW_LPF) --pack-only \
	  --report $(@D)/report.json -l $(@D)/pack.log -q
	touch $@

# The fit is judged before the region plan, because a plan for a design
# that does not fit says nothing.
pnr-packonly: $(PACKONLY_STAMP)
	$(PYTHON) flow/check_fit.py $(PACKONLY_DIR)/report.json $(call keep_report,$(PACKONLY_DIR)/check_fit.txt)
	$(REGION_ENV) FLOW_REGIONS_OUT=$(PACKONLY_DIR)/regions.json \
	  nextpnr-ecp5 $(DEVICE) --json $(NETLIST) --lpf $(FLOW_LPF) --run flow/plan_regions.py \
	  -l $(PACKONLY_DIR)/regions.log -q
	$(PYTHON) flow/check_regions.py $(PACKONLY_DIR)/regions.json $(call keep_report,$(PACKONLY_DIR)/check_regions.txt)

# =====================================================================
#  Checks of the routed design
# =====================================================================

check-regions: $(foreach seed,$(FLOW_CHECK_SEEDS),$(call seed_stamp,$(seed)))
	@for seed in $(FLOW_CHECK_SEEDS); do dir=$(PNR_DIR)/seed$$seed; echo "seed $$seed"; \
	  $(PYTHON) flow/check_regions.py $$dir/regions.json --placed $$dir/routed.json \
	    > $$dir/check_regions.txt; status=$$?; cat $$dir/check_regions.txt; \
	  test $$status = 0 || exit $$status; done

crossings: $(foreach seed,$(FLOW_CHECK_SEEDS),$(call seed_stamp,$(seed)))
	@for seed in $(FLOW_CHECK_SEEDS); do dir=$(PNR_DIR)/seed$$seed; echo "seed $$seed"; \
	  $(PYTHON) flow/crossings.py $$dir/routed.json $$dir/report.json --clocks $(FLOW_CLOCKS) \
	    --out $$dir/crossings.tsv > $$dir/crossings.txt; status=$$?; cat $$dir/crossings.txt; \
	  test $$status = 0 || exit $$status; done

timing: $(foreach seed,$(FLOW_SEEDS),$(call seed_stamp,$(seed)))
	$(PYTHON) flow/timing.py $(foreach seed,$(FLOW_SEEDS),$(PNR_DIR)/seed$(seed)) \
	  --clocks $(FLOW_CLOCKS) $(call keep_report,$(PNR_DIR)/timing.txt)

FLOW_PNG ?= runs/placement_$(FLOW_TOP).png

placement-png: $(call seed_stamp,$(FLOW_SEED))
	$(PYTHON) flow/placement_png.py $(PNR_DIR)/seed$(FLOW_SEED)/routed.json \
	  $(PNR_DIR)/seed$(FLOW_SEED)/regions.json --out $(FLOW_PNG)

# =====================================================================
#  Out-of-context units
# =====================================================================

# Each unit closes a third faster than its own clocks (flow/ooc.tsv).
UNIT       ?=
OOC_DIR    := $(FLOW_OUT)/ooc
OOC_CLOCKS  = $(wordlist 2,9,$(shell grep -E '^$(UNIT)[[:space:]]' flow/ooc.tsv))
OOC_KEY    := $(call flow_key,$(FLOW_SRC) $(YOSYS_VERSION) $(NEXTPNR_VERSION) $(DEVICE),$(FLOW_SRC) flow/synth.tcl flow/ooc.tsv flow/ooc_clocks.py)

$(OOC_DIR)/%/.stamp-$(OOC_KEY):
	@test -n "$(OOC_CLOCKS)" || { echo "ooc: unit $* is not in flow/ooc.tsv"; exit 2; }
	rm -rf $(@D) && mkdir -p $(@D)
	TMPDIR=/tmp FLOW_TOP=$* FLOW_SYNTH_DIR=$(@D) FLOW_SRC="$(FLOW_SRC)" \
	  yosys -q -l $(@D)/synth.log -c flow/synth.tcl
	FLOW_OOC_CLOCKS="$(OOC_CLOCKS)" timeout $(FLOW_PNR_LIMIT) nextpnr-ecp5 $(DEVICE) $(PNR_OPTIONS) \
	  --out-of-context --pre-pack flow/ooc_clocks.py --json $(@D)/$*.json \
	  --report $(@D)/report.json -l $(@D)/pnr.log -q; echo $$? > $(@D)/exit_code
	touch $@

ooc: $(OOC_DIR)/$(UNIT)/.stamp-$(OOC_KEY)
	$(PYTHON) flow/timing.py $(OOC_DIR)/$(UNIT) --ooc $(call keep_report,$(OOC_DIR)/$(UNIT)/timing.txt)

# =====================================================================
#  Bitstreams and flash layout
# =====================================================================

# The flash part is a board assumption: 128 Mbit, images of 2 MB slots.
FLASH_MBIT      := 128
FALLBACK_ADDR   := 0x200000
SPARE_ADDR      := 0x400000
FALLBACK_TOP    ?= fallback_top
FALLBACK_OUT    ?= $(FLOW_OUT)/fallback
FALLBACK_SEED   ?= $(FLOW_SEED)
PACK_DIR        := $(FLOW_OUT)/pack

pack: $(call seed_stamp,$(FLOW_SEED))
	$(MAKE) --no-print-directory FLOW_TOP=$(FALLBACK_TOP) FLOW_OUT=$(FALLBACK_OUT) FLOW_SEED=$(FALLBACK_SEED) pnr
	rm -rf $(PACK_DIR) && mkdir -p $(PACK_DIR)
	ecppack --compress $(PNR_DIR)/seed$(FLOW_SEED)/$(FLOW_TOP).config $(PACK_DIR)/flight.bit
	ecppack --compress $(FALLBACK_OUT)/pnr/seed$(FALLBACK_SEED)/$(FALLBACK_TOP).config $(PACK_DIR)/fallback.bit
	ecpmulti --input $(PACK_DIR)/flight.bit --input $(PACK_DIR)/fallback.bit --address $(SPARE_ADDR) \
	  --golden $(PACK_DIR)/fallback.bit --goldenaddr $(FALLBACK_ADDR) --flashsize $(FLASH_MBIT) \
	  --output $(PACK_DIR)/flash.bin > $(PACK_DIR)/ecpmulti.log
	$(PYTHON) flow/check_flash.py $(PACK_DIR)/flash.bin --flight $(PACK_DIR)/flight.bit \
	  --fallback $(PACK_DIR)/fallback.bit --fallback-addr $(FALLBACK_ADDR) --spare-addr $(SPARE_ADDR) \
	  --flash-mbit $(FLASH_MBIT) $(call keep_report,$(PACK_DIR)/check_flash.txt)

# =====================================================================
#  Release
# =====================================================================

release:
	@test -z "$$(git status --porcelain --untracked-files=no)" || \
	  { echo "release: the checkout has uncommitted changes"; exit 2; }
	$(MAKE) --no-print-directory lint synth check-tmr check-tmr-reads check-pins check-resets depth
	$(MAKE) --no-print-directory -j3 pnr-seeds
	$(MAKE) --no-print-directory timing
	$(MAKE) --no-print-directory FLOW_CHECK_SEEDS="$(FLOW_SEEDS)" check-regions crossings
	$(MAKE) --no-print-directory pack placement-png
	$(MAKE) --no-print-directory tb-full coverage tb-netlist

# =====================================================================
#  Planted faults
# =====================================================================

# The mutants start from a copy of this synthesis result, which they
# reuse only where their own inputs hash the same. A check listed as a
# miss in tests/checks.tsv goes in MUTANTS_NOT_JUDGED.
MUTANTS_NOT_JUDGED ?=

MUTATE = $(PYTHON) tools/mutate.py run --work $(abspath $(BUILD))/mutants --build $(abspath $(FLOW_OUT)) \
         --not-judged $(MUTANTS_NOT_JUDGED)

mutants: $(SYNTH_STAMP)
	$(MUTATE)

# The check-tmr rows resynthesize the engine anyway, so they need not
# wait for the main synthesis and can run beside it. The other rows
# reuse it.
mutants-synth:
	$(MUTATE) --checks check-tmr --jobs 4

mutants-rest: $(SYNTH_STAMP)
	$(MUTATE) --skip-checks check-tmr

# =====================================================================
#  Flow self-test on the stand-in design
# =====================================================================

DEMO_CASE := tests/cases/flow_demo

# The stand-in design keeps the static placer, which closes its 150 MHz
# clock. HeAP reached 138 to 145 MHz on it with the same regions.
DEMO_ARGS := FLOW_TOP=flow_demo FLOW_PLACER=static REGION_MODE=floorplan FLOW_OUT=$(BUILD)/flow/demo \
             FLOW_LPF=$(DEMO_CASE)/flow_demo.lpf \
             FLOW_CLOCKS=$(DEMO_CASE)/clocks.tsv FLOW_FLOORPLAN=$(DEMO_CASE)/floorplan.tsv \
             FLOW_SRC="rtl/tmr_copy.sv rtl/tmr_reg.sv rtl/tmr_sync.sv $(DEMO_CASE)/reset_chain.sv $(DEMO_CASE)/flow_demo.sv" \
             FLOW_LINT_SRC="rtl/tmr_copy.sv rtl/tmr_reg.sv rtl/tmr_sync.sv $(DEMO_CASE)/reset_chain.sv $(DEMO_CASE)/flow_demo.sv" \
             FALLBACK_TOP=flow_demo FALLBACK_OUT=$(BUILD)/flow/demo_fallback FALLBACK_SEED=2 FLOW_SEEDS="1 2" \
             FLOW_PNG=$(BUILD)/flow/demo/placement.png

.PHONY: flow-demo flow-selftest
flow-demo:
	$(MAKE) --no-print-directory $(DEMO_ARGS) $(DEMO_TARGETS)

flow-selftest:
	BUILD=$(BUILD) PYTHON=$(PYTHON) bash tests/cases/flow_selftest/run.sh
