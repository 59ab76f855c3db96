times-1: result times at the top's ports
========================================

Until this run CI held every result's value and the workload's interval between CTUs, but not the cycle at which each result leaves the top. A sequencer whose 6-bit idle count for a short block was set to ``36 + rows`` instead of ``36 - rows`` therefore passed every step: the 12-tile walk runs the block's second pass later, and every result keeps its value.

The new check (``make result-times``, commit 7b6f784) runs the top bench's gap test on all four top cases with 16 and with 12 tiles, so that each CTU finds the block idle. An observer beside the bench (``tests/twelve/gpp_top_port_times.sv``) prints every source beat and result that moves at the ports. ``scripts/result_times.py`` parses the source stream into CTUs and masks and derives each result's cycle from the plan's rules (Latency and result bursts): walk start 1,292 cycles after the header, the 12-tile block rule with idle cycles up to 36, the list in the bank 60 (16 tiles) or 52 (12 tiles) cycles after the unit's last row, and the result leaving ``w * h / 8`` beats after the later of 20 cycles past the bank and the result before it. A result moves one edge after it leaves, since ``res_ready`` stays high.

Both configurations passed on commit 7b6f784, in the working tree and in a clean clone. Every one of the 2,825 results of each configuration (836 workload, 750 config, 298 masked, 941 edges) moved at its derived cycle. Lines from the 12-tile half:

::

   build/result_times/masked_12.log (12 tiles)
     CTU 0 mask 0x2000: 1 results, first at header + 1929, last at header + 1929
     CTU 1 mask 0x0101: 68 results, first at header + 1421, last at header + 2933
     CTU 2 mask 0x0420: 20 results, first at header + 1437, last at header + 2429
     CTU 3 mask 0x0000: no results
     CTU 4 mask 0x3fff: 209 results, first at header + 1421, last at header + 9621
   RESULT TIMES PASS

With every shape enabled the first and last results move at header + 1,421 and + 9,621 with 12 tiles, and + 1,389 and + 8,557 with 16, one edge after the plan's 1,420 (1,292 + 128), 9,620, 1,388 and 8,556.

``make result-times-bad`` applies the changed line to a copy of the RTL and runs the same check on it. Every bench run still passed, and the check failed on the 12-tile half alone:

::

   build/result_times_bad/run/masked_12.log (12 tiles)
     CTU 0 mask 0x2000: 1 results, first at header + 1961, last at header + 1961
     FAIL CTU 0 (mask 0x2000): 1 of 1 results off their cycle (cu 208 +32)
   RESULT TIMES FAIL
   bad sequencer refused on result times, benches passed: pass

The 64x64-only CTU forms one block of 16 rows. Its second pass should start after 20 idle cycles and end at row 52, which puts the list in the bank at 104 and the result at 636 from the walk's start. With the changed line the idle cycles are 52, and the result leaves 32 cycles late.

.. table:: Short blocks in the cases with 12 tiles

   ================== ===== =============== =============== ==========================
   CTU                Rows  Idle cycles     With the change Result times
   ================== ===== =============== =============== ==========================
   masked 0 (0x2000)  16    20              52              32 cycles late
   masked 2 (0x0420)  8     28              44              unchanged, checker busy
   edges 5 (0x0630)   12    24              48              unchanged, checker busy
   config 1 to 3      32    4               4 (6-bit wrap)  unchanged
   ================== ===== =============== =============== ==========================

Only one CTU in the cases shows the idle count at the ports. In masked CTU 2 and edges CTU 5 the checker is still working through earlier, larger units when the late lists arrive, so the extra idle cycles are absorbed. A last block of 28 rows, where the changed count wraps to 0 and the second pass would start before some of its first-pass lists are back, is formed by no case. The check runs on ``rtl/`` with 16 and 12 tiles only. The releases' patched sources (1.1, 3.0, 1.4 and 3.1) were not run through it.
