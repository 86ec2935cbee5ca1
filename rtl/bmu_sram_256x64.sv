// 256x64 SRAM wrapper with BIST collar

module bmu_sram_256x64 (
  input  logic               clk,
  input  logic               test_mbist_en,
  input  logic               ce,
  input  logic               we,
  input  logic [7:0]         addr,
  input  logic [63:0]        wdata,
  output logic [63:0]        rdata,
  input  bmu_pkg::bist_req_t bist_req,
  output logic               bist_fail
);

  logic               macro_ce;
  logic               macro_we;
  logic [7:0]         macro_addr;
  logic [63:0]        macro_wdata;
  logic               check_valid;
  logic               check_expect;
  logic               mismatch;

  // Select macro inputs
  assign macro_ce = test_mbist_en ? bist_req.ce : ce;
  assign macro_we = test_mbist_en ? bist_req.we : we;
  assign macro_addr = test_mbist_en ? bist_req.addr : addr;
  assign macro_wdata = test_mbist_en ? {64{bist_req.data}} : wdata;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // Check read data a cycle later
  always_ff @(posedge clk) begin
    check_valid <= bist_req.ce & ~bist_req.we;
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
