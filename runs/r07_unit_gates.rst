r07: unit clock gates, routed
=============================

Commit ca27b69 (RTL of dc4a0e4), built with ``make finish gds views`` (four threads),
then ``make clock-report macro-paths power power-ratios power-branches eqcheck-route
layout-check`` and ``make scan-flush reset-xsim`` with
``CHECK_NETLIST=build/edisto_sr/final.v``.

Run r05 missed the idle limit: 3.21 mW of standard-cell power against 13.39 mW at full
load, a ratio of 0.240. Its split by clock branch (``make power-branches``, in the
record of r05) put 2.21 mW in the core tree above the leaf gates, most of it in cells
that several units share, and 0.66 mW in 291 free-running flops. A gate at each
unit's head stops all of that except the trunk, the tree up to the unit gates and a
free set of a few dozen flops.

What changed
------------

The RTL puts every unit of the core behind a unit clock gate (line buffer, feature
unit, record queue, search, regression, overlap-add) and the AXI domain behind a gate
at its root. Each gate's enable is a register on the free clock, loaded from a wake
one cycle ahead of the work and held for seven edges. The pixel port's register
stage, the enable registers and the reset synchronizers are the free set (39 core
flops and 8 on axi_clk).
The registers' flops that ran free sit behind a control gate of their own.

The first layout with the gates missed the clock limits (core_clk insertion 2.862 ns
against 2.7, skew 0.643 ns against 0.6). Two causes showed in the clock paths:

- The gated levels were built with 0.3 ns of skew each, and the three levels' skews
  add up. The gated levels now get 0.1 ns (skew 0.349 ns, insertion 2.670 ns).
- The placer had put the regression's unit gate 470 um west of the trunk's end,
  among the logic of its enable. The tree behind it ran 700 um back east before it
  fanned out, ten buffers deep, and the free flops were padded to match. The unit
  gates and their enable registers now go to the trunk's end before the trees are
  built (insertion 2.507 ns).

Tree nets also route on Metal4 and Metal5 and are estimated on them. On its own this
moved the insertion by less than 0.03 ns.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r07
   * - Cells after synthesis
     - 37,439
     - 37,596
   * - Utilization of the fixed core
     - 52%
     - 52.06%
   * - Setup slack, slow, flow extraction, ns
     - +1.16
     - +1.00
   * - Hold slack, fast, flow extraction, ns
     - +0.13
     - +0.12
   * - core_clk insertion / skew, slow, ns
     - 2.058 / 0.378
     - 2.507 / 0.317
   * - core_clk port registers from the mean, slow, ns
     - 0.095
     - 0.129
   * - axi_clk insertion / skew, slow, ns
     - 2.003 / 0.035
     - 2.381 / 0.158
   * - Standard cells, full load, mW
     - 13.386
     - 14.986
   * - Standard cells, idle, mW
     - 3.208
     - 0.538
   * - Standard cells, quarter-textured, mW
     - 5.995
     - 5.893
   * - Idle / full
     - 0.2396
     - 0.0359
   * - Quarter / full
     - 0.4478
     - 0.3933
   * - Flops behind clock gates
     - 94.65%
     - 99.18%
   * - SRAMs at full load, mW
     - 8.88
     - 6.64

Idle power by branch, in mW (``make power-branches``):

.. list-table::
   :header-rows: 1

   * - Branch
     - r05
     - r07
   * - core_clk trunk
     - 0.106
     - 0.101
   * - core tree above the gates
     - 2.103
     - 0.242
   * - clock gates
     - 0.224
     - 0.016
   * - free-running core flops
     - 0.662
     - 0.090
   * - AXI tree, gates and free flops
     - 0.094
     - 0.079
   * - everything else
     - 0.019
     - 0.010

The full-load figure rose by 1.6 mW. The trees below the gates draw 9.23 mW there
against 5.54 mW in r05, because the extra level and the tighter skew of the gated
levels take more and larger buffers. The SRAMs, whose clock pins are now behind the
unit gates, draw 2.2 mW less, so the block as a whole draws less at full load (21.6 mW
against 22.3 mW). The quarter-textured ratio gains from the line buffer's gate, which
waits on the pixels in hand rather than on the running frame.

Checks
------

- ``make clock-report``: all limits met at both corners (fast: core_clk skew
  0.163 ns).
- ``make macro-paths``: all met at both corners.
- ``make eqcheck-route``: equivalent, with scan_en held at 0.
- ``make scan-flush`` and ``make reset-xsim`` on the routed netlist: pass.
- ``make layout-check``: pass, die 2328.48 x 1663.20 um as fixed.
- Router: 0 violations, 0 antenna violations.
