// Group valid pipe and the clock-gate enables of the datapath stages.
module mci_gating (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       issue,         // decision two cycles before the group's first read
  output logic       en_capture,
  output logic       en_a1,
  output logic       en_a2,
  output logic       en_d,
  output logic       en_s,
  output logic       en_c,
  output logic [1:0] cand_s,
  output logic [1:0] cand_c,
  output logic       en_i1,
  output logic       en_i2,
  output logic       en_i3,
  output logic       en_i4,
  output logic       out_write
);

  // Cycles counted from the group's first read. Candidate stages run four cycles, group stages one.
  localparam int CAPTURE = 0;
  localparam int A1      = 1;
  localparam int A2      = 2;
  localparam int D       = 3;
  localparam int S       = 4;
  localparam int C       = 5;
  localparam int I1      = C + 4;
  localparam int I2      = I1 + 1;
  localparam int I3      = I1 + 2;
  localparam int I4      = I1 + 3;
  localparam int OUT     = I4 + 1;

  // GROUP VALID PIPE
  // Bit j is set in cycle j - 1 of a group, counted from its first read.
  logic [OUT:0] age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age <= '0;
    end else begin
      age <= {age[OUT-1:0], issue};
    end
  end

  // STAGE ENABLES
  // Enables are loaded a cycle ahead from the pipe and leave flip-flops.
  function automatic logic during(input logic [OUT:0] pipe, input int stage);
    return pipe[stage] | pipe[stage + 1] | pipe[stage + 2] | pipe[stage + 3];
  endfunction

  function automatic logic [1:0] index(input logic [OUT:0] pipe, input int stage);
    return {pipe[stage + 2] | pipe[stage + 3], pipe[stage + 1] | pipe[stage + 3]};
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      en_capture <= 1'b0;
      en_a1      <= 1'b0;
      en_a2      <= 1'b0;
      en_d       <= 1'b0;
      en_s       <= 1'b0;
      en_c       <= 1'b0;
      cand_s     <= 2'd0;
      cand_c     <= 2'd0;
      en_i1      <= 1'b0;
      en_i2      <= 1'b0;
      en_i3      <= 1'b0;
      en_i4      <= 1'b0;
      out_write  <= 1'b0;
    end else begin
      en_capture <= during(age, CAPTURE);
      en_a1      <= during(age, A1);
      en_a2      <= during(age, A2);
      en_d       <= during(age, D);
      en_s       <= during(age, S);
      en_c       <= during(age, C);
      cand_s     <= index(age, S);
      cand_c     <= index(age, C);
      en_i1      <= age[I1];
      en_i2      <= age[I2];
      en_i3      <= age[I3];
      en_i4      <= age[I4];
      out_write  <= age[OUT];
    end
  end

endmodule
