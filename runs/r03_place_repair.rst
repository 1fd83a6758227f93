r03: placement with timing repair and the full power grid
==========================================================

Netlist of the synthesis script of commit 9c8124b (LANES=4, 37,401 cells), stage
scripts of this change, run by ``make place`` from a clean build folder, 4 threads. Synthesis and the seven
layout stages took 53 s, of which global placement took 11 s and placement 20 s.

The placed design met the clock with ideal clocks at the slow corner, 5% OCV and
the setup uncertainty of the constraints. The worst functional paths are the
bank reads into their read registers, which leave 1.13 ns after the macro's
7.67 ns access:

.. code-block:: text

   u_regress.u_bank3_ram.read_data[47]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    8.79    7.67    1.13 (MET)
   u_regress.u_bank2_ram.read_data[49]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    8.80    7.66    1.14 (MET)

The worst path outside the SRAM reads runs from ``u_regress.lane_features`` into
the products of slice 1, with 1.55 ns to spare.

Causes and fixes
----------------

Both placement calls had ``-skip_io``, which in our placer also turns off its
timing and routability aims, and the placement stage had no timing repair. On this
netlist the r02 scripts left -2.22 ns on ``u_feature.g_product[0].odd_q`` into
``u_feature.features``, and that path was a placement without timing, not a long path in the
RTL: with the option gone it has 2.14 ns to spare. Placement now repairs slew
and load with 20% margins and setup towards +0.3 ns. The flow holds
``test_mode`` at 0 and leaves ``scan_en`` free, because the paths from
``test_mode`` to the AXI ready outputs exist only in shift mode at 40 ns.

Synthesis drove the constants from one tie cell of each kind, partly through
buffers, and repair gave each pin its own tie late (RSZ-9912). Global placement
now takes out the 168 buffers behind the ties and gives every pin its own tie
cell first. The platform's Liberty of the 64x64, 256x64 and 1024x64 macros gives
A_DOUT a limit of 6.4e-14 pF instead of 0.064 pF, which left 384 pins that repair
could not fix (RSZ-9601). The flow reads the kit's views, which differ in that
line alone.

The core grid now has Metal5 straps. They had stopped the grid tool on channel
repair (PDN-0179) because each strap lay over a rail and cut that rail's via
stacks to TopMetal1. Each strap now lies in the middle of a row. The rows in
gaps closed to cells are removed at the floorplan, since no strap reaches them.

Repair buffers joined the read-register fences and were dragged up to 448 um
into them by legal placement. They are taken out of the fences after each repair.

.. list-table::
   :header-rows: 1

   * - Item
     - r02 scripts
     - r03
   * - WNS and TNS, func, ns
     - -2.22, -36.5
     - +1.13, 0
   * - WNS with ``scan_en`` free, ns
     - -4.09 (``test_mode`` free too)
     - +1.13
   * - Cells, of them buffers and inverters
     - 42,389, 8,036
     - 42,065, 7,705
   * - Placed utilization
     - 56%
     - 55.1%
   * - Core Metal5 straps
     - none
     - 75.6 um pitch for each net

A global route of the placed design on a copy ended with no overflow, 10.7% of
the tracks used and the tightest area at 113% of what detailed routing fills.
The early sign-off on ``place.def`` gave SIGNOFF PARTIAL with lock, sdc,
constrained and exceptions passing. The layout check passed, the bad copy failed
it on the macro and the pin, the placed netlist is equivalent to the RTL and
every chain flushes.

Not run: clock trees, routing, hold, IR drop and DRC of the new grid.
