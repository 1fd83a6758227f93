r04: placement after the RTL path fixes
=======================================

Commit 716df25, ``make place BUILD=build/runs/r04 THREADS=4`` from an empty build
folder (synthesis and the seven layout stages in 41 s).

The record queue now keeps its head in a register, the overlap-add works out its
column step ahead of the late handshakes, the regression selects patches with
one-hot copies of its slot, each search lane registers copies of its feature
select and takes the magnitude in its compare stage, and the projection registers
sums of product pairs. Detail output is the same cycle for cycle in all twelve
bench runs, and the synthesized netlist is equivalent to the RTL.

Before the change, placements at densities of 0.60, 0.65 and 0.70 without repair
ended at -2.22, -2.22 and -2.03 ns, with ``u_feature.features``,
``u_regs.ack_rdata``, ``u_regress.group_active`` and ``u_overlap.sums`` failing.
After it they ended at +1.01, +0.61 and +0.80 ns before repair. With the flow's
repair, the worst paths are now the bank reads:

.. code-block:: text

   u_regress.u_bank3_ram.read_data[63]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    8.79    7.67    1.13 (MET)
   u_regress.u_bank3_ram.read_data[9]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)     8.79    7.66    1.13 (MET)

.. list-table::
   :header-rows: 1

   * - Item
     - r03
     - r04
   * - Cells after synthesis
     - 37,401
     - 37,439
   * - Flops, clock gates
     - 5,808, 141
     - 5,722, 145
   * - Worst setup slack, func, slow, placed, ns
     - +1.13
     - +1.13
   * - Worst logic path outside the SRAM reads, ns
     - +1.55
     - +1.56 (u_linebuf.ready_q)
   * - Placed standard-cell area, um2
     - 703,600
     - 697,900

The SRAM read registers are now the limit at placement, at 1.13 ns after the
7.67 ns access, which the RTL cannot change. Not run: clock trees, routing, hold.
