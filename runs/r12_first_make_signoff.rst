r12 First make signoff, stopped in the ECO
==========================================

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` was started from a clean build at commit 672e280, with the r11
changes except the partial lane sums, which were still in their own strips. It reached the ECO stage in 42 minutes:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - setup TNS (ns)
     - hold (ns)
   * - clock tree, placement estimates
     - -0.07
     - -0.07
     - 0.08
   * - global route, after repair
     - -2.33
     - -85.61
     - -1.68
   * - detailed route, global-route parasitics
     - -1.86
     - -39.73
     - -1.21
   * - detailed route, extracted
     - -1.57
     - -49.06
     - -1.36

Global routing had no overflow, and the detailed route ended with no router violations and, after two rounds of
antenna repair, no antenna violation. The ECO inserted 1,590 hold buffers, but its detailed route stopped with
DRT-1010 (non-orthogonal wire) on 47 nets at the bin memory pins::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1625.28, 907.62) end=(1625.52, 908.46), layer Metal2 on net net10899
    Error: eco.tcl, 114 DRT-1010

The ECO had extracted parasitics in its own session, and extraction rewrites the routed wires in memory. The
extraction now runs in a child session (``flow/extract.tcl``) and the ECO reads its SPEF. The ECO was tried again on
the r12 routes with that change: its detailed route ended with no violation, but its first antenna repair stopped
with GRT-0232 (routing congestion too high) in the router's incremental global route. The run was not repeated,
because r13 replaces it.
