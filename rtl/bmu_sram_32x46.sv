// 32x46 SRAM wrapper with BIST collar

module bmu_sram_32x46 (
  input  logic               clk,
  input  logic               test_mbist_en,
  input  logic               ce,
  input  logic               we,
  input  logic [4:0]         addr,
  input  logic [45:0]        wdata,
  output logic [45:0]        rdata,
  input  bmu_pkg::bist_req_t bist_req,
  output logic               bist_fail
);

  logic               bist_ce;
  logic               macro_ce;
  logic               macro_we;
  logic [4:0]         macro_addr;
  logic [45:0]        macro_wdata;
  logic               check_valid;
  logic               check_expect;
  logic               mismatch;

  // Skip addresses beyond the macro
  assign bist_ce = bist_req.ce & (bist_req.addr[7:5] == '0);

  // Select macro inputs
  assign macro_ce = test_mbist_en ? bist_ce : ce;
  assign macro_we = test_mbist_en ? bist_req.we : we;
  assign macro_addr = test_mbist_en ? bist_req.addr[4:0] : addr;
  assign macro_wdata = test_mbist_en ? {46{bist_req.data}} : wdata;

  fakeram_32x46 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // Check read data a cycle later
  always_ff @(posedge clk) begin
    check_valid <= bist_ce & ~bist_req.we;
    check_expect <= bist_req.data;
  end

  assign mismatch = |(rdata ^ {46{check_expect}});

  // Hold the fail flag until cleared
  always_ff @(posedge clk) begin
    if (bist_req.clear)
      bist_fail <= 1'b0;
    else if (check_valid && mismatch)
      bist_fail <= 1'b1;
  end

endmodule
