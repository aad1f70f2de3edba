`verilator_config

// generated netlists and cell models trip style warnings only
lint_off -file "*build/power/*"
