# gpp_tile detailed route

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common.tcl]

set clock_tree_built 1
load_stage grt

# Antennas
# The kit's LEF has no antenna rules and no diode cell, so the check finds nothing and there is
# nothing to repair with. It stays in the flow to catch a LEF that brings them.
check_antennas

# Detailed route
detailed_route -output_drc $results/route_drc.rpt -verbose 1
check_antennas
guard_spare_cells $spare_clusters $spare_masters $spare_tie
save_stage route
