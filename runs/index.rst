Runs
====

Each row is one run of the flow or of the sign-off command on the design at
one section. Records of the runs that decided something are beside this
table.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS ``clk_smp`` (ns)
     - TNS (ns)
     - worst hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - trial synthesis, one and two sections
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - 01-trial-synthesis
   * - first placement
     - detailed placement
     - -3.377 (no repair, ideal clocks)
     - -62.2
     - -0.658
     - 0 (trial route)
     - 
     - 
     - 02-first-placement
   * - first route
     - detailed route
     - -0.354
     - -5.2
     - -0.030
     - 0
     - 0 (router)
     - 577,550
     - 04-first-route-and-signoff
   * - section clear trial
     - global route
     - -0.557
     - -8.8
     - -0.019
     - 0
     - 
     - 
     - 05-section-clear-trial
   * - first route with timing ECO
     - GDS, whole sign-off
     - +0.054
     - 0
     - +0.030
     - 0
     - 0 (KLayout deck)
     - 578,053
     - 04-first-route-and-signoff
   * - ``make signoff`` rebuild, final
     - GDS, whole sign-off
     - +0.083
     - 0
     - +0.030
     - 0
     - 0 (KLayout deck)
     - 579,267
     - 04-first-route-and-signoff
