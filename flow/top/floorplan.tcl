# gpp_top floorplan: die from the tile outline, the tile array and the keep-out

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] design.tcl]

read_cell_views
foreach master $memory_masters {
    read_lef $platform/lef/$master.lef
}
read_lef $tile_lef
read_verilog $results/synth/$design.v
link_design $design
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc lcm {a b} {
    set x $a
    set y $b
    while {$y} { lassign [list $y [expr {$x % $y}]] x y }
    expr {$a / $x * $b}
}

# Rows that cross a box are split into the parts west and east of it
proc cut_rows {box} {
    global block
    lassign $box box_x0 box_y0 box_x1 box_y1
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMax] <= $box_y0 || [$row_box yMin] >= $box_y1} continue
        if {[$row_box xMax] <= $box_x0 || [$row_box xMin] >= $box_x1} continue
        set row_site [$row getSite]
        set step [$row_site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set direction [$row getDirection]
        set spacing [$row getSpacing]
        set row_x0 [$row_box xMin]
        set row_x1 [$row_box xMax]
        set row_y [$row_box yMin]
        odb::dbRow_destroy $row
        set west_sites [expr {($box_x0 - $row_x0) / $step}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_w $row_site $row_x0 $row_y $orient $direction $west_sites $spacing
        }
        set east_x [expr {$row_x0 + (($box_x1 - $row_x0 + $step - 1) / $step) * $step}]
        set east_sites [expr {($row_x1 - $east_x) / $step}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_e $row_site $east_x $row_y $orient $direction $east_sites $spacing
        }
    }
}

# Tiles in chain order
set tiles [chain_tiles]
set tile_count [llength $tiles]
set per_row [expr {$tile_count / 2}]

# Tile outline from its abstract
set tile_cell [$db findMaster $tile_master]
set tile_width [microns [$tile_cell getWidth]]
set tile_height [microns [$tile_cell getHeight]]
puts [format "tile outline %.3f x %.3f um, %d tiles" $tile_width $tile_height $tile_count]

# Die
# Along x: the column, one row of tiles with its channels and the keep-out gap, and the
# U-turn strip. Along y: two tile rows, the channel between them and a margin at each edge.
# The core is then rounded up to whole sites and rows.
foreach lib [$db getLibs] {
    set site_cell [$lib findSite $site]
    if {$site_cell ne "NULL"} break
}
set site_width [microns [$site_cell getWidth]]
set row_height [microns [$site_cell getHeight]]
set keepout_gap [expr {$keepout_size + 2 * $keepout_clearance}]
set width [expr {$column_width + $per_row * $tile_width + ($per_row - 2) * $tile_channel \
    + $keepout_gap + $uturn_width}]
set height [expr {2 * $edge_margin + 2 * $tile_height + $tile_channel}]
set core_width [expr {ceil(($width - 2 * $core_margin) / $site_width) * $site_width}]
set core_height [expr {ceil(($height - 2 * $core_margin) / $row_height) * $row_height}]
set width [expr {$core_width + 2 * $core_margin}]
set height [expr {$core_height + 2 * $core_margin}]

# Die and tracks
# M6 takes M4's offset in y. With the kit's own offset no position puts both the M4 and the
# M6 pins of a tile in R180 on track, when those of a tile in R0 are.
proc lay_out_die {width height} {
    global site core_margin platform mirror_tracks block tech
    initialize_floorplan -site $site \
        -die_area [list 0 0 $width $height] \
        -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
    source $platform/openRoad/make_tracks.tcl
    lassign $mirror_tracks layer_name offset pitch
    set grid [$block findTrackGrid [$tech findLayer $layer_name]]
    lassign [$grid getGridPatternX 0] x_origin x_count x_step
    odb::dbTrackGrid_destroy $grid
    make_tracks $layer_name -x_offset [microns $x_origin] -x_pitch [microns $x_step] \
        -y_offset $offset -y_pitch $pitch
    set_layers
}
lay_out_die $width $height

# Column floor
# Every memory stack stands centred in the die's height on the memories' grid (whole rows, M4
# pins on the top's tracks), as the macro stage places it, and must end inside the core. The
# floor is the least die in whole rows that holds the tallest stack so. Where the tiles' height
# is under it, the die takes the floor's rows.
set dbu [$block getDbUnitsPerMicron]
set grid_y [$site_cell getHeight]
lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] track_origin track_count track_step
set integral [instances_of fakeram7_256x256]
set stacks [lmap insts [list [lrange $integral 0 1] [lrange $integral 2 3] [instances_of fakeram_256x128] \
    [instances_of fakeram7_256x32]] { lmap inst $insts { $inst getMaster } }]

proc column_fits {rows} {
    global stacks dbu core_margin grid_y
    set core_bottom [expr {round($core_margin * $dbu)}]
    set core_top [expr {$core_bottom + $rows * $grid_y}]
    set height [expr {$rows * $grid_y + 2 * $core_bottom}]
    foreach masters $stacks {
        set stack_height 0
        foreach master $masters { incr stack_height [$master getHeight] }
        set bottom [expr {round(($height - $stack_height) / 2.0)}]
        if {$bottom < $core_bottom || [stack_top $masters $bottom $core_bottom] > $core_top} { return 0 }
    }
    return 1
}

set tile_rows [expr {round($core_height / $row_height)}]
set tallest [tcl::mathfunc::max {*}[lmap masters $stacks {
    tcl::mathop::+ {*}[lmap master $masters { $master getHeight }] }]]
set floor_rows [expr {$tallest / $grid_y}]
while {![column_fits $floor_rows]} { incr floor_rows }
puts [format "die height: %.3f um from the tiles (%d rows), column floor %.3f um (%d rows)" \
    $height $tile_rows [expr {$floor_rows * $row_height + 2 * $core_margin}] $floor_rows]
if {![column_fits [expr {max($tile_rows, $floor_rows)}]]} {
    error "floorplan: the memory column does not fit the tiles' die of $tile_rows rows"
}
if {$floor_rows > $tile_rows} {
    set height [expr {$floor_rows * $row_height + 2 * $core_margin}]
    lay_out_die $width $height
}
puts [format "die %.3f x %.3f um" $width $height]

# Tile pins on the top's tracks
# A horizontal pin of the tile must lie on the top's track of its layer, counted from the
# tile's origin. The tile is then on track in R0 at a multiple of the tracks' common period,
# and in R180 as well, since M4 and M6 share their offset.
set row_period 1
foreach mterm [$tile_cell getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getDirection] ne "HORIZONTAL"} continue
            lassign [[$block findTrackGrid $layer] getGridPatternY 0] track_origin track_count track_step
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            set row_period [lcm $row_period $track_step]
            if {($centre - $track_origin) % $track_step} {
                error [format "floorplan: tile pin %s on %s is off the top's tracks (%.3f um + k x %.3f um)" \
                    [$mterm getName] [$layer getName] [microns [expr {$track_origin % $track_step}]] \
                    [microns $track_step]]
            }
        }
    }
}
set row_period [microns $row_period]

# Tile array
# The south row runs west to east in R0, with the keep-out gap after tile $keepout_after_tile.
# The north row runs east to west in R180 from above the last south tile, so both ends of the
# U-turn line up. Rotation puts a north tile's clock pin on the channel between the rows.
# place_macro puts each tile's pins on track, which moves it by up to a track period, so every
# tile is asked for one period nearer its neighbour than the channel and placed from where the
# one before it landed.
set pitch [microns [[$tech findLayer M5] getPitch]]
set south_y [expr {$edge_margin}]
set x $column_width
for {set column 0} {$column < $per_row} {incr column} {
    set inst [lindex $tiles $column]
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation R0
    set east [microns [[$inst getBBox] xMax]]
    if {$column == $keepout_after_tile} {
        set x [expr {$east + $keepout_gap + $pitch}]
    } else {
        set x [expr {$east + $tile_channel - $pitch}]
    }
}
set south_top [microns [[[lindex $tiles 0] getBBox] yMax]]
set north_y [expr {$south_top + $tile_channel - $row_period}]
set x [expr {[microns [[[lindex $tiles [expr {$per_row - 1}]] getBBox] xMax]] - $tile_width}]
for {set column 0} {$column < $per_row} {incr column} {
    set inst [lindex $tiles [expr {$per_row + $column}]]
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R180
    set x [expr {[microns [[$inst getBBox] xMin]] - $tile_channel + $pitch - $tile_width}]
}

set index 0
foreach inst $tiles {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "tile %2d %-24s %-5s (%.3f %.3f) (%.3f %.3f)" $index [$inst getName] \
        [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]]]
    incr index
}

# Channels between the rows and between neighbours in each row
set row_gap [expr {[microns [[[lindex $tiles $per_row] getBBox] yMin]] - $south_top}]
if {$row_gap > $tile_channel} {
    error "floorplan: channel of $row_gap um between the rows is over $tile_channel um"
}
for {set index 1} {$index < $tile_count} {incr index} {
    if {$index == $per_row} continue
    set previous [[lindex $tiles [expr {$index - 1}]] getBBox]
    set current [[lindex $tiles $index] getBBox]
    if {$index < $per_row} {
        set gap [microns [expr {[$current xMin] - [$previous xMax]}]]
    } else {
        set gap [microns [expr {[$previous xMin] - [$current xMax]}]]
    }
    if {$index == $keepout_after_tile + 1} {
        if {$gap < $keepout_gap} { error "floorplan: keep-out gap $gap um is under $keepout_gap um" }
    } elseif {$gap > $tile_channel} {
        error "floorplan: channel of $gap um before tile $index is over $tile_channel um"
    }
}

# Channels between neighbours in a row hold no rows, because their hops are straight wires of
# 8 um and short rows there would take two end caps each.
for {set index 1} {$index < $tile_count} {incr index} {
    if {$index == $per_row || $index == $keepout_after_tile + 1} continue
    set previous [[lindex $tiles [expr {$index - 1}]] getBBox]
    set current [[lindex $tiles $index] getBBox]
    set west [expr {min([$previous xMax], [$current xMax])}]
    set east [expr {max([$previous xMin], [$current xMin])}]
    cut_rows [list $west [$current yMin] $east [$current yMax]]
}

# Keep-out
# It sits at the south edge, centred in the gap. Rows are cut round it, it blocks placement,
# and routing blockages close M1 to M5, so the hop over it can use M6 alone below its top.
set before [[lindex $tiles $keepout_after_tile] getBBox]
set after [[lindex $tiles [expr {$keepout_after_tile + 1}]] getBBox]
set middle [expr {([$before xMax] + [$after xMin]) / 2}]
set half [expr {round($keepout_size * $dbu / 2)}]
set keepout [list [expr {$middle - $half}] 0 [expr {$middle + $half}] [expr {2 * $half}]]
create_blockage -region [lmap value $keepout { microns $value }]
foreach layer_name $keepout_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$keepout
}

cut_rows $keepout
puts [format "keep-out (%.3f %.3f) (%.3f %.3f), gap %.3f um" {*}[lmap value $keepout { microns $value }] \
    [microns [expr {[$after xMin] - [$before xMax]}]]]

report_design_area
save_stage floorplan
