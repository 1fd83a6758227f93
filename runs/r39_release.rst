r39: release 1.1 from a clean checkout
======================================

Release 1.1 is commit 6031301. A fresh clone of it with an empty build folder ran
``make signoff`` (four threads for the flow): synthesis, every layout stage to GDS, the
hand-off views, the project's checks of the routed design and the whole sign-off, in
46 minutes. The sign-off command then ran twice more on that layout, each with its own
``--out``: ``signoff run signoff/edisto_sr.toml --record -j 8 --out
build/signoff/record``, which wrote the row of ``runs/signoff.csv``, and ``signoff run
signoff/edisto_sr.toml --release -j 8 --out build/signoff/release``.
``r39_release_signoff.txt`` is an excerpt of the record run.

The final DEF of the clean build is byte for byte that of run r37 in the working tree
(sha256 5aae80d8...), so the trials' figures of r37 (hold-fix classes, power by class)
hold for it.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff``, project checks
     - all pass: reset structure, equivalence of the synthesized and of the routed
       netlist (the latter with the new scan order), clock report, macro paths, layout
       check, power ratios (idle / full 0.0560, quarter / full 0.3827, 99.13% gated), 13
       trace comparisons equal, scan flush through the eight chains of
       ``scan_chains_cts.txt``, four-state reset run, port agreement of the six
       hand-off views
   * - ``make signoff``, sign-off
     - SIGNOFF FAIL (exit 1): 27 checks pass, mutants open on its ``tool:`` row, and
       record fails on three figures that release 1.0's row holds: cell area 751,300
       against 801,500 um2, power 20.48 against 24.50 mW, wire length 2.684 against
       2.567 m. Lock, frozen, rebuilt, levels and faults not applicable (the clone has
       no lock folder to compare with).
   * - ``signoff run --record``
     - SIGNOFF OPEN (exit 0): the same 27 checks pass, mutants open on its ``tool:`` row;
       record wrote its 18 figures to ``runs/signoff.csv`` without comparing; 40 minutes
   * - ``signoff run --release``
     - SIGNOFF FAIL (exit 1): 28 checks pass, record 20 of 20 equal to the row just
       written, and mutants fails alone, since at a release nothing may be open; 15 minutes

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r08 (release 1.0)
     - r39 (release 1.1)
     - Target
   * - Hold-fix cells inserted by repair
     - 2,764
     - 703
     - at most 1,000
   * - of them at scan inputs
     - 1,172
     - 2
     - at most 100
   * - Standard-cell area (sign-off), um2
     - 801,504
     - 751,303
     - at most 790,000
   * - Full-load standard-cell power, mW
     - 15.060
     - 11.035
     - at most 14.2
   * - Idle / full, quarter / full
     - 0.0389 / 0.3925
     - 0.0560 / 0.3827
     - at most 0.15 / 0.45
   * - Flops behind clock gates
     - 99.13%
     - 99.13%
     - at least 90%
   * - core_clk insertion / skew, slow, ns
     - 2.547 / 0.303
     - 2.621 / 0.407
     - at most 2.7 / 0.6
   * - axi_clk insertion / skew, slow, ns
     - 2.439 / 0.137
     - 2.422 / 0.098
     - at most 2.7 / 0.6
   * - Port registers from the mean, slow, ns
     - 0.127 / 0.106
     - 0.118 / 0.055
     - within 0.3
   * - Setup, slow / hold, fast (sign-off, func), ns
     - +1.040 / +0.091
     - +0.983 / +0.040
     - at least 0
   * - Shift setup, slow (sign-off), ns
     - +27.78
     - +26.59
     - at least 0
   * - Static drop, VDD / VSS
     - 0.047% / 0.042%
     - 0.037% / 0.037%
     - at most 3%
   * - Block power with SRAMs (sign-off), mW
     - 24.50
     - 20.48
     -
   * - Clock slew at the registers, typical (sign-off), ps
     - 48.6
     - 75.9
     - at most 150
   * - Cycles a pixel
     - 64
     - 64
     - at most 66

What changed
------------

Only the layout flow: the RTL, the bench, the constraints, the outline and the pins are
those of release 1.0. The scan chains are stitched again by clock branch once the trees
are built; the tree leaves aim at 0.18 ns of slew and the gated levels at 0.2 ns of skew,
as the specification derives; each tree buffer is resized to ``sg13g2_buf_8`` where the
slew aim holds; and hold is repaired once, on extracted wires, with delay cells, against
a 0.08 ns margin and only at the ends that miss it. ``r10_hold_power_diagnosis.rst``
gives the tables that led there and ``r11_r38_closure_trials.rst`` each trial.

Two of the usual fixes were judged against the tables and not made. No lockup latch went
into the chains: no chain crosses domains, and after the new order 20 links cross from
one unit gate's branch to another, of which one needed a hold-fix cell. The unit branches
were not balanced to one latency at the fast corner: their mean skew on the paths that
took hold-fix cells was 0.003 to 0.024 ns in r08, and in r37 65 of the 69 cells left between
units and domains sit on the crossing paths, whose 0.25 ns uncertainty (with the
0.2 ns port offset) and unshared clock no balancing removes.

The sign-off's hold at the fast corner fell from +0.091 to +0.040 ns, on a path from the
regression into the overlap-add, because the repair no longer pads ends that already
meet its margin. The idle ratio rose from 3.9% to 5.6%: the idle power itself moved
little (0.585 to 0.618 mW), while full load fell by a quarter.

Not run here: a clean build on another machine, and the deck's density check, which the
sign-off leaves out.
