lp-base-1: release 1.1 in place, the baseline of release 1.2
===========================================================

Release 1.2 is judged where its tile stands in the 16-tile top's bench, so release 1.1 was measured the same way first, on its released layouts and with no change to its released configurations. Two scratch configurations hold the measurement. ``signoff/gpp_tile_11_inplace.toml`` tests 1.1's tile as one instance of the top's bench (``-D tile=N``), and ``signoff/gpp_top_11_inplace.toml`` is 1.1's top with every tile charged at that configuration's run.

Which instance
--------------

``make lp-base-probes`` ran sign-off's power item on each of the sixteen instances in turn, on 1.1's tile layout and the top bench's workload. Tile 14 draws the most, 3.120 mW, and tiles 13 and 14 are 0.07% apart. The spread follows the modes that each tile scores and was not traced further. The 1.2 column comes from ``make lp-probes`` on the 1.2 tile of run lp-tile-1, the layout before every input's port buffer was put back, and tile 14 is the busiest there too. Tile 13, 0.07% under it there, was measured again on the signed-off layout (run lp-tile-2).

.. table:: Tile power at TT on the 16-tile top's workload, mW

   ====  =========  =========
   Tile  1.1        1.2
   ====  =========  =========
   0         3.045      2.723
   1         3.089      2.769
   2         3.109      2.788
   3         3.106      2.787
   4         3.079      2.761
   5         3.044      2.726
   6         3.084      2.766
   7         3.081      2.761
   8         3.077      2.756
   9         3.078      2.758
   10        3.076      2.756
   11        3.080      2.761
   12        3.049      2.733
   13        3.118      2.799
   14        3.120      2.801
   15        3.101      2.782
   All      49.338     44.229
   ====  =========  =========

The tile at tile 14
-------------------

The whole tile run at tile 14 passed (``signoff run signoff/gpp_tile_11_inplace.toml -D tile=14 --record``, power 3.1203 mW)::

   PASS  power        3 of 3 items passed, 623 s
   SIGNOFF PASS gpp_tile_11_inplace: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The same run read the tile's static drop at that power as 0.180% (1.257 mV), against 0.166% for the 1.2 tile at the same instance (run rel-6).

Its instance table splits as follows (``scripts/power_table.py``, which checks that both tables sum to the run's figure).

.. table:: 1.1's tile at tile 14, by class

   ===========================  =====  =====  =======
   class                        cells     mW    share
   ===========================  =====  =====  =======
   registers                     3588  1.534   49.2 %
   clock gates                     26  0.057    1.8 %
   clock tree                     218  0.748   24.0 %
   input port buffers             613  0.105    3.4 %
   output port buffers            612  0.100    3.2 %
   hold buffers                  1501  0.032    1.0 %
   other buffers and inverters   4175  0.160    5.1 %
   logic                         8138  0.356   11.4 %
   leakage                             0.029    0.9 %
   total                        18871  3.120  100.0 %
   ===========================  =====  =====  =======

.. table:: 1.1's tile at tile 14, by unit

   ============  =====  =====  =======
   unit          cells     mW    share
   ============  =====  =====  =======
   row pipeline   1718  0.615   19.7 %
   u_score        7510  0.522   16.7 %
   out stage      1894  0.392   12.6 %
   u_accumulate   2842  0.344   11.0 %
   u_crossing     1633  0.147    4.7 %
   in stage        324  0.130    4.2 %
   u_merge        1350  0.075    2.4 %
   clock tree      218  0.748   24.0 %
   ports          1222  0.119    3.8 %
   no endpoint     160  0.000    0.0 %
   leakage              0.029    0.9 %
   total         18871  3.120  100.0 %
   ============  =====  =====  =======

The top with every tile at 3.120 mW
-----------------------------------

``signoff run signoff/gpp_top_11_inplace.toml --only power`` on 1.1's top (1.0's layout with the 1.1 tiles) took each tile's power from the tile run above::

   PASS  power        3 of 3 items passed, 217 s
           note: each gpp_tile counts with the 3.12 mW of its own run
   figures: power_mw=127.59

The plan's estimate was 143.6 - 16 x (4.12 - 3.10) = 127.3 mW. The memories' fixed accounting (their Liberty power and the stated figures) is 42% of the total and the tiles 39%, so the top's own registers, clock tree and logic are 22.8 mW of the 127.6. The top's own rows are those of 1.1's released run, since the top bench's workload is the same.

.. table:: 1.1's top in place, by class

   ===========================  =====  =======  =======
   class                        cells       mW    share
   ===========================  =====  =======  =======
   registers                    10000   12.462    9.8 %
   clock gates                     40    0.152    0.1 %
   clock tree                     494    5.504    4.3 %
   input port buffers             225    0.102    0.1 %
   output port buffers             73    0.002    0.0 %
   hold buffers                  5134    0.325    0.3 %
   other buffers and inverters  14191    1.990    1.6 %
   logic                        15486    2.341    1.8 %
   memories                        10   53.425   41.9 %
   tiles                           16   49.925   39.1 %
   leakage                               1.362    1.1 %
   total                        45669  127.589  100.0 %
   ===========================  =====  =======  =======

.. table:: 1.1's top in place, by unit

   =====================  =====  =======  =======
   unit                   cells       mW    share
   =====================  =====  =======  =======
   u_checker.u_datapath    8580    4.434    3.5 %
   u_builder.u_full        5821    3.312    2.6 %
   u_sequencer             5874    2.476    1.9 %
   u_builder.u_box         5804    2.268    1.8 %
   u_builder               4857    1.745    1.4 %
   u_checker.u_source      2927    0.692    0.5 %
   u_checker               2405    0.659    0.5 %
   u_ingress               1111    0.533    0.4 %
   g_source.u_high          310    0.394    0.3 %
   g_source.u_low            77    0.111    0.1 %
   u_checker.u_walk         418    0.108    0.1 %
   u_checker.u_results     1156    0.061    0.0 %
   g_survivor.u_survivor     37    0.033    0.0 %
   u_reset_sync               5    0.003    0.0 %
   memory read select         4    0.002    0.0 %
   clock tree               494    5.504    4.3 %
   ports                    152    0.002    0.0 %
   memories                3790   53.736   42.1 %
   tiles                   1460   50.155   39.3 %
   no endpoint              387    0.000    0.0 %
   leakage                         1.362    1.1 %
   total                  45669  127.589  100.0 %
   =====================  =====  =======  =======

Registers that loaded on every edge
-----------------------------------

In 1.1's tile 229 flops sat on the free clock tree: the control word and its two copies in the row pipeline (91 flops), the list word (62), the port copy of the control word (33), the valids and the reset, and 25 enable flops of the merge and score control. At the top the builder's two prefix pipelines (3,572 flops), its read, rounding, row-sum and pair B stages (400) and the sequencer's issue, control, padding, row and returned-list stages (1,142) loaded on every edge. These are the registers that release 1.2 gates (the specification, Release 1.2).
