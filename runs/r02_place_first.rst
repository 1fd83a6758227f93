r02: first placement, without timing repair
===========================================

Netlist of r01 (commit 3e2d41e, LANES=4), stage scripts of commit 7e92ed8 run
by hand through floorplan, scan swap, pins, grid, global placement, scan
stitching and placement, 4 threads, about 12 s in all.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Die and core
     - 2325.60 x 1659.42 um and 2305.44 x 1636.74 um
   * - Utilization, floorplan and placed
     - 52.06% and 55.55%
   * - Scan chains
     - 7 of 804 to 805 flops on ``core_clk``, 1 of 115 on ``axi_clk``
   * - Worst setup slack, func, slow corner, ideal clocks
     - -3.05 ns (TNS -60.86 ns)
   * - Worst setup slack with the test ports free
     - -3.81 ns

The worst functional path runs from ``u_order.read_pointer`` into
``u_overlap.sums`` through about 35 logic levels across 1 mm: the record
queue's head was read combinationally into the overlap-add's sums. With the
test ports free, the worst path is ``test_mode`` into the AXI ready outputs,
which exists only in shift mode at 40 ns. A trial ``repair_timing`` outside the
flow met the clock (worst core path +0.69 ns, at the bank read registers).

Two causes followed. The placement stage had no timing repair, and the record
queue path is long in the RTL itself. Both are taken up in the next runs: a
register at the overlap-add's input, and repair at placement with the
functional case analysis on ``test_mode``.

Not run here: global routing, clock trees, sign-off. The core grid had no
Metal5 straps, because the grid generator stopped on channel repair beside the
macros (PDN-0179).
