eco-1: forced rounds of the post-route ECO stage
================================================

The ECO stage (``flow/tile/eco.tcl``) reads the routed tile, the SPEF that ``scripts/write_spef.tcl`` extracts from it, and the tile's SDC, then repairs only where setup at SS, hold at FF or the slew, capacitance and fanout limits miss. On the layout of tile-s3 it found nothing to repair and copied the routed database unchanged:

::

   eco examined: 19809 cells, 20688 nets, setup WNS 36.05 ps at SS, hold WNS 5.03 ps at FF, no slew, capacitance or fanout violation
   eco needs: design 0 setup 0 hold 0
   eco: nothing to repair, eco is route unchanged

The top's stage on top-s3 also found nothing. So that the repair path is not left untried, the stage ran once at each level on a copy of the routed database with the hold target raised from 0 to 12 ps (``ECO_HOLD_TARGET=12``), which turns every endpoint under 12 ps into a miss. The round inserted hold buffers, locked the other cells while they were legalized, and routed again only the nets whose pins changed. The final stage then ran on its output as usual. The tile's log:

::

   eco needs: design 0 setup 0 hold 1
   eco changed: 375 cells new, resized or moved, 0 removed, 750 nets to route again
   hold cells: 1821, 113.2 um2, 3.94% of the cell area
   spare cells: 171, 16.9 um2
   DRC markers: 0

.. table::

   ========================== ============ ============ ============ ============
   Figure, layout tool        Tile routed  Tile after   Top routed   Top after
   ========================== ============ ============ ============ ============
   Cells new, resized, moved  n/a          375          n/a          1,916
   Nets routed again          n/a          750          n/a          3,820
   Cells                      18,871       19,191       45,669       47,573
   Setup WNS at SS            +35.9 ps     +37.0 ps     +27.7 ps     +27.5 ps
   Hold WNS at FF             +5.0 ps      +8.7 ps      +7.8 ps      +12.5 ps
   Router DRC markers         0            0            0            0
   Spare cells, all in place  171          171          387          387
   ========================== ============ ============ ============ ============

The tile's round and its final stage took 4 s and 3 s, the top's 13 s and 11 s. The top's forced round was run with the tile views of tile-s3. Neither forced output was signed off, and neither is part of a release.
