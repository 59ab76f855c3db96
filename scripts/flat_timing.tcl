# Flat timing and clock skew of a level with every copy of its hardened block, at one corner

set corner $::env(FLAT_CORNER)
source $::env(FLAT_SETTINGS)
set threads 4
set corners [list $corner]

# The script also runs in sta, which reads no LEF, links the hierarchy as it is and has no
# threads setting or message capture of the layout tool.
set layout_tool [llength [info commands ord::get_db_block]]
if {!$layout_tool} {
    proc set_thread_count {count} {}
}
source [file join [file dirname [info script]] .. flow common.tcl]
if {$layout_tool} {
    read_cell_views
} else {
    proc read_constraints {} {
        global sdc_file
        sta::redirect_string_begin
        set failed [catch {read_sdc $sdc_file} result]
        set messages [sta::redirect_string_end]
        puts $messages
        if {$failed} {
            error $result
        }
        set warnings [regexp -all -inline -line {^Warning.*$} $messages]
        if {[llength $warnings]} {
            error "[llength $warnings] warnings reading $sdc_file:\n[join $warnings \n]"
        }
    }
}

# Memories, by their typical view at either corner
if {[info exists memory_masters]} {
    foreach master $memory_masters {
        if {$layout_tool} {
            read_lef $platform/lef/$master.lef
        }
        read_liberty -corner $corner $platform/lib/NLDM/$master.lib
    }
}

# Netlists and wires
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
if {$layout_tool} {
    link_design -hier $design
} else {
    link_design $design
}
read_spef $::env(FLAT_SPEF)

set block_master [expr {[info exists ::env(FLAT_BLOCK)] ? $::env(FLAT_BLOCK) : ""}]
set blocks {}
if {$block_master ne ""} {
    foreach cell [get_cells *] {
        if {[get_property $cell is_hierarchical] && [string match $block_master* [get_property $cell ref_name]]} {
            set numbers [regexp -all -inline {\d+} [get_full_name $cell]]
            if {[llength $numbers] != 1} {
                error "no single chain index in [get_full_name $cell]"
            }
            lappend blocks [list [lindex $numbers 0] [get_full_name $cell]]
        }
    }
    set blocks [lsort -integer -index 0 $blocks]
    if {![llength $blocks]} {
        error "no instance of $block_master"
    }
    foreach block $blocks {
        read_spef -path [lindex $block 1] $::env(FLAT_BLOCK_SPEF)
    }
}

# Every driver with a load must have its wires. The adders' unused carry outputs drive nets
# of one pin, which have none.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "no annotation summary:\n$annotation"
}
proc leaf_loads {net} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {![get_property $pin is_hierarchical]} {
            lappend loads $pin
        }
    }
    return $loads
}

set loaded {}
set dangling 0
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found} $line]} {
        set section $line
        continue
    }
    set name [string trim $line]
    if {$name eq "" || ![regexp {^Found \d+ unannotated} $section]} continue
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net ne "" && [llength [leaf_loads $net]]} {
        lappend loaded $name
    } else {
        incr dangling
    }
}
puts "unannotated drivers: $unannotated, of which $dangling without a load; partly annotated: $partial"
if {[llength $loaded]} {
    puts "unannotated with loads: [lrange $loaded 0 19]"
}

# Delays once before the SDC, whose reading stops at any warning, so that the timer's own
# warnings on the wires come out here, in the log. The annotation figures above judge them.
if {$layout_tool} {
    utl::teeStringBegin
    sta::find_delays
    utl::teeStringEnd
} else {
    sta::find_delays
}

# Constraints, with the port budgets taken from the tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set misses {}
set figures {}
proc figure {name value unit {limit ""} {relation ""}} {
    global figures misses
    set shown $value
    if {![string is integer -strict $value]} {
        set shown [format %.2f $value]
    }
    set line [format "%-40s %10s %s" $name $shown $unit]
    if {$limit ne ""} {
        append line [format "   (%s %s)" $relation $limit]
        if {($relation eq "at most" && $value > $limit) || ($relation eq "at least" && $value < $limit)} {
            lappend misses "$name is $shown $unit, not $relation $limit"
            append line "   MISS"
        }
    }
    lappend figures $line
    puts "figure: $line"
}

figure "unannotated drivers with loads" [llength $loaded] "" 0 "at most"
figure "partly annotated drivers" $partial "" 0 "at most"

# Slack
# Setup is judged at SS and hold at FF, each in its own session, between registers. Paths from
# and to the top's ports are left to sign-off, because here the SDC's mean clock arrival takes
# in every tile's registers as well as the top's own, so their budgets count from a later edge.
proc register_slack {delay} {
    set ends [find_timing_paths -path_delay $delay -from [all_registers -clock_pins] \
        -to [all_registers -data_pins] -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach end $ends {
        set total [expr {$total + [get_property $end slack]}]
    }
    set worst [find_timing_paths -path_delay $delay -from [all_registers -clock_pins] \
        -to [all_registers -data_pins] -group_path_count 1]
    if {![llength $worst]} {
        error "no $delay path between registers"
    }
    list [get_property [lindex $worst 0] slack] $total [llength $ends]
}

set time_unit [expr {[sta::time_ui_sta 1.0] * 1e12}]
if {$corner eq "ss"} {
    lassign [register_slack max] wns tns count
    figure "setup WNS between registers" [expr {$wns * $time_unit}] ps 0 "at least"
    figure "setup TNS between registers" [expr {$tns * $time_unit}] ps 0 "at least"
    figure "setup endpoints missed" $count ""
    figure "setup WNS of all paths (not judged)" [expr {[sta::worst_slack_cmd max] * 1e12}] ps
} else {
    lassign [register_slack min] wns tns count
    figure "hold WNS between registers" [expr {$wns * $time_unit}] ps 0 "at least"
    figure "hold endpoints missed" $count ""
    figure "hold WNS of all paths (not judged)" [expr {[sta::worst_slack_cmd min] * 1e12}] ps
}
report_checks -path_delay max -group_path_count 3
report_checks -path_delay min -group_path_count 3

# Clock arrivals at the registers
# Every spread is taken on late arrivals. The skew inside a tile is taken from early to late
# past the tile's clock pin, as the tile's own budget counts it, which leaves out the top's
# part of the path that both ends share.
set late_all {}
set early_all {}
set top_late {}
array set block_late {}
array set block_early {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    lappend late_all $late
    lappend early_all $early
    set owner ""
    foreach block $blocks {
        if {[string first "[lindex $block 1]/" $name] == 0} {
            set owner [lindex $block 0]
            break
        }
    }
    if {$owner eq ""} {
        lappend top_late $late
    } else {
        lappend block_late($owner) $late
        lappend block_early($owner) $early
    }
}
if {![llength $late_all]} {
    error "no register clock pins"
}

proc spread {values} {
    set sorted [lsort -real $values]
    expr {[lindex $sorted end] - [lindex $sorted 0]}
}
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
proc inner_skew {late early late_origin early_origin} {
    expr {[tcl::mathfunc::max {*}$late] - $late_origin - ([tcl::mathfunc::min {*}$early] - $early_origin)}
}

figure "register clock pins" [llength $late_all] ""
figure "latest register arrival" [tcl::mathfunc::max {*}$late_all] ps
figure "earliest register arrival" [tcl::mathfunc::min {*}$late_all] ps
figure "register skew" [spread $late_all] ps $::env(FLAT_SKEW_MAX) "at most"

if {![llength $blocks]} {
    figure "skew inside the level, early to late" [inner_skew $late_all $early_all 0 0] ps \
        $::env(FLAT_BLOCK_SKEW_MAX) "at most"
} else {
    set inner_worst 0
    set inner_block ""
    set pin_arrivals {}
    set block_registers {}
    foreach block $blocks {
        lassign $block index inst
        if {![info exists block_late($index)]} {
            error "$inst has no registers"
        }
        lappend block_registers {*}$block_late($index)

        # The pin arrival is taken at the loads of the block's clock net inside it, which are the
        # same cells at the same distance in every copy.
        set loads [leaf_loads [get_nets $inst/clk]]
        if {![llength $loads]} {
            error "no loads on $inst/clk"
        }
        set late [tcl::mathfunc::max {*}[lmap load $loads { get_property $load arrival_max_rise }]]
        set early [tcl::mathfunc::min {*}[lmap load $loads { get_property $load arrival_min_rise }]]
        lappend pin_arrivals $late
        set inner [inner_skew $block_late($index) $block_early($index) $late $early]
        if {$inner > $inner_worst} {
            set inner_worst $inner
            set inner_block $inst
        }
        puts [format "tile pin: %-12s %8.2f ps, registers %7.2f to %7.2f ps, inside %6.2f ps" $inst $late \
            [tcl::mathfunc::min {*}$block_late($index)] [tcl::mathfunc::max {*}$block_late($index)] $inner]
    }
    figure "worst skew inside a tile, early to late" $inner_worst ps $::env(FLAT_BLOCK_SKEW_MAX) "at most"
    puts "  worst tile: $inner_block"
    figure "spread of tile pin arrivals" [spread $pin_arrivals] ps $::env(FLAT_PIN_SPREAD_MAX) "at most"
    set neighbour 0
    for {set k 1} {$k < [llength $pin_arrivals]} {incr k} {
        set step [expr {abs([lindex $pin_arrivals $k] - [lindex $pin_arrivals $k-1])}]
        set neighbour [expr {max($neighbour, $step)}]
    }
    figure "neighbouring tile pins" $neighbour ps $::env(FLAT_NEIGHBOUR_MAX) "at most"
    if {![llength $top_late]} {
        error "no registers of the top"
    }
    figure "top registers" [llength $top_late] ""
    figure "top mean against tile mean" [expr {abs([mean $top_late] - [mean $block_registers])}] ps \
        $::env(FLAT_MEAN_MAX) "at most"
}

# Summary
set file [open $::env(FLAT_SUMMARY) w]
puts $file "flat timing of $design at $corner, [llength $blocks] block copies"
puts $file [join $figures \n]
if {[llength $misses]} {
    puts $file "FAIL: [join $misses {; }]"
}
close $file

# Path reports
# Written only where FLAT_REPORTS names a folder, both setup and hold at either corner. A hop
# runs from the out_ pins of one block copy to the in_ pins of the next, and every hop must
# have paths. The timer matches one -through on a wire, and a hop's out_ and in_ pins sit on
# the same wire, so a hop is taken as the paths through the out_ pins that end at registers
# of the next copy.
if {[info exists ::env(FLAT_REPORTS)]} {
    set reports $::env(FLAT_REPORTS)
    file mkdir $reports
    set report_options {-path_delay min_max -fields {slew cap fanout} -digits 2}

    proc worst_slacks {text} {
        set worst [dict create max none min none]
        foreach path [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
            if {![regexp {Path Type: (max|min)} $path -> delay]
                    || ![regexp {(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)} $path -> slack]} continue
            if {[dict get $worst $delay] eq "none" || $slack < [dict get $worst $delay]} {
                dict set worst $delay $slack
            }
        }
        return $worst
    }

    proc report_text {args} {
        sta::redirect_string_begin
        set failed [catch {report_checks {*}$args} result]
        set text [sta::redirect_string_end]
        if {$failed} {
            error $result
        }
        return $text
    }

    proc write_text {name text} {
        set file [open $name w]
        puts -nonewline $file $text
        close $file
    }

    set groups [list \
        registers [list -from [all_registers -clock_pins] -to [all_registers -data_pins] -group_path_count 10] \
        inputs [list -from [all_inputs -no_clocks] -group_path_count 10] \
        outputs [list -to [all_outputs] -group_path_count 10]]
    foreach {group selection} $groups {
        set text [report_text {*}$selection {*}$report_options]
        set worst [worst_slacks $text]
        if {[dict get $worst max] eq "none" || [dict get $worst min] eq "none"} {
            error "no setup or hold path in the $group report"
        }
        write_text $reports/flat_${corner}_$group.rpt $text
        puts "report $group: worst setup [dict get $worst max], hold [dict get $worst min]"
    }

    if {[llength $blocks] > 1} {
        set block_ends [dict create]
        foreach pin [all_registers -data_pins] {
            dict lappend block_ends [lindex [split [get_full_name $pin] /] 0] $pin
        }
        set hop_count [expr {[llength $blocks] - 1}]
        set uturn [expr {[llength $blocks] / 2 - 1}]
        set table [format "%-10s %-30s %12s %12s" hop kind "setup (ps)" "hold (ps)"]
        set details ""
        for {set hop 0} {$hop < $hop_count} {incr hop} {
            set from [lindex $blocks $hop 1]
            set to [lindex $blocks $hop+1 1]
            set index [lindex $blocks $hop 0]
            set kind "in the row"
            if {[info exists keepout_after_tile] && $index == $keepout_after_tile} {
                set kind "over the keep-out"
            } elseif {$index == $uturn} {
                set kind "U-turn between the rows"
            }
            if {![dict exists $block_ends $to]} {
                error "no registers in $to"
            }
            set text [report_text -through [get_pins $from/out_*] -to [dict get $block_ends $to] \
                -group_path_count 3 {*}$report_options]
            set worst [worst_slacks $text]
            if {[dict get $worst max] eq "none" || [dict get $worst min] eq "none"} {
                error "no setup or hold path from $from/out_* to $to"
            }
            set label "$index to [lindex $blocks $hop+1 0]"
            append table \n [format "%-10s %-30s %12s %12s" $label $kind [dict get $worst max] [dict get $worst min]]
            append details "\nHop $label, $kind: $from/out_* to the registers of $to\n\n$text"
        }
        write_text $reports/flat_${corner}_hops.rpt "$table\n$details"
        puts $table
    }
}

if {[llength $misses]} {
    puts "flat timing FAIL: [join $misses {; }]"
    exit 1
}
puts "flat timing at $corner: pass"
