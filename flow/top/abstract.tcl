# gpp_top LEF abstract of the routed layout into VIEW_DIR

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common.tcl]

set views $::env(VIEW_DIR)
read_db $results/final.odb

# The routed shapes are kept as obstructions, so the chip can see the free tracks, and the
# supply pins on M9 come out as pins of their own.
file mkdir $views
write_abstract_lef $views/$design.lef
