r11 to r38: trials of the clock tree and hold repair against the r10 tables
===========================================================================

Each run is the whole layout flow (``make finish``, four threads) of the RTL of release
1.0 from its synthesized netlist, in a folder of its own, with one change to the flow
against the run named as its base, then ``make power power-ratios clock-report`` and
the power by class. Most runs used a copy of the flow with the setting under trial
read from the environment; what was kept went into the flow in the commits named.

Figures: hold-fix cells in the final netlist; standard-cell area (the flow's design
area less the SRAMs' 1,384,946 um2, as sign-off counts it); full-load standard-cell
power at the typical corner (workload dump, routed parasitics); idle and quarter power
over full load; core_clk insertion and skew at the slow corner (``make clock-report``,
limits 2.7 and 0.6 ns).

.. list-table::
   :header-rows: 1

   * - Run
     - Change (base)
     - Hold-fix cells
     - Area, um2
     - Full load, mW
     - Idle / quarter
     - Insertion / skew, ns
   * - r08
     - release 1.0
     - 2,764
     - 801,504
     - 15.060
     - 0.039 / 0.393
     - 2.547 / 0.303
   * - r11
     - gated levels built from buf_2, buf_4, buf_8, root buf_8 (r08)
     - 2,605
     - 805,445
     - 16.442
     - 0.039 / 0.397
     - 2.714 (fails) / 0.379
   * - r12
     - r11 with 0.2 ns skew at the gated levels
     - 2,839
     - 806,127
     - 16.201
     - 0.040 / 0.400
     - 2.539 / 0.465
   * - r13
     - scan chains stitched again by clock branch after the tree (r08)
     - 1,605
     - 792,793
     - 15.100
     - 0.039 / 0.393
     - 2.562 / 0.319
   * - r14
     - r13 with the leaves aimed at 0.18 ns of slew
     - 1,826
     - 789,157
     - 14.466
     - 0.039 / 0.379
     - 2.565 / 0.353
   * - r15
     - r14 with 0.2 ns skew at the gated levels
     - 1,657
     - 788,250
     - 14.350
     - 0.046 / 0.380
     - 2.646 / 0.434
   * - r16
     - r14 without hold repair at the tree stage
     - 1,979
     - 790,783
     - 14.462
     - 0.039 / 0.379
     - 2.553 / 0.346
   * - r17
     - r16, repair on extracted wires at 0.05 ns, 0.1 ns more across domains
     - 1,642
     - 788,214
     - 14.454
     - 0.039 / 0.379
     - 2.553 / 0.346
   * - r18
     - r14 with gated levels of buf_4 and buf_8, 0.15 ns skew
     - 1,633
     - 792,053
     - 15.382
     - 0.039 / 0.388
     - 2.773 (fails) / 0.449
   * - r19
     - r14 with 0.22 ns of slew and the repair margins of r17
     - 1,675
     - 796,408
     - 15.499
     - 0.044 / 0.400
     - 3.063 (fails) / 0.492
   * - r20
     - r19 with 0.15 ns skew at the gated levels
     - 1,316
     - 788,615
     - 15.011
     - 0.038 / 0.383
     - 2.685 / 0.525
   * - r21
     - r14, hold repaired on extracted wires alone (margins of r17)
     - 1,546
     - 786,829
     - 14.457
     - 0.039 / 0.379
     - 2.539 / 0.335
   * - r22
     - r21 with 0.16 ns of slew and 0.2 ns gated skew
     - 1,701
     - 788,177
     - 14.700
     - 0.038 / 0.394
     - 2.568 / 0.480
   * - r23
     - r21 with 0.2 ns gated skew
     - 1,611
     - 787,649
     - 14.353
     - 0.046 / 0.380
     - 2.610 / 0.415
   * - r24
     - r23 with buf_1 and buf_2 barred in the hold repair
     - 1,199
     - 788,332
     - not kept: a second make ran in the same folder
     -
     - 2.610 / 0.415
   * - r25
     - r24 with buf_4 barred as well
     - 1,282
     - 789,682
     - 14.356
     - 0.046 / 0.380
     - 2.610 / 0.415
   * - r26
     - r24 with the plan's SRAM margin; commit 2d02105
     - 1,190
     - 787,985
     - 14.355
     - 0.046 / 0.380
     - 2.610 / 0.415
   * - r27
     - r26, tree nets without a non-default rule
     - 1,193
     - 787,854
     - 14.362
     - 0.046 / 0.380
     - 2.582 / 0.406
   * - r28
     - r26, the rule on the root nets only
     - 1,173
     - 787,722
     - 14.354
     - 0.045 / 0.380
     - 2.608 / 0.410
   * - r29
     - r26, the builder's leaf cell set to buf_8
     - 996
     - 791,456
     - 15.671
     - 0.041 / 0.377
     - 2.554 / 0.439
   * - r30
     - r26, the builder's leaf cell set to buf_4
     - 1,183
     - 800,229
     - 16.060
     - 0.039 / 0.387
     - 2.681 / 0.485
   * - r31
     - r26, hold repair aimed no further than the margin
     - 1,190
     - 787,985
     - 14.355
     - 0.046 / 0.380
     - 2.610 / 0.415
   * - r32
     - r31, padding only the ends that miss the margin
     - 649
     - 779,710
     - 14.342
     - 0.046 / 0.380
     - 2.610 / 0.414
   * - r33
     - r32, tree buffers that drive only flops made buf_8
     - 657
     - 760,992
     - 12.446
     - 0.052 / 0.387
     - 2.557 / 0.404
   * - r34
     - r32, every tree buffer below the trunk not into an SRAM made buf_8
     - 695
     - 753,842
     - 11.032
     - 0.056 / 0.382
     - 2.613 / 0.429
   * - r35
     - r32, each tree buffer the smallest of buf_4, buf_8, buf_16 within the slew aim
     - 707
     - 736,160
     - 9.253
     - 0.064 / 0.382
     - 2.980 (fails) / 0.486
   * - r36
     - r35 with a hold margin of 0.08 ns
     - 815
     - 737,940
     - 9.256
     - 0.064 / 0.382
     - 2.980 (fails) / 0.486
   * - r37
     - r32 with buf_8 and buf_16 as the sizes, margin 0.08 ns; the flow of release 1.1
     - 703
     - 751,303
     - 11.035
     - 0.056 / 0.383
     - 2.621 / 0.407
   * - r38
     - r37 with 0.12 ns skew at the gated levels
     - 724
     - 750,095
     - 11.557
     - 0.048 / 0.381
     - 2.685 / 0.449

Sign-off checks run on single runs, each with its own ``--out``:
``--only clocks`` on r15 (typical-corner clock slew 80 ps against 150 ps, pass);
``--only slack`` on r32 (pass; setup +1.006 ns, hold +0.030 ns at the fast corner, at
the input port ``cfg_wdata[2]``); ``--only slack,clocks,electrical`` on r34 (all pass;
setup +1.063 ns, hold +0.041 ns); ``--only slack,clocks,electrical`` on r37 (all
pass; setup +0.983 ns, hold +0.040 ns at the fast corner, between the regression and
the overlap-add).

What decided
------------

- The scan order by clock branch (r13) took the hold-fix cells at scan inputs from
  1,172 to 7 and everything else as it was. Kept.
- Smaller cells given to the tree builder (r11, r12, r18, r29, r30) made it build
  more and deeper trees: more power and, in two runs, insertion over the limit. A slew
  aim of 0.18 ns (r14) took 0.6 mW; 0.16 and 0.22 ns (r19, r20, r22) did worse. A
  gated skew of 0.2 ns against 0.1 ns took 0.1 mW more off (r15, r23); the non-default
  rules on the tree nets made no difference (r27, r28).
- Repairing hold on placement or global-route estimates padded every class past its
  aim; moving the whole repair to extracted wires (r21) and barring the smallest
  buffers there (r24 to r26) took the count to 1,190, and padding only the ends that
  miss the margin (r32) to 649, with the sign-off's hold met.
- The builder had made 1,391 of 1,485 tree cells buf_16. Resizing them after the
  build, each to the smallest size that keeps the slew aim, is most of the power: to
  buf_8 everywhere (r34) 11.03 mW with every clock limit met; with buf_4 allowed (r35,
  r36) 9.25 mW, but insertion 2.98 ns at the slow corner, over the limit, and setup
  slack down to 0.24 ns in the flow's own reading. Kept with buf_8 and buf_16 as the
  sizes, in run r37, with the hold margin raised from 0.05 to 0.08 ns after the
  sign-off read 0.030 ns at an input port in r32: 703 hold-fix cells, 11.03 mW.
- Building the gated levels to 0.12 ns of skew, the bound at which the flow's own
  reading would need no padding at all (r38), took more hold-fix cells, more power
  and more insertion than 0.2 ns. The specification gives the derivation.
