# ==============================================================================
# check_views.tcl : flat port timing of the final netlist in OpenSTA
# ==============================================================================

set corner      $::env(CORNER)
set views_dir   $::env(VIEWS_DIR)
set result_file $::env(RESULT_FILE)
set sdc_file    $::env(SDC_FILE)
set clock_port  clk

# ------------------------------------------------------------------------------
# Libraries, netlist and parasitics
# ------------------------------------------------------------------------------

set process [dict get {slow SS fast FF typical TT} $corner]
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty $library_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $library_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $library_dir/fakeram_256x64.lib

read_verilog $views_dir/bvsp.v
link_design bvsp
read_spef $views_dir/bvsp_$corner.spef

# ------------------------------------------------------------------------------
# Constraints as the model saw them
# ------------------------------------------------------------------------------

# The model is written from the functional constraints without driving
# cells, and its writer sets aside port delays and derating. The same is
# done here, and the uncertainty, which the model leaves to the SoC, is
# taken off, so that slack and margin mean the same on both sides.
set ::clock_tree_built 1
set set_aside {set_driving_cell set_input_delay set_output_delay set_timing_derate}
foreach command $set_aside {
    rename $command kept_$command
    proc $command {args} {}
}
read_sdc $sdc_file
foreach command $set_aside {
    rename $command {}
    rename kept_$command $command
}
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [get_clocks clk]

set results [open $result_file w]
proc record {args} {
    puts $::results [join $args " "]
}
proc picoseconds {seconds} {
    return [format %.3f [expr {$seconds * 1e12}]]
}

# ------------------------------------------------------------------------------
# Clock latency
# ------------------------------------------------------------------------------

# Earliest and latest clock arrival over every register and macro clock pin,
# for a rise and a fall at the clock port.
proc clock_latency {label} {
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set clock [sta::find_clock clk]
    set latest {}
    foreach pin [all_registers -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        foreach edge {rise fall} {
            foreach side {min max} {
                set paths [$vertex path_iterator $edge $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![string match "*(clock prop)*" [$path tag]]} {
                        continue
                    }
                    set time [expr {[$path arrival] - [$clock time $edge]}]
                    set key $edge,$side
                    if {![dict exists $latest $key]} {
                        dict set latest $key $time
                    } elseif {$side eq "min"} {
                        dict set latest $key [expr {min([dict get $latest $key], $time)}]
                    } else {
                        dict set latest $key [expr {max([dict get $latest $key], $time)}]
                    }
                }
                $paths finish
            }
        }
    }
    dict for {key time} $latest {
        lassign [split $key ,] edge side
        record $label $edge $side [picoseconds $time]
    }
}

clock_latency latency

# ------------------------------------------------------------------------------
# Clock to output
# ------------------------------------------------------------------------------

# With no input delay set, only register launches reach the outputs. The
# arrival at the pin is taken, because the register port's bound ignores
# the clock latency in its own data arrival.
set data_inputs  [lsearch -all -inline -not -exact [lmap port [all_inputs] {get_full_name $port}] $clock_port]
set data_outputs [lmap port [all_outputs] {get_full_name $port}]
set_output_delay 0 -clock clk [all_outputs]

foreach port $data_outputs {
    foreach edge {rise fall} {
        set path_ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay min_max \
                           -group_path_count 1 -endpoint_path_count 1]
        foreach path_end $path_ends {
            record output $port $edge [$path_end min_max] [picoseconds [[$path_end path] arrival]]
        }
    }
}

# ------------------------------------------------------------------------------
# Inputs to registers and outputs
# ------------------------------------------------------------------------------

# Margins are those of the model's writer: setup is the data arrival less
# the capture clock's latency plus the check, hold the reverse. Paths to an
# output give the combinational arcs.
foreach port $data_inputs {
    set_input_delay 0 -clock clk [get_ports $port]
}

foreach port $data_inputs {
    foreach edge {rise fall} {
        set path_ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay min_max \
                           -group_path_count 100000 -endpoint_path_count 1]
        set worst {}
        foreach path_end $path_ends {
            set side [$path_end min_max]
            set end_name [get_full_name [[$path_end path] pin]]
            set arrival [$path_end data_arrival_time]
            if {[string first / $end_name] < 0} {
                set key [list combinational $end_name $side]
                set value [expr {$side eq "max" ? $arrival : -$arrival}]
            } elseif {[$path_end is_check] || [$path_end is_path_delay] || [$path_end is_gated_clock]} {
                set latency [$path_end target_clk_delay]
                set check [$path_end margin]
                set key [list [expr {$side eq "max" ? "setup" : "hold"}] {} $side]
                set value [expr {$side eq "max" ? $arrival - $latency + $check : $latency - $arrival + $check}]
            } else {
                record unknown $port $edge $end_name
                continue
            }
            if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
                dict set worst $key $value
            }
        }
        dict for {key value} $worst {
            lassign $key kind target side
            if {$kind eq "combinational"} {
                set value [expr {$side eq "max" ? $value : -$value}]
                record combinational $port $target $edge $side [picoseconds $value]
            } else {
                record $kind $port $edge [picoseconds $value]
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Clock latency with a driving cell
# ------------------------------------------------------------------------------

# The constraints' driving cell on the clock port, which the model must not
# contain, shows how far it moves the latency. It stays, so this comes last.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports $clock_port]
clock_latency latency_driven

record end
close $results
