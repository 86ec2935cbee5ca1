// fakeram7_256x32 behavioural model

module fakeram7_256x32 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [31:0]  rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [31:0]  wd_in;
  input              clk;
  input              ce_in;

  reg [31:0] mem [0:255];

  // Invert bit 0 of row 0 on reads when +macro_fault names this macro, so a BIST run sees a failing collar
  reg fault_on = 1'b0;

  initial
    fault_on = $test$plusargs("macro_fault=fakeram7_256x32");

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      else
        rd_out <= mem[addr_in] ^ {31'd0, fault_on && (addr_in == 0)};
    end
  end

endmodule
