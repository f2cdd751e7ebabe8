`timescale 1ns/1ps

module scan_flush_tb;

`ifdef GATE_TOP
  `include "rob_top_pins.svh"
  localparam string LEVEL = "rob_top";
`else
  `include "rob_slice_pins.svh"
  localparam string LEVEL = "rob_slice";
`endif

  // lengths, polarities and clocks as traced from the netlist
  `include "chains.svh"

  localparam real PERIOD_NS = 5.0;
  localparam int COMPARED = 256;
  localparam int REPORTED = 5;

  // reg_clk runs at half the rate of clk, as in the chip, so that a chain shifted by the wrong
  // clock cannot pass
  always #(PERIOD_NS / 2) clk = ~clk;
  always @(posedge clk) reg_clk <= ~reg_clk;

  bit history [CHAIN_COUNT][$];
  int compared [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];
  int tied_mismatches [TIED_COUNT];
  int passed;
  int failed;
  int pass_throughs;
  int tied_failed;

  function automatic int shifts_for(bit on_reg_clock);
    int longest = -1;
    for (int k = 0; k < CHAIN_COUNT; k++) begin
      if (CHAIN_REG_CLOCK[k] == on_reg_clock && CHAIN_LENGTH[k] > longest) begin
        longest = CHAIN_LENGTH[k];
      end
    end
    return longest < 0 ? 0 : longest + COMPARED;
  endfunction

  // one new bit into every chain of a clock at its falling edge, and every output compared with
  // the bit that went in a chain length earlier
  task automatic shift(bit on_reg_clock, int shifts);
    for (int step = 0; step < shifts; step++) begin
      if (on_reg_clock) begin
        @(negedge reg_clk);
      end else begin
        @(negedge clk);
      end
      for (int k = 0; k < CHAIN_COUNT; k++) begin
        if (CHAIN_REG_CLOCK[k] == on_reg_clock) begin
          bit value = 1'($urandom_range(1));
          history[k].push_back(value);
          chain_in[k] = value;
        end
      end
      #1;
      for (int k = 0; k < CHAIN_COUNT; k++) begin
        if (CHAIN_REG_CLOCK[k] == on_reg_clock && step >= CHAIN_LENGTH[k]) begin
          logic expected = history[k][step - CHAIN_LENGTH[k]] ^ CHAIN_INVERT[k];
          compared[k]++;
          if (chain_out[k] !== expected) begin
            mismatches[k]++;
            if (mismatches[k] <= REPORTED) begin
              $display("MISMATCH path %0d (%s): shift %0d gave %b, expected %b", k, CHAIN_NAME[k], step,
                       chain_out[k], expected);
            end
          end
        end
      end
`ifdef TIED_PROBES
      if (!on_reg_clock) begin
        logic [TIED_COUNT-1:0] probes = `TIED_PROBES;
        for (int t = 0; t < TIED_COUNT; t++) begin
          if (probes[t] !== TIED_VALUE[t]) begin
            tied_mismatches[t]++;
            if (tied_mismatches[t] == 1) begin
              $display("MISMATCH tied pin %s: shift %0d gave %b, expected %b", TIED_NAME[t], step, probes[t],
                       TIED_VALUE[t]);
            end
          end
        end
      end
`endif
    end
  endtask

  initial begin
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    fork
      shift(1'b0, shifts_for(1'b0));
      shift(1'b1, shifts_for(1'b1));
    join

    for (int k = 0; k < CHAIN_COUNT; k++) begin
      if (CHAIN_LENGTH[k] == 0) begin
        pass_throughs++;
      end
      if (mismatches[k] == 0 && compared[k] >= COMPARED) begin
        passed++;
      end else begin
        failed++;
        $display("FAIL path %0d (%s): %0d flops, %0d of %0d bits wrong", k, CHAIN_NAME[k], CHAIN_LENGTH[k],
                 mismatches[k], compared[k]);
      end
    end
`ifdef TIED_PROBES
    for (int t = 0; t < TIED_COUNT; t++) begin
      if (tied_mismatches[t] != 0) begin
        tied_failed++;
      end
    end
    $display("scan flush %s: %0d chains, %0d passed, %0d failed; %0d tied partition pins, %0d off their value",
             LEVEL, CHAIN_COUNT, passed, failed, TIED_COUNT, tied_failed);
`else
    $display("scan flush %s: %0d chains and %0d pass-throughs, %0d passed, %0d failed", LEVEL,
             CHAIN_COUNT - pass_throughs, pass_throughs, passed, failed);
`endif
    if (failed != 0 || tied_failed != 0) begin
      $fatal(1, "scan flush failed");
    end
    $finish;
  end

endmodule
