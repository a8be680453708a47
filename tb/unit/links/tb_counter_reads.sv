// OVERRUN reads while the count moves: each read must return a count taken after the header's 8th edge
module tb_counter_reads;

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors <= 10) begin
        $display("ERROR at %0t: %s", $time, message);
      end
    end
  endtask

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // Clocks
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.759 core_clk = !core_clk;
  always #5.0 rx_clk = !rx_clk;

  logic spi_sck = 1'b0;
  logic spi_csn = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;

  // Device
  logic        core_rst_n;
  logic        core_datapath_rst_n;
  logic        rx_rst_n;
  logic        rx_datapath_rst_n;
  logic        rx_hold;
  logic        datapath_in_reset;
  logic        core_reset;
  logic        link_reset;
  logic [7:0]  code_length;
  logic        code_length_toggle;
  logic [3:0]  trial_enable;
  logic [15:0] erasures;
  logic        mbist_start;
  logic        sof_accepted = 1'b0;
  logic        overrun = 1'b0;
  logic [7:0]  overrun_count_gray;
  logic [7:0]  discarded_count_gray;

  logic        request_toggle;
  logic        request_write;
  logic [6:0]  request_address;
  logic [15:0] request_data;
  logic [15:0] response_data;
  logic        response_toggle;

  reset_control u_reset (
    .core_clk(core_clk),
    .rx_clk(rx_clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .core_reset(core_reset),
    .link_reset(link_reset),
    .mbist_hold(1'b0),
    .core_rst_n(core_rst_n),
    .core_datapath_rst_n(core_datapath_rst_n),
    .rx_rst_n(rx_rst_n),
    .rx_datapath_rst_n(rx_datapath_rst_n),
    .rx_hold(rx_hold),
    .datapath_in_reset(datapath_in_reset)
  );

  spi_frontend u_spi (
    .spi_sck(spi_sck),
    .spi_csn(spi_csn),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .response_data(response_data),
    .response_toggle(response_toggle)
  );

  register_file u_registers (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(1'b0),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .response_data(response_data),
    .response_toggle(response_toggle),
    .core_reset(core_reset),
    .link_reset(link_reset),
    .code_length_offer(code_length),
    .code_length_toggle(code_length_toggle),
    .code_length_ack(code_length_toggle),
    .trial_enable(trial_enable),
    .erasures(erasures),
    .mbist_start(mbist_start),
    .mbist_busy(1'b0),
    .mbist_done(1'b0),
    .mbist_fail(1'b0),
    .mbist_fail_macros(8'd0),
    .datapath_in_reset(datapath_in_reset),
    .decoded_event(1'b0),
    .failed_event(1'b0),
    .abandoned_event(1'b0),
    .overrun_count_gray(overrun_count_gray),
    .discarded_count_gray(discarded_count_gray)
  );

  link_counters u_counters (
    .scan_en(1'b0),
    .clk(rx_clk),
    .rst_n(rx_rst_n),
    .sof_accepted(sof_accepted),
    .overrun(overrun),
    .tx_last_sent(1'b0),
    .rx_hold(rx_hold),
    .overrun_count_gray(overrun_count_gray),
    .discarded_count_gray(discarded_count_gray)
  );

  // Overrun traffic: a cut-short codeword every three rx cycles, so OVERRUN moves about 13 times in a read
  bit traffic = 1'b0;

  initial begin
    forever begin
      @(posedge rx_clk);
      #1;
      sof_accepted = traffic;
      @(posedge rx_clk);
      #1;
      sof_accepted = 1'b0;
      overrun = traffic;
      @(posedge rx_clk);
      #1;
      overrun = 1'b0;
    end
  end

  // Read of OVERRUN, mode 0 at 20 MHz, with the count at the header's 8th edge and at the 16th
  task automatic read_overrun(output logic [15:0] data, output logic [7:0] count_at_header, output logic [7:0] count_at_answer);
    logic [31:0] mosi_bits;
    mosi_bits = {1'b1, 7'h0b, 24'd0};
    data = '0;
    spi_csn = 1'b0;
    spi_mosi = mosi_bits[31];
    #20;
    for (int i = 0; i < 32; i++) begin
      spi_mosi = mosi_bits[31 - i];
      if (i != 0) begin
        #25;
      end
      if (i >= 16) begin
        data[31 - i] = spi_miso;
      end
      spi_sck = 1'b1;
      if (i == 7) begin
        count_at_header = gray_to_binary(overrun_count_gray);
      end
      if (i == 15) begin
        count_at_answer = gray_to_binary(overrun_count_gray);
      end
      #25;
      spi_sck = 1'b0;
    end
    #25;
    spi_csn = 1'b1;
  endtask

  initial begin
    logic [15:0] data;
    logic [7:0]  count_at_header;
    logic [7:0]  count_at_answer;
    logic [7:0]  newer;
    logic [7:0]  window;
    int          reads_moved;

    reads_moved = 0;
    #40;
    rst_n = 1'b1;
    #200;
    traffic = 1'b1;

    // A random extra gap of up to 40 ns moves the 8th edge across the rx and core clock phases
    for (int read = 0; read < 200; read++) begin
      read_overrun(data, count_at_header, count_at_answer);
      newer = data[7:0] - count_at_header;
      window = count_at_answer - count_at_header;
      check(data[15:8] == 8'd0, $sformatf("read %0d: OVERRUN bits 15:8 are %h", read, data[15:8]));
      check(newer <= window, $sformatf("read %0d: OVERRUN read %0d, count was %0d at the header and %0d at the answer", read, data[7:0], count_at_header, count_at_answer));
      reads_moved += int'(data[7:0] != count_at_header);
      #100;
      repeat ($urandom % 40) #1;
    end

    // With the count at rest, the read is exact
    traffic = 1'b0;
    #200;
    read_overrun(data, count_at_header, count_at_answer);
    check(data[7:0] == count_at_header, $sformatf("OVERRUN at rest read %0d, count %0d", data[7:0], count_at_header));

    $display("200 OVERRUN reads in traffic, %0d of them newer than the count at the header", reads_moved);
    if (errors == 0) begin
      $display("PASS tb_counter_reads");
    end else begin
      $display("FAIL tb_counter_reads: %0d errors", errors);
    end
    $finish(0);
  end

endmodule
