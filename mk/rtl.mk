BUILD ?= build

RTL_SOURCES := $(sort $(filter-out rtl/prim/%,$(shell find rtl -name '*.sv' 2>/dev/null)))
RTL_INCLUDES := -Irtl/common -Irtl/generated -Irtl/host
PRIM_SOURCES := $(sort $(wildcard rtl/prim/*.sv))
COMMON_SOURCES := $(sort $(wildcard rtl/common/*.sv))
ECP5_CELLS := /usr/local/share/yosys/ecp5

SIM_SOURCES := $(RTL_SOURCES) $(PRIM_SOURCES)
LINT_CONFIGS := $(sort $(wildcard rtl/*/lint.vlt))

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
	    $(LINT_CONFIGS) $(RTL_INCLUDES) --top-module ellesmere_top \
	    $(SIM_SOURCES) > $(BUILD)/lint/verilator.log 2>&1; \
	    status=$$?; cat $(BUILD)/lint/verilator.log; exit $$status
	! grep -q '^%' $(BUILD)/lint/verilator.log

# redone only when the content of a source or of the flow changes
rtl-synth:
	$(PYTHON) scripts/stage.py --name synth --outputs $(SYNTH_DIR)/ellesmere.json \
	    --inputs $(RTL_SOURCES) $(shell find rtl -name "*.svh") flow/synth.sh \
	    -- flow/synth.sh $(SYNTH_DIR) $(RTL_SOURCES)

rtl-pack: rtl-synth
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(SYNTH_DIR)/ellesmere.json \
	    --lpf constraints/ellesmere.lpf --pack-only --log $(SYNTH_DIR)/pack.log > /dev/null 2>&1 \
	    || { tail -n 20 $(SYNTH_DIR)/pack.log; exit 1; }
	grep -q 'Program finished normally' $(SYNTH_DIR)/pack.log
	grep -E '^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|EHXPLLL|IOLOGIC|TRELLIS_IO):' \
	    $(SYNTH_DIR)/pack.log

.PHONY: capture-test capture-fifo-test capture-fifo-mutant capture-crc-test capture-handshake-test
.PHONY: capture-prim-test capture-prim-mutant capture-unit-test capture-unit-mutant capture-assert-mutant capture-top-smoke
TEST_TARGETS += capture-test

capture-test: capture-fifo-test capture-fifo-mutant capture-crc-test capture-handshake-test \
	capture-prim-test capture-prim-mutant capture-unit-test capture-unit-mutant capture-assert-mutant capture-top-smoke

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

# in both simulators, since their delay semantics differ
capture-prim-test:
	mkdir -p $(CAPTURE_BUILD)
	iverilog -g2012 -o $(CAPTURE_BUILD)/prim_tb.vvp tests/unit/capture/prim_tb.sv $(PRIM_SOURCES)
	vvp -n $(CAPTURE_BUILD)/prim_tb.vvp | tee $(CAPTURE_BUILD)/prim_tb.log
	grep -q '^PASS' $(CAPTURE_BUILD)/prim_tb.log
	$(VERILATOR_SIM) --top-module prim_tb -Mdir $(CAPTURE_BUILD)/prim_tb.obj -o prim_tb \
	    tests/unit/capture/prim_tb.sv $(PRIM_SOURCES) > $(CAPTURE_BUILD)/prim_tb.build.log 2>&1
	$(CAPTURE_BUILD)/prim_tb.obj/prim_tb | tee $(CAPTURE_BUILD)/prim_tb_verilator.log
	grep -q '^PASS' $(CAPTURE_BUILD)/prim_tb_verilator.log
	iverilog -g2012 -o $(CAPTURE_BUILD)/dp16kd_narrow_tb.vvp tests/unit/capture/dp16kd_narrow_tb.sv rtl/prim/DP16KD.sv
	vvp -n $(CAPTURE_BUILD)/dp16kd_narrow_tb.vvp | tee $(CAPTURE_BUILD)/dp16kd_narrow_tb.log
	grep -q '^PASS' $(CAPTURE_BUILD)/dp16kd_narrow_tb.log

# a block RAM model that packs narrow words without skipping bits 8 and 17 must fail
capture-prim-mutant:
	mkdir -p $(CAPTURE_BUILD)/prim_mutant
	sed 's/return width < 9 ? data_bit \/ 8 \* 9 + data_bit % 8 : data_bit;/return data_bit;/' \
	    rtl/prim/DP16KD.sv > $(CAPTURE_BUILD)/prim_mutant/DP16KD.sv
	! cmp -s rtl/prim/DP16KD.sv $(CAPTURE_BUILD)/prim_mutant/DP16KD.sv
	iverilog -g2012 -o $(CAPTURE_BUILD)/prim_mutant/dp16kd_narrow_tb.vvp tests/unit/capture/dp16kd_narrow_tb.sv \
	    $(CAPTURE_BUILD)/prim_mutant/DP16KD.sv
	! vvp -n $(CAPTURE_BUILD)/prim_mutant/dp16kd_narrow_tb.vvp > $(CAPTURE_BUILD)/prim_mutant/dp16kd_narrow_tb.log
	grep -q 'error: address 256 reads 0, expected 1' $(CAPTURE_BUILD)/prim_mutant/dp16kd_narrow_tb.log

capture-unit-test:
	mkdir -p $(CAPTURE_BUILD)
	$(VERILATOR_SIM) --top-module capture_tb -Mdir $(CAPTURE_BUILD)/capture_tb.obj -o capture_tb \
	    tests/unit/capture/capture_tb.sv $(CAPTURE_SOURCES) $(COMMON_SOURCES) $(PRIM_SOURCES) \
	    > $(CAPTURE_BUILD)/capture_tb.build.log 2>&1
	$(CAPTURE_BUILD)/capture_tb.obj/capture_tb > $(CAPTURE_BUILD)/capture_tb.log 2>&1; \
	    status=$$?; grep -E '^(capture_tb|error)' $(CAPTURE_BUILD)/capture_tb.log; exit $$status
	grep -q '^PASS' $(CAPTURE_BUILD)/capture_tb.log
	$(CAPTURE_BUILD)/capture_tb.obj/capture_tb +calibrate > $(CAPTURE_BUILD)/capture_tb_calibrate.log 2>&1; \
	    status=$$?; grep -E '^(capture_tb|error|side)' $(CAPTURE_BUILD)/capture_tb_calibrate.log; exit $$status
	grep -q '^PASS' $(CAPTURE_BUILD)/capture_tb_calibrate.log
	$(CAPTURE_BUILD)/capture_tb.obj/capture_tb +probe > $(CAPTURE_BUILD)/capture_tb_probe.log 2>&1; \
	    status=$$?; grep -E '^(capture_tb|error|slices)' $(CAPTURE_BUILD)/capture_tb_probe.log; exit $$status
	grep -q '^PASS' $(CAPTURE_BUILD)/capture_tb_probe.log

# the whole capture unit, every clock at 133 MHz, a third above its 100 MHz. The I/O
# cells are replaced by fabric stand-ins, which nextpnr can place without pins.
CAPTURE_OOC := $(CAPTURE_BUILD)/ooc
CAPTURE_OOC_SOURCES := tests/unit/capture/ooc_io_cells.sv rtl/common/reset_bridge.sv \
	rtl/common/cdc_sync.sv rtl/common/cdc_pulse.sv rtl/common/async_fifo.sv $(CAPTURE_SOURCES)

.PHONY: capture-ooc
capture-ooc:
	mkdir -p $(CAPTURE_OOC)
	yosys -q -l $(CAPTURE_OOC)/yosys.log -p "read_slang --top capture $(CAPTURE_OOC_SOURCES); \
	    hierarchy -top capture; flatten; \
	    synth_ecp5 -nowidelut -top capture -json $(CAPTURE_OOC)/capture.json; \
	    tee -o $(CAPTURE_OOC)/utilisation.txt stat" > /dev/null
	! grep -qE '(DELAYF|IDDRX2F|ODDRX1F|CLKDIVF|ECLKSYNCB)$$' $(CAPTURE_OOC)/utilisation.txt
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(CAPTURE_OOC)/capture.json \
	    --out-of-context --freq 133 --threads 1 --seed 1 --report $(CAPTURE_OOC)/report.json \
	    --detailed-timing-report --log $(CAPTURE_OOC)/nextpnr.log > /dev/null 2>&1; \
	    echo "nextpnr exit $$?" > $(CAPTURE_OOC)/nextpnr.rc
	grep -E '(LUT4|TRELLIS_FF|CCU2C|DP16KD)$$' $(CAPTURE_OOC)/utilisation.txt
	grep -E 'Max frequency for clock' $(CAPTURE_OOC)/nextpnr.log | tail -n 5
	grep -q 'Program finished normally' $(CAPTURE_OOC)/nextpnr.log
	test "$$(grep -E 'Max frequency for clock' $(CAPTURE_OOC)/nextpnr.log | tail -n 5 | grep -c 'PASS at 133')" = 5

# a reader that never checks marker positions must fail the same testbench on the slip
capture-unit-mutant:
	mkdir -p $(CAPTURE_BUILD)/mutant
	sed -e 's/check_missing   <= state == RUN/check_missing   <= 1'"'"'b0 \&\& state == RUN/' \
	    -e 's/check_displaced <= state == RUN/check_displaced <= 1'"'"'b0 \&\& state == RUN/' \
	    rtl/capture/capture_reader.sv > $(CAPTURE_BUILD)/mutant/capture_reader.sv
	test "$$(grep -c "1'b0 && state == RUN" $(CAPTURE_BUILD)/mutant/capture_reader.sv)" = 2
	$(VERILATOR_SIM) --top-module capture_tb -Mdir $(CAPTURE_BUILD)/mutant/obj -o capture_tb \
	    tests/unit/capture/capture_tb.sv $(filter-out rtl/capture/capture_reader.sv,$(CAPTURE_SOURCES)) \
	    $(CAPTURE_BUILD)/mutant/capture_reader.sv $(COMMON_SOURCES) $(PRIM_SOURCES) \
	    > $(CAPTURE_BUILD)/mutant/build.log 2>&1
	! $(CAPTURE_BUILD)/mutant/obj/capture_tb > $(CAPTURE_BUILD)/mutant/capture_tb.log 2>&1
	grep -q 'one-cycle slip not flagged' $(CAPTURE_BUILD)/mutant/capture_tb.log
	@echo "capture-unit-mutant: reader without marker checks rejected"
	mkdir -p $(CAPTURE_BUILD)/mutant_calibrating
	sed -e 's/calibrating <= leave_next;/calibrating <= leave_next || parking;/' \
	    rtl/capture/capture_sync_side.sv > $(CAPTURE_BUILD)/mutant_calibrating/capture_sync_side.sv
	! cmp -s rtl/capture/capture_sync_side.sv $(CAPTURE_BUILD)/mutant_calibrating/capture_sync_side.sv
	$(VERILATOR_SIM) --top-module capture_tb -Mdir $(CAPTURE_BUILD)/mutant_calibrating/obj -o capture_tb \
	    tests/unit/capture/capture_tb.sv $(filter-out rtl/capture/capture_sync_side.sv,$(CAPTURE_SOURCES)) \
	    $(CAPTURE_BUILD)/mutant_calibrating/capture_sync_side.sv $(COMMON_SOURCES) $(PRIM_SOURCES) \
	    > $(CAPTURE_BUILD)/mutant_calibrating/build.log 2>&1
	! $(CAPTURE_BUILD)/mutant_calibrating/obj/capture_tb +calibrate > $(CAPTURE_BUILD)/mutant_calibrating/capture_tb.log 2>&1
	grep -q 'calibrating status out of step' $(CAPTURE_BUILD)/mutant_calibrating/capture_tb.log
	@echo "capture-unit-mutant: calibrating held a clock past the end of parking rejected"
	mkdir -p $(CAPTURE_BUILD)/mutant_check
	sed -e 's/checking   <= check_enable;/checking   <= 1'"'"'b0;/' \
	    rtl/capture/capture_sync.sv > $(CAPTURE_BUILD)/mutant_check/capture_sync.sv
	! cmp -s rtl/capture/capture_sync.sv $(CAPTURE_BUILD)/mutant_check/capture_sync.sv
	$(VERILATOR_SIM) --top-module capture_tb -Mdir $(CAPTURE_BUILD)/mutant_check/obj -o capture_tb \
	    tests/unit/capture/capture_tb.sv $(filter-out rtl/capture/capture_sync.sv,$(CAPTURE_SOURCES)) \
	    $(CAPTURE_BUILD)/mutant_check/capture_sync.sv $(COMMON_SOURCES) $(PRIM_SOURCES) \
	    > $(CAPTURE_BUILD)/mutant_check/build.log 2>&1
	! $(CAPTURE_BUILD)/mutant_check/obj/capture_tb > $(CAPTURE_BUILD)/mutant_check/capture_tb.log 2>&1
	grep -q 'one-cycle slip flagged after' $(CAPTURE_BUILD)/mutant_check/capture_tb.log
	@echo "capture-unit-mutant: SYNC launched once a tick only rejected on the slip time"
	mkdir -p $(CAPTURE_BUILD)/mutant_probe
	sed -e 's/needs_probe\[s\] && !probe_done\[s\] && slice_streaming/needs_probe[s] \&\& slice_streaming/' \
	    rtl/capture/capture.sv > $(CAPTURE_BUILD)/mutant_probe/capture.sv
	test "$$(diff rtl/capture/capture.sv $(CAPTURE_BUILD)/mutant_probe/capture.sv | grep -c '^>')" = 1
	$(VERILATOR_SIM) --top-module capture_tb -Mdir $(CAPTURE_BUILD)/mutant_probe/obj -o capture_tb \
	    tests/unit/capture/capture_tb.sv $(filter-out rtl/capture/capture.sv,$(CAPTURE_SOURCES)) \
	    $(CAPTURE_BUILD)/mutant_probe/capture.sv $(COMMON_SOURCES) $(PRIM_SOURCES) \
	    > $(CAPTURE_BUILD)/mutant_probe/build.log 2>&1
	! $(CAPTURE_BUILD)/mutant_probe/obj/capture_tb +probe > $(CAPTURE_BUILD)/mutant_probe/capture_tb.log 2>&1
	grep -q 'further probes of slice 0' $(CAPTURE_BUILD)/mutant_probe/capture_tb.log
	@echo "capture-unit-mutant: probe request left up in the clock of its answer rejected"

# each simulation check must fail once on a planted fault: a reader that reads in FILL
# whatever the fifo level, a reader without the level guard (the stimulus stops a clock
# while the reader streams unaligned), a hold decision that ignores leave (the
# calibration leaves the stream with markers in the window) and a centre scan enable
# that drops a clock early
ASSERT_MUTANTS := fill guard hold train
ASSERT_MUTANT_fill_FILE := capture_reader
ASSERT_MUTANT_fill_SED := -e "s/&& (fifo_level > LEVEL_WIDTH'(1) || (fifo_level != '0 && !fifo_read));/;/" \
	-e "s/FILL:    read_wanted = fifo_read ? stream_read : fill_ready;/FILL:    read_wanted = 1'b1;/"
ASSERT_MUTANT_fill_LINES := 2
ASSERT_MUTANT_fill_ARGS :=
ASSERT_MUTANT_fill_MESSAGE := read issued to an empty fifo
ASSERT_MUTANT_guard_FILE := capture_reader
ASSERT_MUTANT_guard_SED := -e "s/&& (fifo_level > LEVEL_WIDTH'(1) || (fifo_level != '0 && !fifo_read));/;/"
ASSERT_MUTANT_guard_LINES := 1
ASSERT_MUTANT_guard_ARGS :=
ASSERT_MUTANT_guard_MESSAGE := read issued to an empty fifo
ASSERT_MUTANT_hold_FILE := capture_reader
ASSERT_MUTANT_hold_SED := -e "s/assign hold_next       = ready_next && join_enable && !leave && in_window_ahead;/assign hold_next = ready_next \&\& join_enable \&\& in_window_ahead;/"
ASSERT_MUTANT_hold_LINES := 1
ASSERT_MUTANT_hold_ARGS := +calibrate
ASSERT_MUTANT_hold_MESSAGE := hold decision not foreseen
ASSERT_MUTANT_train_FILE := capture_train
ASSERT_MUTANT_train_SED := -e "s/(state == CENTRE && position != 3'd7);/(state == CENTRE \&\& position != 3'd6);/"
ASSERT_MUTANT_train_LINES := 1
ASSERT_MUTANT_train_ARGS :=
ASSERT_MUTANT_train_MESSAGE := scan enables out of step

capture-assert-mutant: $(addprefix capture-assert-mutant-,$(ASSERT_MUTANTS))

capture-assert-mutant-%:
	mkdir -p $(CAPTURE_BUILD)/assert_$*
	sed $(ASSERT_MUTANT_$*_SED) rtl/capture/$(ASSERT_MUTANT_$*_FILE).sv > $(CAPTURE_BUILD)/assert_$*/$(ASSERT_MUTANT_$*_FILE).sv
	test "$$(diff rtl/capture/$(ASSERT_MUTANT_$*_FILE).sv $(CAPTURE_BUILD)/assert_$*/$(ASSERT_MUTANT_$*_FILE).sv \
	    | grep -c '^>')" = $(ASSERT_MUTANT_$*_LINES)
	$(VERILATOR_SIM) --top-module capture_tb -Mdir $(CAPTURE_BUILD)/assert_$*/obj -o capture_tb \
	    tests/unit/capture/capture_tb.sv $(filter-out rtl/capture/$(ASSERT_MUTANT_$*_FILE).sv,$(CAPTURE_SOURCES)) \
	    $(CAPTURE_BUILD)/assert_$*/$(ASSERT_MUTANT_$*_FILE).sv $(COMMON_SOURCES) $(PRIM_SOURCES) \
	    > $(CAPTURE_BUILD)/assert_$*/build.log 2>&1
	! $(CAPTURE_BUILD)/assert_$*/obj/capture_tb $(ASSERT_MUTANT_$*_ARGS) > $(CAPTURE_BUILD)/assert_$*/capture_tb.log 2>&1
	grep -q '$(ASSERT_MUTANT_$*_MESSAGE)' $(CAPTURE_BUILD)/assert_$*/capture_tb.log
	@echo "capture-assert-mutant: $* fault caught by '$(ASSERT_MUTANT_$*_MESSAGE)'"

# the whole top in four-state Icarus: resets release and no control output is unknown
capture-top-smoke:
	mkdir -p $(CAPTURE_BUILD)
	iverilog -g2012 $(RTL_INCLUDES) -o $(CAPTURE_BUILD)/top_smoke.vvp tests/unit/capture/top_smoke_tb.sv \
	    $(SIM_SOURCES) 2> $(CAPTURE_BUILD)/top_smoke.build.log
	vvp -n $(CAPTURE_BUILD)/top_smoke.vvp | tee $(CAPTURE_BUILD)/top_smoke.log
	grep -q '^PASS' $(CAPTURE_BUILD)/top_smoke.log

# per-unit utilisation from a second synthesis that keeps the hierarchy; the mapped
# units are summed by their instance under the top, so the totals run a few percent
# above the flat netlist that rtl-synth writes
.PHONY: rtl-utilisation
rtl-utilisation: rtl-synth
	yosys -l $(SYNTH_DIR)/hierarchy.log -p "read_verilog -lib -specify +/ecp5/cells_sim.v; \
	    read_slang --best-effort-hierarchy -v $(ECP5_CELLS)/cells_bb.v -v $(SYNTH_DIR)/dp16kd_blackbox.v \
	    $(RTL_INCLUDES) --top ellesmere_top $(RTL_SOURCES); \
	    synth_ecp5 -nowidelut -noflatten -top ellesmere_top; \
	    tee -o $(SYNTH_DIR)/hierarchy_stat.txt stat -top ellesmere_top" > /dev/null
	{ printf "%-16s %8s %8s %8s %7s %6s\n" unit LUT4 CCU2C FF DP16KD MULT; \
	  awk '/^=== / { unit = ""; name = $$2; \
	        if (name == "ellesmere_top") unit = "top"; \
	        else if (index(name, "$$ellesmere_top.") > 0) { \
	            path = substr(name, index(name, "$$ellesmere_top.") + 15); \
	            split(path, parts, "."); unit = parts[1]; sub(/\[[0-9]+\]$$/, "", unit) } \
	        next } \
	    unit != "" && $$2 ~ /^(LUT4|CCU2C|TRELLIS_FF|DP16KD|MULT18X18D)$$/ { count[unit, $$2] += $$1; units[unit] = 1 } \
	    END { for (u in units) printf "%-16s %8d %8d %8d %7d %6d\n", u, count[u, "LUT4"], count[u, "CCU2C"], \
	            count[u, "TRELLIS_FF"], count[u, "DP16KD"], count[u, "MULT18X18D"] }' \
	    $(SYNTH_DIR)/hierarchy_stat.txt | sort; } > $(SYNTH_DIR)/utilisation_units.txt
	grep -q "^capture " $(SYNTH_DIR)/utilisation_units.txt
	cat $(SYNTH_DIR)/utilisation_units.txt
