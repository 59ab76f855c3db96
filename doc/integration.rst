Integration notes
=================

These notes are for the team that places Bodhran-GPP in an encoder core. The block is delivered as a hardened top level with its 16 tiles inside (12 in release 3.0), and the tile is delivered on its own as well, so that the array can be timed flat.

Hand-off views
--------------

``make handoff`` gathers the views in ``build/handoff`` from the routed layouts. Together with the ASAP7 kit, whose cell and memory views the netlists and models refer to, the folder holds what is needed to place the block and time it. The last column names the run and commit that built each file: every file of release 1.0 comes from the release checkout of run rel-2.

.. table::

   =============================== ============================================================ ===============
   File                            Contents                                                     Run and commit
   =============================== ============================================================ ===============
   ``gpp_top.gds``                 Top level with the tile layouts and the kit's cells merged   rel-2 981cf2b
                                   in. The memory macros stay as their abstract views, because
                                   the kit has no layout for them.
   ``gpp_top.lef``                 Abstract of the top: signal pins on the west and north       rel-2 981cf2b
                                   edges (M4 to M7), ``VDD`` and ``VSS`` on the M9 straps, and
                                   the routed shapes of every layer as obstructions
   ``gpp_top_ss.lib``              Timing model of the top at SS, 0.63 V, 100 C, with the       rel-2 981cf2b
                                   built tree and extracted wires
   ``gpp_top_ff.lib``              Timing model of the top at FF                                rel-2 981cf2b
   ``gpp_top.v``                   Routed netlist of the top, tiles and memories as instances   rel-2 981cf2b
   ``gpp_top.spef``                Parasitics of the top's own nets                             rel-2 981cf2b
   ``gpp_top_flat.v``              The top's netlist with the tiles named ``gpp_tile_N``, for   rel-2 981cf2b
                                   flat timing
   ``gpp_top_flat.spef``           The top's parasitics with the same names                     rel-2 981cf2b
   ``gpp_top.sdc``                 Constraints of the top, both modes (``SIGNOFF_MODE``         rel-2 981cf2b
                                   selects ``func`` or ``shift``), as committed
   ``gpp_top_func.sdc``            Constraints of the top in ``func`` with every value          rel-2 981cf2b
                                   resolved
   ``gpp_top_shift.sdc``           Constraints of the top in ``shift`` with every value         rel-2 981cf2b
                                   resolved
   ``gpp_tile.lef``                Abstract of the tile (pins on M4 and M5, blockages up to M6) rel-2 981cf2b
   ``gpp_tile_ss.lib``             Timing model of the tile at SS, with the built tree and      rel-2 981cf2b
                                   extracted wires
   ``gpp_tile_tt.lib``             Timing model of the tile at TT                               rel-2 981cf2b
   ``gpp_tile_ff.lib``             Timing model of the tile at FF                               rel-2 981cf2b
   ``gpp_tile.v``                  Routed netlist of the tile                                   rel-2 981cf2b
   ``gpp_tile.spef``               Parasitics of the tile                                       rel-2 981cf2b
   ``gpp_tile.sdc``                Constraints of the tile, both modes, as committed            rel-2 981cf2b
   ``gpp_tile_func.sdc``           Constraints of the tile in ``func`` with every value         rel-2 981cf2b
                                   resolved
   ``gpp_tile_shift.sdc``          Constraints of the tile in ``shift`` with every value        rel-2 981cf2b
                                   resolved
   ``timing/flat_ss.txt``          Figures of the flat timing at SS: setup slack between        rel-2 981cf2b
                                   registers, clock arrivals and skews
   ``timing/flat_ff.txt``          The same at FF, with hold slack between registers            rel-2 981cf2b
   ``timing/flat_*_registers.rpt`` Worst setup and hold paths between registers, at SS and at   rel-2 981cf2b
                                   FF
   ``timing/flat_*_inputs.rpt``    Worst setup and hold paths from the input ports              rel-2 981cf2b
   ``timing/flat_*_outputs.rpt``   Worst setup and hold paths to the output ports               rel-2 981cf2b
   ``timing/flat_*_hops.rpt``      Worst setup and hold slack of each hop between neighbouring  rel-2 981cf2b
                                   tiles, then the three worst paths of each
   =============================== ============================================================ ===============

Each timing model was written in a session with only its own corner loaded, from its level's constraints without their driving cells, so the models carry no clock-port driver in their arcs and the fast model has the fast clock-to-output. The arcs count from the ``clk`` pin and include the clock tree inside the block, which the models also give as ``min_clock_tree_path`` and ``max_clock_tree_path``, so they are meant for a propagated clock. For timing across the array, read both netlists and each level's SPEF (the tile's once for every instance) rather than the models: the flat reports come from that. The tiles' instance names in ``gpp_top.v`` (``g_tile[N].u_tile``) are escaped, which ``read_spef -path`` does not follow, so the flat reports were timed on copies of the top's netlist and SPEF with the tiles renamed ``gpp_tile_N``, which the folder holds as ``gpp_top_flat.v`` and ``gpp_top_flat.spef``.

The committed constraints take their port reference from ``/opt/signoff/sdc.tcl``, which comes with the sign-off tool. It picks the register whose clock arrival is nearest the mean of all registers. The files ``gpp_<level>_<mode>.sdc`` hold that pick, made on the layout of the clock-tree stage, as a plain ``-reference_pin``, with the clock, uncertainties, derates, case analysis, loads and exceptions of their mode, and read in OpenSTA without the sign-off tool. A session that reads the committed constraints picks the register again from its own timing, so its port slacks can differ from these files' by the spread of arrivals near the mean.

The flat reports time both netlists with their SPEF in OpenSTA, in ``func``, with setup and hold at either corner. The figures files are the ones that the project's flat timing check judges, setup at SS and hold at FF. A hop runs from the ``out_`` pins of tile N to the registers of tile N+1 behind its ``in_`` pins. The hop from tile 2 to tile 3 crosses the keep-out and the hop from tile 7 to tile 8 is the U-turn between the rows, and the hop table marks both.

Clock
-----

All ports are timed from the mean clock arrival at the top's registers, so the core's clock tree must deliver ``clk`` to the block such that that arrival is where the core's own registers expect it. Inside the block the top's registers sit within 30 ps of the tiles' registers' mean arrival. The ``clk`` pin is on the north edge above the middle of the array, on M7.

Ports
-----

The port budgets and the handshake rules are in the interface description. The ready and valid outputs come straight from registers, so there is no path from one port to another inside the block. In ``shift`` mode (``scan_en`` high) the period is 8 ns and every port has 4 ns. The six scan chains are balanced in two groups: chains 0 and 1 run through all tiles with 28,704 flops each, and chains 2 to 5 hold 2,499 or 2,500 of the top's flops. The ASAP7 scan flop has only an inverted output, so a chain may invert its data, as the scan shift check records chain by chain.

Reset
-----

``rst_n`` must be held low for at least 40 clock cycles with the clock running. A reset abandons both streams. After it, the source must start at a packet boundary and the merge stage with the first prediction beat of the first CTU sent after the reset.

Power
-----

The top's grid ends in an M8 and M9 mesh, with M8 straps of 1.2 um every 5.4 um and M9 straps of 1.6 um every 10.8 um for each supply. The IR analysis assumed the core's bumps on a 40 um checkerboard over the M9 straps, each feeding a 16 um pad, at the block's 143.6 mW on the workload at TT (run top-s3). The drop was 1.37% of the supply against the top's share of 2.2%, and 0.20% inside a tile against its 0.8% (run tile-s3).

The 143.6 mW counts each memory twice, at the kit's Liberty power and again at the stated estimate, which the sign-off configuration adds to each instance:

.. table:: Power of the block on the workload at TT, mW (run top-s3)

   ================================================= =======
   Part                                              Power
   ================================================= =======
   Tiles, 16 at 4.12                                 65.9
   Memories, the kit's Liberty (clock pin, leakage)  29.7
   Memories, stated estimates (4 x 4.0, 2 x 2.5,     25.0
   4 x 1.0)
   Top registers                                     12.5
   Top clock tree (494 buffers, 40 clock gates)      5.7
   Top other logic                                   4.8
   Total                                             143.6
   ================================================= =======

Taken at the stated figures alone, the block draws about 114 mW. The worst drop lies in the memory column, whose current comes from the top's own 77.7 mW, so the double count makes the drop pessimistic by about half a point of the supply (roughly 0.84% in place of 1.37% on VSS, an estimate scaled from the current share and not a run). The worst drop sits at the north-west corner of the column, 16 um beyond the last row of bumps. A coarser bump pitch raises the top's drop quickly (2.4% and 3.9% at 50 um in an earlier grid), so the core's bump plan must give the block at least this density.

Estimates
---------

The memory macros have a typical timing view only. Paths through them are derated by 10% at every corner, and their power is the kit's Liberty figure with the stated estimate added (see Power). Figures that depend on them are marked as estimates in the run records.

Release 1.1
-----------

Release 1.1 changes one rule of the score: a mode scores 0 when either side holds fewer than an eighth of the unit's grid points, where 1.0 scored it 0 only when a side was empty (see the specification, section Mean, variance and score). Ports, pins, timing budgets, the schedule and the throughput are 1.0's, so a core that integrated 1.0 takes 1.1 without a change on its side. What changes for the integrator is the content of the tile:

.. table::

   ================================= ===================================================================
   View                              In release 1.1
   ================================= ===================================================================
   Tile LEF                          1.0's, byte for byte (``make eco1-lef-compare``)
   Tile Liberty at SS, TT and FF     New, written from the changed layout, one corner a session. The
                                     change lies inside the score stage, away from every port path
   Tile netlist, SPEF and GDS        New: eleven spare cells now drive the sliver test, and 29 nets
                                     carry new wires
   Top LEF, netlist, SPEF and SDCs   1.0's, since the top's own logic and layout did not change
   Top Liberty at SS and FF          New, written with the 1.1 tile views
   Top GDS                           New, 1.0's layout with the 1.1 tiles merged in
   Flat timing reports               New, from the 1.1 tile netlist and parasitics
   ================================= ===================================================================

``make handoff-eco1`` gathers the 1.1 hand-off in ``build/eco1/handoff``, with the same file names as 1.0's folder and the tile's GDS besides. Every file comes from the release checkout of run rel-3, commit 189fcab:

.. table::

   ================================ ===================================================== ==============
   Files                            Source                                                Run and commit
   ================================ ===================================================== ==============
   ``gpp_tile.lef``                 The 1.1 tile, equal to 1.0's                          rel-3 189fcab
   ``gpp_tile_ss.lib``,             The 1.1 tile, one corner a session                    rel-3 189fcab
   ``gpp_tile_tt.lib``,
   ``gpp_tile_ff.lib``
   ``gpp_tile.v``,                  The 1.1 tile's routed netlist, parasitics and GDS     rel-3 189fcab
   ``gpp_tile.spef``,
   ``gpp_tile.gds``
   ``gpp_top_ss.lib``,              The top with the 1.1 tile views                       rel-3 189fcab
   ``gpp_top_ff.lib``
   ``gpp_top.gds``                  1.0's top layout with the 1.1 tiles merged in         rel-3 189fcab
   ``timing/*``                     Flat timing with the 1.1 tile netlist and SPEF        rel-3 189fcab
   ``gpp_top.lef``, ``gpp_top.v``   1.0's files, rebuilt in the same checkout             rel-3 189fcab
   ``gpp_top.spef``, flat copies,
   ``*.sdc``
   ================================ ===================================================== ==============

The change was made as a metal-only ECO on 1.0's routed tile, so that placement, clock tree, power grid and the tile's abstract stay as released. The committed sources are 1.0's, and ``make`` still rebuilds 1.0's databases and hand-off. The 1.1 changes to the RTL, the model, the cases and the benches are ``eco/eco1.patch``, which ``make eco1-sources`` applies to a copy in ``build/eco1/src``. ``make handoff`` still gathers the 1.0 hand-off in ``build/handoff``, as before.

Metal-only ECO
--------------

Both levels carry spare gates, about 1% of their cells, in clusters of eight (INVx2, BUFx2, NAND2x1, NOR2x1, AOI21x1, OAI21x1, XOR2x1 and AO22x1) with one TIELOx1 that holds their inputs low: 19 clusters in each tile and 43 in the top's column. The clusters follow the placed logic, are fixed and dont_touch, and every stage after placement checks that they are still there as placed. The specification's cell table gives their count and area.

Release 1.1 is the first such change (run eco1-1). Its stage, ``flow/tile/eco1.tcl``, runs on 1.0's final tile, fill included, since no cell moves and the fill can stay where it is:

1. Read the database with the tile's SDC, and find by name the registers whose outputs the change reads and the register whose input it changes.
2. Take for each group of new gates the nearest spare cluster to the pins that the group reads, clear dont_touch on the used spares only, and open each cluster's tie net only while a used input leaves it.
3. Start an incremental global route, connect the spares' inputs to the signal nets and their outputs to new nets, and move the changed register's input to the last gate.
4. Destroy the wires of every net whose pins changed, end the incremental global route and run the detailed router. It may move a few neighbouring wires to clear spacing (four in 1.1).
5. Check placement, supplies, antennas and DRC, hold the unused spares to their ties and check that every used one drives the function, then write the database, DEF and netlist, and extract.

The change is checked against the new RTL: synthesis of the patched RTL gives the reference, sign-off's equivalence check and the equivalence checker (``make eco1-equivalence``) prove the changed netlist against it, and the level's whole sign-off runs again with a ``[frozen]`` table whose start is 1.0's final DEF. It holds ports, clock tree, placement, base layers, pins, pin order and outline unchanged, and the goals hold the counts of added, removed, resized and moved cells at 0 and of rerouted nets at 29. A change in the tile is a change in all 16 copies, so the top's sign-off, its views and the flat timing ran again with the 1.1 tile views. The top's own layout is 1.0's, and its configuration freezes all of it.

If a later change cannot close timing on spares, the plan is an all-layer ECO on the same database: the fill is taken out around the new cells and put back after, no other cell moves, and the ``[frozen]`` table lists the fill as an exception with its reason.

The post-route ECO stage (``eco.tcl`` at each level) is separate from such a change. It reads the routed database with the extracted wires, reports what it examined (setup at SS, hold at FF, and the slew, capacitance and fanout limits), and repairs only where those reports miss. It locks the cells that the repair left alone while it legalizes the new and resized ones, and routes again only the nets on their pins. On the released layouts it found nothing to repair, so its output is the routed database unchanged.

Release 2.0
-----------

Release 2.0 is the 1.125 GHz grade: release 1.1's function laid out afresh for an 888 ps period at SS, 0.63 V, 100 C, with hold at FF (see the specification, section The 1.125 GHz grade). The RTL, the ports, the pins, the outline of both levels, the top's port budgets in ps and the throughput are 1.1's, so a core that integrated 1.1 keeps its floorplan and its side of every interface. What changes for the integrator is the period and everything timed at it:

.. table::

   ================================= ===================================================================
   View                              In release 2.0
   ================================= ===================================================================
   Clock                             888 ps in ``func`` (``GPP_GRADE=1125`` selects it in both SDCs);
                                     ``shift`` stays at 8 ns
   Tile LEF                          1.0's, byte for byte (``make g1125-lef-compare``)
   Tile Liberty at SS, TT and FF     New, from the new layout, one corner a session. The chain ports
                                     take 588 ps of the period in ``func``, where 1.x took 650
   Tile netlist, SPEF and GDS        New: synthesized and laid out again at 888 ps
   Top LEF                           Same outline and pins, with the new layout's shapes as
                                     obstructions
   Top netlist, SPEF, GDS, Liberty   New, from the new layout with the 2.0 tiles
   Resolved SDCs                     New, at 888 ps
   Flat timing reports               New, from the 2.0 netlists and parasitics at 888 ps
   ================================= ===================================================================

The top's external delays stay in ps (source 430, predictions 380, results 475), so the neighbours' paths are unchanged, and the block keeps 64 ps less of each period inside. The last tile's ``scan_out[1:0]`` paths, which carry the results' budget in ``func``, now run on planned repeaters straight across the memory column (run g2-top-r1).

The block draws more at the faster clock. On the workload at TT the tile takes 4.42 mW (4.12 in 1.1) and the top 151.7 mW (143.6), with the memories counted twice as in 1.x (see Power). The static drop is 0.22% in the tile and 1.91% at the top, against 0.8% and 2.2%. The top's worst node moved from the column's north-west corner on VSS to the checker channel on VDD, at (40.7, 94.5) um between two rows of bumps, so the bump plan must keep at least the 40 um checkerboard assumed there.

``make handoff-g1125`` gathers the 2.0 hand-off in ``build/g1125/handoff``, with the same file names as 1.0's folder. Every file comes from the build of the release checkout of run rel-4, commit 5701599. The rule that copies the tile's GDS into the folder came later, in commit 598f224, and that one file was copied from rel-4's own build:

.. table::

   ================================ ===================================================== ==============
   Files                            Source                                                Run and commit
   ================================ ===================================================== ==============
   ``gpp_tile.lef``                 The 2.0 tile, equal to 1.0's                          rel-4 5701599
   ``gpp_tile_ss.lib``,             The 2.0 tile at 888 ps, one corner a session          rel-4 5701599
   ``gpp_tile_tt.lib``,
   ``gpp_tile_ff.lib``
   ``gpp_tile.v``,                  The 2.0 tile's routed netlist and parasitics          rel-4 5701599
   ``gpp_tile.spef``
   ``gpp_tile.gds``                 The 2.0 tile's GDS from rel-4's build, copied by the  rel-4 5701599,
                                    rule added in commit 598f224                          rule 598f224
   ``gpp_top.lef``,                 The 2.0 top's abstract and timing models              rel-4 5701599
   ``gpp_top_ss.lib``,
   ``gpp_top_ff.lib``
   ``gpp_top.v``, ``gpp_top.spef``, The 2.0 top's routed netlist and parasitics, and the  rel-4 5701599
   flat copies                      copies with the tiles named ``gpp_tile_N``
   ``gpp_top.gds``                  The 2.0 top with the 2.0 tiles merged in              rel-4 5701599
   ``gpp_tile.sdc``,                The committed constraints (``GPP_GRADE=1125``         rel-4 5701599
   ``gpp_top.sdc``                  selects the grade), and each mode's resolved at 888
   ``*_func.sdc``, ``*_shift.sdc``  ps
   ``timing/*``                     Flat timing with the 2.0 netlists and SPEF at 888 ps  rel-4 5701599
   ================================ ===================================================== ==============

``make handoff`` and ``make handoff-eco1`` still build the 1.0 and 1.1 hand-offs.

Release 1.2
-----------

Release 1.2 is release 1.1's function at 952 ps with its power recovered (see the specification, section Release 1.2: power recovery). The RTL gates the registers that loaded on every edge, behind the kit's clock gate with ``scan_en`` as its test enable, and both levels are laid out afresh on 1.0's outlines. Ports, pins, the port budgets, the outline of both levels, the throughput and the function are 1.1's, so a core that integrated 1.1 takes 1.2 in its place without a change on its side. What changes for the integrator is the power and the views built from the new layouts:

.. table::

   ================================= ===================================================================
   View                              In release 1.2
   ================================= ===================================================================
   Tile LEF                          1.0's, byte for byte (``make lp-lef-compare``)
   Tile Liberty at SS, TT and FF     New, from the new layout, one corner a session. The inputs keep
                                     their port buffers, so their pin capacitance stays at 0.45 to
                                     1.20 fF at TT (1.1: 0.45 to 1.18). The clock pin reads 5.45 fF,
                                     against 4.21 in 1.1: the same BUFx12 root, placed 11 um further
                                     from the pin.
   Tile netlist, SPEF and GDS        New: 153 more flops behind four more clock gates (30 in all),
                                     1.x's stock free tree and a post-route sizing stage
   Top LEF                           Same outline and pins, with the new layout's shapes as
                                     obstructions
   Top netlist, SPEF, GDS, Liberty   New, with 5,114 flops of the builder and the sequencer behind 17
                                     new gates, on 1.0's floorplan with the 1.2 tiles
   Resolved SDCs                     1.1's constraints, resolved against the new netlists
   Flat timing reports               New, from the 1.2 netlists and parasitics
   ================================= ===================================================================

The new gates are ordinary clock gates inside the block. In ``shift`` their test enable opens them, so the scan chains shift as before, and the integrator's scan and clock constraints need no change.

Power where the tile stands, at TT on the bench's workload (runs lp-base-1 and rel-6):

.. table::

   ====================================== ============ ============
   Figure                                 1.1 in place 1.2
   ====================================== ============ ============
   Tile, busiest instance (tile 14 of 16) 3.120 mW     2.8945 mW
   Top, every tile at that figure         127.59 mW    114.32 mW
   Of which the memories' stated figures  53.4 mW      53.4 mW
   ====================================== ============ ============

``make handoff-lp`` gathers the 1.2 hand-off in ``build/lp/handoff``, with the same file names as 1.0's folder. Every file comes from the build of the release checkout of run rel-6, commit 023886b:

.. table::

   ================================ ===================================================== ==============
   Files                            Source                                                Run and commit
   ================================ ===================================================== ==============
   ``gpp_tile.lef``,                The 1.2 tile's abstract (1.0's, byte for byte) and    rel-6 023886b
   ``gpp_tile_ss.lib``,             timing models, one corner a session
   ``gpp_tile_tt.lib``,
   ``gpp_tile_ff.lib``
   ``gpp_tile.v``,                  The 1.2 tile: routed netlist, parasitics and GDS      rel-6 023886b
   ``gpp_tile.spef``,
   ``gpp_tile.gds``
   ``gpp_top.lef``,                 The 1.2 top's abstract and its SS and FF timing       rel-6 023886b
   ``gpp_top_ss.lib``,              models, one corner a session, as for 1.0
   ``gpp_top_ff.lib``
   ``gpp_top_tt.lib``               The 1.2 top's timing model at TT, one corner a        lp-tt-1 on
                                    session, written after the release from rel-6's       rel-6's
                                    routed top with no change to it (``make handoff-lp``  layout
                                    writes it since)
   ``gpp_top.v``, ``gpp_top.spef``, The 1.2 top's routed netlist and parasitics, and the  rel-6 023886b
   flat copies                      copies with the tiles named ``gpp_tile_N``
   ``gpp_top.gds``                  The 1.2 top with the 1.2 tiles merged in              rel-6 023886b
   ``gpp_tile.sdc``,                The committed constraints, and each mode's resolved   rel-6 023886b
   ``gpp_top.sdc``,                 against the 1.2 netlists at 952 ps
   ``*_func.sdc``, ``*_shift.sdc``
   ``timing/*``                     Flat timing of the 1.2 top with the 1.2 tiles         rel-6 023886b
   ================================ ===================================================== ==============

Release 1.3
-----------

Release 1.3 is release 1.2's function, timing and power on a tile 8% smaller and a die 6% smaller (see the specification, section Release 1.3: area recovery on the 16-tile part). The RTL, the ports, the port budgets, the routing layers, the supply pins and the function are 1.2's, and the block's power on the workload is a little lower. What changes for the integrator is the block's outline and slot, the tile's abstract and pin places, and the power density:

.. table::

   ================================= ===================================================================
   Item                              In release 1.3
   ================================= ===================================================================
   Block outline                     725.706 x 180.9 um, 131,280 um2 (1.x: 743.958 x 188.19 um, 140,006
                                     um2). The slot shrinks by 18.25 um in x and 7.29 um in y.
   Ports                             Same names, edges and layers. The prediction pins keep their x
                                     above the column on the new north edge. The source and result pins
                                     keep their layers and order, spread over the shorter west edge, so
                                     their y values change.
   ``clk``                           On M7 on the north edge above the north-row channel nearest the
                                     middle of the array, as in 1.x, at the new x of that channel
   Tile abstract                     53.082 x 83.43 um (1.x: 55.365 x 86.964). Its 612 chain pins a side
                                     stay on M4, from 2 um inside each die edge, one every 130 nm on
                                     average, each east pin on its west partner's track. ``clk`` and
                                     ``scan_en`` stay in the middle of the north edge on M5, and the
                                     supply pins on the M6 straps.
   Tile and top Liberty              New, from the new layouts, one corner a session, at SS, TT and FF
                                     for both levels
   Power                             Tile 2.759 mW at its busiest instance (1.2: 2.8945), top 112.06 mW
                                     with every tile at that figure (1.2: 114.32), at TT on the workload
   Power density                     4% higher in the tile (0.62 against 0.60 mW per 1,000 um2 at the
                                     busiest instance; 9% at 1.2's power) and 5% higher over the die
                                     (0.85 against 0.82 mW per 1,000 um2). The static drop is
                                     0.198% in the tile and 1.17% at the top, against 0.8% and 2.2%,
                                     with the bumps on the same 40 um checkerboard, written for the new
                                     die.
   ================================= ===================================================================

The memory column keeps its stacks, channels and ports relative to each other. It stands 4.32 um lower than in 1.x, two steps of the memories' 2.16 um placement grid, and its 256x32 stack sets the floor of the die's height at 179.55 um, so a later shrink of the tile alone would not shrink the block below that height. The grid keeps 3.0's M5 pair at the checker channel's west edge.

``make handoff-ar`` gathers the 1.3 hand-off in ``build/ar/handoff``, with the same file names as 1.0's folder and the top's TT model as well. Every file comes from the build of the release checkout of run rel-7, commit 78a0575:

.. table::

   ================================ ===================================================== ==============
   Files                            Source                                                Run and commit
   ================================ ===================================================== ==============
   ``gpp_tile.lef``,                The 1.3 tile's abstract (53.082 x 83.43 um) and       rel-7 78a0575
   ``gpp_tile_ss.lib``,             timing models, one corner a session
   ``gpp_tile_tt.lib``,
   ``gpp_tile_ff.lib``
   ``gpp_tile.v``,                  The 1.3 tile: routed netlist, parasitics and GDS      rel-7 78a0575
   ``gpp_tile.spef``,
   ``gpp_tile.gds``
   ``gpp_top.lef``,                 The 1.3 top's abstract (725.706 x 180.9 um) and its   rel-7 78a0575
   ``gpp_top_ss.lib``,              SS, TT and FF timing models, one corner a session
   ``gpp_top_tt.lib``,
   ``gpp_top_ff.lib``
   ``gpp_top.v``, ``gpp_top.spef``, The 1.3 top's routed netlist and parasitics, and the  rel-7 78a0575
   flat copies                      copies with the tiles named ``gpp_tile_N``
   ``gpp_top.gds``                  The 1.3 top with the 1.3 tiles merged in              rel-7 78a0575
   ``gpp_tile.sdc``,                The committed constraints, and each mode's resolved   rel-7 78a0575
   ``gpp_top.sdc``,                 against the 1.3 netlists at 952 ps
   ``*_func.sdc``, ``*_shift.sdc``
   ``timing/*``                     Flat timing of the 1.3 top with the 1.3 tiles         rel-7 78a0575
   ================================ ===================================================== ==============

Release 3.0
-----------

Release 3.0 is the 12-tile derivative for the chip's cost-reduced part: release 1.1's function at 952 ps, with 1.1's tile reused unchanged and a new top with two rows of six tiles (see the specification, section The 12-tile derivative). It keeps one CTU every 8,192 cycles, at 7,168 cycles a CTU in the bench, by walking each coding unit twice.

What the integrator keeps: the ports, their pins and layers on the west and north edges, which the floorplan check holds to 1.0's placed top, the port budgets (source 430 ps, predictions 380 ps, results 475 ps), the committed SDC, the interface's ordering rules, and the tile's views, which are 1.1's files. What changes:

.. table::

   ===================== ==========================================================================
   Item                  In release 3.0
   ===================== ==========================================================================
   Outline               617.22 x 188.19 um (116,155 um2), against 743.958 x 188.19 um. The west
                         end, the column and every port stay where 1.x has them, and the die ends
                         126.7 um sooner in the east
   Tiles                 12: south row tiles 0 to 5 west to east in R0, north row 6 to 11 east
                         to west in R180, keep-out between tiles 2 and 3 of the south row
   Latency               First result of a CTU 32 to 48 cycles later than in 1.x, the last
                         1,064 cycles later (8,328 cycles after the walk starts, against 7,264)
   Bursts                8x8 results in bursts of five, 8 cycles apart, 48 cycles between bursts,
                         and 8x16 results in threes, 16 apart, 64 between; the rest as in 1.x
   Power                 142.6 mW on the workload at TT (143.6 mW in 1.1), with every tile
                         charged at the busiest tile's 5.253 mW (run t3-tile-s1)
   Top views             New: LEF, SS, TT and FF Liberty, netlist, SPEF and GDS of the new top
   ===================== ==========================================================================

The block does not save power with fewer tiles. Every tile moves rows in both passes, and tiles 0 to 3 score in both, so in the 12-tile workload a tile draws 4.13 to 5.25 mW, 54.5 mW for all twelve. On 1.1's workload with 16 tiles a tile drew about 3.07 mW in the same kind of run (four of sixteen measured), some 49 mW in all (run t3-tile-s1). Sign-off charges each tile at its busiest instance, so the top's 142.6 mW counts 63.0 mW for the tiles. The static drop is 0.20% in the tile at that power and 1.31% at the top, against 0.8% and 2.2%. The derivative's grid has one more M5 pair at the checker channel's west edge, where 1.x's and 2.0's rails are fed from one side (run g2-ir-1), so the top's worst node now lies in the tiles, not in the column.

Results come later and in bursts, as in the table, because each coding unit's list is ready only after its second pass. A consumer that reads results at the port's full rate sees no new rate, since no burst is faster than 1.x's stream of small shapes. The first-pass queue holds at most 6 of its 8 entries, so the sequencer never stalls on it.

``make handoff-t12`` gathers the 3.0 hand-off in ``build/t12/handoff``, with the same file names as 1.0's folder. Every file comes from the build of the release checkout of run rel-5, commit 2f7d342:

.. table::

   ================================ ===================================================== ==============
   Files                            Source                                                Run and commit
   ================================ ===================================================== ==============
   ``gpp_tile.lef``,                1.1's tile views, as make builds them for 1.1         rel-5 2f7d342
   ``gpp_tile_ss.lib``,
   ``gpp_tile_tt.lib``,
   ``gpp_tile_ff.lib``
   ``gpp_tile.v``,                  1.1's tile: routed netlist, parasitics and GDS        rel-5 2f7d342
   ``gpp_tile.spef``,
   ``gpp_tile.gds``
   ``gpp_top.lef``,                 The 12-tile top's abstract and timing models, one     rel-5 2f7d342
   ``gpp_top_ss.lib``,              corner a session
   ``gpp_top_tt.lib``,
   ``gpp_top_ff.lib``
   ``gpp_top.v``, ``gpp_top.spef``, The 12-tile top's routed netlist and parasitics, and  rel-5 2f7d342
   flat copies                      the copies with the tiles named ``gpp_tile_N``
   ``gpp_top.gds``                  The 12-tile top with 1.1's tiles merged in            rel-5 2f7d342
   ``gpp_tile.sdc``,                The committed constraints, and each mode's resolved   rel-5 2f7d342
   ``gpp_top.sdc``,                 at 952 ps (the tile's are 1.0's, which 1.1 kept)
   ``*_func.sdc``, ``*_shift.sdc``
   ``timing/*``                     Flat timing of the 12-tile top with 1.1's tile        rel-5 2f7d342
   ================================ ===================================================== ==============

``make handoff``, ``make handoff-eco1`` and ``make handoff-g1125`` still build the 1.0, 1.1 and 2.0 hand-offs.


Releases 1.4, 2.1 and 3.1
-------------------------

Releases 1.4, 2.1 and 3.1 take each side's variance from its exact spread, so that a side whose samples are all equal has a variance of 0 (see the specification, sections Mean, variance and score, and Releases 1.4, 2.1 and 3.1). 1.4 replaces 1.3 on the 16-tile part at 1.05 GHz, 2.1 replaces 2.0 at 1.125 GHz, and 3.1 replaces 3.0 on the cost-reduced part. Ports, pins, port budgets, outlines, the schedule, the throughput, the means and the sliver rule are those of the release each replaces, so a core that integrated one of them takes its replacement without a change on its side. What changes is which two modes survive where the variance term decides them, and the views built from the new layouts:

.. table::

   ================================= ===================================================================
   Item                              In releases 1.4, 2.1 and 3.1
   ================================= ===================================================================
   Results                           The survivors of a unit change where the variance term decided
                                     them. With ``alpha`` 0, a flat CTU keeps modes 0 and 1 in every
                                     unit. Under the reset weights a flat unit still scores ``alpha``
                                     times the mean's truncation, as before.
   Tile abstract                     1.4's equals 1.3's, and 2.1's and 3.1's equal 1.0's, byte for byte.
                                     3.1's tile is laid out afresh in place of 1.1's.
   Top abstract                      The outline, pins and layers of the top each replaces
   Tile and top Liberty              New, from the new layouts, one corner a session
   Netlists, parasitics, GDS         New at both levels
   Power                             1.4: tile 2.832 mW at tile 14, top 113.52 mW (1.3: 2.759 and
                                     112.06). 2.1: tile 4.365 mW, top 151.05 mW (2.0: 4.42 and
                                     151.7). 3.1: tile 5.210 mW at tile 2, top 142.20 mW (3.0: 5.253
                                     and 142.6), the twelve tiles 4.09 to 5.21 mW.
   ================================= ===================================================================

``make handoff-vr``, ``make handoff-g1125v`` and ``make handoff-t12v`` gather the three hand-offs in ``build/vr/handoff``, ``build/g1125v/handoff`` and ``build/t12v/handoff``, with the same file names as the folder of the release each replaces: 1.4's as 1.3's, with the tile's GDS and the top's TT model, and 2.1's and 3.1's as 2.0's and 3.0's. Every file of the three comes from the build of the clean checkout of run rel-8, commit 7fa836c, whose six final DEFs equal the signed-off ones byte for byte:

.. table::

   ==================================== ============================================ ==============
   Files                                Source                                       Run and commit
   ==================================== ============================================ ==============
   Tile ``.lef`` and ``_ss``, ``_tt``,  The tile's abstract (1.3's for 1.4, 1.0's    rel-8 7fa836c
   ``_ff`` Liberty                      for 2.1 and 3.1) and its timing models, one
                                        corner a session
   Tile ``.v``, ``.spef`` (and          The routed tile                              rel-8 7fa836c
   ``.gds`` in 1.4's)
   Top ``.lef`` and ``_ss``, ``_ff``    The top's abstract and timing models, one    rel-8 7fa836c
   (and ``_tt`` in 1.4's) Liberty       corner a session
   Top ``.v``, ``.spef``, flat copies,  The routed top, the copies with the tiles    rel-8 7fa836c
   ``.gds``                             named ``gpp_tile_N``, and the top with its
                                        tiles merged in
   ``*.sdc``, ``*_func.sdc``,           The committed constraints, and each mode's   rel-8 7fa836c
   ``*_shift.sdc``                      resolved against the release's netlists
   ``timing/*``                         Flat timing of the top with its tiles: 1.4   rel-8 7fa836c
                                        +21.96 / +7.23 ps, 2.1 +13.47 / +7.24 ps,
                                        3.1 +25.54 / +6.56 ps (setup at SS, hold at
                                        FF)
   ==================================== ============================================ ==============
