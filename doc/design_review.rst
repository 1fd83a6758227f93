Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and
the plan. They worked concrete cases through it and reported the faults they could show.
A second review of the plan, made the same way, added findings 13 to 16. Each finding
below has the failing case, its severity, what changed in the plan or the design, and
the test or run that covers it. Runs named ``test=NAME`` are testbench runs
(``tb/edisto_sr_tb.sv``), and each prints ``CHECK findingN_... ok`` when the condition
it tests held.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Back-to-back groups overwrite the finished group's winners and features. The next
       group's first compare-and-keep comes a few cycles after the last anchor read and
       replaces every lane's best index while the regression still needs lanes 1 to 3,
       and the group after that loads its features into the finished group's buffer.
     - serious
     - Each lane's winner is copied into the regression at the last compare. A feature
       buffer goes back to the loader only after the regression's last product.
     - ``test=workload`` (back-to-back groups, bit-exact against the model). RTL
       assertion in ``edisto_search`` that no feature buffer is written while the
       regression holds it.
   * - 2
     - Rounding each patch sample changes detail bits against a single final rounding.
     - serious
     - Adopted as an architectural rule with its reason (16-bit partial-sum fields), and
       the shift is 2^4, which bounds the error below 1/16 of an output step. The
       specification and the model carry it.
     - ``test=arith`` (sample and detail rounding ties and saturation, bit-exact) and the
       model's own examples in ``model/test_model.py``.
   * - 3
     - Clearing ENABLE in mid-frame strands a partial group. No start rule fires once
       pixels are discarded, so the engine never becomes idle and every table access
       returns SLVERR.
     - serious
     - Disable aborts the frame and flushes the collecting group, the record queue, the
       feature and patch buffers and the overlap-add. Idle follows the flush.
     - ``test=tables`` (disable at a mid-frame pixel with a partial group, table load
       with OKAY, new frame bit-exact).
   * - 4
     - An asynchronous reset assertion enters the domain that keeps running:
       ``core_rst_n`` falling just before an ``axi_clk`` edge changes a flag inside the
       setup window of live slave flops.
     - serious
     - Flops that cross into the other domain enter and leave reset synchronously to
       their own clock (extended to whole domains by finding 14). Each domain sees the
       other's reset through a two-flop synchronizer. A transfer accepted before the
       slave sees the core reset ends with SLVERR.
     - ``test=reset_core`` and ``test=reset_axi`` (each reset alone in mid-traffic at
       several phases, an access in the first cycle after release), and sign-off's
       crossings check at the first full sign-off.
   * - 5
     - WIDTH and HEIGHT sampled once at the frame start change under the previous frame's
       tail, so a size change between back-to-back frames closes an output row early.
     - serious
     - The sampled geometry and threshold travel with the frame, and each unit loads its
       own copy when the frame reaches it.
     - ``test=frames`` (back-to-back frames with a size and threshold change, bit-exact).
   * - 6
     - An early start of frame misframes every later frame, because the engine waits for a
       start of frame only after enable or reset.
     - minor
     - After each frame ends by count, pixels are discarded until the next start of frame.
     - ``test=framing`` (a malformed frame followed by good ones, bit-exact, status bit
       set).
   * - 7
     - The quarter-textured activity run understates the search, since a short run from
       reset spends much of its time in the first row, which makes no patch.
     - minor
     - Each power run prints the start of its window, after the first patch row, and the
       power report states the window.
     - ``test=quarter``, ``test=idle`` and ``test=workload`` print their window start as a
       ``FIGURE`` line. The power script that reads it comes with the first routed run.
   * - 8
     - The three-lane throughput figure was wrong (88 instead of 85.3 cycles a pixel).
     - minor
     - Corrected. Three lanes still miss 20 frames/s.
     - None needed beyond the throughput derivation in the specification.
   * - 9
     - Skew counted over clock gates cannot meet 0.6 ns, because a gate leads its own
       flops by about 0.9 ns, and the core tree's insertion leaves little margin to
       2.7 ns.
     - serious
     - Skew is measured over flop and SRAM clock pins. Each gate clocks about 64 flops and
       sits with them. The trunk is designed first.
     - ``make clock-report`` on the routed layout, both corners (run r05): core_clk
       skew 0.378 ns slow and 0.191 ns fast over 5,615 flop and SRAM clock pins,
       insertion 2.058 ns at most; also sign-off's clocks check (run r05).
   * - 10
     - Free-running port registers sit 0.5 to 0.8 ns ahead of the gated flops' mean,
       outside sign-off's 500 ps port-register window.
     - serious
     - Registers on port paths are held within 0.3 ns of their domain's mean arrival,
       with ungated ones padded.
     - ``make clock-report`` (run r05): port registers within 0.095 ns of core_clk's
       mean and 0.023 ns of axi_clk's at the slow corner; and sign-off's clocks check
       on the same layout (run r05).
   * - 11
     - A centred dictionary leaves 419 um for search lanes that need about 440 um, and the
       sketch drew the lanes on the side away from the pins.
     - minor
     - The dictionary is mirrored with its pins facing north and its lower edge about
       430 um above the core's south edge, which leaves about 745 um on its pin side.
     - Placement density map and layout picture of the first placement, and the layout
       check on macro orientation.
   * - 12
     - The SRAM hold and read-slack figures were optimistic. Data and mask pins need 1.05 ns
       of hold at the slow corner, and the 1024-word read path leaves 1.07 ns.
     - minor
     - Figures corrected. Hold repair works from the Liberty at both corners with a
       0.1 ns margin.
     - ``make macro-paths`` on the routed layout at the slow and fast corners (run
       r05): worst read-path setup slack 1.165 ns (bank 3, slow), worst hold into the
       macro pins 0.141 ns (bank 0, fast); sign-off's slack check at both corners.
   * - 13
     - An asynchronous core reset during a search or a regression clears the SRAM address
       and enable registers between clock edges, inside the macro's 0.85 ns address hold.
       Two word lines can open together and disturb stored words, although a core reset
       promises to keep the tables. Neither RTL simulation nor static timing sees this.
     - serious
     - The core reset is asserted as well as released synchronously, and every core flop
       uses that reset, so SRAM inputs change only just after a clock edge, where static
       timing checks them.
     - ``checks/reset_check.tcl`` on the synthesized netlist (no flop's reset pin is
       reached from a raw reset port), ``test=reset_core`` (tables read back after
       resets at several phases) and the recovery and removal checks of sign-off timing.
   * - 14
     - Crossing flops with a synchronous reset still capture data from asynchronously reset
       flops of their own domain, so an AXI reset just before an ``axi_clk`` edge can send a
       false request with a mixed address to the running core.
     - serious
     - Every flop of each domain is reset from that domain's synchronized reset, asserted and
       released on its own clock.
     - ``checks/reset_check.tcl`` and ``test=reset_axi`` (AXI resets at several phases in
       mid-transfer, no table or register changes, engine output bit-exact).
   * - 15
     - The offset between the two clock ports is neither limited nor timed. If the chip's
       divider delivers ``axi_clk`` 0.3 ns late, a crossing path signed off with zero hold
       slack fails in silicon, and chip timing with the block's Liberty does not see it.
     - serious
     - The integration notes allow at most 0.2 ns of offset between the ports either way,
       and the constraints time every crossing path with that offset for setup and hold,
       on top of the specified uncertainty.
     - ``constraints/func.sdc`` (inter-clock uncertainty) and placed timing of the crossing
       paths in ``func``.
   * - 16
     - After the last pixel of a frame the bottom row of windows needs about 20,000 cycles at
       an all-textured 20 frames/s, while the next frame's pixels keep arriving every
       69 cycles with no place to go.
     - serious
     - The bottom-row pass has its own column counter and geometry, and the next frame's
       first row is accepted into columns that the pass has read.
     - ``make sim-rate69`` in CI: the pixel-rate run on three back-to-back all-textured
       frames 320 pixels wide at one pixel every 69 cycles, which fails on any pixel that
       waits more than one cycle for ``pix_tready``. ``test=pixelrate`` runs the same rule
       on 12x12 frames.

Review of the unit clock gates
------------------------------

The revision that put each unit behind a unit clock gate, and fixed the outline at RTL
freeze, was reviewed in the same way before it was built. Its findings are numbered U1
to U5. ``make trace-compare`` runs every bench run twice, once with the unit gates
working and once with every gate held open from the probe bench
(``tb/edisto_sr_tb_probes.sv``), and compares the port traces cycle for cycle.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - U1
     - With an asynchronous reset entry, ``axi_rst_n`` falling just before a core edge
       would clear the slave's request flops inside the setup window of the core flops
       that sample them, and a gate enable or table write enable could go metastable.
     - serious
     - Each domain's reset is asserted and released on its own clock, and every flop
       clears from that synchronized reset. No register behind a unit gate of the core
       drives a path into the AXI domain.
     - ``make reset-check`` (no raw reset on an asynchronous pin, and no register
       behind one of the six unit gates feeding the AXI domain) and ``make
       reset-check-bad``, which it must refuse; ``test=reset_core`` and
       ``test=reset_axi`` with the gates working and held open (``make
       trace-compare``).
   * - U2
     - State that another unit changes is lost while its gate is closed, and the search
       can deadlock: the regression hands a feature buffer back after the search gate
       has closed, and ``pix_tready`` stays low for good.
     - serious
     - The search's gate stays open while the regression is busy, each gate stays open
       while a neighbour that hands it state is busy, and the few registers that count
       on their own (the overlap-add's slot phase, the pixel port stage, the interrupt
       output) run on the free clock.
     - ``test=quarter`` and ``test=sparse`` (one patch in 23 textured, rests of 300
       cycles between frames, each pixel taken at the first edge), bit-exact; ``make
       trace-compare`` on all thirteen runs (run r08).
   * - U3
     - The idle saving was estimated as if the whole tree above the gates stopped, while
       the trunk and the free flops keep running.
     - serious
     - The idle power of the first routed layout was split by branch before the RTL
       changed. The free set is 39 core flops and 8 AXI flops, and the unit gates sit
       with their enable registers at the trunk's end.
     - ``make power-branches`` on run r05 (its run record) and on runs r07 and r08;
       ``make power-ratios`` on the clock-tree database with parasitics estimated from
       the placement (idle / full 0.0310, quarter / full 0.3857) and on the routed
       layout (0.0389 and 0.3925), both of run r08.
   * - U4
     - A core reset during a table write could move the SRAM address inside its 0.85 ns
       hold and write another word.
     - minor
     - Already prevented by the synchronous reset entry: the address registers change
       just after a clock edge, on a timed path.
     - ``make reset-check`` and ``test=reset_core``, which reads the tables back after
       each reset.
   * - U5
     - The AXI port accepts a transfer for up to one ``axi_clk`` cycle after the
       registers behind it have entered reset.
     - minor
     - The core enters reset only once the slave has seen the core reset and stopped
       taking transfers, or is in reset itself.
     - The reset sweep of ``test=reset_core``: 136 falls of ``core_rst_n``, on and
       between ``axi_clk`` edges, each with a register or table transfer offered from
       eight core cycles before to eight after. The probe bench fails any AW, W or AR
       handshake while the core registers are in reset. It failed at 16 of the 136
       points on the RTL of 716df25 and passes since dc4a0e4.

Review of the revision for release 1.2
--------------------------------------

The revision that adds ``DETAIL_LIMIT`` and the clamp on the detail samples, made as a
functional ECO on the routed database of release 1.1, was reviewed before it was built by
one reviewer who had only the requirements and the plan and looked for faults of every
kind. Its findings are numbered E1 to E7. The reviewer also recomputed the added flops,
the added cells and the share of gated flops, and worked through L = 0, 1, 127 and 128,
samples of -128, a reset of either domain alone, an abort by clearing ENABLE and the
change of 0x001C from SLVERR to OKAY, without finding a fault there. The bench runs below
are those of release 1.2, with its patched bench, model and cases, and the ECO's
sign-off is ``signoff run signoff/edisto_sr_eco1.toml``. The ECO's make targets
(``eco1-*``) and its configuration remain at commit 8704812. The bench checks named
below have been part of the bench since the patches were folded into the RTL, model and
bench for release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - A clamp at the detail port registers that uses the writer's copy of L clamps the
       previous frame's last rows. Frame N runs at L = 128 and frame N + 1 samples
       L = 0. Rows 478 and 479 of frame N still wait in the ring, 640 beats, when frame
       N + 1's first record reaches the overlap-add about 321 cycles later, so their
       remaining beats come out 0.
     - serious
     - The clamp uses the copy of L held by the stage that applies it. It sits at the
       packer. The writer's copy proved one step early: the limit cases of the bench
       found the last beat of a frame clamped with the next frame's L, because the
       writer can start a frame while its last column waits for its stored word. The
       combine stage now keeps its own copy, loaded with each column.
     - ``test=frames``, check ``findingE1_limit_per_frame``: L changed between
       back-to-back frames with ``det_tready`` held low across the boundary, bit-exact
       against the model. ``test=arith`` and ``test=reset_axi`` cover the last beat at
       back-to-back frames as well.
   * - E2
     - At L = 128 an 8-bit compare reads L as -128, or becomes unsigned, and almost every
       sample comes out -128. A two-way select cannot give the three outcomes.
     - minor
     - The compare is made in 9 bits, with the sample sign-extended and L
       zero-extended, and a three-way select picks the sample, +L or -L.
     - Every existing case run on the ECO's RTL and netlists at the reset value, and
       ``test=arith``, check ``findingE2_limit_values``: L = 0, 1, 64, 127 and 128 with
       samples at -128 and +127.
   * - E3
     - The plan's figure of 1.07 ns is the margin from the macro pin to the wrapper's
       capture register, not that of the packer path, which starts at that register with
       a full cycle.
     - minor
     - The clamp's place is decided from release 1.1's routed slack on the path through
       the packer to the ring write, with the packer preferred. That slack was 2.81 ns
       from the capture register and 2.35 ns from any start, so the clamp went to the
       packer.
     - The ECO's routed timing at both corners in its sign-off (``signoff run
       signoff/edisto_sr_eco1.toml``, timing), and the macro-path check on the ECO's
       database (``make eco1-macro-paths``).
   * - E4
     - No existing leaf gate can clock ``DETAIL_LIMIT``. Widening the enable of an
       existing register, or of its gate, would load every flop behind it as well, so a
       write of 0x40 to ``DETAIL_LIMIT`` could also set ``WIDTH`` to 64.
     - minor
     - ``DETAIL_LIMIT`` has a leaf gate of its own, enabled by the decoded write, in the
       patched RTL and in the ECO alike.
     - ``test=tables``, check ``findingE4_limit_write_alone``, and equivalence of the
       ECO's routed netlist with the patched RTL, by its make target and in the
       sign-off.
   * - E5
     - "A written value above 128" was undefined for an 8-bit field. A write of 0x100
       could store 0 and silently remove all detail.
     - minor
     - A write takes bits 7 to 0 under ``cfg_wstrb[0]``, a byte above 128 is stored as
       128, and bits 31 to 8 are ignored and read 0.
     - ``test=tables``, check ``findingE5_limit_write_rule``: writes of 200, 0x100 and
       0x180 and one with ``cfg_wstrb[0]`` low, each read back.
   * - E6
     - Joining L to the geometry vector below or between the existing fields moves every
       existing bit, and equivalence then pairs the wrong registers. The reset value 128
       needs bit 7 set, while the flops clear through their clear pin.
     - minor
     - L goes into fields of its own above the existing ones. Its reset form is the one
       that synthesis of the patched RTL gives, and the ECO uses it as well.
     - Equivalence of the ECO's routed netlist with the patched RTL, in the sign-off and
       by its make target.
   * - E7
     - A difference of two synthesized netlists holds no repair cells, so a correct ECO
       could exceed a cell bound set from it alone.
     - minor
     - The bound is the logic that the patch adds plus an allowance for repair cells,
       each from a rule that the specification states. The bound was written down
       during the ECO stage's trial runs, not before them.
     - The ``cells_added`` goal of ``signoff/edisto_sr_eco1.toml``: 353 of 423 in run
       e10.

Review of the revision for release 1.3
--------------------------------------

The revision that folds release 1.2's patches into the RTL, model and bench and gives
the base layout spare-cell clusters was reviewed before it was built by one reviewer
who had only the requirements, the plan and the implementation of release 1.2. The
reviewer found the folded RTL to be the function that the ECO was proved against and
recomputed the standard-cell area, the utilization and the kept targets without finding
a fault there. The findings are numbered S1 to S7. Runs b01 to b06 are in
``runs/b01_b07_base.rst`` and the release run b08 in ``runs/b08_release.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - Every spare fixed and ``dont_touch`` after global placement: a ``dont_touch``
       flop stops the tree builder, so the first tree build of the base stops.
     - serious
     - Only the spare gates, buffers, ties, diode and clock gate are ``dont_touch``. The
       spare flops are fixed and free, and the clock gate was tried ``dont_touch`` in the
       same first run.
     - The first tree build with the spares placed, run b03, which ran without a stop,
       and every build since. ``make spare-dont-touch`` reads the placed and the final
       database and fails unless every spare but the flops is ``dont_touch``;
       ``make spare-dont-touch-bad`` clears the mark on one spare gate and passes only
       if the check names it.
   * - S2
     - The project's scripts take every scan flop for a chain member or a clock sink.
       With 70 tie-clocked spare flops, stitching stops, the re-stitch after the tree
       counts N of N + 70, the layout check fails scan coverage and the clock report
       fails on 70 clock pins without an edge.
     - serious
     - Every spare carries the prefix ``spare_``, and the four scripts leave spares out
       by it, each printing how many it left out.
     - Stitching and the re-stitch in every run since b02 (70 spare flops left out).
       The clock report failed on the 70 pins in run b03 and passes since it leaves
       them out; the layout check's scan coverage and the scan flush likewise. Their
       bad inputs still fail as they must: ``make clock-report-bad`` on run b08's
       layout, and ``layout-check-bad`` and ``scan-flush-bad`` in CI on the release
       commit.
   * - S3
     - The mix had none of the cells that ECO 1 needed beside logic: clock-buffer
       copies, fanout buffers, delay cells and an antenna diode. A status bit made from
       a spare flop must join the clock, reset and scan-enable trees, each at the fanout
       limit of 8.
     - serious
     - Each cluster has one ``buf_8``, a ``buf_4`` and a ``buf_2``, a
       ``dlygate4sd3_1`` and an antenna diode, and the mix is set against all 354 cells
       that ECO 1 added.
     - The table of the spare mix against ECO 1's cells in the specification (Spare
       cells) and the spare list. A metal-only ECO on this base is the next release
       and has not been made.
   * - S4
     - One tie-low a cluster drives about 20 pins against the fanout limit of 8, and
       repair after the spares exist either buffers the spare tie nets or misses the
       limit at sign-off.
     - minor
     - At most eight pins a tie cell, six tie-lows and one tie-high a cluster, the tie
       nets ``dont_touch``.
     - The sign-off's fanout check (electrical) in run b08, the layout check's
       ``spare_tie_loads`` verdict and its bad copy with a tie of nine loads, and the
       spare list's 245 tie cells, in run b08.
   * - S5
     - The plan named ``sg13g2_sdfrbp_1``, while the design's flops are
       ``sg13g2_sdfrbpq_1``, whose hold and area the budgets assume.
     - minor
     - Spare flops are ``sg13g2_sdfrbpq_1``.
     - The spare list (70 ``sg13g2_sdfrbpq_1``) and the layout check's
       ``spare_mix`` verdict.
   * - S6
     - The 72 new flops land in five branches, and extraction reads the core tree about
       0.1 ns later than the tree step, so a trigger of 50 ps at the first build is too
       late.
     - minor
     - The margin is judged on the routed clock report. At the first build the trunk or
       the unit gates move first if the tree stage leaves less than 0.15 ns.
     - The tree stage read 2.757 ns in run b04. The unit gates moved onto the trunk's
       tap (0.113 ns left), then the leaf slew went to 0.15 ns, for 2.431 ns at the
       tree stage and 2.420 ns on the routed clock report (run b06), which now also
       gives the insertion of each branch. Run b07, with the spares moved, read 2.513
       and 2.486 ns.
   * - S7
     - The layout check read utilization from the floorplan, before any spare exists,
       and the power check counts a tie-clocked flop as ungated.
     - minor
     - Utilization is read from the placed layout with the spares. The gated share is
       counted over every flop, the spare flops as ungated.
     - The layout check (55.73% of the core with the spares, 55.36% without, run b07)
       and the power-ratio check (97.96% gated, run b06).


Review of the revision for release 1.4
--------------------------------------

Release 1.4 adds ``STATUS.LIMITED`` as a metal-only ECO on release 1.3's final database,
made from its spare cells. The plan of the revision lists its own findings, numbered M1
to M8, each with the fix and the test or run that covers it. The bench runs named
``limited_*`` belong to the ECO's testbench, which ``make eco2-bench`` runs on the
patched RTL, bench, model and cases in ``build/edisto_sr_eco2/src``. They run one after
another in the bench run ``test=framing +then=limited``, and each prints ``CHECK NAME
ok`` when it passes. Equivalence of the ECO's routed netlist with the patched RTL, in the
ECO's sign-off (``signoff/edisto_sr_eco2.toml``), ties the layout to what the bench ran.
Runs e12 to e14 are trial runs of the ECO stage (record "Runs e12 to e14: the ECO stage
of release 1.4").

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - An event taken where the detail output register loads loses events and sets the
       bit on stale terms. That register does not load in step with the combine stage,
       so a clamp finished between two loads is missed, and a load reads clamp terms
       that belong to no pixel being stored.
     - serious
     - The event is ``combining`` and (first pixel clamped, or ``pass_two_rows`` and
       second pixel clamped), all from existing nets: the enables of the two pack
       gates and the two clamp terms that ``eco/find_terms.py`` matched by function.
     - ``limited_rate`` (one clamped sample at the sensor's pixel rate, with ``STATUS``
       read through the frame), ``limited_within`` (frames within ±L leave the bit
       clear), ``limited_abort`` (ENABLE cleared before the clamp's pixel, after it and
       after its beat) and ``limited_pressure`` (order against FRAME_DONE, with the next
       frame's clamp kept over the previous frame's end). Equivalence in the ECO's
       sign-off, which proved 5,830 registers and 62 outputs equal to the synthesized
       patched RTL.
   * - M2
     - The project's checks took every cell named ``spare_`` for an unused spare. On the
       ECO's layout they would fail on each spare it wires, or leave the new flop out as
       a clock sink and a chain member.
     - serious
     - The ECO stage writes the list of spares in use (``reports/spares_used.csv``,
       release 1.4's spare list). The clock report, layout check, spare ``dont_touch``
       check, scan flush and power-ratio check read it, judge a listed spare as an
       ordinary cell and fail on a wired spare that the list lacks.
     - Each check on the ECO's layout (``make eco2-checks``), and a bad input of each
       with a spare in use left off the list, the flag or ``spare_c11_13_nand2_1``,
       which must fail on that spare (``make eco2-checks-bad``), in run e14.
   * - M3
     - The new flop's clock arrival was guarded on the late side only. An early sink
       breaks the core skew limit as well.
     - serious
     - A window of 1.767 to 2.441 ns at the slow corner, from release 1.3's earliest and
       latest core sinks and the limit of 0.6 ns. The flag is on ``control_clk``, and the
       event joins the enable of ``u_control_gate`` through a spare inverter and
       ``nand2`` in ``spare_c11`` beside the gate. Setup at the gate's enable is
       budgeted in the specification.
     - ``make eco2-clock-report`` on the ECO's layout, with the flag's clock pin counted
       (core skew 0.530 ns, insertion 2.490 ns, slow corner, run e14). The sign-off's
       clocks and slack checks, with setup +0.319 ns at the gate's enable (run e13). The
       stage refuses a leaf outside the window since run e14.
   * - M4
     - A read selected by the index alone would show bit 4 on the upper table halves at
       0x1004, 0x2004 and 0x8004, whose bits 4 to 2 are those of ``STATUS``, and on
       refused reads.
     - minor
     - The select is qualified with register access. Register access needs the idle
       state and a table read completes in the table state, so ``table_read_done`` is
       low whenever it is high and needs no term of its own.
     - ``limited_tables``: each upper half read as loaded, as zeros and as ones with
       LIMITED set, refused reads at 0x0024, 0x0005, 0x1204 and 0x2804, and the halves
       read while enabled.
   * - M5
     - In the first and the closing pass the second pixel is not written, but its clamp
       term is still computed, from stored sums of a row that reaches no output, and
       would set the bit.
     - minor
     - The second term is masked with ``pass_two_rows``. The ECO takes the enable of
       ``u_second_pack_gate``, which is ``combining & pass_two_rows``. The third pixel,
       of output row 2H - 1, is masked the same way with ``pass_three_rows``.
     - ``limited_within`` (a bottom patch row whose row 3, which reaches no output row,
       would give a pixel beyond L)
       and ``limited_rows`` (first and last rows within L and the others beyond, the
       reverse, and either row alone beyond).
   * - M6
     - A spare clock gate keeps its test enable tied, so flops behind a used one would
       not be clocked in shift and their chain would break.
     - minor
     - A spare clock gate that is used takes ``scan_en`` on its test enable. This ECO
       uses none, since the flag sits on the existing ``control_clk``, so the case does
       not arise.
     - Not applicable to release 1.4. The scan flush of the ECO's netlist (``make
       eco2-scan-flush``) covers the chain with the flag.
   * - M7
     - Joining a chain of 815 flops makes one of 816, and a full load then takes a
       cycle more.
     - minor
     - The flag joins chain 3, the one chain of 814 flops, which now has 815. The stage
       stops unless exactly one chain has 814.
     - The ECO's chain file ``scan_chains_eco.txt`` (chains 0 to 6 at 815 flops, chain
       7 at 120) and ``make eco2-scan-flush``.
   * - M8
     - The clusters of ``u_regs`` hold only two delay cells, which may not cover hold on
       the new short paths.
     - minor
     - Delay cells are counted per path, and ``spare_c30``, ``spare_c22`` and
       ``spare_c23`` supply after ``spare_c31`` and ``spare_c32``. No delay cell was
       needed. On placement estimates every new short path had at least 0.134 ns of
       fast-corner hold against the margin of 0.08 ns.
     - The change list, which takes no delay cell, the stage's log of each path's hold,
       and the sign-off's hold check (worst +0.022 ns, run e13).


Review of the revision for release 2.0
--------------------------------------

The revision for release 2.0 runs the same function at 8.0 ns and 16.0 ns. It folds
release 1.4 into the sources, reads the five 1024-word macros over two cycles and holds
the bench. It was reviewed before it was built by one reviewer who had only the
requirements, the plan and the implementation of release 1.4, looking for faults in
ordinary operation, at limits and against the budgets. The plan was changed where the
table shows. The findings are numbered R1 to R5. Run s01 is in ``runs/s01_trial.rst``,
and the bench runs and targets named below are described in ``tb/README.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Release 1.4's patches do not fold in as they are. The patched bench reads its
       cases, and the LIMITED expectations of every run, from the ECO's build folder
       unless ``+eco_cases=`` names another, and that folder is no longer made.
       ``test=workload`` stops with "no LIMITED lines for the case in
       build/edisto_sr_eco2/src/tests/cases/limited/workload.hex", and so do 11 of 12
       sign-off entries. The runs of the flag were the ECO description's ``test=framing
       +then=limited``, which the main description lacks, so they would leave sign-off
       without a failure. The model patch creates ``tests/cases/README.rst``, which
       exists.
     - serious
     - The grade's bench entries are the ECO's, pointed at ``tb/`` and given
       ``+eco_cases=tests/cases/``, with no bench file changed. The cases README is
       merged by hand, and the bench is shown to pass from a clean checkout.
     - The sign-off's bench check on a clean checkout of the fold, with every entry of
       release 1.4's, ``+then=limited`` included (16 of 16 items; sign-off run
       ``level_bench`` at commit 345670b and the clean-checkout CI of the fold), and
       ``make model-check``.
   * - R2
     - The probe bench's read-data check lets a capture register load only one edge
       after a read, so a correct two-cycle wrapper (read at n, ``A_MEN`` low at n + 1,
       capture at n + 2) fails every probe run. A wrapper that still captures at n + 1
       passes the probe bench, the bench (the kit's model changes ``A_DOUT`` at the edge
       with no delay) and the timer (the multicycle path times n + 2), while silicon
       needs 7.25 to 7.58 ns against about 6.96 ns. The planned wrapper check's only bad
       input, two reads in consecutive cycles, is one that the bench already catches.
     - serious
     - The probe check takes the two-edge rule for the five wrappers. The probe bench is
       not held, since it looks inside the design. The wrapper check fails on a wrapper
       that captures at the first edge as well as on one that reads in consecutive
       cycles, and on one whose strobe is not reset.
     - ``make wrapper-check`` and ``make wrapper-check-bad`` in CI, and ``make
       trace-compare`` on the new RTL (13 runs, every cycle equal, probe checks with the
       two-edge rule).
   * - R3
     - The held bench paces the pixel-rate, sparse, idle and quarter scenes at 69 cycles
       a pixel, 23.6 frames/s at 125 MHz. The grade's 25 frames/s is 65.1 cycles and the
       bottom-row pass needs 64 cycles a window, so the margin falls from 5 cycles a
       pixel to 1.1 and no run checks it. The bench's throughput check passes any figure
       up to 66.
     - minor
     - A pixel-rate run at 65 cycles a pixel is added without changing a held file. The
       specification states that the quarter-textured power ratio at 69 cycles reads
       higher than at 20 frames/s, and the goal of 65.1 on the figure binds the
       throughput.
     - ``make sim-rate65`` in CI: three back-to-back all-textured frames 320 pixels wide
       at 65 cycles a pixel, failing on any pixel that waits more than one cycle.
       ``make sim-rate65-bad`` paces the same case at 40 cycles and must fail. The
       sign-off's goal ``bench_cycles_per_pixel`` <= 65.1 (64.00 on the workload), and
       ``make sim-sustained`` (not in CI) measures a 320x240 frame back to back.
   * - R4
     - The plan screened paths at 1.43 ns of slack for every clock. AXI paths lose
       18.86 - 16.0 = 2.86 ns, and a ``cfg_*`` input has 7.0 ns inside the block instead
       of 9.86 ns, so a ``cfg_wdata`` path with 2.0 ns of slack at 106 MHz misses by
       0.86 ns.
     - minor
     - The screen is 1.43 ns for core and crossing paths and 2.86 ns for AXI and
       ``cfg_*`` port paths.
     - Run s01's class report against both screens (``runs/s01_trial.rst``). No AXI or
       ``cfg_*`` path lay under its screen.
   * - R5
     - A second anchor stage cannot join the lane copy gates, each of which already
       clocks 64 flops, and it takes 256 x 63.5 + 4 x 30.8 = 16,400 um2, 43% of the
       38,300 um2 between release 1.3's area and the bound of 810,000 um2.
     - minor
     - The stage gets four gates of its own if it is needed. The specification derives
       the area of the stage, the read strobes and the class fixes, and what is left
       for upsizing and hold cells (section Area budget).
     - Run s01 (no second anchor stage: the dictionary reaches its farthest lane copy
       with +0.692 ns after the tree) and the area figures of the routed run.


Review of the revision for release 2.1
--------------------------------------

Release 2.1 lays release 2.0 out again in an outline of at most 3,250,000 um2, with no
change to the RTL. The findings of the review of its plan are numbered C1 to C8. The
floorplan trials c01 to c05 are recorded in "Runs c01 to c05: the compact outline's
floorplan" (``runs/c01_c05_floorplan.rst``), and the outline is described in the
Edisto-SR specification of release 2.1 (commit 5e15393), section Compact outline
(release 2.1). Release 2.1 rebuilds from commit 67b4cab, since the two-bank netlist
does not fit that outline's macro plan.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The layout check bounds placed utilization at 62% and expects the overlap macro
       R0 in the north-east corner, which are release 2.0's targets. It could not run
       on the compact outline at all.
     - serious
     - The layout check has floorplan targets by outline. Release 2.0's keeps its 62%
       and its plan. The compact outline checks its own macro places and orientations,
       a placed-utilization limit derived from the macros plus ``place_density`` times
       the free rows, region densities of at most 75%, the pin order and the detail pins
       in the gap under bank 1.
     - ``make layout-check`` on the compact layout (run c05, 66.82% placed against
       77.69%), and the ``release_plan`` copy of ``make layout-check-bad``, release
       2.0's macro script run in the compact outline, which the check fails on nine
       lines (line buffer, projection, dictionary, banks 1 and 3, overlap macro,
       keepouts, output gap, detail pins).
   * - C2
     - The band's budget booked the east end twice.
     - serious
     - The band is budgeted by area, region by region, with the strips stopping at the
       overlap-add's 300 um reserve, and the outline is held at 3,250,000 um2.
     - The specification's band budget (section Band budget), and run c05's region
       densities in the layout check (band 55.1%, east end 45.6%, all regions at most
       75%).
   * - C3
     - The ``det_*`` pins lie under bank 1, and their routes go round the overlap macro.
     - serious
     - The overlap macro is mirrored with its pins toward bank 1, in a gap of 120 um
       sized from the cells it holds (at least 60 um plus two four-row fences,
       90.24 um). The ``det_*`` pins are placed in that gap by ``flow/pins.tcl``.
     - The layout check's ``detail_pins`` verdict, the sign-off's port budgets of
       ``det_*`` in run c09 (met; the integration notes' port timing table gives the
       margins), and the routed picture ``doc/route.png``, whose detail wires leave
       through the gap.
   * - C4
     - A gate of "no overflow" at global route cannot be met. Release 2.0's layout and
       every compact trial leave gcell edges over the adjusted capacity.
     - serious
     - The gate is the routing stage's own. Detailed routing starts only when no gcell
       edge is short of tracks after repair and setup is within 5% of the core period
       (-0.40 ns).
     - The overflow column of the runs table (``runs/README.rst``), and the gate in
       ``flow/route.tcl``, which stopped runs c02 and c03 on their setup (-1.988 and
       -0.522 ns).
   * - C5
     - Release 2.0's floorplan script was expected to stop at its check of the
       northern row in the compact core.
     - minor
     - The plan is written again for the outline (``flow/macros_compact.tcl``). Release
       2.0's script does run in the compact core, since its north row of 2,065.6 um
       fits in 2,112.48 um, but six of the eight macros then miss the compact plan.
     - The floorplan stage on the compact outline, and the ``release_plan`` copy of
       ``make layout-check-bad``, which fails six of the eight macro targets.
   * - C6
     - The outline must lie on the site and row grid.
     - minor
     - The die is 2132.64 x 1523.34 um, a core of 4,401 sites by 397 rows inside
       release 2.0's margins, 3,248,735 um2.
     - The sign-off's goal on ``die_area_um2`` (at most 3,250,000 against 3,248,735)
       and the layout check's ``outline`` verdict.
   * - C7
     - The strips were budgeted at a density other than the placer's.
     - minor
     - The strips are budgeted at 0.65, the placer's ``place_density``, about 393 um
       deep.
     - The region densities of run c05.
   * - C8
     - The compact level needs feed points of its own, on its own straps.
     - minor
     - ``signoff/edisto_sr_125_compact.feeds.toml``, generated by ``make feeds`` from
       the routed DEF, is included only by the compact level.
     - The feed-point file, and the sign-off's static drop check of run c09 on its 280
       points a rail (0.045%, 0.54 mV).


Review of the revision for release 3.0
--------------------------------------

Release 3.0 is a derivative that stores the regression coefficients in two 2048x64
banks, with two regression slices at 16 cycles a patch, one bank row along the north
edge and an outline of at most 3,000,000 um2. The plan was reviewed before it was built
by one reviewer who had only the requirements, the plan and the implementation of
release 2.1, looking for faults in ordinary operation, at limits and mode changes, and
against the budgets. The reviewer recomputed the outline, the band, the schedule and the
table remap and found them to hold. At 65 cycles a pixel a group's first feature now
waits about 4 cycles for its buffer, which the line buffer's input queue absorbs
(``make sim-rate65`` takes every pixel within a cycle). The plan was changed where the
table shows. The findings are numbered D1 to D5, and the outline is described in the
Edisto-SR specification, section Floorplan. Run t01 is the first placed and routed run
of the two-bank outline.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - The overlap macro was planned unrotated (R0) in the south-east corner with its
       pins facing north. Its signal pins lie on the macro's lower edge (``A_DOUT[0]``
       at y 0 to 0.26 um in the LEF), so at R0 about 170 pins sit on the core's south
       edge with no rows under them, every capture register lands west of or above the
       macro, and each ``A_DOUT`` net runs up to about 400 um round it. The 324 um over
       the macro were computed as if it were mirrored, and a layout check written from
       the plan would have frozen the wrong orientation.
     - serious
     - The overlap macro is placed MX in the south-east corner, pins facing north
       (``flow/macros_two_bank.tcl``), and the layout check's target for it is MX. The
       bad plan ``overlap_r0`` puts it back at R0.
     - ``macro_u_overlap_ram`` of ``make layout-check`` on run t01, and the
       ``overlap_r0`` copy of ``make layout-check-bad``, which must fail on that line.
       The overlap macro's paths in run t01, whose 32 capture registers are timed at the
       second edge (``make two-cycle-paths``), and the macro-path check of ``make
       signoff`` on the routed layout.
   * - D2
     - The ``cfg_*`` group (121.8 um long) centred between the core's south edge and
       the dictionary, as release 2.1's rule does, starts at die y 31.5, below
       ``core_clk``, so the pin stage stops on the edge order. With the order kept it
       spans y 56.7 to 178.5, and the AXI fence centred on it falls in the south-west
       corner kept for the clock root.
     - minor
     - The AXI fence sits on the west edge directly above the 200 um clock corner, at
       (50.08, 211.36), and the ``cfg_*`` pins are centred on it, from y 215.46 um, with
       the order kept. The specification states the centring rule for this outline
       (section Pins).
     - The pin stage (``flow/pins.tcl`` stops on a pin out of order), ``make
       pin-order`` and ``make pin-order-bad``, and the layout check's ``pins`` verdict,
       which fails a ``cfg_*`` pin in the clock corner (run t01).
   * - D3
     - The 2048-word read is 8.88 to 9.29 ns at the slow corner, not 8.99 to 9.13. The
       constraints selected the two-cycle macros by the 1024-word name pattern, which
       the 2048-word banks do not match, so the banks would be timed in one cycle and
       miss by about 2 ns. The pattern still matches the overlap macro, so the
       constraint reader, which stops on a name that matches nothing, stays quiet.
     - minor
     - The plan and the specification quote the Liberty's range. The constraints name
       both macro kinds exactly (``RM_IHPSG13_1P_2048x64_c2_bm_bist`` and
       ``RM_IHPSG13_1P_1024x32_c2_bm_bist``).
     - ``make two-cycle-paths`` on run t01's placed database, with 64 capture registers
       on each bank and 32 on the overlap macro and a least required time of 15.37 ns
       at 8.0 ns. ``make two-cycle-paths-bad`` with the 1024-word pattern, which must
       fail on bank 0 captured at the first edge (7.37 ns). Both in CI, the first also
       in ``make signoff``, and the sign-off's setup check on run t08, the clean-checkout
       build of release 3.2 (+0.777 ns, SIGNOFF PASS with ``--release``).
   * - D4
     - Release 2.1's macro plan run with the two-bank netlist stops before the layout
       check (it reads banks 2 and 3, which do not exist, and its projection channel
       comes out at -40.4 um), so a bad input of "release 2.1's plan" would pass
       without testing the check.
     - minor
     - The bad inputs are two-bank plans that load and break one target each: bank 0
       one channel west of its place (``bank_west``) and the overlap macro at R0
       (``overlap_r0``). The check must fail on that macro's own line.
     - ``make layout-check-bad`` in CI, where ``bank_west`` fails
       ``macro_u_bank0_ram`` (40.48 um off) and ``overlap_r0`` fails
       ``macro_u_overlap_ram``, beside the ``macro_pin`` copy (bank 0 at R90,
       ``det_tdata[0]`` on the west edge) and the seven spare faults.
   * - D5
     - The requirements name four 1024x64 banks and eight SRAMs. The derivative has two
       2048x64 banks and six SRAMs.
     - minor
     - The departure is the derivative's purpose, to save 72,518 um2 of macro area and
       fit a die of at most 3,000,000 um2. It is stated in the README, the
       specification and this table, and the releases up to 2.1 keep the requirements'
       memories at their commits.
     - The README's release 3.0 section, the opening of the Edisto-SR specification and
       this table.
