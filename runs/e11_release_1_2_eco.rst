Record e11: release 1.2 as a functional ECO
===========================================

Release 1.2 (commit 8704812) added the register ``DETAIL_LIMIT`` at 0x001C and a clamp
of every detail sample to -L..+L. Release 1.1 had no register at 0x001C and answered an
access there with SLVERR. Release 1.1 (commit 6031301) was frozen, so we made release
1.2 on its routed database instead of running the flow again. The placement, the clock
trees and the routing of release 1.1 stayed, apart from the wires to the added cells.

This record holds the method, the bound on the added cells and the results. It was the
specification's section "Release 1.2 as a functional ECO", together with the ECO's
passages in its section on the detail limit, and was moved here when release 1.3 took
the change into ``rtl/``, ``model/`` and ``tb/``. No new run was made for it. The make
targets it names (``eco1``, ``eco1-count``, ``eco1-signoff`` and the other ``eco1-*``
targets), the folder ``eco/`` and the configuration ``signoff/edisto_sr_eco1.toml`` exist
at commit 8704812 and are no longer in the tree. The bound below corrects the one that
the specification's table gave.

Method
------

The RTL, bench, model and case changes were kept as patches in ``eco/``. Make applied
them to a copy of the sources in the ECO's build folder, and no file of release 1.1 was
edited. The patched RTL was synthesized with the frozen synthesis script. That netlist
gave the form of the new registers and the count of the added logic, and the ECO's
netlist had to be equivalent to the patched RTL and to that netlist.

The ECO was one stage, ``eco/eco1.tcl``, run by ``make eco1`` on release 1.1's routed
database before fill. It only added cells and rewired pins, and no cell of that database
was moved, resized or removed. It saved a database after the logic, the placement and
the routing, and the flow's own finishing stage then placed fill and wrote the final
views.

Logic
~~~~~

Synthesis spreads a change over whole modules, and even modules that the patch did not
touch came out with other gate names, so the ECO did not copy the patched netlist. It
added the new registers under the names that synthesis of the patched RTL gave them,
and the new logic as three small modules, each synthesized alone with the frozen
script's libraries and rules and copied in cell by cell:

- ``edisto_eco1_registers`` decoded an access to 0x001C from the slave's request
  registers and gave the next value of ``limit_code``, L itself, and the next values of
  the response registers ``ack_rdata[7:0]`` and ``ack_error``. It took the frozen
  logic's next values of these and overrode them for 0x001C alone, so the ECO only moved
  the D pins of these nine registers to the module's outputs.
- ``edisto_eco1_limit_select`` picked the head frame's limit from the two geometry
  entries of the record queue, for the writer's copy.
- ``edisto_detail_clamp``, the patched RTL's own clamp module, once for each row. It
  was built for 0.5 ns from the sample to the clamped sample, with L given the whole
  cycle, because it sits on the packer's path.

The combine stage's copy of L served the two clamps alone, so it started at the packer.

Synthesis of the patched RTL gave plain resettable flops for ``limit_code``, and the
ECO built the same form, so equivalence paired the registers. L went into fields of the
record queue's geometry entries above width and height, so no register of release 1.1
changed its name or index.

The saturated sample of each row is the net at bit 24 + i of that row's hold register.
The saturation logic reads some of these nets itself, bit 7 through an inverter, so the
clamp went in beside it. Everything in the fan-in of the eight sample nets kept the
saturated sample, and every other load of them (the packer's position multiplexers and
hold register) moved to the clamped sample, or to an inverter of it where the cone's
inverter had fed that load.

Each new register sat beside a frozen one of the same always block (``limit_code``
beside ``threshold_value``, ``sample_limit`` beside ``sample_width``, and so on) and
took that register's reset and scan enable. Each group of eight hung on a copy of the
leaf buffer that clocks its neighbour, on the same parent net, so that its clock arrived
as its neighbours' does. ``u_limit_gate`` took the clock of the threshold register's
gate, and below it a copy of that gate's two buffer levels.

Scan and placement
~~~~~~~~~~~~~~~~~~

Each new register joined the scan chain right after the register beside it. The new
registers gathered in a few unit branches, so most of them landed in one chain. The ECO
then moved the boundaries between the seven core chains until they were as even as the
stitching had made them (813 and 814 flops), with three pins rewired at each boundary,
and wrote the chain order that the scan flush reads.

New registers started beside their neighbours, except the combine stage's copy of L,
which started at the packer. Each new logic cell then moved, over twenty rounds, to the
mean place of the pins on its signal nets, leaving out the clock, reset and scan enable
trees, and clock buffers went among their registers. With every start cell locked, legal
placement put each new cell in the nearest free sites. Most landed within a few um of
their place, and the farthest about 100 um away, in a crowded row.

Routing and repair
~~~~~~~~~~~~~~~~~~

Global routing ran in its incremental mode, with the routing stage's layer capacity, on
the nets whose pins changed, after their old wires were taken out. Antennas were
repaired, and detailed routing followed. The repair on extracted wires then added
buffers and delay cells and sized the new cells alone, with every start cell locked and
under ``dont_touch``. Its hold margins were the routing stage's, and its setup margin
0.3 ns, which the sign-off reads about 0.2 ns lower on this path (run e04).

The clamp's place at the packer came from release 1.1's routed timing. In that
database the path from the capture register of the ``u_overlap_ram`` wrapper through
the packer to the ring write had a worst setup slack of 2.81 ns at the slow corner, and
2.35 ns from any start point (the overlap-add's pass registers, through the adders), in
the flow's final timing. Run e09 left +0.55 ns of it in the flow's timing. The
specification's text had kept 0.43 ns, the flow's figure of run e08.

Bound
-----

Release 1.2 had its own sign-off configuration, ``signoff/edisto_sr_eco1.toml``, with
the same limits as release 1.1. Its ``[frozen]`` table kept the ports, the placement,
the pins, the pin order and the outline of release 1.1, and its goals bounded the
change:

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
   * - ``cells_moved``
     - 0
   * - ``cells_removed``
     - 0
   * - ``cells_added``
     - 423

The bound on added cells was the logic that the patch added in the modules it changed,
237 cells by ``make eco1-count`` (164 logic cells, 72 flops and one clock gate, from the
unit tables of the two syntheses), plus an allowance of 186 cells:

.. list-table::
   :header-rows: 1

   * - Allowance
     - Cells
   * - A delay cell or buffer on the data input and one on the scan input of each of the
       72 new registers
     - 144
   * - A clock buffer for each group of new registers and level of its branch
     - 10
   * - Buffers for the slew and fanout of the new nets and of the nets they load
     - 32
   * - Total
     - 186

A difference of two synthesized netlists holds no repair cells, so a correct ECO could
exceed a bound taken from it alone. The bound was written down while the stage was being
written, after its first trial runs (e01 to e07 added 307 to 540 cells), and the
allowance followed from the rule above, not from those runs.

The specification's table gave 410, from 240 cells by ``make eco1-count`` (175 logic
cells, 64 flops and one gate) and an allowance of 170 (128 for the inputs of 64
registers). That was the bound of runs e01 to e08. Run e09 gave the combine stage its
own copy of L, eight more flops, and commit d9f15c7 raised the configuration's bound to
423 with the new count. The table was not updated and was wrong from then on. Release
1.2 was signed off against the configuration's 423, which the README gives as well.

Results
-------

Results of run e09, by the ECO's sign-off and the project's own checks. Run e10, the
clean-checkout build of release 1.2, gave the same layout byte for byte:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Cells added for the patch's logic: logic, flops and gate
     -
     - 216, 72 and 1
   * - Clock buffers, fanout buffers, delay cells and antenna diodes added
     -
     - 10, 52, 2 and 1
   * - Cells added in all
     -
     - 354 (353 by the sign-off's count, which leaves out the diode), bound 423
   * - Cells moved, resized or removed
     -
     - 0
   * - Worst setup slack, slow corner, ns (sign-off)
     - +0.983
     - +0.382, through the clamp
   * - Worst hold slack, fast corner, ns (sign-off)
     - +0.040
     - +0.038
   * - Setup slack through the packer, slow corner, ns (flow)
     - +2.35
     - +0.55
   * - Worst read-path setup slack into a wrapper register, slow corner, ns
     -
     - +1.000 (bank 3)
   * - Worst hold into the macro pins, fast corner, ns
     -
     - +0.101 (bank 1)
   * - core_clk insertion and skew, slow corner, ns
     - 2.621 and 0.407
     - 2.627 and 0.414
   * - Full-load standard-cell power, mW; idle and quarter against it
     - 11.035; 5.60% and 38.27%
     - 11.044; 5.63% and 38.30%

The specification's section "Spare cells" gives the 354 cells by kind, beside the spare
mix. The runs that led to the stage are in the record "ECO 1 runs e01 to e09", and the
release's whole sign-off in "Run e10: release 1.2 from a clean checkout". As for release
1.1, metal density was not checked, since the sign-off's deck does not run it.
