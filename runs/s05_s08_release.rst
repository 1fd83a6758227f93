Runs s05 to s08: clean-checkout builds of release 2.0
=====================================================

Each of these runs was ``make signoff THREADS=8`` on a fresh clone with an empty build
folder: synthesis, every layout stage, GDS, the hand-off views, the project's checks of
the routed layout and the whole sign-off of ``signoff/edisto_sr_125.toml``. The flow
took about ten minutes and the sign-off about 35, most of it the kit's DRC deck with
its extra rules.

s05: the table read's response select
-------------------------------------

The first clean build (commit 2cc66e0) passed every project check, and the sign-off
failed one setup path:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 95 s
           fail setup/func/slow_1p08V_125C: -0.30659 ns (at least 0), u_regs.read_delay[0]$_DFFE_PP0P_/Q to u_regs.ack_rdata[26]$_DFF_PP0_/D; 1 of 12828 endpoints miss, by 0.3066 ns in all

The path decodes the table read's counter into ``table_read_done`` (0.71 ns clock to
output on 152 fF, then five gates), which selects the response register's input
between the register value and the table word. The select meets the table data at
gates placed near the read data's long wires, where an ``sg13g2_a22oi_1`` drove 163 fF
with a 2.09 ns slew and the ``nand4_1`` after it 85 fF with 2.0 ns of delay. Run s03's
build had met the same path, so it lay within the spread of two builds. The done flag
became a register, set one cycle ahead from the counter, so that the select starts at a
flop (commit 7434487). The held bench and the table trace comparison pass with it, and
the table read still answers in the same cycle.

The run stopped there. The sign-off's power check had also failed in run s03 on the
name of its run, ``test=workload``, which every run name now follows with
``eco_cases``; the configuration names the run by its plusargs instead (commit efea5f2),
and power and static drop passed on run s03's layout (24.46 mW, with the SRAMs).

s06: all checks met, pins moved
-------------------------------

The second clean build (commit efea5f2) passed every project check and every sign-off
check but ``record``, for which no row of the level had been written yet:

.. code-block:: text

   figures: ... synth_cells=37746 ... cell_area_um2=7.8361e+05 ... power_mw=24.398 period_ns=8 setup_slack_ns=0.39219 hold_slack_ns=0.05125 ...
   SIGNOFF FAIL edisto_sr_125 (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

Comparing its DEF with release 1.3's showed that 133 of the 169 signal pins had moved
along their edges, by a few um up to tens of um. ``place_pins`` places each pin inside
its interface's region to suit the netlist, and synthesis at eight threads had given
37,754 cells against 37,812 at four, where run s03's pins had come out as release 1.3's.
The release is meant to drop into release 1.3's place in the chip, so the pins stage now
places every signal pin from a table written from release 1.3's final DEF (commit
e0743c3). The record run on s06's layout was stopped.

s07: the unit branches of the core tree
---------------------------------------

The third clean build (commit e0743c3) kept release 1.3's pins, met timing in the flow
(+0.01 ns setup, +0.08 ns hold) and stopped at the clock report:

.. code-block:: text

   ok    slow core_clk: insertion 2.677 ns (limit 2.7) at u_feature.ram_data[8]$_DFFE_PP0P_/CLK
   FAIL  slow core_clk: skew 0.802 ns (limit 0.6) over 5762 pins, 1.747 at u_search.u_dict_ram.u_macro/A_CLK to 2.550 at u_feature.ram_data[8]$_DFFE_PP0P_/CLK, mean 2.143
   info  slow core_clk: branch u_feature_gate     481 pins (1 SRAM), insertion 2.677 ns, mean 2.475 ns
   info  slow core_clk: branch u_search_gate     1632 pins (1 SRAM), insertion 2.106 ns, mean 1.926 ns
   FAIL  slow core_clk: port registers within 0.319 ns of the mean (limit 0.3) over 56, worst u_feature.window_low[15]$_DFF_PP0_/CLK at 2.462

Each unit's tree is balanced within itself, and the unit gates hang on the trunk's tap
side by side, but nothing balances one unit branch against another. Their means had
spread by 0.2 to 0.4 ns in runs s03 and s06 and by 0.55 ns here. The clock path of the
latest register showed where the feature branch lost its time: below its unit gate an
``sg13g2_buf_2`` that the builder had chosen drove 70 fF at 0.23 ns of slew and took
0.29 ns, where the buffer sizing step only ever takes buf_16 down to buf_8.

Two changes to the tree stage followed, both tried on this build's netlist first:

- Delay cells go in front of each unit gate whose branch's mean arrival lies more than
  0.2 ns before the latest branch's. Balanced to within 0.08 ns instead, two branches
  reached 2.78 ns of insertion, and to within 0.2 ns the feature branch alone still
  read 2.73 ns.
- Tree buffers left at buf_2 or buf_4 that miss the leaf slew aim of 0.15 ns take the
  smallest of buf_8 and buf_16 that meets it. Six buffers were upsized.

.. list-table::
   :header-rows: 1

   * - Slow corner, core_clk
     - As built
     - Balanced, 0.2 ns
     - Balanced and upsized
   * - Insertion, ns
     - 2.677
     - 2.729
     - 2.526
   * - Skew, ns
     - 0.802
     - 0.475
     - 0.343
   * - Port registers from the mean, ns
     - 0.319
     - 0.143
     - 0.086
   * - Unit branch means, ns
     - 1.926 to 2.475
     - 2.250 to 2.469
     - 2.243 to 2.316

The flow's final timing read +0.16 ns of setup and +0.08 ns of hold with both changes
(commit 830a493).

s08: release 2.0
----------------

The fourth clean build (commit 830a493) passed every project check of ``make signoff``:
both equivalence proofs, the clock report, the macro paths at both corners, the layout
check with its spare verdicts, the spare ``dont_touch`` check, the power ratios, all
thirteen trace comparisons, the scan flush of all eight chains and the four-state reset
run. Its whole sign-off passed every check but ``record``, since the level had no row
yet:

.. code-block:: text

   figures: ... synth_cells=37746 ... cell_area_um2=7.788e+05 wire_length_um=2.85e+06 power_mw=24.422 period_ns=8 setup_slack_ns=0.32682 hold_slack_ns=0.061915 ...
   SIGNOFF FAIL edisto_sr_125 (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` is not applicable in a clone outside the project's own folder. The record and
release runs were made, one after the other and each with its own ``--out``, from a
second clone beside the project's folder, on this build. The record run passed 29
checks, ``lock`` included, and wrote the level's 19 figures to ``runs/signoff.csv``
(commit ba02656). The release run then passed 30 checks with record 21 of 21
(``s08_record_signoff.txt`` and ``s08_release_signoff.txt``):

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS edisto_sr_125: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure, run s08
     - Value
     - Limit
   * - Setup, slow corner, func (sign-off)
     - +0.327 ns
     - at least 0
   * - Hold, fast corner (sign-off)
     - +0.062 ns
     - at least 0
   * - Core insertion and skew, slow corner (``make clock-report``)
     - 2.526 and 0.343 ns
     - 2.7 and 0.6 ns
   * - AXI insertion and skew, slow corner
     - 2.467 and 0.145 ns
     - 2.7 and 0.6 ns
   * - Port registers against the mean, core and AXI
     - 0.086 and 0.086 ns
     - 0.3 ns
   * - Idle and quarter-textured power against full load
     - 5.81% and 38.64%
     - 15% and 45%
   * - Flops behind clock gates
     - 98.00%
     - at least 90%
   * - Full-load standard-cell power
     - 13.109 mW
     - at most 16.7 mW
   * - Standard-cell area (sign-off)
     - 778,804 um2
     - at most 810,000 um2
   * - Hold-fix cells, at scan inputs (``make hold-classes``)
     - 762, 8
     - 1,000, 100
   * - Static drop
     - 0.049% (0.58 mV)
     - at most 3%
   * - Cycles a pixel
     - 64
     - at most 65.1
   * - Mutants, all and control
     - 26 of 30, 20 of 20
     - 26 and 14
