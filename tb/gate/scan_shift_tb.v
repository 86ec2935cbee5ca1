// bmu scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam CHAINS = 16;
  localparam MAX_CYCLES = 16384;

  reg         test_clk = 1'b0;
  reg  [15:0] test_scan_in = 16'h0000;
  wire [15:0] test_scan_out;

  bmu dut (
    .clk_core           (1'b0),
    .rst_core_n         (1'b1),
    .s_axis_host_tdata  (256'd0),
    .s_axis_host_tkeep  (32'd0),
    .s_axis_host_tlast  (1'b0),
    .s_axis_host_tvalid (1'b0),
    .s_axis_host_tready (),
    .m_axis_cpl_tdata   (),
    .m_axis_cpl_tlast   (),
    .m_axis_cpl_tvalid  (),
    .m_axis_cpl_tready  (1'b0),
    .m_axis_tx0_tdata   (),
    .m_axis_tx0_tkeep   (),
    .m_axis_tx0_tlast   (),
    .m_axis_tx0_tvalid  (),
    .m_axis_tx0_tready  (1'b0),
    .m_axis_tx1_tdata   (),
    .m_axis_tx1_tkeep   (),
    .m_axis_tx1_tlast   (),
    .m_axis_tx1_tvalid  (),
    .m_axis_tx1_tready  (1'b0),
    .m_axis_tx2_tdata   (),
    .m_axis_tx2_tkeep   (),
    .m_axis_tx2_tlast   (),
    .m_axis_tx2_tvalid  (),
    .m_axis_tx2_tready  (1'b0),
    .s_axis_ev0_tdata   (96'd0),
    .s_axis_ev0_tvalid  (1'b0),
    .s_axis_ev0_tready  (),
    .s_axis_ev1_tdata   (96'd0),
    .s_axis_ev1_tvalid  (1'b0),
    .s_axis_ev1_tready  (),
    .s_axis_ev2_tdata   (96'd0),
    .s_axis_ev2_tvalid  (1'b0),
    .s_axis_ev2_tready  (),
    .test_clk           (test_clk),
    .test_mode          (1'b1),
    .test_scan_en       (1'b1),
    .test_mbist_en      (1'b0),
    .test_scan_in       (test_scan_in),
    .test_scan_out      (test_scan_out)
  );

  reg [31:0] lengths [0:CHAINS-1];
  reg [15:0] stimulus [0:MAX_CYCLES-1];
  reg [1023:0] lengths_file;
  integer longest;
  integer pattern_length;
  integer cycles;
  integer cycle;
  integer chain;
  integer seed;
  integer compared;
  integer expected_count;
  integer mismatches;
  integer unknown;
  reg expected;

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("scan shift: FAIL no +lengths= file given");
      $finish;
    end
    $readmemh(lengths_file, lengths);

    // Size the run from the longest chain
    longest = 0;
    expected_count = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (lengths[chain] === 32'bx || lengths[chain] == 0) begin
        $display("scan shift: FAIL no length for chain %0d", chain);
        $finish;
      end
      if (lengths[chain] > longest)
        longest = lengths[chain];
    end
    pattern_length = longest + 8;
    cycles = pattern_length + longest;
    if (cycles > MAX_CYCLES) begin
      $display("scan shift: FAIL %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      expected_count = expected_count + cycles - lengths[chain];

    // Build the pattern
    // The first half alternates with periods of 2, 4 and 8 cycles, the rest and the flush are random.
    seed = 1;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1)
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        if (cycle < pattern_length / 2)
          stimulus[cycle][chain] = (cycle >> (chain % 3)) & 1;
        else
          stimulus[cycle][chain] = $random(seed) & 1;
    $display("scan shift: %0d chains, longest %0d, pattern %0d bits, %0d cycles at 100 MHz",
             CHAINS, longest, pattern_length, cycles);
    $fflush;

    // Shift, driving the inputs after each rising edge and sampling the outputs just before the next
    // Every SDFH stage inverts, so a bit leaves a chain of length L after L edges, inverted if L is odd.
    compared = 0;
    mismatches = 0;
    unknown = 0;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      #1 test_scan_in = stimulus[cycle];
      #3;
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        if (cycle >= lengths[chain]) begin
          expected = stimulus[cycle - lengths[chain]][chain] ^ lengths[chain][0];
          compared = compared + 1;
          if (test_scan_out[chain] !== expected) begin
            mismatches = mismatches + 1;
            if (test_scan_out[chain] !== 1'b0 && test_scan_out[chain] !== 1'b1)
              unknown = unknown + 1;
            if (mismatches <= 10)
              $display("scan shift: chain %0d cycle %0d gave %b, expected %b", chain, cycle,
                       test_scan_out[chain], expected);
          end
        end
      #1 test_clk = 1'b1;
      #5 test_clk = 1'b0;
      if (cycle % 500 == 499) begin
        $display("scan shift: cycle %0d of %0d, %0d mismatches", cycle + 1, cycles, mismatches);
        $fflush;
      end
    end

    if (mismatches == 0 && compared == expected_count && compared > 0)
      $display("scan shift: PASS %0d chains, %0d bits compared, none wrong", CHAINS, compared);
    else
      $display("scan shift: FAIL %0d of %0d bits wrong (%0d unknown), %0d of %0d compared",
               mismatches, compared, unknown, compared, expected_count);
    $finish;
  end

endmodule
