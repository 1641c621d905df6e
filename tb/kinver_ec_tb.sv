// Self-checking top-level testbench of the echo canceller.
`timescale 1ns/1ps

module kinver_ec_tb;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_SWAP         = 12'h008;
  localparam logic [11:0] ADDR_LOOP_DELAY   = 12'h00C;
  localparam logic [11:0] ADDR_GAIN         = 12'h010;
  localparam logic [11:0] ADDR_STEP         = 12'h014;
  localparam logic [11:0] ADDR_SYMBOL_LEN   = 12'h018;
  localparam logic [11:0] ADDR_SLICE        = 12'h01C;
  localparam logic [11:0] ADDR_QAM_UNIT     = 12'h020;
  localparam logic [11:0] ADDR_STATUS       = 12'h024;
  localparam logic [11:0] ADDR_ERROR        = 12'h028;
  localparam logic [11:0] ADDR_SWAP_COUNT   = 12'h02C;
  localparam logic [11:0] ADDR_SYMBOL_COUNT = 12'h030;
  localparam logic [11:0] ADDR_TAP          = 12'h800;

  localparam int STATUS_CORE_READY   = 0;
  localparam int STATUS_ACTIVE_BANK  = 1;
  localparam int STATUS_APB_OWNS     = 2;
  localparam int STATUS_UPDATE_OWNS  = 3;
  localparam int STATUS_SWAP_PENDING = 4;

  localparam int ERROR_RX_TLAST     = 0;
  localparam int ERROR_TAP_PACKET   = 1;
  localparam int ERROR_SWAP_REFUSED = 2;

  // BENCH SIZES
  localparam int MAX_TAPS      = 72;
  localparam int RX_MAX        = 16384;
  localparam int CAR_MAX       = 16384;
  localparam int BIN_MAX       = 65536;
  localparam int BEAT_MAX      = 32768;
  localparam int FILE_MAX      = 65536;
  localparam int APB_WAIT_MAX  = 4000;
  localparam logic [63:0] FILE_UNUSED = 64'hA5A5_5A5A_DEAD_BEEF;

  // PORTS
  logic        clk;
  logic        rst_n;
  logic        pclk;
  logic        presetn;

  logic [23:0] rx_tdata;
  logic        rx_tvalid;
  logic        rx_tready;
  logic        rx_tlast;

  logic [23:0] tx_tdata;
  logic        tx_tvalid;
  logic        tx_tready;
  logic        tx_tlast;

  logic [23:0] tap_tdata;
  logic        tap_tvalid;
  logic        tap_tready;
  logic        tap_tlast;

  logic [63:0] car_tdata;
  logic [1:0]  car_tuser;
  logic        car_tvalid;
  logic        car_tready;
  logic        car_tlast;

  logic [31:0] bin_tdata;
  logic        bin_tvalid;
  logic        bin_tready;
  logic        bin_tlast;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0]  apb_pstrb;
  logic [2:0]  apb_pprot;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  kinver_ec dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .rx_tdata    (rx_tdata),
    .rx_tvalid   (rx_tvalid),
    .rx_tready   (rx_tready),
    .rx_tlast    (rx_tlast),
    .tx_tdata    (tx_tdata),
    .tx_tvalid   (tx_tvalid),
    .tx_tready   (tx_tready),
    .tx_tlast    (tx_tlast),
    .tap_tdata   (tap_tdata),
    .tap_tvalid  (tap_tvalid),
    .tap_tready  (tap_tready),
    .tap_tlast   (tap_tlast),
    .car_tdata   (car_tdata),
    .car_tuser   (car_tuser),
    .car_tvalid  (car_tvalid),
    .car_tready  (car_tready),
    .car_tlast   (car_tlast),
    .bin_tdata   (bin_tdata),
    .bin_tvalid  (bin_tvalid),
    .bin_tready  (bin_tready),
    .bin_tlast   (bin_tlast),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  real clk_period_ns = 8.51;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 8.51;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // The APB clock starts 3.7 ns late so that its edges drift across the core clock.
  initial begin
    pclk = 1'b0;
    #3.7;
    forever #10.0 pclk = ~pclk;
  end

  int unsigned cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // RESULTS
  int    error_count = 0;
  int    error_printed = 0;
  string test_name = "";

  bit    finished = 1'b0;

  task automatic fail(input string reason);
    if (finished)
      return;
    finished = 1'b1;
    $display("BENCH FAIL %s: %s (at %0t, cycle %0d)", test_name, reason, $time, cycle);
    $finish;
  endtask

  task automatic report_error(input string text);
    if (finished)
      return;
    error_count++;
    if (error_printed < 40) begin
      $display("ERROR %s (at %0t, cycle %0d)", text, $time, cycle);
      error_printed++;
    end
  endtask

  task automatic check_value(input string what, input longint expected, input longint actual);
    if (expected != actual)
      report_error($sformatf("%s: expected 0x%0h, actual 0x%0h", what, expected, actual));
  endtask

  // ARITHMETIC OF THE SPECIFICATION
  function automatic longint rnd(input longint value, input int shift);
    longint half;
    if (shift == 0)
      return value;
    half = longint'(1) <<< (shift - 1);
    if (value >= 0)
      return (value + half) >>> shift;
    return -((-value + half) >>> shift);
  endfunction

  function automatic longint sat(input longint value, input int width);
    longint high;
    longint low;
    high = (longint'(1) <<< (width - 1)) - 1;
    low = -(longint'(1) <<< (width - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic longint field12(input logic [23:0] word, input bit upper);
    logic [11:0] bits;
    bits = upper ? word[23:12] : word[11:0];
    return longint'($signed(bits));
  endfunction

  function automatic logic [23:0] pack12(input longint value_i, input longint value_q);
    logic [11:0] bits_i;
    logic [11:0] bits_q;
    bits_i = value_i[11:0];
    bits_q = value_q[11:0];
    return {bits_q, bits_i};
  endfunction

  function automatic logic [23:0] updated_tap(input logic [23:0] tap, input logic [23:0] residual, input int step);
    return pack12(sat(field12(tap, 0) + rnd(field12(residual, 0), step), 12),
                  sat(field12(tap, 1) + rnd(field12(residual, 1), step), 12));
  endfunction

  function automatic logic [31:0] tap_register(input logic [23:0] tap);
    return {4'b0, tap[23:12], 4'b0, tap[11:0]};
  endfunction

  // CONFIGURATION AS THE BENCH BELIEVES IT
  int taps = MAX_TAPS;
  int lanes = 6;

  bit          cfg_enable = 1'b0;
  int          cfg_delay = 2;
  int          cfg_gain = 'h400;
  int          cfg_step = 4;
  int          cfg_symbol_len = 'h2800;

  // Samples that meet a configuration change in flight may use either value.
  bit          alt_valid = 1'b0;
  bit          alt_enable = 1'b0;
  int          alt_delay = 2;
  int          alt_gain = 'h400;

  // RECEIVED SAMPLE DRIVER
  logic [24:0] rx_word [RX_MAX];
  int          rx_loaded = 0;
  int          rx_index = 0;
  int          rx_stop_at = RX_MAX;
  bit          rx_run = 1'b0;
  int          rx_gap_percent = 0;
  int          rx_generated_position = 0;

  // accepted samples since the last core reset
  int          accepted = 0;
  logic [23:0] sample_x [RX_MAX];
  bit          sample_last [RX_MAX];
  bit          sample_first [RX_MAX];
  int unsigned sample_edge [RX_MAX];
  bit          sample_enable [RX_MAX];
  int          sample_delay [RX_MAX];
  int          sample_gain [RX_MAX];
  bit          sample_alt [RX_MAX];
  bit          sample_alt_enable [RX_MAX];
  int          sample_alt_delay [RX_MAX];
  int          sample_alt_gain [RX_MAX];

  bit          symbol_synced = 1'b0;
  int          symbol_position = 0;
  int          rx_tlast_mismatches = 0;

  always @(posedge clk) begin
    if (rx_tvalid && rx_tready) begin
      if (accepted >= RX_MAX)
        fail("received sample record overflow");

      // A SYMBOL_LEN lowered to the count or below it wraps the count at this sample.
      if (symbol_position >= cfg_symbol_len)
        symbol_position = 0;

      sample_x[accepted] = rx_tdata;
      sample_last[accepted] = rx_tlast;
      sample_first[accepted] = symbol_synced && symbol_position == 0;
      sample_edge[accepted] = cycle;
      sample_enable[accepted] = cfg_enable;
      sample_delay[accepted] = cfg_delay;
      sample_gain[accepted] = cfg_gain;
      sample_alt[accepted] = alt_valid && (alt_enable != cfg_enable || alt_delay != cfg_delay || alt_gain != cfg_gain);
      sample_alt_enable[accepted] = alt_enable;
      sample_alt_delay[accepted] = alt_delay;
      sample_alt_gain[accepted] = alt_gain;
      accepted++;

      if (rx_tlast) begin
        if (symbol_synced && symbol_position != cfg_symbol_len - 1)
          rx_tlast_mismatches++;
        symbol_synced = 1'b1;
        symbol_position = 0;
      end else if (symbol_synced) begin
        symbol_position++;
      end

      rx_index++;
    end

    if (!rx_tvalid || rx_tready) begin
      if (rx_run && rx_index < rx_loaded && rx_index < rx_stop_at && $urandom_range(99) >= rx_gap_percent) begin
        rx_tvalid <= 1'b1;
        rx_tdata <= rx_word[rx_index][23:0];
        rx_tlast <= rx_word[rx_index][24];
      end else begin
        rx_tvalid <= 1'b0;
      end
    end
  end

  task automatic rx_push(input logic [23:0] data, input bit last);
    if (rx_loaded >= RX_MAX)
      fail("received sample buffer overflow");
    rx_word[rx_loaded] = {last, data};
    rx_loaded++;
  endtask

  // Pushes whole-symbol traffic: tlast falls every cfg_symbol_len generated samples.
  task automatic rx_push_generated(input int count, input int amplitude);
    longint value_i;
    longint value_q;
    bit last;
    for (int i = 0; i < count; i++) begin
      value_i = 0;
      value_q = 0;
      if (amplitude > 0) begin
        value_i = longint'($urandom_range(2 * amplitude)) - longint'(amplitude);
        value_q = longint'($urandom_range(2 * amplitude)) - longint'(amplitude);
      end
      last = rx_generated_position == cfg_symbol_len - 1;
      rx_push(pack12(value_i, value_q), last);
      rx_generated_position = last ? 0 : rx_generated_position + 1;
    end
  endtask

  task automatic rx_wait_accepted(input int count, input int cycle_limit);
    int start;
    start = cycle;
    while (accepted < count) begin
      @(posedge clk);
      if (cycle - start > cycle_limit)
        fail($sformatf("only %0d of %0d received samples accepted", accepted, count));
    end
  endtask


  // OUTPUT SAMPLE MONITOR AND REFERENCE
  int          tx_received = 0;
  int          tx_ready_percent = 100;
  int          tx_stall_cycles = 0;
  bit          tx_check_reference = 1'b1;
  logic [23:0] history [RX_MAX];
  logic [23:0] taps_now [MAX_TAPS];
  logic [23:0] taps_next [MAX_TAPS];
  bit          next_valid = 1'b0;
  bit          switch_open = 1'b0;
  int          swaps_seen = 0;
  int          swap_sample = -1;

  bit          file_check = 1'b0;
  int          file_base = 0;
  int          file_count = 0;
  logic [24:0] file_expect [RX_MAX];

  bit          latency_check = 1'b0;
  int          latency_value = -1;
  int          latency_samples = 0;
  int          outstanding_peak = 0;

  bit          tx_held = 1'b0;
  logic [24:0] tx_held_word = '0;
  bit          tx_seen_valid = 1'b0;
  bit          tx_previous_handshake = 1'b0;

  // Samples met by presetn may carry the old or the default configuration. Such a sample stays open until an
  // output decides it, and meanwhile the reference tries both choices for every open sample it reads.
  localparam int OPEN_MAX = 4;

  int          open_sample [OPEN_MAX];
  int          open_count = 0;

  function automatic bit open_choice(input int j, input int choice);
    for (int i = 0; i < open_count; i++)
      if (open_sample[i] == j)
        return choice[i];
    return 1'b0;
  endfunction

  // Lane 0 takes its window from the loop delay line, and the lane history shifts that output along. Tap k of the
  // estimate e[n] therefore reads the delay line output of the round after sample n - 2 - k, which is
  // y[n - k - D], with D captured at the handshake of sample n - 2 - k. A change of LOOP_DELAY so reaches the taps
  // one sample at a time.
  function automatic logic [23:0] reference_output(input int n, input bit use_next, input int choice);
    longint sum_i;
    longint sum_q;
    longint tap_i;
    longint tap_q;
    longint past_i;
    longint past_q;
    longint estimate_i;
    longint estimate_q;
    int gain;
    int delay;
    bit enable;
    int j;
    int m;
    logic [23:0] tap;
    enable = open_choice(n, choice) ? sample_alt_enable[n] : sample_enable[n];
    gain = open_choice(n, choice) ? sample_alt_gain[n] : sample_gain[n];
    sum_i = 0;
    sum_q = 0;
    for (int k = 0; k < taps; k++) begin
      j = n - 2 - k;
      if (j < 0)
        break;
      delay = open_choice(j, choice) ? sample_alt_delay[j] : sample_delay[j];
      m = n - k - delay;
      if (m >= 0) begin
        tap = use_next ? taps_next[k] : taps_now[k];
        tap_i = field12(tap, 0);
        tap_q = field12(tap, 1);
        past_i = longint'($signed(history[m][9:0]));
        past_q = longint'($signed(history[m][21:12]));
        sum_i += tap_i * past_i - tap_q * past_q;
        sum_q += tap_i * past_q + tap_q * past_i;
      end
    end
    estimate_i = enable ? sat(rnd(sum_i, 9), 13) : 0;
    estimate_q = enable ? sat(rnd(sum_q, 9), 13) : 0;
    return pack12(sat(rnd((field12(sample_x[n], 0) - estimate_i) * gain, 10), 12),
                  sat(rnd((field12(sample_x[n], 1) - estimate_q) * gain, 10), 12));
  endfunction

  // Settles every open sample on which all matching choices agree.
  task automatic settle_open(input int agree_set, input int agree_clear);
    int j;
    for (int i = 0; i < open_count; i++) begin
      j = open_sample[i];
      if (agree_set[i]) begin
        sample_enable[j] = sample_alt_enable[j];
        sample_delay[j] = sample_alt_delay[j];
        sample_gain[j] = sample_alt_gain[j];
        sample_alt[j] = 1'b0;
      end else if (agree_clear[i]) begin
        sample_alt[j] = 1'b0;
      end
    end
  endtask

  task automatic check_output(input logic [23:0] data, input bit last);
    int n;
    int j;
    bit match_now;
    bit match_next;
    int now_set;
    int now_clear;
    int next_set;
    int next_clear;
    logic [23:0] expect_now;
    logic [23:0] expect_next;
    n = tx_received;
    if (n >= accepted) begin
      report_error($sformatf("output sample %0d has no accepted received sample", n));
      return;
    end

    if (last != sample_last[n])
      report_error($sformatf("tx_tlast of sample %0d: expected %0d, actual %0d", n, sample_last[n], last));

    if (file_check && n >= file_base && n < file_base + file_count) begin
      if ({last, data} != file_expect[n - file_base])
        report_error($sformatf("output sample %0d of the case: expected 0x%07h, actual 0x%07h", n - file_base,
                               file_expect[n - file_base], {last, data}));
    end

    if (tx_check_reference) begin
      // open samples that this output reads
      open_count = 0;
      for (int k = -2; k < taps; k++) begin
        j = n - 2 - k;
        if (j >= 0 && sample_alt[j]) begin
          if (open_count >= OPEN_MAX)
            fail($sformatf("output sample %0d reads more than %0d samples met by presetn", n, OPEN_MAX));
          open_sample[open_count] = j;
          open_count++;
        end
      end

      // every choice against both tap sets
      match_now = 1'b0;
      match_next = 1'b0;
      now_set = -1;
      now_clear = -1;
      next_set = -1;
      next_clear = -1;
      for (int choice = 0; choice < (1 << open_count); choice++) begin
        if (data == reference_output(n, 1'b0, choice)) begin
          match_now = 1'b1;
          now_set &= choice;
          now_clear &= ~choice;
        end
        if (next_valid && data == reference_output(n, 1'b1, choice)) begin
          match_next = 1'b1;
          next_set &= choice;
          next_clear &= ~choice;
        end
      end
      expect_now = reference_output(n, 1'b0, 0);
      expect_next = next_valid ? reference_output(n, 1'b1, 0) : expect_now;
      if (sample_first[n])
        switch_open = next_valid;

      if (match_now && match_next) begin
        settle_open(now_set & next_set, now_clear & next_clear);
      end else if (match_next) begin
        if (switch_open) begin
          for (int k = 0; k < MAX_TAPS; k++)
            taps_now[k] = taps_next[k];
          next_valid = 1'b0;
          switch_open = 1'b0;
          swaps_seen++;
          swap_sample = n;
          settle_open(next_set, next_clear);
          $display("new taps in use from output sample %0d (at %0t)", n, $time);
        end else begin
          report_error($sformatf("sample %0d uses the new taps away from a symbol boundary: 0x%06h", n, data));
        end
      end else if (match_now) begin
        switch_open = 1'b0;
        settle_open(now_set, now_clear);
      end else if (next_valid) begin
        report_error($sformatf("output sample %0d: expected 0x%06h (taps in use) or 0x%06h (next taps), actual 0x%06h",
                               n, expect_now, expect_next, data));
      end else begin
        report_error($sformatf("output sample %0d: expected 0x%06h, actual 0x%06h", n, expect_now, data));
      end
    end

    history[n] = {2'b0, 10'(sat(rnd(field12(data, 1), 2), 10)), 2'b0, 10'(sat(rnd(field12(data, 0), 2), 10))};
  endtask

  // Outputs are not judged until the reset has acted, since a netlist may start from random state.
  bit monitors_on = 1'b0;

  always @(posedge clk) begin
    if (tx_held && !(tx_tvalid && {tx_tlast, tx_tdata} == tx_held_word))
      report_error($sformatf("tx changed before its handshake: held 0x%07h, now valid %0d 0x%07h", tx_held_word,
                             tx_tvalid, {tx_tlast, tx_tdata}));
    tx_held = tx_tvalid && !tx_tready && rst_n && monitors_on;
    tx_held_word = {tx_tlast, tx_tdata};

    if (tx_tvalid && latency_check && (!tx_seen_valid || tx_previous_handshake)) begin
      if (tx_received < accepted) begin
        if (latency_value < 0)
          latency_value = cycle - 1 - sample_edge[tx_received];
        else if (latency_value != cycle - 1 - sample_edge[tx_received])
          report_error($sformatf("latency of sample %0d is %0d cycles, earlier samples had %0d", tx_received,
                                 cycle - 1 - sample_edge[tx_received], latency_value));
        latency_samples++;
      end
    end
    tx_seen_valid = tx_tvalid;
    tx_previous_handshake = tx_tvalid && tx_tready;

    if (tx_tvalid && tx_tready && monitors_on) begin
      check_output(tx_tdata, tx_tlast);
      tx_received++;
    end

    if (accepted - tx_received > outstanding_peak)
      outstanding_peak = accepted - tx_received;

    if (tx_stall_cycles > 0) begin
      tx_tready <= 1'b0;
      tx_stall_cycles--;
    end else begin
      tx_tready <= $urandom_range(99) < tx_ready_percent;
    end
  end

  task automatic rx_drain(input int cycle_limit);
    int start;
    start = cycle;
    while (rx_index < rx_loaded || tx_received < accepted) begin
      @(posedge clk);
      if (cycle - start > cycle_limit)
        fail($sformatf("stream stuck: %0d of %0d samples sent, %0d of %0d outputs", rx_index, rx_loaded,
                       tx_received, accepted));
    end
  endtask


  task automatic expect_swap(input logic [23:0] set [MAX_TAPS]);
    for (int k = 0; k < MAX_TAPS; k++)
      taps_next[k] = set[k];
    next_valid = 1'b1;
  endtask

  task automatic wait_swap_seen(input int count, input int cycle_limit);
    int start;
    start = cycle;
    while (swaps_seen < count) begin
      @(posedge clk);
      if (cycle - start > cycle_limit)
        fail($sformatf("the outputs never showed swap %0d of the tap banks", count));
    end
  endtask

  // TAP STREAM DRIVER
  logic [24:0] beat_word [BEAT_MAX];
  int          beat_loaded = 0;
  int          beat_index = 0;
  int          beat_stop_at = BEAT_MAX;
  bit          beat_run = 1'b0;
  int          beat_gap_percent = 0;

  always @(posedge clk) begin
    if (tap_tvalid && tap_tready) begin
      beat_index++;
    end
    if (!tap_tvalid || tap_tready) begin
      if (beat_run && beat_index < beat_loaded && beat_index < beat_stop_at && $urandom_range(99) >= beat_gap_percent) begin
        tap_tvalid <= 1'b1;
        tap_tdata <= beat_word[beat_index][23:0];
        tap_tlast <= beat_word[beat_index][24];
      end else begin
        tap_tvalid <= 1'b0;
      end
    end
  end

  int unsigned tap_last_edge = 0;

  always @(posedge clk)
    if (tap_tvalid && tap_tready && tap_tlast)
      tap_last_edge = cycle;

  task automatic beat_push(input logic [23:0] data, input bit last);
    if (beat_loaded >= BEAT_MAX)
      fail("tap beat buffer overflow");
    beat_word[beat_loaded] = {last, data};
    beat_loaded++;
  endtask

  task automatic beat_wait(input int count, input int cycle_limit);
    int start;
    start = cycle;
    while (beat_index < count) begin
      @(posedge clk);
      if (cycle - start > cycle_limit)
        fail($sformatf("only %0d of %0d tap beats accepted", beat_index, count));
    end
  endtask

  // CARRIER DRIVER
  logic [66:0] car_word [CAR_MAX];
  int          car_loaded = 0;
  int          car_index = 0;
  int          car_stop_at = CAR_MAX;
  bit          car_run = 1'b0;
  int          car_gap_percent = 0;
  int unsigned car_edge [CAR_MAX];

  always @(posedge clk) begin
    if (car_tvalid && car_tready) begin
      car_edge[car_index] = cycle;
      car_index++;
    end
    if (!car_tvalid || car_tready) begin
      if (car_run && car_index < car_loaded && car_index < car_stop_at && $urandom_range(99) >= car_gap_percent) begin
        car_tvalid <= 1'b1;
        car_tdata <= car_word[car_index][63:0];
        car_tuser <= car_word[car_index][65:64];
        car_tlast <= car_word[car_index][66];
      end else begin
        car_tvalid <= 1'b0;
      end
    end
  end

  task automatic car_push(input logic [63:0] data, input logic [2:0] flags);
    if (car_loaded >= CAR_MAX)
      fail("carrier buffer overflow");
    car_word[car_loaded] = {flags[2], flags[1:0], data};
    car_loaded++;
  endtask

  // BIN MONITOR
  logic [31:0] bin_expect [BIN_MAX];
  bit          bin_any [BIN_MAX];
  int          bin_expected = 0;
  int          bin_received = 0;
  bit          bin_check = 1'b0;
  int          bin_ready_percent = 100;
  int          bin_stall_cycles = 0;
  bit          bin_held = 1'b0;
  logic [32:0] bin_held_word = '0;

  always @(posedge clk) begin
    if (bin_held && !(bin_tvalid && {bin_tlast, bin_tdata} == bin_held_word))
      report_error($sformatf("bin changed before its handshake: held 0x%09h, now valid %0d 0x%09h", bin_held_word,
                             bin_tvalid, {bin_tlast, bin_tdata}));
    bin_held = bin_tvalid && !bin_tready && rst_n && monitors_on;
    bin_held_word = {bin_tlast, bin_tdata};

    if (bin_tvalid && bin_tready && monitors_on) begin
      if (bin_check) begin
        if (bin_received >= bin_expected)
          report_error($sformatf("unexpected bin 0x%08h after %0d expected bins", bin_tdata, bin_expected));
        else if (!bin_any[bin_received] && bin_tdata != bin_expect[bin_received])
          report_error($sformatf("bin %0d of packet %0d: expected 0x%08h, actual 0x%08h", bin_received % 512,
                                 bin_received / 512, bin_expect[bin_received], bin_tdata));
        if (bin_tlast != (bin_received % 512 == 511))
          report_error($sformatf("bin_tlast %0d on bin %0d of a packet", bin_tlast, bin_received % 512));
      end
      bin_received++;
    end

    if (bin_stall_cycles > 0) begin
      bin_tready <= 1'b0;
      bin_stall_cycles--;
    end else begin
      bin_tready <= $urandom_range(99) < bin_ready_percent;
    end
  end

  task automatic bin_wait(input int count, input int cycle_limit);
    int start;
    start = cycle;
    while (bin_received < count) begin
      @(posedge clk);
      if (cycle - start > cycle_limit)
        fail($sformatf("only %0d of %0d bins arrived", bin_received, count));
    end
  endtask

  task automatic reference_reset();
    accepted = 0;
    tx_received = 0;
    symbol_synced = 1'b0;
    symbol_position = 0;
    for (int k = 0; k < MAX_TAPS; k++) begin
      taps_now[k] = '0;
      taps_next[k] = '0;
    end
    next_valid = 1'b0;
    switch_open = 1'b0;
    file_check = 1'b0;
    tx_held = 1'b0;
    bin_held = 1'b0;
    tx_seen_valid = 1'b0;
    tx_previous_handshake = 1'b0;
  endtask

  // APB MASTER
  bit      apb_busy = 1'b0;
  realtime apb_start_time = 0;
  realtime pclk_fall_time = 0;

  always @(negedge pclk)
    pclk_fall_time = $realtime;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] read_data, output bit slave_error);
    int waited;
    if (apb_busy)
      fail("two APB accesses at once in the bench");
    apb_busy = 1'b1;

    // drive on the falling edge so that the slave samples settled inputs
    @(negedge pclk);
    apb_start_time = $realtime;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    // Reads drive the data bus as well, because APB leaves its value free then.
    apb_pwdata = data;
    apb_pstrb = write ? strobe : 4'h0;
    @(negedge pclk);
    apb_penable = 1'b1;

    waited = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready)
        break;
      waited++;
      if (waited > APB_WAIT_MAX)
        fail($sformatf("APB %s of 0x%03h never ended", write ? "write" : "read", address));
    end
    read_data = apb_prdata;
    slave_error = apb_pslverr;

    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_busy = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit slave_error;
    apb_access(1'b1, address, data, 4'hF, unused, slave_error);
    if (slave_error)
      report_error($sformatf("APB write of 0x%08h to 0x%03h ended with PSLVERR", data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit slave_error;
    apb_access(1'b0, address, 32'h0, 4'h0, data, slave_error);
    if (slave_error)
      report_error($sformatf("APB read of 0x%03h ended with PSLVERR", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (expected & mask))
      report_error($sformatf("%s: register 0x%03h expected 0x%08h, actual 0x%08h (mask 0x%08h)", what, address,
                             expected, data, mask));
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address, input logic [31:0] data,
                                  input logic [3:0] strobe, input string what);
    logic [31:0] read_data;
    bit slave_error;
    apb_access(write, address, data, strobe, read_data, slave_error);
    if (!slave_error)
      report_error($sformatf("%s: PSLVERR expected", what));
    if (!write && read_data != 0)
      report_error($sformatf("%s: read with PSLVERR returned 0x%08h", what, read_data));
  endtask

  task automatic wait_status(input int bit_index, input bit value, input int pclk_limit, input string what);
    logic [31:0] data;
    bit slave_error;
    for (int i = 0; i < pclk_limit; i += 4) begin
      apb_access(1'b0, ADDR_STATUS, 32'h0, 4'h0, data, slave_error);
      if (data[bit_index] == value && !slave_error)
        return;
    end
    fail($sformatf("STATUS bit %0d never became %0d (%s)", bit_index, value, what));
  endtask

  task automatic wait_error_bit(input int bit_index, input int pclk_limit, input string what);
    logic [31:0] data;
    for (int i = 0; i < pclk_limit; i += 4) begin
      apb_read(ADDR_ERROR, data);
      if (data[bit_index])
        return;
    end
    report_error($sformatf("ERROR bit %0d was never set (%s)", bit_index, what));
  endtask

  task automatic clear_errors();
    apb_write(ADDR_ERROR, 32'h7);
  endtask

  // The copy into the core takes about 10 pclk cycles, so 40 is a safe margin.
  task automatic settle_config();
    repeat (40) @(posedge pclk);
  endtask

  // Received samples pause while the registers change, because each write is copied on its own and a sample
  // could meet a mix of old and new values.
  task automatic rx_pause();
    rx_run = 1'b0;
    while (rx_tvalid)
      @(posedge clk);
    @(posedge clk);
  endtask

  task automatic configure(input bit enable, input bit update, input int delay, input int gain, input int step,
                           input int symbol_len);
    bit was_running;
    was_running = rx_run;
    rx_pause();
    apb_write(ADDR_LOOP_DELAY, delay);
    apb_write(ADDR_GAIN, gain);
    apb_write(ADDR_STEP, step);
    apb_write(ADDR_SYMBOL_LEN, symbol_len);
    apb_write(ADDR_CTRL, {30'b0, update, enable});
    cfg_enable = enable;
    cfg_delay = delay;
    cfg_gain = gain;
    cfg_step = step;
    cfg_symbol_len = symbol_len;
    settle_config();
    rx_run = was_running;
  endtask

  task automatic write_taps(input logic [23:0] set [MAX_TAPS]);
    for (int k = 0; k < taps; k++)
      apb_write(ADDR_TAP + 12'(4 * k), tap_register(set[k]));
  endtask

  task automatic read_taps(input logic [23:0] set [MAX_TAPS], input string what);
    logic [31:0] data;
    for (int k = 0; k < taps; k++) begin
      apb_read(ADDR_TAP + 12'(4 * k), data);
      if (data != tap_register(set[k]))
        report_error($sformatf("%s: TAP[%0d] expected 0x%08h, actual 0x%08h", what, k, tap_register(set[k]), data));
    end
  endtask

  // RESETS
  task automatic core_reset_assert();
    @(negedge clk);
    #(clk_period_ns / 4.0);
    rst_n = 1'b0;
    reference_reset();
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse();
    core_reset_assert();
    repeat (6) @(posedge clk);
    core_reset_release();
    wait_status(STATUS_CORE_READY, 1'b1, 2000, "core ready after rst_n");
  endtask

  task automatic streams_idle();
    rx_run = 1'b0;
    car_run = 1'b0;
    beat_run = 1'b0;
    repeat (4) @(posedge clk);
  endtask

  task automatic clear_streams();
    streams_idle();
    rx_loaded = 0;
    rx_index = 0;
    rx_stop_at = RX_MAX;
    rx_generated_position = 0;
    beat_loaded = 0;
    beat_index = 0;
    beat_stop_at = BEAT_MAX;
    car_loaded = 0;
    car_index = 0;
    car_stop_at = CAR_MAX;
    bin_expected = 0;
    bin_received = 0;
    bin_check = 1'b0;
  endtask

  // Fresh start for a case: streams empty, core reset, history and banks at zero.
  task automatic fresh_core();
    clear_streams();
    core_reset_pulse();
    clear_errors();
  endtask

  // A swap needs a symbol boundary, so zero samples carry it: one with rx_tlast synchronizes the count if needed,
  // and the rest run to the end of the next whole symbol. On a zero history they give zero outputs, so the history
  // stays as a reset leaves it.
  task automatic install_taps(input logic [23:0] set [MAX_TAPS]);
    logic [31:0] count;
    logic [31:0] count_after;
    apb_read(ADDR_SWAP_COUNT, count);
    write_taps(set);
    expect_swap(set);
    apb_write(ADDR_SWAP, 32'h1);
    if (!symbol_synced) begin
      rx_push(24'h0, 1'b1);
      rx_generated_position = 0;
    end
    rx_push_generated(2 * cfg_symbol_len - rx_generated_position, 0);
    rx_run = 1'b1;
    rx_drain(50 * cfg_symbol_len + 2000);
    repeat (20) @(posedge pclk);
    apb_read(ADDR_SWAP_COUNT, count_after);
    if (count_after[15:0] != count[15:0] + 16'd1)
      fail($sformatf("tap swap not carried out: SWAP_COUNT %0d then %0d", count[15:0], count_after[15:0]));
    if (next_valid) begin
      for (int k = 0; k < MAX_TAPS; k++)
        taps_now[k] = taps_next[k];
      next_valid = 1'b0;
      swaps_seen++;
    end
  endtask

  function automatic logic [23:0] random_tap(input int amplitude);
    return pack12(longint'($urandom_range(2 * amplitude)) - longint'(amplitude),
                  longint'($urandom_range(2 * amplitude)) - longint'(amplitude));
  endfunction

  // CASE FILES
  logic [63:0] file_word [FILE_MAX];
  int          file_words = 0;

  task automatic load_case(input string path, input logic [63:0] magic);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("case file %s is missing", path));
    $fclose(handle);
    for (int i = 0; i < FILE_MAX; i++)
      file_word[i] = FILE_UNUSED;
    $readmemh(path, file_word);
    file_words = 0;
    while (file_words < FILE_MAX && file_word[file_words] != FILE_UNUSED)
      file_words++;
    if (file_words == 0 || file_word[0] != magic)
      fail($sformatf("case file %s does not start with 0x%08h", path, magic));
  endtask

  // CANCELLATION CASES
  task automatic run_cancel_case(input string name);
    int delay;
    int gain;
    bit enable;
    int case_taps;
    int samples;
    int switch_index;
    int header;
    int first_last;
    int second_last;
    int symbol_len;
    int set_one;
    int set_two;
    int input_base;
    int output_base;
    int rx_base;
    int errors_before;
    bit set_is_zero;
    logic [23:0] set [MAX_TAPS];

    errors_before = error_count;
    load_case({"tests/cases/", name, ".hex"}, 64'h4341_4E43);
    delay = int'(file_word[1]);
    gain = int'(file_word[2]);
    enable = file_word[3][0];
    case_taps = int'(file_word[4]);
    samples = int'(file_word[5]);
    switch_index = int'(file_word[6]);
    header = file_words - 2 * case_taps - 2 * samples;
    if (header != 7 && header != 8)
      fail($sformatf("%s holds %0d words, which does not fit %0d taps and %0d samples", name, file_words, case_taps,
                     samples));
    if (case_taps != taps)
      fail($sformatf("%s is written for %0d taps, the design has %0d", name, case_taps, taps));
    set_one = header;
    set_two = header + case_taps;
    input_base = header + 2 * case_taps;
    output_base = input_base + samples;

    first_last = -1;
    second_last = -1;
    for (int i = 0; i < samples; i++)
      if (file_word[input_base + i][24]) begin
        if (first_last < 0)
          first_last = i;
        else if (second_last < 0)
          second_last = i;
      end
    if (header == 8)
      symbol_len = int'(file_word[7]);
    else if (second_last > 0)
      symbol_len = second_last - first_last;
    else if (first_last >= 0)
      symbol_len = first_last + 1;
    else
      symbol_len = 16;
    if (symbol_len < 4)
      symbol_len = 4;

    fresh_core();
    configure(enable, 1'b0, delay, gain, 4, symbol_len);

    // A zero first set is already in place after the reset, so the case then starts on a fresh history.
    set_is_zero = 1'b1;
    for (int k = 0; k < MAX_TAPS; k++) begin
      set[k] = k < case_taps ? file_word[set_one + k][23:0] : 24'h0;
      if (set[k] != 0)
        set_is_zero = 1'b0;
    end
    if (!set_is_zero)
      install_taps(set);

    rx_base = rx_loaded;
    file_base = accepted;
    file_count = samples;
    for (int i = 0; i < samples; i++) begin
      file_expect[i] = file_word[output_base + i][24:0];
      rx_push(file_word[input_base + i][23:0], file_word[input_base + i][24]);
    end
    file_check = 1'b1;

    if (switch_index < samples) begin
      // The second set waits in the shadow bank, and the swap request goes out after the decision for the previous
      // boundary. The stream pauses before sample W - 2 until the request has been answered, so that samples W - 2,
      // W - 1 and W still run 12 cycles apart.
      for (int k = 0; k < MAX_TAPS; k++)
        set[k] = k < case_taps ? file_word[set_two + k][23:0] : 24'h0;
      write_taps(set);
      rx_stop_at = rx_base + switch_index - 2;
      rx_run = 1'b1;
      rx_wait_accepted(file_base + (switch_index > symbol_len ? switch_index - symbol_len : 0), 20 * samples + 2000);
      expect_swap(set);
      apb_write(ADDR_SWAP, 32'h1);
      if (accepted > file_base + switch_index - 2)
        fail("the swap request was answered after its boundary had passed");
      rx_stop_at = RX_MAX;
    end

    rx_run = 1'b1;
    rx_drain(40 * samples + 4000);
    file_check = 1'b0;
    $display("case %s: %0d samples, D %0d, %0d errors", name, samples, delay, error_count - errors_before);
  endtask

  // ESTIMATION CASES
  int case_carriers = 0;
  int case_packets = 0;
  int case_discard = 0;

  task automatic load_bins_case(input string name);
    int header;
    load_case({"tests/cases/", name, ".hex"}, 64'h4249_4E53);
    case_carriers = int'(file_word[4]);
    case_packets = int'(file_word[5]);
    header = file_words - 2 * case_carriers - 512 * case_packets;
    if (header != 6)
      fail($sformatf("%s holds %0d words, which does not fit %0d carriers and %0d packets", name, file_words,
                     case_carriers, case_packets));
    case_discard = -1;
    for (int i = 0; i < case_carriers; i++)
      if (case_discard < 0 && file_word[6 + case_carriers + i][2])
        case_discard = i + 1;
    if (case_discard < 0)
      fail($sformatf("%s has no car_tlast", name));
  endtask

  task automatic configure_slice();
    apb_write(ADDR_SLICE, {25'b0, 3'(file_word[2]), 2'b0, 2'(file_word[1])});
    apb_write(ADDR_QAM_UNIT, {16'b0, 16'(file_word[3])});
    settle_config();
  endtask

  task automatic push_carriers(input int first, input int last);
    for (int i = first; i < last; i++)
      car_push(file_word[6 + i], file_word[6 + case_carriers + i][2:0]);
  endtask

  task automatic push_expected_bins();
    for (int i = 0; i < 512 * case_packets; i++) begin
      if (bin_expected >= BIN_MAX)
        fail("bin expectation overflow");
      bin_expect[bin_expected] = file_word[6 + 2 * case_carriers + i][31:0];
      bin_any[bin_expected] = 1'b0;
      bin_expected++;
    end
  endtask

  task automatic run_bins_case(input string name, input int ready_percent, input int long_stall);
    int errors_before;
    logic [31:0] data;
    errors_before = error_count;
    load_bins_case(name);
    fresh_core();
    configure_slice();
    bin_ready_percent = ready_percent;
    push_carriers(0, case_carriers);
    push_expected_bins();
    bin_check = 1'b1;
    car_run = 1'b1;
    if (long_stall > 0) begin
      wait (bin_received >= 300);
      bin_stall_cycles = long_stall;
    end
    bin_wait(bin_expected, 200 * case_carriers + 4000 * case_packets + 4000 + long_stall);
    repeat (1200) @(posedge clk);
    if (car_index != car_loaded)
      report_error($sformatf("%s: %0d of %0d carriers accepted", name, car_index, car_loaded));
    if (bin_received != bin_expected)
      report_error($sformatf("%s: %0d bins, expected %0d", name, bin_received, bin_expected));
    apb_expect(ADDR_SYMBOL_COUNT, case_packets, 32'hFFFF, {name, " SYMBOL_COUNT"});
    bin_ready_percent = 100;
    $display("case %s: %0d carriers, %0d packets, %0d errors", name, case_carriers, case_packets,
             error_count - errors_before);
  endtask

  // UPDATE CASES
  logic [23:0] update_active [MAX_TAPS];
  logic [23:0] update_result [MAX_TAPS];
  int          update_delay = 0;
  int          update_step = 0;
  int          update_beats = 0;
  int          update_beat_base = 0;

  task automatic load_update_case(input string name);
    int case_taps;
    load_case({"tests/cases/", name, ".hex"}, 64'h5550_4454);
    update_delay = int'(file_word[1]);
    update_step = int'(file_word[2]);
    case_taps = int'(file_word[3]);
    update_beats = int'(file_word[4]);
    if (file_words != 5 + 2 * case_taps + update_beats)
      fail($sformatf("%s holds %0d words, which does not fit %0d taps and %0d beats", name, file_words, case_taps,
                     update_beats));
    if (case_taps != taps)
      fail($sformatf("%s is written for %0d taps, the design has %0d", name, case_taps, taps));
    update_beat_base = 5 + case_taps;
    for (int k = 0; k < MAX_TAPS; k++) begin
      update_active[k] = k < taps ? file_word[5 + k][23:0] : 24'h0;
      update_result[k] = k < taps ? file_word[5 + case_taps + update_beats + k][23:0] : 24'h0;
    end
  endtask

  task automatic push_update_packet();
    for (int i = 0; i < update_beats; i++)
      beat_push(file_word[update_beat_base + i][23:0], file_word[update_beat_base + i][24]);
  endtask

  // Computes the good packet's result from the bench's own taps in use.
  task automatic expect_update_of_packet(input int first_beat);
    logic [23:0] set [MAX_TAPS];
    for (int k = 0; k < MAX_TAPS; k++)
      set[k] = k < taps ? updated_tap(taps_now[k], beat_word[first_beat + cfg_delay + k][23:0], cfg_step)
                        : 24'h0;
    expect_swap(set);
  endtask

  task automatic run_update_case(input string name);
    int errors_before;
    logic [31:0] count;
    logic [31:0] data;
    bit good;
    errors_before = error_count;
    load_update_case(name);
    good = update_beats == 512;
    fresh_core();
    configure(1'b1, 1'b1, update_delay, 'h400, update_step, 16);
    install_taps(update_active);
    read_taps(update_active, {name, " shadow after the first swap"});

    apb_read(ADDR_SWAP_COUNT, count);
    push_update_packet();
    if (good)
      expect_swap(update_result);
    beat_run = 1'b1;
    if (!good) begin
      beat_wait(update_beats, 4 * update_beats + 2000);
      wait_error_bit(ERROR_TAP_PACKET, 200, {name, " dropped"});
      clear_errors();
    end else begin
      beat_wait(update_beats, 4 * update_beats + 2000);
    end

    // samples carry the swap, two symbols to be safe
    rx_push_generated(2 * cfg_symbol_len, 300);
    rx_run = 1'b1;
    rx_drain(40 * cfg_symbol_len + 4000);
    repeat (20) @(posedge pclk);
    apb_expect(ADDR_SWAP_COUNT, count + (good ? 1 : 0), 32'hFFFF, {name, " SWAP_COUNT"});
    if (good && swaps_seen == 0)
      report_error({name, ": the outputs never showed the updated taps"});
    read_taps(update_result, {name, " taps after the update"});
    if (!good) begin
      apb_write(ADDR_TAP, tap_register(update_active[0] ^ 24'h001001));
      apb_write(ADDR_TAP, tap_register(update_active[0]));
    end
    $display("case %s: %0d beats, D %0d, STEP %0d, %0d errors", name, update_beats, update_delay, update_step,
             error_count - errors_before);
  endtask

  // START
  task automatic start_up();
    logic [31:0] id;
    rst_n = 1'b1;
    presetn = 1'b1;
    rx_tvalid = 1'b0;
    rx_tdata = '0;
    rx_tlast = 1'b0;
    tx_tready = 1'b1;
    tap_tvalid = 1'b0;
    tap_tdata = '0;
    tap_tlast = 1'b0;
    car_tvalid = 1'b0;
    car_tdata = '0;
    car_tuser = '0;
    car_tlast = 1'b0;
    bin_tready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    reference_reset();
    for (int i = 0; i < RX_MAX; i++)
      history[i] = '0;

    // both resets fall after time 0, so that they assert with an edge
    #1.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (5) @(posedge pclk);
    monitors_on = 1'b1;
    #3.1;
    presetn = 1'b1;
    core_reset_release();
    apb_read(ADDR_ID, id);
    if (id[31:16] != 16'h4B45 || id[7:0] != 8'h01 || id[15:8] < 4 || id[15:8] > 6)
      fail($sformatf("ID reads 0x%08h", id));
    lanes = int'(id[15:8]);
    taps = 12 * lanes;
    wait_status(STATUS_CORE_READY, 1'b1, 2000, "core ready after power-up");
  endtask

  task automatic finish_test();
    streams_idle();
    if (finished)
      return;
    finished = 1'b1;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    $finish;
  endtask

  // BACKGROUND TRAFFIC
  bit traffic_on = 1'b0;
  int traffic_amplitude = 1000;

  always @(posedge clk)
    if (traffic_on && rx_loaded - rx_index < 32)
      rx_push_generated(64, traffic_amplitude);

  // Nothing may pass a port while the logic behind it is in reset.
  bit reset_checks = 1'b0;

  always @(posedge clk)
    if (reset_checks && !rst_n) begin
      if (rx_tready || car_tready || tap_tready)
        report_error($sformatf("ready in core reset: rx %0d car %0d tap %0d", rx_tready, car_tready, tap_tready));
      if (tx_tvalid || bin_tvalid)
        report_error($sformatf("valid in core reset: tx %0d bin %0d", tx_tvalid, bin_tvalid));
    end

  always @(posedge pclk)
    if (reset_checks && !presetn && apb_pready)
      report_error("apb_pready high while presetn is asserted");

  // The core must also wait for its first configuration copy after a reset.
  bit copy_wait_check = 1'b0;

  always @(posedge clk)
    if (copy_wait_check && (rx_tready || car_tready || tap_tready))
      report_error($sformatf("ready before the first configuration copy: rx %0d car %0d tap %0d", rx_tready,
                             car_tready, tap_tready));

  // START-UP TIME
  // The readies rise with edge 516 after rst_n rises, and the bench samples before each edge, so it first sees
  // them high at edge 517.
  localparam int STARTUP_EDGES = 517;

  int core_resets = 0;

  always @(negedge rst_n)
    core_resets++;

  task automatic check_startup(input string name, input int edges, input bit apb_quiet);
    if (edges < STARTUP_EDGES || (apb_quiet && edges != STARTUP_EDGES))
      report_error($sformatf("%s first high at edge %0d after rst_n rose, expected %0d", name, edges, STARTUP_EDGES));
  endtask

  // A core reset that overlaps presetn waits for the copy of the defaults, so its readies may rise later.
  always @(posedge rst_n) begin : startup_monitor
    int edges;
    int resets;
    bit apb_quiet;
    bit rx_seen;
    bit tap_seen;
    bit waiting;
    edges = 0;
    resets = core_resets;
    apb_quiet = presetn;
    rx_seen = 1'b0;
    tap_seen = 1'b0;
    waiting = 1'b1;
    while (waiting) begin
      @(posedge clk);
      edges++;
      apb_quiet &= presetn;
      if (core_resets != resets) begin
        waiting = 1'b0;
      end else begin
        if (rx_tready && !rx_seen) begin
          rx_seen = 1'b1;
          check_startup("rx_tready", edges, apb_quiet);
        end
        if (tap_tready && !tap_seen) begin
          tap_seen = 1'b1;
          check_startup("tap_tready", edges, apb_quiet);
        end
        if (rx_seen && tap_seen) begin
          waiting = 1'b0;
        end else if (apb_quiet && edges >= STARTUP_EDGES) begin
          report_error($sformatf("ready still low at edge %0d after rst_n rose: rx_tready %0d, tap_tready %0d", edges,
                                 rx_seen, tap_seen));
          waiting = 1'b0;
        end
      end
    end
  end

  // Status reaches pclk some cycles after a change, so wait before comparing.
  task automatic status_expect(input logic [31:0] expected, input logic [31:0] mask, input string what);
    repeat (20) @(posedge pclk);
    apb_expect(ADDR_STATUS, expected, mask, what);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic random_set(output logic [23:0] set [MAX_TAPS], input int amplitude);
    for (int k = 0; k < MAX_TAPS; k++)
      set[k] = k < taps ? random_tap(amplitude) : 24'h0;
  endtask

  task automatic push_random_packet(input int beats, input int amplitude);
    for (int i = 0; i < beats; i++)
      beat_push(random_tap(amplitude), i == beats - 1);
  endtask

  task automatic copy_taps_now(output logic [23:0] set [MAX_TAPS]);
    for (int k = 0; k < MAX_TAPS; k++)
      set[k] = taps_now[k];
  endtask

  // Ends the run once a sequence has found errors, naming the rule that it checks.
  task automatic sequence_verdict(input int errors_before, input string name, input string rule);
    if (error_count != errors_before)
      fail($sformatf("%s%s (%0d errors)", test_name == name ? "" : {name, ": "}, rule, error_count - errors_before));
  endtask

  task automatic wait_swap_or_report(input int count, input int cycle_limit, input string what);
    int start;
    start = cycle;
    while (swaps_seen < count && cycle - start <= cycle_limit)
      @(posedge clk);
    if (swaps_seen < count)
      report_error($sformatf("%s: the outputs never showed the expected taps", what));
  endtask

  // Counts the wait states of one access from the setup phase that apb_access records.
  task automatic apb_timed(input bit write, input logic [11:0] address, input logic [31:0] data,
                           output logic [31:0] read_data, output bit slave_error, output int waits);
    apb_access(write, address, data, 4'hF, read_data, slave_error);
    waits = int'(($realtime - apb_start_time - 40.0) / 20.0);
  endtask

  // Result of a good packet whose first beats were taken with another STEP.
  task automatic expect_update_two_steps(input int first_beat, input int beats_early, input int step_early,
                                         input int step_late);
    logic [23:0] set [MAX_TAPS];
    int beat;
    for (int k = 0; k < MAX_TAPS; k++) begin
      beat = cfg_delay + k;
      set[k] = k < taps ? updated_tap(taps_now[k], beat_word[first_beat + beat][23:0],
                                      beat < beats_early ? step_early : step_late)
                        : 24'h0;
    end
    expect_swap(set);
  endtask

  // WORKLOAD
  task automatic test_workload();
    logic [23:0] packet_result [MAX_TAPS];
    int packet_base;
    int measure_first;
    int measure_last;
    int car_measure_first;
    int sample_count;
    int generated_symbols;
    real rx_rate;
    real car_rate;

    load_update_case("update_good");
    fresh_core();
    configure(1'b1, 1'b1, update_delay, 'h3A0, update_step, 64);
    install_taps(update_active);

    // carriers: the case symbols first, then long symbols so that bin readout never limits the rate
    load_bins_case("bins_qpsk");
    configure_slice();
    push_carriers(0, case_carriers);
    push_expected_bins();
    car_measure_first = car_loaded;
    generated_symbols = 3;
    for (int symbol = 0; symbol < generated_symbols; symbol++) begin
      for (int i = 0; i < 900; i++)
        car_push({$urandom, $urandom}, {i == 899, 1'b0, i % 12 == 0});
      for (int i = 0; i < 512; i++) begin
        bin_any[bin_expected] = 1'b1;
        bin_expected++;
      end
    end
    bin_check = 1'b1;

    // received samples at full rate
    measure_first = accepted;
    sample_count = 3000;
    rx_push_generated(sample_count, 1200);
    latency_check = 1'b1;
    latency_value = -1;
    latency_samples = 0;
    rx_run = 1'b1;
    car_run = 1'b1;

    // one update packet and its swap, part way through
    rx_wait_accepted(measure_first + 400, 20000);
    load_update_case("update_good");
    packet_base = beat_loaded;
    push_update_packet();
    expect_update_of_packet(packet_base);
    for (int k = 0; k < taps; k++)
      if (taps_next[k] != update_result[k])
        report_error($sformatf("bench update of tap %0d gives 0x%06h, the case file 0x%06h", k, taps_next[k],
                               update_result[k]));
    beat_run = 1'b1;
    wait_swap_seen(swaps_seen + 1, 20000);
    read_taps(update_result, "shadow after the update swap");

    rx_drain(20 * sample_count + 4000);
    measure_last = accepted - 1;
    bin_wait(bin_expected, 40000);
    wait_cycles(600);
    if (bin_received != bin_expected)
      report_error($sformatf("%0d bins, expected %0d", bin_received, bin_expected));
    if (car_index != car_loaded)
      report_error($sformatf("%0d of %0d carriers accepted", car_index, car_loaded));

    rx_rate = real'(sample_edge[measure_last] - sample_edge[measure_first]) / real'(measure_last - measure_first);
    car_rate = real'(car_edge[car_loaded - 1] - car_edge[car_measure_first]) / real'(car_loaded - 1 - car_measure_first);
    if (rx_rate > 12.0)
      report_error($sformatf("%0.2f cycles per received sample", rx_rate));
    if (car_rate > 12.0)
      report_error($sformatf("%0.2f cycles per carrier", car_rate));
    if (latency_samples < sample_count)
      report_error($sformatf("latency measured on %0d samples only", latency_samples));
    if (latency_value < 0 || latency_value > 7)
      report_error($sformatf("latency %0d cycles", latency_value));
    $display("FIGURE rx_cycles_per_sample %0.2f", rx_rate);
    $display("FIGURE car_cycles_per_carrier %0.2f", car_rate);
    $display("FIGURE rx_latency_cycles %0d", latency_value);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // CANCELLATION
  task automatic test_cancel();
    logic [23:0] set [MAX_TAPS];
    int delays [3] = '{2, 3, 17};
    int positions [6];
    positions = '{0, 11, 12, 23, 24, taps - 1};
    for (int d = 0; d < 3; d++)
      for (int p = 0; p < 6; p++)
        run_cancel_case($sformatf("cancel_impulse_d%0d_tap%0d", delays[d], positions[p]));
    run_cancel_case("cancel_random");
    run_cancel_case("cancel_disabled");

    // every loop delay on a running history
    fresh_core();
    configure(1'b1, 1'b0, 2, 'h3A0, 4, 16);
    random_set(set, 400);
    install_taps(set);
    for (int delay = 2; delay <= 17; delay++) begin
      configure(1'b1, 1'b0, delay, 'h3A0, 4, 16);
      rx_push_generated(30, 1200);
      rx_run = 1'b1;
      rx_drain(4000);
    end
  endtask

  // SWAP AT THE SYMBOL BOUNDARY
  task automatic test_swap();
    logic [23:0] set [MAX_TAPS];
    int seen;
    rx_tlast_mismatches = 0;
    run_cancel_case("cancel_swap");
    repeat (20) @(posedge pclk);
    apb_expect(ADDR_ERROR, rx_tlast_mismatches > 0 ? 32'h1 : 32'h0, 32'h7, "RX_TLAST after the swap case");
    $display("case cancel_swap: %0d rx_tlast at an unexpected count", rx_tlast_mismatches);
    apb_expect(ADDR_SWAP_COUNT, 32'h1, 32'hFFFF, "one swap in the swap case");

    // rx_tlast at an unexpected count
    fresh_core();
    configure(1'b1, 1'b0, 2, 'h400, 4, 8);
    rx_push(24'h000123, 1'b1);
    rx_generated_position = 0;
    rx_push_generated(16, 500);
    rx_run = 1'b1;
    rx_drain(4000);
    repeat (20) @(posedge pclk);
    apb_expect(ADDR_ERROR, 32'h0, 32'h1, "no RX_TLAST error on whole symbols");

    for (int i = 0; i < 4; i++)
      rx_push(24'h000321, 1'b0);
    rx_push(24'h000321, 1'b1);
    symbol_position = 0;
    rx_generated_position = 0;
    rx_drain(4000);
    wait_error_bit(ERROR_RX_TLAST, 100, "rx_tlast at count 4 of 8");
    apb_write(ADDR_ERROR, 32'h1);
    rx_push_generated(16, 500);
    rx_drain(4000);
    repeat (20) @(posedge pclk);
    apb_expect(ADDR_ERROR, 32'h0, 32'h1, "count synchronized again by rx_tlast");

    // odd symbol length, with and then without rx_tlast
    fresh_core();
    configure(1'b1, 1'b0, 3, 'h400, 4, 13);
    random_set(set, 300);
    install_taps(set);
    rx_push_generated(2 * 13, 500);
    rx_drain(4000);
    repeat (20) @(posedge pclk);
    apb_expect(ADDR_ERROR, 32'h0, 32'h1, "no RX_TLAST on whole symbols of 13 samples");
    random_set(set, 300);
    write_taps(set);
    seen = swaps_seen;
    expect_swap(set);
    apb_write(ADDR_SWAP, 32'h1);
    for (int i = 0; i < 3 * 13; i++)
      rx_push(random_tap(500), 1'b0);
    rx_drain(4000);
    if (swaps_seen != seen + 1)
      report_error("no swap at the boundary counted from SYMBOL_LEN 13");
    apb_expect(ADDR_SWAP_COUNT, 32'h2, 32'hFFFF, "two swaps at SYMBOL_LEN 13");

    test_symbol_length_change();
  endtask

  // SYMBOL_LEN CHANGED WITHIN A SYMBOL
  // The samples pause, SYMBOL_LEN changes, and the count of the next sample must follow the new length: a length
  // lowered below the count wraps it at once, a raised one lets it go on. A swap that waits for the boundary marks
  // where the count wraps, and whole symbols of the new length must raise no RX_TLAST.
  task automatic symbol_length_swap(input int symbol_len, input int count_next, input int samples);
    logic [23:0] set [MAX_TAPS];
    int seen;
    int first;
    int due;
    apb_write(ADDR_SYMBOL_LEN, symbol_len);
    cfg_symbol_len = symbol_len;
    settle_config();
    random_set(set, 300);
    write_taps(set);
    seen = swaps_seen;
    expect_swap(set);
    apb_write(ADDR_SWAP, 32'h1);
    first = accepted;
    due = first + symbol_len - count_next;
    for (int i = 0; i < samples; i++)
      rx_push(random_tap(1000), 1'b0);
    rx_run = 1'b1;
    rx_drain(40 * samples + 2000);
    if (swaps_seen != seen + 1 || swap_sample != due)
      report_error($sformatf("SYMBOL_LEN %0d with the next count %0d: new taps from sample %0d, expected from %0d",
                             symbol_len, count_next, swaps_seen == seen + 1 ? swap_sample - first : -1,
                             due - first));
  endtask

  task automatic test_symbol_length_change();
    logic [23:0] set [MAX_TAPS];
    int errors_before;

    errors_before = error_count;
    fresh_core();
    configure(1'b1, 1'b0, 2, 'h3A0, 4, 23);
    random_set(set, 300);
    install_taps(set);

    // lowered from 23 to 7 after count 9, so the next count is 0 and the swap falls on the sixth sample
    for (int i = 0; i < 10; i++)
      rx_push(random_tap(1000), 1'b0);
    rx_drain(4000);
    symbol_length_swap(7, 0, 16);

    // raised from 7 to 23 after count 1, then lowered to 7 after count 9 with a whole symbol of 7
    apb_write(ADDR_SYMBOL_LEN, 32'd23);
    cfg_symbol_len = 23;
    settle_config();
    for (int i = 0; i < 8; i++)
      rx_push(random_tap(1000), 1'b0);
    rx_drain(4000);
    repeat (20) @(posedge pclk);
    clear_errors();
    apb_write(ADDR_SYMBOL_LEN, 32'd7);
    cfg_symbol_len = 7;
    settle_config();
    for (int i = 0; i < 7; i++)
      rx_push(random_tap(1000), i == 6);
    rx_drain(4000);
    repeat (20) @(posedge pclk);
    apb_expect(ADDR_ERROR, 32'h0, 32'h1 << ERROR_RX_TLAST, "rx_tlast on sample 7 after SYMBOL_LEN 23 to 7");

    // raised from 4 to 19 after count 3, so the next count is 4 and the swap falls on the fourteenth sample
    apb_write(ADDR_SYMBOL_LEN, 32'd4);
    cfg_symbol_len = 4;
    settle_config();
    for (int i = 0; i < 4; i++)
      rx_push(random_tap(1000), 1'b0);
    rx_drain(4000);
    symbol_length_swap(19, 4, 24);
    sequence_verdict(errors_before, "symbol_length_change", {"a new SYMBOL_LEN must set the count from the next ",
                                     "sample on"});
  endtask

  // ESTIMATION
  task automatic test_bins();
    run_bins_case("bins_qpsk", 100, 0);
    run_bins_case("bins_16qam", 80, 1500);
    run_bins_case("bins_64qam", 50, 0);
    run_bins_case("bins_256qam", 25, 700);
  endtask

  // TAP UPDATE
  task automatic test_update();
    run_update_case("update_good");
    apb_expect(ADDR_ERROR, 32'h0, 32'h7, "no error after a good packet");
    run_update_case("update_d17_step0");
    run_update_case("update_step11_sat");
    run_update_case("update_short");
    run_update_case("update_long");
    test_drop_refresh_wait();
  endtask

  // ACCESSES AGAINST DROPPED PACKETS
  // Short packets follow one another with a beat in every cycle, and each one owns the shadow bank from its first
  // used beat until it is dropped at its tap_tlast. A TAP read, a SWAP and a TAP write are each posted into such a
  // run of packets.
  // An access may wait for the refresh under way, about 160 clk cycles (68 pclk cycles) at the full sample rate,
  // and then for the 7 or 8 wait states of an idle core. The bound of 100 leaves room for the crossings. The run of
  // 200 packets lasts about 900 cycles, so an access held until the drops stop waits about 400 pclk cycles.
  localparam int DROP_PACKETS = 200;
  localparam int DROP_WAIT_LIMIT = 100;
  localparam real REFRESH_CLK_CYCLES = 160.0;

  task automatic test_drop_refresh_wait();
    logic [23:0] set [MAX_TAPS];
    logic [31:0] data;
    bit slave_error;
    int errors_before;
    int base;
    int beats;
    int seen;
    int index;
    int waits;
    int idle_waits;
    int refresh_waits;
    string what;

    errors_before = error_count;
    traffic_on = 1'b0;
    rx_drain(4000);
    fresh_core();
    configure(1'b1, 1'b1, 2, 'h3A0, 4, 8);
    random_set(set, 300);
    install_taps(set);
    traffic_amplitude = 1000;
    traffic_on = 1'b1;
    rx_run = 1'b1;

    for (int kind = 0; kind < 3; kind++) begin
      case (kind)
        0: what = "TAP read";
        1: what = "SWAP write";
        default: what = "TAP write";
      endcase
      base = beat_loaded;
      beats = 0;
      for (int p = 0; p < DROP_PACKETS; p++) begin
        push_random_packet(4 + p % 2, 600);
        beats += 4 + p % 2;
      end
      beat_run = 1'b1;
      wait_cycles(100 + 60 * kind);

      index = $urandom_range(taps - 1);
      copy_taps_now(set);
      set[index] = random_tap(500);
      case (kind)
        0: apb_timed(1'b0, ADDR_TAP + 12'(4 * index), 32'h0, data, slave_error, waits);
        1: apb_timed(1'b1, ADDR_SWAP, 32'h1, data, slave_error, waits);
        default: apb_timed(1'b1, ADDR_TAP + 12'(4 * index), tap_register(set[index]), data, slave_error, waits);
      endcase
      $display("drop_refresh_wait: %s after %0d of %0d beats, %0d wait states, PSLVERR %0d", what, beat_index - base,
               beats, waits, slave_error);
      if (waits > DROP_WAIT_LIMIT)
        report_error($sformatf("%s among dropped packets: %0d wait states, at most %0d expected", what, waits,
                               DROP_WAIT_LIMIT));
      if (kind == 0 && data != (slave_error ? 32'h0 : tap_register(taps_now[index])))
        report_error($sformatf("TAP[%0d] read among dropped packets returned 0x%08h with PSLVERR %0d", index, data,
                               slave_error));
      if (kind == 1 && !slave_error)
        report_error("SWAP among dropped packets ended OKAY, with no owner");

      // APB owns the bank after a good TAP write, so the stream stops until its swap
      if (kind == 2 && !slave_error) begin
        seen = swaps_seen;
        expect_swap(set);
        apb_write(ADDR_SWAP, 32'h1);
        wait_swap_or_report(seen + 1, 4000, "APB's swap among dropped packets");
      end
      beat_wait(base + beats, 20 * beats);
      wait_error_bit(ERROR_TAP_PACKET, 100, "packets of 4 and 5 beats");
      clear_errors();
      sequence_verdict(errors_before, "drop_refresh_wait", {"a TAP or SWAP access must wait at most for the refresh ",
                                       "under way while short packets are dropped"});
    end

    read_taps(taps_now, "shadow after the dropped packets");

    // single drop against an idle core
    // At LOOP_DELAY 2 a packet of 4 beats owns the bank from beat 2 and is dropped at beat 3, which starts a refresh
    // of about 160 clk cycles at the full sample rate (68 pclk cycles). A TAP read posted at that beat reaches the core
    // within a few pclk cycles, so it must wait at least half the refresh longer than on an idle core.
    wait_cycles(400);
    index = $urandom_range(taps - 1);
    apb_timed(1'b0, ADDR_TAP + 12'(4 * index), 32'h0, data, slave_error, idle_waits);
    if (slave_error || data != tap_register(taps_now[index]))
      report_error($sformatf("TAP[%0d] read on an idle core returned 0x%08h with PSLVERR %0d", index, data,
                             slave_error));

    base = beat_loaded;
    push_random_packet(4, 600);
    beat_run = 1'b1;
    beat_wait(base + 4, 200);
    apb_timed(1'b0, ADDR_TAP + 12'(4 * index), 32'h0, data, slave_error, waits);
    refresh_waits = int'(REFRESH_CLK_CYCLES * clk_period_ns / 20.0);
    $display("drop_refresh_wait: TAP read at a single drop, %0d wait states, %0d on an idle core", waits, idle_waits);
    if (waits < idle_waits + refresh_waits / 2 || waits > DROP_WAIT_LIMIT)
      report_error($sformatf("TAP read at a single drop: %0d wait states, expected %0d to %0d", waits,
                             idle_waits + refresh_waits / 2, DROP_WAIT_LIMIT));
    if (slave_error || data != tap_register(taps_now[index]))
      report_error($sformatf("TAP[%0d] read at a single drop returned 0x%08h with PSLVERR %0d", index, data,
                             slave_error));
    wait_error_bit(ERROR_TAP_PACKET, 100, "single packet of 4 beats");
    clear_errors();
    sequence_verdict(errors_before, "drop_refresh_wait", {"a packet dropped while the update owns the bank must ",
                                     "start a refresh, and a TAP access waits for it"});

    traffic_on = 1'b0;
    rx_drain(4000);
  endtask

  // SHADOW BANK OWNERSHIP
  task automatic swap_expect_refused(input string what);
    apb_expect_error(1'b1, ADDR_SWAP, 32'h1, 4'hF, what);
    wait_error_bit(ERROR_SWAP_REFUSED, 100, what);
    apb_write(ADDR_ERROR, 32'h1 << ERROR_SWAP_REFUSED);
  endtask

  // Edits one tap through APB and swaps it in, expecting exactly that change.
  task automatic apb_edit_and_swap(input int index, input logic [23:0] value);
    logic [23:0] set [MAX_TAPS];
    int seen;
    copy_taps_now(set);
    set[index] = value;
    apb_write(ADDR_TAP + 12'(4 * index), tap_register(value));
    seen = swaps_seen;
    expect_swap(set);
    apb_write(ADDR_SWAP, 32'h1);
    wait_swap_seen(seen + 1, 20000);
  endtask

  task automatic test_ownership();
    logic [23:0] set [MAX_TAPS];
    logic [31:0] data;
    logic [31:0] count;
    bit slave_error;
    int base;
    int seen;
    string winner;
    int release_delays [16] = '{0, 2, 4, 6, 8, 10, 12, 14, 16, 18, 20, 22, 24, 28, 32, 40};
    int swap_points [6] = '{2, 3, 5, 200, 511, 512};
    int lengths [3] = '{1, 300, 1100};

    fresh_core();
    configure(1'b1, 1'b1, 3, 'h3A0, 3, 32);
    random_set(set, 300);
    install_taps(set);
    traffic_amplitude = 1000;
    traffic_on = 1'b1;
    rx_run = 1'b1;

    // one APB edit after a swap changes only that tap
    wait_status(STATUS_APB_OWNS, 1'b0, 400, "APB released after the swap");
    apb_edit_and_swap(17, random_tap(500));
    read_taps(taps_now, "shadow after a one-tap edit");

    // swap requests without ownership, and a second one while pending
    swap_expect_refused("SWAP with no owner");
    copy_taps_now(set);
    set[5] = random_tap(500);
    apb_write(ADDR_TAP + 12'(4 * 5), tap_register(set[5]));
    seen = swaps_seen;
    expect_swap(set);
    apb_write(ADDR_SWAP, 32'h1);
    swap_expect_refused("SWAP while a swap is pending");
    wait_swap_seen(seen + 1, 20000);

    // tap writes swept across the first used beat
    for (int i = 0; i < 16; i++) begin
      base = beat_loaded;
      push_random_packet(512, 800);
      beat_stop_at = base + cfg_delay;
      beat_run = 1'b1;
      beat_wait(base + cfg_delay, 4000);
      copy_taps_now(set);
      set[40] = random_tap(600);
      fork
        apb_access(1'b1, ADDR_TAP + 12'(4 * 40), tap_register(set[40]), 4'hF, data, slave_error);
        begin
          wait_cycles(release_delays[i]);
          beat_stop_at = BEAT_MAX;
        end
      join
      seen = swaps_seen;
      winner = slave_error ? "the update" : "APB";
      $display("ownership sweep %0d: beat released %0d cycles after the TAP write started, %s won the shadow bank", i,
               release_delays[i], winner);
      if (!slave_error) begin
        // APB owns, so the packet waits at its first used beat until APB's swap is done
        wait_cycles(60);
        if (beat_index != base + cfg_delay)
          report_error($sformatf("packet went on to beat %0d while APB owned the bank", beat_index - base));
        expect_swap(set);
        apb_write(ADDR_SWAP, 32'h1);
        wait_swap_seen(seen + 1, 20000);
        expect_update_of_packet(base);
        wait_swap_seen(seen + 2, 40000);
      end else begin
        expect_update_of_packet(base);
        wait_swap_seen(seen + 1, 40000);
      end
      wait_status(STATUS_UPDATE_OWNS, 1'b0, 400, "update released after its swap");
    end

    // swap requests across a packet, refused because APB does not own the bank
    for (int i = 0; i < 6; i++) begin
      base = beat_loaded;
      push_random_packet(512, 800);
      expect_update_of_packet(base);
      seen = swaps_seen;
      beat_stop_at = base + swap_points[i];
      beat_run = 1'b1;
      beat_wait(base + swap_points[i], 4000);
      swap_expect_refused($sformatf("SWAP after beat %0d of a packet", swap_points[i]));
      beat_stop_at = BEAT_MAX;
      wait_swap_seen(seen + 1, 40000);
    end

    // short and long packets release the bank at once
    for (int i = 0; i < 3; i++) begin
      clear_errors();
      base = beat_loaded;
      push_random_packet(lengths[i], 800);
      beat_wait(base + lengths[i], 6000);
      wait_error_bit(ERROR_TAP_PACKET, 100, $sformatf("packet of %0d beats", lengths[i]));
      apb_expect(ADDR_STATUS, 32'h0, 32'h1 << STATUS_UPDATE_OWNS, "update released after a dropped packet");
      apb_edit_and_swap(3, random_tap(500));
    end
    clear_errors();

    // back-to-back packets
    base = beat_loaded;
    push_random_packet(512, 600);
    push_random_packet(512, 600);
    seen = swaps_seen;
    expect_update_of_packet(base);
    wait_swap_seen(seen + 1, 40000);
    if (beat_index != base + 512)
      report_error($sformatf("%0d beats of the next packet taken before the swap and its refresh",
                             beat_index - base - 512));
    expect_update_of_packet(base + 512);
    wait_swap_seen(seen + 2, 40000);
    apb_expect(ADDR_ERROR, 32'h0, 32'h7, "no error after back-to-back packets");

    // A dropped packet and a good one at once, with no round running, so the staging writes overtake the refresh.
    // Gaps in the beats let the refresh move on between them, so that it meets a staging write at every step.
    traffic_on = 1'b0;
    rx_drain(4000);
    base = beat_loaded;
    push_random_packet(300, 600);
    push_random_packet(512, 600);
    seen = swaps_seen;
    expect_update_of_packet(base + 300);
    beat_gap_percent = 60;
    beat_wait(base + 812, 8000);
    beat_gap_percent = 0;
    wait_error_bit(ERROR_TAP_PACKET, 100, "dropped packet before a good one");
    clear_errors();
    traffic_on = 1'b1;
    wait_swap_seen(seen + 1, 40000);

    // the same with rounds running
    // The refresh now takes its words from the rounds' reads, and the staging writes meet those cycles.
    for (int i = 0; i < 3; i++) begin
      base = beat_loaded;
      push_random_packet(300, 600);
      push_random_packet(512, 600);
      seen = swaps_seen;
      expect_update_of_packet(base + 300);
      beat_gap_percent = 30 * i;
      beat_wait(base + 812, 8000);
      beat_gap_percent = 0;
      wait_error_bit(ERROR_TAP_PACKET, 100, "dropped packet before a good one, rounds running");
      clear_errors();
      wait_swap_seen(seen + 1, 40000);
    end

    // clearing UPDATE_EN drops the packet for good
    base = beat_loaded;
    push_random_packet(512, 600);
    beat_stop_at = base + cfg_delay + 20;
    beat_wait(base + cfg_delay + 20, 4000);
    apb_write(ADDR_CTRL, 32'h1);
    settle_config();
    apb_write(ADDR_CTRL, 32'h3);
    settle_config();
    beat_stop_at = BEAT_MAX;
    beat_wait(base + 512, 4000);
    wait_error_bit(ERROR_TAP_PACKET, 100, "packet cut by UPDATE_EN");
    apb_read(ADDR_SWAP_COUNT, count);
    rx_wait_accepted(accepted + 3 * cfg_symbol_len, 40 * cfg_symbol_len);
    apb_expect(ADDR_SWAP_COUNT, count, 32'hFFFF, "no swap from a cut packet");
    read_taps(taps_now, "shadow after a cut packet");
    apb_edit_and_swap(taps - 5, random_tap(500));

    // UPDATE_EN cleared during the write-back
    base = beat_loaded;
    push_random_packet(512, 600);
    beat_stop_at = base + 511;
    beat_wait(base + 511, 4000);
    apb_read(ADDR_SWAP_COUNT, count);
    apb_write(ADDR_CTRL, 32'h1);
    beat_stop_at = BEAT_MAX;
    settle_config();
    apb_write(ADDR_CTRL, 32'h3);
    settle_config();
    rx_wait_accepted(accepted + 3 * cfg_symbol_len, 40 * cfg_symbol_len);
    apb_expect(ADDR_SWAP_COUNT, count, 32'hFFFF, "no swap after UPDATE_EN cleared in the write-back");
    read_taps(taps_now, "shadow after a write-back cut by UPDATE_EN");
    apb_edit_and_swap(7, random_tap(500));

    traffic_on = 1'b0;
    rx_drain(4000);
    test_update_clear_after_last();
    test_tlast_clear_same_edge();
  endtask

  // UPDATE_EN CLEARED AT TAP_TLAST
  // CTRL is written 1, or presetn asserted, a few beats before the end of a good packet, so that the clear reaches
  // the core from some edges before its tap_tlast to some edges after it. A packet cut before tap_tlast and an update
  // discarded after it both leave the taps and SWAP_COUNT as they were.
  task automatic test_update_clear_after_last();
    logic [23:0] set [MAX_TAPS];
    logic [31:0] count;
    logic [31:0] data;
    int errors_before;
    int base;
    int beats_left;
    string what;

    errors_before = error_count;
    traffic_on = 1'b0;
    rx_drain(4000);
    fresh_core();
    configure(1'b1, 1'b1, 2, 'h3A0, 3, 4);
    random_set(set, 300);
    install_taps(set);
    traffic_amplitude = 1000;
    traffic_on = 1'b1;
    rx_run = 1'b1;

    for (int i = 0; i < 19; i++) begin
      beats_left = i < 10 ? i + 4 : i - 10;
      if (i < 10)
        what = $sformatf("CTRL written 1 with %0d beats left", beats_left);
      else
        what = $sformatf("presetn with %0d beats left", beats_left);
      apb_read(ADDR_SWAP_COUNT, count);
      base = beat_loaded;
      push_random_packet(512, 600);
      beat_run = 1'b1;
      beat_wait(base + 512 - beats_left, 4000);
      if (i < 10) begin
        apb_write(ADDR_CTRL, 32'h1);
      end else begin
        // The defaults hold UPDATE_EN at 0 and push the next boundary far away, so the registers are written
        // again with UPDATE_EN still 0 before the swap count is read.
        apb_reset_pulse_now();
        configure(1'b1, 1'b0, 2, 'h3A0, 3, 4);
        alt_valid = 1'b0;
        rx_run = 1'b1;
      end
      beat_wait(base + 512, 4000);

      wait_cycles(600);
      for (int k = 0; k < 3; k++) begin
        apb_read(ADDR_TAP + 12'(4 * k), data);
        if (data != tap_register(taps_now[k]))
          report_error($sformatf("%s: TAP[%0d] expected 0x%08h, actual 0x%08h", what, k, tap_register(taps_now[k]),
                                 data));
      end
      apb_expect(ADDR_SWAP_COUNT, count, 32'hFFFF, {what, ": SWAP_COUNT"});
      apb_write(ADDR_CTRL, 32'h3);
      settle_config();
      clear_errors();
      $display("update_clear_after_last: %s", what);
      sequence_verdict(errors_before, "update_clear_after_last", {"a good packet whose UPDATE_EN is cleared at its ",
                                       "tap_tlast must leave the taps and SWAP_COUNT unchanged"});
    end

    traffic_on = 1'b0;
    rx_drain(4000);
  endtask

  // UPDATE_EN AND ENABLE CLEARED AT THE EDGE OF TAP_TLAST
  // CTRL is written 0 while 8 to 11 beats of a good packet remain, so that the copy lands a few edges either side of
  // its tap_tlast. Every output sample shows the ENABLE of its transfer, so the samples tell which image an edge saw.
  // A sample with ENABLE 1 taken at the edge of tap_tlast or later means that the packet ended whole, and one with
  // ENABLE 0 taken at that edge or earlier means that it was cut. Between the two either outcome is allowed. The
  // first 48 rounds start the packet 0 to 11 cycles after a sample. The last 12 put tap_tlast on a sample edge and
  // choose the sample by the phase of pclk, so that the copy steps through that edge in less than a cycle.
  localparam int  SHARED_EDGE_OFFSET = 3;  // tap_tlast 516 edges, 43 sample periods, after the sample
  localparam real PCLK_PERIOD_NS = 20.0;

  // Samples taken while the copy is in flight may carry either ENABLE, and their outputs decide which.
  task automatic ctrl_write_running(input logic [31:0] value);
    alt_enable = value[0];
    alt_delay = cfg_delay;
    alt_gain = cfg_gain;
    alt_valid = 1'b1;
    apb_write(ADDR_CTRL, value);
    repeat (11) @(posedge pclk);
    cfg_enable = value[0];
    alt_valid = 1'b0;
  endtask

  task automatic test_tlast_clear_same_edge();
    logic [23:0] set [MAX_TAPS];
    logic [31:0] count;
    logic [31:0] data;
    logic [31:0] errors;
    int errors_before;
    int base;
    int first;
    int start;
    int tries;
    int offset;
    int beats_left;
    int release_edge;
    int last_edge;
    int old_edge;
    int new_edge;
    int expected;
    int shared_old;
    int shared_new;
    bit placed;
    real target;
    real call_phase;
    real wait_ns;
    string what;
    string rule;

    errors_before = error_count;
    rule = {"a tap_tlast taken with UPDATE_EN 1 ends a whole packet, so a clear that lands at its edge or later ",
            "discards the update without TAP_PACKET"};
    traffic_on = 1'b0;
    rx_drain(4000);
    fresh_core();
    configure(1'b1, 1'b1, 2, 'h400, 0, 4);
    random_set(set, 300);
    install_taps(set);
    traffic_amplitude = 1000;
    traffic_on = 1'b1;
    rx_run = 1'b1;
    apb_read(ADDR_SWAP_COUNT, count);
    shared_old = 0;
    shared_new = 0;

    for (int round = 0; round < 60; round++) begin
      target = 0.0;
      if (round < 48) begin
        offset = round % 12;
        beats_left = 8 + round / 12;
      end else begin
        offset = SHARED_EDGE_OFFSET;
        beats_left = 8 + round % 4;
        target = (real'((round - 48) / 4) + 0.5) * PCLK_PERIOD_NS / 3.0;
      end
      first = accepted;
      base = beat_loaded;
      push_random_packet(512, 600);
      beat_stop_at = base;
      beat_run = 1'b1;

      // Sample that starts the packet. Each sample period moves the pclk phase by 2.12 ns, so a phase within 1.1 ns of
      // the target comes within ten samples.
      placed = 1'b0;
      tries = 0;
      while (!placed) begin
        start = accepted;
        while (accepted == start)
          @(negedge clk);
        release_edge = int'(sample_edge[start]) + 1 + offset;
        call_phase = ($realtime - pclk_fall_time
                      + real'(release_edge + 513 - beats_left - int'(cycle)) * clk_period_ns) / PCLK_PERIOD_NS;
        wait_ns = PCLK_PERIOD_NS * (1.0 - (call_phase - $floor(call_phase)));
        tries++;
        placed = round < 48 || tries > 24 || (wait_ns - target <= 1.1 && target - wait_ns <= 1.1);
      end
      while (int'(cycle) < release_edge)
        @(negedge clk);
      beat_stop_at = BEAT_MAX;

      // CTRL cleared with beats_left beats to go
      while (int'(cycle) < release_edge + 513 - beats_left)
        @(negedge clk);
      ctrl_write_running(32'h0);
      beat_wait(base + 512, 4000);
      last_edge = int'(tap_last_edge);
      if (last_edge != release_edge + 512)
        report_error($sformatf("tap_tlast taken at edge %0d, expected %0d with a beat in every cycle", last_edge,
                               release_edge + 512));

      // write-back and refresh done
      while (int'(cycle) < last_edge + 400)
        @(negedge clk);
      repeat (13) @(posedge pclk);
      apb_read(ADDR_ERROR, errors);

      // image seen by each sample edge
      old_edge = -1;
      new_edge = -1;
      for (int n = first; n < accepted; n++) begin
        if (!sample_alt[n]) begin
          if (sample_enable[n]) begin
            if (new_edge >= 0)
              report_error($sformatf("sample %0d has ENABLE 1 after a sample with ENABLE 0", n));
            old_edge = int'(sample_edge[n]);
          end else if (new_edge < 0) begin
            new_edge = int'(sample_edge[n]);
          end
        end
      end
      if (new_edge < 0)
        report_error("no sample was taken with ENABLE 0 after CTRL was written 0");
      expected = -1;
      if (old_edge >= last_edge)
        expected = 0;
      else if (new_edge >= 0 && new_edge <= last_edge)
        expected = 1;
      if (old_edge == last_edge)
        shared_old++;
      if (new_edge == last_edge)
        shared_new++;

      what = $sformatf("offset %0d, %0d beats left, ENABLE 1 to edge %0d and 0 from edge %0d of tap_tlast", offset,
                       beats_left, old_edge - last_edge, new_edge - last_edge);
      if (expected >= 0 && errors[ERROR_TAP_PACKET] != expected[0])
        report_error($sformatf("%s: TAP_PACKET %0d, expected %0d", what, errors[ERROR_TAP_PACKET], expected));
      if (errors[ERROR_RX_TLAST] || errors[ERROR_SWAP_REFUSED])
        report_error($sformatf("%s: ERROR 0x%08h", what, errors));
      apb_expect(ADDR_STATUS, 32'h0, 32'h1C, {what, ": owners and pending swap"});
      apb_expect(ADDR_SWAP_COUNT, count, 32'hFFFF, {what, ": SWAP_COUNT"});
      for (int k = 0; k < 3; k++) begin
        apb_read(ADDR_TAP + 12'(4 * k), data);
        if (data != tap_register(taps_now[k]))
          report_error($sformatf("%s: TAP[%0d] expected 0x%08h, actual 0x%08h", what, k, tap_register(taps_now[k]),
                                 data));
      end
      $display("tlast_clear_same_edge: %s, TAP_PACKET %0d", what, errors[ERROR_TAP_PACKET]);

      clear_errors();
      apb_write(ADDR_STEP, (round + 1) % 7);
      cfg_step = (round + 1) % 7;
      ctrl_write_running(32'h3);
    end

    // Both outcomes on a shared edge show that the copy crossed the edge of tap_tlast.
    if (shared_old == 0 || shared_new == 0)
      report_error($sformatf("the copy never crossed tap_tlast on a sample edge: ENABLE 1 there in %0d rounds, 0 in %0d",
                             shared_old, shared_new));
    $display("tlast_clear_same_edge: sample at tap_tlast with ENABLE 1 in %0d rounds, with ENABLE 0 in %0d",
             shared_old, shared_new);
    sequence_verdict(errors_before, "tlast_clear_same_edge", rule);

    traffic_on = 1'b0;
    rx_drain(4000);
  endtask

  // UPDATE_EN AGAINST A PACKET THAT APB HOLDS
  // The beats are released 0 to 15 cycles after the setup phase of the CTRL write that sets UPDATE_EN begins. The
  // copy reaches the core within 3 pclk cycles of the write, so the enable lands from some cycles ahead of the first
  // beat to some beats into the packet. Each of the four passes steps through every position near the first beat,
  // with its own LOOP_DELAY and STEP. The residuals are full scale at STEP 11, so that the update still changes the
  // taps, and small at STEP 0, so that the taps do not drift into saturation over a pass.
  task automatic test_tap_race();
    logic [23:0] set [MAX_TAPS];
    logic [31:0] count;
    logic [31:0] status;
    logic [31:0] errors;
    int base;
    int seen;
    int delay;
    int index;
    int beats_in_core;
    int beats_at_swap;
    int first_sample;
    int errors_before;
    int failed_runs;
    int applied_count;
    bit applied;
    int delays [4] = '{2, 3, 9, 17};
    int steps [4] = '{3, 0, 7, 11};
    int residuals [4] = '{600, 100, 800, 2047};

    failed_runs = 0;
    applied_count = 0;
    for (int i = 0; i < 64; i++) begin
      // a fresh core for each pass keeps the sample records short
      if (i % 16 == 0) begin
        traffic_on = 1'b0;
        fresh_core();
        configure(1'b1, 1'b0, delays[i / 16], 'h3A0, steps[i / 16], 32);
        random_set(set, 300);
        install_taps(set);
        traffic_amplitude = 1000;
        traffic_on = 1'b1;
        rx_run = 1'b1;
      end
      delay = i % 16;
      errors_before = error_count;
      apb_read(ADDR_SWAP_COUNT, count);

      // APB takes the bank
      index = $urandom_range(taps - 1);
      copy_taps_now(set);
      set[index] = random_tap(500);
      apb_write(ADDR_TAP + 12'(4 * index), tap_register(set[index]));

      // UPDATE_EN against the first beats
      base = beat_loaded;
      push_random_packet(512, residuals[i / 16]);
      beat_stop_at = base;
      beat_run = 1'b1;
      fork
        begin
          apb_write(ADDR_CTRL, 32'h3);
          repeat (11) @(posedge pclk);
          wait_cycles(2);
          beats_in_core = beat_index - base;
        end
        begin
          @(posedge apb_psel);
          wait_cycles(delay);
          beat_stop_at = BEAT_MAX;
        end
      join

      // APB's swap
      // Samples pause while the swap is requested, so that the sample that carries it out is known. The refresh after
      // the swap outlasts the two samples up to the next symbol, so no beat may come before that symbol starts.
      rx_pause();
      seen = swaps_seen;
      expect_swap(set);
      apb_write(ADDR_SWAP, 32'h1);
      first_sample = accepted + 2;
      rx_run = 1'b1;
      for (int wait_count = 0; accepted <= first_sample || !sample_first[accepted - 1]; wait_count++) begin
        @(posedge clk);
        if (wait_count > 20000)
          fail("no symbol boundary after APB's swap request");
      end
      beats_at_swap = beat_index - base;
      wait_swap_seen(seen + 1, 20000);

      // Samples pause so that an update, once written back, keeps the bank until the bench has read STATUS.
      rx_pause();
      beat_wait(base + 512, 8000);
      repeat (40) @(posedge pclk);
      apb_read(ADDR_STATUS, status);
      apb_read(ADDR_ERROR, errors);
      applied = status[STATUS_UPDATE_OWNS];

      if (errors[ERROR_TAP_PACKET])
        report_error($sformatf("beats %0d cycles after CTRL: packet dropped with TAP_PACKET (ERROR 0x%0h), %0d %s",
                               delay, errors, beats_at_swap, "beats taken before APB's swap"));
      if (errors[ERROR_SWAP_REFUSED] || errors[ERROR_RX_TLAST])
        report_error($sformatf("beats %0d cycles after CTRL: ERROR 0x%0h", delay, errors));
      if (!applied && beats_in_core == 0)
        report_error($sformatf("beats %0d cycles after CTRL: first beat taken with UPDATE_EN in the core, %s", delay,
                               "packet not applied"));
      if (applied && beats_at_swap != beats_in_core)
        report_error($sformatf("beats %0d cycles after CTRL: %0d beats taken while APB owned the bank", delay,
                               beats_at_swap - beats_in_core));

      // the update's swap, or none
      if (applied) begin
        seen = swaps_seen;
        expect_update_of_packet(base);
        rx_run = 1'b1;
        for (int wait_count = 0; wait_count < 20000 && swaps_seen == seen; wait_count++)
          @(posedge clk);
        if (swaps_seen == seen) begin
          apb_read(ADDR_STATUS, status);
          apb_read(ADDR_SWAP_COUNT, count);
          apb_read(ADDR_ERROR, errors);
          fail($sformatf("beats %0d cycles after CTRL: no update swap, STATUS 0x%0h, SWAP_COUNT %0d, ERROR 0x%0h",
                         delay, status, count, errors));
        end
        applied_count++;
      end else begin
        rx_run = 1'b1;
        rx_wait_accepted(accepted + 2 * cfg_symbol_len, 40 * cfg_symbol_len);
      end
      read_taps(taps_now, $sformatf("beats %0d cycles after CTRL", delay));
      apb_expect(ADDR_SWAP_COUNT, count + (applied ? 2 : 1), 32'hFFFF,
                 $sformatf("beats %0d cycles after CTRL: SWAP_COUNT", delay));

      clear_errors();
      apb_write(ADDR_CTRL, 32'h1);
      settle_config();
      if (error_count != errors_before)
        failed_runs++;
      $display("tap_race pass %0d, beats %0d cycles after CTRL: %0d beats with UPDATE_EN in, %0d at APB's swap, %s",
               i / 16, delay, beats_in_core, beats_at_swap, applied ? "applied" : "discarded");
    end
    $display("tap_race: %0d of 64 packets applied, %0d with errors", applied_count, failed_runs);

    traffic_on = 1'b0;
    rx_drain(4000);
    test_held_beat_state();
  endtask

  // BEATS HELD WHILE THE STREAM STOPS
  // A beat can be taken in the very cycle in which a TAP write or a swap stops the stream. Each pass releases the
  // beats at a sweep of offsets around that cycle and judges the outcome by the beats seen taken at the port, since
  // a beat counts as taken at its transfer whatever happens to it inside.
  task automatic test_held_beat_state();
    logic [23:0] set [MAX_TAPS];
    logic [31:0] data;
    logic [31:0] errors;
    bit slave_error;
    bit judged;
    int errors_before;
    int base;
    int seen;
    int index;
    int beats_taken;
    int start;
    string rule;

    errors_before = error_count;
    rule = "the packet state, UPDATE_EN and STEP of a tap beat must be those of its transfer";

    // first beat taken as APB takes the bank, then UPDATE_EN cleared
    traffic_on = 1'b0;
    rx_drain(4000);
    fresh_core();
    configure(1'b1, 1'b1, 17, 'h3A0, 4, 32);
    random_set(set, 300);
    install_taps(set);
    traffic_amplitude = 1000;
    traffic_on = 1'b1;
    rx_run = 1'b1;
    for (int delay = 0; delay <= 10; delay++) begin
      clear_errors();
      index = $urandom_range(taps - 1);
      copy_taps_now(set);
      set[index] = random_tap(500);
      base = beat_loaded;
      push_random_packet(512, 600);
      beat_stop_at = base;
      beat_run = 1'b1;
      fork
        apb_access(1'b1, ADDR_TAP + 12'(4 * index), tap_register(set[index]), 4'hF, data, slave_error);
        begin
          @(posedge apb_psel);
          wait_cycles(delay);
          beat_stop_at = BEAT_MAX;
        end
      join
      wait_cycles(100);
      beats_taken = beat_index - base;
      seen = swaps_seen;
      if (slave_error) begin
        expect_update_of_packet(base);
        beat_wait(base + 512, 4000);
        wait_swap_or_report(seen + 1, 4000, "update that won the bank from a TAP write");
      end else begin
        apb_write(ADDR_CTRL, 32'h1);
        settle_config();
        beat_wait(base + 512, 4000);
        repeat (12) @(posedge pclk);
        apb_read(ADDR_ERROR, errors);
        if (errors[ERROR_TAP_PACKET] != (beats_taken > 0))
          report_error($sformatf("%0d beats taken before APB took the bank: TAP_PACKET %0d, expected %0d", beats_taken,
                                 errors[ERROR_TAP_PACKET], beats_taken > 0));
        expect_swap(set);
        apb_write(ADDR_SWAP, 32'h1);
        wait_swap_or_report(seen + 1, 4000, "APB's swap after a cut packet");
        apb_write(ADDR_CTRL, 32'h3);
        settle_config();
      end
      $display("held_beat_state cut: beats %0d cycles after the TAP write, %0d taken, TAP write PSLVERR %0d", delay,
               beats_taken, slave_error);
      sequence_verdict(errors_before, "held_beat_state", rule);
    end

    // tap 0 taken as APB takes the bank, then STEP changed
    traffic_on = 1'b0;
    rx_drain(4000);
    fresh_core();
    configure(1'b1, 1'b1, 2, 'h3A0, 7, 4);
    random_set(set, 300);
    install_taps(set);
    traffic_on = 1'b1;
    rx_run = 1'b1;
    for (int delay = 4; delay <= 14; delay++) begin
      index = $urandom_range(taps - 1);
      copy_taps_now(set);
      set[index] = random_tap(500);
      base = beat_loaded;
      push_random_packet(512, 600);
      beat_stop_at = base + 2;
      beat_run = 1'b1;
      beat_wait(base + 2, 4000);
      fork
        apb_access(1'b1, ADDR_TAP + 12'(4 * index), tap_register(set[index]), 4'hF, data, slave_error);
        begin
          @(posedge apb_psel);
          wait_cycles(delay);
          beat_stop_at = BEAT_MAX;
        end
      join
      wait_cycles(100);
      beats_taken = beat_index - base;
      seen = swaps_seen;
      if (slave_error) begin
        expect_update_of_packet(base);
        beat_wait(base + 512, 4000);
        wait_swap_or_report(seen + 1, 4000, "update that won the bank from a TAP write");
      end else begin
        apb_write(ADDR_STEP, 32'd1);
        cfg_step = 1;
        settle_config();
        expect_swap(set);
        apb_write(ADDR_SWAP, 32'h1);
        wait_swap_or_report(seen + 1, 4000, "APB's swap");
        expect_update_two_steps(base, beats_taken, 7, 1);
        beat_wait(base + 512, 4000);
        wait_swap_or_report(seen + 2, 4000, $sformatf("update with %0d beats taken at STEP 7", beats_taken));
        apb_write(ADDR_STEP, 32'd7);
        cfg_step = 7;
        settle_config();
      end
      read_taps(taps_now, $sformatf("TAP write %0d cycles before tap 0, %0d beats taken at STEP 7", delay,
                                    beats_taken));
      $display("held_beat_state step: beats %0d cycles after the TAP write, %0d taken, TAP write PSLVERR %0d", delay,
               beats_taken, slave_error);
      sequence_verdict(errors_before, "held_beat_state", rule);
    end

    // first beat taken at APB's swap with UPDATE_EN 0, which is set during the refresh
    traffic_on = 1'b0;
    rx_drain(4000);
    fresh_core();
    configure(1'b1, 1'b0, 2, 'h3A0, 4, 6);
    random_set(set, 300);
    install_taps(set);
    traffic_on = 1'b1;
    rx_run = 1'b1;
    for (int delay = 8; delay <= 13; delay++) begin
      clear_errors();
      index = $urandom_range(taps - 1);
      copy_taps_now(set);
      set[index] = random_tap(500);
      base = beat_loaded;
      push_random_packet(5, 600);
      beat_stop_at = base;
      beat_run = 1'b1;
      rx_pause();
      apb_write(ADDR_TAP + 12'(4 * index), tap_register(set[index]));
      seen = swaps_seen;
      expect_swap(set);
      apb_write(ADDR_SWAP, 32'h1);
      rx_run = 1'b1;

      // the swap falls on the sample with count 4
      start = accepted;
      while (accepted == start || symbol_position != 4)
        @(posedge clk);
      wait_cycles(delay);
      beat_stop_at = BEAT_MAX;
      wait_swap_or_report(seen + 1, 2000, "APB's swap");

      // UPDATE_EN set while the refresh holds the stream, which no beat can pass meanwhile
      beats_taken = beat_index - base;
      judged = !tap_tready;
      apb_write(ADDR_CTRL, 32'h3);
      repeat (4) @(posedge pclk);
      judged &= !tap_tready && beat_index - base == beats_taken;
      beat_wait(base + 5, 4000);
      repeat (12) @(posedge pclk);
      apb_read(ADDR_ERROR, errors);
      if (judged && errors[ERROR_TAP_PACKET] != (beats_taken == 0))
        report_error($sformatf("%0d beats taken at APB's swap before UPDATE_EN was set: TAP_PACKET %0d, expected %0d",
                               beats_taken, errors[ERROR_TAP_PACKET], beats_taken == 0));
      apb_write(ADDR_CTRL, 32'h1);
      settle_config();
      $display("held_beat_state swap: beats %0d cycles after count 3, %0d taken before UPDATE_EN, judged %0d", delay,
               beats_taken, judged);
      sequence_verdict(errors_before, "held_beat_state", rule);
    end

    traffic_on = 1'b0;
    rx_drain(4000);
  endtask

  // CORE RESET
  task automatic check_registers_kept(input string what);
    apb_expect(ADDR_CTRL, 32'h3, 32'hFFFF_FFFF, what);
    apb_expect(ADDR_LOOP_DELAY, 32'h5, 32'hFFFF_FFFF, what);
    apb_expect(ADDR_GAIN, 32'h3A0, 32'hFFFF_FFFF, what);
    apb_expect(ADDR_STEP, 32'h2, 32'hFFFF_FFFF, what);
    apb_expect(ADDR_SYMBOL_LEN, 32'd32, 32'hFFFF_FFFF, what);
  endtask

  // An access outstanding when the core enters reset must end with PSLVERR.
  task automatic access_across_reset(input int kind, input real offset_ns);
    logic [31:0] data;
    bit slave_error;
    realtime reset_time;
    realtime end_time;
    if (kind == 2)
      apb_write(ADDR_TAP + 12'h8, 32'h0012_0034);
    reset_time = 0;
    fork
      begin
        case (kind)
          0: apb_access(1'b0, ADDR_TAP + 12'h4, 32'h0, 4'h0, data, slave_error);
          1: apb_access(1'b1, ADDR_TAP + 12'h4, 32'h0056_0078, 4'hF, data, slave_error);
          default: apb_access(1'b1, ADDR_SWAP, 32'h1, 4'hF, data, slave_error);
        endcase
        end_time = $realtime;
      end
      begin
        #(offset_ns);
        rst_n = 1'b0;
        reset_time = $realtime;
        reference_reset();
        wait_cycles(6);
        core_reset_release();
      end
    join
    // the pclk side may learn of the reset up to two pclk edges late
    if (apb_start_time < reset_time && end_time > reset_time + 41.0 && !slave_error)
      report_error($sformatf("access %0d ended OKAY after rst_n asserted (offset %0.1f ns)", kind, offset_ns));
    if (kind == 0 && !slave_error && data != 0)
      report_error($sformatf("tap read across reset returned 0x%08h", data));
    wait_status(STATUS_CORE_READY, 1'b1, 2000, "core ready after reset");
    status_expect(32'h1, 32'h1F, "status after reset");
    apb_expect(ADDR_SWAP_COUNT, 32'h0, 32'hFFFF, "swap count after reset");
  endtask

  task automatic test_core_reset();
    logic [23:0] set [MAX_TAPS];
    logic [31:0] data;
    bit slave_error;
    int positions [5];
    int position;
    int base;
    int seen;
    int first;
    real offsets [7] = '{0.0, 7.0, 13.0, 21.0, 34.0, 55.0, 89.0};

    fresh_core();
    configure(1'b1, 1'b1, 5, 'h3A0, 2, 32);
    load_bins_case("bins_64qam");
    configure_slice();
    random_set(set, 300);
    install_taps(set);
    reset_checks = 1'b1;
    traffic_on = 1'b1;
    rx_run = 1'b1;

    // one whole pass of carriers first
    push_carriers(0, case_carriers);
    push_expected_bins();
    bin_check = 1'b1;
    car_run = 1'b1;
    bin_wait(bin_expected, 40000);

    positions = '{0, 1, case_discard / 2, case_discard - 1, case_discard};
    for (int i = 0; i < 5; i++) begin
      position = positions[i];

      // carriers of a live symbol up to the reset point, and a packet whose first beat waits for the reset
      bin_check = 1'b0;
      push_carriers(0, position);
      while (car_index < car_loaded)
        wait_cycles(1);
      wait_cycles(5 + i);
      base = beat_loaded;
      push_random_packet(512, 600);
      beat_stop_at = base;
      beat_run = 1'b1;

      // every stream holds valid through the reset, so the first transfer falls in the first ready cycle
      core_reset_assert();
      beat_stop_at = BEAT_MAX;
      expect_update_of_packet(base);
      if (position < case_discard)
        push_carriers(position, case_carriers);
      else
        push_carriers(0, case_carriers);
      wait_cycles(8);
      bin_received = 0;
      bin_expected = 0;
      core_reset_release();

      // a TAP read in the first pclk cycle after the reset ends
      apb_access(1'b0, ADDR_TAP, 32'h0, 4'h0, data, slave_error);
      if (!slave_error && data != 0)
        report_error($sformatf("TAP[0] reads 0x%08h right after a core reset", data));
      wait_status(STATUS_CORE_READY, 1'b1, 2000, "core ready after rst_n in traffic");
      check_registers_kept("registers kept over rst_n");

      push_expected_bins();
      bin_check = 1'b1;
      seen = swaps_seen;
      bin_wait(bin_expected, 60000);
      wait_swap_seen(seen + 1, 40000);
      wait_cycles(600);
      if (bin_received != bin_expected)
        report_error($sformatf("%0d bins after reset at carrier %0d, expected %0d", bin_received, position,
                               bin_expected));
      apb_expect(ADDR_SYMBOL_COUNT, case_packets, 32'hFFFF, "SYMBOL_COUNT after reset");
    end

    // rst_n at different phases of TAP and SWAP accesses
    traffic_on = 1'b0;
    rx_drain(4000);
    car_run = 1'b0;
    for (int kind = 0; kind < 3; kind++)
      for (int o = 0; o < 7; o++)
        access_across_reset(kind, offsets[o] + 2.3 * kind);

    // rst_n with a result on its way to the output buffer
    first = accepted;
    rx_push_generated(1, 600);
    wait (accepted > first);
    wait (cycle == sample_edge[first] + 3);
    #1.0;
    rst_n = 1'b0;
    reference_reset();
    wait_cycles(6);
    core_reset_release();
    wait_status(STATUS_CORE_READY, 1'b1, 2000, "core ready after rst_n with a result in flight");
    wait_cycles(20);
    if (tx_received != 0)
      report_error("an output sample came from a sample taken before rst_n");

    // a pending swap request is discarded by the reset
    apb_write(ADDR_TAP + 12'h10, 32'h0111_0222);
    apb_write(ADDR_SWAP, 32'h1);
    status_expect(32'h15, 32'h1D, "swap pending before the reset");
    core_reset_pulse();
    status_expect(32'h1, 32'h1F, "no swap pending after the reset");
    rx_push_generated(3 * cfg_symbol_len, 400);
    rx_run = 1'b1;
    rx_drain(100 * cfg_symbol_len);
    repeat (20) @(posedge pclk);
    apb_expect(ADDR_SWAP_COUNT, 32'h0, 32'hFFFF, "no swap after the reset discarded the request");
    check_registers_kept("registers kept over many core resets");

    // an error bit to keep
    core_reset_pulse();
    rx_generated_position = 0;
    configure(1'b1, 1'b0, 2, 'h3A0, 2, 4);
    random_set(set, 500);
    install_taps(set);
    rx_push_generated(40, 1200);
    rx_drain(4000);
    apb_expect_error(1'b1, ADDR_SWAP, 32'h1, 4'hF, "SWAP with no owner before a long core reset");
    wait_error_bit(ERROR_SWAP_REFUSED, 100, "SWAP_REFUSED before a long core reset");

    // status and counts during a long core reset
    core_reset_assert();
    repeat (6) @(posedge pclk);
    apb_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS in core reset");
    apb_expect(ADDR_SWAP_COUNT, 32'h0, 32'hFFFF_FFFF, "SWAP_COUNT in core reset");
    apb_expect(ADDR_SYMBOL_COUNT, 32'h0, 32'hFFFF_FFFF, "SYMBOL_COUNT in core reset");
    apb_expect(ADDR_ERROR, 32'h1 << ERROR_SWAP_REFUSED, 32'h1 << ERROR_SWAP_REFUSED, "ERROR in core reset");
    core_reset_release();
    wait_status(STATUS_CORE_READY, 1'b1, 2000, "core ready after a long core reset");
    clear_errors();

    // a history to lose in a short reset
    // A long reset would clear the history even without its reset, because the history clock runs during reset.
    rx_push_generated(40, 1200);
    rx_drain(4000);
    core_reset_pulse();

    // swap at the first boundary after the reset
    // The first estimates with the new taps read history positions from before the reset, which must be zero.
    random_set(set, 500);
    write_taps(set);
    seen = swaps_seen;
    expect_swap(set);
    apb_write(ADDR_SWAP, 32'h1);
    rx_push(random_tap(1200), 1'b1);
    rx_generated_position = 0;
    rx_push_generated(3 * 4, 1200);
    rx_drain(4000);
    if (swaps_seen != seen + 1)
      report_error("no swap at the first boundary after a core reset");

    test_reset_cut_packet();
  endtask

  // TAP PACKET CUT BY A CORE RESET
  // The rest of the cut packet is taken off the queue, so that the next beats open a good packet. Its tap_tlast must
  // stop the stream at that edge, although the first beat of the packet behind it is already offered.
  task automatic test_reset_cut_packet();
    logic [23:0] set [MAX_TAPS];
    int cuts [3] = '{1, 37, 300};
    int errors_before;
    int base;
    int first;
    int seen;
    int start;
    string rule;

    errors_before = error_count;
    rule = "a good packet after a packet cut by rst_n must stop the tap stream at its tap_tlast";
    traffic_on = 1'b0;
    rx_drain(4000);
    fresh_core();
    configure(1'b1, 1'b1, 3, 'h3A0, 3, 32);
    random_set(set, 300);
    install_taps(set);
    reset_checks = 1'b1;
    traffic_amplitude = 1000;
    traffic_on = 1'b1;
    rx_run = 1'b1;

    foreach (cuts[i]) begin
      // packet cut after its first beats
      base = beat_loaded;
      push_random_packet(512, 600);
      beat_stop_at = base + cuts[i];
      beat_run = 1'b1;
      beat_wait(base + cuts[i], 4000);
      wait_cycles(2);
      core_reset_pulse();
      beat_loaded = beat_index;
      beat_stop_at = BEAT_MAX;

      // good packet with the next one right behind it
      first = beat_loaded;
      push_random_packet(512, 600);
      push_random_packet(512, 600);
      expect_update_of_packet(first);
      seen = swaps_seen;

      // port just after tap_tlast
      start = cycle;
      @(negedge clk);
      while (!(tap_tvalid && tap_tready && tap_tlast)) begin
        @(negedge clk);
        if (cycle - start > 4000)
          fail("the good packet after a core reset never ended");
      end
      @(negedge clk);
      if (tap_tready)
        report_error($sformatf("cut after %0d beats by rst_n: tap_tready high after the tap_tlast of the next packet",
                               cuts[i]));
      @(negedge clk);
      if (beat_index != first + 512)
        report_error($sformatf("cut after %0d beats by rst_n: a beat taken in the cycle after the next tap_tlast",
                               cuts[i]));
      $display("reset_cut_packet: packet cut after %0d beats", cuts[i]);
      sequence_verdict(errors_before, "reset_cut_packet", rule);

      // both updates through their swaps
      wait_swap_or_report(seen + 1, 4000, "update after a core reset");
      expect_update_of_packet(first + 512);
      beat_wait(first + 1024, 4000);
      wait_swap_or_report(seen + 2, 4000, "second update after a core reset");
    end
    sequence_verdict(errors_before, "reset_cut_packet", rule);

    traffic_on = 1'b0;
    rx_drain(4000);
  endtask

  // APB RESET
  // Samples met by presetn may use the old or the default configuration. The stream pauses before presetn
  // releases, so that no sample meets the first write after it.
  task automatic apb_reset_pulse();
    @(negedge pclk);
    #3.0;
    apb_reset_pulse_now();
  endtask

  task automatic apb_reset_pulse_now();
    presetn = 1'b0;
    alt_enable = cfg_enable;
    alt_delay = cfg_delay;
    alt_gain = cfg_gain;
    alt_valid = 1'b1;
    cfg_enable = 1'b0;
    cfg_delay = 2;
    cfg_gain = 'h400;
    cfg_step = 4;
    cfg_symbol_len = 'h2800;
    repeat (12) @(posedge pclk);
    rx_pause();
    @(posedge pclk);
    #4.0;
    presetn = 1'b1;
  endtask

  task automatic check_defaults(input string what);
    apb_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, what);
    apb_expect(ADDR_LOOP_DELAY, 32'h2, 32'hFFFF_FFFF, what);
    apb_expect(ADDR_GAIN, 32'h400, 32'hFFFF_FFFF, what);
    apb_expect(ADDR_STEP, 32'h4, 32'hFFFF_FFFF, what);
    apb_expect(ADDR_SYMBOL_LEN, 32'h2800, 32'hFFFF_FFFF, what);
    apb_expect(ADDR_SLICE, 32'h40, 32'hFFFF_FFFF, what);
    apb_expect(ADDR_QAM_UNIT, 32'h400, 32'hFFFF_FFFF, what);
    apb_expect(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, what);
  endtask

  task automatic test_apb_reset();
    logic [23:0] set [MAX_TAPS];
    logic [31:0] count;
    int base;
    int seen;

    fresh_core();
    configure(1'b1, 1'b1, 5, 'h3A0, 2, 32);
    apb_write(ADDR_SLICE, 32'h23);
    apb_write(ADDR_QAM_UNIT, 32'h1234);
    random_set(set, 300);
    install_taps(set);
    reset_checks = 1'b1;

    // presetn while APB owns the shadow bank, with its swap pending and no boundary in sight
    copy_taps_now(set);
    apb_write(ADDR_TAP + 12'h20, 32'h0345_0678);
    apb_write(ADDR_SWAP, 32'h1);
    status_expect(32'h14, 32'h1C, "APB owns with a swap pending");
    apb_read(ADDR_SWAP_COUNT, count);
    apb_reset_pulse();
    settle_config();
    alt_valid = 1'b0;
    check_defaults("registers after presetn");
    status_expect(32'h1, 32'h1D, "ownership and pending swap dropped by presetn");
    read_taps(set, "shadow refreshed after presetn");

    // the core follows the defaults: cancellation off, unity gain
    rx_push_generated(4 * 32 - rx_generated_position, 800);
    rx_run = 1'b1;
    rx_drain(100 * 32);
    apb_expect(ADDR_SWAP_COUNT, count, 32'hFFFF, "no swap after presetn discarded the request");

    // and tap updates go on
    apb_write(ADDR_SYMBOL_LEN, 32);
    apb_write(ADDR_CTRL, 32'h3);
    cfg_symbol_len = 32;
    cfg_enable = 1'b1;
    settle_config();
    clear_errors();
    base = beat_loaded;
    push_random_packet(512, 600);
    seen = swaps_seen;
    expect_update_of_packet(base);
    beat_run = 1'b1;
    traffic_on = 1'b1;
    wait_swap_seen(seen + 1, 40000);

    // presetn during a configuration copy leaves the core on the defaults
    rx_pause();
    apb_write(ADDR_GAIN, 32'h155);
    repeat (2) @(posedge pclk);
    apb_reset_pulse();
    settle_config();
    alt_valid = 1'b0;
    apb_expect(ADDR_GAIN, 32'h400, 32'hFFFF_FFFF, "GAIN after presetn during its copy");
    rx_run = 1'b1;
    wait_cycles(12 * 40);

    // presetn alone in mid-traffic on a non-default configuration
    configure(1'b1, 1'b1, 7, 'h2C0, 2, 32);
    apb_write(ADDR_SLICE, 32'h52);
    wait_cycles(500 + $urandom_range(100));
    apb_reset_pulse();

    // a write in the first pclk cycle after presetn rises
    apb_write(ADDR_CTRL, 32'h1);
    settle_config();
    cfg_enable = 1'b1;
    alt_valid = 1'b0;
    rx_run = 1'b1;
    apb_expect(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, "write right after presetn");
    apb_expect(ADDR_LOOP_DELAY, 32'h2, 32'hFFFF_FFFF, "defaults after presetn");
    apb_expect(ADDR_GAIN, 32'h400, 32'hFFFF_FFFF, "defaults after presetn");
    apb_expect(ADDR_SLICE, 32'h40, 32'hFFFF_FFFF, "defaults after presetn");
    apb_expect(ADDR_SWAP_COUNT, count + 1, 32'hFFFF, "core swap count kept over presetn");
    wait_cycles(12 * 200);
    traffic_on = 1'b0;
    rx_drain(4000);

    // both resets, with presetn held well past the core's clearing, so no configuration copy can arrive
    @(negedge pclk);
    presetn = 1'b0;
    cfg_enable = 1'b0;
    cfg_delay = 2;
    cfg_gain = 'h400;
    cfg_step = 4;
    cfg_symbol_len = 'h2800;
    core_reset_assert();
    wait_cycles(6);
    core_reset_release();
    copy_wait_check = 1'b1;
    wait_cycles(1500);
    copy_wait_check = 1'b0;
    @(posedge pclk);
    #4.0;
    presetn = 1'b1;
    wait_status(STATUS_CORE_READY, 1'b1, 2000, "core ready once the defaults are copied");
    check_defaults("registers after both resets");
    rx_push_generated(24, 800);
    rx_drain(4000);
  endtask

  // STALLS
  task automatic test_stalls();
    logic [23:0] set [MAX_TAPS];
    int peak_in_stall;

    fresh_core();
    configure(1'b1, 1'b0, 4, 'h3A0, 4, 32);
    random_set(set, 400);
    install_taps(set);
    load_bins_case("bins_16qam");
    configure_slice();
    push_carriers(0, case_carriers);
    push_expected_bins();
    bin_check = 1'b1;
    reset_checks = 1'b1;

    rx_push_generated(700, 1500);
    outstanding_peak = 0;
    tx_ready_percent = 60;
    bin_ready_percent = 40;
    rx_gap_percent = 20;
    car_gap_percent = 20;
    rx_run = 1'b1;
    car_run = 1'b1;

    // long stretches of back-pressure
    for (int i = 0; i < 6; i++) begin
      wait_cycles(400 + $urandom_range(600));
      tx_stall_cycles = 150 + $urandom_range(250);
      bin_stall_cycles = 300 + $urandom_range(600);
      wait_cycles(120);
      if (rx_tready)
        report_error("rx_tready high while tx is stalled and the output buffer is full");
      if (accepted - tx_received < 2)
        report_error($sformatf("only %0d samples waiting during a tx stall", accepted - tx_received));
    end

    tx_ready_percent = 100;
    bin_ready_percent = 100;
    rx_gap_percent = 0;
    car_gap_percent = 0;
    rx_drain(40000);
    bin_wait(bin_expected, 40000);
    wait_cycles(600);
    if (outstanding_peak > 3)
      report_error($sformatf("%0d samples accepted without their outputs taken", outstanding_peak));
    if (bin_received != bin_expected)
      report_error($sformatf("%0d bins, expected %0d", bin_received, bin_expected));
    if (car_index != car_loaded)
      report_error($sformatf("%0d of %0d carriers accepted", car_index, car_loaded));
  endtask

  // REGISTERS
  task automatic check_rw(input logic [11:0] address, input logic [31:0] value, input string what);
    apb_write(address, value);
    apb_expect(address, value, 32'hFFFF_FFFF, what);
  endtask

  task automatic check_range_error(input logic [11:0] address, input logic [31:0] value, input logic [31:0] kept,
                                   input string what);
    apb_expect_error(1'b1, address, value, 4'hF, what);
    apb_expect(address, kept, 32'hFFFF_FFFF, {what, ", value kept"});
  endtask

  // A read of SWAP with bit 0 on the data bus must stay a read.
  task automatic swap_read_with_data(input string what);
    logic [31:0] data;
    bit slave_error;
    apb_access(1'b0, ADDR_SWAP, 32'h1, 4'h0, data, slave_error);
    if (slave_error || data != 0)
      report_error($sformatf("%s: SWAP read gave PSLVERR %0d and 0x%08h", what, slave_error, data));
  endtask

  function automatic bit address_mapped(input logic [11:0] address);
    return address[1:0] == 2'b00 && (address <= ADDR_SYMBOL_COUNT ||
                                     (address >= ADDR_TAP && address < ADDR_TAP + 12'(4 * taps)));
  endfunction

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] id;
    logic [11:0] alias_address;

    // reset values
    apb_read(ADDR_ID, id);
    check_value("ID", longint'({16'h4B45, 8'(lanes), 8'h01}), longint'(id));
    apb_expect(ADDR_SWAP, 32'h0, 32'hFFFF_FFFF, "SWAP reads 0");
    swap_read_with_data("no owner");
    check_defaults("reset values");
    apb_expect(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after reset");
    apb_expect(ADDR_SWAP_COUNT, 32'h0, 32'hFFFF_FFFF, "SWAP_COUNT after reset");
    apb_expect(ADDR_SYMBOL_COUNT, 32'h0, 32'hFFFF_FFFF, "SYMBOL_COUNT after reset");
    apb_expect(ADDR_TAP, 32'h0, 32'hFFFF_FFFF, "TAP[0] after reset");
    apb_expect(ADDR_TAP + 12'(4 * (taps - 1)), 32'h0, 32'hFFFF_FFFF, "last TAP after reset");

    // read and write
    check_rw(ADDR_CTRL, 32'h3, "CTRL");
    check_rw(ADDR_CTRL, 32'h0, "CTRL");
    check_rw(ADDR_LOOP_DELAY, 32'd17, "LOOP_DELAY");
    check_rw(ADDR_LOOP_DELAY, 32'd2, "LOOP_DELAY");
    check_rw(ADDR_GAIN, 32'hFFF, "GAIN");
    check_rw(ADDR_GAIN, 32'h0, "GAIN");
    check_rw(ADDR_STEP, 32'd11, "STEP");
    check_rw(ADDR_STEP, 32'd0, "STEP");
    check_rw(ADDR_SYMBOL_LEN, 32'd4, "SYMBOL_LEN");
    check_rw(ADDR_SYMBOL_LEN, 32'd65535, "SYMBOL_LEN");
    check_rw(ADDR_SLICE, 32'h73, "SLICE");
    check_rw(ADDR_SLICE, 32'h00, "SLICE");
    check_rw(ADDR_QAM_UNIT, 32'hFFFF, "QAM_UNIT");
    check_rw(ADDR_QAM_UNIT, 32'h0001, "QAM_UNIT");

    // values out of range
    check_range_error(ADDR_LOOP_DELAY, 32'd1, 32'd2, "LOOP_DELAY 1");
    check_range_error(ADDR_LOOP_DELAY, 32'd18, 32'd2, "LOOP_DELAY 18");
    check_range_error(ADDR_LOOP_DELAY, 32'd31, 32'd2, "LOOP_DELAY 31");
    check_range_error(ADDR_STEP, 32'd12, 32'd0, "STEP 12");
    check_range_error(ADDR_STEP, 32'd15, 32'd0, "STEP 15");
    check_range_error(ADDR_SYMBOL_LEN, 32'd3, 32'd65535, "SYMBOL_LEN 3");
    check_range_error(ADDR_SYMBOL_LEN, 32'd0, 32'd65535, "SYMBOL_LEN 0");

    // partial strobes change nothing
    for (int strobe = 0; strobe < 15; strobe++) begin
      apb_expect_error(1'b1, ADDR_GAIN, 32'h0000_0123, 4'(strobe), $sformatf("GAIN with strobe %04b", strobe));
      apb_expect(ADDR_GAIN, 32'h0, 32'hFFFF_FFFF, "GAIN kept after a partial strobe");
    end
    apb_expect_error(1'b1, ADDR_TAP, 32'h0000_0123, 4'b0011, "TAP with a partial strobe");
    apb_expect_error(1'b1, ADDR_ERROR, 32'h7, 4'b1110, "ERROR with a partial strobe");

    // addresses outside the map
    apb_expect_error(1'b0, 12'h034, 32'h0, 4'h0, "read of 0x034");
    apb_expect_error(1'b1, 12'h034, 32'h1, 4'hF, "write of 0x034");
    apb_expect_error(1'b0, 12'h400, 32'h0, 4'h0, "read of 0x400");
    apb_expect_error(1'b0, 12'h7FC, 32'h0, 4'h0, "read of 0x7FC");
    apb_expect_error(1'b0, ADDR_TAP + 12'(4 * taps), 32'h0, 4'h0, "read of TAP[TAPS]");
    apb_expect_error(1'b1, ADDR_TAP + 12'(4 * taps), 32'h1, 4'hF, "write of TAP[TAPS]");
    apb_expect_error(1'b0, 12'hFFC, 32'h0, 4'h0, "read of 0xFFC");
    apb_expect(ADDR_STATUS, 32'h0, 32'h1 << STATUS_APB_OWNS, "no ownership from refused TAP accesses");

    // every single-bit alias of a register outside the map
    for (int r = 0; r <= 13; r++)
      for (int b = 2; b < 12; b++) begin
        alias_address = (r == 13 ? ADDR_TAP : 12'(4 * r)) ^ (12'h1 << b);
        if (!address_mapped(alias_address))
          apb_expect_error(1'b0, alias_address, 32'h0, 4'h0, $sformatf("read of 0x%03h", alias_address));
      end

    apb_expect_error(1'b0, 12'h006, 32'h0, 4'h0, "read of 0x006");
    apb_expect_error(1'b1, 12'h00D, 32'h3, 4'hF, "write of 0x00D");
    apb_expect_error(1'b0, ADDR_TAP + 12'h2, 32'h0, 4'h0, "read of 0x802");

    // read-only registers refuse writes
    apb_expect_error(1'b1, ADDR_ID, 32'h0, 4'hF, "write of ID");
    apb_expect(ADDR_ID, id, 32'hFFFF_FFFF, "ID after a write");
    apb_expect_error(1'b1, ADDR_STATUS, 32'h1F, 4'hF, "write of STATUS");
    apb_expect(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after a write");
    apb_expect_error(1'b1, ADDR_SWAP_COUNT, 32'h55, 4'hF, "write of SWAP_COUNT");
    apb_expect(ADDR_SWAP_COUNT, 32'h0, 32'hFFFF_FFFF, "SWAP_COUNT after a write");
    apb_expect_error(1'b1, ADDR_SYMBOL_COUNT, 32'h55, 4'hF, "write of SYMBOL_COUNT");
    apb_expect(ADDR_SYMBOL_COUNT, 32'h0, 32'hFFFF_FFFF, "SYMBOL_COUNT after a write");

    // bits outside the fields are ignored, and the range check sees the field alone
    apb_write(ADDR_LOOP_DELAY, 32'hFFFF_FFE5);
    apb_expect(ADDR_LOOP_DELAY, 32'h5, 32'hFFFF_FFFF, "LOOP_DELAY written with bits outside its field");
    apb_write(ADDR_STEP, 32'hABCD_EF03);
    apb_expect(ADDR_STEP, 32'h3, 32'hFFFF_FFFF, "STEP written with bits outside its field");
    apb_write(ADDR_SLICE, 32'hFFFF_FFFF);
    apb_expect(ADDR_SLICE, 32'h73, 32'hFFFF_FFFF, "SLICE written with every bit set");
    apb_write(ADDR_SYMBOL_LEN, 32'h0001_0008);
    apb_expect(ADDR_SYMBOL_LEN, 32'h8, 32'hFFFF_FFFF, "SYMBOL_LEN written with bit 16 set");
    apb_write(ADDR_CTRL, 32'hFFFF_FFFC);
    apb_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL written with bits outside its fields");
    apb_write(ADDR_SWAP, 32'h0);
    status_expect(32'h1, 32'hFFFF_FFFF, "SWAP of 0 does nothing");
    apb_expect(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, "SWAP of 0 is no refused swap");

    // W1C on every error bit
    apb_write(ADDR_SYMBOL_LEN, 32'd8);
    cfg_symbol_len = 8;
    settle_config();
    rx_push(24'h0, 1'b1);
    rx_push(24'h0, 1'b0);
    rx_push(24'h0, 1'b1);
    rx_run = 1'b1;
    rx_drain(2000);
    wait_error_bit(ERROR_RX_TLAST, 100, "RX_TLAST");
    apb_write(ADDR_CTRL, 32'h2);
    settle_config();
    push_random_packet(20, 100);
    beat_run = 1'b1;
    beat_wait(20, 1000);
    wait_error_bit(ERROR_TAP_PACKET, 100, "TAP_PACKET");
    apb_expect_error(1'b1, ADDR_SWAP, 32'h1, 4'hF, "SWAP with no owner");
    wait_error_bit(ERROR_SWAP_REFUSED, 100, "SWAP_REFUSED");
    apb_expect(ADDR_ERROR, 32'h7, 32'hFFFF_FFFF, "all error bits");
    apb_write(ADDR_ERROR, 32'h0);
    apb_expect(ADDR_ERROR, 32'h7, 32'hFFFF_FFFF, "ERROR after writing 0");
    apb_write(ADDR_ERROR, 32'h2);
    apb_expect(ADDR_ERROR, 32'h5, 32'hFFFF_FFFF, "ERROR after clearing TAP_PACKET");
    apb_write(ADDR_ERROR, 32'h5);
    apb_expect(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after clearing the rest");

    // tap window: fields only, first write takes the bank
    apb_write(ADDR_TAP + 12'h4, 32'hFABC_FDEF);
    apb_expect(ADDR_TAP + 12'h4, 32'h0ABC_0DEF, 32'hFFFF_FFFF, "TAP[1]");
    apb_write(ADDR_TAP + 12'(4 * (taps - 1)), 32'h0800_07FF);
    apb_expect(ADDR_TAP + 12'(4 * (taps - 1)), 32'h0800_07FF, 32'hFFFF_FFFF, "last TAP");
    status_expect(32'h5, 32'hFFFF_FFFF, "STATUS with APB owning the shadow bank");
    swap_read_with_data("APB owning the shadow bank");
    status_expect(32'h5, 32'hFFFF_FFFF, "no swap pending after a SWAP read");
    apb_write(ADDR_SWAP, 32'h1);
    apb_expect_error(1'b1, ADDR_SWAP, 32'h1, 4'hF, "second SWAP while pending");
    wait_error_bit(ERROR_SWAP_REFUSED, 100, "SWAP_REFUSED while pending");
    apb_write(ADDR_ERROR, 32'h4);


    // SWAP carried out at the next boundary, STATUS follows
    status_expect(32'h15, 32'h1F, "STATUS with a swap pending");
    rx_push_generated(2 * 8 - rx_generated_position, 0);
    rx_drain(2000);
    status_expect(32'h3, 32'h1F, "STATUS after the swap: bank B active");
    apb_expect(ADDR_SWAP_COUNT, 32'h1, 32'hFFFF_FFFF, "SWAP_COUNT after one swap");
    apb_expect(ADDR_TAP + 12'h4, 32'h0ABC_0DEF, 32'hFFFF_FFFF, "TAP[1] refreshed from the new active bank");
    test_copy_latency();
  endtask

  // CONFIGURATION COPY LATENCY
  // With APB owning the shadow bank and no packet, tap_tready follows UPDATE_EN one clk edge after the copy lands,
  // so it shows when each copy reaches the core. Every write of CTRL follows the previous one by a gap that grows
  // by one pclk cycle per round, so that the writes meet every phase of the request and acknowledge handshake.
  localparam int COPY_ROUNDS = 24;
  localparam int COPY_FIRST_GAP = 21;

  int unsigned tap_ready_changes = 0;
  realtime     tap_ready_change_time = 0;

  always @(tap_tready) begin
    tap_ready_changes++;
    tap_ready_change_time = $realtime;
  end

  task automatic test_copy_latency();
    logic [31:0] data;
    int errors_before;
    int gap;
    int changes_before;
    int waited;
    bit update;
    realtime setup_edge;
    realtime write_end;
    realtime latency;
    realtime latency_limit;
    realtime latency_largest;

    errors_before = error_count;
    streams_idle();
    if (beat_index != beat_loaded || tap_tvalid)
      fail("copy_latency needs the tap stream empty");
    apb_write(ADDR_CTRL, 32'h0);
    settle_config();

    // refresh after an earlier swap
    waited = 0;
    while (!tap_tready && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (!tap_tready)
      report_error("tap_tready low with UPDATE_EN 0 and no packet");

    // APB takes the bank with the tap it already holds
    changes_before = tap_ready_changes;
    apb_read(ADDR_TAP, data);
    apb_write(ADDR_TAP, data);
    status_expect(32'h1 << STATUS_APB_OWNS, 32'h1 << STATUS_APB_OWNS, "APB owns the shadow bank");
    if (tap_ready_changes != changes_before)
      report_error("tap_tready changed at a TAP write with UPDATE_EN 0");
    sequence_verdict(errors_before, "copy_latency", "tap_tready must stay high while UPDATE_EN is 0");

    // UPDATE_EN set, then cleared, in each round
    latency_limit = 3.0 * PCLK_PERIOD_NS + clk_period_ns;
    latency_largest = 0;
    update = 1'b0;
    for (int round = 0; round < COPY_ROUNDS; round++) begin
      gap = COPY_FIRST_GAP + round;
      for (int i = 0; i < 2; i++) begin
        update = !update;
        changes_before = tap_ready_changes;
        apb_write(ADDR_CTRL, {30'b0, update, 1'b0});
        setup_edge = apb_start_time + PCLK_PERIOD_NS / 2.0;
        write_end = $realtime - PCLK_PERIOD_NS / 2.0;
        repeat (gap - 1) @(posedge pclk);

        latency = tap_ready_change_time - write_end;
        if (tap_ready_changes == changes_before) begin
          report_error($sformatf("round %0d, gap %0d: tap_tready did not follow UPDATE_EN %0d", round, gap, update));
        end else begin
          if (tap_ready_changes != changes_before + 1 || tap_tready == update)
            report_error($sformatf("round %0d, gap %0d: tap_tready changed %0d times and is %0d after UPDATE_EN %0d",
                                   round, gap, tap_ready_changes - changes_before, tap_tready, update));
          if (tap_ready_change_time < setup_edge)
            report_error($sformatf("round %0d, gap %0d: tap_tready changed %0.2f ns before the setup phase", round,
                                   gap, setup_edge - tap_ready_change_time));
          if (latency > latency_largest)
            latency_largest = latency;
          if (latency > latency_limit)
            report_error($sformatf("round %0d, gap %0d: latency %0.2f ns for UPDATE_EN %0d, limit %0.2f ns", round,
                                   gap, latency, update, latency_limit));
        end
      end
    end

    $display("copy_latency: largest latency %0.2f ns over %0d writes, limit %0.2f ns", latency_largest,
             2 * COPY_ROUNDS, latency_limit);
    sequence_verdict(errors_before, "copy_latency", "a configuration copy must land within 3 pclk cycles of its write");
  endtask

  // SLOW CORE CLOCK
  // Every crossing is a handshake, so the block must also work with clk slower than pclk. The copy then takes
  // longer than settle_config allows, so each change gets a longer wait.
  task automatic test_slow_core();
    logic [23:0] set [MAX_TAPS];
    int gains [6] = '{'h3A0, 'h155, 'h400, 'h2C0, 'h5A3, 'h0F0};

    clk_period_ns = 46.3;
    fresh_core();
    configure(1'b1, 1'b0, 3, gains[0], 4, 16);
    repeat (200) @(posedge pclk);
    random_set(set, 400);
    install_taps(set);
    read_taps(set, "shadow refreshed at the slow clock");
    apb_expect(ADDR_SWAP_COUNT, 32'h1, 32'hFFFF, "one swap at the slow clock");

    // one copy per write, each checked on the outputs
    for (int i = 1; i < 6; i++) begin
      rx_pause();
      apb_write(ADDR_GAIN, gains[i]);
      cfg_gain = gains[i];
      repeat (200) @(posedge pclk);
      rx_push_generated(24, 1000);
      rx_run = 1'b1;
      rx_drain(4000);
    end
  endtask

  // WATCHDOG AND DISPATCH
  initial begin
    int seed;
    real limit_ns;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    limit_ns = 3.0e6;
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog after %0.0f ns", limit_ns));
      end
    join_none
    start_up();
    case (test_name)
      "workload":   test_workload();
      "cancel":     test_cancel();
      "swap":       test_swap();
      "bins":       test_bins();
      "update":     test_update();
      "ownership":  test_ownership();
      "tap_race":   test_tap_race();
      "core_reset": test_core_reset();
      "apb_reset":  test_apb_reset();
      "stalls":     test_stalls();
      "registers":  test_registers();
      "slow_core":  test_slow_core();
      "update_clear_after_last": test_update_clear_after_last();
      "held_beat_state":         test_held_beat_state();
      "drop_refresh_wait":       test_drop_refresh_wait();
      "symbol_length_change":    test_symbol_length_change();
      "tlast_clear_same_edge":   test_tlast_clear_same_edge();
      "reset_cut_packet":        test_reset_cut_packet();
      "copy_latency":            test_copy_latency();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
