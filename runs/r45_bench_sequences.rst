r45 Bench sequences for two port-visible faults
===============================================

Two one-line faults of the RTL passed every bench run of commit 1d4ce07. We added a sequence for each in commit
b5301e1 and changed no RTL.

* ``kec_tap_update`` without the reset of ``accept_index_q``. A core reset in mid-packet left the port's beat count
  where it stood, and no run cut a packet after its first beat was taken. ``reset_cut_packet`` (host run
  ``core_reset``) cuts a packet after 1, 37 and 300 beats and requires ``tap_tready`` low after the ``tap_tlast`` of
  the next good packet.
* ``kec_cdc`` with ``copy_start`` ORed instead of ANDed. Copies ran continually, and a write that missed the copy in
  flight waited for the next one. No run timed a copy. ``copy_latency`` (host run ``registers``) times 48 ``CTRL``
  writes at ``tap_tready`` against 3 ``pclk`` cycles and one ``clk`` period.

The benches were built with the sign-off tool's Verilator options on copies of the RTL with each fault.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - run
     - RTL
     - RTL with the fault
   * - ``reset_cut_packet``, ``core_reset``
     - BENCH PASS
     - BENCH FAIL at the first cut (2 errors), lost reset of ``accept_index_q``
   * - ``copy_latency`` alone
     - BENCH PASS, largest delay 53.90 ns
     - BENCH FAIL, 13 of 48 writes late, up to 190.96 ns
   * - ``registers``
     - BENCH PASS, largest delay 54.01 ns
     - BENCH FAIL, 12 of 48 writes late, up to 192.29 ns
   * - the other runs
     - BENCH PASS
     - BENCH PASS

``.ci/run`` passed on b5301e1 in a fresh clone with an empty HOME (13 passed, 0 failed). Run r45, ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of b5301e1, 14:43 to 16:54 UTC on 2026-12-23, gave ``SIGNOFF PASS
kinver_ec: 28 passed`` with the new sequences in its bench, gate-level and mutant runs, and every project check passed.
Its figures equal r43's: setup +0.416 ns, hold +0.116 ns, 45.1 mW, 40,478 cells, own mutant draw 26 of 30 and 20 of
20, lines 99.76%, branches 98.92%. Its ``runs/signoff.csv`` came out the same as r43's. The finished DEF was not
compared with r43's, whose databases are no longer on this machine. The 37- and 300-beat cuts were not run alone on
the faulty RTL, because the sequence stops at the first cut that fails.
