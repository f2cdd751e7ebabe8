`timescale 1ns/1ps

module reset_tb;

`ifdef GATE_TOP
  `include "rob_top_pins.svh"
  localparam string LEVEL = "rob_top";
  // long enough to see in_ready rise at the end of the window table's initialization
  localparam int RUN_CYCLES = 2100;
`else
  `include "rob_slice_pins.svh"
  localparam string LEVEL = "rob_slice";
  localparam int RUN_CYCLES = 200;
`endif

  localparam real PERIOD_NS = 0.853;
  localparam int RESET_CYCLES = 16;
  localparam int REPORTED = 3;

  always #(PERIOD_NS / 2) clk = ~clk;
  always @(posedge clk) reg_clk <= ~reg_clk;

  int failures [string];
  int test_unknown [string];
  bit in_reset;
  int cycle;
  int ready_cycle = -1;

  function automatic void record(string name, bit good, string what);
    if (!failures.exists(name)) begin
      failures[name] = 0;
    end
    if (!good) begin
      failures[name]++;
      if (failures[name] <= REPORTED) begin
        $display("FAIL %s %s, cycle %0d %s", name, what, cycle, in_reset ? "of the reset" : "after the reset");
      end
    end
  endfunction

  function automatic void known(string name, logic [511:0] value);
    if (!in_reset) begin
      record(name, !$isunknown(value), "unknown");
    end
  endfunction

  function automatic void known_when(string name, logic valid, logic [511:0] value);
    if (!in_reset) begin
      record(name, valid !== 1'b1 || !$isunknown(value), "unknown while its valid is high");
    end
  endfunction

  function automatic void reset_value(string name, logic [511:0] value, logic [511:0] expected);
    if (in_reset) begin
      record(name, value === expected, $sformatf("is %0h, its reset value is %0h", value, expected));
    end
  endfunction

  // test outputs follow the last flop of a chain outside shift, and are judged by the scan flush
  function automatic void test_output(string name, logic [511:0] value);
    if (!in_reset && $isunknown(value)) begin
      test_unknown[name] = 1;
    end
  endfunction

`ifdef GATE_TOP
  task automatic check_outputs();
    reset_value("in_ready", in_ready, 0);
    reset_value("nack_valid", nack_valid, 0);
    reset_value("cm_valid", cm_valid, 0);
    reset_value("axil_awready", axil_awready, 0);
    reset_value("axil_wready", axil_wready, 0);
    reset_value("axil_bvalid", axil_bvalid, 0);
    reset_value("axil_arready", axil_arready, 0);
    reset_value("axil_rvalid", axil_rvalid, 0);

    known("in_ready", in_ready);
    known("nack_valid", nack_valid);
    known("cm_valid", cm_valid);
    known("cm_first", cm_first);
    known("cm_last", cm_last);
    known("axil_awready", axil_awready);
    known("axil_wready", axil_wready);
    known("axil_bvalid", axil_bvalid);
    known("axil_bresp", axil_bresp);
    known("axil_arready", axil_arready);
    known("axil_rvalid", axil_rvalid);
    known("axil_rresp", axil_rresp);

    known_when("nack_origin", nack_valid, nack_origin);
    known_when("nack_seq", nack_valid, nack_seq);
    known_when("cm_data", cm_valid, cm_data);
    known_when("cm_origin", cm_valid, cm_origin);
    known_when("cm_seq", cm_valid, cm_seq);
    known_when("cm_pred", cm_valid, cm_pred);
    known_when("cm_pred_valid", cm_valid, cm_pred_valid);
    known_when("cm_line", cm_valid, cm_line);
    known_when("cm_mask", cm_valid, cm_mask);
    known_when("cm_opcode", cm_valid, cm_opcode);
    known_when("axil_rdata", axil_rvalid, axil_rdata);

    test_output("scan_out", chain_out);

    // in_ready stays low through the window table's initialization, 2,047 to 2,064 cycles
    if (!in_reset) begin
      if (in_ready === 1'b1 && ready_cycle < 0) begin
        ready_cycle = cycle;
      end
      record("in_ready after the initialization", ready_cycle < 0 ? cycle < 2064 : ready_cycle >= 2047,
             $sformatf("rose %0d cycles after rst_n", ready_cycle));
    end
  endtask
`else
  task automatic check_outputs();
    reset_value("cmt_valid", cmt_valid, 0);
    reset_value("cmt_first", cmt_first, 0);
    reset_value("cmt_last", cmt_last, 0);
    reset_value("cmt_drained", cmt_drained, 0);
    reset_value("ret_credit[0]", ret_credit[0], 0);
    reset_value("ret_hold[0]", ret_hold[0], 0);
    reset_value("ret_park[0]", ret_park[0], 0);
    reset_value("ret_bist_busy[0]", ret_bist_busy[0], 0);
    reset_value("ret_bist_fail[1:0]", ret_bist_fail[1:0], 0);

    known("cmt_valid", cmt_valid);
    known("cmt_first", cmt_first);
    known("cmt_last", cmt_last);
    known("cmt_drained", cmt_drained);
    known("ret_credit", ret_credit);
    known("ret_hold", ret_hold);
    known("ret_park", ret_park);
    known("ret_bist_busy", ret_bist_busy);
    known("ret_bist_fail", ret_bist_fail);
    known("cmt_credit_fwd", cmt_credit_fwd);
    known("arr_fwd_valid", arr_fwd_valid);
    known("arr_fwd_first", arr_fwd_first);
    known("arr_fwd_last", arr_fwd_last);
    known("cmt_fwd_out_valid", cmt_fwd_out_valid);
    known("cmt_fwd_out_first", cmt_fwd_out_first);
    known("cmt_fwd_out_last", cmt_fwd_out_last);
    known("cmt_fwd_out_drained", cmt_fwd_out_drained);
    known("rst_n_fwd", rst_n_fwd);
    known("test_mode_fwd", test_mode_fwd);
    known("scan_en_fwd", scan_en_fwd);
    known("bist_start_fwd", bist_start_fwd);

    known_when("cmt_data", cmt_valid, cmt_data);
    known_when("cmt_origin", cmt_valid, cmt_origin);
    known_when("cmt_seq", cmt_valid, cmt_seq);
    known_when("cmt_pred", cmt_valid, cmt_pred);
    known_when("cmt_pred_valid", cmt_valid, cmt_pred_valid);
    known_when("cmt_line", cmt_valid, cmt_line);
    known_when("cmt_mask", cmt_valid, cmt_mask);
    known_when("cmt_opcode", cmt_valid, cmt_opcode);
    known_when("cmt_fwd_out_data", cmt_fwd_out_valid, cmt_fwd_out_data);
    known_when("cmt_fwd_out_origin", cmt_fwd_out_valid, cmt_fwd_out_origin);
    known_when("cmt_fwd_out_seq", cmt_fwd_out_valid, cmt_fwd_out_seq);
    known_when("cmt_fwd_out_pred", cmt_fwd_out_valid, cmt_fwd_out_pred);
    known_when("cmt_fwd_out_pred_valid", cmt_fwd_out_valid, cmt_fwd_out_pred_valid);
    known_when("cmt_fwd_out_line", cmt_fwd_out_valid, cmt_fwd_out_line);
    known_when("cmt_fwd_out_mask", cmt_fwd_out_valid, cmt_fwd_out_mask);
    known_when("cmt_fwd_out_opcode", cmt_fwd_out_valid, cmt_fwd_out_opcode);
    known_when("arr_fwd_data", |arr_fwd_valid, arr_fwd_data);
    known_when("arr_fwd_origin", |arr_fwd_valid, arr_fwd_origin);
    known_when("arr_fwd_seq", |arr_fwd_valid, arr_fwd_seq);
    known_when("arr_fwd_pred", |arr_fwd_valid, arr_fwd_pred);
    known_when("arr_fwd_pred_valid", |arr_fwd_valid, arr_fwd_pred_valid);
    known_when("arr_fwd_line", |arr_fwd_valid, arr_fwd_line);
    known_when("arr_fwd_mask", |arr_fwd_valid, arr_fwd_mask);
    known_when("arr_fwd_opcode", |arr_fwd_valid, arr_fwd_opcode);
    known_when("arr_fwd_credited", |arr_fwd_valid, arr_fwd_credited);
    known_when("arr_fwd_edge", |arr_fwd_valid, arr_fwd_edge);

    test_output("scan_out", {chain_out[11:8], chain_out[3:0]});
    test_output("scan_fwd", chain_out[7:4]);
  endtask
`endif

  // both resets low with the clocks running, then released together, with the outputs judged at
  // every falling edge of clk from the first rising edge with the resets low
  initial begin
    int passed;
    int failed;

    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    in_reset = 1'b1;
    @(posedge clk);
    for (cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs();
    end
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    in_reset = 1'b0;
    for (cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs();
    end

    passed = 0;
    failed = 0;
    foreach (failures[name]) begin
      if (failures[name] == 0) begin
        passed++;
      end else begin
        failed++;
        $display("FAIL %s: wrong in %0d checked cycles", name, failures[name]);
      end
    end
`ifdef GATE_TOP
    $display("in_ready rose %0d cycles after rst_n", ready_cycle);
`endif
    foreach (test_unknown[name]) begin
      $display("NOTE %s unknown after the reset (a test output, not judged here)", name);
    end
    $display("reset check %s: %0d outputs and rules, %0d passed, %0d failed (%0d cycles in reset, %0d after)",
             LEVEL, failures.num(), passed, failed, RESET_CYCLES, RUN_CYCLES);
    if (failed != 0) begin
      $fatal(1, "reset check failed");
    end
    $finish;
  end

endmodule
