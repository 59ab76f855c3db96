vr-tile-1: the 1.4 tile, variance from the exact spread
=======================================================

Working build of commits dd7f52a to b8af577 and the tree setting committed after them (not a
clean checkout), ``make vr-tile-final vr-tile-views vr-tile-gds``. The sources are 1.2's with
``eco/vr.patch``, laid out on 1.3's outline and settings.

The score stage
---------------

The variance now comes from each side's exact spread ``D = n * sumsq - sum * sum``, scaled by the
side's octave and a table of ``1 / n^2`` (the specification, Mean, variance and score). We tried
four forms of the stage in synthesis of the whole tile at 952 ps and high effort, before layout:

.. table::

   ============================================== ======= ========= ============== =========
   Form of the stage                              Cells   Registers Area um2       Estimate
   ============================================== ======= ========= ============== =========
   1.3's, mean square less squared mean           14,732  3,588     2,262.3        met, 1 ps
   16-bit scale in a full 256-entry table         16,115  3,572     2,411.0 (+149) met, 0 ps
   12-bit scale, top octave (128 entries)         15,668  3,556     2,339.7 (+77)  met, 0 ps
   the same, spread in two steps (stages 2 and 3) 15,609  3,540     2,352.7 (+90)  met, 4 ps
   the same, spread in one step (taken)           15,041  3,496     2,283.7 (+21)  met, 2 ps
   ============================================== ======= ========= ============== =========

The estimate column is synthesis's own estimate of the layout at 952 ps. The full table of ``F`` cost 42 um2 a side on its own, and the top-octave table 26 at 16 bits, since
``F[n] = F[n * 2^(7 - k)]``. A 12-bit scale holds the error under 2^-10 of the variance, finer than
the mean's own 2^-8. Forming the spread in one stage saves its partial products' registers, and
the tail of the pipeline moved up one stage (the difference at stage 6, beta at 7, the saturated
sum at 8), so the stage has 92 fewer registers than 1.3's. The layout estimate met 952 ps with 2 ps
to spare, as 1.3's did with 1 ps; by ideal clocks the spread's stage reads -12.3 ps before repair.

Layout
------

The tile's tree took three layouts to settle, each judged by the own flat check of the tile alone,
whose budget inside the level is 40 ps from the earliest early to the latest late register clock:

.. table::

   ======================================= ======= ========== ============ ======== ==========
   Tree                                    Buffers Timer at   Inside the   Cells    Setup,
                                                   the tree   level, flat  um2      hold ps
   ======================================= ======= ========== ============ ======== ==========
   1.3's: clusters of 40 within 50 um      173     39.8 ps    40.37 (miss) 2,839.8  +33.5, +7.4
   clusters of 40 within 40 um             164     38.2 ps    40.57 (miss) 2,836.2  +32.7, +7.3
   stock tree                              204     39.0 ps    40.35 (miss) 2,850.7  +25.5, +6.5
   clusters of 30 within 40 um (taken)     193     38.0 ps    37.82        2,852.2  +38.7, +8.0
   ======================================= ======= ========== ============ ======== ==========

The timer's figure after the tree does not predict the flat check, which reads the routed
parasitics: the earliest early arrivals are the score stage's gated registers at 139.7 ps in
every layout (1.3's too), and the latest late ones move with the tree, from 176.8 ps in 1.3 to
180.2 ps in the first 1.4 layout (``u_score.phase``, ``u_score.busy``, ``u_accumulate.done``). The
-max_skew bound of 20, 25 or 30 ps built the same tree, since the tree's own spread is 8 to 11 ps.
The third row and the first were laid out in trial copies of the flow to the final stage.

::

   CTS-0018 Created 193 clock buffers
   Total           533280        189340           35.50%             0 /  0 /  0
   figures final: cells 18795, area 2852.2 um2, utilization 70.1%, setup WNS 38.67 ps and TNS 0.0 ps at SS, hold WNS 8.04 ps at FF
   skew inside the level, early to late          37.82 ps   (at most 40)

The cells take 70.13% of the core, over 1.3's ceiling of 70. The global route ends with no
overflow at 35.5% of the tracks; in the congestion map of the final route 32 gcells of 13,578
reach 0.9 on their worst layer and none is over 1.0 (``doc/images/vr_tile_grt.txt``, 1.3: 11 and
1), so ``release_14.tcl`` sets the ceiling to 71%. The own checks read the release's settings
since commit 2272b7d; before it they held every release to the base file's 70%.

Cell area by class against 1.3's routed tile (``make vr-area``, ``make ar-area``):

.. table::

   ============== ========= =========
   Class, um2     1.3       1.4
   ============== ========= =========
   logic          1,207.9   1,257.6
   registers      1,310.1   1,275.6
   clock tree     34.4      35.1
   clock gates    18.9      19.4
   port buffers   86.2      87.0
   repair buffers 30.9      32.7
   hold buffers   81.7      128.0
   spare cells    16.9      16.9
   cell area      2,787.1   2,852.2
   ============== ========= =========

The new stage adds 50 um2 of logic and takes 35 um2 of registers away. The hold buffers rose by
46 um2 (1,802 against 1,302) and the tree by 29 buffers; the hold buffers' rise was traced
afterwards, in part (Hold buffers, below).

Sign-off
--------

``signoff run signoff/gpp_tile_vr.toml --record`` on this layout::

   SIGNOFF PASS gpp_tile_vr: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... die_area_um2=4428.6 core_area_um2=4067.3 cell_area_um2=2852.2 ... power_mw=2.8324 period_ns=0.952 setup_slack_ns=0.044538 hold_slack_ns=0.007928

The tile draws 2.8324 mW at tile 14 against the goal of 2.90 (1.3: 2.7588). The other fifteen
instances, each from sign-off's power item alone (``make vr-probes``, tile 14 left to this run),
draw 2.7336 (tile 0) to 2.8215 mW (tile 13), so tile 14 stays the busiest::

   tile   0      1      2      3      4      5      6      7      8      9      10     11     12     13     15
   mW     2.7336 2.7845 2.8090 2.8132 2.7749 2.7449 2.7973 2.7782 2.7757 2.7775 2.7790 2.7953 2.7495 2.8215 2.8044

The record item wrote the configuration's figures to ``runs/signoff.csv``. An earlier
sign-off of the first layout passed every item but the record, which had no row yet.

The mutants passed (86.7% of all, four more proved equivalent, and 75% of control). The
survivors are 5, 9, 10, 23, 91, 92, 97, 99 and 107 (1.3: 5, 9, 24, 91, 92, 97, 99 and 107). All but
10 and 23 are 1.3's, argued in the bench notes and in run rel-6. 23 is the other half of the pair
that the bench notes argue with 107 (bit 3 of ``flag_write``, drawn at the reset multiplexer's
input), and 24 is now proved equivalent. 10 holds ``list_scored`` at 1 where the tile merges, which
matters only where a tile scores nothing (base 64 or more), and the 16-tile top's bench that this
configuration runs never drives that. The tile bench's ``high`` run kills it: a copy of the 1.4 RTL
with the change passed ``walk`` and failed ``high`` (``list 0 mismatch``), as with 9 and 97 in run
rel-6. The stage-5 and stage-6 gate survivors (91 and 92) now sit on the variance's and the
difference's registers, which still hold data alone.

Own checks
----------

``make vr-own-checks`` passed: the tile's flat timing alone (setup +38.67 ps at SS, hold +8.04 at
FF, 37.82 ps inside the level), the cell shares (hold buffers 4.49%, SLVT 3.39% of the cells), the
outline at 70.13% against 71%, the scan shift through both chains of 1,748 flops, the floorplan
check against the derivation in sites and rows, the equivalence proof of the placed tile against
the 1.4 RTL (700 of 700 compare points), the patched model's self-checks (41 tests) and its 1.3
cases under the 1.1 rule byte for byte, and the new cases on 1.3's RTL and on 1.4's::

   tile_flat on 1.3's RTL: BENCH FAIL
   tile_flat on 1.4's RTL: BENCH PASS
   flat on 1.3's RTL: BENCH FAIL
   flat on 1.4's RTL: BENCH PASS
   flat_bright on 1.3's RTL: BENCH FAIL
   flat_bright on 1.4's RTL: BENCH PASS

Hold buffers
------------

Traced afterwards on the same layouts, with commit 31e2ae0's scripts on the working build, by ``make
vr-hold-trace`` (``scripts/hold_sinks.py`` on both final DEFs, and ``scripts/clock_arrival.tcl``
on both final databases at FF with the extracted wires). Each hold buffer is counted under the
register group that its chain feeds; the first rows::

   hold buffers: 1.3 1302, 1.4 1802
     row_data            346    614
     u_score             285    253
     u_merge             216    314
     u_accumulate        242    260
     list_data            63     73
     out_row              25    103

and the clock's arrival at FF, mean over each group::

                      1.3        1.4
   row_data           96.7 ps    107.3 ps
   out_row           100.3 ps    108.1 ps
   u_merge           101.6 ps    109.5 ps
   all registers      99.6 ps    107.7 ps

Of the 500 more buffers, 268 feed the in stage's row registers, 98 the merge and 78 the out
stage's row registers. The chain's input budgets count from the mean clock arrival over all
registers, with a least delay of 0 (the tile's constraints). 1.3's tree clocked the in stage's
row registers 2.9 ps before that mean and 1.4's 0.4 ps before it, so each of the 512 row inputs
needs about 2.5 ps more delay for the same hold, which accounts for the row inputs' share. The
rises on the out stage's row registers and in the merge were not traced further.
