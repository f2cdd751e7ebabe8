logic clk = 1'b0;
logic reg_clk = 1'b0;
logic rst_n = 1'b0;
logic reg_rst_n = 1'b0;
logic test_mode = 1'b0;
logic scan_en = 1'b0;
logic [23:0] chain_in = '0;
wire [23:0] chain_out;

wire in_ready;
wire nack_valid;
wire [11:0] nack_origin;
wire [13:0] nack_seq;
wire cm_valid;
wire cm_first;
wire cm_last;
wire [511:0] cm_data;
wire [11:0] cm_origin;
wire [13:0] cm_seq;
wire [13:0] cm_pred;
wire cm_pred_valid;
wire [56:0] cm_line;
wire [15:0] cm_mask;
wire [3:0] cm_opcode;
wire axil_awready;
wire axil_wready;
wire axil_bvalid;
wire [1:0] axil_bresp;
wire axil_arready;
wire axil_rvalid;
wire [31:0] axil_rdata;
wire [1:0] axil_rresp;

// idle stream and register port: nothing offered, every response taken
rob_top dut (
  .clk          (clk),
  .reg_clk      (reg_clk),
  .rst_n        (rst_n),
  .reg_rst_n    (reg_rst_n),
  .in_valid     (1'b0),
  .in_ready     (in_ready),
  .in_first     (1'b0),
  .in_last      (1'b0),
  .in_data      ('0),
  .in_origin    ('0),
  .in_seq       ('0),
  .in_pred      ('0),
  .in_pred_valid(1'b0),
  .in_line      ('0),
  .in_mask      ('0),
  .in_opcode    ('0),
  .nack_valid   (nack_valid),
  .nack_origin  (nack_origin),
  .nack_seq     (nack_seq),
  .cm_valid     (cm_valid),
  .cm_ready     (1'b1),
  .cm_first     (cm_first),
  .cm_last      (cm_last),
  .cm_data      (cm_data),
  .cm_origin    (cm_origin),
  .cm_seq       (cm_seq),
  .cm_pred      (cm_pred),
  .cm_pred_valid(cm_pred_valid),
  .cm_line      (cm_line),
  .cm_mask      (cm_mask),
  .cm_opcode    (cm_opcode),
  .axil_awvalid (1'b0),
  .axil_awready (axil_awready),
  .axil_awaddr  ('0),
  .axil_wvalid  (1'b0),
  .axil_wready  (axil_wready),
  .axil_wdata   ('0),
  .axil_wstrb   ('0),
  .axil_bvalid  (axil_bvalid),
  .axil_bready  (1'b1),
  .axil_bresp   (axil_bresp),
  .axil_arvalid (1'b0),
  .axil_arready (axil_arready),
  .axil_araddr  ('0),
  .axil_rvalid  (axil_rvalid),
  .axil_rready  (1'b1),
  .axil_rdata   (axil_rdata),
  .axil_rresp   (axil_rresp),
  .test_mode    (test_mode),
  .scan_en      (scan_en),
  .scan_in      (chain_in),
  .scan_out     (chain_out)
);
