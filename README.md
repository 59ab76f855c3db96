# Bodhran-GPP

Bodhran-GPP is the geometric-partition (GPM) preselector of a live-broadcast VVC encoder core. For every coding unit of a 64x64 luma CTU it scores all 64 GPM modes from integral images, keeps the best two, and measures both with a 4x4 Hadamard cost against the source, using the merge stage's uni-predictions. It is built for ASAP7 at 1.05 GHz (952 ps at SS, 0.63 V, 100 C, hold at FF) as a top level, `gpp_top`, with a chain of 16 hardened tiles, `gpp_tile`, and ten memory macros.

![Routed top level: memory column at the west end, two rows of eight tiles, the keep-out in the south row](doc/images/top_final.png)

The picture shows the routed top without its M8 and M9 power mesh. It is drawn by `make doc-images` from the layout and committed as a generated file, as are the tile's pictures beside it.

## Release 1.0

Release 1.0 is commit 981cf2b. From a clean checkout of it, `make signoff`, `signoff run --release` on both levels and `make handoff` all passed (run rel-2, 72 minutes):

    SIGNOFF PASS gpp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gpp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Nothing stands pending. The design is signed off at the targets with the RTL frozen at commit 52f5708. Every figure below comes from run rel-2; the records in [runs/](runs/README.rst) give the steps behind them.

| Target | Limit | Measured in rel-2 |
|---|---|---|
| Clock period | 952 ps | 952 ps |
| Tile setup slack at SS, sign-off | >= 0 | +47.4 ps |
| Tile hold slack at FF, sign-off | >= 0 | +6.3 ps |
| Top setup slack at SS, sign-off | >= 0 | +32.6 ps |
| Top hold slack at FF, sign-off | >= 0 | +7.4 ps |
| Flat setup and hold, reg to reg | >= 0 | +27.7 ps SS, +6.4 ps FF |
| Flat clock skew, top and tiles | 100 ps | 27.5 ps SS, 32.3 ps FF |
| Skew inside a tile | 40 ps | 34.7 ps (early to late, derated) |
| Tile clock-pin spread, neighbours | 20 ps, 15 ps | 10.9 ps, 5.3 ps |
| Top registers against the tiles' mean | 30 ps | 13.1 ps |
| Hold buffers | < 8% of cell area | tile 3.31%, top 4.94% |
| SLVT share | <= 25% of cells | tile 2.59%, top 2.88% |
| Static IR drop | tile 0.8%, top 2.2% | tile 0.20%, top 1.37% |
| DRC and routing | clean | 0 violations at both levels |
| Die area (outline frozen at RTL freeze) | tile 4,815 um2, top 140,006 um2 | 4,814.8 um2, 140,005 um2 |
| Channels between tiles | <= 8 um | 7.95 to 8.00 um |
| Throughput | <= 8,192 cycles per CTU | 7,168 (bench workload run) |
| Power (workload, TT) | none set | tile 4.12 mW, top 143.6 mW |
| Placed cells | about 402,000 planned | 311,421 placed, 344,482 routed, plus 3,123 spare cells |

Some figures rest on estimates or partial checks, and the release says so plainly. The memory macros have typical timing views only, so paths through them are derated by 10% at every corner and their power is the stated estimate. DRC ran on the deck's default windows of the top, not on every window. LVS traces metal to the cells' pins only, because the kit has no LVS deck, and the kit has no antenna rules to check. The IR figures assume the core's bumps on a 40 um checkerboard ([doc/integration.rst](doc/integration.rst)).

## What is closed and what is open

Closed: the specification and review table, the reference model and its cases, the full-size RTL (frozen), the testbenches (12 top runs and 9 tile runs) with coverage and mutants passing at both levels, the 12-tile configuration against the same cases, both levels routed to GDS on the designed floorplan with spare cells (about 1% of each level's cells) and a post-route ECO stage, the whole sign-off and the release sign-off of both levels, the own checks of flat timing, skew, matched pins, hold-buffer and SLVT shares, outline and scan shift, and the hand-off folder with both levels' abstracts, timing models, resolved constraints and flat timing reports.

Open, and listed in the records rather than failing: the hop over the keep-out is routed, but 381 of its 612 links jog between tracks by up to 0.56 um, which the matched-pin check reports without judging. The memories have typical timing views only, so paths through them and their power are estimates. DRC ran on the deck's default windows, and LVS traces metal only, since the kit has no LVS deck. The top's flat timing is taken from OpenSTA, because the layout tool adds a delay for inputs that switch together on tile 0's constant registers (run flat-1, and [tools/README.rst](tools/README.rst)). The surviving mutants are argued unreachable in [tb/README.rst](tb/README.rst). No metal-only change has been made yet, and the spare-cell check does not yet take a count of used spares ([doc/integration.rst](doc/integration.rst)).

## Using it

The test command is

    make ci

which runs, in order, the model's self-checks, the four-state check of the control outputs, the 12-tile simulation, sign-off's functional checks (lock, design, bench, coverage, mutants) at both levels, the tile's flow through placement with its guards, the floorplan check and its refusal of a bad DEF, the equivalence proof of the placed tile, the top's flow through placement on views of the placed tile with the same guards, the top's floorplan check and its refusal of a turned tile, and sign-off's early checks on the placed tile and the placed top. It ends with a line `N passed, N failed`, and took under ten minutes in a clean clone on this machine. CI leaves out routing, the ECO stage and the whole sign-off, which `make signoff` runs.

`make signoff` rebuilds every level from the sources to GDS, runs the whole sign-off of the tile and then the top, and the own checks (`make checks check-bad xcheck twelve`). `make handoff` gathers the hand-off views in `build/handoff`: both levels' LEF and Liberty models, netlists, parasitics and constraints (as committed, and resolved for each mode), the top's GDS and the flat timing reports, as tabled in [doc/integration.rst](doc/integration.rst). Other targets: `make tile-final`, `make top-final`, `make model` (regenerates `tests/cases`), `make doc-images`.

The project needs the installed `signoff` command, the team's synthesis, layout, simulation and equivalence tools (named, with their versions and the steps each runs, in [tools/README.rst](tools/README.rst)), OpenROAD and OpenSTA, KLayout for the GDS merge, and the ASAP7 platform under `$FLOW_HOME`.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | Specification (`plan.rst`), interface (`interface.rst`), design review (`design_review.rst`), integration notes (`integration.rst`), pictures |
| `rtl/` | SystemVerilog, one module a file |
| `model/` | Reference model and the generator of `tests/cases` |
| `tb/` | Testbenches, the memories' simulation models, the clock-gate cell model |
| `tests/` | Generated cases, and the 12-tile wrapper |
| `constraints/` | SDC of each level, both modes |
| `flow/` | Layout scripts of each level, one a stage, and their settings |
| `tools/` | Everything specific to the team's tools |
| `signoff/` | Sign-off configurations and the locked limits |
| `scripts/` | Own checks that sign-off does not make |
| `runs/` | Run table and records |
