// ===================================================================
// lint.vlt : window cache lint waivers
// ===================================================================
`verilator_config

// Fields and bits a stage does not need
lint_off -rule UNUSEDSIGNAL -file "*sbm_window_addr.v" -match "*'req_y'*"
lint_off -rule UNUSEDSIGNAL -file "*sbm_window_addr.v" -match "*'row_high6'*"
lint_off -rule UNUSEDSIGNAL -file "*sbm_window_addr.v" -match "*'t'*"
lint_off -rule UNUSEDSIGNAL -file "*sbm_window_fill.v" -match "*'pp'*"
lint_off -rule UNUSEDSIGNAL -file "*sbm_window_fill.v" -match "*'first'*"

// The last byte lane never takes the next beat
lint_off -rule CMPCONST -file "*sbm_window_fill.v" -match "*limited range*"

// OUTREG selects the EBR output register, which the model does not have
lint_off -rule UNUSEDPARAM -file "*sbm_window_bank.v" -match "*'OUTREG'*"

// Skid buffers reset asynchronously, the unit synchronously
lint_off -rule SYNCASYNCNET -file "*sbm_window_cache.v"
