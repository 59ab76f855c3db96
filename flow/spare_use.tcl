# Spare cells after a metal-only change
# The unused spares must stay as they were fixed, and every used one must drive the function:
# each input on a signal net of the design, never its cluster's tie net, and the output on a net
# that a cell reads.
proc spare_tie_net {inst} {
    regexp {^spare_(\d+)_} [$inst getName] -> cluster
    return spare_${cluster}_low
}

proc guard_used_spares {clusters masters tie_master used} {
    set block [ord::get_db_block]
    set faults {}
    set cells [spare_cells]
    set expected [expr {$clusters * ([llength $masters] + 1)}]
    if {[llength $cells] != $expected} {
        lappend faults "[llength $cells] spare cells, not $expected"
    }
    foreach name $used {
        if {[$block findInst $name] eq "NULL"} {
            lappend faults "used spare $name is missing"
        }
    }

    set count 0
    foreach inst $cells {
        set name [$inst getName]
        regexp {^spare_(\d+)_(\w+)$} $name -> cluster slot
        set wanted [expr {$slot eq "tie" ? $tie_master : [lindex $masters $slot]}]
        if {[[$inst getMaster] getName] ne $wanted} {
            lappend faults "$name is a [[$inst getMaster] getName], not $wanted"
        }
        if {![$inst isFixed]} {
            lappend faults "$name is not fixed"
        }
        set tie [spare_tie_net $inst]

        if {$name ni $used} {
            if {![$inst isDoNotTouch]} {
                lappend faults "$name is unused and not dont_touch"
            }
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getName] ne $tie} {
                    lappend faults "$name/[[$iterm getMTerm] getName] is unused and not tied"
                }
            }
            continue
        }

        incr count
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal]} {
                if {$net eq "NULL"} {
                    lappend faults "$name/$pin is open"
                } elseif {[string match spare_*_low [$net getName]]} {
                    lappend faults "$name/$pin is used but still on [$net getName]"
                }
            } elseif {[$iterm isOutputSignal]} {
                set loads 0
                if {$net ne "NULL"} {
                    foreach other [$net getITerms] {
                        if {[$other isInputSignal]} { incr loads }
                    }
                }
                if {$loads == 0} {
                    lappend faults "$name/$pin drives nothing"
                }
            }
        }
    }
    puts "spare cells: [llength $cells], $count used, [expr {[llength $cells] - $count}] held"
    if {[llength $faults]} {
        error "[llength $faults] spare cell faults: [lrange $faults 0 9]"
    }
}
