// Line buffer

module mps_line_buffer #(
  parameter bit WRITE_BUFFER = 1'b1
) (
  input  logic         clk_h,
  input  logic         scan_en,
  input  logic         h_phase0,
  input  logic         req_flush,

  input  logic         host_enable,
  input  logic         host_write,
  input  logic [5:0]   host_slot,
  input  logic [255:0] host_write_data,
  output logic [511:0] host_read_data,

  input  logic         mp_wfetch_valid,
  input  logic [5:0]   mp_wfetch_slot,
  output logic [511:0] wb_media_data,
  output logic         wb_complete_valid,
  output logic [5:0]   wb_complete_slot,
  output logic         wb_sent_valid,
  output logic [5:0]   wb_sent_slot,

  input  logic         mp_rd_valid,
  input  logic [5:0]   mp_rd_slot,
  input  logic [511:0] mp_rd_data,
  output logic         rb_arrived_valid,
  output logic [5:0]   rb_arrived_slot
);

  // The host side owns the low half at clk_h phase 1 edges and the high half at phase 0 edges.
  // A request made in a cycle with h_phase0 high is taken at the next edge, a phase 1 edge.
  logic         low_enable;
  logic         low_write;
  logic [5:0]   low_address;
  logic [255:0] low_write_data;
  logic [255:0] low_read_data;
  logic         high_enable;
  logic         high_write;
  logic [5:0]   high_address;
  logic [255:0] high_write_data;
  logic [255:0] high_read_data;

  logic         media_low_enable;
  logic         media_low_write;
  logic [5:0]   media_low_slot;
  logic         media_high_enable;
  logic         media_high_write;
  logic [5:0]   media_high_slot;

  assign low_enable = h_phase0 ? host_enable : media_low_enable;
  assign low_write = h_phase0 ? host_write : media_low_write;
  assign low_address = h_phase0 ? host_slot : media_low_slot;
  assign high_enable = h_phase0 ? media_high_enable : host_enable;
  assign high_write = h_phase0 ? media_high_write : host_write;
  assign high_address = h_phase0 ? media_high_slot : host_slot;

  sram_64x256 u_sram_low (
    .clk          (clk_h),
    .enable       (low_enable),
    .write_enable (low_write),
    .address      (low_address),
    .write_data   (low_write_data),
    .read_data    (low_read_data)
  );

  sram_64x256 u_sram_high (
    .clk          (clk_h),
    .enable       (high_enable),
    .write_enable (high_write),
    .address      (high_address),
    .write_data   (high_write_data),
    .read_data    (high_read_data)
  );

  assign host_read_data = {high_read_data, low_read_data};

  if (WRITE_BUFFER) begin : g_write

    logic         fetch_valid_q;
    logic [5:0]   fetch_slot_q;
    logic [255:0] fetch_low_q;

    // Host writes, media reads
    assign low_write_data = host_write_data;
    assign high_write_data = host_write_data;
    assign media_low_enable = mp_wfetch_valid;
    assign media_low_write = 1'b0;
    assign media_low_slot = mp_wfetch_slot;
    assign media_high_enable = fetch_valid_q;
    assign media_high_write = 1'b0;
    assign media_high_slot = fetch_slot_q;

    // Low half at the phase 0 edge, high half one edge later
    // The low half's staging register loads through its own clock gate, open at the end of the h_phase0
    // cycle in which a fetch's low half stands on the macro outputs. Both terms of the enable are clk_h
    // registers.
    logic clk_fetch_low;

    mps_clock_gate u_gate_fetch_low (
      .clk         (clk_h),
      .enable      (h_phase0 & fetch_valid_q),
      .test_enable (scan_en),
      .gated_clk   (clk_fetch_low)
    );

    always_ff @(posedge clk_h) begin
      if (!h_phase0) begin
        fetch_valid_q <= mp_wfetch_valid & ~req_flush;
        fetch_slot_q <= mp_wfetch_slot;
      end
    end

    always_ff @(posedge clk_fetch_low) begin
      fetch_low_q <= low_read_data;
    end

    // The high half stays on the macro outputs until the media port samples it at the next clk_dfi edge.
    assign wb_media_data = {high_read_data, fetch_low_q};

    // Line events
    always_ff @(posedge clk_h) begin
      wb_sent_valid <= h_phase0 & fetch_valid_q & ~req_flush;
      wb_sent_slot <= fetch_slot_q;
      wb_complete_valid <= ~h_phase0 & host_enable & host_write & ~req_flush;
      wb_complete_slot <= host_slot;
    end

    assign rb_arrived_valid = 1'b0;
    assign rb_arrived_slot = 6'd0;

  end else begin : g_read

    // Media writes the high half first, while mp_rd holds for the whole clk_dfi cycle
    assign low_write_data = mp_rd_data[255:0];
    assign high_write_data = mp_rd_data[511:256];
    assign media_low_enable = mp_rd_valid;
    assign media_low_write = 1'b1;
    assign media_low_slot = mp_rd_slot;
    assign media_high_enable = mp_rd_valid;
    assign media_high_write = 1'b1;
    assign media_high_slot = mp_rd_slot;

    // Line arrived after the low half
    always_ff @(posedge clk_h) begin
      rb_arrived_valid <= ~h_phase0 & mp_rd_valid & ~req_flush;
      rb_arrived_slot <= mp_rd_slot;
    end

    assign wb_media_data = '0;
    assign wb_complete_valid = 1'b0;
    assign wb_complete_slot = 6'd0;
    assign wb_sent_valid = 1'b0;
    assign wb_sent_slot = 6'd0;

  end

endmodule
