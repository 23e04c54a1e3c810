// Control and status registers

module mps_csr (
  input  logic        clk_h,
  input  logic        h_reset,
  input  logic        scan_en,

  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [11:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  output logic [7:0]  t_read,
  output logic [7:0]  t_write,
  output logic [7:0]  t_wtr,
  output logic [4:0]  read_latency,
  output logic [2:0]  die_write_limit,
  output logic [5:0]  write_watermark,
  output logic [7:0]  age_limit,

  input  logic [31:0] read_count,
  input  logic [31:0] write_count,
  input  logic [31:0] forward_count,
  input  logic [31:0] opcode_error_count,
  input  logic [31:0] drop_count,
  input  logic [6:0]  queued_reads,
  input  logic [6:0]  queued_writes,
  input  logic [3:0]  fwd_entries,
  input  logic        resetting
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_T_READ = 10'h001;
  localparam logic [9:0] ADDRESS_T_WRITE = 10'h002;
  localparam logic [9:0] ADDRESS_T_WTR = 10'h003;
  localparam logic [9:0] ADDRESS_READ_LATENCY = 10'h004;
  localparam logic [9:0] ADDRESS_DIE_WRITE_LIMIT = 10'h005;
  localparam logic [9:0] ADDRESS_WRITE_WATERMARK = 10'h006;
  localparam logic [9:0] ADDRESS_AGE_LIMIT = 10'h007;
  localparam logic [9:0] ADDRESS_QUEUE_STATUS = 10'h008;
  localparam logic [9:0] ADDRESS_READ_COUNT = 10'h009;
  localparam logic [9:0] ADDRESS_WRITE_COUNT = 10'h00A;
  localparam logic [9:0] ADDRESS_FORWARD_COUNT = 10'h00B;
  localparam logic [9:0] ADDRESS_OPCODE_ERROR_COUNT = 10'h00C;
  localparam logic [9:0] ADDRESS_DROP_COUNT = 10'h00D;

  localparam logic [31:0] BLOCK_ID = 32'h4D50_5301;

  // Address and data registers
  logic        write_address_held;
  logic [9:0]  write_address;
  logic        write_data_held;
  logic [7:0]  write_byte;
  logic        write_byte_enable;
  logic        read_address_held;
  logic [9:0]  read_address;

  logic        write_address_taken;
  logic        write_data_taken;
  logic        read_address_taken;
  logic        write_now;
  logic        read_now;
  logic        write_address_next;
  logic        write_data_next;
  logic        read_address_next;
  logic        write_response_next;
  logic        read_response_next;

  // Readies, low at once under the host reset
  // The ready registers follow h_reset only at the next edge, and the synchronizer asserts at any time,
  // so without the gate a transfer offered then would be taken by logic in reset.
  logic awready_q;
  logic wready_q;
  logic arready_q;

  assign axil_awready = awready_q & ~h_reset;
  assign axil_wready = wready_q & ~h_reset;
  assign axil_arready = arready_q & ~h_reset;

  assign write_address_taken = axil_awvalid & axil_awready;
  assign write_data_taken = axil_wvalid & axil_wready;
  assign read_address_taken = axil_arvalid & axil_arready;
  assign write_now = write_address_held & write_data_held;
  assign read_now = read_address_held;

  assign write_address_next = (write_address_held & ~write_now) | write_address_taken;
  assign write_data_next = (write_data_held & ~write_now) | write_data_taken;
  assign read_address_next = (read_address_held & ~read_now) | read_address_taken;
  assign write_response_next = write_now | (axil_bvalid & ~axil_bready);
  assign read_response_next = read_now | (axil_rvalid & ~axil_rready);

  // Every writable field lies in byte 0, so only that data byte is kept.
  always_ff @(posedge clk_h) begin
    if (h_reset) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      read_address_held <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      write_address_held <= write_address_next;
      write_data_held <= write_data_next;
      read_address_held <= read_address_next;
      awready_q <= ~write_address_next & ~write_response_next;
      wready_q <= ~write_data_next & ~write_response_next;
      arready_q <= ~read_address_next & ~read_response_next;
    end
    if (write_address_taken) begin
      write_address <= axil_awaddr[11:2];
    end
    if (write_data_taken) begin
      write_byte <= axil_wdata[7:0];
      write_byte_enable <= axil_wstrb[0];
    end
    if (read_address_taken) begin
      read_address <= axil_araddr[11:2];
    end
  end

  // Write decode
  logic write_allowed;
  logic write_store;

  // Writes to read-only or unmapped addresses change nothing
  always_comb begin
    case (write_address)
      ADDRESS_T_READ,
      ADDRESS_T_WRITE,
      ADDRESS_T_WTR,
      ADDRESS_READ_LATENCY,
      ADDRESS_DIE_WRITE_LIMIT,
      ADDRESS_WRITE_WATERMARK,
      ADDRESS_AGE_LIMIT: write_allowed = 1'b1;
      default: write_allowed = 1'b0;
    endcase
  end

  assign write_store = write_now & write_allowed & write_byte_enable;

  // Clamp the written values
  logic [4:0] latency_written;
  logic [2:0] limit_written;

  always_comb begin
    latency_written = write_byte[4:0];
    if (write_byte[4:0] < 5'd3) begin
      latency_written = 5'd3;
    end else if (write_byte[4:0] > 5'd24) begin
      latency_written = 5'd24;
    end
    limit_written = write_byte[2:0];
    if (write_byte[2:0] == 3'd0) begin
      limit_written = 3'd1;
    end
  end

  // Timing registers
  // t_read, t_write, t_wtr and age_limit, eight flops each, load through a clock gate of their own, open for
  // the host reset or a stored write to their address. The narrower registers keep their hold mux.
  logic store_t_read;
  logic store_t_write;
  logic store_t_wtr;
  logic store_age_limit;
  logic clk_t_read;
  logic clk_t_write;
  logic clk_t_wtr;
  logic clk_age_limit;

  assign store_t_read = write_store & (write_address == ADDRESS_T_READ);
  assign store_t_write = write_store & (write_address == ADDRESS_T_WRITE);
  assign store_t_wtr = write_store & (write_address == ADDRESS_T_WTR);
  assign store_age_limit = write_store & (write_address == ADDRESS_AGE_LIMIT);

  mps_clock_gate u_gate_t_read (
    .clk         (clk_h),
    .enable      (h_reset | store_t_read),
    .test_enable (scan_en),
    .gated_clk   (clk_t_read)
  );

  mps_clock_gate u_gate_t_write (
    .clk         (clk_h),
    .enable      (h_reset | store_t_write),
    .test_enable (scan_en),
    .gated_clk   (clk_t_write)
  );

  mps_clock_gate u_gate_t_wtr (
    .clk         (clk_h),
    .enable      (h_reset | store_t_wtr),
    .test_enable (scan_en),
    .gated_clk   (clk_t_wtr)
  );

  mps_clock_gate u_gate_age_limit (
    .clk         (clk_h),
    .enable      (h_reset | store_age_limit),
    .test_enable (scan_en),
    .gated_clk   (clk_age_limit)
  );

  always_ff @(posedge clk_t_read) begin
    if (h_reset) begin
      t_read <= 8'd24;
    end else begin
      t_read <= write_byte;
    end
  end

  always_ff @(posedge clk_t_write) begin
    if (h_reset) begin
      t_write <= 8'd96;
    end else begin
      t_write <= write_byte;
    end
  end

  always_ff @(posedge clk_t_wtr) begin
    if (h_reset) begin
      t_wtr <= 8'd32;
    end else begin
      t_wtr <= write_byte;
    end
  end

  always_ff @(posedge clk_age_limit) begin
    if (h_reset) begin
      age_limit <= 8'd64;
    end else begin
      age_limit <= write_byte;
    end
  end

  always_ff @(posedge clk_h) begin
    if (h_reset) begin
      read_latency <= 5'd8;
      die_write_limit <= 3'd4;
      write_watermark <= 6'd40;
    end else if (write_store) begin
      case (write_address)
        ADDRESS_READ_LATENCY: read_latency <= latency_written;
        ADDRESS_DIE_WRITE_LIMIT: die_write_limit <= limit_written;
        ADDRESS_WRITE_WATERMARK: write_watermark <= write_byte[5:0];
        default: ;
      endcase
    end
  end

  // Read decode
  logic        read_mapped;
  logic [31:0] read_value;

  always_comb begin
    read_mapped = 1'b1;
    read_value = 32'd0;
    case (read_address)
      ADDRESS_ID: read_value = BLOCK_ID;
      ADDRESS_T_READ: read_value[7:0] = t_read;
      ADDRESS_T_WRITE: read_value[7:0] = t_write;
      ADDRESS_T_WTR: read_value[7:0] = t_wtr;
      ADDRESS_READ_LATENCY: read_value[4:0] = read_latency;
      ADDRESS_DIE_WRITE_LIMIT: read_value[2:0] = die_write_limit;
      ADDRESS_WRITE_WATERMARK: read_value[5:0] = write_watermark;
      ADDRESS_AGE_LIMIT: read_value[7:0] = age_limit;
      ADDRESS_QUEUE_STATUS: begin
        read_value[6:0] = queued_reads;
        read_value[14:8] = queued_writes;
        read_value[19:16] = fwd_entries;
        read_value[24] = resetting;
      end
      ADDRESS_READ_COUNT: read_value = read_count;
      ADDRESS_WRITE_COUNT: read_value = write_count;
      ADDRESS_FORWARD_COUNT: read_value = forward_count;
      ADDRESS_OPCODE_ERROR_COUNT: read_value = opcode_error_count;
      ADDRESS_DROP_COUNT: read_value = drop_count;
      default: read_mapped = 1'b0;
    endcase
  end

  // Responses, zero while not valid
  // A read and a write done at the same edge both use the values before that edge, so the read comes first.
  always_ff @(posedge clk_h) begin
    if (h_reset) begin
      axil_bvalid <= 1'b0;
      axil_bresp <= RESPONSE_OKAY;
      axil_rvalid <= 1'b0;
      axil_rdata <= 32'd0;
      axil_rresp <= RESPONSE_OKAY;
    end else begin
      if (write_now) begin
        axil_bvalid <= 1'b1;
        axil_bresp <= write_allowed ? RESPONSE_OKAY : RESPONSE_SLVERR;
      end else if (axil_bready) begin
        axil_bvalid <= 1'b0;
        axil_bresp <= RESPONSE_OKAY;
      end
      if (read_now) begin
        axil_rvalid <= 1'b1;
        axil_rdata <= read_value;
        axil_rresp <= read_mapped ? RESPONSE_OKAY : RESPONSE_SLVERR;
      end else if (axil_rready) begin
        axil_rvalid <= 1'b0;
        axil_rdata <= 32'd0;
        axil_rresp <= RESPONSE_OKAY;
      end
    end
  end

endmodule
