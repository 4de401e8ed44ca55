// ----------------------------------------------------------------------
// scan_shift_tb.sv    Scan shift through the routed netlist
// ----------------------------------------------------------------------

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Chain lengths traced from the netlist under test
  `include "scan_chains.svh"

  localparam int  CHAINS         = 9;
  localparam real HALF_NS        = 20.0;
  localparam real RING_OFFSET_NS = 7.0;
  localparam real LEAD_NS        = 5.0;
  localparam int  RESET_CYCLES   = 4;
  localparam int  EXTRA_BITS     = 300;
  localparam int  MAX_BITS       = 16384;

  // ----------------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------------

  logic       clk        = 1'b0;
  logic       ring_clk   = 1'b0;
  logic       rst_n      = 1'b0;
  logic       ring_rst_n = 1'b0;
  logic       scan_en    = 1'b1;
  logic       test_mode  = 1'b1;
  logic [8:0] scan_in    = '0;
  logic [8:0] scan_out;

`ifdef SCAN_SHIFT_CORRELATOR
  correlator dut (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .hit           ('0),
    .strip_lane    ('1),
    .trigger       (1'b0),
    .crossing_sync (1'b0),
    .stub_lane     (),
    .l1_lane       (),
    .ring_in       ('0),
    .ring_out      ()
  );
`else
  quarter dut (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .hit              ('0),
    .hit_west         ('0),
    .hit_east         ('0),
    .strip            ('0),
    .crossing_phase   (2'd0),
    .l1_write_address ('0),
    .l1_read          (1'b0),
    .l1_read_address  ('0),
    .stub             (),
    .l1_data          (),
    .l1_valid         (),
    .ring_in          ('0),
    .ring_out         (),
    .quarter_index    (2'd0)
  );
`endif

  // ----------------------------------------------------------------------
  // Clocks, both at the shift rate
  // ----------------------------------------------------------------------

  always #(HALF_NS * 1ns) clk = ~clk;

  initial begin
    #(RING_OFFSET_NS * 1ns);
    forever #(HALF_NS * 1ns) ring_clk = ~ring_clk;
  end

  // ----------------------------------------------------------------------
  // Patterns and samples
  // ----------------------------------------------------------------------

  int   total_bits;
  bit   pattern [CHAINS][MAX_BITS];
  logic sampled [CHAINS][MAX_BITS];

  function automatic int longest_chain();
    int longest = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length(chain) > longest) longest = chain_length(chain);
    end
    return longest;
  endfunction

  // xorshift32, a seed a chain, so that no two chains carry the same stream
  function automatic void make_patterns();
    logic [31:0] state;

    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h2545_F491 ^ (32'h9E37_79B9 * (chain + 1));
      for (int bit_index = 0; bit_index < total_bits; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][bit_index] = state[0];
      end
    end
  endfunction

  // Input and sample LEAD_NS ahead of each rising edge, away from the cell
  // models' zero-delay edges. Sample c holds the chain output after c edges,
  // so bit c of the pattern reaches it in sample c + length.
  task automatic shift_group(bit ring);
    for (int cycle = 0; cycle < total_bits; cycle++) begin
      if (ring) @(posedge ring_clk);
      else      @(posedge clk);
      #((2.0 * HALF_NS - LEAD_NS) * 1ns);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_ring(chain) == ring) begin
          sampled[chain][cycle] = scan_out[chain];
          scan_in[chain]        = pattern[chain][cycle];
        end
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Comparison
  // ----------------------------------------------------------------------

  // A lockup latch is open while its clock is low, so it follows the last
  // flip-flop of the level before it in the low half and holds that value
  // through the rising edge, where the next flip-flop takes it. It gives
  // half a cycle of hold margin and adds no cycle, so the expected delay is
  // the count of scan flip-flops alone.
  task automatic compare(input int chain, input int delay, output int wrong, output int unknown,
                         output int compared);
    logic expected;
    logic value;

    wrong    = 0;
    unknown  = 0;
    compared = 0;
    for (int cycle = delay; cycle < total_bits; cycle++) begin
      expected = pattern[chain][cycle - delay] ^ chain_inverted(chain);
      value    = sampled[chain][cycle];
      compared++;
      if (value !== 1'b0 && value !== 1'b1) unknown++;
      else if (value !== expected) wrong++;
    end
  endtask

  // The delay, if any, at which a failing chain's output matches its input
  task automatic find_delay(input int chain, output int found);
    int wrong;
    int unknown;
    int compared;

    found = -1;
    for (int delay = 1; delay <= total_bits - EXTRA_BITS / 2 && found < 0; delay++) begin
      compare(chain, delay, wrong, unknown, compared);
      if (wrong == 0 && unknown == 0) found = delay;
    end
  endtask

  function automatic string padded(string text, int width);
    string result = text;

    while (result.len() < width) result = {result, " "};
    return result;
  endfunction

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  initial begin
    string failed;
    int    errors;

    total_bits = longest_chain() + EXTRA_BITS;
    if (total_bits > MAX_BITS) $fatal(1, "a chain longer than %0d bits", MAX_BITS - EXTRA_BITS);
    make_patterns();

    // Resets asserted from the start and released between edges, with
    // test_mode already set, so that the synchronizers are bypassed
    repeat (RESET_CYCLES) @(posedge clk);
    #(HALF_NS * 0.5ns);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;

    fork
      shift_group(1'b0);
      shift_group(1'b1);
    join

    failed = "";
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int    wrong;
      int    unknown;
      int    compared;
      int    delay;
      string result;
      string polarity;
      bit    bad;

      polarity = chain_inverted(chain) ? "  inverted" : "";
      bad      = 1'b1;
      if (chain_problem(chain) != "" || chain_length(chain) == 0) begin
        result = $sformatf("not traced (%s)  FAIL", chain_problem(chain));
      end else begin
        compare(chain, chain_length(chain), wrong, unknown, compared);
        if (wrong == 0 && unknown == 0) begin
          result = $sformatf("bits %0d  wrong 0  x/z 0  PASS", compared);
          bad    = 1'b0;
        end else begin
          find_delay(chain, delay);
          result = $sformatf("bits %0d  wrong %0d  x/z %0d  ", compared, wrong, unknown);
          if (delay < 0) result = {result, "no delay matches  FAIL"};
          else           result = {result, $sformatf("matches at delay %0d  FAIL", delay)};
        end
      end
      $display("CHAIN %s %0d  %s  length %4d  latches %0d%s  %s", padded(chain_level(), 10), chain,
               padded(chain_clock(chain), 8), chain_length(chain), chain_latches(chain), polarity, result);
      if (bad) begin
        failed = {failed, $sformatf(" %0d", chain)};
        errors++;
      end
    end

    if (errors != 0) begin
      $display("LEVEL FAIL: %s chains%s", chain_level(), failed);
      $fatal(1, "scan shift check failed on chains%s", failed);
    end
    $display("LEVEL PASS: %s, %0d chains, %0d bits each", chain_level(), CHAINS, total_bits);
    $finish;
  end

endmodule
