Design review
=============

The plan was reviewed before design work by reading it against the requirements and working concrete cases through it. A second set of cases came from a later reading of the plan. Each row gives the failing case, its severity, what the specification now does about it and the test or run that covers it. Runs are named as in the run records.

First review
------------

.. table::

   == ========= ======================================================= =================================================== ============================================
   #  Severity  Failing case                                            Fix                                                 Covered by
   == ========= ======================================================= =================================================== ============================================
   1  Serious   Reset acted at the next clock edge, so ``src_ready``    Synchronized reset drives the logic and the port    Bench runs ``reset_mid`` and ``reset_first``;
                stayed high for part of a cycle in reset, and a gated   registers together. Every clock gate is enabled     four-state check of the control outputs
                register group never saw the synchronous reset.         while its logic is in reset.                        after reset
   2  Serious   The kit's memory models OR each write into the word     Own overwrite models, named as the macros' models   Bench runs ``workload`` (four CTUs, every
                and lose read data after an idle cycle, so a reused     for sign-off. Wrappers with a stalling reader       bank reused) and ``backpressure``
                bank reads back as the OR of two CTUs.                  hold the read data.
   3  Serious   One configuration register scored CTU 0 with CTU 1's    Configuration stored with each source bank and      Bench run ``config``
                values, and tiles switched mid-stream.                  carried with every row of a coding unit. The mask
                The mask reached no unit.                               removes units from walk, predictions and results.
   4  Serious   The builder of CTU k+1 wrote pair B while the           The builder starts only when walk k has ended.      Bench run ``workload``; owner assertions in
                sequencer still read it.                                                                                    the top
   5  Serious   With 12 tiles, pass two reached modes 64 to 95, which   7-bit mode base. A tile whose base is 64 or more    Tile bench runs ``high`` and ``modes``;
                wrapped in a 6-bit field.                               passes the list unchanged.                          12-tile simulation (``make twelve``)
   6  Serious   The U-turn strip held too few tracks for the 600 nets   Strip of about 20 um, die 744 um wide with the      Top global and detailed route (run top-r1,
                from tile 7 to tile 8.                                  measured tile.                                      0 violations)
   7  Serious   Four 256x256 macros did not fit the south half of the   Two stacks of two facing a 25 um channel, column    Top placement with legal macros (run
                top column.                                             about 180 um wide.                                  top-p2; sign-off's macros check)
   8  Minor     List latency was counted as 34.                         33 cycles, one spare.                               Bench checks of results in order
   9  Minor     The survivor bank is written and read together in the   The write wins, and the checker reads a unit's      Bench runs ``workload`` (first CTU after
                first CTU after reset.                                  list only when it has been written.                 reset) and ``gap``
   10 Minor     Codes 1,022 and 1,023 round to 256 and overflow the     Clamp at 255.                                       Bench run ``edges`` (saturated CTU)
                prefixes.
   11 Minor     A flat unit ties every mode with an empty list entry.   Valid bit per entry. An empty entry loses, and a    Bench run ``edges``; tile bench
                                                                        mode with an empty side scores 0.                   ``tile_edges``
   12 Minor     Top registers 30 ps from the tiles' mean give up to     The hops into tile 0 and out of tile 15 are         Flat timing at FF (run checks-1)
                60 ps of skew on the hops into and out of the array.    repaired on the top's side.
   13 Minor     The tile-count rule allowed 13 to 15 tiles.             ``TILES`` is 16 or 12.                              Cell counts in the run records
   14 Minor     Reset along the chain was counted one register a tile.  Two registers a tile. Minimum reset 40 cycles.      Bench run ``reset_min``
   15 Minor     M5 and M7 are vertical, so neither carries the hop      Below 45 um the hop crosses on M6, above it on M4   Top routing with the keep-out blockage
                round the keep-out.                                     or M6.                                              (run top-r1) and the top floorplan check
   16 None      Port budgets seemed to miss once the insertion delay    Not adopted. Port delays count from the mean clock  Sign-off timing of the ports
                was counted.                                            arrival at the top's registers.
   == ========= ======================================================= =================================================== ============================================

Second review
-------------

.. table::

   == ========= ======================================================= =================================================== ============================================
   #  Severity  Failing case                                            Fix                                                 Covered by
   == ========= ======================================================= =================================================== ============================================
   17 Serious   A mask of zero leaves a walk with no list, so checking  The sequencer sends an end of walk with the unit    Bench run ``masked`` (a zero-mask CTU, then
                never starts and the source bank is never freed.        count, and a count of zero ends the CTU at once.    a full one)
   18 Serious   Ready and valid outputs forced low without a clock      The synchronizer registers assertion as well as     Bench run ``reset_mid``; sign-off timing of
                edge can change inside a running neighbour's setup      release, and the port outputs come from registers   the port outputs
                window.                                                 with synchronous reset.
   19 Serious   After a source gap, the checker can want an 8x16 unit's The checker reads a unit's list only when the       Bench run ``gap``
                list before the walk has written it, and reads an old   bank's count of written lists shows it, in every
                word.                                                   CTU.
   20 Serious   After a reset in mid-traffic the merge stage goes on    A reset abandons both streams. The source restarts  Bench run ``reset_mid``
                with old beats, and every later unit is blended with    at a packet boundary and the merge stage at the
                the wrong predictions.                                  first beat of the first CTU sent after reset.
   21 Serious   With 12 tiles and only 64x64 enabled, a pass-one list   A block's second pass starts at least 36 cycles     12-tile simulation outside sign-off
                comes back after the pass-two launch is due.            after its first, with idle cycles where needed.     (``make twelve``, masked case)
                                                                                                                            and result times (``make result-times``)
   == ========= ======================================================= =================================================== ============================================

Release 1.1 review
------------------

The plan for release 1.1 changes the score rule by a metal-only ECO. It was reviewed by working the side counts of every shape and mode through the reference model.

.. table::

   == ========= ======================================================= =================================================== ============================================
   #  Severity  Failing case                                            Fix                                                 Covered by
   == ========= ======================================================= =================================================== ============================================
   22 Serious   A first rule of fewer than four points on either side   A mode scores 0 when either side holds fewer than   The model's table of the 31 removed pairs
                never fires. Side counts depend only on shape and       an eighth of the grid's points (8, 16 or 32), which and its self-check; tile cases at 64, 128
                mode, and the smallest side that is not empty has 6     removes 31 pairs in ten shapes and at every grid    and 256 points and a top case, in each of
                points (shapes 4, 5, 9, 10), so the rule equals 1.0's   size.                                               which a removed mode would survive under 1.0
                empty test on every input and its mutants survive.
   23 Minor     The spares cannot be rewired as released. Every spare   The ECO clears protection on the spares it uses     The spare-cell check of the 1.1 tile (run
                and its tie net are dont_touch, and the spare-cell      only, and opens a tie net only while a used input   eco1-1) and its refusal of a used spare left
                check of the later stages stops on a spare that is not  leaves it. A check of its own holds the unused      on its tie net (``make eco1-spares-bad``)
                tied.                                                   spares and checks that each used one drives the
                                                                        function. The ECO writes its stages and views in
                                                                        its own folder.
   24 Minor     The all-layer fallback has no free sites, since the     The fallback takes the fill out around new cells    Not needed: the metal-only change closed
                final stage fills every empty site and the frozen check and puts it back, and the frozen table lists the    (run eco1-1), so the fallback was not run
                counts removed fill as removed cells.                   fill as an exception with its reason.
   25 Minor     Separate runs for each release would not meet the       ``make signoff`` rebuilds 1.0, applies the patch    The release run of 1.1 (run rel-3)
                sign-off rule, which asks for one run with its ECOs and and the ECO, runs all four configurations and the
                the project's own checks.                               own checks on both releases. ``--release`` follows.
   26 Minor     Equivalence fails if the RTL forms the test at stage 0, The RTL patch forms the test from the stage-1 count Equivalence of the 1.1 tile in its sign-off
                because register by register it differs from a netlist  registers into the stage-2 flag register, where the and the proof of ``make eco1-equivalence``
                that joins it at the stage-2 register, although no      spare cells join it.
                output ever differs.
   == ========= ======================================================= =================================================== ============================================

Release 2.0 review
------------------

The plan for release 2.0 lays out release 1.1's function again at 1.125 GHz. It was reviewed by working the grade's budgets through the released floorplan, scripts and figures, and rows 27 to 31 are the plan's rows 22 to 26 from its own review of the grade.

.. table::

   == ========= ======================================================= =================================================== ============================================
   #  Severity  Failing case                                            Fix                                                 Covered by
   == ========= ======================================================= =================================================== ============================================
   27 Serious   Sizing the tile's core at 52% of the new netlist moves  The tile takes 1.0's die and core as fixed figures. The grade's floorplan check against 1.0's
                the outline. 1.0's 2,308 um2 gave a die of 4,814.8 um2  The grade's floorplan check compares die, rows and  placed tile (``make g1125-tile-check``) and
                against the goal of 4,815 um2. A netlist 2% larger at   pins with 1.0's placed tile, and the grade's tile   its refusal of a moved pin
                888 ps gives about 4,908 um2, over the goal, and a new  LEF must equal 1.0's byte for byte.                 (``make g1125-tile-check-bad``), the LEF
                LEF that moves the top's tiles, channels and pins. A                                                        comparison (``make g1125-lef-compare``) and
                die held at 1.0's size fails the floorplan check's 52%                                                      the die-area goals in the grade's sign-off
                test (53.1%).                                                                                               (run rel-4)
   28 Serious   Little utilization headroom is left at the fixed        A utilization budget. Vt swaps (same footprints)    Utilization and hold-buffer share in every
                outline. 1.0's final tile uses 64.5% of its core and    come before sizing, hold buffers are planned at     grade run record (runs g2-tile-r1 and
                the flow stops at 70%, 246 um2 further on. Hold buffers most 5% of the cell area, repair takes the rest,    g2-top-r1)
                at 7.5% of the cell area and 4% growth elsewhere would  and every stage reports utilization.
                reach 70.07%.
   29 Serious   The scan ports' functional budget tightens with no      A planned, buffered route with SLVT drivers.        The top's placed and routed timing in the
                lever to meet it. ``scan_out[1:0]`` carries the         Failing that, one scan-out register a top chain     grade's records (run g2-top-r1) and the scan
                results' 475 ps in ``func``. From tile 15 across the    beside the west edge, which keeps the four chains   shift check through every chain
                column it was the top's worst path at 952 ps (+2.5 ps   balanced.                                           (``make g1125-checks``)
                placed, -43.6 ps after the clock tree), and with 64 ps
                less it would miss by about 60 to 110 ps. Synthesis and
                SLVT in logic do not shorten a wire.
   30 Serious   A retiming patch could not be tested under the locked   No RTL change in the grade. A path that the         No RTL change. Equivalence of the grade's
                testbench. Equivalence would prove the netlist only     layout's levers cannot close stays listed with its  netlists with 1.1's RTL in the grade's
                against the retimed RTL, and new surviving mutants in   report and becomes the reason for a later RTL       sign-off (run rel-4)
                the patched module (tile control at 16 of 20 against a  change with its own review.
                bar of 14) could get no tests, so ``--release`` could
                never pass.
   31 Minor     The scan check expects 1,794 flops in each tile chain   The scan check takes every chain length from the    The scan shift check of the grade, which
                and 16 times that in top chains 0 and 1, so any added   grade's own netlist, balanced within one flop.      takes each chain length from the grade's
                scan register breaks it.                                                                                    netlist (``make g1125-checks``)
   == ========= ======================================================= =================================================== ============================================

Release 3.0 review
------------------

The plan for release 3.0 builds a 12-tile derivative of release 1.1, with 1.1's tile reused as a hard macro in a new top on a shorter outline. It was reviewed by working the derivative's clock tree, power, supply feed points, sources, latency and CI time through the released layouts, scripts and run records, and rows 32 to 37 are the plan's rows 27 to 32 from its own review of the derivative.

.. table::

   == ========= ======================================================= =================================================== ============================================
   #  Severity  Failing case                                            Fix                                                 Covered by
   == ========= ======================================================= =================================================== ============================================
   32 Serious   The tile clock tree cannot be built for six columns.    A tree of equal depth for six columns, built beside Flat skew and neighbour skew of the
                1.x's tree joins columns in pairs, so the second level  the eight-column one, so that 1.x's and 2.0's trees derivative at SS and FF and its flat hold
                would have three nodes and the third no partner.        are unchanged. The trunk drives a root node, which  at FF (``make t12-checks``, run t3-top-r1)
                Passing the odd node up puts its columns one BUFx12     drives two three-way nodes of three column leaves
                stage (15 to 25 ps at SS) from their neighbours.        each. 15 ps between neighbours and 20 ps over all
                                                                        tile pins, at SS and FF.
   33 Serious   Tile power is charged at the 16-tile duty. 1.1's tile   The tile is signed off where it stands in the       Power and IR drop of the derivative's tile
                run gave 4.12 mW at one walk per 8,192 cycles, but with 12-tile top's bench, on the same GDS and RTL, its   configuration (run t3-tile-s1) and of its
                12 tiles every tile moves rows in both passes and tiles 0.8% drop is judged at that power, and the top      top (run t3-top-r1)
                0 to 3 score in both. The 12 tiles draw roughly 75 to   takes that figure. No power saving is claimed.
                95 mW against 65.9 mW for 16.
   34 Serious   The IR check's feed points belong to the 16-tile die.   The feed points move out of the common part into    The derivative top's IR check (run
                They sit in the part that every top configuration       each top configuration. The derivative's are        t3-top-r1), and the IR drop of the 1.x and
                includes, and 90 of 567 VDD and 90 of 558 VSS points    written from its own DEF and die.                   2.0 tops unchanged in the release run (run
                lie east of 617.22 um. An included part cannot override                                                     rel-5) against the trace of 2.0's top drop
                another.                                                                                                    (run g2-ir-1)
   35 Minor     A define selects nothing, since ``gpp_top`` has no      The derivative's sources are 1.1's copy with a      The derivative's bench figure (run
                define around ``TILES``.                                patch that sets the default of ``TILES`` to 12.     t3-top-r1) and the tile count of its
                                                                                                                            synthesized netlist (run t3-top-p1) and of
                                                                                                                            its floorplan check (``make t12-top-check``)
   36 Minor     Latency and FIFO depth are misstated. 2,300 cycles of   The specification derives the latency and the FIFO  The specification's derivation (The 12-tile
                added latency is wrong. The last result comes 1,064     depth from the walk, and the integration notes      derivative), the latency runs with 12 and
                cycles later and the first 32 to 48 cycles later, and   state the latency and the bursts.                   16 tiles (``make t12-latency``, run
                the results come in bursts. The FIFO bound of 4 assumes                                                     t3-lat-1), and the bench's backpressure
                36-row blocks, but blocks reach 48 rows, which allows 6                                                     and gap runs with 12 tiles (run rel-5)
                of the 8 entries.
   37 Minor     CI has no room for the derivative's steps, since its    CI's aim is 30 minutes with the derivative's steps, CI's time in the README
                steps take 19.6 of its 20 minutes.                      within the 180-minute limit.
   == ========= ======================================================= =================================================== ============================================

Release 1.2 review
------------------

The plan for release 1.2 recovers power in release 1.1's function at 952 ps on 1.0's outlines and ports. Its review read the power instance tables of the released runs, the tile and top RTL, the tile bench and the sign-off configurations, and rows 38 to 42 are the plan's rows 33 to 37 from that review.

.. table::

   == ========= ======================================================= =================================================== ============================================
   #  Severity  Failing case                                            Fix                                                 Covered by
   == ========= ======================================================= =================================================== ============================================
   38 Serious   The power goals measure the tile bench's idle stimulus. The tile is measured where it stands in the 16-tile Baseline of 1.1 at all sixteen instances
                That bench drives random values on the tile's data      top's bench at its busiest instance, 1.1 first the  and its top with every tile at the busiest
                inputs in idle cycles (72% of its workload), which the  same way, and the goals are set from that baseline: (run lp-base-1); the goals of
                array never does. In place 1.1's tile draws 3.04 to     tile at most 2.90 mW, top at most 122 mW.           ``gpp_tile_lp`` and ``gpp_top_lp`` (runs
                3.12 mW against 4.12 mW on its own bench.                                                                   lp-tile-3, lp-top-2)
   39 Serious   An enable taken from the readers' valid loads a cycle   Each enable is the valid that arrives with the      The top bench on the 1.2 RTL (runs
                late. For the tile's control word that valid rises at   register's data, the signal that the stage's own    lp-tile-3, lp-top-2), the RTL assertions on
                the edge that should load row A's fields, so every      valid register loads from. An enable from an input  every bench run (``make lp-assertions``)
                control word would move one row late. The sequencer's   pin is timed to the gate's latch.                   and each group's assertion firing on its
                returned list has the same fault.                                                                           enable delayed a cycle (``make
                                                                                                                            lp-assertions-bad``, 15 of 15)
   40 Serious   Gated port registers make mutants that the locked bench Registers that drive a port of the tile or the top  The mutant check of both 1.2
                cannot catch, since it compares those fields only while stay as in 1.1. A new internal enable whose extra   configurations (runs lp-tile-3, lp-top-2)
                their valid is high.                                    loads nothing uses is proved harmless by the check,
                                                                        and an undecided one is listed as a survivor.
   41 Minor     The power classes did not sum to the total.             Classes and units are taken from sign-off's         ``scripts/power_table.py`` on every power
                                                                        instance table, so that each sums to the total.     run, and the records of runs lp-tile-3 and
                                                                                                                            lp-top-2
   42 Minor     CI has no room for 1.2's steps, since it took 29.6 of   CI's aim moves to 40 minutes, within the 180-minute CI's time in the README
                its 30 minutes.                                         limit.
   == ========= ======================================================= =================================================== ============================================

Release 1.3 review
------------------

The plan for release 1.3 lays release 1.2 out afresh on a tile 8% smaller and a die 6% smaller. Its review worked the outline, the memory column, the grid's feed points and CI's time through the released scripts and figures, and rows 43 to 48 are the plan's rows 38 to 43 from that review.

.. table::

   == ========= ======================================================= =================================================== ============================================
   #  Severity  Failing case                                            Fix                                                 Covered by
   == ========= ======================================================= =================================================== ============================================
   43 Serious   The goal leaves one outline near 1.6 to 1, 933 sites by The area work comes first and the outline is frozen The tile's floorplan check against its
                299 rows (core 4,067 um2, die 4,428.6 um2), and 1.2's   on its result, with the cells at about 2,840 um2 or derivation and the outline check at 70%
                2,879.9 um2 of cells fill 70.8% of it, over the flow's  less. The ceiling rises only with a trial global    (``make ar-own-checks``), the area table by
                70% ceiling.                                            route that shows the pin edges and the row pipeline class (``make ar-area``) and the congestion
                                                                        clear, and the departure from 1.0's 52% rule is     maps of the first and final global route
                                                                        written down.                                       (``make ar-congestion``), run ar-tile-2
   44 Serious   The memory column's floor is understated. Every memory  The top's height is the larger of the tiles' and    The top's floorplan check (``--derive``) and
                sits on a 2.16 um grid, so the four 256x32 memories     the column's derivations, with a floor of 179.55 um its refusals of a die of 179.28 um and of a
                take 171.6 um, not 168. A top 179.28 um tall leaves the in whole rows, and the column moves as placed (4.32 column moved by 3.645 um (``make
                stack 0.15 um outside the core, and a check written     um at 299 rows).                                    ar-top-check-bad``), and sign-off's macro
                from the plan's half change in height would refuse the                                                      check of the 1.3 top, run ar-top-1
                right floorplan.
   45 Serious   1.x's feed points lie up to 18 um east of the 1.3 die.  The 1.3 top takes feed points written from its own  ``signoff/gpp_top_ar.bumps.toml`` (``make
                                                                        DEF and die, as 3.0's does.                         ar-bumps``) and the 1.3 top's IR check, run
                                                                                                                            ar-top-1
   46 Minor     1.3's steps do not fit CI's 40-minute aim.              Both 1.3 levels go through placement in CI with     CI's time in the README
                                                                        their floorplan checks, and the aim becomes 50
                                                                        minutes. A step that repeats a check on
                                                                        byte-identical sources may be dropped.
   47 Minor     The plan's figures: 130 nm between pins over 1,654      The figures are corrected, and the area table lists The specification's derivation of the 1.3
                tracks, the top's 14.3 um beside the tiles already      taps and macros apart from the classes that sum to  outlines and the area table
                holding the channel, the hold-buffer share taken of the the cell area.
                cell area, and classes with taps that cannot sum to the
                cell area.
   48 Minor     The tile's power margin has no lever: 0.006 mW in 1.2.  The first routed 1.3 tile's power in place is read  The first tile's class table at tile 14
                                                                        before closure, and a rise is traced to its class   (2.914 mW, clock tree +0.054 mW) and the
                                                                        first.                                              tree that cured it, run ar-tile-2
   == ========= ======================================================= =================================================== ============================================


Faults found after release 1.3
------------------------------

Two faults were found in the released design after 1.3, one in the tile's arithmetic and one in the layout flow's guards. Rows 49 and 50 give them, and rows 51 to 53 the faults met while the three mended releases were laid out.

.. table::

   == ========= ======================================================= =================================================== ============================================
   #  Severity  Failing case                                            Fix                                                 Covered by
   == ========= ======================================================= =================================================== ============================================
   49 Serious   The variance takes the truncated reciprocal's error,    Each side's variance comes from its exact spread    The cases ``flat``, ``flat_bright`` and
                up to ``n / 65536``, times the mean's square. A flat    ``n * sumsq - sum * sum``, scaled by the side's     ``tile_flat``, which fail on 1.3's RTL and
                side at level 255 reads up to 57,402 in the 8-bit       octave and a 12-bit table of ``1 / n^2``, so that a pass on 1.4's (``make vr-bench-bad``), the
                fraction, the two sides of a mode differ by their       flat side reads exactly 0 (releases 1.4, 2.1 and    model's self-checks of the error bound
                counts, and a flat CTU under alpha 0 keeps modes 17 and 3.1).                                               (``make vr-model-test``), and sign-off's
                23 rather than 0 and 1.                                                                                     bench at both levels of each release
   50 Serious   The hold-buffer guard of the layout stages divides by   The guard leaves out block masters, as the final    The guard's line in each top stage's log,
                every instance but taps and fill, so at the top the 16  cell-share check does.                              and its refusal of the 1.4 top at a bar
                tiles and ten memories count as cell area: 0.64% where                                                      below its share (``make vr-guard-bad``)
                the final check reads 7.99%. A top over the 8% bar
                would reach the end of the sign-off run.
   51 Minor     The top's synthesis took no derate in its layout        The tops of 1.4, 2.1 and 3.1 synthesize with the    Runs vr-top-1 and vrg-1, and sign-off's
                estimate, so the 1.4 top, synthesized again on the new  tile's 5% derate (1.4 at +24.1 ps and 2.1 at +21.4  slack item at each top
                tile's views, missed the builder's box prefix by 27 ps  ps in sign-off).
                after placement and by 24.5 ps at the end, and the 2.1
                top by 8.9 ps.
   52 Minor     1.0's tile settings size the outline from the netlist   3.1's tile takes 1.0's outline as fixed figures, as The floorplan check of the 3.1 tile against
                at 52%, so 3.1's tile came out 55.695 x 87.492 um, over 2.0's does.                                         1.0's placed tile (``make t12v-own-checks``)
                the die-area goal and off the 12-tile top's floorplan.
   53 Minor     The tile's own flat check read 40.4 ps inside the 1.4   Both tiles take leaf clusters of up to 30 registers The tile's flat check alone (``make
                tile with 1.3's tree and 41.4 ps inside the 3.1 tile    within 40 um: 37.8 and 38.1 ps. The 1.4 tile's      vr-checks``, ``t12v-checks``), its refusal of
                with the stock tree, against 40. The 1.4 tile's cells   ceiling is 71%, on its global route with no         heavy wires, and the outline check at 71%
                then took 70.1% of its core, over the 70% ceiling.      overflow.
   54 Minor     The tile bench puts idle cycles only between units, so  The tile bench's ``split`` runs put idle cycles     ``make vr-weights``: the split runs pass on
                a tile that takes a unit's weights from the cycle       with random control inside units (releases 1.4, 2.1 the 1.4 and 3.1 tiles and fail on 3.1's with
                before its last row passes every run. 3.1's top keeps   and 3.1), and a check bound into every tile's       the gate held open; the check holds in the
                such a mutant (tile 4's unit-weight gate held open),    accumulate stage shows that the array keeps a       12 top runs at 16 and 12 tiles and fails on
                which no top input reaches.                             unit's weights on every cycle of the unit.          a split run's idle cycles
   == ========= ======================================================= =================================================== ============================================
