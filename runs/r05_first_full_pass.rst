r05: first full pass, routed to GDS and signed off whole
========================================================

Commit d18277b (the layout flow of b9f87fa and the RTL of 716df25), built from an
empty build folder with ``make finish gds views`` (four threads; synthesis and all
ten layout stages in about two minutes), then ``make clock-report``,
``make macro-paths``, ``make eqcheck-route``, ``make scan-flush`` and
``make reset-xsim`` with ``CHECK_NETLIST=build/edisto_sr/final.v``, ``make power
power-ratios``, and the whole sign-off, ``signoff run signoff/edisto_sr.toml -j 8
--out build/signoff/full2`` (4,868 s, the DRC deck the longest). An excerpt of that
run is in ``r05_signoff.txt``.

Layout
------

Die 2328.48 x 1663.20 um (aspect 1.40), core 2308.32 x 1640.52 um at 52%
utilization as the plan defines it. 37,439 cells after synthesis. Before detailed
routing, 290 hold buffers went in. Global routing left 57 gcell edges 96 tracks
over their adjusted capacity, all within their free tracks. Detailed routing ended
with 0 violations after four passes, and antenna repair found 0 violations. Signal
wire 2.59 m on Metal2 to Metal5, none on the top metals.

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow (own extraction)
     - Sign-off (its extraction)
   * - Worst setup slack, func, slow, ns
     - +1.16, TNS 0
     - +1.146, bank 3 read data
   * - Worst hold slack, ns
     - +0.13
     - +0.103, fast corner, ``u_axil.req_wdata[2]`` to ``u_regs.threshold_value[2]``
   * - Shift mode, worst setup / hold, ns
     - not timed by the flow
     - +27.07 / +0.103

``make macro-paths`` (flow extraction at both corners): worst read-path setup into the
bank read registers 1.165 ns (bank 3, slow), worst hold into the macros' pins 0.141 ns
(bank 0, fast), the overlap macro 1.300 ns and 0.169 ns.

Clocks (``make clock-report``)
------------------------------

.. code-block:: text

   slow core_clk: insertion 2.058 ns, skew 0.378 ns over 5615 pins, port registers within 0.095 ns
   slow axi_clk:  insertion 2.003 ns, skew 0.035 ns over 115 pins, port registers within 0.023 ns
   slow: mean arrivals of core_clk and axi_clk 0.033 ns apart
   fast core_clk: insertion 0.976 ns, skew 0.191 ns, port registers within 0.047 ns
   fast axi_clk:  insertion 0.849 ns, skew 0.017 ns, port registers within 0.011 ns
   fast: mean arrivals 0.067 ns apart

Netlist checks
--------------

- Equivalence of the routed netlist with the RTL, scan held off: equivalent (exit 0).
- Scan flush on the routed netlist: all eight chains pass (801 flops on chain 6,
  115 on chain 7, the AXI chain).
- Four-state run after reset on the routed netlist: no control output unknown.

Power (``make power power-ratios``)
-----------------------------------

Standard cells at the typical corner, the SRAMs left out of the ratios, over each
run's window with the routed parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Window, ns
     - Standard cells, mW
     - SRAMs, mW
   * - workload (full load)
     - 69,967 to 335,129
     - 13.386
     - 8.883
   * - idle
     - 70,051 to 258,878
     - 3.208
     - 0.319
   * - quarter (one patch in four textured, 20 frames/s pixel rate)
     - 84,320 to 357,836
     - 5.995
     - 3.311

Idle / full 0.2396 (limit 0.15): fails. Quarter / full 0.4478 (limit 0.45): passes.
Flops behind clock gates 94.65%, 5,416 of 5,722 behind 145 gates (limit 90%):
passes. The idle power is the clock trees above the gates (2.27 mW) and the 306
free-running flops (0.68 mW); run r06 gives the breakdown and the fix it calls for.

Sign-off
--------

29 checks passed, ``frozen``, ``rebuilt``, ``levels`` and ``faults`` had nothing to
judge, and ``record`` failed because ``runs/signoff.csv`` had no row yet. The row
was then written by ``signoff run signoff/edisto_sr.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions,goals,record
--record -j 8 --out build/signoff/record`` on the same layout (18 figures, equal to
those of the whole run) and committed. Among the
passes: DRC with the kit's 862 KLayout rules, LVS with the SRAMs as black boxes,
static drop 0.045% on VDD and 0.035% on VSS, antenna, routing (no opens or shorts,
nothing above Metal5), slack in both modes at three corners, clocks, electrical
(every switching port buffered, from run b9f87fa on), crossings, equivalence of
the routed netlist with the synthesized one and with the RTL, gate-level
simulation, mutants and 100% line and branch coverage. The sign-off's own
full-load power is 25.28 mW including the SRAMs.

Idle power by clock branch
--------------------------

The standard-cell power of each activity run was split by branch of the clock trees
with ``make power-branches`` (``checks/power_branches.tcl``), with ``POWER_DIR``,
``POWER_DEF`` and ``POWER_SPEF`` naming the power runs, DEF and SPEF of the r05 layout
rebuilt from commit ba650c6. That rebuild reproduced the figures of r05 (+1.16 ns
worst setup slack in the flow, 3.208 mW of standard cells in the idle run). The
check uses the dumps, windows, corner and parasitics of the power report, and the
rows of each run add up to that report's standard-cell total (3.2078, 5.9948 and
13.3862 mW). ``make power-branches-bad`` feeds it the workload dump under the idle
name, and the check refuses it (13.39 mW against 3.21 mW in the power report).

The clock network is traced from the ``core_clk`` and ``axi_clk`` ports through the
buffers to the clock gates, registers and SRAMs. A tree cell belongs to a unit when
every sink in its fanout cone lies in that unit, and is shared otherwise. The trunk
is the four ``core_trunk_*`` buffers, since the port's own net has no driving cell
and its switching power is in no cell's figure. The row of SRAM clock pins is the
switching power of the leaf buffers into the ``A_CLK`` pin capacitance, taken off
each buffer in the ratio of that pin capacitance to its whole net load. The SRAMs'
own clock power is macro power (0.319 mW in the idle run) and is not counted.

.. list-table::
   :header-rows: 1

   * - Branch
     - Cells
     - Idle, mW
     - Share of idle
     - Quarter, mW
     - Workload, mW
   * - core_clk trunk
     - 4
     - 0.106
     - 3.3%
     - 0.106
     - 0.106
   * - core_clk tree above the gates, cone of clock gates only
     - 44
     - 0.428
     - 13.3%
     - 0.428
     - 0.428
   * - core_clk tree above the gates, cone of SRAMs only
     - 22
     - 0.100
     - 3.1%
     - 0.100
     - 0.100
   * - core_clk tree above the gates, cone with free-running flops
     - 119
     - 1.575
     - 49.1%
     - 1.575
     - 1.575
   * - SRAM clock pins
     - 8
     - 0.005
     - 0.1%
     - 0.005
     - 0.005
   * - core_clk trees below the gates
     - 1,157
     - 0.002
     - 0.1%
     - 1.505
     - 5.541
   * - core_clk clock gates
     - 141
     - 0.224
     - 7.0%
     - 0.272
     - 0.386
   * - core_clk free-running flops
     - 291
     - 0.662
     - 20.6%
     - 0.678
     - 0.694
   * - core_clk gated flops
     - 5,316
     - 0.006
     - 0.2%
     - 0.947
     - 3.419
   * - axi_clk tree above the gates (9 delay buffers included)
     - 20
     - 0.074
     - 2.3%
     - 0.074
     - 0.074
   * - axi_clk trees below the gates
     - 21
     - 0.000
     - 0.0%
     - 0.000
     - 0.000
   * - axi_clk clock gates
     - 4
     - 0.003
     - 0.1%
     - 0.003
     - 0.003
   * - axi_clk free-running flops
     - 15
     - 0.017
     - 0.5%
     - 0.017
     - 0.017
   * - axi_clk gated flops
     - 100
     - 0.000
     - 0.0%
     - 0.000
     - 0.000
   * - Combinational logic and all other cells
     - 162,461
     - 0.006
     - 0.2%
     - 0.285
     - 1.037
   * - Total
     - 169,715
     - 3.208
     - 100%
     - 5.995
     - 13.386

In the idle run, by unit, the tree cells that serve that unit alone (SRAM-only cells
left out), its clock gates and its free-running flops draw:

.. list-table::
   :header-rows: 1

   * - Unit
     - Free-running flops
     - Own tree, mW
     - Clock gates, mW
     - Free-running flops, mW
     - Sum, mW
   * - ``u_linebuf``
     - 37
     - 0.088
     - 0.018
     - 0.084
     - 0.189
   * - ``u_feature``
     - 24
     - 0.029
     - 0.021
     - 0.054
     - 0.104
   * - ``u_order``
     - 25
     - 0.032
     - 0.011
     - 0.057
     - 0.099
   * - ``u_search``
     - 53
     - 0.120
     - 0.060
     - 0.120
     - 0.300
   * - ``u_regress``
     - 82
     - 0.140
     - 0.067
     - 0.185
     - 0.392
   * - ``u_overlap``
     - 32
     - 0.085
     - 0.043
     - 0.076
     - 0.205
   * - ``u_regs``
     - 36
     - 0.023
     - 0.005
     - 0.081
     - 0.109
   * - ``u_core_reset_sync``
     - 2
     - 0
     - 0
     - 0.005
     - 0.005
   * - ``u_axil`` (axi_clk)
     - 13
     - 0.026
     - 0.003
     - 0.015
     - 0.044
   * - ``u_axi_reset_sync`` (axi_clk)
     - 2
     - 0
     - 0
     - 0.002
     - 0.002

Of the 3.208 mW drawn in idle, 2.21 mW is the core_clk tree above the gates: 0.11 mW
in the trunk, 1.49 mW in tree cells shared by several units, 0.52 mW in cells that
serve one unit and 0.10 mW in cells that serve SRAMs alone. The rest is the 141 core
clock gates (0.22 mW), the 291 free-running core flops (0.66 mW, most in
``u_regress`` and ``u_search``) and the AXI domain (0.09 mW with its tree and
flops), while the gated flops, the trees below the gates and the logic are nearly
still. A gate at the head of each core unit would stop at most the 1.40 mW of the
unit sums above, against the 1.4 mW that run r06 finds between the idle run and the
15% limit, so the shared tree, which then has only the unit gates to reach, must
also shrink for the limit to be met. These figures are of the r05 tree, and a
layout with unit gates gets a new one.

Open after this run: the idle power ratio (``signoff/pending``). The RC rules are
nominal only, so the sign-off scales them by 1.12 and 0.88 for its corners, as its
note says.
