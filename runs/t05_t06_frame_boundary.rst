Runs t05 and t06: the frame boundary at full width
==================================================

Release 3.0's pixel-rate run paced three 12x12 frames, and a frame boundary costs more
the wider the frame. Paced at 65 cycles a pixel, three back-to-back all-textured frames
320 pixels wide (320x4 each, standard tables, threshold 0) showed the stall on release
3.0's RTL (commit 0293a12) with the held bench's ``pixelrate`` run on the rate top:

.. code-block:: text

   ERROR at 913789.000 ns: pixel beat 1622 waited 1439 cycles for pix_tready (at most 1)
   ERROR at 913901.000 ns: pixel beat 1623 waited 13 cycles for pix_tready (at most 1)

The committed rate case (320x3, 320x4 and 320x3) fails the same way at pixel beat 1302,
the second frame's row 1, column 22: 1,439 cycles at 65 cycles a pixel and 55 at 69.
After a frame's last patch row the overlap-add ran a closing pass over all 640 output
columns with a stored read each, about 2,700 cycles, and the next frame could start only
after it. The units between the pixel port and the writer hold about 22 textured pixels,
1,430 cycles at 65 cycles a pixel, so the port stopped for the rest. The line buffer's
bottom-row pass had ended about 700 cycles before row 1 arrived.

The fix (commit a01884c) makes row 2H - 1 in the pass of the last patch row, from the
same column sums (2 x S[2] + 16, shifted by 5), as a third row of the ring, and drops
that pass's partial-sum writes, which nothing read. The writer goes idle after that pass
and starts the next frame once the combine stage is empty and the last words are
written, so the combine stage's copy of the limit was no longer needed (commit 55fa4d9).
In the same change each entry of the line buffer's input queue keeps the four frame
registers of its push, so that a mid-frame ``pix_tuser`` no longer reloads the values of
a frame whose first pixel still waits in the queue.

.. list-table::
   :header-rows: 1

   * - Run on the rate top
     - Release 3.0 RTL (0293a12)
     - Release 3.1 RTL (e0ed7ce)
   * - ``make sim-rate65``, worst pixel wait
     - 2,482 cycles (first error at beat 1302, 1,439 cycles)
     - 0 cycles, 3,199 pixels paced
   * - ``make sim-rate69``
     - 55 cycles at beat 1302
     - 0 cycles
   * - ``make sim-sustained``, 320x240 frame then the next
     - 4,917,708 cycles, 64.03 cycles a pixel
     - 4,915,632 cycles, 64.01 cycles a pixel
   * - ``make sim-sample`` (five parts)
     - ``width``, ``height``, ``threshold`` and ``limit`` fail, ``guard`` passes
     - all pass

Every held-bench run passes on the new RTL at 64.00 cycles a pixel, and every trace
comparison is equal once the probe bench reads the queue entries in place of the
removed sample register.

Run t05
-------

Run t05 built commits a01884c and then 55fa4d9 in the working tree with ``make all
THREADS=8``, about 71 seconds each. The first read +0.02 ns of setup and +0.09 ns of hold
in the flow's final report, and its global route had 63 tracks over on 52 edges. The
second, whose layout is the release's, read:

.. code-block:: text

   global route: 174 tracks over the adjusted capacity, 0 gcell edges short of tracks
   global route after repair: 161 tracks over the adjusted capacity, 0 gcell edges short of tracks, worst setup slack 0.549 ns
   worst slack max 0.17
   worst slack min 0.08

The sign-off's timing group on that build (``--only timing``) passed all eight checks,
with +0.749 ns of setup and +0.047 ns of hold. The layout was therefore taken as it came,
and no floorplan or flow setting changed.

Run t06
-------

Run t06 is a clean clone of commit e0ed7ce with an empty build folder, ``make signoff
THREADS=8``, which took 40 minutes. Its final DEF is byte-identical to run t05's second
build. A first clean clone of commit 218092b stopped at the trace comparison, whose
probe bench still named the removed ``u_linebuf.sample_limit``; commit e0ed7ce fixed the
probe.

Synthesis gave 32,719 standard cells and six SRAMs, with 5,566 flops. The hold repair on
extracted wires inserted 420 hold buffers, and the layout holds 445 hold-fix cells, 2 of
them at scan inputs (``make hold-classes`` on run t05's identical layout). Detailed
routing ended with no violation.

Every project check of ``make signoff`` passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figures of run t06
   * - Clock report, slow corner
     - core_clk insertion 2.254 ns and skew 0.400 ns over 5,452 pins, axi_clk 2.251 ns
       and 0.101 ns over 120 pins, port registers within 0.115 ns (core) and 0.065 ns
       (AXI) of the mean, mean arrivals 0.126 ns apart
   * - Clock report, fast corner
     - core_clk 1.052 ns and 0.202 ns, axi_clk 0.949 ns and 0.035 ns
   * - Bank and overlap-macro paths, two-cycle paths
     - all met at both corners; 64 capture registers on each bank and 32 on the overlap
       macro at 15.37 ns
   * - Layout check
     - all passed: 67.49% placed against 78.29%, regions 39.9% (west column), 43.6%
       (slices), 53.5% (strips), 39.9% (overlap-add) and 33.8% (south)
   * - Power ratios, typical corner
     - idle 5.46%, quarter-textured 38.08% at 69 cycles a pixel and 34.52% at 81, full
       load 13.068 mW of standard cells, 97.89% of the flops gated (5,517 of 5,636)
   * - Scan flush, four-state reset run, equivalence, trace comparison, spares, ports
     - pass: 8 chains (778 flops in each core chain, 120 in chain 7), every trace
       comparison equal, 980 spare cells in 35 clusters, 38 ports alike in 6 views

The whole sign-off passed 27 checks and failed two:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1191 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 2 set aside)
           note: survivor 24 (all): rtl/edisto_overlap.v:226: u_overlap.limit is never reset
           note: survivor 31 (all): rtl/edisto_overlap.v:172: '~first_pending' stuck at 0, in the logic of u_overlap.third_free
   FAIL  record       17 of 21 items passed, 0 s
           fail cell_area_um2: 7.0174e+05, recorded as 6.8356e+05 (within 1.37e+04)
           fail excepted_endpoints: 11806, recorded as 11452 (within 0.02)
           fail synth_cells: 32719, recorded as 32002 (within 640)
           fail timed_endpoints: 35102, recorded as 34038 (within 681)

The record fails because the figures of release 3.0's row moved with the RTL. The
mutants draw keeps release 3.0's four survivors and adds two in the new overlap-add
logic. Neither changes a detail beat: the limit register is loaded at every frame start
before any clamp, and the ``third_free`` mutant delays a completing column of the last
pass by one cycle. The command's proof of the first stops undecided at its limits (8
frames, 15 s of CPU), and its analysis run alone on its own model for 900 s of CPU also
ended without a verdict. A mutants run with ``patience = 8`` in a scratch copy of the
configuration gave the same 24 of 30, since the prover's command lines kept their CPU
limits of 15 and 20 s, so the setting was not kept. The probe bench fails on both (``tb/README.rst``, Mutants of
release 3.1). Since neither the design nor the draw may change to remove them, the miss
stands in ``signoff/pending``. The figures:

.. code-block:: text

   setup_slack_ns=0.748566 (func, slow)   hold_slack_ns=0.04654 (fast)
   shift: setup 27.629 (slow), hold 0.04654 (fast)
   cell_area_um2=701735.5   macro_area_um2=1312428.9   synth_cells=32719   registers=5566
   utilisation_pct=68.91   clock_skew_ns=0.368   port_skew_ns=0.126
   ir_drop_pct=0.053 (0.634 mV)   power_mw=25.034 (macro_power_mw=8.574)
   lines 100 %   branches 100 %   mutants 80 %, control 100 %
   wire_length_um=2390023   drc_violations=0   router_violations=0

The lock check found no locked files beside that clone and reported N/A.

Record and release runs
-----------------------

With the mutants row committed in ``signoff/pending``, ``signoff run
signoff/edisto_sr_125_two_bank.toml --record`` on run t06's build, from a clone of commit
dfa09a8 with no locked files beside it, ended SIGNOFF OPEN: 27 checks passed, mutants
open on its row, and the level's row of ``runs/signoff.csv`` written (commit 1749f2e).
The ``--release`` run, with its own ``--out`` from a clone of commit 1749f2e beside
the locked files, ended SIGNOFF FAIL on mutants alone: 29 checks passed, lock and record
21 of 21 among them, since a release allows no open row.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1040 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 2 set aside)
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL edisto_sr_125_two_bank (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Release 3.1 is therefore not signed off. The excerpts, without machine paths, are ``t06_record_signoff.txt``
and ``t06_release_signoff.txt``.
