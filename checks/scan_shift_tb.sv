// ============================================================================
// scan_shift_tb.sv
// Pattern shifted through every scan chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int EXTRA_BITS = 64;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Shift clock of 100 MHz on every clock port
  always #5 clock = !clock;

  `include "scan_dut.svh"

  // Bit of a chain's pattern in a cycle
  function automatic logic pattern(int chain, int cycle);
    int unsigned mixed;
    mixed = (cycle * 32'd2654435761) ^ (chain * 32'd40503) ^ 32'h5bd1e995;
    mixed = mixed ^ (mixed >> 13);
    return mixed[7];
  endfunction

  int longest;
  int checked [CHAINS];
  int errors;

  initial begin
    longest = 0;
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      if (LENGTH[chain] > longest) begin
        longest = LENGTH[chain];
      end
    end

    // Bits launched at edge n leave a chain of L flops after edge n + L - 1
    for (int cycle = 1; cycle <= longest + EXTRA_BITS; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (LENGTH[chain] > 0 && cycle > LENGTH[chain]) begin
          if (scan_out[chain] !== (pattern(chain, cycle - LENGTH[chain]) ^ INVERT[chain])) begin
            if (errors < 10) begin
              $display("scan_out[%0d] wrong in cycle %0d", chain, cycle);
            end
            errors++;
          end
          checked[chain]++;
        end
        scan_in[chain] = pattern(chain, cycle);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] < EXTRA_BITS) begin
        $display("chain %0d: only %0d bits checked", chain, checked[chain]);
        errors++;
      end
    end
    if (errors != 0) begin
      $fatal(1, "SCAN FAIL: %0d wrong bits", errors);
    end
    $display("SCAN PASS: %0d chains, %0d to %0d bits each", CHAINS, EXTRA_BITS, longest + EXTRA_BITS);
    $finish;
  end

endmodule
