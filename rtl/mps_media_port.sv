// Media port

module mps_media_port (
  input  logic         clk_dfi,
  input  logic         h_reset,
  input  logic         scan_en,
  input  logic         req_flush,

  input  logic [3:0]   slot_valid,
  input  logic [3:0]   slot_write,
  input  logic [127:0] slot_addr,
  input  logic [23:0]  slot_tag,
  input  logic [63:0]  read_issued,

  output logic [3:0]   media_cmd_valid,
  output logic [3:0]   media_cmd_write,
  output logic [127:0] media_cmd_addr,
  output logic [23:0]  media_cmd_tag,
  output logic         media_wrdata_valid,
  output logic [511:0] media_wrdata,
  input  logic         media_rddata_valid,
  input  logic [511:0] media_rddata,
  input  logic [5:0]   media_rddata_tag,

  output logic         mp_wfetch_valid,
  output logic [5:0]   mp_wfetch_slot,
  input  logic [511:0] wb_media_data,
  output logic         mp_rd_valid,
  output logic [5:0]   mp_rd_slot,
  output logic [511:0] mp_rd_data,

  output logic [31:0]  drop_count
);

  // Command slots, empty slots driven as zero
  logic [3:0] slot_is_write;
  logic [5:0] write_tag;

  assign slot_is_write = slot_valid & slot_write;

  always_comb begin
    write_tag = 6'd0;
    for (int k = 0; k < 4; k++) begin
      write_tag = write_tag | (slot_tag[6*k +: 6] & {6{slot_is_write[k]}});
    end
  end

  always_ff @(posedge clk_dfi) begin
    media_cmd_valid <= slot_valid;
    media_cmd_write <= slot_is_write;
    for (int k = 0; k < 4; k++) begin
      media_cmd_addr[32*k +: 32] <= slot_addr[32*k +: 32] & {32{slot_valid[k]}};
      media_cmd_tag[6*k +: 6] <= slot_tag[6*k +: 6] & {6{slot_valid[k]}};
    end
  end

  // Write fetch and data two cycles after the command
  // A cycle carries at most one write, because two writes in one cycle would share a data cycle.
  logic write_due_q;

  always_ff @(posedge clk_dfi) begin
    if (req_flush) begin
      mp_wfetch_valid <= 1'b0;
      write_due_q <= 1'b0;
      media_wrdata_valid <= 1'b0;
      media_wrdata <= '0;
    end else begin
      mp_wfetch_valid <= |slot_is_write;
      write_due_q <= mp_wfetch_valid;
      media_wrdata_valid <= write_due_q;
      media_wrdata <= write_due_q ? wb_media_data : '0;
    end
    mp_wfetch_slot <= write_tag;
  end

  // Read data check against the issued reads
  logic read_was_issued;
  logic drop_q;

  assign read_was_issued = read_issued[media_rddata_tag];

  always_ff @(posedge clk_dfi) begin
    mp_rd_valid <= media_rddata_valid & read_was_issued & ~req_flush;
    mp_rd_slot <= media_rddata_tag;
    mp_rd_data <= media_rddata;
    drop_q <= media_rddata_valid & ~read_was_issued & ~req_flush & ~h_reset;
  end

  // Dropped returns
  // The counter's clock gate opens for the host reset or a dropped return. h_reset is a clk_h register,
  // so its path to the gate is a clk_h to clk_dfi crossing, timed as the counter's data was.
  logic clk_drop_count;

  mps_clock_gate u_gate_drop_count (
    .clk         (clk_dfi),
    .enable      (h_reset | drop_q),
    .test_enable (scan_en),
    .gated_clk   (clk_drop_count)
  );

  always_ff @(posedge clk_drop_count) begin
    if (h_reset) begin
      drop_count <= 32'd0;
    end else begin
      drop_count <= drop_count + 32'd1;
    end
  end

endmodule
