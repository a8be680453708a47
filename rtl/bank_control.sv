// Receive and error banks with their request steering and the memory root clock gate. Each stage
// presents its request from a register, and the bank it names takes it into the wrapper's input
// registers at the next edge. The root gate opens one cycle ahead for any request and stays open while
// a macro has an access or a capture pending, or while MBIST owns the macros.
module bank_control
  import gomelo_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   receive_write,
  input  logic [2:0]             receive_bank,
  input  logic [7:0]             receive_address,
  input  logic [10:0]            receive_word,

  input  logic                   broadcast_read,
  input  logic [2:0]             broadcast_bank,
  input  logic [7:0]             broadcast_address,

  input  logic                   error_write,
  input  logic                   error_bank,
  input  logic [7:0]             error_address,
  input  logic [TRIALS-1:0][7:0] error_values,

  input  logic                   output_read,
  input  logic [2:0]             output_bank,
  input  logic                   output_error_read,
  input  logic                   output_error_bank,
  input  logic [1:0]             output_winner,
  input  logic [7:0]             output_address,

  output logic [15:0]            recv_read_data [6],
  output logic [31:0]            error_read_data [2],

  input  logic                   datapath_busy,

  input  logic                   bist_hold,
  input  logic                   bist_enable,
  input  logic                   bist_access,
  input  logic                   bist_write,
  input  logic                   bist_read,
  input  logic [7:0]             bist_address,
  input  logic [31:0]            bist_data
);

  localparam logic [15:0] RECV_MASK = 16'h07ff;
  localparam logic [31:0] ERROR_MASK = 32'((64'd1 << (8 * TRIALS)) - 64'd1);

  logic        memory_clk;
  logic        root_enable;

  logic [5:0]  recv_receive_hit;
  logic [5:0]  recv_broadcast_hit;
  logic [5:0]  recv_output_hit;
  logic [5:0]  recv_request;
  logic [7:0]  recv_address [6];
  logic [1:0]  recv_read_bytes [6];
  logic [5:0]  recv_active;
  logic [15:0] recv_write_data;

  logic [1:0]  error_write_hit;
  logic [1:0]  error_read_hit;
  logic [1:0]  error_request;
  logic [7:0]  error_bank_address [2];
  logic [3:0]  error_read_bytes;
  logic [1:0]  error_active;
  logic [31:0] error_write_data;

  logic [1:0]  busy_history;

  // Request steering
  always_comb begin
    for (int bank = 0; bank < 6; bank++) begin
      recv_receive_hit[bank] = receive_write && receive_bank == 3'(bank);
      recv_broadcast_hit[bank] = broadcast_read && broadcast_bank == 3'(bank);
      recv_output_hit[bank] = output_read && output_bank == 3'(bank);
      recv_request[bank] = recv_receive_hit[bank] || recv_broadcast_hit[bank] || recv_output_hit[bank];
      if (recv_receive_hit[bank]) begin
        recv_address[bank] = receive_address;
      end else if (recv_broadcast_hit[bank]) begin
        recv_address[bank] = broadcast_address;
      end else begin
        recv_address[bank] = output_address;
      end
      recv_read_bytes[bank] = {recv_broadcast_hit[bank], recv_output_hit[bank]};
    end
    for (int bank = 0; bank < 2; bank++) begin
      error_write_hit[bank] = error_write && error_bank == 1'(bank);
      error_read_hit[bank] = output_read && output_error_read && output_error_bank == 1'(bank);
      error_request[bank] = error_write_hit[bank] || error_read_hit[bank];
      error_bank_address[bank] = error_write_hit[bank] ? error_address : output_address;
    end
  end

  // Byte lanes read. The broadcast needs only the reliability in the upper byte of a receive word,
  // the output stage only the symbol in the lower byte and the winner's byte of an error word.
  assign recv_write_data = {5'b0, receive_word};
  assign error_write_data = 32'(error_values);
  assign error_read_bytes = 4'b0001 << output_winner;

  // Memory root gate
  assign root_enable = receive_write || broadcast_read || error_write || output_read ||
                       (|recv_active) || (|error_active) || bist_hold || bist_enable;

  clock_gate u_root_gate (
    .clk(clk),
    .enable(root_enable),
    .test_enable(scan_en),
    .gated_clk(memory_clk)
  );

  // Receive banks
  sram_256x16 #(
    .WRITE_MASK(RECV_MASK)
  ) recv_bank0 (
    .clk(memory_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request(recv_request[0]),
    .write(recv_receive_hit[0]),
    .address(recv_address[0]),
    .write_data(recv_write_data),
    .read_bytes(recv_read_bytes[0]),
    .active(recv_active[0]),
    .read_data(recv_read_data[0]),
    .bist_hold(bist_hold),
    .bist_enable(bist_enable),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data[15:0])
  );

  sram_256x16 #(
    .WRITE_MASK(RECV_MASK)
  ) recv_bank1 (
    .clk(memory_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request(recv_request[1]),
    .write(recv_receive_hit[1]),
    .address(recv_address[1]),
    .write_data(recv_write_data),
    .read_bytes(recv_read_bytes[1]),
    .active(recv_active[1]),
    .read_data(recv_read_data[1]),
    .bist_hold(bist_hold),
    .bist_enable(bist_enable),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data[15:0])
  );

  sram_256x16 #(
    .WRITE_MASK(RECV_MASK)
  ) recv_bank2 (
    .clk(memory_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request(recv_request[2]),
    .write(recv_receive_hit[2]),
    .address(recv_address[2]),
    .write_data(recv_write_data),
    .read_bytes(recv_read_bytes[2]),
    .active(recv_active[2]),
    .read_data(recv_read_data[2]),
    .bist_hold(bist_hold),
    .bist_enable(bist_enable),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data[15:0])
  );

  sram_256x16 #(
    .WRITE_MASK(RECV_MASK)
  ) recv_bank3 (
    .clk(memory_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request(recv_request[3]),
    .write(recv_receive_hit[3]),
    .address(recv_address[3]),
    .write_data(recv_write_data),
    .read_bytes(recv_read_bytes[3]),
    .active(recv_active[3]),
    .read_data(recv_read_data[3]),
    .bist_hold(bist_hold),
    .bist_enable(bist_enable),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data[15:0])
  );

  sram_256x16 #(
    .WRITE_MASK(RECV_MASK)
  ) recv_bank4 (
    .clk(memory_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request(recv_request[4]),
    .write(recv_receive_hit[4]),
    .address(recv_address[4]),
    .write_data(recv_write_data),
    .read_bytes(recv_read_bytes[4]),
    .active(recv_active[4]),
    .read_data(recv_read_data[4]),
    .bist_hold(bist_hold),
    .bist_enable(bist_enable),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data[15:0])
  );

  sram_256x16 #(
    .WRITE_MASK(RECV_MASK)
  ) recv_bank5 (
    .clk(memory_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request(recv_request[5]),
    .write(recv_receive_hit[5]),
    .address(recv_address[5]),
    .write_data(recv_write_data),
    .read_bytes(recv_read_bytes[5]),
    .active(recv_active[5]),
    .read_data(recv_read_data[5]),
    .bist_hold(bist_hold),
    .bist_enable(bist_enable),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data[15:0])
  );

  // Error banks
  sram_256x32 #(
    .WRITE_MASK(ERROR_MASK)
  ) error_bank0 (
    .clk(memory_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request(error_request[0]),
    .write(error_write_hit[0]),
    .address(error_bank_address[0]),
    .write_data(error_write_data),
    .read_bytes(error_read_bytes),
    .active(error_active[0]),
    .read_data(error_read_data[0]),
    .bist_hold(bist_hold),
    .bist_enable(bist_enable),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data)
  );

  sram_256x32 #(
    .WRITE_MASK(ERROR_MASK)
  ) error_bank1 (
    .clk(memory_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request(error_request[1]),
    .write(error_write_hit[1]),
    .address(error_bank_address[1]),
    .write_data(error_write_data),
    .read_bytes(error_read_bytes),
    .active(error_active[1]),
    .read_data(error_read_data[1]),
    .bist_hold(bist_hold),
    .bist_enable(bist_enable),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data)
  );

  // Access checks. A request reaches A_MEN one edge later and its capture one more, so a macro
  // may stay active for two cycles after the datapath reports idle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_history <= '0;
    end else begin
      busy_history <= {busy_history[0], datapath_busy};
      for (int bank = 0; bank < 6; bank++) begin
        assert (32'(recv_receive_hit[bank]) + 32'(recv_broadcast_hit[bank]) + 32'(recv_output_hit[bank]) <= 1);
      end
      for (int bank = 0; bank < 2; bank++) begin
        assert (!(error_write_hit[bank] && error_read_hit[bank]));
      end
      if (!datapath_busy && busy_history == '0 && !bist_hold && !bist_enable) begin
        assert (recv_active == '0 && error_active == '0);
      end
    end
  end

endmodule
