Runs e12 to e14: the ECO stage of release 1.4
=============================================

Runs e12 to e14 built the limit flag (STATUS bit 4) from release 1.3's spare cells with
``make eco2`` on release 1.3's final database (commit 0c49148's layout, rebuilt from
the working tree, whose flow, RTL and constraints are release 1.3's). Each run takes the
terms that ``eco/find_terms.py`` matched by function in release 1.3's final netlist:

==========================  ===========================  =======
Term                        Net                          Loads
==========================  ===========================  =======
first sample not clamped    ``u_overlap._0929_``         2
second sample clamped       ``u_overlap._1161_``         7
register access             ``net12349``                 1
STATUS write, inverted      ``u_regs._0653_``            3
==========================  ===========================  =======

A run wires the spares, routes the changed nets and then extracts and times the layout
at both corners in the stage's own session. The stage itself takes under a minute.

Run e12: the enable's OR beside the flag
----------------------------------------

The first run put every u_regs gate in ``spare_c31``, among them the spare OR that adds
the event to ``u_control_gate``'s enable, and took the second clamp term through a spare
inverter from its inverted net (``u_overlap._1164_``). It used 18 spares and routed 50
nets again, with no antenna violation and no delay cell. The stage's own timing read
-0.02 ns of setup at the gate's enable::

    u_overlap._4624_/Y (sg13g2_inv_1)       0.30    8.47
    spare_c25_27_inv_1/Y (sg13g2_inv_1)     0.12    8.59
    ...four repeaters...                            9.63
    spare_c31_08_inv_1/Y (sg13g2_inv_1)     0.06    9.70
    spare_c31_03_or2_1/X (sg13g2_or2_1)     0.47   10.16
    u_regs.u_control_gate.u_cell/GATE               10.18   required 10.16

The OR drove about 240 um to the gate with a 0.42 ns slew, which also raised the gate's
setup time to 0.33 ns, and the inverter on the second term added 0.42 ns.

Run e13: the enable beside the gate
-----------------------------------

The enable is now formed in ``spare_c11``, about 60 um from the gate, as a NAND of the
inverted enable and the inverted event, which drops the inverter in front of it. The
second term is taken as it is (``u_overlap._1161_``, which goes to 8 loads), so the
inverter on it goes too. The run used 17 spares, routed 50 nets again and needed no
delay cell: every new short path showed at least 0.134 ns of fast-corner hold on
placement estimates (the flag's scan input), against the stage's margin of 0.08 ns.

Sign-off on this layout with ``--only slack,electrical,clocks`` passed all three
(``build/signoff/eco2_t2``), with ``--only frozen,goals`` passed frozen and counted 60
nets rerouted (``eco2_t3``), and with ``--only equiv,rtl,structure,crossings`` passed
all four (``eco2_t4``; rtl's 946 of 19,496 points rest on random cycles, as in release
1.3).

========================================  =============  =============
Figure                                    Release 1.3    Run e13
========================================  =============  =============
Setup slack, sign-off, ns                 +1.120         +0.319
Hold slack, sign-off, ns                  +0.025         +0.022
Core insertion / skew, slow, ns           2.486 / 0.526  2.490 / 0.530
Cells added, removed, moved, resized      --             0, 0, 0, 0
Nets rerouted                             --             60
========================================  =============  =============

The worst setup path is now the event into ``u_control_gate``'s enable, from
``u_overlap.combine_read`` through the clamp terms, the a22oi in ``spare_c25``, the four
repeaters and the NAND in ``spare_c11``: arrival 10.017 ns against 10.336 ns required,
with the gate's clock at 1.40 ns. The worst hold path,
``u_axil.req_strb[2]`` to ``u_feature.ram_mask[2]``, is not one of the ECO's.

Run e14: the clock window checked by the stage
----------------------------------------------

The stage now reads release 1.3's parasitics before it edits anything and takes the
flag's clock from the nearest control_clk leaf with a pin free whose slow-corner arrival
lies inside 1.767 to 2.441 ns. It chose the same leaf as before,
``clknet_leaf_4_u_regs__0002_`` (6 loads, its driver 37 um from the flag), at 2.205 ns.
The wires are those of run e13. The spare checks on this layout then ran with the list
of spares in use (``make eco2-checks eco2-checks-bad``): the clock report counts the
flag's pin (core skew 0.530 ns), the layout check, spare dont_touch check and scan flush
pass, and each bad input fails on the spare that it leaves off the list.

Not done in these runs: the whole sign-off, DRC and LVS, which the release run does,
and a bound on rerouted nets stated before the first run. The bound of 92
(``signoff/edisto_sr_eco2.toml``) was written down after runs e12 and e13, from the
plan's counts alone.
