Runs s02 to s04: two-cycle reads, the scan head and the routing repair
======================================================================

These runs took the RTL with the two-cycle reads of the 1024-word macros through the
whole flow at 8.0 ns and then fixed, one at a time, what the project's checks and the
sign-off found. Each layout stage took under a minute.

s02: two-cycle reads through every stage
----------------------------------------

Commit bbaa865 has the regression reading each bank every other cycle, the overlap-add's
new schedule, the two-cycle wrappers and the multicycle path on their data pins.
Synthesis gave 37,812 cells and 5,873 registers (37,574 and 5,825 in run s01), and the
flow met timing at every stage at four threads:

.. list-table::
   :header-rows: 1

   * - Stage, flow's own timing
     - Setup, ns
     - Hold, ns
   * - Placement (ideal clocks)
     - 0.00 (no failing endpoint)
     - not timed
   * - Clock tree
     - +0.11
     - -0.81 before hold repair
   * - Final
     - +0.11
     - +0.08

``make signoff`` stopped at the scan flush of the routed netlist:

.. code-block:: text

   chain 4  scan_in[4]   -> scan_out[4]    822 flops  PASS
   chain 5  scan_in[5]   -> scan_out[5]    822 flops  FAIL: the pattern never arrives (0 unknown bits, last bits 1011010011001111)
   chain 6  scan_in[6]   -> scan_out[6]    822 flops  PASS

The trace showed chain 5's pattern arriving on time but inverted. Repair at placement had
replaced the buffer behind ``scan_in[5]`` with inverters (``rebuffer10043``, an
``sg13g2_inv_8``, then an ``sg13g2_inv_2``). The re-stitch after the tree starts each
chain behind the port's single load and took that load for a buffer, so the first flop
of chain 5 hung on the inverted net. Every link between flops was right. The flush on the
placed netlist had passed, because there the chain still ran through both inverters. The
equivalence checks could not see it, since they hold ``scan_en`` at 0.

s03: the chain head behind a buffer only
----------------------------------------

The re-stitch now steps past the port's load only where it is a buffer (commit cbabfe8),
and the flow ran again from the tree at eight threads. All eight chains flushed, and every
project check of the routed layout passed (final setup +0.04 ns, hold +0.08 ns, clock
report, macro paths, layout check, spare checks, power ratios, thirteen trace
comparisons). The sign-off failed one item:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 98 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[5]

With the inverters left without loads and removed, the first flop of chain 5 sat on the
port net itself. Marking the port buffers ``dont_touch`` after ``buffer_ports`` did not
help: in a trial placement, setup repair still rebuilt the buffering of three scan inputs
and left ``scan_in[4]`` to ``scan_in[6]`` behind repair buffers of its own. The re-stitch
therefore inserts a buffer of its own at a scan input that has none
(``scan_in5_buffer``), and the inverters go with the other buffers left without loads
(commit 2dbf00c). On the trial build the port net of ``scan_in[5]`` then holds the pin
and the new buffer alone, and the buffer's net the first flop of the chain alone.

s04: routing repair without rebuilt logic
-----------------------------------------

The same trial build, from the placement with the ``dont_touch`` marks, stopped in the
routing stage:

.. code-block:: text

   global route after repair: 285 tracks over the adjusted capacity, 0 gcell edges short of tracks, worst setup slack -1.577 ns
   Error: route.tcl, 88 setup slack -1.577 ns at global route is below -0.400 ns

Repair on global-route wires had ended at +0.515 ns, after ``RSZ-9903 Rebuilt 1 cones of
logic``, and the incremental reroute of the changed nets read -1.58 ns at
``u_feature.g_product[2].pair_q[17]``. The rebuilt cone was judged on wires that the
reroute did not give it. Run s03's routing had rebuilt nothing and read +0.468 ns. With
``-skip_pin_swap`` the repair keeps the logic as it is and only sizes and buffers: the
same layout read +0.398 ns at global route and +0.07 ns setup and +0.08 ns hold in the
final timing, and its scan flush passed (commit 2cc66e0).

.. list-table::
   :header-rows: 1

   * - Run
     - Final setup, ns
     - Final hold, ns
     - What stopped it
   * - s02
     - +0.11
     - +0.08
     - scan flush, chain 5 inverted
   * - s03
     - +0.04
     - +0.08
     - sign-off ``electrical``, ``port_buffers`` on ``scan_in[5]``
   * - s04
     - +0.07
     - +0.08
     - nothing after the routing fix (flow and scan flush only)

Run s03's routed layout also gave the figures that the specification's targets ask of
this grade: core_clk insertion 2.528 ns and skew 0.543 ns, axi_clk 2.252 and 0.141 ns,
port registers within 0.201 and 0.105 ns of their means (slow corner); idle power 5.60%
and quarter-textured 37.78% of full load, 98.00% of flops gated, 13.112 mW of
standard-cell power at full load; 843 hold-fix cells, 19 of them at scan inputs.
