# Views of the memories and the tile, and queries shared by the top's stages

# The memories have a typical view alone, which serves both corners and is derated in the SDC.
foreach corner {ss ff} {
    foreach master $memory_masters {
        read_liberty -corner $corner $platform/lib/NLDM/$master.lib
    }
    read_liberty -corner $corner [dict get $tile_libs $corner]
}

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Instances of one master, in name order
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $found
}

# Placement grid of the memories
# A memory stands on a row, at the lowest row at or above the one asked for on which its M4
# pins fall on the top's M4 tracks. grid_y, track_origin and track_step are the caller's.
proc pin_offset {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "M4"} {
                    return [expr {([$box yMin] + [$box yMax]) / 2}]
                }
            }
        }
    }
    error "macros: [$master getName] has no M4 signal pin"
}

proc on_grid {value origin step} {
    expr {$origin + int(ceil(double($value - $origin) / $step)) * $step}
}

proc on_track {y master} {
    global grid_y track_origin track_step
    set offset [pin_offset $master]
    for {set tries 0} {$tries < $track_step} {incr tries} {
        if {($y + $offset - $track_origin) % $track_step == 0} { return $y }
        incr y $grid_y
    }
    error "macros: no row puts the pins of [$master getName] on track"
}

# Top of a stack whose lowest memory is asked for at bottom, placed as the macro stage places it
# (database units)
proc stack_top {masters bottom core_bottom} {
    global grid_y
    set y [on_grid $bottom $core_bottom $grid_y]
    foreach master $masters {
        set y [on_track $y $master]
        set top [expr {$y + [$master getHeight]}]
        set y [on_grid $top $core_bottom $grid_y]
    }
    return $top
}

# Tiles in chain order, by the one number in each tile's instance name
proc chain_tiles {} {
    global tile_master
    set tiles {}
    foreach inst [instances_of $tile_master] {
        set numbers [regexp -all -inline {\d+} [$inst getName]]
        if {[llength $numbers] != 1} {
            error "no single chain index in [$inst getName]"
        }
        lappend tiles [list [lindex $numbers 0] $inst]
    }
    set tiles [lsort -integer -index 0 $tiles]
    set count [llength $tiles]
    if {$count == 0 || $count % 2 || [lindex $tiles end 0] != $count - 1} {
        error "expected tiles 0 to N-1 in two equal rows, found $count"
    }
    lmap tile $tiles { lindex $tile 1 }
}

# Behind the tree the SDC's port budgets time the design while it is read, and the tile models
# then warn on their first timing update about pins that switch together. That update runs
# before the SDC here, so its warnings stay out of the guard on the constraints.
proc load_timed_stage {stage} {
    global results
    read_db $results/$stage.odb
    report_worst_slack -max
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    set_layers
}

# The port budgets count from the register nearest the mean clock arrival, which the SDC picks
# while it is read. Once wires are estimated or extracted it is read again, so that the pick
# sees them. A second read redefines the clock with a warning, so the guard is left out.
proc read_port_budgets {} {
    global sdc_file
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Clock insertion delay of a tile from its Liberty, at the slew on its clock pin: the mean of
# the rising min_clock_tree_path and max_clock_tree_path tables, interpolated on the slew axis.
proc liberty_insertion {file slew} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set times {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $kind;" $text]
        if {$at < 0} { error "no $kind in $file" }
        regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"} $text -> template values
        set at [string first "lu_table_template($template)" $text]
        regexp -start $at {index_1\("([^"]+)"} $text -> axis
        set axis [split $axis ,]
        set values [split $values ,]
        set time [lindex $values end]
        for {set index 1} {$index < [llength $axis]} {incr index} {
            set low [lindex $axis [expr {$index - 1}]]
            set high [lindex $axis $index]
            if {$slew <= $high || $index == [llength $axis] - 1} {
                set share [expr {($slew - $low) / ($high - $low)}]
                set time [expr {[lindex $values [expr {$index - 1}]] * (1 - $share) + [lindex $values $index] * $share}]
                break
            }
        }
        lappend times $time
    }
    mean $times
}

# Clock arrival at a pin, midway between early and late, at one corner
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc clock_slew {pin corner} {
    get_property $pin slew_max_rise
}

# Tile registers: the tile pin's arrival plus the tile's own insertion delay
proc tile_latencies {corner} {
    global tile_libs
    set latencies {}
    foreach tile [chain_tiles] {
        set pin [get_pins [$tile getName]/clk]
        set arrival [clock_arrival $pin $corner]
        set insertion [liberty_insertion [dict get $tile_libs $corner] [clock_slew $pin $corner]]
        lappend latencies [list $arrival [expr {$arrival + $insertion}]]
    }
    return $latencies
}

proc register_mean {corner} {
    mean_clock_arrival clk $corner
}

# Top registers' arrivals, the memories and the tiles left out
proc register_arrivals {corner} {
    set arrivals {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        lappend arrivals [clock_arrival $pin $corner]
    }
    return $arrivals
}

# Tree figures
proc report_tree {corner {spread 0}} {
    set latencies [tile_latencies $corner]
    set pins [lmap latency $latencies { lindex $latency 0 }]
    set registers [lmap latency $latencies { lindex $latency 1 }]
    set neighbours {}
    for {set index 1} {$index < [llength $pins]} {incr index} {
        lappend neighbours [expr {abs([lindex $pins $index] - [lindex $pins [expr {$index - 1}]])}]
    }
    set index 0
    foreach latency $latencies {
        puts [format "  tile %2d: pin %.1f ps, registers %.1f ps" $index {*}$latency]
        incr index
    }
    set register_mean [register_mean $corner]
    puts [format "tree %s: tile pins %.1f to %.1f ps (spread %.1f, neighbours at most %.1f), tile registers mean %.1f ps, top registers mean %.1f ps (%+.1f)" \
        $corner [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] \
        [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}] \
        [tcl::mathfunc::max {*}$neighbours] [mean $registers] $register_mean \
        [expr {$register_mean - [mean $registers]}]]
    if {$spread} {
        set arrivals [register_arrivals $corner]
        puts [format "tree %s: %d top registers from %.1f to %.1f ps" $corner [llength $arrivals] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
}
