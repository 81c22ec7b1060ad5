// ============================================================================
// idr_idle_tb.sv : idle block after reset, configuration and restart
// ============================================================================

`timescale 1ps / 1ps

module idr_idle_tb;

  localparam int         SECTORS        = 8;
  localparam int         RESET_EDGES    = 4;
  localparam logic [7:0] RESTART        = 8'hff;
  localparam int         REGISTERS      = 7;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk = 1'b1;
  logic        rst_n = 1'b0;
  logic [7:0]  fit_valid = '0;
  logic [7:0]  fit_last = '0;
  logic [7:0]  fit_cfg = '0;
  logic [7:0]  fit_id [SECTORS] = '{default: '0};
  logic [63:0] fit_data [SECTORS] = '{default: '0};
  logic [7:0]  vtx_slot;
  logic [7:0]  vtx_valid;
  logic [7:0]  vtx_last;
  logic [7:0]  vtx_band;
  logic [7:0]  vtx_id [SECTORS];
  logic [63:0] vtx_data [SECTORS];
  logic [7:0]  err_overflow;
  logic [7:0]  err_repeat;
  logic [7:0]  err_stall;
  logic        scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  idr_top dut (
    .fit0_valid   (fit_valid[0]),
    .fit0_last    (fit_last[0]),
    .fit0_cfg     (fit_cfg[0]),
    .fit0_id      (fit_id[0]),
    .fit0_data    (fit_data[0]),
    .fit1_valid   (fit_valid[1]),
    .fit1_last    (fit_last[1]),
    .fit1_cfg     (fit_cfg[1]),
    .fit1_id      (fit_id[1]),
    .fit1_data    (fit_data[1]),
    .fit2_valid   (fit_valid[2]),
    .fit2_last    (fit_last[2]),
    .fit2_cfg     (fit_cfg[2]),
    .fit2_id      (fit_id[2]),
    .fit2_data    (fit_data[2]),
    .fit3_valid   (fit_valid[3]),
    .fit3_last    (fit_last[3]),
    .fit3_cfg     (fit_cfg[3]),
    .fit3_id      (fit_id[3]),
    .fit3_data    (fit_data[3]),
    .fit4_valid   (fit_valid[4]),
    .fit4_last    (fit_last[4]),
    .fit4_cfg     (fit_cfg[4]),
    .fit4_id      (fit_id[4]),
    .fit4_data    (fit_data[4]),
    .fit5_valid   (fit_valid[5]),
    .fit5_last    (fit_last[5]),
    .fit5_cfg     (fit_cfg[5]),
    .fit5_id      (fit_id[5]),
    .fit5_data    (fit_data[5]),
    .fit6_valid   (fit_valid[6]),
    .fit6_last    (fit_last[6]),
    .fit6_cfg     (fit_cfg[6]),
    .fit6_id      (fit_id[6]),
    .fit6_data    (fit_data[6]),
    .fit7_valid   (fit_valid[7]),
    .fit7_last    (fit_last[7]),
    .fit7_cfg     (fit_cfg[7]),
    .fit7_id      (fit_id[7]),
    .fit7_data    (fit_data[7]),
    .vtx0_slot    (vtx_slot[0]),
    .vtx0_valid   (vtx_valid[0]),
    .vtx0_last    (vtx_last[0]),
    .vtx0_band    (vtx_band[0]),
    .vtx0_id      (vtx_id[0]),
    .vtx0_data    (vtx_data[0]),
    .vtx1_slot    (vtx_slot[1]),
    .vtx1_valid   (vtx_valid[1]),
    .vtx1_last    (vtx_last[1]),
    .vtx1_band    (vtx_band[1]),
    .vtx1_id      (vtx_id[1]),
    .vtx1_data    (vtx_data[1]),
    .vtx2_slot    (vtx_slot[2]),
    .vtx2_valid   (vtx_valid[2]),
    .vtx2_last    (vtx_last[2]),
    .vtx2_band    (vtx_band[2]),
    .vtx2_id      (vtx_id[2]),
    .vtx2_data    (vtx_data[2]),
    .vtx3_slot    (vtx_slot[3]),
    .vtx3_valid   (vtx_valid[3]),
    .vtx3_last    (vtx_last[3]),
    .vtx3_band    (vtx_band[3]),
    .vtx3_id      (vtx_id[3]),
    .vtx3_data    (vtx_data[3]),
    .vtx4_slot    (vtx_slot[4]),
    .vtx4_valid   (vtx_valid[4]),
    .vtx4_last    (vtx_last[4]),
    .vtx4_band    (vtx_band[4]),
    .vtx4_id      (vtx_id[4]),
    .vtx4_data    (vtx_data[4]),
    .vtx5_slot    (vtx_slot[5]),
    .vtx5_valid   (vtx_valid[5]),
    .vtx5_last    (vtx_last[5]),
    .vtx5_band    (vtx_band[5]),
    .vtx5_id      (vtx_id[5]),
    .vtx5_data    (vtx_data[5]),
    .vtx6_slot    (vtx_slot[6]),
    .vtx6_valid   (vtx_valid[6]),
    .vtx6_last    (vtx_last[6]),
    .vtx6_band    (vtx_band[6]),
    .vtx6_id      (vtx_id[6]),
    .vtx6_data    (vtx_data[6]),
    .vtx7_slot    (vtx_slot[7]),
    .vtx7_valid   (vtx_valid[7]),
    .vtx7_last    (vtx_last[7]),
    .vtx7_band    (vtx_band[7]),
    .vtx7_id      (vtx_id[7]),
    .vtx7_data    (vtx_data[7]),
    .err_overflow (err_overflow),
    .err_repeat   (err_repeat),
    .err_stall    (err_stall),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .clk          (clk),
    .rst_n        (rst_n)
  );

  // ==========================================================================
  // Run set-up
  // ==========================================================================

  int period_ps    = 740;
  int restart_edge = RESET_EDGES + 2;
  int first        = 500;
  int cycles       = 2000;
  int edge_number  = 0;
  int errors       = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("IDLE FAIL %s", message);
  endtask

  // Register values of sector k, in address order
  function automatic logic [63:0] register_value(int k, int address);
    case (address)
      0:       return 64'(1024 + 2048 * k);
      1:       return 64'(300);
      2:       return 64'(1500);
      3:       return 64'(200);
      4:       return 64'(80);
      5:       return 64'(128);
      default: return 64'(12'(-1100));
    endcase
  endfunction

  // The window runs from a quarter period before its first edge to a
  // quarter period before the edge after its last, clear of both clock
  // edges and of the input changes on the falling edge.
  initial begin
    void'($value$plusargs("period_ps=%d", period_ps));
    void'($value$plusargs("restart_edge=%d", restart_edge));
    void'($value$plusargs("first=%d", first));
    void'($value$plusargs("cycles=%d", cycles));
    if (period_ps % 4 != 0 || restart_edge < RESET_EDGES + 2 || first <= REGISTERS || cycles <= 0) begin
      $display("IDLE FAIL settings period_ps=%0d restart_edge=%0d first=%0d cycles=%0d", period_ps, restart_edge,
               first, cycles);
      $error("bad settings");
      $finish;
    end
    $display("IDLE window first_edge %0d cycles %0d from_ps %0d to_ps %0d period_ps %0d restart_edge %0d",
             restart_edge + first, cycles, (restart_edge + first) * period_ps - period_ps / 4,
             (restart_edge + first + cycles) * period_ps - period_ps / 4, period_ps, restart_edge);
    #((restart_edge + first + cycles) * period_ps - period_ps / 4);
    $display("IDLE edges %0d errors %0d", edge_number, errors);
    if (errors == 0) $display("IDLE PASS");
    else begin
      $display("IDLE FAIL %0d errors", errors);
      $error("idle run failed");
    end
    $finish;
  end

  // ==========================================================================
  // Clock and link drive
  // ==========================================================================

  // Edge n rises at n periods.
  initial forever #(period_ps / 2) clk = ~clk;

  always @(posedge clk) edge_number <= edge_number + 1;

  // Inputs change on the falling edge, for the edge that follows. The
  // restart word comes first, then the configuration, because the receiver
  // discards every word before the marker.
  always @(negedge clk) begin
    int upcoming;
    int address;
    upcoming = edge_number + 1;
    address  = upcoming - restart_edge - 1;
    rst_n <= (upcoming > RESET_EDGES);
    for (int k = 0; k < SECTORS; k++) begin
      fit_last[k] <= 1'b0;
      if (upcoming == restart_edge) begin
        fit_valid[k] <= 1'b1;
        fit_cfg[k]   <= 1'b1;
        fit_id[k]    <= RESTART;
        fit_data[k]  <= '0;
      end else if (address >= 0 && address < REGISTERS) begin
        fit_valid[k] <= 1'b1;
        fit_cfg[k]   <= 1'b1;
        fit_id[k]    <= 8'(address);
        fit_data[k]  <= register_value(k, address);
      end else begin
        fit_valid[k] <= 1'b0;
        fit_cfg[k]   <= 1'b0;
        fit_id[k]    <= '0;
        fit_data[k]  <= '0;
      end
    end
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  // No slot, marker or flag may leave an idle block once the reset register
  // has passed the reset on.
  always @(posedge clk) begin
    if (edge_number >= RESET_EDGES) begin
      for (int k = 0; k < SECTORS; k++) begin
        if (vtx_slot[k] !== 1'b0 || vtx_valid[k] !== 1'b0 || vtx_last[k] !== 1'b0)
          fail($sformatf("edge %0d link %0d: slot=%b valid=%b last=%b", edge_number, k, vtx_slot[k], vtx_valid[k],
                         vtx_last[k]));
      end
      if (err_overflow !== '0 || err_repeat !== '0 || err_stall !== '0)
        fail($sformatf("edge %0d: err_overflow=%b err_repeat=%b err_stall=%b", edge_number, err_overflow, err_repeat,
                       err_stall));
    end
  end

endmodule
