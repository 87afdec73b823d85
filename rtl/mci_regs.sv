// AHB-Lite slave and register file of the fabric domain.

module mci_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        commit,
  output logic [82:0] shadow,
  input  logic        pending,
  input  logic        pixel_in_reset,
  input  logic [15:0] status_pictures,
  input  logic [23:0] status_errors
);

  // Word addresses
  localparam logic [9:0] ID_WORD        = 10'h000;
  localparam logic [9:0] COMMIT_WORD    = 10'h001;
  localparam logic [9:0] STATUS_WORD    = 10'h002;
  localparam logic [9:0] ERRORS_WORD    = 10'h003;
  localparam logic [9:0] GEOMETRY_WORD  = 10'h004;
  localparam logic [9:0] PHASE_WORD     = 10'h005;
  localparam logic [9:0] THRESHOLD_WORD = 10'h006;
  localparam logic [9:0] PENALTY0_WORD  = 10'h008;
  localparam logic [9:0] PENALTY1_WORD  = 10'h009;
  localparam logic [9:0] PENALTY2_WORD  = 10'h00a;
  localparam logic [9:0] PENALTY3_WORD  = 10'h00b;

  localparam logic [31:0] ID_VALUE = 32'h4d43_4901;

  logic        transfer;                 // selected transfer in its address phase
  logic        bad_access;
  logic        commit_refused;
  logic        phase_read;
  logic        phase_write;
  logic [9:0]  phase_word;
  logic        landing;                  // registered write data lands this cycle
  logic [9:0]  landing_word;
  logic [31:0] landing_data;
  logic [31:0] read_value;
  logic        write_clk;                // landing word and data
  logic        config_clk;               // configuration registers
  logic        read_clk;                 // read data

  logic [6:0]  stripes;
  logic [3:0]  groups;
  logic [11:0] rows;
  logic [5:0]  phase;
  logic [13:0] threshold;
  logic [3:0][9:0] penalty;
  logic [6:0]  stripes_next;
  logic [3:0]  groups_next;
  logic [11:0] rows_next;
  logic [5:0]  phase_next;
  logic [13:0] threshold_next;
  logic [3:0][9:0] penalty_next;

  // ADDRESS PHASE
  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign bad_access = ahb_hsize != 3'd2 || ahb_haddr[1:0] != 2'b00;

  // A commit is refused while one is pending or still on its way to the
  // handshake, which covers the two cycles before PENDING rises.
  assign commit_refused = ahb_hwrite && ahb_haddr[11:2] == COMMIT_WORD
                          && (pending || commit || (phase_write && phase_word == COMMIT_WORD));

  // RESPONSE
  // These two flops have no reset, so that they answer transfers with ERROR
  // while the rest of the domain is held in reset.
  always_ff @(posedge clk) begin
    if (!ahb_hreadyout) begin
      ahb_hreadyout <= 1'b1;
    end else if (transfer && (!rst_n || bad_access || commit_refused)) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b1;
    end else if (transfer && !ahb_hwrite) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b0;
    end else begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end
  end

  // DATA PHASE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_read <= 1'b0;
      phase_write <= 1'b0;
    end else if (ahb_hreadyout) begin
      phase_read <= transfer && !ahb_hwrite && !bad_access;
      phase_write <= transfer && ahb_hwrite && !bad_access && !commit_refused;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer && ahb_hreadyout) begin
      phase_word <= ahb_haddr[11:2];
    end
  end

  // WRITE LANDING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landing <= 1'b0;
      commit <= 1'b0;
    end else begin
      landing <= phase_write;
      commit <= phase_write && phase_word == COMMIT_WORD;
    end
  end

  // The landing registers have no reset, and load only in a write's data phase.
  mci_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (phase_write),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    landing_word <= phase_word;
    landing_data <= ahb_hwdata;
  end

  // REGISTER FILE
  // Reads see the next state, which returns a write landing in the same cycle.
  always_comb begin
    stripes_next = stripes;
    groups_next = groups;
    rows_next = rows;
    phase_next = phase;
    threshold_next = threshold;
    penalty_next = penalty;
    if (landing) begin
      case (landing_word)
        GEOMETRY_WORD: begin
          stripes_next = landing_data[6:0];
          groups_next = landing_data[11:8];
          rows_next = landing_data[27:16];
        end
        PHASE_WORD: phase_next = landing_data[5:0];
        THRESHOLD_WORD: threshold_next = landing_data[13:0];
        PENALTY0_WORD: penalty_next[0] = landing_data[9:0];
        PENALTY1_WORD: penalty_next[1] = landing_data[9:0];
        PENALTY2_WORD: penalty_next[2] = landing_data[9:0];
        PENALTY3_WORD: penalty_next[3] = landing_data[9:0];
        default: ;
      endcase
    end
  end

  // The configuration registers change only when a write lands or in reset, so their clock runs
  // only then. The reset term keeps every synchronous reset value loading while the reset is held.
  mci_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (!rst_n || landing),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      stripes <= 7'd64;
      groups <= 4'd15;
      rows <= 12'd2160;
      phase <= 6'd32;
      threshold <= 14'h3fff;
      penalty <= 40'd0;
    end else begin
      stripes <= stripes_next;
      groups <= groups_next;
      rows <= rows_next;
      phase <= phase_next;
      threshold <= threshold_next;
      penalty <= penalty_next;
    end
  end

  assign shadow = {penalty[3], penalty[2], penalty[1], penalty[0], threshold, phase, rows, groups, stripes};

  // READ DATA
  always_comb begin
    read_value = 32'd0;
    case (phase_word)
      ID_WORD: read_value = ID_VALUE;
      STATUS_WORD: read_value = {status_pictures, 14'd0, pixel_in_reset, pending || commit};
      ERRORS_WORD: read_value = {8'd0, status_errors};
      GEOMETRY_WORD: read_value = {4'd0, rows_next, 4'd0, groups_next, 1'b0, stripes_next};
      PHASE_WORD: read_value = {26'd0, phase_next};
      THRESHOLD_WORD: read_value = {18'd0, threshold_next};
      PENALTY0_WORD: read_value = {22'd0, penalty_next[0]};
      PENALTY1_WORD: read_value = {22'd0, penalty_next[1]};
      PENALTY2_WORD: read_value = {22'd0, penalty_next[2]};
      PENALTY3_WORD: read_value = {22'd0, penalty_next[3]};
      default: ;
    endcase
  end

  // Read data loads in a read's data phase or in reset.
  mci_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (!rst_n || (phase_read && !ahb_hreadyout)),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      ahb_hrdata <= 32'd0;
    end else begin
      ahb_hrdata <= read_value;
    end
  end

endmodule
