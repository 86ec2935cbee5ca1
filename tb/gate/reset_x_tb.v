// bmu reset testbench for unknown control outputs

`timescale 1ns/1ps

module reset_x_tb;

  localparam RESET_CYCLES = 20;
  localparam CHECK_CYCLES = 400;

  reg clk_core = 1'b0;
  reg rst_core_n;
  reg reset_held;

  wire s_axis_host_tready;
  wire m_axis_cpl_tlast;
  wire m_axis_cpl_tvalid;
  wire m_axis_tx0_tlast;
  wire m_axis_tx0_tvalid;
  wire m_axis_tx1_tlast;
  wire m_axis_tx1_tvalid;
  wire m_axis_tx2_tlast;
  wire m_axis_tx2_tvalid;
  wire s_axis_ev0_tready;
  wire s_axis_ev1_tready;
  wire s_axis_ev2_tready;

  // Functional values on every input: no transfer offered, every sink ready, test logic idle
  bmu dut (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .s_axis_host_tdata  (256'd0),
    .s_axis_host_tkeep  (32'd0),
    .s_axis_host_tlast  (1'b0),
    .s_axis_host_tvalid (1'b0),
    .s_axis_host_tready (s_axis_host_tready),
    .m_axis_cpl_tdata   (),
    .m_axis_cpl_tlast   (m_axis_cpl_tlast),
    .m_axis_cpl_tvalid  (m_axis_cpl_tvalid),
    .m_axis_cpl_tready  (1'b1),
    .m_axis_tx0_tdata   (),
    .m_axis_tx0_tkeep   (),
    .m_axis_tx0_tlast   (m_axis_tx0_tlast),
    .m_axis_tx0_tvalid  (m_axis_tx0_tvalid),
    .m_axis_tx0_tready  (1'b1),
    .m_axis_tx1_tdata   (),
    .m_axis_tx1_tkeep   (),
    .m_axis_tx1_tlast   (m_axis_tx1_tlast),
    .m_axis_tx1_tvalid  (m_axis_tx1_tvalid),
    .m_axis_tx1_tready  (1'b1),
    .m_axis_tx2_tdata   (),
    .m_axis_tx2_tkeep   (),
    .m_axis_tx2_tlast   (m_axis_tx2_tlast),
    .m_axis_tx2_tvalid  (m_axis_tx2_tvalid),
    .m_axis_tx2_tready  (1'b1),
    .s_axis_ev0_tdata   (96'd0),
    .s_axis_ev0_tvalid  (1'b0),
    .s_axis_ev0_tready  (s_axis_ev0_tready),
    .s_axis_ev1_tdata   (96'd0),
    .s_axis_ev1_tvalid  (1'b0),
    .s_axis_ev1_tready  (s_axis_ev1_tready),
    .s_axis_ev2_tdata   (96'd0),
    .s_axis_ev2_tvalid  (1'b0),
    .s_axis_ev2_tready  (s_axis_ev2_tready),
    .test_clk           (1'b0),
    .test_mode          (1'b0),
    .test_scan_en       (1'b0),
    .test_mbist_en      (1'b0),
    .test_scan_in       (16'd0),
    .test_scan_out      ()
  );

  wire [11:0] controls = {
    s_axis_host_tready, m_axis_cpl_tlast, m_axis_cpl_tvalid,
    m_axis_tx0_tlast, m_axis_tx0_tvalid, m_axis_tx1_tlast, m_axis_tx1_tvalid,
    m_axis_tx2_tlast, m_axis_tx2_tvalid,
    s_axis_ev0_tready, s_axis_ev1_tready, s_axis_ev2_tready
  };

  reg [8*24-1:0] names [0:11];
  integer cycle;
  integer bit_index;
  integer samples;
  integer unknown;

  always #0.5 clk_core = ~clk_core;

  initial begin
    names[11] = "s_axis_host_tready";
    names[10] = "m_axis_cpl_tlast";
    names[9] = "m_axis_cpl_tvalid";
    names[8] = "m_axis_tx0_tlast";
    names[7] = "m_axis_tx0_tvalid";
    names[6] = "m_axis_tx1_tlast";
    names[5] = "m_axis_tx1_tvalid";
    names[4] = "m_axis_tx2_tlast";
    names[3] = "m_axis_tx2_tvalid";
    names[2] = "s_axis_ev0_tready";
    names[1] = "s_axis_ev1_tready";
    names[0] = "s_axis_ev2_tready";

    // Assert reset from the start, or leave it out to see the check fail
    reset_held = !$test$plusargs("no_reset");
    rst_core_n = !reset_held;
    if (!reset_held)
      $display("reset x: reset is never asserted in this run");

    // Hold reset with the clock running, then release it between edges
    repeat (RESET_CYCLES) @(posedge clk_core);
    #0.25 rst_core_n = 1'b1;
    $display("reset x: reset released after %0d cycles", reset_held ? RESET_CYCLES : 0);
    $fflush;

    // Sample the controls before every rising edge from release on
    samples = 0;
    unknown = 0;
    for (cycle = 0; cycle < CHECK_CYCLES; cycle = cycle + 1) begin
      @(negedge clk_core);
      #0.4;
      samples = samples + 1;
      for (bit_index = 0; bit_index < 12; bit_index = bit_index + 1)
        if (controls[bit_index] !== 1'b0 && controls[bit_index] !== 1'b1) begin
          unknown = unknown + 1;
          if (unknown <= 12)
            $display("reset x: %0s is %b at cycle %0d after release", names[bit_index], controls[bit_index],
                     cycle);
        end
      if (cycle % 100 == 99) begin
        $display("reset x: cycle %0d of %0d, %0d unknown samples, controls %b", cycle + 1, CHECK_CYCLES,
                 unknown, controls);
        $fflush;
      end
    end

    if (unknown == 0 && samples == CHECK_CYCLES)
      $display("reset x: PASS 12 control outputs known for %0d cycles after reset", samples);
    else
      $display("reset x: FAIL %0d unknown samples of 12 control outputs over %0d cycles", unknown, samples);
    $finish;
  end

endmodule
