Integration notes
=================

These notes are for the team that places Bodhran-GPP in an encoder core. The block is delivered as a hardened top level with its 16 tiles inside, and the tile is delivered on its own as well, so that the array can be timed flat.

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

The top's grid ends in an M8 and M9 mesh, with M8 straps of 1.2 um every 5.4 um and M9 straps of 1.6 um every 10.8 um for each supply. The IR analysis assumed the core's bumps on a 40 um checkerboard over the M9 straps, each feeding a 16 um pad, at 143.6 mW for the block with the memories at their stated power. The drop was 1.37% of the supply against the top's share of 2.2% (run top-s3), and 0.20% inside a tile against its 0.8% (run tile-s3). The worst drop sits at the north-west corner of the column, 16 um beyond the last row of bumps. A coarser bump pitch raises the top's drop quickly (2.4% and 3.9% at 50 um in an earlier grid), so the core's bump plan must give the block at least this density.

Estimates
---------

The memory macros have a typical timing view only. Paths through them are derated by 10% at every corner, and their power is the stated estimate. Figures that depend on them are marked as estimates in the run records.

Metal-only ECO
--------------

Both levels are released ready for a change in the metal layers alone. Each carries spare gates, about 1% of its cells, in clusters of eight (INVx2, BUFx2, NAND2x1, NOR2x1, AOI21x1, OAI21x1, XOR2x1 and AO22x1) with one TIELOx1 that holds their inputs low: 19 clusters in each tile and 43 in the top's column. The clusters follow the placed logic, are fixed and dont_touch, and every stage after placement checks that they are still there as placed. The specification's cell table gives their count and area.

A metal-only change starts from the routed database of the level before fill (``eco.odb``, the output of the post-route ECO stage), so that the final stage can place the fill again. Since no cell moves, the fill comes out the same. The change is a script on that database, run by make as a stage of its own ahead of the final stage:

1. Read ``eco.odb`` and its extracted wires (``scripts/write_spef.tcl`` writes them), with the level's SDC.
2. Lift dont_touch from the chosen spares and their tie nets, start an incremental global route, then reconnect the pins of the logic to change and of the chosen spare cells: take the spare's input off its cluster's ``spare_N_low`` tie net and onto the new signal, and its output onto the net it must drive. Choose spares near the logic they replace, since their place is fixed.
3. Destroy the wires of every net whose pins changed, end the incremental global route, and run the detailed router, which keeps the other wires as they are.
4. Run the final stage as usual (fill, DRC, extraction) and rebuild the level's views and GDS.

The spare-cell check of the later stages holds every spare to its tie, so it refuses a used spare as it stands. The change must rename each spare that it uses (``eco_`` in place of ``spare_``) and give the check the number of spares left, which the check does not take yet. No metal-only change has been made on the released layouts.

The change itself is checked against the new RTL: synthesis of the changed RTL gives the reference, and the equivalence checker proves the changed layout's netlist against it. Then the level's whole sign-off runs again with a ``[frozen]`` table that names the database the change started from, so that sign-off can show that only the named cells and nets moved. Every check of a normal release must pass again, and on top of them the own checks of the routed level (flat timing, matched pins, cell shares, outline and the scan shift through every chain). A change in a tile is a change in all 16 copies, so the top's views, its flat timing and its sign-off run again as well.

The post-route ECO stage (``eco.tcl`` at each level) is separate from such a change. It reads the routed database with the extracted wires, reports what it examined (setup at SS, hold at FF, and the slew, capacitance and fanout limits), and repairs only where those reports miss. It locks the cells that the repair left alone while it legalizes the new and resized ones, and routes again only the nets on their pins. On the released layouts it found nothing to repair, so its output is the routed database unchanged.
