eco1-1: the sliver rule as a metal-only ECO on the 1.0 tile
===========================================================

Release 1.1 scores a mode 0 when either side holds fewer than an eighth of the grid's points. The RTL change (``eco/eco1.patch``) forms the test in ``tile_score`` from the stage-1 count registers and joins it into the flag's stage-2 register, ``u_score.g_tag[2].empty_q``. The ECO stage, ``flow/tile/eco1.tcl``, builds the same logic from spare cells of 1.0's final tile. It finds the ten count bits (bits 3 to 7 of ``count_a1`` and ``count_b1``, read inverted from each scan flop's ``QN``) and the flag register by name, takes the three spare clusters nearest the pins each group of gates reads, and rewires eleven gates:

::

   eco1: group flag takes spare cluster 7, 8.7 um from its pins
   eco1: group side_a takes spare cluster 8, 5.0 um from its pins
   eco1: group side_b takes spare cluster 12, 3.6 um from its pins
   eco1: u_score.g_tag\[2\].empty_q$_DFF_P_/D moves from _16046_ to sliver_flag
   eco1: 11 spares used, 25 nets to route again
   DRC markers: 0
   spare cells: 171, 11 used, 160 held

.. table:: Spares used

   ======= ================ ======================================== ===================
   Cluster Place (um)       Gates                                    Function
   ======= ================ ======================================== ===================
   8       (27.81, 44.01)   NAND2, NOR2, AO22, OAI21, AOI21          side ``a`` a sliver
   12      (30.24, 35.37)   NAND2, NOR2, AO22, OAI21                 side ``b`` a sliver
   7       (24.14, 15.12)   NOR2, OAI21                              flag input
   ======= ================ ======================================== ===================

The gate mapping was checked against the RTL's expression over every value of the two count registers and the old flag (131,072 cases) before the stage was written, and the equivalence checker then proved the 1.1 netlist equal to the resynthesized patched RTL (``make eco1-equivalence``). The same proof against the 1.0 RTL fails, at ``out_list_data[55]``. Every used spare keeps its place and is fixed. Only its dont_touch is cleared, and each cluster's tie net is opened only while a used input leaves it. The used-spare check (``flow/spare_use.tcl``) holds the 160 unused spares to their ties and checks that every used one reads signal nets and drives a load. ``make eco1-spares-bad`` puts ``spare_8_2/A`` back on ``spare_8_low`` in a copy, and the check refuses it.

The stage destroyed the wires of 25 nets: the eleven new outputs, the ten count bits, the flag's old input ``_16046_`` (which now feeds the NOR2 of cluster 7) and the tie nets of the three clusters. Global routing took 0.2 s and detailed routing 0.6 s, with three violations in the first pass and none after the second. To clear them the router also moved the wires of four neighbours (``_11098_``, ``_11242_``, ``_11318_`` and the scan-enable net ``net218``), so sign-off's frozen check counts 29 rerouted nets. Its ECO goal is set to that count. The power grid, the placement, the fill and every cell are unchanged, and the tile's LEF abstract is byte for byte 1.0's (``make eco1-lef-compare``).

.. table:: Before and after

   ==================================== ============= =============
   Figure                               1.0 (tile-s3) 1.1 (eco1-1)
   ==================================== ============= =============
   Setup WNS at SS, layout tool         +35.92 ps     +35.90 ps
   Hold WNS at FF, layout tool          +5.02 ps      +5.00 ps
   Setup WNS at SS, sign-off            +47.40 ps     +47.37 ps
   Hold WNS at FF, sign-off             +6.29 ps      +6.29 ps
   Sliver path setup / hold, layout     n/a           +522.7 / +30.7 ps
   Router DRC markers, sign-off DRC     0, 0          0, 0
   Cells added, removed, resized, moved n/a           0, 0, 0, 0
   Nets rerouted (sign-off frozen)      n/a           29
   Tile power, workload at TT           4.119 mW      4.121 mW
   Flat setup / hold, reg to reg (sta)  +27.7 / +6.4  +27.65 / +6.39 ps
   ==================================== ============= =============

Sign-off of the 1.1 tile (``signoff/gpp_tile_eco1.toml``) passed every check but the record on its first run, which had no row yet for the new configuration. The run with ``--record`` wrote the row, and the next whole run gave ``SIGNOFF PASS gpp_tile_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults``. The frozen check passed its seven items (ports, clock tree, placement, base layers, pins, pin order, outline), and the goals hold the counts above. The metal-only change closed timing by a wide margin, so the all-layer fallback was not needed and was not run.

The project's own checks ran on 1.1 with the 1.0 top (``make eco1-checks``, 7.4 minutes): flat timing across the array at SS and FF in OpenSTA with the 1.1 tile netlist and parasitics, skew (27.5 ps SS, 32.3 ps FF), matched pins, cell shares, outline and the scan shift through every chain, each with its refused bad copy. The four-state check and the 12-tile simulation ran on the patched sources, the latter with the sliver case after the masked one.

The top with the 1.1 tiles (run top-e1)
---------------------------------------

The top's own layout is 1.0's. ``make eco1-top-gds`` writes it to ``build/eco1/flow_top/final.def`` with one first comment line that names the release, because sign-off refuses a frozen start that is byte for byte the final layout (``frozen.start is the final layout itself``), and merges it into a GDS with the 1.1 tile. ``signoff/gpp_top_eco1.toml`` freezes ports, netlist, clock tree, logic, placement, base layers, pins, pin order, outline and every layer from M1 to M9, and holds every ECO count at 0. Commit 9c3fd45, ``signoff run signoff/gpp_top_eco1.toml -j 12 --record``, after a passing whole run of the 1.1 tile on the same tile GDS, 20.8 minutes:

::

   PASS  frozen       26 of 26 items passed, 225 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: bench_cycles_per_ctu=7168 synth_cells=34706 die_area_um2=1.4001e+05 cell_area_um2=7221.8
            power_mw=143.59 period_ns=0.952 setup_slack_ns=0.032644 hold_slack_ns=0.007384
   SIGNOFF PASS gpp_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup (+32.6 ps) and hold (+7.4 ps) are 1.0's. Power rose from 143.57 to 143.59 mW, from the tiles' sliver gates and the 1.1 workload. The first attempt failed its power check because the configuration named the workload run by its plusargs, which the 1.1 runs extend with their cases folder. The common part now takes the run named workload by default. A top run made after a failing tile run charges the tiles 0 W without a note, so the tile's whole run must pass on the GDS that the top reads, and ``make signoff`` keeps that order.
