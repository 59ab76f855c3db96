# gpp_tile settings of release 1.2 (power recovery), read after settings.tcl

# Floorplan
# The outline is release 1.0's, taken as fixed figures rather than sized from this release's
# netlist, so that the abstract, and with it the top's floorplan, stay as they are (die and core
# boxes in um, from 1.0's floorplan: 975 sites by 312 rows).
set die_area {0 0 55.365 86.964}
set core_area {1.35 1.35 54.0 85.59}

# Placement
# Every input keeps the stock buffer. Without them the inputs' pin capacitance rose from at most
# 1.2 fF to 11.5 fF (the wire to the register and its hold cells), over the 5 fF that the
# neighbour's output budget assumes, the hold cells doubled, and the power was the same to
# 0.01 mW (runs lp-tile-p1 and lp-tile-1).

# Clock tree
# The stock free tree of settings.tcl. A tree built for power (BUFx4 and BUFx8, leaf clusters of
# 30 within 50 um, load ratio 0.8) drew 0.05 mW less at SS but spread the registers' late
# arrivals over 18.5 ps against 8.9 (trial trees on the placed tile), and the routed tile then
# missed the own 40 ps bar on skew inside the level, early to late, at 47.5 ps (run lp-top-1).

# Post-route power recovery
# Cells with at least power_size_setup ps of setup slack at their output and power_size_hold ps of
# hold slack take the next smaller drive on extracted wires, and setup keeps power_setup_margin ps
# for the wires that the round routes again.
set power_recovery 1
set power_size_setup 120
set power_size_hold 15
set power_setup_margin 15
