// Reference cache of one frame: four banks, their input registers and write steering.
module mci_cache (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         read,              // all four banks are read for a candidate
  input  logic [23:0]  read_address,      // bank b at [6b +: 6]
  input  logic         write,
  input  logic [1:0]   write_bank,
  input  logic [5:0]   write_address,
  input  logic [239:0] write_word,        // already registered in the fill port
  output logic [959:0] read_data          // bank b at [240b +: 240]
);

  for (genvar b = 0; b < 4; b++) begin : gen_bank
    logic       write_here;
    logic       access;
    logic       bank_ce;
    logic       bank_we;
    logic [5:0] bank_address;

    assign write_here = write && write_bank == b;
    assign access     = read || write_here;

    // MACRO INPUT REGISTERS
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_ce <= 1'b0;
        bank_we <= 1'b0;
      end else begin
        bank_ce <= access;
        bank_we <= write_here;
      end
    end

    always_ff @(posedge clk) begin
      if (access) begin
        bank_address <= write_here ? write_address : read_address[6*b +: 6];
      end
    end

    mci_sram bank (
      .clk         (clk),
      .test_enable (test_enable),
      .ce          (bank_ce),
      .we          (bank_we),
      .addr        (bank_address),
      .wd          (write_word),
      .rd          (read_data[240*b +: 240])
    );
  end

endmodule
