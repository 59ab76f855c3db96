ar-top-1: the 1.3 top on its derived die
========================================

Working build of commit d70065a (not a clean checkout), ``make ar-top-final`` on the 1.3 tile of
run ar-tile-3. The die comes from the floorplan stage's two derivations::

   tile outline 53.082 x 83.430 um, 16 tiles
   die height: 180.900 um from the tiles (660 rows), column floor 179.550 um (655 rows)
   die 725.706 x 180.900 um
   keep-out (359.241 0.000) (404.241 45.000), gap 53.094 um

Every memory stands 4.32 um lower than in 1.0's placed top, at the same x and orientation, and
the 256x32 stack ends at 178.08 um, under the core's top at 179.55 um. The floorplan check
(``make ar-top-check-placed``) holds the die to both derivations and the column and ports to 1.0's
placed top moved as placed::

   note: height 180.900 um from the tiles, 179.550 um from the memory column
   ok: die height 180.900 um at or over the column's floor of 179.550 um
   ok: die 725.706 x 180.900 um as derived
   ok: 10 memories in 4 stacks centred on their grid
   ok: 10 memories keep the reference's x and orientation, moved by -4.320 um in y
   ok: 294 source, result and prediction pins as the reference has them, the prediction pins above the column and the west pins in their order

and refuses a die of 179.28 um (``FAIL: die height 179.280 um is below the column's floor of
179.550 um``), the column moved by half the change in height (``FAIL: memories off their derived
places: g_pair[0].u_pair_a.u_macro at y 7.155, derived 6.480``) and a turned tile
(``make ar-top-check-bad``).

Layout
------

::

   Total          8630054       1054952           12.22%             4 /  2 / 239
   Total          8630053       1060689           12.29%             5 /  2 / 225
   figures final: cells 50170, area 93695.9 um2, utilization 72.7%, setup WNS 20.11 ps and TNS 0.0 ps at SS, hold WNS 6.78 ps at FF
   tree ss: tile pins 245.6 to 255.4 ps (spread 9.8, neighbours at most 4.7), tile registers mean 398.8 ps, top registers mean 389.9 ps (-8.8)
   tree ff: tile pins 149.8 to 156.3 ps (spread 6.5, neighbours at most 3.3), tile registers mean 242.7 ps, top registers mean 241.8 ps (-0.9)

The global route overflowed on 239 edges first and 225 after repair (1.2: 95 and 92), on the
smaller die, and detailed routing cleared them. The hold buffers take 595.8 um2, 7.99% of the
top's cell area, against 6.77% in 1.2 and the bar of 8%: the margin is thin. Of the 8,991 hold cells
8,498 stand in the column, on paths between the top's own registers (4,377 register inputs end a
chain of them, 4,468 in 1.2), so the chains are longer than 1.2's rather than more numerous. An
earlier layout of the same top on run ar-tile-2's tile, whose views differ by one inverter's size,
took 6,569 hold cells (5.96%) and 539 tree buffers against 447 here, so the count moves with small
changes of the netlist that synthesis makes from the tile's views. Two trial register trees on this
placement (leaf clusters of up to 20 within 30 um and of up to 12 within 20 um, 730 and 1,047
buffers) left 5,324 and 5,945 hold cells after the tree stage's repair against 5,254 with the stock
tree, so the tree's clustering is not the lever, and the stock tree stays.

The feed points of the IR check were written from this DEF and die (``make ar-bumps``,
``signoff/gpp_top_ar.bumps.toml``).
