# gpp_tile 1.1 with one used spare's input put back on its tie net, for the spare-cell check

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. spare_use.tcl]

set database $::env(SPARE_DATABASE)
read_db $database
set block [ord::get_db_block]

set file [open [file join [file dirname $database] spares_used.txt]]
set used [split [string trim [read $file]] \n]
close $file

set inst [$block findInst [lindex $used 0]]
set tie [$block findNet [spare_tie_net $inst]]
foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $tie setDoNotTouch 0
        $iterm connect $tie
        puts "[$inst getName]/[[$iterm getMTerm] getName] is back on [$tie getName]"
        break
    }
}

guard_used_spares $spare_clusters $spare_masters $spare_tie $used
