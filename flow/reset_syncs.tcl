# ===================================================================
# reset_syncs.tcl : reset synchronizers kept apart, and counted
# ===================================================================
# Sourced by flow/synth.tcl and by its self-test, after proc and before
# any optimisation, so both run the same steps.

# Synchronizers with the same clock and asynchronous input are equal
# logic, and synthesis merges equal registers unless they are kept.
proc reset_syncs_keep {} {
    setattr -set keep 1 {sbm_reset_sync/t:$adff}
    select -assert-min 1 sbm_reset_sync/a:keep
}

# Writes the chain registers of the flattened design to DIR/reset_syncs.json,
# which flow/reset_syncs.py compares with the synthesized netlist.
proc reset_syncs_count {dir} {
    design -push-copy
    flatten
    select {t:$adff} {a:src=*sbm_reset_sync.v*} %i
    select -assert-min 1 %
    write_json -selected $dir/reset_syncs.json
    select -clear
    design -pop
}
