r01: first synthesis and the choice of LANES
============================================

Commit 3e2d41e, ``make synth LANES=4`` and ``make synth LANES=5``, slow corner
(1.08 V, 125 C), 4 threads. The figures are the synthesis report's
``units.txt``, which counts cells by the instance they sit in.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan, cells
     - LANES=4, logic + flops + gates
     - LANES=5, logic + flops + gates
   * - Line buffer (``u_linebuf``)
     - 800
     - 546 + 307 + 11
     - 556 + 307 + 11
   * - Feature unit (``u_feature``)
     - 3,500
     - 3,940 + 547 + 13
     - 3,989 + 547 + 13
   * - Anchor search (``u_search``)
     - 12,000
     - 11,269 + 1,599 + 34
     - 14,224 + 1,971 + 41
   * - Regression (``u_regress``)
     - 10,500
     - 10,785 + 2,150 + 42
     - 10,969 + 2,398 + 46
   * - Overlap-add (``u_overlap``)
     - 2,000
     - 3,264 + 748 + 27
     - 3,583 + 748 + 27
   * - AXI4-Lite, registers, queue, top
     - 2,500
     - 1,640 + 457 + 14
     - 1,660 + 457 + 14
   * - Total with the 8 SRAMs
     - about 31,000
     - 37,401
     - 41,569

LANES is 4. At 37,401 cells it is nearer 30,000 than LANES=5 at 41,569. Both
are over the estimate, by 25% and 39% against 30,000. The search and the
regression are close to the plan. The overlap-add is 60% over, mostly in its
96-flop output queue and the 120 flops that hold the left patch's columns, and
every unit has more flops than planned. We neither pad nor cut the design to reach the estimate.

Synthesis' own estimate of the layout met 9.43 ns by 0.04 ns. With ideal
clocks and fan-out wires before any repair the worst slack was -0.95 ns
(a search lane's score), which layout repair has to absorb.

Standard-cell area is 586,000 um2 (1,971,105 um2 with the macros), with
5,808 flops, 95% of them behind the 141 clock gates.
