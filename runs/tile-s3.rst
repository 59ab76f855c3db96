tile-s3: the tile with spare cells and the ECO stage
====================================================

The tile flow now places 19 spare clusters after global placement (171 cells, 16.9 um2) and runs the post-route ECO stage between routing and the final stage. The ECO stage examined the routed tile, found no miss and passed it on unchanged (run eco-1 shows a forced round). The whole tile was rebuilt with ``make tile-final tile-views tile-gds`` from the spare-cell commit onwards and signed off with ``--record``, which renewed the tile's rows of ``runs/signoff.csv``.

::

   figures: synth_cells=15330 die_area_um2=4814.8 core_area_um2=4435.2 cell_area_um2=2858.5 wire_length_um=1.1332e+05
   power_mw=4.1195 period_ns=0.952 setup_slack_ns=0.047397 hold_slack_ns=0.006289 timed_endpoints=15584
   SIGNOFF PASS gpp_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. table::

   ============================ ============ ============
   Figure                       tile-s2      tile-s3
   ============================ ============ ============
   Setup slack, SS              +47.2 ps     +47.4 ps
   Hold slack, FF               +4.9 ps      +6.3 ps
   Cells, routed                18,545       18,871
   Cell area                    2,833 um2    2,858 um2
   Die area (goal 4,815 um2)    4,814.8 um2  4,814.8 um2
   IR drop (0.8%)               0.26%        0.20%
   Clock skew                   10.2 ps      11.0 ps
   Power, workload at TT        4.06 mW      4.12 mW
   DRC violations               0            0
   Mutants caught, all/control  90% / 80%    93.3% / 80%
   ============================ ============ ============

The outline goal, newly in the limits, passed at 4,814.8 um2. The spare cells add 171 cells and 16.9 um2, the rest of the growth is repair on a slightly different placement. The whole run took 5.6 minutes at ``-j 8``. A first whole run of the same layout, before the constraint guard was changed in the shared flow procedures, gave the same figures; the rebuild after that change gave a byte-identical DEF and netlist. DRC ran on the deck's default windows, and LVS traced metal to the cells' pins only, since the kit has no LVS deck.
