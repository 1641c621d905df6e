Kinver-EC verification
======================

Vector files
------------

The reference model ``model/kinver_ec_model.py`` computes the cancellation path, the tap update and the estimation path
with Python integers, rounding and saturating exactly where the specification does. ``model/make_cases.py`` calls it to
write the vectors in ``tests/cases`` (``make model-cases``). Every case has a fixed seed, so a second run rewrites each
file byte for byte. The files are committed with the generator and are never edited by hand. ``tests/test_model.py``
checks the model itself against values worked by hand from the specification.

Each file holds one 64-bit word per line as 16 hex digits, to be read by ``$readmemh`` into ``logic [63:0] mem``. Lines
that begin with ``//`` are comments, and the first line says that the file is generated. Signed fields are two's
complement. A complex word {Q, I} of 12-bit parts has I in bits [11:0] and Q in bits [23:12]. With 16-bit parts, I is in
[15:0] and Q in [31:16]. The files are written for ``LANES`` = 4, so ``TAPS`` is 48.

Cancellation
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - word
     - content
   * - 0
     - 0x43414E43 ("CANC")
   * - 1
     - loop delay D
   * - 2
     - ``GAIN``
   * - 3
     - ``ENABLE``
   * - 4
     - ``TAPS``
   * - 5
     - S, the number of samples
   * - 6
     - W, the index of the first sample whose estimate uses tap set 2
   * - 7
     - ``SYMBOL_LEN``
   * - next ``TAPS``
     - tap set 1, h[0] first, {Q, I}
   * - next ``TAPS``
     - tap set 2, h[0] first, {Q, I}
   * - next S
     - received samples, {Q, I} in [23:0], ``rx_tlast`` in [24]
   * - next S
     - expected output samples, {Q, I} in [23:0], ``tx_tlast`` in [24]

Sample 0 is the first after a core reset, so the history, the estimate queue and both tap banks start at zero. Tap set 1
is therefore zero in every file. The sample count is unsynchronized until the first ``rx_tlast``, and no swap can be
carried out before it, so the case taps are tap set 2 and arrive with a swap at W, which is always a symbol boundary.
The testbench programs ``LOOP_DELAY``, ``GAIN``, ``CTRL`` and ``SYMBOL_LEN`` before sample 0 and sends the samples 12
cycles apart. It pauses after sample W − ``SYMBOL_LEN``, writes tap set 2 through the ``TAP`` window, writes ``SWAP``
and waits for ``SWAP_PENDING`` before it goes on. Back-pressure on ``tx`` does not change the values.

Tap update
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - word
     - content
   * - 0
     - 0x55504454 ("UPDT")
   * - 1
     - loop delay D
   * - 2
     - ``STEP``
   * - 3
     - ``TAPS``
   * - 4
     - P, the number of beats (512 for a good packet)
   * - next ``TAPS``
     - active taps before the update, {Q, I}
   * - next P
     - tap stream beats, {Q, I} in [23:0], ``tap_tlast`` in [24] (set on the last beat only)
   * - next ``TAPS``
     - expected taps after the swap, equal to the active taps when the packet is dropped

Beats are numbered from 0, so beat D + k carries the residual of tap k. The testbench installs the active taps with a
swap, sets ``UPDATE_EN``, ``LOOP_DELAY`` and ``STEP``, sends the packet, lets the swap happen at the next symbol boundary
and reads the new taps back through the ``TAP`` window.

Estimation
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - word
     - content
   * - 0
     - 0x42494E53 ("BINS")
   * - 1
     - ``MOD``
   * - 2
     - ``BIN_SHIFT``
   * - 3
     - ``QAM_UNIT``
   * - 4
     - C, the number of carriers
   * - 5
     - M, the number of bin packets
   * - next C
     - ``car_tdata`` {H_Q, H_I, Y_Q, Y_I}, 16 bits each
   * - next C
     - pilot in [0], skip in [1], ``car_tlast`` in [2]
   * - next 512 × M
     - expected bins in stream order, {Q, I} in [31:0]

The first symbol of every file is discarded by the core after its reset and has no bin packet. M counts the symbols that
follow it. Most symbols are shorter than the 88 carriers at which the path keeps full rate, so ``car_tready`` will hold
back the first carrier of a symbol while the readout catches up.

Cases
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 37 35

   * - file
     - settings
     - content
   * - ``cancel_impulse_d{D}_tap{k}.hex``, D = 2, 3, 17 and k = 0, 11, 12, 23, 24, 47
     - ``GAIN`` 0x400, ``SYMBOL_LEN`` 12, W = 24, 74 to 160 samples
     - tap k alone is (0x5A0, −0x2C0), impulses in x at samples 3, 26 and 64, so the first echo of each lies at
       D + k samples
   * - ``cancel_random.hex``
     - D = 5, ``GAIN`` 0x3A0, ``SYMBOL_LEN`` 16, W = 32, 240 samples
     - random taps and samples with a full-scale burst matched to the taps, which saturates e, t and y
   * - ``cancel_disabled.hex``
     - D = 4, ``GAIN`` 0x5A3, ``ENABLE`` 0, ``SYMBOL_LEN`` 16, W = 32, 96 samples
     - full-scale taps that must have no effect, and saturation by the gain
   * - ``cancel_swap.hex``
     - D = 2, ``GAIN`` 0x400, ``SYMBOL_LEN`` 24, W = 72, 144 samples
     - a swap one symbol after the earliest boundary that allows one (sample 48), and one ``rx_tlast`` at an
       unexpected count on sample 112, which sets ``RX_TLAST``
   * - ``update_good.hex``
     - D = 3, ``STEP`` 2, 512 beats
     - random taps and residuals, saturation at both ends
   * - ``update_d17_step0.hex``
     - D = 17, ``STEP`` 0, 512 beats
     - full-scale residuals added unscaled
   * - ``update_step11_sat.hex``
     - D = 9, ``STEP`` 11, 512 beats
     - residuals of ±1024 (ties), ±1023 and full scale on taps at both limits
   * - ``update_short.hex``
     - D = 5, ``STEP`` 4, 300 beats
     - dropped, so the taps stay
   * - ``update_long.hex``
     - D = 5, ``STEP`` 4, 600 beats
     - dropped at beat 512, so the taps stay
   * - ``bins_qpsk.hex``
     - ``MOD`` 0, ``BIN_SHIFT`` 0, ``QAM_UNIT`` 0xB500, symbols of 16, 64 and 520 carriers
     - E saturated at 18 bits, and carriers 512 to 519 that reach no bin
   * - ``bins_16qam.hex``
     - ``MOD`` 1, ``BIN_SHIFT`` 2, ``QAM_UNIT`` 0x1440, symbols of 10, 72, 48 and 80 carriers
     - bin 3 of the first packet saturates
   * - ``bins_64qam.hex``
     - ``MOD`` 2, ``BIN_SHIFT`` 7, ``QAM_UNIT`` 0x0A00, symbols of 24, 200 and 150 carriers
     - every threshold of the axis
   * - ``bins_256qam.hex``
     - ``MOD`` 3, ``BIN_SHIFT`` 3, ``QAM_UNIT`` 0x0500, symbols of 8, 80, 48 and 64 carriers
     - every threshold of the axis, bin 2 of the first packet saturates

Every ``bins`` file also has pilot, skip and doubly flagged carriers, data carriers with Y = 0, with H = 0 and with T = 0,
values of Y·conj(H) exactly on a threshold and one below it on both axes, and quotients that saturate. The generator
checks that each of these occurs and stops with an error if one is missing.

Bench runs
----------

The testbench ``tb/kinver_ec_tb.sv`` drives the block through its ports only, as written in the interface specification.
Each stream has a driver that holds ``*_tvalid`` and its data until the handshake, and each output stream has a monitor
that checks the same rule on the block's side. ``clk`` takes its period from ``+period_ns``, except in
``test=slow_core``, and ``pclk`` runs at 20 ns with a 3.7 ns offset, so the edges of the two clocks drift against each
other. APB inputs change on the falling edge of ``pclk``. Every run selects its sequence with ``+test=``, ends with
``BENCH PASS`` or ``BENCH FAIL`` and the reason, and stops itself with a watchdog at 3 ms of simulated time. Every
mismatch is printed with the expected and the actual value.

Expected values come from two places:

* the case files in ``tests/cases``, compared bit for bit on ``tx_tdata``, ``tx_tlast``, ``bin_tdata`` and the ``TAP``
  window;
* a reference of the cancellation path inside the bench, written from the arithmetic of the specification, for runs
  whose traffic is generated by the bench. It takes its history from the block's own output samples, so one wrong sample
  is reported once and does not spread.

The reference holds the taps in use and, once a swap may happen, the taps that should follow. It accepts the new set
only from the first sample of a symbol, counted with ``SYMBOL_LEN`` and ``rx_tlast`` as the block counts, and it
rejects any sample that matches neither set. This is how the runs check that the active bank is always the whole old or
the whole new set. Each sample is counted with the ``SYMBOL_LEN`` in force when it is taken, so a length lowered to the
count or below it wraps the count at the next sample, and a raised one lets the count go on. Received samples pause
while the bench writes configuration registers, because each write is copied on its own and a sample could meet a mix
of old and new values.

A sample accepted while ``presetn`` is asserted may carry the old or the default configuration. The reference keeps such
a sample open and tries both choices for it, and the first output that tells them apart settles it.

Lane 0 reads the output of the loop delay line, and the lane history passes that output on, one position per sample.
Tap k of e[n] therefore reads y[n − k − D], where D is the loop delay captured at the handshake of sample n − 2 − k, and
the reference computes it that way. With a constant ``LOOP_DELAY`` this is the sum of the specification, which also
gives this mixed sum after a change (Kinver-EC specification, section "Number formats and rounding").

A swap needs a synchronized sample count. To install a tap set, the bench writes it through the ``TAP`` window, writes
``SWAP`` and sends zero samples, one with ``rx_tlast`` and then whole symbols. On a zero history these give zero outputs,
so the history stays as a core reset leaves it.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - run
     - what it covers
     - review rows
   * - ``test=workload``
     - 3,000 received samples at full rate with ``tx_tready`` high, carriers at full rate with bin readout (the
       ``bins_qpsk`` symbols, then three generated symbols of 900 carriers), a tap update packet from ``update_good``
       and its swap. Prints ``rx_cycles_per_sample``, ``car_cycles_per_carrier`` (over the 900-carrier symbols, which
       keep the full rate), ``rx_latency_cycles`` and ``cycles``. The latency is taken for every sample from its
       handshake edge to the edge that raises ``tx_tvalid``, and must be the same for all
     - throughput and latency targets
   * - ``test=cancel``
     - every ``cancel_impulse_*`` file, ``cancel_random`` and ``cancel_disabled``, samples 12 cycles apart, taps loaded
       through the ``TAP`` window and a ``SWAP``. Then random taps with every loop delay from 2 to 17 in turn, each
       change made on a running history
     - R1
   * - ``test=swap``
     - ``cancel_swap``: the request goes out after the previous boundary and the stream holds before sample W − 2 until
       it is answered, so samples W − 2 to W run 12 cycles apart. ``RX_TLAST`` must match the unexpected ``rx_tlast`` in
       the file. A second sequence sends ``rx_tlast`` at count 4 of 8, then whole symbols again. A third uses
       ``SYMBOL_LEN`` 13: whole symbols raise no ``RX_TLAST``, and a swap lands on a boundary found by the count alone.
       Last, ``symbol_length_change`` changes ``SYMBOL_LEN`` while the samples pause (23 to 7 after count 9, 4 to 19
       after count 3) with a swap pending, which must land on the boundary counted with the new length, and a whole
       symbol of 7 samples after a change from 23 must raise no ``RX_TLAST``
     - R2
   * - ``test=bins``
     - the four ``bins_*`` files, with ``bin_tready`` high 100, 80, 50 and 25% of the time and stalls of 1,500 and 700
       cycles. ``SYMBOL_COUNT`` must equal the packets seen
     - estimation path
   * - ``test=update``
     - the five ``update_*`` files. After the swap the new taps are read back through the ``TAP`` window. Dropped packets
       set ``TAP_PACKET``, leave the taps and the swap count alone, and an APB tap write after them ends OKAY. Last,
       ``drop_refresh_wait`` sends three runs of 200 packets of 4 and 5 beats, each owning the bank until it is dropped
       at its ``tap_tlast``, and posts a ``TAP`` read, a ``SWAP`` and a ``TAP`` write into them. Each access must end
       within 100 wait states, which allows one refresh and the usual wait states, and with the response that the
       ownership at that moment gives. Then a single packet of 4 beats is dropped on a core with no refresh under way
       and samples at the full rate, and a ``TAP`` read posted at its ``tap_tlast`` must take at least half a refresh
       (34 wait states) more than the same read on an idle core, and no more than 100
     - R7
   * - ``test=ownership``
     - a one-tap APB edit after a swap changes that tap alone. ``SWAP`` with no owner and while a swap is pending is
       refused. A ``TAP`` write races the first used beat of a packet, released 0 to 40 cycles after the write starts,
       and whichever side wins, the other waits or gets ``PSLVERR`` and both updates land whole. ``SWAP`` is refused
       before, at and after the first used beat, at ``tap_tlast`` and during the write-back. Packets of 1, 300 and
       1,100 beats free the bank at once. Back-to-back packets both apply, and no beat of the second is taken before the
       first one's swap and refresh. A good packet that follows a dropped one at once also applies, with and without
       rounds running, while its beats are staged during the refresh. A packet cut by clearing ``UPDATE_EN`` is never
       applied, whether the clear comes during its beats or during its write-back. Then ``update_clear_after_last``
       clears ``UPDATE_EN`` with a ``CTRL`` write 4 to 13 beats before a good packet's ``tap_tlast``, or with
       ``presetn`` 0 to 8 beats before it, at ``SYMBOL_LEN`` 4. 600 cycles later ``TAP[0]`` to ``TAP[2]``, the output
       samples and ``SWAP_COUNT`` must still show the old taps. Last, ``tlast_clear_same_edge`` writes ``CTRL`` 0 while
       8 to 11 beats of a good packet remain, with samples at the full rate, so that the copy lands a few edges either
       side of its ``tap_tlast``. Each output sample shows the ``ENABLE`` that its edge saw. ``TAP_PACKET`` must be 0
       when a sample taken at the edge of ``tap_tlast`` or later still had ``ENABLE`` 1, and 1 when one taken at that
       edge or earlier had ``ENABLE`` 0. 48 rounds start the packet 0 to 11 cycles after a sample. 12 more put
       ``tap_tlast`` on a sample edge and step the ``pclk`` phase of the write, and the copy must be seen on both sides
       of that edge. The taps, the owners and ``SWAP_COUNT`` must not change
     - R4, R7, S3, S4, S6
   * - ``test=tap_race``
     - APB takes the shadow bank with a one-tap write, and the ``CTRL`` write that sets ``UPDATE_EN`` meets a packet
       whose beats are offered every cycle. The beats are released 0 to 15 cycles after the setup phase of that write
       begins, so the enable reaches the core from some cycles before the first beat to some beats into the packet.
       Four passes of 16 packets use ``LOOP_DELAY`` 2, 3, 9 and 17 with ``STEP`` 3, 0, 7 and 11. The copy has surely
       arrived 11 ``pclk`` cycles after the write. A packet whose first beat comes later must be applied, and an
       applied packet must take no beat from then until the symbol after APB's swap begins. The samples pause while
       ``SWAP`` is written, so the sample that carries out the swap is known, and the refresh outlasts the two samples
       that follow it. A packet that meets the copy may also be discarded whole, and the bench tells the two outcomes
       apart by ``UPDATE_OWNS`` while the samples are paused again. An applied packet starts from the taps that APB
       installed and raises ``SWAP_COUNT`` by 2, a discarded one by 1. ``TAP_PACKET`` is never set, and the taps are
       read back through the ``TAP`` window after every packet. Last, ``held_beat_state`` releases beats at a sweep of
       offsets around the cycle in which a ``TAP`` write or APB's swap stops the stream, and judges each outcome by the
       beats taken at the port. A packet whose first beat was taken before ``UPDATE_EN`` is cleared sets
       ``TAP_PACKET``, one whose first beat was taken while ``UPDATE_EN`` was 0 is discarded without an error, and a
       residual taken before a ``STEP`` change is rounded with the old step
     - D1, R4
   * - ``test=core_reset``
     - ``rst_n`` alone in mid-traffic when carrier 0, 1, the middle or the last of a symbol has been taken, and after a
       whole symbol. Streams hold ``*_tvalid`` through the reset, so the first transfer falls in the first ready cycle,
       and a ``TAP`` read starts in the first ``pclk`` cycle after ``rst_n`` rises. APB registers keep their values and
       no bin packet comes before the first whole symbol. ``rst_n`` then asserts 0 to 89 ns into a ``TAP`` read, a
       ``TAP`` write and a ``SWAP``. An access started before the reset may end OKAY only within two ``pclk`` edges of
       it. ``rst_n`` between edges t + 2 and t + 3 of a sample gives no output sample. A pending swap is discarded.
       During a long reset ``STATUS`` and the counts read 0 while ``ERROR`` keeps its bits, and afterwards new taps
       swapped in at the first boundary (``SYMBOL_LEN`` 4) meet a cleared history. Last, ``reset_cut_packet`` cuts a
       tap packet with ``rst_n`` after 1, 37 and 300 beats have been taken. The good packet sent after the reset, with
       the first beat of another packet offered right behind it, must bring ``tap_tready`` low at the edge of its
       ``tap_tlast``, and no beat may be taken in the next cycle. Both packets then apply with their swaps
     - R5, R6, S1, S6
   * - ``test=apb_reset``
     - ``presetn`` while APB owns the shadow bank with a swap pending, ``presetn`` two ``pclk`` cycles after a
       ``GAIN`` write while its copy is in flight, then ``presetn`` alone in mid-traffic on a non-default configuration,
       with a write in the first ``pclk`` cycle after it rises. Registers read their defaults, the outputs follow the
       default configuration, the core keeps its swap count and tap updates go on. Last, both resets, with ``presetn``
       held 1,500 cycles after ``rst_n`` releases: no ready rises before the defaults are copied
     - R8, S1, S2, S5
   * - ``test=stalls``
     - ``tx_tready`` and ``bin_tready`` toggled at random and held low for 150 to 900 cycles, with gaps on the inputs.
       No sample or bin is lost or repeated, and ``rx_tready`` is low while two outputs wait
     - back-pressure
   * - ``test=registers``
     - reset values, read and write of every field, ranges, partial strobes, unmapped and unaligned addresses,
       every single-bit alias of a register outside the map, ``TAP[TAPS]``, writes to read-only registers, bits outside
       fields, ``SWAP`` of 0, a ``SWAP`` read with bit 0 set on ``apb_pwdata``, ``STATUS`` fields and write 1 to clear
       on each ``ERROR`` bit. Last, ``copy_latency`` lets APB own the shadow bank with ``UPDATE_EN`` 0 and writes
       ``CTRL`` 48 times, setting and clearing ``UPDATE_EN``. Each write starts 21 to 44 ``pclk`` cycles after the
       previous one ended, one cycle more per round, so the writes meet every phase of the copy handshake.
       ``tap_tready`` must change exactly once for each write, not before its setup phase and no later than 3 ``pclk``
       cycles and one ``clk`` period (68.51 ns) after its end, since the copy lands within 3 ``pclk`` cycles and
       ``tap_tready`` is a register. The run prints the largest delay seen
     - register map, configuration copy
   * - ``test=slow_core``
     - ``clk`` at 46.3 ns, slower than ``pclk``, from the first core reset on. A tap set is installed with a swap and
       read back from the refreshed shadow bank, then five ``GAIN`` writes are each followed by 24 samples checked
       against the reference. Each change gets 200 ``pclk`` cycles, because the copy takes longer at this ratio
     - clock crossings

The seven sequences named above are called at the end of their host runs, and each can also be run alone with its own
name (``+test=update_clear_after_last``, ``+test=tlast_clear_same_edge``, ``+test=held_beat_state``,
``+test=drop_refresh_wait``, ``+test=symbol_length_change``, ``+test=reset_cut_packet`` and ``+test=copy_latency``). A sequence that finds an error ends the run with
``BENCH FAIL`` and the rule that it checks. ``tlast_clear_same_edge`` does so after its last round, so that every
failing round is listed, and the others at once.

Every run checks the start-up time after each rise of ``rst_n``: ``rx_tready`` and ``tap_tready`` must rise with the
516th edge of ``clk``, or later if ``presetn`` was asserted in the meantime. The ``core_reset``, ``apb_reset`` and
``stalls`` runs also check that ``rx_tready``, ``car_tready`` and ``tap_tready`` are low and ``tx_tvalid`` and
``bin_tvalid`` are low while ``rst_n`` is asserted, and that ``apb_pready`` is low while ``presetn`` is asserted.

The bench reads ``LANES`` from ``ID`` and stops with a failure if the case files were written for another tap count.
Estimation settings after an APB reset are checked by readback only, because no case file uses the defaults.

Generated traffic comes from ``$urandom`` seeded by ``+seed=N`` (1 when absent). The twelve runs take 5.4 s together in
Verilator on the full RTL (``rtl_simulation_s`` of ``signoff run --only design,bench,mutants,coverage``), against the
limit of 40 s. Verilator's own log gives a wall time of 2.3 s for ``tap_race``.

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

We run the mutant check with its own draw, and the coverage check, on the RTL with all twelve runs above. The latest
run is sign-off run r45 (``make signoff`` on commit b5301e1, the bench with ``reset_cut_packet`` and
``copy_latency``), which gave the figures of r43 (commit e02cf84) again. It caught 26 of 30 mutants and 20 of 20 in control logic, and covered 99.76% of lines
(1,250 of 1,253) and 98.92% of branches (459 of 464). The draw follows the RTL, so after f8f3544 it holds mutants in the
new packet end of ``kec_tap_update``: control mutant 98 (``packet_end`` never set) is caught by ``test=ownership``.
The two columns before it are ``signoff run signoff/kinver_ec.toml --only design,bench,mutants,coverage`` (signoff
1.6d) on commit a33343d without and with the single drop of ``drop_refresh_wait``. The draw with ``--seed 2``
(``--only design,bench,mutants --seed 2``) was run on commit e02cf84. It caught 27 of 30 mutants with 1 more proved
equivalent, and 19 of 20 in control logic, against bars of 26 and 14. Its survivors are 13, 29 and control 92, as on
commit 4e9b777, and 18, which changes only the wait states of an access during a write-back.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - check
     - a33343d, before
     - a33343d, after
     - r43 (e02cf84)
     - bar
   * - mutants, all modules (own draw)
     - 26 of 30 caught
     - 26 of 30 caught
     - 26 of 30 caught
     - 26 of 30
   * - mutants, control logic (own draw)
     - 17 of 20 caught
     - 18 of 20 caught
     - 20 of 20 caught
     - 14 of 20
   * - lines
     - 99.76% (1,247 of 1,250)
     - 99.76% (1,247 of 1,250)
     - 99.76% (1,250 of 1,253)
     - 90%
   * - branches
     - 98.92% (458 of 463)
     - 98.92% (458 of 463)
     - 98.92% (459 of 464)
     - 90%

Three mutants that once survived are caught now:

* Control mutant 99 of the own draw passes ``rst_n`` straight through ``u_core_reset_sync`` in ``func``. Every core
  reset then ends two edges early, and the start-up check sees the readies rise with edge 514.
* Control mutant 108 of seed 2 holds the copy request of ``kec_cdc`` for one ``pclk`` cycle only. At the nominal clocks
  the core still sees every request, but with ``clk`` at 46.3 ns most requests fall between two ``clk`` edges, and
  ``test=slow_core`` sees outputs computed with a stale ``GAIN``.
* Control mutant 102 of the own draw requests no refresh when a packet dropped for its length releases the bank that
  the update owned. The drop changes no word of the shadow taps, so only the wait of an APB access shows it. In
  ``test=update`` the ``TAP`` read at the single drop then ends after 8 wait states, as on an idle core, against 69
  without the mutant.

Two one-line faults made by hand, outside the tool's draws, are each caught by one sequence. We built the bench of
commit b5301e1 with the tool's Verilator options on a copy of the RTL with the fault, and ran all twelve runs and the
seven sequences alone.

* ``kec_tap_update`` without the reset of ``accept_index_q``, the tap port's beat count. A core reset in mid-packet
  leaves the count where it stood, so the first good packet after the reset does not stop the stream at its
  ``tap_tlast``, and a beat of the next packet is taken in the following cycle. ``reset_cut_packet`` fails at its first
  cut (1 beat), alone and in ``test=core_reset``. Every other run passes.
* ``kec_cdc`` with ``copy_start`` as ``copy_pending_q & !copy_loaded_q | !copy_request_q & !copy_acknowledge &
  !core_in_reset``. Copies then run without a write, and a write that arrives after the core has taken the copy in
  flight waits for the next one. ``copy_latency`` sees 13 of its 48 writes land late alone (up to 190.96 ns) and 12 in
  ``test=registers`` (up to 192.29 ns), against 68.51 ns. Every other run passes. On the RTL the largest delay is
  53.90 ns alone and 54.01 ns in ``test=registers``.

The survivors are listed below: in r43's own draw mutants 0, 6, 12 and 22 of all modules, and none in control logic;
the rows of control 108 and 109 are of the own draw on a33343d, seed-2 mutant 17 of the draw on 4e9b777, and the
other seed-2 rows of the draw on e02cf84. All but two are equivalent to the design in ``func`` mode, for the reasons
given. The tool proves none of them within its time limit.

.. list-table::
   :header-rows: 1
   :widths: 12 36 52

   * - draw
     - change
     - reason
   * - own, all 0
     - ``kec_bin_acc``: ``clearing_q`` taken as 0 in the next state of ``draining_q``
     - ``full_q`` is 0 throughout the clearing, because no carrier is taken before ``CORE_READY``, which waits for
       ``bin_clear_done``, and the clearing only follows a reset
   * - own, all 12
     - ``kec_tap_ram``: ``A_REN`` held at 1 on ``g_tap_ram[1].u_tap_ram_a``, so a write also puts the written word on
       ``A_DOUT``
     - a memory output is only captured in the cycle after a read of that memory, and a single-port memory cannot
       also have been written at that edge
   * - own, all 22
     - ``kec_lane``: bit 26 of the real accumulator input inverted in lane 3
     - the bit is inverted in all 12 phases, which adds 12 × 2^26, a multiple of 2^27, and the lane sum reads the
       accumulator only after phase 11
   * - own, all 6
     - ``kec_tap_update``: a refused ``TAP`` access loads the read word into ``access_rdata_q`` instead of 0
     - the APB slave returns 0 for every access that ends with ``apb_pslverr``, and each good read loads the register
       again
   * - own, control 108
     - ``kec_tap_update``: bank A enabled in every cycle
     - the extra reads fall in cycles with no command and no round read for that memory, and no capture uses them,
       for the reason given for all 12
   * - own, control 109; seed 2, all 29 and control 92
     - ``kec_cdc``: ``status_request_q`` without reset. ``kec_lane``: ``history_q`` of lane 0 without reset.
       ``kec_cancel``: ``result_valid_q`` without reset
     - each register loads its reset value from a register that is held in reset, at every clock edge of the reset,
       and in ``func`` a synchronized reset spans at least two edges. The history clock is open during reset. In
       ``shift`` the reset pins reach the flops directly, but that mode has no functional outputs
   * - seed 2, all 13
     - ``kec_tap_update``: the active word register clocked on the falling edge
     - it captures the same memory output half a cycle earlier, because the read data and its bank select change only
       on rising edges, and the register is first used in a later cycle
   * - seed 2, all 17
     - ``kec_tap_update``: a command loaded in every step that waits for an active word
     - not equivalent. The extra commands enable no memory, but they hold off a ``TAP`` or ``SWAP`` access that
       reaches the core during a write-back by a few ``clk`` cycles. The access ends with ``apb_pslverr`` either way,
       unless a copy that clears ``UPDATE_EN`` lands in the meantime. The interface fixes neither the wait states of a
       core access nor that order, so no check of the bench can see the change
   * - seed 2, all 18
     - ``kec_tap_update``: the case match of the active word steps taken as 0 in the logic of ``command_load``, so a
       command that enables no memory is loaded in every active word step
     - not equivalent, with the same effect as seed-2 mutant 17 of the draw on 4e9b777. A ``TAP`` or ``SWAP`` access
       that reaches the core while a write-back waits for an active word ends with ``apb_pslverr`` about 12 ``clk``
       cycles later. Staging writes are kept, which a hand copy that drops them instead shows, since ``test=ownership``
       fails on it. The interface fixes no wait states of a core access, so no check of the bench sees the change

The points that no run reaches are these.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - point
     - reason
   * - ``kec_apb_regs`` line 224, ``apb_pready`` held through a setup phase
     - needs a setup phase of two cycles, which APB4 does not allow
   * - ``kec_bin_acc`` line 133, negative bin saturation
     - with ``BIN_SHIFT`` = B a bin takes at most 2^B carriers, each adding no less than −32768 / 2^B
   * - ``kec_cancel`` line 249, neither load nor push
     - the clock of that register is gated by push or pop
   * - ``kec_reset_sync`` line 23, ``scan_mode`` high
     - ``shift`` mode, which the functional bench never enters
   * - ``kec_slicer`` line 144, carrier count at its limit
     - needs a symbol of 131,071 carriers, about 1.6 million cycles


Own checks
----------

The sign-off command does not trace the scan chains, its bench is two-state, and it does not time the loop from an
output sample into the FIR sum, so three short simulations cover the chains, the control outputs after reset and that
latency. Each check has a make target and a self-test target. The self-test feeds the check a bad input and passes
only when the check fails with its own verdict.

Scan shift
~~~~~~~~~~

OpenROAD writes the netlist of the placed database (``SCAN_STAGE`` selects a later one) and counts the scan flops by
the clock port that they reach. The expected lengths follow from these counts alone: the ``clk`` flops are shared
evenly over chains 0 to 6, as placement shares them, and every ``pclk`` flop is in chain 7. A chain whose wiring loses
or skips a flop therefore no longer matches its expected length.

Icarus simulates the netlist in ``shift`` mode (``scan_mode`` = 1, ``scan_en`` = 1, resets inactive, ``clk`` and
``pclk`` at 40 ns). Yosys builds the cell models from the slow Liberty of the kit, and the flops write their state with
nonblocking assignments, so the clock tree of a later stage loses no bits. The script writes a model of
``sg13g2_slgcp_1``, which Yosys leaves out, and the SRAMs are black boxes that read 0. Every ``scan_in`` gets a different
random pattern, 64 bits longer than the longest chain, and each ``scan_out`` must return it after exactly the chain
length. A chain that returns it after another number of shifts, or not at all, is reported by number.

Reset
~~~~~

Icarus runs the RTL in four states with the kit's SRAM models (``FUNCTIONAL``) and a model of the clock gate written by
the script, because Icarus stops on the kit's cell models. Every input is held at 0 and both clocks run at their
functional periods. ``rst_n`` and ``presetn`` are asserted from the start and released at about 220 ns. From the release to
8 µs, past the clearing of the memories, no control output may be X or Z: every ``*_tvalid``, ``*_tready`` and
``*_tlast``, ``apb_pready``, ``apb_pslverr`` and ``scan_out``. ``rx_tready``, ``tap_tready`` and ``car_tready`` must
also rise in that time, so that a design stuck in reset cannot pass.

Latency
~~~~~~~

The specification allows at most 18 cycles from an output sample to the completed FIR sum that includes it. Its cycle
table (Cycle timing of one sample) gives 15: y[n] enters the ``tx`` port register and ``delay_head_q`` at edge t + 3, and e[n + 2]
is registered in the estimate stage at edge t + 18.

``scripts/latency_check.sh`` measures the figure with Icarus on the RTL, with the same SRAM and clock gate models as
the reset check. The bench holds ``tx_tready`` high, loads tap 0 alone (0.5) through the ``TAP`` window with a swap on
a zero history, and sends received samples at the full rate: zeros, one marker that leaves as t[n] = (1024, −512) with
y[n] = (256, −128), then zeros again. Every estimate before the first one that holds y[n] is therefore zero. This is
done at loop delay 2 and 17, each after a core reset. The edges of ``clk`` are numbered, and the bench records:

* the edge on which sample n is first shown on ``tx`` (``tx_tvalid`` rises with it), and its handshake on the next edge;
* the edges on which y[n] enters ``delay_head_q`` and the operand registers of lane 0 (probed by hierarchical name);
* every load of ``estimate_real_q`` and ``estimate_imag_q`` in ``u_lane_sum``, with its value.

The first estimate that is not zero must be load n + D − 2, which is e[n + D], and must equal rnd(h[0] · y[n], 9) =
(512, −256). The check fails when it does not, when an output sample differs from the marker, or when an event is not
seen within 4,000 cycles.

The figure runs from the edge that shows the sample on ``tx`` to the edge that loads the estimate register. This is
the reference of the cycle table, and it is one cycle longer than a count from the handshake edge. At loop delay 17 the
first sum that includes y[n] is e[n + 17], which the round of sample n + 15 computes, so the sum also waits for 15 more
received samples. The check subtracts the cycles between the handshakes of samples n and n + D − 2, which the loop
delay setting asks for, and holds the rest to the bound. The specification does not say at which loop delay the target
applies. Counted in full, the figure at loop delay 17 is 195 cycles with samples 12 cycles apart, and every setting
above 2 would miss the bound by its extra sample periods. The check does not count them, because they are the delay
that the setting asks for and not pipeline stages.

The measured edges agree with the cycle table at both settings. At loop delay 2, y[n] is shown and enters
``delay_head_q`` on edge 776 (t + 3), lane 0 takes it through the bypass in phase 11 on edge 787 (t + 14), and e[n + 2] is
registered on edge 791 (t + 18). At loop delay 17, lane 0 reads it from the last stage of the delay line in phase 11 of
the round of sample n + 15, and the same four stages follow.

Clock tree
~~~~~~~~~~

``scripts/clock_report.tcl`` loads a database with both corners and the functional SDC, with clocks propagated, and
takes parasitics by what the database holds: extracted from detailed routes with the kit flow's RC rules, else from
global routes, else from placement. It reports the late rise arrival at every clock pin, grouped into lane registers,
port registers (an input port reaches the D pin, or the Q pin reaches an output port, through combinational cells),
other registers, each memory clock pin and the clock gates, with the skew over registers and memories, for each clock
and corner. For ``clk`` at the slow corner it also gives:

- the mean latency at the registers by stage, each cell's delay with the wire that it drives: the pin wire, the root,
  trunk and branch buffers of the tree, the clock gates, and the levels below them as leaves;
- the spread over the registers alone, without any register behind a useful-skew step, the tree's read register steps
  (cells named ``clk_step_*``) or the ECO's (``read_clock_*``), each of which is listed with its offset and reason;
- every clock net routed longer than twice the half-perimeter of its pins plus 100 um;
- the longest routed tap memory read into each lane, followed through buffers and inverters, and any such cell in the
  60 um band under the foot of the tap memory columns.

It fails when the mean latency exceeds 2.5 ns, when the registers less the listed ones spread over more than 0.5 ns, when
a memory clock pin, or the mean of the port registers, lies more than 0.5 ns from the mean of the lane registers at
either corner, on a detoured clock net or a lane read through the band, when a clock net of a routed design has no
route, or when a clock or one of those groups is missing. A database without routes fails as not routed. The individual
port registers are left to the sign-off clock check.

Routed design
~~~~~~~~~~~~~

The floorplan, fanout and balance checks also run on the finished database (``make check-floorplan-routed``,
``check-fanout-routed`` and ``check-balance-routed``). There the floorplan check leaves fill and antenna diodes out of
the strip utilization, and the balance check times the built tree on extracted parasitics.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - check
     - self-test input
     - self-test verdict
     - result on the current design
   * - ``make check-scan-shift``
     - a netlist in which the head of chain 0 takes ``scan_in[1]`` and the second flop of chain 7 takes
       ``scan_in[7]`` (``make check-scan-shift-selftest``)
     - chain 0 returns no copy of its pattern, chain 7 returns it after 247 shifts against 248
     - PASS on ``8_final`` of run r13, lengths 634, 635, 635, 634, 635, 635, 635 and 248
   * - ``make check-reset-x``
     - an RTL copy in which ``tx_valid_q`` loses its reset (``make check-reset-x-selftest``)
     - ``tx_tvalid`` unknown from the release on, ``rx_tready`` unknown and never ready
     - PASS on the frozen RTL (commit b3525cd), 17 control outputs known from the release at 223.70 ns to 8 us
   * - ``make check-latency``
     - a bound of 14 cycles (``make check-latency-selftest``)
     - 15 cycles against 14 at both loop delays
     - PASS with ``make check-latency`` on commit faab8f9 (RTL of ae8c606): 15 cycles at loop delay 2 and 15 at
       loop delay 17 (195 in all, of which 180 wait for samples n + 1 to n + 15), against 15 in the cycle table
   * - ``make check-clock-tree``
     - a window of 1 ps on the placed database (``make check-clock-tree-selftest``); the finished database of run r26
     - every memory clock pin and the port register mean outside the window, and "not routed"; on r26, latency 3.37 ns,
       registers spread over 1.44 ns, five detoured clock nets and 14 lane 0 reads through the foot band
     - PASS on ``8_final`` of run r32 (release 1.2, run A): latency 1.89 ns, registers less the 248 behind the read
       register steps within 0.27 ns, no clock net over the detour limit (0 of 1,017) and no lane read through the
       foot band; PASS on its ``7_route``, before the ECO. FAIL on ``8_final`` of run r29, one clock net of the ECO's
       delay chain routed 218 um for 38.9 um
