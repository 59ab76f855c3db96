rel-2: release 1.0
==================

Commit 981cf2b, cloned afresh beside the working copy with an empty build folder. In that checkout, in this order: ``make signoff SIGNOFF_JOBS=12`` (both levels from the sources to GDS, ECO stages included, the whole sign-off of the tile and then the top, and the project's own checks), ``signoff run signoff/gpp_tile.toml --release -j 12``, the same for ``gpp_top``, and ``make -j3 handoff``. Every step exited 0, and nothing stands pending.

::

   make signoff:
   SIGNOFF PASS gpp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS gpp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   release:
   figures: synth_cells=15330 die_area_um2=4814.8 core_area_um2=4435.2 cell_area_um2=2858.5 wire_length_um=1.1332e+05
            power_mw=4.1195 period_ns=0.952 setup_slack_ns=0.047397 hold_slack_ns=0.006289 timed_endpoints=15584
   SIGNOFF PASS gpp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   figures: bench_cycles_per_ctu=7168 synth_cells=34706 die_area_um2=1.4001e+05 core_area_um2=1.375e+05 cell_area_um2=7221.8
            wire_length_um=5.8582e+05 power_mw=143.57 period_ns=0.952 setup_slack_ns=0.032644 hold_slack_ns=0.007384
   SIGNOFF PASS gpp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock check passed in this checkout. The layout tools are deterministic at a fixed thread count, so both levels came out with the figures of tile-s3 and top-s3, and the record check held every figure within 2% of ``runs/signoff.csv``. Both ECO stages examined their routed database and found nothing to repair.

.. table:: Steps

   ======================== ========= =================================================
   Step                     Minutes   Result
   ======================== ========= =================================================
   ``make signoff``         37.6      both levels PASS, every own check passed
   Tile ``--release``       5.3       SIGNOFF PASS gpp_tile
   Top ``--release``        19.3      SIGNOFF PASS gpp_top
   ``make -j3 handoff``     9.8       25 files in ``build/handoff``, 297 MB
   ======================== ========= =================================================

.. table:: Own checks on the released layout

   =============================== ========== ========== ========== ========== ========
   Check                           Tile SS    Tile FF    Top SS     Top FF     Limit
   =============================== ========== ========== ========== ========== ========
   Flat setup WNS, reg to reg      +35.9 ps   n/a        +27.7 ps   n/a        0
   Flat hold WNS, reg to reg       n/a        +6.4 ps    n/a        +6.4 ps    0
   Register skew                   9.6 ps     11.9 ps    27.5 ps    32.3 ps    100 ps
   Skew inside a tile              36.0 ps    25.4 ps    34.7 ps    24.8 ps    40 ps
   Tile clock-pin spread           n/a        n/a        10.9 ps    6.8 ps     20 ps
   Neighbouring tile pins          n/a        n/a        5.3 ps     3.1 ps     15 ps
   Top mean against tile mean      n/a        n/a        2.3 ps     13.1 ps    30 ps
   =============================== ========== ========== ========== ========== ========

Cells: the tile has 1,501 hold cells (3.31% of its cell area) and 2.59% SLVT, the top 5,134 hold cells (4.94%) and 2.88% SLVT. The 14 in-row hops have every ``out_`` pin on its partner's track, and 8,187 of 8,568 links are straight. The hop over the keep-out is reported, not judged: 381 of its 612 links jog between M4 and M6 tracks by up to 0.560 um. Utilization of the tile is 64.5%, channels measure 7.947 to 7.995 um and the keep-out gap 53.07 um. The scan shift passed every chain (tile 2 x 1,794 flops, top chains 0 and 1 through all tiles and chains 2 to 5 with 2,499 or 2,500, 67,406 scan flops in all), the four-state check passed with two seeds, and the 12-tile simulation passed its four cases. Each own check refused its bad input again.

The hand-off's flat reports give every hop's setup slack at SS and hold slack at FF, from ``timing/flat_ss_hops.rpt`` and ``timing/flat_ff_hops.rpt``:

::

   hop        kind                             setup (ps)    hold (ps)
   2 to 3     over the keep-out                    536.70        69.29
   7 to 8     U-turn between the rows              395.87        72.76
   (in-row hops: setup 545.57 to 567.70 at SS, hold 45.48 to 55.89 at FF)

What the release leaves out or estimates: the memories have typical timing views only, so paths through them are derated by 10% and their power is the stated estimate; DRC ran on the deck's default windows of the top; LVS traces metal to the cells' pins only, since the kit has no LVS deck; the kit has no antenna rules. The hand-off folder was built from the release checkout and not opened in an integrator's flow.
