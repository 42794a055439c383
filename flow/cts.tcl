# ==============================================================================
# cts.tcl : clock tree, macro clock leaves and timing repair
# ==============================================================================

read_db $::env(PLACED_DB)
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] timing.tcl]

set out_dir $::env(CTS_DIR)
set block   [ord::get_db_block]
set core    [$block getCoreArea]

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

# The tree builder would give the 17 macros a tree of their own, balanced
# apart from the registers. Each macro clock pin is taken off the clock net
# here and joined after the tree to the leaf of its collar's clock gates,
# so that the macro and the collar registers share one leaf.
set macro_leaves {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {![regexp {^(.*u_(?:depth|table|luma|chroma)_collar(?:_\d+)?)[./]} $name -> collar]} {
        error "macro $name belongs to no collar"
    }
    set gate ""
    foreach candidate [$block getInsts] {
        set candidate_name [$candidate getName]
        if {[string first "$collar." $candidate_name] == 0 && [string match *u_bist_gate* $candidate_name]
            && [string match ICG* [[$candidate getMaster] getName]]} {
            set gate $candidate
        }
    }
    if {$gate eq ""} {
        error "no clock gate found for the collar of $name"
    }
    set clock_pin [$inst findITerm clk]
    if {[$clock_pin getNet] eq "NULL"} {
        error "macro $name has no clock net"
    }
    $clock_pin disconnect
    lappend macro_leaves [list $clock_pin [$gate findITerm CLK]]
}
puts "macro clock pins held off the tree: [llength $macro_leaves]"

# ------------------------------------------------------------------------------
# Clock gate clones
# ------------------------------------------------------------------------------

# The builder gave a gate of a few hundred registers three buffer levels of
# its own, which left those registers 60 to 80 ps after the free ones at SS.
# A gate of more than one group is cloned for each group of at most 24 of
# its registers, split by location, and each clone stands at the middle of
# its group. Every gated branch is then a small one below a leaf of the main
# tree. The clones share the gate's enable, so the logic is unchanged.
# Groups are also cut until their registers span at most 50 um, half the
# perimeter of their box, down to 4 registers: one buffer then drives each
# group's registers within the clock slew limit, whereas a group of 24 over
# 94 um needed two buffer stages below its gate and was the tree's latest
# branch, 360 ps at SS against the 350 ps limit (run r007 at the tree stage).
set clone_group_sinks 24
set clone_gate_sinks  24
set clone_group_span  [expr {50 * [$block getDbUnitsPerMicron]}]
set clone_group_least 4

proc clone_span {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc clone_split {iterms limit} {
    global clone_group_span clone_group_least
    if {[llength $iterms] <= $limit
        && ([llength $iterms] <= $clone_group_least || [clone_span $iterms] <= $clone_group_span)} {
        return [list $iterms]
    }
    set points {}
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis   [expr {$width >= $height ? 1 : 2}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
    set half   [expr {[llength $sorted] / 2}]
    return [concat [clone_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [clone_split [lrange $sorted $half end] $limit]]
}

set clone_count 0
foreach gate [$block getInsts] {
    set master [$gate getMaster]
    if {![string match ICG* [$master getName]]} {
        continue
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks [lsearch -all -inline -not [$gated_net getITerms] [$gate findITerm GCLK]]
    if {[llength $sinks] <= $clone_gate_sinks
        && ([llength $sinks] <= $clone_group_least || [clone_span $sinks] <= $clone_group_span)} {
        continue
    }
    set groups [clone_split $sinks $clone_group_sinks]
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set clone [odb::dbInst_create $block $master "[$gate getName]_clone_$index"]
        foreach pin {CLK ENA SE} {
            set net [[$gate findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$clone findITerm $pin] connect $net
            }
        }
        set clone_net [odb::dbNet_create $block "[$gated_net getName]_clone_$index"]
        $clone_net setSigType CLOCK
        [$clone findITerm GCLK] connect $clone_net
        set x 0
        set y 0
        foreach iterm $group {
            set box [[$iterm getInst] getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
            $iterm disconnect
            $iterm connect $clone_net
        }
        $clone setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $clone setPlacementStatus PLACED
        incr clone_count
    }
}
puts "clock gate clones: $clone_count"
detailed_placement

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The tree builder and the balancing read the latency of every sink from
# the timer, so the test pins are released to keep the collar bypass
# registers clocked.
unset_case_analysis [get_ports {scan_enable test_mode}]

# SLVT buffers keep the insertion delay at SS near 350 ps from the single
# south-edge entry. Clusters of 16 sinks within 40 um hold the leaf slew at
# a third of the 60 ps limit, and larger clusters left the builder's latency
# balancing 100 ps further apart. Dummy loads are left out, because the
# builder finds no physical master for them with two corners loaded
# (CTS-0118).
clock_tree_synthesis \
    -root_buf BUFx24_ASAP7_75t_SL \
    -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER_UM) \
    -macro_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -macro_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER_UM) \
    -dont_use_dummy_load \
    -repair_clock_nets

# Each macro clock pin joins its collar's leaf through a buffer of its own
# beside the pin, which keeps the 25 fF pin and the wire to the macro corner
# off the leaf that clocks the collar's gates.
foreach leaf $macro_leaves {
    lassign $leaf clock_pin gate_pin
    $clock_pin connect [$gate_pin getNet]
    set macro      [$clock_pin getInst]
    set macro_box  [$macro getBBox]
    set pin_box    [$clock_pin getBBox]
    set pin_x      [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y      [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set side       [expr {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x ? -1 : 1}]
    set buffer_x   [expr {($pin_x + $side * 3000) / 1000.0}]
    set buffer_y   [expr {min(max($pin_y, [$core yMin] + 1000), [$core yMax] - 1000) / 1000.0}]
    regsub -all {\.} [$macro getName] {_} stem
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL \
        -load_pins [get_pins [$macro getName]/clk] \
        -location [list $buffer_x $buffer_y] \
        -buffer_name ${stem}_clock_buffer \
        -net_name ${stem}_clock
}

# ------------------------------------------------------------------------------
# Clock entry
# ------------------------------------------------------------------------------

# The constraints drive clk through a BUFx4 in RVT, which took 65 ps at SS to
# charge the 75 um of wire from the south-edge pin to the root buffer in the
# middle of the core and its BUFx24 input. A BUFx12f beside the pin takes
# that wire instead, which brought the root 9 ps earlier.
set entry_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set entry_x   [expr {([$entry_box xMin] + [$entry_box xMax]) / 2000.0}]
set entry_y   [expr {([$core yMin] + 1000) / 1000.0}]
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL \
    -net [get_nets clk] \
    -location [list $entry_x $entry_y] \
    -buffer_name clock_entry_buffer \
    -net_name clock_entry

# ------------------------------------------------------------------------------
# Branch balancing
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_balance.tcl]

# ------------------------------------------------------------------------------
# Non-default rules
# ------------------------------------------------------------------------------

# The builder gives the root net of each tree double spacing. With a gate
# cloned for every 24 registers, each clone's net is the root of a tree of
# its own and reaches the registers' clock pins directly, so 842 nets down to
# the registers kept double spacing (run r005, against 3 in r004), and the
# first detailed-routing pass met three to ten times the metal spacing
# violations on M2 to M4. The rule stays on the trunk nets and is taken off
# every net that reaches a register, latch or macro clock pin.
set ndr_removed 0
set ndr_kept 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
        continue
    }
    set to_sink 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"
            && [regexp {^(SDF|DFF|DHL|DLL|fakeram)} [[[$iterm getInst] getMaster] getName]]} {
            set to_sink 1
            break
        }
    }
    if {$to_sink} {
        $net setNonDefaultRule NULL
        incr ndr_removed
    } else {
        incr ndr_kept
    }
}
puts "clock nets with double spacing: $ndr_kept kept on the trunk, $ndr_removed taken off nets to registers"

write_db $out_dir/tree.odb
