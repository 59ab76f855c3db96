# gpp_tile global route and timing repair on its wires

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common.tcl]

set clock_tree_built 1
load_stage cts
set_dont_use $place_dont_use
set_wire_rc -clock -layer $clock_wire_layer

# Global route
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -verbose -congestion_report_file $results/grt_congestion.rpt
estimate_parasitics -global_routing
report_figures grt_first
write_guides $results/grt_first.guide

# Repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -verbose -congestion_report_file $results/grt_congestion.rpt
estimate_parasitics -global_routing

guard_hold_cells $hold_area_max
report_clock_latency -clock clk -scenes ss
report_clock_latency -clock clk -scenes ff
report_clock_skew -setup -scenes ss
report_clock_skew -hold -scenes ff
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes ss -fields {slew cap fanout}
report_checks -path_delay min -scenes ff -group_path_count 5 -format end
report_figures grt
write_guides $results/grt.guide

guard_constraints
guard_placement
guard_supplies
guard_spare_cells $spare_clusters $spare_masters $spare_tie
save_stage grt
