`verilator_config

// the generated include also carries the coefficient sets, which the record engine does not use
lint_off -rule UNUSEDPARAM -file "*rtl/generated/halfband_coeffs.svh"

// Resets are asserted asynchronously and released in step with their clock, so a
// shared library block that samples one synchronously sees the same timing.
lint_off -rule SYNCASYNCNET -file "*rtl/acq/acq_manager.sv"
lint_off -rule SYNCASYNCNET -file "*rtl/acq/acq_memory.sv"
lint_off -rule SYNCASYNCNET -file "*rtl/acq/acq_record.sv"
