# gpp_top settings of release 1.3 (area recovery), read after settings.tcl and release_12.tcl

# Floorplan
# The die follows the 1.3 tile: 725.7 um wide, and 180.9 um tall from the tiles, just over the
# memory column's floor of 179.55 um (655 rows). The column keeps its stacks, channels and strip.

# Power grid
# As release 3.0: one more M5 pair just inside the checker channel's west row edge, this far (um)
# east of the halo
set edge_strap_inset 0.25
