ar-tile-1: the first routed 1.3 tile, and its power in place
============================================================

Working build of commit 2a7da53 (not a clean checkout), ``make ar-tile-final`` on cores 0 to 7. The
tile is release 1.2's RTL synthesized at high effort on the 933-site by 299-row outline, with 1.2's
layout settings otherwise, the stock free tree included.

Area work
---------

Synthesis at the default effort and with a derate of 5% gave 2,309.1 um2, the same netlist as
1.2's byte for byte. The trials on the same sources gave:

.. table:: Synthesized area of the 1.3 tile

   ============================ ========= ======== ===================================
   Effort and derate            Cells     um2      Estimated slack at 952 ps
   ============================ ========= ======== ===================================
   medium, 5% (1.2)             15,331    2,309.1  +2 ps
   medium, 0%                   15,258    2,300.4  +2 ps
   high, 5% (taken)             14,732    2,262.3  +1 ps
   high, 0%                     14,665    2,249.2  +1 ps
   max, 5%                      14,732    2,262.3  +1 ps
   high, 2%                     14,846    2,267.3  0 ps
   max, 2%                      14,607    2,246.7  +3 ps
   ============================ ========= ======== ===================================

The high effort keeps the layout's derate and takes 47 um2 off, about what the outline needed, so
it was taken; a lower derate would have spent the margin that placement loses.

Layout
------

::

   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 53.082 83.430 ) um
   [INFO IFP-0102] Core area:                         4067.339 um^2
   [INFO GPL-1004] Minimum Feasible Density        0.6337 (cell_area / free_area)
   figures cts: cells 17754, area 2789.3 um2, utilization 68.6%, setup WNS 9.08 ps, hold WNS 7.99 ps at FF
   Total           532136        184933           34.75%             0 /  0 /  0
   figures final: cells 18227, area 2815.4 um2, utilization 69.2%, setup WNS 29.96 ps, hold WNS 6.81 ps at FF

The first global route had no overflow. The final cell area, 2,815.4 um2, was already under the
2,840 um2 that the outline needs, and the outline check read 69.22% against its 70% ceiling. The
placement density was then set to 0.67, a few points above the 63.4% that global placement measured.

Power in place
--------------

Sign-off's power item at tiles 14 and 13, the two busiest of 1.2, read 2.9139 and 2.9097 mW, over
the 2.90 mW goal. Against 1.2's sign-off run at tile 14 (``scripts/power_table.py --compare``):

.. table:: First 1.3 tile against 1.2, tile 14, TT

   =========================== ====== ========= ========= =========
   Class                       Cells  1.3 mW    1.2 mW    Change
   =========================== ====== ========= ========= =========
   registers                   3588   1.373     1.381     -0.009
   clock gates                 30     0.069     0.071     -0.001
   clock tree                  233    0.713     0.659     +0.054
   input port buffers          613    0.097     0.043     +0.054
   output port buffers         612    0.100     0.100     -0.001
   hold buffers                1516   0.034     0.041     -0.008
   other buffers and inverters 3957   0.151     0.218     -0.067
   logic                       7678   0.348     0.352     -0.004
   leakage                            0.029     0.028     +0.001
   total                       18227  2.914     2.894     +0.019
   =========================== ====== ========= ========= =========

The input port buffers and the other buffers trade places between the two tables (together 0.248
mW against 0.261), so the rise is the clock tree's: 233 buffers against 194 in 1.2, from the same
stock options on the denser placement. The cure is in run ar-tile-2. The other fourteen instances
were not measured on this layout; the survey of all sixteen ran on the next one.
