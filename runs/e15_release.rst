Run e15: release 1.4 from a clean checkout
==========================================

Run e15 is ``make signoff`` on a clean clone of commit 9028567 with an empty build
folder, started at 00:15 UTC on 2026-12-24. It rebuilt release 1.3 from the RTL,
signed it off again on ``signoff/edisto_sr.toml``, built the ECO on its final database
and ran the ECO's project checks and its own configuration,
``signoff/edisto_sr_eco2.toml``. Release 1.3's final DEF equals that of the working
tree byte for byte, and the ECO's final DEF equals run e14's apart from its header.

Release 1.3 again
-----------------

Every project check of release 1.3 passed, and its whole sign-off ended SIGNOFF PASS
with 30 checks passed and record 20 of 20 within its row, 40 minutes after the start
(setup +1.120 ns, hold +0.025 ns, DRC clean). Release 1.3 thus still rebuilds and signs
off from this commit.

The ECO's project checks
------------------------

=====================================================  ==================================
Check                                                  Result
=====================================================  ==================================
Terms by function (``eco/find_terms.py``)              4 of 4 found, as in run e14
Reset structure of the patched synthesis               pass
Equivalence, patched synthesis against patched RTL     pass
Equivalence, ECO netlist against patched RTL           **fails: undecided** (see below)
Bank and overlap-macro paths, slow and fast            all met
Trace comparison, 13 runs, gates working and open      all equal
Hand-off and its port check                            pass, 38 ports alike in 6 views
Power ratios (idle, quarter, gated share)              6.51%, 37.99%, 97.98%, pass
Clock report with the list of spares in use            all limits met
Layout check, spare dont_touch check, scan flush       pass
Bad inputs: each check with a used spare off the list  each fails as it must
Terms search with terms the netlist lacks              fails as it must
Four-state reset run on the ECO netlist                pass
=====================================================  ==================================

The project's equivalence of the ECO's routed netlist with the patched RTL ended
undecided after 24 minutes: the checker found no pairing of the registers and named
about 70 registers of the reference without a partner, with seven points of the
products of ``u_regress.slice[0]`` left open. The same check passes on release 1.3's routed
netlist in this run, and a second try on run e14's layout with release 1.3's synthesis
hints also ended undecided. Seven more tries in run e16 ended the same way
(``e16_record_release.rst``). It stays a listed miss. The ECO netlist is covered in two
steps that pass: the project's proof of the patched synthesis against the patched RTL,
and the sign-off's ``equiv`` check of the ECO netlist against that synthesis (5,830
registers), with the sign-off's ``rtl`` check against the patched RTL (946 of 19,496
points on random cycles, as in release 1.3).

The ECO's sign-off
------------------

The ECO's whole sign-off passed 30 checks and failed ``record`` alone, since
``runs/signoff.csv`` has no row for ``edisto_sr_eco2`` yet
(``runs/e15_release_signoff.txt``). ``make signoff`` ended at 02:07 UTC, 112 minutes
after the start, and failed, naming the ECO's routed-netlist equivalence and the
sign-off's record.

======================================  =================  =================
Figure                                  Release 1.3        Release 1.4
======================================  =================  =================
Setup / hold, sign-off, ns              +1.120 / +0.025    +0.319 / +0.022
Shift setup, slow, ns                   +27.53             +27.53
Core skew, sign-off, ns                 0.538              0.542
Port registers, sign-off, ns            0.137              0.141
Cells added, removed, moved, resized    --                 0, 0, 0, 0
Nets rerouted (bound 92)                --                 60
Block power with SRAMs, mW              20.38              20.38
Static drop                             0.038%             0.038%
Line / branch coverage                  100 / 100          100 / 100
Mutants, all / control                  27/30, 19/20       27/30, 19/20
Cycles a pixel                          64.0               64.0
DRC, LVS, antennas                      clean              clean
======================================  =================  =================

The record and release runs of ``signoff/edisto_sr_eco2.toml`` on this build, each with
its own ``--out``, are run e16 (``e16_record_release.rst``): both ended SIGNOFF PASS,
and release 1.4 is signed off.

Also open: ``make eco2-lint`` fails on the patched copy. Synthesis's lint passes, but
Verilator stops on four MULTIDRIVEN warnings for ``products`` in
``edisto_regress_slice.v``, whose two halves are written under two gated clocks. That
code is release 1.3's and lints clean there; the warning appears only with the event
added to ``u_control_gate``'s enable. Lint is in neither ``make ci`` nor ``make
signoff``, and the warning is not waived.
