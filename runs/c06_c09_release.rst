Runs c06 to c09: closure and release of the compact outline
===========================================================

Run c06 took run c05's floorplan (commit 9bc3d8d) through every stage to GDS and the
hand-off views at eight threads, and ran the project's checks of the routed design with
``make -k``. Every check passed except the clock report, on the core skew at the slow
corner:

.. code-block:: text

   FAIL  slow core_clk: skew 0.635 ns (limit 0.6) over 5762 pins, 1.716 at u_feature.u_proj_ram.u_macro/A_CLK
         to 2.351 at u_search.copy_enable[2]$_DFF_PP0_/CLK, mean 2.014
   info  slow core_clk: branch u_feature_gate     481 pins (1 SRAM), insertion 2.208 ns, mean 1.862 ns
   info  slow core_clk: branch u_linebuf_gate     319 pins (1 SRAM), insertion 2.002 ns, mean 1.865 ns
   info  slow core_clk: branch u_search_gate     1632 pins (1 SRAM), insertion 2.469 ns, mean 2.111 ns
   info  slow core_clk: branch ungated            145 pins (0 SRAM), insertion 2.381 ns, mean 2.121 ns

The tree stage had balanced the unit branches to within 0.2 ns on its own estimate, with
the line buffer's branch the latest at 2.174 ns. The routed layout read that branch at
1.865 ns and the feature unit's at 1.862 ns. Both branches run from the trunk's end among
the lanes up to the north-west corner, and the balancing came before the step that gives
the tree buffers their final sizes, which upsized four slow buffers and resized the rest.
Run c07 moved the balance after the sizing. The estimate then saw every branch within
0.16 ns, so no delay went in, and the routed feature branch still sat 0.25 ns under the
regression's (skew 0.640 ns). Run c08 balances the compact outline to 0.1 ns, which put
one delay buffer in front of the search and feature gates:

.. list-table::
   :header-rows: 1

   * - Run
     - Branch balance
     - Core skew, slow
     - Core insertion, slow
     - Port registers, slow
   * - c06
     - 0.2 ns, before sizing
     - 0.635 ns (fail)
     - 2.469 ns
     - 0.198 ns
   * - c07
     - 0.2 ns, after sizing
     - 0.640 ns (fail)
     - 2.385 ns
     - 0.212 ns
   * - c08
     - 0.1 ns, after sizing
     - 0.534 ns
     - 2.384 ns
     - 0.146 ns

Run c06's power at the typical corner was 5.15% idle, 38.45% quarter-textured at 69 cycles
a pixel and 34.87% at 81 cycles. Run c08 (commit 43bcfe3) then ran ``make signoff
THREADS=8`` in the working tree. Every project check passed, and the whole sign-off passed
29 checks and failed ``record`` alone, since the level had no row yet.

Run c09 is the release build: a clean clone of commit 67b4cab with an empty build folder,
``make signoff THREADS=8``. Its final netlist is equal to run c08's. Every project check
passed, and the whole sign-off again passed 29 checks with ``record`` failing for want of
a row. On that build, ``signoff run signoff/edisto_sr_125_compact.toml --record`` and
then ``--release``, each with its own ``--out``, both ended SIGNOFF PASS: 29 checks for
the record run, which wrote the level's row of ``runs/signoff.csv``, and 30 for the
release run, with the record 21 of 21 equal. The sign-off's
figures:

.. code-block:: text

   setup_slack_ns=0.449027 (func, slow)   hold_slack_ns=0.041583 (fast)
   die_area_um2=3248735.8176   core_area_um2=3170114.2368   utilisation_pct=68.24
   cell_area_um2=778268.736   synth_cells=37746   registers=5874
   clock_skew_ns=0.518   port_skew_ns=0.150   ir_drop_pct=0.045   power_mw=24.353
   wire_length_um=2870884.88   drc_violations=0   router_violations=0

The project's checks of run c09:

.. code-block:: text

   ok    slow core_clk: insertion 2.384 ns (limit 2.7) at u_regress.u_bank2_ram.read_data[32]$_DFF_PP0_/CLK
   ok    slow core_clk: skew 0.534 ns (limit 0.6) over 5762 pins
   ok    slow core_clk: port registers within 0.146 ns of the mean (limit 0.3) over 56
   ok    slow axi_clk: skew 0.153 ns (limit 0.6) over 120 pins
   ok    placed_utilization       66.82 % with scan, repair and spares, limit 77.69 %
   ok    region_band              55.1 % (cells 243672 um2, free rows 442415 um2)
   PASS idle_ratio 0.0506 <= 0.15
   PASS quarter_ratio 0.3835 <= 0.45
   PASS quarter81_ratio 0.3477 <= 0.45
   PASS gated_flop_share 0.9800 >= 0.9
   Class         Cells   Ends    Skew Skew max     OCV  Uncert   Slack
   scan_branch      12     12   0.025   0.129   0.015   0.050   0.094
   macro           678    403  -0.054   0.040   0.034   0.050   0.101
   total           700

Full load is 13.043 mW of standard cells. The global route of the release build had
136 tracks on 91 gcell edges over the adjusted capacity, 125 on 77 after repair, and 142
on 96 after the repair on extracted wires, none over the free tracks.

Hold at the sign-off is +0.042 ns at the fast corner, 0.020 ns less than release 2.0's,
and it is the thinnest figure of the release. Not checked: metal density (the deck notes
that it was not checked), and the second half of the routing stage's gate, a gcell edge
short of tracks, which no run has reached (a squeezed capacity left every edge with free
tracks, and an obstruction across the core was not seen by the global router).
