r06: smaller cells in the clock trees above the gates (not kept)
================================================================

Commit d18277b with one change to ``flow/cts.tcl``, built as ``make BUILD=build/exp
finish clock-report power power-ratios`` (four threads).

Run r05 drew 3.21 mW of standard-cell power in the idle run. A breakdown of that
run by cell kind, from the same dump, parasitics and window:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Idle power, mW
   * - Clock buffers (trunk, trees above and below the gates)
     - 1,378 (about 200 switching in idle)
     - 2.272 (1.119 internal, 1.149 switching)
   * - Flops on free-running clocks
     - 306
     - 0.679
   * - Clock gates
     - 145
     - 0.227
   * - Flops behind clock gates
     - 5,416
     - 0.006
   * - All other cells
     - 38,633
     - 0.023

Of the switching clock buffers, 24 leaf buffers of 16x drive took 0.77 mW. The
trial built the trees above the gates (at the core trunk's tap and the axi_clk
pin) from buffers of at most 8x drive, with a 4x buffer at the sink clusters and
an 8x root, and kept the trees behind the gates as they were.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - Standard-cell power, full load / idle / quarter, mW
     - 13.386 / 3.208 / 5.995
     - 13.344 / 3.169 / 5.955
   * - Idle / full (limit 0.15)
     - 0.2396
     - 0.2374
   * - Quarter / full (limit 0.45)
     - 0.4478
     - 0.4462
   * - core_clk insertion at the slow corner, ns (limit 2.7)
     - 2.058
     - 2.366
   * - Routed worst setup / hold slack, func, ns
     - +1.16 / +0.13
     - +1.25 / +0.12

The builder made up for the smaller cells with more of them, and the idle power
fell by 1%, at 0.3 ns more insertion delay. The change was not kept. The power
lies in the reach of the trees above the gates, which have to come to all 145
gates and 306 free flops across the core, not in the size of their cells. Meeting
0.15 needs about 1.4 mW less in the idle run, so the free-running part of each
unit has to stop in idle: a unit-level clock gate ahead of each unit's own gates
and free flops, enabled while the unit holds work or is handed some. That is an
RTL change, not made yet.
