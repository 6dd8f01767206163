UNITS_BUILD := $(BUILD)/units
UNITS_COMMON := rtl/common/cdc_sync.sv rtl/common/crc32_parallel.sv
LOOKUP_SOURCES := rtl/lookup/lookup_table.sv rtl/lookup/histogram_lane.sv rtl/lookup/code_histogram.sv \
    rtl/lookup/lookup_slice.sv
TRIGGER_SOURCES := rtl/trigger/trigger_unit.sv rtl/trigger/external_trigger.sv \
    rtl/trigger/trigger_combiner.sv rtl/trigger/trigger_block.sv
MISC_SOURCES := rtl/misc/stage_crc_lanes.sv rtl/misc/stage_crc_serial.sv rtl/misc/stage_crcs.sv \
    rtl/misc/converter_spi.sv rtl/misc/housekeeping.sv
UNITS_SOURCES := $(LOOKUP_SOURCES) $(TRIGGER_SOURCES) $(MISC_SOURCES)
UNITS_TOPS := lookup_slice trigger_block stage_crcs converter_spi housekeeping
UNITS_TESTS := lookup_tb trigger_tb stage_crc_tb spi_tb housekeeping_tb
ECP5_PART := --85k --package CABGA554 --speed 7

.PHONY: units-lint units-test units-mutants units-synth units-ooc units-force
TEST_TARGETS += units-lint units-test units-mutants

units-lint:
	for top in $(UNITS_TOPS); do \
	    verilator --lint-only -Wall --top-module $$top $(UNITS_SOURCES) $(UNITS_COMMON) || exit 1; \
	done

units-test: $(foreach test,$(UNITS_TESTS),$(UNITS_BUILD)/$(test).log)

$(UNITS_BUILD)/%.log: tests/unit/units/%.sv $(UNITS_SOURCES) units-force
	mkdir -p $(UNITS_BUILD)
	iverilog -g2012 -o $(UNITS_BUILD)/$*.vvp $< $(UNITS_SOURCES) $(UNITS_COMMON)
	vvp -n $(UNITS_BUILD)/$*.vvp > $@
	grep -E "^(PASS|FAIL)" $@ | tail -n 1
	grep -q '^PASS' $@

# The stage CRC testbench runs in Verilator, because Icarus took about a quarter of an
# hour on its vectors against a quarter of a second here.
UNITS_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2
UNITS_VERILATED := stage_crc_tb

$(UNITS_BUILD)/stage_crc_tb.log: tests/unit/units/stage_crc_tb.sv $(UNITS_SOURCES) units-force
	mkdir -p $(UNITS_BUILD)
	$(UNITS_VERILATOR) --Mdir $(UNITS_BUILD)/stage_crc_tb.obj --top-module stage_crc_tb -o stage_crc_tb \
	    $< $(MISC_SOURCES) $(UNITS_COMMON) > $(UNITS_BUILD)/stage_crc_tb.build.log 2>&1
	$(UNITS_BUILD)/stage_crc_tb.obj/stage_crc_tb > $@
	grep -E "^(PASS|FAIL)" $@ | tail -n 1
	grep -q '^PASS' $@

# each copy has one planted fault that its testbench must report
UNITS_MUTANTS := histogram_forward trigger_shorter trigger_flush_clock external_one_origin external_unnumbered \
    external_start_numbering crc_first_bits spi_bit_order crc_engine_stage \
    crc_trailing_lanes crc_following_start crc_live_period crc_live_length crc_arm_keeps_window \
    crc_ratio_no_hold crc_ratio_no_drop crc_arm_old_length crc_result_late crc_open_running

units-mutants: $(foreach mutant,$(UNITS_MUTANTS),$(UNITS_BUILD)/mutants/$(mutant).log)
	@echo "units-mutants: every planted fault was reported"

MUTANT_histogram_forward := rtl/lookup/histogram_lane.sv lookup_tb \
    s/else if (forward_written_late)/else if (1'b0)/
MUTANT_trigger_shorter := rtl/trigger/trigger_unit.sv trigger_tb \
    s/remaining_scan\[2:0\] > 3'(lane)/remaining_scan[2:0] >= 3'(lane)/
MUTANT_trigger_flush_clock := rtl/trigger/trigger_unit.sv trigger_tb \
    s/|| flush_after ||/|| y_flush ||/
MUTANT_external_one_origin := rtl/trigger/external_trigger.sv trigger_tb \
    s/? origin : origin_before;/? origin : origin;/
MUTANT_external_unnumbered := rtl/trigger/external_trigger.sv trigger_tb \
    s/found \&\& reference_valid}/found}/
MUTANT_external_start_numbering := rtl/trigger/external_trigger.sv trigger_tb \
    s/numbering ^ numbering_start}/numbering}/
MUTANT_crc_first_bits := rtl/misc/stage_crc_lanes.sv stage_crc_tb \
    s/OPENING\[32\*engine_lane +: 32\]/OPENING[0 +: 32]/
MUTANT_spi_bit_order := rtl/misc/converter_spi.sv spi_tb \
    s/spi_mosi\[port\] <= shift_out\[FRAME-1\];/spi_mosi[port] <= shift_out[0];/
MUTANT_crc_engine_stage := rtl/misc/stage_crc_lanes.sv stage_crc_tb \
    s/!arm \&\& closing;/!arm \&\& late_closing;/
MUTANT_crc_trailing_lanes := rtl/misc/stage_crc_lanes.sv stage_crc_tb \
    s/trailing <= trailing_early;/trailing <= '0;/
MUTANT_crc_following_start := rtl/misc/stage_crc_serial.sv stage_crc_tb \
    s/(opened_last ? following_due : next_due)/next_due/
MUTANT_crc_live_period := rtl/misc/stage_crc_lanes.sv stage_crc_tb \
    s/single      <= step == 32'd0;/single      <= period == 32'd0;/
MUTANT_crc_live_length := rtl/misc/stage_crc_lanes.sv stage_crc_tb \
    s/last_offset <= length_less\[LANE_BITS-1:0\];/last_offset <= LANE_BITS'(length - 32'd1);/
MUTANT_crc_arm_keeps_window := rtl/misc/stage_crc_lanes.sv stage_crc_tb \
    s/if (rst || arm || disarm) begin/if (rst || disarm) begin/
MUTANT_crc_open_running := rtl/misc/stage_crc_lanes.sv stage_crc_tb \
    s/valid_in \&\& !running \&\& rest/valid_in \&\& rest/
MUTANT_crc_ratio_no_hold := rtl/misc/stage_crc_serial.sv stage_crc_tb \
    s/ratio_hold <= 4'd15;/ratio_hold <= 4'd0;/
MUTANT_crc_ratio_no_drop := rtl/misc/stage_crc_serial.sv stage_crc_tb \
    s/end else if (change) begin/end else if (1'b0) begin/
MUTANT_crc_arm_old_length := rtl/misc/stage_crc_lanes.sv stage_crc_tb \
    s/assign end_offset = length_less\[LANE_BITS-1:0\];/assign end_offset = last_offset;/
MUTANT_crc_result_late := rtl/misc/stage_crc_lanes.sv stage_crc_tb \
    s/logic                 engine_closing;/logic                 engine_closing, final_closing;/; \
    s/engine_closing <= !rst \&\& !arm \&\& closing;/engine_closing <= !rst \&\& !arm \&\& closing; \
    final_closing <= !rst \&\& !arm \&\& engine_closing;/; \
    s/if (engine_closing) begin/if (final_closing) begin/; s/undo      <= engine_next;/undo      <= engine_crc;/

$(UNITS_BUILD)/mutants/%.log: units-force
	mkdir -p $(UNITS_BUILD)/mutants/$*
	sed "$(wordlist 3,99,$(MUTANT_$*))" $(word 1,$(MUTANT_$*)) > $(UNITS_BUILD)/mutants/$*/$(notdir $(word 1,$(MUTANT_$*)))
	! cmp -s $(word 1,$(MUTANT_$*)) $(UNITS_BUILD)/mutants/$*/$(notdir $(word 1,$(MUTANT_$*)))
	$(if $(filter $(word 2,$(MUTANT_$*)),$(UNITS_VERILATED)), \
	    $(UNITS_VERILATOR) --Mdir $(UNITS_BUILD)/mutants/$*/obj --top-module $(word 2,$(MUTANT_$*)) -o test \
	        tests/unit/units/$(word 2,$(MUTANT_$*)).sv $(filter-out $(word 1,$(MUTANT_$*)),$(MISC_SOURCES)) \
	        $(UNITS_BUILD)/mutants/$*/$(notdir $(word 1,$(MUTANT_$*))) $(UNITS_COMMON) \
	        > $(UNITS_BUILD)/mutants/$*/build.log 2>&1 && \
	    { $(UNITS_BUILD)/mutants/$*/obj/test > $@ 2>&1 || true; }, \
	    iverilog -g2012 -o $(UNITS_BUILD)/mutants/$*/test.vvp tests/unit/units/$(word 2,$(MUTANT_$*)).sv \
	        $(filter-out $(word 1,$(MUTANT_$*)),$(UNITS_SOURCES)) \
	        $(UNITS_BUILD)/mutants/$*/$(notdir $(word 1,$(MUTANT_$*))) $(UNITS_COMMON) && \
	    vvp -n $(UNITS_BUILD)/mutants/$*/test.vvp > $@)
	grep -q -e '^FAIL $(word 2,$(MUTANT_$*))' -e 'Assertion failed in $(word 2,$(MUTANT_$*))' $@
	@echo "mutant $* reported: $$(grep -m1 '^FAIL' $@)"

# logic cells count a LUT4 as one and a CCU2C as two, as nextpnr does
units-synth: $(foreach top,$(UNITS_TOPS),$(UNITS_BUILD)/synth/$(top).json)
	for top in $(UNITS_TOPS); do \
	    awk -v top=$$top '$$2 == "LUT4" {lut = $$1} $$2 == "CCU2C" {carry = $$1} \
	        $$2 == "TRELLIS_FF" {ff = $$1} $$2 == "DP16KD" {ram = $$1} $$2 == "MULT18X18D" {mult = $$1} \
	        END {printf "%-14s logic %6d  ff %6d  ebr %3d  mult %3d\n", top, lut + 2 * carry, ff, ram, mult}' \
	        $(UNITS_BUILD)/synth/$$top.stat || exit 1; \
	done > $(UNITS_BUILD)/synth/summary.txt
	cat $(UNITS_BUILD)/synth/summary.txt

$(UNITS_BUILD)/synth/%.json: $(UNITS_SOURCES) $(UNITS_COMMON)
	mkdir -p $(UNITS_BUILD)/synth
	yosys -q -l $(UNITS_BUILD)/synth/$*.log \
	    -p "read_slang $(UNITS_SOURCES) $(UNITS_COMMON) --top $*" \
	    -p "synth_ecp5 -nowidelut -top $* -json $@" \
	    -p "tee -o $(UNITS_BUILD)/synth/$*.stat stat"

units-ooc: $(UNITS_BUILD)/ooc/lookup_slice.txt $(UNITS_BUILD)/ooc/trigger_block.txt $(UNITS_BUILD)/ooc/stage_crcs.txt

# the summary keeps the routed figure, the last one in the log; a timing failure fails
# the target, and no allow-fail option hides it
$(UNITS_BUILD)/ooc/%.txt: $(UNITS_BUILD)/synth/%.json
	mkdir -p $(UNITS_BUILD)/ooc
	-nextpnr-ecp5 $(ECP5_PART) --out-of-context --freq 133 --threads 1 --seed 1 \
	    --json $< --report $(UNITS_BUILD)/ooc/$*.report.json --log $(UNITS_BUILD)/ooc/$*.log
	grep -E 'TRELLIS_COMB|TRELLIS_FF|DP16KD' $(UNITS_BUILD)/ooc/$*.log | head -n 3 > $@
	grep 'Max frequency for clock' $(UNITS_BUILD)/ooc/$*.log | tail -n 1 >> $@
	cat $@
	tail -n 1 $@ | grep -q 'PASS at 133'

units-force:
