# ===================================================================
# synth.tcl : whole-design synthesis for the ECP5
# ===================================================================
yosys -import

set out   $::env(STAGE_DIR)
set top   $::env(SBM_TOP)

foreach file $::env(SBM_RTL) {
    read_verilog -defer -I rtl/common $file
}
hierarchy -top $top -chparam LANES $::env(LANES) -chparam GRADE $::env(GRADE)

# Unit reset copies and reset synchronizers stay apart. Synchronizers
# with the same clock and asynchronous input are equal logic, and
# without keep one register drove both SDRAM channels' resets, and both
# gearing starts, across the die. The chain registers of the flattened
# design are counted here and again in the netlist.
yosys proc
setattr -set keep 1 {sbm_reset_local/t:$adff}
select -assert-min 1 sbm_reset_local/a:keep
source flow/reset_syncs.tcl
reset_syncs_keep
reset_syncs_count $out

# The control units are mapped apart from the datapath. ABC9 maps a
# module against its own longest path and relaxes every shorter one up
# to it, so inside the flat design the units' decision logic took up to
# nine LUT levels behind the derivation engines' arithmetic.
setattr -mod -set keep_hierarchy 1 *sdram_channel* *sbm_parser* *sbm_collector* *sbm_scheduler* *store_manager*
select -assert-mod-count 5 A:keep_hierarchy *sdram_pin_ff* %d

# Synchronous resets whose condition is logic go into the data logic,
# not onto LSR: the placer had left such registers far from the logic
# driving their LSR, and most paths that failed on the whole die ended
# there. Resets from the unit reset copies keep LSR.
synth_ecp5 -top $top -nowidelut -run :map_ffs
select $top A:keep_hierarchy %u
write_json -selected $out/pre_ffs.json
select -clear
exec python3 flow/srst_select.py $out/pre_ffs.json $out/srst.ys >@ stdout
script $out/srst.ys
select -assert-min 1 %
dffunmap -srst-only %
select -clear
file delete $out/pre_ffs.json
synth_ecp5 -top $top -nowidelut -json $out/mapped.json -run map_ffs:

tee -q -o $out/utilization.txt stat
tee -q -o $out/hierarchy.txt stat -top $top

# nextpnr adds a feed-in CCU2C before a chain whose carry input has a
# net and a pass-out after one whose last COUT has a net, two logic
# cells each. The chains are rewritten to need neither where that keeps
# the logic.
exec python3 flow/carry_chains.py $out/mapped.json $out/netlist.json >@ stdout
exec python3 flow/reset_syncs.py $out/reset_syncs.json $out/netlist.json >@ stdout
file delete $out/mapped.json
