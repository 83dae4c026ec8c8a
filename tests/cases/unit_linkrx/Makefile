# =====================================================================
#  Makefile   link_rx and sorter sanity bench
# =====================================================================

ROOT  ?= ../../..
BUILD ?= $(ROOT)/build
OUT   := $(abspath $(BUILD))/linkrx/bench
RTL   := $(abspath $(ROOT)/rtl)
MODEL := $(abspath $(ROOT)/model)
HERE  := $(abspath .)

SECDED  := $(sort $(wildcard $(RTL)/secded_*.sv))
SOURCES := $(RTL)/fabric_pkg.sv $(RTL)/tmr_copy.sv $(RTL)/tmr_reg.sv $(SECDED) \
           $(RTL)/ebr_512x36.sv $(RTL)/ecc_ram.sv $(RTL)/link_rx.sv $(RTL)/sorter.sv \
           $(HERE)/tb_linkrx.sv
MODELS  := $(MODEL)/ethernet.cpp $(MODEL)/crc32.cpp $(MODEL)/secded.cpp

VERILATOR := verilator --cc --exe --build -j 3 --public-flat-rw -Wno-fatal -Wno-lint -Wno-style \
             -CFLAGS "-O1 -std=c++17 -I$(MODEL)"

PLANTS := inorder:data split:release gap_nak:nak dr03:rx_ack stall:stat_stall \
          bad_descriptor:stat_fcs ecc:stat_ecc_single epoch_window:stat_wrong_epoch \
          duplicate:dups flush:heads_after_flush inorder:copy_time split:data_timing \
          queue_double:stat_discard length_ecc:stat_ecc_double payload_padded:stat_bad_header \
          length_sweep:sweep

.PHONY: all test plants mutants lint ooc ooc-heap port
all: lint test port plants mutants

$(OUT)/Vtb_linkrx: $(SOURCES) $(MODELS) linkrx_tb.cpp
	@mkdir -p $(OUT)
	$(VERILATOR) --top-module tb_linkrx --Mdir $(OUT) $(SOURCES) $(MODELS) $(HERE)/linkrx_tb.cpp

# The package sizes every unit, so a unit on its own leaves most of its
# parameters unused. Other units keep helper modules beside their main
# module, which the port lint reads but does not judge.
LINT := verilator --lint-only -Wall -Wno-UNUSEDPARAM $(ROOT)/flow/lint_waivers.vlt $(HERE)/lint_waivers.vlt

lint:
	$(LINT) $(SOURCES) --top-module tb_linkrx
	$(LINT) -Wno-DECLFILENAME $(PORT_SOURCES) --top-module tb_port

# Whole port, GMII bytes in, queue heads out, with the receive flush of an INIT
PORT_OUT     := $(abspath $(BUILD))/linkrx/port
PORT_SOURCES := $(RTL)/fabric_pkg.sv $(RTL)/tmr_copy.sv $(RTL)/tmr_reg.sv $(RTL)/tmr_sync.sv \
                $(SECDED) $(RTL)/ebr_512x36.sv $(RTL)/ecc_ram.sv $(RTL)/async_fifo.sv \
                $(RTL)/lut_fifo.sv $(RTL)/mac_rx.sv $(RTL)/mac_tx.sv $(RTL)/link_tx.sv \
                $(RTL)/link_rx.sv $(RTL)/sorter.sv $(RTL)/port.sv $(HERE)/tb_port.sv

# The whole port gives large generated files, so they are split and built
# without the public access the unit bench needs.
PORT_VERILATOR := verilator --cc --exe --build -j 2 --output-split 4000 -Wno-fatal -Wno-lint \
                  -Wno-style -CFLAGS "-O1 -std=c++17 -I$(MODEL)"

$(PORT_OUT)/Vtb_port: $(PORT_SOURCES) $(MODELS) port_tb.cpp
	@mkdir -p $(PORT_OUT)
	$(PORT_VERILATOR) --top-module tb_port --Mdir $(PORT_OUT) $(PORT_SOURCES) $(MODELS) $(HERE)/port_tb.cpp

port: $(PORT_OUT)/Vtb_port
	$(PORT_OUT)/Vtb_port
	@if $(PORT_OUT)/Vtb_port +plant=drop > $(PORT_OUT)/plant_drop.log; then \
	  echo "plant drop: port smoke passed, the check is blind"; exit 1; \
	else echo "plant drop: port smoke failed as it must"; fi

test: $(OUT)/Vtb_linkrx
	$(OUT)/Vtb_linkrx

# Each planted corruption of an observation or expectation must fail its test
plants: $(OUT)/Vtb_linkrx
	@for pair in $(PLANTS); do \
	  name=$${pair%%:*}; plant=$${pair##*:}; \
	  if $(OUT)/Vtb_linkrx +test=$$name +plant=$$plant > $(OUT)/plant_$$plant.log; then \
	    echo "plant $$plant: $$name passed, the check is blind"; exit 1; \
	  else echo "plant $$plant: $$name failed as it must"; fi; \
	done

# Each RTL mutant must fail the test named beside it
MUTANTS := $(shell grep -v '^\#' mutants.tsv | cut -f1,2 --output-delimiter=:)

mutants: $(MODELS) linkrx_tb.cpp
	@for pair in $(MUTANTS); do \
	  name=$${pair%%:*}; test=$${pair##*:}; dir=$(OUT)/mutant_$$name; \
	  python3 plant.py mutants.tsv $$name $(RTL) $$dir/rtl > /dev/null || exit 2; \
	  $(VERILATOR) --top-module tb_linkrx --Mdir $$dir \
	    $(patsubst $(RTL)/%,$$dir/rtl/%,$(SOURCES)) $(MODELS) $(HERE)/linkrx_tb.cpp \
	    > $$dir/build.log 2>&1 || { echo "mutant $$name: does not build"; exit 2; }; \
	  if $$dir/Vtb_linkrx +test=$$test > $$dir/run.log; then \
	    echo "mutant $$name: $$test passed, the bench is blind"; exit 1; \
	  else echo "mutant $$name: $$test failed as it must"; fi; \
	done

# Out of context at 117 MHz, a third above the 87.5 MHz core clock. The
# static placer is the flow's own and stalls on this netlist, so it runs
# under a time limit and fails, and ooc-heap gives the figures.
OOC_DIR   := $(abspath $(BUILD))/linkrx/ooc
SEED      ?= 1
PNR_ECP5  := nextpnr-ecp5 --85k --package CABGA381 --speed 8 --threads 1 --out-of-context \
             --seed $(SEED) --freq 117 --json $(OOC_DIR)/ooc_linkrx.json --detailed-timing-report

# ebr_512x36 is read by read_verilog, because read_slang cannot see the
# DP16KD parameters
OOC_RTL := $(filter-out %/ebr_512x36.sv %/tb_linkrx.sv,$(SOURCES))

$(OOC_DIR)/ooc_linkrx.json: $(SOURCES) ooc_linkrx.sv
	mkdir -p $(OOC_DIR)
	yosys -q -l $(OOC_DIR)/synth.log -p "read_verilog -sv -DSYNTHESIS $(RTL)/ebr_512x36.sv; \
	  read_slang --keep-hierarchy --top ooc_linkrx $(OOC_RTL) $(HERE)/ooc_linkrx.sv; \
	  synth_ecp5 -nowidelut -top ooc_linkrx -json $@; tee -o $(OOC_DIR)/stat.txt stat -top ooc_linkrx"

ooc: $(OOC_DIR)/ooc_linkrx.json
	mkdir -p $(OOC_DIR)/static$(SEED)
	timeout 1800 $(PNR_ECP5) --placer static --report $(OOC_DIR)/static$(SEED)/report.json \
	  -l $(OOC_DIR)/static$(SEED)/pnr.log -q

ooc-heap: $(OOC_DIR)/ooc_linkrx.json
	mkdir -p $(OOC_DIR)/heap$(SEED)
	$(PNR_ECP5) --placer heap --report $(OOC_DIR)/heap$(SEED)/report.json \
	  -l $(OOC_DIR)/heap$(SEED)/pnr.log -q
