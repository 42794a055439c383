# ==============================================================================
# synth_units.tcl : synthesis with unit boundaries kept, for counts by unit
# ==============================================================================

# The commands are those of flow/synth.tcl, with each unit kept as a module of
# its own so that its cells can be counted. Optimization then stops at the unit
# boundaries, so the total is a few percent above the flow's flat count.

yosys -import

set library_dir $::env(PLATFORM_DIR)/lib/NLDM
set out_dir     $::env(UNITS_DIR)
file mkdir $out_dir

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# LVT comes first, so it gives the flops, and SLVT is left to the few paths
# that need it.
set flop_library $library_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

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

# Fractional drives are kept out to ease routing, and DFFHQx4 because it has
# no scan twin. Scan flops and clock gates enter only by name.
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
# Elaboration
# ------------------------------------------------------------------------------

read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top bvsp \
    -G LUMA_LANES=$::env(LUMA_LANES) \
    --blackboxed-module fakeram_256x64 \
    {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top bvsp

# Units keep their hierarchy so that each is counted on its own. Wrappers of
# one cell are flattened into their unit.
setattr -mod -set keep_hierarchy 1 bvsp_*
setattr -mod -unset keep_hierarchy bvsp_clock_gate* bvsp_sync* bvsp_sram* bvsp_reset*

# ------------------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------------------

# The adder map of the kit is left out: its full and half adders made slow
# carry chains, and a Kogge-Stone carry unit takes their place.
synth -flatten -top bvsp -noabc \
    -extra-map $::env(PLATFORM_DIR)/../common/lcu_kogge_stone.v

chformal -remove
delete t:\$print
opt -purge

# ------------------------------------------------------------------------------
# Register names
# ------------------------------------------------------------------------------

# Each flop is named after the bit it drives, before mapping, so that the
# equivalence check pairs registers by name.
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
opt_clean

# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------

dfflibmap -liberty $flop_library {*}$dont_use_args
opt

setundef -zero

set constraints $out_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel

abc -script $::env(FLOW_HOME)/scripts/abc_speed.script \
    {*}$liberty_args {*}$dont_use_args \
    -constr $constraints -D $::env(CLOCK_PERIOD_PS)

splitnets
opt_clean -purge

hilomap -singleton \
    -hicell TIEHIx1_ASAP7_75t_L H \
    -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# ------------------------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------------------------

tee -o $out_dir/check.rpt check -mapped
tee -q -o $out_dir/stat.json stat -top bvsp -json {*}$liberty_args -liberty $macro_library
tee -o $out_dir/stat.rpt stat -top bvsp {*}$liberty_args -liberty $macro_library
