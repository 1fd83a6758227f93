Integration notes
=================

``edisto_sr`` is one flat hard macro of 2049.60 x 1462.86 um with six SRAMs inside, its
own clock trees, a power grid up to TopMetal1 and full scan. These notes give what the chip
team needs to place it, connect it and time it. What is seen at the ports and registers is
in :doc:`interface`. The current release is 3.2, release 3.0 with two faults of its RTL
mended at the frame boundary (section Release 3.2). Release 3.0 keeps release 2.1's
function and stores the regression coefficients in two 2048x64 SRAMs in a smaller
outline (section Release 3.0). Release 2.1 is the 125 MHz speed grade of release 2.0 in the compact
outline (section Release 2.1). The sections after these describe release 2.0 unless they
say otherwise. The sections Clocks and Port timing give the figures of release 2.0's
clean-checkout build (run s08). Other figures below come from earlier clean-checkout
builds where a section says so: run r39 (release 1.1, commit 6031301) and run b08
(release 1.3). Release 2.0 has release 1.3's outline, pins, grid and supply pins.

Release 3.2
-----------

Release 3.2 is release 3.0 with two faults of its RTL mended at the frame boundary. The
outline, the pins (every place of the pin table below), the power grid and its feed
points, the clocks, the modes and the port budgets are those of release 3.0, and the LEF
has the same size and pins. The layout is built again from the same floorplan and flow,
so every mask changes. For the chip, against release 3.0:

- At 25 frames/s the pixel port no longer stops at a frame boundary. Release 3.0 held
  ``pix_tready`` low for about 1,440 cycles in the second row of each frame 320 pixels
  wide at one pixel every 65 cycles, so an AGC that cannot wait saw it as lost pixels.
  Fed as fast as the port takes them, 320x240 frames follow each other at 64.01 cycles
  a pixel.
- A frame keeps the ``WIDTH``, ``HEIGHT``, ``FLAT_THRESHOLD`` and ``DETAIL_LIMIT`` of its
  first pixel's transfer also when a pixel with ``pix_tuser`` arrives inside it while the
  first pixel waits. In release 3.0 a register write before such a pixel reached the
  waiting frame.
- The scan chains are stitched anew: six core chains of 779 flops, one of 780 and one of
  120 in the AXI domain, 5,574 flops in all (release 3.0: 5,389), so a full load takes
  780 cycles. ``scan_chains.txt`` and ``spare_list.csv`` of this hand-off replace release
  3.0's. The 35 spare clusters keep their mix, and no spare is in use.
- The clock trees are built again. In run t08 the core insertion is 2.263 ns and the AXI
  insertion 2.164 ns at the slow corner, against 2.299 and 2.339 ns.

Release 3.2 is commit f539fe9, signed off (SIGNOFF PASS with ``--release``, run t08).
The hand-off views are those of run t08.

.. list-table::
   :header-rows: 1

   * - Figure, release 3.2
     - Value
     - Run
   * - Worst setup slack, slow corner, sign-off
     - +0.777 ns
     - t08
   * - Worst hold slack, fast corner, sign-off
     - +0.049 ns
     - t08
   * - Core and AXI insertion and skew, slow corner, ``make clock-report``
     - 2.263 / 0.345 ns and 2.164 / 0.125 ns
     - t08
   * - Port registers against their domain's mean arrival, ``make clock-report``
     - 0.124 ns (core_clk), 0.091 ns (axi_clk)
     - t08
   * - Block power with the SRAMs, full load, sign-off
     - 25.38 mW
     - t08
   * - Idle and quarter-textured power against full load, standard cells
     - 4.86% and 38.38% (the quarter scene paced at 69 cycles), 34.77% at 81 cycles
     - t08
   * - Static drop, each rail
     - 0.044% at most (0.53 mV)
     - t08
   * - DRC, LVS, antennas
     - clean (the kit's deck; LVS with the SRAMs as black boxes; the router's antenna check)
     - t08

Release 3.0
-----------

Release 3.0 is release 2.1's function with the regression coefficients in two 2048x64
SRAMs instead of four 1024x64 ones, laid out in a smaller outline. Every port and
register behaves as in release 2.1, and the register map and the address map of the
tables are unchanged, so a driver writes the coefficient tables at the same addresses
as before. The clocks and their phase rule, the modes and the port budgets are release
2.1's, and the hand-off holds the same views (section Views). For the chip, against
release 2.1:

- The outline is 2049.60 x 1462.86 um (2,998,278 um2) against 2132.64 x 1523.34 um, and
  the LEF has the new size. The core keeps its margins of 10.08 um east and west and
  11.34 um north and south. Every mask changes.
- The block holds six SRAMs instead of eight: the line buffer, the projection, the
  dictionary, two coefficient banks of the kit's RM_IHPSG13_1P_2048x64_c2_bm_bist and
  the overlap macro. The banks form one row along the north edge, and the overlap macro
  lies in the south-east corner (:doc:`spec`, section Floorplan). Their BIST inputs are
  tied as before, and a chip LVS that looks inside the SRAMs needs the 2048x64 macro's
  netlist in place of the 1024x64 one.
- The 169 signal pins keep their edges, layers and sizes, and the order along each edge
  is release 2.1's. Each interface has a new place along its edge, next to the logic it
  serves. The clocks, resets and test ports stay where they were. The AXI4-Lite port
  now starts at y = 215.46 um (release 2.1: 165.48 um), directly above the clock
  corner, the pixel port at y = 961.38 um (1118.46 um) and the detail port at
  y = 501.90 um (1107.54 um). The chip's nets meet the block in the same order along
  each edge, but its routes must reach the new places.
- The TopMetal1 straps keep their width, pitch and first positions, and there are 27 of
  each net instead of 28. The sign-off's static drop takes its feed points from
  ``signoff/edisto_sr_125_two_bank.feeds.toml``, which ``make feeds`` wrote from the
  first routed layout of this outline (run t01), whose straps are those of the release.
  It assumes the chip's TopMetal2 straps as before, one of each net every 150 um, with
  VDD at y = 75, 225 ... 1425 um and VSS at y = 150, 300 ... 1350 um. That gives 270 VDD
  points (27 straps on 10 rows) and 243 VSS points (27 on 9), since the next VSS strap,
  at 1500 um, would lie above the outline.
- The clock trees are built again. In run t04 the core insertion is 2.299 ns and the AXI
  insertion 2.339 ns at the slow corner, against 2.384 and 2.213 ns in release 2.1, so
  the chip's tree must take the insertion of the new models at our clock ports.
- The scan chains are stitched anew: seven core chains of 752 or 753 flops and one of
  120 in the AXI domain, 5,389 flops in all (release 2.1: 5,874), so a full load takes
  753 cycles. The 35 spare clusters keep their cell mix and are placed again, seven of
  them by the regression and twelve by the search, where release 2.1's list has ten and
  ten. ``scan_chains.txt`` and ``spare_list.csv`` of this hand-off replace release 2.1's.
  A test program must take the new chain order, and no spare is in use.

Release 3.0 is commit 3b6006a and is signed off: the sign-off's release run on run t04's
clean-checkout build ended SIGNOFF PASS (30 checks, record 21 of 21). The hand-off views
are those of run t04.

Release 2.1 rebuilds exactly from commit 67b4cab and release 2.0 from commit 830a493,
each with ``make signoff THREADS=8``. Neither outline is built at the current commit,
since both hold the four 1024x64 banks.

.. list-table::
   :header-rows: 1

   * - Figure, release 3.0
     - Value
     - Run
   * - Worst setup slack, slow corner, sign-off
     - +0.633 ns
     - t04
   * - Worst hold slack, fast corner, sign-off
     - +0.050 ns
     - t04
   * - Core and AXI insertion and skew, slow corner, ``make clock-report``
     - 2.299 / 0.312 ns and 2.339 / 0.180 ns
     - t04
   * - Port registers against their domain's mean arrival, ``make clock-report``
     - 0.062 ns (core_clk), 0.115 ns (axi_clk)
     - t04
   * - Block power with the SRAMs, full load, sign-off
     - 24.71 mW
     - t04
   * - Idle and quarter-textured power against full load, standard cells
     - 5.46% and 38.05% (the quarter scene paced at 69 cycles), 34.48% at 81 cycles
     - t04
   * - Static drop, each rail
     - 0.054% at most (0.65 mV)
     - t04
   * - DRC, LVS, antennas
     - clean (the kit's deck; LVS with the SRAMs as black boxes; the router's antenna check)
     - t04

The pin table below was generated by ``make handoff`` in run t04, release 3.0's build,
from its LEF (``pins.rst`` of its hand-off), and the hand-offs of runs t06 and t08 give
the same places. The origin is the lower left corner, and
positions are pin centres along the edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Direction
     - Layer
     - Pin centres, um
   * - west
     - ``core_clk``
     - input
     - Metal3
     - y = 34.86
   * - west
     - ``axi_clk``
     - input
     - Metal3
     - y = 35.70
   * - west
     - ``core_rst_n``
     - input
     - Metal3
     - y = 55.02
   * - west
     - ``axi_rst_n``
     - input
     - Metal3
     - y = 55.86
   * - west
     - ``cfg_wdata[31:0]``
     - input
     - Metal3
     - y = 215.46 to 311.22
   * - west
     - ``cfg_bresp[1:0]``
     - output
     - Metal3
     - y = 233.10 to 265.02
   * - west
     - ``cfg_rresp[1:0]``
     - output
     - Metal3
     - y = 234.78 to 264.18
   * - west
     - ``cfg_wready``
     - output
     - Metal3
     - y = 243.18
   * - west
     - ``cfg_awready``
     - output
     - Metal3
     - y = 244.02
   * - west
     - ``cfg_bvalid``
     - output
     - Metal3
     - y = 244.86
   * - west
     - ``cfg_rvalid``
     - output
     - Metal3
     - y = 245.70
   * - west
     - ``cfg_arready``
     - output
     - Metal3
     - y = 246.54
   * - west
     - ``cfg_bready``
     - input
     - Metal3
     - y = 247.38
   * - west
     - ``cfg_wvalid``
     - input
     - Metal3
     - y = 249.06
   * - west
     - ``cfg_awvalid``
     - input
     - Metal3
     - y = 249.90
   * - west
     - ``cfg_arvalid``
     - input
     - Metal3
     - y = 252.42
   * - west
     - ``cfg_rready``
     - input
     - Metal3
     - y = 254.10
   * - west
     - ``cfg_awaddr[15:0]``
     - input
     - Metal3
     - y = 260.82 to 337.26
   * - west
     - ``cfg_araddr[15:0]``
     - input
     - Metal3
     - y = 274.26 to 328.86
   * - west
     - ``cfg_wstrb[3:0]``
     - input
     - Metal3
     - y = 276.78 to 285.18
   * - west
     - ``cfg_irq``
     - output
     - Metal3
     - y = 280.98
   * - west
     - ``cfg_rdata[31:0]``
     - output
     - Metal3
     - y = 293.58 to 335.58
   * - west
     - ``pix_tdata[7:0]``
     - input
     - Metal3
     - y = 961.38 to 967.26
   * - west
     - ``pix_tvalid``
     - input
     - Metal3
     - y = 968.10
   * - west
     - ``pix_tuser``
     - input
     - Metal3
     - y = 968.94
   * - west
     - ``pix_tlast``
     - input
     - Metal3
     - y = 969.78
   * - west
     - ``pix_tready``
     - output
     - Metal3
     - y = 970.62
   * - east
     - ``det_tdata[15:0]``
     - output
     - Metal3
     - y = 501.90 to 514.50
   * - east
     - ``det_tvalid``
     - output
     - Metal3
     - y = 515.34
   * - east
     - ``det_tready``
     - input
     - Metal3
     - y = 516.18
   * - east
     - ``det_tuser``
     - output
     - Metal3
     - y = 517.02
   * - east
     - ``det_tlast``
     - output
     - Metal3
     - y = 517.86
   * - south
     - ``scan_en``
     - input
     - Metal2
     - x = 216.00
   * - south
     - ``test_mode``
     - input
     - Metal2
     - x = 216.96
   * - south
     - ``scan_in[7:0]``
     - input
     - Metal2
     - x = 217.92 to 231.36
   * - south
     - ``scan_out[7:0]``
     - output
     - Metal2
     - x = 218.88 to 232.32

.. list-table::
   :header-rows: 1

   * - Pin
     - Layer
     - Straps
     - Width, um
     - Pitch, um
     - Strap centres, um
     - Strap ends, um
   * - ``VDD``
     - TopMetal1
     - 27 vertical
     - 4
     - 75.6
     - x = 66.78 to 2032.38
     - y = 11.12 to 1451.74; y = 11.12 to 1452.15
   * - ``VSS``
     - TopMetal1
     - 27 vertical
     - 4
     - 75.6
     - x = 28.98 to 1994.58
     - y = 10.71 to 1451.74; y = 11.12 to 1451.74

Port timing of release 3.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

The table below was generated by ``make handoff`` in run t08 (``port_timing.rst`` of its
hand-off) from the block's slow and fast models, against the budgets of the
specification. Every port meets its budget at both corners.

Models: edisto_sr_slow.lib, edisto_sr_fast.lib. Transitions of 0.1 ns at the clock and data ports, the budget's load on the outputs. Clock arrival at the registers, from the port: axi_clk 1.97 to 2.10 ns at slow; core_clk 1.79 to 2.13 ns at slow; axi_clk 0.86 to 0.91 ns at fast; core_clk 0.79 to 0.93 ns at fast. Each budget is taken from the end of that range which is harder to meet.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Budget max / min, ns
     - Model figure
     - Slow, ns
     - Slow, budget at the port
     - Fast, ns
     - Fast, budget at the port
   * - Pixel
     - inputs
     - 3.8 / 0
     - setup
     - -0.22 (``pix_tvalid``)
     - at most 2.07 (2.29 to spare)
     - -0.14 (``pix_tvalid``)
     - at most 3.27 (3.42 to spare)
   * -
     - inputs
     - 3.8 / 0
     - hold
     - 1.22 (``pix_tvalid``)
     - at most 1.79 (0.57 to spare)
     - 0.54 (``pix_tvalid``)
     - at most 0.79 (0.25 to spare)
   * -
     - outputs
     - 3.8 / 0
     - clock to output, latest
     - 2.85 (``pix_tready``)
     - at most 5.99 (3.13 to spare)
     - 1.22 (``pix_tready``)
     - at most 4.99 (3.77 to spare)
   * -
     - outputs
     - 3.8 / 0
     - clock to output, earliest
     - 2.79 (``pix_tready``)
     - at least 2.13 (0.66 to spare)
     - 1.20 (``pix_tready``)
     - at least 0.93 (0.27 to spare)
   * - Detail
     - inputs
     - 4.7 / 0
     - setup
     - 0.02 (``det_tready``)
     - at most 1.17 (1.15 to spare)
     - -0.05 (``det_tready``)
     - at most 2.37 (2.43 to spare)
   * -
     - inputs
     - 4.7 / 0
     - hold
     - 1.21 (``det_tready``)
     - at most 1.79 (0.58 to spare)
     - 0.55 (``det_tready``)
     - at most 0.79 (0.24 to spare)
   * -
     - outputs
     - 4.7 / 0
     - clock to output, latest
     - 2.99 (``det_tvalid``)
     - at most 5.09 (2.09 to spare)
     - 1.30 (``det_tvalid``)
     - at most 4.09 (2.79 to spare)
   * -
     - outputs
     - 4.7 / 0
     - clock to output, earliest
     - 2.50 (``det_tdata[1]``)
     - at least 2.13 (0.38 to spare)
     - 1.10 (``det_tdata[1]``)
     - at least 0.93 (0.17 to spare)
   * - AXI4-Lite
     - inputs
     - 8.5 / 0
     - setup
     - -0.43 (``cfg_arvalid``)
     - at most 5.40 (5.83 to spare)
     - -0.21 (``cfg_arvalid``)
     - at most 6.59 (6.80 to spare)
   * -
     - inputs
     - 8.5 / 0
     - hold
     - 1.37 (``cfg_wvalid``)
     - at most 1.97 (0.60 to spare)
     - 0.60 (``cfg_wvalid``)
     - at most 0.86 (0.26 to spare)
   * -
     - outputs
     - 8.5 / 0
     - clock to output, latest
     - 3.53 (``cfg_arready``)
     - at most 9.47 (5.94 to spare)
     - 1.49 (``cfg_arready``)
     - at most 8.36 (6.87 to spare)
   * -
     - outputs
     - 8.5 / 0
     - clock to output, earliest
     - 2.75 (``cfg_rdata[5]``)
     - at least 2.10 (0.65 to spare)
     - 1.17 (``cfg_rdata[5]``)
     - at least 0.91 (0.26 to spare)

Port timing of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

The table below was generated by ``make handoff`` in run t04 (``port_timing.rst`` of its
hand-off) from the block's slow and fast models, against the budgets of the
specification. Every port meets its budget at both corners.

Models: edisto_sr_slow.lib, edisto_sr_fast.lib. Transitions of 0.1 ns at the clock and data ports, the budget's load on the outputs. Clock arrival at the registers, from the port: axi_clk 2.09 to 2.28 ns at slow; core_clk 1.85 to 2.16 ns at slow; axi_clk 0.91 to 0.98 ns at fast; core_clk 0.81 to 0.95 ns at fast. Each budget is taken from the end of that range which is harder to meet.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Budget max / min, ns
     - Model figure
     - Slow, ns
     - Slow, budget at the port
     - Fast, ns
     - Fast, budget at the port
   * - Pixel
     - inputs
     - 3.8 / 0
     - setup
     - -0.19 (``pix_tvalid``)
     - at most 2.04 (2.22 to spare)
     - -0.14 (``pix_tvalid``)
     - at most 3.25 (3.39 to spare)
   * -
     - inputs
     - 3.8 / 0
     - hold
     - 1.24 (``pix_tdata[3]``)
     - at most 1.85 (0.61 to spare)
     - 0.55 (``pix_tvalid``)
     - at most 0.81 (0.26 to spare)
   * -
     - outputs
     - 3.8 / 0
     - clock to output, latest
     - 2.90 (``pix_tready``)
     - at most 6.05 (3.15 to spare)
     - 1.25 (``pix_tready``)
     - at most 5.01 (3.76 to spare)
   * -
     - outputs
     - 3.8 / 0
     - clock to output, earliest
     - 2.84 (``pix_tready``)
     - at least 2.16 (0.68 to spare)
     - 1.22 (``pix_tready``)
     - at least 0.95 (0.27 to spare)
   * - Detail
     - inputs
     - 4.7 / 0
     - setup
     - 0.20 (``det_tready``)
     - at most 1.14 (0.94 to spare)
     - 0.06 (``det_tready``)
     - at most 2.35 (2.29 to spare)
   * -
     - inputs
     - 4.7 / 0
     - hold
     - 1.22 (``det_tready``)
     - at most 1.85 (0.62 to spare)
     - 0.54 (``det_tready``)
     - at most 0.81 (0.27 to spare)
   * -
     - outputs
     - 4.7 / 0
     - clock to output, latest
     - 3.19 (``det_tvalid``)
     - at most 5.15 (1.96 to spare)
     - 1.37 (``det_tvalid``)
     - at most 4.11 (2.74 to spare)
   * -
     - outputs
     - 4.7 / 0
     - clock to output, earliest
     - 2.66 (``det_tdata[0]``)
     - at least 2.16 (0.50 to spare)
     - 1.15 (``det_tdata[0]``)
     - at least 0.95 (0.20 to spare)
   * - AXI4-Lite
     - inputs
     - 8.5 / 0
     - setup
     - -0.12 (``cfg_arvalid``)
     - at most 5.22 (5.34 to spare)
     - -0.08 (``cfg_arvalid``)
     - at most 6.52 (6.60 to spare)
   * -
     - inputs
     - 8.5 / 0
     - hold
     - 1.50 (``cfg_araddr[5]``)
     - at most 2.09 (0.59 to spare)
     - 0.65 (``cfg_wvalid``)
     - at most 0.91 (0.25 to spare)
   * -
     - outputs
     - 8.5 / 0
     - clock to output, latest
     - 3.62 (``cfg_awready``)
     - at most 9.59 (5.97 to spare)
     - 1.53 (``cfg_awready``)
     - at most 8.41 (6.87 to spare)
   * -
     - outputs
     - 8.5 / 0
     - clock to output, earliest
     - 2.87 (``cfg_rdata[3]``)
     - at least 2.28 (0.59 to spare)
     - 1.22 (``cfg_rdata[3]``)
     - at least 0.98 (0.24 to spare)

Release 2.1
-----------

Release 2.1 is release 2.0 laid out again in a smaller outline. The RTL is that of
release 2.0 (commit 830a493), so the function at every port and register, the clocks and
their phase rule, the modes and the port budgets are release 2.0's, and the hand-off
holds the same views (section Views). For the chip, against release 2.0:

- The outline is 2132.64 x 1523.34 um (3,248,735 um2) against 2328.48 x 1663.20 um, and
  the LEF has the new size. The core keeps its margins of 10.08 um east and west and
  11.34 um north and south. Every mask changes.
- The 169 signal pins keep their edges, layers and sizes, and the order along each edge
  is release 2.0's. The pins of an interface keep their spacing, and each interface has
  a new place along its edge, next to the logic it serves. The clocks, resets and test
  ports stay where they were. The AXI4-Lite port now starts at y = 165.48 um (release
  2.0: 677.46 um), the pixel port at y = 1118.46 um (1053.78 um) and the detail port at
  y = 1107.54 um (1176.42 um). The chip's nets meet the block in the same order along
  each edge, but its routes must reach the new places.
- The TopMetal1 straps keep their width, pitch and first positions, and there are 28 of
  each net instead of 30 and 31. The sign-off's static drop takes its feed points from
  ``signoff/edisto_sr_125_compact.feeds.toml``, which ``make feeds`` writes from the
  routed DEF and which only the compact level includes. It assumes the chip's TopMetal2
  straps as before, one of each net every 150 um, now with VDD at y = 75, 225 ... 1425 um
  and VSS at y = 150, 300 ... 1500 um, which gives 280 feed points on each rail.
- The clock trees are built again. In run c09 the core insertion is 2.384 ns and the AXI
  insertion 2.213 ns at the slow corner, against 2.526 and 2.467 ns in release 2.0, so
  the chip's tree must take the insertion of the new models at our clock ports.
- The scan chains are stitched anew and the 35 spare clusters are placed again, so
  ``scan_chains.txt`` and ``spare_list.csv`` of this hand-off replace release 2.0's. A
  test program must take the new chain order. The spares keep their cell mix and none
  is in use.

Release 2.0 itself rebuilds exactly from commit 830a493 with ``make signoff THREADS=8``.
The sign-off figures of release 2.1 are those of its release run (c09).

The pin table below was generated by ``make handoff`` in run c08, from its LEF
(``pins.rst`` of run c08's hand-off), and run c09's, the release build, is the same. The origin is the lower left corner, and positions
are pin centres along the edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Direction
     - Layer
     - Pin centres, um
   * - west
     - ``core_clk``
     - input
     - Metal3
     - y = 34.86
   * - west
     - ``axi_clk``
     - input
     - Metal3
     - y = 35.70
   * - west
     - ``core_rst_n``
     - input
     - Metal3
     - y = 55.02
   * - west
     - ``axi_rst_n``
     - input
     - Metal3
     - y = 55.86
   * - west
     - ``cfg_wdata[31:0]``
     - input
     - Metal3
     - y = 165.48 to 261.24
   * - west
     - ``cfg_bresp[1:0]``
     - output
     - Metal3
     - y = 183.12 to 215.04
   * - west
     - ``cfg_rresp[1:0]``
     - output
     - Metal3
     - y = 184.80 to 214.20
   * - west
     - ``cfg_wready``
     - output
     - Metal3
     - y = 193.20
   * - west
     - ``cfg_awready``
     - output
     - Metal3
     - y = 194.04
   * - west
     - ``cfg_bvalid``
     - output
     - Metal3
     - y = 194.88
   * - west
     - ``cfg_rvalid``
     - output
     - Metal3
     - y = 195.72
   * - west
     - ``cfg_arready``
     - output
     - Metal3
     - y = 196.56
   * - west
     - ``cfg_bready``
     - input
     - Metal3
     - y = 197.40
   * - west
     - ``cfg_wvalid``
     - input
     - Metal3
     - y = 199.08
   * - west
     - ``cfg_awvalid``
     - input
     - Metal3
     - y = 199.92
   * - west
     - ``cfg_arvalid``
     - input
     - Metal3
     - y = 202.44
   * - west
     - ``cfg_rready``
     - input
     - Metal3
     - y = 204.12
   * - west
     - ``cfg_awaddr[15:0]``
     - input
     - Metal3
     - y = 210.84 to 287.28
   * - west
     - ``cfg_araddr[15:0]``
     - input
     - Metal3
     - y = 224.28 to 278.88
   * - west
     - ``cfg_wstrb[3:0]``
     - input
     - Metal3
     - y = 226.80 to 235.20
   * - west
     - ``cfg_irq``
     - output
     - Metal3
     - y = 231.00
   * - west
     - ``cfg_rdata[31:0]``
     - output
     - Metal3
     - y = 243.60 to 285.60
   * - west
     - ``pix_tdata[7:0]``
     - input
     - Metal3
     - y = 1118.46 to 1124.34
   * - west
     - ``pix_tvalid``
     - input
     - Metal3
     - y = 1125.18
   * - west
     - ``pix_tuser``
     - input
     - Metal3
     - y = 1126.02
   * - west
     - ``pix_tlast``
     - input
     - Metal3
     - y = 1126.86
   * - west
     - ``pix_tready``
     - output
     - Metal3
     - y = 1127.70
   * - east
     - ``det_tdata[15:0]``
     - output
     - Metal3
     - y = 1107.54 to 1120.14
   * - east
     - ``det_tvalid``
     - output
     - Metal3
     - y = 1120.98
   * - east
     - ``det_tready``
     - input
     - Metal3
     - y = 1121.82
   * - east
     - ``det_tuser``
     - output
     - Metal3
     - y = 1122.66
   * - east
     - ``det_tlast``
     - output
     - Metal3
     - y = 1123.50
   * - south
     - ``scan_en``
     - input
     - Metal2
     - x = 216.00
   * - south
     - ``test_mode``
     - input
     - Metal2
     - x = 216.96
   * - south
     - ``scan_in[7:0]``
     - input
     - Metal2
     - x = 217.92 to 231.36
   * - south
     - ``scan_out[7:0]``
     - output
     - Metal2
     - x = 218.88 to 232.32

.. list-table::
   :header-rows: 1

   * - Pin
     - Layer
     - Straps
     - Width, um
     - Pitch, um
     - Strap centres, um
     - Strap ends, um
   * - ``VDD``
     - TopMetal1
     - 28 vertical
     - 4
     - 75.6
     - x = 66.78 to 2107.98
     - y = 11.12 to 1512.22; y = 11.12 to 1512.63
   * - ``VSS``
     - TopMetal1
     - 28 vertical
     - 4
     - 75.6
     - x = 28.98 to 2070.18
     - y = 10.71 to 1512.22; y = 11.12 to 1512.22

Port timing of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

The table below was generated by ``make handoff`` in run c09 (``port_timing.rst`` of its
hand-off) from the block's slow and fast models, against the budgets of the
specification. Every port meets its budget at both corners.

Models: edisto_sr_slow.lib, edisto_sr_fast.lib. Transitions of 0.1 ns at the clock and data ports, the budget's load on the outputs. Clock arrival at the registers, from the port: axi_clk 1.99 to 2.15 ns at slow; core_clk 1.71 to 2.16 ns at slow; axi_clk 0.86 to 0.93 ns at fast; core_clk 0.78 to 0.99 ns at fast. Each budget is taken from the end of that range which is harder to meet.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Budget max / min, ns
     - Model figure
     - Slow, ns
     - Slow, budget at the port
     - Fast, ns
     - Fast, budget at the port
   * - Pixel
     - inputs
     - 3.8 / 0
     - setup
     - 0.03 (``pix_tvalid``)
     - at most 2.04 (2.01 to spare)
     - -0.05 (``pix_tvalid``)
     - at most 3.21 (3.26 to spare)
   * -
     - inputs
     - 3.8 / 0
     - hold
     - 1.14 (``pix_tvalid``)
     - at most 1.71 (0.57 to spare)
     - 0.53 (``pix_tvalid``)
     - at most 0.78 (0.24 to spare)
   * -
     - outputs
     - 3.8 / 0
     - clock to output, latest
     - 2.78 (``pix_tready``)
     - at most 5.91 (3.13 to spare)
     - 1.21 (``pix_tready``)
     - at most 4.98 (3.77 to spare)
   * -
     - outputs
     - 3.8 / 0
     - clock to output, earliest
     - 2.72 (``pix_tready``)
     - at least 2.16 (0.57 to spare)
     - 1.18 (``pix_tready``)
     - at least 0.99 (0.20 to spare)
   * - Detail
     - inputs
     - 4.7 / 0
     - setup
     - 0.49 (``det_tready``)
     - at most 1.14 (0.65 to spare)
     - 0.17 (``det_tready``)
     - at most 2.31 (2.14 to spare)
   * -
     - inputs
     - 4.7 / 0
     - hold
     - 1.18 (``det_tready``)
     - at most 1.71 (0.53 to spare)
     - 0.52 (``det_tready``)
     - at most 0.78 (0.25 to spare)
   * -
     - outputs
     - 4.7 / 0
     - clock to output, latest
     - 3.00 (``det_tvalid``)
     - at most 5.01 (2.01 to spare)
     - 1.30 (``det_tvalid``)
     - at most 4.08 (2.78 to spare)
   * -
     - outputs
     - 4.7 / 0
     - clock to output, earliest
     - 2.53 (``det_tdata[3]``)
     - at least 2.16 (0.37 to spare)
     - 1.10 (``det_tdata[3]``)
     - at least 0.99 (0.11 to spare)
   * - AXI4-Lite
     - inputs
     - 8.5 / 0
     - setup
     - -0.46 (``cfg_arvalid``)
     - at most 5.35 (5.82 to spare)
     - -0.22 (``cfg_arvalid``)
     - at most 6.57 (6.80 to spare)
   * -
     - inputs
     - 8.5 / 0
     - hold
     - 1.41 (``cfg_wdata[5]``)
     - at most 1.99 (0.58 to spare)
     - 0.61 (``cfg_bready``)
     - at most 0.86 (0.26 to spare)
   * -
     - outputs
     - 8.5 / 0
     - clock to output, latest
     - 3.55 (``cfg_wready``)
     - at most 9.49 (5.94 to spare)
     - 1.50 (``cfg_wready``)
     - at most 8.36 (6.86 to spare)
   * -
     - outputs
     - 8.5 / 0
     - clock to output, earliest
     - 2.59 (``cfg_bresp[1]``)
     - at least 2.15 (0.45 to spare)
     - 1.11 (``cfg_bresp[1]``)
     - at least 0.93 (0.19 to spare)

Release 2.0
-----------

Release 2.0 runs ``core_clk`` at 8.0 ns (125 MHz) and ``axi_clk`` at 16.0 ns (62.5 MHz),
which must still be the synchronous divide-by-two of the same source, with at most
0.2 ns of offset at our ports. Scan shift stays at 25 MHz on both ports. The function is
release 1.4's at every port and register, ``STATUS.LIMITED`` included, now built from the
RTL. For the chip, against release 1.3 and 1.4:

- The outline, the 169 signal pins with their layers, places and sizes, the supply
  straps on TopMetal1 and the macro places are release 1.3's, so the block drops into the
  same place. Every mask changes, since the cells are placed and routed anew.
- Every hand-off view is rebuilt at 8.0 ns (section Views): the Liberty models at the
  slow, typical and fast corners, each written in a session of its own, the LEF, both
  netlists, the SPEF and the SDC of each mode. The models' clock-to-output and setup
  arcs change with the new trees, and the port timing table below is that of release 2.0.
- The clock trees are new. The core insertion is 2.526 ns at the slow corner against
  2.486 ns in release 1.3, and the AXI insertion 2.467 ns against 2.232 ns, so the
  chip's tree must take the models' new insertion at our clock ports.
- A detail beat can no longer leave in every cycle while the overlap-add writes its SRAM:
  the port sends one beat a cycle while the writer rests and at least two in five
  cycles while it works (:doc:`interface`). A table read over AXI4-Lite takes one more
  core cycle. Neither changes a protocol rule.
- The scan chains are stitched anew: seven core chains of 821 to 823 flops and one of
  120 in the AXI domain, 5,874 flops in all, so a full load takes 823 cycles.
  A test program must take the order of ``scan_chains.txt`` of this hand-off.
- The 35 spare clusters keep release 1.3's cell mix and are placed again by the spare
  stage, so their places differ. ``spare_list.csv`` of this hand-off (``doc/spare_list.csv``,
  run s08) replaces release 1.3's list and release 1.4's use column, and no spare is in
  use.

.. list-table::
   :header-rows: 1

   * - Figure, release 2.0
     - Value
     - Run
   * - Worst setup slack, slow corner, sign-off
     - +0.327 ns
     - s08
   * - Worst hold slack, fast corner, sign-off
     - +0.062 ns
     - s08
   * - Core and AXI insertion and skew, slow corner, ``make clock-report``
     - 2.526 / 0.343 ns and 2.467 / 0.145 ns
     - s08
   * - Port registers against their domain's mean arrival, ``make clock-report``
     - 0.086 ns (core_clk), 0.086 ns (axi_clk)
     - s08
   * - Block power with the SRAMs, full load, sign-off
     - 24.42 mW
     - s08
   * - Idle and quarter-textured power against full load, standard cells
     - 5.81% and 38.64% (the quarter scene paced at 69 cycles, 23.6 frames/s)
     - s08
   * - Static drop, each rail
     - 0.049% at most (0.58 mV)
     - s08
   * - DRC, LVS, antennas
     - clean (kit deck with its extra rules; LVS; the router's antenna check)
     - s08

Release 1.4
-----------

Release 1.4 adds ``STATUS.LIMITED``, bit 4, which is set when the packer clamps a detail
sample and cleared by a W1C write of bit 4 or a core reset (:doc:`interface`, section
Registers). ``cfg_irq`` keeps its rule, and every other port and register bit behaves as
in release 1.3, so a driver that never reads bit 4 sees no change. The bit is made on
release 1.3's final layout from its spare cells (:doc:`spec`, section Release 1.4 as a
metal-only ECO). For the chip, against release 1.3:

- Only metal and via masks change. Every cell keeps its master, place and orientation,
  and the outline, the pins and their order and the supply straps are those of release
  1.3, which the ECO's sign-off checks (``frozen``). Against release 1.3's DEF only
  the nets differ, 17 new ones and 43 whose pins or wires changed. Their wires run on
  Metal2 to Metal5 through Via1 to Via4, and Metal1 changes only where a Via1 lands on
  a cell pin. TopVia1, TopMetal1 and the power grid are unchanged, so the masks that
  change are Metal1 to Metal5 and Via1 to Via4.
- The flag joins scan chain 3, which goes from 814 to 815 flops. Every core chain now
  has 815 flops and chain 7 has 120, so a full load still takes 815 cycles. A test
  program must take the chain order of the ECO, which the hand-off carries as
  ``scan_chains.txt`` (``build/edisto_sr_eco2/scan_chains_eco.txt``).
- ``spare_list.csv`` gains a column ``use``, which names what each spare taken by the
  ECO does and is empty for the others. 17 spares are in use, in clusters
  ``spare_c07``, ``spare_c11``, ``spare_c24``, ``spare_c25``, ``spare_c31`` and
  ``spare_c32``, and 963 are unused. A later fix takes its cells from the unused ones.
  The spares in use are no longer ``dont_touch`` inside the block, but a chip-level flow
  must still leave every cell named ``spare_*`` in place, since those in use now carry
  the bit.

Release 1.4 is signed off: its release run (e16) passed on the layout of its
clean-checkout build (e15), which equals that of the trial runs e13 and e14. Run e12 formed the gate enable in ``spare_c31`` beside the flag, and the flow's
timing read -0.02 ns at the enable of ``u_regs.u_control_gate``. Run e13 formed it in
``spare_c11`` beside the gate and took the second clamp term without a buffer, and run
e14 added the stage's check of the clock window and gave the same layout (record "Runs
e12 to e14: the ECO stage of release 1.4").

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (b08)
     - Release 1.4
     - Run
   * - Worst setup slack, slow corner, sign-off
     - +1.120 ns
     - +0.319 ns, at the enable of ``u_regs.u_control_gate``
     - e13, e15, e16
   * - Worst hold slack, fast corner, sign-off
     - +0.025 ns
     - +0.022 ns
     - e13, e15, e16
   * - Cells added, removed, moved or resized
     -
     - 0
     - e13, e15, e16
   * - Nets routed again
     -
     - 60 (bound 92)
     - e13, e15, e16
   * - Core insertion and skew, slow corner, ``make clock-report``
     - 2.486 and 0.526 ns
     - 2.490 and 0.530 ns
     - e13, e15
   * - Slow arrival of the flag's clock leaf, before the ECO
     -
     - 2.205 ns (window 1.767 to 2.441 ns)
     - e14, e15
   * - Port registers against their domain's mean arrival, sign-off
     - 0.137 ns
     - 0.141 ns
     - e15, e16
   * - Block power with the SRAMs, full load, sign-off
     - 20.38 mW
     - 20.38 mW
     - e15, e16
   * - Idle and quarter-textured power against full load, standard cells
     - 6.50% and 37.99%
     - 6.51% and 37.99%
     - e15
   * - Static drop, each rail
     - 0.038%
     - 0.038%
     - e15, e16
   * - DRC, LVS, antennas
     - clean
     - clean
     - e15, e16

Every other figure of the sections Clocks and Port timing is release 1.3's and was not
measured again one by one; the sign-off's port budgets and clock checks passed on the
ECO's layout in runs e15 and e16.

At commit 9028567, ``make eco2-handoff`` writes the views of the ECO's layout into
``build/edisto_sr_eco2/handoff``, the same set as for release 1.3 (section Views): the
GDS, the LEF, both netlists, the slow, typical and fast Liberty models, the SPEF, the SDC
of each mode, ``power.txt`` with its three activity sets (netlist runs of the ECO's own
testbench), ``power_ratios.txt``, ``ports_check.txt``, the pin and port timing tables,
``scan_chains.txt``, ``spare_list.csv`` with its column ``use``, and ``README.txt``.

Release 1.3
-----------

Release 1.3 is the next base. Its RTL holds ``DETAIL_LIMIT`` and the clamp of the detail
samples, so its function at the ports and registers is exactly that of release 1.2, and
its outline, pins and their order, macro places, grid, clocks, modes and constraints are
those of releases 1.1 and 1.2. Unlike release 1.2 it was built again from the RTL
through every stage, so every cell is placed and every net routed anew, and every view
changes. Its base layers carry spare cells for a later fix in the metal layers alone.
For the chip, against release 1.2:

- The LEF's outline, pins and supply straps are unchanged, and the ports of all six
  views agree (``ports_check.txt``). The GDS, netlists, SPEF and models are new.
- The core tree is built differently (:doc:`spec`, section Clock trees): ``core_clk``
  reaches our registers 1.81 to 2.34 ns after its port at the slow corner, with an
  insertion of 2.486 ns (2.627 ns in release 1.2), and the models' clock-tree arcs and
  port figures change accordingly. The tables of Clocks and Port timing below are
  those of release 1.3.
- The scan chains are stitched again: seven core chains of 814 or 815 flops and the AXI
  chain of 120, so a full load still takes 815 cycles. A test program must take the
  chain order of this build, ``build/edisto_sr/scan_chains_cts.txt``, which ``make``
  writes. The 70 spare flops are on no chain.
- Full-load power of the standard cells is 10.941 mW (11.044 mW in release 1.2), with
  idle at 6.50% and quarter-textured at 37.99% of it (``power_ratios.txt``).
- The hand-off adds ``spare_list.csv``.

Spare cells
~~~~~~~~~~~

The block holds 35 clusters of 28 spare cells, 980 cells and 14,161 um2 in all, spread
over the units in proportion to their cells (:doc:`spec`, section Spare cells). Each
cluster has two ``sg13g2_sdfrbpq_1`` flops, an ``sg13g2_slgcp_1`` clock gate, 13 small
gates, a ``buf_8``, a ``buf_4`` and a ``buf_2``, a ``dlygate4sd3_1``, an
``sg13g2_antennanp`` diode and seven tie cells. Every input is tied (the flops' clear
high, all else low, clock pins included), every output is open, and the cells are fixed.
``spare_list.csv`` gives each spare cell with its cluster, the unit whose region it
lies in, its cell, its kind (flop, clock gate, logic, buffer, delay, diode, tie-low,
tie-high), the lower-left corner in um and the orientation. It is generated from the
final DEF by ``make spare-list`` and committed as ``doc/spare_list.csv``.

A fix in the metal layers alone, at the block or from the top, takes spares from the
cluster nearest the logic it changes and keeps the base layers as they are:

- Take a spare's input off its tie net and connect it to the new driver. A tie net that
  loses all its loads may stay, since its tie cell only drives it.
- A spare flop needs a clock from a leaf buffer of the branch whose registers it joins,
  or from the spare clock gate, and a clear from the reset tree. The clock, reset and
  scan-enable trees are built to the fanout limit of 8, so each join takes one of the
  cluster's buffers (``buf_8`` on a clock). A new flop stays off the scan chains unless
  the fix stitches it, and then the chain file changes.
- Use the delay cell for a hold miss on a new path, and the antenna diode on a long new
  net into a gate.
- Inside the block the spare gates, buffers, ties, diode and clock gate are
  ``dont_touch`` and the spare flops are not. A chip-level flow that repairs timing or
  removes unused cells must leave every cell named ``spare_*`` in place.

Unused spares draw leakage alone: their clocks are tied, so the flops never switch. The
share of gated flops (97.96%) counts the spare flops as ungated.

Release 1.2
-----------

Release 1.2 adds the register ``DETAIL_LIMIT`` at 0x001C, which limits the detail
samples (:doc:`interface`). Its reset value 128 gives the detail stream of release 1.1
bit for bit, so a driver that never writes it sees no change, except that an access to
0x001C now ends with OKAY where release 1.1 answered SLVERR. It is made as a functional
ECO on release 1.1's routed layout, and ``make eco1-handoff`` at its commit, 8704812,
writes its views, the same set as below without the spare list. For the chip:

- The outline, the pins, their order and shapes and the ports are those of release 1.1,
  which the ECO's sign-off checks (``frozen``), and the LEF's pins are unchanged. The
  ports of all six views agree, as for release 1.1.
- The models' port figures moved by 0.04 ns at most. The insertion of core_clk is
  2.627 ns at the slow corner (2.621 in release 1.1), so the clock-tree arcs change by
  a few ps.
- The scan chains hold 72 more flops, and their order changed: the core chains have 814
  or 815 flops, so a full load takes 815 cycles. A test program must take the chain
  order of the ECO's build (``build/edisto_sr_eco1/scan_chains_cts.txt``).
- Full-load power of the standard cells rose from 11.035 to 11.044 mW, and the static
  drop and the supply pins are unchanged.

Outside the sections Clocks and Port timing, which give release 1.3's figures, every
figure below is that of release 1.1 (run r39) unless it says otherwise. Run e09 and
``runs/e10_release.rst`` give those of release 1.2, and ``runs/b08_release.rst`` those
of release 1.3.

Views
-----

``make handoff`` builds every view from a clean checkout and collects them in
``build/edisto_sr/handoff/``. None of them is committed, since each is rebuilt from the
repository.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``edisto_sr.gds``
     - Layout with the standard cells and the SRAMs merged
   * - ``edisto_sr.lef``
     - Abstract with the outline, the signal pins on the edges, the VDD and VSS straps on
       TopMetal1, and obstructions on Metal1 to TopMetal1
   * - ``edisto_sr.v``
     - Final netlist, without supply pins and fill cells
   * - ``edisto_sr_pg.v``
     - Final netlist with VDD and VSS on every cell and SRAM, for LVS at the chip
   * - ``edisto_sr_slow.lib``, ``edisto_sr_typ.lib``, ``edisto_sr_fast.lib``
     - Timing models at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
       (1.32 V, -40 C, SRAMs -55 C) corners
   * - ``edisto_sr.spef``
     - Parasitics of the routed layout
   * - ``edisto_sr_func.sdc``, ``edisto_sr_shift.sdc``
     - The block's constraints in functional mode and in scan shift
   * - ``power.txt``, ``power_ratios.txt``
     - Power of the four activity runs (workload, idle, quarter and quarter81) and the
       ratios checked on it
   * - ``ports_check.txt``
     - Ports of the LEF, both netlists and the three models compared
   * - ``pins.rst``, ``port_timing.rst``
     - The pin and port timing tables below, generated from the views
   * - ``spare_list.csv``
     - The spare cells, by cluster, unit, cell, kind and place, and from release 1.4 the
       use of each spare in use
   * - ``scan_chains.txt``
     - The order of each scan chain, from its ``scan_in`` to its ``scan_out`` port
   * - ``README.txt``
     - The commit the views were built from, and the notes of this section in short

Each model is written by the layout tool in a session of its own
(``flow/views.tcl``), because a session with several corners gives the fast model the
slow corner's clock-to-output times. The models are written from the functional
constraints without their ``set_driving_cell`` lines, so that a driver at the chip
counts once, and they hold no clock uncertainty. The SDC files are the block's own
constraints with the drivers and loads that the budgets assume. They are written after
the routed parasitics are read, so that each budget counts from a register at the mean
clock arrival (``-reference_pin``).

The SPEF is extracted once with the flow platform's ``rcx_patterns.rules``, which are
the kit's nominal extraction rules only. The flow's final timing reads it unscaled at
both of its corners, slow and fast (``flow/finish.tcl`` with ``flow/corners.tcl``), and
the three models are written from it unscaled too, so only the cell and SRAM libraries
differ between corners. The sign-off extracts the layout on its own and scales the
nominal capacitance by 1.12 for its maximum RC corner and by 0.88 for its minimum one.
Chip timing that wants RC corners on our parasitics must scale the SPEF the same way.

``make handoff`` also compares the ports of the LEF, both netlists and the three models
(``checks/ports_check.py``): the same names, directions and bus widths everywhere, VDD
and VSS as supply pins in the LEF, the models and the netlist with supply pins, and both
supplies on every instance of that netlist. The hand-off fails on any mismatch or on a
construct that the check cannot read. ``make ports-check`` runs it alone, and ``make
ports-check-bad`` gives it a LEF with ``det_tready`` turned into an output and a netlist
with ``pix_tuser`` renamed, and passes only if the check reports both. On run r39 all 38
ports (36 signal ports with 11 buses, and the two supplies) agree in the six views.

Outline and pins
----------------

This section gives release 2.0's outline and pins. Release 2.1's are in section Release
2.1. The die is 2328.48 x 1663.20 um with its origin at the lower left corner, and the core
sits 10.08 um inside the east and west edges and 11.34 um inside the north and south
edges. The outline has been fixed since the RTL freeze. The synthesized cells and the
macros fill 52.03% of the core at the floorplan, and 56% in the routed layout of run r39.
Signal pins are 0.2 um wide and reach 0.72 um into the block, on Metal3 at the west and
east edges (0.84 um apart) and on Metal2 at the south edge (0.96 um apart). The north
edge has no pins. They were placed next to the logic that serves them: the
clocks in the lowest slots of the west edge with the resets just above, the AXI4-Lite
port between bank 2 and the projection macro, the pixel port between the projection macro
and the line buffer, the detail port on the east edge below the overlap macro, and the
test ports on the south edge west of bank 2.

The table was generated from the LEF of release 2.0 (run s08) by ``python3
checks/pin_table.py --top edisto_sr build/edisto_sr/handoff/edisto_sr.lef``, which ``make
handoff`` runs to write ``pins.rst``. Positions are pin centres along the edge. Since
release 2.0 the pins stage places every signal pin from ``flow/pins_release_1_3.txt``,
release 1.3's pins as ``flow/pin_freeze.py`` read them from its final DEF, so the table
holds from release 1.3 on.

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Direction
     - Layer
     - Pin centres, um
   * - west
     - ``core_clk``
     - input
     - Metal3
     - y = 34.86
   * - west
     - ``axi_clk``
     - input
     - Metal3
     - y = 35.70
   * - west
     - ``core_rst_n``
     - input
     - Metal3
     - y = 55.02
   * - west
     - ``axi_rst_n``
     - input
     - Metal3
     - y = 55.86
   * - west
     - ``cfg_wdata[31:0]``
     - input
     - Metal3
     - y = 677.46 to 773.22
   * - west
     - ``cfg_bresp[1:0]``
     - output
     - Metal3
     - y = 695.10 to 727.02
   * - west
     - ``cfg_rresp[1:0]``
     - output
     - Metal3
     - y = 696.78 to 726.18
   * - west
     - ``cfg_wready``
     - output
     - Metal3
     - y = 705.18
   * - west
     - ``cfg_awready``
     - output
     - Metal3
     - y = 706.02
   * - west
     - ``cfg_bvalid``
     - output
     - Metal3
     - y = 706.86
   * - west
     - ``cfg_rvalid``
     - output
     - Metal3
     - y = 707.70
   * - west
     - ``cfg_arready``
     - output
     - Metal3
     - y = 708.54
   * - west
     - ``cfg_bready``
     - input
     - Metal3
     - y = 709.38
   * - west
     - ``cfg_wvalid``
     - input
     - Metal3
     - y = 711.06
   * - west
     - ``cfg_awvalid``
     - input
     - Metal3
     - y = 711.90
   * - west
     - ``cfg_arvalid``
     - input
     - Metal3
     - y = 714.42
   * - west
     - ``cfg_rready``
     - input
     - Metal3
     - y = 716.10
   * - west
     - ``cfg_awaddr[15:0]``
     - input
     - Metal3
     - y = 722.82 to 799.26
   * - west
     - ``cfg_araddr[15:0]``
     - input
     - Metal3
     - y = 736.26 to 790.86
   * - west
     - ``cfg_wstrb[3:0]``
     - input
     - Metal3
     - y = 738.78 to 747.18
   * - west
     - ``cfg_irq``
     - output
     - Metal3
     - y = 742.98
   * - west
     - ``cfg_rdata[31:0]``
     - output
     - Metal3
     - y = 755.58 to 797.58
   * - west
     - ``pix_tdata[7:0]``
     - input
     - Metal3
     - y = 1053.78 to 1059.66
   * - west
     - ``pix_tvalid``
     - input
     - Metal3
     - y = 1060.50
   * - west
     - ``pix_tuser``
     - input
     - Metal3
     - y = 1061.34
   * - west
     - ``pix_tlast``
     - input
     - Metal3
     - y = 1062.18
   * - west
     - ``pix_tready``
     - output
     - Metal3
     - y = 1063.02
   * - east
     - ``det_tdata[15:0]``
     - output
     - Metal3
     - y = 1176.42 to 1189.02
   * - east
     - ``det_tvalid``
     - output
     - Metal3
     - y = 1189.86
   * - east
     - ``det_tready``
     - input
     - Metal3
     - y = 1190.70
   * - east
     - ``det_tuser``
     - output
     - Metal3
     - y = 1191.54
   * - east
     - ``det_tlast``
     - output
     - Metal3
     - y = 1192.38
   * - south
     - ``scan_en``
     - input
     - Metal2
     - x = 216.00
   * - south
     - ``test_mode``
     - input
     - Metal2
     - x = 216.96
   * - south
     - ``scan_in[7:0]``
     - input
     - Metal2
     - x = 217.92 to 231.36
   * - south
     - ``scan_out[7:0]``
     - output
     - Metal2
     - x = 218.88 to 232.32

.. list-table::
   :header-rows: 1

   * - Pin
     - Layer
     - Straps
     - Width, um
     - Pitch, um
     - Strap centres, um
     - Strap ends, um
   * - ``VDD``
     - TopMetal1
     - 30 vertical
     - 4
     - 75.6
     - x = 66.78 to 2259.18
     - y = 11.12 to 1652.08
   * - ``VSS``
     - TopMetal1
     - 31 vertical
     - 4
     - 75.6
     - x = 28.98 to 2296.98
     - y = 10.71 to 1652.08; y = 10.71 to 1652.49; y = 11.12 to 1652.08

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func`` period
     - ``shift`` period
     - Insertion, slow / fast
     - Skew, slow / fast
     - Pin capacitance
   * - ``core_clk``
     - 8.0 ns (125 MHz)
     - 40 ns
     - 2.526 / 1.141 ns
     - 0.343 / 0.182 ns
     - 20 fF
   * - ``axi_clk``
     - 16.0 ns (62.5 MHz)
     - 40 ns
     - 2.467 / 1.040 ns
     - 0.145 / 0.054 ns
     - 6.6 fF

Insertion and skew are those of ``make clock-report`` on release 2.0 (run s08), with the
``sg13g2_buf_8`` driver that the constraints assume on each clock port. They are
measured at the flop and SRAM clock pins, behind the clock gates. The capacitance is the
slow model's.

``axi_clk`` must be the synchronous divide-by-two of the source of ``core_clk``, with its
rising edges on every other rising edge of ``core_clk``. Paths between the two domains are
timed inside the block as single-cycle paths, so the chip must keep the two clocks in
phase at the block's ports. The block allows at most 0.2 ns of offset between the two
ports, in either direction, and is timed with that offset on every crossing path. Chip
timing must check the offset, since the block's Liberty models have no view of the
internal crossing paths. The two trees inside the block are built to the same insertion,
and their mean arrivals are 0.004 ns apart at the slow corner and 0.053 ns at the fast
one (run s08). In scan shift both ports carry the tester's clock in phase.

The models carry the insertion as clock-tree arcs on each clock port
(``min_clock_tree_path`` and ``max_clock_tree_path``). The port budgets below count from
the mean arrival at our registers, so the chip's registers on the other side of a port
must be clocked at about the same time as ours. The chip's clock tree should take our
clock ports as sinks with the models' insertion, which balances its registers with ours.

Clock gating
~~~~~~~~~~~~

Each unit of the core (line buffer, feature unit, record queue, search, regression and
overlap-add) runs behind a unit clock gate, and the whole AXI domain behind a root gate.
Most of the leaf gates of the register banks sit behind these. Every gate is the kit's
latch-based ``sg13g2_slgcp_1``. The core's clock runs free along a trunk from the pin, on
Metal4 and Metal5, to the middle of the search lanes. The six unit gates hang straight
on the end of that trunk and are placed there together with the registers that drive
their enables. The free registers and the register gates of ``u_regs`` hang behind a
root buffer of their own there, delayed to the unit branches' mean arrival. The root gate sits at the top of the ``axi_clk`` tree. A gate opens one cycle
before work can reach its unit, from an enable register on the free clock, and stays
open for seven more edges after the last wake.

``scan_en`` drives the test enable of every gate, unit and leaf gates alike, so every
flop is clocked in scan shift. A few flops must see every edge and run on the free
clocks. On ``core_clk`` these are the reset synchronizer, the enable registers of the
unit gates, the pixel port's input stage and ready, and the overlap-add's slot phase
(40 flops). On ``axi_clk`` they are the reset synchronizer, the root gate's registers,
the slave's synchronizer of the core reset and ``cfg_irq`` (10 flops). The other 5,774
of the 5,824 functional flops are gated. The 70 spare flops have their clocks tied low.

Nothing changes at the clock ports. The chip drives both clocks free-running, as before,
and has no enable to provide. The pin capacitances and the models' clock-tree arcs are
those of the trees with their gates. The testbench compares every port, cycle for
cycle, with the gates working and with every gate held open, and finds them equal in
all 13 runs (Testbench, section Trace comparison).

The one effect that the ports show is the rest of the AXI4-Lite slave. Its readies
follow a copy of the root gate's enable register, so they are low after eight
``axi_clk`` cycles in which the slave had nothing to do, whether the gate itself works or
is held open, and the first valid raises them one ``axi_clk`` cycle later
(:doc:`interface`, section AXI4-Lite port). A master that keeps to AXI4-Lite waits for
ready and needs no change, but a bus monitor or a chip testbench that expects the
readies high while the bus is idle will see them low.

Resets
------

Both resets are asynchronous and active low, and either may be asserted alone. Each must be
held low for at least four ``axi_clk`` cycles with both clocks running, because the
assertion as well as the release passes through a two-flop synchronizer of its domain.
The core domain also waits for the AXI4-Lite slave to stop taking transfers before it
enters reset. ``test_mode`` bypasses the synchronizers and that wait for the tester. The
ports that must stop at once are gated by the raw reset port through one gate each, so
they fall while the reset is still on its way through the synchronizer.

.. list-table::
   :header-rows: 1

   * - Reset asserted alone
     - Outputs that fall at once
     - Reset through the synchronizer
     - Unaffected
   * - ``core_rst_n``
     - ``pix_tready``, ``det_tvalid``
     - The engine, the registers and the table port, once the AXI4-Lite slave has seen
       the core reset and stopped taking transfers
     - The AXI4-Lite slave's own state, and the contents of the projection, dictionary
       and coefficient tables
   * - ``axi_rst_n``
     - ``cfg_awready``, ``cfg_wready``, ``cfg_bvalid``, ``cfg_arready``, ``cfg_rvalid``
     - The AXI4-Lite slave. An outstanding transfer is lost
     - The engine, and the pixel and detail ports

The other outputs are not gated and change only once the synchronized reset reaches
their registers. Which transfers complete and which end with SLVERR around a reset is
given in :doc:`interface`, section Reset behaviour of the ports.

The gates from the reset ports show in the models as combinational arcs. At 0.1 ns of
transition and the budget's load, taking the later of rise and fall, ``core_rst_n``
reaches ``pix_tready`` in 1.78 ns and ``det_tvalid`` in 2.53 ns at the slow corner, and
``axi_rst_n`` reaches the AXI4-Lite ready and valid outputs in at most 1.28 ns (0.75,
1.07 and 0.55 ns at the fast corner). Inside the block each reset port is timed within
one period of its own clock to its synchronizer and to these gates, with no hold
requirement. The models show the paths into the synchronizers as setup arcs on the reset
ports. At the slow corner these are -1.21 ns for ``core_rst_n`` against ``core_clk``,
-1.41 ns against ``axi_clk`` (the AXI4-Lite slave's own view of the core reset) and
-1.08 ns for ``axi_rst_n``. Because every path from a reset port ends in a synchronizer
or in an output gate, the chip may time both resets as asynchronous inputs.

Port timing
-----------

The port budgets count from the mean clock arrival at the block's registers. The
constraints give each input a driver and each output a load, as in the table.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Input and output budget, max / min
     - Driver and load assumed
   * - ``pix_*``
     - west
     - ``core_clk``
     - 3.8 / 0 ns
     - sg13g2_buf_4, 10 fF
   * - ``det_*``
     - east
     - ``core_clk``
     - 4.7 / 0 ns
     - sg13g2_buf_4, 20 fF
   * - ``cfg_*``
     - west
     - ``axi_clk``
     - 8.5 / 0 ns
     - sg13g2_buf_4, 10 fF
   * - ``scan_*``, ``test_mode``
     - south, west half
     - both
     - 25% of the period / 0
     - sg13g2_buf_4, 10 fF
   * - ``core_clk``, ``axi_clk``
     - west, lowest slots
     -
     -
     - sg13g2_buf_8
   * - ``core_rst_n``, ``axi_rst_n``
     - west, beside the clocks
     - asynchronous
     -
     - sg13g2_buf_4

The models count from the clock port instead. An input budget of 3.8 / 0 ns means the
chip may change the input from the mean arrival at our registers until 3.8 ns after it.
The model's setup and hold at the port must then fit inside that window. For example, at
the slow corner the pixel inputs need 1.54 ns of hold after the clock edge at the port,
and the earliest of our registers sees the edge 1.81 ns after the port, so an input that
keeps to its budget holds 0.26 ns longer than needed. For an output, the latest
clock-to-output must come at least the budget before the next mean arrival, and the
earliest must come after the mean arrival of the same edge.

The table compares the slow and fast models with the budgets of
``signoff/edisto_sr_125.limits.toml``, at 0.1 ns of transition on the clock and data ports
and with the budget's load on each output. Each figure is the worst over the
interface's ports, and the port that sets it is named. Our registers see the clock edge
2.05 to 2.38 ns after the ``core_clk`` port and 2.24 to 2.39 ns after the ``axi_clk`` port
at the slow corner (0.89 to 1.05 ns and 0.97 to 1.03 ns at the fast corner), and each
budget is taken from the end of that range which is harder to meet. The table was
generated from the models of release 2.0 (run s08) by ``python3 checks/port_timing.py --top edisto_sr
--limits signoff/edisto_sr_125.limits.toml --liberty
slow=build/edisto_sr/handoff/edisto_sr_slow.lib --liberty
fast=build/edisto_sr/handoff/edisto_sr_fast.lib``, which ``make handoff`` runs to write
``port_timing.rst``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Budget max / min, ns
     - Model figure
     - Slow, ns
     - Slow, budget at the port
     - Fast, ns
     - Fast, budget at the port
   * - Pixel
     - inputs
     - 3.8 / 0
     - setup
     - 0.17 (``pix_tvalid``)
     - at most 1.82 (1.65 to spare)
     - 0.02 (``pix_tvalid``)
     - at most 3.15 (3.13 to spare)
   * -
     - inputs
     - 3.8 / 0
     - hold
     - 1.52 (``pix_tdata[4]``)
     - at most 2.05 (0.53 to spare)
     - 0.66 (``pix_tdata[4]``)
     - at most 0.89 (0.23 to spare)
   * -
     - outputs
     - 3.8 / 0
     - clock to output, latest
     - 3.40 (``pix_tready``)
     - at most 6.25 (2.85 to spare)
     - 1.45 (``pix_tready``)
     - at most 5.09 (3.64 to spare)
   * -
     - outputs
     - 3.8 / 0
     - clock to output, earliest
     - 3.31 (``pix_tready``)
     - at least 2.38 (0.93 to spare)
     - 1.42 (``pix_tready``)
     - at least 1.05 (0.37 to spare)
   * - Detail
     - inputs
     - 4.7 / 0
     - setup
     - 0.08 (``det_tready``)
     - at most 0.92 (0.84 to spare)
     - -0.04 (``det_tready``)
     - at most 2.25 (2.29 to spare)
   * -
     - inputs
     - 4.7 / 0
     - hold
     - 1.34 (``det_tready``)
     - at most 2.05 (0.71 to spare)
     - 0.63 (``det_tready``)
     - at most 0.89 (0.26 to spare)
   * -
     - outputs
     - 4.7 / 0
     - clock to output, latest
     - 3.21 (``det_tvalid``)
     - at most 5.35 (2.14 to spare)
     - 1.41 (``det_tvalid``)
     - at most 4.19 (2.79 to spare)
   * -
     - outputs
     - 4.7 / 0
     - clock to output, earliest
     - 2.86 (``det_tdata[15]``)
     - at least 2.38 (0.48 to spare)
     - 1.26 (``det_tdata[15]``)
     - at least 1.05 (0.21 to spare)
   * - AXI4-Lite
     - inputs
     - 8.5 / 0
     - setup
     - -0.66 (``cfg_arvalid``)
     - at most 5.11 (5.77 to spare)
     - -0.31 (``cfg_arvalid``)
     - at most 6.47 (6.78 to spare)
   * -
     - inputs
     - 8.5 / 0
     - hold
     - 1.63 (``cfg_bready``)
     - at most 2.24 (0.62 to spare)
     - 0.71 (``cfg_bready``)
     - at most 0.97 (0.27 to spare)
   * -
     - outputs
     - 8.5 / 0
     - clock to output, latest
     - 4.15 (``cfg_arready``)
     - at most 9.74 (5.59 to spare)
     - 1.76 (``cfg_arready``)
     - at most 8.47 (6.71 to spare)
   * -
     - outputs
     - 8.5 / 0
     - clock to output, earliest
     - 3.06 (``cfg_rdata[14]``)
     - at least 2.39 (0.67 to spare)
     - 1.30 (``cfg_rdata[4]``)
     - at least 1.03 (0.27 to spare)

The models hold no clock uncertainty and no offset between the clocks, which chip timing
adds in its own constraints. ``scan_en`` and ``test_mode`` are held at 0 in the
functional constraints, so they have no arcs in the models. Scan shift is timed by
``edisto_sr_shift.sdc`` alone.

Power and supply
----------------

The supply pins ``VDD`` and ``VSS`` are the block's TopMetal1 straps, which run north to
south over the whole core. TopMetal2 is left to the chip, which feeds the block from
TopMetal2 straps crossing ours. The straps in the LEF of run r39, from the same
``pins.rst``, are:

.. list-table::
   :header-rows: 1

   * - Pin
     - Layer
     - Straps
     - Width, um
     - Pitch, um
     - Strap centres, um
     - Strap ends, um
   * - ``VDD``
     - TopMetal1
     - 30 vertical
     - 4
     - 75.6
     - x = 66.78 to 2259.18
     - y = 11.12 to 1652.08
   * - ``VSS``
     - TopMetal1
     - 31 vertical
     - 4
     - 75.6
     - x = 28.98 to 2296.98
     - y = 10.71 to 1652.08; y = 10.71 to 1652.49; y = 11.12 to 1652.08

The block's own static drop is held to 3% of the supply on each rail, measured from the
points where the chip's straps cross ours. The sign-off's static drop takes these feed
points from ``signoff/edisto_sr.feeds.toml``, which ``make feeds`` writes from the routed
DEF (``checks/feed_points.py``). It assumes horizontal TopMetal2 straps of the chip, one
of each net every 150 um, with the VDD straps at y = 75, 225 ... 1575 um and the VSS
straps half a pitch above them, at y = 150, 300 ... 1650 um. Each crossing with a
TopMetal1 strap of the same net is a feed point, which gives 330 for VDD and 341 for VSS
on the layout of run r39, the same points that the committed file holds.

The whole sign-off of run r39 found a static drop of 0.037% on VDD and 0.037% on VSS
from those points, so the block takes about 0.04% of its 3%. The drop of the chip's grid
and package down to the feed points adds to ours and is the chip's to budget. A chip that
holds the whole path from its supply to our cells to 3% thus has about 2.96% left for its
own grid.
A chip grid coarser than the assumed pitch gives the block fewer feed points and more
drop, and needs ``make feeds`` and the drop run again.

Test
----

Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``. They are stitched by
location after the first global placement, and stitched again once the clock trees are
built, in the same domains and with the same lengths. Each chain then takes its flops
unit gate by unit gate, and within a unit by the last clock gate above each flop and by
the leaf of the tree, so that only 20 links of all the chains pass from the branch of one
unit gate to another.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each
   * - 0 to 6
     - ``core_clk``
     - 815 (release 1.3: chain 3 holds 814)
   * - 7
     - ``axi_clk``
     - 120

In scan shift ``scan_en`` and ``test_mode`` are both 1 and the tester's 25 MHz clock
drives both clock ports in phase, so a full load takes 815 cycles (32.6 us). ``scan_en``
selects shift and also holds every clock gate open, the unit gates included.
``test_mode`` bypasses the reset synchronizers, so that the tester drives every flop's
clear directly through the reset ports. In functional mode ``scan_en`` and ``test_mode``
must be 0. The test ports have a budget of a quarter of the period against the mean
arrival of their clock (``scan_en`` and ``test_mode`` against both) in both SDC files.

Note that ``test_mode``, ``scan_in[3]``, ``scan_in[5]`` and ``scan_in[6]`` present 75 to
121 fF at their pins in the slow model, against 2 to 20 fF for every other input. Most of
that load is wire, because the first cell on each of these nets sits far inside the
block (``test_mode`` drives only the two reset bypass muxes). The chip's drivers of these
pins must be sized for it.

What the chip provides and keeps clear
--------------------------------------

The chip provides the two clocks in phase as above, the resets, the feed of our
TopMetal1 straps from its TopMetal2, and the test ports, with ``scan_en`` and
``test_mode`` at 0 in functional mode. It keeps its own wiring off Metal1 to TopMetal1
over the block, which the LEF obstructs, and may route TopMetal2 freely over it.

The GDS holds the standard-cell fillers but no metal fill, and the sign-off of run r39
did not check density. Metal fill over our outline is left to the chip's fill step,
which must keep to the kit's fill rules around our shapes.

Each SRAM sits in a wrapper that ties its BIST inputs low and ``A_DLY`` high. The chip
has no BIST access to the SRAMs, and no port of the block reaches their BIST pins. Scan
covers the flops but not the SRAM arrays.

The sign-off's LVS of run r39 took the SRAMs as black boxes. ``edisto_sr_pg.v`` connects
their ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins to VDD and VSS, so a chip LVS that looks
inside them needs the kit's SRAM netlists.

Power figures
-------------

Power comes from the routed layout of run r39 at the typical corner (1.20 V, 25 C), with
the extracted parasitics and the activity of three testbench runs on the routed netlist
(``make power power-ratios``). Each run is counted from the start of its power window,
after the first patch row, to its end.

.. list-table::
   :header-rows: 1

   * - Activity set
     - Window, ns
     - Standard cells, mW
     - SRAMs, mW
   * - ``test=workload``, full load (all textured, back-to-back groups)
     - 69,967 to 335,148
     - 11.0345
     - 6.6482
   * - ``test=idle``, clocks running, no valid input
     - 70,051 to 258,897
     - 0.6175
     - 0.0039
   * - ``test=quarter``, one patch in four textured at the 20 frames/s pixel rate
     - 84,320 to 357,855
     - 4.2225
     - 1.7728

The idle standard-cell power is 5.60% of full load (limit 15%) and the quarter-textured
power 38.27% (limit 45%), and 99.13% of the flops sit behind clock gates (limit 90%). At
full load the block draws 17.68 mW with the SRAMs. The sign-off computes a full-load
figure of its own, from the same dump over the same window, which was 20.48 mW with the
SRAMs on run r39. ``make handoff`` copies ``power.txt`` and the output of
the ratio check into the hand-off as they stand.
