Bodhran-GPP interface
=====================

Every port is on ``clk``. Every stream uses valid and ready: a beat moves in a cycle where both are high at the rising edge, the sender holds valid and data steady until it moves, and a receiver may drop ready at any time. The block has no software-visible registers. Configuration travels in the source stream.

Top ports
---------

.. table:: ``gpp_top``

   =============== === ==== ===== ===============================================
   Port            Dir Bits Edge  Meaning
   =============== === ==== ===== ===============================================
   ``clk``         in  1    north Compute clock, 952 ps
   ``rst_n``       in  1    west  Reset, active low, at least 40 cycles
   ``src_valid``   in  1    west  Source beat offered
   ``src_data``    in  64   west  Source beat, four 16-bit lanes
   ``src_ready``   out 1    west  Source beat accepted
   ``pred_valid``  in  1    north Prediction beat offered
   ``pred_data``   in  160  north Eight positions of both uni-predictions
   ``pred_ready``  out 1    north Prediction beat accepted
   ``res_valid``   out 1    west  Result offered
   ``res_data``    out 64   west  Result of one coding unit
   ``res_ready``   in  1    west  Result accepted
   ``scan_en``     in  1    west  Scan shift enable, 0 in functional mode
   ``scan_in``     in  6    west  Scan chain inputs
   ``scan_out``    out 6    west  Scan chain outputs
   =============== === ==== ===== ===============================================

Scan chains 0 and 1 run through all tiles in chain order. Chains 2 to 5 are the top's own.

Source packets
--------------

A packet starts with a header beat. The packet type is in ``src_data[63:56]``.

.. table:: Header beats

   ============== ============= ======================================================
   Type           Beats         Header fields
   ============== ============= ======================================================
   ``8'h01`` CTU  1 + 1,024     none (bits 55 to 0 are ignored)
   ``8'h02``      1             ``alpha`` in bits 7 to 0, ``beta`` in bits 15 to 8,
   configuration                shape mask in bits 29 to 16 (bit 16 is shape 0),
                                bits 55 to 30 ignored
   ============== ============= ======================================================

A header of any other type is a packet of one beat, accepted and ignored. The 1,024 sample beats of a CTU follow its header with no other beat between them. Beat ``k`` carries the four samples of row ``k / 16`` starting at column ``4 * (k % 16)``, lane ``j`` in ``src_data[16j + 9 : 16j]``. Bits 15 to 10 of each lane are ignored.

A configuration packet applies to every CTU whose header is accepted after it. Each CTU keeps the configuration that was in force when its header was accepted, for its whole walk, whatever follows in the stream. After reset the configuration is ``alpha`` 16, ``beta`` 1 and all 14 shapes enabled.

``src_ready`` depends only on registered state. It is low in reset, and while ingress waits at a header for a free source bank (it does not look at the header's type while it waits), and high at all other times. A bank is free from reset, and again when checking of the CTU stored in it has ended.

Prediction beats
----------------

For each enabled coding unit in walk order, the merge stage sends ``w * h / 8`` beats. The unit is covered in 4x4 blocks in raster order, each in two beats, the first with the block's rows 0 and 1 and the second with rows 2 and 3. Position ``p`` (0 to 7) of a beat is column ``p % 4`` of row ``p / 4`` of that pair of rows. Its bits are ``pred_data[20p + 19 : 20p]``, with ``P0`` in the low 10 bits and ``P1`` in the high 10.

``pred_ready`` depends only on registered state. It is low in reset and whenever the checker has no room for a beat, which includes the time before the coding unit's survivors are known.

Results
-------

One result per enabled coding unit, in walk order.

.. table:: ``res_data``

   ========= ====== =====================================================
   Bits      Field  Meaning
   ========= ====== =====================================================
   63 to 56  cu     Walk index of the coding unit (0 to 208)
   55 to 50  mode0  Survivor 0, the best-scored mode
   49 to 44  mode1  Survivor 1
   43 to 22  cost0  Hadamard cost of survivor 0, saturated at 4,194,303
   21 to 0   cost1  Hadamard cost of survivor 1, saturated at 4,194,303
   ========= ====== =====================================================

``res_valid`` comes from a register and is low in reset. A unit's result is offered (``res_valid`` rises) at the eighth edge after the edge at which its last prediction beat is taken, or at the edge at which the result before it is taken, if that is later. A result waits while ``res_ready`` is low, and the checker stalls once its result queue is full. The queue holds five results, the one on ``res_data`` among them, and a unit's first prediction beat waits for a place in it.

When a CTU's header is taken with the block idle, and the merge stage and ``res_ready`` keep up, the cycle of each of its results follows from the walk, with the idle cycles of short blocks for 12 tiles, as the plan derives in its section Latency and result bursts.

Reset and the streams
---------------------

A reset abandons both streams. After ``rst_n`` rises, the source must begin with a header, and the merge stage must begin with the first prediction beat of the first CTU sent after the reset. A beat can be accepted in the first cycle in which the synchronized reset is released, two or three cycles after ``rst_n`` rises.

Tile ports
----------

``clk`` and ``scan_en`` are at the middle of the north edge. Every ``in_`` port is on the west edge and its ``out_`` partner leaves the east edge at the same height. Each ``out_`` port carries the ``in_`` port's value two cycles later, except ``out_ctl_base``, which is ``in_ctl_base + 4``, and ``out_list_data``, which carries the merged list. Row data and list data are only meaningful under their valid flags, and their registers hold the last value while nothing moves, so a checker compares them only where they are valid.

.. table:: ``gpp_tile`` chain ports (``in_`` on the west, ``out_`` on the east)

   ======================== ==== ========================================================
   Port                     Bits Meaning
   ======================== ==== ========================================================
   ``*_rst_n``              1    Reset along the chain, active low
   ``*_ctl_valid``          1    Row control valid, two cycles ahead of the row data
   ``*_ctl_first``          1    First row of a coding unit
   ``*_ctl_last``           1    Last row of a coding unit
   ``*_ctl_shape``          4    Shape index, 0 to 13
   ``*_ctl_row``            4    Grid row index within the unit
   ``*_ctl_base``           7    Mode base of this tile
   ``*_ctl_alpha``          8    Score weight of the mean difference
   ``*_ctl_beta``           8    Score weight of the variance difference
   ``*_row``                512  Grid row data, 16 points of 32 bits
   ``*_list_valid``         1    A list is on ``*_list_data``
   ``*_list_data``          62   Best-two list
   ``scan_in``/``scan_out`` 2    Scan chains 0 and 1
   ======================== ==== ========================================================

Row data point ``i`` is in bits ``32i + 31 : 32i``, with the rebased sample prefix in the low 12 bits and the square prefix in the high 20, as in the integral memories. A tile's ``in_row`` is meaningful two cycles after ``in_ctl_valid`` was high, and is ignored at other times.

.. table:: List word

   ========= ==================================
   Bits      Field
   ========= ==================================
   61        Entry 1 valid
   60 to 55  Entry 1 mode
   54 to 31  Entry 1 score
   30        Entry 0 valid
   29 to 24  Entry 0 mode
   23 to 0   Entry 0 score
   ========= ==================================

A tile captures ``in_ctl_valid`` and ``in_list_valid`` only while ``in_rst_n`` is high, so a row or list that enters in the same cycle as the reset's release is kept.

Shared resources
----------------

Each memory is single-port. Where two units could meet on one, the outcome is fixed as follows.

.. table:: Ordering at shared resources

   ==================== =================================== ==================================================
   Resource             Users                               Rule and outcome
   ==================== =================================== ==================================================
   Source bank          Ingress (write), builder and        Ingress writes only a free bank. The builder and
                        checker (read)                      the checker of one CTU read the same bank, but the
                                                            builder has finished before the walk that the
                                                            checker waits for, so they never meet.
   Integral pair A      Builder (write), sequencer (read)   The builder of CTU k+1 starts only when walk k has
                                                            ended.
   Integral pair B      Builder (write), sequencer (read)   As pair A. The CTU parity also separates the
                                                            regions of consecutive CTUs.
   Survivor bank        Sequencer (write), checker (read)   A write wins the cycle and the checker's read waits.
                                                            The checker reads a unit's list only when the
                                                            bank's count of written lists shows it, in every
                                                            CTU, so it never reads a word left from an older
                                                            CTU.
   Result queue         Checker (write), result port        The checker stalls when the queue is full.
   ==================== =================================== ==================================================
