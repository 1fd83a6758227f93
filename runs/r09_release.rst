r09: release 1.0 from a clean checkout
======================================

Release 1.0 is commit 882bce8. A fresh clone of that commit, with ``build`` linked to an
empty folder, ran ``make signoff`` (four threads for the flow): synthesis, every layout
stage to GDS, the hand-off views, the project's checks of the routed design and the
whole sign-off, in 44 minutes. The sign-off command then judged the same layout
against the release bars, ``signoff run signoff/edisto_sr.toml --release -j 8 --out
build/signoff/release``. ``r09_release_signoff.txt`` is an excerpt of the first run.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff``, project checks
     - all pass: reset structure, equivalence of the synthesized and the routed netlist,
       clock report, macro paths, layout check, power ratios (idle / full 0.0389, quarter
       / full 0.3925, 99.13% gated), 13 trace comparisons equal, scan flush, four-state
       reset run, port agreement of the six hand-off views
   * - ``make signoff``, sign-off
     - SIGNOFF OPEN: 28 checks pass, mutants open on its ``tool:`` row, lock, frozen,
       rebuilt, levels and faults not applicable (the clone has no lock folder to compare
       with); record passes, every figure equal to ``runs/signoff.csv``
   * - ``signoff run --release``
     - SIGNOFF FAIL (exit 1): the same 28 checks pass and mutants fails, since at a
       release nothing may be open; record passes; 41 minutes

Against the README
------------------

The layout is the one that run r08 signed off: the synthesized netlist and the final DEF
of the clean build are byte for byte those of the working build (sha256 19007f65... and
f61c587a...). Every figure of the README's table came out the same: setup +1.040 ns and
hold +0.091 ns at sign-off, core_clk insertion 2.547 ns and skew 0.303 ns, axi_clk 2.439
and 0.137 ns, static drop 0.047% and 0.042%, idle / full 0.0389 and quarter / full
0.3925, 37,461 cells, 64 cycles a pixel. Nothing differed.

Not run here: a clean build on another machine, and the deck's density check, which the
sign-off leaves out.
