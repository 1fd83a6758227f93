Runs
====

Each run that decided something has a record in this folder. Slacks are setup at
the slow corner in ``func`` unless a record says otherwise, in ns. Area is the
standard-cell area in um2, without the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - r01
     - 3e2d41e
     - synthesis
     - -0.95 (before repair)
     - -33.8
     - not run
     - not run
     - not run
     - 586,100
   * - r02
     - 3e2d41e
     - placement, no repair
     - -3.05
     - -60.9
     - not run
     - not run
     - not run
     - 586,100
   * - r03
     - 72dbd62
     - placement, repaired
     - +1.13
     - 0
     - not run
     - 0 (global route on a copy)
     - not run
     - 703,600
   * - r04
     - 716df25
     - placement, repaired
     - +1.13
     - 0
     - not run
     - not run
     - not run
     - 697,900
   * - r05
     - d18277b
     - routed, GDS, whole sign-off
     - +1.146 (sign-off)
     - 0
     - +0.103 (fast)
     - 96 tracks on 57 edges over adjusted capacity, none over free tracks
     - 0 (router and sign-off deck)
     - 783,400
   * - r06
     - d18277b, trial in ``flow/cts.tcl``
     - routed, power (not kept)
     - +1.25
     - 0
     - +0.12
     - not read
     - 0 (router)
     - not read
   * - r07
     - ca27b69
     - routed, project checks, partial sign-off
     - +1.12 (sign-off)
     - 0
     - +0.10 (fast)
     - not kept
     - 0 (router); sign-off's extraction read one net as open
     - 800,600
   * - r08
     - 7eddb8e (RTL of 35cafdd)
     - routed, GDS, whole sign-off
     - +1.040 (sign-off)
     - 0
     - +0.091 (fast)
     - 32 tracks on 22 edges over adjusted capacity, none over free tracks
     - 0 (router and sign-off deck)
     - 801,500
