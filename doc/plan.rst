Kinver-EC specification
=======================

Kinver-EC removes the repeater's own output from the signal that its receive antenna picks up. Each received sample x[n]
has an estimate e[n] of the coupled output subtracted from it, is scaled by a real gain and leaves as the output sample.
The estimate is a complex FIR over the block's own past output, rounded to 10 bits. The taps are refined from the
carriers that the transform engine sends back: the block slices them, rebuilds a clean reference, divides the residual
by the output carrier and accumulates the quotients into 512 bins, which go back to the engine. The engine's inverse
transform returns a residual impulse response, which is scaled by the step size and added to the taps in use to form the
shadow tap bank. The banks swap at a symbol boundary.

The block is one hard macro on IHP SG13G2, signed off flat as ``kinver_ec``. The lane count was set after the first
synthesis (run r01), which gave 50,394 cells at six lanes and about 5,000 cells for each lane added. Four lanes come
nearest the customer's estimate of 32,000 cells, so ``LANES`` is 4 and each bank has two tap memories. The four-lane
design has six memories and about 40,000 cells (40,148 synthesized in run r13). Ports, registers and the outcome of
conflicting requests are in the interface specification. The Python reference model follows this specification bit for
bit.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``LANES``
     - 4 (4 to 6 allowed)
     - complex MAC lanes, each with 12 taps
   * - ``TAPS``
     - 12 × ``LANES`` = 48
     - FIR length, 48 taps spanning 5.25 us at 9.14 MS/s
   * - tap memories
     - (``LANES`` + 1) / 2 per bank
     - two lanes per 64x64 macro
   * - round
     - 12 cycles
     - one MAC cycle per tap of a lane
   * - sample rate
     - 117.5 MHz / 12 = 9.79 MS/s
     - against the channel's 9.14 MS/s

Number formats and rounding
---------------------------

All values are two's complement unless marked unsigned. Every narrowing step uses ``rnd(v, s)``, rounding v / 2^s to the
nearest integer with ties away from zero, followed where stated by ``sat(v, w)``, saturation to w signed bits:

* rnd(v, s) = (v + 2^(s−1)) >> s for v ≥ 0, and −((−v + 2^(s−1)) >> s) for v < 0 (rnd(v, 0) = v);
* sat(v, w) clamps v to the range −2^(w−1) to 2^(w−1) − 1.

Cancellation
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - rule
   * - x[n]
     - 12 bits
     - received sample (I and Q alike)
   * - h[k]
     - 12 bits, 11 fraction bits
     - tap k of the active bank, k = 0 to ``TAPS`` − 1
   * - y[n]
     - 10 bits
     - sat(rnd(t[n], 2), 10), the output sample rounded for the history, with y[m] = 0 for m < 0
   * - a[n]
     - exact
     - Σ over k of h[k] · y[n − D − k], complex, where D is the loop delay (2 to 17)
   * - e[n]
     - 13 bits
     - sat(rnd(a[n], 9), 13) when ``ENABLE`` is 1, else 0
   * - r[n]
     - 14 bits
     - x[n] − e[n], exact
   * - t[n]
     - 12 bits
     - sat(rnd(r[n] · g, 10), 12), the output sample, where g is ``GAIN`` (unsigned, 12 bits)

The complex product is (h_I·y_I − h_Q·y_Q) + j(h_I·y_Q + h_Q·y_I). The shift of 9 in e[n] puts the sum back into output
sample units, because y carries 2 fewer bits than t and the taps 11 fraction bits. The sum is exact in 29 bits, so each
lane accumulates in 27 bits and the lane sums are added exactly before the single rounding. The history index n counts
accepted samples since the core reset, and the bank that gives h[k] for e[n] is the one active for sample n. The samples
and the history restart from 0 at each core reset. ``ENABLE`` and g are those captured at the handshake of sample n.

The loop delay acts where the output samples enter the history, so a change of D reaches the taps one at a time. Tap k
of e[n] takes y[n − k − D(n − 2 − k)], where D(i) is the loop delay captured at the handshake of sample i. With D
constant this is the sum above. After a change, the estimate mixes the two delays for ``TAPS`` samples, so software
changes ``LOOP_DELAY`` while cancellation is off or accepts that transient.

Tap update
~~~~~~~~~~

Beat D + k of a good packet carries the residual ρ[k] (12 bits, I and Q). The update writes, for every tap k,
h'[k] = sat(h[k] + rnd(ρ[k], s), 12) into the shadow bank, for I and Q separately, where h is the active bank and s is
``STEP`` (0 to 11). The new taps take effect with the swap.

Estimation
~~~~~~~~~~

For each data carrier (``car_tuser`` = 0) with Y = Y_I + jY_Q and H = H_I + jH_Q, 16 bits each:

.. list-table::
   :header-rows: 1

   * - quantity
     - rule
   * - P
     - \|H\|² = H_I² + H_Q², unsigned
   * - Z
     - Y·conj(H): Z_I = Y_I·H_I + Y_Q·H_Q, Z_Q = Y_Q·H_I − Y_I·H_Q
   * - T
     - (P · U + 2^13) >> 14, unsigned, where U is ``QAM_UNIT``
   * - s_I, s_Q
     - decision per axis, below
   * - X
     - X_I = s_I · U, X_Q = s_Q · U
   * - R
     - R_I = rnd(H_I·X_I − H_Q·X_Q, 14), R_Q = rnd(H_I·X_Q + H_Q·X_I, 14), the clean reference S·H
   * - E
     - E_I = sat(Y_I − R_I, 18), E_Q = sat(Y_Q − R_Q, 18)
   * - N
     - E·conj(Y): N_I = E_I·Y_I + E_Q·Y_Q, N_Q = E_Q·Y_I − E_I·Y_Q
   * - V
     - \|Y\|² = Y_I² + Y_Q², unsigned
   * - q
     - q_I = div(N_I, V), q_Q = div(N_Q, V), the quotient E / Y with 14 fraction bits
   * - b
     - b_I = rnd(q_I, B), b_Q = rnd(q_Q, B), where B is ``BIN_SHIFT``

The decision on one axis with ``MOD`` giving L levels per axis (2, 4, 8 or 16) counts the thresholds that Z reaches:
m = −L/2 + (the number of j in −L/2 + 1 to L/2 − 1 with Z ≥ 2·j·T), and s = 2m + 1. So s is an odd level from −(L − 1) to
L − 1, a value exactly on a threshold takes the upper level, and T = 0 gives the outermost levels.

div(N, V) = sign(N) · ((\|N\| · 2^15 + V) div (2·V)), the quotient N · 2^14 / V rounded to nearest with ties away from
zero, then saturated to 16 bits (−32768 to 32767).

Carrier k adds b to bin k >> B with sat(bin + b, 16) for I and Q separately. Pilot carriers, skipped carriers, carriers
with V = 0 and carriers whose bin is 512 or more add nothing but still count. Every bin starts each symbol at 0.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup and hold uncertainty
     - registers
   * - ``clk``
     - 8.51 ns (117.5 MHz)
     - 0.25 ns, 0.05 ns
     - everything but the APB slave
   * - ``pclk``
     - 20 ns (50 MHz)
     - 0.6 ns, 0.05 ns
     - APB slave and its side of the crossings
   * - both, in ``shift``
     - 40 ns (25 MHz)
     - as above
     - scan chains

``clk`` and ``pclk`` are asynchronous. Every crossing is a two-flop synchronizer (``kec_sync``) on a handshake, or data
held stable under such a handshake, and every crossing path is bounded by ``set_max_delay`` of one ``clk`` period with
``-ignore_clock_latency`` and a hold false path. ``rst_n`` and ``presetn`` assert asynchronously and release through
``kec_reset_sync``. The two modes are ``func`` (``scan_mode`` = 0, ``scan_en`` = 0) and ``shift`` (both 1).

Cancellation and MAC pipeline
-----------------------------

A received sample is accepted at most once every 12 cycles. Its handshake at edge t starts a round of 12 MAC cycles,
phases 0 to 11, on edges t + 1 to t + 12. The round after sample n computes e[n + 2], which waits in a two-entry queue
until sample n + 2 arrives. The queue holds two zeros after reset.

* Lane j holds taps 12j to 12j + 11 and 12 history registers. Positions 0 to 10 hold y[n − 1 − 12j] onward during the
  round of sample n, and position 11 is the hop register that passes one sample to lane j + 1. After the round the
  history shifts by one.
* The window of lane j is its own positions 0 to 10 plus the hop register of lane j − 1. Lane 0 takes the output of the
  loop delay line in place of a hop. At D = 2 that output is y[n] itself, through a bypass. The select is 12:1.
* The phases run from the oldest tap to the newest, so phase p of lane j multiplies tap 12j + 11 − p. Tap word p of every
  tap memory holds that tap for both of its lanes, so one address serves all lanes.
* The cancellation latency is 3 cycles: the ``rx`` port register at edge t, two computing stages, and the ``tx`` port
  register (the head of the two-entry output buffer) at edge t + 3.

Cycle timing of one sample
~~~~~~~~~~~~~~~~~~~~~~~~~~

Edges are counted from the ``rx`` handshake of sample n at edge t. Phase p of the round runs from 0 to 11 and every
row below for a phase happens once per phase, on the edge given.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edge
     - event
   * - t
     - ``rx_data_q`` and ``rx_last_q`` capture the sample. ``GAIN``, ``ENABLE`` and ``LOOP_DELAY`` are captured with it.
       ``rx_tready`` falls.
   * - t + 1
     - The first cancellation stage takes e[n] from the head of the estimate queue, which pops. The sample's count is
       set from the previous sample's count with the ``SYMBOL_LEN`` held at this edge and, when it is ``SYMBOL_LEN`` − 2
       and a swap is pending, the active bank changes. The tap memory address register holds word 0.
   * - t + 1 + p
     - The tap memory address register holds word p of the active bank.
   * - t + 2
     - t[n] is registered. The lane bank-select copies and the loop delay output select are loaded for the whole round.
   * - t + 3
     - t[n] enters the ``tx`` port register (``tx_tvalid`` high when the buffer was empty) and y[n] enters the loop delay
       line head ``delay_head_q``.
   * - t + 3 + p
     - Operand stage of phase p: tap 12j + 11 − p and its history sample in every lane.
   * - t + 4 + p
     - Product stage of phase p.
   * - t + 5 + p
     - Accumulator stage of phase p. Phase 0 restarts the accumulators.
   * - t + 11
     - ``rx_tready`` can rise again, so the next handshake is at t + 12 at the earliest.
   * - t + 14
     - Phase 11 is read, and on the same edge the history, the hop registers and the loop delay line shift by one sample.
   * - t + 17
     - Lane sum stage.
   * - t + 18
     - e[n + 2] is registered in the estimate stage.
   * - t + 19
     - e[n + 2] is written into the estimate queue.

The cancellation latency is 3 cycles and constant. With ``tx_tready`` high, ``tx_tvalid`` is high from edge t + 3.
The estimate e[n + 2] is complete at edge t + 18, which is 15 cycles after y[n] is registered at edge t + 3, and it is
in the queue at edge t + 19, 5 cycles before sample n + 2 can be accepted. The loop delay D used for e[n + 2] is the
one captured at the handshake of sample n. The gain and ``ENABLE`` used for t[n] are the ones captured at the handshake
of sample n, and ``ENABLE`` = 0 replaces e[n] by 0 in the first cancellation stage. The queue itself always holds the
computed estimate.

Stages and storage
~~~~~~~~~~~~~~~~~~

A stage is the bank of pipeline registers at one step of the computation. Every stage on the cancellation and MAC paths is
filled to about the same logic depth, about 6.5 ns at the slow corner, so that their worst setup slacks lie within 1.3 ns
of each other. History, hop, loop delay and estimate queue registers are storage that a stage reads, and port registers
are held to the port budgets, so neither kind counts as a stage.

Register names are given with the instance path of the top (``u_cancel``, ``g_lane[j].u_lane``, ``u_lane_sum``). Every
stage below counts for the balance rule.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - stage registers
     - edge
     - computation
   * - ``u_cancel``: ``product_real_q``, ``product_imag_q`` (three slices each), ``negative_real_q``,
       ``negative_imag_q``
     - t + 1
     - r = x − e (e forced to 0 when ``ENABLE`` was 0), r times each 4-bit slice of ``GAIN``, and the sign of r · g
   * - ``u_cancel``: ``result_q``
     - t + 2
     - t = sat(rnd(r · g, 10), 12) from the three slice products, with the rounding offset taken from the sign
   * - ``g_lane[j].u_lane``: ``tap_real_negate_q``, ``tap_real_single_q``, ``tap_real_double_q``, the same for
       ``tap_imag``, ``sample_real_q``, ``sample_imag_q``, ``sample_real_copy_q``, ``sample_imag_copy_q``
     - t + 3 + p
     - bank select of the lane's tap memory field and radix-4 recoding of both tap parts, 12:1 window select of the
       history sample
   * - ``g_lane[j].u_lane``: ``product_real_by_real_q``, ``product_real_by_imag_q``, ``product_imag_by_real_q``,
       ``product_imag_by_imag_q``
     - t + 4 + p
     - the four real products h_I · y_I, −h_Q · y_Q, h_I · y_Q and h_Q · y_I, 22 bits each
   * - ``g_lane[j].u_lane``: ``accumulator_real_q``, ``accumulator_imag_q``
     - t + 5 + p
     - 27-bit accumulation, adding the two products of each part
   * - ``u_lane_sum``: ``partial_low_real_q``, ``partial_low_imag_q``, ``partial_high_real_q``, ``partial_high_imag_q``
     - t + 17
     - exact sum of lanes 0 to ``LANES``/2 − 1, and of the other lanes plus 255
   * - ``u_lane_sum``: ``estimate_real_q``, ``estimate_imag_q``
     - t + 18
     - e = sat(rnd(a, 9), 13) from the two partial sums

The following registers are storage or port registers and are not stages.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - registers
     - content
   * - ``u_cancel``: ``rx_data_q``, ``rx_last_q``, ``gain_real_q``, ``gain_imag_q``, ``enable_q``, ``loop_delay_q``
     - ``rx`` port register and the configuration captured with the sample
   * - ``u_cancel``: ``tx_data_q``, ``tx_last_q``, ``tx_valid_q``, ``spare_data_q``, ``spare_last_q``,
       ``spare_valid_q``, ``spare_select_q``
     - ``tx`` port register and the second entry of the output buffer
   * - ``g_lane[j].u_lane``: ``history_q`` (11 × 20 bits), ``hop_q``
     - history positions 0 to 10 and the hop to lane j + 1
   * - ``u_loop_delay``: ``delay_head_q``, ``delay_q`` (15 × 20 bits), ``delay_select_q``
     - y[n] and the loop delay line, output select D − 2
   * - ``u_lane_sum``: ``estimate_queue_head_q``, ``estimate_queue_tail_q``, ``estimate_queue_count_q``
     - two-entry estimate queue, two zeros after reset

The per-lane control copies in ``u_mac_ctrl`` (``select_q``, ``bank_select_q``, ``restart_real_q``,
``restart_imag_q``, ``shift_q``) carry a keep attribute on the variables and on their process. A synthesis script must
keep them, or one register would drive every lane.

Tap memory access
~~~~~~~~~~~~~~~~~

Each tap memory takes one access per cycle. A round reads word p of every macro of the active bank in
phase p, and this read always has the active bank. All other accesses go through one command register in
``kec_tap_update``, one per cycle, in this order of priority: a staging write of the beat in the tap port register, then
the clearing, refresh or write-back engine, then a core access. A command that reads the active bank while a round is
reading it is dropped and tried again.

Tap update and bank swap
------------------------

* The update owns the shadow bank from a packet's first used beat until its swap, or until it is released without
  one. Each used beat is written into its lane's field of shadow word 16 + p with the bit mask, where
  p = 11 − (k mod 12) for tap k.
* After ``tap_tlast`` of a good packet, the update forms h'[k] for every word p from the active word p (snooped when a
  round reads it, or read directly while no round runs) and the staged word 16 + p, and writes word p of the shadow bank.
  The swap is then pending.
* ``kec_mac_ctrl`` counts accepted samples against ``SYMBOL_LEN`` and switches the bank for the round after the sample
  with count ``SYMBOL_LEN`` − 2, so the first sample of the next symbol is the first to use the new bank.
* After each swap the new shadow bank is refreshed from the new active bank, words 0 to 11, in the same way, before
  APB or another packet may use it.

Sequencing
~~~~~~~~~~

Every used beat of a packet is rounded to rnd(ρ, ``STEP``) as it is staged, so shadow word 16 + p holds the rounded
residual. After a good packet's ``tap_tlast`` the engine works through words 0 to 11 in order. For each word it needs the
active word p, which it takes from a round's read of word p when one happens, and otherwise reads directly while no round
reads the bank. It then reads shadow word 16 + p and writes h' = sat(h + staged, 12) to shadow word p. The swap becomes
pending after word 11. Each word takes 7 cycles when it reads the active word itself. At the full sample rate the
rounds occupy the active bank, and each word waits for the round that reads it. The write-back then takes the time that
the interface specification gives (Tap stream), against 87 cycles when no round runs.

A refresh copies active word p to shadow word p for p = 0 to 11, in the same order and with the same snooping. It follows
every swap, a dropped packet or a cleared ``UPDATE_EN`` while the update owns the bank, and ``apb_in_reset`` while APB
owns it. Clearing ``UPDATE_EN`` during a write-back restarts it as a refresh from word 0. A staging write can overtake a
refresh, so a new packet can stage its beats while the shadow words 0 to 11 are still being refreshed. A drop leaves
words 0 to 11 as they were, since staging writes go to words 16 and up, so a packet dropped while the update owns the
bank requests a refresh only when none is requested or running, and the refresh under way serves it. ``TAP`` and
``SWAP`` accesses wait while a refresh is requested or running and while the banks are cleared, so an access waits for
at most one refresh.

After a core reset both banks are written with zeros, words 0 to 11, in 12 cycles, and ``tap_clear_done`` rises.

Estimation path
---------------

The estimation path runs on a free-running frame of 12 cycles, slots 0 to 11, which restarts with every core reset.
``car_tready`` is offered only in slot 11, so a carrier is always taken at a frame boundary and each product of the
slicer has a fixed slot on one of its two multipliers. A carrier spends its first frame on the front multiplier
(17 × 17 bits) and its second frame on the back multiplier (21 × 16 bits). Each multiplier feeds a single adder, and
every sum that it builds has a register of its own. The divider and the bin accumulator follow without stalls. Each
unit finishes its share of a carrier within 12 cycles, so a carrier can be taken in every frame.

In the table, edge t is the clock edge of the carrier handshake and cycle t + k is the cycle that starts at edge t + k.
A sum that takes its last product in slot s is complete in slot s + 3.

.. list-table:: Stages of one carrier
   :header-rows: 1

   * - cycles
     - unit
     - work
     - registers
   * - t + 0 to t + 11
     - ``kec_slicer``, front multiplier
     - P = \|H\|² (slots 0 and 1), Z_I (2, 3), T from the two halves of P (4, 5), Z_Q (6, 7), V (8, 9), X_I and X_Q
       (10, 11). The decision takes slots 8 and 9 for I and slots 10 and 11 for Q, two threshold comparisons per slot.
     - ``car_*_q``, ``front_a_q``, ``front_b_q``, ``front_product_q``, ``channel_q``, ``correlation_i_q``,
       ``correlation_q_q``, ``power_q``, ``decision_*_q``, ``level_i_q``
   * - t + 12 to t + 23
     - ``kec_slicer``, back multiplier
     - R_I (slots 0 and 1), R_Q (2, 3), E_I in slot 4, E_Q in slot 6, N_I and N_Q (5 to 8). ``slice_start`` is high in
       slot 11 with V, the flags and both numerators.
     - ``second_*_q``, ``reference_*_q``, ``back_a_q``, ``back_b_q``, ``back_product_q``, ``rounding_q``,
       ``error_*_q``, ``numerator_*_q``
   * - t + 23 to t + 34
     - ``kec_divider``
     - takes \|N\| and V at t + 23, two quotient bits per axis in each of t + 24 to t + 32, rounding and saturation in
       t + 33. ``quotient_valid`` is high in t + 34.
     - ``divisor_q``, ``remainder_q``, ``bits_q``, ``result_q``
   * - t + 34 to t + 38
     - ``kec_bin_acc``
     - takes q in t + 34, reads the bin in t + 35, registers the memory word in t + 36, rounds by ``BIN_SHIFT`` and adds
       with saturation in t + 37, writes back in t + 38
     - ``quotient_*_q``, ``word_q``, ``sum_q``

A carrier flagged as pilot or skip, with V = 0, or with a bin of 512 or more goes through the same stages and leaves the
bin memory untouched. Configuration (``MOD``, ``BIN_SHIFT``, ``QAM_UNIT``) is sampled at the handshake of each carrier and
travels with it.

The memory word is registered before the adder because the macro's clock to output is 6.4 ns at the slow corner.

Bin packet
~~~~~~~~~~

After the write of the carrier with ``car_tlast`` at t + 38, its memory is full and the readout starts. ``bin_tvalid``
rises at edge t + 42 with bin 0. Each bin is read and then cleared in the next cycle while the macro output holds the
word, so a packet takes 1,024 cycles when ``bin_tready`` stays high, and ``bin_tvalid`` is high in every other cycle.
``bin_tdata``, ``bin_tvalid`` and ``bin_tlast`` come from registers and hold while ``bin_tready`` is low.
``SYMBOL_COUNT`` counts the handshake of each beat with ``bin_tlast``.

The two memories are used in turn. A carrier that opens a symbol claims a cleared memory at its handshake, and the memory
is released when its last bin has been read and cleared. ``car_tready`` stays low for a carrier that opens a symbol while
no cleared memory is free, that is while one memory still accumulates the previous symbol and the other still holds or
reads out the symbol before it. Carriers within a symbol are never held back. With ``bin_tready`` high, a symbol of 88 or
more carriers keeps the full rate of one carrier per 12 cycles. Shorter symbols at full rate wait for the readout.

After a core reset both memories are cleared in 512 cycles, one word of each per cycle, before ``bin_clear_done`` rises.

The figures below are derived from the cycle timing above, not measured, for four symbols with carriers offered in
every frame and ``bin_tready`` high. Only the third symbol waits, for the memory of the first.

.. list-table:: Carrier rate over four symbols
   :header-rows: 1

   * - symbol length (carriers)
     - cycles per carrier
     - cycles lost to a busy memory
   * - 86
     - 12.07
     - 24
   * - 87
     - 12.03
     - 12
   * - 88
     - 12.00
     - 0
   * - 89
     - 12.00
     - 0

Configuration and status crossings
----------------------------------

The APB slave (``kec_apb_regs``) and the crossings (``kec_cdc``) join the ``pclk`` domain to the core. Every signal that
changes meaning across the boundary is either a level passed through ``kec_sync`` or data that is held still while the
receiving side can sample it. We use three channels and two reset flags.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - channel
     - direction
     - handshake
   * - configuration copy
     - ``pclk`` to ``clk``
     - holding registers ``hold_*_q`` (no reset) are loaded one ``pclk`` cycle before ``copy_request_q`` rises. The core
       captures them into ``cfg_*_q`` and raises ``copy_acknowledge_q``. The request falls when the acknowledge is seen,
       and the next copy waits until the acknowledge is seen low.
   * - core access
     - both
     - fields ``access_*_q`` are loaded one cycle before ``access_request_q`` rises. The core answers with
       ``access_done``, which loads ``response_error_q`` and ``response_rdata_q`` and raises ``access_acknowledge_q``.
   * - status snapshot
     - ``clk`` to ``pclk``
     - ``status_request_q`` is raised again as soon as the previous acknowledge is seen low. Each request captures
       ``snapshot_*_q`` in the core, and the ``pclk`` side copies them when the acknowledge is seen high.

Normal operation
~~~~~~~~~~~~~~~~

A write to a configuration register completes with no wait state and leaves a copy pending. When the channel is idle
the whole register set is loaded into the holding registers and sent. A write that arrives while a copy is in flight is
carried by the next copy. The interface specification (Configuration copy) gives the time that a new value takes to
reach the core.

``TAP`` and ``SWAP`` accesses hold ``apb_pready`` low until the core answers. A swap request is an access like a ``TAP``
write and never part of the configuration copy, so a core reset discards it with the rest of the access.

Error events from the core are collected in ``error_pending_q`` between snapshots and travel with the next one, so that
no event is lost. The ``ERROR`` bits are sticky on ``pclk``. The interface specification (Registers) gives the time
that status and counts take to reach the ``pclk`` registers.

Resets
~~~~~~

Each reset reaches the other domain through a flag that asserts asynchronously (``u_core_reset_flag`` on ``pclk``,
``u_apb_reset_flag`` on ``clk``) and is synchronized again (``u_core_reset_sync``, ``u_apb_reset_sync``) before any
logic uses it. The ``pclk`` side sees the core in reset over the window that the interface specification gives
(Resets).

* An access that is outstanding when the ``pclk`` side sees the core in reset, or that starts while it does, ends with
  ``apb_pslverr`` and its request is withdrawn. An access in the first ``pclk`` cycles after ``rst_n`` releases is
  therefore refused, and one that starts later waits until the core is ready.
* A copy in flight during a core reset keeps its request up, so the core captures it after the reset. A further copy is
  sent once the ``pclk`` side sees the core out of reset, and ``config_ready`` stays low until a copy is captured.
* While ``apb_in_reset`` is high the core loads the defaults into ``cfg_*_q`` every cycle and ignores captures. After
  ``presetn`` releases a full copy of the defaults follows. The holding registers have no reset, so an APB reset during a
  capture leaves the core with the last image that the registers held.
* The acknowledge synchronizers on ``pclk`` reset to 1. After ``presetn`` nothing is loaded until the core's acknowledge
  has been seen low, so a request that the reset dropped cannot be answered with data loaded afterwards.

``kec_tap_update`` must act on an access only in a cycle with ``access_request`` high, because the request can fall
without ``access_done`` after either reset. A done outside such a cycle is ignored.

Timing exceptions
~~~~~~~~~~~~~~~~~

Every path below crosses between ``clk`` and ``pclk``. Each is bounded by ``set_max_delay`` of one ``clk`` period
(8.51 ns) with ``-ignore_clock_latency``, and its hold check is false. The bound keeps the skew between the data
and its request below the two receiving edges that the synchronizer adds, so held data always settles before it is
captured. Names are relative to ``u_cdc`` unless given in full.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - from
     - to
     - kind
   * - ``copy_request_q``, ``access_request_q``, ``status_request_q``
     - ``u_copy_request_sync``, ``u_access_request_sync``, ``u_status_request_sync`` (``stage1_q``)
     - request level
   * - ``copy_acknowledge_q``, ``access_acknowledge_q``, ``status_acknowledge_q``
     - ``u_copy_acknowledge_sync``, ``u_access_acknowledge_sync``, ``u_status_acknowledge_sync`` (``stage1_q``)
     - acknowledge level
   * - ``u_core_reset_flag/stage2_q``, ``u_apb_reset_flag/stage2_q``
     - ``u_core_reset_sync/stage1_q``, ``u_apb_reset_sync/stage1_q``
     - reset flag level
   * - core reset synchronizer output (``rst_n`` of ``u_cdc``)
     - ``u_core_reset_flag`` (both stages, reset pins)
     - asynchronous assertion
   * - APB reset synchronizer output (``apb_rst_n`` of ``u_cdc``)
     - ``u_apb_reset_flag`` (both stages, reset pins)
     - asynchronous assertion
   * - ``hold_*_q``
     - ``cfg_*_q``
     - held data
   * - ``access_swap_q``, ``access_write_q``, ``access_tap_q``, ``access_wdata_q``
     - registers of ``u_tap_update`` that they reach
     - held data
   * - ``response_error_q``, ``response_rdata_q``
     - ``access_finish_error_q``, ``u_apb_regs/read_data_q``
     - held data
   * - ``snapshot_status_q``, ``snapshot_swap_count_q``, ``snapshot_symbol_count_q``, ``snapshot_error_q``
     - ``status_q``, ``swap_count_q``, ``symbol_count_q``, ``error_event_q``
     - held data

The SDC applies the bound and the hold false path from clock to clock in both directions, which covers exactly these
paths because no other path joins the two clocks.

Floorplan
---------

The outline follows from the synthesized netlist. The floorplan script sums the standard-cell area with every flip-flop
costed as its scan twin, adds the memories, divides by the starting utilization of 54% and takes a 1.6:1 rectangle.
The four-lane netlist gives the figures below (``reports/2_floorplan.txt`` of run r13).

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells after scan
     - 658,859 um2 (590,769 um2 before scan, +11.5%)
   * - memories
     - 361,396 um2 (four 64x64, two 512x32)
   * - core at 54%
     - 1,889,363 um2, 1739.04 x 1088.64 um
   * - die
     - 1759.20 x 1111.32 um, 1.58:1
   * - lane strips
     - 494.97 and 374.01 um wide, each from its own two lanes' cones at 50% density (trials r17)
   * - tap memory ladder
     - 1,138 um wide, 784.5 um tall, against the north edge
   * - west band
     - 70 um, for the APB slave and the crossings

The tap memories are turned by 90 degrees and stand in two columns west of centre, one per pair of lanes. Column m is
B_m with its pins facing east, the lane strip of lanes 2m and 2m + 1, and A_m with its pins facing west, so both banks of
a lane face the strip that reads them. A_0 and B_1 stand back to back. The loop delay line and the per-lane control
copies of ``kec_mac_ctrl`` belong to their lanes, and each strip's lanes are held in it by a placement region during
global placement. Both partial lane sums join lane 0 and sit with the estimate stage at the foot of the first strip,
so the second strip's accumulators cross the memory columns into one adder, and the deeper estimate stage has no
crossing. The south band under the ladder, about 300 um tall, holds the port registers of the samples and the
tap stream, ``kec_cancel``, ``kec_lane_sum``, ``kec_mac_ctrl`` and ``kec_tap_update``. The bin memories stand at the east
edge, ``u_bin_ram0`` at the top with its pins down and ``u_bin_ram1`` in the south-east corner with its pins up. The
carrier and bin pins lie on the south edge between the ladder and ``u_bin_ram1``, and the estimation path sits above
them. The APB slave and the crossings sit in the west band.

The memories block Metal1 to Metal4, so Metal5 is the only horizontal layer over them. Every signal net therefore
avoids crossing a memory column where it can, and the scan chains are ordered in narrow columns above the ladder for
the same reason. The nets that must cross (lane sums, tap read data, control copies and clock branches) use crossing
channels in the power grid, described below.

Each tap memory output is read by a lane in the strip and by the tap update in the south band. After global placement,
a buffer or inverter on a read with loads on both sides of the ladder's foot is copied for the strip's loads, the band's
loads get a buffer of their own on the memory's net, placed beside the memory pin, and a cell that serves the strip
alone is kept above the foot. The two reads then part at the memory pin. Placed as one net, a read into lane 1 had run
down to an inverter at the foot that the tap update shared and back up 620 um (run r26). With the band's buffer at the
centre of its loads instead, repair strung wire buffers from the pin down the column face that carried both reads
(run r29: 3 of 192 outputs split at the pin).

Clock tree
~~~~~~~~~~

The core clock's tree is grown from the floorplan by ``flow/clock_tree.tcl``, which finds the tap memory columns, the
regions and the sinks by query. Its levels are:

- A root buffer at the ``clk`` pin, whose net runs up the west edge to the south band and along it to a centre buffer.
- A trunk along the south band, just below the foot of the tap memory columns, with one spine buffer for each group of
  up to four branches.
- One branch buffer for each region, at the centre of its sinks: the west band, each lane strip, the east region and
  the south band in parts of at most 600 um. No clock net above the foot has pins on both sides of a column, since the
  columns' supply stacks leave no horizontal track across them and such nets were routed round the foot.
- Below each branch, one level of buffers to the region's clock gates and to its groups of free registers.
- Below each clock gate, a buffer beside it and two levels to its registers. Below each group of at most 64 free
  registers, a buffer and three levels. Every register therefore sits behind the same number of cells, and every net
  has at most 8 loads, the kit's fanout limit.

Groups are split by halving the longer side of their box. A small group gets a chain of single buffers, so it keeps
the depth of the large ones. Two balancing steps follow on placement estimates. A region whose mean register arrival is
early gets delay buffers in front of its branch. Then each gate or register group is brought toward the target, the
mean arrival of the grown tree raised by 0.05 ns, with delay buffers in front of an early one, or, for a late one, a
feed from the branch net one level up. The APB clock is small and lies in one region, so the tree builder buffers it.

Before the tree is grown, every clock gate whose registers lie on one side of the memory columns is moved to their
centroid (run r17c). The memories are taken off the clock meanwhile. Each then gets a branch of its own, a chain of
buffers from the nearest tree buffer on its side of the columns, sized on placement estimates so that the memory is
clocked 0.3 ns ahead of the registers' mean arrival, because the memory reads bind while the memory inputs have more
than 3 ns to spare (run r17c). The lead was 0.2 ns up to run r30; the ECO then brought four memories forward.

Read register steps, a useful-skew step of the tree itself, come next. The tap memories take 5.5 ns from clock to
output at the slow corner, and their reads cross the columns to the tap update at their foot, so routing takes 0.6 to
0.9 ns from the worst of them (run r29, trial r31a). Each clock gate whose registers take a memory read with less than
1.2 ns of slack on placement estimates is clocked later by delay buffers (``clk_step_*``) in front of its clock pin,
by the shortfall or as far as the paths that leave its registers keep 0.5 ns, whichever is less. A gate that serves a
port register is left alone. The tap update's read-data registers gain most: their outputs go to the APB clock, whose
paths are timed without clock latency. The clock report lists the registers behind these steps with their offsets.

After routing, the ECO can set the memory reads once more on the extracted routes. With the earlier tree, upper nets
that crossed a tap memory column were routed round its foot (runs r18 to r20) and moved whole subtrees by 0.3 to 0.5 ns:

- A memory whose reads miss 0.3 ns of slack loses buffers from the end of its own chain, as far as its inputs keep 1 ns
  of setup slack and no further than 0.4 ns ahead of the lane registers' mean.
- Where a read still misses, the clock gate of the registers that take it gets buffers in front of it, as far as the
  paths that leave those registers keep 0.5 ns. The tap update's read registers have gates of their own. Before the
  tree's read register steps this step carried the read-back: 11 buffers in run r29, one net of which the router took
  round a crowded band.

The ECO edits no port register's clock. The tree balances the port registers with the rest, and the ECO lists any that
lie more than 0.5 ns from the mean of all the clock's registers.

The ECO times the design as sign-off does (run record "r25 ECO timed as sign-off times"): each corner is extracted with
the rules scaled by that corner's factors, the SDC is read only after the parasitics, so that the port budgets count
from the register that sign-off would choose, and nets that the ECO adds or changes are estimated from placement. It
repairs hold first where setup has room for the buffers. A last setup round then times the ECO's routed result, every
net keeping its extracted figures, and sizes cells up where slow corner setup is under 0.1 ns, since a resized driver's
net that the ECO judged on a placement estimate came out 0.2 ns slower once routed (trial r23e).

The project's clock report gives the insertion delay of each group at both corners, and the mean register latency by
stage (pin wire, root, trunk, branch, clock gates and leaves). At the slow corner it holds the mean latency of ``clk``
at the registers to 2.5 ns and their spread to 0.5 ns, and each memory clock pin, and the mean of the port registers,
within 0.5 ns of the mean of the lane registers. It lists every ``clk`` net routed longer than twice the half-perimeter of
its pins plus 100 um, and the longest tap memory read into each lane, and fails on such a net or on a lane read through
a cell in the band under the columns' foot.

Power grid
~~~~~~~~~~

Metal1 followpins carry the rows. TopMetal1 straps 2.2 um wide run north and south, VDD every 30.24 um with VSS halfway
between, and are the block's supply pins. The strips and the gap between A_0 and B_1 are whole multiples of the strap
pitch, so a VDD strap crosses every tap memory's array supply. Their Metal4 supply bars run east and west under the
straps and are joined to them by via stacks. The bin memories' Metal4 bars run north and south, so Metal5 stripes
20.16 um apart cross them and join the straps. No signal goes above Metal5, and nothing is drawn on TopMetal2.

The via stacks over a tap memory stand at every bar under every strap, and their Metal5 pads leave almost no horizontal
track over the column. The stacks are therefore left out in crossing channels 22 um tall every 50 um along each
column, where Metal5 is free from one strip to the next. Half of each memory's via stacks stay (68 of 136 on
``VDD!``, 34 of 68 on ``VDDARRAY!`` and 72 of 136 on ``VSS!`` in ``3_pdn.log``), so every supply pin keeps its
connection.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - budget
     - derivation
   * - stage delay
     - 8.51 ns less 0.25 ns uncertainty is 8.26 ns, and the 5% late derate on cells and nets leaves about 7.8 ns of
       nominal delay for clock-to-output, logic, wire and setup. Each stage is filled to about 6.5 ns of logic.
   * - tap read stage
     - the 64x64 memory's clock-to-output is 5.2 ns at the slow corner, so the bank select and the operand recoding
       get the rest of the stage.
   * - bin read
     - the 512x32 memory's clock-to-output is 6.4 ns at the slow corner, so its word is registered before the add.
   * - memory input hold
     - the memories need up to 1.06 ns of hold at the slow corner on their data and mask inputs, so hold is repaired
       at both corners with margin.
   * - port budgets
     - the external delays of the interface specification, counted from the mean clock arrival at the port registers.
   * - IR drop
     - 3% of 1.08 V on each of VDD and VSS at the workload's power. In the chip the block's share adds to the drop of
       the chip grid above it.

Test
----

Full scan with 8 chains declared as ports. Chains 0 to 6 are on ``clk`` and balanced, chain 7 holds the ``pclk`` domain.
Clock gates are ``sg13g2_slgcp_1`` behind ``kec_clock_gate``, with the functional enable on ``GATE`` and ``scan_en`` on
``SCE``. At least 80% of the flip-flops sit behind a gate. No chain ends on a synchronizer's first stage. The SRAMs are
not tested by scan.
