ECO 1 runs e01 to e09: the detail limit on release 1.1's routed database
=========================================================================

The ECO stage (``eco/eco1.tcl``) was written and tried on release 1.1's routed database
before fill, rebuilt on this machine from commit 56a1ec6 with the release 1.1 flow. Each
run of the stage takes under a minute with four threads, and finishing, GDS and views
two more. Slacks marked "flow" are the ECO stage's own final timing (both corners in
one session, its own extraction). Those marked "sign-off" come from ``signoff run
signoff/edisto_sr_eco1.toml --only logic,timing,layout``, each with its own ``--out``.

e01: the clamp on the sample net, built for area
------------------------------------------------

The first stage moved the driver of each saturated sample (the net at bit 24 + i of the
row's hold register) to a new net that fed the clamp, and let the clamp drive the old
net. The clamps came from synthesis for area, 65 cells each.

::

    worst slack max -2.20  (flow)
    u_overlap._4104_/Y (xnor2) -> eco1_first_clamp._122_ -> u_overlap._4105_/Y (inv)
      -> u_overlap._4106_/Y -> u_overlap._4120_/Y -> eco1_first_clamp._074_ ...

The path shows the fault: the saturation logic reads the sample nets itself. Bit 7
feeds an inverter that selects the saturation of the other bits, so the clamp of bit 7
ran into the saturation of bits 0 to 6 and back into their clamps. That is a wrong
function as well as a slow path, and the run was not judged further.

e02 and e03: the clamp beside the saturation cone
-------------------------------------------------

The stage now keeps every cell in the fan-in of the eight sample nets on the saturated
sample and moves only the other loads (the packer's multiplexers and hold register) to
the clamped one, with an inverter where the cone's inverter fed a multiplexer. The clamp
was built for 0.9 ns from the sample.

=====  =========================  =============  ===========  ===========
Run    Setup margin of repair     Cells added    Setup flow   Hold flow
=====  =========================  =============  ===========  ===========
e02    0                          325            +0.16        +0.08
e03    0.5                        438            +0.61        +0.08
=====  =========================  =============  ===========  ===========

The 0.5 ns margin cost 113 buffers on the clamp's path, for 0.45 ns.

e04: the clamp built for 0.5 ns
-------------------------------

With the clamp built for 0.5 ns and L given the whole cycle, repair at a 0.2 ns margin
left +0.40 ns in the flow with 335 cells (the clamp of e02 with the same margin left
+0.27 ns). The sign-off read:

::

    FAIL  parasitics  u_overlap.eco1_first_detail_n\[7\], u_overlap.eco1_second_detail_n\[7\]
    ERROR equiv, rtl, frozen, power, ir: Cannot add cell `\u_overlap.eco1_first_detail_n[7]'
          because a signal with the same name was already created
    setup 0.0345 ns  u_regs.state[1]$_DFFE_PP0P_/Q to u_regs.ack_rdata[2]$_DFF_PP0_/D
      u_regs._0874_/Y (nand3_1)          158.9 fF  1.80 ns
      u_regs.eco1_registers._049_/X      166.6 fF  1.25 ns

The inverters of the clamped bit 7 had the name of their own output net. The read-back
path had two wires of over 150 fF, because every cell of the register module started at
the centre of all the cells on its ports, between the slave and the registers, and the
legalizer left it there. The clamp's path read +0.21 ns here against +0.40 in the flow,
so the sign-off reads this path about 0.2 ns lower. The project's layout check on the
ECO's final DEF failed twice: the utilization counted the fill, and the 64 new registers
had made chain 2 861 flops long against 804 (the balance target is 5%).

e05 and e06: placement by the mean of the nets
----------------------------------------------

In e05 each new logic cell moved over twenty rounds to the mean place of the pins on its
signal nets, leaving out nets of more than 16 pins, while the registers stayed beside
their neighbours, the writer's copy of L beside the writer's height register. The
clamps were drawn towards that copy, far from the packer, and setup read -0.29 ns in
the flow with 342 cells. The scan chains' boundaries now move until the core chains are
even again.

In e06 the registers moved by their nets as well. They left their neighbours, setup
started at -0.36 ns, and repair at the 0.2 ns margin took 201 buffers on the clamp's
path to end at +0.94: 540 cells added.

e07: registers beside their neighbours, logic by its nets
---------------------------------------------------------

Registers stay beside their neighbours, the writer's copy of L starts at the packer,
and only the logic cells move by the mean of their nets, with a setup margin of 0.3 ns.
342 cells, flow setup +0.43. The sign-off's equivalence failed:

::

    FAIL  equiv  11 of 5821 registers' next states differ from the synthesised netlist:
          u_regress.slice[0].u_slice.products[38] ... [47], u_regs.ack_rdata[22]
    ERROR power  the workload test=workload fails on the final netlist: first detail
          mismatch in frame 0, output row 0, beat 4

Three chains had lost their output buffers to repair in release 1.1, and the walk back
from the scan output port passed through a buffer that also fed those registers. Moving
that buffer's input moved their data. The walk now stops at the first net with another
load, and takes the port itself where the last register drives it.

e08: the result
---------------

The sign-off's logic, timing and layout groups all passed (``build/signoff/eco1_c``):

::

    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  frozen       5 of 5 items passed
    PASS  slack        39 of 39 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    setup/func/slow_1p08V_125C 0.24254 ns, u_overlap.pass_final$_DFFE_PP0P_/Q to
          u_overlap.first_pack[10]$_DFFE_PP0P_/D
    hold/func/fast_1p32V_m40C 0.033672 ns, u_regress.patch_entry[14].entry_samples[47]
          to u_overlap.prior_column3[32]
    cells_added 342, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 785

The project's checks on the ECO's layout: ``make eco1-clock-report`` (core_clk insertion
2.632 ns and skew 0.417 ns at the slow corner, port registers within 0.115 ns),
``eco1-macro-paths`` (all met, read path +1.003 ns at the slow corner, hold into the
macro pins +0.102 ns at the fast one), ``eco1-eco-layout-check`` (all passed, placed
utilization 56.60%, chains 813 to 814), ``eco1-eqcheck`` and ``eco1-eqcheck-route``
(equivalent), ``eco1-reset-check``, ``eco1-scan-flush`` (eight chains) and
``eco1-reset-xsim`` all passed.

e09: the combine stage's copy of the limit
------------------------------------------

The patched bench (its limit cases first ran after e08) failed three runs on the RTL of
e01 to e08, with two wrong beats in each, both the last beat of a frame:

::

    test=arith, limit_values: frame 0 (L = 0) gave -1 for 0, frame 1 (L = 1) -27 for -1
    test=frames, limit_frames: frame 0 (L = 12) gave 46 for 12, frame 2 (L = 100) 12 for 59
    test=reset_axi, limit_reset: frames 0 and 1, before the AXI reset

The writer loads the next frame's limit at its start, which can come in the cycle after
the closing pass's last column, while that column still waits three cycles for its
stored word in the combine stage. The clamp then took the next frame's L. The patched
RTL now gives the combine stage its own copy, ``combine_limit``, loaded with each
column's descriptor, and the clamps use it. The ECO adds these eight flops beside
``combine_column`` and places them at the packer, and the writer's copy stays beside
the writer's height register. With it the thirteen bench runs pass on the patched RTL
and print the seven new checks, and ``make eco1-count`` gives 237 cells (164 logic,
72 flops, one gate), so the bound became 423.

::

    ECO: 354 cells added, 0 moved, 0 resized, 0 removed, 0 antenna violations
    signoff run signoff/edisto_sr_eco1.toml --only logic,timing,layout,lock,design,bench,coverage,gatesim
    SIGNOFF PARTIAL edisto_sr_eco1 (not signed off): 26 passed; not run: mutants, drc, lvs, rebuilt,
      levels, goals, faults, record
    figures: bench_cycles_per_pixel=64 power_mw=20.486 setup_slack_ns=0.38175 hold_slack_ns=0.037935

The project's checks on e09 all passed: clock report (core_clk 2.627 ns and 0.414 ns at
the slow corner, port registers within 0.121 ns), macro paths (read path +1.000 ns,
hold into the macro pins +0.101 ns), layout check (56.61%, chains 814 to 815),
equivalence of the synthesized and routed netlists, reset structure, scan flush, the
four-state reset run, the trace comparison of all thirteen runs with the gates working
and held open, the power ratios (idle 5.63%, quarter 38.30%, 99.14% of flops gated) and
the hand-off, whose 38 ports agree in six views. Against release 1.1 the models' port
figures moved by 0.04 ns at most.

=====  ===========  ===========  ===========  ========================================
Run    Cells added  Setup        Hold         Decided
=====  ===========  ===========  ===========  ========================================
e01    307          -2.20 flow   +0.08 flow   the clamp goes beside the saturation cone
e02    325          +0.16 flow   +0.08 flow   clamp too slow for a margin
e03    438          +0.61 flow   +0.08 flow   a margin by buffers costs 113 cells
e04    335          +0.035 s/o   +0.036 s/o   names, module placement, chain balance
e05    342          -0.29 flow   +0.08 flow   the writer's copy goes to the packer
e06    540          +0.94 flow   +0.08 flow   registers stay by their neighbours
e07    342          +0.43 flow   +0.08 flow   the scan output walk
e08    342          +0.243 s/o   +0.034 s/o   passed, with the writer's copy
e09    354          +0.382 s/o   +0.038 s/o   passed, with the combine stage's copy
=====  ===========  ===========  ===========  ========================================

The partial runs of e08 and e09 left out the mutants, DRC and LVS, and e08 the bench,
gate simulation and coverage as well. The whole sign-off of the release is recorded in
``runs/e10_release.rst``.
