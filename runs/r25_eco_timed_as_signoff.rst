r25 ECO timed as sign-off times
===============================

Run r24 (commit ceb5541) missed setup by 0.043 ns on two tap update endpoints and the port register skew by 0.025 ns.
This record gives the causes found in its database, the trials that judged each fix on the routed databases of r24 and
of the release run r23, the full run r25 of the first fixes, the last setup round that followed, and run r26, which
signed the design off.

Causes in r24's database
------------------------

Setup. The failing path, ``u_tap_update.step_imag_q[1]`` to ``command_data_q[90]``, carried four hold buffers that the
ECO had added (``hold15834``, ``hold15739`` to ``hold15741``), 2.95 ns at the slow corner. Without them the path would
have had 2.9 ns to spare. At the fast corner the capture register's clock came 0.61 ns after the launching one, since the
ECO clocks the read registers' gate later (seven buffers, 0.69 ns at the slow corner) to meet the tap memory reads,
so the short paths into those registers needed hold. The ECO repaired hold with ``-allow_setup_violations``, which
places a buffer without looking at the setup slack of its loads; three of the four sit among the last gates before
the register, on the long path itself. OpenSTA, on sign-off's database and SPEF, at the fast corner::

    u_tap_update.step_imag_q[1]$_DFF_PN0_/CLK  1.14 ns   (main tree)
    u_tap_update.command_data_q[90]$_DFF_P_/CLK 1.75 ns  (behind the read gate, read_clock_4_0 to _6)

Port register skew. Sign-off measures each register on a port path against the mean clock arrival of all the
clock's registers (3.316 ns at the slow corner in r24), not against the port registers' own mean (3.23 ns in the
project's clock report). The ``tap_tready`` register stood at 2.791 ns. The clock tree stage balances it only as well as
its cluster allows, and nothing after the tree looked at it.

Three further differences between the ECO's timing and sign-off's came out of the trials below:

- The ECO read its SPEF with no estimator source, so nets that its own repair added had no parasitics at all
  (``EST-0027 no estimated parasitics. Using wire load models``, five times in the ECO logs of r23 and r24). Trial r23b
  put a hold buffer at the ``bin_tready`` port that its setup repair then passed; routed and extracted, the path was
  0.08 ns short.
- The ECO read the SDC before any parasitics, so the register that the port budgets count from
  (``at_mean_arrival``, the register nearest the mean at every corner) was chosen on bare pins. In trial r24c the ECO
  timed the input ports from ``u_slicer.level_i_q[1]`` (3.33 ns at the slow corner on the extracted routes) and sign-off
  from ``g_lane[3].u_lane.accumulator_imag_q[9]`` (3.48 ns), so a ``tx_tready`` path at +0.10 ns in the ECO missed by
  0.025 ns at sign-off.
- The ECO extracted at the rules' nominal values for both corners, while sign-off and the hand-off views scale them
  (slow: resistance x1.026, capacitance x1.113; fast: x0.974 and x0.887). On r23's routes, before the ECO, the scaled
  slow corner reads -0.80 ns where nominal read -0.54 ns.

Fixes (commit b5755b3)
----------------------

- Hold is repaired in two passes: first with setup guarded (``-setup_margin``, no ``-allow_setup_violations``), then
  unguarded for whatever the first could not place; the setup passes follow.
- Port registers: each core clock register on a port path that arrives more than the window (0.5 ns) less 0.15 ns before
  the mean of all the clock's registers gets ``sg13g2_buf_8`` delay buffers at its own clock pin, as far as the setup slack
  of the paths that leave it allows (less 0.5 ns). The port register trace moved into a script of its own, shared with the
  clock report, whose output on r24's database is unchanged.
- The extraction writes one SPEF for each corner, scaled by that corner's factors, and both are read with ``-corner``.
- After the SPEF the estimator's source is set to placement, so that added and changed nets are estimated.
- A routed stage is opened with its parasitics before the SDC is read, in the ECO and in its antenna stage's reports.
- The ECO's setup margin is 0.2 ns (was 0.1 ns).

Trials
------

Each trial is the ECO, antenna stage, finishing stage and ``signoff run --only slack,clocks,electrical`` on the
routed database (``7_route.odb``) of r24 (commit ceb5541) or of r23 (commit 631a6a1). The flow's settings set 8
threads in every session unless ``THREADS`` is set (the ``-threads`` given on the command line is overridden): the ECO
trials r24b to r23e ran at 8, two side by side; the last-round trials set ``THREADS`` (r23f 6, r23g and r25b 3).
In trials r24b to r23d the pending list of r24 was still in place, so each ``pending`` row that nothing failed under
showed as a failure there; from r24e on the list was empty. The figures below are sign-off's.

.. list-table::
   :header-rows: 1

   * - trial
     - routes of
     - flow
     - setup (ns, slow)
     - hold (ns, fast)
     - port skew (ns)
     - electrical
   * - r24b
     - r24
     - hold guard, port registers
     - +0.026
     - +0.064
     - 0.357
     - pass
   * - r23b
     - r23
     - hold guard, port registers
     - -0.015, ``bin_tready`` into ``u_bin_acc.symbol_count_q[15]``
     - +0.050
     - 0.259
     - pass
   * - r24c
     - r24
     - and placement estimates for new nets
     - -0.025, ``tx_tready`` into ``rx_tready``
     - +0.040
     - 0.354
     - pass
   * - r23c
     - r23
     - and placement estimates for new nets
     - +0.082
     - +0.043
     - 0.243
     - pass
   * - r24d
     - r24
     - and corner factors, SDC after the parasitics
     - +0.191
     - +0.073
     - 0.304
     - pass
   * - r23d
     - r23
     - and corner factors, SDC after the parasitics
     - -0.027, a tap memory read into ``g_lane[1].u_lane.tap_real_double_q[2]``
     - +0.043
     - 0.259
     - pass
   * - r24e
     - r24
     - commit b5755b3 (setup margin 0.2 ns)
     - +0.206
     - +0.073
     - 0.310
     - pass
   * - r23e
     - r23
     - commit b5755b3 (setup margin 0.2 ns)
     - -0.016, the same read into lane 1
     - +0.042
     - 0.255
     - pass
   * - r23f
     - r23e's ECO result
     - last setup round (commit 4cdb934, before two corrections)
     - +0.146
     - +0.092
     - 0.252
     - pass
   * - r23g
     - r23e's ECO result
     - last setup round of commit 4cdb934
     - +0.064
     - +0.073
     - 0.255
     - pass
   * - r25b
     - r25's ECO result
     - last setup round of commit 4cdb934
     - +0.240
     - +0.042
     - 0.302
     - pass

The ECO's hold repair inserted 450 buffers in r24, 252 in r24b, 78 in r24c and 97 in r24d. On r24's routes the port
register step clocked 42 registers later in r24b, 33 in r24c and 65 in r24d (the tap_tready register by 0.21 ns in
r24b); on r23's routes none arrived early enough to need it. In r23d the ECO brought ``g_tap_ram[0].u_tap_ram_a``
forward only by one chain buffer, as far as the limit of 0.4 ns ahead of the lane registers' mean allows, and could not
clock lane 1's operand gate later (its registers' own output slack was 0.465 ns, under the 0.5 ns kept), so its setup
repair met the read at the 0.1 ns margin on estimated wires, and the routes then took 0.15 ns more. Hence the margin of
0.2 ns, which r23e shows was not the cause: its repair again ended above the margin (+0.21 ns) and the path again came
out short (-0.04 ns on the ECO's own extraction after routing, -0.016 ns at sign-off), on the same cells. Of them the ECO
had changed only ``_50775_``, an inverter at the foot of the tap memory columns that it sized from ``inv_1`` to
``inv_2``; with the estimator's source set to placement, the resized driver's net lost its extracted 121 fF for a
placement estimate, which leaves out the route. The path runs from the memory at the top of column A of bank 0 down to
the foot of the columns and back up to lane 1 (``_62626_``, ``place7320``, then ``_62629_`` 620 um further up).

Last setup round (commit 4cdb934)
---------------------------------

A stage after the ECO, ``7_last``, opens the ECO's result with both corners extracted and no estimator source, so that a
resized driver keeps its net's extracted figures. Where slow corner setup is under 0.1 ns, it sizes cells up on the
failing paths (``repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal``), repairs hold only
where that left it short, with setup guarded, legalizes and reroutes the touched nets, and its antennas are repaired in
the ECO's antenna stage. Otherwise it writes the ECO's database unchanged.

In trial r23f, on r23e's ECO result, it found 4 endpoints under the margin (-0.04 ns on its extraction), sized two cells
up and ended at +0.138 ns on its own figures; its hold pass then added 37 buffers to reach the flow's hold margin of
0.1 ns, and it read the worst slack in seconds where it meant nanoseconds (printed as -0.000 ns; the comparison with
the margin still held, as the slack was negative). Both are corrected in commit 4cdb934: the hold pass takes no margin,
and the slack is converted. Sign-off then read setup +0.146 ns, hold +0.092 ns, port skew 0.252 ns and electrical met.
With the corrections (trial r23g, commit 4cdb934 on the same database) the round sized the same two cells up, added one
hold buffer, and sign-off read setup +0.064 ns, hold +0.073 ns and port skew 0.255 ns. On the ECO result of run r25
(trial r25b, -0.157 ns on the round's extraction) it sized two cells up, added no hold buffer, and sign-off read setup
+0.240 ns, hold +0.042 ns and port skew 0.302 ns.

In the round's session the wires of every net on a resized or moved cell were already gone when it came to clear them
(``7_last: 25 nets on changed cells, 0 routed nets cleared`` in r23g), while the ECO's database holds wires on 51,195 of
its 51,268 nets; the detailed router then routed those nets from the new global routes (0 violations at the end in r23f).
What removes them in that session was not found.

Run r25 (commit b5755b3)
------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of b5755b3, the ECO timed as sign-off times without
the last setup round, ran from 23:04 to 00:43 UTC alongside the trials. Its placement differs from that of r23, r24 and
r26 (the placed DEFs of those three are identical, r25's is not), and so do its clock tree and routes: -0.83 ns setup
and -0.32 ns hold on the ECO's extraction before the ECO, -0.16 ns and +0.01 ns after it. The ECO brought four memories
forward, clocked five read register gates later and 32 port registers later, and inserted 171 hold buffers. Lane 1's
operand gate again could not be clocked later (read slack -0.522 ns, output slack 0.458 ns), and the same read into
``g_lane[1].u_lane.tap_real_double_q[2]`` stayed short. Sign-off::

    FAIL  slack        38 of 39 items passed, 144 s
            fail setup/func/slow_1p08V_125C: -0.13096 ns (at least 0), g_tap_ram[0].u_tap_ram_a.u_macro/A_DOUT[44] to g_lane[1].u_lane.tap_real_double_q[2]$_DFF_P_/D; 2 of 9959 endpoints miss, by 0.1804 ns in all
    SIGNOFF FAIL kinver_ec (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

Hold +0.042 ns, electrical, clocks, DRC (0), LVS, antenna and every other check passed, and so did every project check
(balance 0.925 ns finished). The last setup round on r25's ECO result is trial r25b above.

Run r26 (commit 4cdb934), signed off
------------------------------------

``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` in a fresh clone of 4cdb934 ran from 23:52:37 UTC on 2026-12-20 to
01:37:56 UTC on 2026-12-21 (105 minutes, partly beside r25 and the trials). Its placed DEF is identical to those of r23 and
r24, but its clock tree is a fourth one: -0.52 ns setup and -0.36 ns hold on the
ECO's extraction before the ECO.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ns)
     - hold (ns)
   * - detailed route, extracted at the corner factors, before the ECO
     - -0.52 / -7.10
     - -0.36
   * - after the ECO, extracted
     - -0.01 / -0.02
     - -0.00
   * - after the last setup round, extracted
     - +0.16 / 0
     - +0.04
   * - sign-off, slow corner setup and fast corner hold
     - +0.214
     - +0.066

The ECO brought four memories forward, clocked five read register gates later and 42 port registers later, and inserted
162 hold buffers. The last setup round found the worst path at -0.014 ns, sized three cells up and added one hold buffer.
Sign-off ended::

    SIGNOFF PASS kinver_ec: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup +0.214 ns (slow), +1.85 ns (typical), +2.72 ns (fast); hold +0.066 ns (fast), +0.169 ns (typical), +0.201 ns
(slow); shift mode setup +1.91 ns and hold +0.066 ns; port register skew 0.300 ns; clock slew 112 ps; electrical met with
every port buffered; DRC 0 (1,410 s), LVS, antenna and routing clean; IR drop 0.057% (0.69 mV) at 49.4 mW. Every
project check passed: floorplan at placement and on the finished layout, fanout 44, clock gating 92.1%, stage balance
1.264 ns placed and 0.509 ns finished, scan shift through all eight chains, four-state reset, latency 15 cycles at loop
delays 2 and 17, the clock tree (memory clock pins 0.25 to 0.44 ns ahead of the lane registers' mean at the slow corner,
skew over registers and memories 1.44 ns), and the hand-off views with the views check's self-test. The excerpt is
``r26_signoff.txt``, the layout picture ``layout.png`` is drawn from r26's DEF, and ``signoff.csv`` was written by its
``--record``. CI (``.ci/run``) passed in a fresh clone of 4cdb934 with an empty HOME: 13 passed, 0 failed.
