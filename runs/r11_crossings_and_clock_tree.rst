r11 Crossing the memory columns and a clock tree beside its loads
=================================================================

The r10 layout failed hold by 2.3 ns and setup by 5.4 ns at sign-off (``signoff run`` on the r10 files, kept as
``r10_signoff.txt``). Extracted clock nets of 1.5 to 3.4 mm with two or three loads explained most of it. Three causes
were found by reading the tree and the global routes:

- The tree builder clusters the memories' and clock gates' clock pins (its macro sinks) on its own terms, in fours
  across 1,589 um (``CTS-0029`` in ``5_cts.log``), so one leaf net joined memories on both sides of a column.
- Buffers that the builder places over a column are moved by the legalizer to the nearer side. A chain of delay
  buffers to ``g_tap_ram[1].u_tap_ram_b`` crossed the columns four times, 0.6 ns a crossing at the fast corner, and the
  memory's clock pin arrived at 4.59 ns against 1.30 ns at the flops that drive its inputs.
- Over a tap memory the supply via stacks stand at every bar under every strap, so the global router found no
  horizontal track over a column. Nets between the strips ran round the foot of the columns, and the three overflows
  of r09 and r10 were clock nets that could find no way round.

The fixes, each in ``flow/``:

- ``pdn.tcl`` leaves the via stacks out in channels 22 um tall every 50 um along each column (half of the stacks stay).
  A test net from x = 590 to 770 um at y = 615 um then routed straight over both columns on Metal5.
- ``cts.tcl`` clusters the macro sinks in fours within 60 um, the registers' cluster diameter, splits the two clock
  nets that had 16 loads, and moves each clock buffer whose loads all lie on one side of a column to that
  side (35 buffers in 6 passes).
- ``groute.tcl`` repairs slew, capacitance and setup on the global routes, with legalization and an incremental
  route after each step. Hold repair there rerouted every buffer's nets and had not ended after 20 minutes, so hold
  is repaired at the clock tree on placement estimates and in the new ECO stage on extracted parasitics.

Each trial started from the placed database of r10 (r11a) or from a new placement with the channels (r11b to r11e),
at 6 to 8 threads.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
   * - r10
     - as landed
     - 3
     - -6.32
     - -838.9
     - -3.00
   * - r11a
     - macro sinks clustered within 60 um
     - 5
     - -6.02
     - -533.7
     - -2.50
   * - r11b
     - r11a, channels every 100 um, clock fanout split
     - 0
     - -5.79
     - -734.3
     - -3.46
   * - r11c
     - r11b, clock buffers beside their loads
     - 0
     - -6.09
     - -236.9
     - -1.25
   * - r11d
     - r11c, repair on the global routes
     - 0
     - -2.92
     - -53.0
     - -1.42
   * - r11e
     - r11d, channels every 50 um
     - 0
     - -2.80
     - -54.2
     - -1.34
   * - r11f
     - r11e, both partial lane sums with the estimate stage in the first strip, incremental route after repair
     - 0
     - -0.59
     - -8.0
     - -0.35

All figures are at the global route on its parasitics, with hold the worst of both corners. r11a to r11c are before
any repair at that stage, r11d to r11f after it (r11d and r11e routed the repaired netlist afresh, which the landed script
replaced by an incremental route). On placement estimates after the tree, r11c met setup within 0.07 ns and hold by 0.08 ns, and
the project's clock report put every memory clock pin within 0.21 ns of the lane registers' mean at both corners
(insertion delay 3.45 ns slow, 1.68 ns fast; skew over registers and memories 0.59 and 0.44 ns).

In r11e the worst paths were the partial lane sum of the second strip into the estimate stage (-2.8 ns), which the
floorplan had kept in the second strip, and the tap memory read path to ``u_tap_update.access_rdata_q``. With both
partial sums in the first strip beside the estimate stage (r11f), the second strip's accumulators cross the columns
into one adder instead, and the worst path is that adder (-0.59 ns), then the memory read path (-0.53 ns). The lane
strip grows by one strap pitch to 434.49 um, because the first strip's lanes now carry both partial sums, and its
utilization after placement falls from 65.2% to 63.3%.

The channels are used far less than their tracks allow (about 30 route guides over each column in r11c), and we have
not found why the global router still sends many nets round the foot of the columns. The ECO stage was first tried on
the r10 routes, where its incremental global route ran for 35 minutes without ending, so it now stops overflow
removal after five rounds.
