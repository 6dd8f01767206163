TB_BUILD := $(BUILD)/tb
TB_MODELS := tests/tb/reset_port_check.sv tests/tb/adc_model.sv tests/tb/sdram_model.sv tests/tb/usb_host_model.sv tests/tb/timebase_model.sv
TB_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD --x-assign unique --x-initial unique
TB_JOBS ?= 4
TB_GROUPS ?= 6

.PHONY: tb-selftest tb-build tb-sim tb-full tb-rates
TEST_TARGETS += tb-selftest tb-sim
RELEASE_TARGETS += tb-rates

$(TB_BUILD)/selftest/%/binary: tests/tb/selftest/%_selftest.sv $(TB_MODELS)
	mkdir -p $(dir $@)
	$(TB_VERILATOR) -j $(TB_JOBS) --Mdir $(dir $@)obj --top-module $*_selftest \
	    $(TB_MODELS) $< -o ../binary > $(dir $@)build.log

# each model must pass its own test and fail it on a planted fault
tb-selftest: $(TB_BUILD)/selftest/adc/binary $(TB_BUILD)/selftest/sdram/binary $(TB_BUILD)/selftest/usb/binary \
             $(TB_BUILD)/selftest/reset/binary
	$(PYTHON) tests/tb/make_stimulus.py --random 4096 --seed 1 $(TB_BUILD)/selftest/adc/codes.hex
	cd $(TB_BUILD)/selftest/adc && ./binary +adc2_codes=codes.hex +adc2_count=4096 +adc2_log=adc2.log \
	    +adc2_skew3_ps=200 +adc2_skew5_ps=150 +adc2_drift_ps=400 +adc_drift_period_ns=20000 > run.log
	cd $(TB_BUILD)/selftest/adc && ! ./binary +adc2_codes=codes.hex +adc2_count=4096 \
	    +adc_sync_setup_ps=1500 > fault_window.log 2>&1
	grep -q 'marker at slot .* unexpected' $(TB_BUILD)/selftest/adc/fault_window.log
	cd $(TB_BUILD)/selftest/sdram && ./binary +sdram_refresh_scale=8192 > run.log
	cd $(TB_BUILD)/selftest/sdram && for fault in trcd twr trfc refresh cke_command txsr power_down_refresh; do \
	    ! ./binary +sdram_refresh_scale=8192 +fault=$$fault > fault_$$fault.log 2>&1 || exit 1; \
	    grep -q 'sdram: ERROR' fault_$$fault.log || exit 1; done
	cd $(TB_BUILD)/selftest/usb && ./binary +usb_txe_stall=20 +usb_rxf_stall=20 > run.log
	cd $(TB_BUILD)/selftest/usb && ! ./binary +fault=header > fault_header.log 2>&1
	grep -q 'unknown packet header' $(TB_BUILD)/selftest/usb/fault_header.log
	cd $(TB_BUILD)/selftest/reset && ./binary > run.log
	cd $(TB_BUILD)/selftest/reset && for fault in port strobe edge; do \
	    ! ./binary +fault=$$fault > fault_$$fault.log 2>&1 || exit 1; \
	    grep -q 'accepted a transfer' fault_$$fault.log || exit 1; done
	cd tests/tb && $(PYTHON) -m pytest -q -p no:cacheprovider test_checks.py test_runner.py test_rates.py
	$(PYTHON) tests/tb/make_cases.py --check
	@echo "tb-selftest: models passed their own tests and failed every planted fault"

TB_INCLUDES := $(wildcard rtl/*/*.svh)

# rebuilt only when a source changes, and a failed build leaves no binary
$(TB_BUILD)/top/tb_top: tests/tb/tb_top.sv $(TB_MODELS) $(SIM_SOURCES) $(SIM_CELLS) $(TB_INCLUDES) mk/tb.mk mk/rtl.mk
	rm -f $@
	mkdir -p $(TB_BUILD)/top
	test -f rtl/top/ellesmere_top.sv || { echo "tb: rtl/top/ellesmere_top.sv does not exist"; exit 1; }
	$(TB_VERILATOR) -j $(TB_JOBS) --output-groups $(TB_GROUPS) --Mdir $(TB_BUILD)/top/obj --top-module tb_top \
	    $(RTL_INCLUDES) tests/tb/tb_top.sv $(TB_MODELS) $(SIM_SOURCES) $(SIM_CELLS) -o ../tb_top \
	    > $(TB_BUILD)/top/build.log 2>&1 || { tail -40 $(TB_BUILD)/top/build.log; rm -f $@; exit 1; }

tb-build: $(TB_BUILD)/top/tb_top

# a failed build leaves no binary, and the runner then counts every case as failed
tb-sim:
	-$(MAKE) --no-print-directory tb-build
	$(PYTHON) tests/tb/run_cases.py --binary $(TB_BUILD)/top/tb_top --out $(TB_BUILD) --set short -j $(TB_JOBS)

tb-full:
	-$(MAKE) --no-print-directory tb-build
	$(PYTHON) tests/tb/run_cases.py --binary $(TB_BUILD)/top/tb_top --out $(TB_BUILD) --set full -j $(TB_JOBS)

# full-length rate runs at the real refresh interval, tens of minutes each
tb-rates:
	-$(MAKE) --no-print-directory tb-build
	$(PYTHON) tests/tb/run_cases.py --binary $(TB_BUILD)/top/tb_top --out $(TB_BUILD) --set rates -j $(TB_JOBS)
