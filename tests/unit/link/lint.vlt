// ===================================================================
// lint.vlt : Verilator waivers for link, top and model files
// ===================================================================
`verilator_config

// ---- named by the file plan, not by module --------------------------
lint_off -rule DECLFILENAME -file "*clocks.v"
lint_off -rule DECLFILENAME -file "*sbm_top.v"

// ---- unused primitive outputs are left open -------------------------
lint_off -rule PINCONNECTEMPTY

// ---- behavioural timing models --------------------------------------
lint_off -rule DECLFILENAME  -file "*ecp5_io_prims.v"
lint_off -rule UNUSEDPARAM   -file "*ecp5_io_prims.v"
lint_off -rule UNUSEDSIGNAL  -file "*ecp5_io_prims.v"
lint_off -rule BLKSEQ        -file "*ecp5_io_prims.v"
lint_off -rule WIDTHEXPAND   -file "*ecp5_io_prims.v"
lint_off -rule PROCASSINIT   -file "*ecp5_io_prims.v"
lint_off -rule MULTIDRIVEN   -file "*ecp5_io_prims.v"
lint_off -rule ZERODLY       -file "*ecp5_io_prims.v"

// ---- registers are narrower than the 32-bit data field --------------
lint_off -rule UNUSEDSIGNAL -file "*sbm_regfile.v" -match "*reg_wr_data*"

// ---- other areas' files pulled in to elaborate the top level --------
lint_off -file "*rtl/mem/*"
lint_off -file "*tests/unit/mem/*"
lint_off -rule DECLFILENAME -file "*stub_core.v"
lint_off -rule UNUSEDPARAM -file "*stub_core.v"


// ---- gearing resets are asynchronous inputs of the I/O primitives ----
lint_off -rule SYNCASYNCNET -file "*sbm_top.v"
lint_off -rule SYNCASYNCNET -file "*clocks.v"

// ---- the sample-phase parameter serves the forwarded-clock build ----
lint_off -rule UNUSEDPARAM -file "*clocks.v" -match "*RX_SAMPLE_STEPS*"
