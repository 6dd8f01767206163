.PHONY: capture-delay-test capture-delay-mutant
TEST_TARGETS += capture-delay-test

# CAPTURE_DELAY_RTL points the test at another copy of rtl/capture
CAPTURE_DELAY_RTL ?= rtl/capture

capture-delay-test: capture-delay-mutant
	mkdir -p $(CAPTURE_BUILD)
	$(VERILATOR_SIM) --top-module capture_delay_tb -Mdir $(CAPTURE_BUILD)/capture_delay_tb.obj -o capture_delay_tb \
	    tests/unit/capture/capture_delay_tb.sv $(sort $(wildcard $(CAPTURE_DELAY_RTL)/*.sv)) $(COMMON_SOURCES) \
	    $(PRIM_SOURCES) > $(CAPTURE_BUILD)/capture_delay_tb.build.log 2>&1
	$(CAPTURE_BUILD)/capture_delay_tb.obj/capture_delay_tb > $(CAPTURE_BUILD)/capture_delay_tb.log 2>&1; \
	    status=$$?; grep -E '^(attempt|capture_delay_tb|error)' $(CAPTURE_BUILD)/capture_delay_tb.log; exit $$status
	grep -q '^PASS' $(CAPTURE_BUILD)/capture_delay_tb.log

# the measurement with the later pair of slices always winning must fail the same test
capture-delay-mutant:
	mkdir -p $(CAPTURE_BUILD)/delay_mutant
	sed -e 's/pair_found\[0\] && (!pair_found\[1\] || $$signed(pair_latest\[0\]) > $$signed(pair_latest\[1\]))/pair_found[0] \&\& !pair_found[1]/' \
	    rtl/capture/capture.sv > $(CAPTURE_BUILD)/delay_mutant/capture.sv
	! cmp -s rtl/capture/capture.sv $(CAPTURE_BUILD)/delay_mutant/capture.sv
	$(VERILATOR_SIM) --top-module capture_delay_tb -Mdir $(CAPTURE_BUILD)/capture_delay_mutant.obj \
	    -o capture_delay_tb tests/unit/capture/capture_delay_tb.sv $(CAPTURE_BUILD)/delay_mutant/capture.sv \
	    $(filter-out rtl/capture/capture.sv,$(CAPTURE_SOURCES)) $(COMMON_SOURCES) $(PRIM_SOURCES) \
	    > $(CAPTURE_BUILD)/capture_delay_mutant.build.log 2>&1
	! $(CAPTURE_BUILD)/capture_delay_mutant.obj/capture_delay_tb > $(CAPTURE_BUILD)/capture_delay_mutant.log 2>&1
	grep -q 'the largest need is' $(CAPTURE_BUILD)/capture_delay_mutant.log
	@echo "capture-delay-mutant: the later pair taking precedence is caught"
