// Four-state check that no control output of algedi_sdc is unknown once reset has acted

`timescale 1ns/1ps

module algedi_sdc_xcheck_tb;

  logic core_clk = 0;
  logic reg_clk = 0;
  logic core_rst_n = 0;
  logic reg_rst_n = 0;
  int   failures = 0;

  always #0.4545 core_clk = ~core_clk;

  initial begin
    #3.7;
    forever #5.0 reg_clk = ~reg_clk;
  end

  wire [3:0]   req_ready;
  wire [3:0]   ret_valid;
  wire [255:0] ret_data [4];
  wire [7:0]   ret_dest [4];
  wire [3:0]   ret_count [4];
  wire [5:0]   ret_wave [4];
  wire [4:0]   ret_pending [4];
  wire         l2_req_valid;
  wire [41:0]  l2_req_addr;
  wire [3:0]   l2_req_id;
  wire         l2_fill_credit;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire         reg_error;
  wire [15:0]  scan_out;

  algedi_sdc dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (16'h0000),
    .scan_out          (scan_out),
    .core0_req_valid   (1'b0),
    .core0_req_addr    (48'h0),
    .core0_req_size    (3'h0),
    .core0_req_dest    (8'h0),
    .core0_req_wave    (6'h0),
    .core0_req_ready   (req_ready[0]),
    .core0_ret_valid   (ret_valid[0]),
    .core0_ret_data    (ret_data[0]),
    .core0_ret_dest    (ret_dest[0]),
    .core0_ret_count   (ret_count[0]),
    .core0_ret_wave    (ret_wave[0]),
    .core0_ret_pending (ret_pending[0]),
    .core0_ret_credit  (1'b0),
    .core1_req_valid   (1'b0),
    .core1_req_addr    (48'h0),
    .core1_req_size    (3'h0),
    .core1_req_dest    (8'h0),
    .core1_req_wave    (6'h0),
    .core1_req_ready   (req_ready[1]),
    .core1_ret_valid   (ret_valid[1]),
    .core1_ret_data    (ret_data[1]),
    .core1_ret_dest    (ret_dest[1]),
    .core1_ret_count   (ret_count[1]),
    .core1_ret_wave    (ret_wave[1]),
    .core1_ret_pending (ret_pending[1]),
    .core1_ret_credit  (1'b0),
    .core2_req_valid   (1'b0),
    .core2_req_addr    (48'h0),
    .core2_req_size    (3'h0),
    .core2_req_dest    (8'h0),
    .core2_req_wave    (6'h0),
    .core2_req_ready   (req_ready[2]),
    .core2_ret_valid   (ret_valid[2]),
    .core2_ret_data    (ret_data[2]),
    .core2_ret_dest    (ret_dest[2]),
    .core2_ret_count   (ret_count[2]),
    .core2_ret_wave    (ret_wave[2]),
    .core2_ret_pending (ret_pending[2]),
    .core2_ret_credit  (1'b0),
    .core3_req_valid   (1'b0),
    .core3_req_addr    (48'h0),
    .core3_req_size    (3'h0),
    .core3_req_dest    (8'h0),
    .core3_req_wave    (6'h0),
    .core3_req_ready   (req_ready[3]),
    .core3_ret_valid   (ret_valid[3]),
    .core3_ret_data    (ret_data[3]),
    .core3_ret_dest    (ret_dest[3]),
    .core3_ret_count   (ret_count[3]),
    .core3_ret_wave    (ret_wave[3]),
    .core3_ret_pending (ret_pending[3]),
    .core3_ret_credit  (1'b0),
    .l2_req_valid      (l2_req_valid),
    .l2_req_addr       (l2_req_addr),
    .l2_req_id         (l2_req_id),
    .l2_req_ready      (1'b0),
    .l2_fill_valid     (1'b0),
    .l2_fill_id        (4'h0),
    .l2_fill_beat      (1'b0),
    .l2_fill_data      (256'h0),
    .l2_fill_credit    (l2_fill_credit),
    .reg_req           (1'b0),
    .reg_write         (1'b0),
    .reg_addr          (8'h0),
    .reg_wdata         (32'h0),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .reg_error         (reg_error)
  );

  task automatic check(string when);
    if ($isunknown(req_ready) || $isunknown(ret_valid) || $isunknown(l2_req_valid) ||
        $isunknown(l2_fill_credit) || $isunknown(reg_ack) || $isunknown(reg_error)) begin
      failures++;
      $error("%s: unknown control output: req_ready %b ret_valid %b l2_req_valid %b l2_fill_credit %b reg_ack %b reg_error %b",
             when, req_ready, ret_valid, l2_req_valid, l2_fill_credit, reg_ack, reg_error);
    end
  endtask

  // Both resets are held for six register cycles, well past the three edges each needs.
  initial begin
    #60;
    repeat (2) @(negedge core_clk);
    check("in reset");
    core_rst_n = 1;
    reg_rst_n = 1;
    repeat (8) @(negedge core_clk);
    for (int k = 0; k < 60; k++) begin
      @(negedge core_clk);
      check($sformatf("cycle %0d after reset", k));
    end
    repeat (3) @(negedge reg_clk);
    check("after the register side settled");
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d checks found unknown control outputs", failures);
    end
    $finish;
  end

endmodule
