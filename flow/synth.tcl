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

# unit reset copies stay apart
yosys proc
setattr -set keep 1 {sbm_reset_local/t:$adff}
select -assert-min 1 sbm_reset_local/a:keep

synth_ecp5 -top $top -nowidelut -json $out/netlist.json

tee -q -o $out/utilization.txt stat
tee -q -o $out/hierarchy.txt stat -top $top
