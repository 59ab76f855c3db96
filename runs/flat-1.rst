flat-1: tile 0 in the layout tool's flat session
================================================

The flat netlist and SPEF files of checks-1, with the routed tile's netlist, were timed again at SS in the layout tool and in OpenSTA. Each session loads them as ``scripts/flat_timing.tcl`` does and then reports paths, nets and delay calculation. The layout tool's session gave the check's own figures again, four endpoints of tile 0 missed and -5.53 ps at the worst.

Cause
-----

Both tools see the same path from ``gpp_tile_0/ctl_base[4]`` to ``gpp_tile_0/u_crossing.term_y_q[0][9]``, with the same clock arrivals, loads and wires. The layout tool's cell delays are larger on eleven gates of the path, by 4 to 13 ps each and 78.7 ps in all, although each arc has the same input slew and load as in OpenSTA. For these arcs its delay calculation adds an increment for inputs that switch together. This is a model of the layout tool that OpenSTA does not have, and it is on by default. The tools' README (section Flat timing of the top) names the setting and the report line.

The layout tool adds the increment where it takes the other inputs of a gate to carry the same signal as the path. In tile 0 it takes the seven ``ctl_base`` registers as one signal, because each loads logic 0 from the top. The sequencer runs in one pass, so ``chain_ctl_base[0]`` is a constant and the routed netlist gives each bit of ``in_ctl_base`` its own ``TIELOx1`` cell. In func mode these registers load 0 on every edge and never switch, so no two of them can switch together. The increment models an event that cannot happen. The same grouping reaches tiles 1 to 3 through ``out_ctl_base``, which is ``ctl_base`` plus 4 and so also derived from the constant.

The tie cells themselves are ordinary. The top has 69 of them for tile 0 (``in_ctl_base[6:0]`` and ``in_list_data[61:0]``), each driving one net to one tile pin. In the top SPEF these nets carry 0.17 to 0.32 fF and 78 to 104 ohm. Both tools annotate them identically (``report_net net5043`` gives 0.3912 fF of wire in each), and both stop the constant at the register's D pin, where neither has a timed path. Nothing physical in the layout explains the difference, and the layout needs no change.

Arcs that differ
----------------

Worst path, late delays in ps with derates:

.. table::

   ============= ========= ======== ======== ============ ========= ============
   Gate          Cell      Input    Load fF  Layout tool  OpenSTA   Tile alone,
                                             flat         flat      layout tool
   ============= ========= ======== ======== ============ ========= ============
   ``_26409_``   OR2x2     B fall   3.52     50.22        44.13     44.12
   ``_26421_``   AO32x1    B2 rise  0.68     42.82        29.59     29.59
   ``_26422_``   AO221x1   C rise   1.22     34.73        28.51     28.51
   ``_26454_``   OA332x1   B1 fall  1.53     55.01        50.32     50.32
   ``_26455_``   FAx1      CI fall  1.84     45.62        40.65     40.88
   ``_26520_``   FAx1      A rise   1.48     41.12        33.11     33.11
   ``_26560_``   FAx1      CI fall  0.66     40.78        33.87     33.87
   ``_26576_``   FAx1      CI fall  1.82     45.32        39.86     39.85
   ``_26601_``   AO32x1    A2 fall  1.46     43.29        39.14     39.14
   ``_26602_``   AO22x1    A2 fall  0.90     43.52        33.39     33.39
   ``_26603_``   XNOR2x2   B fall   0.63     41.58        34.20     34.21
   Arrival                                   1323.24      1244.56   1003.64
   Slack                                     -5.53        +73.31    +73.03
   ============= ========= ======== ======== ============ ========= ============

The tile alone has its own clock arrivals, so only its slack compares. Six more gates of the path are 0.07 to 0.30 ps slower in the layout tool, because the increments also widen slews. The AO32 lines of the two tools show the pattern, with the same input slew and load and a different delay:

::

   layout tool  26.84   0.06   750.53 ^ gpp_tile_0/_26421_/B2 (AO32x1_ASAP7_75t_L)
             1  0.68   21.82   42.82  793.34 ^ gpp_tile_0/_26421_/Y (AO32x1_ASAP7_75t_L)
   OpenSTA      26.84   0.06   743.67 ^ gpp_tile_0/_26421_/B2 (AO32x1_ASAP7_75t_L)
             1  0.68   20.26   29.59  773.25 ^ gpp_tile_0/_26421_/Y (AO32x1_ASAP7_75t_L)

The delay calculation of that arc gives a table value of 28.18 ps in both tools. The layout tool adds 12.60 ps for the inputs that it takes as switching together, and 40.78 ps times the late derate of 1.05 is the 42.82 ps above.

Trials
------

Slack at ``u_crossing.term_y_q[0][9]`` of tiles 0 and 1, and between all registers, at SS:

.. table::

   ==================================================== ======== ======== ==================
   Session                                              Tile 0   Tile 1   All registers
   ==================================================== ======== ======== ==================
   Layout tool, as the check runs it                    -5.53    +46.04   -5.53, 4 missed
   Layout tool, odd ``ctl_base`` bits tied high         +57.37   +54.59   +23.03
   Layout tool, tile 0's ``ctl_base`` ties removed      +73.03   +73.03   +23.03
   Layout tool, inputs switching together not modelled  +73.25   +73.25   +23.48, 0 missed
   OpenSTA                                              +73.31   n/a      +23.47, 0 missed
   ==================================================== ======== ======== ==================

With bit 3 tied high and bit 4 low, the increment on ``_26409_`` falls from 5.81 to 0.28 ps, so the grouping follows the value of the constant through the registers. Case analysis of 0 on ``in_ctl_base`` and ``in_list_data`` in a session of the tile alone left its slack at +73.03 ps, so the model follows the tie cells in the netlist and not a value set by case analysis. The other missed endpoints of tile 0 move the same way. ``u_crossing.select[47]`` is at -4.49 ps in the layout tool and +108.33 ps in OpenSTA, and ``select[42]`` and ``select[46]`` are at -0.16 and -0.07 ps against +112.68 and +112.77 ps. Hold at FF is +6.04 ps in the layout tool with or without the model.

Runs
----

Each layout tool session took about 12 s on up to three cores (``taskset -c 12-14``), and each OpenSTA session 9.5 to 10 minutes on one. The reports were the following:

- ``report_checks -path_delay max -through gpp_tile_0/ctl_base[4]$_DFF_P_/QN -to gpp_tile_0/u_crossing.term_y_q[0][9]$_DFF_P_/D -fields {slew cap input_pins nets fanout} -digits 2``, and the same to ``select[47]``
- ``report_net -digits 4`` on the tie net ``net5043`` and on ``gpp_tile_0/_14672_``
- ``report_dcalc -max -digits 3`` on each arc of the path, in tiles 0, 1, 7 and 15
- ``find_timing_paths`` for the slacks above

The tie cells were changed only in the session's memory, with ``disconnect_pin``, ``make_instance`` and ``connect_pin``. The tile alone was timed with ``flow/tile/settings.tcl`` and its own SDC.

Not checked
-----------

The FF corner was timed in the layout tool only. Tiles 7, 8 and 13 keep 4.2 ps of the increment on this path with the ties removed. In tile 7 it sits on ``_26601_``, whose A2 and B2 both come from net ``_14862_``, and tiles 8 and 13 were not traced. The top's own ``res_ready`` path, which the check reports but does not judge, gets 10.5 ps of the increment on ``_051499_``, an OA332 with one net on A1, B1 and C1. Sign-off's timing of the same tie cells was not looked at.
