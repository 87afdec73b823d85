// Cache bank of 64 words with its own clock gate.

module mci_sram (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [239:0] wd,
  output logic [239:0] rd
);

  logic         macro_clk;
  logic [255:0] read_word;

  mci_clock_gate u_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  // Bits 255:240 are tied low and left unread
  fakeram7_64x256 u_ram (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   ({16'b0, wd}),
    .rd_out  (read_word)
  );

  assign rd = read_word[239:0];

endmodule
