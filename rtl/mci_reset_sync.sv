// Reset synchronizer for one clock domain.

module mci_reset_sync (
  input  logic clk,
  input  logic scan_mode,
  input  logic rst_pin_n,
  output logic rst_early_n,
  output logic rst_n
);

  logic stage1;
  logic stage2;
  logic stage3;

  always_ff @(posedge clk) begin
    stage1 <= rst_pin_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // Scan mode hands the pin straight to the domain
  assign rst_early_n = scan_mode ? rst_pin_n : stage2;
  assign rst_n = scan_mode ? rst_pin_n : stage3;

endmodule
