rel-3: release 1.1
==================

Commit 189fcab, from a clean clone beside the repository with an empty build folder: ``make signoff SIGNOFF_JOBS=12``, then ``signoff run --release`` on both ECO configurations, then ``make -j3 handoff-eco1``. Every step passed, in 121 minutes.

.. table::

   ============================================ ========= ======
   Step                                         Minutes   Result
   ============================================ ========= ======
   ``make signoff`` (1.0 and 1.1, own checks)   78.6      pass
   ``signoff run gpp_tile_eco1.toml --release`` 4.9       pass
   ``signoff run gpp_top_eco1.toml --release``  20.1      pass
   ``make handoff-eco1`` (with 1.0's hand-off)  17.1      pass
   ============================================ ========= ======

The whole sign-off in ``make signoff`` gave:

::

   SIGNOFF PASS gpp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS gpp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS gpp_tile_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS gpp_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

and the release runs, with nothing pending:

::

   SIGNOFF PASS gpp_tile_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS gpp_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The 1.0 layouts came out byte for byte as in rel-2, and the ECO gave the layout of eco1-1. The own checks passed on both releases: flat timing across the array at SS and FF, skew, matched pins, cell shares, outline and the scan shift of every chain, each with its refused bad copy, the four-state check and the 12-tile simulation. For 1.1 also the check that the patched model writes the committed cases under the 1.0 rule, the patched model's 32 self-checks, the LEF comparison (``the 1.1 tile LEF equals 1.0's``), the equivalence proof of the 1.1 tile against the patched RTL (``EQUIVALENT (exit 0)``) and the spare-cell check's refusal of a used spare on its tie net.

.. table:: Figures of the release runs

   ======================================== ================= =================
   Figure                                   1.0               1.1
   ======================================== ================= =================
   Tile setup / hold, sign-off              +47.40 / +6.29 ps +47.37 / +6.29 ps
   Top setup / hold, sign-off               +32.64 / +7.38 ps +32.64 / +7.38 ps
   Flat setup SS / hold FF, registers       +27.7 / +6.4 ps   +27.65 / +6.39 ps
   Flat skew SS / FF                        27.5 / 32.3 ps    27.54 / 32.27 ps
   Tile IR drop VDD / VSS                   0.198 / 0.186%    0.198 / 0.186%
   Top IR drop VDD / VSS                    1.193 / 1.365%    1.193 / 1.365%
   Tile power, top power                    4.119, 143.57 mW  4.121, 143.59 mW
   ECO cells added, removed, resized, moved n/a               0 at both levels
   ECO nets routed again                    n/a               29 tile, 0 top
   ======================================== ================= =================

``build/eco1/handoff`` holds 21 files and 10 timing reports (321 MB), as tabled in the integration notes, and ``build/handoff`` the 1.0 hand-off as before. What the runs leave out is as in rel-2: typical-only memory views (derated 10%, power at Liberty plus the stated figure), DRC on the deck's default windows at the top, LVS by metal tracing only, and no antenna rules in the kit.
