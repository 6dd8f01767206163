HOST_BUILD = $(BUILD)/host
HOST_SOURCES = $(sort $(wildcard rtl/host/*.sv))
HOST_COMMON = rtl/common/async_fifo.sv rtl/common/cdc_handshake.sv rtl/common/cdc_sync.sv \
    rtl/common/reset_bridge.sv rtl/prim/BB.sv

.PHONY: host-lint host-test host-mutants host-ooc
TEST_TARGETS += host-lint host-test host-mutants

# PINCONNECTEMPTY is off because the unused FIFO flags are left open on purpose
host-lint:
	verilator --lint-only -Wall -Wno-PINCONNECTEMPTY --timescale 1ns/1ps -Irtl/host --top-module host_port \
	    rtl/prim/lint.vlt $(HOST_SOURCES) $(HOST_COMMON)
	verilator --lint-only -Wall -Irtl/host --top-module regbus_fabric rtl/host/regbus_fabric.sv

host-test:
	mkdir -p $(HOST_BUILD)
	iverilog -g2012 -Irtl/host -o $(HOST_BUILD)/host_port_tb.vvp tests/unit/host/host_port_tb.sv \
	    $(HOST_SOURCES) $(HOST_COMMON) 2> $(HOST_BUILD)/iverilog.log
	vvp -n $(HOST_BUILD)/host_port_tb.vvp > $(HOST_BUILD)/host_port_tb.log
	tail -n 5 $(HOST_BUILD)/host_port_tb.log
	grep -q '^PASS' $(HOST_BUILD)/host_port_tb.log
	iverilog -g2012 -Irtl/host -o $(HOST_BUILD)/usb_bridge_tb.vvp tests/unit/host/usb_bridge_tb.sv \
	    rtl/host/usb_bridge.sv rtl/common/cdc_sync.sv rtl/prim/BB.sv 2> $(HOST_BUILD)/usb_bridge_iverilog.log
	vvp -n $(HOST_BUILD)/usb_bridge_tb.vvp > $(HOST_BUILD)/usb_bridge_tb.log
	tail -n 9 $(HOST_BUILD)/usb_bridge_tb.log
	grep -q '^PASS' $(HOST_BUILD)/usb_bridge_tb.log
	$(PYTHON) tests/unit/host/usb_reset_check.py --out $(HOST_BUILD)/reset_check --top rtl/top/ellesmere_top.sv \
	    $(RTL_SOURCES)

# each planted fault must make the smoke test fail with its own message
host-mutants:
	tests/unit/host/mutants.sh $(HOST_BUILD)/mutants

# both clocks placed alone at 133 MHz on the committed pins to show their margin, outside CI
host-ooc:
	mkdir -p $(HOST_BUILD)/ooc
	sed -e 's/FREQUENCY PORT "ref_clk" 100 MHZ;/FREQUENCY PORT "ref_clk" 133 MHZ;/' \
	    -e 's/FREQUENCY PORT "usb_clk" 100 MHZ;/FREQUENCY PORT "usb_clk" 133 MHZ;/' \
	    constraints/ellesmere.lpf > $(HOST_BUILD)/ooc/host_ooc.lpf
	test $$(grep -c '^FREQUENCY PORT "\(ref\|usb\)_clk" 133 MHZ;' $(HOST_BUILD)/ooc/host_ooc.lpf) -eq 2
	yosys -q -l $(HOST_BUILD)/ooc/yosys.log \
	    -p "read_verilog -lib -specify +/ecp5/cells_sim.v" \
	    -p "read_slang -I rtl/host tests/unit/host/host_ooc.sv $(HOST_SOURCES) $(filter-out rtl/prim/%,$(HOST_COMMON)) \
	        --top host_ooc" \
	    -p "synth_ecp5 -top host_ooc -json $(HOST_BUILD)/ooc/host_ooc.json"
	-nextpnr-ecp5 --85k --package CABGA554 --speed 7 --seed 1 --threads 1 \
	    --json $(HOST_BUILD)/ooc/host_ooc.json --lpf $(HOST_BUILD)/ooc/host_ooc.lpf \
	    --report $(HOST_BUILD)/ooc/report.json --log $(HOST_BUILD)/ooc/nextpnr.log --quiet
	test -s $(HOST_BUILD)/ooc/report.json
	grep 'Max frequency' $(HOST_BUILD)/ooc/nextpnr.log | tail -n 2 > $(HOST_BUILD)/ooc/summary.txt
	cat $(HOST_BUILD)/ooc/summary.txt
	test $$(grep -c 'PASS at 133' $(HOST_BUILD)/ooc/summary.txt) -eq 2
