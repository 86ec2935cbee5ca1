// bmu MBIST fail groups on a netlist

`timescale 1ns/1ps

module mbist_fault_tb;

  localparam RESET_CYCLES = 20;
  localparam OPEN_LIMIT = 400;
  localparam RUN_LIMIT = 30000;
  localparam POLL_GAP = 200;

  reg clk_core = 1'b0;
  reg rst_core_n = 1'b0;

  reg  [255:0] host_tdata = 256'd0;
  reg          host_tlast = 1'b0;
  reg          host_tvalid = 1'b0;
  wire         host_tready;
  wire [63:0]  cpl_tdata;
  wire         cpl_tlast;
  wire         cpl_tvalid;
  wire         tx0_tvalid;
  wire         tx1_tvalid;
  wire         tx2_tvalid;
  wire         ev0_tready;
  wire         ev1_tready;
  wire         ev2_tready;

  // MBIST mode from reset on, every sink ready, no event offered
  bmu dut (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .s_axis_host_tdata  (host_tdata),
    .s_axis_host_tkeep  (32'hffff_ffff),
    .s_axis_host_tlast  (host_tlast),
    .s_axis_host_tvalid (host_tvalid),
    .s_axis_host_tready (host_tready),
    .m_axis_cpl_tdata   (cpl_tdata),
    .m_axis_cpl_tlast   (cpl_tlast),
    .m_axis_cpl_tvalid  (cpl_tvalid),
    .m_axis_cpl_tready  (1'b1),
    .m_axis_tx0_tdata   (),
    .m_axis_tx0_tkeep   (),
    .m_axis_tx0_tlast   (),
    .m_axis_tx0_tvalid  (tx0_tvalid),
    .m_axis_tx0_tready  (1'b1),
    .m_axis_tx1_tdata   (),
    .m_axis_tx1_tkeep   (),
    .m_axis_tx1_tlast   (),
    .m_axis_tx1_tvalid  (tx1_tvalid),
    .m_axis_tx1_tready  (1'b1),
    .m_axis_tx2_tdata   (),
    .m_axis_tx2_tkeep   (),
    .m_axis_tx2_tlast   (),
    .m_axis_tx2_tvalid  (tx2_tvalid),
    .m_axis_tx2_tready  (1'b1),
    .s_axis_ev0_tdata   (96'd0),
    .s_axis_ev0_tvalid  (1'b0),
    .s_axis_ev0_tready  (ev0_tready),
    .s_axis_ev1_tdata   (96'd0),
    .s_axis_ev1_tvalid  (1'b0),
    .s_axis_ev1_tready  (ev1_tready),
    .s_axis_ev2_tdata   (96'd0),
    .s_axis_ev2_tvalid  (1'b0),
    .s_axis_ev2_tready  (ev2_tready),
    .test_clk           (1'b0),
    .test_mode          (1'b0),
    .test_scan_en       (1'b0),
    .test_mbist_en      (1'b1),
    .test_scan_in       (16'd0),
    .test_scan_out      ()
  );

  always #0.5 clk_core = ~clk_core;

  integer cycle = 0;
  integer errors = 0;
  integer next_tag = 1;
  reg [1023:0] fault_macro;
  reg [3:0]    expect_fail;
  reg [63:0]   beat0;
  reg [63:0]   beat1;
  reg [63:0]   status;
  integer      start;
  integer      polls;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // Links stay closed in MBIST mode
  always @(posedge clk_core)
    if (rst_core_n && (tx0_tvalid !== 1'b0 || tx1_tvalid !== 1'b0 || tx2_tvalid !== 1'b0 || ev0_tready !== 1'b0
                       || ev1_tready !== 1'b0 || ev2_tready !== 1'b0)) begin
      errors = errors + 1;
      if (errors <= 4)
        $display("mbist fault: link port not closed at cycle %0d", cycle);
    end

  // Send one register packet and wait for its completion
  task register_access;
    input         write;
    input [15:0]  address;
    input [63:0]  data;
    output [63:0] value;
    integer       waited;
    integer       beats;
    reg           ended;
    begin
      @(negedge clk_core);
      host_tdata = 256'd0;
      host_tdata[3:0] = write ? 4'd2 : 4'd3;
      host_tdata[31:16] = address;
      host_tdata[63:48] = next_tag;
      host_tdata[127:64] = data;
      host_tlast = 1'b1;
      host_tvalid = 1'b1;
      waited = 0;
      @(posedge clk_core);
      while (host_tready !== 1'b1 && waited < 1000) begin
        @(posedge clk_core);
        waited = waited + 1;
      end
      @(negedge clk_core);
      host_tvalid = 1'b0;
      host_tlast = 1'b0;

      // Collect the completion beats
      beats = 0;
      ended = 1'b0;
      value = 64'bx;
      beat0 = 64'bx;
      while (!ended && beats < 2 && waited < 2000) begin
        @(posedge clk_core);
        waited = waited + 1;
        if (cpl_tvalid === 1'b1) begin
          if (beats == 0)
            beat0 = cpl_tdata;
          else
            value = cpl_tdata;
          beats = beats + 1;
          ended = cpl_tlast === 1'b1;
        end
      end
      if (beat0[63:48] !== next_tag[15:0] || beat0[31:16] !== address || beat0[7:4] !== 4'd0
          || beat0[3:0] !== (write ? 4'd4 : 4'd5) || (!write && beats != 2)) begin
        errors = errors + 1;
        $display("mbist fault: register %s of 0x%04h answered by %h in %0d beats", write ? "write" : "read",
                 address, beat0, beats);
      end
      next_tag = next_tag + 1;
    end
  endtask

  initial begin
    fault_macro = "none";
    void'($value$plusargs("macro_fault=%s", fault_macro));
    void'($value$plusargs("macro_fault_at=%s", fault_macro));
    expect_fail = 4'd0;
    if (!$value$plusargs("expect_fail=%b", expect_fail))
      $display("mbist fault: no +expect_fail given, expecting no group to fail");
    $display("mbist fault: faulty macro %0s, expecting fail groups %b", fault_macro, expect_fail);

    // Reset in MBIST mode, then wait for the host port
    repeat (RESET_CYCLES) @(posedge clk_core);
    #0.25 rst_core_n = 1'b1;
    start = cycle;
    while (host_tready !== 1'b1 && cycle - start < OPEN_LIMIT)
      @(posedge clk_core);
    if (host_tready !== 1'b1) begin
      $display("mbist fault: FAIL host port not open %0d cycles after reset", OPEN_LIMIT);
      $finish;
    end
    $display("mbist fault: host port open %0d cycles after reset", cycle - start);
    $fflush;

    // Start the run and poll its status
    register_access(1'b1, 16'h0018, 64'd1, status);
    start = cycle;
    polls = 0;
    status = 64'd0;
    while (status[1] !== 1'b1 && cycle - start < RUN_LIMIT) begin
      repeat (POLL_GAP) @(posedge clk_core);
      register_access(1'b0, 16'h0020, 64'd0, status);
      polls = polls + 1;
      if (polls % 10 == 0) begin
        $display("mbist fault: cycle %0d, status %h", cycle - start, status);
        $fflush;
      end
    end
    $display("mbist fault: MBIST_STATUS %h after %0d polls, %0d cycles", status, polls, cycle - start);

    // Judge the result
    if (status[1] !== 1'b1) begin
      errors = errors + 1;
      $display("mbist fault: run not done after %0d cycles", RUN_LIMIT);
    end
    if (status[0] !== 1'b0) begin
      errors = errors + 1;
      $display("mbist fault: busy with done");
    end
    if (status[7:4] !== expect_fail) begin
      errors = errors + 1;
      $display("mbist fault: fail groups %b, expected %b", status[7:4], expect_fail);
    end
    if (status[31:16] < 2560 || status[31:16] > 12000) begin
      errors = errors + 1;
      $display("mbist fault: run took %0d cycles", status[31:16]);
    end
    if (errors == 0)
      $display("mbist fault: PASS macro %0s, fail groups %b", fault_macro, status[7:4]);
    else
      $display("mbist fault: FAIL macro %0s, %0d errors", fault_macro, errors);
    $finish;
  end

endmodule
