Runs
====

One row per run that decided something. Slack is at SS for setup and at FF for hold, in ps. Placed figures use estimated wires and ideal clocks, later stages the built tree, and final figures the layout tool's extraction. Area is standard-cell area without taps and fillers. Each run's record is beside this file.

.. table::

   ========== ======= ========= =========== ======= ======== ======= ========== ===== ========= ================
   Run        Commit  Level     Stage       WNS     TNS      Hold    Overflow   DRC   Area um2  Record
   ========== ======= ========= =========== ======= ======== ======= ========== ===== ========= ================
   tile-p1    19992a4 gpp_tile  place       +51.0   0        +0.1    n/a        n/a   2,728     tile-p1.rst
   tile-r1    4c3cff5 gpp_tile  final       +33.5   0        +5.7    0          0     2,824     tile-r1.rst
   tile-r2    1cb647a gpp_tile  final       +35.1   0        +6.1    0          0     2,833     tile-r1.rst
   top-p1     95ff0b4 gpp_top   place       +44.9   0        -19.1   n/a        n/a   6,600     top-p1.rst
   top-p2     1cb647a gpp_top   place       +2.5    0        -19.2   n/a        n/a   6,661     top-p1.rst
   tile-s2    fff3243 gpp_tile  sign-off    +47.2   0        +4.9    0          0     2,833     tile-s1.rst
   top-r1     e5422b0 gpp_top   final       +10.7   0        +8.1    129 (grt)  0     6,576     top-r1.rst
   checks-1   ca305fc both      flat        +23.5   0        +6.0    n/a        n/a   n/a       checks-1.rst
   top-s1     e5422b0 gpp_top   sign-off    +27.5   0        +8.1    0          3,559 7,162     top-s1.rst
   top-r2     e51e921 gpp_top   final       +27.2   0        +8.3    0          0     7,162     top-r2.rst
   top-s2     e51e921 gpp_top   sign-off    +27.2   0        +8.3    0          0     7,149     top-s2.rst
   rel-1      529715f both      release     +27.2   0        +4.9    0          0     n/a       rel-1.rst
   flat-1     529715f gpp_top   flat        +23.5   0        +6.0    n/a        n/a   n/a       flat-1.rst
   tile-s3    4c24b81 gpp_tile  sign-off    +47.4   0        +6.3    0          0     2,858     tile-s3.rst
   eco-1      4c24b81 both      ECO         n/a     n/a      n/a     n/a        0     n/a       eco-1.rst
   ir-base    b5c4048 gpp_top   IR only     n/a     n/a      n/a     75 (grt)   0     n/a       top-s3.rst
   top-s3     4c24b81 gpp_top   sign-off    +32.6   0        +7.4    0          0     7,222     top-s3.rst
   rel-2      981cf2b both      release 1.0 +32.6   0        +6.3    0          0     n/a       rel-2.rst
   ir-base-t  b5c4048 gpp_top   IR only     n/a     n/a      n/a     n/a        n/a   n/a       top-s3.rst
   eco1-1     d619809 gpp_tile  ECO 1.1     +47.4   0        +6.3    0          0     2,858     eco1-1.rst
   top-e1     9c3fd45 gpp_top   sign-off    +32.6   0        +7.4    0          0     7,222     eco1-1.rst
   rel-3      189fcab both      release 1.1 +32.6   0        +6.3    0          0     n/a       rel-3.rst
   g2-tile-r1 8a31b79 gpp_tile  final 2.0   +44.2   0        +6.3    0          0     2,900     g2-tile-r1.rst
   g2-tile-s1 8a31b79 gpp_tile  sign-off    +52.4   0        +6.7    0          0     2,900     g2-tile-r1.rst
   g2-top-p1  note 1  gpp_top   final 2.0   -23.2   -28.3    +8.2    0          0     n/a       g2-top-r1.rst
   g2-top-r1  8a31b79 gpp_top   final 2.0   +13.3   0        +8.2    0          0     7,254     g2-top-r1.rst
   g2-top-s1  8a31b79 gpp_top   sign-off    +18.6   0        +8.0    0          0     7,254     g2-top-r1.rst
   rel-4      5701599 both      release 2.0 +18.6   0        +6.7    0          0     n/a       rel-4.rst
   g2-ir-1    3c3db8b gpp_top   IR only     n/a     n/a      n/a     n/a        n/a   n/a       g2-ir-1.rst
   t3-same-1  c1086b6 both      rebuild     n/a     n/a      n/a     n/a        n/a   n/a       t3-same-1.rst
   t3-lat-1   c1086b6 gpp_top   latency     n/a     n/a      n/a     n/a        n/a   n/a       t3-lat-1.rst
   t3-top-p1  c1086b6 gpp_top   final 3.0   +29.3   0        +7.8    0          0     n/a       t3-top-r1.rst
   t3-tile-s1 85e2d66 gpp_tile  sign-off    +47.4   0        +6.3    0          0     2,858     t3-tile-s1.rst
   t3-top-r1  85e2d66 gpp_top   final 3.0   +34.0   0        +7.6    0          0     7,627     t3-top-r1.rst
   t3-top-s1  85e2d66 gpp_top   sign-off    +39.2   0        +7.7    0          0     7,627     t3-top-r1.rst
   rel-5      2f7d342 both      release 3.0 +39.2   0        +6.3    0          0     n/a       rel-5.rst
   lp-base-1  0913931 both      power 1.1   n/a     n/a      n/a     n/a        n/a   n/a       lp-base-1.rst
   lp-tile-p1 a91cedd gpp_tile  sign-off    +21.2   0        +5.6    n/a        n/a   n/a       lp-tile-p1.rst
   lp-tile-1  1b81454 gpp_tile  final       +18.7   0        +4.7    n/a        n/a   n/a       lp-tile-1.rst
   lp-tile-2  1ab417b gpp_tile  sign-off    +37.1   0        +6.8    0          0     n/a       lp-top-1.rst
   lp-top-1   1ab417b gpp_top   sign-off    +17.6   0        +7.0    0          0     n/a       lp-top-1.rst
   lp-tile-3  023886b gpp_tile  sign-off    +28.4   0        +6.8    0          0     2,880     lp-tile-3.rst
   lp-top-2   023886b gpp_top   sign-off    +33.2   0        +7.8    0          0     7,335     lp-top-2.rst
   rel-6      023886b both      release 1.2 +33.2   0        +6.8    0          0     n/a       rel-6.rst
   lp-tt-1    023886b gpp_top   TT view 1.2 n/a     n/a      n/a     n/a        n/a   n/a       lp-tt-1.rst
   ar-tile-1  2a7da53 gpp_tile  final 1.3   +30.0   0        +6.8    0          0     2,815     ar-tile-1.rst
   ar-tile-2  c3b1e9b gpp_tile  sign-off    +32.2   0        +6.0    0          0     2,787     ar-tile-2.rst
   ar-tile-3  d70065a gpp_tile  sign-off    +32.2   0        +6.0    0          0     2,787     ar-tile-3.rst
   ar-top-1   d70065a gpp_top   sign-off    +24.7   0        +6.6    239 (grt)  0     7,452     ar-top-1.rst
   rel-7      78a0575 both      release 1.3 +24.7   0        +6.0    0          0     n/a       rel-7.rst
   vr-tile-p1 1aaec95 gpp_tile  final 1.4   +33.5   0        +7.4    0          0     2,840     vr-tile-1.rst
   vr-top-p1  1aaec95 gpp_top   final 1.4   -24.5   -83.3    +8.2    n/a        0     n/a       vr-top-1.rst
   vr-tile-1  32e766d gpp_tile  sign-off    +44.5   0        +7.9    0          0     2,852     vr-tile-1.rst
   vr-top-1   32e766d gpp_top   sign-off    +24.1   0        +7.2    155 (grt)  0     7,495     vr-top-1.rst
   vrg-tile-1 b8af577 gpp_tile  sign-off    +34.0   0        +4.8    0          0     2,893     vrg-1.rst
   vrg-top-1  b8af577 gpp_top   sign-off    +21.4   0        +7.8    160 (grt)  0     7,323     vrg-1.rst
   vrt-tile-1 c9f956a gpp_tile  sign-off    +41.6   0        +6.2    0          0     2,888     vrg-1.rst
   vrt-top-1  c9f956a gpp_top   sign-off    +31.8   0        +7.5    200 (grt)  0     7,677     vrg-1.rst
   vr-rel-1   efbcb4a both      release 1.4 +24.1   0        +7.9    0          0     n/a       vr-top-1.rst
   vrw-1      7e7e17e both      weights     n/a     n/a      n/a     n/a        n/a   n/a       vrw-1.rst
   rel-8      7fa836c both      release 2.1 +21.4   0        +4.8    0          0     n/a       rel-8.rst
   rel-8      7fa836c both      release 3.1 +31.8   0        +6.2    0          0     n/a       rel-8.rst
   times-1    7b6f784 gpp_top   result time n/a     n/a      n/a     n/a        n/a   n/a       times-1.rst
   ========== ======= ========= =========== ======= ======== ======= ========== ===== ========= ================

Note 1: run g2-top-p1 used the scripts of commit 8a31b79 before the scan-out plan was added to the top's placement, which that commit holds. Runs whose name starts with ``g2-`` are release 2.0's grade at 888 ps, and those that start with ``t3-`` release 3.0's 12-tile derivative at 952 ps. Runs whose name starts with ``lp-`` are release 1.2's power recovery, and those that start with ``ar-`` release 1.3's area recovery; their rows give sign-off's slack of the level where the stage is sign-off, and rel-6's and rel-7's the top's setup and the tile's hold. Run ar-tile-2's sign-off failed on one electrical item, and ar-tile-3's and ar-top-1's on the lock of an edited bench note and the levels item that follows it, each named in its record. Area at the top counts standard cells only. Runs whose name starts with ``vr-`` are release 1.4, ``vrg-`` release 2.1 and ``vrt-`` release 3.1, all with the variance from the exact spread; their sign-off rows come from the working build, and ``-p1`` rows are layouts that were replaced, by the flow's own figures. Run vrw-1 checks the unit weights in simulation and traces the 3.1 top's surviving mutant. Run times-1 holds every result's cycle at the top's ports to the plan's latency rules. Run rel-8's rows give, as rel-6's and rel-7's do, the top's setup and the tile's hold of each release.
