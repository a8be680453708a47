// Error bank: 256x32 single-port macro, with registers, leaf gate and capture as in sram_256x16. Each
// byte of the write data register is clocked only on a write that changes it, because most error
// bytes are zero and the same from one position to the next.
module sram_256x32 #(
  parameter logic [31:0] WRITE_MASK = 32'hffff_ffff
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        request,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  input  logic [3:0]  read_bytes,
  output logic        active,
  output logic [31:0] read_data,

  input  logic        bist_hold,
  input  logic        bist_enable,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_address,
  input  logic [31:0] bist_data
);

  logic        access_q;
  logic        write_q;
  logic        read_q;
  logic [7:0]  address_q;
  logic [3:0]  read_bytes_q;
  logic [31:0] data_q;
  logic        capture_pending;
  logic [3:0]  capture_bytes;
  logic [31:0] macro_data;

  logic        input_clk;
  logic        leaf_enable;
  logic        macro_clk;
  logic [3:0]  capture_clk;

  logic        bist_enable_previous;
  logic        access_previous;
  logic        bist_access_previous;

  // Clock gates
  assign capture_pending = capture_bytes != '0;
  assign leaf_enable = access_q || capture_pending || bist_enable;
  assign active = access_q || capture_pending;

  clock_gate u_input_gate (
    .clk(clk),
    .enable(request),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  clock_gate u_leaf_gate (
    .clk(clk),
    .enable(leaf_enable),
    .test_enable(scan_en),
    .gated_clk(macro_clk)
  );

  // Input registers. The BIST hold comes several cycles before bist_enable rises and leaves a cycle
  // after it falls, so holding A_MEN low under it keeps the datasheet's idle cycles around A_BIST_EN.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_q <= 1'b0;
    end else begin
      access_q <= request && !bist_hold && !bist_enable;
    end
  end

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      read_q <= 1'b0;
      address_q <= '0;
      read_bytes_q <= '0;
    end else begin
      write_q <= write;
      read_q <= !write;
      address_q <= address;
      read_bytes_q <= read_bytes;
    end
  end

  // Write data register, one gate per byte. A_DIN holds the last write data through reads, where the
  // macro ignores it, and bytes outside the write mask stay zero.
  for (genvar i = 0; i < 4; i++) begin : g_data
    if (WRITE_MASK[8 * i +: 8] == 8'h00) begin : g_masked
      assign data_q[8 * i +: 8] = '0;
    end else begin : g_written
      logic       data_enable;
      logic       data_clk;
      logic [7:0] data_byte;
      logic [7:0] next_byte;

      assign next_byte = write_data[8 * i +: 8] & WRITE_MASK[8 * i +: 8];
      assign data_enable = write && next_byte != data_byte;

      clock_gate u_data_gate (
        .clk(input_clk),
        .enable(data_enable),
        .test_enable(scan_en),
        .gated_clk(data_clk)
      );

      always_ff @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
          data_byte <= '0;
        end else begin
          data_byte <= next_byte;
        end
      end

      assign data_q[8 * i +: 8] = data_byte;
    end
  end

  // Read capture. MBIST compares whole words, so its reads capture every byte.
  always_ff @(posedge macro_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_bytes <= '0;
    end else begin
      capture_bytes <= {4{bist_enable && bist_access && bist_read}} | ({4{access_q && read_q}} & read_bytes_q);
    end
  end

  // Capture register, one gate per byte
  for (genvar i = 0; i < 4; i++) begin : g_capture
    logic [7:0] read_byte;

    clock_gate u_capture_gate (
      .clk(macro_clk),
      .enable(capture_bytes[i]),
      .test_enable(scan_en),
      .gated_clk(capture_clk[i])
    );

    always_ff @(posedge capture_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        read_byte <= '0;
      end else begin
        read_byte <= macro_data[8 * i +: 8];
      end
    end

    assign read_data[8 * i +: 8] = read_byte;
  end

  RM_IHPSG13_1P_256x32_c2_bm_bist u_sram (
    .A_CLK(macro_clk),
    .A_MEN(access_q),
    .A_WEN(write_q),
    .A_REN(read_q),
    .A_ADDR(address_q),
    .A_DIN(data_q),
    .A_DLY(1'b1),
    .A_DOUT(macro_data),
    .A_BM(WRITE_MASK),
    .A_BIST_CLK(macro_clk),
    .A_BIST_EN(bist_enable),
    .A_BIST_MEN(bist_access),
    .A_BIST_WEN(bist_write),
    .A_BIST_REN(bist_read),
    .A_BIST_ADDR(bist_address),
    .A_BIST_DIN(bist_data),
    .A_BIST_BM(32'hffff_ffff)
  );

  // Datasheet rule: no access in the cycle before or after a change of A_BIST_EN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable_previous <= 1'b0;
      access_previous <= 1'b0;
      bist_access_previous <= 1'b0;
    end else begin
      bist_enable_previous <= bist_enable;
      access_previous <= access_q;
      bist_access_previous <= bist_access;
      if (bist_enable != bist_enable_previous) begin
        assert (!access_q && !bist_access && !access_previous && !bist_access_previous);
      end
    end
  end

endmodule
