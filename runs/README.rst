Runs
====

Each run that decided something has a record in this folder. Slacks are setup at
the slow corner in ``func`` unless a record says otherwise, in ns. Area is the
standard-cell area in um2, without the SRAMs.

Rows e01 to e09 are the runs of the ECO stage of release 1.2 on release 1.1's routed
database (``e01_e09_eco1.rst``). Its routing is incremental, so no overflow is read.
Row e11 is no new run but release 1.2's record of the ECO's method, bound and results
(``e11_release_1_2_eco.rst``), with run e10's figures.

Rows e12 to e14 are the runs of release 1.4's ECO stage on release 1.3's final layout
(``e12_e14_eco2.rst``), and row e15 is release 1.4's clean-checkout run
(``e15_release.rst``). Row e16 is the record and release runs of the ECO's configuration
on run e15's build (``e16_record_release.rst``). The ECO's routing is incremental, so the overflow column gives what the
incremental global route reported.

Rows from s01 on are the runs of release 2.0, the 125 MHz grade at core_clk 8.0 ns.
Row s01 is the folded RTL of release 1.4 through the flow at 8.0 ns (``s01_trial.rst``).
Rows s02 to s04 took the two-cycle reads through every stage and fixed the scan head and
the routing repair (``s02_s04_closure.rst``). Rows s05 to s08 are clean-checkout builds
of the release (``s05_s08_release.rst``): s05 stopped at the sign-off's slack, s06 met
every check but moved the pins, s07 failed the clock report, and s08 is release 2.0.

Rows from c01 on are the runs of release 2.1, release 2.0's design in the compact
outline of 2132.64 x 1523.34 um. Rows c01 to c05 are the floorplan trials, judged at
placement and global route (``c01_c05_floorplan.rst``), and rows c06 to c09 the closure
of the clock trees and the release (``c06_c09_release.rst``): c09 is release 2.1, a clean
checkout of commit 67b4cab.

Rows from t01 on are the runs of release 3.0, the two-bank derivative in the outline of
2049.60 x 1462.86 um. Rows t01 to t03 are the floorplan runs (``t01_t03_floorplan.rst``):
t01 is the first placed and routed run of the two-bank RTL, whose sign-off failed the
slew limit on two pins and kept +0.003 ns of setup, t02 moved the projection one channel
off the west edge in a working tree at four threads, and t03 built that change as
committed, at eight threads, to the same layout. Row t04 is release 3.0, a clean checkout
of commit 3b6006a (``t04_release.rst``). Rows t05 and t06 are release 3.1, the RTL
mended at the frame boundary (``t05_t06_frame_boundary.rst``): t05 built the change in the
working tree and t06 is a clean checkout of commit e0ed7ce, whose layout is t05's.
Rows t07 and t08 are release 3.2, whose overlap-add lets the mutants draw reach its bar
(``t07_t08_release.rst``). Run t07 built the change in the working tree, and its
sign-off failed on a port buffer that the flow now puts back. Run t08 is a clean
checkout of commit f539fe9, whose ``--record`` and ``--release`` runs passed. Run t01's overflow comes from its congestion
report, since its routing log was not kept, and the report lists fewer edges than the log
counts for the same tracks.

Row b08 is release 1.3, commit 0c49148, built from a clean checkout
(``b08_release.rst``). Rows b01 to b07 built the release 1.3 base from the folded RTL, first alone and then
with spare cells (``b01_b07_base.rst``). Row b05 is a set of trials of the tree stage
alone, whose figure is the core insertion. The overflow of the routed runs among them
is read from the routing stage's log, as the tracks by which gcell edges exceed the global
router's adjusted capacity and the number of those edges, at the global route and after
the incremental reroute of each repair, and every routed run from now on carries these
figures.

Rows r11 to r38 are trials of one change each, recorded together in
``r11_r38_closure_trials.rst``; their slacks are those of the flow's own final timing
report (both corners in one session, its own extraction), which reads setup several
tenths of a ns below the sign-off on some runs and hold within a few hundredths.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - r01
     - 3e2d41e
     - synthesis
     - -0.95 (before repair)
     - -33.8
     - not run
     - not run
     - not run
     - 586,100
   * - r02
     - 3e2d41e
     - placement, no repair
     - -3.05
     - -60.9
     - not run
     - not run
     - not run
     - 586,100
   * - r03
     - 72dbd62
     - placement, repaired
     - +1.13
     - 0
     - not run
     - 0 (global route on a copy)
     - not run
     - 703,600
   * - r04
     - 716df25
     - placement, repaired
     - +1.13
     - 0
     - not run
     - not run
     - not run
     - 697,900
   * - r05
     - d18277b
     - routed, GDS, whole sign-off
     - +1.146 (sign-off)
     - 0
     - +0.103 (fast)
     - 96 tracks on 57 edges over adjusted capacity, none over free tracks
     - 0 (router and sign-off deck)
     - 783,400
   * - r06
     - d18277b, trial in ``flow/cts.tcl``
     - routed, power (not kept)
     - +1.25
     - 0
     - +0.12
     - not read
     - 0 (router)
     - not read
   * - r07
     - ca27b69
     - routed, project checks, partial sign-off
     - +1.12 (sign-off)
     - 0
     - +0.10 (fast)
     - not kept
     - 0 (router); sign-off's extraction read one net as open
     - 800,600
   * - r08
     - 7eddb8e (RTL of 35cafdd)
     - routed, GDS, whole sign-off
     - +1.040 (sign-off)
     - 0
     - +0.091 (fast)
     - 32 tracks on 22 edges over adjusted capacity, none over free tracks
     - 0 (router and sign-off deck)
     - 801,500
   * - r09
     - 882bce8 (release 1.0)
     - clean clone, whole sign-off, release run
     - +1.040 (sign-off)
     - 0
     - +0.091 (fast)
     - as r08
     - 0
     - 801,500
   * - r10
     - d7d8d9e (r05 and r08 databases read)
     - reports only
     - not run
     - not run
     - not run
     - not run
     - not run
     - 801,500 (r08)
   * - r11
     - 33a0dda with the trial change
     - routed (trial, runs/r11_r38_closure_trials.rst)
     - +1.12
     - 0
     - +0.13
     - not read
     - 0
     - 805,445
   * - r12
     - 33a0dda with the trial change
     - routed (trial, runs/r11_r38_closure_trials.rst)
     - +0.97
     - 0
     - +0.14
     - not read
     - 0
     - 806,127
   * - r13
     - 33a0dda with the trial change
     - routed (trial, runs/r11_r38_closure_trials.rst)
     - +1.05
     - 0
     - +0.11
     - not read
     - 0
     - 792,793
   * - r14
     - 33a0dda with the trial change
     - routed (trial, runs/r11_r38_closure_trials.rst)
     - +1.07
     - 0
     - +0.13
     - not read
     - 0
     - 789,157
   * - r15
     - 33a0dda with the trial change
     - routed (trial, runs/r11_r38_closure_trials.rst)
     - +1.05
     - 0
     - +0.14
     - not read
     - 0
     - 788,250
   * - r16
     - 33a0dda with the trial change
     - routed (trial, runs/r11_r38_closure_trials.rst)
     - +1.08
     - 0
     - +0.14
     - not read
     - 0
     - 790,783
   * - r17
     - 33a0dda with the trial change
     - routed (trial, runs/r11_r38_closure_trials.rst)
     - +1.08
     - 0
     - +0.08
     - not read
     - 0
     - 788,214
   * - r18
     - 33a0dda with the trial change
     - routed (trial, runs/r11_r38_closure_trials.rst)
     - +1.01
     - 0
     - +0.15
     - not read
     - 0
     - 792,053
   * - r19
     - 33a0dda with the trial change
     - routed (trial, runs/r11_r38_closure_trials.rst)
     - +1.01
     - 0
     - +0.08
     - not read
     - 0
     - 796,408
   * - r20
     - 33a0dda with the trial change
     - routed (trial, runs/r11_r38_closure_trials.rst)
     - +0.78
     - 0
     - +0.08
     - not read
     - 0
     - 788,615
   * - r21
     - 33a0dda with the trial change
     - routed (trial, runs/r11_r38_closure_trials.rst)
     - +1.06
     - 0
     - +0.09
     - not read
     - 0
     - 786,829
   * - r22
     - 33a0dda with the trial change
     - routed (trial, runs/r11_r38_closure_trials.rst)
     - +0.94
     - 0
     - +0.10
     - not read
     - 0
     - 788,177
   * - r23
     - 33a0dda with the trial change
     - routed (trial, runs/r11_r38_closure_trials.rst)
     - +1.02
     - 0
     - +0.08
     - not read
     - 0
     - 787,649
   * - r24
     - 33a0dda with the trial change
     - routed (trial, runs/r11_r38_closure_trials.rst)
     - +1.02
     - 0
     - +0.07
     - not read
     - 0
     - 788,332
   * - r25
     - 33a0dda with the trial change
     - routed (trial, runs/r11_r38_closure_trials.rst)
     - +1.02
     - 0
     - +0.08
     - not read
     - 0
     - 789,682
   * - r26
     - 2d02105
     - routed
     - +1.02
     - 0
     - +0.07
     - not read
     - 0
     - 787,985
   * - r27
     - 2d02105 with the trial change
     - routed (trial, runs/r11_r38_closure_trials.rst)
     - +1.07
     - 0
     - +0.07
     - not read
     - 0
     - 787,854
   * - r28
     - 2d02105 with the trial change
     - routed (trial, runs/r11_r38_closure_trials.rst)
     - +1.02
     - 0
     - +0.07
     - not read
     - 0
     - 787,722
   * - r29
     - 2d02105 with the trial change
     - routed (trial, runs/r11_r38_closure_trials.rst)
     - +1.10
     - 0
     - +0.05
     - not read
     - 0
     - 791,456
   * - r30
     - 2d02105 with the trial change
     - routed (trial, runs/r11_r38_closure_trials.rst)
     - +0.84
     - 0
     - +0.06
     - not read
     - 0
     - 800,229
   * - r31
     - 2d02105 with the trial change
     - routed (trial, runs/r11_r38_closure_trials.rst)
     - +1.02
     - 0
     - +0.07
     - not read
     - 0
     - 787,985
   * - r32
     - 2d02105 with the trial change
     - routed (trial, runs/r11_r38_closure_trials.rst)
     - +0.46
     - 0
     - +0.05
     - not read
     - 0
     - 779,710
   * - r33
     - 2d02105 with the trial change
     - routed (trial, runs/r11_r38_closure_trials.rst)
     - +0.25
     - 0
     - +0.05
     - not read
     - 0
     - 760,992
   * - r34
     - 2d02105 with the trial change
     - routed (trial, runs/r11_r38_closure_trials.rst)
     - +0.59
     - 0
     - +0.05
     - not read
     - 0
     - 753,842
   * - r35
     - 2d02105 with the trial change
     - routed (trial, runs/r11_r38_closure_trials.rst)
     - +0.24
     - 0
     - +0.05
     - not read
     - 0
     - 736,160
   * - r36
     - 2d02105 with the trial change
     - routed (trial, runs/r11_r38_closure_trials.rst)
     - +0.24
     - 0
     - +0.08
     - not read
     - 0
     - 737,940
   * - r37
     - e644cac
     - routed
     - +0.983 (sign-off)
     - 0
     - +0.040 (sign-off, fast)
     - not read
     - 0
     - 751,303
   * - r38
     - 2d02105 with the trial change
     - routed (trial, runs/r11_r38_closure_trials.rst)
     - +0.14
     - 0
     - +0.08
     - not read
     - 0
     - 750,095
   * - r39
     - 6031301 (release 1.1, clean checkout)
     - routed, GDS, whole sign-off, record and release runs
     - +0.983 (sign-off)
     - 0
     - +0.040 (fast)
     - not read
     - 0 (router and sign-off deck)
     - 751,300
   * - e01
     - before 9de0106
     - ECO stage on r39's database, routed
     - -2.20 (flow)
     - not read
     - +0.08 (flow)
     - not read
     - 0 (router)
     - not read
   * - e02
     - before 9de0106
     - ECO stage, routed
     - +0.16 (flow)
     - 0
     - +0.08 (flow)
     - not read
     - 0 (router)
     - not read
   * - e03
     - before 9de0106
     - ECO stage, routed, GDS, views
     - +0.61 (flow)
     - 0
     - +0.08 (flow)
     - not read
     - 0 (router)
     - not read
   * - e04
     - before 9de0106
     - ECO stage to views, partial sign-off
     - +0.035 (sign-off)
     - 0
     - +0.036 (sign-off)
     - not read
     - 0 (router)
     - 758,150
   * - e05
     - before 9de0106
     - ECO stage, routed
     - -0.29 (flow)
     - not read
     - +0.08 (flow)
     - not read
     - 0 (router)
     - not read
   * - e06
     - before 9de0106
     - ECO stage, routed
     - +0.94 (flow)
     - 0
     - +0.08 (flow)
     - not read
     - 0 (router)
     - not read
   * - e07
     - before 9de0106
     - ECO stage to views, partial sign-off
     - +0.43 (flow)
     - 0
     - +0.08 (flow)
     - not read
     - 0 (router)
     - 758,250
   * - e08
     - 9de0106
     - ECO stage to views, partial sign-off
     - +0.243 (sign-off)
     - 0
     - +0.034 (sign-off)
     - not read
     - 0 (router)
     - 758,267
   * - e09
     - d9f15c7
     - ECO stage to views, hand-off, partial sign-off
     - +0.382 (sign-off)
     - 0
     - +0.038 (sign-off)
     - not read
     - 0 (router)
     - 758,830
   * - e10
     - 8704812 (release 1.2, clean checkout)
     - release 1.1 and the ECO to GDS, both whole sign-offs, record and release runs
     - +0.382 (sign-off)
     - 0
     - +0.038 (fast)
     - not read
     - 0 (router and sign-off deck)
     - 758,827
   * - e11
     - 8704812 (release 1.2)
     - record of the ECO's method, bound and results, moved from the specification
     - as e10
     - as e10
     - as e10
     - as e10
     - as e10
     - as e10
   * - b01
     - f5312b8
     - routed, GDS; clock report fails core insertion (2.800 ns)
     - +0.04 (flow)
     - 0
     - +0.08 (flow)
     - 87 tracks on 49 edges over adjusted capacity at global route, 67 on 40 after
       repair on global-route wires (35 left by its incremental reroute), 91 on 60 after
       repair on extracted wires (34 left by its reroute), none over free tracks
     - 0 (router)
     - not read
   * - b02
     - abaaf01 (first spare stage)
     - tree stage stopped (scan output buffer removed by repair, then ODB-0370)
     - -
     - -
     - -
     - -
     - -
     - -
   * - b03
     - 0ccafe8
     - routed, GDS; spare clock pins open
     - +1.148 (sign-off)
     - 0
     - +0.032 (sign-off)
     - 113 tracks on 74 edges over adjusted capacity at global route, 110 on 72 after
       repair on global-route wires (48 left by its incremental reroute), 146 on 97
       after repair on extracted wires (43 left by its reroute, the same after its
       second round), none over free tracks
     - 0 (router)
     - not read
   * - b04
     - c90d85a
     - tree stage: core insertion 2.757 ns, over 2.7
     - -
     - -
     - -
     - -
     - -
     - -
   * - b05
     - c90d85a with trial tree stages
     - tree stage only, 16 trials (insertion 2.431 to 3.026 ns)
     - -
     - -
     - -
     - -
     - -
     - -
   * - b06
     - 6224c91
     - routed, GDS; insertion 2.420 ns routed
     - +1.076 (sign-off)
     - 0
     - +0.050 (sign-off)
     - 122 tracks on 79 edges over adjusted capacity at global route, 115 on 76 after
       repair on global-route wires (85 left by its incremental reroute), 138 on 91
       after repair on extracted wires (50 left by its reroute, the same after its
       second round), none over free tracks
     - 0 (router)
     - 771,728 (757,566 without spares)
   * - b07
     - 64b57a0
     - routed, GDS; every spare verdict of the layout check passes; sign-off hold -0.030 at inputs
     - +1.120 (sign-off)
     - 0
     - -0.030 (fast, sign-off)
     - 105 tracks on 67 edges over adjusted capacity at global route, 89 on 51 after
       repair on global-route wires (80 left by its incremental reroute), 127 on 85
       after repair on extracted wires (35 left by its reroute, the same after its
       second round), none over free tracks
     - 0 (router)
     - not read
   * - b08
     - 0c49148 (release 1.3, clean checkout)
     - routed, GDS, whole sign-off, record and release runs
     - +1.120 (sign-off)
     - 0
     - +0.025 (fast, sign-off)
     - 105 tracks on 67 edges over adjusted capacity at global route, 89 on 51 after
       repair on global-route wires (80 left by its incremental reroute), 120 on 77
       after repair on extracted wires (35 left by its reroute, the same after its
       second round), none over free tracks
     - 0 (router and sign-off deck)
     - 771,670 (757,509 without spares)
   * - e12
     - working tree before 2778399, not committed
     - ECO stage on release 1.3's final layout: 18 spares, 50 nets routed again
     - -0.02 (flow, at ``u_control_gate``'s enable)
     - -0.02
     - +0.08 (flow)
     - none reported by the incremental route
     - 0 (router)
     - 771,670 (no cell changed)
   * - e13
     - working tree before 2778399, not committed (2778399 adds e14's window check)
     - ECO stage, enable in ``spare_c11``: 17 spares, 50 nets; partial sign-off
     - +0.319 (sign-off)
     - 0
     - +0.022 (sign-off)
     - none reported by the incremental route
     - 0 (router)
     - 771,670 (no cell changed)
   * - e14
     - 2778399
     - ECO stage with the clock window check (same wires as e13); spare checks
     - +0.319 (sign-off, e13)
     - 0
     - +0.022 (sign-off, e13)
     - none reported by the incremental route
     - 0 (router)
     - 771,670 (no cell changed)
   * - e15
     - 9028567 (release 1.4, clean checkout)
     - release 1.3 rebuilt and signed off (SIGNOFF PASS); ECO, its checks and its sign-off (30 pass, record fails, no row yet); record and release in e16
     - +0.319 (sign-off)
     - 0
     - +0.022 (fast, sign-off)
     - release 1.3's stage as b08; none reported by the ECO's incremental route
     - 0 (router and sign-off deck)
     - 771,670 (no cell changed)
   * - e16
     - 9028567 (release 1.4), on e15's build
     - sign-off of the ECO's configuration: ``--record`` (SIGNOFF PASS, 30 checks, row written), then ``--release`` (SIGNOFF PASS, 31 checks, record 20 of 20)
     - +0.319 (sign-off)
     - 0
     - +0.022 (fast, sign-off)
     - no new routing (e15's layout)
     - 0 (sign-off deck, with the kit's extra rules in the record run)
     - 771,670 (no cell changed)
   * - s01
     - 345670b (folded RTL at 8.0 ns)
     - routed (trial; read by class at placement and after the tree)
     - -0.31 (placement), -0.35 (tree), -0.39 (routed, flow); all in the five 1024-word macro reads
     - -81.4 (placement), -72.6 (routed, flow)
     - +0.08 (fast, flow)
     - 424 tracks on 281 edges over adjusted capacity at global route, 487 on 400 after
       repair on global-route wires, 1,367 on 823 after repair on extracted wires, none
       over free tracks
     - 0 (router)
     - 727,994 at placement
   * - s02
     - bbaa865 (two-cycle reads)
     - routed, project checks up to the scan flush, which failed (chain 5 inverted)
     - +0.11 (flow)
     - 0
     - +0.08 (fast, flow)
     - not read
     - 0 (router)
     - 732,303 at placement
   * - s03
     - cbabfe8 (scan head behind a buffer), from the tree at eight threads
     - routed, every project check, whole sign-off (26 pass; electrical on ``scan_in[5]``,
       power and static drop on the configuration's run name, record)
     - +0.04 (flow), +0.432 (sign-off)
     - 0
     - +0.08 (fast, flow), +0.051 (fast, sign-off)
     - 298 tracks on edges over adjusted capacity at global route, 288 after repair on
       global-route wires, 1,063 after repair on extracted wires, none over free tracks
     - 0 (router and sign-off deck)
     - 780,920 (sign-off)
   * - s04
     - 2cc66e0 (trial build; routing repair without rebuilt logic)
     - routed, scan flush
     - -1.58 at global route before the fix, +0.07 (flow) after
     - 0
     - +0.08 (fast, flow)
     - 285 tracks over adjusted capacity at global route after repair before the fix, 298
       after it, none over free tracks
     - 0 (router)
     - not read
   * - s05
     - 2cc66e0, clean checkout
     - routed, every project check, sign-off stopped after slack
     - -0.307 (sign-off, ``u_regs.ack_rdata[26]``)
     - -0.307
     - not read
     - not read
     - not read
     - not read
   * - s06
     - efea5f2, clean checkout
     - routed, every project check, whole sign-off (28 pass, record without a row); pins
       found moved against release 1.3
     - +0.392 (sign-off)
     - 0
     - +0.051 (fast, sign-off)
     - 187 tracks on 149 edges over adjusted capacity at global route, 150 on 119 after
       repair on global-route wires, 968 on 594 after repair on extracted wires, none over
       free tracks
     - 0 (router and sign-off deck)
     - 783,609 (sign-off)
   * - s07
     - e0743c3, clean checkout (release 1.3's pins)
     - routed; clock report failed (core skew 0.802 ns, port registers 0.319 ns)
     - +0.01 (flow)
     - 0
     - +0.08 (fast, flow)
     - not read
     - 0 (router)
     - not read
   * - s08
     - 830a493, clean checkout (release 2.0)
     - routed, GDS, every project check, whole sign-off (28 pass, record without a row),
       record run (SIGNOFF PASS, 29 checks), release run (SIGNOFF PASS, 30 checks)
     - +0.327 (sign-off)
     - 0
     - +0.062 (fast, sign-off)
     - 290 tracks on 230 edges over adjusted capacity at global route, 257 on 208 after
       repair on global-route wires, 1,086 on 637 after repair on extracted wires, none
       over free tracks
     - 0 (router and sign-off deck)
     - 778,804 (sign-off)
   * - c01
     - f075c69 (the plan's floorplan)
     - spare stage (stopped: no spot that the AXI slave leads)
     - not read
     - not read
     - not run
     - not run
     - not run
     - not read
   * - c02
     - f075c69 with the dictionary at the west edge
     - global route (stopped by the gate)
     - met (placement), -5.06 (global route), -1.99 (after repair)
     - 0 (placement)
     - not run
     - 11,134 tracks on 4,614 edges over adjusted capacity at global route, 11,962 on
       4,900 after repair, none over free tracks
     - not run
     - not read
   * - c03
     - f075c69, dictionary centred again
     - global route (stopped by the gate)
     - -0.78 (global route), -0.52 (after repair)
     - -1.27 (after repair)
     - not run
     - 3,557 tracks on 1,811 edges at global route, 3,327 on 1,758 after repair, none
       over free tracks
     - not run
     - not read
   * - c04
     - projection 395 um under the line buffer
     - spare stage (stopped, as c01)
     - not read
     - not read
     - not run
     - not run
     - not run
     - not read
   * - c05
     - 9bc3d8d (AXI fence)
     - routed (flow)
     - +0.715 (global route, after repair), +0.05 (routed, flow)
     - 0
     - +0.08 (flow)
     - 136 tracks on 91 edges at global route, 125 on 77 after repair, 142 on 96 after
       repair on extracted wires, none over free tracks
     - 0 (router)
     - 733,473 placed with spares (layout check)
   * - c06
     - 9bc3d8d
     - routed, GDS, project checks (clock report failed on core skew 0.635 ns)
     - +0.07 (flow)
     - 0
     - +0.09 (flow)
     - as c05
     - 0 (router)
     - not read
   * - c07
     - balance after sizing, 0.2 ns
     - routed, clock report (failed on core skew 0.640 ns)
     - +0.07 (flow)
     - 0
     - +0.09 (flow)
     - as c05
     - 0 (router)
     - not read
   * - c08
     - 43bcfe3 (balance to 0.1 ns)
     - routed, GDS, every project check, whole sign-off (29 pass, record without a row)
     - +0.449 (sign-off)
     - 0
     - +0.042 (fast, sign-off)
     - as c05
     - 0 (router and sign-off deck)
     - 778,269 (sign-off)
   * - c09
     - 67b4cab, clean checkout (release 2.1)
     - routed, GDS, every project check, whole sign-off (29 pass, record without a row),
       record run (SIGNOFF PASS, 29 checks), release run (SIGNOFF PASS, 30 checks, record 21 of 21)
     - +0.449 (sign-off)
     - 0
     - +0.042 (fast, sign-off)
     - 136 tracks on 91 edges over adjusted capacity at global route, 125 on 77 after
       repair on global-route wires, 142 on 96 after repair on extracted wires, none
       over free tracks
     - 0 (router and sign-off deck)
     - 778,269 (sign-off)
   * - t01
     - c081ab7 with the layout check of 736dd0d, working tree
     - routed, GDS, every project check, whole sign-off (28 pass; electrical on the slew
       of two pins at slow, record without a row)
     - +0.042 (global route, after repair), +0.003 (sign-off)
     - 0
     - +0.067 (fast, sign-off)
     - 414 tracks on 229 edges over adjusted capacity at global route (congestion
       report), none over free tracks
     - 0 (router and sign-off deck)
     - 685,413 (sign-off)
   * - t02
     - a5c1f83's change in a working tree, four threads
     - routed, GDS, views; sign-off's electrical, slack and corners (pass)
     - +0.567 (global route, after repair), +0.04 (flow), +0.633 (sign-off)
     - 0
     - +0.09 (flow), +0.050 (fast, sign-off)
     - 281 tracks on 156 edges over adjusted capacity at global route, 275 on 157 after
       repair on global-route wires, 313 on 175 after repair on extracted wires, none
       over free tracks
     - 0 (router)
     - not read (layout of t04)
   * - t03
     - a5c1f83
     - routed, GDS, views, clock report; sign-off's electrical, slack and corners (pass);
       final DEF byte-identical to t02's
     - as t02
     - 0
     - as t02
     - as t02
     - 0 (router)
     - not read (layout of t04)
   * - t04
     - 3b6006a, clean checkout (release 3.0)
     - routed, GDS, every project check, whole sign-off (29 pass, record without a row),
       record run (SIGNOFF PASS, 29 checks), release run (SIGNOFF PASS, 30 checks, record
       21 of 21)
     - +0.633 (sign-off)
     - 0
     - +0.050 (fast, sign-off)
     - 281 tracks on 156 edges over adjusted capacity at global route, 275 on 157 after
       repair on global-route wires, 313 on 175 after repair on extracted wires, none
       over free tracks
     - 0 (router and sign-off deck)
     - 683,559 (sign-off)
   * - t05
     - a01884c, then 55fa4d9, working tree
     - routed, GDS, views; sign-off's timing group on 55fa4d9 (pass)
     - +0.02 (flow, a01884c); +0.17 (flow), +0.749 (sign-off, 55fa4d9)
     - 0
     - +0.09 (flow, a01884c); +0.08 (flow), +0.047 (fast, sign-off, 55fa4d9)
     - 63 tracks on 52 edges at global route (a01884c); 174 on 104, 161 on 102 after
       repair, 177 on 112 after repair on extracted wires, none over free tracks
       (55fa4d9)
     - 0 (router)
     - not read (layout of t06)
   * - t06
     - e0ed7ce, clean checkout (release 3.1)
     - routed, GDS, every project check, whole sign-off (27 pass; mutants 24 of 30,
       record against release 3.0's row), record run (SIGNOFF OPEN, 27 checks, mutants
       open), release run (SIGNOFF FAIL on mutants alone, 29 checks pass, record 21 of 21)
     - +0.749 (sign-off)
     - 0
     - +0.047 (fast, sign-off)
     - as t05 (55fa4d9), final DEF byte-identical
     - 0 (router and sign-off deck)
     - 701,736 (sign-off)
   * - t07
     - 1959d5e, working tree
     - routed, GDS, every project check, sign-off without drc, lvs and ir (24 pass;
       electrical on ``core_rst_n``'s port buffer)
     - +0.597 (global route, after repair), +0.12 (flow)
     - 0
     - +0.09 (flow)
     - 300 tracks on 122 edges over adjusted capacity at global route, 255 on 110 after
       repair on global-route wires, 269 on 118 after repair on extracted wires, none
       over free tracks
     - 0 (router)
     - not read
   * - t08
     - f539fe9, clean checkout (release 3.2)
     - routed, GDS, every project check, whole sign-off (29 pass; record against release
       3.1's row), then ``--record`` (SIGNOFF PASS, row d0b612c) and ``--release``
       (SIGNOFF PASS, 30 checks)
     - +0.726 (global route, after repair), +0.01 (flow), +0.777 (sign-off)
     - 0
     - +0.08 (flow), +0.049 (fast, sign-off)
     - 301 tracks on 124 edges over adjusted capacity at global route, 209 on 89 after
       repair on global-route wires, 234 on 102 after repair on extracted wires, none
       over free tracks
     - 0 (router and sign-off deck)
     - 700,651 (sign-off)
