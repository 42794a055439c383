# ==============================================================================
# pdn.tcl : power grid from the M1 rails to the M9 supply pins
# ==============================================================================

read_db $::env(PINS_DB)
source [file join [file dirname [info script]] setup.tcl]

set out_dir $::env(PDN_DIR)

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDDPE$}
add_global_connection -net VDD -pin_pattern {^VDDCE$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

set core       [ord::get_core_area]
set core_left  [lindex $core 0]
set core_low   [lindex $core 1]
set core_high  [lindex $core 3]

# The macro rows are as tall as the macros.
set row_height 0.0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set row_height [expr {max($row_height, [ord::dbu_to_microns [[$inst getMaster] getHeight]])}]
    }
}
if {$row_height == 0.0} {
    error "pdn: no macro found for the macro rows"
}

# The SoC's bump columns stand 25 um apart from x = 12.5 um of the die, VDD
# first, so the west edge gets VDD and the east edge VSS. Three M9 straps of
# 2 um, the layer's widest (M9.W.5: the 8 um straps of run r006 broke it),
# stand 5 um apart under each column of 16 um pads.
set die          [ord::get_die_area]
set die_left     [lindex $die 0]
set bump_pitch   25.0
set bump_first_x 12.5
set m9_width     2.0
set m9_straps    {-5.0 0.0 5.0}
set m9_offset    [expr {$die_left + $bump_first_x - $core_left}]

# M8 runs every 6 um over the macro rows, which draw 3 mW a macro, and every
# 25 um over the middle band. At 2 um, the layer's widest, the deck asks for
# 1 um between straps.
set m8_width       2.0
set m8_row_pitch   6.0
set m8_band_pitch  25.0
set m8_row_straps  [expr {int($row_height / $m8_row_pitch)}]
set band_height    [expr {$core_high - $core_low - 2 * $row_height}]
set m8_band_straps [expr {int($band_height / $m8_band_pitch)}]
set m8_band_offset [expr {$row_height + ($band_height - ($m8_band_straps - 1) * $m8_band_pitch) / 2 - $m8_band_pitch / 4}]
set m8_north_offset [expr {$core_high - $core_low - $row_height + $m8_row_pitch / 4}]

# ------------------------------------------------------------------------------
# Standard cell grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains {CORE} -pins {M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 only joins M6 to M8, since M6 and M8 both run east-west, and its straps
# are taken from the signal tracks, so they stay sparse.
set m7_width 0.544
set m7_pitch 25.0
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
    -pitch $m7_pitch -offset 6.0

add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_row_pitch / 2 - $m8_width}] \
    -pitch $m8_row_pitch -offset [expr {$m8_row_pitch / 4}] -number_of_straps $m8_row_straps
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_band_pitch / 2 - $m8_width}] \
    -pitch $m8_band_pitch -offset $m8_band_offset -number_of_straps $m8_band_straps
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_row_pitch / 2 - $m8_width}] \
    -pitch $m8_row_pitch -offset $m8_north_offset -number_of_straps $m8_row_straps

foreach m9_shift $m9_straps {
    add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$bump_pitch - $m9_width}] \
        -pitch [expr {2 * $bump_pitch}] -offset [expr {$m9_offset + $m9_shift}] -starts_with POWER
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default V6 arrays break the via spacing rule of the deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------

# The M5 straps of the core grid cross every macro, and vias drop from them to
# the macro's own M4 supply bars. The sparse M7 of the core grid leaves up to
# 20 um of M6 between a macro's supply and the mesh, so each macro gets M7
# straps of its own every 4.2 um. They take about a quarter of the M7 tracks
# over the macros.
set macro_m7_pitch 4.2
define_pdn_grid -name macros -voltage_domains {CORE} -macro -cells {fakeram_256x64} \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M7 -width $m7_width -spacing [expr {$macro_m7_pitch / 2 - $m7_width}] \
    -pitch $macro_m7_pitch -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid macros -layers {M7 M8}

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_power_grid -net VDD -error_file $out_dir/VDD.rpt
check_power_grid -net VSS -error_file $out_dir/VSS.rpt

write_db $out_dir/pdn.odb
