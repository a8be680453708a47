// SPI frames into the register file: reset values, write and read back, the turnaround, aborted frames,
// an unanswered read, counters from both clock domains, and how soon CONTROL and CODE_LENGTH act
module tb_spi_registers;

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors <= 10) begin
        $display("ERROR at %0t: %s", $time, message);
      end
    end
  endtask

  // Clocks; core_clk can be stopped
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  bit   core_clock_running = 1'b1;
  logic rst_n = 1'b0;

  always #3.759 core_clk = core_clock_running ? !core_clk : 1'b0;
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
  logic        code_length_ack = 1'b0;
  logic [7:0]  code_length_copy = 8'd255;
  int          unsafe_offers = 0;
  logic [3:0]  trial_enable;
  logic [15:0] erasures;
  logic        mbist_start;
  logic        mbist_busy = 1'b0;
  logic        mbist_done = 1'b0;
  logic        mbist_fail = 1'b0;
  logic [7:0]  mbist_fail_macros = '0;
  logic        mbist_hold = 1'b0;
  logic        decoded_event = 1'b0;
  logic        failed_event = 1'b0;
  logic        abandoned_event = 1'b0;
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
    .mbist_hold(mbist_hold),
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
    .code_length_ack(code_length_ack),
    .trial_enable(trial_enable),
    .erasures(erasures),
    .mbist_start(mbist_start),
    .mbist_busy(mbist_busy),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .mbist_fail_macros(mbist_fail_macros),
    .datapath_in_reset(datapath_in_reset),
    .decoded_event(decoded_event),
    .failed_event(failed_event),
    .abandoned_event(abandoned_event),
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

  // SPI master, mode 0 at 20 MHz: MOSI set while SCK is low, MISO sampled just before each rising edge
  realtime last_data_edge;

  task automatic spi_frame(input logic [31:0] mosi_bits, input int edges, output logic [39:0] miso_bits);
    miso_bits = '0;
    spi_csn = 1'b0;
    spi_mosi = mosi_bits[31];
    #20;
    for (int i = 0; i < edges; i++) begin
      spi_mosi = i < 32 ? mosi_bits[31 - i] : 1'b0;
      if (i != 0) begin
        #25;
      end
      miso_bits[39 - i] = spi_miso;
      spi_sck = 1'b1;
      last_data_edge = $realtime;
      #25;
      spi_sck = 1'b0;
    end
    #25;
    spi_csn = 1'b1;
    #1;
    check(spi_miso == 1'b0, "MISO not 0 after CSN rises");
    #100;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data, input int edges = 24);
    logic [39:0] miso_bits;
    spi_frame({1'b0, address, data, 8'h00}, edges, miso_bits);
    check(miso_bits == '0, $sformatf("MISO not 0 during a write frame to %h", address));
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data, input int edges = 32);
    logic [39:0] miso_bits;
    spi_frame({1'b1, address, 8'h00, 16'h0000}, edges, miso_bits);
    check(miso_bits[39:24] == '0, $sformatf("MISO not 0 before the data bits of a read from %h", address));
    check(miso_bits[7:0] == '0, "MISO not 0 after the data bits");
    data = miso_bits[23:8];
  endtask

  task automatic expect_read(input logic [6:0] address, input logic [15:0] expected, input string name);
    logic [15:0] data;
    spi_read(address, data);
    check(data == expected, $sformatf("%s read %h, expected %h", name, data, expected));
  endtask

  // Event pulses from the core and rx domains
  task automatic core_pulses(input int decoded, input int failed, input int abandoned);
    for (int i = 0; i < 20; i++) begin
      @(posedge core_clk);
      #1;
      decoded_event = i < decoded;
      failed_event = i < failed;
      abandoned_event = i < abandoned;
    end
    @(posedge core_clk);
    #1;
    decoded_event = 1'b0;
    failed_event = 1'b0;
    abandoned_event = 1'b0;
  endtask

  // Each overrun cuts the codeword opened by the sof one cycle earlier
  task automatic rx_pulses(input int sofs, input int overruns);
    for (int i = 0; i < 20; i++) begin
      @(posedge rx_clk);
      #1;
      sof_accepted = i < sofs;
      overrun = i >= 1 && i <= overruns;
    end
  endtask

  int start_pulses = 0;

  always @(posedge core_clk) begin
    start_pulses <= start_pulses + int'(mbist_start);
  end

  // How soon a write acts, from the rising edge that samples its last data bit
  realtime control_time;
  realtime length_time;
  realtime release_time;

  always @(posedge core_reset) control_time = $realtime - last_data_edge;
  always @(code_length_toggle) length_time = $realtime - last_data_edge;

  // rx side of the CODE_LENGTH handshake: the offer is copied and acknowledged
  // 30 ns after its toggle, and must not move while unacknowledged
  always @(code_length_toggle) begin
    logic [7:0] offered;
    if (code_length_toggle == code_length_ack) unsafe_offers++;
    offered = code_length;
    #30.0;
    if (code_length != offered) unsafe_offers++;
    code_length_copy = code_length;
    code_length_ack = code_length_toggle;
  end

  always @(posedge rx_datapath_rst_n) release_time = $realtime - last_data_edge;
  always @(negedge rx_datapath_rst_n) hold_time = $realtime - last_data_edge;

  realtime hold_time;
  realtime link_hold_time;
  realtime link_release_time;

  initial begin
    logic [15:0] data;
    logic [39:0] miso_bits;
    logic        toggle_before;

    // First frame right after rst_n rises
    #40;
    rst_n = 1'b1;
    spi_write(7'h03, 16'h0005);
    expect_read(7'h03, 16'h0005, "TRIAL_ENABLE in the first frame after reset");

    // Reset values
    rst_n = 1'b0;
    #40;
    rst_n = 1'b1;
    #1;
    check(datapath_in_reset, "datapath not in reset right after rst_n");
    expect_read(7'h00, 16'h5253, "ID");
    expect_read(7'h01, 16'h0000, "CONTROL");
    expect_read(7'h02, 16'h00ff, "CODE_LENGTH");
    expect_read(7'h03, 16'h000f, "TRIAL_ENABLE");
    expect_read(7'h04, 16'hc840, "ERASURES");
    expect_read(7'h05, 16'h0000, "MBIST");
    expect_read(7'h06, 16'h0000, "STATUS after the first core cycles");
    for (int address = 'h08; address <= 'h0c; address++) begin
      expect_read(7'(address), 16'h0000, $sformatf("counter %h", address));
    end

    // Write and read back, with the first and last data bits set to see the turnaround
    spi_write(7'h04, 16'h8801);
    expect_read(7'h04, 16'h8801, "ERASURES, trial 3 field");
    spi_write(7'h04, 16'h7ffe);
    expect_read(7'h04, 16'h7ffe, "ERASURES");
    check(erasures == 16'h7ffe, "erasures output");
    spi_write(7'h03, 16'hfffa);
    expect_read(7'h03, 16'h000a, "TRIAL_ENABLE upper bits");
    check(trial_enable == 4'ha, "trial_enable output");

    // CODE_LENGTH below 33 is ignored and does not toggle
    toggle_before = code_length_toggle;
    length_time = -1.0;
    spi_write(7'h02, 16'h0020);
    check(length_time < 0.0, "code_length_toggle moved on an ignored write");
    expect_read(7'h02, 16'h00ff, "CODE_LENGTH after a write of 32");
    check(code_length_toggle == toggle_before, "code_length_toggle after an ignored write");
    spi_write(7'h02, 16'h0021);
    expect_read(7'h02, 16'h0021, "CODE_LENGTH after a write of 33");
    check(code_length_toggle != toggle_before && code_length == 8'd33, "code_length outputs after 33");
    check(length_time > 0.0 && length_time < 100.0, $sformatf("code_length_toggle %0.1f ns after the last data edge", length_time));
    #100.0;
    check(code_length_copy == 8'd33 && unsafe_offers == 0, "rx copy of CODE_LENGTH after 33, offers moved before their acknowledge");

    // Unused addresses read 0 and change nothing
    spi_write(7'h07, 16'hffff);
    spi_write(7'h0d, 16'hffff);
    spi_write(7'h7f, 16'hffff);
    spi_write(7'h00, 16'hffff);
    expect_read(7'h07, 16'h0000, "unused 07");
    expect_read(7'h7f, 16'h0000, "unused 7f");
    expect_read(7'h00, 16'h5253, "ID after a write");
    expect_read(7'h01, 16'h0000, "CONTROL after unused writes");
    expect_read(7'h02, 16'h0021, "CODE_LENGTH after unused writes");
    expect_read(7'h04, 16'h7ffe, "ERASURES after unused writes");

    // Aborted frames: 20 and 23 edges write nothing, extra edges after the 24th are ignored
    spi_write(7'h04, 16'h1111, 20);
    spi_write(7'h04, 16'h2222, 23);
    expect_read(7'h04, 16'h7ffe, "ERASURES after aborted writes");
    spi_write(7'h04, 16'h3333, 31);
    expect_read(7'h04, 16'h3333, "ERASURES after a write with extra edges");
    spi_read(7'h04, data, 12);
    spi_read(7'h04, data, 17);
    check(data[15] == 1'b0, "bit 15 of a read cut after 17 edges");
    spi_read(7'h04, data, 40);
    check(data == 16'h3333, "read with extra edges");
    expect_read(7'h04, 16'h3333, "read after aborted reads");

    // A read that the core cannot answer in time returns 0, and the next one is right
    core_clock_running = 1'b0;
    spi_read(7'h00, data);
    check(data == 16'h0000, "read with the core clock stopped");
    core_clock_running = 1'b1;
    #100;
    expect_read(7'h00, 16'h5253, "ID after the core clock restarts");

    // CONTROL holds the datapath in reset and is seen in STATUS
    rx_pulses(2, 0);
    hold_time = -1.0;
    spi_write(7'h01, 16'h0002);
    check(hold_time > 0.0 && hold_time < 150.0 && link_reset && !core_reset, $sformatf("LINK_RESET held the rx datapath %0.1f ns after the last data edge", hold_time));
    link_hold_time = hold_time;
    expect_read(7'h06, 16'h0001, "STATUS while LINK_RESET is held");
    release_time = -1.0;
    spi_write(7'h01, 16'h0000);
    check(release_time > 0.0 && release_time < 120.0, $sformatf("rx datapath released %0.1f ns after the last data edge", release_time));
    link_release_time = release_time;
    expect_read(7'h06, 16'h0000, "STATUS after LINK_RESET");
    control_time = -1.0;
    spi_write(7'h01, 16'h0001);
    check(control_time > 0.0 && control_time < 150.0, $sformatf("CORE_RESET %0.1f ns after the last data edge", control_time));
    expect_read(7'h01, 16'h0001, "CONTROL");
    spi_write(7'h01, 16'h0000);

    // Counters from the core and rx domains
    core_pulses(5, 3, 2);
    rx_pulses(8, 7);
    expect_read(7'h08, 16'd5, "DECODED");
    expect_read(7'h09, 16'd3, "FAILED");
    expect_read(7'h0a, 16'd2, "ABANDONED");
    expect_read(7'h0b, 16'd7, "OVERRUN");
    expect_read(7'h0c, 16'd2, "DISCARDED");

    // MBIST start: one pulse per write of bit 0, none while busy
    spi_write(7'h05, 16'h0001);
    check(start_pulses == 1, "mbist_start pulses after a start");
    spi_write(7'h05, 16'h0000);
    mbist_busy = 1'b1;
    mbist_hold = 1'b1;
    spi_write(7'h05, 16'h0001);
    check(start_pulses == 1, "mbist_start while busy");
    expect_read(7'h05, 16'h0001, "MBIST busy");
    expect_read(7'h06, 16'h0001, "STATUS while MBIST runs");
    mbist_busy = 1'b0;
    mbist_hold = 1'b0;
    mbist_done = 1'b1;
    mbist_fail = 1'b1;
    mbist_fail_macros = 8'ha5;
    expect_read(7'h05, 16'ha506, "MBIST result");

    // A pad reset in mid-frame aborts it and resets the registers
    fork
      spi_write(7'h04, 16'h5555);
      begin
        #600;
        rst_n = 1'b0;
        #30;
        rst_n = 1'b1;
      end
    join
    expect_read(7'h04, 16'hc840, "ERASURES after a reset in mid-frame");

    $display("after the last data edge: LINK_RESET holds the rx datapath in %0.1f ns and releases it in %0.1f ns, CORE_RESET is set in %0.1f ns, code_length_toggle moves in %0.1f ns", link_hold_time, link_release_time, control_time, length_time);
    if (errors == 0) begin
      $display("PASS tb_spi_registers");
    end else begin
      $display("FAIL tb_spi_registers: %0d errors", errors);
    end
    $finish(0);
  end

endmodule
