Run e16: record and release runs of release 1.4
================================================

Run e16 is the sign-off's record run and release run of ``signoff/edisto_sr_eco2.toml``
on run e15's build, in the same clean clone of commit 9028567, on 2026-12-24. Nothing
was rebuilt between the two runs: the layout, netlists, parasitics and bench results
are run e15's. Each run had its own ``--out`` folder and 8 threads, and the two ran
one after the other, with no other sign-off at the same time.

================================================  ===============================================
Step                                              Result
================================================  ===============================================
``signoff run ... --record``, 02:39 to 03:14 UTC  **SIGNOFF PASS**, 30 checks; record not
                                                  applicable, 18 figures written
Row ``edisto_sr_eco2`` of ``runs/signoff.csv``    committed with this record, unedited
``signoff run ... --release``, 03:21 to 03:42     **SIGNOFF PASS**, 31 checks, record 20 of 20
================================================  ===============================================

Release 1.4 is thus signed off. The release run's verdict and figures are in
``runs/e16_release_signoff.txt``, with the verdict lines of the record run above them.
The release run left out the kit's extra DRC rules, as the sign-off does for a release
of over 10,000 cells; the record run ran them, and its ``drc`` check passed with them.

Figures of the release run
--------------------------

The figures written by the record run and compared by the release run are those of run
e15's sign-off, to the last digit given:

=========================================  ================
Figure (``runs/signoff.csv``)              Release 1.4
=========================================  ================
Setup slack, sign-off, ns                  +0.319
Hold slack, sign-off, ns                   +0.022
Block power with SRAMs, mW                 20.382
Standard-cell area, um2                    771,666
Synthesized cells of the patched RTL       38,113
Cycles a pixel, workload                   64
Timed endpoints                            37,234
Wire length, um                            2,819,630
=========================================  ================

The release run's other figures, not kept in the row, are also run e15's: core skew
0.542 ns and port registers 0.141 ns from the mean arrival (``clocks``), and a static
drop of 0.038% (0.46 mV, ``ir``).

The standard-cell area in the row, 771,666 um2, is the sign-off's sum; the layout
check's figure for the same cells is 771,670 um2 (rounding of cell areas).

The notes of the release run are those of run e15's sign-off: the ``rtl`` check rests
946 of 19,496 compare points on random cycles, as in release 1.3; the survivors of
``mutants`` are release 1.3's four, all caught by the probe bench (``tb/README.rst``);
metal density is not checked by the deck.

Equivalence of the ECO's routed netlist, tried again
----------------------------------------------------

The project's check ``eco2-eqcheck-route``, which ended undecided in run e15, was tried
seven more times on run e15's inputs (the reference from the patched RTL and the ECO's
``final.v``), each with 4 threads and a budget of 3,600 s, beside the sign-off runs or
after them. Only the hints and the reset changed:

.. list-table::
   :header-rows: 1

   * - Setting against run e15's
     - Wall time
     - Verdict
   * - Release 1.3's synthesis stages as hints, in place of the patched synthesis's
     - 15 min
     - stopped, no verdict
   * - Both resets named (``core_rst_n`` and ``axi_rst_n`` at 0 for 4 cycles)
     - 38 min
     - undecided, the search's budget used up
   * - The stages of both syntheses as hints
     - 26 min
     - undecided; the second set was refused, as both name their middle netlists alike
   * - The stages of both syntheses, the second set's middle netlists renamed
     - 25 min
     - undecided
   * - Release 1.3's synthesis stages alone, to the end of the budget
     - 28 min
     - undecided; the hints' ladder leaves only the ECO's two points open, bit 4 of
       ``u_regs.ack_rdata`` and the enable of ``u_regs.u_control_gate``
   * - Release 1.3's synthesis stages alone, both resets named as above
     - 39 min
     - undecided, the search's budget used up; the same two points open
   * - As the last, with ``unset_registers: chosen_after_reset``, as the checker proposed
     - 39 min
     - undecided, the search's budget used up; the same two points open

Every undecided try ended as run e15 did: no relation between the registers was found,
and 68 registers of the reference have no partner. These are ``window_frame_last`` of
``u_linebuf`` and ``u_feature``, ``record_frame_last`` and ``proj_frame_last`` of
``u_feature``, and bits 2 and 3 of each word of ``u_order``'s ``held``, which both
syntheses drop as unread. With the patched synthesis's stages as hints, eight compare
points stay open: seven high product bits of one multiplier of ``u_regress.slice[0]``,
and bit 4 of ``u_regs.ack_rdata``, the read of the new flag. With release 1.3's stages,
whose multipliers are those of the ECO's netlist, only the ECO's own two points stay
open: that bit and the enable of ``u_regs.u_control_gate``. No try found a run in which
the designs part.

The same check on release 1.3's netlist passes in under a minute. The ECO's few gates
therefore leave the checker without the register relation that it finds there, at
exactly the two points that the ECO changed; why it finds none is not known. The run
folders of these tries are not kept. The job files differed from the one that
``tools/equiv.tcl`` writes only in the lines named in the table.

The ECO netlist stays covered in two passing steps: the project's proof of the patched
synthesis against the patched RTL (run e15) and the sign-off's ``equiv`` check of the ECO
netlist against that synthesis (runs e15 and e16), with the sign-off's ``rtl`` check
against the patched RTL. The direct check stays a listed miss, and ``make signoff``
fails on it.
