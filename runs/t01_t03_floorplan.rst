Runs t01 to t03: the two-bank floorplan
=======================================

Release 3.0's netlist (the RTL of commit 5f2ff61, 32,064 standard cells and six SRAMs
in its first synthesis) was laid out in the two-bank outline of 2049.60 x 1462.86 um.
Run t01 was the first placed and routed run of that outline. It took the floorplan of
commit c081ab7 with the layout check of commit 736dd0d through every stage at eight
threads, and then ran ``make signoff`` in the working tree. Run t02 moved the projection
one channel off the west edge in a working tree at four threads, and run t03 built the
same change, committed as a5c1f83, at eight threads.

Run t01
-------

Placement met every target of the layout check. The placed cells and macros fill
66.99% of the core (66.51% without the spares) against a derived limit of 78.36%, and
the five regions read 35.7% (west column), 45.1% (slices), 56.7% (strips), 36.4%
(overlap-add) and 27.5% (south), with the densest 100 um tile at 69.4%. Core setup at
placement, with ideal clocks, was +0.75 ns. The placement with each unit in its own
colour is ``runs/t01_place_units.png`` (``make unit-picture``, with the colours listed
in the README): the regression spreads under both banks and well into the band, the
search lanes fill the band's west half round the dictionary, and the AXI4-Lite slave
sits in its fence above the clock corner.

Global route left 414 tracks over the adjusted capacity on 229 gcell edges, with no edge
short of tracks. That is three times release 2.1's 136 on 91 (run c05), and it lay in
two places. ``flow/congestion_map.py`` on the report (as ``make congestion-map`` runs
it), for x 0 to 1300 um and y 100 to 900 um:

.. code-block:: text

   tracks over the adjusted capacity by 100 um tile, north first
      800    .    .    .    .    .    .    7   12   18    .    .    .    .
      700    .    .    .    .    .    .    .   29   48    .    .    .    .
      600  169    .    .    .    .    .    .   24   33    1    .    .    .
      500    .    .    .    .    .    .    8   15    .    .    .    .    .
      400    .    .    .    .    1    1    6   15    .    .    .    .    .
      300    .    .    .    .    2    .    5   12    .    .    .    .    .
      200    .    .    .    2    1    .    2    3    .    .    .    .    .
   Horizontal: 169 gcell edges over by 195 tracks
   Vertical: 60 gcell edges over by 219 tracks
   total: 229 gcell edges over by 414 tracks

The tile at the west edge holds 169 tracks on 20 vertical edges, all within 14.4 um of
the die's edge, in the margin and the core's first sites beside the projection's west
end. Each edge
there carries the wires of the feature unit, the line buffer and the registers and
several clock nets north and south:

.. code-block:: text

   violation type: Vertical congestion
       srcs: net:_0289_ net:_0291_ net:clknet_0_u_regs__0004_ ... net:u_linebuf_gate._14_ net:u_regs._0112_
       comment: capacity:18 usage:31 congestion:13
       bbox = (0.0000, 633.6000) - (7.2000, 640.8000) on Layer -

The projection lay flush with the core's west edge, so the wires between the west
column and the search strips, the clock trunk among them, could pass it only through
the margin or round its east end. That east end, at x 795 um, is the other hot spot:
238 tracks on 202 edges in the columns from x 600 to 1000 um, between the projection
and the west half of bank 0, where the strips meet slice 0.

Setup after repair at global route was +0.042 ns, and detailed routing ended with no
violation. Every project check of ``make signoff`` passed: equivalence, the clock report
(core insertion 2.318 ns and skew 0.412 ns, AXI 2.202 ns and 0.157 ns at the slow
corner), the bank and overlap-macro paths, the two-cycle paths, the layout check, the
power ratios (idle 5.67%, quarter-textured 37.94% at 69 cycles a pixel and 34.33% at 81,
97.82% of the flops gated, full load 12.916 mW of standard cells), the trace comparison,
the scan flush and the four-state reset run. The whole sign-off passed 28 checks and
failed two. ``record`` failed because the level had no row yet, and ``electrical``
failed on the slew limit at the slow corner, in both modes:

.. code-block:: text

   fail slew/func/slow_1p08V_125C 2 pins over; worst remap9863/B1 2.567 ns (at most 2.507),
        u_feature._3883_/Y 2.561 ns (at most 2.507)
   pass setup/func/slow_1p08V_125C 0.003397 ns (at least 0),
        u_order.count[0]$_DFFE_PP0P_/Q to u_feature.record_row_last$_DFFE_PP0P_/D
   pass hold/func/fast_1p32V_m40C 0.067044 ns (at least 0),
        u_order.request_vector[20]$_DFF_PP0_/Q to u_feature.features[22]$_DFF_PP0_/SCD

Setup held by +0.003 ns, on a path from the record queue into the feature unit, and
one of the two pins over the slew limit is in the feature unit, whose wires crowded
the margin.

Runs t02 and t03
----------------

The fix moves the projection one 40 um channel off the west edge, to (50.08, 607.46),
still mirrored and still one slice depth under the bank row. The channel is closed to
cells, so the wires that had used the margin get a routing channel of their own west
of the macro (``flow/macros_two_bank.tcl``, commit a5c1f83). The layout check's target
for the projection moved with it, and the check's placed-utilization limit, derived from
the free rows, became 78.29%.

Run t02 built this change in a working tree at four threads. The west tile keeps about
the same number of tracks over, but spread across the channel's edges, at most 3 on
one edge where the margin had 13, and the hot spot at the projection's east end falls
from 238 tracks to 70:

.. code-block:: text

   tracks over the adjusted capacity by 100 um tile, north first
      800    .    .    .    .    .    .    .    .    .    .    .    .    .
      700    .    .    .    .    .    .    .    .   33    .    .    .    .
      600  167    .    .    .    .    .    .    .   31    .    .    .    .
      500    .    .    .    .    .    .    .    .    6    .    .    .    .
      400    .    .    .    .    .    .    .    .    .    .    .    .    .
      300    .    .    .    .   14    .    .    .    .    .    .    .    .
      200    .    .    .   15    6    .    .    .    .    .    .    4    4
      100    .    .    .    1    .    .    .    .    .    .    .    .    .
   Horizontal: 50 gcell edges over by 76 tracks
   Vertical: 96 gcell edges over by 205 tracks
   total: 146 gcell edges over by 281 tracks

A small new spot of 36 tracks lies just above the dictionary's west end (x 300 to
500 um, y 200 to 400 um), on search lane nets. The routing stage reads:

.. code-block:: text

   global route: 281 tracks over the adjusted capacity, 0 gcell edges short of tracks
   global route after repair: 275 tracks over the adjusted capacity, 0 gcell edges short of tracks, worst setup slack 0.567 ns

Its log counts 156 edges at global route and 157 after the repair. The hold repair on
the extracted wires of the detailed route then inserted 405 hold buffers, and the
global router's reroute after it left 313 tracks on 175 edges over, all with free
tracks.

The sign-off's ``electrical``, ``slack`` and ``corners`` checks on t02's routed layout
(``--only`` those three) passed. The worst slew at the slow corner is 0.32 ns, at a data
pin of the projection, and setup and hold are:

.. code-block:: text

   pass setup/func/slow_1p08V_125C 0.63326 ns (at least 0), det_tready to u_overlap.fifo_count[1]$_DFF_PP0_/D
   pass hold/func/fast_1p32V_m40C 0.050291 ns (at least 0),
        u_feature.ram_mask[1]$_DFFE_PP0P_/Q to u_feature.u_proj_ram.u_macro/A_BM[14]

Run t03 built commit a5c1f83 at eight threads. Its synthesized netlist, placed DEF, final
DEF, final netlist and SPEF are byte-identical to run t02's, and its GDS differs only in
the date stamps. The same three sign-off checks passed with the same figures. Its clock
report met every limit: core insertion 2.299 ns and skew 0.312 ns, AXI 2.339 ns and
0.180 ns at the slow corner, with the port registers within 0.062 ns (core) and
0.115 ns (AXI) of their domain's mean.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run t01
     - Runs t02 and t03
   * - Projection
     - (10.08, 607.46), flush with the west edge
     - (50.08, 607.46), one channel off the west edge
   * - Placed, with spares (limit)
     - 66.99% (78.36%)
     - 66.92% (78.29%)
   * - Densest region, densest tile
     - strips 56.7%, 69.4%
     - strips 56.2%, 71.3%
   * - Global route, tracks over on edges (congestion report)
     - 414 on 229
     - 281 on 146
   * - West tile, tracks on edges, most on one edge
     - 169 on 20, 13
     - 167 on 68, 3
   * - Columns x 600 to 1000 um, tracks on edges
     - 238 on 202
     - 70 on 50
   * - Setup after repair at global route
     - +0.042 ns
     - +0.567 ns
   * - Sign-off setup (slow), hold (fast)
     - +0.003 ns, +0.067 ns
     - +0.633 ns, +0.050 ns
   * - Sign-off electrical
     - fail, two pins over the slew limit at slow
     - pass
   * - Core insertion and skew, slow
     - 2.318 ns, 0.412 ns
     - 2.299 ns, 0.312 ns (t03)

The region densities of t02 and t03 are those of the layout check on the same placement
in run t04: west column 33.2%, slices 39.1%, strips 56.2%, overlap-add 40.0% and south
32.7%.

Notes
-----

Hold at the sign-off's fast corner fell from +0.067 ns to +0.050 ns, and the worst
hold path now ends at a mask pin of the projection. It is met, but it is the thinnest
figure of these runs.

The routing log and the congestion report count edges differently. For the same 281
tracks at global route, t02's log counts 156 edges and its report lists 146, and after
the repair on extracted wires the log counts 313 tracks on 175 edges and the report
(written over at that point, so the report after the first repair is not kept) lists
155. The tracks agree. The maps above and the table read the report, and the run table
the log. Run t01's routing log was written over by run t03, so only its report remains
(414 tracks on 229 edges), and its edge count is not comparable with the log's figures
of the later runs.

Synthesis did not give the same netlist in t01 and in t02. Run t01's sign-off read
32,064 cells in the synthesized netlist, as the first synthesis had, and runs t02, t03
and t04 all synthesize 32,002 from the same RTL. Of the synthesis inputs only comments
of ``constraints/common.sdc`` changed between them (commit a5c1f83).

Four threads (t02) and eight (t03) gave the same layout at this commit. Release builds
still pin ``THREADS=8``.

Not read in these runs: the whole sign-off of t02 and t03, power and the hold-fix
cells, which the release build gives (run t04).
