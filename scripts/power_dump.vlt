`verilator_config

// Generated netlists and cell models trip style warnings only. The bench is
// not traced, only the design under test.
lint_off -file "*/cells.v"
lint_off -rule MULTIDRIVEN -file "*.v"
tracing_off -scope "power_dump.bench.*"
tracing_on -scope "power_dump.bench.dut.*"
