rel-6: release 1.2, with 1.0, 1.1, 2.0 and 3.0 in the same run
================================================================

Commit 023886b, from a clean clone beside the repository with an empty build folder: ``make signoff SIGNOFF_JOBS=14``, a comparison of the earlier releases' final DEFs with run rel-5's build of commit 2f7d342, then ``signoff run --release`` on both 1.2 configurations, then ``make handoff-lp``. The clone's sign-off runs shared one lock with the working build's, so that one whole sign-off ran at a time; its first runs waited about 20 minutes for the working build's top run (lp-top-2).

.. table::

   ================================================== ========= ======
   Step                                               Minutes   Result
   ================================================== ========= ======
   ``make signoff`` (1.0, 1.1, 1.2, 2.0, 3.0, own     165.4     pass
   checks)
   Final DEFs of 1.0, 1.1, 2.0 and 3.0 against        0.1       equal
   2f7d342
   ``signoff run gpp_tile_lp.toml --release``         7.8       pass
   ``signoff run gpp_top_lp.toml --release``          18.2      pass
   ``make handoff-lp``                                20.9      pass
   ================================================== ========= ======

The whole sign-off gave these ten verdicts, in the order they ran:

::

   SIGNOFF PASS gpp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS gpp_tile_1125: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS gpp_tile_t12: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS gpp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS gpp_top_1125: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS gpp_top_t12: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS gpp_tile_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS gpp_tile_lp: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS gpp_top_eco1: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS gpp_top_lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and the release runs, with nothing pending:

::

   SIGNOFF PASS gpp_tile_lp: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS gpp_top_lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The 1.2 figures equal those of the working build's runs lp-tile-3 and lp-top-2: sign-off's ``record`` item compared every recorded figure and passed (15 of 15 at the tile). ``power_mw=2.8945`` with setup +28.4 ps and hold +6.8 ps at the tile, ``power_mw=114.32`` with setup +33.2 ps and hold +7.8 ps at the top, drops of 0.166% and 1.366%.

The 1.2 tile's and top's final DEFs equal by ``cmp`` those of the working build of runs lp-tile-3 and lp-top-2, from which the pictures in ``doc/images`` were drawn.

The final DEFs of 1.0's tile and top, 1.1's tile, 2.0's tile and top and 3.0's top were equal by ``cmp`` to those of run rel-5's build of commit 2f7d342, before the 1.2 changes to the flow (``release_12.tcl`` is read only with ``GPP_RELEASE=1.2``, and the sizing stage runs only where ``power_recovery`` is set).

Own checks of 1.2 in the run (``make lp-own-checks``)
------------------------------------------------------

::

   the 1.2 tile LEF equals 1.0's
   flat timing of gpp_tile at ss: setup WNS between registers 21.41 ps; skew inside the level 37.67 ps (at most 40)
   flat timing of gpp_tile at ff: hold WNS between registers 6.99 ps; skew inside the level 25.15 ps
   flat timing of gpp_top at ss, 16 block copies: setup WNS between registers 21.44 ps; register skew 55.67 ps;
       worst skew inside a tile 36.31 ps; tile pins 9.74 ps, neighbours 4.71 ps; top mean against tile mean 26.15 ps
   flat timing of gpp_top at ff, 16 block copies: hold WNS between registers 6.98 ps; register skew 28.26 ps;
       worst skew inside a tile 24.44 ps; tile pins 6.25 ps, neighbours 2.89 ps; top mean against tile mean 7.28 ps
   (both flat runs: 0 unannotated drivers with loads, 0 partly annotated)
   hold buffers: tile 4.31%, top 6.77% of the cell area; SLVT: tile 2.05%, top 3.55% of the cells
   matched pins, outline, scan shift of all six chains, four-state check (seeds 1 and 2): passed
   12 of 12 bench runs with the RTL assertions: pass; 15 of 15 gated groups' assertions fired on a late enable
   eqcheck.sh: EQUIVALENT, 700 of 700 compare points (placed tile)
   eqcheck.sh: EQUIVALENT, 11580 of 11580 compare points (placed top, tiles and memories as boxes)

Each check's refusal of its bad input was seen in the same run. The own checks of 1.0, 1.1, 2.0 and 3.0 passed as in rel-5, with the same equivalence counts (688 points at the tiles, 11,529 at the 1.x and 2.0 tops, 9,073 at the 3.0 top).

Mutant survivors of 1.2
-----------------------

Sign-off drew the mutants on the 1.2 RTL; the mutant item passed at both levels and listed these survivors. None lies in an enable that 1.2 adds; every one is in logic that ``eco/lp.patch`` does not change. They were not analysed one by one, and the locked bench takes no new test, so they stand as listed.

.. table::

   ====== ===================================================================== ==============
   Level  Survivor                                                              In 1.1's list
   ====== ===================================================================== ==============
   tile   5: ``!rst_n`` stuck at 0 in ``u_gate_list_out``'s enable              yes
   tile   9: ``u_merge.list_scored`` stuck at 1 in ``beats(list0, head0)``       no
   tile   24, 107: bit 3 of ``u_merge.flag_write``'s next value inverted         yes
   tile   91, 92: ``!rst_n`` stuck at 0 in two of ``u_score``'s gate enables     yes
   tile   97: bit 3 of ``scored_flags``' write index stuck at 1                  no
   tile   99: ``!ctl_base[6]`` stuck at 1 in ``u_crossing.ctl_valid``            yes
   top    1: bit 1 of a crossing run length inverted in tile 13                  yes
   top    20: bit 30 of the source-low memory model's hold register stuck at 1  yes
   top    31: tile 14's reset inverted in a crossing gate's enable              no
   ====== ===================================================================== ==============

Hand-off
--------

``make handoff-lp`` gathered ``build/lp/handoff``: the tile's LEF, SS, TT and FF Liberty, netlist, SPEF and GDS, the top's LEF, SS and FF Liberty, netlist, SPEF, flat copies and merged GDS, the committed and resolved SDCs of both modes at both levels, and the flat timing reports at SS and FF (``timing/``), as tabled in the integration notes.

Mutant survivors new in 1.2
---------------------------

The bench notes (tb/README.rst) are locked with the bench, so these three are argued here, after the release.

Release 1.2's tile configuration tests the tile through the 16-tile top's bench, at its busiest instance, so its mutant check runs the top's twelve runs with the change in all sixteen tiles. The sequencer of the 16-tile top sends mode base 0, so tile t always sees base 4t (at most 60) and scores every unit. Two changes that only matter for a unit that a tile does not score, which 1.1's check caught in the tile bench, therefore survive there. They are weaknesses of that configuration's bench and not of the design, and the locked tile bench still kills both. The third new survivor is a harmless enable. Release 1.2's run rel-6 numbers them as follows, and release 1.3 draws on the same sources and bench:

- Tile 9: the condition ``list_scored`` of the merge stuck at 1 (``tile_merge``, line 149), so every passing list takes the queue head while ``pop`` keeps the true condition. A tile at base 64 or more must pass the list unchanged (Bodhran-GPP specification, The chain), and with the change it writes its queue head into the list. No run of the 16-tile top reaches such a base. The tile bench's ``high`` and ``modes`` runs fail on it, as they did on the same change in 1.1 (mutant 9 there).
- Tile 97: bit 3 of the scored-flag write mask stuck at 1 (``tile_merge``, line 80), so every unit end also writes its flag into slot 3. Slot 3 goes wrong only when scored and unscored units are mixed within the list's lag of 24 cycles, which the 16-tile top never drives, since every unit is scored there. The tile bench's ``modes`` runs with seeds 1 and 2 fail on it (mutant 96 in 1.1).
- Top 31: the enable of tile 14's ``u_gate_terms``, ``ctl_valid | !rst_n``, becomes ``ctl_valid | rst_n`` (``tile_crossing``, line 143). Out of reset the crossing's first stage (133 flops) then loads on every edge instead of only with an active row's control. It still loads at the edge of every active row, and its readers, the counts and the selects, read it only in the cycle after such an edge, so the extra loads are overwritten before anything reads them, as for the ``!ctl_base[6]`` survivor above. During a reset the stage keeps its old contents, and those reach only data registers that the next unit's first row, last row, slot 0 or push loads again before a valid reads them, as for score stages 5 and 6 above. Only the power differs, so no test can kill it. Sign-off's proof of it ended without an answer.

Each of the three changes was applied by hand to a scratch copy of the 1.2 RTL and run through the ten tile runs in Verilator: tile 9 failed ``high`` and both ``modes`` runs, tile 97 failed ``modes +seed=2`` on a list and ``modes +seed=1`` on the merge's assertion that a pop never meets an empty queue, and top 31 passed all ten. The top bench was not rerun on these copies, whose verdicts come from the sign-off records.
