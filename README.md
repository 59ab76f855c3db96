# Bodhran-GPP

Bodhran-GPP is the geometric-partition (GPM) preselector of a live-broadcast VVC encoder core. For every coding unit of a 64x64 luma CTU it scores all 64 GPM modes from integral images, keeps the best two, and measures both with a 4x4 Hadamard cost against the source, using the merge stage's uni-predictions. It is built for ASAP7 in two speed grades, 1.05 GHz (952 ps, releases 1.0 and 1.1) and 1.125 GHz (888 ps, release 2.0), at SS (0.63 V, 100 C) with hold at FF, as a top level, `gpp_top`, with a chain of 16 hardened tiles, `gpp_tile`, and ten memory macros. Release 3.0 is a derivative with 12 tiles at 1.05 GHz for a cost-reduced part, and release 1.2 is release 1.1 with its power recovered at 1.05 GHz on the same outlines.

The pictures in `doc/images` show the routed levels without the top's M8 and M9 power mesh. They are drawn from the layouts by `make doc-images` (1.0), `make g1125-doc-images` (2.0), `make t12-doc-images` (3.0) and `make lp-doc-images` (1.2) and committed as generated files.

## Release 1.2

Release 1.2 is commit 023886b. It is release 1.1's function at 952 ps at SS (0.63 V, 100 C), with hold at FF, with the power that the clock spent on idle registers recovered, on 1.0's tile outline, pins and ports and on 1.0's top floorplan, so that an integrator can take it in place of 1.1 ([doc/plan.rst](doc/plan.rst), Release 1.2: power recovery; [doc/integration.rst](doc/integration.rst), Release 1.2). Its sources are 1.1's copy with `eco/lp.patch`, which touches `rtl/` only and gates 153 tile flops and 5,114 top flops through the clock-gate wrapper, each enabled by the valid that arrives with its data and each with an assertion. Both levels were laid out afresh. From a clean checkout of it, `make signoff` rebuilt and signed off all five releases and ran the own checks on each, and `signoff run --release` on both 1.2 configurations and `make handoff-lp` followed (run rel-6, [runs/rel-6.rst](runs/rel-6.rst)):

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

and the two release runs repeated 1.2's verdicts:

    SIGNOFF PASS gpp_tile_lp: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gpp_top_lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Nothing stands pending. The tile configuration `gpp_tile_lp` tests and measures the 1.2 tile where it stands in the 16-tile top's bench, at tile 14, the busiest of the sixteen, and `gpp_top_lp` charges every tile that figure. Release 1.1 was measured the same way first (run lp-base-1), in scratch configurations that leave 1.1's released ones as they are.

![Routed top level of release 1.2 on 1.0's floorplan](doc/images/lp_top_final.png)

| Target | Limit | 1.1 in place (lp-base-1) | 1.2 in rel-6 |
|---|---|---|---|
| Clock period | 952 ps | 952 ps | 952 ps |
| Tile power, tile 14 of 16 (TT, workload) | <= 2.90 mW | 3.120 mW | 2.8945 mW |
| Top power, every tile at the busiest (TT) | <= 122 mW | 127.59 mW | 114.32 mW |
| Tile setup at SS, hold at FF, sign-off | >= 0 | +47.4, +6.3 ps | +28.4, +6.8 ps |
| Top setup at SS, hold at FF, sign-off | >= 0 | +32.6, +7.4 ps (1.0's layout) | +33.2, +7.8 ps |
| Flat setup and hold, reg to reg, 16 tiles | >= 0 | see rel-3 | +21.4 ps SS, +7.0 ps FF |
| Flat clock skew, top and tiles | 100 ps | see rel-3 | 55.7 ps SS, 28.3 ps FF |
| Skew inside a tile, early to late | 40 ps | — | 36.3 ps SS, 24.4 ps FF (flat); 37.7 ps alone |
| Tile clock pins, all and neighbours, SS | 20 and 15 ps | — | 9.7 and 4.7 ps |
| Hold buffers | < 8% of cell area | — | tile 4.31%, top 6.77% |
| SLVT share | <= 25% of cells | — | tile 2.05%, top 3.55% |
| Static IR drop | tile 0.8%, top 2.2% | — | tile 0.166%, top 1.366% |
| DRC and routing | clean | — | 0 violations at both levels |
| Die area | tile 4,815, top 140,006 um2 | — | 4,814.8 and 140,005 um2 |
| Tile LEF | 1.0's | — | equal byte for byte |
| Throughput | <= 8,192 cycles per CTU | 7,168 | 7,168 |
| Matched pins, scan shift, four-state | pass | — | pass: every out_ pin faces its partner (376 links over the keep-out jog, not judged), six chains shift |

The registers that load only with their data took 0.15 mW from the tile and 6.4 mW from the top, and the top's clock tree 2.5 mW more; in all the top's own logic fell from 24.2 to 14.6 mW and the sixteen tiles from 49.9 to 46.3 mW, while the memories' 53.4 mW are the same stated figures (class and unit tables in runs lp-tile-3 and lp-top-2). The tile meets its goal by 0.006 mW only: 1.x's stock clock tree came back because the power-minded one broke the 40 ps skew bar inside the tile, and the post-route sizing stage turned out not to be a power lever (run lp-tile-3). Taken like with like at tile 14, where both were measured in place, the tile's power fell by 7.2% (3.120 mW in 1.1, run lp-base-1, against 2.8945 mW) and its drop by 7.3% (0.180% against 0.166%). An earlier version of this note set the drop against 1.1's 4.12 mW on the tile's own bench, whose random idle inputs the array never drives, and so gave 30% less power. The worst point is a local peak beside clock buffers, whose current is the same in every workload (`scripts/ir_trace.py`, run lp-tile-3).

Mutants were drawn on the 1.2 RTL and passed at both levels. The survivors that sign-off lists (eight in the tile, three in the top) lie in logic that 1.2 does not change, and eight of them were listed in 1.1's runs too; none lies in a new enable. The locked bench takes no new test, so they stand as listed in run rel-6.

| Release and level | Sign-off's equivalence: points on random cycles | Own proof (equivalence checker, placed netlist) |
|---|---|---|
| 1.2 tile | 268 of 11,374 | 700 of 700 equal (`make lp-tile-equivalence`) |
| 1.2 top | 168 of 41,556 | 11,580 of 11,580 equal, tiles and memories as boxes (`make lp-top-equivalence`) |

Releases 1.0, 1.1, 2.0 and 3.0 stay buildable, and `make signoff` signs them off in the same run: their final DEFs are byte for byte those of rel-5's build before the 1.2 changes, since the 1.2 settings are read only with `GPP_RELEASE=1.2` (run rel-6). The 1.2 sources build in `build/lp` (`make lp-design`); its make rules are 1.x's prefixed with `lp-`, and `make handoff-lp` gathers its hand-off.

## Release 3.0

Release 3.0 is commit 2f7d342. It is the 12-tile derivative for the chip's cost-reduced part: release 1.1's function at 952 ps at SS (0.63 V, 100 C), with hold at FF, with 1.1's signed-off tile reused unchanged as a hard macro and a new top of two rows of six tiles on a 617.22 x 188.19 um outline, 17% smaller than 16 tiles' ([doc/plan.rst](doc/plan.rst), The 12-tile derivative). Its sources are 1.1's copy with `eco/t12.patch`, which sets the default of `TILES` to 12, and it builds in `build/t12` from the same stage scripts with `GPP_TILES=12`. Each coding unit is walked twice, so the block still takes one CTU every 8,192 cycles, with results up to 1,064 cycles later than in 1.x and in bursts ([doc/integration.rst](doc/integration.rst), Release 3.0). From a clean checkout of it, `make signoff` rebuilt and signed off all four releases and ran the own checks on each, and `signoff run --release` on both derivative configurations and `make handoff-t12` followed (run rel-5). The whole sign-off gave these eight verdicts, and the two release runs repeated the last two:

    SIGNOFF PASS gpp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gpp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS gpp_tile_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gpp_top_eco1: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS gpp_tile_1125: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gpp_top_1125: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS gpp_tile_t12: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gpp_top_t12: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Nothing stands pending. The tile configuration `gpp_tile_t12` signs off 1.1's tile where it stands in the 12-tile top's bench, measured at tile 2, the busiest of the twelve, so that the tile's power and drop and the top's are those of the derivative's duty (run t3-tile-s1). Every figure below comes from run rel-5, and the records in [runs/](runs/README.rst) give the steps behind them.

![Routed top level of release 3.0: memory column at the west end, two rows of six tiles, the keep-out in the south row](doc/images/t12_top_final.png)

| Target | Limit | Measured in rel-5 (release 3.0) |
|---|---|---|
| Clock period | 952 ps | 952 ps |
| Top setup slack at SS, sign-off | >= 0 | +39.2 ps |
| Top hold slack at FF, sign-off | >= 0 | +7.7 ps |
| Tile setup and hold, sign-off (1.1's tile) | >= 0 | +47.4 ps SS, +6.3 ps FF |
| Flat setup and hold, reg to reg, 12 tiles | >= 0 | +34.1 ps SS, +6.4 ps FF |
| Flat clock skew, top and tiles | 100 ps | 45.9 ps SS, 20.8 ps FF |
| Tile clock pins, neighbours | 15 ps | 5.5 ps SS, 5.6 ps FF |
| Tile clock pins, all twelve | 20 ps | 9.0 ps SS, 7.7 ps FF |
| Hold buffers | < 8% of cell area | tile 3.31%, top 4.71% |
| SLVT share | <= 25% of cells | tile 2.59%, top 3.59% |
| Static IR drop | tile 0.8%, top 2.2% | tile 0.20% at the derivative's duty, top 1.31% |
| DRC and routing | clean | 0 violations at both levels |
| Die area | top 116,155 um2 | 116,154.6 um2 (617.22 x 188.19 um) |
| Throughput | <= 8,192 cycles per CTU | 7,168 (12-tile bench workload run) |
| Matched pins, scan shift, four-state | pass | pass: 10 hops and the U-turn on track, chains of 21,528 and 2,672 to 2,673 flops |
| Power (workload, TT) | none set | tile 5.253 mW (tile 2), top 142.6 mW |
| Routed cells | none set | 273,954 (12 x 18,871 in the tiles, 47,502 in the top) |

Each tile draws more than in 1.x's workload, because every tile moves rows in both passes and tiles 0 to 3 score in both (4.13 to 5.25 mW a tile, against about 3.07 mW with 16 tiles), so the twelve draw about a tenth more than 16 did (54.5 mW against about 49 mW, run t3-tile-s1). Sign-off charges each tile at the busiest one's 5.253 mW. The derivative's grid adds one M5 pair at the checker channel's west row edge, where the rails of 1.x's and 2.0's grid are fed from one side for 4.9 um (see below), and the top's worst node now lies in the tiles. Sign-off's equivalence check proves most of each netlist's compare points and rests the rest on 20,000 random cycles, so each release's placed netlists are also proved against their RTL with the team's equivalence checker, the top with its tiles and memories as black boxes:

| Release and level | Sign-off's equivalence: points on random cycles | Own proof (equivalence checker, placed netlist) |
|---|---|---|
| 1.0 tile | 278 of 11,374 | 688 of 688 equal (`make tile-equivalence`, CI) |
| 1.0 top | 166 of 41,553 | 11,529 of 11,529 equal, tiles and memories as boxes (`make top-equivalence`) |
| 1.1 tile | 276 of 11,374 | 688 of 688 equal (`make eco1-equivalence`) |
| 1.1 top | 166 of 41,553 | 11,529 of 11,529 equal (`make eco1-top-equivalence`) |
| 2.0 tile | 286 of 11,374 | 688 of 688 equal (`make g1125-tile-equivalence`) |
| 2.0 top | 153 of 41,553 | 11,529 of 11,529 equal (`make g1125-top-equivalence`) |
| 3.0 tile | 276 of 11,374 (1.1's tile) | 1.1's proof |
| 3.0 top | 168 of 41,176 | 9,073 of 9,073 equal (`make t12-top-equivalence`) |

The figures are from rel-5's sign-off runs and own checks. The own proofs count their points differently from sign-off and their totals cannot be set side by side. They decided every point, and none was left undecided.

Releases 1.0, 1.1 and 2.0 stay buildable, and `make signoff` signs them off in the same run. Their final DEFs are byte for byte those of a build before the derivative's changes (runs t3-same-1 and rel-5). The committed RTL, model, cases and benches are 1.0's. 1.1, 2.0 and 3.0 take the patch `eco/eco1.patch`, which make applies to a copy in `build/eco1/src`, and 3.0 adds `eco/t12.patch` in `build/t12/src`. `make handoff`, `make handoff-eco1`, `make handoff-g1125`, `make handoff-t12` and `make handoff-lp` gather the five hand-offs.

A weakness of the released 1.x and 2.0 grids: the checker channel's rows start about 4.9 um east of the nearest M5 pair, which stands in the halo of the source-high memory stack, so the west ends of their rails are fed from one side through M1 and M2. That stub holds the worst node of both layouts, and in 2.0 a clock buffer placed there raised the top's drop from 1.37% to 1.91% of its 2.2% (run g2-ir-1). Those releases stay as signed off, within the limit. A what-if run with the pair spliced into 2.0's layout gave 1.28%, but 2.0 was not rebuilt with it.

## Release 2.0

Release 2.0 is commit 5701599. It is the 1.125 GHz grade: release 1.1's function laid out afresh from synthesis on at both levels for 888 ps at SS (0.63 V, 100 C), with hold at FF, on 1.0's floorplan and with no RTL change ([doc/plan.rst](doc/plan.rst), The 1.125 GHz grade). The tile keeps 1.0's die and core, and its LEF is byte for byte 1.0's, so the top's floorplan stands. The last tile's scan-out paths, which missed by 23 ps on the stock repair, run on planned repeaters across the memory column (run g2-top-r1). From a clean checkout of it, `make signoff` rebuilt and signed off all three releases and ran the own checks on each, with 2.0's builds beside 1.x's, and `signoff run --release` on both grade configurations and `make handoff-g1125` followed (run rel-4). The whole sign-off gave these six verdicts, and the two release runs repeated the last two:

    SIGNOFF PASS gpp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gpp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS gpp_tile_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gpp_top_eco1: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS gpp_tile_1125: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gpp_top_1125: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Nothing stands pending. Every figure below comes from run rel-4, and the records in [runs/](runs/README.rst) give the steps behind them.

![Routed top level of release 2.0: memory column at the west end, two rows of eight tiles, the keep-out in the south row](doc/images/g1125_top_final.png)

| Target | Limit | Measured in rel-4 (release 2.0) |
|---|---|---|
| Clock period | 888 ps | 888 ps |
| Tile setup slack at SS, sign-off | >= 0 | +52.4 ps |
| Tile hold slack at FF, sign-off | >= 0 | +6.7 ps |
| Top setup slack at SS, sign-off | >= 0 | +18.6 ps |
| Top hold slack at FF, sign-off | >= 0 | +8.0 ps |
| Flat setup and hold, reg to reg | >= 0 | +14.2 ps SS, +6.9 ps FF |
| Flat clock skew, top and tiles | 100 ps | 34.1 ps SS, 25.3 ps FF |
| Hold buffers | < 8% of cell area (plan 5%) | tile 3.81%, top 4.54% |
| SLVT share | <= 25% of cells (plan 15%) | tile 5.69%, top 3.29% |
| Tile utilization at the fixed core | flow stops at 70% | 65.4% |
| Static IR drop | tile 0.8%, top 2.2% | tile 0.22%, top 1.91% |
| DRC and routing | clean | 0 violations at both levels |
| Die area | tile 4,815 um2, top 140,006 um2 | 4,814.8 um2, 140,005 um2 |
| Tile LEF against 1.0's | equal | equal (`cmp`) |
| Throughput | <= 8,192 cycles per CTU | 7,168 (bench workload run) |
| Power (workload, TT) | none set | tile 4.42 mW, top 151.7 mW |
| Routed cells | about 402,000 planned | 354,663 (16 x 19,290 in the tiles, 46,023 in the top) |

The top's drop rose from 1.37% in 1.1 to 1.91%, and its worst node moved from the column's north-west corner on VSS to the checker channel on VDD, between two rows of bumps, which run g2-ir-1 traced to the one-sided rails described under release 3.0. The memories are counted twice in the top's power and IR, as in 1.x ([doc/integration.rst](doc/integration.rst), Power). Some figures rest on estimates or partial checks: the memory macros have typical timing views only, so paths through them are derated by 10% at every corner; DRC ran on the deck's default windows of the top; LVS traces metal to the cells' pins only, because the kit has no LVS deck; the kit has no antenna rules. The IR figures assume the core's bumps on a 40 um checkerboard.

## Release 1.1

Release 1.1 is commit 189fcab, signed off in run rel-3 ([runs/rel-3.rst](runs/rel-3.rst)) and again in rel-4. It changes one rule of the score: a mode scores 0 when either side holds fewer than an eighth of the coding unit's grid points, where 1.0 scored it 0 only when a side was empty. It was made as a metal-only ECO on release 1.0's routed tile, with eleven spare cells rewired and 29 nets routed again (run eco1-1), at 952 ps: tile setup +47.4 ps and hold +6.3 ps, top +32.6 and +7.4 ps, flat +27.7 and +6.4 ps. The 1.1 top is 1.0's own layout with the 1.1 tiles, so its configuration names 1.0's DEF and has no frozen check, since a layout compared with itself proves nothing. Release 1.0 is commit 981cf2b, signed off in run rel-2 ([runs/rel-2.rst](runs/rel-2.rst)).

## What is closed and what is open

Closed: the specification with both score rules, both speed grades, the 12-tile derivative and the review tables, the reference model with its release setting and cases, the full-size RTL (1.0 frozen, 1.1 and 3.0 as patches), the testbenches (12 top runs, 9 tile runs in 1.0 and 10 in 1.1) with coverage and mutants passing at both levels in every release, the 12-tile configuration against the same cases, both levels routed to GDS on the designed floorplan with spare cells and a post-route ECO stage at 952 ps (1.0) and again at 888 ps (2.0), the metal-only ECO of 1.1 with its spare-cell check and equivalence proof, the 12-tile top on its own outline with a six-column clock tree and 1.1's tile, release 1.2's power recovery (gated registers with their assertions, both levels laid out afresh on 1.0's outlines, tile 2.8945 mW against 2.90 and top 114.32 mW against 122), the whole sign-off of all ten configurations in one run, the release sign-off of 3.0 and of 1.2, the own checks (flat timing, skew, matched pins, hold-buffer and SLVT shares, outline, scan shift, four-state, equivalence of every placed top) on every release, and the hand-off folders of all five.

Open, and listed in the records rather than failing: the 1.2 tile meets its power goal by 0.006 mW only, its three mutant survivors that 1.1's lists did not hold (run rel-6) were not analysed, and CI took 42.8 minutes against its 40-minute aim. the hop over the keep-out is routed, but 380 of its 612 links in 3.0 (375 in 2.0, 381 in 1.x) jog between tracks by up to 0.66 um, which the matched-pin check reports without judging. The memories have typical timing views only, and their power is counted twice in the IR figure. The 1.x and 2.0 grids keep the one-sided rails at the checker channel's west edge (release 3.0 above). The derivative's tile power is taken at its busiest instance and charged to all twelve, which overstates the tiles by 8.5 mW, and the spread among tiles 0 to 3 was not traced. The latency figures of 3.0 come from simulation of 1.1's sources (run t3-lat-1); one CTU gave its first result a cycle before the derivation. Sign-off's equivalence rests a few hundred compare points of each netlist on random simulation, which the own proofs cover (table above); the own proofs hold scan off. The top's flat timing is taken from OpenSTA, because the layout tool adds a delay for inputs that switch together on tile 0's constant registers (run flat-1, and [tools/README.rst](tools/README.rst)). The surviving mutants are argued unreachable in [tb/README.rst](tb/README.rst), and one hand-made change of the sliver test (192 to 128) survives the 1.1 bench for the same reason. In the 1.1 ECO the router moved the wires of four neighbouring nets besides the 25 that the change touched. The 16-tile bump table keeps its released values, of which nine VSS points sit 0.24 um off the centre of their strap as today's script writes it (`signoff/gpp_top.bumps.toml`).

## Using it

The test command is

    make ci

which runs, in order, the model's self-checks, the four-state check of the control outputs, the 12-tile simulation, sign-off's functional checks (lock, design, bench, coverage, mutants) at both levels, the tile's flow through placement with its guards, the floorplan check and its refusal of a bad DEF, the equivalence proof of the placed tile, the top's flow through placement on views of the placed tile with the same guards, the top's floorplan check and its refusal of a turned tile, sign-off's early checks on the placed tile and the placed top, for release 1.1 the check that the patched model writes the committed cases under the 1.0 rule, the patched model's self-checks and sign-off's functional checks of both ECO configurations, for release 2.0 the lock check of both grade configurations, the grade's tile through placement with the guards and its floorplan check against 1.0's tile, and sign-off's early checks on it, and for release 3.0 the lock check and sign-off's functional checks of both derivative configurations, the derivative's top through placement with the guards, its floorplan check against 1.0's placed top with its refusal of a turned tile, and sign-off's early checks on it, and for release 1.2 the lock check and sign-off's functional checks of both 1.2 configurations, the 1.2 tile through placement with the guards, its floorplan check against 1.0's placed tile, the comparison of its placed LEF with 1.0's, and sign-off's early checks on it. It ends with a line `N passed, N failed`. CI's aim for release 1.2 is 40 minutes, within the 180-minute limit; sign-off's checks there take one job a core. With 28 steps (before the 1.2 tile's placement, LEF and early steps) CI passed in 30.6 minutes; those three steps took 99 seconds in a clean clone. A clean clone of commit b3a58ce outside the project's folder ran the 31 steps in 42.8 minutes, over the 40-minute aim and within the limit; its three lock steps failed there only because that clone has no lock beside it, which the CI checkout has. CI leaves out routing, the ECOs and the whole sign-off, which `make signoff` runs.

`make signoff` makes the 1.1 sources (`make eco1-sources`), builds 1.0's tile, 1.1's tile and 1.0's placed top, and then runs sequences side by side, with one sign-off run at a time. The first signs off 1.0's tile, rebuilds 1.0's top to GDS and signs it off, runs the own checks (`make checks check-bad xcheck twelve top-equivalence`), signs off the 1.1 tile and the top with the 1.1 tiles, and runs the own checks on 1.1 (`make eco1-own-checks`). The second lays out the 12-tile top in `build/t12`, signs off the tile where it stands in the 12-tile bench and then the top, and runs the own checks on 3.0 (`make t12-own-checks`). The third builds 2.0's tile and top in `build/g1125` on cores 8 to 14, signs them off and runs the own checks on 2.0 (`make g1125-own-checks`). A fourth follows the third on the same cores: it builds 1.2's tile and top in `build/lp`, signs them off and runs the own checks on 1.2 (`make lp-own-checks`). It took 165 minutes in run rel-6, 100 in rel-5 without 1.2. `make handoff`, `make handoff-eco1`, `make handoff-g1125`, `make handoff-t12` and `make handoff-lp` gather the five hand-offs in `build/handoff`, `build/eco1/handoff`, `build/g1125/handoff`, `build/t12/handoff` and `build/lp/handoff`, as tabled in [doc/integration.rst](doc/integration.rst). Other targets: `make tile-final`, `make top-final`, `make eco1-tile`, `make g1125-tile-final` (any stage rule with the prefix `g1125-` runs at the grade), `make t12-top-final` (any top rule with the prefix `t12-` runs for the derivative), `make t12-latency`, `make model` (regenerates `tests/cases`), `make doc-images`, `make g1125-doc-images`, `make t12-doc-images`, `make lp-tile-final` and `make lp-top-final` (any stage rule with the prefix `lp-` runs for 1.2), `make lp-doc-images`.

The project needs the installed `signoff` command, the team's synthesis, layout, simulation and equivalence tools (named, with their versions and the steps each runs, in [tools/README.rst](tools/README.rst)), OpenROAD and OpenSTA, KLayout for the GDS merge, `patch`, `rsync`, `flock`, and the ASAP7 platform under `$FLOW_HOME`.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | Specification (`plan.rst`), interface (`interface.rst`), design review (`design_review.rst`), integration notes (`integration.rst`), pictures |
| `rtl/` | SystemVerilog, one module a file (release 1.0; 1.1, 2.0 and 3.0 apply `eco/`) |
| `eco/` | The source patch of release 1.1, also 2.0's sources, and the 12-tile patch of 3.0 |
| `model/` | Reference model and the generator of `tests/cases` |
| `tb/` | Testbenches, the memories' simulation models, the clock-gate cell model |
| `tests/` | Generated cases, the 12-tile wrapper and the latency observer |
| `constraints/` | SDC of each level, both modes and both grades |
| `flow/` | Layout scripts of each level, one a stage, their settings, each grade's own settings and the derivative's |
| `tools/` | Everything specific to the team's tools |
| `signoff/` | Sign-off configurations and the locked limits |
| `scripts/` | Own checks that sign-off does not make |
| `runs/` | Run table and records |
