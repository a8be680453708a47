// Shared parameters and GF(2^8) arithmetic of the CCSDS RS(255,239) code
package gomelo_pkg;

  // Sizing: four trials, the specification's planned size, so that any one
  // trial alone stays within half of full-load power
  localparam int TRIALS = 4;
  localparam logic [3:0] TRIAL_MASK = 4'((1 << TRIALS) - 1);
  localparam logic [15:0] ERASURES_MASK = 16'((1 << (4 * TRIALS)) - 1);

  // Register reset values: every trial on, erasing 0, 4, 8 and 12 positions
  localparam logic [3:0] TRIAL_ENABLE_RESET = TRIAL_MASK;
  localparam logic [15:0] ERASURES_RESET = 16'hc840;
  localparam int ERASURE_SLOTS = 12;
  localparam int SYNDROMES = 16;

  // Pipeline schedule, core cycles
  localparam int KEY_EQUATION_CYCLES = 160;
  localparam int TRIAL_ERROR_LATENCY = 6;
  localparam int TRIAL_RESULT_LATENCY = 8;

  // Release latency on rx_clk: L_rx(n) = n - floor(n/8) + RELEASE_OFFSET
  localparam int RELEASE_OFFSET = 176;
  localparam int MIN_LAST_SPACING = 226;

  // Field polynomial x^8+x^7+x^2+x+1
  localparam logic [8:0] FIELD_POLY = 9'h187;

  // beta = alpha^11 and the powers the datapath steps by
  localparam logic [7:0] BETA = 8'had;
  localparam logic [7:0] BETA_INV = 8'h3e;

  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [14:0] product;
    product = '0;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ (15'(a) << i);
      end
    end
    for (int i = 14; i >= 8; i--) begin
      if (product[i]) begin
        product = product ^ (15'(FIELD_POLY) << (i - 8));
      end
    end
    return product[7:0];
  endfunction

  // Berlekamp (dual) basis of the CCSDS blue book "TM Synchronization and
  // Channel Coding", Reed-Solomon section. Byte k is the image of input bit k.
  localparam logic [63:0] TO_DUAL_COLUMNS = 64'h8def_ec86_fa99_af7b;
  localparam logic [63:0] TO_CONVENTIONAL_COLUMNS = 64'hc542_2efd_f079_accc;

  function automatic logic [7:0] to_dual(input logic [7:0] conventional);
    logic [7:0] dual;
    dual = '0;
    for (int k = 0; k < 8; k++) begin
      if (conventional[k]) begin
        dual = dual ^ TO_DUAL_COLUMNS[8*k +: 8];
      end
    end
    return dual;
  endfunction

  function automatic logic [7:0] to_conventional(input logic [7:0] dual);
    logic [7:0] conventional;
    conventional = '0;
    for (int k = 0; k < 8; k++) begin
      if (dual[k]) begin
        conventional = conventional ^ TO_CONVENTIONAL_COLUMNS[8*k +: 8];
      end
    end
    return conventional;
  endfunction

endpackage
