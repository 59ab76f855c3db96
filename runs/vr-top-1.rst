vr-top-1: the 1.4 top
=====================

Working build of commits 1aaec95 to 32e766d (not a clean checkout), ``make vr-top-final
vr-top-gds`` on the 1.4 tile of run vr-tile-1 at each of its steps. The top's RTL and floorplan
are 1.3's; its feed points were written from its own DEF (``make vr-bumps``) and equal 1.3's.

Synthesis against the new tile
------------------------------

The top is synthesized against the tile's SS timing view, so every new tile gives a new top
netlist. On the first 1.4 tile it came out 34,728 cells and 66,037 um2 (1.3: 34,845 and 65,211),
met by the layout estimate with 2 ps to spare, and the placed top then missed::

   figures place: cells 40626, area 92992.9 um2, utilization 72.2%, setup WNS -27.10 ps and TNS -79.2 ps at SS
   figures final: cells 49059, area 93609.7 um2, utilization 72.7%, setup WNS -24.45 ps and TNS -83.3 ps at SS, hold WNS 8.15 ps at FF
   Startpoint: u_builder.u_box.four_q_q[1][1]$_DFF_P_
   Endpoint: u_builder.u_box.offset_q3_q[18]$_DFF_P_
   -24.45   slack (VIOLATED)

The path is the builder's box prefix, a ripple of 14 full adders, with ideal clocks at placement
already 27 ps short. Sign-off's slack item failed on the same layout. 1.3's top, rebuilt here from
1.3's tile, reproduced its record exactly (+20.11 ps at the final stage), so the flow was not the
cause: the top's synthesis has no derate on its layout estimate, where the tile's takes 5%, and
1.3's netlist happened to give that path its margin. ``release_14.tcl`` sets the tile's 5% for the
top's synthesis too (``synth_top.tcl`` takes the settings' ``synth_derate``, and the earlier tops'
netlists are unchanged byte for byte):

.. table::

   ============================ ========= ========= ========= =========== ============
   Top on the 1.4 tile          Place     Tree      Final     Hold cells  Hold share
   ============================ ========= ========= ========= =========== ============
   first tile, no derate        -27.10    -49.72    -24.45    7,967       7.03%
   first tile, 5% derate        +13.92    -61.88    +22.52    8,989       7.93%
   final tile, 5% derate        +12.20    -67.15    +21.95    8,748       7.72%
   ============================ ========= ========= ========= =========== ============

Slack in ps at SS by the flow. The tree stage read worse than placement in every run, and the
repair after global route closed it, as in 1.3's top (-26.07 ps after the tree, +11.73 after global
route, run ar-top-1).

The final layout
----------------

::

   hold cells: 4835, 340.8 um2, 4.68% of the cell area          (tree stage)
   hold cells: 8748, 578.9 um2, 7.69% of the cell area          (global route)
   Total          8630215       1053609           12.21%             2 /  3 / 155
   figures final: cells 49984, area 93738.8 um2, utilization 72.8%, setup WNS 21.95 ps and TNS 0.0 ps at SS, hold WNS 7.23 ps at FF
   tree ss: tile pins 239.2 to 249.7 ps (spread 10.6, neighbours at most 5.0), tile registers mean 404.0 ps, top registers mean 403.5 ps (-0.4)

The hold-buffer guard now reads the share of the standard cells alone, 7.69% after global route,
where it read 0.6% before (the review's row 50); it passed at every stage. The hold buffers take
7.72% of the cell area against the bar of 8%, as thin as 1.3's 7.99%, and move by a thousand cells
with the netlist, as in run ar-top-1. The global route overflowed on 155 edges (1.3: 225), and detailed routing cleared them.

Sign-off
--------

``signoff run signoff/gpp_top_vr.toml --record`` on the final layout, after the tile's own run::

   SIGNOFF PASS gpp_top_vr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... die_area_um2=1.3128e+05 ... cell_area_um2=7495.3 ... power_mw=113.52 period_ns=0.952 setup_slack_ns=0.024061 hold_slack_ns=0.00716
   drop/VDD 1.118 % (at most 2.2), drop/VSS 1.1681 % (at most 2.2)

The top draws 113.52 mW with every tile charged the 2.832 mW of tile 14 (1.3: 112.06). The mutants
passed (90% of all, 100% of control). The survivors are 0, 21 and 31 (1.3: 1, 20 and 31): 0 and 21
are the two top survivors that the bench notes argue (bit 1 of the uniform-side count of tile 13's
fourth mode, and bit 30 of source-low bank 0's held read data), under new numbers, and 31 is the
enable of tile 14's crossing argued in run rel-6. The earlier sign-off of the first layout failed
only its slack item.

Own checks
----------

``make vr-own-checks`` passed on this layout and the tile of run vr-tile-1::

   flat SS: setup WNS between registers +21.96 ps, register skew 32.32 ps, worst skew inside a tile 36.32 ps,
            tile pins 11.00 ps apart (neighbours 5.30), top mean against tile mean 0.17 ps
   flat FF: hold WNS between registers +7.23 ps, register skew 33.67 ps, inside a tile 23.05 ps,
            tile pins 7.47 ps apart (neighbours 3.67), top mean against tile mean 11.82 ps
   hold buffers: 8748, 578.9 um2, 7.72% of the cell area (at most 8.0%)
   SLVT: 767 cells, 1.54% of the cells
   eqcheck.sh: EQUIVALENT, 11580 of 11580 compare points compared (67 outputs, 11342 box pins), 0 differing

with the matched pins (8,175 of 8,568 links straight, the rest over the keep-out, as in 1.3), the
scan shift through all six chains, the four-state runs at 952 ps, the assertion runs of every
bench run, the floorplan check against both height derivations and 1.0's placed column, and each
check's refusal of its bad copy. The hold-buffer guard passed the final top at 8% and refused it at
7.2% (``make vr-guard-bad``).

Release runs
------------

A clean clone of commit c9f956a rebuilt the 1.4 tile and top (and the four levels of 2.1 and 3.1)
in 13 minutes on cores 8 to 14, and each final DEF equals the working build's by ``cmp``. Checked
out at efbcb4a, which adds documents and a make rule and changes no layout input, the clone passed
``signoff run --release`` on both 1.4 configurations, one after the other at ``-j 8``::

   SIGNOFF PASS gpp_tile_vr: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (14 minutes)
   SIGNOFF PASS gpp_top_vr: 30 passed; not applicable: frozen, antenna, rebuilt, faults                   (43 minutes)

Its record items compared every figure with ``runs/signoff.csv`` (16 of 16 at the top). The
release run of 2.1's tile was started after them and stopped unfinished, for time, and no release
run of 2.1 or 3.1 was made in this clone; run rel-8 made them in another.
