BUILD ?= build

RTL_SOURCES := $(sort $(filter-out rtl/prim/%,$(shell find rtl -name '*.sv' 2>/dev/null)))
RTL_INCLUDES := -Irtl/common -Irtl/generated -Irtl/host
PRIM_SOURCES := $(sort $(wildcard rtl/prim/*.sv))
COMMON_SOURCES := $(sort $(wildcard rtl/common/*.sv))
ECP5_CELLS := /usr/local/share/yosys/ecp5

# simulation needs the primitive models, and Yosys's cells_sim for block RAM;
# cells_io.vh is left out because its buffer does not build in Verilator
SIM_CELLS := -DNO_INCLUDES -I$(ECP5_CELLS) $(ECP5_CELLS)/cells_sim.v $(ECP5_CELLS)/cells_ff.vh
SIM_SOURCES := $(RTL_SOURCES) $(PRIM_SOURCES)

SYNTH_DIR := $(BUILD)/synth

CAPTURE_BUILD := $(BUILD)/capture
CAPTURE_SOURCES := $(sort $(wildcard rtl/capture/*.sv))
VERILATOR_SIM := verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style

.PHONY: rtl-lint rtl-synth rtl-pack
TEST_TARGETS += rtl-lint

# PINCONNECTEMPTY is off because open outputs are written out as ()
rtl-lint:
	mkdir -p $(BUILD)/lint
	verilator --lint-only -Wall -Wno-PINCONNECTEMPTY --timing --timescale 1ns/1ps \
	    rtl/prim/lint.vlt rtl/top/lint.vlt $(RTL_INCLUDES) --top-module ellesmere_top \
	    $(SIM_SOURCES) $(SIM_CELLS) 2>&1 | tee $(BUILD)/lint/verilator.log
	! grep -q '^%' $(BUILD)/lint/verilator.log

rtl-synth: $(SYNTH_DIR)/ellesmere.json

# read_slang needs the parameters of DP16KD, which only the cells_sim.v blackbox declares,
# and that file's includes do not parse in slang, so the one module is cut out of it
$(SYNTH_DIR)/ellesmere.json: $(RTL_SOURCES) $(wildcard rtl/generated/*) mk/rtl.mk
	mkdir -p $(SYNTH_DIR)
	sed -n '/^(\* blackbox \*)$$/,/^endmodule/p' $(ECP5_CELLS)/cells_sim.v > $(SYNTH_DIR)/dp16kd_blackbox.v
	grep -q '^module DP16KD' $(SYNTH_DIR)/dp16kd_blackbox.v
	yosys -l $(SYNTH_DIR)/yosys.log -p "read_verilog -lib -specify +/ecp5/cells_sim.v; \
	    read_slang -v $(ECP5_CELLS)/cells_bb.v -v $(SYNTH_DIR)/dp16kd_blackbox.v $(RTL_INCLUDES) \
	    --top ellesmere_top $(RTL_SOURCES); \
	    synth_ecp5 -nowidelut -top ellesmere_top -json $(SYNTH_DIR)/ellesmere.json.tmp; \
	    tee -o $(SYNTH_DIR)/utilisation.txt stat -top ellesmere_top" > /dev/null
	mv $(SYNTH_DIR)/ellesmere.json.tmp $@

rtl-pack: rtl-synth
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(SYNTH_DIR)/ellesmere.json \
	    --lpf constraints/ellesmere.lpf --pack-only --log $(SYNTH_DIR)/pack.log > /dev/null 2>&1 \
	    || { tail -n 20 $(SYNTH_DIR)/pack.log; exit 1; }
	grep -E 'Info: +(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|EHXPLLL|IOLOGIC|SIOLOGIC|TRELLIS_IO):' \
	    $(SYNTH_DIR)/pack.log | tail -n 12

.PHONY: capture-test capture-fifo-test capture-fifo-mutant capture-crc-test capture-handshake-test
.PHONY: capture-prim-test capture-unit-test
TEST_TARGETS += capture-test

capture-test: capture-fifo-test capture-fifo-mutant capture-crc-test capture-handshake-test \
	capture-prim-test capture-unit-test

capture-fifo-test:
	mkdir -p $(CAPTURE_BUILD)
	iverilog -g2012 -o $(CAPTURE_BUILD)/async_fifo_tb.vvp tests/unit/capture/async_fifo_tb.sv $(COMMON_SOURCES)
	vvp -n $(CAPTURE_BUILD)/async_fifo_tb.vvp | tee $(CAPTURE_BUILD)/async_fifo_tb.log
	grep -q '^PASS' $(CAPTURE_BUILD)/async_fifo_tb.log

# the fifo with its reset handover removed must fail the same testbench
capture-fifo-mutant:
	mkdir -p $(CAPTURE_BUILD)
	sed -e 's/arst(wr_rst | rd_rst), .rst(wr_local_rst)/arst(wr_rst), .rst(wr_local_rst)/' \
	    -e 's/arst(wr_rst | rd_rst), .rst(rd_local_rst)/arst(rd_rst), .rst(rd_local_rst)/' \
	    rtl/common/async_fifo.sv > $(CAPTURE_BUILD)/async_fifo_mutant.sv
	! cmp -s rtl/common/async_fifo.sv $(CAPTURE_BUILD)/async_fifo_mutant.sv
	iverilog -g2012 -o $(CAPTURE_BUILD)/async_fifo_mutant.vvp tests/unit/capture/async_fifo_tb.sv \
	    $(CAPTURE_BUILD)/async_fifo_mutant.sv rtl/common/cdc_sync.sv rtl/common/reset_bridge.sv
	! vvp -n $(CAPTURE_BUILD)/async_fifo_mutant.vvp > $(CAPTURE_BUILD)/async_fifo_mutant.log
	grep -q 'above depth' $(CAPTURE_BUILD)/async_fifo_mutant.log

capture-crc-test:
	mkdir -p $(CAPTURE_BUILD)
	iverilog -g2012 -o $(CAPTURE_BUILD)/crc32_parallel_tb.vvp tests/unit/capture/crc32_parallel_tb.sv rtl/common/crc32_parallel.sv
	vvp -n $(CAPTURE_BUILD)/crc32_parallel_tb.vvp | tee $(CAPTURE_BUILD)/crc32_parallel_tb.log
	grep -q '^PASS' $(CAPTURE_BUILD)/crc32_parallel_tb.log

capture-handshake-test:
	mkdir -p $(CAPTURE_BUILD)
	iverilog -g2012 -o $(CAPTURE_BUILD)/cdc_handshake_tb.vvp tests/unit/capture/cdc_handshake_tb.sv $(COMMON_SOURCES)
	vvp -n $(CAPTURE_BUILD)/cdc_handshake_tb.vvp | tee $(CAPTURE_BUILD)/cdc_handshake_tb.log
	grep -q '^PASS' $(CAPTURE_BUILD)/cdc_handshake_tb.log

capture-prim-test:
	mkdir -p $(CAPTURE_BUILD)
	iverilog -g2012 -o $(CAPTURE_BUILD)/prim_tb.vvp tests/unit/capture/prim_tb.sv $(PRIM_SOURCES)
	vvp -n $(CAPTURE_BUILD)/prim_tb.vvp | tee $(CAPTURE_BUILD)/prim_tb.log
	grep -q '^PASS' $(CAPTURE_BUILD)/prim_tb.log

capture-unit-test:
	mkdir -p $(CAPTURE_BUILD)
	$(VERILATOR_SIM) --top-module capture_tb -Mdir $(CAPTURE_BUILD)/capture_tb.obj -o capture_tb \
	    tests/unit/capture/capture_tb.sv $(CAPTURE_SOURCES) $(COMMON_SOURCES) $(PRIM_SOURCES) \
	    > $(CAPTURE_BUILD)/capture_tb.build.log 2>&1
	$(CAPTURE_BUILD)/capture_tb.obj/capture_tb > $(CAPTURE_BUILD)/capture_tb.log 2>&1; \
	    status=$$?; tail -n 3 $(CAPTURE_BUILD)/capture_tb.log; exit $$status
	grep -q '^PASS' $(CAPTURE_BUILD)/capture_tb.log
