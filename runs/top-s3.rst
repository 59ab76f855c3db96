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

ir-base and ir-mesh were ``signoff run --only ir`` runs on the two layouts, and ir-mesh gave exactly the figures of top-s3. The drop fell from 2.05% to 1.83% with the spare cells alone, on the old grid, and the trace below gives the cause. The denser M8 then took it to 1.37%, so the top's share of 2.2% now has 0.83 points of margin. The first global route overflowed more with the extra stacks, and the repaired route converged to zero overflow and routed clean, with setup better than before.

Why the spare-cell rebuild lowered the drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We traced the fall from 2.05% to 1.83% afterwards from the reports of top-r2 (its sign-off folder, ``--only grid,ir,slack,routing``) and ir-base, and with one more ``--only ir`` run on ir-base's exported layout (ir-base-t), which gave ir-base's figures to every digit. The grid did not change: the two layouts' special nets are identical line for line, the 567 VDD and 558 VSS feed points are the same, and every memory and tile stands where it stood. What changed is the current map.

The spare-cell rebuild moved the checker's datapath out of the column's north-west corner, where the worst node lies, beside ``clk_memory_5`` at (40.66, 178.74) um on M1. In top-r2 the power centroid of ``u_checker.u_datapath.u_lane1`` (776 uW) sat at (20.1, 158.6) um. After the rebuild it sat at (21.0, 117.4) um, and ``u_lane0`` took its place further up. The power in the corner strip above ``g_source[1].u_high`` (x 20.7 to 60.7 um, y from 158.7 um to the die's edge) fell from 1.511 to 0.881 mW, and within 10 um of the worst node from 0.563 to 0.350 mW. The worst VDD node stayed at ``clk_memory_5`` and fell from 14.26 to 12.24 mV, and the worst VSS node moved to the VSS pin of ``g_survivor[1].u_survivor.u_macro`` at 12.79 mV (14.36 mV before, at ``clk_memory_5``).

The runs also differ in what they charged the tiles. ir-base, ir-mesh and ir-base-t charged every tile 0 W (77.6 mW in all, against 142.7 mW in top-r2), because an ``--only`` run of the top takes a tile's power only from a passing tile run on the same GDS, and the tile's GDS gets a new checksum at every build. That does not move the worst node: ir-mesh and top-s3 read the same layout, one with the tiles at 0 W and one at 65.9 mW, and at ``clk_memory_5`` they differ by 0.001 mV on either net. The tiles draw from the bumps over their own rows (the worst VSS node between the tiles goes from 3.93 to 8.00 mV), so the comparison of the two grids at 77.6 mW still holds, as top-s3 confirmed at 143.6 mW.

.. table:: Power that the IR check charged, mW (ir/VDD.tcl of each run)

   ====================================== ========== ========== ==========
   Class                                  top-r2     ir-base    top-s3
   ====================================== ========== ========== ==========
   Tiles (16)                             64.997     0.000      65.912
   Memories (10)                          54.733     54.712     54.714
   Top registers (10,000)                 12.487     12.487     12.490
   Top clock tree                         5.673      5.611      5.660
   Top other logic                        4.763      4.756      4.798
   Total                                  142.653    77.565     143.574
   Power in the north-west corner strip   1.511      0.881      n/a
   Power within 10 um of the worst node   0.563      0.350      n/a
   ====================================== ========== ========== ==========

The memories' 54.7 mW counts each memory twice, once at its Liberty power from the kit (2.96 to 3.00 mW each, 29.7 mW in all, almost all on the clock pin) and once at the stated figure that the configuration adds to each instance (25.0 mW in all). Scaled by the share of current at the worst node, which only the top's own 77.7 mW reaches, the drop with the memories at their stated figures alone would be about 0.84% (VSS) and 0.74% (VDD) in place of 1.37% and 1.19%. That is an estimate from the current share, not a run, so the signed-off figure is pessimistic by roughly half a point of the supply.

What the run leaves out, from its notes: the memories are black boxes with typical timing only, so paths through them and their power are estimates; the tiles are timed by their Liberty views, not flat; LVS traces metal to the cells' pins only, since the kit has no LVS deck; the DRC deck ran on its default windows; the kit has no antenna rules.
