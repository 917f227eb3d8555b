`verilator_config

// only the sdram read return counts its crossing's fill
lint_off -rule PINMISSING -file "*" -match "*'write_fill'*"
