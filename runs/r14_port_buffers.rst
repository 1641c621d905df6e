r14 Port buffers and repair margins, a trial
============================================

Run r14 took the r13 flow with three changes, on branch commit 8950816:

- ``place.tcl`` calls ``buffer_ports -inputs -outputs`` before the first repair. It inserted 179 input and 102
  output buffers (``sg13g2_buf_1``).
- ``groute.tcl`` and ``eco.tcl`` call ``repair_design -slew_margin 20 -cap_margin 20``.

``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` ran from a clean build in 75 minutes to the verdict.

.. list-table::
   :header-rows: 1

   * - figure
     - r13
     - r14
   * - global route after repair, WNS / TNS (ns)
     - -0.59 / -8.02
     - -1.15 / -59.44
   * - after the ECO, extracted, WNS / TNS (ns)
     - -0.45 / -2.46
     - -1.15 / -38.74
   * - sign-off setup, slow (ns)
     - -0.584, 21 endpoints
     - -1.429, 119 endpoints
   * - sign-off hold (ns)
     - +0.058
     - +0.063
   * - port-register skew, slow (ns)
     - 0.656
     - 0.902
   * - clock pin slew at typical
     - passes
     - 618 ps on 5 pins against 150 ps
   * - ports without a buffer
     - 119
     - none
   * - slew / capacitance pins over at slow
     - 10 / 34
     - 14 / 14

The verdict was SIGNOFF FAIL on the same three checks as r13 (slack, clocks, electrical), with 26 checks passing,
DRC and LVS among them. The port buffers cleared the port item, and the margins cut the pins over the capacitance limit from 34 to 14, but the
placement that followed was worse. The worst path in r14 runs from ``u_mac_ctrl.active_bank_q`` to the tap update's
``command_data_q`` (-1.43 ns), and the tap memory reads of ``g_tap_ram[1].u_tap_ram_b`` remain among the worst, as in r13. Port
skew and clock slew grew on the same lane registers. The changes therefore stay out of the landed flow, and r13
remains the reference. A later run should carry the port buffers together with a copy of ``active_bank_q`` for the
tap update, and with a fix for the late clock of ``g_tap_ram[1].u_tap_ram_b``. The run's output is
``r14_signoff.txt``.
