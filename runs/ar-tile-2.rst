ar-tile-2: the 1.3 tile's clock tree for power, and the survey of its instances
===============================================================================

Working build of commit c3b1e9b (not a clean checkout). The tile of run ar-tile-1 drew 0.054 mW
more than 1.2 in its clock tree at tile 14, with 233 tree buffers against 194. This run builds the
tree with leaf clusters of up to 40 registers within 50 um and lays the tile out again from its
placement, which is unchanged.

Trial trees
-----------

Each trial built the tree on the placed tile in a scratch session (``clock_tree_synthesis`` with the
stock cells, BUFx4 to BUFx12 with a BUFx12 root, and the options below), read the SDC again with
the placement's wires, and read the clock group of ``report_power`` at SS with the tool's default
activity. The spread is the tree step's own figure for the registers' arrivals by the timer, all
ways and edges, derates included (CTS-0928).

.. table:: Trees on the placed 1.3 tile

   ============================== ======= ========= ========== ============ ==================
   Leaf clusters                  Buffers Area um2  Spread ps  Clock mW SS  Largest slew, ps
   ============================== ======= ========= ========== ============ ==================
   stock (run ar-tile-1)          233     43.74     38.7       1.83         32.9
   up to 24                       224     41.28     (not read) 1.76         (not read)
   up to 30                       218     40.04     (not read) 1.73         (not read)
   within 30 um                   227     42.72     (not read) 1.81         (not read)
   up to 30 within 40 um          213     39.77     (not read) 1.73         (not read)
   up to 35 within 50 um          198     39.05     34.6       1.72         32.4
   up to 40 within 50 um (taken)  181     34.44     35.2       1.64         36.6
   up to 40                       174     33.85     38.9       1.62         36.5
   up to 50 within 50 um          177     32.35     41.6       1.59         42.9
   up to 64 within 50 um          166     30.82     37.5       1.56         52.2
   ============================== ======= ========= ========== ============ ==================

Clusters of up to 40 within 50 um take 10% off the tree's power at SS and also narrow the spread,
which bounds the own 40 ps bar on skew inside the tile. Larger clusters save a little more, but
widen the spread or raise the slew at the registers, so they were not taken.

Layout
------

::

   [INFO CTS-0018]     Created 181 clock buffers.
   figures cts: cells 17609, area 2767.6 um2, utilization 68.0%, setup WNS 46.43 ps, hold WNS 8.00 ps at FF
   Total           532233        184825           34.73%             0 /  0 /  0
   figures grt: cells 17950, area 2790.8 um2, utilization 68.6%, setup WNS 24.64 ps, hold WNS 8.18 ps at FF
   figures final: cells 17950, area 2787.1 um2, utilization 68.5%, setup WNS 27.26 ps, hold WNS 4.50 ps at FF

The hold buffers fell from 1,516 to 1,302 (81.7 um2, 2.93% of the cell area) with the narrower tree.
The congestion maps of this layout's first and final global route are
``doc/images/ar_tile_grt_first.png`` and ``ar_tile_grt.png`` (``make ar-congestion``, summaries
beside them): no gcell of the pin bands or of the row pipeline reaches 0.9 on any layer, and one
gcell of the interior reads 1.07 on M3.

Power at every instance
-----------------------

``make ar-probes`` ran sign-off's power item at each instance. Tiles 0, 1, 6, 7 and 12 to 15 ran on
this layout, and the others on run ar-tile-3's, which differs from it in one inverter's size (the
sign-off run at tile 14 read 2.7591 mW on this layout and 2.7588 mW on that one).

.. table:: The 1.3 tile at each instance of the 16-tile bench, TT (mW)

   ===== ====== ===== ====== ===== ====== ===== ======
   Tile  mW     Tile  mW     Tile  mW     Tile  mW
   ===== ====== ===== ====== ===== ====== ===== ======
   0     2.6769 4     2.7133 8     2.7083 12    2.6881
   1     2.7209 5     2.6803 9     2.7166 13    2.7552
   2     2.7409 6     2.7186 10    2.7128 14    2.7591
   3     2.7391 7     2.7132 11    2.7169 15    2.7406
   ===== ====== ===== ====== ===== ====== ===== ======

Tile 14 is again the busiest, at 2.759 mW against the goal of 2.90, and the configuration keeps it.

Sign-off
--------

The whole tile run at tile 14 failed one item::

   FAIL  electrical   11 of 13 items passed, 74 s
           fail slew/func/SS: 8 pins over; worst rebuffer244/A 0.3207 ns (at most 0.32), rebuffer246/A 0.3207 ns (at most 0.32)
   SIGNOFF FAIL gpp_tile_ar (not signed off): 26 passed; failed: electrical, record

The post-route sizing stage had taken the inverter ``_16153_`` to INVx1, and it drove seven inverters
and buffers of up to x14 that repair had put on its net. The stage checked only the slack bars. The
layout tool's own final report showed the same eight pins at 0.328 ns. The fix is in run ar-tile-3.
The record item failed because the configuration had no row in ``runs/signoff.csv`` yet.
