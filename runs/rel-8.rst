rel-8: release runs of 2.1 and 3.1, and the hand-offs of 1.4, 2.1 and 3.1
=========================================================================

Commit 7fa836c, from a clean clone beside the repository with an empty build folder, on cores 8
to 14 for the layouts: 2.1's and 3.1's tile and top built to GDS as their sign-off sequences build
them, their final DEFs compared with the working build's (commit c9f956a's, which run vrg-1 signed
off), then ``signoff run --release`` on the four configurations one at a time at ``-j 10``, while
``make handoff-g1125v``, ``make handoff-t12v``, 1.4's layouts and ``make handoff-vr`` ran beside
them on cores 10 to 14. The clone's sign-off runs took the working build's lock, so that one whole
sign-off ran at a time. Commit 7fa836c changes no layout input since c9f956a.

.. table::

   ================================================== ========== ==============================
   Step                                               Minutes    Result
   ================================================== ========== ==============================
   2.1 tile, to GDS                                   1.5        built
   2.1 top, to GDS                                    2.3        built
   3.1 tile, to GDS                                   0.8        built
   3.1 top, to GDS                                    2.0        built
   Final DEFs of the four against the working build   0.1        equal by ``cmp``
   ``signoff run gpp_tile_1125v.toml --release``      5.8        pass
   ``signoff run gpp_top_1125v.toml --release``       26.4       pass
   ``signoff run gpp_tile_t12v.toml --release``       8.7        pass
   ``signoff run gpp_top_t12v.toml --release``        21.1       pass
   ``make handoff-g1125v``                            25.6       pass
   ``make handoff-t12v``                              19.2       pass
   1.4 tile and top, to GDS                           4.2        built
   Final DEFs of 1.4's tile and top against the       0.1        equal by ``cmp``
   working build
   ``make handoff-vr``                                21.2       pass
   ================================================== ========== ==============================

The release runs, with nothing pending::

   SIGNOFF PASS gpp_tile_1125v: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS gpp_top_1125v: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS gpp_tile_t12v: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS gpp_top_t12v: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each record item compared every figure with the rows that run vrg-1 recorded (14 of 14 and 16 of
16 for 2.1, 15 of 15 and 16 of 16 for 3.1), so the figures are those of vrg-1::

   gpp_tile_1125v: cell_area_um2=2893.2 power_mw=4.3652 period_ns=0.888 setup_slack_ns=0.034033 hold_slack_ns=0.004776
   gpp_top_1125v:  cell_area_um2=7322.7 power_mw=151.05 period_ns=0.888 setup_slack_ns=0.021427 hold_slack_ns=0.007756
   gpp_tile_t12v:  cell_area_um2=2888 power_mw=5.2096 period_ns=0.952 setup_slack_ns=0.041595 hold_slack_ns=0.00623
   gpp_top_t12v:   cell_area_um2=7676.7 power_mw=142.2 period_ns=0.952 setup_slack_ns=0.031759 hold_slack_ns=0.007461

The mutants' survivors are vrg-1's by number and place (the 3.1 top's 13 and 20 among them; run
vrw-1 traces 13).

Hand-offs
---------

``make handoff-vr``, ``make handoff-g1125v`` and ``make handoff-t12v`` gathered ``build/vr/handoff``,
``build/g1125v/handoff`` and ``build/t12v/handoff`` in the clone (325, 299 and 305 MB), with the file
names of the folders of 1.3, 2.0 and 3.0: the tile's LEF, SS, TT and FF Liberty, netlist and SPEF,
the top's LEF, SS and FF Liberty, netlist, SPEF, flat copies and merged GDS, both levels' committed
and resolved SDCs, and the flat timing reports at SS and FF, with the tile's GDS and the top's TT
Liberty in 1.4's as in 1.3's. The flat timing in the folders::

   1.4, 16 tiles: setup +21.96 ps at SS, hold +7.23 ps at FF, 36.32 ps inside a tile at SS (at most 40)
   2.1, 16 tiles: setup +13.47 ps at SS, hold +7.24 ps at FF, 36.04 ps inside a tile at SS
   3.1, 12 tiles: setup +25.54 ps at SS, hold +6.56 ps at FF, 36.47 ps inside a tile at SS

which equal the own checks of runs vr-top-1 and vrg-1 on the working build. The folders were not
committed; they rebuild with the same make rules.

Not run
-------

No whole ``make signoff`` of all releases was run from a clean checkout; the earlier releases'
layouts and sign-offs were not run again here. The own checks of 2.1 and 3.1 come from the working
build (run vrg-1), whose layouts this clone reproduced byte for byte.
