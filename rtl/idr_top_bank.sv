// ----------------------------------------------------------------------------
// idr_top_bank.sv : event bank with maps, snapshot, tag and SRAM
// ----------------------------------------------------------------------------
module idr_top_bank (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // Writer
  input  logic         bank_active,
  input  logic         event_start,
  input  logic         word_write,
  input  logic         write_ahead,
  input  logic [7:0]   write_id,
  input  logic         sram_write,
  input  logic [7:0]   sram_id,
  input  logic [63:0]  sram_data,
  input  logic         write_band,
  input  logic [11:0]  event_number,
  input  logic [62:0]  config_windows,
  input  logic [13:0]  config_phi_offset,
  output logic         free,
  output logic [15:0]  write_group,

  // Own reader
  input  logic         own_read,
  input  logic         own_read_ahead,
  input  logic         own_finish,
  input  logic         own_finish_ahead,
  input  logic [7:0]   own_address,

  // Band reader
  input  logic         band_read,
  input  logic         band_read_ahead,
  input  logic         band_finish_ahead,
  input  logic [7:0]   band_address,

  // Event state
  output logic [255:0] valid_map,
  output logic [255:0] band_map,
  output logic [15:0]  valid_groups,
  output logic [15:0]  band_groups,
  output logic [15:0]  valid_first,
  output logic [15:0]  band_first,
  output logic [15:0]  valid_first_word,
  output logic [15:0]  band_first_word,
  output logic [11:0]  tag,
  output logic [62:0]  snapshot_windows,
  output logic [13:0]  snapshot_phi_offset,
  output logic         own_pending,
  output logic [63:0]  read_data
);

  logic         map_clk;
  logic         snapshot_clk;
  logic [255:0] write_select;
  logic [255:0] valid_kept;
  logic [255:0] band_kept;
  logic [255:0] valid_next;
  logic [255:0] band_next;
  logic         chip_enable;
  logic [7:0]   address;
  logic         own_busy;
  logic         band_busy;

  // Own pending flag and tag, for the band reader's permission
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      own_pending <= 1'b0;
      tag         <= 12'd0;
    end else if (event_start) begin
      own_pending <= 1'b1;
      tag         <= event_number;
    end else if (own_finish) begin
      own_pending <= 1'b0;
    end
  end

  // Busy from the event start until both readers have finished. The flags
  // clear on the readers' finishes of the next cycle, so a bank is free for
  // the store decision in the cycle of its last read. The SRAM write follows
  // the store decision by one cycle and never meets that read.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      own_busy  <= 1'b0;
      band_busy <= 1'b0;
    end else if (event_start) begin
      own_busy  <= 1'b1;
      band_busy <= 1'b1;
    end else begin
      if (own_finish_ahead) begin
        own_busy <= 1'b0;
      end
      if (band_finish_ahead) begin
        band_busy <= 1'b0;
      end
    end
  end

  assign free = ~own_busy & ~band_busy;

  // Valid and band maps
  assign write_select = {255'd0, word_write} << write_id;
  assign valid_kept   = event_start ? 256'd0 : valid_map;
  assign band_kept    = event_start ? 256'd0 : band_map;
  assign write_group  = valid_map[write_id[7:4]*16 +: 16];

  assign valid_next   = valid_kept | write_select;
  assign band_next    = (band_kept & ~write_select) | (write_select & {256{write_band}});

  // The gate opens for every event word of this bank, a superset of the
  // writes that comes straight from registers
  idr_clock_gate u_map_gate (
    .clk         (clk),
    .enable      (bank_active | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (map_clk)
  );

  always_ff @(posedge map_clk) begin
    valid_map <= valid_next;
    band_map  <= band_next;
  end

  // Occupied groups of sixteen addresses. Valid bits are only ever set, so
  // the valid groups are kept as a register beside the map and the reader
  // sees them without the OR over the map.
  logic [15:0] write_group_select;
  logic [15:0] valid_groups_next;

  assign write_group_select = {15'd0, word_write} << write_id[7:4];
  assign valid_groups_next  = (event_start ? 16'd0 : valid_groups) | write_group_select;

  always_ff @(posedge map_clk) begin
    valid_groups <= valid_groups_next;
  end

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      band_groups[group] = |band_map[group*16 +: 16];
    end
  end

  // Lowest occupied group, one-hot, and its sixteen valid bits, kept the
  // same way for the reader's first group. A write replaces them when no
  // occupied group lies at or below it.
  logic [15:0] write_at_or_below;
  logic [15:0] write_bit_select;
  logic        write_first;
  logic        write_same;

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      write_at_or_below[group] = 4'(group) <= write_id[7:4];
    end
  end

  assign write_bit_select = {15'd0, word_write} << write_id[3:0];
  assign write_first      = event_start | (word_write & ~|(valid_first & write_at_or_below));
  assign write_same       = |(valid_first & write_group_select);

  always_ff @(posedge map_clk) begin
    if (write_first) begin
      valid_first      <= write_group_select;
      valid_first_word <= write_bit_select;
    end else if (write_same) begin
      valid_first_word <= valid_first_word | write_bit_select;
    end
  end

  // The band bits can be cleared by a repeated ID, so the band side is
  // searched in full
  assign band_first = band_groups & (~band_groups + 16'd1);

  always_comb begin
    band_first_word = 16'd0;
    for (int group = 0; group < 16; group++) begin
      band_first_word = band_first_word | ({16{band_first[group]}} & band_map[group*16 +: 16]);
    end
  end

  // Configuration snapshot
  idr_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (event_start | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_windows    <= config_windows;
    snapshot_phi_offset <= config_phi_offset;
  end

  // Single SRAM port, writer and readers kept apart by the busy flags and
  // the write register. The written ID is the default address.
  assign chip_enable = sram_write | own_read | band_read;
  assign address     = own_read ? own_address : (band_read ? band_address : sram_id);

  // SRAM clock gate. Its enable is registered here from the writer's and
  // both readers' accesses of the next cycle, so it is a superset of the
  // chip enable that starts at a flip-flop beside the bank. The store
  // decision stays off it. In a cycle without an access the macro is not
  // clocked and holds its read data, which no logic reads then.
  logic sram_access_next;
  logic sram_clock_enable;
  logic sram_clk;

  assign sram_access_next = write_ahead | own_read_ahead | band_read_ahead;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sram_clock_enable <= 1'b0;
    end else begin
      sram_clock_enable <= sram_access_next;
    end
  end

  idr_clock_gate u_sram_gate (
    .clk         (clk),
    .enable      (sram_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  idr_sram_256x64 u_sram (
    .clk          (sram_clk),
    .chip_enable  (chip_enable),
    .write_enable (sram_write),
    .address      (address),
    .write_data   (sram_data),
    .read_data    (read_data)
  );

endmodule
