Run b08: release 1.3 from a clean checkout
==========================================

Release 1.3 is commit 0c49148. A clean clone of it, with an empty build folder, ran
``make signoff``: every stage to GDS, the hand-off views, the project's checks of the
routed layout and then the whole sign-off on ``signoff/edisto_sr.toml``. The routed DEF
is byte for byte the one that the working tree had built at the same commit, so the
pictures and tables taken from that build are this run's.

Before the release
------------------

The first clean clone, of commit 8263ae2, had its whole sign-off stopped once the slack
check of the working tree had failed on the same layout (run b07). The sign-off read
hold misses at the fast and typical corners on five pixel inputs, worst -0.030 ns from
``pix_tdata[0]`` to ``u_linebuf.input_data[0]``, where the repair on extracted wires had
held its 0.08 ns margin:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.030486 ns (at least 0), pix_tdata[0] to
        u_linebuf.input_data[0]$_DFF_PP0_/D; 8 of 12726 endpoints miss

Each corner's input budget counts from the register at that corner's own mean arrival.
The input registers hang on the top tree, which run b05 rebuilt, and at the fast corner
it sits later against the mean than the repair's two-corner session reads. The repair
now gives the 106 registers behind the data inputs 0.1 ns more hold uncertainty while
it runs (commit 0c49148), and the sign-off's slack check then passed with +0.025 ns of
hold. The layout's hold-fix cells rose from 768 in run b06 to 841.

Verdicts
--------

``make signoff`` took 40 minutes. Every project check passed: equivalence of the
synthesized and of the routed netlist with the RTL, the reset check, the clock report,
the bank and overlap-macro paths at both corners, the layout check with its seven spare
verdicts, the spares' ``dont_touch`` in the placed and the final database, the spare
list, the power ratios, the hand-off with 38 ports alike in six views, the trace
comparison of all 13 runs, the scan flush of the eight chains and the four-state reset
run. The whole sign-off passed 29 checks and failed ``record`` alone, since three
figures of release 1.1's row had moved (cell area 771,670 against 751,300 um2, wire
length 2.81 against 2.68 m, excepted endpoints 11,682 against 11,538).

``signoff run signoff/edisto_sr.toml --record`` on the same clone then ended SIGNOFF PASS,
29 checks passed, and wrote release 1.3's row of ``runs/signoff.csv``. ``signoff run
signoff/edisto_sr.toml --release``, with its own ``--out``, then ended SIGNOFF PASS with
30 checks passed and record 20 of 20 equal, so release 1.3 is signed off. ``runs/b08_release_signoff.txt`` has an excerpt of the sign-off's
lines.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (e10)
     - Release 1.3 (b08)
     - Target
   * - Setup slack, slow corner, ns (sign-off)
     - +0.382
     - +1.120
     - at least 0
   * - Hold slack, fast corner, ns (sign-off)
     - +0.038
     - +0.025
     - at least 0
   * - Shift setup, slow corner, ns (sign-off)
     - +26.75
     - +27.53
     - at least 0
   * - Output setup and hold, ns (sign-off)
     - +1.767 and +0.166
     - +1.419 and +0.207
     - at least 0
   * - core_clk insertion and skew, slow corner, ns (clock report)
     - 2.627 and 0.414
     - 2.486 and 0.526
     - at most 2.7 and 0.6
   * - axi_clk insertion and skew, slow corner, ns
     - 2.422 and 0.098
     - 2.232 and 0.113
     - at most 2.7 and 0.6
   * - Port registers against the mean, slow corner, ns
     - 0.121 and 0.055
     - 0.129 and 0.083
     - within 0.3
   * - Hold-fix cells, of them at scan inputs
     - 703 and 2 in release 1.1, and the ECO's 2 delay cells
     - 841 and 10
     - at most 1,000 and 100
   * - Standard-cell area, um2 (sign-off), without the spares
     - 758,827
     - 771,670, and 757,509 without the 14,161 of spares
     - at most 790,000
   * - Full-load standard-cell power, mW
     - 11.044
     - 10.941
     - at most 14.2
   * - Idle and quarter power against full load
     - 5.63% and 38.30%
     - 6.50% and 37.99%
     - at most 15% and 45%
   * - Flops behind clock gates
     - 99.14%
     - 97.96%, the 70 spare flops counted as ungated
     - at least 90%
   * - Static drop, VDD and VSS
     - 0.038% and 0.037%
     - 0.038% and 0.032%
     - at most 3%
   * - Utilization (layout check)
     - 56.61%
     - 55.73% with the spares, 55.36% without
     - a figure
   * - Standard cells after synthesis (sign-off)
     - 37,737
     - 37,737
     - LANES = 4
   * - Line and branch coverage
     - 100% and 100%
     - 100% and 100% (1,421 lines, 632 branches)
     - at least 90%
   * - Mutants caught, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 26 and 14
   * - Cycles a pixel
     - 64
     - 64
     - at most 66

The core insertion by branch at the slow corner, from the clock report: feature 2.402,
line buffer 2.486, record queue 2.112, overlap-add 2.158, regression 2.430, search 2.199
and the free registers 2.383 ns. The skew is set by the dictionary's SRAM clock pin, the
earliest sink at 1.841 ns. DRC (862 rules of the kit's deck), LVS and the antenna check
are clean, the equivalence check proved 5,829 registers and 62 outputs, and the power of
the block with its SRAMs on the workload is 20.38 mW in the sign-off.

Hold-fix cells by the class of their endpoint (``make hold-classes``): 744 at the SRAM
pins, 76 on paths between unit branches, 9 within a branch, 10 on scan links and 2 at
ports.

What stays open
---------------

The sign-off's RTL check passes but says that it is not a full proof: 948 of its 19,493
compare points, registers of ``u_feature.features``, rest on 20,000 random cycles. The
equivalence check of the routed netlist against the synthesized one proved every
register. The mutant at ``rtl/edisto_axil.v:179`` survives every check: it changes the power of
the AXI slave's address register alone (``tb/README.rst``). Metal density is not checked
by the sign-off deck. The spares have not yet served a fix; the metal-only ECO that
would use them is the next release.
