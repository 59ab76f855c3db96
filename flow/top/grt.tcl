# gpp_top global route and timing repair on its wires

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] design.tcl]

load_timed_stage cts
set_wire_rc -clock -layer $clock_wire_layer

# Global route
# M7 is the only layer over the tiles, and the keep-out's blockages close M1 to M5 above it.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -verbose -congestion_report_file $results/grt_congestion.rpt
estimate_parasitics -global_routing
read_port_budgets
report_checks -path_delay max -scenes ss -group_path_count 10 -format end
report_checks -path_delay min -scenes ff -group_path_count 20 -format end
report_figures grt_first

# Repair on the global routes
# Cells are only sized and buffered, as at placement. The nets were repaired for slew and load
# at placement, and a second round here would buffer every hop between tiles, whose channels
# hold no rows.
global_route -start_incremental
repair_timing -setup -skip_pin_swap -sequence {size buffer} -setup_margin $route_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -verbose -congestion_report_file $results/grt_congestion.rpt
estimate_parasitics -global_routing
read_port_budgets

guard_hold_cells $hold_area_max
report_tree ss
report_tree ff
report_clock_skew -setup -scenes ss
report_clock_skew -hold -scenes ff
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes ss -fields {slew cap fanout}
report_checks -path_delay max -scenes ss -group_path_count 10 -format end
report_checks -path_delay min -scenes ff -group_path_count 10 -format end
report_figures grt

guard_placement
guard_supplies
guard_spare_cells $spare_clusters $spare_masters $spare_tie
save_stage grt
