# gpp_top detailed route

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] design.tcl]

load_timed_stage grt

# Antennas
# The kit's LEF has no antenna rules, so this finds nothing. It stays to catch a LEF that
# brings them.
check_antennas

detailed_route -output_drc $results/route_drc.rpt -verbose 1
check_antennas
guard_spare_cells $spare_clusters $spare_masters $spare_tie
save_stage route
