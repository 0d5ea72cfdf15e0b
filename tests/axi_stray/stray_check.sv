// ============================================================================
// stray_check.sv
// AXI read unit against issued reads, formal harness
// ============================================================================

module stray_check (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [1:0]      offer_valid,
  input  logic [1:0][3:0] offer_tag,
  input  logic            axi_arready,
  input  logic            axi_rvalid,
  input  logic [4:0]      axi_rid,
  input  logic [1:0]      axi_rresp
);

  // ==========================================================================
  // Resets and request clock enable, as in the top level
  // ==========================================================================

  logic port_reset;
  logic reset;

  hge_reset u_reset (
    .clk        (clk),
    .reset_n    (rst_n),
    .port_reset (port_reset),
    .reset      (reset)
  );

  logic request_wake;
  logic request_clock_on;

  always_ff @(posedge clk) begin
    request_clock_on <= port_reset | request_wake;
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  // Each lane's AR register and outstanding bits follow the refill unit. A
  // lane offers a tag only while no read with it is outstanding, because a
  // fill slot is granted again only after all eight of its beats were taken.
  logic [1:0]            ar_valid;
  logic [1:0]            ar_ready;
  logic [1:0][3:0]       ar_tag;
  logic [1:0][15:0]      read_outstanding;
  logic [1:0]            r_valid;
  logic [3:0]            r_tag;
  logic [63:0]           r_data;
  logic                  r_error;

  for (genvar l = 0; l < 2; l++) begin : lane
    logic load;

    assign load = offer_valid[l] & (~ar_valid[l] | ar_ready[l]);

    always_comb begin
      if (load && !reset) begin
        assume (!read_outstanding[l][offer_tag[l]]);
        assume (!(ar_valid[l] && (ar_tag[l] == offer_tag[l])));
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        ar_valid[l] <= 1'b0;
      end else if (~ar_valid[l] | ar_ready[l]) begin
        ar_valid[l] <= offer_valid[l];
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        ar_tag[l] <= offer_tag[l];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        read_outstanding[l] <= '0;
      end else begin
        if (ar_valid[l] & ar_ready[l]) begin
          read_outstanding[l][ar_tag[l]] <= 1'b1;
        end
        if (r_valid[l]) begin
          read_outstanding[l][r_tag] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Unit under check
  // ==========================================================================

  // The request clock runs on every edge here. Its gate is closed only in
  // cycles in which no request register would change.
  logic                  axi_arvalid;
  logic [31:0]           axi_araddr;
  logic [4:0]            axi_arid;
  logic [7:0]            axi_arlen;
  logic [2:0]            axi_arsize;
  logic [1:0]            axi_arburst;
  logic                  axi_rready;
  logic                  error_event;
`ifdef STRAY_EVENT
  logic                  stray_event;
`endif
  logic                  response_active;
  logic                  empty;

  hge_axi_read u_axi_read (
    .clk              (clk),
    .request_clk      (clk),
    .reset            (reset),
    .port_reset       (port_reset),
    .request_clock_on (request_clock_on),
    .ar_valid         (ar_valid),
    .ar_ready         (ar_ready),
    .ar_addr          ('0),
    .ar_tag           (ar_tag),
    .read_outstanding (read_outstanding),
    .r_valid          (r_valid),
    .r_tag            (r_tag),
    .r_data           (r_data),
    .r_error          (r_error),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_arid         (axi_arid),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        ('0),
    .axi_rid          (axi_rid),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (1'b1),
    .error_event      (error_event),
`ifdef STRAY_EVENT
    .stray_event      (stray_event),
`endif
    .request_wake     (request_wake),
    .response_active  (response_active),
    .empty            (empty)
  );

  // ==========================================================================
  // Reads issued on the port
  // ==========================================================================

  // A read is issued at its AR handshake and answered by the first beat
  // with its ID at a later edge. A beat at the edge of its own read's
  // handshake answers nothing.
  logic [31:0] issued;
  logic        taken;
  logic        beat;
  logic [4:0]  beat_id;
  logic        beat_error;
  logic        beat_answers;
  logic        error_expected;
`ifdef STRAY_EVENT
  logic        stray_expected;
`endif

  assign taken = axi_rvalid & axi_rready;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      issued <= '0;
      beat   <= 1'b0;
    end else begin
      if (taken && issued[axi_rid]) begin
        issued[axi_rid] <= 1'b0;
      end
      if (axi_arvalid && axi_arready) begin
        issued[axi_arid] <= 1'b1;
      end
      beat <= taken;
    end
    if (taken) begin
      beat_id      <= axi_rid;
      beat_error   <= axi_rresp[1];
      beat_answers <= issued[axi_rid];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      error_expected <= 1'b0;
    end else begin
      error_expected <= beat & (~beat_answers | beat_error);
    end
  end

`ifdef STRAY_EVENT
  always_ff @(posedge clk) begin
    if (reset) begin
      stray_expected <= 1'b0;
    end else begin
      stray_expected <= beat & ~beat_answers;
    end
  end
`endif

  // ==========================================================================
  // Properties
  // ==========================================================================

  // Checked once the first reset has ended
  logic started;

  initial started = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      started <= 1'b1;
    end
  end

  // A beat is data exactly when it answers a read issued before it
  always_comb begin
    if (started && !reset) begin
      assert (r_valid[0] == (beat & beat_answers & (beat_id[4] == 1'b0)));
      assert (r_valid[1] == (beat & beat_answers & (beat_id[4] == 1'b1)));
      assert (!beat || (r_tag == beat_id[3:0]));
      assert (error_event == error_expected);
`ifdef STRAY_EVENT
      assert (stray_event == stray_expected);
`endif
      assert (request_clock_on || port_reset || (!axi_arvalid && !u_axi_read.skid_valid && (ar_ready == '0)));
    end
  end

  // ==========================================================================
  // Cases reached
  // ==========================================================================

  // Where the beat's ID stood at the edge that took it
  logic       at_handshake;
  logic       in_register;
  logic       in_skid;
  logic       entering;
  logic       next_edge;
  logic       handshake_before;
  logic [4:0] handshake_id;

  always_ff @(posedge clk) begin
    handshake_before <= axi_arvalid & axi_arready;
    handshake_id     <= axi_arid;
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      at_handshake <= axi_arvalid & axi_arready & (axi_arid == axi_rid);
      in_register  <= axi_arvalid & ~axi_arready & (axi_arid == axi_rid);
      in_skid      <= u_axi_read.skid_valid & (u_axi_read.skid_id == axi_rid);
      entering     <= |(ar_valid & ar_ready) & (u_axi_read.accept_id == axi_rid);
      next_edge    <= handshake_before & (handshake_id == axi_rid);
    end
  end

  for (genvar l = 0; l < 2; l++) begin : lane_case
    for (genvar s = 0; s < 2; s++) begin : slot_case
      logic here;

      assign here = started & ~reset & beat & (beat_id[4] == l) & (beat_id[3] == s);

      always_comb begin
        cover (here && r_valid[l]);
        cover (here && at_handshake);
        cover (here && in_register);
        cover (here && in_skid);
        cover (here && entering);
        cover (here && next_edge && r_valid[l]);
      end
    end
  end

endmodule
