# gpp_top placement: the column's cells round the fixed tiles and memories

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] design.tcl]

load_stage scan_swap

set block [ord::get_db_block]

# Cells that carry logic, without taps, end caps, memories and tiles
proc logic_cells {} {
    global block
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isEndCap] || [string match TAPCELL* [$master getName]]} continue
        incr count
    }
    return $count
}
puts "logic cells before placement: [logic_cells]"

# Global placement
global_placement -timing_driven -routability_driven -density $place_density

# Scan chains
set lengths [stitch_scan_chains $scan_chains $scan_column_width]
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$spread > 1} {
    error "scan chains of $lengths flops are not balanced"
}

# Repair
# scan_en is held by case analysis in both modes, which keeps repair off its net. The case is
# lifted while the ports are buffered and the nets repaired, so scan_en gets its buffer tree,
# and the constraints are read again after.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports -buffer_cell $port_buffer
repair_design
read_constraints

# Spare cells
insert_spare_cells $spare_clusters $spare_masters $spare_tie $spare_band

# Legalization
detailed_placement
fix_spare_cells

# Setup repair
# Cells are only sized and buffered, so the logic keeps its form for the equivalence proof.
# It runs on the legal placement, whose longer wires are what the repair must answer.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -sequence {size buffer}
detailed_placement
check_placement

# Registers at the ends of the chain
# The launch registers drive tile 0's in_ pins and the capture registers read the last tile's
# out_list pins. Each should sit beside its tile's west edge, as connectivity draws it there.
# The distance runs from a register's centre to the nearest point of that edge, and buffers
# and inverters that repair put on a net are looked through.
proc passes_through {inst} {
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { incr inputs }
    }
    expr {$inputs == 1 && ![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]}
}

proc registers_on {net direction depth} {
    set found {}
    if {$depth > 8} { return $found }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$direction eq "driver" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
        if {[[$inst getMaster] isSequential]} {
            lappend found $inst
        } elseif {[passes_through $inst]} {
            foreach other [$inst getITerms] {
                if {$direction eq "driver" ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
                if {[$other getNet] ne "NULL"} {
                    lappend found {*}[registers_on [$other getNet] $direction [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}

proc register_distances {tile pattern direction} {
    set tile_box [$tile getBBox]
    set distances {}
    foreach iterm [$tile getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach inst [registers_on $net $direction 0] {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set dy [expr {max(0, [$tile_box yMin] - $y, $y - [$tile_box yMax])}]
            lappend distances [expr {abs([$tile_box xMin] - $x) + $dy}]
        }
    }
    return $distances
}

set tiles [chain_tiles]
foreach {label tile pattern direction} [list \
    launch [lindex $tiles 0] in_* driver \
    capture [lindex $tiles end] out_list* load] {
    set distances [register_distances $tile $pattern $direction]
    if {![llength $distances]} {
        puts "$label registers: none found next to [$tile getName]"
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$distances] / double([llength $distances])}]
    puts [format "%s registers: %d, from the west edge of %s mean %.1f um, worst %.1f um" \
        $label [llength $distances] [$tile getName] [microns $mean] \
        [microns [tcl::mathfunc::max {*}$distances]]]
}

# Timing after placement, setup at SS
estimate_parasitics -placement
puts "logic cells after placement: [logic_cells]"
report_cell_usage
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -scenes ss -group_path_count 10 -format end
report_checks -path_delay max -scenes ss -fields {slew cap fanout}
report_checks -path_delay min -scenes ff -format end -group_path_count 5
report_figures place

guard_constraints
guard_placement
guard_supplies
guard_spare_cells $spare_clusters $spare_masters $spare_tie
save_stage place
