`verilator_config

// only the sdram read return counts its crossing's fill, and only the
// request FIFO counts the words its reader can see
lint_off -rule PINMISSING -file "*" -match "*'write_fill'*"
lint_off -rule PINMISSING -file "*" -match "*'read_fill'*"
