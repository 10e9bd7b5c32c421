// ===================================================================
// lint.vlt : waivers for the channel lint with I/O models
// ===================================================================
`verilator_config

// The DELAYF model is behavioural and sets its own timescale
lint_off -file "tests/sim/ecp5_io_prims.v"
lint_off -rule TIMESCALEMOD
