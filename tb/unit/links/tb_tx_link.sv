// Receive to transmit through both link FIFOs with a core model between them: release at exactly
// L_rx(n) after the last symbol, abutting codewords, and LINK_RESET and CORE_RESET in mid-traffic
module tb_tx_link;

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

  function automatic int gray_to_int(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return int'(binary);
  endfunction

  // Clocks and resets
  logic rx_clk = 1'b0;
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic core_reset = 1'b0;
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

  // Receive side
  logic        rx_valid = 1'b0;
  logic        rx_sof = 1'b0;
  logic [7:0]  rx_data = '0;
  logic [2:0]  rx_rel = '0;
  logic [7:0]  code_length = 8'd255;
  logic        code_length_toggle = 1'b0;
  logic        code_length_ack;
  logic        rx_fifo_write;
  logic [13:0] rx_fifo_write_data;
  logic        rx_fifo_full;
  logic [11:0] timestamp;
  logic        release_push;
  logic [11:0] release_time;
  logic        sof_accepted;
  logic        overrun;

  rx_link u_rx_link (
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
    .fifo_write(rx_fifo_write),
    .fifo_write_data(rx_fifo_write_data),
    .fifo_full(rx_fifo_full),
    .timestamp(timestamp),
    .release_push(release_push),
    .release_time(release_time),
    .sof_accepted(sof_accepted),
    .overrun(overrun)
  );

  logic        rx_fifo_read;
  logic [13:0] rx_fifo_read_data;
  logic        rx_fifo_empty;

  async_fifo #(
    .WIDTH(14),
    .DEPTH(8)
  ) u_rx_fifo (
    .write_clk(rx_clk),
    .write_rst_n(rx_datapath_rst_n),
    .write(rx_fifo_write),
    .write_data(rx_fifo_write_data),
    .full(rx_fifo_full),
    .read_clk(core_clk),
    .read_rst_n(core_datapath_rst_n),
    .read(rx_fifo_read),
    .read_data(rx_fifo_read_data),
    .empty(rx_fifo_empty)
  );

  // Transmit side
  logic        tx_fifo_write = 1'b0;
  logic [10:0] tx_fifo_write_data = '0;
  logic        tx_fifo_full;
  logic        tx_fifo_read;
  logic [10:0] tx_fifo_read_data;
  logic        tx_fifo_empty;

  async_fifo #(
    .WIDTH(11),
    .DEPTH(16)
  ) u_tx_fifo (
    .write_clk(core_clk),
    .write_rst_n(core_datapath_rst_n),
    .write(tx_fifo_write),
    .write_data(tx_fifo_write_data),
    .full(tx_fifo_full),
    .read_clk(rx_clk),
    .read_rst_n(rx_datapath_rst_n),
    .read(tx_fifo_read),
    .read_data(tx_fifo_read_data),
    .empty(tx_fifo_empty)
  );

  logic        tx_valid;
  logic        tx_sof;
  logic [7:0]  tx_data;
  logic        tx_fail;
  logic        tx_last_sent;

  tx_link u_tx_link (
    .clk(rx_clk),
    .rst_n(rx_datapath_rst_n),
    .scan_en(1'b0),
    .timestamp(timestamp),
    .release_push(release_push),
    .release_time(release_time),
    .fifo_empty(tx_fifo_empty),
    .fifo_read_data(tx_fifo_read_data),
    .fifo_read(tx_fifo_read),
    .tx_valid(tx_valid),
    .tx_sof(tx_sof),
    .tx_data(tx_data),
    .tx_fail(tx_fail),
    .tx_last_sent(tx_last_sent)
  );

  logic [7:0] overrun_count_gray;
  logic [7:0] discarded_count_gray;

  link_counters u_counters (
    .scan_en(1'b0),
    .clk(rx_clk),
    .rst_n(rx_rst_n),
    .sof_accepted(sof_accepted),
    .overrun(overrun),
    .tx_last_sent(tx_last_sent),
    .rx_hold(rx_hold),
    .overrun_count_gray(overrun_count_gray),
    .discarded_count_gray(discarded_count_gray)
  );

  // Bench bookkeeping
  typedef struct {
    int         last_edge;
    int         n;
    bit         fail;
    logic [7:0] data [$];
  } codeword_t;

  int        sent_last_edges [$];
  codeword_t expected_tx [$];
  int sofs_taken = 0;
  int cut_short = 0;
  int dropped = 0;
  int completed = 0;
  int total_completed = 0;
  int tx_last_pulses = 0;
  int expected_discarded = 0;
  int expected_overruns = 0;
  bit driver_active = 1'b0;

  // Core model: collects each codeword from the rx FIFO, passes accepted ones to the tx FIFO
  // about 120 core cycles after their last symbol, with the data inverted and a fail flag
  codeword_t  core_building;
  codeword_t  core_ready [$];
  int         core_ready_cycle [$];
  int         core_cycle = 0;
  int         core_output_index = 0;
  int         codeword_number = 0;

  assign rx_fifo_read = !rx_fifo_empty;

  always @(posedge core_clk) begin
    core_cycle++;
    if (!core_datapath_rst_n) begin
      core_building.data.delete();
      core_ready.delete();
      core_ready_cycle.delete();
      core_output_index = 0;
    end else begin
      if (tx_fifo_write) begin
        core_output_index++;
        if (core_output_index == core_ready[0].n) begin
          void'(core_ready.pop_front());
          void'(core_ready_cycle.pop_front());
          core_output_index = 0;
        end
      end
      if (!rx_fifo_empty) begin
        logic sof;
        logic last;
        logic drop;
        {sof, last, drop} = rx_fifo_read_data[13:11];
        if (sof) begin
          core_building.data.delete();
        end
        core_building.data.push_back(rx_fifo_read_data[7:0]);
        if (last) begin
          core_building.n = core_building.data.size();
          core_building.last_edge = sent_last_edges.pop_front();
          if (drop) begin
            dropped++;
          end else begin
            codeword_number++;
            core_building.fail = codeword_number % 3 == 0;
            core_ready.push_back(core_building);
            core_ready_cycle.push_back(core_cycle + 120);
            expected_tx.push_back(core_building);
          end
        end
      end
    end
    #1;
    tx_fifo_write = 1'b0;
    if (core_datapath_rst_n && core_ready.size() != 0 && core_cycle >= core_ready_cycle[0] && !tx_fifo_full) begin
      tx_fifo_write = 1'b1;
      tx_fifo_write_data = {core_output_index == 0, core_output_index == core_ready[0].n - 1, core_ready[0].fail, ~core_ready[0].data[core_output_index]};
    end
  end

  // Driver, numbered by a free-running edge count
  int rx_edge_count = 0;
  int driver_edge = 0;
  int model_length = 255;
  int symbols_in_codeword = 0;
  bit in_codeword = 1'b0;

  always @(posedge rx_clk) begin
    rx_edge_count <= rx_edge_count + 1;
  end

  task automatic tick();
    @(posedge rx_clk);
    #1;
    driver_edge = rx_edge_count;
  endtask

  task automatic take(input bit valid, input bit sof);
    rx_valid = valid;
    rx_sof = sof;
    rx_data = 8'($urandom);
    rx_rel = 3'($urandom);
    tick();
    if (driver_active && valid) begin
      if (sof) begin
        if (in_codeword) begin
          cut_short++;
        end
        sofs_taken++;
        in_codeword = 1'b1;
        symbols_in_codeword = 0;
      end
      if (in_codeword) begin
        symbols_in_codeword++;
        if (symbols_in_codeword == model_length) begin
          sent_last_edges.push_back(driver_edge);
          in_codeword = 1'b0;
        end
      end
    end
    rx_valid = 1'b0;
    rx_sof = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      take(1'b0, 1'b0);
    end
  endtask

  task automatic send_codeword(input int length);
    for (int i = 0; i < length; i++) begin
      take(1'b1, i == 0);
    end
  endtask

  task automatic set_length(input int n);
    @(posedge core_clk);
    #1;
    code_length = 8'(n);
    code_length_toggle = !code_length_toggle;
    idle(31);
    model_length = n;
  endtask

  // Frame processor: samples tx on every rising edge of tx_clk
  bit receiving = 1'b0;
  int receive_index = 0;
  int latency_errors = 0;

  always @(posedge rx_clk) begin
    int edge_number;
    edge_number = rx_edge_count + 1;
    tx_last_pulses <= tx_last_pulses + int'(tx_last_sent);
    if (tx_valid) begin
      if (expected_tx.size() == 0) begin
        check(1'b0, "tx symbol with no codeword due");
      end else begin
        if (!receiving) begin
          check(tx_sof, "codeword does not start with tx_sof");
          check(edge_number == expected_tx[0].last_edge + release_latency(expected_tx[0].n), $sformatf("tx_sof sampled at edge %0d, expected %0d + L_rx(%0d)", edge_number, expected_tx[0].last_edge, expected_tx[0].n));
          receiving = 1'b1;
          receive_index = 0;
        end else begin
          check(!tx_sof, "tx_sof inside a codeword");
        end
        check(tx_data == ~expected_tx[0].data[receive_index], "tx_data");
        check(tx_fail == expected_tx[0].fail, "tx_fail");
        receive_index++;
        if (receive_index == expected_tx[0].n) begin
          void'(expected_tx.pop_front());
          receiving = 1'b0;
          completed++;
        end
      end
    end else begin
      check(!tx_sof && tx_data == '0 && !tx_fail, "tx outputs not 0 while tx_valid is low");
      check(!receiving, "gap inside a tx codeword");
    end
  end

  // Flushes everything in flight through CONTROL, with the write landing one core cycle after the call
  task automatic datapath_reset(input bit use_link_reset, input int hold_cycles);
    @(posedge core_clk);
    #1;
    if (use_link_reset) begin
      link_reset = 1'b1;
    end else begin
      core_reset = 1'b1;
    end
    wait (!rx_datapath_rst_n);
    expected_discarded += sofs_taken - cut_short - dropped - completed;
    expected_overruns += cut_short + dropped;
    total_completed += completed;
    sofs_taken = 0;
    cut_short = 0;
    dropped = 0;
    completed = 0;
    receiving = 1'b0;
    expected_tx.delete();
    sent_last_edges.delete();
    driver_active = 1'b0;
    in_codeword = 1'b0;
    repeat (hold_cycles) @(posedge core_clk);
    #1;
    link_reset = 1'b0;
    core_reset = 1'b0;
  endtask

  initial begin
    // Pad reset
    idle(3);
    rst_n = 1'b1;
    idle(2);
    driver_active = 1'b1;

    // n = 255 back to back: each release abuts the previous output
    for (int k = 0; k < 4; k++) begin
      send_codeword(255);
    end
    idle(700);

    // A short codeword released exactly at the end of a long one
    send_codeword(255);
    set_length(33);
    idle(417 - 31);
    send_codeword(33);
    idle(200);
    set_length(100);
    idle(300);
    send_codeword(100);
    idle(126);
    send_codeword(100);
    idle(125);
    send_codeword(100);
    idle(600);

    // Random lengths and gaps, some dropped or cut short
    for (int k = 0; k < 30; k++) begin
      if (k % 6 == 0) begin
        set_length(33 + $urandom_range(222));
      end
      idle($urandom_range(250));
      if (k % 7 == 3) begin
        take(1'b1, 1'b1);
        idle(2);
        take(1'b1, 1'b0);
      end
      send_codeword(model_length);
    end
    idle(1000);
    check(expected_tx.size() == 0, "codewords not sent");

    // LINK_RESET while one codeword leaves, one waits for release and one arrives
    set_length(255);
    idle(300);
    send_codeword(255);
    send_codeword(255);
    fork
      send_codeword(255);
      begin
        repeat (195) @(posedge rx_clk);
        datapath_reset(1'b1, 40);
      end
    join
    check(tx_valid == 1'b0, "tx_valid after LINK_RESET");

    // The first cycle after the datapath reset ends takes an rx_sof
    wait (rx_datapath_rst_n);
    driver_active = 1'b1;
    send_codeword(255);
    send_codeword(255);
    idle(900);
    check(expected_tx.size() == 0, "codewords after LINK_RESET not sent");

    // CORE_RESET at another phase
    send_codeword(255);
    fork
      send_codeword(255);
      begin
        repeat (60) @(posedge rx_clk);
        datapath_reset(1'b0, 10);
      end
    join
    wait (rx_datapath_rst_n);
    driver_active = 1'b1;
    idle(1);
    send_codeword(255);
    idle(900);
    check(expected_tx.size() == 0, "codewords after CORE_RESET not sent");

    // rx_sof at the first edge after the rx datapath leaves reset
    datapath_reset(1'b1, 3);
    @(rx_datapath_rst_n);
    #1;
    driver_active = 1'b1;
    send_codeword(255);
    idle(900);
    check(expected_tx.size() == 0, "codeword taken right after the reset not sent");

    expected_overruns += cut_short + dropped;
    total_completed += completed;
    idle(20);
    check(gray_to_int(discarded_count_gray) == expected_discarded, $sformatf("DISCARDED %0d, expected %0d", gray_to_int(discarded_count_gray), expected_discarded));
    check(gray_to_int(overrun_count_gray) == expected_overruns, $sformatf("OVERRUN %0d, expected %0d", gray_to_int(overrun_count_gray), expected_overruns));
    check(tx_last_pulses == total_completed, $sformatf("tx_last_sent pulses %0d, codewords completed %0d", tx_last_pulses, total_completed));

    $display("%0d codewords released at L_rx(n), %0d discarded, %0d overruns, %0d tx_last_sent pulses", total_completed, expected_discarded, expected_overruns, tx_last_pulses);
    if (errors == 0) begin
      $display("PASS tb_tx_link");
    end else begin
      $display("FAIL tb_tx_link: %0d errors", errors);
    end
    $finish(0);
  end

endmodule
