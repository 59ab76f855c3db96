# Constraints of one level and mode with every value resolved, for use without the sign-off helper

set settings $::env(SDC_SETTINGS)
set mode $::env(SDC_MODE)
source $settings
source [file join [file dirname [info script]] .. flow common.tcl]

# Layout of the clock-tree stage, with the top's memories and tiles
read_cell_views
if {[info exists memory_masters]} {
    foreach master $memory_masters {
        read_lef $platform/lef/$master.lef
    }
}
if {[info exists tile_lef]} {
    read_lef $tile_lef
}
set level_views [file join [file dirname $settings] design.tcl]
if {[file exists $level_views]} {
    source $level_views
}
read_def $::env(SDC_DEF)

# The SDC picks its port reference from the built tree, as the layout stages after it do. The
# tile models warn about pins that switch together on their first timing update, which runs
# here ahead of the SDC and its guard on warnings.
set SIGNOFF_MODE $mode
report_worst_slack -max
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set output $::env(SDC_FILE)
file mkdir [file dirname $output]
write_sdc -no_timestamp -digits 3 $output

# Source and mode ahead of the writer's header
set file [open $output]
set text [read $file]
close $file
set file [open $output w]
puts $file "# $design, mode $mode: written by scripts/write_sdc.tcl from $sdc_file on $::env(SDC_DEF)"
puts -nonewline $file $text
close $file
puts "sdc: $mode constraints of $design in $output"
