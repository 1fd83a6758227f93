r08: unit gates invisible at the ports, whole sign-off OPEN
===========================================================

Commit 7eddb8e (the RTL of 35cafdd and the routing ECO stage), built with ``make finish
gds views`` (four threads), then ``make clock-report macro-paths power power-ratios
power-branches eqcheck-route layout-check trace-compare handoff``, ``make scan-flush
reset-xsim`` with ``CHECK_NETLIST=build/edisto_sr/final.v``, and the whole sign-off,
``signoff run signoff/edisto_sr.toml --record -j 8 --out build/signoff/full3`` (about
43 minutes). ``r08_signoff.txt`` is an excerpt of that run.

What changed since r07
----------------------

The trace comparison of the bench (every run with the unit gates working against every
run with each gate held open) failed on all thirteen runs of r07's RTL. The AXI readies
waited for the root gate's own enable register, the overlap-add's slot phase stopped
while its gate was closed, and ``cfg_irq`` lagged behind a closed root gate. Commit
35cafdd moved the slot phase and the interrupt to the free clock and gave the readies a
copy of the enable register; all thirteen comparisons now find every cycle equal.

Sign-off's extraction of r07's DEF read one net of timing repair as cut open (the
parasitics check), although the router, ``check_wiring``, the flow's own extraction and
LVS found it whole. A routing ECO stage (``flow/eco.tcl``) routed it again on Metal3 and
Metal4, and the check then passed on a copy of that layout. The layout of the new RTL
has no such net, so the stage's list is empty here.

The density map and the layout picture still show the south-east region, east of bank 3
and below the overlap macro, nearly empty. The unit gates and their enable registers sit
at the trunk's end in the lane band, and global routing left 22 gcell edges over their
adjusted capacity by 32 tracks, all with free tracks (57 edges in r05), so the free
region was not needed.

Repair put in 2,764 hold buffers, against about 290 in r05. Most end at scan inputs
(``SCD``, about 800 in the regression, search and overlap-add) and at cross-unit data
inputs, where a unit's tree now ends up to 0.3 ns from its neighbour's. The standard-cell
area grew from 783,400 to 801,500 um2.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r08
   * - Cells after synthesis (sign-off's count)
     - 37,431
     - 37,461
   * - Setup slack, func, slow (sign-off), ns
     - +1.146
     - +1.040
   * - Hold slack, fast (sign-off, worst of both modes), ns
     - +0.103
     - +0.091 (shift), +0.091 (func)
   * - Shift mode, setup, slow (sign-off), ns
     - +27.07
     - +27.78
   * - core_clk insertion / skew, slow (``make clock-report``), ns
     - 2.058 / 0.378
     - 2.547 / 0.303
   * - axi_clk insertion / skew, slow, ns
     - 2.003 / 0.035
     - 2.439 / 0.137
   * - Port registers from their domain's mean, slow, ns
     - 0.095 / 0.023
     - 0.127 / 0.106
   * - Worst bank read setup, slow (``make macro-paths``), ns
     - 1.165
     - 1.054
   * - Worst hold into a macro pin, fast, ns
     - 0.141
     - 0.135
   * - Standard cells at full load, idle, quarter-textured, mW
     - 13.386, 3.208, 5.995
     - 15.060, 0.585, 5.911
   * - Idle / full, quarter / full
     - 0.2396, 0.4478
     - 0.0389, 0.3925
   * - Flops behind clock gates
     - 94.65%
     - 99.13%
   * - Static drop, VDD / VSS (sign-off)
     - 0.045% / 0.035%
     - 0.047% / 0.042%
   * - Sign-off's workload power, block with SRAMs, mW
     - 25.28
     - 24.50
   * - Signal wire, m
     - 2.60
     - 2.57

Before routing, ``make power power-ratios POWER_DIR=build/edisto_sr/power_cts
POWER_DEF=build/edisto_sr/cts.def POWER_SPEF=`` gave the clock-tree database, with
parasitics estimated from the placement, idle / full 0.0310 (0.429 against 13.850 mW)
and quarter / full 0.3857. Routing raised the full-load figure by 1.2 mW and left both
ratios within 0.008 of these.

Idle power by branch (``make power-branches``), in mW: trunk 0.103, core tree above the
gates 0.277, clock gates 0.016, 39 free core flops 0.097, AXI tree, gates and free flops
0.078, everything else 0.014; total 0.585.

Sign-off
--------

SIGNOFF OPEN: 28 checks pass, frozen, rebuilt, levels, faults and record have nothing to
judge (the run wrote the record's row), and mutants is open on the pending row. Its draw
of 30 over all modules has 25 caught against the 26 it asks for; in control logic 19 of
20 are caught against 14. The five survivors:

- ``first_word[3]`` of the overlap-add, ``cfg_awvalid`` stuck at 1 in the write address
  load, ``read_pending`` of the line buffer's SRAM wrapper and ``armed || !req`` of the
  registers change no port or SRAM pin; ``tb/README.rst`` gives the reason for each, as
  for r05.
- Survivor 15 inverts a bit of the feature unit's gate hold counter, so that the gate
  stays open. It changes power alone. A bench that sees only the ports cannot catch it,
  because the ports are equal cycle for cycle with the gates working and held open. The
  check's proof, which starts from zeros rather than from reset (where every unit gate
  is open), finds a difference in two cycles and so does not set it aside. The probe
  bench's gate check in ``test=tables`` catches it. A trial of ``patience = 4`` gave the
  proof more time and the same verdict, and an extra bench with the probes does not
  build under the check, which reads the design flattened; neither was kept.

Not checked here: density (the deck's note), the inside of the SRAM macros, and glitch
power.
