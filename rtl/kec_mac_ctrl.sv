// Round sequencing, symbol count and bank select for the MAC lanes.
module kec_mac_ctrl #(
  parameter int LANES = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // ACCEPTED SAMPLES
  input  logic                 sample_accept,   // one cycle after the rx handshake
  input  logic                 sample_last,
  input  logic [15:0]          cfg_symbol_len,
  output logic                 error_rx_tlast,

  // BANK CONTROL
  input  logic                 swap_pending,
  output logic                 swap_now,        // bank changes at the next edge
  output logic                 active_bank,
  output logic                 status_active_bank,

  // TAP MEMORY READ
  output logic                 round_read,
  output logic [3:0]           round_address,

  // PER LANE CONTROL
  output logic [LANES*12-1:0]  lane_select,
  output logic [LANES*2-1:0]   lane_bank_select,
  output logic [LANES*2-1:0]   lane_restart,    // {imag, real} per lane
  output logic [LANES-1:0]     lane_shift,

  // DOWNSTREAM STROBES
  output logic                 delay_select_load,
  output logic                 delay_shift,
  output logic                 sum_enable,
  output logic                 estimate_enable,
  output logic                 queue_push
);

  // ROUND PHASE
  logic [11:0] phase_q;
  logic [3:0]  round_address_q;
  logic        round_read_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q         <= '0;
      round_address_q <= '0;
      round_read_q    <= 1'b0;
    end else begin
      phase_q         <= {phase_q[10:0], sample_accept};
      round_read_q    <= sample_accept | (|phase_q[10:0]);
      if (sample_accept) begin
        round_address_q <= 4'd0;
      end else if (|phase_q[10:0]) begin
        round_address_q <= round_address_q + 4'd1;
      end
    end
  end

  assign round_read    = round_read_q;
  assign round_address = round_address_q;

  // ROUND TAIL STROBES
  logic [1:0] start_delay_q;
  logic [5:0] tail_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay_q <= '0;
      tail_q        <= '0;
    end else begin
      start_delay_q <= {start_delay_q[0], phase_q[0]};
      tail_q        <= {tail_q[4:0], phase_q[11]};
    end
  end

  assign delay_select_load = phase_q[0];
  assign delay_shift       = tail_q[0];
  assign sum_enable        = tail_q[3];
  assign estimate_enable   = tail_q[4];
  assign queue_push        = tail_q[5];

  // SYMBOL COUNT
  // Each sample's count is decided at that sample from the count before it, so a new
  // SYMBOL_LEN applies from the next sample on
  logic [15:0] previous_count_q;
  logic        restart_q;            // rx_tlast or reset, next count is 0
  logic        synchronized_q;
  logic        error_rx_tlast_q;
  logic        active_bank_q;
  logic [15:0] count_last;
  logic [15:0] count_swap;
  logic [15:0] sample_count;

  assign count_last   = cfg_symbol_len - 16'd1;
  assign count_swap   = cfg_symbol_len - 16'd2;
  assign sample_count = (restart_q || previous_count_q >= count_last) ? 16'd0 : previous_count_q + 16'd1;
  assign swap_now     = sample_accept & synchronized_q & swap_pending & (sample_count == count_swap);

  logic count_clk;

  // Open during reset as well, so that this group takes its reset values even in a simulation that
  // starts with the reset already asserted and never sees its edge
  kec_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (sample_accept | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_count_q <= '0;
      restart_q        <= 1'b1;
      synchronized_q   <= 1'b0;
    end else begin
      previous_count_q <= sample_count;
      restart_q        <= sample_last;
      synchronized_q   <= synchronized_q | sample_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_rx_tlast_q <= 1'b0;
      active_bank_q    <= 1'b0;
    end else begin
      error_rx_tlast_q <= sample_accept & sample_last & synchronized_q & (sample_count != count_last);
      if (swap_now) begin
        active_bank_q <= ~active_bank_q;
      end
    end
  end

  // The tap update gets a bank select of its own, so that the placer can put it beside that unit.
  // Shared with the lane copies and the status, it sat between them and gave the worst path of run r14.
  (* keep *) logic update_bank_q;

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_bank_q <= 1'b0;
    end else if (swap_now) begin
      update_bank_q <= ~update_bank_q;
    end
  end

  assign error_rx_tlast     = error_rx_tlast_q;
  assign active_bank        = update_bank_q;
  assign status_active_bank = active_bank_q;

  // LANE COPIES
  logic copy_enable;
  logic copy_clk;

  assign copy_enable = (|phase_q) | tail_q[0];

  // Open during reset as well, so that this group takes its reset values even in a simulation that
  // starts with the reset already asserted and never sees its edge
  kec_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (copy_enable | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  // Every lane gets its own phase, bank, restart and shift registers so that no
  // register drives more than one lane. Keep on the process as well as on the
  // variables stops synthesis from merging the flip-flops.
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    (* keep *) logic [11:0] select_q;
    (* keep *) logic [1:0]  bank_select_q;
    (* keep *) logic        restart_real_q;
    (* keep *) logic        restart_imag_q;
    (* keep *) logic        shift_q;

    (* keep *) always_ff @(posedge copy_clk or negedge rst_n) begin
      if (!rst_n) begin
        select_q       <= '0;
        bank_select_q  <= '0;
        restart_real_q <= 1'b0;
        restart_imag_q <= 1'b0;
        shift_q        <= 1'b0;
      end else begin
        select_q       <= phase_q;
        restart_real_q <= start_delay_q[1];
        restart_imag_q <= start_delay_q[1];
        shift_q        <= phase_q[11];
        if (phase_q[0]) begin
          bank_select_q <= {2{active_bank_q}};
        end
      end
    end

    assign lane_select[j*12 +: 12]   = select_q;
    assign lane_bank_select[j*2 +: 2] = bank_select_q;
    assign lane_restart[j*2]         = restart_real_q;
    assign lane_restart[j*2+1]       = restart_imag_q;
    assign lane_shift[j]             = shift_q;
  end

endmodule
