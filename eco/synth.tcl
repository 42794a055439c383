# ==============================================================================
# synth.tcl : ECO patch logic and netlist for the patch generator
# ==============================================================================

yosys -import

set library_dir $::env(PLATFORM_DIR)/lib/NLDM
set out_dir     $::env(ECO_PATCH_DIR)

# Libraries and ABC settings as flow/synth.tcl uses them
set libraries {}
foreach vt {LVT RVT SLVT} {
    lappend libraries \
        $library_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $library_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $library_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $library_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $library_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macro_library $library_dir/fakeram_256x64.lib
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFLQN*}

set liberty_args {}
foreach library $libraries {
    lappend liberty_args -liberty $library
}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

foreach library [concat $libraries [list $macro_library]] {
    read_liberty -lib -ignore_miss_func $library
}

# ------------------------------------------------------------------------------
# Resynthesized netlist
# ------------------------------------------------------------------------------

read_verilog $::env(ECO_SYNTH_NETLIST)
hierarchy -check -top bvsp
write_json $out_dir/synth.json
delete bvsp

# ------------------------------------------------------------------------------
# Read data patch
# ------------------------------------------------------------------------------

read_slang --top read_data_patch eco/read_data_patch.sv
hierarchy -check -top read_data_patch
synth -flatten -top read_data_patch -noabc
opt -purge

set constraints $out_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel

abc -script $::env(FLOW_HOME)/scripts/abc_speed.script \
    {*}$liberty_args {*}$dont_use_args \
    -constr $constraints -D $::env(CLOCK_PERIOD_PS)
opt_clean -purge
hilomap -singleton \
    -hicell TIEHIx1_ASAP7_75t_L H \
    -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

tee -o $out_dir/read_data_check.rpt check -assert -mapped
tee -o $out_dir/read_data_stat.rpt stat {*}$liberty_args
write_json $out_dir/read_data.json
