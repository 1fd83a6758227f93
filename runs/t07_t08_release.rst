Runs t07 and t08: release 3.2
=============================

Release 3.1's sign-off draw caught 24 of 30 mutants against the bar of 26 (85%), so that
release was not signed off. Besides release 3.0's four survivors, two were in the
overlap-add logic of the frame-boundary mend. The writer's limit register was read by
the three clamps directly, and its lost reset (no. 24) reaches no output, since every
frame loads the register before its first clamp. The command's proof stopped undecided at
8 frames and its analysis at 15 s of CPU. The second, ``~first_pending`` stuck at 0 in
``third_free`` (no. 31), only held a completing column of the last pass for one more
cycle. The draw, its seed and its bars are fixed, and so is the held bench, so the score
could only move with the RTL.

Three attempts at the score were made, each a run of ``signoff run
signoff/edisto_sr_125_two_bank.toml --only mutants`` with the same draw:

.. list-table::
   :header-rows: 1

   * - RTL
     - All modules
     - Control logic
     - Set aside by rule
     - Survivors besides release 3.0's four
   * - Release 3.1 (121cde6), for reference
     - 24 of 30 (80%)
     - 20 of 20
     - 13, 26
     - 24, 31
   * - Release 3.0's checkout (3b6006a)
     - 26 of 30
     - 20 of 20
     - 13, 24, 27
     - none
   * - Attempt A, release 3.1 with the new ``third_free`` alone
     - 25 of 30 (83.3%)
     - 20 of 20
     - 13, 26
     - 24
   * - Attempt B, both changes (the code of fb076c5)
     - 26 of 30 (86.7%)
     - 20 of 20
     - 13, 24, 26
     - none

Release 3.0's checkout showed that with the clamps on the combine stage's copy of the
limit, the command sets the lost reset aside by its rule, but that RTL lacks the
frame-boundary mends. Attempt A turned no. 31 into a caught mutant elsewhere in the draw
(``u_regs.ctrl_enable`` stuck at 0 in ``u_order.request_valid``), and no. 24 still
survived. Attempt B keeps release 3.1's function, gives the combine stage its own copy of
the limit again (``combine_limit``, 8 flops, loaded with the column's other fields) and
lets a completing column of the last pass step only once the third row's word is
written. It alone reached the bar on the current function, so its structure was kept
(commit fb076c5). Its draw set no. 24 aside without proof and drew no. 33 in its place
(``collect_open`` stuck at 0 in ``u_search.take``, caught), and the mutant drawn from the
new ``third_free``, control no. 104, is caught by ``backpressure``.

The probe bench's last-pass check follows the new rule (commit 6130f0d). On a copy of
the new RTL with the old ``third_free`` term put back by hand, ``frames`` fails with 167
errors with the gates working and held open:

.. code-block:: text

   ERROR at 2662980.000 ns: u_overlap stepped a completing column of the last pass while the third row's word was pending (third grant 1, )
   FAIL run build/edisto_sr/trace/frames.gated.log: BENCH FAIL with 167 errors
   ok   trace frames.gated against frames.open: 474734 cycles equal

On the new RTL it passes, with 580 waiting cycles counted and both traces equal over
474,844 cycles. The simulator runs on the working tree gave:

.. list-table::
   :header-rows: 1

   * - Run
     - Release 3.1 RTL
     - Release 3.2 RTL
   * - Held bench, ``frames``
     - 474,735 cycles
     - 474,845 cycles, the same beats
   * - Held bench, every run (sign-off's bench check)
     - 16 of 16
     - 16 of 16
   * - ``make sim-rate65`` and ``make sim-rate69``
     - worst pixel wait 0 cycles
     - worst pixel wait 0 cycles, 3,199 pixels taken within one cycle
   * - ``make sim-rate65-bad``
     - fails, pixel beat 350 waited 86 cycles
     - the same
   * - ``make sim-sample``
     - five parts pass
     - five parts pass
   * - ``make sim-sustained``
     - 4,915,632 cycles, 64.01 cycles a pixel
     - 4,915,632 cycles, 64.01 cycles a pixel

Run t07
-------

Run t07 built the working tree at commit 1959d5e, where ``signoff/pending`` is removed,
with ``make signoff THREADS=8``. The spare stage stopped first. With the new RTL, global
placement put ``u_order``'s cells in two clumps with the regression between them, and
the centre of cluster 29's group had no free spot of ``u_order``'s region within the
search radius of 250 um. Such a cluster now looks near its group's densest point, the
cell with the most cells of the group within the unit reach of 100 um (commit 77e562c).
Only cluster 29 needs it:

.. code-block:: text

   spare cluster 29 of u_order: no free spot of its region near its group's centre, so near its densest point (1364.944, 727.142)

The flow then completed. Global route had 300 tracks over the adjusted capacity on 122
gcell edges, 255 on 110 after repair, and 269 on 118 after the repair on extracted wires,
all with free tracks. The flow's final report read +0.12 ns of setup and +0.09 ns of hold.
Every project check passed: idle 4.90%, quarter-textured 37.88% at 69 cycles a pixel and
34.28% at 81, 97.89% of the flops gated, and in the slow clock report core_clk insertion
2.306 ns and skew 0.414 ns, axi_clk 2.274 ns and 0.127 ns, port registers within
0.193 ns (core) and 0.089 ns (AXI) of the mean.

The whole sign-off failed the electrical check on one port:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 108 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n

The setup repair of placement had taken out ``core_rst_n``'s port buffer, and the port
drove a slew buffer and the AXI domain's synchronizer flop directly. Every other check
that ran passed: lock, design, size, placement, structure, grid, antenna, parasitics,
corners, slack, clocks, constrained, exceptions, sdc, equiv, bench, coverage, gatesim,
power, macros, crossings, routing, mutants (26 of 30, 20 of 20) and rtl. The run was
stopped before drc, lvs and ir, since the layout was to be replaced.

Commit f539fe9 adds ``restore_port_buffers`` to ``flow/common.tcl``, called after the
setup repair of the placement, tree and global-route stages. An input port other than
``core_clk``, ``axi_clk`` and ``test_mode`` whose net reaches a cell other than a buffer
or delay cell gets a buffer (``sg13g2_buf_1``, named ``input_port*``) right behind the
port again. A build of the working tree with that change at four threads gave
``core_rst_n`` its buffer at placement and ``scan_in[4]`` one after the tree, and the
sign-off's ``--only electrical,slack,parasitics,corners,clocks`` passed all five checks:
electrical 19 of 19, setup +0.777 ns, hold +0.049 ns (fast corner, shift mode), clock
skew 0.341 ns and port skew 0.139 ns.

Run t08
-------

Run t08 is a clean clone of commit f539fe9 with an empty build folder, ``make signoff
THREADS=8``, which took about 45 minutes. Its final DEF and netlist are byte-identical to
those of the four-thread working-tree build above. Synthesis gave 32,682 standard cells
and six SRAMs, with 5,574 flops. The port buffers and the spare stage read:

.. code-block:: text

   port buffers: 1 input ports given a buffer again: core_rst_n        (placement)
   port buffers: 1 input ports given a buffer again: scan_in[4]        (tree)
   port buffers: 0 input ports given a buffer again                    (global route)
   spare cluster 29 of u_order: no free spot of its region near its group's centre, so near its densest point (1364.944, 727.142)

The routing stage read:

.. code-block:: text

   global route: 301 tracks over the adjusted capacity, 0 gcell edges short of tracks
   global route after repair: 209 tracks over the adjusted capacity, 0 gcell edges short of tracks, worst setup slack 0.726 ns

Its log counts those tracks on 124 and 89 gcell edges. The hold repair on extracted wires
inserted 378 hold buffers, and the reroute after it left 234 tracks on 102 edges over,
all with free tracks. Detailed routing ended with no violation, and the flow's final
timing read +0.01 ns of setup and +0.08 ns of hold. The layout holds 419 hold-fix cells, one of them at a scan input, and ``make
hold-classes`` on a copy of the build puts 359 at macro pins, 54 between units and 4 at
ports.

Every project check of ``make signoff`` passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figures of run t08
   * - Equivalence, synthesized and routed netlists against the RTL
     - equivalent, both (the routed one with ``scan_en`` held at 0)
   * - Unit gates and resets of the synthesized netlist
     - 6 unit gates with 5,315 registers behind them, 5,574 asynchronous pins
   * - Clock report, slow corner
     - core_clk insertion 2.263 ns and skew 0.345 ns over 5,460 pins, axi_clk 2.164 ns
       and 0.125 ns over 120 pins, port registers within 0.124 ns (core) and 0.091 ns
       (AXI) of the mean, mean arrivals 0.055 ns apart
   * - Clock report, fast corner
     - core_clk 1.021 ns and 0.156 ns, axi_clk 0.912 ns and 0.044 ns
   * - Bank and overlap-macro paths, both corners
     - all met, least setup 5.694 ns (bank 1's read path, slow), least hold 0.104 ns
       (input pins of both banks, fast)
   * - Two-cycle paths
     - 64 capture registers on each bank and 32 on the overlap macro, least required
       time 15.37 ns at 8.0 ns
   * - Layout check
     - all passed: 67.48% placed (67.00% without spares) against 78.29%, regions 41.0%
       (west column), 39.2% (slices), 54.8% (strips), 38.7% (overlap-add) and 34.1%
       (south), densest tile 67.1%, macros at the plan's places, pins in order, 35 spare
       clusters
   * - Power ratios, typical corner
     - idle 4.86%, quarter-textured 38.38% at 69 cycles a pixel and 34.77% at 81, full
       load 13.413 mW of standard cells, 97.89% of the flops gated (5,525 of 5,644
       behind 146 gates)
   * - Trace comparison
     - all 13 comparisons equal, ``workload`` over 35,530 cycles and ``frames`` over
       474,844
   * - Spares' ``dont_touch``, placed and final
     - 910 of 910 spare cells other than flops, 245 of 245 tie nets
   * - Spare list and ports of the hand-off views
     - 980 spare cells in 35 clusters, 38 ports alike in 6 views
   * - Scan flush of the routed netlist
     - 8 chains, 5,574 flops (779 or 780 in each core chain, 120 in chain 7), each chain
       passes
   * - Four-state reset run of the routed netlist
     - no control output unknown in 64 samples after both resets

The whole sign-off passed 29 checks and failed ``record`` alone:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  placement    3 of 3 items passed, 20 s
   PASS  structure    7 of 7 items passed, 31 s
   PASS  grid         7 of 7 items passed, 64 s
   PASS  antenna      1 of 1 items passed, 76 s
   PASS  parasitics   3 of 3 items passed, 117 s
   PASS  electrical   19 of 19 items passed, 121 s
   PASS  corners      12 of 12 items passed, 123 s
   PASS  slack        39 of 39 items passed, 124 s
   PASS  equiv        6 of 6 items passed, 159 s
   PASS  clocks       16 of 16 items passed, 198 s
   PASS  exceptions   3 of 3 items passed, 199 s
   PASS  constrained  19 of 19 items passed, 199 s
   PASS  sdc          21 of 21 items passed, 201 s
   PASS  bench        16 of 16 items passed, 332 s
   PASS  coverage     3 of 3 items passed, 373 s
   PASS  macros       23 of 23 items passed, 402 s
   PASS  gatesim      24 of 24 items passed, 1028 s
   PASS  power        4 of 4 items passed, 1135 s
   PASS  crossings    4 of 4 items passed, 1287 s
   PASS  routing      6 of 6 items passed, 1291 s
   PASS  mutants      2 of 2 items passed, 1305 s
           note: all: set aside by rule, without proof, and redrawn: 13, 24, 26. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   PASS  rtl          7 of 7 items passed, 1320 s
   PASS  ir           2 of 2 items passed, 1366 s
   PASS  lvs          14 of 14 items passed, 1461 s
   PASS  drc          3 of 3 items passed, 2252 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       20 of 21 items passed, 0 s
           fail excepted_endpoints: 11822, recorded as 11806 (within 0.02)
   SIGNOFF FAIL edisto_sr_125_two_bank (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The level's row in ``runs/signoff.csv`` is still release 3.1's, and the new RTL adds 16
excepted endpoints. The mutants check catches 26 of 30 over all modules and 20 of 20 in
control logic, and the four survivors are release 3.0's (``tb/README.rst``, Mutants of
release 3.2). The figures:

.. code-block:: text

   setup_slack_ns=0.776938 (func, slow)   hold_slack_ns=0.048566 (fast, shift)
   func: hold 0.048577 (fast)   shift: setup 27.483 (slow)
   cell_area_um2=700650.5   macro_area_um2=1312428.9   synth_cells=32682   registers=5574
   utilisation_pct=68.88   clock_skew_ns=0.341   port_skew_ns=0.139
   ir_drop_pct=0.044 (0.531 mV)   power_mw=25.382 (macro_power_mw=8.575)
   bench_cycles_per_pixel=64   lines 100 %   branches 100 %
   mutants 26 of 30 (86.7 %), control 20 of 20
   wire_length_um=2409933   drc_violations=0   router_violations=0

Setup is worst from the dictionary macro's ``A_DOUT[51]`` into its read-data copy 2, and
hold from ``u_axil.req_wdata[4]`` into ``u_search.write_word[4]``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1 (run t06)
     - Release 3.2 (run t08)
   * - Mutants, all modules
     - 24 of 30 (80%)
     - 26 of 30 (86.7%)
   * - Whole sign-off
     - 27 pass, mutants and record fail
     - 29 pass, record fails
   * - Setup, hold (sign-off)
     - +0.749 ns, +0.047 ns
     - +0.777 ns, +0.049 ns
   * - Standard cells after synthesis, flops
     - 32,719, 5,566
     - 32,682, 5,574
   * - Standard-cell area (sign-off)
     - 701,736 um2
     - 700,651 um2
   * - Power (sign-off)
     - 25.034 mW
     - 25.382 mW
   * - Full load, standard cells (``make power-ratios``)
     - 13.068 mW
     - 13.413 mW
   * - Idle, standard cells
     - 0.714 mW (5.46%)
     - 0.652 mW (4.86%)
   * - Held bench, ``frames``
     - 474,735 cycles
     - 474,845 cycles

Full-load power of the standard cells rose by 0.345 mW against run t06, 0.329 mW of it
in the clock group of the power report (7.044 to 7.373 mW), while the sequential and
combinational groups moved by 0.020 and -0.004 mW. Summed by cell, the tree's buf_8 leaves
draw 5.62 mW against 5.18 mW in run t06, with 1,209 of them against 1,198 and 214 mm of
clock wire against 217 mm. Only 8 flops and the wait of the last pass changed in the
RTL, so the rise comes from the tree that the new placement gave, not from the logic.
Idle power fell by 0.062 mW, and every power target holds with room.

Not checked
-----------

- The limit mutant (no. 24) is set aside by the command's rule, which is no proof.
- Run t07's layout had no drc, lvs or ir check. It was replaced by run t08's.
- Metal density: the sign-off's deck notes that it was not checked.
- The SRAMs' insides: DRC and LVS took the five macro kinds as black boxes.
- The routed netlist against the RTL is not a full proof in the sign-off's ``rtl``
  check: 730 of 18,175 compare points rest on 20,000 random cycles. The project's own
  equivalence of the routed netlist proved it equal.
- The sign-off does not prove the two-cycle paths of the banks and the overlap macro.
  The two-cycle path check and the wrapper check stand in for it.
- The last-pass check's bad input was run on ``frames`` alone.

Record and release runs
-----------------------

On run t08's build, from the same clone beside the locked files, the ``--record`` run
passed 29 checks (SIGNOFF PASS, record not compared) and wrote the level's 19 figures to
``runs/signoff.csv``, which were committed unedited (d0b612c). The ``--release`` run on
that commit then passed every check, lock and record (21 of 21) among them:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1488 s
           note: all: set aside by rule, without proof, and redrawn: 13, 24, 26. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS edisto_sr_125_two_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults

The excerpts are ``t08_record_signoff.txt`` and ``t08_release_signoff.txt``.
