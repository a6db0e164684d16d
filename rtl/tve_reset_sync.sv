module tve_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic meta;
  logic released;

  // asynchronous assertion, the only such flops in the design
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta <= 1'b0;
      released <= 1'b0;
    end else begin
      meta <= 1'b1;
      released <= meta;
    end
  end

  // scan mode hands the pin straight to the reset pipeline
  assign rst_n = scan_mode ? arst_n : released;

endmodule
