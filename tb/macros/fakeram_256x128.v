// fakeram_256x128 behavioural model

module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] mem [0:255];

  // Invert bit 0 of row 0 on reads when +macro_fault names this macro, so a BIST run sees a failing collar.
  // +macro_fault_at makes only the instance whose path contains its text faulty (g_bank[3].u_half_hi).
  reg    fault_on = 1'b0;
  string fault_at;
  string path;

  initial begin
    fault_on = $test$plusargs("macro_fault=fakeram_256x128");
    if ($value$plusargs("macro_fault_at=%s", fault_at)) begin
      path = $sformatf("%m");
      for (int i = 0; i + fault_at.len() <= path.len(); i++)
        if (path.substr(i, i + fault_at.len() - 1) == fault_at)
          fault_on = 1'b1;
      if (fault_on)
        $display("macro fault: %s faulty", path);
    end
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      else
        rd_out <= mem[addr_in] ^ {127'd0, fault_on && (addr_in == 0)};
    end
  end

endmodule
