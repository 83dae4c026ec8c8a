# =====================================================================
#  Makefile   link_tx and credit_mgr sanity bench
# =====================================================================

ROOT  ?= ../../..
BUILD ?= $(ROOT)/build
OUT   := $(abspath $(BUILD))/linktx/bench
RTL   := $(ROOT)/rtl
HERE  := $(abspath .)

SOURCES := $(RTL)/fabric_pkg.sv $(RTL)/tmr_copy.sv $(RTL)/tmr_reg.sv \
           $(RTL)/secded_dec.sv $(RTL)/secded_rows.sv $(RTL)/secded_fix.sv \
           $(RTL)/ebr_512x36.sv $(RTL)/ecc_ram.sv \
           $(RTL)/credit_mgr.sv $(RTL)/link_tx.sv $(HERE)/tb_linktx.sv

VERILATOR := verilator --cc --exe --build -j 3 -Wno-fatal -Wno-lint -Wno-style \
             -CFLAGS "-O1 -std=c++17"

PLANTS := packing:payload window:seq nak:resend substitution:stale \
          credit_release:credit keepalive:late packing:ecc

.PHONY: all test stall plants mutants lint chain ooc area
all: lint chain test stall plants mutants

$(OUT)/Vtb_linktx: $(SOURCES) linktx_tb.cpp public.vlt
	mkdir -p $(OUT)
	$(VERILATOR) --top-module tb_linktx --Mdir $(OUT) $(HERE)/public.vlt $(SOURCES) $(HERE)/linktx_tb.cpp

# Warnings in other files are theirs. Any in these two files, any real
# error, or a failed slang elaboration fails the target.
lint:
	mkdir -p $(OUT)
	for top in link_tx credit_mgr; do \
	  verilator --lint-only -Wall $(ROOT)/flow/lint_waivers.vlt \
	    $(filter-out $(HERE)/tb_linktx.sv,$(SOURCES)) --top-module $$top > $(OUT)/lint_$$top.log 2>&1; \
	  if grep -E "^%(Warning|Error)-[A-Z]+: .*(link_tx|credit_mgr)\.sv" $(OUT)/lint_$$top.log; then exit 1; fi; \
	  if grep -E "^%Error" $(OUT)/lint_$$top.log | grep -v "Exiting due to"; then exit 1; fi; \
	done
	yosys -q -p "script $(HERE)/ooc.ys"
	@echo "lint: link_tx and credit_mgr clean"

# The carry chains of credit_mgr are proved against plain arithmetic,
# once with the CCU2C cells of the Yosys library and once with the
# simulation model, at an even and an odd width.
CELLS := $(shell yosys-config --datdir)/lattice

chain:
	mkdir -p $(OUT)
	for branch in -DSYNTHESIS -USYNTHESIS; do for width in 16 11; do \
	  log=$(OUT)/chain$$branch.$$width.log; \
	  yosys -q -l $$log -p "read_slang $$branch --top chain_check -G W=$$width \
	    $(RTL)/fabric_pkg.sv $(RTL)/credit_mgr.sv $(HERE)/chain_check.sv; \
	    read_verilog $(CELLS)/common_sim.vh $(CELLS)/ccu2c_sim.vh; hierarchy -top chain_check; \
	    proc; flatten; opt; sat -prove add_ok 1 -prove load_ok 1 -verify" > /dev/null 2>&1; \
	  grep -q "SAT proof finished - no model found: SUCCESS" $$log || \
	    { echo "chain: FAIL $$branch W=$$width, see $$log"; exit 1; }; \
	done; done
	@echo "chain: both carry chain functions proved"

test: $(OUT)/Vtb_linktx
	$(OUT)/Vtb_linktx

stall: $(OUT)/Vtb_linktx
	$(OUT)/Vtb_linktx +stall

# Each planted corruption of the captured stream must fail its test
plants: $(OUT)/Vtb_linktx
	@for pair in $(PLANTS); do \
	  name=$${pair%%:*}; plant=$${pair##*:}; \
	  $(OUT)/Vtb_linktx +test=$$name +plant=$$plant > $(OUT)/plant_$$plant.log; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL $$name " $(OUT)/plant_$$plant.log; then \
	    echo "plant $$plant: $$name failed as it must"; \
	  else echo "plant $$plant: $$name exit $$status without a check failing"; exit 1; fi; \
	done

# Each planted RTL bug must fail the test that covers it
MUTANTS := $(shell awk -F'\t' '!/^\#/ && NF == 5 {print $$1 ":" $$2}' mutants.tsv)

mutants:
	@for pair in $(MUTANTS); do \
	  name=$${pair%%:*}; test=$${pair##*:}; dir=$(OUT)/mutant_$$name; \
	  python3 mutate.py mutants.tsv $$name $(RTL) $$dir/rtl || exit 1; \
	  $(VERILATOR) --top-module tb_linktx --Mdir $$dir/obj $(HERE)/public.vlt \
	    $$(for f in $(notdir $(filter $(RTL)/%,$(SOURCES))); do echo $$dir/rtl/$$f; done) \
	    $(HERE)/tb_linktx.sv $(HERE)/linktx_tb.cpp > $$dir/build.log 2>&1 || \
	    { echo "mutant $$name: does not build"; exit 1; }; \
	  $$dir/obj/Vtb_linktx +test=$$test > $$dir/run.log; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL $$test " $$dir/run.log; then \
	    echo "mutant $$name: $$test failed as it must"; \
	  else echo "mutant $$name: $$test exit $$status without a check failing"; exit 1; fi; \
	done

# ---------------------------------------------------------------------
#  Out of context at 117 MHz, a third above core_clk
# ---------------------------------------------------------------------

OOC      := $(abspath $(BUILD))/linktx/ooc
OOC_FREQ   ?= 117
OOC_SEED   ?= 1
OOC_PLACER ?= static

ooc:
	rm -rf $(OOC) && mkdir -p $(OOC)
	yosys -q -l $(OOC)/synth.log -p "script $(HERE)/ooc.ys; \
	  synth_ecp5 -nowidelut -top ooc_linktx -json $(OOC)/ooc_linktx.json; \
	  tee -q -o $(OOC)/stat.txt stat -top ooc_linktx"
	timeout 30m nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer $(OOC_PLACER) \
	  --threads 1 --seed $(OOC_SEED) --freq $(OOC_FREQ) --json $(OOC)/ooc_linktx.json \
	  --report $(OOC)/report.json --detailed-timing-report -l $(OOC)/pnr.log > /dev/null 2>&1; \
	  echo "nextpnr exit $$?" > $(OOC)/pnr.rc
	python3 $(HERE)/ooc_summary.py $(OOC) $(OOC_FREQ)

# Mapped cells of each unit alone, copies included
AREA := $(abspath $(BUILD))/linktx/area

area:
	mkdir -p $(AREA)
	for top in link_tx credit_mgr; do \
	  yosys -q -p "read_verilog -sv -DSYNTHESIS $(RTL)/ebr_512x36.sv; \
	    read_slang --keep-hierarchy --top $$top $(filter-out %/ebr_512x36.sv %/tb_linktx.sv,$(SOURCES)); \
	    synth_ecp5 -nowidelut -top $$top; \
	    tee -q -o $(AREA)/$$top.txt stat -top $$top" || exit 1; \
	  echo "$$top:"; sed -n '/design hierarchy/,$$p' $(AREA)/$$top.txt | \
	    grep -E ' (LUT4|CCU2C|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4)$$' || exit 1; \
	done
