GATE_BUILD := $(BUILD)/gate
GATE_CASES ?= stage_crcs r8
GATE_SLOWEST ?= 0.1
ECP5_SIM := $(shell yosys-config --datdir)/ecp5

# Cells with behaviour come from the Yosys library. DP16KD is only a blackbox there and the
# other cells here only in cells_bb.v, so they take the models of rtl/prim.
GATE_PRIMS := rtl/prim/DP16KD.sv rtl/prim/MULT18X18D.sv rtl/prim/EHXPLLL.sv rtl/prim/DCCA.sv rtl/prim/DELAYF.sv \
    rtl/prim/IDDRX2F.sv rtl/prim/IDDRX1F.sv rtl/prim/ODDRX1F.sv rtl/prim/ECLKSYNCB.sv rtl/prim/CLKDIVF.sv

.PHONY: gate-netlist gate-build gate-smoke
RELEASE_TARGETS += gate-smoke

# the netlist file is replaced only when it changes, since its build is long
gate-netlist: rtl-synth
	mkdir -p $(GATE_BUILD)
	yosys -q -l $(GATE_BUILD)/write.log -p "read_json $(SYNTH_DIR)/ellesmere.json; \
	    write_verilog -noattr $(GATE_BUILD)/ellesmere_gate.new.v"
	cmp -s $(GATE_BUILD)/ellesmere_gate.new.v $(GATE_BUILD)/ellesmere_gate.v \
	    || mv $(GATE_BUILD)/ellesmere_gate.new.v $(GATE_BUILD)/ellesmere_gate.v
	rm -f $(GATE_BUILD)/ellesmere_gate.new.v

# The library is taken without its DP16KD blackbox and its TRELLIS_IO, and NO_INCLUDES keeps
# out the techmap wrappers that it would include twice. The DP16KD model has no pin
# inversion, so the netlist must use none. The netlist's C++ is compiled without
# optimization and in many small groups, because at -Os one group took over half an hour.
$(GATE_BUILD)/tb_top: $(GATE_BUILD)/ellesmere_gate.v tests/tb/tb_top.sv $(TB_MODELS) tests/tb/trellis_io.sv \
                      $(GATE_PRIMS) mk/gate.mk
	rm -f $@
	sed '/^(\* blackbox \*)$$/,/^endmodule/d' $(ECP5_SIM)/cells_sim.v > $(GATE_BUILD)/cells_sim.v
	sed '/^(\* keep \*)$$/,/^endmodule/d' $(ECP5_SIM)/common_sim.vh > $(GATE_BUILD)/common_sim.vh
	cp $(ECP5_SIM)/ccu2c_sim.vh $(GATE_BUILD)/ccu2c_sim.vh
	! grep -q '^module DP16KD' $(GATE_BUILD)/cells_sim.v
	! grep -q '^module TRELLIS_IO' $(GATE_BUILD)/common_sim.vh
	grep -q '^module TRELLIS_FF' $(GATE_BUILD)/common_sim.vh
	! grep -E '^\s+\.((AD|DI|DO|CS)[AB][0-9]+|(CE|OCE|CLK|WE|RST)[AB])MUX\(' $(GATE_BUILD)/ellesmere_gate.v \
	    | grep -vE '\.(\w+)MUX\("\1"\)'
	$(TB_VERILATOR) -DGATE_LEVEL -DNO_INCLUDES -j $(TB_JOBS) --output-groups 64 --Mdir $(GATE_BUILD)/obj \
	    -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 \
	    --top-module tb_top -I$(GATE_BUILD) tests/tb/tb_top.sv $(TB_MODELS) tests/tb/trellis_io.sv \
	    $(GATE_BUILD)/ellesmere_gate.v $(GATE_BUILD)/cells_sim.v $(GATE_PRIMS) -o ../tb_top \
	    > $(GATE_BUILD)/build.log 2>&1 || { tail -40 $(GATE_BUILD)/build.log; rm -f $@; exit 1; }

gate-build: gate-netlist
	$(MAKE) --no-print-directory $(GATE_BUILD)/tb_top

# stage_crcs is the shortest case, and r8 adds records through the SDRAM and the readout.
# A failed build leaves no binary, and the runner then fails both.
gate-smoke:
	-$(MAKE) --no-print-directory gate-build
	$(PYTHON) tests/tb/run_cases.py --binary $(GATE_BUILD)/tb_top --out $(GATE_BUILD)/cases \
	    $(addprefix --case ,$(GATE_CASES)) -j $(TB_JOBS) --slowest $(GATE_SLOWEST)
