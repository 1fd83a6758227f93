r05: first full pass, routed to GDS and signed off whole
========================================================

Commit d18277b (the layout flow of b9f87fa and the RTL of 716df25), built from an
empty build folder with ``make finish gds views`` (four threads; synthesis and all
ten layout stages in about two minutes), then ``make clock-report``,
``make macro-paths``, ``make eqcheck-route``, ``make scan-flush`` and
``make reset-xsim`` with ``CHECK_NETLIST=build/edisto_sr/final.v``, ``make power
power-ratios``, and the whole sign-off, ``signoff run signoff/edisto_sr.toml -j 8
--out build/signoff/full2`` (4,868 s, the DRC deck the longest). An excerpt of that
run is in ``r05_signoff.txt``.

Layout
------

Die 2328.48 x 1663.20 um (aspect 1.40), core 2308.32 x 1640.52 um at 52%
utilization as the plan defines it. 37,439 cells after synthesis. Before detailed
routing, 290 hold buffers went in. Global routing left 57 gcell edges 96 tracks
over their adjusted capacity, all within their free tracks. Detailed routing ended
with 0 violations after four passes, and antenna repair found 0 violations. Signal
wire 2.59 m on Metal2 to Metal5, none on the top metals.

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow (own extraction)
     - Sign-off (its extraction)
   * - Worst setup slack, func, slow, ns
     - +1.16, TNS 0
     - +1.146, bank 3 read data
   * - Worst hold slack, ns
     - +0.13
     - +0.103, fast corner, ``u_axil.req_wdata[2]`` to ``u_regs.threshold_value[2]``
   * - Shift mode, worst setup / hold, ns
     - not timed by the flow
     - +27.07 / +0.103

``make macro-paths`` (flow extraction at both corners): worst read-path setup into the
bank read registers 1.165 ns (bank 3, slow), worst hold into the macros' pins 0.141 ns
(bank 0, fast), the overlap macro 1.300 ns and 0.169 ns.

Clocks (``make clock-report``)
------------------------------

.. code-block:: text

   slow core_clk: insertion 2.058 ns, skew 0.378 ns over 5615 pins, port registers within 0.095 ns
   slow axi_clk:  insertion 2.003 ns, skew 0.035 ns over 115 pins, port registers within 0.023 ns
   slow: mean arrivals of core_clk and axi_clk 0.033 ns apart
   fast core_clk: insertion 0.976 ns, skew 0.191 ns, port registers within 0.047 ns
   fast axi_clk:  insertion 0.849 ns, skew 0.017 ns, port registers within 0.011 ns
   fast: mean arrivals 0.067 ns apart

Netlist checks
--------------

- Equivalence of the routed netlist with the RTL, scan held off: equivalent (exit 0).
- Scan flush on the routed netlist: all eight chains pass (801 flops on chain 6,
  115 on chain 7, the AXI chain).
- Four-state run after reset on the routed netlist: no control output unknown.

Power (``make power power-ratios``)
-----------------------------------

Standard cells at the typical corner, the SRAMs left out of the ratios, over each
run's window with the routed parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Window, ns
     - Standard cells, mW
     - SRAMs, mW
   * - workload (full load)
     - 69,967 to 335,129
     - 13.386
     - 8.883
   * - idle
     - 70,051 to 258,878
     - 3.208
     - 0.319
   * - quarter (one patch in four textured, 20 frames/s pixel rate)
     - 84,320 to 357,836
     - 5.995
     - 3.311

Idle / full 0.2396 (limit 0.15): fails. Quarter / full 0.4478 (limit 0.45): passes.
Flops behind clock gates 94.65%, 5,416 of 5,722 behind 145 gates (limit 90%):
passes. The idle power is the clock trees above the gates (2.27 mW) and the 306
free-running flops (0.68 mW); run r06 gives the breakdown and the fix it calls for.

Sign-off
--------

29 checks passed, ``frozen``, ``rebuilt``, ``levels`` and ``faults`` had nothing to
judge, and ``record`` failed because ``runs/signoff.csv`` had no row yet. The row
was then written by ``signoff run signoff/edisto_sr.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions,goals,record
--record -j 8 --out build/signoff/record`` on the same layout (18 figures, equal to
those of the whole run) and committed. Among the
passes: DRC with the kit's 862 KLayout rules, LVS with the SRAMs as black boxes,
static drop 0.045% on VDD and 0.035% on VSS, antenna, routing (no opens or shorts,
nothing above Metal5), slack in both modes at three corners, clocks, electrical
(every switching port buffered, from run b9f87fa on), crossings, equivalence of
the routed netlist with the synthesized one and with the RTL, gate-level
simulation, mutants and 100% line and branch coverage. The sign-off's own
full-load power is 25.28 mW including the SRAMs.

Open after this run: the idle power ratio (``signoff/pending``). The RC rules are
nominal only, so the sign-off scales them by 1.12 and 0.88 for its corners, as its
note says.
