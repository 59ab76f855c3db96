vrw-1: the unit weights, and the 3.1 top's surviving mutant 13
==============================================================

Working build of commit 7e7e17e (not a clean checkout): ``make vr-weights``, which runs
``scripts/unit_weights.sh`` on the patched sources in ``build/vr/src`` (1.4), ``build/vr11/src``
(2.1 and 3.1's tile) and ``build/t12v/src`` (3.1's top), in the four-state simulator. It took 80
seconds. Before it, a copy of each release's RTL with the change applied by hand was run on both
benches, as below.

The mutant
----------

Sign-off's mutant 13 of ``gpp_top_t12v`` (run vrg-1) reads::

   gpp_clock_gate.sv:9: g_tile[0].u_tile.u_merge.g_queue[0].u_gate_entry.test_en stuck at 1 at pin SE of
      g_tile[4].u_tile.u_accumulate.u_gate_unit.u_icg

Every clock gate's test enable is one scan-enable net, which takes the name of tile 0's first
merge-queue gate; the change holds it at 1 at one pin only, the ``SE`` of tile 4's unit-weight gate
in ``tile_accumulate``. That gate loads ``unit_alpha`` and ``unit_beta`` at a unit's first row.
Held open, it loads them in every cycle, and the snapshot at the unit's last row takes the weights
of the cycle before that row.

The same change, applied to every tile in copies of the RTL (``.test_en (1'b1)`` on
``u_gate_unit``), passed all 12 top runs at 16 tiles (1.4) and at 12 tiles (3.1), and all nine runs
of the tile bench on 3.1's tile. The tile bench puts idle cycles only between units, so the cycle
before a last row is always a row of the same unit, which carries the unit's weights (Bodhran-GPP
specification, The chain).

Why the top cannot reach it: the sequencer loads its weights only when it starts a walk
(``walk_go``), which its own assertion allows only while it is idle, and it drives them on every
cycle of the walk, rows and idle cycles alike. Each tile passes the control on with the same two
cycles of delay. So at every tile each cycle from a unit's first row to its last carries that
unit's weights, and the held-open gate loads the value it already holds.

A tile alone can see the change, since the interface lets idle cycles fall inside a unit and gives
their control no meaning (Bodhran-GPP interface, Tile ports). 3.1's tile, on 1.1's sources, takes
the control into its in stage in every cycle. 1.4's tile loads its in stage only with the valid
(1.2's clock gating), so its idle cycles repeat the last row's control and the change reaches no
output under any input there.

What was added
--------------

- ``tests/weights/unit_weights.sv``, bound into every ``tile_accumulate``: a run fails if the
  weights on the accumulate stage change between a unit's first active row and its last, idle
  cycles included, and each instance prints how many units it checked.
- The tile bench (in ``eco/vr.patch``) takes ``+test=split``: the ``modes`` runs' draws, with one
  to three idle cycles also put inside units, before a unit's last row in half of the units and
  before its other rows one time in ten. The other runs draw the same numbers as before.

Result
------

::

   top_14 top, +test=workload +cases=build/vr/src/tests/cases: pass, 13376 units checked over 16 tiles
   ... (all 12 runs pass at 16 tiles, 4,768 to 18,688 units each)
   top_31 top, +test=workload +cases=build/t12v/src/tests/cases: pass, 13376 units checked over 12 tiles
   ... (all 12 runs pass at 12 tiles, 4,768 to 18,688 units each)
   tile_14 split seed 1: pass          (seeds 2 and 3 pass too)
   tile_31 split seed 1: pass          (seeds 2 and 3 pass too)
   the check refuses the 3.1 tile's split run: 571 failed assertions
   split seed 1 refuses 3.1's tile with the unit-weight gate held open: ERROR at 45.220 ns, cycle 48: list 0 mismatch
   split seed 2 refuses 3.1's tile with the unit-weight gate held open: ERROR at 46.172 ns, cycle 49: list 0 mismatch
   split seed 3 refuses 3.1's tile with the unit-weight gate held open: ERROR at 159.460 ns, cycle 168: list 10 mismatch
   information, not judged: split seed 1 on 1.4's tile with the unit-weight gate held open: BENCH PASS
   (seeds 2 and 3 the same)
   unit weights: every check passed

So the check holds over every top run and is seen to fail on a tile input that the top never
drives, and the split runs pass on both tiles and kill the change on 3.1's. The split runs on 3.1's
tile also show that the tile scores a unit whose rows are spread over idle cycles correctly.

What stays open
---------------

- Mutant 13 survives the 3.1 top's sign-off as before: the top's bench cannot reach it, and the
  split runs stand outside the sign-off list of every configuration. The sign-offs were not run
  again.
- The check and the argument cover the top's runs and the sequencer's RTL. No proof over all inputs
  was made.
