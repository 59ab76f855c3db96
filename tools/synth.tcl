# gatesyn synthesis of one hardened level
# Words: settings FILE out DIR sources {FILES} [leak_price K] [derate D] [effort E]. The settings
# file is the layout's own, so that design, SDC, flavours, barred cells and threads agree with it;
# where it sets synth_derate or synth_effort, those stand in for the words' defaults.

set args [dict create leak_price 0.3 derate 0.05 effort medium]
source [dict get [dict merge $args $argv] settings]
if {[info exists synth_derate]} { dict set args derate $synth_derate }
if {[info exists synth_effort]} { dict set args effort $synth_effort }
set args [dict merge $args $argv]
set out [dict get $args out]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out

# Libraries
# The first flavour (LVT) sets the units and is the base. SLVT is read too, priced up by
# leak_price below so that it is taken on late paths only.
foreach flavour $vt_flavours {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib]
}
read_lef [list $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef]

# Barred cells
# The list bars DFFHQx4 and the other flops without a scan twin, which the scan swap after the
# floorplan could not replace.
set_dont_use $dont_use
set_tie_cells -per_port

# Registers
# Every register of the RTL stays under its own name and polarity, so that sign-off's register
# check and the equivalence proof can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Layout estimate
# Port budgets count from the registers' mean clock arrival, so the tree's latency must not eat
# into them: with the default estimate the out_ registers all went to SLVT. A derate of 5% on
# top of the SDC's leaves room for what placement loses.
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layout_estimate -figures [list \
    leak_price [dict get $args leak_price] \
    latency 0 \
    derate [dict get $args derate]]

set_thread_count $threads
read_rtl -top $design [dict get $args sources]
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort [dict get $args effort] -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
write_netlist $out/$design.v
