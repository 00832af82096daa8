// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 5.0;
  localparam int WINDOW = 64;

  // Chain lengths and the flop outputs of the netlist, in chain order
  `include "scan_chains.svh"

  localparam int PATTERN = LONGEST + 256;
  localparam int CYCLES = LONGEST + PATTERN;

  logic clk;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // Bits sampled at edge k, and scan_out after edge k
  logic sent [CHAINS][CYCLES+1];
  logic seen [CHAINS][CYCLES+1];

  int out_misses [CHAINS];
  int flop_misses [CHAINS];
  int first_flop_miss [CHAINS];

  ddc_slice dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .s_capt_tvalid (1'b0),
    .s_capt_tdata  ('0),
    .s_capt_tlast  (1'b0),
    .s_capt_tuser  (1'b0),
    .s_capr_tvalid (1'b0),
    .s_capr_tdata  ('0),
    .s_capr_tlast  (1'b0),
    .s_capr_tuser  (1'b0),
    .s_ref_tvalid  (1'b0),
    .s_ref_tdata   ('0),
    .s_ref_tuser   ('0),
    .s_ref_tlast   (1'b0),
    .m_flag_tvalid (),
    .m_flag_tdata  (),
    .m_flag_tlast  (),
    .m_flag_tuser  (),
    .sts_error     (),
    .sts_table     (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Generate the 5 ns shift clock
  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2);
      clk = ~clk;
    end
  end

  // Step a 16-bit maximal-length shift register
  function automatic logic [15:0] lfsr_next(input logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  // Compare every flop with the bit it must hold after edge k
  // The flop at position p holds the bit sampled p edges earlier, inverted
  // p+1 times, because each SDFH stage drives only QN.
  task automatic check_flops(input int k);
    logic expected;
    for (int c = 0; c < CHAINS; c++) begin
      for (int p = 0; p < CHAIN_LENGTH[c]; p++) begin
        expected = sent[c][k-p] ^ ((p + 1) % 2);
        if (flop_state[c][p] !== expected) begin
          if (flop_misses[c] == 0)
            first_flop_miss[c] = p;
          flop_misses[c]++;
        end
      end
    end
  endtask

  // Find the delay and polarity at which scan_out repeats scan_in
  function automatic string observed_delay(input int c);
    for (int d = 1; d <= LONGEST + 16; d++) begin
      for (int invert = 0; invert < 2; invert++) begin
        int agreeing = 0;
        for (int k = d; k <= CYCLES; k++)
          if (seen[c][k] === (sent[c][k-d+1] ^ invert[0]))
            agreeing++;
        if (agreeing == CYCLES - d + 1 && invert == 1)
          return $sformatf("returns the pattern after %0d edges, inverted", d);
        if (agreeing == CYCLES - d + 1)
          return $sformatf("returns the pattern after %0d edges", d);
      end
    end
    return "does not return its own pattern at any delay";
  endfunction

  // Shift the patterns through every chain
  initial begin
    logic [15:0] state [CHAINS];
    int failed_chains;
    int flop_count;
    int length;

    $display("scan_shift: %0d chains, longest %0d flops, %0d pattern bits, %0d edges at %0.1f ns",
             CHAINS, LONGEST, PATTERN, CYCLES, PERIOD_NS);
    flop_count = 0;
    for (int c = 0; c < CHAINS; c++) begin
      state[c] = 16'hace1 ^ (16'h1357 * (c + 1));
      out_misses[c] = 0;
      flop_misses[c] = 0;
      first_flop_miss[c] = -1;
      flop_count += CHAIN_LENGTH[c];
    end
    scan_in = '0;
    failed_chains = 0;

    for (int k = 1; k <= CYCLES; k++) begin
      // Drive the bits that edge k samples
      for (int c = 0; c < CHAINS; c++) begin
        state[c] = lfsr_next(state[c]);
        sent[c][k] = k <= PATTERN ? state[c][0] : 1'b0;
        scan_in[c] = sent[c][k];
      end

      @(posedge clk);
      #1;

      // Record scan_out and check the flops in one window
      for (int c = 0; c < CHAINS; c++)
        seen[c][k] = scan_out[c];
      if (k > LONGEST && k <= LONGEST + WINDOW)
        check_flops(k);
      if (k % 512 == 0)
        $display("scan_shift: edge %0d of %0d", k, CYCLES);
    end

    // Judge each chain at its own length
    for (int c = 0; c < CHAINS; c++) begin
      length = CHAIN_LENGTH[c];
      for (int k = length; k <= CYCLES; k++)
        if (seen[c][k] !== (sent[c][k-length+1] ^ length[0]))
          out_misses[c]++;
      if (out_misses[c] == 0 && flop_misses[c] == 0) begin
        $display("scan_shift: chain %2d length %4d PASS, %0d bits out, %0d flops followed the pattern for %0d edges",
                 c, length, CYCLES - length + 1, length, WINDOW);
      end else begin
        failed_chains++;
        $display("scan_shift: chain %2d length %4d FAIL, %0d of %0d bits wrong at scan_out, %0d flop samples wrong from position %0d; it %s",
                 c, length, out_misses[c], CYCLES - length + 1, flop_misses[c], first_flop_miss[c], observed_delay(c));
      end
    end

    if (failed_chains != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failed_chains, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS: %0d chains, %0d flops", CHAINS, flop_count);
    end
    $finish;
  end

endmodule
