// ===================================================================
// lint.vlt : lane lint waivers
// ===================================================================
`verilator_config

// Dropped rounding bits and context fields the stage does not use
lint_off -rule UNUSEDSIGNAL -file "*sbm_lane.v" -match "*'vsum'*"
lint_off -rule UNUSEDSIGNAL -file "*sbm_lane.v" -match "*'avg'*"
lint_off -rule UNUSEDSIGNAL -file "*sbm_lane.v" -match "*'avg_ctx'*"

// Skid buffers reset asynchronously, the unit synchronously
lint_off -rule SYNCASYNCNET -file "*sbm_lane.v"
