// Configuration and status handshakes between the fabric and pixel domains.

module mci_config_sync (
  input  logic        test_enable,
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        commit,
  input  logic [82:0] shadow,
  output logic        pending,
  output logic        pixel_in_reset,
  output logic [15:0] status_pictures,
  output logic [23:0] status_errors,
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  output logic        cfg_have,
  output logic        cfg_offer,
  input  logic        cfg_take,
  output logic [82:0] cfg,
  input  logic [15:0] pix_pictures,
  input  logic [23:0] pix_errors
);

  localparam logic [82:0] CFG_RESET = {40'd0, 14'h3fff, 6'd32, 12'd2160, 4'd15, 7'd64};

  // Fabric side
  logic [82:0] held_fab;
  logic        request_fab;
  logic        waiting_fab;              // accepted commit not yet offered
  logic        running_fab;              // fabric domain out of reset
  logic        acknowledge_sync_fab;
  logic        pixel_running_fab;
  logic        pixel_have_fab;
  logic        fabric_seen_fab;          // pixel side sees the fabric running
  logic        refresh_fab;
  logic        offer_ready_fab;
  logic        status_request_fab;
  logic        status_primed_fab;
  logic        status_acknowledge_sync_fab;
  logic [15:0] status_pictures_fab;
  logic [23:0] status_errors_fab;

  // Pixel side
  logic [82:0] cfg_pix;
  logic        acknowledge_pix;
  logic        have_pix;
  logic        running_pix;              // pixel domain out of reset
  logic        request_sync_pix;
  logic        fabric_running_pix;
  logic        status_request_sync_pix;
  logic        status_acknowledge_pix;
  logic [39:0] snapshot_pix;

  // Gated clocks of the held words. Each gate's enable is its register's load condition,
  // synchronous reset included, so the registers hold the same values as on a free clock.
  logic        held_clk_fab;
  logic        status_clk_fab;
  logic        cfg_clk_pix;
  logic        snapshot_clk_pix;

  // SYNCHRONIZERS
  // None of them is reset, so each side keeps following the other through
  // its own reset and never sees a stale value when the reset ends.
  mci_sync u_request_sync_pix (
    .clk   (pix_clk),
    .rst_n (1'b1),
    .d     (request_fab),
    .q     (request_sync_pix)
  );

  mci_sync u_fabric_running_sync_pix (
    .clk   (pix_clk),
    .rst_n (1'b1),
    .d     (running_fab),
    .q     (fabric_running_pix)
  );

  mci_sync u_status_request_sync_pix (
    .clk   (pix_clk),
    .rst_n (1'b1),
    .d     (status_request_fab),
    .q     (status_request_sync_pix)
  );

  mci_sync u_acknowledge_sync_fab (
    .clk   (fab_clk),
    .rst_n (1'b1),
    .d     (acknowledge_pix),
    .q     (acknowledge_sync_fab)
  );

  mci_sync u_pixel_running_sync_fab (
    .clk   (fab_clk),
    .rst_n (1'b1),
    .d     (running_pix),
    .q     (pixel_running_fab)
  );

  mci_sync u_pixel_have_sync_fab (
    .clk   (fab_clk),
    .rst_n (1'b1),
    .d     (have_pix),
    .q     (pixel_have_fab)
  );

  mci_sync u_fabric_seen_sync_fab (
    .clk   (fab_clk),
    .rst_n (1'b1),
    .d     (fabric_running_pix),
    .q     (fabric_seen_fab)
  );

  mci_sync u_status_acknowledge_sync_fab (
    .clk   (fab_clk),
    .rst_n (1'b1),
    .d     (status_acknowledge_pix),
    .q     (status_acknowledge_sync_fab)
  );

  // CONFIGURATION, FABRIC SIDE
  always_ff @(posedge fab_clk) begin
    running_fab <= fab_rst_n;
  end

  // A pixel side without a copy gets the unchanged held copy again
  assign refresh_fab = !pixel_have_fab && !request_fab;
  assign offer_ready_fab = fabric_seen_fab && pixel_running_fab && request_fab == acknowledge_sync_fab;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      waiting_fab <= 1'b0;
      // Withdraw only once the pixel side has seen this reset, so that it
      // cannot be copying the held word while it changes. The pixel side then
      // follows the request down to 0 and the acknowledge returns within
      // about 20 ns, which relies on the 32 ns minimum reset to leave
      // PENDING clear when the reset ends.
      if (!fabric_seen_fab) begin
        request_fab <= 1'b0;
      end
    end else begin
      if (!pixel_running_fab) begin
        // Pixel in reset: its acknowledge is 0, so align to it
        request_fab <= 1'b0;
        waiting_fab <= waiting_fab || commit;
      end else if (offer_ready_fab && (commit || waiting_fab || refresh_fab)) begin
        request_fab <= !request_fab;
        waiting_fab <= 1'b0;
      end else if (commit) begin
        waiting_fab <= 1'b1;
      end
    end
  end

  // The held word loads the reset value under the same condition as the
  // request's withdrawal above, and a commit's shadow out of reset.
  mci_clock_gate u_held_gate (
    .clk         (fab_clk),
    .enable      (fab_rst_n ? commit : !fabric_seen_fab),
    .test_enable (test_enable),
    .gated_clk   (held_clk_fab)
  );

  always_ff @(posedge held_clk_fab) begin
    if (!fab_rst_n) begin
      held_fab <= CFG_RESET;
    end else begin
      held_fab <= shadow;
    end
  end

  assign pending = request_fab != acknowledge_sync_fab || waiting_fab || !pixel_have_fab || !pixel_running_fab;
  assign pixel_in_reset = !pixel_running_fab;

  // CONFIGURATION, PIXEL SIDE
  always_ff @(posedge pix_clk) begin
    running_pix <= pix_rst_n;
  end

  assign cfg_offer = fabric_running_pix && request_sync_pix != acknowledge_pix;

  always_ff @(posedge pix_clk) begin
    if (!pix_rst_n) begin
      acknowledge_pix <= 1'b0;
      have_pix <= 1'b0;
    end else if (!fabric_running_pix) begin
      // Fabric in reset: follow the request without copying
      acknowledge_pix <= request_sync_pix;
    end else if (cfg_take && cfg_offer) begin
      acknowledge_pix <= request_sync_pix;
      have_pix <= 1'b1;
    end
  end

  // The pixel copy loads in reset and when a taken offer copies the held word
  // (cfg_offer includes fabric_running_pix).
  mci_clock_gate u_cfg_gate (
    .clk         (pix_clk),
    .enable      (!pix_rst_n || (cfg_take && cfg_offer)),
    .test_enable (test_enable),
    .gated_clk   (cfg_clk_pix)
  );

  always_ff @(posedge cfg_clk_pix) begin
    if (!pix_rst_n) begin
      cfg_pix <= CFG_RESET;
    end else begin
      cfg_pix <= held_fab;
    end
  end

  assign cfg_have = have_pix;
  assign cfg = cfg_pix;

  // STATUS, PIXEL SIDE
  always_ff @(posedge pix_clk) begin
    status_acknowledge_pix <= status_request_sync_pix;
  end

  // The snapshot has no reset, and loads in the cycle in which the acknowledge toggles.
  mci_clock_gate u_snapshot_gate (
    .clk         (pix_clk),
    .enable      (status_request_sync_pix != status_acknowledge_pix),
    .test_enable (test_enable),
    .gated_clk   (snapshot_clk_pix)
  );

  always_ff @(posedge snapshot_clk_pix) begin
    snapshot_pix <= {pix_errors, pix_pictures};
  end

  // STATUS, FABRIC SIDE
  // The first round after a reset is not copied, because the snapshot may
  // not have been taken since power-up.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      status_request_fab <= 1'b0;
      status_primed_fab <= 1'b0;
    end else if (status_acknowledge_sync_fab == status_request_fab) begin
      status_request_fab <= !status_request_fab;
      status_primed_fab <= 1'b1;
    end
  end

  // The status copy loads in reset and on a primed round's acknowledge.
  mci_clock_gate u_status_gate (
    .clk         (fab_clk),
    .enable      (!fab_rst_n || (status_acknowledge_sync_fab == status_request_fab && status_primed_fab)),
    .test_enable (test_enable),
    .gated_clk   (status_clk_fab)
  );

  always_ff @(posedge status_clk_fab) begin
    if (!fab_rst_n) begin
      status_pictures_fab <= 16'd0;
      status_errors_fab <= 24'd0;
    end else begin
      status_pictures_fab <= snapshot_pix[15:0];
      status_errors_fab <= snapshot_pix[39:16];
    end
  end

  // The copy is masked in the same cycle as PIXEL_RESET is shown, since a copy cleared by the
  // synchronised state would load one fabric edge after the first read that shows PIXEL_RESET.
  // Snapshots arriving while it is shown were taken during the pixel reset.
  assign status_pictures = pixel_running_fab ? status_pictures_fab : 16'd0;
  assign status_errors = pixel_running_fab ? status_errors_fab : 24'd0;

endmodule
