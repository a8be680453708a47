// Chip testbench for decisions that only the reliability sums settle, one scenario per +test=NAME
`timescale 1ns/1ps

module gomelo_extra_tb;

  // Register map
  localparam logic [6:0] ID = 7'h00;
  localparam logic [6:0] CODE_LENGTH = 7'h02;
  localparam logic [6:0] TRIAL_ENABLE = 7'h03;
  localparam logic [6:0] ERASURES = 7'h04;
  localparam logic [6:0] DECODED = 7'h08;
  localparam logic [6:0] FAILED = 7'h09;
  localparam logic [6:0] OVERRUN = 7'h0B;

  localparam logic [15:0] CHIP_ID = 16'h5253;
  localparam logic [15:0] TRIAL_ENABLE_RESET = 16'h000F;
  localparam logic [15:0] ERASURES_RESET = 16'hC840;

  localparam int VECTOR_WORDS = 16384;
  localparam int MAX_RECORDS = 32;
  localparam int MIN_LAST_SPACING = 226;

  localparam realtime SPI_HALF = 25.0;
  localparam realtime SPI_SETUP = 25.0;
  localparam realtime SPI_GAP = 100.0;
  localparam realtime LENGTH_SETTLE = 300.0;

  function automatic int release_latency(int n);
    return n - n / 8 + 176;
  endfunction

  // Pads
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic rst_n = 1'b1;
  logic spi_sck = 1'b0;
  logic spi_csn = 1'b0;
  logic spi_mosi = 1'b0;
  logic rx_valid = 1'b0;
  logic rx_sof = 1'b0;
  logic [7:0] rx_data = 8'h00;
  logic [2:0] rx_rel = 3'h0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = 4'h0;
  wire spi_miso;
  wire tx_clk;
  wire tx_valid;
  wire tx_sof;
  wire [7:0] tx_data;
  wire tx_fail;
  wire [3:0] scan_out;

  gomelo_chip dut (
    .core_clk (core_clk),
    .rst_n    (rst_n),
    .spi_sck  (spi_sck),
    .spi_csn  (spi_csn),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .rx_clk   (rx_clk),
    .rx_valid (rx_valid),
    .rx_sof   (rx_sof),
    .rx_data  (rx_data),
    .rx_rel   (rx_rel),
    .tx_clk   (tx_clk),
    .tx_valid (tx_valid),
    .tx_sof   (tx_sof),
    .tx_data  (tx_data),
    .tx_fail  (tx_fail),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  string test_name = "reliability_sums";
  string cases_folder = "tests/extra";
  real core_period = 7.518;
  real rx_period = 10.0;
  realtime watchdog = 200000.0;

  // Clocks
  initial begin
    #1.3;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  longint rx_edge = 0;

  initial begin
    #3.1;
    forever begin
      #(rx_period / 2.0);
      if (!rx_clk) rx_edge++;
      rx_clk = ~rx_clk;
    end
  end

  // Errors
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
    if (error_count >= 12) begin
      $display("BENCH FAIL stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  // Vector file, in the format of the chip testbench's case files
  logic [31:0] vectors [VECTOR_WORDS];
  int record_total = 0;
  int record_start [MAX_RECORDS];
  int record_n [MAX_RECORDS];
  int record_gap [MAX_RECORDS];
  logic [3:0] file_trials = 4'h0;
  logic [15:0] file_erasures = 16'h0000;

  task automatic load_cases(input string name);
    int word;
    logic [31:0] header;

    vectors[0] = '0;
    $readmemh({cases_folder, "/", name}, vectors);
    if (vectors[0] == 0 || vectors[0] > 32'(MAX_RECORDS)) begin
      fail($sformatf("%s: no usable record count", name));
      return;
    end
    file_trials = vectors[1][19:16];
    file_erasures = vectors[1][15:0];

    word = 2;
    for (int r = 0; r < int'(vectors[0]); r++) begin
      header = vectors[word];
      if (header[31:28] != 4'hC || header[27:24] != 4'h0 || header[23:16] < 8'd33
          || word + 1 + int'(header[23:16]) > VECTOR_WORDS) begin
        fail($sformatf("%s: record %0d has a bad header 0x%08x", name, r, header));
        return;
      end
      record_start[r] = word;
      record_n[r] = int'(header[23:16]);
      record_gap[r] = int'(header[15:0]);
      record_total++;
      word += 1 + int'(header[23:16]);
    end
  endtask

  function automatic logic [7:0] received_symbol(int record, int a);
    return vectors[record_start[record] + 1 + a][31:24];
  endfunction

  function automatic logic [2:0] received_reliability(int record, int a);
    return vectors[record_start[record] + 1 + a][18:16];
  endfunction

  function automatic logic expected_fail(int record, int a);
    return vectors[record_start[record] + 1 + a][8];
  endfunction

  function automatic logic [7:0] expected_symbol(int record, int a);
    return vectors[record_start[record] + 1 + a][7:0];
  endfunction

  // rx port model. Every record must pass the input rule, so a drop is an error.
  typedef struct {
    int record;
    longint last_edge;
    longint release_edge;
  } codeword_t;

  codeword_t waiting [$];
  bit receiving = 1'b0;
  int receive_count = 0;
  int drive_record = -1;
  int drive_index = 0;
  bit have_previous = 1'b0;
  longint previous_last_edge = 0;
  int previous_n = 0;
  int expected_decoded = 0;
  int expected_failed = 0;

  function automatic void close_codeword(int record);
    int n = record_n[record];
    codeword_t entry;

    if (have_previous && (rx_edge - previous_last_edge < MIN_LAST_SPACING
        || rx_edge + release_latency(n) < previous_last_edge + release_latency(previous_n) + previous_n))
      fail($sformatf("bench: record %0d breaks the input rule", record));
    have_previous = 1'b1;
    previous_last_edge = rx_edge;
    previous_n = n;
    entry.record = record;
    entry.last_edge = rx_edge;
    entry.release_edge = rx_edge + release_latency(n);
    waiting.push_back(entry);
    if (expected_fail(record, 0)) expected_failed++;
    else expected_decoded++;
  endfunction

  always @(posedge rx_clk) begin
    if (rst_n && rx_valid) begin
      if (rx_sof) begin
        if (receiving) fail("bench: rx_sof inside a codeword");
        receiving = 1'b1;
        receive_count = 0;
      end
      if (receiving) begin
        if (drive_index != receive_count) fail("bench: driver and rx model out of step");
        receive_count++;
        if (receive_count == record_n[drive_record]) begin
          receiving = 1'b0;
          close_codeword(drive_record);
        end
      end
    end
  end

  // tx monitor, judged at the falling edge before the rising edge that samples it
  bit monitor_on = 1'b0;
  bit tx_active = 1'b0;
  codeword_t leaving;
  int leaving_index = 0;
  int mismatches = 0;
  int codewords_sent = 0;
  bit idle_complained = 1'b0;

  function automatic void check_symbol();
    int record = leaving.record;
    int a = leaving_index;

    if (!tx_valid) begin
      fail($sformatf("record %0d: tx_valid low at symbol %0d of %0d", record, a, record_n[record]));
      tx_active = 1'b0;
      return;
    end
    if (tx_sof != (a == 0)) fail($sformatf("record %0d: tx_sof is %0d at symbol %0d", record, tx_sof, a));
    if (tx_fail != expected_fail(record, a) || tx_data != expected_symbol(record, a)) begin
      mismatches++;
      if (mismatches == 1)
        fail($sformatf("record %0d symbol %0d: tx_data 0x%02x tx_fail %0d, expected 0x%02x %0d",
                       record, a, tx_data, tx_fail, expected_symbol(record, a), expected_fail(record, a)));
    end

    leaving_index++;
    if (leaving_index == record_n[record]) begin
      tx_active = 1'b0;
      codewords_sent++;
      if (mismatches > 1) fail($sformatf("record %0d: %0d symbols wrong on tx", record, mismatches));
    end
  endfunction

  function automatic void check_tx();
    longint edge_index = rx_edge + 1;

    if (tx_active) begin
      check_symbol();
      return;
    end

    if (waiting.size() > 0 && waiting[0].release_edge < edge_index) begin
      fail($sformatf("record %0d: no tx_sof at rx edge %0d (last symbol at %0d)",
                     waiting[0].record, waiting[0].release_edge, waiting[0].last_edge));
      void'(waiting.pop_front());
    end
    if (waiting.size() > 0 && waiting[0].release_edge == edge_index) begin
      leaving = waiting.pop_front();
      leaving_index = 0;
      mismatches = 0;
      tx_active = 1'b1;
      idle_complained = 1'b0;
      check_symbol();
      return;
    end

    if (tx_valid || tx_sof || tx_fail || tx_data != 8'h00) begin
      if (!idle_complained)
        fail($sformatf("tx not idle at rx edge %0d: valid %0d sof %0d fail %0d data 0x%02x",
                       edge_index, tx_valid, tx_sof, tx_fail, tx_data));
      idle_complained = 1'b1;
    end
  endfunction

  always @(negedge tx_clk) if (monitor_on) check_tx();

  // SPI master, mode 0, MISO judged just before each rising edge
  task automatic spi_frame(input bit read, input logic [6:0] address, input logic [15:0] write_value,
                           output logic [15:0] read_value);
    logic [31:0] outgoing;
    int total;

    outgoing = {read, address, read ? 24'h000000 : {write_value, 8'h00}};
    total = read ? 32 : 24;
    read_value = 16'h0000;
    if (spi_miso !== 1'b0) fail("spi_miso is not 0 between frames");
    spi_csn = 1'b0;
    spi_mosi = outgoing[31];
    #(SPI_SETUP);
    for (int i = 0; i < total; i++) begin
      if (read && i >= 16) read_value[31 - i] = spi_miso;
      else if (spi_miso !== 1'b0) fail($sformatf("spi_miso is 1 outside the data bits, before rising edge %0d", i + 1));
      spi_sck = 1'b1;
      #(SPI_HALF);
      spi_sck = 1'b0;
      if (i < total - 1) spi_mosi = outgoing[30 - i];
      #(SPI_HALF);
    end
    spi_csn = 1'b1;
    spi_mosi = 1'b0;
    #(SPI_GAP);
  endtask

  task automatic write_register(input logic [6:0] address, input logic [15:0] value);
    logic [15:0] ignored;
    spi_frame(1'b0, address, value, ignored);
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    spi_frame(1'b1, address, 16'h0000, value);
    if (value != expected)
      fail($sformatf("%s: register 0x%02x reads 0x%04x, expected 0x%04x", what, address, value, expected));
  endtask

  // rx driver: values go out at the falling edge and are taken at the next rising one
  task automatic put_idle(int cycles);
    repeat (cycles) begin
      @(negedge rx_clk);
      rx_valid = 1'b0;
      rx_sof = 1'b0;
      rx_data = 8'h00;
      rx_rel = 3'h0;
    end
  endtask

  task automatic send_record(input int record);
    for (int a = 0; a < record_n[record]; a++) begin
      @(negedge rx_clk);
      rx_valid = 1'b1;
      rx_sof = a == 0;
      rx_data = received_symbol(record, a);
      rx_rel = received_reliability(record, a);
      drive_record = record;
      drive_index = a;
    end
  endtask

  // rst_n stays high for a few cycles of every running clock before it falls, as in the chip testbench,
  // so that each reset synchronizer sees a falling reset whatever state the simulator starts in
  task automatic power_up();
    #5.0;
    spi_csn = 1'b1;
    #40.0;
    rst_n = 1'b0;
    #60.0;
    monitor_on = 1'b1;
    #60.0;
    @(negedge rx_clk);
    #2.0;
    rst_n = 1'b1;
  endtask

  // Every record back to back with its own gap, after the configuration of the file
  task automatic run_file(input string name);
    load_cases(name);
    if (record_total == 0) return;
    power_up();
    expect_register(ID, CHIP_ID, "ID after rst_n");
    if (16'(file_trials) != TRIAL_ENABLE_RESET) write_register(TRIAL_ENABLE, 16'(file_trials));
    if (file_erasures != ERASURES_RESET) write_register(ERASURES, file_erasures);
    for (int r = 1; r < record_total; r++)
      if (record_n[r] != record_n[0]) fail($sformatf("bench: record %0d has another n than record 0", r));
    if (record_n[0] != 255) write_register(CODE_LENGTH, 16'(record_n[0]));
    #(LENGTH_SETTLE);

    put_idle(4);
    for (int r = 0; r < record_total; r++) begin
      put_idle(record_gap[r]);
      send_record(r);
    end
    put_idle(1);

    while (receiving || waiting.size() > 0 || tx_active) @(posedge rx_clk);
    if (codewords_sent != record_total)
      fail($sformatf("%0d of %0d codewords left on tx", codewords_sent, record_total));
    $display("%s: %0d codewords left on tx", name, codewords_sent);
    expect_register(DECODED, 16'(expected_decoded), "DECODED");
    expect_register(FAILED, 16'(expected_failed), "FAILED");
    expect_register(OVERRUN, 16'h0000, "OVERRUN");
  endtask

  // Main
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("extra_cases=%s", cases_folder));
    void'($value$plusargs("period_ns=%f", core_period));

    case (test_name)
      "reliability_sums": run_file("reliability_sums.hex");
      default: fail({"unknown test ", test_name});
    endcase
    repeat (4) @(posedge rx_clk);

    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", error_count);
    $finish;
  end

  initial begin
    #1.0;
    #(watchdog - 1.0);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
