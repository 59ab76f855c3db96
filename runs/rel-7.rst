rel-7: release 1.3, with 1.0, 1.1, 1.2, 2.0 and 3.0 in the same run
===================================================================

Commit 78a0575, from a clean clone beside the repository with an empty build folder: ``make signoff SIGNOFF_JOBS=14``, a comparison of the earlier releases' final DEFs with run rel-6's build of commit 023886b, then ``signoff run --release`` on both 1.3 configurations, then ``make handoff-ar``. The clone's sign-off runs shared one lock with the working build's, so that one whole sign-off ran at a time.

The disk filled after 97 minutes, during the tenth sign-off (``gpp_top_eco1``), whose design item then found no elaborated RTL, and it also left the 1.2 own checks' flat SPEF empty. Space was freed (scratch builds and the earlier release build's databases, keeping its DEFs), and the steps that had not completed ran again in the same clone with the same commands: the ``gpp_top_eco1`` sign-off and ``make eco1-own-checks``, ``make lp-own-checks`` after its check folder was removed, and ``make signoff-ar``. Every step that had completed before is kept as it ran.

.. table::

   ================================================== ========== ========================
   Step                                               Minutes    Result
   ================================================== ========== ========================
   ``make signoff``, up to the disk filling (1.0,     97.0       nine sign-offs and their
   1.1's tile, 1.2, 2.0, 3.0 and their own checks)               own checks pass
   ``signoff run gpp_top_eco1.toml`` again            16.8       pass
   ``make eco1-own-checks``                           17.8       pass
   ``make lp-own-checks`` again                       not timed  pass
   ``make signoff-ar`` (1.3 layouts, both sign-offs,  52         pass
   ``make ar-own-checks``)
   Final DEFs of 1.0, 1.1, 1.2, 2.0 and 3.0 against   0.1        equal
   023886b
   ``signoff run gpp_tile_ar.toml --release``         7.6        pass
   ``signoff run gpp_top_ar.toml --release``          17.3       pass
   ``make handoff-ar``                                 18.9       pass
   ================================================== ========== ========================

The whole sign-off gave these twelve verdicts, in the order they ran:

::

   SIGNOFF PASS gpp_tile_1125: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS gpp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS gpp_tile_t12: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS gpp_top_1125: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS gpp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS gpp_top_t12: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS gpp_tile_lp: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS gpp_tile_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS gpp_top_lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS gpp_top_eco1: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS gpp_tile_ar: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS gpp_top_ar: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and the release runs, with nothing pending:

::

   SIGNOFF PASS gpp_tile_ar: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS gpp_top_ar: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The 1.3 figures equal those of the working build's runs ar-tile-3 and ar-top-1, whose recorded rows sign-off's ``record`` item compared (15 of 15 at the tile, 16 of 16 at the top): ``power_mw=2.7588``, setup +32.2 ps and hold +6.0 ps at the tile, ``power_mw=112.06``, setup +24.7 ps and hold +6.6 ps at the top, drops of 0.198% and 1.169%, die areas of 4,428.6 and 131,280 um2. The 1.3 tile's and top's final DEFs equal by ``cmp`` those of the working build, from which the pictures in ``doc/images`` were drawn.

The final DEFs of 1.0's tile and top, 1.1's tile, 2.0's tile and top, 3.0's top and 1.2's tile and top were equal by ``cmp`` to those of run rel-6's build of commit 023886b, before the 1.3 changes to the flow (``release_13.tcl`` is read only with ``GPP_RELEASE=1.3``, the synthesis effort stays at its default elsewhere, and the sizing stage's new take-back found nothing on 1.2's layouts).

Own checks of 1.3 in the run (``make ar-own-checks``)
------------------------------------------------------

::

   flat timing of gpp_tile at ss: setup WNS between registers 27.26 ps; skew inside the level, early to late 36.77 ps (at most 40)
   flat timing of gpp_top at ss, 16 block copies (sta): setup WNS between registers 20.14 ps; register skew 34.66 ps;
      worst skew inside a tile, early to late 35.34 ps; spread of tile pin arrivals 10.36 ps; neighbouring tile pins 4.97 ps; top mean against tile mean 8.64 ps
   flat timing of gpp_top at ff, 16 block copies (sta): hold WNS between registers 6.78 ps; register skew 23.64 ps;
      worst skew inside a tile 21.56 ps; spread of tile pin arrivals 6.83 ps; neighbouring tile pins 3.43 ps; top mean against tile mean 1.61 ps
   tile cells: hold buffers 1302, 81.7 um2, 2.93%; SLVT 3.49% of the cells
   top cells: hold buffers 8991, 595.8 um2, 7.99% (at most 8.0%); SLVT 2.32% of the cells
   check_links: 8197 of 8568 links straight; 371 of the 612 over the keep-out jog by up to 0.672 um (not judged)
   scan_shift: passed at both levels (chains 0 and 1 of 1794 flops in the tile, 2 to 5 of 2499 to 2500 at the top)
   xcheck seed 1 and 2 at 0.952 ns: pass
   equivalence: tile 700 of 700 and top 11,580 of 11,580 compare points EQUIVALENT against the 1.2 RTL
   refused: a tile one site wider, a moved pin, a die of 179.28 um below the column's floor, the column moved down
      by half the change in height, a turned tile, wires of ten times their capacitance, tile 4 a track up, tile 5
      two um east, every cell in SLVT as a hold buffer, a chain cut in the middle

Mutants of the 1.3 configurations
---------------------------------

Sign-off drew the mutants on the 1.2 RTL in both 1.3 configurations, and both passed (tile 90% of all and 75% of control mutants killed, top 90% and 100%). The survivors are those of the 1.2 configurations in the same run, by number and place: tile 5, 9, 24, 91, 92, 97, 99 and 107, and top 1, 20 and 31. The locked bench takes no new test; the three new in 1.2 are argued in run rel-6's record and the others in the bench notes.
