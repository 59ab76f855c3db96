# gpp_top Liberty model of the routed layout at one corner (VIEW_CORNER) into VIEW_DIR

set corners [list $::env(VIEW_CORNER)]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common.tcl]

# The view SDC has no set_driving_cell, since the model would count the clock port's driver
# into every arc and the chip adds its own.
set sdc_file $::env(VIEW_SDC)
set views $::env(VIEW_DIR)
set corner [lindex $corners 0]

# Memories and tiles at this corner alone
# The layout stages read both corners through design.tcl, which would give the fast model the
# slow clock-to-output, so the views are read here.
foreach master $memory_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
}
read_liberty -corner $corner [dict get $tile_libs $corner]

# The tile models warn about pins that switch together on their first timing update, which
# runs here ahead of the SDC and its guard on warnings.
read_db $results/final.odb
report_worst_slack -max
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# The port budgets take their reference register once the wires are extracted. A second read
# redefines the clock with a warning, so the guard is left out.
read_sdc $sdc_file
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

file mkdir $views
write_timing_model -corner $corner -library_name ${design}_$corner $views/${design}_$corner.lib
