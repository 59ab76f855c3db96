lp-top-2: release 1.2's top with the register-stage fix, signed off
====================================================================

Working build of commit 023886b (not a clean checkout), on the tile of run lp-tile-3.

The top's ``rtl`` item of run lp-top-1 stopped because sign-off's reader kept one array as a
memory: each of the two prefixes' ``addr_q`` had three entries written from three gated clocks,
and the reader's memory mapping refuses a memory whose write ports have different clocks ("write
clock 1 is incompatible with other clocks"), after which its second reader failed on the
assertions of ``gpp_ingress.sv``. The same read, run by hand on the fixed sources, left no memory.
The patch now declares the stages as three registers, which is the same logic.

The top was synthesized again and laid out afresh on 1.0's floorplan with the tile's new views::

   balance 0: tile registers 455.3 ps, top registers 446.5 ps, gap 8.8 ps
   figures cts: cells 44763, setup WNS -44.70 ps and TNS -55.8 ps at SS, hold WNS 8.01 ps at FF
   size_down: 1198 cells take a smaller drive
   size_down: 0 swaps taken back, 1198 kept, setup WNS 24.78 ps at SS
   figures final: cells 48083, setup WNS 24.60 ps and TNS 0.0 ps at SS, hold WNS 8.39 ps at FF

With the capacitance rule the top's ``size_down`` took 1,198 cells, against 2,911 in run lp-top-1.

Sign-off
--------

::

   SIGNOFF PASS gpp_top_lp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: power_mw=114.32 setup_slack_ns=0.033187 hold_slack_ns=0.007809 cell_area_um2=7334.9
            die_area_um2=1.4001e+05 bench_cycles_per_ctu=7168
   PASS  rtl          7 of 7 items passed, 810 s
   PASS  ir           drop/VDD 1.2891 %, drop/VSS 1.3663 % (at most 2.2), at clk_memory_5
   PASS  drc          3 of 3 items passed, 1906 s

Own checks (``make lp-checks``, this build)::

   flat timing of gpp_top at ss, 16 block copies: 0 unannotated drivers with loads, 0 partly annotated
       setup WNS between registers 21.44 ps; register skew 55.67 ps (at most 100)
       worst skew inside a tile, early to late 36.31 ps (at most 40)
       spread of tile pin arrivals 9.74 ps (at most 20); neighbouring tile pins 4.71 ps (at most 15)
       top mean against tile mean 26.15 ps (at most 30)
   flat timing of gpp_top at ff, 16 block copies: 0 unannotated drivers with loads, 0 partly annotated
       hold WNS between registers 6.98 ps; register skew 28.26 ps; inside a tile 24.44 ps
       spread of tile pin arrivals 6.25 ps; neighbouring 2.89 ps; top mean against tile mean 7.28 ps
   hold buffers: 7621, 496.3 um2, 6.77% of the cell area (at most 8.0%)
   SLVT: 1708 cells, 3.55% of the cells (at most 25.0%)
   links: every out_ pin faces its in_ partner; scan chains 0 to 5 shift (28704, 28704, 2499,
       2500, 2500, 2500 flops)

The FF run read every driver's wires, which run lp-top-1's had not. Each check's refusal of its bad
input (ten times the wire capacitance, a tile a track up, every cell SLVT and a hold buffer, a tile
two um east, a cut chain) was seen in the same run.

Power by class and unit
-----------------------

``scripts/power_table.py`` on the sign-off run's instance table, with every tile at 2.8945 mW
(run lp-tile-3) and the memories' stated figures, against 1.1 in place (run lp-base-1)::

   class                        cells       mW    share  before mW  change mW
   registers                    10001    6.088    5.3 %     12.462     -6.374
   clock gates                     57    0.189    0.2 %      0.152     +0.037
   clock tree                     656    3.052    2.7 %      5.504     -2.451
   input port buffers             225    0.074    0.1 %      0.102     -0.027
   output port buffers             73    0.001    0.0 %      0.002     -0.000
   hold buffers                  7621    0.195    0.2 %      0.325     -0.130
   other buffers and inverters  14080    1.639    1.4 %      1.990     -0.351
   logic                        15344    1.997    1.7 %      2.341     -0.344
   memories                        10   53.411   46.7 %     53.425     -0.014
   tiles                           16   46.312   40.5 %     49.925     -3.613
   leakage                               1.365    1.2 %      1.362     +0.003
   total                        48083  114.324  100.0 %    127.589    -13.265

   unit                   cells       mW    share  before mW  change mW
   u_checker.u_datapath    8398    4.426    3.9 %      4.434     -0.007
   u_sequencer             6877    1.519    1.3 %      2.476     -0.957
   u_builder               5115    1.036    0.9 %      1.745     -0.709
   u_checker.u_source      3114    0.695    0.6 %      0.692     +0.003
   u_checker               2471    0.626    0.5 %      0.659     -0.033
   u_ingress               1083    0.533    0.5 %      0.533     +0.000
   g_source.u_high          331    0.395    0.3 %      0.394     +0.001
   u_builder.u_full        6609    0.218    0.2 %      3.312     -3.094
   g_source.u_low            75    0.110    0.1 %      0.111     -0.000
   u_checker.u_walk         461    0.109    0.1 %      0.108     +0.001
   u_builder.u_box         6677    0.077    0.1 %      2.268     -2.190
   u_checker.u_results      890    0.061    0.1 %      0.061     -0.000
   g_survivor.u_survivor     42    0.033    0.0 %      0.033     +0.000
   u_reset_sync               5    0.003    0.0 %      0.003     -0.000
   memory read select         6    0.002    0.0 %      0.002     -0.000
   clock tree               656    3.052    2.7 %      5.504     -2.451
   ports                    153    0.002    0.0 %      0.002     -0.000
   memories                3519   53.549   46.8 %     53.736     -0.187
   tiles                   1214   46.510   40.7 %     50.155     -3.645
   no endpoint              387    0.000    0.0 %      0.000     +0.000
   leakage                         1.365    1.2 %      1.362     +0.003
   total                  48083  114.324  100.0 %    127.589    -13.265
   
   total: table 43.012206 mW + added 71.312000 mW = 114.324206 mW; classes 114.324207 mW, units 114.324207 mW

The top's own logic fell from 24.2 to 14.6 mW: the registers by 6.37 mW and the clock tree by
2.45 mW, nearly all of it in the two prefixes (``u_full`` and ``u_box``, 5.28 mW) and the
sequencer (0.96 mW). The sixteen tiles fell by 3.61 mW, and the memories' 53.4 mW are the same
accounting as before.
