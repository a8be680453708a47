// Control and status registers on core_clk. SPI requests arrive as a toggle with held fields, and every
// request, read or write, is answered by toggling back with the addressed value in response_data.
// All flops except the synchronizers sit below one root clock gate, with a leaf gate per register group.
// The rx counter synchronizers are clocked only while a request waits, and the answer goes out two cycles
// later, once they have passed a sample taken after the request arrived.
module register_file
  import gomelo_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [6:0]  request_address,
  input  logic [15:0] request_data,
  output logic [15:0] response_data,
  output logic        response_toggle,

  output logic        core_reset,
  output logic        link_reset,
  output logic [7:0]  code_length_offer,
  output logic        code_length_toggle,
  input  logic        code_length_ack,
  output logic [3:0]  trial_enable,
  output logic [15:0] erasures,
  output logic        mbist_start,

  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic        mbist_fail,
  input  logic [7:0]  mbist_fail_macros,
  input  logic        datapath_in_reset,
  input  logic        decoded_event,
  input  logic        failed_event,
  input  logic        abandoned_event,
  input  logic [7:0]  overrun_count_gray,
  input  logic [7:0]  discarded_count_gray
);

  // Register map
  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_CONTROL = 7'h01;
  localparam logic [6:0] ADDRESS_CODE_LENGTH = 7'h02;
  localparam logic [6:0] ADDRESS_TRIAL_ENABLE = 7'h03;
  localparam logic [6:0] ADDRESS_ERASURES = 7'h04;
  localparam logic [6:0] ADDRESS_MBIST = 7'h05;
  localparam logic [6:0] ADDRESS_STATUS = 7'h06;
  localparam logic [6:0] ADDRESS_DECODED = 7'h08;
  localparam logic [6:0] ADDRESS_FAILED = 7'h09;
  localparam logic [6:0] ADDRESS_ABANDONED = 7'h0a;
  localparam logic [6:0] ADDRESS_OVERRUN = 7'h0b;
  localparam logic [6:0] ADDRESS_DISCARDED = 7'h0c;

  localparam logic [15:0] CHIP_ID = 16'h5253;
  localparam logic [7:0] MIN_CODE_LENGTH = 8'd33;

  logic        request_synced;
  logic        request_seen;
  logic        request_pending;
  logic [1:0]  request_age;
  logic        request_event;
  logic        response_event;
  logic        write_event;
  logic        mbist_start_next;

  logic [7:0]  code_length;
  logic        length_ack_synced;
  logic        offer_event;

  logic        count_sample;
  logic        count_clk;
  logic [7:0]  overrun_gray_synced;
  logic [7:0]  discarded_gray_synced;
  logic [7:0]  overrun_count;
  logic [7:0]  discarded_count;

  logic [15:0] decoded_count;
  logic [15:0] failed_count;
  logic [15:0] abandoned_count;
  logic [15:0] read_value;

  logic        root_enable;
  logic        root_clk;
  logic        response_clk;
  logic        config_clk;
  logic        offer_clk;
  logic        decoded_clk;
  logic        failed_clk;
  logic        abandoned_clk;

  // Request handshake
  sync_2ff u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request_toggle),
    .q(request_synced)
  );

  // A request stays pending for three cycles. Writes act in the first, as the answer does not wait for them.
  assign request_pending = request_synced != request_seen;
  assign request_event = request_pending && request_age == 2'd0;
  assign response_event = request_pending && request_age == 2'd2;
  assign write_event = request_event && request_write;
  assign mbist_start_next = write_event && request_address == ADDRESS_MBIST && request_data[0] && !mbist_busy;

  // CODE_LENGTH offer to the rx side. A new value goes out only once the rx side has acknowledged the
  // previous one, so the held offer never changes under the rx sampling and the last write always
  // arrives, even when several writes come while rx_clk is stopped.
  sync_2ff u_length_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(code_length_ack),
    .q(length_ack_synced)
  );

  assign offer_event = code_length_toggle == length_ack_synced && code_length != code_length_offer;

  // Link counters from rx_clk. The synchronizers take their first sample on the edge that ends the first
  // pending cycle and pass it on at the second, so the answer holds a count taken after the request arrived.
  // Between requests they hold a stale code that nothing reads.
  assign count_sample = request_pending && !response_event;

  clock_gate u_count_gate (
    .clk(clk),
    .enable(count_sample),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  sync_2ff #(
    .WIDTH(8)
  ) u_overrun_sync (
    .clk(count_clk),
    .rst_n(rst_n),
    .d(overrun_count_gray),
    .q(overrun_gray_synced)
  );

  sync_2ff #(
    .WIDTH(8)
  ) u_discarded_sync (
    .clk(count_clk),
    .rst_n(rst_n),
    .d(discarded_count_gray),
    .q(discarded_gray_synced)
  );

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  assign overrun_count = gray_to_binary(overrun_gray_synced);
  assign discarded_count = gray_to_binary(discarded_gray_synced);

  // Clock gates
  assign root_enable = request_pending || offer_event || mbist_start || decoded_event || failed_event || abandoned_event;

  clock_gate u_root_gate (
    .clk(clk),
    .enable(root_enable),
    .test_enable(scan_en),
    .gated_clk(root_clk)
  );

  clock_gate u_response_gate (
    .clk(root_clk),
    .enable(response_event),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  clock_gate u_config_gate (
    .clk(root_clk),
    .enable(write_event),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  clock_gate u_offer_gate (
    .clk(root_clk),
    .enable(offer_event),
    .test_enable(scan_en),
    .gated_clk(offer_clk)
  );

  clock_gate u_decoded_gate (
    .clk(root_clk),
    .enable(decoded_event),
    .test_enable(scan_en),
    .gated_clk(decoded_clk)
  );

  clock_gate u_failed_gate (
    .clk(root_clk),
    .enable(failed_event),
    .test_enable(scan_en),
    .gated_clk(failed_clk)
  );

  clock_gate u_abandoned_gate (
    .clk(root_clk),
    .enable(abandoned_event),
    .test_enable(scan_en),
    .gated_clk(abandoned_clk)
  );

  // Read mux
  always_comb begin
    case (request_address)
      ADDRESS_ID: read_value = CHIP_ID;
      ADDRESS_CONTROL: read_value = {14'd0, link_reset, core_reset};
      ADDRESS_CODE_LENGTH: read_value = {8'd0, code_length};
      ADDRESS_TRIAL_ENABLE: read_value = {12'd0, trial_enable};
      ADDRESS_ERASURES: read_value = erasures;
      ADDRESS_MBIST: read_value = {mbist_fail_macros, 5'd0, mbist_fail, mbist_done, mbist_busy};
      ADDRESS_STATUS: read_value = {15'd0, datapath_in_reset};
      ADDRESS_DECODED: read_value = decoded_count;
      ADDRESS_FAILED: read_value = failed_count;
      ADDRESS_ABANDONED: read_value = abandoned_count;
      ADDRESS_OVERRUN: read_value = {8'd0, overrun_count};
      ADDRESS_DISCARDED: read_value = {8'd0, discarded_count};
      default: read_value = '0;
    endcase
  end

  // Request age
  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_age <= '0;
    end else if (!request_pending || response_event) begin
      request_age <= '0;
    end else begin
      request_age <= request_age + 2'd1;
    end
  end

  // Response
  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      response_toggle <= 1'b0;
      response_data <= '0;
    end else begin
      request_seen <= request_synced;
      response_toggle <= request_synced;
      response_data <= read_value;
    end
  end

  // MBIST start pulse
  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_start <= 1'b0;
    end else begin
      mbist_start <= mbist_start_next;
    end
  end

  // Configuration
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset <= 1'b0;
      link_reset <= 1'b0;
      code_length <= 8'd255;
      trial_enable <= TRIAL_ENABLE_RESET;
      erasures <= ERASURES_RESET;
    end else begin
      case (request_address)
        ADDRESS_CONTROL: begin
          core_reset <= request_data[0];
          link_reset <= request_data[1];
        end
        ADDRESS_CODE_LENGTH: begin
          if (request_data[7:0] >= MIN_CODE_LENGTH) begin
            code_length <= request_data[7:0];
          end
        end
        ADDRESS_TRIAL_ENABLE: begin
          trial_enable <= request_data[3:0] & TRIAL_MASK;
        end
        ADDRESS_ERASURES: begin
          erasures <= request_data & ERASURES_MASK;
        end
        default: begin
        end
      endcase
    end
  end

  // Length offer
  always_ff @(posedge offer_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_length_offer <= 8'd255;
      code_length_toggle <= 1'b0;
    end else begin
      code_length_offer <= code_length;
      code_length_toggle <= !code_length_toggle;
    end
  end

  // Event counters
  always_ff @(posedge decoded_clk or negedge rst_n) begin
    if (!rst_n) begin
      decoded_count <= '0;
    end else begin
      decoded_count <= decoded_count + 16'd1;
    end
  end

  always_ff @(posedge failed_clk or negedge rst_n) begin
    if (!rst_n) begin
      failed_count <= '0;
    end else begin
      failed_count <= failed_count + 16'd1;
    end
  end

  always_ff @(posedge abandoned_clk or negedge rst_n) begin
    if (!rst_n) begin
      abandoned_count <= '0;
    end else begin
      abandoned_count <= abandoned_count + 16'd1;
    end
  end

endmodule
