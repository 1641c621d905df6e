r31 Read register steps in the tree
===================================

Release 1.2 still missed two targets after run r29 (record "r27 clock tree from the floorplan"): setup before the ECO
was -0.85 ns against -0.10 ns, and the ECO's delay chain in front of the tap update's read-data gate left one clock net
detoured. This record gives a rebuild of r29's flow (r31), two trials (r31a and r31b) and the release runs of 1.2.

Run r31: r29's flow again
-------------------------

``make signoff THREADS=8`` in a fresh clone of commit fab8077 (the flow of 5611610, r29's, with documents only after it)
ran from 09:22 to 12:09 UTC on 2026-12-21 on a new machine, beside the trials below. The 18 figures of its sign-off
are those of r29 (excerpt ``runs/r29_signoff.txt``) to the last digit printed: setup +0.38146 ns and hold +0.06743 ns,
765,980 um2 of cells, 44.975 mW, 2.4548 m of wire among them. Before the ECO it read -0.85 ns of setup, and the ECO made
r29's edits (four memories one buffer forward; the lane 1 operand, tap update data and read-data gates one, three and
eleven buffers later). Every project check gave r29's result. Its clock report failed on
the same net, ``read_clock_2_2_net15258``, 218.0 um for 38.9 um. Without ``--record`` its sign-off compared the figures
with r26's ``runs/signoff.csv`` and failed the record check on cell area, power, wire length and excepted endpoints;
every other check passed. r29's databases were lost with the old machine, so the two finished DEFs were not compared.
r31's ``8_final.def`` has md5 ``cf333ee91befd5951f69c591b976f3cd``.

On r31's databases, the tap update's read-data registers (gate ``u_tap_update.u_rdata_gate``) took their worst memory
read with +0.057 ns of slack on placement estimates after the tree, and -0.848 ns extracted after routing: routing took
0.9 ns from that path. Their own outputs had 6.5 ns to spare, because they go to the APB clock, whose paths are timed
by ``set_max_delay -ignore_clock_latency``.

Changes
-------

- Placement: the buffer that takes a tap memory read's band loads stands beside the memory pin, not at the centre of
  its loads, so that the two reads part there.
- Clock tree: the memories are clocked 0.3 ns ahead of the registers' mean (0.2 before).
- Clock tree: read register steps. After the memory branches, each clock gate whose registers take a memory read with
  less than ``tree_read_slack`` on placement estimates is clocked later by ``sg13g2_buf_8`` delay buffers
  (``clk_step_*``) in front of its clock pin, by the shortfall or as far as the paths that leave its registers keep
  0.5 ns, whichever is less, to within half a buffer. A gate with a port register is left alone. The clock report
  lists the registers behind them as a useful-skew step.

Trial r31a
----------

From r31's floorplan and power grid, at ``THREADS=6``, with the three changes and ``tree_read_slack`` of 0.8 ns
(placement, tree, global route, detailed route and the start of the ECO; 09:29 to 10:55). The tree clocked three gates
later: the tap update's data gate by 4 buffers (1.395 to 1.792 ns), its read-data gate by 6 (1.495 to 2.088 ns) and the
bin word gate by 2. Global route ended at -0.03 ns (r31 -0.02). Before the ECO, extracted: setup **-0.12 ns** (r31
-0.85 ns), TNS -0.12 ns, hold -0.03 ns. The worst read was still the read-back into the read-data registers, -0.115 ns,
so routing had taken 0.64 ns from it; the ECO then clocked that gate five buffers later and one memory forward, and
the trial was stopped there. The project's clock report on its ``7_route``: no clock net over the limit (0 of 993,
highest ratio 1.81), registers less the step registers 1.68 to 1.97 ns (0.29 ns), memories 0.29 to 0.33 ns ahead of
the lane registers, and 137 of 192 memory outputs read by a lane and the tap update split at the pin (r29: 3). The
longest lane reads were 731, 2,625, 548 and 1,437 um for lanes 0 to 3.

Trial r31b
----------

From r31a's placement, at ``THREADS=6``, with ``tree_read_slack`` of 1.2 ns, the flow of commit 748edec (10:54 to
13:16, through the finishing stage). The tree clocked four gates later: the read-data gate by 13 buffers (1.495 to
2.781 ns), the data gate by 6 (to 1.990 ns), the active gate by 5 (to 1.890 ns) and the bin word gate by 7 (to 2.170
ns). Global route ended at +0.01 ns. Its placed, tree and global-route databases are identical (md5) to those of run
r32 below at ``THREADS=8``.

Before the ECO, extracted: setup **-0.15 ns**, TNS -0.15 ns, hold -0.07 ns. The worst path is
still the APB read-back of ``g_tap_ram[0].u_tap_ram_a`` into ``u_tap_update.access_rdata_q[22]``::

    g_tap_ram[0].u_tap_ram_a.u_macro/A_CLK          1.581
    A_DOUT[62]                                      7.050   (5.469 ns clock to output)
    wire15077, wire13643 (sg13g2_buf_4)             7.538
    place9279 (sg13g2_buf_1, 244 fF)                8.881   (1.166 ns and 0.163 ns of wire)
    four gates of the read multiplexer              9.897
    hold14573 (sg13g2_dlygate4sd3_1)               10.536   (0.639 ns)
    place7178 (sg13g2_buf_1, 68 fF)                10.956
    access_rdata_q[22]/D, clock 2.922 ns, setup 0.455 ns   -0.145 ns slack

The step brought that register's clock 1.29 ns later, but the hold repair after the tree then put a delay cell on the
same D pin, since the register's other inputs are short paths from registers clocked at the mean, and routing made
``place9279``'s net 244 fF where the global route estimated 145 fF. On the global-route parasitics the path had +0.743 ns.
Over all nets of the trial, extracted capacitance is 0.85 to 1.05 times the global route's (medians by size class), so
the estimate is not biased; the loss comes from a tail of nets that the detailed router takes far from their global
routes (``g_lane[1].u_lane.hop_q[8]``: 73 fF estimated, 427 fF routed).

The ECO clocked the read-data gate five buffers later again (2.693 to 3.188 ns) and brought no memory forward. The
project's clock report on the finished layout passed, with no clock net over the limit (0 of 1,017).

Run r32: release 1.2, run A
---------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit 748edec ran from 11:23 to 14:27 UTC on
2026-12-21, beside the trials::

    SIGNOFF PASS kinver_ec: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every project check passed (``make -k checks check-views-selftest SCAN_STAGE=8_final``), the clock report among them.
Its excerpt is ``runs/r32_signoff.txt``, and its ``runs/signoff.csv`` is committed in c77843d. Its placed, tree,
global-route, routed (``7_route``), last-round and finished databases and its ``8_final.def`` are identical (md5) to
those of trial r31b at ``THREADS=6``, so r31b's analysis above is r32's.

Sign-off: setup +0.385 ns at the slow corner (typical +1.99, fast +2.72), hold +0.107 ns at the fast corner (typical
+0.183, slow +0.322), shift mode setup +2.40 ns and hold +0.107 ns, port register skew 0.177 ns, clock slew at the
register pins 131 ps at typical (limit 150), clock latency 1.83 ns, 764,984 um2 of cells (59.5%), 45.4 mW, static IR
drop 0.051% (0.62 mV), DRC and LVS clean.

The project's clock report at the slow corner, before the ECO (``7_route``) and finished (``8_final``):

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - figure
     - before the ECO
     - finished
     - r29 finished
   * - mean ``clk`` latency at the registers
     - 1.89 ns
     - 1.89 ns
     - 1.88 ns
   * - registers less those behind a useful-skew step, min to max (spread)
     - 4,197: 1.71 to 1.97 (0.26)
     - 4,197: 1.71 to 1.97 (0.27)
     - 4,249: 1.73 to 2.02 (0.30)
   * - registers behind a useful-skew step
     - 248, by the tree
     - 248: 224 by the tree, 24 by the tree and the ECO
     - 196, by the ECO
   * - registers and memories, spread
     - 1.73 ns
     - 2.30 ns
     - 1.71 ns
   * - memory clock pins from the lane registers' mean
     - 0.29 to 0.33 ahead
     - 0.29 to 0.34 ahead
     - 0.21 to 0.35 ahead
   * - clock nets over twice their half-perimeter plus 100 um
     - 0 of 1,012 (highest ratio 1.81)
     - 0 of 1,017 (highest ratio 1.81)
     - 1 of 998
   * - lane reads through the foot band
     - 0
     - 0
     - 0
   * - memory outputs read by a lane and the tap update, split at the pin
     - 137 of 192
     - 117 of 192
     - 3 of 192
   * - longest tap memory read into lanes 0 to 3
     - 704, 1,549, 548, 1,435 um
     - 704, 1,549, 548, 1,435 um
     - 1,003, 2,151, 592, 1,613 um

The step registers, offset from the mean of the others at the slow corner on the finished layout: the bin word
registers (32) +0.74 to +0.78 ns, the tap update's active registers (96) +0.55 to +0.66 ns and data registers (96)
+0.64 to +0.74 ns, by the tree; its read-data registers (24) +1.95 to +1.96 ns, by the tree and the ECO. Mean latency
by stage, finished: pin wire 0.046 ns, root 0.207, trunk 0.459, branch 0.173, clock gates 0.204, leaves 0.800 ns.
The ECO's memory output buffers take every load of the output that they serve, so 20 outputs split at the pin before
the ECO count as shared after it.

The ECO's edits beside r29's (r31's logs, which are r29's edits again) and r26's:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - edit
     - r32
     - r29
     - r26
   * - setup and hold before the ECO, extracted
     - -0.15 ns, -0.07 ns
     - -0.85 ns, -0.07 ns
     - -0.52 ns, -0.36 ns
   * - memories brought forward
     - none
     - 4, one buffer each
     - 4, one to three buffers
   * - read-register gates clocked later by the ECO
     - 1: read data (5 buffers, 0.50 ns), on top of the tree's 13
     - 3: lane 1 operand (1), tap update data (3), read data (11)
     - 5
   * - port registers clocked later
     - none
     - none
     - 42
   * - hold buffers
     - 107
     - 156
     - 162
   * - cells resized by repair (ECO, last round)
     - 3, none
     - 6, none
     - 20, 3
   * - size steps on drivers of memory input nets; drivers over their limits sized up
     - 124; 1
     - 108; 7
     -
   * - memory outputs buffered (ECO, last round)
     - 23, 1
     - 17, 2
     - 17
   * - setup and hold after the last round, extracted
     - +0.24 ns, +0.08 ns
     - +0.32 ns, +0.04 ns
     - +0.16 ns, +0.04 ns

Setup before the ECO is -0.15 ns against the target of -0.10 ns: not met. The path and its causes are given under
trial r31b: a weak placement buffer whose net the detailed router made 68% longer than its global route, and a hold
delay cell on the read-data register's D pin that the tree's step brought about.

Run r33: release 1.2, run B
---------------------------

``make signoff THREADS=8`` in a fresh clone of commit c77843d (r32's flow with its ``runs/signoff.csv``) was started at
14:29 UTC on 2026-12-21, alone on the machine but for ``.ci/run`` (14:41 to 15:03, which passed: 13 passed). Every
stage database that it wrote by 16:24 is identical (md5) to r32's: ``4_place.def``, ``5_cts.odb``, ``6_groute.odb``,
``7_route_unrepaired.odb``, ``7_route.odb``, ``7_eco_unrepaired.odb``, ``7_eco.odb``, ``7_last.odb``, ``8_final.odb``
and the finished ``8_final.def`` (md5 ``34417c6adb99f051133905452de6d0f5``). Its ECO log before the ECO read r32's
figures (setup -0.15 ns, hold -0.07 ns). The layout picture drawn from its DEF is the same file as r32's.

Two full runs of one commit from fresh clones at ``THREADS=8`` (r32 from 748edec, r33 from c77843d, which adds only
``runs/signoff.csv`` and documents) therefore give an identical finished DEF, and trial r31b gave it at ``THREADS=6``.

Its sign-off ended by 17:05 UTC (excerpt ``runs/r33_signoff.txt``)::

    SIGNOFF PASS kinver_ec: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

with its ``record`` check passing 20 of 20 items against r32's ``runs/signoff.csv``. Every project check passed; the
run ended at 17:14 UTC with exit status 0. Release 1.2 is the tag ``v1.2`` on c77843d.

Not done, and weaknesses
------------------------

- Setup before the ECO is -0.15 ns against the target of -0.10 ns. Not tried: sizing the drivers of long read nets
  before detailed routing (``place9279`` stays ``sg13g2_buf_1`` through every repair, since its path has +0.74 ns on
  the global route), keeping hold buffers off the D pins that a memory read shares with short register paths, and
  drawing the read-back multiplexer nearer the registers.
- The step's benefit to the read-data registers is partly spent by the hold repair after the tree: its delay cell on
  the D pin costs 0.64 ns at the slow corner.
- The ECO's memory output buffers take every load of the output that they serve, so 20 of the outputs split at the pin
  before the ECO are shared after it (117 of 192 split on the finished layout).
- Clock slew at the register pins rose from 111 ps (r29) to 131 ps at typical, against sign-off's 150 ps; its worst
  pin was not examined.
- The comparison of the two release runs covers their stage databases and finished DEF. Their GDS, views and SPEF were not
  compared; sign-off's record check compared the figures.
- r29's databases were lost with the old machine, so r31 was compared with r29 by figures, not by DEF.
