`verilator_config

// generic history vectors keep whole clocks, and the rounding shifts drop low sum bits
lint_off -rule UNUSEDSIGNAL -file "*rtl/dsp/dsp_correction_fir.sv" -match "*sum*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/dsp/dsp_halfband_lanes.sv" -match "*history*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/dsp/dsp_halfband_mac.sv" -match "*sum*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/dsp/dsp_halfband_engine.sv" -match "*window*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/dsp/dsp_correction.sv" -match "*rb_wdata*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/dsp/dsp_window_store.sv" -match "*read_word*"

// the multiplier and block RAM primitives leave their cascade, C and spare pins open
lint_off -rule PINMISSING -file "*rtl/dsp/dsp_multiplier.sv"
lint_off -rule PINMISSING -file "*rtl/dsp/dsp_window_store.sv"
