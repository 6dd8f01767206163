DSP_BUILD = $(BUILD)/dsp
DSP_SOURCES = $(sort $(wildcard rtl/dsp/*.sv))
DSP_PRIMITIVES = rtl/prim/MULT18X18D.sv rtl/prim/DP16KD.sv
DSP_SIM_SOURCES = $(DSP_PRIMITIVES) $(DSP_SOURCES)
DSP_TB = tests/unit/dsp/dsp_block_tb.sv
DSP_MODEL = $(wildcard model/ellesmere/*.py) model/ellesmere/halfband_coeffs.json
DSP_VERILATOR = verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Irtl/generated \
    --top-module dsp_block_tb

.PHONY: dsp-lint dsp-test dsp-test-icarus dsp-mutants dsp-ooc
TEST_TARGETS += dsp-lint dsp-test dsp-test-icarus dsp-mutants

dsp-lint:
	verilator --lint-only -Wall --timing --timescale 1ns/1ps -Irtl/generated rtl/prim/lint.vlt rtl/dsp/lint.vlt \
	    $(DSP_SIM_SOURCES) --top-module dsp_block

$(DSP_BUILD)/vectors/expected.txt: tests/unit/dsp/dsp_vectors.py $(DSP_MODEL)
	$(PYTHON) tests/unit/dsp/dsp_vectors.py --out $(DSP_BUILD)/vectors

$(DSP_BUILD)/vectors_short/expected.txt: tests/unit/dsp/dsp_vectors.py $(DSP_MODEL)
	$(PYTHON) tests/unit/dsp/dsp_vectors.py --short --out $(DSP_BUILD)/vectors_short

# every ratio, gaps, saturation and a slice fault, against the model
dsp-test: $(DSP_BUILD)/vectors/expected.txt
	rm -rf $(DSP_BUILD)/verilator
	$(DSP_VERILATOR) -Mdir $(DSP_BUILD)/verilator $(DSP_TB) $(DSP_SIM_SOURCES) > $(DSP_BUILD)/verilator.log 2>&1
	$(DSP_BUILD)/verilator/Vdsp_block_tb +vectors=$(DSP_BUILD)/vectors | tee $(DSP_BUILD)/dsp_test.log
	grep -q '^PASS' $(DSP_BUILD)/dsp_test.log

dsp-test-icarus: $(DSP_BUILD)/vectors_short/expected.txt
	iverilog -g2012 -Irtl/generated -o $(DSP_BUILD)/dsp_block_tb.vvp -s dsp_block_tb $(DSP_TB) $(DSP_SIM_SOURCES) \
	    2> $(DSP_BUILD)/iverilog.log
	vvp -n $(DSP_BUILD)/dsp_block_tb.vvp +vectors=$(DSP_BUILD)/vectors_short | tee $(DSP_BUILD)/dsp_test_icarus.log
	grep -q '^PASS' $(DSP_BUILD)/dsp_test_icarus.log

# the testbench must fail on a wrong rounding constant, a wrong decimation phase,
# a window store read that meets its own write, a copy of the active set that differs
# from the readback copy, a queue read pointer copy that differs from its siblings,
# an output stage that lets outputs through a fault's flush, a swap made while a valid
# clock is in the merge input registers, a register read pick of the neighbouring word of
# the next set, a realign that does not flush, output ticks for valid outputs only, a
# last stage at ratio 8 that runs before the segment's first valid pair, a segment start
# reported with the timestamp of the clock after, and a corrupted expected value
DSP_MUTANT = $(DSP_BUILD)/mutant
dsp-mutants: $(DSP_BUILD)/vectors_short/expected.txt
	rm -rf $(DSP_MUTANT)
	for mutant in rounding phase collision copies replica leak swap pick realign tick start segment vectors; do \
	    mkdir -p $(DSP_MUTANT)/$$mutant; done
	for mutant in rounding phase collision copies replica leak swap pick realign tick start segment; do \
	    cp $(DSP_SOURCES) $(DSP_MUTANT)/$$mutant/; done
	sed -i 's/36.d1 << 17;/36'"'"'d1 << 16;/' $(DSP_MUTANT)/rounding/dsp_halfband_mac.sv
	! cmp -s rtl/dsp/dsp_halfband_mac.sv $(DSP_MUTANT)/rounding/dsp_halfband_mac.sv
	sed -i 's/push_tag\[STAGE - 1\];/!push_tag[STAGE - 1];/' $(DSP_MUTANT)/phase/dsp_pair_queue.sv
	! cmp -s rtl/dsp/dsp_pair_queue.sv $(DSP_MUTANT)/phase/dsp_pair_queue.sv
	sed -i -e 's/(window_valid \&\& window_stage >= 4.d5)/(meta_valid[0] \&\& meta_stage[0] >= 4'"'"'d5)/' \
	    -e 's/(3.(window_stage - 4.d5))/(3'"'"'(meta_stage[0] - 4'"'"'d5))/' $(DSP_MUTANT)/collision/dsp_halfband_engine.sv
	! cmp -s rtl/dsp/dsp_halfband_engine.sv $(DSP_MUTANT)/collision/dsp_halfband_engine.sv
	sed -i 's/active_copy\[0\] <= .0;/active_copy[0] <= 18'"'"'d1;/' $(DSP_MUTANT)/copies/dsp_correction.sv
	! cmp -s rtl/dsp/dsp_correction.sv $(DSP_MUTANT)/copies/dsp_correction.sv
	sed -i 's/read_pair_odd <= !flush && (read_pair_odd ^ pop_state);/read_pair_odd <= !flush \&\& read_pair_odd;/' \
	    $(DSP_MUTANT)/replica/dsp_pair_queue.sv
	! cmp -s rtl/dsp/dsp_pair_queue.sv $(DSP_MUTANT)/replica/dsp_pair_queue.sv
	sed -i -e 's/index_valid\[0\]  <= result_strobe && result_valid && !flush_segment;/index_valid[0]  <= result_strobe \&\& result_valid;/' \
	    -e 's/index_valid\[1\]  <= index_valid\[0\] && !flush_segment;/index_valid[1]  <= index_valid[0];/' \
	    -e 's/out_valid <= index_valid\[1\] && !flush_segment;/out_valid <= index_valid[1];/' $(DSP_MUTANT)/leak/dsp_cascade.sv
	test $$(diff rtl/dsp/dsp_cascade.sv $(DSP_MUTANT)/leak/dsp_cascade.sv | grep -c '^>') -eq 3
	sed -i 's/&& swap_allowed;/\&\& swap_allowed_next;/' $(DSP_MUTANT)/swap/dsp_correction.sv
	! cmp -s rtl/dsp/dsp_correction.sv $(DSP_MUTANT)/swap/dsp_correction.sv
	sed -i 's/next_word   <= next_copy\[field\[2:0\]\];/next_word   <= next_copy[field[2:0] ^ 3'"'"'d1];/' \
	    $(DSP_MUTANT)/pick/dsp_correction.sv
	! cmp -s rtl/dsp/dsp_correction.sv $(DSP_MUTANT)/pick/dsp_correction.sv
	sed -i 's/ || realign_flush;$$/;/' $(DSP_MUTANT)/realign/dsp_cascade.sv
	! cmp -s rtl/dsp/dsp_cascade.sv $(DSP_MUTANT)/realign/dsp_cascade.sv
	sed -i 's/index_tick\[0\]   <= result_strobe && !flush_segment;/index_tick[0]   <= result_strobe \&\& result_valid \&\& !flush_segment;/' \
	    $(DSP_MUTANT)/tick/dsp_cascade.sv
	! cmp -s rtl/dsp/dsp_cascade.sv $(DSP_MUTANT)/tick/dsp_cascade.sv
	sed -i 's/window_valid        <= !flush && (pairs_started || pair_valid != 2.b00);/window_valid        <= !flush;/' \
	    $(DSP_MUTANT)/start/dsp_halfband_engine.sv
	! cmp -s rtl/dsp/dsp_halfband_engine.sv $(DSP_MUTANT)/start/dsp_halfband_engine.sv
	sed -i 's/run_ts       <= x_ts;/run_ts       <= x_ts + 64'"'"'d8;/' $(DSP_MUTANT)/segment/dsp_cascade.sv
	! cmp -s rtl/dsp/dsp_cascade.sv $(DSP_MUTANT)/segment/dsp_cascade.sv
	cp $(DSP_BUILD)/vectors_short/stimulus.txt $(DSP_MUTANT)/vectors/
	$(PYTHON) -c "import sys; lines = open(sys.argv[1]).read().split('\n'); \
	    index, value = lines[19].split(); lines[19] = index + ' %x' % (int(value, 16) ^ 1); \
	    open(sys.argv[2], 'w').write('\n'.join(lines))" \
	    $(DSP_BUILD)/vectors_short/expected.txt $(DSP_MUTANT)/vectors/expected.txt
	! cmp -s $(DSP_BUILD)/vectors_short/expected.txt $(DSP_MUTANT)/vectors/expected.txt
	for mutant in rounding phase collision copies replica leak swap pick realign tick start segment; do \
	    $(DSP_VERILATOR) -Mdir $(DSP_MUTANT)/$$mutant/obj $(DSP_TB) $(DSP_PRIMITIVES) \
	        $(DSP_MUTANT)/$$mutant/*.sv > $(DSP_MUTANT)/$$mutant.build.log 2>&1 || exit 1; \
	    $(DSP_MUTANT)/$$mutant/obj/Vdsp_block_tb +vectors=$(DSP_BUILD)/vectors_short \
	        > $(DSP_MUTANT)/$$mutant.log 2>&1; \
	    grep -q '^FAIL' $(DSP_MUTANT)/$$mutant.log || exit 1; \
	done
	grep -q 'window store read and write' $(DSP_MUTANT)/collision.log
	grep -q 'merge offsets differ from the active set' $(DSP_MUTANT)/copies.log
	grep -q 'queue [0-9] register copies differ' $(DSP_MUTANT)/replica.log
	grep -q 'survivors differ from the fault rule' $(DSP_MUTANT)/leak.log
	grep -q '[1-9][0-9]* of neither' $(DSP_MUTANT)/swap.log
	grep -q 'correction register read of slice [0-3] offset 0[0-7]' $(DSP_MUTANT)/pick.log
	grep -q 'still open 20 clocks after a realign' $(DSP_MUTANT)/realign.log
	grep -q 'error: .*tick j=[0-9]* ' $(DSP_MUTANT)/tick.log
	grep -q 'error: tick j=[0-9]* after j=' $(DSP_MUTANT)/start.log
	grep -q 'error: first output of a segment is j=' $(DSP_MUTANT)/segment.log
	$(DSP_VERILATOR) -Mdir $(DSP_MUTANT)/good $(DSP_TB) $(DSP_SIM_SOURCES) > $(DSP_MUTANT)/good.build.log 2>&1
	-$(DSP_MUTANT)/good/Vdsp_block_tb +vectors=$(DSP_MUTANT)/vectors > $(DSP_MUTANT)/vectors.log 2>&1
	grep -q '^FAIL' $(DSP_MUTANT)/vectors.log
	@echo "dsp-mutants: all thirteen mutants failed the testbench"

# out-of-context timing at 133 MHz, each unit with both placers; run with make -j2. The
# summary also fails when synthesis has merged or dropped a replicated register of the block.
DSP_OOC ?= $(DSP_BUILD)/ooc
DSP_OOC_UNITS = fir stages engine block
DSP_OOC_PLACERS = heap static
DSP_OOC_TOP_fir = dsp_correction_fir
DSP_OOC_TOP_stages = ooc_dsp_stages
DSP_OOC_TOP_engine = ooc_dsp_engine
DSP_OOC_TOP_block = dsp_block
DSP_OOC_FREQ ?= 133

DSP_CELLS = $(shell yosys-config --datdir)/ecp5

# the DP16KD declaration with its parameters is cut out of cells_sim.v, as in flow/synth.sh
$(DSP_OOC)/dp16kd_blackbox.v:
	mkdir -p $(DSP_OOC)
	sed -n '/^(\* blackbox \*)$$/,/^endmodule/p' $(DSP_CELLS)/cells_sim.v > $@
	grep -q '^module DP16KD' $@

$(DSP_OOC)/%.json: $(DSP_SOURCES) flow/ooc_dsp_stages.sv flow/ooc_dsp_engine.sv rtl/generated/halfband_coeffs.svh \
	    $(DSP_OOC)/dp16kd_blackbox.v
	yosys -q -l $(DSP_OOC)/$*_synth.log \
	    -p "read_slang -v $(DSP_CELLS)/cells_bb.v -v $(DSP_OOC)/dp16kd_blackbox.v -I rtl/generated \
	        $(DSP_SOURCES) flow/ooc_dsp_stages.sv flow/ooc_dsp_engine.sv --top $(DSP_OOC_TOP_$*)" \
	    -p "synth_ecp5 -nowidelut -top $(DSP_OOC_TOP_$*)" -p "tee -o $(DSP_OOC)/$*_stat.txt stat" \
	    -p "write_json $@"

# the whole block is placed with a floorplan of its multiplier rows
DSP_OOC_FLOORPLAN_block = --pre-place flow/ooc_dsp_floorplan.py
DSP_NEXTPNR = nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq $(DSP_OOC_FREQ) \
    --seed 1 --threads 1

.PRECIOUS: $(DSP_OOC)/%.json

# a missed target still leaves the log for the summary, which then fails
$(DSP_OOC)/%_heap.log: $(DSP_OOC)/%.json flow/ooc_dsp_floorplan.py
	-$(DSP_NEXTPNR) --placer heap $(DSP_OOC_FLOORPLAN_$*) --json $< \
	    --report $(DSP_OOC)/$*_heap.report.json --log $@ > /dev/null 2>&1

$(DSP_OOC)/%_static.log: $(DSP_OOC)/%.json flow/ooc_dsp_floorplan.py
	-$(DSP_NEXTPNR) --placer static $(DSP_OOC_FLOORPLAN_$*) --json $< \
	    --report $(DSP_OOC)/$*_static.report.json --log $@ > /dev/null 2>&1

dsp-ooc: $(foreach unit,$(DSP_OOC_UNITS),$(foreach placer,$(DSP_OOC_PLACERS),$(DSP_OOC)/$(unit)_$(placer).log))
	$(PYTHON) flow/ooc_dsp_summary.py --freq $(DSP_OOC_FREQ) --dir $(DSP_OOC) \
	    --units $(DSP_OOC_UNITS) --placers $(DSP_OOC_PLACERS) --floorplanned block --copies block \
	    --out $(DSP_BUILD)/ooc_summary.txt
