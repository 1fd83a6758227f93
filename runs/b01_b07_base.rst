Runs b01 to b07: the release 1.3 base, with the detail limit in the RTL and spare cells
========================================================================================

These runs built the new base from the folded RTL (release 1.2's function) through every
stage, first as it stood and then with the spare clusters. Each ran the whole flow with
``make gds`` in about a minute, at four threads (a run at eight gave the same final DEF
byte for byte). Figures are the flow's own unless a line names the sign-off or a project
check.

b01: the folded RTL alone
-------------------------

The folded RTL went through the flow of release 1.1 unchanged (commit f5312b8). It
routed without a DRC fault, but the routed clock report failed the core insertion:

.. code-block:: text

   FAIL  slow core_clk: insertion 2.800 ns (limit 2.7) at u_regress.slice[2].u_slice.sample[7]$_DFF_PP0_/CLK
   ok    slow core_clk: skew 0.472 ns (limit 0.6) over 5712 pins

Release 1.1 had read 2.621 ns. The 72 new flops sit in five branches, but the tree of
b01 was not deeper than release 1.1's by a level for their sake alone: runs b03 to b05
show the same netlist landing anywhere from 2.55 to 2.80 ns as placement shifts a little,
so the margin had to come from the tree's structure.

b02: the first spare placement
------------------------------

The spare stage (``flow/spares.tcl``) placed 35 clusters, 980 cells and 14,161 um2, and
scan stitching left the 70 spare flops out. The tree stage then stopped twice:

- ``scan order: no scan_out3_buffer``. Setup repair at placement had removed two of the
  scan output buffers (``scan_out3_buffer`` and ``scan_out6_buffer``), by which the
  re-stitch after the tree finds each chain's end. Stitching now marks them
  ``dont_touch``.
- ``ODB-0370 Attempt to disconnect term A of dont_touch instance scan_out0_buffer``. The
  re-stitch now lifts the mark while it rewires the buffer's input and sets it again.

b03: spares through GDS
-----------------------

With the clock gate of each cluster ``dont_touch`` and its flops free, the tree builder
ran without a stop (review finding S1). The tree stage read 2.547 ns of core insertion,
0.153 ns under the limit, and the routed clock report 2.539 ns, with a skew of 0.383 ns.
The sign-off's slack and electrical checks passed (``--only slack,electrical``: setup
+1.148 ns, hold +0.032 ns), and repair left 799 hold-fix cells, one of them at a scan
input.

The clock report failed on 70 clock pins without a rising edge, and the power-ratio
check stopped on ``flop spare_c00_00_sdfrbpq_1 has no net on its clock pin CLK``. The
spare stage had tied only the pins whose type is signal, so the 105 clock pins of the
spare flops and clock gates stood open. It now ties them with the rest, 45 low pins a
cluster on the same six tie-lows.

b04: spare clock pins tied
--------------------------

With nothing else changed, the tree stage read 2.757 ns, over the limit, at bank 0's read
registers. The path from the clock pin to that register at the slow corner:

.. list-table::
   :header-rows: 1

   * - Part
     - Delay, ns
   * - Trunk, four ``sg13g2_buf_16`` over 1,690 um
     - 0.59
   * - Top tree to the unit gate, ``buf_8`` and a ``buf_2`` leaf
     - 0.27
   * - Unit gate ``u_regress_gate``
     - 0.20
   * - Unit tree, five levels of ``buf_8`` across the regression unit
     - 1.03
   * - Leaf gate ``u_bank0_ram.u_read_gate``
     - 0.19
   * - Leaf tree, three levels
     - 0.47

The unit gates sat two buffer levels down a top tree that the builder balanced against
the free registers, and the regression unit's own tree spans the core (its flops lie
from x = 253 to 2,133 um and y = 359 to 1,300 um), so it needs five levels wherever its
gate stands.

b05: trials at the tree stage
-----------------------------

Each trial reran the tree stage alone on b04's placed database. The figure is the
stage's own core insertion at the slow corner:

.. list-table::
   :header-rows: 1

   * - Change
     - Insertion, ns
   * - none (b04)
     - 2.757
   * - Buffers of the upper levels (two and more above a leaf) kept at ``buf_16``
     - 2.684
   * - Unit gates at the centre of their own loads
     - 2.794
   * - Trunk's end at the centroid of every core register
     - 2.765
   * - Trunk's end at the middle of the core registers' extent
     - 2.749
   * - The same, with upper levels at ``buf_16``
     - 2.776
   * - Leaves aimed at 0.15 ns
     - 2.773
   * - Leaves aimed at 0.22 ns
     - 3.026
   * - Trunk's end at the middle, leaves at 0.15 ns
     - 2.660
   * - Trunk's end at the middle, upper levels at ``buf_16``, leaves at 0.15 ns
     - 2.631
   * - Upper levels at ``buf_16``, leaves at 0.15 ns
     - 2.734
   * - Clock gate copies allowed to the builder
     - 2.757 (no copy made)
   * - Unit gates moved onto the trunk's tap after the tree
     - 2.580
   * - Unit gates on the tap, top tree apart and delayed to the unit branches
     - 2.587
   * - The same, upper levels at ``buf_16``
     - 2.614
   * - The same, upper levels at ``buf_16``, leaves at 0.15 ns
     - 2.441
   * - Unit gates on the tap, top tree apart and delayed, leaves at 0.15 ns
     - 2.431

Moving the trunk's end or the unit gates into the units made the trees above the gates
longer, and changing sizes or slew alone moved the figure by less than the spread
between neighbouring placements. Moving the unit gates onto the tap took 0.2 to 0.3 ns
off every unit branch, but left the free registers of the top tree, which the builder
had delayed to meet the old unit branches, as the latest. Built apart, behind a root
buffer of their own, the top registers came at 1.67 ns, and four ``buf_2`` delay cells
between the tap and that root brought their mean to within 0.05 ns of the unit branches'
(2.11 against 2.14 ns). That change alone left 0.113 ns, under the 0.15 ns that the
plan asks of the tree stage, so the leaf slew came next: 0.15 ns in place of 0.18 gave
2.431 ns.

b06: the base as adopted
------------------------

Commit 6224c91 builds the tree so, and run b06 is the full flow on it:

.. list-table::
   :header-rows: 1

   * - Figure
     - b03
     - b06
   * - Core insertion, tree stage, slow corner, ns
     - 2.547
     - 2.431
   * - Core insertion and skew, routed clock report, slow corner, ns
     - 2.539 and 0.383
     - 2.420 and 0.388
   * - Port registers against the core mean, ns
     - 0.138
     - 0.129
   * - AXI insertion and skew, slow corner, ns
     - 2.397 and 0.230
     - 2.258 and 0.136
   * - Setup and hold, sign-off ``--only slack,electrical``, ns
     - +1.148 and +0.032
     - +1.076 and +0.050
   * - Hold-fix cells, of them at scan inputs
     - 799, 1
     - 768, 0
   * - Full-load standard-cell power, mW; idle and quarter against it
     - not run
     - 10.816; 5.75% and 37.24%
   * - Flops behind clock gates, the 70 spare flops counted as ungated
     - not run
     - 97.96%
   * - Standard-cell area with and without the spares, um2
     - not read
     - 771,728 and 757,566

The routed clock report reads the core tree 0.011 ns earlier than the tree stage here,
not later, so the stage's figure held.

b07: spares after the last global placement
-------------------------------------------

The layout check's spare verdicts, which came next, counted each cluster for the unit
with the most cells within 100 um, and b06 failed there:

.. code-block:: text

   FAIL  spare_clusters  35 clusters by unit cells within 100.0 um, u_regress 9, u_search 11,
                         u_feature 5, u_overlap 3, u_linebuf 0, u_order 3, u_regs 2, u_axil 2

The stage had chosen its spots on the first global placement, often in empty space at a
unit's edge, and the incremental global placement of the placement stage then moved the
units' cells about them. Requiring the unit to lead within 100 um at the stage (first by
1.2, then by 2.0 times any other unit) still left one or two clusters to a neighbour, and
one of ``u_axil``'s with no unit cell near it at all. So the incremental global placement
now ends the stitching stage, the spare stage reads that database, and the placement stage
keeps repair and legal placement alone. With a lead of 1.5 every verdict passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - b06
     - b07
   * - Clusters by unit in the layout check (regress, search, feature, overlap, line
       buffer, order, registers, AXI)
     - 9, 11, 5, 3, 0, 3, 2, 2
     - 10, 10, 4, 3, 2, 2, 2, 2
   * - Core insertion, tree stage and routed, slow corner, ns
     - 2.431 and 2.420
     - 2.513 and 2.486
   * - Core skew, routed, slow corner, ns
     - 0.388
     - 0.526
   * - Utilization with and without the spares (layout check)
     - 55.68% and 55.31%
     - 55.73% and 55.36%

The skew of b07 is set by the dictionary's SRAM clock pin, the earliest sink at 1.841 ns,
against a latest register at 2.367 ns. It is within the limit of 0.6 ns, with less
margin than b06 had. Every check of the release is in the release run's record.
