# gpp_top memories: stacks in the column, then rows and taps round every macro

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] design.tcl]

load_stage floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Placement grid of the memories, for the procedures of design.tcl
set core [$block getCoreArea]
set site_step [[lindex [$block getRows] 0] getSite]
set grid_x [$site_step getWidth]
set grid_y [$site_step getHeight]
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] track_origin track_count track_step

# One stack: the memories stand from the bottom up, west edge at x
proc place_stack {insts x bottom orient} {
    global dbu grid_x grid_y core
    set x [on_grid [expr {round($x * $dbu)}] [$core xMin] $grid_x]
    set y [on_grid [expr {round($bottom * $dbu)}] [$core yMin] $grid_y]
    foreach inst $insts {
        set y [on_track $y [$inst getMaster]]
        place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] \
            -orientation $orient -exact
        $inst setPlacementStatus FIRM
        set y [on_grid [[$inst getBBox] yMax] [$core yMin] $grid_y]
    }
}

proc stack_height {insts} {
    set height 0
    foreach inst $insts {
        set height [expr {$height + [microns [[$inst getMaster] getHeight]]}]
    }
    return $height
}

set integral [instances_of fakeram7_256x256]
set source_high [instances_of fakeram_256x128]
set narrow [instances_of fakeram7_256x32]
if {[llength $integral] != 4 || [llength $source_high] != 2 || [llength $narrow] != 4} {
    error "macros: expected 4 fakeram7_256x256, 2 fakeram_256x128 and 4 fakeram7_256x32"
}

# Stacks
# A memory's pins are on its west edge in R0 and on its east edge in MY. Every stack is centred
# in the die's height and placed from the column's east edge westwards. The integral pairs
# face their shared channel, the 256x32 stack backs onto the west integral stack, and the
# source-high stack faces the 256x32 stack across the checker channel.
set integral_west [lrange $integral 0 1]
set integral_east [lrange $integral 2 3]
set integral_width [microns [[[lindex $integral 0] getMaster] getWidth]]
set narrow_width [microns [[[lindex $narrow 0] getMaster] getWidth]]
set high_width [microns [[[lindex $source_high 0] getMaster] getWidth]]
set die_height [microns [$die dy]]

set x [expr {$column_width - $launch_strip - $integral_width}]
place_stack $integral_east $x [expr {($die_height - [stack_height $integral_east]) / 2}] R0
set x [expr {$x - $integral_channel - $integral_width}]
place_stack $integral_west $x [expr {($die_height - [stack_height $integral_west]) / 2}] MY
set x [expr {$x - $stack_gap - $narrow_width}]
place_stack $narrow $x [expr {($die_height - [stack_height $narrow]) / 2}] R0
set x [expr {$x - $checker_channel - $high_width}]
place_stack $source_high $x [expr {($die_height - [stack_height $source_high]) / 2}] MY

foreach inst [concat $integral $source_high $narrow] {
    set box [$inst getBBox]
    puts [format "%-18s %-36s %-3s (%.3f %.3f) (%.3f %.3f)" [[$inst getMaster] getName] [$inst getName] \
        [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Rows and taps
# Rows are cut with a halo round every macro, tiles included, and the memories' halo is kept
# free of cells, which leaves room for the hold buffers at their pins just outside it.
tapcell -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

report_design_area
save_stage macros
