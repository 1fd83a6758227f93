Mutants check at raised patience
================================

The mutants check alone, each run with its own ``--out``, on the RTL and bench of
release 1.0 (the draw, its seed and ``mutants.keep`` unchanged), four threads:

.. list-table::
   :header-rows: 1

   * - Patience
     - How it was set
     - Out folder
     - Verdict, time
   * - 1
     - none (the whole sign-off of run r08)
     - ``build/signoff/full3``
     - 25 of 30, open
   * - 4
     - ``patience = 4`` in ``signoff/edisto_sr.toml`` (trial of the r08 record)
     - ``build/signoff/m2``
     - 25 of 30, open
   * - 16
     - a configuration that includes ``signoff/edisto_sr.toml`` and sets ``patience = 16``
     - ``build/signoff/mut_p16``
     - 25 of 30, open, 248 s
   * - 40
     - the same with ``patience = 40``
     - ``build/signoff/mut_p40``
     - 25 of 30, open, 249 s
   * - 40
     - ``patience = 40`` in ``signoff/edisto_sr.toml`` itself, taken out again after the run
     - ``build/signoff/mut_p40b``
     - 25 of 30, open, 214 s

Each survivor's proof (``proofN.log``) and set-aside analysis (``spreadN.log``) ended
alike in every run:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Proof from zeros
     - Set-aside analysis
   * - 2
     - ``u_overlap.first_word[3]`` inverted
     - no difference in 7 frames, stopped at its limit of 8 frames: no verdict
     - stopped by its CPU limit after 13.3 to 14.0 s: no verdict
   * - 13
     - ``cfg_awvalid`` stuck at 1 in the write address load
     - difference at frame 0
     - difference at frame 12: not set aside
   * - 15
     - bit 0 of ``u_feature_gate.hold`` inverted on reload
     - difference at frame 2
     - stopped by its CPU limit after 9.2 to 13.1 s: no verdict
   * - 18
     - ``u_linebuf.u_linebuf_ram.read_pending`` stuck at 1
     - difference at frame 0
     - stopped by its CPU limit after 10.8 to 12.9 s: no verdict
   * - 32
     - ``armed || !req`` stuck at 0 in the registers' state machine
     - no difference in 6 frames, stopped at its limit of 8 frames: no verdict
     - difference at frame 14: not set aside
   * - 101 (control draw)
     - ``u_regress.running`` stuck at 1 in a slice's matrix read
     - difference at frame 5
     - difference at frame 28: not set aside

The command lines that the check wrote (``proofs/*.log.cmd``) are the same at every
patience: ``prlimit --cpu=20`` for each proof and ``prlimit --cpu=15`` for each
set-aside analysis. Patience, which multiplies the tools' time-outs, does not reach
these two limits, so no analysis ran for ten minutes, and survivors 2, 15 and 18 end
without a verdict however it is set. The draw stays at 25 of 30 against the 26 that
85% needs (control: 19 of 20), and ``patience`` is not kept in the configuration. The
pending row of ``mutants`` gives this as a fault of the command.

The check was run again alone with signoff 1.6d on release 1.1's layout rebuilt on a new
machine (``signoff run signoff/edisto_sr.toml --only mutants -j 4``, its own ``--out``).
It gave the same draw and the same five survivors, 25 of 30 caught (1 proved
equivalent, 2 set aside) and the control 19 of 20, and its command lines still hold
``prlimit --cpu=15`` (14 of them) and ``prlimit --cpu=20`` (54), so the row stays open.
