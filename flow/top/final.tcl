# gpp_top fill, checks and timing on extracted wires

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] design.tcl]

load_timed_stage eco

# Fill
filler_placement $fill_cells
global_connect

# Checks
guard_placement
guard_supplies
check_antennas
guard_drc $results/final_drc.rpt
guard_hold_cells $hold_area_max
guard_spare_cells $spare_clusters $spare_masters $spare_tie

# The database is written before extraction, which drops the router's patches.
save_stage final
write_verilog $results/final.v

# Timing on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_port_budgets
report_tree ss 1
report_tree ff 1
report_clock_skew -setup -scenes ss
report_clock_skew -hold -scenes ff
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes ss -fields {slew cap fanout}
report_checks -path_delay max -scenes ss -group_path_count 10 -format end
report_checks -path_delay min -scenes ff -group_path_count 10 -format end
report_figures final
