r10: hold-fix cells and full-load power of r05 and r08 by class
===============================================================

No new layout. The routed databases of r05 and r08 (the layout of release 1.0) were
read by two reports of the project, added or extended in the commit of this record:

- ``make power-branches`` (``checks/power_branches.tcl``), which now also gives a table
  by class: the core trunk, the core tree above the unit gates, the AXI root tree, the
  trees below any gate, the unit gates, the leaf gates, the flops, the hold-fix cells
  (the cells named ``holdN`` that timing repair inserts) and the other logic. Typical
  corner, the workload run's dump over its window, the routed parasitics.
- ``make hold-classes`` (``checks/hold_classes.tcl``, new), in a session that loads the
  fast corner alone, with the flow's constraints (``scan_en`` free, ``test_mode`` at 0).
  It follows each hold-fix cell forward to the pins that it delays, takes the worst of
  their endpoints by hold slack, and classes that endpoint by the worst hold path into
  it. The branch of a register is the first clock gate below its domain's root (a unit
  gate in r08, a leaf gate in r05, which has no unit gates), or ``free``. Skew is the
  capture register's clock latency less the launch register's, without derates. OCV is
  what the 5% derates add to the hold requirement on the clock path that launch and
  capture do not share: the capture latency's rise and the launch latency's fall, less
  the pessimism removal credit. ``make hold-classes-bad`` shows the report refusing a
  database without hold-fix cells.

Full-load standard-cell power by class
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - r05 cells
     - r05 mW
     - r08 cells
     - r08 mW
   * - core trunk
     - 4
     - 0.106
     - 4
     - 0.103
   * - core tree above the unit gates (r05: above the leaf gates)
     - 185
     - 2.103
     - 34
     - 0.276
   * - AXI tree above its gate
     - 20
     - 0.074
     - 19
     - 0.065
   * - trees below the gates
     - 1,178
     - 5.541
     - 1,441
     - 9.274
   * - SRAM clock pins (the leaf buffers' share)
     - 8
     - 0.005
     - 8
     - 0.003
   * - unit clock gates
     - 0
     - 0
     - 7
     - 0.038
   * - leaf clock gates
     - 145
     - 0.390
     - 146
     - 0.334
   * - flops
     - 5,722
     - 4.131
     - 5,752
     - 3.912
   * - hold-fix cells
     - 2,280
     - 0.015
     - 2,764
     - 0.034
   * - other logic (the count includes fill cells)
     - 160,181
     - 1.022
     - 159,052
     - 1.022
   * - total
     -
     - 13.386
     -
     - 15.060

The hold-fix cells draw almost nothing; the rise of 1.67 mW is in the clock network.
What r05 spent above its leaf gates (2.10 mW) r08 spends below the unit gates, on trees
that run whenever their unit is awake, which at full load is always, and those trees cost
more: 10.03 mW for the whole core network against 8.14 mW. By unit, the trees below the
gates draw 5.91 mW in the search unit (1,631 flops) and 0.32 to 1.05 mW in each of the
others. The tree builder aimed every leaf at 83.6 ps of slew at the slow corner, the
libraries' pace (its message LPN-0154), and the gated levels at 0.1 ns of skew; the
sign-off allows 150 ps of clock slew at the typical corner.

Hold-fix cells by endpoint class, fast corner
---------------------------------------------

Skew, OCV and uncertainty are means over the hold-fix cells, in ns; the last column is
the least hold slack of the class now, with the cells in place.

.. list-table::
   :header-rows: 1

   * - Class
     - r05 cells / endpoints
     - r05 skew / OCV
     - r08 cells / endpoints
     - r08 skew (max) / OCV / uncertainty
     - r08 least slack
   * - scan input within one branch
     - 11 / 10
     - 0.005 / 0.049
     - 481 / 456
     - 0.016 (0.087) / 0.037 / 0.05
     - 0.149
   * - scan input across branches or domains
     - 978 / 922
     - 0.011 / 0.042
     - 691 / 352
     - 0.024 (0.121) / 0.068 / 0.05
     - 0.165
   * - functional within one unit
     - 90 / 78
     - 0.014 / 0.040
     - 48 / 48
     - 0.003 (0.018) / 0.039 / 0.05
     - 0.169
   * - functional across units or domains
     - 196 / 131
     - -0.004 / 0.069
     - 385 / 276
     - 0.011 (0.065) / 0.077 / 0.03 (0.25 across domains)
     - 0.178
   * - macro (SRAM) pins
     - 820 / 441
     - -0.103 / 0.034
     - 963 / 465
     - -0.032 (0.025) / 0.034 / 0.05
     - 0.135
   * - launched from an input port
     - 155 / 102
     - -0.002 / 0.080
     - 140 / 81
     - 0.015 (0.058) / 0.097 / 0.03
     - 0.075
   * - no endpoint found (dangling)
     - 30
     -
     - 56
     -
     -
   * - total
     - 2,280
     -
     - 2,764
     -
     -

Launch and capture branches, the largest pairs of r08 (cells):

- scan within one branch: regression 288, search 107, overlap-add 54, line buffer 18,
  feature 13;
- scan across branches: regression to overlap-add 189, regression to search 144,
  overlap-add to regression 84, line buffer to feature 60, feature to record queue 44;
- functional across: feature to record queue 91, the registers' response gate to the
  AXI root 62, record queue to search 55, AXI root to feature 52, regression to
  overlap-add 47, line buffer to feature 35;
- macro pins: from the regression branch 658, search 120, overlap-add 87, feature 54,
  line buffer 44.

``build/edisto_sr/reports/hold_classes.txt`` gives all pairs and ``hold_classes.csv``
each endpoint.

What the tables say
-------------------

- r05's record counted only one round of its repair ("290 hold buffers"). Its
  database holds 2,280 hold-fix cells: 6 at placement, 780 at the clock tree, 293 at
  global route and 1,201 on extracted wires. r08 put in 973, 282 and 1,498 at the same
  steps. The figure of about 290 in r08's record is wrong; r05's is 2,280.
- Scan inputs take 1,172 of r08's cells. The stitching after the first placement orders
  each chain along a curve over the core, so consecutive flops sit under different unit
  gates (691 cells) or under different leaf gates of one unit (481). Their skew is small
  on average (0.016 and 0.024 ns) but reaches 0.12 ns, and the unshared clock path adds
  0.04 to 0.07 ns of OCV to a link whose data path is one clock-to-output time.
- Skew is not the main cause in any class: the mean is 0.003 to 0.024 ns. OCV on the
  unshared clock is 0.034 to 0.097 ns, largest between units and from ports.
- Every class ends with far more hold slack than the repairs aim at (0.03 ns at the tree
  and global route, 0.1 ns on extracted wires): the medians are 0.18 ns at scan inputs,
  0.22 ns across units and 0.26 ns at the SRAM pins. In run r14 (the chains reordered,
  the same repairs), the cells on the SRAM pins' paths add a median 0.48 ns at the fast
  corner where the median pin lacks 0.26 ns without them (its slack without the cells
  is -0.13 ns, and the repairs aim at +0.13 ns there). The repairs on placement and
  global-route estimates pad paths that routing then makes slower, in steps of a delay
  cell of up to 0.3 ns.
- 1,842 of r08's 2,764 cells are ``sg13g2_buf_1``, mostly from the repair on extracted
  wires, which pads in steps of about 0.04 ns.
- The repair on extracted wires keeps 0.1 ns everywhere because the flow reads some hold
  paths better than the sign-off does. Compared endpoint by endpoint on r08 (the flow's
  fast-corner session against the sign-off's ``func`` hold slacks, 12,581 endpoints),
  the flow reads 95% of them within 0.045 ns of the sign-off. The large differences,
  up to 0.151 ns, are all on paths from ``axi_clk`` registers to ``core_clk`` ones,
  whose clock trees the two extractions read differently; scan links that hop between
  unit branches differ by up to 0.077 ns.
