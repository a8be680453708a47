// rx_link framing and input rule against a model written from the interface description
module tb_rx_link;
  import gomelo_pkg::*;

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors <= 10) begin
        $display("ERROR at %0t: %s", $time, message);
      end
    end
  endtask

  function automatic int release_latency(input int n);
    return n - n / 8 + 176;
  endfunction

  // Clocks and resets
  logic rx_clk = 1'b0;
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic link_reset = 1'b0;

  always #5.0 rx_clk = !rx_clk;
  always #3.759 core_clk = !core_clk;

  logic core_rst_n;
  logic core_datapath_rst_n;
  logic rx_rst_n;
  logic rx_datapath_rst_n;
  logic rx_hold;
  logic datapath_in_reset;

  reset_control u_reset (
    .core_clk(core_clk),
    .rx_clk(rx_clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .core_reset(1'b0),
    .link_reset(link_reset),
    .mbist_hold(1'b0),
    .core_rst_n(core_rst_n),
    .core_datapath_rst_n(core_datapath_rst_n),
    .rx_rst_n(rx_rst_n),
    .rx_datapath_rst_n(rx_datapath_rst_n),
    .rx_hold(rx_hold),
    .datapath_in_reset(datapath_in_reset)
  );

  // Device
  logic        rx_valid = 1'b0;
  logic        rx_sof = 1'b0;
  logic [7:0]  rx_data = '0;
  logic [2:0]  rx_rel = '0;
  logic [7:0]  code_length = 8'd255;
  logic        code_length_toggle = 1'b0;
  logic        code_length_ack;
  logic        fifo_write;
  logic [13:0] fifo_write_data;
  logic [11:0] timestamp;
  logic        release_push;
  logic [11:0] release_time;
  logic        sof_accepted;
  logic        overrun;

  rx_link u_dut (
    .scan_en(1'b0),
    .clk(rx_clk),
    .rst_n(rx_rst_n),
    .datapath_rst_n(rx_datapath_rst_n),
    .rx_valid(rx_valid),
    .rx_sof(rx_sof),
    .rx_data(rx_data),
    .rx_rel(rx_rel),
    .code_length(code_length),
    .code_length_toggle(code_length_toggle),
    .code_length_ack(code_length_ack),
    .fifo_write(fifo_write),
    .fifo_write_data(fifo_write_data),
    .fifo_full(1'b0),
    .timestamp(timestamp),
    .release_push(release_push),
    .release_time(release_time),
    .sof_accepted(sof_accepted),
    .overrun(overrun)
  );

  // Model state
  typedef struct {
    int last_edge;
    int n;
  } release_t;

  logic [13:0] expected_entries [$];
  release_t    expected_releases [$];
  int  expected_sofs = 0;
  int  expected_overruns = 0;
  int  seen_sofs = 0;
  int  seen_overruns = 0;
  int  accepted_total = 0;
  int  dropped_total = 0;
  int  active_from_edge = 0;
  bit  model_active = 1'b0;
  int  model_length = 255;
  bit  model_in_codeword = 1'b0;
  int  model_n = 0;
  int  model_count = 0;
  bit  have_previous = 1'b0;
  int  previous_edge = 0;
  int  previous_n = 0;
  bit  last_accepted = 1'b0;
  bit  last_decided = 1'b0;

  function automatic void model_reset();
    model_in_codeword = 1'b0;
    have_previous = 1'b0;
  endfunction

  function automatic void model_take(input bit valid, input bit sof, input logic [7:0] data, input logic [2:0] rel, input int edge_number);
    bit last;
    bit accept;
    if (!model_active || edge_number < active_from_edge || !valid) begin
      return;
    end
    if (sof) begin
      if (model_in_codeword) begin
        expected_overruns++;
      end
      model_in_codeword = 1'b1;
      model_n = model_length;
      model_count = 0;
      expected_sofs++;
    end else if (!model_in_codeword) begin
      return;
    end
    model_count++;
    last = model_count == model_n;
    accept = 1'b0;
    if (last) begin
      accept = !have_previous || (edge_number - previous_edge >= 226 && edge_number + release_latency(model_n) >= previous_edge + release_latency(previous_n) + previous_n);
      if (accept) begin
        have_previous = 1'b1;
        previous_edge = edge_number;
        previous_n = model_n;
        expected_releases.push_back('{edge_number, model_n});
        accepted_total++;
      end else begin
        expected_overruns++;
        dropped_total++;
      end
      model_in_codeword = 1'b0;
      last_decided = 1'b1;
      last_accepted = accept;
    end
    expected_entries.push_back({sof, last, last && !accept, rel, data});
  endfunction

  // Driver: pads set after one edge are taken at the next, numbered by a free-running edge count
  int rx_edge_count = 0;
  int driver_edge = 0;

  always @(posedge rx_clk) begin
    rx_edge_count <= rx_edge_count + 1;
  end

  task automatic tick();
    @(posedge rx_clk);
    #1;
    driver_edge = rx_edge_count;
  endtask

  task automatic take(input bit valid, input bit sof);
    logic [7:0] data;
    logic [2:0] rel;
    data = 8'($urandom);
    rel = 3'($urandom);
    rx_valid = valid;
    rx_sof = sof;
    rx_data = data;
    rx_rel = rel;
    tick();
    model_take(valid, sof, data, rel, driver_edge);
    rx_valid = 1'b0;
    rx_sof = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      take(1'b0, 1'b0);
    end
  endtask

  // Sends a codeword of length symbols, with a gap of rx_valid low after every gap_every symbols
  task automatic send_codeword(input int length, input int gap_every = 0);
    for (int i = 0; i < length; i++) begin
      take(1'b1, i == 0);
      if (gap_every != 0 && i % gap_every == gap_every - 1 && i != length - 1) begin
        idle(1 + $urandom_range(2));
      end
    end
  endtask

  task automatic expect_decision(input bit accepted, input string name);
    check(last_decided && last_accepted == accepted, $sformatf("%s: expected %s", name, accepted ? "accepted" : "dropped"));
    last_decided = 1'b0;
  endtask

  // Changes CODE_LENGTH the way the register file does, then waits past the 300 ns window
  task automatic set_length(input int n);
    @(posedge core_clk);
    #1;
    code_length = 8'(n);
    code_length_toggle = !code_length_toggle;
    idle(31);
    model_length = n;
  endtask

  // Monitor
  int previous_release_edge = -1;
  int previous_release_n = 0;
  logic [11:0] previous_release_time = '0;

  always @(posedge rx_clk) begin
    if (fifo_write) begin
      if (expected_entries.size() == 0) begin
        check(1'b0, $sformatf("unexpected FIFO entry %h", fifo_write_data));
      end else begin
        logic [13:0] expected;
        expected = expected_entries.pop_front();
        check(fifo_write_data == expected, $sformatf("FIFO entry %h, expected %h", fifo_write_data, expected));
      end
    end
    if (release_push) begin
      if (expected_releases.size() == 0) begin
        check(1'b0, "unexpected release push");
      end else begin
        release_t expected;
        expected = expected_releases.pop_front();
        check(release_time == 12'(int'(timestamp) + release_latency(expected.n) - 3), "release time against the stamp clock");
        if (previous_release_edge >= 0) begin
          check(release_time - previous_release_time == 12'(expected.last_edge - previous_release_edge + release_latency(expected.n) - release_latency(previous_release_n)), "release spacing");
        end
        previous_release_edge = expected.last_edge;
        previous_release_n = expected.n;
        previous_release_time = release_time;
      end
    end
    seen_sofs <= seen_sofs + int'(sof_accepted);
    seen_overruns <= seen_overruns + int'(overrun);
  end

  // Pad reset released just after an edge, so the next edges are the first, second and third
  task automatic pad_reset();
    rst_n = 1'b0;
    model_reset();
    previous_release_edge = -1;
    idle(3);
    rst_n = 1'b1;
    active_from_edge = driver_edge + 3;
  endtask

  initial begin
    int overruns_before;
    model_active = 1'b1;

    // rx_sof at the second edge after reset is ignored with its codeword
    pad_reset();
    take(1'b0, 1'b0);
    send_codeword(255);
    check(expected_entries.size() == 0 && !last_decided, "model took the early codeword");
    idle(5);
    check(seen_sofs == 0, "rx_sof at the second edge was accepted");

    // At the third edge it is accepted
    pad_reset();
    take(1'b0, 1'b0);
    take(1'b0, 1'b0);
    send_codeword(255);
    expect_decision(1'b1, "rx_sof at the third edge");

    // Back to back at n = 255
    send_codeword(255);
    expect_decision(1'b1, "n = 255 back to back, second");
    send_codeword(255);
    expect_decision(1'b1, "n = 255 back to back, third");

    // Last symbols exactly 226 and 225 apart
    idle(400);
    set_length(100);
    idle(400);
    send_codeword(100);
    expect_decision(1'b1, "n = 100 after idle");
    idle(126);
    send_codeword(100);
    expect_decision(1'b1, "spacing 226");
    idle(125);
    send_codeword(100);
    expect_decision(1'b0, "spacing 225");
    send_codeword(100, 7);
    expect_decision(1'b1, "with gaps after a dropped codeword");

    // A long codeword followed by a short one: the release of the second must not fall inside the first's output
    idle(400);
    set_length(255);
    idle(400);
    send_codeword(255);
    expect_decision(1'b1, "n = 255 before the change");
    set_length(33);
    idle(416 - 31);
    send_codeword(33);
    expect_decision(1'b0, "n = 33, 449 cycles after");
    set_length(255);
    idle(500);
    send_codeword(255);
    expect_decision(1'b1, "n = 255 again");
    set_length(33);
    idle(417 - 31);
    send_codeword(33);
    expect_decision(1'b1, "n = 33, 450 cycles after");

    // Cut short by rx_sof, then the new codeword runs to its end
    idle(400);
    set_length(100);
    idle(300);
    overruns_before = expected_overruns;
    for (int i = 0; i < 49; i++) begin
      take(1'b1, i == 0);
    end
    send_codeword(100);
    expect_decision(1'b1, "codeword after a cut");
    check(expected_overruns == overruns_before + 1, "overrun count after the cut");

    // Ignored inputs: symbols outside a codeword, rx_sof without rx_valid
    idle(300);
    for (int i = 0; i < 20; i++) begin
      take(1'b1, 1'b0);
    end
    take(1'b0, 1'b1);
    for (int i = 0; i < 20; i++) begin
      take(1'b1, 1'b0);
    end
    send_codeword(100, 13);
    expect_decision(1'b1, "codeword after ignored symbols");

    // LINK_RESET in mid-codeword: the rest is ignored, and so is everything up to the next rx_sof
    idle(300);
    for (int i = 0; i < 60; i++) begin
      take(1'b1, i == 0);
    end
    idle(2);
    model_active = 1'b0;
    @(posedge core_clk);
    #1;
    link_reset = 1'b1;
    for (int i = 0; i < 60; i++) begin
      take(1'b1, 1'b0);
    end
    @(posedge core_clk);
    #1;
    link_reset = 1'b0;
    idle(20);
    model_reset();
    previous_release_edge = -1;
    model_active = 1'b1;
    for (int i = 0; i < 30; i++) begin
      take(1'b1, 1'b0);
    end
    send_codeword(100);
    expect_decision(1'b1, "first codeword after LINK_RESET");

    // Stamp clock wraps during a long idle
    idle(5000);
    send_codeword(100);
    expect_decision(1'b1, "after a long idle");
    idle(126);
    send_codeword(100);
    expect_decision(1'b1, "spacing 226 after the idle");

    // Random lengths and gaps
    for (int k = 0; k < 40; k++) begin
      if (k % 8 == 0) begin
        set_length(33 + $urandom_range(222));
      end
      idle($urandom_range(300));
      send_codeword(model_length, $urandom_range(1) == 0 ? 0 : 1 + $urandom_range(40));
    end

    idle(10);
    check(expected_entries.size() == 0, $sformatf("%0d FIFO entries missing", expected_entries.size()));
    check(expected_releases.size() == 0, "release pushes missing");
    check(seen_overruns == expected_overruns, $sformatf("overrun pulses %0d, expected %0d", seen_overruns, expected_overruns));
    check(seen_sofs == expected_sofs, $sformatf("rx_sof accepted %0d, expected %0d", seen_sofs, expected_sofs));

    $display("%0d codewords accepted, %0d dropped, %0d overruns, %0d accepted rx_sof", accepted_total, dropped_total, seen_overruns, seen_sofs);
    if (errors == 0) begin
      $display("PASS tb_rx_link");
    end else begin
      $display("FAIL tb_rx_link: %0d errors", errors);
    end
    $finish(0);
  end

endmodule
