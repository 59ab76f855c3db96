lp-tile-3: release 1.2's tile with the stock tree and the corrected sizing stage
================================================================================

Working build of commit 023886b (not a clean checkout). The tile was laid out again from its
placement (unchanged from run lp-tile-2) with two changes, each at the cause of a miss of run
lp-top-1:

- The free tree is the stock one of 1.x. The own flat check had read 47.5 ps of skew inside the
  level, early to late, against the 40 ps bar.
- ``size_down`` takes a smaller drive only where none of the smaller cell's inputs has a larger
  capacitance, and takes back the swaps on the cells that drive a failing path's cells.

Trial trees
-----------

Each trial built the tree on the placed tile in a scratch session (``clock_tree_synthesis`` with
the options below, then the SDC and placement wires), and read the registers' late arrivals at SS
and the clock group of ``report_power`` at SS with the tool's default activity. The buffer count
takes every tree buffer, the gated branches' too.

.. table:: Trees on the placed 1.2 tile

   ============================================== ======= ========= ============ ============
   Options                                        Buffers Area, um2 Late spread  Clock group
   ============================================== ======= ========= ============ ============
   Stock: BUFx4 to BUFx12, BUFx12 root            194     37.12     8.9 ps       1.68 mW
   BUFx4 and BUFx8, BUFx8 root, clusters of 30    246     35.60     18.5 ps      1.63 mW
   in 50 um, load ratio 0.8 (run lp-tile-2)
   BUFx4 and BUFx8, BUFx8 root                    274     42.84     13.9 ps      (not read)
   BUFx4 and BUFx8, BUFx8 root, clusters of 20    267     38.99     9.4 ps       1.68 mW
   in 30 um
   Stock cells, clusters of 20 in 30 um           249     44.40     9.3 ps       1.79 mW
   ============================================== ======= ========= ============ ============

The power tree's 0.05 mW came only with twice the spread; every tree with the stock spread drew
the stock tree's power or more. The trial spread matched the routed one (18.5 against 19.7 ps in
run lp-top-1's flat check), so the stock tree was taken.

Sizing
------

With the stock tree the ECO stage's ``size_down`` first took setup from +23.10 to -0.76 ps at SS
and took back 65 swaps without moving it. The worst path held no swapped cell: its flop's QN delay
rose from 76.8 to 80.9 ps and three adders' from 36.0 to 42.9, 48.8 to 54.8 and 51.2 to 52.0 ps,
because 183 of the 396 swaps were XOR2x2 to XOR2x1 and XNOR2x2 to XNOR2x1, whose inputs load
their drivers with 1.47 fF against 0.80 to 0.94 fF (Liberty at TT). ``smaller_masters`` now
keeps a pair only where no input of the smaller cell has more capacitance (49 pairs), and the
take-back looks two levels into the drivers of a failing path's cells. The stage then took 193
cells to a smaller drive, with setup at +19.63 ps and hold unchanged at +6.97 ps.

A scratch session on the routed tile read ``report_power`` at SS (input activity 0.1) before and
after ``size_down`` with bars of 120, 80 and 50 ps of setup slack (193, 260 and 235 cells kept):
the total was 32.1 mW to three figures each time. Sizing is not a power lever in this tile.

Flow and sign-off
-----------------

::

   figures cts: cells 18654, area 2865.0 um2, utilization 64.6%, setup WNS 22.63 ps, hold WNS 7.90 ps
   figures final: cells 19028, area 2879.9 um2, utilization 65.0%, setup WNS 21.41 ps, hold WNS 6.99 ps

   SIGNOFF PASS gpp_tile_lp: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: power_mw=2.8945 setup_slack_ns=0.028443 hold_slack_ns=0.006846 cell_area_um2=2879.9
            die_area_um2=4814.8 bench_cycles_per_ctu=7168

Own checks on this tile (``make lp-checks``, this build)::

   flat timing of gpp_tile at ss: setup WNS between registers 21.41 ps; register skew 10.79 ps;
       skew inside the level, early to late 37.67 ps (at most 40)
   flat timing of gpp_tile at ff: hold WNS between registers 6.99 ps; skew inside the level 25.15 ps
   hold buffers: 1759, 124.0 um2, 4.31% of the cell area (at most 8.0%)
   SLVT: 391 cells, 2.05% of the cells (at most 25.0%)
   utilization 64.93%; scan chains 0 and 1: 1794 flops each, both shift

The placed tile's equivalence proof (``make lp-tile-equivalence``): 700 of 700 compare points
equal.

Power by class and unit
-----------------------

``scripts/power_table.py`` on the sign-off run's instance table, against 1.1 at the same
instance (run lp-base-1):

::

   class                        cells     mW    share  before mW  change mW
   registers                     3588  1.381   47.7 %      1.534     -0.153
   clock gates                     30  0.071    2.4 %      0.057     +0.014
   clock tree                     194  0.659   22.8 %      0.748     -0.089
   input port buffers             613  0.043    1.5 %      0.105     -0.062
   output port buffers            612  0.100    3.5 %      0.100     +0.000
   hold buffers                  1759  0.041    1.4 %      0.032     +0.009
   other buffers and inverters   4075  0.218    7.5 %      0.160     +0.058
   logic                         8157  0.352   12.2 %      0.356     -0.004
   leakage                             0.028    1.0 %      0.029     -0.000
   total                        19028  2.894  100.0 %      3.120     -0.226

   unit          cells     mW    share  before mW  change mW
   row pipeline   1772  0.518   17.9 %      0.615     -0.097
   u_score        7367  0.515   17.8 %      0.522     -0.007
   out stage      2035  0.397   13.7 %      0.392     +0.006
   u_accumulate   2866  0.350   12.1 %      0.344     +0.006
   u_crossing     1702  0.151    5.2 %      0.147     +0.004
   u_merge        1373  0.077    2.7 %      0.075     +0.002
   in stage        326  0.030    1.0 %      0.130     -0.100
   clock tree      194  0.659   22.8 %      0.748     -0.089
   ports          1222  0.169    5.8 %      0.119     +0.050
   no endpoint     171  0.000    0.0 %      0.000     +0.000
   leakage              0.028    1.0 %      0.029     -0.000
   total         19028  2.894  100.0 %      3.120     -0.226

The tile passes its 2.90 mW goal by 0.006 mW. The stock tree costs about 0.05 mW against run
lp-tile-2's 2.841 mW; the margin is thin and is listed as a weakness.

The tile's drop
---------------

``scripts/ir_trace.py`` on sign-off's drop and power items of 1.1's tile (tile bench, run rel-5),
3.0's tile (the same layout at tile 2 of the 12-tile bench, run rel-5) and this run:

::

   radius 5.0 um around the worst point
   first mV: the drop at the first run's worst cell of that net, where the cell exists
   run            net   power mW  worst mV  worst %  mean mV  mW within  clock  first mV  worst cell (x, y um)
   1.1            VDD      4.121     1.384   0.1977    0.383     0.2669  12.0%         -  clkbuf_leaf_25_clk (3.73, 39.42)
   1.1            VSS      4.121     1.300   0.1857    0.382     0.2231   9.5%         -  clkbuf_leaf_26_clk (3.40, 35.91)
   3.0            VDD      5.253     1.423   0.2033    0.462     0.1158  17.0%     0.930  _16265_ (53.65, 15.66)
   3.0            VSS      5.253     1.320   0.1886    0.469     0.1221  61.0%     0.850  clkbuf_leaf_4_clk (8.91, 19.71)
   1.2            VDD      2.894     0.995   0.1421    0.267     0.1234  47.7%     0.389  clkbuf_2_2__f_clk (27.16, 25.38)
   1.2            VSS      2.894     1.165   0.1664    0.271     0.0638  55.7%     0.397  clkbuf_leaf_0_clk (25.87, 48.87)

The power-weighted mean drop follows the power: 0.383, 0.462 and 0.267 mV for 4.12, 5.25 and 2.89
mW (ratios 1.21 and 0.70 against 1.27 and 0.70). The worst drop is a local peak of a few
microns, and its place moves with the workload. In the tile bench it lies at the west edge by the
input buffers (1.38 mV), since that bench drives random values on the inputs in idle cycles; in
the array those inputs are quiet, the same cell drops only 0.93 mV, and the peak moves to the
east edge (1.42 mV). So 3.0's 27% more power raised the worst drop by 3% only: the total rose in
cells far from the peak. In 1.2 the peaks lie beside clock buffers, whose current is the same in
every workload and which draw about half of the power within 5 um of the peak; the worst drop of
either net fell by 16% (1.165 mV on VSS against 1.384 mV on VDD) for 30% less power.
