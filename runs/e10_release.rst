Run e10: release 1.2 from a clean checkout
==========================================

Commit 8704812 was cloned into a new folder with an empty build folder, and ``make
signoff`` ran there with the default four threads. It took 71 minutes. It builds
release 1.1 to GDS and its views, runs release 1.1's project checks and whole
sign-off, then builds the ECO on release 1.1's routed database, runs the ECO's project
checks and its whole sign-off. The ECO's DEF before fill and its final DEF are byte for
byte those of run e09.

Release 1.1
-----------

Every project check passed: equivalence of the synthesized and routed netlists, the
clock report, the macro paths at both corners, the layout check, the power ratios, the
trace comparison of all thirteen runs, the hand-off with 38 ports alike in six views,
the scan flush and the four-state reset run. The sign-off:

::

    SIGNOFF OPEN edisto_sr (not signed off): 29 passed; open: mutants; not applicable: frozen,
      rebuilt, levels, faults
    PASS  record       20 of 20 items passed
    figures: ... synth_cells=37461 cell_area_um2=7.513e+05 power_mw=20.476
      setup_slack_ns=0.98279 hold_slack_ns=0.040069

Its figures lie within 2% of run r39's row, and its layout is that of release 1.1. The
mutants row is the 'tool:' row of ``signoff/pending`` (``runs/mutants_patience.rst``).

Release 1.2
-----------

The ECO stage added 354 cells (353 by the sign-off's count, which leaves out the
antenna diode), moved, resized and removed none, and left no antenna violation. Every
project check passed on the ECO's layout, with the patched bench for the trace
comparison and the power runs. The ECO's sign-off in ``make signoff``:

::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  frozen       5 of 5 items passed
    PASS  goals        5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          14 of 14 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for edisto_sr_eco1: run once with --record, and commit it
    SIGNOFF FAIL edisto_sr_eco1 (not signed off): 30 passed; failed: record; not applicable: rebuilt,
      levels, faults

Every check passed but the record, which had no row to compare with yet.

Record and release
------------------

On the same layout, ``signoff run signoff/edisto_sr_eco1.toml --record`` (its own
``--out``) wrote the 18 figures of the new ``edisto_sr_eco1`` rows of
``runs/signoff.csv`` and ended:

::

    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS edisto_sr_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

``signoff run signoff/edisto_sr_eco1.toml --release`` then ran, with its own ``--out``:

::

    PASS  record       20 of 20 items passed
    SIGNOFF PASS edisto_sr_eco1: 31 passed; not applicable: rebuilt, levels, faults

Release 1.2 is therefore signed off on its own configuration. Release 1.1 stays open on
its 'tool:' mutants row. The check lines of the release run are in
``runs/e10_release_signoff.txt``.

Not checked: metal density, which the deck of the sign-off does not run, as for release
1.1.
