`timescale 1ns/1ps

module tve_scan_shift_tb;

  localparam int CHAINS = 4;
  localparam int HISTORY = 65536;
  localparam int EXTRA = 64;
  localparam real HALF = 5.0;

  logic scan_clock = 1'b0;
  logic scan_enable = 1'b1;
  logic reset_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // dut instance and chain depths, written by tools/scan_shift.sh
  `include "scan_shift_dut.svh"

  int depth [CHAINS];
  int cycles;
  bit sent [CHAINS][HISTORY];
  logic seen [CHAINS][HISTORY];
  longint bits [CHAINS];
  longint mismatches [CHAINS];
  longint unknowns [CHAINS];
  longint total_bits [CHAINS];
  longint total_mismatches [CHAINS];
  longint total_unknowns [CHAINS];
  longint expected_bits [CHAINS];

  function automatic logic [31:0] advance(input logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  task automatic clock_pulse();
    #(HALF) scan_clock = 1'b1;
    #(HALF) scan_clock = 1'b0;
  endtask

  // the first delay and polarity that explain what a chain shifted out
  task automatic fit_delay(input int chain);
    bit found;
    found = 1'b0;
    for (int delay = 0; delay + 16 <= cycles && !found; delay++) begin
      for (int invert = 0; invert < 2 && !found; invert++) begin
        bit good;
        good = 1'b1;
        for (int cycle = delay; cycle < cycles && good; cycle++)
          good = seen[chain][cycle] === (sent[chain][cycle - delay] ^ invert[0]);
        if (good) begin
          found = 1'b1;
          if (invert)
            $display("chain %0d output fits a delay of %0d stages, inverted", chain, delay);
          else
            $display("chain %0d output fits a delay of %0d stages, not inverted", chain, delay);
        end
      end
    end
    if (!found)
      $display("chain %0d output fits no delay", chain);
  endtask

  task automatic shift_pass(input int pass, input logic [31:0] seed);
    logic [31:0] state [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = seed ^ (32'h9e3779b9 * (chain + 1));
      bits[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
    end

    // scan_in changes while the clock is low, scan_out is read 1 ns later
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = advance(state[chain]);
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        if (cycle >= depth[chain]) begin
          bits[chain]++;
          if ($isunknown(scan_out[chain]))
            unknowns[chain]++;
          else if (scan_out[chain] !== (sent[chain][cycle - depth[chain]] ^ depth[chain][0])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("pass %0d chain %0d cycle %0d: scan_out %b, %b expected", pass, chain, cycle,
                       scan_out[chain], sent[chain][cycle - depth[chain]] ^ depth[chain][0]);
          end
        end
      end
      #(HALF - 1.0) scan_clock = 1'b1;
      #(HALF) scan_clock = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("pass %0d chain %0d stages %0d bits %0d mismatches %0d unknown %0d", pass, chain, depth[chain],
               bits[chain], mismatches[chain], unknowns[chain]);
      total_bits[chain] += bits[chain];
      total_mismatches[chain] += mismatches[chain];
      total_unknowns[chain] += unknowns[chain];
      expected_bits[chain] += cycles - depth[chain];
      if (mismatches[chain] != 0 || unknowns[chain] != 0)
        fit_delay(chain);
    end
  endtask

  initial begin
    bit good;
    depth[0] = DEPTH_0;
    depth[1] = DEPTH_1;
    depth[2] = DEPTH_2;
    depth[3] = DEPTH_3;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (depth[chain] > cycles)
        cycles = depth[chain];
      total_bits[chain] = 0;
      total_mismatches[chain] = 0;
      total_unknowns[chain] = 0;
      expected_bits[chain] = 0;
    end
    cycles += EXTRA;
    if (cycles > HISTORY) begin
      $display("chains of %0d stages exceed the bench history of %0d", cycles - EXTRA, HISTORY);
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    $display("%s: %0d shift cycles per pass", LEVEL, cycles);

    // reset with the scan clock running, then two passes
    repeat (4) clock_pulse();
    reset_n = 1'b1;
    repeat (2) clock_pulse();
    shift_pass(1, 32'h1f2e3d4c);
    shift_pass(2, 32'h8badf00d);

    good = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d stages %0d bits %0d mismatches %0d unknown %0d", chain, depth[chain],
               total_bits[chain], total_mismatches[chain], total_unknowns[chain]);
      if (total_bits[chain] != expected_bits[chain] || total_bits[chain] == 0 || total_mismatches[chain] != 0
          || total_unknowns[chain] != 0)
        good = 1'b0;
    end
    if (good)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
