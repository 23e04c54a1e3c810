// Trieste-MPS top

module trieste_mps #(
  parameter int WINDOW_DEPTH = 32
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         rst_h_n,
  input  logic         rst_dfi_n,
  input  logic         div_sync,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         host_cmd_valid,
  output logic         host_cmd_ready,
  input  logic [63:0]  host_cmd,
  input  logic         host_wdata_valid,
  output logic         host_wdata_ready,
  input  logic [255:0] host_wdata,
  input  logic         host_wdata_last,
  output logic         host_rdata_valid,
  input  logic         host_rdata_ready,
  output logic [255:0] host_rdata,
  output logic [15:0]  host_rdata_tag,
  output logic         host_rdata_last,

  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  output logic [3:0]   media_cmd_valid,
  output logic [3:0]   media_cmd_write,
  output logic [127:0] media_cmd_addr,
  output logic [23:0]  media_cmd_tag,
  output logic         media_wrdata_valid,
  output logic [511:0] media_wrdata,
  input  logic         media_rddata_valid,
  input  logic [511:0] media_rddata,
  input  logic [5:0]   media_rddata_tag
);

  // Clocks and resets
  logic       clk_h;
  logic       clk_dfi;
  logic [1:0] phase;
  logic       h_phase0;
  logic       h_reset;
  logic       req_stop;
  logic       req_flush;
  logic       pick_hold;
  logic       resetting;
  logic [4:0] read_latency;

  mps_clocks u_clocks (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .rst_h_n      (rst_h_n),
    .rst_dfi_n    (rst_dfi_n),
    .div_sync     (div_sync),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .read_latency (read_latency),
    .clk_h        (clk_h),
    .clk_dfi      (clk_dfi),
    .phase        (phase),
    .h_phase0     (h_phase0),
    .h_reset      (h_reset),
    .req_stop     (req_stop),
    .req_flush    (req_flush),
    .pick_hold    (pick_hold),
    .resetting    (resetting)
  );

  // Scan chains are stitched after placement
  assign scan_out = 16'b0;

endmodule
