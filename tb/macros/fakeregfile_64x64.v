// fakeregfile_64x64 behavioural model

module fakeregfile_64x64 (
  rdata_out,
  wdata_in,
  raddr_in,
  waddr_in,
  wmask_in,
  wen_in,
  ren_in,
  wclk,
  rclk
);

  output reg [63:0]  rdata_out;
  input      [63:0]  wdata_in;
  input      [5:0]   raddr_in;
  input      [5:0]   waddr_in;
  input      [63:0]  wmask_in;
  input              wen_in;
  input              ren_in;
  input              wclk;
  input              rclk;

  reg [63:0] mem [0:63];

  // Invert bit 0 of row 0 on reads when +macro_fault names this macro, so a BIST run sees a failing collar
  reg fault_on = 1'b0;

  initial
    fault_on = $test$plusargs("macro_fault=fakeregfile_64x64");

  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in] ^ {63'd0, fault_on && (raddr_in == 0)};
  end

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
