Runs c01 to c05: the compact outline's floorplan
=================================================

Release 2.1 puts release 2.0's netlist in a 1.4:1 outline of 2132.64 x 1523.34 um
(4,401 sites by 397 rows inside release 2.0's margins, 3,248,735 um2). The trials ran
synthesis and the layout flow of release 2.0 at eight threads with only the floorplan,
the pin places and, from c05, a fence for the AXI4-Lite slave changed. Each was read at
placement (``make unit-picture``, ``checks/path_classes.tcl``) and at global route (the
routing stage's over-capacity and timing, ``make congestion-map``). Every trial kept the
bank rows flush with the east edge (banks 0 and 2 at x 513.12, banks 1 and 3 at
x 1337.76), the line buffer in the north-west corner and the overlap macro mirrored at
(1705.92, 719.08), 120 um under bank 1.

.. list-table::
   :header-rows: 1

   * - Run
     - Dictionary
     - Projection
     - cfg pins
     - Result
   * - c01
     - MX at (547.20, 441.34), centred on the strips
     - MX, top a slice depth (93.54 um) under bank 0, y 1017.64
     - y 622 to 744, centred between the south row and the projection
     - spare stage stopped: no spot that the AXI slave leads
   * - c02
     - MX at the west edge, (10.08, 441.34)
     - as c01
     - y 165 to 287, centred between the clock pins and the dictionary
     - 11,134 tracks on 4,614 edges over capacity, -1.99 ns after repair at global route
   * - c03
     - as c01
     - as c01
     - as c02
     - 3,557 tracks on 1,811 edges over, -0.52 ns after repair at global route
   * - c04
     - as c01
     - 395 um under the line buffer, y 861.30
     - as c02
     - spare stage stopped, as c01
   * - c05
     - as c01
     - as c04
     - as c02, with the AXI slave fenced beside them
     - 136 tracks on 91 edges over, +0.715 ns after repair, routed

c01 followed the plan of the architecture. Global placement did not build the search
strips in the band: the lanes went to the west column (x 10 to 500, y 100 to 900), the
window and feature logic above the projection, the regression into the band between the
dictionary and bank 0, and the overlap-add around its macro. The AXI slave, pulled
between its pins and the register file near the middle of the block, spread into the
lanes, and the spare stage found no box that it leads by 1.5 within 100 um:

.. code-block:: text

   Error: spares.tcl, 397 spare cluster 33 of u_axil: no free spot of its region within 250.0 um of (35.867, 690.272)

c02 moved the dictionary to the west edge, under the lanes, and the cfg pins down to
the clock corner. Placement met timing (no endpoint under zero, dictionary to its
farthest lane copy +0.872 ns), but the dictionary and projection, both 784 um wide in a
503 um column, then cut the column into three parts. The lanes filled the parts above
and below the dictionary, and every net between the parts went round the macros' east
ends:

.. code-block:: text

   [INFO GRT-9010] 4614 gcell edges exceed the adjusted capacity by 11134 tracks; all have free tracks.
   global route after repair: 11962 tracks over the adjusted capacity, 0 gcell edges short of tracks, worst setup slack -1.988 ns

   tracks over capacity by 100 um tile (x 400 to 900)
     1100    4   95  799  903 1221  380     north-east of the projection
      400    7   31  235  385  707  545     east end of the dictionary
      300    4   22  391  564  953  421

c03 put the dictionary back in the band. The lanes stayed in the west column, west of the
dictionary's pin edge, and read it with +1.015 ns at placement. Over-capacity fell to a
third, and what was left lay in the channel between the projection and bank 0, 93.5 um
high, through which all of the window and feature logic above the projection reached the
rest of the block. The feature unit split across the projection, and its products failed:

.. code-block:: text

   [INFO GRT-9010] 1811 gcell edges exceed the adjusted capacity by 3557 tracks; all have free tracks.
   u_feature.g_product[0].pair_q[17]$_DFF_PP0_/D (sg13g2_sdfrbpq_2)    9.57   10.10   -0.52 (VIOLATED)

     1100    .   49  451  602  779  104     x 300 to 900, between the projection and bank 0
     1000    .   36  155  189  309  357

c04 took the projection down to 395 um under the line buffer, 249.88 um under bank 0, so
that the whole feature unit sits above it and only the 64-bit feature record crosses it.
Placement then kept the feature unit together, but the lanes, now reaching the south
edge, squeezed the AXI slave again and the spare stage stopped as in c01, at
(332.765, 352.016).

c05 fences the AXI slave in a 130 x 130 um box, 40 um in from the west edge and centred
on its pins, with its 205 cells (16,900 um2 of box for about 6,400 um2 of cells and two
spare clusters, which the spare stage may put inside their own unit's fence). The rest of
the placement is that of c04:

.. code-block:: text

   AXI fence: 205 cells in 130 x 130 um at (50.08, 161.38)
   [INFO GRT-9010] 91 gcell edges exceed the adjusted capacity by 136 tracks; all have free tracks.
   global route after repair: 125 tracks over the adjusted capacity, 0 gcell edges short of tracks, worst setup slack 0.715 ns

Its worst setup endpoint after detailed routing was ``u_overlap.fifo_count[2]`` at
+0.05 ns, with +0.08 ns of hold, in the flow's own timing. That is release 2.0's class
from ``det_tready`` into the overlap-add's queue count, which had +0.160 ns in run s01;
the detail pins now sit in the gap under bank 1 beside the output stage. With 136 tracks
on 91 edges the compact floorplan is below release 2.0's 290 tracks on 230 edges at the
same stage. Its region densities at placement, by the layout check:

.. code-block:: text

   ok    region_west              42.0 % (cells 274816 um2, free rows 653688 um2)
   ok    region_north_slices      28.0 % (cells 37037 um2, free rows 132360 um2)
   ok    region_south_slices      31.1 % (cells 38511 um2, free rows 123973 um2)
   ok    region_band              55.1 % (cells 243672 um2, free rows 442415 um2)
   ok    region_east_end          45.6 % (cells 139437 um2, free rows 305887 um2)
   ok    region_output_gap        32.0 % (cells 13089 um2, free rows 40947 um2)
   info  utilization              66.82 % of the core, 66.38 % without spares

The placements of c01 (its global placement, the last database before the spare stage
stopped), c02 and c03 are drawn with each unit in its own colour in
``runs/c01_place_units.png``, ``runs/c02_place_units.png`` and
``runs/c03_place_units.png`` (``flow/unit_picture.py``, as ``make unit-picture`` runs it;
the colours are listed in the README), and c05's, which the release keeps, in
``doc/place_units.png``. On 100 um tiles the densest cells of c01 reached 66%, of c02 70%, of c03 72%
and of c05 69%.

The first outline of the plan, 3,248,735 um2, was therefore kept, and no step up was
needed. Not read in these trials: the sign-off, power and the clock report, which the
release builds give (runs c06 on).
