top-s3: the top with spare cells, the ECO stage and a denser M8
===============================================================

Commit 4c24b81, the top rebuilt from synthesis with ``make top-final top-gds`` on the tile of tile-s3, then ``signoff run signoff/gpp_top.toml -j 8 --record``, 29.5 minutes.

::

   PASS  ir           2 of 2 items passed, 924 s
   PASS  mutants      2 of 2 items passed, 1364 s
   PASS  slack        36 of 36 items passed, 250 s
   figures: bench_cycles_per_ctu=7168 synth_cells=34706 die_area_um2=1.4001e+05 core_area_um2=1.375e+05
            cell_area_um2=7221.8 power_mw=143.57 period_ns=0.952 setup_slack_ns=0.032644 hold_slack_ns=0.007384
   SIGNOFF PASS gpp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top now carries 43 spare clusters (387 cells, 38.2 um2), and the post-route ECO stage examined the routed top and found nothing to repair (setup +27.7 ps and hold +7.8 ps on its extraction, no limit violation). The placement stage now runs the constraint, placement and supply guards of the tile. The constraint guard stopped the first build on the asynchronous reset, which ``set_max_delay`` bounds and ``check_setup`` counts as unconstrained, and the settings now list that pair as a known gap. The outline goal, newly in the limits, passed at 140,005 um2 against 140,006.

IR drop
-------

top-r2 had left the static drop at 2.05%, with its worst near the north-west corner of the column (``clk_memory_5`` and the checker's rows at y = 162 to 179 um), where the M5-to-M8 stacks are few and the bumps end 16 um short of the die's edge. A stack under an M8 strap can hold no more than eight rows of cuts, because its M6 landing is limited to 640 nm across, so more current per stack was not available. We doubled the number of stacks instead: M8 straps of 1.2 um at a 5.4 um pitch in place of 1.6 um at 10.8 um, which puts a VDD and a VSS stack on every M5 strap every 5.4 um. pdngen refused 1.6 um straps at that pitch (the pair needs at least 6.4 um). M8 carries no signals, so the only cost is the stacks' M6 and M7 landings in the column.

.. table::

   ==================== ============ ============== ============
   Figure               top-s2       spares, old    top-s3
                                     grid (ir-base)
   ==================== ============ ============== ============
   IR drop, VDD         2.04%        1.75%          1.19%
   IR drop, VSS         2.05%        1.83%          1.37%
   Sign-off setup, SS   +27.2 ps     n/a            +32.6 ps
   Sign-off hold, FF    +8.3 ps      n/a            +7.4 ps
   Global route         129 tracks,  75 tracks      286 tracks
   overflow, first pass top-r1
   Router DRC markers   0            0              0
   Sign-off DRC         0            n/a            0
   ==================== ============ ============== ============

ir-base and ir-mesh were ``signoff run --only ir`` runs on the two layouts, and ir-mesh gave exactly the figures of top-s3. The drop fell from 2.05% to 1.83% with the spare cells alone, on the old grid. That change moved every placement of the top but did not touch the grid, and we have not traced why it lowered the drop. The denser M8 then took it to 1.37%, so the top's share of 2.2% now has 0.83 points of margin. The first global route overflowed more with the extra stacks, and the repaired route converged to zero overflow and routed clean, with setup better than before.

What the run leaves out, from its notes: the memories are black boxes with typical timing only, so paths through them and their power are estimates; the tiles are timed by their Liberty views, not flat; LVS traces metal to the cells' pins only, since the kit has no LVS deck; the DRC deck ran on its default windows; the kit has no antenna rules.
