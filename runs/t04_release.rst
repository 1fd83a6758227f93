Run t04: release 3.0
====================

Run t04 is the release build of release 3.0: a clean clone of commit 3b6006a with an
empty build folder, ``make signoff THREADS=8``, which took 42 minutes. Synthesis gave
32,002 standard cells and six SRAMs, with 519,752 um2 of standard cells. Its synthesized
netlist, placed and final DEF, final netlist and SPEF are byte-identical to those of
runs t02 and t03, so the layout is the one recorded in ``t01_t03_floorplan.rst``.

The routing stage read:

.. code-block:: text

   global route: 281 tracks over the adjusted capacity, 0 gcell edges short of tracks
   global route after repair: 275 tracks over the adjusted capacity, 0 gcell edges short of tracks, worst setup slack 0.567 ns

Its log counts those tracks on 156 and 157 gcell edges. The hold repair on extracted
wires inserted 405 hold buffers, and the reroute after it left 313 tracks on 175 edges
over, all with free tracks. Detailed routing ended with no violation, and the flow's own
final timing read +0.04 ns of setup and +0.09 ns of hold.

Project checks
--------------

Every project check of ``make signoff`` passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figures of run t04
   * - Equivalence, synthesized and routed netlists against the RTL
     - equivalent, both (the routed one with ``scan_en`` held at 0)
   * - Unit gates and resets of the synthesized netlist
     - 6 unit gates with 5,130 registers behind them, 5,389 asynchronous pins
   * - Clock report, slow corner
     - core_clk insertion 2.299 ns and skew 0.312 ns over 5,275 pins, axi_clk 2.339 ns
       and 0.180 ns over 120 pins, port registers within 0.062 ns (core) and 0.115 ns
       (AXI) of the mean, mean arrivals 0.099 ns apart
   * - Clock report, fast corner
     - core_clk 1.092 ns and 0.209 ns, axi_clk 0.984 ns and 0.068 ns
   * - Bank and overlap-macro paths, both corners
     - all met, least setup 5.151 ns (bank 0's input pins, slow), least hold 0.101 ns
       (bank 0's input pins, fast)
   * - Two-cycle paths
     - 64 capture registers on each bank and 32 on the overlap macro, least required
       time 15.37 ns at 8.0 ns
   * - Layout check
     - all passed: 66.92% placed (66.44% without spares) against 78.29%, regions 33.2%
       (west column), 39.1% (slices), 56.2% (strips), 40.0% (overlap-add) and 32.7%
       (south), densest tile 71.3%, macros at the plan's places, pins in order, 35 spare
       clusters
   * - Power ratios, typical corner
     - idle 5.46%, quarter-textured 38.05% at 69 cycles a pixel and 34.48% at 81, full
       load 12.776 mW of standard cells, 97.82% of the flops gated (5,340 of 5,459
       behind 144 gates)
   * - Trace comparison
     - all 13 comparisons equal, ``workload`` over 35,612 cycles
   * - Spares' ``dont_touch``, placed and final
     - 910 of 910 spare cells other than flops, 245 of 245 tie nets
   * - Spare list
     - 980 spare cells in 35 clusters: regression 7, search 12, feature unit 4,
       overlap-add 4, and 2 each for the line buffer, record queue, registers and AXI
       slave
   * - Ports of the hand-off views
     - 38 ports alike in 6 views
   * - Scan flush of the routed netlist
     - 8 chains, 5,389 flops (752 or 753 in each core chain, 120 in chain 7), each
       chain passes
   * - Four-state reset run of the routed netlist
     - no control output unknown in 64 samples after both resets

The routed layout holds 434 hold-fix cells (instances named ``holdN`` in the final
DEF), against 700 in release 2.1. ``make hold-classes`` is not part of ``make signoff``
and was not run, so their share at scan inputs was not read.

Whole sign-off
--------------

The whole sign-off passed 29 checks and failed ``record`` alone, since the level has no
row in ``runs/signoff.csv`` yet:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  placement    3 of 3 items passed, 24 s
   PASS  structure    7 of 7 items passed, 29 s
   PASS  grid         7 of 7 items passed, 39 s
   PASS  antenna      1 of 1 items passed, 88 s
   PASS  parasitics   3 of 3 items passed, 109 s
   PASS  corners      12 of 12 items passed, 112 s
   PASS  electrical   19 of 19 items passed, 113 s
   PASS  slack        39 of 39 items passed, 114 s
   PASS  exceptions   3 of 3 items passed, 175 s
   PASS  constrained  19 of 19 items passed, 175 s
   PASS  clocks       16 of 16 items passed, 175 s
   PASS  sdc          21 of 21 items passed, 177 s
   PASS  equiv        6 of 6 items passed, 203 s
   PASS  bench        16 of 16 items passed, 238 s
   PASS  coverage     3 of 3 items passed, 291 s
   PASS  gatesim      24 of 24 items passed, 824 s
   PASS  macros       23 of 23 items passed, 1007 s
   PASS  power        4 of 4 items passed, 1010 s
   PASS  crossings    4 of 4 items passed, 1183 s
   PASS  mutants      2 of 2 items passed, 1186 s
   PASS  routing      6 of 6 items passed, 1186 s
   PASS  rtl          7 of 7 items passed, 1213 s
   PASS  ir           2 of 2 items passed, 1258 s
   PASS  lvs          14 of 14 items passed, 1360 s
   PASS  drc          3 of 3 items passed, 2104 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for edisto_sr_125_two_bank: run once with --record, and commit it
   SIGNOFF FAIL edisto_sr_125_two_bank (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Its figures:

.. code-block:: text

   setup_slack_ns=0.63326 (func, slow)   hold_slack_ns=0.050281 (fast)
   die_area_um2=2998277.856   core_area_um2=2922758.8992   utilisation_pct=68.29
   cell_area_um2=683558.8704   macro_area_um2=1312428.9056   synth_cells=32002   registers=5389
   clock_skew_ns=0.310   port_skew_ns=0.126   ir_drop_pct=0.054 (0.652 mV, VDD)
   power_mw=24.706 (macro_power_mw=8.555)   bench_cycles_per_pixel=64
   lines 100 % (1472 of 1472)   branches 100 % (640 of 640)
   mutants 26 of 30 (86.7 %), control 20 of 20
   wire_length_um=2432203.725   drc_violations=0   router_violations=0

Setup is worst from ``det_tready`` into the overlap-add's queue count and hold from
``u_feature.ram_mask[1]`` into a mask pin of the projection, as in runs t02 and t03. The
mutant draw kept the four survivors of release 2.0 (``tb/README.rst``, section Mutants
of release 3.0).

On the same build, ``signoff run signoff/edisto_sr_125_two_bank.toml --record`` ended
SIGNOFF PASS (29 checks) and wrote the level's row of ``runs/signoff.csv``, committed
unedited (b8a3263). ``--release``, with its own ``--out``, then ended **SIGNOFF PASS: 30
checks, record 21 of 21**. One sign-off ran at a time. The verdict lines are in
``t04_record_signoff.txt`` and ``t04_release_signoff.txt``.

Not checked
-----------

- Metal density: the sign-off's deck notes that it was not checked.
- The SRAMs' insides: DRC and LVS took the five macro kinds as black boxes.
- The routed netlist against the RTL is not a full proof in the sign-off's ``rtl``
  check: 733 of 17,620 compare points rest on 20,000 random cycles. The project's own
  equivalence of the routed netlist proved it equal.
- The sign-off does not prove the two-cycle paths of the banks and the overlap macro
  (its ``exceptions`` note asks for the project's proof). The two-cycle path check and
  the wrapper check stand in for it.
- The hold-fix cells at scan inputs (``make hold-classes`` was not run).
