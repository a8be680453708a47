// OVERRUN and DISCARDED counting, Gray outputs stepping one bit at a time, and wrap-around
module tb_link_counters;

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors <= 10) begin
        $display("ERROR at %0t: %s", $time, message);
      end
    end
  endtask

  function automatic logic [7:0] to_gray(input int value);
    logic [7:0] binary;
    binary = 8'(value);
    return binary ^ (binary >> 1);
  endfunction

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic sof_accepted = 1'b0;
  logic overrun = 1'b0;
  logic tx_last_sent = 1'b0;
  logic rx_hold = 1'b0;
  logic [7:0] overrun_count_gray;
  logic [7:0] discarded_count_gray;

  always #5.0 clk = !clk;

  link_counters u_dut (
    .scan_en(1'b0),
    .clk(clk),
    .rst_n(rst_n),
    .sof_accepted(sof_accepted),
    .overrun(overrun),
    .tx_last_sent(tx_last_sent),
    .rx_hold(rx_hold),
    .overrun_count_gray(overrun_count_gray),
    .discarded_count_gray(discarded_count_gray)
  );

  // Gray outputs are synchronized elsewhere, so no more than one bit may change per cycle
  logic [7:0] previous_overrun_gray = '0;
  logic [7:0] previous_discarded_gray = '0;

  always @(posedge clk) begin
    check($countones(overrun_count_gray ^ previous_overrun_gray) <= 1, "OVERRUN Gray code changed in more than one bit");
    check($countones(discarded_count_gray ^ previous_discarded_gray) <= 1, "DISCARDED Gray code changed in more than one bit");
    previous_overrun_gray <= overrun_count_gray;
    previous_discarded_gray <= discarded_count_gray;
  end

  task automatic pulse(input bit sof, input bit over, input bit last);
    sof_accepted = sof;
    overrun = over;
    tx_last_sent = last;
    @(posedge clk);
    #1;
    sof_accepted = 1'b0;
    overrun = 1'b0;
    tx_last_sent = 1'b0;
  endtask

  // The datapath reset is in force while rx_hold is high, so no events arrive then
  task automatic hold(input int cycles);
    rx_hold = 1'b1;
    repeat (cycles) @(posedge clk);
    #1;
    rx_hold = 1'b0;
    @(posedge clk);
    #1;
  endtask

  int overruns = 0;
  int discarded = 0;

  initial begin
    #22;
    rst_n = 1'b1;
    @(posedge clk);
    #1;

    // Three accepted, one cut short by the next (overrun and sof together), one sent
    pulse(1'b1, 1'b0, 1'b0);
    pulse(1'b1, 1'b0, 1'b0);
    pulse(1'b1, 1'b1, 1'b0);
    overruns++;
    pulse(1'b0, 1'b0, 1'b1);
    check(u_dut.in_flight == 4'd1, "in flight after events");

    // A hold moves the one in flight to DISCARDED
    hold(6);
    discarded += 1;
    check(discarded_count_gray == to_gray(discarded), "DISCARDED after the first hold");
    check(u_dut.in_flight == 4'd0, "in flight after the hold");

    // New traffic, then a codeword dropped at its last symbol and one sent in the same cycle as a new sof
    pulse(1'b1, 1'b0, 1'b0);
    pulse(1'b1, 1'b0, 1'b0);
    pulse(1'b0, 1'b1, 1'b0);
    overruns++;
    pulse(1'b1, 1'b0, 1'b1);
    pulse(1'b1, 1'b0, 1'b0);
    pulse(1'b1, 1'b0, 1'b0);
    check(u_dut.in_flight == 4'd3, "in flight before the second hold");
    hold(2);
    discarded += 3;
    repeat (3) @(posedge clk);
    #1;
    check(discarded_count_gray == to_gray(discarded), "DISCARDED after a short hold");

    // Overrun on every cycle, past the 8-bit wrap
    for (int i = 0; i < 300; i++) begin
      pulse(1'b1, i != 0, 1'b0);
      overruns += int'(i != 0);
    end
    check(overrun_count_gray == to_gray(overruns), $sformatf("OVERRUN Gray %h, expected %h", overrun_count_gray, to_gray(overruns)));

    // DISCARDED wraps too
    for (int k = 0; k < 90; k++) begin
      pulse(1'b1, 1'b0, 1'b0);
      pulse(1'b1, 1'b0, 1'b0);
      pulse(1'b1, 1'b0, 1'b0);
      hold(3);
      discarded += k == 0 ? 4 : 3;
    end
    repeat (4) @(posedge clk);
    #1;
    check(discarded_count_gray == to_gray(discarded), $sformatf("DISCARDED Gray %h, expected %h", discarded_count_gray, to_gray(discarded)));

    // Pad reset clears both
    rst_n = 1'b0;
    #1;
    check(overrun_count_gray == '0 && discarded_count_gray == '0, "counts after reset");

    $display("%0d overruns and %0d discarded codewords counted", overruns, discarded);
    if (errors == 0) begin
      $display("PASS tb_link_counters");
    end else begin
      $display("FAIL tb_link_counters: %0d errors", errors);
    end
    $finish(0);
  end

endmodule
