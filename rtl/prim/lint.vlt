`verilator_config

// simulation models of vendor primitives follow the vendor port lists, not the rtl rules
lint_off -file "*rtl/prim/*"
lint_off -file "/usr/local/share/yosys/ecp5/*"
lint_off -rule ZERODLY -file "*rtl/prim/*"
lint_off -rule SPECIFYIGN -file "/usr/local/share/yosys/ecp5/*"
