// ----------------------------------------------------------------------------
// idr_top_receiver.sv : link receiver, configuration and bank writer
// ----------------------------------------------------------------------------
module idr_top_receiver (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // Link word after the input stages
  input  logic        link_valid,
  input  logic        link_last,
  input  logic        link_cfg,
  input  logic [7:0]  link_id,
  input  logic [63:0] link_data,

  // Bank status
  input  logic [1:0]  bank_free,
  input  logic [1:0][15:0] bank_group,

  // Bank writes
  output logic [1:0]  bank_active,
  output logic [1:0]  event_start,
  output logic [1:0]  word_write,
  output logic [1:0]  write_ahead,
  output logic [7:0]  write_id,
  output logic [1:0]  sram_write,
  output logic [7:0]  sram_id,
  output logic [63:0] sram_data,
  output logic        write_band,
  output logic [11:0] event_count,
  output logic [62:0] config_windows,
  output logic [13:0] config_phi_offset,

  // Error events
  output logic        overflow_seen,
  output logic        repeat_seen,
  output logic        restart_error
);

  localparam logic [7:0] ADDRESS_PHI_OFFSET        = 8'h00;
  localparam logic [7:0] ADDRESS_CURVATURE_WINDOW  = 8'h01;
  localparam logic [7:0] ADDRESS_TAN_LAMBDA_WINDOW = 8'h02;
  localparam logic [7:0] ADDRESS_Z0_WINDOW         = 8'h03;
  localparam logic [7:0] ADDRESS_PHI_WINDOW_CONST  = 8'h04;
  localparam logic [7:0] ADDRESS_PHI_WINDOW_COEF   = 8'h05;
  localparam logic [7:0] ADDRESS_BAND_LIMIT        = 8'h06;
  localparam logic [7:0] ADDRESS_RESTART           = 8'hFF;

  logic        restarted;
  logic        in_event;
  logic [1:0]  idle_bank;
  logic        event_stored;
  logic [11:0] event_band_limit;

  logic [13:0] phi_offset;
  logic [14:0] curvature_window;
  logic [15:0] tan_lambda_window;
  logic [11:0] z0_window;
  logic [11:0] phi_window_const;
  logic [7:0]  phi_window_coef;
  logic [11:0] band_limit;

  logic        config_word;
  logic        config_write;
  logic        restart_word;
  logic        event_word;
  logic        candidate_word;
  logic        first_word;
  logic        end_word;
  logic [1:0]  write_bank;
  logic        selected_free;
  logic        store_word;
  logic        candidate_store;
  logic        write_clk;
  logic        link_event;
  logic        below_limit;
  logic        below_event_limit;
  logic        config_clk;
  logic        repeat_check;
  logic [3:0]  repeat_position;
  logic [15:0] repeat_group;

  // Word decode
  assign config_word    = link_valid & link_cfg;
  assign restart_word   = config_word & (link_id == ADDRESS_RESTART);
  assign config_write   = restarted & config_word;
  assign link_event     = (link_valid & ~link_cfg) | (~link_valid & link_last);
  assign event_word     = restarted & link_event;
  assign candidate_word = restarted & link_valid & ~link_cfg;
  assign first_word     = event_word & ~in_event;
  assign end_word       = event_word & link_last;

  // Bank choice for the event in progress
  assign selected_free   = |(bank_free & write_bank);
  assign store_word      = first_word ? selected_free : event_stored;
  assign candidate_store = candidate_word & store_word;

  // Bank writes
  assign bank_active    = {2{event_word}} & write_bank;
  assign event_start    = {2{restarted & link_event}} & idle_bank & bank_free;
  assign word_write     = {2{candidate_store}} & write_bank;
  assign write_id       = link_id;

  // The SRAM takes a stored word one cycle after the maps, from registers
  // beside the receiver. A bank is free for the store decision from the
  // cycle of its last read, and the first word of the next event then
  // reaches its SRAM one cycle after that read.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sram_write <= 2'b00;
    end else begin
      sram_write <= word_write;
    end
  end

  idr_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (candidate_word | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    sram_id   <= link_id;
    sram_data <= link_data;
  end

  // Banks whose SRAM a candidate word may write in the next cycle: a
  // candidate at the receiver, on the write bank. A superset of the next
  // cycle's SRAM writes, since it leaves out the store decision.
  assign write_ahead    = {2{candidate_word}} & write_bank;

  // Band bit against the event's own band limit. Both limits are compared
  // and the first word picks one last, to keep the word decode off the
  // comparator that drives every map bit.
  assign below_limit       = $signed(link_data[48:37]) <= $signed(band_limit);
  assign below_event_limit = $signed(link_data[48:37]) <= $signed(event_band_limit);
  assign write_band        = first_word ? below_limit : below_event_limit;

  // Snapshot contents
  assign config_windows    = {phi_window_coef, phi_window_const, z0_window, tan_lambda_window, curvature_window};
  assign config_phi_offset = phi_offset;

  // Restart and event sequence. A copy of the write bank that is cleared
  // during an event lets the event start wait only for the link word and
  // the free flag.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      restarted    <= 1'b0;
      in_event     <= 1'b0;
      idle_bank    <= 2'b01;
      event_stored <= 1'b0;
      event_count  <= 12'd0;
      write_bank   <= 2'b01;
    end else begin
      if (restart_word) begin
        restarted <= 1'b1;
      end
      if (end_word) begin
        in_event    <= 1'b0;
        idle_bank   <= {write_bank[0], write_bank[1]};
        event_count <= event_count + 12'd1;
        write_bank  <= {write_bank[0], write_bank[1]};
      end else if (first_word) begin
        in_event  <= 1'b1;
        idle_bank <= 2'b00;
      end
      if (first_word) begin
        event_stored <= selected_free;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_word) begin
      event_band_limit <= band_limit;
    end
  end

  // Configuration registers
  idr_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_write | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!reset_n) begin
      phi_offset        <= 14'd0;
      curvature_window  <= 15'd0;
      tan_lambda_window <= 16'd0;
      z0_window         <= 12'd0;
      phi_window_const  <= 12'd0;
      phi_window_coef   <= 8'd0;
      band_limit        <= 12'd0;
    end else begin
      case (link_id)
        ADDRESS_PHI_OFFSET        : phi_offset        <= link_data[13:0];
        ADDRESS_CURVATURE_WINDOW  : curvature_window  <= link_data[14:0];
        ADDRESS_TAN_LAMBDA_WINDOW : tan_lambda_window <= link_data[15:0];
        ADDRESS_Z0_WINDOW         : z0_window         <= link_data[11:0];
        ADDRESS_PHI_WINDOW_CONST  : phi_window_const  <= link_data[11:0];
        ADDRESS_PHI_WINDOW_COEF   : phi_window_coef   <= link_data[7:0];
        ADDRESS_BAND_LIMIT        : band_limit        <= link_data[11:0];
        default                   : ;
      endcase
    end
  end

  // Repeated ID, looked up over two cycles: the group of sixteen valid bits
  // first, then the bit
  always_ff @(posedge clk) begin
    repeat_position <= link_id[3:0];
    repeat_group    <= write_bank[1] ? bank_group[1] : bank_group[0];
  end

  // Error events
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      repeat_check  <= 1'b0;
      overflow_seen <= 1'b0;
      repeat_seen   <= 1'b0;
      restart_error <= 1'b0;
    end else begin
      repeat_check  <= candidate_store & ~first_word;
      overflow_seen <= first_word & ~selected_free;
      repeat_seen   <= repeat_check & repeat_group[repeat_position];
      restart_error <= restarted & restart_word;
    end
  end

endmodule
