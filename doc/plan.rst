Bodhran-GPP specification
=========================

Bodhran-GPP picks the two most promising geometric partitioning (GPM) modes for every coding unit of a 64x64 luma CTU and then measures both with a Hadamard cost against the source. It sits beside the merge stage of one encoder core of a live-broadcast VVC encoder. Four cores each code a 4K60 quadrant of an 8K60 picture, so one core sees 122,400 CTUs a second.

The block has two levels. The top, ``gpp_top``, builds integral images of each CTU, walks its coding units, stores the survivors and checks them. The preselection itself runs in a chain of 16 identical hardened tiles, ``gpp_tile``, each of which owns four of the 64 GPM modes. Everything runs on one clock, ``clk``, at 1.05 GHz (952 ps) at the SS corner of ASAP7 (0.63 V, 100 C), with hold met at FF. Release 2.0 is a second speed grade of the same function at 1.125 GHz (888 ps), described in its own section at the end. Release 3.0 is a derivative of release 1.1 with 12 tiles on a shorter die, also described in its own section at the end. Releases 1.4, 2.1 and 3.1 are 1.3, 2.0 and 3.0 with the variance taken from the exact spread, in the last section.

The ports, packet formats and the ordering rules at every shared resource are in the interface description (doc/interface.rst). This document gives the function, the arithmetic, the schedule, the floorplan, the clocking and the budgets.

Data flow
---------

A CTU arrives on the source port as 1,024 beats of four 10-bit samples. We store it in one of two source banks and, once the previous walk has ended, build three row-prefix integral images from it. The sequencer then walks the CTU's coding units in a fixed order and sends one 512-bit grid row per cycle into tile 0. Each tile scores its four modes for every coding unit and merges them into a best-two list that follows the rows down the chain. The lists come back from tile 15 to the top, which stores them in a survivor bank. The checker takes the two survivors of each coding unit, blends the merge stage's two uni-predictions with each survivor's GPM weights, sums the absolute 4x4 Hadamard coefficients of the residual and sends one result per coding unit.

.. table:: Units

   ================== ===== ==========================================================================
   Unit               Level Job
   ================== ===== ==========================================================================
   ``gpp_ingress``    top   Parses source packets, writes the source banks, keeps the configuration
   ``gpp_builder``    top   Rounds samples to 8 bits, forms box averages, writes integral images
   ``gpp_sequencer``  top   Walks the coding units, drives the chain, writes the survivor banks
   ``gpp_tile``       tile  Scores four GPM modes per coding unit and merges them into the list
   ``gpp_checker``    top   Blends predictions, computes SATD for both survivors, queues results
   ``gpp_sram_*``     top   Wrappers around the memory macros
   ``gpp_clock_gate`` both  Wrapper around the integrated clock gate cell
   ``gpp_reset_sync`` top   Wrapper around the reset synchronizer
   ================== ===== ==========================================================================

Samples and integral images
---------------------------

Rounding and box averages
~~~~~~~~~~~~~~~~~~~~~~~~~

A source sample ``x`` is 10 bits. Its 8-bit value is ``v = min(255, (x + 2) >> 2)``, which rounds ties up and clamps the two top codes (1,022 and 1,023 would give 256).

The 2:1 image is 32x32: ``v2[y][x] = (v[2y][2x] + v[2y][2x+1] + v[2y+1][2x] + v[2y+1][2x+1] + 2) >> 2``. The 4:1 image is 16x16: ``v4[y][x]`` is the sum of the 4x4 block of ``v`` whose corner is ``(4x, 4y)``, plus 8, shifted right by 4. Both are taken from the 8-bit samples, and both round ties up.

Row prefixes
~~~~~~~~~~~~

Each image row is cut into segments of 16 samples (four at full resolution, two at 2:1, one at 4:1). Within a segment, point ``i`` (0 to 15) holds two inclusive prefixes, ``P[i]``, the sum of the first ``i + 1`` samples, and ``Q[i]``, the sum of their squares. Sixteen samples of 255 give 4,080 and 1,040,400, so ``P`` takes 12 bits and ``Q`` takes 20. A segment is one 512-bit word, point ``i`` in bits ``32i + 31`` down to ``32i``, with ``P`` in the low 12 bits and ``Q`` in the high 20.

.. table:: Integral memories (each pair read and written as one 512-bit word, low half in the first macro)

   ======== ========================= ==============================================
   Memory   Contents                  Word address
   ======== ========================= ==============================================
   Pair A   Full resolution           ``row * 4 + segment`` (0 to 255)
   Pair B   2:1 image, CTU parity p   ``p * 128 + row * 2 + segment`` (row 0 to 31)
   Pair B   4:1 image, CTU parity p   ``p * 128 + 64 + row`` (row 0 to 15)
   ======== ========================= ==============================================

The CTU parity is the source bank that the CTU was stored in.

Coding units and the walk
-------------------------

The walk covers every GPM shape from 8x8 to 64x64 whose sides are at most 4:1, each tiling the whole CTU. Shapes go in the order of the table. Within a shape the coding units go in raster order of their top-left corners, rows of the CTU outer. A coding unit's walk index counts from 0 over all 209 in this order, whether its shape is enabled or not.

A coding unit of width ``w`` and height ``h`` is seen at scale ``s = max(1, max(w, h) / 16)``, so its grid is ``gw = w / s`` points wide and ``gh = h / s`` rows tall, at most 16x16. Grid point ``(gx, gy)`` stands for the luma sample ``(gx * s + s / 2, gy * s + s / 2)`` of the coding unit, with ``s / 2`` taken as 0 at scale 1.

.. table:: Walk order

   ===== ===== ===== ======= ===== ====== ========== ==========
   Shape w x h Count Scale s Grid  Rows   First row  Image
   ===== ===== ===== ======= ===== ====== ========== ==========
   0     8x8   64    1       8x8   512    0          full
   1     8x16  32    1       8x16  512    512        full
   2     16x8  32    1       16x8  256    1,024      full
   3     16x16 16    1       16x16 256    1,280      full
   4     8x32  16    2       4x16  256    1,536      2:1
   5     32x8  16    2       16x4  64     1,792      2:1
   6     16x32 8     2       8x16  128    1,856      2:1
   7     32x16 8     2       16x8  64     1,984      2:1
   8     32x32 4     2       16x16 64     2,048      2:1
   9     16x64 4     4       4x16  64     2,112      4:1
   10    64x16 4     4       16x4  16     2,176      4:1
   11    32x64 2     4       8x16  32     2,192      4:1
   12    64x32 2     4       16x8  16     2,224      4:1
   13    64x64 1     4       16x16 16     2,240      4:1
   ===== ===== ===== ======= ===== ====== ========== ==========

The whole walk is 2,256 rows. The shortest grids (shapes 5 and 10) are four rows tall, so in a tile a coding unit can end at most every fourth cycle.

A grid row is one segment word with the coding unit's points moved to the bottom and rebased to its left edge. If the unit starts at point ``o`` of its segment, output point ``i`` is ``P[o + i] - P[o - 1]`` (``P[-1] = 0``) and likewise for ``Q``, for ``i`` below ``gw``. Points from ``gw`` to 15 repeat point ``gw - 1``, so point 15 always holds the row total.

The shape mask (14 bits, bit ``k`` for shape ``k``) removes the coding units of every cleared shape from the walk, from the prediction stream and from the results. A coding unit keeps its walk index.

GPM geometry
------------

Each GPM mode ``m`` (0 to 63) has an angle index ``a`` and a distance index ``d`` from the partitioning table of the VVC standard (H.266, 8.5.7.2, Table 36), and the displacement lookup ``disLut`` of the same clause (Table 37). Both tables are repeated here because verification needs every entry.

.. table:: Angle and distance index by mode

   ======= ============================================================
   Modes   Angle index a, then distance index d, for each mode in turn
   ======= ============================================================
   0-15    a: 0 0 2 2 2 2 3 3 3 3 4 4 4 4 5 5
           d: 1 3 0 1 2 3 0 1 2 3 0 1 2 3 0 1
   16-31   a: 5 5 8 8 11 11 11 11 12 12 12 12 13 13 13 13
           d: 2 3 1 3 0 1 2 3 0 1 2 3 0 1 2 3
   32-47   a: 14 14 14 14 16 16 18 18 18 19 19 19 20 20 20 21
           d: 0 1 2 3 1 3 1 2 3 1 2 3 1 2 3 1
   48-63   a: 21 21 24 24 27 27 27 28 28 28 29 29 29 30 30 30
           d: 2 3 1 3 1 2 3 1 2 3 1 2 3 1 2 3
   ======= ============================================================

``disLut`` is 8, 8, 8, 4, 4, 2, 0, -2, -4, -4, -8, -8 for indices 0, 2, 3, 4, 5, 6, 8, 10, 11, 12, 13, 14 and -8, -8, -8, -4, -4, -2, 0, 2, 4, 4, 8, 8 for indices 16, 18, 19, 20, 21, 22, 24, 26, 27, 28, 29, 30. No mode uses another index.

For a coding unit of ``w`` by ``h`` luma samples and mode ``m``:

- ``dx = disLut[a]`` and ``dy = disLut[(a + 8) % 32]``.
- The line is shifted vertically unless the angle calls for a horizontal shift. If ``a % 16 == 8``, or ``a % 16 != 0`` and ``h >= w``, then ``ox = -w/2`` and ``oy = -h/2 + t``, with ``t = (d * h) >> 3`` for ``a < 16`` and ``-((d * h) >> 3)`` otherwise. Else ``ox = -w/2 + t``, with ``t`` taken from ``w`` in the same way, and ``oy = -h/2``.
- The weight index of luma sample ``(x, y)`` is ``wi = (2(x + ox) + 1) * dx + (2(y + oy) + 1) * dy``.
- For blending, ``partFlip`` is 0 for ``13 <= a <= 27`` and 1 otherwise, ``wiL = partFlip ? 32 + wi : 32 - wi``, and the weight of the first prediction is ``w0 = clip(0, 8, (wiL + 4) >> 3)``.

The tiles only need to know on which side of the line a grid point lies. A point is on the negative side when ``wi < 0`` at the luma sample that it stands for. In a grid row ``wi`` changes by ``2 * s * dx`` per point, a power of two whenever ``dx`` is not 0, so each side is a run of points at one end of the row. We call ``c`` the number of points in the run at the left end (the prefix side), with ``k = log2(2 * s * |dx|)`` and ``r`` the weight index of point 0 of the row:

- ``dx > 0``: the prefix side is the negative side, and ``c = clamp(-(r >>> k), 0, gw)``.
- ``dx < 0``: the prefix side is the non-negative side, and ``c = clamp((r >>> k) + 1, 0, gw)``.
- ``dx = 0``: the prefix side is the negative side, and ``c = gw`` when ``r < 0``, else 0.

Here ``>>>`` is an arithmetic shift (floor division). The score below treats both sides alike, so which side is the prefix side never changes a result.

Scoring in the tiles
--------------------

Side sums
~~~~~~~~~

For each mode and each grid row, the tile takes the prefix at the crossing, ``P[c - 1]`` and ``Q[c - 1]`` (0 for ``c = 0``), and the row totals ``P[15]`` and ``Q[15]``. Over the coding unit it accumulates the prefix side's count ``na``, sum ``sa`` and sum of squares ``qa``, and the totals ``s`` and ``q``. The count is at most 256, the sums at most 65,280 (16 bits) and 16,646,400 (24 bits). The other side has ``nb = gw * gh - na``, ``sb = s - sa`` and ``qb = q - qa``.

Mean, variance and score
~~~~~~~~~~~~~~~~~~~~~~~~

A mode scores 0 when either side holds fewer than an eighth of the unit's grid points, that is when ``8 * na < gw * gh`` or ``8 * nb < gw * gh`` (fewer than 8, 16 or 32 points in grids of 64, 128 or 256). This is the sliver rule of release 1.1. Release 1.0 scored a mode 0 only when a side was empty (``na = 0`` or ``nb = 0``), which the new rule includes. A side that small gives a mean and a variance from a few points at the unit's edge, and such a mode could outscore the modes that split the unit where its content changes. The table below lists the pairs of shape and mode that 1.1 scores 0 and 1.0 did not.

Otherwise, for each side of ``n`` points, with the 16-bit reciprocal ``R[n] = min(65535, floor(65536 / n))`` for ``n`` from 1 to 256:

- mean ``m = (sum * R[n]) >> 8``, an unsigned value with 8 fraction bits (at most 65,280);
- spread ``D = n * sumsq - sum * sum``, an exact integer from 0 to 2^30, which is 0 exactly when the side's samples are all equal;
- variance ``v = (D' * F[n]) >> 12``, with 8 fraction bits, where ``k`` is the side's octave, ``n`` in ``(2^k, 2^(k+1)]`` (``k = 0`` for ``n <= 2``), ``D' = floor(D * 2^(8 - 2k))`` (``D`` shifted left by ``8 - 2k``, or right by ``2k - 8`` for ``k`` above 4), and ``F[n] = floor(2^(12 + 2k) / n^2)``, a 12-bit scale from 1,024 to 4,032.

The variance is the side's population variance ``256 * D / n^2`` in the 8-bit fraction, less an error ``e`` with ``0 <= e < 2 + (256 * D / n^2) / 1024``: the truncation of ``F`` costs less than 2^-10 of the variance, and the truncations of ``D'`` and of the product less than one unit each. A side whose samples are all equal has a variance of exactly 0, whatever its level and count. ``D'`` stays below 2^24 on every side, and ``v`` below 2^22. The tile holds ``F`` for the top octave alone (``n`` from 129 to 256), since ``F[n] = F[n * 2^(7 - k)]``.

The mean carries the reciprocal's truncation, as the requirements fix it: a flat side at level ``x`` has a mean from ``256 * x - x * n / 256 - 1`` to ``256 * x``, so a flat unit above level 0 scores ``alpha * |ma - mb|``, up to 180 units of the 8-bit fraction times alpha at level 255 (sides of 220 and 36 points), about 0.7 of a sample unit, and exactly 0 only with alpha 0 or at level 0.

Releases 1.0 to 1.3, 2.0 and 3.0 compute the variance from the truncated reciprocal instead, as ``v = max(0, e - ((m * m) >> 8))`` with the mean square ``e = (sumsq * R[n]) >> 8``. That applies the reciprocal's relative error, up to ``n / 65536``, to the mean's square: a flat side at level ``x`` reads a variance of up to ``x^2 * n / 256 + 128`` in the 8-bit fraction (57,402, or 224 in sample units, at level 255 and 241 points), and the two sides of a mode, whose counts differ, read different values, so bright content is ranked by its side counts more than by its content. Release 1.4 is the release that computes the variance from the spread.

The score is ``min(16,777,215, alpha * |ma - mb| + beta * |va - vb|)``, an unsigned 24-bit value that saturates. ``alpha`` and ``beta`` are unsigned 8-bit values from the configuration in force for the coding unit's CTU.

Side counts depend only on the shape and the mode, so the sliver rule removes a fixed set of 31 pairs, in shapes 2 and 4 to 12. Shapes 0, 1, 3 and 13 keep every mode that 1.0 scored, and no side that is not empty holds fewer than 6 points. The table below is printed by the 1.1 model (``python3 model/gpp_model.py --removed-pairs`` in the patched sources that ``make eco1-sources`` writes to ``build/eco1/src``), and the model's self-check counts it.

.. table:: Modes that release 1.1 no longer scores

   ========== ===== ====== ==== === ===
   Shape      Grid  Points Mode na  nb
   ========== ===== ====== ==== === ===
   2 (16x8)   16x8  128    13   15  113
   2 (16x8)   16x8  128    46   113 15
   4 (8x32)   4x16  64     23   6   58
   4 (8x32)   4x16  64     27   6   58
   4 (8x32)   4x16  64     31   6   58
   5 (32x8)   16x4  64     5    7   57
   5 (32x8)   16x4  64     13   6   58
   5 (32x8)   16x4  64     23   6   58
   5 (32x8)   16x4  64     27   6   58
   5 (32x8)   16x4  64     31   6   58
   5 (32x8)   16x4  64     35   7   57
   5 (32x8)   16x4  64     46   58  6
   6 (16x32)  8x16  128    23   12  116
   6 (16x32)  8x16  128    27   15  113
   7 (32x16)  16x8  128    5    14  114
   7 (32x16)  16x8  128    13   15  113
   7 (32x16)  16x8  128    27   15  113
   7 (32x16)  16x8  128    31   12  116
   7 (32x16)  16x8  128    35   14  114
   7 (32x16)  16x8  128    46   113 15
   8 (32x32)  16x16 256    23   30  226
   9 (16x64)  4x16  64     27   6   58
   10 (64x16) 16x4  64     13   6   58
   10 (64x16) 16x4  64     27   6   58
   10 (64x16) 16x4  64     35   7   57
   10 (64x16) 16x4  64     46   58  6
   11 (32x64) 8x16  128    27   15  113
   12 (64x32) 16x8  128    13   15  113
   12 (64x32) 16x8  128    27   15  113
   12 (64x32) 16x8  128    35   14  114
   12 (64x32) 16x8  128    46   113 15
   ========== ===== ====== ==== === ===

A unit whose modes all score 0 keeps two valid entries of score 0, the lower modes first, as in 1.0.

The tile forms the test one stage after the empty-side flag, from the two count registers of score stage 1 (``count_a1`` and ``count_b1``, where a count of 256 is held as 0 and happens only with the other side empty), and joins it into the flag's stage-2 register. The test reads no shape. Where one side is below an eighth, the other side's count alone tells the grid size, so side ``a`` is a sliver exactly when ``na < 8``, or ``na < 16`` with ``nb >= 64``, or ``na < 32`` with ``nb >= 192``, and side ``b`` likewise. For example, mode 23 of shape 8 (a 16x16 grid) has ``na = 30`` and ``nb = 226``, so side ``a`` is a sliver, while a side of 30 points in a 128-point grid has ``nb = 98`` and is not. In release 1.1 this logic is built from spare cells of the 1.0 layout (see the integration notes).

Best-two list
~~~~~~~~~~~~~

Every coding unit has one list of two entries, each with a valid bit, a mode (6 bits) and a score. Entry 0 is the better. An entry beats another when it is valid and the other is not, or both are valid and its score is higher, or the scores are equal and its mode is lower. The sequencer launches each list empty (both entries invalid). Each tile merges its four modes' scores into the passing list, keeping the best two of the six candidates. Every mode of a coding unit is scored, so the list that reaches the top holds two valid entries.

The chain
---------

A tile takes its modes from a 7-bit mode base that travels with the row control, ``base`` to ``base + 3``, and forwards ``base + 4``. The sequencer sends base 0 into tile 0. A tile whose base is 64 or more scores nothing and passes the list unchanged.

Rows, row control and lists move together through the chain. Every ``in_`` port of a tile is captured by a register near the west edge, and every ``out_`` port leaves from a register near the east edge, so a tile delays everything by exactly two cycles and each hop between neighbours is flop to flop with wire and buffers only. The list passes from the in register through a one-cycle merge into the out register.

Row control leads row data by two cycles. The control of a row (valid, first, last, shape, row index, mode base, alpha and beta) is on a tile's ``in_ctl_*`` ports two cycles before the row's data is on ``in_row``, which gives the tile two cycles to find the crossings before the data arrives. Every row of a coding unit carries the unit's fields.

The sequencer launches a coding unit's list exactly ``D = 24`` cycles after that unit's last row. The list is on tile 0's ``in_list_*`` ports 24 cycles after the last row's data was on ``in_row``. Rows and lists have the same latency in every tile, so the gap is 24 cycles at every tile, and a tile holds the scores of at most ``ceil(24 / 4) + 1 = 7`` coding units. A tile must have its four scores merged into its own best two within 23 cycles of a unit's last row.

From the top's launch register to its capture register a list takes ``1 + 16 * 2 = 33`` cycles, within the 34 that the requirements allow.

Checking
--------

For each enabled coding unit, in walk order, the checker reads the two survivors and the source samples, and takes eight positions of both uni-predictions ``P0`` and ``P1`` (10 bits each) per beat from the prediction port, in the order that the interface description gives. For survivor ``j`` and each position it forms ``b = (w0 * P0 + (8 - w0) * P1 + 4) >> 3`` with ``w0`` from the survivor's mode at that position, and the residual ``src - b``, where ``src`` is the 10-bit source sample.

The cost of a 4x4 block is the sum of the absolute values of the 16 coefficients of ``H * E * H``, where ``E`` is the block's residual and ``H`` is the 4x4 Hadamard matrix with rows (1, 1, 1, 1), (1, -1, 1, -1), (1, 1, -1, -1) and (1, -1, -1, 1). No normalisation is applied. The cost of a survivor is the sum over the unit's blocks, saturated at 4,194,303 (22 bits). Both survivors are costed at once, and the unit's result carries both modes and both costs.

Every position of every unit is seen once, at eight a cycle, so a CTU with every shape enabled needs 57,344 / 8 = 7,168 beats.

Schedule and throughput
-----------------------

A CTU goes through four steps, which overlap across CTUs:

1. Ingress fills a free source bank (1,025 beats) and stores the configuration in force with it.
2. The builder reads the bank and writes the integral images (about 300 cycles). It starts when the CTU is complete in its bank and the walk of the CTU before has ended, so it never meets the sequencer on pair A or pair B.
3. The sequencer walks the CTU (2,256 rows and about 60 cycles of latency with every shape enabled).
4. The checker checks it. It starts a coding unit when that unit's list has been written to the survivor bank, which it learns from the bank's count of written lists, and when the checker has finished the unit before. Checking of a CTU ends when its last result has been queued, and the source bank is then free.

A walk that leaves no coding unit (a mask of zero) sends the checker an end of walk with a count of zero, and the checker ends that CTU as soon as it has ended the CTUs before it, so its source bank is freed then and no result is sent.

The checker is the busy unit at 7,168 of every 8,192 cycles. With no stalls from outside, a new CTU can be accepted every 8,192 cycles or faster, for a source that offers one CTU every 8,192 cycles, whatever its configuration packets, and on average for CTUs offered back to back; one interval between headers can be longer after a change of mask. The workload test measures the interval between the last results of consecutive CTUs in steady state and prints it as ``FIGURE cycles_per_ctu N``. The bound is 8,192.

Reset
-----

``rst_n`` is active low. The reset synchronizer registers both its assertion and its release in two flops on ``clk``, and its output resets the top's logic synchronously and gates ``src_ready``, ``pred_ready`` and ``res_valid`` low. The ports therefore change only after a clock edge, so a neighbour that keeps running never sees a handshake change inside its setup or hold window, and no port accepts or offers a transfer from the edge on which the logic behind it enters reset until the edge on which it leaves.

The reset reaches the tiles along the chain through their in and out registers, so tile ``i`` enters and leaves reset ``2i + 1`` cycles after the top. Every clock gate is enabled while its logic is in reset, so gated registers are reset too. ``rst_n`` must be held low for at least 40 cycles of ``clk``. That covers two cycles of synchronizer, the 33 cycles in which lists still in the chain reach the top's capture register, and margin, so no list from before the reset is captured after it.

A reset abandons everything in flight. Every stored CTU, list, result and configuration is lost, and the configuration returns to its reset value. A source that was in the middle of a packet must start again at a packet boundary, and the merge stage must start again at the first prediction beat of the first CTU sent after the reset.

The 12-tile configuration
-------------------------

``TILES`` may be 16, as planned, or 12, in two rows of six, which the requirements accept. With 12 tiles each coding unit is walked twice, with mode base 0 and then 48, and a pass-one list that comes back to the top waits in a FIFO until the same unit's pass-two rows have been sent. It is then launched in place of the empty list.

The walk is cut into blocks of consecutive enabled coding units. A block closes at the end of the unit that brings it to 36 rows or more, or at the end of the walk, so a block can reach 48 rows. A block's second pass starts at least 36 cycles after its first pass started, with idle cycles added where the block has fewer rows. With 12 tiles a list takes ``1 + 12 * 2 = 25`` cycles round the chain, so a pass-one list returns 26 cycles after launch at the latest and is back before its pass-two launch, which is 36 or more cycles after its pass-one launch. The FIFO's depth follows from the largest block, 48 rows, and the section on the 12-tile derivative derives from it at most 6 lists of the 8 that the sequencer provides. A walk then takes 4,512 rows plus idle cycles, which still ends well inside the checker's 7,168 cycles per CTU.

Floorplan
---------

Sizes
~~~~~

The tile's outline follows from its synthesized cell area at 52% utilization, 1.6 tall to 1 wide. The plan's estimate of 24,000 cells gave about 61 x 98 um. The first synthesis of the tile gave 15,330 cells and 2,308 um2, so the tile is 55.4 x 87.0 um (4,435 um2 of core). The die is two rows of eight tiles beside a column for the top, 744 x 188 um with the measured tile. The outlines are fixed at RTL freeze from the cell area at that point.

.. table:: Outline

   ======================== ============================== ======================================
   Item                     Plan                           Derivation
   ======================== ============================== ======================================
   Tile                     55.4 x 87.0 um                 cell area / 0.52, 1.6 to 1
   Die                      744 x 188 um                   column + 8 tiles + channels + strip
   Top column               about 180 um wide              two integral stacks, source stacks, logic
   Channels                 8 um                           between tiles and between the rows
   Keep-out gap             45 um + 2 x 4 um clearance     south-row gap between tiles 2 and 3
   U-turn strip             about 20 um                    about 600 nets from tile 7 to tile 8
   ======================== ============================== ======================================

The south row holds tiles 0 to 7 from west to east in orientation R0, and the north row tiles 8 to 15 from east to west in R180, so the chain runs east along the south row, turns at the east end and comes back west to the column. Rotation puts a north-row tile's west edge (its in pins) on the east, facing the tile before it. Each tile's ``out_`` pin sits at the same height as its ``in_`` partner, so in both rows every neighbour link is a straight horizontal wire.

A tile has 612 pins on each chain edge (the reset, 34 bits of row control, 512 of row data, 63 of list and two scan bits). They all sit on M4, so the same 48 nm track grid serves both orientations. On the 87 um edge of the measured tile that is one pin every 136 nm, with two free tracks between pins.

The keep-out, 45 x 45 um at the south edge of the die between tiles 2 and 3, allows no cells and no routing on M1 to M5. The hop from tile 2 to tile 3 crosses it on M6 where it lies below 45 um and on M4 or M6 above it.

The top column holds the four integral macros in two stacks of two (168 um tall) facing a shared channel of about 25 um, with the builder's write path and the sequencer's read path in it. The sequencer's launch registers sit at the south-east corner of the column next to tile 0 and the capture registers at the north-east corner next to tile 15. The source stacks stand beside the integral stacks, with the checker between them and the prediction port on the north edge above the column. Ingress and the result queue sit at the west edge.

Layers: tiles route signals on M1 to M6, the top on M1 to M7 (M7 runs over the tiles), and power uses M8 and M9 at the top.

Cell counts and the tile count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cells are counted without tap and filler cells, and the function's cells apart from the spare cells. The placed and routed counts are those of runs tile-s3 and top-s3.

.. table:: Cells against the plan

   ============ ========= ================ ============== ============== ==================
   Level        Plan      First synthesis  Placed         Routed         Spare cells
   ============ ========= ================ ============== ============== ==================
   Tile         24,000    15,330           16,981         18,700         171 (16.9 um2)
   Top          18,000    34,822           39,725         45,282         387 (38.2 um2)
   16 tiles     402,000   280,102          311,421        344,482        3,123 (309 um2)
   and top
   ============ ========= ================ ============== ============== ==================

The tiles came out smaller than planned, because the crossing selects and the shared score pipeline need fewer cells than estimated, and the top came out larger, mostly in the builder's two prefix pipelines (15,000 cells) and the checker (11,500). With 16 tiles the block holds about 311,000 placed cells, with 12 about 243,000, so ``TILES`` stays at 16, the nearer to the planned total. We keep the function as specified rather than pad it, so the planned total of 402,000 cells is corrected to about 311,000 placed cells.

Spare cells
~~~~~~~~~~~

Each level carries about 1% of its cells as spares for a metal-only change. They come in clusters of eight LVT gates (INVx2, BUFx2, NAND2x1, NOR2x1, AOI21x1, OAI21x1, XOR2x1 and AO22x1) with one TIELOx1 that ties every input low, and their outputs are left open. After global placement the clusters are put at evenly spaced points along the placed logic, so that they follow where the function's cells are (19 clusters in a tile, 43 in the top's column). They are then legalized with the rest, fixed and marked dont_touch, and every later stage checks that they are still there as placed.

Release 1.1 uses eleven of each tile's spares in three clusters for the sliver test, which leaves 160 (run eco1-1).

There are no spare flops. A spare register would either hang on the clock tree, where a dont_touch flop stops the tree builder, or stand unclocked, which the flow's constraint guard and the sign-off timing refuse. It would also have to join the scan chains or be left out of them, and both change the chain lengths that the scan shift check holds.

RTL freeze
~~~~~~~~~~

The RTL is frozen at the state of commit 52f5708, the last change to ``rtl/``. From here on an RTL change needs a reason from a report, a review finding or a failing test. The outlines that follow from it are:

.. table:: Frozen outlines

   ====== ======================= ============ ======================= ============
   Level  Die                     Die area     Core                    Core area
   ====== ======================= ============ ======================= ============
   Tile   55.365 x 86.964 um      4,814.8 um2  52.650 x 84.240 um      4,435.2 um2
   Top    743.958 x 188.190 um    140,005 um2  n/a                     n/a
   ====== ======================= ============ ======================= ============

The tile's core is its synthesized cell area of 2,308 um2 at 52% utilization, 1.6 tall to 1 wide, and the die adds a margin of 1.35 um. The top's die is eight tiles and seven channels of 8 um (one of them the 53 um keep-out gap), the 20 um U-turn strip and the 180 um column wide, and two tiles and the 8 um channel between the rows tall, with margins.

Clocking
~~~~~~~~

The ``clk`` port is on the north edge above the middle of the array. A short trunk drops through the channel between two north-row tiles to the channel between the rows, and a balanced tree there reaches the 16 tile clock pins, which face that channel in both orientations. Neighbouring tiles share as much of the tree as possible, because only the part after their branch point carries OCV into the hop's hold check. The top's registers and memories hang on a separate subtree whose latency matches a tile register's (the tile pin's arrival plus the tile's own insertion delay).

Budgets
-------

Period
~~~~~~

The period is 952 ps. Setup is checked at SS with 30 ps of uncertainty and 5% derates on cells and nets, early and late. Hold is checked at FF with 8 ps. The memories have only a typical view, so their timing is derated by 10%. Before routing, placed setup slack should be no worse than -48 ps.

Ports
~~~~~

.. table:: Top port budgets in ``func`` (from the mean clock arrival at the top's registers)

   ================ ============================= =================== =========================
   Interface        Ports                         Max delay           Logic left of 952 ps
   ================ ============================= =================== =========================
   Source           ``src_valid``, ``src_data``,  430 ps              522 ps
                    ``src_ready``
   Predictions      ``pred_*``                    380 ps              572 ps
   Results          ``res_*``                     475 ps              477 ps
   ================ ============================= =================== =========================

Minimum delays are zero. Drivers are BUFx4 (LVT) and loads 5 fF. Every port registers its data on the inside, and the ready and valid outputs come from registers gated only by the synchronized reset, so no path runs combinationally from one port to another. In ``shift`` every port gets 4 ns of the 8 ns period. The chip must balance its clock to the mean arrival at the top's registers, and the registers on port paths sit within 30 ps of it.

Neighbour hops
~~~~~~~~~~~~~~

A hop is out register, east pin, channel, west pin, in register. We give each tile 300 ps from its clock to an out pin and 300 ps from an in pin to its register's setup, which leaves 352 ps for the channel, the uncertainty and the skew between neighbours. The longest hop is the one over the keep-out, about 70 um including the tiles' edges, which needs about 150 ps with buffers. The tile's ports are therefore constrained with a maximum input and output delay of 650 ps. Their minimum delay is 0, so the tile repairs hold at its inputs for data that changes right at the mean clock arrival. A neighbour's data cannot change earlier than its own clock-to-output (at least 30 ps at FF) less the skew between neighbours (15 ps at most).

Skew and hold
~~~~~~~~~~~~~

.. table:: Skew split (100 ps flat)

   ==================================================== ===========
   Item                                                 Budget
   ==================================================== ===========
   Skew inside a tile                                   40 ps
   Spread of the 16 tile pin arrivals                   20 ps
   Between neighbouring tile pins                       15 ps
   Top registers against the tile registers' mean       30 ps
   ==================================================== ===========

Hold buffers stay under 8% of each tile's cell area (planned 5%). The hops from the top into tile 0 and from tile 15 back are repaired on the top's side, since the top's registers may sit 30 ps from the tiles' mean.

Threshold voltage
~~~~~~~~~~~~~~~~~

LVT is the base. SLVT is used only on paths that need it, at most 25% of cells at each level (planned 15%).

Power and IR drop
~~~~~~~~~~~~~~~~~

Static IR drop is at most 3% of the supply per rail. The levels' drops add, so we give 0.8% to the tile grid and 2.2% to the top grid. For the analysis each 256x256 macro draws 4 mW, each 256x128 2.5 mW and each 256x32 1 mW.

Memories
--------

.. table:: Memory macros

   ================ ================== ===== ============================================
   Memory           Macro              Count Organisation
   ================ ================== ===== ============================================
   Integral pair A  fakeram7_256x256   2     Full-resolution prefixes, 512-bit words
   Integral pair B  fakeram7_256x256   2     2:1 and 4:1 prefixes of two CTUs
   Source, high     fakeram_256x128    2     Bank per CTU parity, bits 9 to 2 of 16 samples
   Source, low      fakeram7_256x32    2     Bank per CTU parity, bits 1 and 0 of 16 samples
   Survivors        fakeram7_256x32    2     Bank per CTU parity, one word per walk index
   ================ ================== ===== ============================================

Source words use the same address as pair A (``row * 4 + segment``), sample ``i`` of the segment in byte ``i`` of the high macro and in bits ``2i + 1`` and ``2i`` of the low one. All macros are single-port, read 218 ps after the clock, and are reached only through the ``gpp_sram_*`` wrappers. The kit's simulation models OR each write into the stored word and give unknown read data after an idle cycle, so the project provides its own model of each macro (plain overwrite, same pins, unknown data after a cycle with ``ce_in`` low) for simulation and names it as the macro's model for sign-off. A wrapper whose reader can stall holds the read data in a register.

The 1.125 GHz grade
-------------------

Release 2.0 is a second speed grade, for 8K pictures. Each of the four encoder cores codes one 4096x2160 quadrant of 64 x 34 = 2,176 CTUs, which is 130,560 CTUs a second at 60 frames. At 8,192 cycles a CTU that needs 1.070 GHz, and the 5% margin of the 1.05 GHz grade raises it to 1.123 GHz. The grade therefore runs at 1.125 GHz (888 ps) at SS (0.63 V, 100 C), with hold met at FF.

The grade is release 1.1's function (``rtl/`` with ``eco/eco1.patch``) laid out again from synthesis on, at both levels, on 1.0's floorplan. It is not an ECO and changes no RTL. A path that the layout's levers cannot close stays listed with its report and becomes the reason for a later RTL change with its own review.

Everything else is kept from 1.0: ports, pins and layers, scan shift at 125 MHz with two balanced chains in each tile and four in the top, 30 ps of setup and 8 ps of hold uncertainty, 5% OCV, 100 ps of skew, hold buffers under 8% of each tile's cell area, SLVT at most 25% of cells, the IR split of 0.8% in the tile and 2.2% in the top, the die-area goals (4,815 um2 for the tile, 140,006 um2 for the top) and the throughput of at most 8,192 cycles a CTU.

Port budgets
~~~~~~~~~~~~

The neighbours' paths do not get shorter with our clock, so the top's external delays stay in ps. The block keeps less time inside.

.. table:: Top port budgets in ``func`` (time left inside the block after 30 ps of uncertainty)

   ================ =========== =============== ===============
   Interface        Max delay   Left at 888 ps  Left at 952 ps
   ================ =========== =============== ===============
   Source           430 ps      428 ps          492 ps
   Predictions      380 ps      478 ps          542 ps
   Results          475 ps      383 ps          447 ps
   ================ =========== =============== ===============

The tile's hop budget is derived as before. The 300 ps from clock to out pin and the 300 ps from in pin to setup leave 288 ps of the 888 ps for the channel (about 150 ps over the keep-out), the uncertainty and the skew between neighbours. The tile's ports therefore take 588 ps of input and output delay in ``func``, against 650 ps in the 1.05 GHz grade. Both levels' constraints read the grade from ``GPP_GRADE`` (1050 or 1125), which selects the period and the tile's hop budget.

Outline
~~~~~~~

The tile keeps 1.0's die and core as fixed figures (die 55.365 x 86.964 um, core from 1.35 to 54.0 um by 1.35 to 85.59 um, 975 sites by 312 rows) instead of sizing them at 52% of the new netlist. A netlist that comes out larger at 888 ps would give a new LEF and move the top's tiles and channels. The grade's floorplan check compares the die, the rows and the pins with 1.0's placed tile, and the grade's tile LEF must equal 1.0's byte for byte.

Threshold voltage and utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

SLVT goes on the critical cones and LVT stays everywhere else. We plan at most 15% SLVT at each level, so that 10 points of the 25% cap are left for the post-route repair and the ECO stage.

In 1.0's final layout the tile's cells took 64.5% of its 4,435 um2 core (run rel-2), and the flow stops at 70%. That leaves about 246 um2 for all growth. Vt swaps come first, because SLVT and LVT cells share footprints, and sizing after them. Hold buffers are planned at most 5% of the cell area (the cap is 8%), and repair takes the rest. Every stage reports the utilization and the hold-buffer share.

Scan out
~~~~~~~~

In ``func`` the ``scan_out[1:0]`` ports carry the results' 475 ps, on a path from tile 15 across the column, and neither synthesis nor SLVT in logic shortens that wire. It gets a planned, buffered route with SLVT drivers. If it still misses, each top chain gets one scan-out register beside the west edge, which keeps the four chains balanced. The scan check takes every chain length from the grade's own netlist.

Expected costs
~~~~~~~~~~~~~~

Dynamic power rises about 7% with the clock, and leakage with the SLVT share. Faster SLVT paths also shorten hold paths, which adds hold buffers. The grade's figures below are plan estimates, to be compared with the measured ones in the run records.

.. table:: Power and static IR drop (worse rail)

   ================== ==================== ================
   Figure             Release 1.1 (rel-3)  Grade (estimate)
   ================== ==================== ================
   Tile power         4.12 mW              about 4.5 mW
   Top power          143.6 mW             about 155 mW
   Tile IR drop       0.198%               about 0.22%
   Top IR drop        1.365%               about 1.5%
   ================== ==================== ================

The 12-tile derivative
----------------------

Release 3.0 is the block for the chip's cost-reduced part. That part keeps the four encoder cores at 4K60 each, and its block has 12 tiles instead of 16. It saves four tiles and about 17% of the block's die, but no power. With 12 tiles every coding unit is walked twice, with mode bases 0 and 48, so every tile moves rows for 4,512 cycles of each 8,192 instead of 2,256. Tiles 0 to 3 score in both passes (modes 0 to 15, then 48 to 63). Tiles 4 to 11 score modes 16 to 47 in the first pass and pass the list unchanged in the second, where their base is 64 or more, but their row registers still move every row.

The derivative is release 1.1's function (``rtl/`` with ``eco/eco1.patch``, the copy in ``build/eco1/src``) with the top's parameter ``TILES`` at 12. ``gpp_top`` has no define around ``TILES``, so the derivative's sources are that copy with a patch that sets the parameter's default to 12. It runs at 952 ps at SS with hold met at FF, as 1.x does. Release 1.1's signed-off tile is reused unchanged as a hard macro, with its GDS, LEF and timing views, and only the top is laid out again, on a shorter outline. Ports, pins and layers, the port budgets, uncertainty, OCV, the skew split, SLVT and hold-buffer shares, the IR split and the throughput bound are those of 1.x. The derivative builds in ``build/t12``, and its make rules are those of 1.x prefixed with ``t12-`` (``make t12-top-place`` takes its top through placement).

Throughput
~~~~~~~~~~

With every shape enabled the two-pass walk sends 4,512 rows. Idle cycles are only added to blocks of fewer than 36 rows, which the full walk never forms (its 51 blocks have 36, 40 or 48 rows). Over all 16,383 non-zero masks no walk takes more than 4,512 cycles of rows and idle cycles. With the list lag the walk ends 4,540 cycles after it starts, well inside the checker's 7,168 beats, so one CTU every 8,192 cycles holds and the checker stays the busy unit.

The bench's workload run measures the interval between the last results of consecutive CTUs as ``FIGURE cycles_per_ctu``, and the derivative's sign-off holds it to 8,192. That run offers the source without gaps, so each walk runs ahead of the checker and every list is in the survivor bank before the checker wants it. Simulated with 12 tiles the figure is 7,168, as with 16.

Latency and result bursts
~~~~~~~~~~~~~~~~~~~~~~~~~

Both ends of a CTU's results follow from the block rule, the chain's round trip and the checker's start rule. Times count from the edge at which the CTU's header is taken, and a result leaves at the edge after which ``res_valid`` rises with it. We count cycles from the walk's start, which comes at the same cycle in both configurations (1,292 cycles after the CTU's header is taken, when the builder and the walk are free), and count the walk's rows from 1 at that cycle, with the second passes and idle cycles included for 12 tiles.

In 1.x the list of a unit whose last row is row ``e`` is in the survivor bank at cycle ``e + 60``, 33 of those cycles round the chain. With 12 tiles the round trip is ``1 + 12 * 2 = 25`` cycles, so the list of a unit whose second pass ends at row ``e`` is in the bank at ``e + 52``. The checker starts a unit when its list is in the bank and the unit before has been checked. A unit's result leaves its beats (8 for an 8x8 unit, up to 512 for the 64x64 unit) after the later of two cycles, the 20th after its list reached the bank and that of the result before it.

- First result. In 1.x the first 8x8 unit ends at row 8, its list is in the bank at 68 and its result leaves at 96. With 12 tiles the first block holds five 8x8 units (40 rows), so the first unit's second pass ends at row 48. Its list is in the bank at 100 and the result leaves at 128, 32 cycles later than in 1.x (40 rows more, 8 cycles less round the chain).
- Last result. In 1.x the walk finishes a row every cycle, as fast as the checker takes the 8x8 and 8x16 units (one beat a row) and faster than it takes the other shapes, so after the first unit the checker waits for 8 cycles in all and the last result leaves at 7,264. With 12 tiles the walk finishes a row only every two cycles, so in the 1,024 rows of the 8x8 and 8x16 units the checker waits for about half the time. From the 16x8 units on the checker needs at least two beats a row, as many cycles as the walk or more. It waits for the last time for the second 16x16 unit (walk index 129), the first unit of a block of three 16x16 units that starts at row 2,593. Its second pass ends at row 2,656, so its list is in the bank at 2,708. The 5,600 beats from that unit on end at ``2,708 + 20 + 5,600 = 8,328``, which is 1,064 cycles later than in 1.x. The checker waits for 1,040 cycles in all in a CTU.

When CTUs arrive one every 8,192 cycles, the last result of a CTU leaves 136 cycles after the next CTU's walk has started (8,328 less 8,192). The first result of that CTU then waits for the checker and leaves at 144, 48 cycles later than in 1.x. The checker's waits further on absorb those cycles, so the last result stays at 8,328. Counted from the cycle in which the CTU's header is taken, 1.x gives its first and last results at 1,388 and 8,556 cycles, and the derivative at 1,436 and 9,620.

.. table:: Result times from the walk's start, every shape enabled

   ============================================ =========== ===========
   Figure                                       16 tiles    12 tiles
   ============================================ =========== ===========
   First list in the survivor bank              68          100
   First result, block idle before the CTU      96          128
   First result, one CTU every 8,192 cycles     96          144
   Last result                                  7,264       8,328
   Checker waiting for lists after first unit   8           1,040
   Walk end                                     2,284       4,540
   ============================================ =========== ===========

The results come in bursts where the checker waits. In 1.x the 8x8 results leave one every 8 cycles and the 8x16 results one every 16. With 12 tiles each block's lists arrive during its second pass and none during the next block's first pass, so the 8x8 results leave in bursts of five, 8 cycles apart, with 48 cycles from one burst to the next, and the 8x16 results in bursts of three, 16 cycles apart, with 64 cycles between bursts. From walk index 129 on the results keep 1.x's spacing, 1,064 cycles later. No burst is faster than 1.x's stream, so the result queue and the port see nothing new.

The figures above agree with the top testbench run on 1.1's sources with 16 and with 12 tiles (``make t12-latency``, run t3-lat-1), in the workload case with the source held to one CTU every 8,192 cycles and in the gap run, where every CTU finds the block idle. One CTU of the held run gave its first result at 143, a cycle earlier than derived. That CTU's walk started 8,193 cycles after the first CTU's, which had found the block idle, rather than 8,192, so the CTU before it finished its last result 135 cycles into the new walk, not 136. Its first result then left 8 cycles after that, as the derivation has it, and the next CTU, whose walk started 8,192 cycles after its own, gave 144.

``make result-times`` holds every result to these rules at the ports, in the gap run of each top case with 16 and with 12 tiles. A result whose rules give cycle ``t`` from the walk's start must move ``1,292 + t + 1`` edges after the edge at which its CTU's header was taken, the last edge being the one at which ``res_ready`` takes it. In run times-1 all 2,825 results of each configuration moved at their derived cycles. The check refuses a copy of the sequencer whose idle count adds a short block's rows to 36 instead of subtracting them: the bench still passes, but the single result of the 64x64-only CTU leaves 32 cycles late.

First-pass queue
~~~~~~~~~~~~~~~~

A block closes at the end of the coding unit that brings it to 36 rows or more. Grids are 4, 8 or 16 rows tall, so a block has at most 32 rows before its last unit, and a 16-row unit then takes it to 48. This is common. The full walk forms 28 blocks of 48 rows, for example the last four 8x8 units with the first 8x16 unit, or three 16x16 units.

A first-pass list is launched, is back in the top's capture register 25 cycles later and enters the queue there. It leaves the queue as its second-pass list is launched, ``P`` cycles after its first launch, where ``P`` is the block's rows, or 36 for a shorter block that gets idle cycles. A list therefore holds an entry for ``P - 26`` cycles. Coding units end at most every fourth cycle, so the queue holds at most ``ceil((P - 26) / 4)`` lists. With ``P = 48`` that is ``ceil(22 / 4) = 6`` of the sequencer's 8 entries, and a 36-row block gives 3. The bound of 4 that the section on the 12-tile configuration first gave assumed blocks of 36 rows and was wrong.

Six lists 4 cycles apart would need six 4-row units in one 48-row block, which the walk never forms. Over every mask the walk fills at most 5 entries, with every shape enabled in the block of one 16x64 unit, the four 64x16 units and one 32x64 unit, and with the 32x8 and 16x32 shapes alone in a block of 44 rows. The bench's cases with 12 tiles fill 5 entries as well. The 8 entries are judged against the bound of 6.

Outline
~~~~~~~

The outline is derived as 1.0's was (see Sizes), with six tiles in each row. Along x the die holds the column, six tiles, four channels of 8 um, the keep-out gap of 53 um (45 um of keep-out and 4 um of clearance on each side) and the U-turn strip of 20 um. Along y it holds two rows of tiles, the 8 um channel between them and a margin of 3 um at each edge. The core, 1.35 um inside the die, is rounded up to whole sites (0.054 um) and rows (0.27 um).

.. table:: Outline of the 12-tile top

   ======================== ============================================ ==============
   Item                     Derivation                                   Size
   ======================== ============================================ ==============
   Width                    180 + 6 x 55.365 + 4 x 8 + 53 + 20           617.19 um
   Core width               (617.19 - 2 x 1.35) / 0.054 = 11,379.4,      614.52 um
                            so 11,380 sites
   Die width                614.52 + 2 x 1.35                            617.22 um
   Height                   2 x 86.964 + 8 + 2 x 3                       187.928 um
   Core height              (187.928 - 2 x 1.35) / 0.27 = 686.03,        185.49 um
                            so 687 rows
   Die height               185.49 + 2 x 1.35                            188.19 um
   Die area                 617.22 x 188.19 = 116,154.6                  116,155 um2
   ======================== ============================================ ==============

The same derivation gives 1.0's 743.958 x 188.19 um, 140,005.5 um2, against its goal of 140,006 um2. The derivative saves 23,851 um2, 17.0% of the die.

Floorplan
~~~~~~~~~

The south row holds tiles 0 to 5 from west to east in R0, and the north row tiles 6 to 11 from east to west in R180, so the chain turns in the U-turn strip between tiles 5 and 6 and comes back west to the column. Tile 11 ends beside the column's north-east corner, where tile 15 ended in 1.x, next to the capture registers. The keep-out, 45 x 45 um at the south edge between the third and fourth tiles of the south row (after tile 2), allows no cells and no routing on M1 to M5, and the hop from tile 2 to tile 3 crosses it on M6 as in 1.x. Channels are 8 um and the U-turn strip 20 um.

The memory column, its macros and its channels, the source and result ports on the west edge and the prediction port on the north edge stay where 1.x put them. The derivative's floorplan check holds the die to 617.22 x 188.19 um and the memories and those pins to 1.0's placed top.

Clock tree
~~~~~~~~~~

In 1.x a leaf of the tile tree is one column, which feeds the south tile and the north tile across from it, and the tree joins columns in pairs, a binary tree over eight columns. Six columns would leave three nodes at the second level, and the third would have no partner. Passing it up a level would put its columns one BUFx12 stage (15 to 25 ps at SS) from their neighbours.

The derivative's tree has equal depth everywhere. The trunk drives a root node, which drives two three-way nodes, and each of those drives three column leaves. The flow builds it beside the eight-column tree from a group size for each level in the derivative's settings, so 1.x's and 2.0's trees are unchanged. The budget is 15 ps between neighbouring tile clock pins and 20 ps over all 12 tile clock pins, at SS and at FF. It cannot be relaxed, because the channels have no rows for hold buffers and the reused tile's hold margin at its inputs was set for that budget (see Neighbour hops).

Scan
~~~~

Chains 0 and 1 run through the 12 tiles in chain order, 12 x 1,794 = 21,528 flops each. The top's four chains (2 to 5) are stitched again on the derivative's own netlist, which adds the first-pass queue and the other registers of the two-pass walk, and the scan check takes every chain length from that netlist and holds each group balanced within one flop. ``scan_out[1:0]`` leaves tile 11 at the column's north-east corner, as it left tile 15 in 1.x.

Power and IR drop
~~~~~~~~~~~~~~~~~

1.1's tile was measured at 4.12 mW on the tile bench's workload, one walk every 8,192 cycles. In the derivative every tile moves rows for twice as long, and tile 0 also scores twice as many rows. We estimate the tile at roughly twice the row-moving duty, 1.5 to 1.9 times 1.1's figure (6.2 to 7.9 mW), since its clock tree and leakage do not grow. The top's own logic and memories do not change. The tile's drop grows with its current. The top's worst node lies in the column, whose current comes from the top's own logic, but the drop over the tile rows grows with the tiles' power. In run top-s3 the worst VSS node between the tiles went from 3.93 to 8.00 mV when the tiles were charged, so that node is the one to watch.

.. table:: Power and static IR drop (worse rail), estimates to be compared with the run records

   ================== ======================== ======================
   Figure             Release 1.1 (rel-3)      Derivative (estimate)
   ================== ======================== ======================
   Tile power         4.12 mW                  6.2 to 7.9 mW
   Tiles in all       65.9 mW (16 x 4.12)      75 to 95 mW (12)
   Top power          143.6 mW                 150 to 175 mW
   Tile IR drop       0.198%                   0.3 to 0.4%
   Top IR drop        1.365%                   about 1.4%
   ================== ======================== ======================

To take the tile's power at the derivative's duty, the tile is signed off where it stands in the 12-tile top's bench, at the busiest instance. The four tiles that score in both passes draw the most, and of the twelve measured tile 2 draws the most of all (run t3-tile-s1), so it is the one measured. Its drop is judged against the tile's 0.8% at that power, and the top charges each of its 12 tiles that figure, which is pessimistic for the other eleven.

The derivative's grid is 1.x's with one change. The checker channel's rows start about 4.9 um east of the nearest M5 pair, which stands in the halo of the source-high stack, so the west ends of their rails are fed from one side through M1 and M2 alone. That stub holds the worst node of every earlier top, and a clock buffer placed on it raised 2.0's drop from 1.37% to 1.91% (run g2-ir-1). The derivative adds one M5 pair 0.25 um inside that edge (``edge_strap_inset`` in its settings). 1.x's and 2.0's grids are left as released.

Sign-off configurations
~~~~~~~~~~~~~~~~~~~~~~~

.. table:: Sign-off configurations of release 3.0

   ================================ ==================================================================
   Configuration                    Contents
   ================================ ==================================================================
   ``signoff/gpp_top_t12.toml``     The 12-tile top with 1.1's tile views as its macro. It includes
                                    ``signoff/gpp_top_t12.limits.toml``, which holds the die-area
                                    goal of 116,155 um2 and the bench's bound of 8,192 cycles a CTU,
                                    and its own feed points for the IR check, written from its DEF
                                    and die.
   ``signoff/gpp_tile_t12.toml``    1.1's tile, with the same GDS and netlist, tested and measured
                                    at tile 2 of the 12-tile top's bench.
   ================================ ==================================================================

The derivative's own checks are ``make t12-own-checks``: the floorplan check with its refusals, flat timing across the array with the skew between neighbouring tiles, the scan shift of every chain, the four-state check, the latency runs and the equivalence proof of the placed top.

Release 1.2: power recovery
---------------------------

Release 1.2 is release 1.1's function at 952 ps with the power that the clock spends on idle registers recovered, on 1.0's tile outline, pins and ports and on 1.0's top floorplan, so that an integrator can take it in place of 1.1. Its sources are 1.1's copy with ``eco/lp.patch``, which touches ``rtl/`` alone (``build/lp/src``), and its make rules are 1.x's prefixed with ``lp-``. The testbench, the cases and the model are 1.1's, unchanged.

Power where the tile stands
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile's own bench drives random values on the data inputs in idle cycles, which the array never does, so 1.1's tile draws 4.12 mW there and 3.04 to 3.12 mW where it stands in the 16-tile top's bench. The latter is the duty that counts, so 1.2 is measured there, at its busiest instance, and the top charges every tile that figure. Release 1.1 was measured the same way first (run lp-base-1). Its busiest instance is tile 14 at 3.120 mW, and its top with every tile at that figure draws 127.6 mW. In the tile at that duty the registers take 1.53 mW, the clock tree 0.75 mW, the logic 0.36 mW, the port buffers 0.21 mW and the other buffers 0.16 mW. Of the top's 127.6 mW, 53.4 mW is the memories' fixed accounting and 49.9 mW the tiles, and its own registers (12.5 mW) and clock tree (5.5 mW) come next. Leakage is under 1% at TT at both levels, so threshold swaps cannot recover anything that counts.

Enables
~~~~~~~

Every internal register group that loaded on every edge gets an enable through ``gpp_clock_gate``, whose test enable is ``scan_en``. The enable is the valid that arrives with the register's data, the signal that the stage's own valid register loads from, and it is also open while the block's reset is asserted, as in the gates of 1.x, so that a reset fills the stages as it did. An enable taken from the readers' valid would come a cycle late, and the gate's latch would hold the previous row's fields. Each group has an assertion in the RTL that a reader's valid is only high in a cycle after its gate was open (``make lp-assertions`` runs them on every bench run), and ``make lp-assertions-bad`` shows each of the 15 assertions firing on a copy with that group's enable delayed a cycle.

.. table:: Register groups gated in release 1.2

   ======================================== ====== ======================================================
   Group                                    Flops  Enable (the valid that arrives with the data)
   ======================================== ====== ======================================================
   Tile control word (``ctl_*``)            33     ``in_ctl_valid``, an input pin
   Tile list word (``list_data``)           62     ``in_list_valid``, an input pin
   Tile row control, stage 2                29     ``ctl_valid``
   Tile row control, stage 3                29     ``row_valid2``
   Prefix stages 1 to 4, each of two        1,786  ``in_valid``, ``valid_q[0]``, ``valid_q[1]``,
   prefixes (``u_full``, ``u_box``)                ``valid_q[2]``
   Builder read address                     8      ``reading_q``
   Builder rounding                         136    ``read_valid_q``
   Builder row sums                         120    ``round_valid_q``
   Builder pair B word                      136    ``half_word | quarter_word_q``
   Sequencer issue stage                    32     ``issue``
   Sequencer control stage                  40     ``issue_valid_q``
   Sequencer padding                        544    ``ctl_valid`` (the pair's word arrives with it)
   Sequencer row word                       512    ``padded_valid_q``, a new valid register
   Sequencer returned list                  14     ``back_rst_n & back_list_valid``
   ======================================== ====== ======================================================

In all, 153 flops of the tile and 5,114 of the top move behind gates, counted in the routed netlists. The tile's two gates on input pins are timed to the gate's latch within the hop budget, and the top's sequencer drives tile 0's control word from gated registers, whose inputs tile 0 takes only with ``in_ctl_valid``.

Some registers stay as in 1.1. Those that drive a port of the tile or the top (the tile's ``out_ctl_*``, ``out_rst_n`` and valids) keep loading on every edge: the benches compare port fields only while their valid is high, so a fault in such an enable could not be caught, and their inputs are held between rows anyway. The valids, the resets and the shift registers that run on every cycle (the sequencer's ``lag_q`` and the builder's ``quarter_row_q``, 4 flops, below the 8 that a gate is worth) stay too, as do the registers that already load only under a condition (the builder's image rows and columns, the merge's pointers).

Port buffers, clock tree and sizing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan was to leave the tile's inputs without port buffers, since each is driven by the neighbour's output register and buffer across the abutment, and to buffer only an input whose load or hop needs it. The first layouts did so (runs lp-tile-p1 and lp-tile-1). It saved nothing: the 0.105 mW of the input buffers came back as hold cells on the inputs of the gated registers, whose clocks arrive about 20 ps after the mean that the input budget is taken against, and as repair buffers, and the total moved by 0.01 mW. It also raised the inputs' pin capacitance from at most 1.2 fF to 11.5 fF, the wire to the register and its hold cells, over the 5 fF that the neighbour's output budget assumes. Sign-off's port check wanted a buffer on the inputs that reach logic as well. Every input therefore keeps the stock buffer, as in 1.1, and the outputs keep theirs. Hold at the hop is judged flat at FF, as in 1.x.

The tile's free tree now reaches only the clock gates, the port registers and a few control flops, about 110 sinks. A tree built for power (BUFx4 and BUFx8 with a BUFx8 root, leaf clusters of up to 30 sinks within 50 um and a softer slew aim) cut its buffer area by 38% and drew 0.05 mW less at SS, but it spread the registers' late arrivals over 18.5 ps against the stock tree's 8.9 ps on the same placement, and the routed tile missed the own 40 ps bar on skew inside the level, early to late, at 47.5 ps (run lp-top-1). Release 1.2 therefore keeps the stock tree of 1.x. The gates sit among their flops, so the gated branches hold their own leaf buffers.

After routing, the ECO stage sizes down cells whose output has at least 120 ps of setup slack and 15 ps of hold slack to the next smaller drive of the same function and flavour (``size_down`` in ``flow/common.tcl``), keeps setup at the margin, repairs hold at FF if that fell, and routes the changed nets again. The resizer's own power recovery took every round back a few picoseconds under its margin, so the stage uses the flow's own procedure. A smaller drive is taken only where none of its inputs has a larger capacitance: in the kit, XOR2x1 and XNOR2x1 load their drivers with 1.47 fF against 0.80 fF for the x2, so the first version of the stage, which swapped 183 of them, slowed the paths into them (setup from +23.1 to -0.8 ps in the tile) and added switched capacitance. The paths that then miss the margin take back the swaps on their own cells and on the cells that drive them, two levels deep, since the timer carries the slowest input edge of a cell to its output.

At the top the clock balance that joins the register trees to the tiles' tree may take back a delay buffer that turns the gap between their means over to a wider one (``clock_balance_best``). The gated register trees route about 18 ps earlier against the tiles than the tree step estimates, and the first layout, which stopped at a gap of 13.5 ps, reached 31.8 ps after routing, over the 30 ps bar of the flat check.

Not levers
~~~~~~~~~~

The memories' clocks are not gated, since the kit's memory model charges its clock pin on every edge whatever its enable. The workloads, the corner (TT) and the memories' accounting (Liberty and again the stated figures) stay as they are, and threshold swaps alone are not counted.

Sign-off configurations
~~~~~~~~~~~~~~~~~~~~~~~

.. table:: Sign-off configurations of release 1.2

   ================================== ==================================================================
   Configuration                      Contents
   ================================== ==================================================================
   ``signoff/gpp_tile_lp.toml``       The 1.2 tile, tested and measured at tile 14 of the 16-tile top's
                                      bench, its drop judged at that power. It includes
                                      ``signoff/gpp_tile_lp.limits.toml``, 1.x's limits with a goal of
                                      at most 2.90 mW.
   ``signoff/gpp_top_lp.toml``        The 1.2 top with the 1.2 tile views, charging every tile the tile
                                      run's power. Its limits hold a goal of at most 122 mW.
   ``signoff/gpp_tile_11_inplace``,   Scratch configurations of the baseline: 1.1's tile at one
   ``gpp_top_11_inplace``,            instance of the top's bench, 1.1's top with every tile at that
   ``gpp_tile_lp_probe``              run's power, and the 1.2 tile at one instance.
   ================================== ==================================================================

The own checks are ``make lp-own-checks``: the tile LEF against 1.0's, flat timing across the array at SS and FF with the skew between tiles, matched pins, cell shares, outline, the scan shift of every chain, the four-state check, the assertion runs, and the equivalence proofs of the placed tile and top.

Measured
~~~~~~~~

.. table:: Release 1.2 against 1.1 in place (runs lp-base-1, lp-tile-3, lp-top-2 and rel-6)

   ======================================== ============= ============= ============
   Figure                                   1.1 in place  1.2           Goal
   ======================================== ============= ============= ============
   Tile power, tile 14 of 16, TT            3.120 mW      2.8945 mW     2.90 mW
   Top power, every tile at that figure     127.59 mW     114.32 mW     122 mW
   Tile registers, clock tree               1.534, 0.748  1.381, 0.659  none
                                            mW            mW
   Top's own registers, clock tree          12.46, 5.50   6.09, 3.05    none
                                            mW            mW
   Tile setup at SS, hold at FF             +47.4, +6.3   +28.4, +6.8   >= 0 ps
                                            ps            ps
   Top setup at SS, hold at FF              (1.0 layout)  +33.2, +7.8   >= 0 ps
                                                          ps
   Skew inside a tile, early to late, flat  (rel-3)       36.3 ps       40 ps
   Tile drop, top drop                      0.180%, (not  0.166%,       0.8%, 2.2%
                                            run)          1.366%
   ======================================== ============= ============= ============

The tile's gated groups took its registers from 1.534 to 1.381 mW, about 1 uW for each of the 153 flops. The port-buffer and clock-tree levers gave nothing that held: the first saved no power and broke the pin budget, and the second broke the skew bar. The tile's 0.226 mW below 1.1 come from the registers (0.153 mW), the clock tree (0.089 mW) and the input port buffers (0.062 mW), less 0.058 mW more of other buffers and 0.023 mW more of clock gates and hold buffers (run lp-tile-3); the top's 13.3 mW come from its own registers and tree (8.8 mW) and the tiles (3.6 mW, run lp-top-2).

Release 1.3: area recovery on the 16-tile part
----------------------------------------------

Release 1.3 is release 1.2's function, timing and power on a smaller tile and a smaller die. The chip holds four of these blocks, so every square micron counts four times. Its sources are 1.2's as make writes them (``build/lp/src``), with no change, and its make rules are 1.x's prefixed with ``ar-``, building in ``build/ar``. Its layout settings are ``release_13.tcl`` at either level, read after 1.2's and only with ``GPP_RELEASE=1.3``, so that 1.0, 1.1, 1.2, 2.0 and 3.0 build as before. Every 1.3 netlist is proved equal to the 1.2 RTL.

Tile outline
~~~~~~~~~~~~

Release 1.0 sized its tile from the first synthesis at a starting utilization of 52%, before any layout had been seen. The routed 1.2 tile holds 2,880 um2 of cells in a core of 4,435 um2, 65% full, and routes clean, so 1.3 sizes the tile from that evidence instead. With 1.0's margin of 1.35 um, whole sites (0.054 um) and whole rows (0.27 um), and the die-area goal of 4,430 um2, one outline stays near 1.6 tall to 1 wide:

.. table:: Derivation of the 1.3 tile outline

   ================================ ======================================================
   Item                             Value
   ================================ ======================================================
   Core                             933 sites by 299 rows, 50.382 x 80.73 um, 4,067.3 um2,
                                    1.602 tall to 1 wide
   Die                              53.082 x 83.43 um, 4,428.6 um2 (1.0: 55.365 x 86.964)
   One site more, one row more      4,433.1 and 4,443.0 um2, both over the goal
   296 rows                         The top, two tiles and the channel and margins tall,
                                    comes to 179.28 um, under the memory column's floor
   1.2's cells in this core         2,879.9 um2, 70.8%, over the flow's 70% ceiling
   1.3's cells in this core         2,787.1 um2, 68.5% (run ar-tile-2)
   ================================ ======================================================

The ceiling of 70% stays, since the area work brought the cells under it. Synthesis runs at its high effort, which spends the logic's slack on area (2,262 um2 of synthesized cells against 2,309, both meeting 952 ps by its estimate with the same 5% derate). The post-route sizing stage keeps 1.2's rule, hold repair keeps the delay cells, and the spare cells stay at 19 clusters of nine, 0.95% of the cells. Global placement measured the cells at 63.4% of the free area, and the placement density is set a few points above, at 0.67.

The 612 chain pins of each edge stay on M4, spread from 2 um inside each die edge: 1,654 tracks of 48 nm hold them one every 130 nm on average, 181 gaps of two tracks and 430 of three, and each east pin sits on its west partner's track. ``clk`` and ``scan_en`` stay in the middle of the north edge on M5. The tile's grid keeps 1.0's pitches (M5 and M6 straps every 5.4 um over M1 and M2 rails). The same power on 8% less area is about 9% more power density, which the grid carries well within the 0.8% bar (see Measured).

The pin edges and the 512-bit row that crosses the tile from west to east are where routing is tightest. ``make ar-congestion`` draws the tile's congestion map from the router's guides of its first and its final global route (``scripts/congestion_map.py``, ``doc/images/ar_tile_grt_first.png`` and ``ar_tile_grt.png``). It counts, for each gcell of 0.57 um and each layer, the nets whose guides run through it against the tracks that the straps leave. The first global route had no overflow and used 34.7% of the resources (1.2: 32.8%). Over M2 to M6, the worst layer of a gcell averages 0.34 in the west pin band, 0.31 in the east band and 0.42 over the row pipeline's gcells, with no gcell at 0.9 or more in any of them. One gcell of the interior reaches 1.07 on M3.

Clock tree
~~~~~~~~~~

The first routed 1.3 tile kept 1.2's stock tree and drew 2.914 mW at tile 14, over the goal. Its class table against 1.2 at the same instance put the rise in the clock tree (0.713 mW against 0.659), whose 233 buffers on the denser placement outnumbered 1.2's 194. Trial trees on the placed tile took leaf clusters of up to 40 registers within 50 um as the cure: 181 buffers, 10% less clock power at SS by the timer's default activity, and the registers 35.2 ps apart against 38.7. The routed tile with that tree draws 2.759 mW at tile 14 (run ar-tile-2).

Top outline
~~~~~~~~~~~

The top keeps 1.0's arrangement, derived again from the new tile: the memory column at the west end, two rows of eight tiles with the north row in R180, the 45 x 45 um keep-out at the south edge between tiles 2 and 3 with one link crossing it, channels of at most 8 um, the U-turn strip, the source and result ports on the west edge and the prediction port on the north edge above the column.

.. table:: Derivation of the 1.3 top outline

   ================================ ======================================================
   Item                             Value
   ================================ ======================================================
   Width                            Column 180 + 8 tiles x 53.082 + 6 channels x 8 +
                                    keep-out gap 53 + strip 20 = 725.656 um, 725.706 um in
                                    whole sites
   Height from the tiles            2 x 83.43 + channel 8 + 2 x 3 = 180.86 um, 180.9 um in
                                    whole rows (660)
   Height from the column           Four 256x32 memories of 42 um on the memories' grid of
                                    2.16 um (8 rows, on which their M4 pins meet the M4
                                    tracks) take 171.6 um. Centred and placed as the macro
                                    stage places them, they fit the core from 655 rows,
                                    179.55 um
   Die                              725.706 x 180.9 um, 131,280 um2 (1.0: 743.958 x
                                    188.19 um, 140,006 um2)
   Column as placed                 Every memory 4.32 um down, two steps of the grid, where
                                    half the change in height would be 3.645 um
   ================================ ======================================================

The floorplan stage computes both heights and takes the larger, and stops if the column would not fit the die it chose. The macros keep their places in the column relative to each other and to the ports. The prediction pins keep their x above the column on the new north edge, and the source and result pins keep their layers and order, spread over the shorter west edge. The grid keeps 3.0's M5 pair just inside the checker channel's west edge, and the IR check takes feed points written from the 1.3 DEF and die (``signoff/gpp_top_ar.bumps.toml``, ``make ar-bumps``), since 1.x's lie up to 18 um east of the new die.

Sign-off configurations and checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/gpp_tile_ar.toml`` tests and measures the 1.3 tile where it stands in the 16-tile top's bench at its busiest instance, tile 14, found again by measuring all sixteen on the routed 1.3 tile (``make ar-probes``), and ``signoff/gpp_top_ar.toml`` charges every tile that figure. They include ``gpp_tile_ar.limits.toml`` and ``gpp_top_ar.limits.toml``, 1.2's limits with die-area goals of at most 4,430 and 131,600 um2.

The own checks are ``make ar-own-checks``: flat timing at SS and FF with the skew split and the tile pins, matched pins, the hold-buffer and SLVT shares, the outline with the 70% ceiling, the tile's floorplan check against its derivation in sites and rows, the top's against both height derivations and 1.0's placed column and ports moved as placed, the scan shift of every chain, the four-state check, the assertion runs, and the equivalence proofs of the placed tile and top against the 1.2 RTL. The floorplan checks refuse a tile one site wider, a die of 179.28 um below the column's floor, a column moved by half the change in height, a pin off its partner's track and a turned tile.

Measured
~~~~~~~~

.. table:: Release 1.3 against 1.2 (runs rel-6, ar-tile-1 to 3, ar-top-1 and rel-7)

   ======================================== ============= ============= ============
   Figure                                   1.2           1.3           Goal
   ======================================== ============= ============= ============
   Tile die                                 4,814.8 um2   4,428.6 um2   4,430 um2
   Top die                                  140,005 um2   131,280 um2   131,600 um2
   Tile cells, share of the core            2,879.9 um2,  2,787.1 um2,  70%
                                            64.9%         68.5%
   Tile power, tile 14 of 16, TT            2.8945 mW     2.7588 mW     2.90 mW
   Top power, every tile at that figure     114.32 mW     112.06 mW     122 mW
   Tile setup at SS, hold at FF             +28.4, +6.8   +32.2, +6.0   >= 0 ps
                                            ps            ps
   Top setup at SS, hold at FF              +33.2, +7.8   +24.7, +6.6   >= 0 ps
                                            ps            ps
   Flat setup at SS, hold at FF             +21.4, +7.0   +20.1, +6.8   >= 0 ps
                                            ps            ps
   Skew inside a tile, early to late, flat  36.3 ps       35.3 ps       40 ps
   Hold buffers, tile and top               4.31%, 6.77%  2.93%, 7.99%  8%
   Tile drop, top drop                      0.166%,       0.198%,       0.8%, 2.2%
                                            1.366%        1.169%
   ======================================== ============= ============= ============

The tile's area fell by 93 um2 of cells: 46 of logic from synthesis, 42 of hold buffers and 3 of tree buffers with the narrower tree. Its power fell by 0.136 mW, most of it in the clock tree (0.639 mW of clock power at sign-off against 0.732), and the drop rose with the power density. The top's cells rose by 117 um2, most of it in hold buffers on paths between its own registers, while the die fell by 8,725 um2. Its drop fell to 1.17% with the M5 pair at the checker channel's west edge, which 1.x's grid lacks.


Releases 1.4, 2.1 and 3.1: the variance from the spread
--------------------------------------------------------

Releases 1.0 to 1.3, 2.0 and 3.0 took a side's variance as the mean square less the squared mean, both from the truncated reciprocal, which applied the reciprocal's relative error to the mean's square (section Mean, variance and score). Releases 1.4, 2.1 and 3.1 take it from the spread ``D = n * sumsq - sum * sum``, which is exact. They are 1.3, 2.0 and 3.0 with that change, and keep their means, sliver rule, ports, pins, outlines, schedule and limits; their layouts needed a few settings of their own (Layout, below). All three build from one patch, ``eco/vr.patch``: on 1.2's sources for 1.4 (``build/vr/src``), and on 1.1's for 2.1 and 3.1 (``build/vr11/src``, with ``eco/t12.patch`` after it for 3.1). The patch changes the tile's score stage, the reference model (its ``1.4`` rule), the tile bench's model and the cases, and adds three cases that fail on the earlier arithmetic: ``flat`` (one CTU at 1,020 under alpha 0 and beta 1, every result modes 0 and 1), ``flat_bright`` (flat CTUs at 940 and 624 under the reset weights) and ``tile_flat`` (the walk over flat units at four levels, alpha 0 and beta 1). ``make vr-bench-bad`` runs the three on 1.3's RTL, where each must fail, and on 1.4's, where each must pass.

Score stage
~~~~~~~~~~~

The pipeline keeps its nine stages, so no port sees a change of timing. The spread is formed in one stage, ``D'`` and ``F`` in the next, the product in two 8-bit slices of ``F`` after that, and the variance at stage 5. The difference of the variances, beta's product and the saturated sum then each take a stage, one earlier than in 1.3, and stage 9 only clears the score of an empty or sliver mode:

.. table::

   ===== ==================================================== ======================================
   Stage Variance path                                        Mean path (as before)
   ===== ==================================================== ======================================
   1     side counts, sums and squares                        the same registers
   2     ``D = n * sumsq - sum * sum``, ``R[n]``              ``R[n]``
   3     ``D' = (D << 8) >> 2k``, ``F[n]``                    slices of ``sum * R``
   4     slices of ``D' * F``                                 mean
   5     variance                                             mean difference
   6     ``|va - vb|``                                        ``alpha * |ma - mb|``
   7     ``beta * |va - vb|``
   8     sum, saturated to 24 bits
   9     score, 0 for an empty or sliver mode
   ===== ==================================================== ======================================

``F`` is held for the top octave alone, ``n`` from 129 to 256, since ``F[n] = F[n * 2^(7 - k)]``: the count less one, shifted up to bit 7 with ones behind it, indexes the 128 entries. The full 256-entry table at 16 bits took 42 um2 a side in synthesis, the top octave 26, and 12 bits are enough to hold the scale's error under 2^-10 of the variance, finer than the mean's. In synthesis of the whole tile the stage costs 21 um2 more than 1.3's (2,283.7 against 2,262.3 um2) with 92 fewer registers, and the layout estimate meets 952 ps with 2 ps to spare (run vr-tile-1).

Layout
~~~~~~

Each mended release is laid out afresh with the settings of the release it replaces, and where it needs them a small file of its own over them (``GPP_RELEASE`` 1.4, 2.1 or 3.1, read by ``release_14.tcl`` and ``release_31.tcl``):

- The tiles of 1.4 and 3.1 take leaf clusters of up to 30 registers within 40 um. With their earlier trees the tile's own flat check read 40.4 and 41.4 ps from the earliest early to the latest late register clock, against the budget of 40 (runs vr-tile-1 and vrg-1). 2.1's tile keeps 2.0's tree and reads 37.5 ps.
- The 1.4 tile's cells take 70.1% of the core, so its ceiling is 71%, on the evidence of its global route, which ends with no overflow (``make vr-congestion``).
- 3.1's tile takes 1.0's outline as fixed figures, as 2.0's does, since 1.0's settings size the outline from the netlist.
- The tops synthesize with the tile's 5% derate on the layout estimate. The tops are synthesized against each tile's timing views, so the new tile changed every top's netlist, and without the derate the 1.4 top missed the builder's box prefix by 27 ps after placement and the 2.1 top by 8.9 ps at the end (runs vr-top-1 and vrg-1).
