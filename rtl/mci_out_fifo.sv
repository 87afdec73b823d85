// Output buffer of eight beats whose last stage is the output register.

module mci_out_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_early_n,
  input  logic        test_enable,
  input  logic        write,
  input  logic [79:0] write_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [79:0] out_data,
  output logic [3:0]  free
);

  localparam int ENTRIES = 7;

  logic [ENTRIES-1:0][79:0] entry;
  logic [ENTRIES-1:0] entry_clk;
  logic [2:0]         head;              // oldest stored beat
  logic [2:0]         tail;              // next free entry
  logic [2:0]         count;             // stored beats, output register excluded
  logic               stored;
  logic               advance;           // output register can take a beat
  logic               pop_entry;
  logic               push_entry;
  logic               load_output;
  logic               output_clk;

  // CONTROL
  // out_ready comes straight from its pin, because a registered copy would
  // repeat or lose a beat. It reaches only the enables and the pointers.
  assign stored = count != 3'd0;
  assign advance = !out_valid || out_ready;
  assign pop_entry = advance && stored;
  assign push_entry = write && (stored || !advance);
  assign load_output = advance && (stored || write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 3'd0;
      tail <= 3'd0;
      count <= 3'd0;
    end else begin
      if (pop_entry) begin
        head <= head == 3'(ENTRIES - 1) ? 3'd0 : head + 3'd1;
      end
      if (push_entry) begin
        tail <= tail == 3'(ENTRIES - 1) ? 3'd0 : tail + 3'd1;
      end
      count <= count + 3'(push_entry) - 3'(pop_entry);
    end
  end

  // Free entries are counted in a register, so that the issue credit starts from a flip-flop.
  // A write takes an entry and a beat taken at the output returns one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= 4'd8;
    end else begin
      free <= free - 4'(write) + 4'(out_valid & out_ready);
    end
  end

  // STORAGE
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    mci_clock_gate u_gate (
      .clk         (clk),
      .enable      (push_entry && tail == 3'(i)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[i])
    );

    logic [79:0] word;

    always_ff @(posedge entry_clk[i]) begin
      word <= write_data;
    end

    assign entry[i] = word;
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_early_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= stored || write;
    end
  end

  mci_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load_output),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_data <= stored ? entry[head] : write_data;
  end

endmodule
