# gpp_tile settings of release 1.3 (area recovery), read after settings.tcl and release_12.tcl

# Synthesis
# The high effort spends the logic's slack on area: 2,262 um2 of synthesized cells against 2,309
# at the default effort, both meeting 952 ps by the estimate with the same 5% derate.
set synth_effort high

# Floorplan
# The outline is derived in whole sites and rows: 933 sites by 299 rows of the kit's site
# (0.054 x 0.27 um) with 1.0's margin. One site or one row more breaks the die-area goal, and
# fewer rows make the top too short for its memory column.
set core_sites 933
set core_rows 299
set core_area [list $core_margin $core_margin \
    [format %.3f [expr {$core_margin + $core_sites * 0.054}]] \
    [format %.3f [expr {$core_margin + $core_rows * 0.27}]]]
set die_area [list 0 0 [format %.3f [expr {$core_sites * 0.054 + 2 * $core_margin}]] \
    [format %.3f [expr {$core_rows * 0.27 + 2 * $core_margin}]]]

# Placement
# Global placement measured the cells at 63.4% of the free area (GPL-1004 on the 933 x 299
# outline), so the target density stands a few points above it.
set place_density 0.67

# Clock tree
# On the denser 1.3 placement the stock tree took 233 buffers (194 on 1.2's), and the first routed
# tile drew 0.054 mW more in its clock tree at tile 14, over the power goal at 2.914 mW. Leaf
# clusters of up to 40 registers within 50 um give 181 buffers, 10% less clock power at SS and
# the registers 35.2 ps apart by the timer against 38.7 (trial trees on the placed tile).
set clock_tree_options {-sink_clustering_size 40 -sink_clustering_max_diameter 50}
