Run s01: the folded RTL at 8.0 ns
=================================

The first run of the 125 MHz grade took release 1.4's folded RTL, with one-cycle reads
everywhere, through synthesis and the layout flow of release 1.3 at core_clk 8.0 ns and
axi_clk 16.0 ns (commit 345670b), at four threads. Synthesis, placement, the tree and
routing each took under a minute. Scan flops, clock gates, 5% OCV and the setup
uncertainties were in from the start.

Before it, the placement of release 1.3's base (run e15's build, at 9.43 ns) was read with
``checks/path_classes.tcl`` at the screens of the plan: 1.43 ns of slack for core and
crossing paths and 2.86 ns for AXI and ``cfg_*`` port paths. Only 296 endpoints lay under
them, and no AXI or ``cfg_*`` path did:

.. code-block:: text

   core_clk             macro u_regress.u_bank0_ram.u_macro   register u_regress.u_bank0_ram.read_data[*]      64   1.132
   core_clk             macro u_regress.u_bank1_ram.u_macro   register u_regress.u_bank1_ram.read_data[*]      64   1.133
   core_clk             macro u_regress.u_bank2_ram.u_macro   register u_regress.u_bank2_ram.read_data[*]      64   1.134
   core_clk             macro u_regress.u_bank3_ram.u_macro   register u_regress.u_bank3_ram.read_data[*]      64   1.136
   core_clk             macro u_overlap.u_overlap_ram.u_macro register u_overlap.u_overlap_ram.read_data[*]    32   1.161
   axi_clk to core_clk  register                              register u_regress_gate.hold[*]                   1   1.315
   core_clk             register                              register u_feature.features[*]                    7   1.403

Synthesis at 8.0 ns gave 37,574 cells and 5,825 registers, with its own estimate of
-1.03 ns before any repair, in the lane products, the feature products, the slice
products and the overlap packer. Placement and its repair at 8.0 ns met every one of
those, and the crossing and feature paths of the screen as well. What failed is the
class that no repair can reach, the five 1024-word macros' reads:

.. code-block:: text

   path classes of stage place: 288 endpoints under the screens (core and crossing 0.00 ns, AXI and cfg ports 0.00 ns)
   core_clk   macro u_regress.u_bank3_ram.u_macro   register u_regress.u_bank3_ram.read_data[*]     64   -0.305
   core_clk   macro u_regress.u_bank1_ram.u_macro   register u_regress.u_bank1_ram.read_data[*]     64   -0.298
   core_clk   macro u_regress.u_bank2_ram.u_macro   register u_regress.u_bank2_ram.read_data[*]     64   -0.297
   core_clk   macro u_regress.u_bank0_ram.u_macro   register u_regress.u_bank0_ram.read_data[*]     64   -0.293
   core_clk   macro u_overlap.u_overlap_ram.u_macro register u_overlap.u_overlap_ram.read_data[*]   32   -0.268

The same report after the tree, with propagated clocks, lists the same five classes
(worst -0.354 ns at bank 3) and nothing else under zero. The nearest other endpoints were
``u_overlap.fifo_count`` from ``det_tready`` (+0.160 ns), ``u_overlap.sums`` (+0.274 ns),
the enable of ``u_regs.u_control_gate`` (+0.326 ns) and the crossing into
``u_regress_gate.hold`` (+0.328 ns). No unit or leaf clock-gate enable, AXI path or
``cfg_*`` port path failed.

The worst read path of each of the other macros after the tree decides the plan's open
question on the anchor word. The dictionary reaches its farthest lane copy with
+0.692 ns (+0.757 ns at placement), so the anchor word needs no second register stage
and the lanes keep their copy gates as they are. The line buffer has +0.787 ns and the
projection +1.573 ns.

.. list-table::
   :header-rows: 1

   * - Macro
     - Worst read endpoint
     - Slack after the tree, ns
   * - ``u_regress.u_bank0_ram`` to ``u_bank3_ram``
     - ``read_data``
     - -0.338, -0.336, -0.279, -0.354
   * - ``u_overlap.u_overlap_ram``
     - ``read_data[5]``
     - -0.219
   * - ``u_search.u_dict_ram``
     - ``g_copy[0].data[63]``
     - +0.692
   * - ``u_linebuf.u_linebuf_ram``
     - ``read_data[0]``
     - +0.787
   * - ``u_feature.u_proj_ram``
     - ``read_data[20]``
     - +1.573

The run went on through routing to see the rest of the flow at the new period. The flow's
final timing read -0.39 ns of setup (bank 3's read), +0.08 ns of hold and 72.6 ns of TNS,
all of it in the macro reads. The clock report met every limit, and repair left 762
hold-fix cells, 6 of them at scan inputs. Global routing found 424 tracks over the
adjusted capacity on 281 gcell edges, all with free tracks, against 105 on 67 edges in
release 1.3 (run b08), and 1,367 on 823 edges after the repair on extracted wires, again
all with free tracks. The router left no DRC fault.

The fix that follows is the plan's: the five 1024-word macros read over two cycles, and
no other class needs an RTL change. Placed and routed slack outside those paths was at
least +0.16 ns. The standard-cell area at placement was 727,994 um2 with the spares.
