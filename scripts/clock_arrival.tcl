# Clock arrival at a routed tile's registers at one corner, by register group
#
# RESULTS_DIR is the tile's build folder (its final.odb), ARRIVAL_CORNER the corner (ff by
# default) and ARRIVAL_GROUPS the name prefixes of the register groups. Each line gives the mean,
# least and greatest arrival of the clock at the groups' CLK pins, with the extracted wires, and
# the last line the same over every register.
set corners [list [expr {[info exists ::env(ARRIVAL_CORNER)] ? $::env(ARRIVAL_CORNER) : "ff"}]]
set flow [file join [file dirname [info script]] .. flow]
source [file join $flow tile settings.tcl]
source [file join $flow common.tcl]
set clock_tree_built 1
load_stage final
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set register_pins [all_registers -clock_pins]

proc clock_pins {prefix} {
    if {$prefix eq "all"} {
        return $::register_pins
    }
    set pins {}
    foreach pin $::register_pins {
        if {[string match "${prefix}*" [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    return $pins
}

# The group "all" is every register, the reference that the chain budgets count from
foreach prefix [concat $::env(ARRIVAL_GROUPS) all] {
    set arrivals {}
    foreach pin [clock_pins $prefix] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} {
            error "$prefix: no clock arrival at [get_full_name $pin]"
        }
        lappend arrivals $arrival
    }
    if {![llength $arrivals]} {
        error "$prefix: no register clock pins"
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "clock arrival at %s, %-14s %5d registers: mean %.1f, least %.1f, greatest %.1f ps" \
        [lindex $corners 0] $prefix [llength $arrivals] $mean [tcl::mathfunc::min {*}$arrivals] \
        [tcl::mathfunc::max {*}$arrivals]]
}
