// Core reset synchronizer

module bmu_reset_sync (
  input  logic clk,
  input  logic rst_core_n,
  input  logic test_mode,
  output logic rst_n
);

  logic clear_n;
  logic sync_stage1_n;
  logic sync_stage2_n;
  logic sync_out_n;

  // Block the raw reset in test mode
  assign clear_n = rst_core_n | test_mode;

  // These three flops clear asynchronously so that reset assertion needs no clock. They map
  // to DFFASRHQNx1 and are the only flops left out of the scan chains.
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      sync_stage1_n <= 1'b0;
      sync_stage2_n <= 1'b0;
      sync_out_n <= 1'b0;
    end else begin
      sync_stage1_n <= 1'b1;
      sync_stage2_n <= sync_stage1_n;
      sync_out_n <= sync_stage2_n;
    end
  end

  // Hold reset released in test mode
  assign rst_n = sync_out_n | test_mode;

endmodule
