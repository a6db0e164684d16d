`timescale 1ns/1ps

module tve_reset_x_tb;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [3:0] pt_valid = '0;
  logic [255:0] pt_data = '0;
  wire [3:0] pt_ready;
  wire rec_valid;
  wire [127:0] rec_data;
  logic rec_ready = 1'b1;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  wire ring_in_ready;
  wire ring_out_valid;
  wire [15:0] ring_out_data;
  logic ring_out_ready = 1'b1;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;
  integer failures = 0;

  tve_top dut (.*);

  always #0.4705 clk = ~clk;
  always #5.0 ring_clk = ~ring_clk;
  always #5.0 scan_clk = ~scan_clk;

  // control outputs after reset
  task automatic check_known(input string when);
    if ($isunknown(pt_ready)) begin
      $display("X on pt_ready %s: %b", when, pt_ready);
      failures++;
    end
    if ($isunknown(rec_valid)) begin
      $display("X on rec_valid %s", when);
      failures++;
    end
    if ($isunknown(ring_in_ready)) begin
      $display("X on ring_in_ready %s", when);
      failures++;
    end
    if ($isunknown(ring_out_valid)) begin
      $display("X on ring_out_valid %s", when);
      failures++;
    end
    if ($isunknown(scan_out)) begin
      $display("X on scan_out %s", when);
      failures++;
    end
  endtask

  // both resets from time zero, each for its minimum length
  initial begin
    fork
      begin
        repeat (8) @(posedge clk);
        #0.1;
        rst_n = 1'b1;
      end
      begin
        repeat (8) @(posedge ring_clk);
        #1.0;
        ring_rst_n = 1'b1;
      end
    join
    repeat (40) @(posedge clk);
    @(negedge clk);
    check_known("after reset");
    repeat (200) begin
      @(negedge clk);
      check_known("while idle");
    end
    if (failures == 0)
      $display("X CHECK PASS");
    else
      $display("X CHECK FAIL: %0d unknown control outputs", failures);
    $finish;
  end

endmodule
