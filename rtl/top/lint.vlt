`verilator_config

// vendor primitive instances leave their unused pins open
lint_off -rule PINMISSING -file "*rtl/dsp/dsp_multiplier.sv"
lint_off -rule PINMISSING -file "*rtl/dsp/dsp_window_store.sv"

// every lookup carries the stream timestamp and marker flags, only slice 0's timestamp
// and the overrange flags are used further on
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/ellesmere_top.sv" -match "*lut_ts*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/ellesmere_top.sv" -match "*lut_flags*"

// the resets are asserted asynchronously and released in step with their clock, so a
// unit that samples one synchronously sees the same timing
lint_off -rule SYNCASYNCNET -file "*rtl/top/ellesmere_top.sv"
lint_off -rule SYNCASYNCNET -file "*rtl/capture/capture_slice.sv"
