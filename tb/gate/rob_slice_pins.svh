logic clk = 1'b0;
logic reg_clk = 1'b0;
logic rst_n = 1'b0;
logic reg_rst_n = 1'b0;
logic test_mode = 1'b0;
logic scan_en = 1'b0;
logic [11:0] chain_in = '0;
wire [11:0] chain_out;

wire [1:0] ret_credit;
wire [1:0] ret_hold;
wire [1:0] ret_park;
wire [1:0] ret_bist_busy;
wire [3:0] ret_bist_fail;
wire [1:0] cmt_credit_fwd;
wire [1:0] arr_fwd_valid;
wire arr_fwd_first;
wire arr_fwd_last;
wire [511:0] arr_fwd_data;
wire [11:0] arr_fwd_origin;
wire [13:0] arr_fwd_seq;
wire [13:0] arr_fwd_pred;
wire arr_fwd_pred_valid;
wire [56:0] arr_fwd_line;
wire [15:0] arr_fwd_mask;
wire [3:0] arr_fwd_opcode;
wire arr_fwd_credited;
wire [13:0] arr_fwd_edge;
wire rst_n_fwd;
wire test_mode_fwd;
wire scan_en_fwd;
wire bist_start_fwd;
wire cmt_valid;
wire cmt_first;
wire cmt_last;
wire cmt_drained;
wire [511:0] cmt_data;
wire [11:0] cmt_origin;
wire [13:0] cmt_seq;
wire [13:0] cmt_pred;
wire cmt_pred_valid;
wire [56:0] cmt_line;
wire [15:0] cmt_mask;
wire [3:0] cmt_opcode;
wire cmt_fwd_out_valid;
wire cmt_fwd_out_first;
wire cmt_fwd_out_last;
wire cmt_fwd_out_drained;
wire [511:0] cmt_fwd_out_data;
wire [11:0] cmt_fwd_out_origin;
wire [13:0] cmt_fwd_out_seq;
wire [13:0] cmt_fwd_out_pred;
wire cmt_fwd_out_pred_valid;
wire [56:0] cmt_fwd_out_line;
wire [15:0] cmt_fwd_out_mask;
wire [3:0] cmt_fwd_out_opcode;

// chain_in holds scan_in then scan_ret, chain_out holds scan_out[3:0], scan_fwd, scan_out[7:4],
// in the order of the chain plan of the tracing script
rob_slice dut (
  .clk                   (clk),
  .rst_n                 (rst_n),
  .test_mode             (test_mode),
  .scan_en               (scan_en),
  .bist_start            (1'b0),
  .arr_valid             (2'b00),
  .arr_first             (1'b0),
  .arr_last              (1'b0),
  .arr_data              ('0),
  .arr_origin            ('0),
  .arr_seq               ('0),
  .arr_pred              ('0),
  .arr_pred_valid        (1'b0),
  .arr_line              ('0),
  .arr_mask              ('0),
  .arr_opcode            ('0),
  .arr_credited          (1'b0),
  .arr_edge              ('0),
  .cmt_fwd_in_valid      (1'b0),
  .cmt_fwd_in_first      (1'b0),
  .cmt_fwd_in_last       (1'b0),
  .cmt_fwd_in_drained    (1'b0),
  .cmt_fwd_in_data       ('0),
  .cmt_fwd_in_origin     ('0),
  .cmt_fwd_in_seq        ('0),
  .cmt_fwd_in_pred       ('0),
  .cmt_fwd_in_pred_valid (1'b0),
  .cmt_fwd_in_line       ('0),
  .cmt_fwd_in_mask       ('0),
  .cmt_fwd_in_opcode     ('0),
  .scan_in               (chain_in[7:0]),
  .scan_out              ({chain_out[11:8], chain_out[3:0]}),
  .ret_credit            (ret_credit),
  .ret_hold              (ret_hold),
  .ret_park              (ret_park),
  .ret_bist_busy         (ret_bist_busy),
  .ret_bist_fail         (ret_bist_fail),
  .cmt_credit_fwd        (cmt_credit_fwd),
  .arr_fwd_valid         (arr_fwd_valid),
  .arr_fwd_first         (arr_fwd_first),
  .arr_fwd_last          (arr_fwd_last),
  .arr_fwd_data          (arr_fwd_data),
  .arr_fwd_origin        (arr_fwd_origin),
  .arr_fwd_seq           (arr_fwd_seq),
  .arr_fwd_pred          (arr_fwd_pred),
  .arr_fwd_pred_valid    (arr_fwd_pred_valid),
  .arr_fwd_line          (arr_fwd_line),
  .arr_fwd_mask          (arr_fwd_mask),
  .arr_fwd_opcode        (arr_fwd_opcode),
  .arr_fwd_credited      (arr_fwd_credited),
  .arr_fwd_edge          (arr_fwd_edge),
  .rst_n_fwd             (rst_n_fwd),
  .test_mode_fwd         (test_mode_fwd),
  .scan_en_fwd           (scan_en_fwd),
  .bist_start_fwd        (bist_start_fwd),
  .scan_fwd              (chain_out[7:4]),
  .scan_ret              (chain_in[11:8]),
  .cmt_valid             (cmt_valid),
  .cmt_first             (cmt_first),
  .cmt_last              (cmt_last),
  .cmt_drained           (cmt_drained),
  .cmt_data              (cmt_data),
  .cmt_origin            (cmt_origin),
  .cmt_seq               (cmt_seq),
  .cmt_pred              (cmt_pred),
  .cmt_pred_valid        (cmt_pred_valid),
  .cmt_line              (cmt_line),
  .cmt_mask              (cmt_mask),
  .cmt_opcode            (cmt_opcode),
  .cmt_fwd_out_valid     (cmt_fwd_out_valid),
  .cmt_fwd_out_first     (cmt_fwd_out_first),
  .cmt_fwd_out_last      (cmt_fwd_out_last),
  .cmt_fwd_out_drained   (cmt_fwd_out_drained),
  .cmt_fwd_out_data      (cmt_fwd_out_data),
  .cmt_fwd_out_origin    (cmt_fwd_out_origin),
  .cmt_fwd_out_seq       (cmt_fwd_out_seq),
  .cmt_fwd_out_pred      (cmt_fwd_out_pred),
  .cmt_fwd_out_pred_valid(cmt_fwd_out_pred_valid),
  .cmt_fwd_out_line      (cmt_fwd_out_line),
  .cmt_fwd_out_mask      (cmt_fwd_out_mask),
  .cmt_fwd_out_opcode    (cmt_fwd_out_opcode),
  .cmt_credit            (2'b00),
  .ret_credit_in         (1'b0),
  .ret_hold_in           (1'b0),
  .ret_park_in           (1'b0),
  .ret_bist_busy_in      (1'b0),
  .ret_bist_fail_in      (2'b00)
);
