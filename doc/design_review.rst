Design review
=============

Before design work the plan was checked against the requirements by working concrete cases through it, and only faults
that could be shown were kept (rows R1 to R12). A second reading of the plan against the requirements added cases S1 to
S6, and the first layout runs showed faults F1 to F5 in the floorplan and the specification. The plan and the
specification were corrected for each of these rows. After RTL freeze, reading the RTL against the interface
specification showed fault D1, for which the RTL was corrected. The last column names the bench run or flow step that
covers the row, and its state in run r13 unless a later run is named.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - The history shifts after the round, so a lane that reads only its own registers is one sample late. With only
       tap 12 set, an impulse at y[m] appears in e[m + 15] instead of e[m + 14].
     - serious
     - Lane j reads the hop register of lane j − 1 and its own positions 0 to 10. Lane 0 reads the loop delay output.
     - bench ``test=cancel``: one non-zero tap at 0, 11, 12, 23, 24 and 47 (the last tap) at D = 2, 3 and 17
   * - R2
     - The estimate of the first sample of a symbol is computed before ``rx_tlast`` of the previous sample arrives, so a
       swap keyed to ``rx_tlast`` applies one sample late.
     - serious
     - The core counts samples against ``SYMBOL_LEN`` and switches the bank for the round after the sample with count
       ``SYMBOL_LEN`` − 2. ``rx_tlast`` resynchronizes the count, and a mismatch sets ``RX_TLAST``.
     - bench ``test=swap``
   * - R3
     - One binary phase register per lane drives 60 to 120 select inputs, and synthesis merges copies fed by one signal.
     - serious
     - One-hot phase, accumulator restart and bank-select copies per lane, kept through synthesis.
     - fanout check on the synthesized netlist (CI), the placed and the finished design: at most 44 in r13
   * - R4
     - An APB swap request can fire while the update is writing back and install a bank of mixed generations, and a
       packet can overwrite taps that APB wrote and that returned OKAY.
     - serious
     - The shadow bank has one owner at a time, decided in the core. The other side gets ``PSLVERR`` or waits on
       ``tap_tready``.
     - bench ``test=ownership``
   * - R5
     - An APB tap access outstanding when ``rst_n`` asserts waits for the whole reset and then ends OKAY on a cleared
       bank.
     - serious
     - The core reset reaches the ``pclk`` domain through a synchronized flag that ends the access with ``PSLVERR``. The
       core takes no request until clearing and the configuration copy are done.
     - bench ``test=core_reset``
   * - R6
     - A core reset in mid-symbol restarts the carrier count, and the next bin packet is shifted by the carriers already
       seen.
     - serious
     - After a core reset, carriers are discarded up to and including the first ``car_tlast``.
     - bench ``test=core_reset``
   * - R7
     - A packet dropped early keeps the shadow bank owned, and a packet that starts right after ``tap_tlast`` overwrites
       staging words before the write-back reads them.
     - serious
     - A dropped packet or clearing ``UPDATE_EN`` releases ownership at once and the shadow bank is refreshed.
       ``tap_tready`` is low from a good packet's ``tap_tlast`` until its swap and refresh.
     - bench ``test=update`` and ``test=ownership``
   * - R8
     - ``presetn`` alone makes the registers read defaults while the core keeps the old configuration, and a reset
       during a copy can load a value that no register held.
     - serious
     - The core follows the defaults during an APB reset, and a full copy follows its release. The holding registers
       have no reset.
     - bench ``test=apb_reset``
   * - R9
     - Horizontal bands of memories with 60% dense lane strips need the whole die height.
     - serious
     - The tap memories are turned by 90 degrees into columns, one per pair of lanes, which makes two columns at four
       lanes. The strip width follows from the synthesized lane area.
     - trial floorplan, and per-strip utilization in the floorplan check
   * - R10
     - SRAM input hold at the slow corner is up to 1.06 ns, so a fast-only hold repair leaves misses at slow.
     - serious
     - Hold is repaired at both corners, with about 0.8 ns of delay budgeted on each SRAM input net.
     - sign-off hold at slow and fast: met in r13 (+0.317 ns slow, +0.058 ns fast)
   * - R11
     - Counting storage paths as stages makes the 1.3 ns balance impossible without padding logic.
     - serious
     - Only pipeline banks of the computation are stages. History, hop, loop delay and estimate queue registers are
       storage.
     - balance check on the placed and finished design, from the specification's stage list: 0.845 ns in r13
   * - R12
     - The west edge carries 110 pins, and the outline from the estimates is 1,778 × 1,111 um.
     - minor
     - Both figures corrected.
     - floorplan check (pin sides and utilization): failed in r13 on ``bin_tready`` and ``bin_tlast``, passes on the
       placement of r17c, where the estimation pins lie 94 um clear of the lower bin memory
   * - S1
     - The flag that tells the ``pclk`` domain the core is in reset asserts asynchronously. If the state register sees
       it at one edge and the ``apb_pready`` register does not, an outstanding access never completes.
     - serious
     - The asynchronously asserting stage only catches short pulses. Its output passes through ``kec_sync`` on the
       receiving clock before any state machine uses it.
     - bench ``test=core_reset`` and ``test=apb_reset``, and the sign-off crossing check, which passes in r13
   * - S2
     - ``presetn`` while APB owns the shadow bank leaves it owned, so tap packets wait forever after the reset.
     - serious
     - An APB reset releases APB's ownership, drops a pending APB swap and refreshes the shadow bank.
     - bench ``test=apb_reset``
   * - S3
     - A packet interrupted by clearing ``UPDATE_EN`` is finished later in the other bank and applied with stale
       residuals.
     - serious
     - Clearing ``UPDATE_EN`` during a packet drops it. Its remaining beats are discarded through ``tap_tlast``.
     - bench ``test=ownership``
   * - S4
     - Changing one tap through APB after a swap restores the old values of the other taps, because the shadow bank
       still holds the previous generation.
     - serious
     - After every swap the shadow bank is refreshed from the new active bank before APB or a packet may use it.
     - bench ``test=ownership``
   * - S5
     - ``presetn`` during a configuration copy resets the data registers while the core captures them, so the core can
       take a mixture of old and default bits.
     - serious
     - The holding registers have no reset, are loaded before the request and stay unchanged until the acknowledge or
       the end of the copy.
     - sign-off crossings pass in r13, bench ``test=apb_reset``
   * - S6
     - A swap request kept through a core reset swaps in a half-written bank at the first symbol boundary.
     - serious
     - A swap request is an event, not part of the configuration copy, and a core reset discards it. It is accepted only
       while APB owns the shadow bank.
     - bench ``test=ownership`` and ``test=core_reset``
   * - F1
     - In the first global route the loop delay line, the lane sums and half the scan rows sat west of the westmost
       tap memory or crossed it, over which only Metal5 can carry horizontal wires. About 11,000 routing cells
       overflowed.
     - serious
     - Each lane's logic cone, with the loop delay line for lane 0 and the per-lane control copies, is held in its
       strip during global placement, and the scan chains are ordered in columns above the ladder.
     - run records r04 to r06, global route overflow
   * - F2
     - With ``u_bin_ram1`` level with the foot of the ladder, the carrier and bin pins lay under it, so every wire from
       those pins to the estimation logic had to pass a memory that blocks Metal2 to Metal4.
     - serious
     - ``u_bin_ram1`` stands in the south-east corner and the carrier and bin pins lie between the ladder and it.
     - run record r06, global route overflow
   * - F3
     - A change of ``LOOP_DELAY`` enters the history with each output sample, so for ``TAPS`` samples the estimate
       mixes the old and the new delay, while the first specification claimed one delay per estimate.
     - minor
     - The specification now gives the exact sum during the change, and the bench models it.
     - bench ``test=cancel`` (every loop delay from 2 to 17 on a running history)
   * - F4
     - Over a tap memory the supply via stacks stand at every bar under every strap, so no horizontal track crosses a
       column. Nets between the strips ran round the foot of the columns, and after routing the worst setup path
       (second strip to the estimate stage) missed by 5.4 ns.
     - serious
     - The via stacks are left out in channels 22 um tall every 50 um along each column, and slew, capacitance and
       setup are repaired on the global routes.
     - run records r11 and r13: no global-route overflow, setup -0.584 ns at sign-off (open)
   * - F5
     - The tree builder clustered the memories' and clock gates' clock pins across 1,589 um, and the legalizer moved
       buffers placed over a column to either side. A chain of delay buffers crossed the columns four times, and a
       memory's clock pin arrived 3.3 ns after the flops that drive its inputs.
     - serious
     - Macro sinks are clustered within 60 um, and every clock buffer whose loads lie on one side of a column is moved
       to that side. Since r17b each memory gets a clock branch of its own on its side of the columns. Since r27 the
       tree is grown from the floorplan, a trunk along the band under the columns and a branch into each region, so
       that no clock net has pins on both sides of a column above the foot.
     - clock tree report (``make check-clock-tree``): one memory 0.61 ns late in r13. With the branches, every memory
       clock pin lay within -0.21 to +0.44 ns of the lane registers' mean on the global routes of r17c, inside the
       0.5 ns window. Sign-off hold met in r17c (+0.069 ns). In r29, before the ECO, no clock net was routed longer than
       twice its pins' half-perimeter plus 100 um, and the memories stood 0.19 to 0.25 ns ahead of the lane registers.
       In release 1.2 (run r32) no clock net is over that limit before or after the ECO, and the memories stand
       0.29 to 0.34 ns ahead.
   * - D1
     - APB owns the shadow bank, the first beat of a packet is in the tap port register and a second beat follows at
       once, while ``UPDATE_EN`` reaches the core in that cycle. ``tap_tready`` was built from the previous cycle's
       ``UPDATE_EN`` and is high, but the hold of the port register reads the new value, so the second beat
       overwrites the first. The packet is one beat short and is dropped with ``TAP_PACKET`` instead of waiting for
       APB's swap.
     - serious
     - The hold is taken from a register loaded with the same term as ``tap_tready``, so the two agree in every
       cycle. The first beat is then used and the stream stops at the next one.
     - bench ``test=tap_race``
