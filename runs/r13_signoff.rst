r13 Sign-off of the first full pass
===================================

``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` ran from a clean build on branch commits a31bfd1 to 1ee1d59: the
flow of r12 with both partial lane sums beside the estimate stage, and with the ECO's extraction in a session of its
own (committed while the run was in detailed routing, before its ECO stage began). It took 74 minutes to the
sign-off verdict: synthesis to placement 5, clock tree 2, global route with repair 6, detailed route with two antenna
rounds 24, ECO 14, finish and views 2, and ``signoff run`` 21 (DRC alone 19). The own checks followed.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - setup TNS (ns)
     - hold (ns)
   * - placement, before the tree
     - -0.27
     - -0.53
     - -0.41
   * - clock tree, placement estimates
     - -0.11
     - -0.16
     - -0.05
   * - global route, after repair
     - -0.59
     - -8.02
     - -0.35
   * - detailed route, global-route parasitics
     - -0.46
     - -2.75
     - -0.55
   * - detailed route, extracted, before the ECO
     - -0.44
     - -2.99
     - -0.35
   * - after the ECO, extracted
     - -0.45
     - -2.46
     - +0.05
   * - sign-off, slow corner, max RC
     - -0.584
     - -3.83
     - +0.317
   * - sign-off, fast corner, min RC
     - +2.66
     - 
     - +0.058

Global routing had no overflow. The detailed route ended with no router violation. Antenna repair placed 243 and
then 9 diodes on the routes, and the ECO 25 and 1 more, after which ``check_antennas`` found none. The ECO added 485
hold buffers and rerouted the 1,030 nets on changed cells. Its incremental global route left one routing cell over
capacity, on ``ram_a[0]`` between two crossing channels, which the detailed router cleared; OpenROAD wrote that
congestion report under a garbled file name in the working folder instead of ``7_eco_congestion.rpt``.

``signoff run`` (``r13_signoff.txt``): **SIGNOFF FAIL**, 26 checks pass (lock, design, size, structure, antenna,
placement, bench, grid, crossings, equiv, macros, coverage, parasitics, corners, constrained, exceptions, sdc, gatesim,
mutants, power, routing, rtl, ir, lvs, drc, goals), and three fail:

- slack: setup at ``func``, slow corner, -0.584 ns on 21 endpoints (TNS -3.83 ns), every one a tap memory read into
  ``u_tap_update.access_rdata_q``, which the placer put by the west edge beside the crossings. Hold passes at every
  corner in both modes (worst +0.058 ns, fast).
- clocks: port skew 0.656 ns at slow and 0.519 ns at typical against 0.5 ns, on two of the 269 port registers
  (``g_lane[1].u_lane.sample_real_q[7]`` at 3.773 ns against the mean of 3.117 ns).
- electrical: 10 pins over the slew limit and 34 over the capacitance limit at the slow corner, worst
  ``g_tap_ram[0].u_tap_ram_a`` ``A_DIN[13]`` at 0.846 ns against 0.595 ns and ``hold15267/X`` at 403 fF against 300 fF;
  and 119 ports meet logic with no buffer, because the flow inserts none.

Figures: die 1759.20 x 1111.32 um (1.955 mm2), 40,148 cells synthesized, 805,198 um2 of placed cells, 61.6%
utilization with the memories, 2.667 m of signal wire, power 50.0 mW on the workload, IR drop 0.079% (0.94 mV),
clock latency 3.12 ns at slow, clock slew 128 ps at typical.

Own checks on the same build (``r13_reports.txt``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift on ``8_final``
     - PASS, 8 chains of 634 to 635 and 248 flops
   * - four-state reset
     - PASS, 17 control outputs known from the release
   * - fanout, synthesized, placed and finished
     - PASS, at most 43, 44 and 44
   * - clock gating
     - PASS, 92.2%
   * - stage balance, placed and finished
     - PASS, within 0.856 and 0.845 ns
   * - clock tree, finished
     - FAIL, ``g_tap_ram[1].u_tap_ram_b`` clock pin +0.61 ns from the lane registers' mean at slow (window 0.5 ns);
       insertion delay 3.19 ns slow and 1.39 ns fast, skew 0.87 and 0.62 ns over registers and memories
   * - floorplan, placed and finished
     - FAIL, ``bin_tready`` and ``bin_tlast`` outside the span between the ladder and the lower bin memory; lane strip 0
       at 63.3% placed (passes) and 69.4% finished against 65%

Every miss stands in ``signoff/pending``. The next changes are port buffers and slew and capacitance repair with
margin (run r14), and a place for the access read register nearer the memory columns.
