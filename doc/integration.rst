Integration notes
=================

These notes are for the chip team that places ``edisto_sr``. The block is one flat hard
macro with its own clock trees, power grid up to TopMetal1 and full scan. What it sees at
its ports is in :doc:`interface`.

Views
-----

``make views`` writes the hand-off views under ``build/edisto_sr/views/``: the GDS with the
SRAMs merged, the LEF abstract, the final netlist, the SPEF at both RC corners, Liberty
timing models at the slow and fast corners, and the SDC of both modes. None of them is
committed, since each is rebuilt from the repository.

Clocks
------

``axi_clk`` must be the synchronous divide-by-two of the source of ``core_clk``, with its
rising edges on every other rising edge of ``core_clk``. Paths between the two domains are
timed inside the block as single-cycle paths, so the chip must keep the two clocks in
phase at the block's ports. The block allows at most 0.2 ns of offset between the two
ports, in either direction, and is timed with that offset on every crossing path. Chip
timing must check the offset, since the block's Liberty model has no view of the internal
crossing paths. In scan shift both ports carry the tester's clock in phase.

Resets
------

Both resets are asynchronous and active low, and either may be asserted alone. Each must be
held low for at least four ``axi_clk`` cycles with both clocks running, because the
assertion as well as the release passes through a two-flop synchronizer of its domain.
``test_mode`` bypasses the synchronizers for the tester.

Port timing
-----------

The port budgets count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Input and output budget
     - Driver and load assumed
   * - ``pix_*``
     - west
     - ``core_clk``
     - 3.8 ns
     - sg13g2_buf_4, 10 fF
   * - ``det_*``
     - east
     - ``core_clk``
     - 4.7 ns
     - sg13g2_buf_4, 20 fF
   * - ``cfg_*``
     - west
     - ``axi_clk``
     - 8.5 ns
     - sg13g2_buf_4, 10 fF
   * - ``scan_*``, ``test_mode``
     - south, west half
     - both
     - 25% of the period
     - sg13g2_buf_4, 10 fF
   * - ``core_clk``, ``axi_clk``
     - south-west corner
     -
     -
     - sg13g2_buf_8
   * - ``core_rst_n``, ``axi_rst_n``
     - west, beside the clocks
     - asynchronous
     -
     - sg13g2_buf_4

``pix_tready``, ``det_tvalid`` and the AXI4-Lite ready and valid outputs also depend on
the raw reset ports through one gate each, so that a port stops the moment its reset
asserts.

Power
-----

The block's supply pins ``VDD`` and ``VSS`` are straps on TopMetal1. TopMetal2 is left to
the chip, which feeds the block from TopMetal2 straps crossing those pins. The block's
own static drop is held to 3% of the supply, measured from the points where the chip's
straps would cross. The drop of the chip's grid down to those points adds to it and must
be budgeted by the chip.

The sign-off's static drop takes its feed points from ``signoff/edisto_sr.feeds.toml``,
which ``make feeds`` writes from the routed DEF (``checks/feed_points.py``). It assumes
horizontal TopMetal2 straps of the chip, one of each net every 150 um, VDD and VSS half
a pitch apart, and a feed point at each crossing with a TopMetal1 strap of the same net:
330 for VDD and 341 for VSS on the layout of run r05. A chip grid coarser than that
pitch gives the block fewer feed points and more drop, and needs the drop run again.

Test
----

Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 are clocked by
``core_clk`` and chain 7 by ``axi_clk``. ``scan_en`` selects shift and also holds every
clock gate open. In functional mode ``scan_en`` and ``test_mode`` must be 0.
