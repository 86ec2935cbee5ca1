// 128x64 register file wrapper with BIST collar

module bmu_sram_128x64 (
  input  logic               clk,
  input  logic               test_mbist_en,
  input  logic               ren,
  input  logic [6:0]         raddr,
  output logic [63:0]        rdata,
  input  logic               wen,
  input  logic [6:0]         waddr,
  input  logic [63:0]        wdata,
  input  logic [63:0]        wmask,
  input  bmu_pkg::bist_req_t bist_req,
  output logic               bist_fail
);

  logic               bist_ce;
  logic               macro_ren;
  logic [6:0]         macro_raddr;
  logic               macro_wen;
  logic [6:0]         macro_waddr;
  logic [63:0]        macro_wdata;
  logic [63:0]        macro_wmask;
  logic               check_valid;
  logic               check_expect;
  logic               mismatch;

  // Skip addresses beyond the macro
  assign bist_ce = bist_req.ce & ~bist_req.addr[7];

  // Select macro inputs
  assign macro_ren = test_mbist_en ? bist_ce & ~bist_req.we : ren;
  assign macro_raddr = test_mbist_en ? bist_req.addr[6:0] : raddr;
  assign macro_wen = test_mbist_en ? bist_ce & bist_req.we : wen;
  assign macro_waddr = test_mbist_en ? bist_req.addr[6:0] : waddr;
  assign macro_wdata = test_mbist_en ? {64{bist_req.data}} : wdata;
  assign macro_wmask = test_mbist_en ? {64{1'b1}} : wmask;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  (macro_wmask)
  );

  // Check read data a cycle later
  always_ff @(posedge clk) begin
    check_valid <= bist_ce & ~bist_req.we;
    check_expect <= bist_req.data;
  end

  assign mismatch = |(rdata ^ {64{check_expect}});

  // Hold the fail flag until cleared
  always_ff @(posedge clk) begin
    if (bist_req.clear)
      bist_fail <= 1'b0;
    else if (check_valid && mismatch)
      bist_fail <= 1'b1;
  end

endmodule
