# gpp_tile release 1.1: the sliver test on spare cells, a metal-only change of the 1.0 layout

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. spare_use.tcl]

set clock_tree_built 1
load_stage start
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Inputs by name
# Registers keep their RTL names and polarity, and every flop is a scan flop with QN alone, so
# bit i of a count register gives its inverse.
proc inverted_bit {register bit} {
    set inst [[ord::get_db_block] findInst "u_score.${register}\[$bit\]\$_DFF_P_"]
    if {$inst eq "NULL"} {
        error "no register u_score.$register\[$bit\]"
    }
    set output [$inst findITerm QN]
    if {$output eq "NULL" || [$inst findITerm Q] ne "NULL"} {
        error "u_score.$register\[$bit\] is a [[$inst getMaster] getName], not a flop with QN alone"
    }
    return [$output getNet]
}

foreach side {a b} {
    foreach bit {3 4 5 6 7} {
        set count_$side$bit [inverted_bit count_${side}1 $bit]
    }
}

set flag [$block findInst {u_score.g_tag[2].empty_q$_DFF_P_}]
if {$flag eq "NULL"} {
    error "no stage-2 flag register"
}
set flag_input [$flag findITerm D]
set carried [$flag_input getNet]

proc centre {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [$inst getLocation] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "[$net getName] has no driver"
}

# Gates
# Each side is a sliver when count < 8, count < 16 with the other count at 64 or more, or count
# < 32 with the other at 192 or more. In the inverted bits, for side a against side b:
#   high_b = NAND2(b7', b6')                     other count at 64 or more
#   top_b = NOR2(b7', b6')                       other count at 192 or more
#   middle_a = AO22(a4', a3', a4', high_b)
#   short_a = OAI21(middle_a, top_b, a5')        low when count_a1 < 32 and the rest holds
#   a = AOI21(short_a, short_a, high_a)          the same with count_a1 < 64, so side a is a sliver
# The flag's input becomes carried | a | b, with keep = NOR2(carried, a) and b the inverse of
# short_b | high_b, so flag = OAI21(short_b, high_b, keep). Each output net is named sliver_<gate>.
set gates {
    side_a high_b   NAND2 {b7 b6}
    side_a top_b    NOR2  {b7 b6}
    side_a middle_a AO22  {a4 a3 a4 high_b}
    side_a short_a  OAI21 {middle_a top_b a5}
    side_a a        AOI21 {short_a short_a high_a}
    side_b high_a   NAND2 {a7 a6}
    side_b top_a    NOR2  {a7 a6}
    side_b middle_b AO22  {b4 b3 b4 high_a}
    side_b short_b  OAI21 {middle_b top_a b5}
    flag   keep     NOR2  {carried a}
    flag   flag     OAI21 {short_b high_b keep}
}

set nets [dict create carried $carried]
foreach side {a b} {
    foreach bit {3 4 5 6 7} {
        dict set nets $side$bit [set count_$side$bit]
    }
}

# Clusters
# Each group takes the nearest cluster to the pins that it reads, the flag's group first.
proc group_pins {group nets flag_input} {
    set pins {}
    switch $group {
        flag   { return [list [$flag_input getInst]] }
        side_a { set names {a3 a4 a5 a7 a6 b7 b6} }
        side_b { set names {b3 b4 b5 b7 b6 a7 a6} }
    }
    foreach name $names {
        lappend pins [driver [dict get $nets $name]]
    }
    return $pins
}

set taken {}
set cluster_of [dict create]
foreach group {flag side_a side_b} {
    lassign [centre [group_pins $group $nets $flag_input]] gx gy
    set best ""
    foreach inst [spare_cells] {
        if {![regexp {^spare_(\d+)_tie$} [$inst getName] -> cluster] || $cluster in $taken} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $gx) + abs($y - $gy)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $cluster
            set best_distance $distance
        }
    }
    lappend taken $best
    dict set cluster_of $group $best
    puts [format "eco1: group %s takes spare cluster %d, %.1f um from its pins" \
        $group $best [expr {$best_distance / double($units)}]]
}

proc spare_of {cluster kind} {
    foreach inst [spare_cells] {
        if {[regexp "^spare_${cluster}_\\d+\$" [$inst getName]] &&
                [string match ${kind}x* [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    error "spare cluster $cluster has no $kind"
}

# Rewiring
# Only the used spares lose their protection, and they stay fixed in place. A tie net is opened
# only while a used spare's input leaves it.
global_route -start_incremental

set used {}
set touched [dict create [$carried getName] $carried]
foreach {group name kind inputs} $gates {
    set inst [spare_of [dict get $cluster_of $group] $kind]
    $inst setDoNotTouch 0
    lappend used [$inst getName]
    set tie [$block findNet [spare_tie_net $inst]]
    dict set touched [$tie getName] $tie

    set output [odb::dbNet_create $block sliver_$name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
    dict set nets $name $output
    dict set touched [$output getName] $output
}

set input_pins {NAND2 {A B} NOR2 {A B} AOI21 {A1 A2 B} OAI21 {A1 A2 B} AO22 {A1 A2 B1 B2}}
foreach {group name kind inputs} $gates {
    set inst [spare_of [dict get $cluster_of $group] $kind]
    set tie [$block findNet [spare_tie_net $inst]]
    foreach pin [dict get $input_pins $kind] input $inputs {
        set iterm [$inst findITerm $pin]
        set net [dict get $nets $input]
        $tie setDoNotTouch 0
        $iterm disconnect
        $tie setDoNotTouch 1
        $iterm connect $net
        dict set touched [$net getName] $net
    }
    puts "eco1: [$inst getName] ([[$inst getMaster] getName]) drives sliver_$name from $inputs"
}

$flag_input disconnect
$flag_input connect [dict get $nets flag]
puts "eco1: [$flag getName]/D moves from [$carried getName] to sliver_flag"

# Routing
# Only the touched nets lose their wires and are routed again.
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco1: [llength $used] spares used, [dict size $touched] nets to route again:\
    [lsort [dict keys $touched]]"
global_route -end_incremental -verbose
detailed_route -output_drc $results/final_drc.rpt -verbose 1
global_connect

# Checks
guard_placement
guard_supplies
check_antennas
drt::check_drc -output_file $results/final_drc.rpt
set markers 0
if {[file exists $results/final_drc.rpt]} {
    set file [open $results/final_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
puts "DRC markers: $markers"
if {$markers > 0} {
    error "$markers DRC markers in $results/final_drc.rpt"
}
guard_hold_cells $hold_area_max
guard_constraints
guard_used_spares $spare_clusters $spare_masters $spare_tie $used

set file [open $results/spares_used.txt w]
puts $file [join $used \n]
close $file
save_stage final
write_verilog $results/final.v

# Timing on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_clock_skew -setup -scenes ss
report_clock_skew -hold -scenes ff
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes ss -fields {slew cap fanout}
report_checks -path_delay min -scenes ff -group_path_count 5 -format end
foreach name {flag keep a short_b} {
    report_checks -through [[dict get $nets $name] getName] -path_delay max -scenes ss -format end
    report_checks -through [[dict get $nets $name] getName] -path_delay min -scenes ff -format end
}
report_figures eco1
