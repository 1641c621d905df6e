r34 Port defects mended and laid out again
==========================================

Four defects at the block's ports were mended in the RTL (commit 53830eb) after release 1.2: a cleared ``UPDATE_EN``
that still let a good packet's update be swapped in, a tap beat judged with the state of the cycle in which it was used
rather than that of its transfer, ``TAP`` and ``SWAP`` accesses held off while short packets kept being dropped, and a
new ``SYMBOL_LEN`` that reached the sample count one sample late. This record gives the bench results before and after,
the layout runs r34 to r38, and the faults that r34 and r35 showed.

Bench before and after
----------------------

Each defect has a sequence in the bench (commit 36b3a97, verification notes, section "Bench runs"), which runs at the
end of its host run and alone with its own ``+test=`` name. The bench's own symbol count had the fourth defect as well,
so it was corrected with them, and ``apb_reset`` then fails on the old RTL.

.. list-table::
   :header-rows: 1
   :widths: 26 14 40 20

   * - sequence
     - host run
     - RTL of b0ea3bc (release 1.2)
     - RTL of 53830eb
   * - ``update_clear_after_last``
     - ``ownership``
     - ``BENCH FAIL``, 34 errors: the write-back ran after the clear, ``SWAP_COUNT`` rose and the taps changed
     - pass
   * - ``held_beat_state``
     - ``tap_race``
     - ``BENCH FAIL``: ``TAP_PACKET`` 0 where 1 is due; ``TAP[0]`` rounded with the later ``STEP``
     - pass
   * - ``drop_refresh_wait``
     - ``update``
     - ``BENCH FAIL``: 428, 402 and 376 wait states against a bound of 100
     - pass (69 wait states at a single drop, 8 idle)
   * - ``symbol_length_change``
     - ``swap``
     - ``BENCH FAIL``, 14 errors: the new taps from sample 14 instead of 7, ``RX_TLAST`` after a whole symbol
     - pass
   * - (existing runs)
     - 
     - ``apb_reset`` fails, 28 errors, with the corrected reference count
     - all twelve pass

``signoff run --only design,bench,mutants,coverage`` on a33343d passed with 26 of 30 and 17 of 20 mutants caught.
Control mutant 102, which takes the refresh request away from a drop, survived: the drop changes no shadow word, so
only an access's wait shows it. ``drop_refresh_wait`` then also timed a read at a single drop (commit 4e9b777), and the
same command caught 26 of 30 and 18 of 20, with 99.76% of lines and 98.92% of branches. The seed-2 draw on 4e9b777
caught 27 of 30 and 19 of 20, with seed-2 mutant 17 surviving as before.

Run r34: the mended RTL on release 1.2's flow
---------------------------------------------

``make finish views THREADS=8`` in a fresh clone of the RTL change on the flow of b0ea3bc, 01:27 to 02:23 UTC on
2026-12-22 (flow and views in 56 minutes). Synthesis gave 40,027 cells (r32 40,043).
Before the ECO, extracted, setup was +0.21 ns and hold -0.04 ns (r32 -0.15 ns and -0.07 ns); the ECO clocked no memory
earlier and one read register gate (``u_bin_acc.u_port_gate``) one buffer later, and added 81 hold buffers.

Its sign-off (``signoff run`` in the clone, with the bench of that commit) passed 23 checks, with setup +0.253 ns, hold
+0.104 ns, DRC and LVS clean, and failed on:

- the bench, coverage, mutants and gatesim, in ``apb_reset`` alone, whose reference still counted the old way;
- the record check, on the excepted endpoints (5,020 against r32's 5,016);
- antenna::

    fail nets: 1 nets break an antenna rule: net15311 on Metal4 at
    g_lane[3].u_lane.product_real_by_imag_q[14]$_DFF_P_/SCD (ratio 206.44, at most 200.00)

``net15311`` comes from the ECO's fanout repair (``fanout15311``) and reaches the scan input of a lane 3 register that
stands against the tap memory column ``g_tap_ram[1].u_tap_ram_b``, 560 um from its driver. The ECO's three antenna
rounds and the last round's three each added a diode, and each left the violation. The five diodes stood at about
(790, 980) um, 90 um from the pin at (785, 888) um, and the report shows why they did not help: Metal3 and Metal4 of the
scan input's branch keep the plain limit of 200, while the rest of the net has the diode-protected limits. The router
had joined the diodes to the part of the net that the driver already protects. Within 20 um of the pin the rows still
had gaps of 2.4 to 9.7 um, so there was room nearer.

A round of ``repair_antennas -jumper_only`` on r34's last-round database changed nothing. The fix (commit a3e2ddf) is a
last step in ``flow/eco_antennas.tcl``: each pin still in violation after the diode rounds gets a diode created at the
pin and legalized with every other cell locked, through the shared ECO edit procedures, and its net is routed again.
On the same database the diode moved 19.6 um from the pin, the check found no violation, and the router no fault.
r34 was then taken on from the ECO with the fix (r34b): the ECO's pin step placed one diode and left no violation,
the last round found none, and sign-off's antenna, slack and routing checks passed (setup +0.253 ns, hold +0.104 ns).

Run r35: first full run
-----------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of a33343d (the mends, the bench, the pin diodes
and the specification), 02:55 to 04:14 UTC. Its placed and tree databases are identical (md5) to r34's. The ECO's
pin step placed one diode, and the antenna check passed. Sign-off failed with 21 checks passing:

- the checks that read the finished netlist (rtl, structure, crossings, equiv, power, ir and the gate-level runs of the
  final netlist) stopped at its line 50184, ``sg13g2_antennanp 7_eco_pin_diode_0 (.A(net15311));``, since a name that
  starts with a digit is no Verilog identifier. The diodes are named ``pin_diode_<stage>_<n>`` since commit 33f7d8e.
  With the diode renamed in a copy of r35's database, those seven checks passed (``signoff run --only
  rtl,structure,crossings,equiv,power,ir,gatesim``);
- DRC, LVS, slack, clocks, electrical, routing, bench, mutants and coverage passed.

Three project checks failed:

- scan shift, on the same name in the netlist;
- stage balance on the placed database, 1.532 ns against 1.3 ns (r32: 1.161 ns). ``lane_products`` read -0.032 ns
  on placement estimates, on a path through three drive-1 buffers of ``repair_design`` (``fanout13482`` with 8 loads,
  91 fF and 0.47 ns of slew, then ``place7251`` and ``place7250``), while ``lane_accumulators`` read +1.499 ns. The
  finished database passed at 1.083 ns;
- check-views: ``Metal2: 1 shapes of the layout lie outside the abstract's obstructions and pins, the first at
  (1316290,695;1316445,1000)``. That shape is a jog of ``bin_tdata[23]``'s own wire beside its pin, in the spacing
  that the abstract cleared round each pin.

Fixes (commit 7489afc): placement sizes up cells on paths under 0.4 ns on its estimates after ``repair_design``, with
no new buffers; the abstract clears the pin shapes alone. In trial t_place from r35's power grid (``THREADS=6``) the
sizing resized 77 cells, placed setup went from -0.63 to +0.12 ns, ``lane_products`` to +0.260 ns and the balance to
1.239 ns. With the new abstract, ``check_views.py`` passed on r35's views, and its self-test still failed on the moved
pin and the missing Metal4 obstruction. Run r37 (a fresh clone of 33f7d8e) was stopped in detailed routing once these
faults were known.

Run r38: sign-off of the mended design
--------------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of 7489afc, 04:27 to 05:36 UTC:
``SIGNOFF PASS kinver_ec: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record``, and every project
check passed (excerpt ``runs/r38_signoff.txt``). Placement sizing resized 77 cells (placed setup +0.12 ns, balance
1.239 ns). The tree clocked four read register gates later, with fewer buffers than r35's tree, since the sized read
paths had more slack on placement estimates (the read-data gate 7 buffers against 11, the bin word gate 7 against 9).
Before the ECO, extracted: setup +0.27 ns, hold -0.02 ns. The ECO brought no memory forward, clocked no gate later and
added 98 hold buffers; the last round buffered two memory outputs. One antenna round in the ECO left no violation, so
the pin step did not run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - r32 (release 1.2)
     - r35
     - r38
   * - setup before the ECO, extracted
     - -0.15 ns
     - +0.21 ns
     - +0.27 ns
   * - sign-off setup, slow
     - +0.385 ns
     - +0.253 ns
     - +0.453 ns
   * - sign-off hold, fast
     - +0.107 ns
     - +0.104 ns
     - +0.094 ns
   * - stage balance, placed and finished
     - 1.161 and 0.453 ns
     - 1.532 (fail) and 1.083 ns
     - 1.239 and 0.599 ns
   * - ``clk`` skew over registers less the step registers
     - 0.27 ns
     - 0.24 ns
     - 0.24 ns
   * - clock slew at register pins, typical
     - 131 ps
     - 112.5 ps (r34)
     - 113 ps
   * - memory outputs split at the pin, finished
     - 117 of 192
     - 126 of 192
     - 129 of 192
   * - cell area, power
     - 764,984 um2, 45.4 mW
     - 764,341 um2, 45.0 mW (r34)
     - 764,467 um2, 44.9 mW

Run r39 repeated r38: ``make signoff THREADS=8`` in a fresh clone of 1a2a533 (7489afc with r38's ``runs/signoff.csv``
and documents), 05:38 to 06:50 UTC. Every stage database from placement to ``8_final.odb`` and the finished DEF are
identical (md5) to r38's; the two GDS files differ in bytes and were not compared further. Sign-off gave
``SIGNOFF PASS kinver_ec: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults``, with its ``record`` check
passing 20 of 20 against r38's figures, and every project check passed. ``make compare-models THREADS=4`` on r38's views, run
after the sign-off: the views' netlist, SPEF and SDC gave the database's worst slacks within 1 ps at both corners, and
the Liberty models read port slacks from -0.033 to +0.224 ns of the flat block's at the inputs and from -0.094 to
+0.142 ns at the outputs.
