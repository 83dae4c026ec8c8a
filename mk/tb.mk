# =====================================================================
#  tb.mk   Top-level testbench, coverage, netlist and four-state runs
# =====================================================================

TB_DIR       := $(BUILD)/tb
TB_RTL       := rtl/fabric_pkg.sv $(filter-out rtl/fabric_pkg.sv rtl/fallback_top.sv,$(sort $(wildcard rtl/*.sv)))
TB_CPP       := $(sort $(wildcard tb/*.cpp))
TB_HEADERS   := $(wildcard tb/*.hpp)
TB_MODEL_CPP := $(filter-out model/stats_main.cpp,$(sort $(wildcard model/*.cpp)))
TB_CXXFLAGS  := -std=c++17 -O2 -I$(CURDIR)/model -I$(CURDIR)/tb
TB_VBASE     := --cc --exe --build -j 3 --top-module fabric_top --pins-inout-enables --public-ignore \
                -Wno-fatal -Wno-lint -Wno-style
TB_VFLAGS    := $(TB_VBASE) --x-assign unique --x-initial unique -CFLAGS "$(TB_CXXFLAGS)"
TB_CASES     := $(sort $(wildcard tests/cases/tb_*))
TB_BIN       := $(TB_DIR)/obj/Vfabric_top
TB_FAULT_BIN := $(TB_DIR)/faults/Vfabric_top
TB_COV_BIN   := $(TB_DIR)/cov/Vfabric_top
TB_DEPS      := $(TB_RTL) $(TB_CPP) $(TB_HEADERS) $(TB_MODEL_CPP) $(wildcard model/*.hpp) tb/public.vlt
TB_RUN       := $(PYTHON) tb/run_cases.py --jobs 3 --fault-bin $(TB_FAULT_BIN)

.PHONY: tb-build tb-short tb-random-init tb-full tb-selftest coverage tb-netlist tb-4state

# =====================================================================
#  Build
# =====================================================================

$(TB_BIN): $(TB_DEPS)
	@mkdir -p $(TB_DIR)
	verilator $(TB_VFLAGS) --Mdir $(TB_DIR)/obj tb/public.vlt $(TB_RTL) \
	  $(abspath $(TB_CPP) $(TB_MODEL_CPP)) -o Vfabric_top > $(TB_DIR)/build.log 2>&1 || \
	  { tail -40 $(TB_DIR)/build.log; exit 1; }

# The fault build makes every injection target writable, which costs
# speed, so only the fault cases use it.
$(TB_FAULT_BIN): $(TB_DEPS) tb/faults.vlt
	@mkdir -p $(TB_DIR)
	verilator $(TB_VFLAGS) --Mdir $(TB_DIR)/faults tb/public.vlt tb/faults.vlt $(TB_RTL) \
	  $(abspath $(TB_CPP) $(TB_MODEL_CPP)) -o Vfabric_top > $(TB_DIR)/build_faults.log 2>&1 || \
	  { tail -40 $(TB_DIR)/build_faults.log; exit 1; }

tb-build: $(TB_BIN) $(TB_FAULT_BIN)

# =====================================================================
#  Cases
# =====================================================================

# tb_random_init is a listed miss (tests/checks.tsv), so it runs in a
# row of its own. Its verdict line is printed only when the case itself
# reported failures, so a crash is not taken for the known miss.
TB_SHORT_CASES := $(filter-out %/tb_random_init,$(TB_CASES))

tb-short: $(TB_BIN) $(TB_FAULT_BIN)
	$(TB_RUN) --bin $(TB_BIN) --out $(TB_DIR)/short $(TB_SHORT_CASES)

tb-random-init: $(TB_BIN) $(TB_FAULT_BIN)
	@$(TB_RUN) --bin $(TB_BIN) --out $(TB_DIR)/short tests/cases/tb_random_init || \
	  { log=$(TB_DIR)/short/tb_random_init.log; grep '^FAIL ' $$log | head -5; \
	    if grep -q '^FAIL tb_random_init (' $$log; then echo "tb-random-init: FAIL"; fi; exit 1; }

tb-full: $(TB_BIN) $(TB_FAULT_BIN)
	$(TB_RUN) --bin $(TB_BIN) --out $(TB_DIR)/full --full --record runs/tb/full_runs.txt $(TB_CASES)

tb-selftest: $(TB_BIN) $(TB_FAULT_BIN)
	$(TB_RUN) --bin $(TB_BIN) --out $(TB_DIR)/selftest --selftest tests/cases/tb_selftest/plants.tsv

# =====================================================================
#  Line coverage of rtl/
# =====================================================================

$(TB_COV_BIN): $(TB_DEPS)
	@mkdir -p $(TB_DIR)
	verilator $(TB_VFLAGS) --coverage-line --Mdir $(TB_DIR)/cov tb/public.vlt $(TB_RTL) \
	  $(abspath $(TB_CPP) $(TB_MODEL_CPP)) -o Vfabric_top > $(TB_DIR)/build_cov.log 2>&1 || \
	  { tail -40 $(TB_DIR)/build_cov.log; exit 1; }

coverage: $(TB_COV_BIN)
	rm -rf $(TB_DIR)/coverage && mkdir -p $(TB_DIR)/coverage
	$(TB_RUN) --bin $(TB_COV_BIN) --out $(TB_DIR)/coverage --coverage $(TB_CASES) || true
	verilator_coverage --write-info $(TB_DIR)/coverage/merged.info $(TB_DIR)/coverage/*.dat
	$(PYTHON) tb/line_coverage.py $(TB_DIR)/coverage/merged.info --target 90 \
	  | tee $(TB_DIR)/coverage/summary.txt

# =====================================================================
#  Smoke case on the synthesized netlist
# =====================================================================

# Verilator is slow on the parameterized cell instances of the mapped
# netlist, so a Yosys pass first turns LUT4, CCU2C, TRELLIS_FF and
# TRELLIS_DPR16X4 into plain logic through the ECP5 simulation models
# (tb/netlist_logic.tcl). DP16KD, EHXPLLL, DELAYF and TRELLIS_IO take
# their models from tb/netlist_cells.sv and the DDR cells from
# ecp5_sim.sv.
ECP5_CELLS     := /usr/local/share/yosys/ecp5
TB_NET_DIR     ?= $(TB_DIR)/netlist
TB_NET_FLAT    ?= $(SYNTH_DIR)/fabric_top_flat.v

# Another netlist, such as one with a planted fault, is keyed by its
# content.
TB_NET_OTHER   := $(filter-out $(SYNTH_DIR)/fabric_top_flat.v,$(TB_NET_FLAT))
TB_NET_KEY     := $(call flow_key,$(SYNTH_KEY) $(TB_NET_FLAT) $(YOSYS_VERSION),tb/netlist_logic.tcl $(TB_NET_OTHER))
TB_NET_LOGIC   := $(TB_NET_DIR)/logic/.stamp-$(TB_NET_KEY)

$(TB_NET_LOGIC): $(if $(TB_NET_OTHER),$(TB_NET_OTHER),$(SYNTH_STAMP))
	rm -rf $(@D) && mkdir -p $(@D)
	ECP5_CELLS=$(ECP5_CELLS) TB_NET_FLAT=$(abspath $(TB_NET_FLAT)) TB_NET_LOGIC=$(@D)/fabric_top_logic.v \
	  yosys -q -c tb/netlist_logic.tcl > $(@D)/yosys.log 2>&1 || { tail -20 $(@D)/yosys.log; exit 1; }
	touch $@

# The model's settle code runs once, so it is compiled without
# optimization, and its evaluation code at -O1.
VERILATOR_VERSION := $(shell verilator --version 2>&1)
TB_NET_VFLAGS  := $(TB_VBASE) -CFLAGS "-std=c++17 -I$(CURDIR)/model -I$(CURDIR)/tb -DTB_NETLIST" \
                  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0"
TB_NET_CELLS   := tb/netlist.vlt tb/netlist_cells.sv rtl/ecp5_sim.sv
TB_NET_BKEY    := $(call flow_key,$(TB_NET_KEY) $(VERILATOR_VERSION) $(TB_NET_VFLAGS),$(TB_NET_CELLS) \
                  $(TB_CPP) $(TB_HEADERS) $(TB_MODEL_CPP) $(wildcard model/*.hpp))
TB_NET_BUILD   := $(TB_NET_DIR)/obj/.stamp-$(TB_NET_BKEY)

$(TB_NET_BUILD): $(TB_NET_LOGIC)
	rm -rf $(@D) && mkdir -p $(@D)
	verilator $(TB_NET_VFLAGS) --Mdir $(@D) $(TB_NET_CELLS) $(<D)/fabric_top_logic.v \
	  $(abspath $(TB_CPP) $(TB_MODEL_CPP)) -o Vfabric_top > $(TB_NET_DIR)/build.log 2>&1 || \
	  { tail -40 $(TB_NET_DIR)/build.log; exit 1; }
	touch $@

tb-netlist: $(TB_NET_BUILD)
	$(TB_RUN) --bin $(TB_NET_DIR)/obj/Vfabric_top --out $(TB_NET_DIR)/run --timeout 3600 \
	  --set netlist=1 tests/cases/tb_smoke

# =====================================================================
#  Four-state run in Icarus
# =====================================================================

# Icarus does not read the RTL's SystemVerilog, so Yosys elaborates it
# with the same front end as synthesis, SYNTHESIS undefined, and writes
# plain Verilog without mapping it. The PLLs are replaced by free-running
# stand-ins.
TB_4S_DIR := $(TB_DIR)/fourstate

tb-4state:
	@mkdir -p $(TB_4S_DIR)
	yosys -q -l $(TB_4S_DIR)/yosys.log -p "read_slang -U SYNTHESIS --keep-hierarchy --top fabric_top $(TB_RTL); \
	  blackbox pll_a* pll_b*; proc; bwmuxmap; opt_clean; write_verilog -noattr $(TB_4S_DIR)/fabric_top_rtl.v"
	iverilog -g2012 -o $(TB_4S_DIR)/sim.vvp -s tb_4state tb/tb_4state.v tb/fourstate_plls.v \
	  $(TB_4S_DIR)/fabric_top_rtl.v
	vvp -n $(TB_4S_DIR)/sim.vvp > $(TB_4S_DIR)/run.log; tail -4 $(TB_4S_DIR)/run.log
	grep -q "^PASS tb-4state" $(TB_4S_DIR)/run.log
	for output in sram_ce_n reload_n; do \
	  vvp -n $(TB_4S_DIR)/sim.vvp +plant=$$output > $(TB_4S_DIR)/plant_$$output.log; \
	  echo "plant $$output:"; tail -2 $(TB_4S_DIR)/plant_$$output.log; \
	  grep -q "^FAIL tb-4state" $(TB_4S_DIR)/plant_$$output.log || exit 1; done
