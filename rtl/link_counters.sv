// OVERRUN and DISCARDED counts on rx_clk, held as Gray codes for the register file
module link_counters (
  input  logic       scan_en,
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sof_accepted,
  input  logic       overrun,
  input  logic       tx_last_sent,
  input  logic       rx_hold,
  output logic [7:0] overrun_count_gray,
  output logic [7:0] discarded_count_gray
);

  logic [3:0] in_flight;
  logic [3:0] in_flight_next;
  logic [3:0] discards_pending;
  logic       hold_seen;
  logic       hold_rise;
  logic       discard_step;
  logic       counter_enable;
  logic       counter_clk;

  function automatic logic [7:0] gray_increment(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    binary = binary + 8'd1;
    return binary ^ (binary >> 1);
  endfunction

  assign hold_rise = rx_hold && !hold_seen;
  assign discard_step = discards_pending != '0;

  // Every register here changes only on one of these events, so they share one gate
  assign counter_enable = sof_accepted || overrun || tx_last_sent || rx_hold != hold_seen || discard_step;

  clock_gate u_counter_gate (
    .clk(clk),
    .enable(counter_enable),
    .test_enable(scan_en),
    .gated_clk(counter_clk)
  );

  // Codewords between sof and their last symbol on tx
  always_comb begin
    in_flight_next = in_flight;
    if (sof_accepted) begin
      in_flight_next = in_flight_next + 4'd1;
    end
    if (overrun) begin
      in_flight_next = in_flight_next - 4'd1;
    end
    if (tx_last_sent) begin
      in_flight_next = in_flight_next - 4'd1;
    end
  end

  // A datapath reset moves the codewords in flight to DISCARDED one per cycle, so the Gray code steps by one bit
  always_ff @(posedge counter_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_seen <= 1'b0;
      in_flight <= '0;
      discards_pending <= '0;
    end else begin
      assert (hold_rise || in_flight_next != 4'hf);
      hold_seen <= rx_hold;
      if (hold_rise) begin
        in_flight <= '0;
        discards_pending <= discards_pending + in_flight - 4'(discard_step);
      end else begin
        in_flight <= in_flight_next;
        discards_pending <= discards_pending - 4'(discard_step);
      end
    end
  end

  always_ff @(posedge counter_clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_count_gray <= '0;
      discarded_count_gray <= '0;
    end else begin
      if (overrun) begin
        overrun_count_gray <= gray_increment(overrun_count_gray);
      end
      if (discard_step) begin
        discarded_count_gray <= gray_increment(discarded_count_gray);
      end
    end
  end

endmodule
