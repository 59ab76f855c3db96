vrg-1: releases 2.1 and 3.1
===========================

Working build of commits b8af577 to c9f956a (not a clean checkout). Both releases
build from ``build/vr11/src``, 1.1's sources with ``eco/vr.patch``; 3.1 applies ``eco/t12.patch``
after it (``build/t12v/src``). 2.1 is laid out with 2.0's settings and 3.1 with 3.0's, each with its
release file over them (``GPP_RELEASE=2.1`` or ``3.1``).

Release 2.1
-----------

The tile closed at 888 ps on 2.0's outline and settings, and its LEF equals 2.0's (and 1.0's)
byte for byte::

   CTS-0018 Created 198 clock buffers
   figures final: cells 19341, area 2893.2 um2, utilization 65.2%, setup WNS 25.08 ps and TNS 0.0 ps at SS, hold WNS 4.18 ps at FF
   skew inside the level, early to late          37.51 ps   (at most 40)

The first top, synthesized as 2.0's with no derate on its layout estimate, ended 8.9 ps short on
two endpoints of the builder's full-resolution prefix (``u_builder.u_full.four_q_q[2][16]`` and
``[17]``), after -0.11 ps at placement. With 1.4's 5% derate (``release_14.tcl``, read for 2.1 too)::

   figures place: cells 40988, area 99226.0 um2, utilization 72.2%, setup WNS 18.80 ps and TNS 0.0 ps at SS
   figures final: cells 46428, area 99744.3 um2, utilization 72.5%, setup WNS 13.39 ps and TNS 0.0 ps at SS, hold WNS 7.84 ps at FF
   hold cells: 4946, 339.3 um2, 4.63% of the cell area

Sign-off, in that order, each with ``--record``::

   SIGNOFF PASS gpp_tile_1125v: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=2893.2 ... power_mw=4.3652 period_ns=0.888 setup_slack_ns=0.034033 hold_slack_ns=0.004776
   SIGNOFF PASS gpp_top_1125v: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... cell_area_um2=7322.7 ... power_mw=151.05 period_ns=0.888 setup_slack_ns=0.021427 hold_slack_ns=0.007756

The drop is 0.27% in the tile and 1.58% at the top. The mutants passed (tile 90% of all and 80% of
control, top 93% and 100%); every survivor is one that the bench notes argue (tile 5, 9, 24, 91, 92,
98 and 105, top 0 and 21). ``make g1125v-own-checks`` passed: flat timing of the tile alone (setup
+25.08 ps, hold +7.25 ps, 37.51 ps inside the level at SS), flat timing across the array (setup
+13.47 ps at SS, hold +7.24 ps at FF, 36.04 ps inside a tile, tile pins 10.87 ps apart, top mean
5.42 ps from the tiles'), matched pins, the cell shares (hold buffers 3.23% and 4.63%, SLVT 4.30%
and 2.30% of the cells), outline, scan shift, the four-state check at 0.888 ns, the tile's floorplan
check against 1.0's placed tile, and the equivalence proofs of the placed tile and top, with each
check's refusal of its bad copy.

Release 3.1
-----------

3.0 took 1.1's tile as it stood; 3.1 lays out a new tile with 1.0's settings. Those size the
outline from the netlist at 52%, which gave 55.695 x 87.492 um, over the die-area goal of 4,815
um2 and off the 12-tile top's floorplan, so ``release_31.tcl`` fixes 1.0's outline as 2.0's
settings do. The tile's own flat check then read 41.43 ps inside the level with the stock tree
(215 buffers), against 40. Trial layouts to the final stage gave 38.08 ps with leaf clusters of
up to 30 registers within 40 um (201 buffers) and 38.94 ps with 40 within 50 um (179); the first
is taken, as in 1.4::

   figures final: cells 19247, area 2888.0 um2, utilization 65.1%, setup WNS 35.53 ps and TNS 0.0 ps at SS, hold WNS 6.57 ps at FF
   hold cells: 1666, 110.2 um2, 3.82% of the cell area

The 3.1 tile's LEF equals 1.0's byte for byte. The top, on 3.0's floorplan with the 5% derate::

   figures final: cells 48233, area 80839.3 um2, utilization 70.9%, setup WNS 23.49 ps and TNS 0.0 ps at SS, hold WNS 7.80 ps at FF
   hold cells: 5241, 360.7 um2, 4.70% of the cell area

Sign-off, in that order, each with ``--record``::

   SIGNOFF PASS gpp_tile_t12v: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=2888.0 ... power_mw=5.2096 period_ns=0.952 setup_slack_ns=0.041595 hold_slack_ns=0.00623
   SIGNOFF PASS gpp_top_t12v: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... die_area_um2=1.1615e+05 ... cell_area_um2=7676.7 ... power_mw=142.2 period_ns=0.952 setup_slack_ns=0.031759 hold_slack_ns=0.007461

The tile draws 5.210 mW at tile 2, 3.0's busiest instance (3.0: 5.253 mW). The twelve instances
were measured afterwards on the same layout, with ``make t12v-probes`` at commit a2e5194 (sign-off's
power item alone at each instance, each passing): tiles 0 to 3, which score in both passes, draw
5.072, 5.183, 5.210 and 5.190 mW, and tiles 4 to 11 draw 4.090 to 4.217 mW, 54.05 mW in all, so
tile 2 stays the busiest and charging every tile at its figure overstates the twelve by 8.47 mW. The drop is 0.25% in the tile and 1.32% at the top. The mutants passed
(tile 90% of all and 80% of control, top 93% and 100%); the tile's survivors are those that the bench notes argue
(5, 9, 24, 91, 92, 98 and 105), and the top's are 20 (bit 30 of source-low bank 0's held read
data, in the bench notes) and 13, a test enable held at 1. This record first took mutant 13 for
tile 0's first merge-queue entry's clock gate, from the net's name, left the reason it survives
untraced, and said that the tile bench kills it; the copy of the RTL that failed ``walk`` and
``modes`` had that merge-queue gate held open, which is not the change drawn. Sign-off's line
names the pin: the scan-enable net, which takes the merge-queue gate's name, is held at 1 at the
``SE`` pin of tile 4's unit-weight gate (``u_accumulate.u_gate_unit``). Run vrw-1 traced it: the
array never changes a unit's weights between its first and last rows, so no top input reaches
it, the tile bench's runs pass on it too, and the tile bench's new ``split`` runs kill it. The top draws 142.20 mW with every tile at tile 2's figure (3.0:
142.6). ``make t12v-own-checks`` passed: flat timing of the
tile alone (setup +35.53 ps, hold +6.57 ps, 38.08 ps inside the level at SS), flat timing across
the array (setup +25.54 ps at SS, hold +6.56 ps at FF, 36.47 ps inside a tile, tile pins 8.93 ps
apart, top mean 4.49 ps from the tiles'), matched pins, the cell shares (hold buffers 3.82% and
4.70%, SLVT 2.34% and 2.51% of the cells), outline, scan shift, the four-state check, the tile's
floorplan check against 1.0's placed tile, the top's against the derivative's outline and 1.0's
column, and the equivalence proofs of the placed tile (688 of 688 points) and top (9,073 of 9,073),
with each check's refusal of its bad copy.

The first 3.1 tile, with its outline sized from the netlist, and its top (+12.86 ps) were laid out
before the outline was fixed; the top on the fixed outline's stock-tree tile ended at +2.54 ps.
