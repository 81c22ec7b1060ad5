// ----------------------------------------------------------------------------
// idr_top.sv : Indigobird-DR top level around the eight tiles
// ----------------------------------------------------------------------------
module idr_top (
  input  logic        clk,
  input  logic        rst_n,

  // Fitter link 0
  input  logic        fit0_valid,
  input  logic        fit0_last,
  input  logic        fit0_cfg,
  input  logic [7:0]  fit0_id,
  input  logic [63:0] fit0_data,

  // Fitter link 1
  input  logic        fit1_valid,
  input  logic        fit1_last,
  input  logic        fit1_cfg,
  input  logic [7:0]  fit1_id,
  input  logic [63:0] fit1_data,

  // Fitter link 2
  input  logic        fit2_valid,
  input  logic        fit2_last,
  input  logic        fit2_cfg,
  input  logic [7:0]  fit2_id,
  input  logic [63:0] fit2_data,

  // Fitter link 3
  input  logic        fit3_valid,
  input  logic        fit3_last,
  input  logic        fit3_cfg,
  input  logic [7:0]  fit3_id,
  input  logic [63:0] fit3_data,

  // Fitter link 4
  input  logic        fit4_valid,
  input  logic        fit4_last,
  input  logic        fit4_cfg,
  input  logic [7:0]  fit4_id,
  input  logic [63:0] fit4_data,

  // Fitter link 5
  input  logic        fit5_valid,
  input  logic        fit5_last,
  input  logic        fit5_cfg,
  input  logic [7:0]  fit5_id,
  input  logic [63:0] fit5_data,

  // Fitter link 6
  input  logic        fit6_valid,
  input  logic        fit6_last,
  input  logic        fit6_cfg,
  input  logic [7:0]  fit6_id,
  input  logic [63:0] fit6_data,

  // Fitter link 7
  input  logic        fit7_valid,
  input  logic        fit7_last,
  input  logic        fit7_cfg,
  input  logic [7:0]  fit7_id,
  input  logic [63:0] fit7_data,

  // Output link 0
  output logic        vtx0_slot,
  output logic        vtx0_valid,
  output logic        vtx0_last,
  output logic        vtx0_band,
  output logic [7:0]  vtx0_id,
  output logic [63:0] vtx0_data,

  // Output link 1
  output logic        vtx1_slot,
  output logic        vtx1_valid,
  output logic        vtx1_last,
  output logic        vtx1_band,
  output logic [7:0]  vtx1_id,
  output logic [63:0] vtx1_data,

  // Output link 2
  output logic        vtx2_slot,
  output logic        vtx2_valid,
  output logic        vtx2_last,
  output logic        vtx2_band,
  output logic [7:0]  vtx2_id,
  output logic [63:0] vtx2_data,

  // Output link 3
  output logic        vtx3_slot,
  output logic        vtx3_valid,
  output logic        vtx3_last,
  output logic        vtx3_band,
  output logic [7:0]  vtx3_id,
  output logic [63:0] vtx3_data,

  // Output link 4
  output logic        vtx4_slot,
  output logic        vtx4_valid,
  output logic        vtx4_last,
  output logic        vtx4_band,
  output logic [7:0]  vtx4_id,
  output logic [63:0] vtx4_data,

  // Output link 5
  output logic        vtx5_slot,
  output logic        vtx5_valid,
  output logic        vtx5_last,
  output logic        vtx5_band,
  output logic [7:0]  vtx5_id,
  output logic [63:0] vtx5_data,

  // Output link 6
  output logic        vtx6_slot,
  output logic        vtx6_valid,
  output logic        vtx6_last,
  output logic        vtx6_band,
  output logic [7:0]  vtx6_id,
  output logic [63:0] vtx6_data,

  // Output link 7
  output logic        vtx7_slot,
  output logic        vtx7_valid,
  output logic        vtx7_last,
  output logic        vtx7_band,
  output logic [7:0]  vtx7_id,
  output logic [63:0] vtx7_data,

  // Error flags
  output logic [7:0]  err_overflow,
  output logic [7:0]  err_repeat,
  output logic [7:0]  err_stall,

  // Scan
  input  logic        scan_en,
  input  logic [39:0] scan_in,
  output logic [39:0] scan_out
);

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic reset_n;

  idr_top_reset_register u_reset (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset_n (reset_n)
  );

  // ==========================================================================
  // Port arrays
  // ==========================================================================

  logic        fit_valid [8];
  logic        fit_last [8];
  logic        fit_cfg [8];
  logic [7:0]  fit_id [8];
  logic [63:0] fit_data [8];

  assign fit_valid[0]   = fit0_valid;
  assign fit_last[0]    = fit0_last;
  assign fit_cfg[0]     = fit0_cfg;
  assign fit_id[0]      = fit0_id;
  assign fit_data[0]    = fit0_data;

  assign fit_valid[1]   = fit1_valid;
  assign fit_last[1]    = fit1_last;
  assign fit_cfg[1]     = fit1_cfg;
  assign fit_id[1]      = fit1_id;
  assign fit_data[1]    = fit1_data;

  assign fit_valid[2]   = fit2_valid;
  assign fit_last[2]    = fit2_last;
  assign fit_cfg[2]     = fit2_cfg;
  assign fit_id[2]      = fit2_id;
  assign fit_data[2]    = fit2_data;

  assign fit_valid[3]   = fit3_valid;
  assign fit_last[3]    = fit3_last;
  assign fit_cfg[3]     = fit3_cfg;
  assign fit_id[3]      = fit3_id;
  assign fit_data[3]    = fit3_data;

  assign fit_valid[4]   = fit4_valid;
  assign fit_last[4]    = fit4_last;
  assign fit_cfg[4]     = fit4_cfg;
  assign fit_id[4]      = fit4_id;
  assign fit_data[4]    = fit4_data;

  assign fit_valid[5]   = fit5_valid;
  assign fit_last[5]    = fit5_last;
  assign fit_cfg[5]     = fit5_cfg;
  assign fit_id[5]      = fit5_id;
  assign fit_data[5]    = fit5_data;

  assign fit_valid[6]   = fit6_valid;
  assign fit_last[6]    = fit6_last;
  assign fit_cfg[6]     = fit6_cfg;
  assign fit_id[6]      = fit6_id;
  assign fit_data[6]    = fit6_data;

  assign fit_valid[7]   = fit7_valid;
  assign fit_last[7]    = fit7_last;
  assign fit_cfg[7]     = fit7_cfg;
  assign fit_id[7]      = fit7_id;
  assign fit_data[7]    = fit7_data;

  logic        res_slot [8];
  logic        res_valid [8];
  logic        res_last [8];
  logic        res_band [8];
  logic [7:0]  res_id [8];
  logic [63:0] res_data [8];
  logic        out_slot [8];
  logic        out_valid [8];
  logic        out_last [8];
  logic        out_band [8];
  logic [7:0]  out_id [8];
  logic [63:0] out_data [8];

  assign vtx0_slot      = out_slot[0];
  assign vtx0_valid     = out_valid[0];
  assign vtx0_last      = out_last[0];
  assign vtx0_band      = out_band[0];
  assign vtx0_id        = out_id[0];
  assign vtx0_data      = out_data[0];

  assign vtx1_slot      = out_slot[1];
  assign vtx1_valid     = out_valid[1];
  assign vtx1_last      = out_last[1];
  assign vtx1_band      = out_band[1];
  assign vtx1_id        = out_id[1];
  assign vtx1_data      = out_data[1];

  assign vtx2_slot      = out_slot[2];
  assign vtx2_valid     = out_valid[2];
  assign vtx2_last      = out_last[2];
  assign vtx2_band      = out_band[2];
  assign vtx2_id        = out_id[2];
  assign vtx2_data      = out_data[2];

  assign vtx3_slot      = out_slot[3];
  assign vtx3_valid     = out_valid[3];
  assign vtx3_last      = out_last[3];
  assign vtx3_band      = out_band[3];
  assign vtx3_id        = out_id[3];
  assign vtx3_data      = out_data[3];

  assign vtx4_slot      = out_slot[4];
  assign vtx4_valid     = out_valid[4];
  assign vtx4_last      = out_last[4];
  assign vtx4_band      = out_band[4];
  assign vtx4_id        = out_id[4];
  assign vtx4_data      = out_data[4];

  assign vtx5_slot      = out_slot[5];
  assign vtx5_valid     = out_valid[5];
  assign vtx5_last      = out_last[5];
  assign vtx5_band      = out_band[5];
  assign vtx5_id        = out_id[5];
  assign vtx5_data      = out_data[5];

  assign vtx6_slot      = out_slot[6];
  assign vtx6_valid     = out_valid[6];
  assign vtx6_last      = out_last[6];
  assign vtx6_band      = out_band[6];
  assign vtx6_id        = out_id[6];
  assign vtx6_data      = out_data[6];

  assign vtx7_slot      = out_slot[7];
  assign vtx7_valid     = out_valid[7];
  assign vtx7_last      = out_last[7];
  assign vtx7_band      = out_band[7];
  assign vtx7_id        = out_id[7];
  assign vtx7_data      = out_data[7];

  // ==========================================================================
  // Sector state shared between neighbours
  // ==========================================================================

  logic                   link_valid [8];
  logic                   link_last [8];
  logic                   link_cfg [8];
  logic [7:0]             link_id [8];
  logic [63:0]            link_data [8];

  logic [1:0]             bank_active [8];
  logic [1:0]             event_start [8];
  logic [1:0]             word_write [8];
  logic [1:0]             write_ahead [8];
  logic [7:0]             write_id [8];
  logic [1:0]             sram_write [8];
  logic [7:0]             sram_id [8];
  logic [63:0]            sram_data [8];
  logic                   write_band [8];
  logic [11:0]            event_count [8];
  logic [62:0]            config_windows [8];
  logic [13:0]            config_phi_offset [8];

  logic [1:0]             bank_free [8];
  logic [1:0][15:0]       bank_group [8];
  logic [1:0][255:0]      valid_map [8];
  logic [1:0][255:0]      band_map [8];
  logic [1:0][15:0]       valid_groups [8];
  logic [1:0][15:0]       band_groups [8];
  logic [1:0][15:0]       valid_first [8];
  logic [1:0][15:0]       band_first [8];
  logic [1:0][15:0]       valid_first_word [8];
  logic [1:0][15:0]       band_first_word [8];
  logic [1:0][11:0]       tag [8];
  logic [1:0][62:0]       snapshot_windows [8];
  logic [1:0][13:0]       snapshot_phi_offset [8];
  logic [1:0]             own_pending [8];
  logic [1:0][63:0]       read_data [8];

  logic [1:0]             own_read [8];
  logic [1:0]             own_read_ahead [8];
  logic [1:0]             own_finish [8];
  logic [1:0]             own_finish_ahead [8];
  logic [1:0]             own_release [8];
  logic [1:0]             band_read [8];
  logic [1:0]             band_read_ahead [8];
  logic [1:0]             band_finish_ahead [8];
  logic [7:0]             read_address [8];

  logic                   fd_valid [8];
  logic                   fd_header [8];
  logic                   fd_first [8];
  logic                   fd_band [8];
  logic                   fd_end [8];
  logic                   fd_last [8];
  logic [7:0]             fd_id [8];
  logic [63:0]            fd_data [8];
  logic [1:0]             fd_own_select [8];
  logic [1:0]             fd_band_select [8];
  logic [63:0]            fd_header_data [8];

  logic [7:0]             overflow_seen;
  logic [7:0]             repeat_seen;
  logic [7:0]             restart_error;
  logic [7:0]             own_stall;
  logic [7:0]             band_stall;
  logic [7:0]             own_lag;
  logic [7:0]             band_lag;

  // ==========================================================================
  // Sectors
  // ==========================================================================

  for (genvar k = 0; k < 8; k++) begin : g_sector
    localparam int NEXT     = (k + 1) % 8;
    localparam int PREVIOUS = (k + 7) % 8;

    logic        stage_valid;
    logic        stage_last;
    logic        stage_cfg;
    logic [7:0]  stage_id;
    logic [63:0] stage_data;

    // Two input stages on every link
    idr_top_input_stage u_stage1 (
      .clk       (clk),
      .reset_n   (reset_n),
      .scan_en   (scan_en),
      .in_valid  (fit_valid[k]),
      .in_last   (fit_last[k]),
      .in_cfg    (fit_cfg[k]),
      .in_id     (fit_id[k]),
      .in_data   (fit_data[k]),
      .out_valid (stage_valid),
      .out_last  (stage_last),
      .out_cfg   (stage_cfg),
      .out_id    (stage_id),
      .out_data  (stage_data)
    );

    idr_top_input_stage u_stage2 (
      .clk       (clk),
      .reset_n   (reset_n),
      .scan_en   (scan_en),
      .in_valid  (stage_valid),
      .in_last   (stage_last),
      .in_cfg    (stage_cfg),
      .in_id     (stage_id),
      .in_data   (stage_data),
      .out_valid (link_valid[k]),
      .out_last  (link_last[k]),
      .out_cfg   (link_cfg[k]),
      .out_id    (link_id[k]),
      .out_data  (link_data[k])
    );

    // Receiver and writer
    idr_top_receiver u_receiver (
      .clk               (clk),
      .reset_n           (reset_n),
      .scan_en           (scan_en),
      .link_valid        (link_valid[k]),
      .link_last         (link_last[k]),
      .link_cfg          (link_cfg[k]),
      .link_id           (link_id[k]),
      .link_data         (link_data[k]),
      .bank_free         (bank_free[k]),
      .bank_group        (bank_group[k]),
      .bank_active       (bank_active[k]),
      .event_start       (event_start[k]),
      .word_write        (word_write[k]),
      .write_ahead       (write_ahead[k]),
      .write_id          (write_id[k]),
      .sram_write        (sram_write[k]),
      .sram_id           (sram_id[k]),
      .sram_data         (sram_data[k]),
      .write_band        (write_band[k]),
      .event_count       (event_count[k]),
      .config_windows    (config_windows[k]),
      .config_phi_offset (config_phi_offset[k]),
      .overflow_seen     (overflow_seen[k]),
      .repeat_seen       (repeat_seen[k]),
      .restart_error     (restart_error[k])
    );

    // Ping and pong banks, read by reader k and by reader k-1 for its band
    for (genvar b = 0; b < 2; b++) begin : g_bank
      idr_top_bank u_bank (
        .clk                 (clk),
        .reset_n             (reset_n),
        .scan_en             (scan_en),
        .bank_active         (bank_active[k][b]),
        .event_start         (event_start[k][b]),
        .word_write          (word_write[k][b]),
        .write_ahead         (write_ahead[k][b]),
        .write_id            (write_id[k]),
        .sram_write          (sram_write[k][b]),
        .sram_id             (sram_id[k]),
        .sram_data           (sram_data[k]),
        .write_band          (write_band[k]),
        .event_number        (event_count[k]),
        .config_windows      (config_windows[k]),
        .config_phi_offset   (config_phi_offset[k]),
        .free                (bank_free[k][b]),
        .write_group         (bank_group[k][b]),
        .own_read            (own_read[k][b]),
        .own_read_ahead      (own_read_ahead[k][b]),
        .own_finish          (own_finish[k][b]),
        .own_finish_ahead    (own_finish_ahead[k][b]),
        .own_address         (read_address[k]),
        .band_read           (band_read[PREVIOUS][b]),
        .band_read_ahead     (band_read_ahead[PREVIOUS][b]),
        .band_finish_ahead   (band_finish_ahead[PREVIOUS][b]),
        .band_address        (read_address[PREVIOUS]),
        .valid_map           (valid_map[k][b]),
        .band_map            (band_map[k][b]),
        .valid_groups        (valid_groups[k][b]),
        .band_groups         (band_groups[k][b]),
        .valid_first         (valid_first[k][b]),
        .band_first          (band_first[k][b]),
        .valid_first_word    (valid_first_word[k][b]),
        .band_first_word     (band_first_word[k][b]),
        .tag                 (tag[k][b]),
        .snapshot_windows    (snapshot_windows[k][b]),
        .snapshot_phi_offset (snapshot_phi_offset[k][b]),
        .own_pending         (own_pending[k][b]),
        .read_data           (read_data[k][b])
      );
    end

    // Reader of tile k: own part from sector k, band part from sector k+1
    idr_top_reader u_reader (
      .clk              (clk),
      .reset_n          (reset_n),
      .scan_en          (scan_en),
      .own_count        (event_count[k]),
      .own_tag          (tag[k]),
      .own_map          (valid_map[k]),
      .own_groups       (valid_groups[k]),
      .own_first        (valid_first[k]),
      .own_first_word   (valid_first_word[k]),
      .own_windows      (snapshot_windows[k]),
      .own_phi_offset   (snapshot_phi_offset[k]),
      .own_read         (own_read[k]),
      .own_read_ahead   (own_read_ahead[k]),
      .own_finish       (own_finish[k]),
      .own_finish_ahead (own_finish_ahead[k]),
      .own_release      (own_release[k]),
      .band_count       (event_count[NEXT]),
      .band_tag         (tag[NEXT]),
      .band_map         (band_map[NEXT]),
      .band_groups      (band_groups[NEXT]),
      .band_first       (band_first[NEXT]),
      .band_first_word  (band_first_word[NEXT]),
      .band_phi_offset  (snapshot_phi_offset[NEXT]),
      .band_own_pending (own_pending[NEXT]),
      .band_own_release (own_release[NEXT]),
      .band_bank_active (bank_active[NEXT]),
      .band_read        (band_read[k]),
      .band_read_ahead  (band_read_ahead[k]),
      .band_finish_ahead (band_finish_ahead[k]),
      .read_address     (read_address[k]),
      .fd_valid         (fd_valid[k]),
      .fd_header        (fd_header[k]),
      .fd_first         (fd_first[k]),
      .fd_band          (fd_band[k]),
      .fd_end           (fd_end[k]),
      .fd_last          (fd_last[k]),
      .fd_id            (fd_id[k]),
      .fd_own_select    (fd_own_select[k]),
      .fd_band_select   (fd_band_select[k]),
      .fd_header_data   (fd_header_data[k]),
      .own_stall        (own_stall[k]),
      .band_stall       (band_stall[k]),
      .own_lag          (own_lag[k]),
      .band_lag         (band_lag[k])
    );

    // Feeder data, SRAM output straight to the tile pins
    idr_top_feeder_mux u_feeder (
      .own_select    (fd_own_select[k]),
      .band_select   (fd_band_select[k]),
      .header_select (fd_header[k]),
      .own_data      (read_data[k]),
      .band_data     (read_data[NEXT]),
      .header_data   (fd_header_data[k]),
      .fd_data       (fd_data[k])
    );

    // Port register in the east strip
    idr_top_output_register u_output (
      .clk       (clk),
      .reset_n   (reset_n),
      .scan_en   (scan_en),
      .res_slot  (res_slot[k]),
      .res_valid (res_valid[k]),
      .res_last  (res_last[k]),
      .res_band  (res_band[k]),
      .res_id    (res_id[k]),
      .res_data  (res_data[k]),
      .vtx_slot  (out_slot[k]),
      .vtx_valid (out_valid[k]),
      .vtx_last  (out_last[k]),
      .vtx_band  (out_band[k]),
      .vtx_id    (out_id[k]),
      .vtx_data  (out_data[k])
    );
  end

  // ==========================================================================
  // Error flags
  // ==========================================================================

  logic [7:0] stall_set;

  // A stall or lag is charged to the sector waited on
  assign stall_set = restart_error
                   | own_stall
                   | {band_stall[6:0], band_stall[7]}
                   | own_lag
                   | {band_lag[6:0], band_lag[7]};

  idr_top_error_flags u_error_flags (
    .clk          (clk),
    .reset_n      (reset_n),
    .overflow_set (overflow_seen),
    .repeat_set   (repeat_seen),
    .stall_set    (stall_set),
    .err_overflow (err_overflow),
    .err_repeat   (err_repeat),
    .err_stall    (err_stall)
  );

  // Chains of the top's own flip-flops are stitched in the layout flow
  logic unused_scan_in;

  assign scan_out[39:32] = 8'd0;
  assign unused_scan_in  = ^scan_in[39:32];

  // ==========================================================================
  // Tiles
  // ==========================================================================

  idr_tile u_tile0 (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0]),
    .fd_valid  (fd_valid[0]),
    .fd_header (fd_header[0]),
    .fd_first  (fd_first[0]),
    .fd_band   (fd_band[0]),
    .fd_end    (fd_end[0]),
    .fd_last   (fd_last[0]),
    .fd_id     (fd_id[0]),
    .fd_data   (fd_data[0]),
    .res_slot  (res_slot[0]),
    .res_valid (res_valid[0]),
    .res_last  (res_last[0]),
    .res_band  (res_band[0]),
    .res_id    (res_id[0]),
    .res_data  (res_data[0])
  );

  idr_tile u_tile1 (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4]),
    .fd_valid  (fd_valid[1]),
    .fd_header (fd_header[1]),
    .fd_first  (fd_first[1]),
    .fd_band   (fd_band[1]),
    .fd_end    (fd_end[1]),
    .fd_last   (fd_last[1]),
    .fd_id     (fd_id[1]),
    .fd_data   (fd_data[1]),
    .res_slot  (res_slot[1]),
    .res_valid (res_valid[1]),
    .res_last  (res_last[1]),
    .res_band  (res_band[1]),
    .res_id    (res_id[1]),
    .res_data  (res_data[1])
  );

  idr_tile u_tile2 (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8]),
    .fd_valid  (fd_valid[2]),
    .fd_header (fd_header[2]),
    .fd_first  (fd_first[2]),
    .fd_band   (fd_band[2]),
    .fd_end    (fd_end[2]),
    .fd_last   (fd_last[2]),
    .fd_id     (fd_id[2]),
    .fd_data   (fd_data[2]),
    .res_slot  (res_slot[2]),
    .res_valid (res_valid[2]),
    .res_last  (res_last[2]),
    .res_band  (res_band[2]),
    .res_id    (res_id[2]),
    .res_data  (res_data[2])
  );

  idr_tile u_tile3 (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12]),
    .fd_valid  (fd_valid[3]),
    .fd_header (fd_header[3]),
    .fd_first  (fd_first[3]),
    .fd_band   (fd_band[3]),
    .fd_end    (fd_end[3]),
    .fd_last   (fd_last[3]),
    .fd_id     (fd_id[3]),
    .fd_data   (fd_data[3]),
    .res_slot  (res_slot[3]),
    .res_valid (res_valid[3]),
    .res_last  (res_last[3]),
    .res_band  (res_band[3]),
    .res_id    (res_id[3]),
    .res_data  (res_data[3])
  );

  idr_tile u_tile4 (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[19:16]),
    .scan_out  (scan_out[19:16]),
    .fd_valid  (fd_valid[4]),
    .fd_header (fd_header[4]),
    .fd_first  (fd_first[4]),
    .fd_band   (fd_band[4]),
    .fd_end    (fd_end[4]),
    .fd_last   (fd_last[4]),
    .fd_id     (fd_id[4]),
    .fd_data   (fd_data[4]),
    .res_slot  (res_slot[4]),
    .res_valid (res_valid[4]),
    .res_last  (res_last[4]),
    .res_band  (res_band[4]),
    .res_id    (res_id[4]),
    .res_data  (res_data[4])
  );

  idr_tile u_tile5 (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[23:20]),
    .scan_out  (scan_out[23:20]),
    .fd_valid  (fd_valid[5]),
    .fd_header (fd_header[5]),
    .fd_first  (fd_first[5]),
    .fd_band   (fd_band[5]),
    .fd_end    (fd_end[5]),
    .fd_last   (fd_last[5]),
    .fd_id     (fd_id[5]),
    .fd_data   (fd_data[5]),
    .res_slot  (res_slot[5]),
    .res_valid (res_valid[5]),
    .res_last  (res_last[5]),
    .res_band  (res_band[5]),
    .res_id    (res_id[5]),
    .res_data  (res_data[5])
  );

  idr_tile u_tile6 (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[27:24]),
    .scan_out  (scan_out[27:24]),
    .fd_valid  (fd_valid[6]),
    .fd_header (fd_header[6]),
    .fd_first  (fd_first[6]),
    .fd_band   (fd_band[6]),
    .fd_end    (fd_end[6]),
    .fd_last   (fd_last[6]),
    .fd_id     (fd_id[6]),
    .fd_data   (fd_data[6]),
    .res_slot  (res_slot[6]),
    .res_valid (res_valid[6]),
    .res_last  (res_last[6]),
    .res_band  (res_band[6]),
    .res_id    (res_id[6]),
    .res_data  (res_data[6])
  );

  idr_tile u_tile7 (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[31:28]),
    .scan_out  (scan_out[31:28]),
    .fd_valid  (fd_valid[7]),
    .fd_header (fd_header[7]),
    .fd_first  (fd_first[7]),
    .fd_band   (fd_band[7]),
    .fd_end    (fd_end[7]),
    .fd_last   (fd_last[7]),
    .fd_id     (fd_id[7]),
    .fd_data   (fd_data[7]),
    .res_slot  (res_slot[7]),
    .res_valid (res_valid[7]),
    .res_last  (res_last[7]),
    .res_band  (res_band[7]),
    .res_id    (res_id[7]),
    .res_data  (res_data[7])
  );

endmodule
