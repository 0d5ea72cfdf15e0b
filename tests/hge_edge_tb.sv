// ============================================================================
// hge_edge_tb.sv
// Directed testbench of stray beats and reset edges
// ============================================================================

`timescale 1ns/1ps

module hge_edge_tb;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk       = 1'b0;
  logic        rst_n     = 1'b0;
  logic        cfg_clk   = 1'b0;
  logic        cfg_rst_n = 1'b0;

  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic [63:0] smp_data  = '0;

  logic        ftr_valid;
  logic        ftr_ready = 1'b1;
  logic [63:0] ftr_data;
  logic [15:0] ftr_id;
  logic [2:0]  ftr_group;

  logic        axi_arvalid;
  logic        axi_arready = 1'b1;
  logic [31:0] axi_araddr;
  logic [4:0]  axi_arid;
  logic [7:0]  axi_arlen;
  logic [2:0]  axi_arsize;
  logic [1:0]  axi_arburst;
  logic        axi_rvalid  = 1'b0;
  logic        axi_rready;
  logic [63:0] axi_rdata   = '0;
  logic [4:0]  axi_rid     = '0;
  logic [1:0]  axi_rresp   = '0;
  logic        axi_rlast   = 1'b0;

  logic        cfg_req   = 1'b0;
  logic        cfg_we    = 1'b0;
  logic [11:0] cfg_addr  = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  logic        scan_en   = 1'b0;
  logic [16:0] scan_in   = '0;
  logic [16:0] scan_out;

  // ==========================================================================
  // Design
  // ==========================================================================

  hge_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .smp_valid   (smp_valid),
    .smp_ready   (smp_ready),
    .smp_data    (smp_data),
    .ftr_valid   (ftr_valid),
    .ftr_ready   (ftr_ready),
    .ftr_data    (ftr_data),
    .ftr_id      (ftr_id),
    .ftr_group   (ftr_group),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arid    (axi_arid),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rid     (axi_rid),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Run settings and clocks
  // ==========================================================================

  localparam logic [11:0] ADDRESS_CTRL          = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS        = 12'h004;
  localparam logic [11:0] ADDRESS_BATCH_TIMEOUT = 12'h008;

  // Binner cycles from the timeout to the sort read, and beats per sample
  localparam int BINNER_SHARE = 4;
  localparam int BEATS        = 8;

  string test_name     = "stray_waiting";
  int    stray_bit     = 1;
  real   period_ns     = 0.889;
  real   cfg_period_ns = 4.0;
  real   watchdog_ns   = 200000.0;
  int    error_count   = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("stray_bit=%d", stray_bit));
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  initial begin
    real high_ns;
    real low_ns;
    #0;
    high_ns = real'(int'(period_ns * 500.0)) / 1000.0;
    low_ns  = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // Off phase, as in the main testbench
  initial begin
    #(0.137);
    forever begin
      #(cfg_period_ns / 2.0) cfg_clk = 1'b1;
      #(cfg_period_ns / 2.0) cfg_clk = 1'b0;
    end
  end

  function automatic void check_fail(input string message);
    error_count++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL (%0d errors in test %s)", error_count, test_name);
      $error("testbench checks failed");
    end
    $finish;
  endtask

  initial begin
    #(watchdog_ns);
    check_fail($sformatf("watchdog expired in test %s", test_name));
    finish_run();
  end

  // ==========================================================================
  // Port monitors
  // ==========================================================================

  longint      cycle        = 0;
  longint      accept_cycle = -1;
  int          stray_count  = 0;
  int          beat_count   = 0;
  longint      first_beat   = -1;
  logic [15:0] sample_id    = '0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (smp_valid && smp_ready)
        accept_cycle = cycle;
      if (axi_rvalid && axi_rready)
        stray_count = stray_count + 1;

      // Every level stays disabled, so no read may leave
      if (axi_arvalid === 1'b1)
        check_fail("AR request with every level disabled");

      if (ftr_valid === 1'b1 && ftr_ready) begin
        if (beat_count == 0)
          first_beat = cycle;
        if (ftr_id !== sample_id || ftr_group !== 3'(beat_count % BEATS) || ftr_data !== 64'h0)
          check_fail($sformatf("beat %0d: id %h group %0d data %h, expected id %h group %0d data 0",
                               beat_count, ftr_id, ftr_group, ftr_data, sample_id, beat_count % BEATS));
        beat_count = beat_count + 1;
      end
    end
  end

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic core_reset_pulse();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (32) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
  endtask

  // Four-phase register access
  task automatic cfg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(negedge cfg_clk);
    cfg_req   = 1'b1;
    cfg_we    = write;
    cfg_addr  = address;
    cfg_wdata = data;
    waited    = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 600);
    if (cfg_ack !== 1'b1)
      check_fail($sformatf("no cfg_ack for address %h", address));
    read_data = cfg_rdata;
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    waited  = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < 600);
    if (cfg_ack !== 1'b0)
      check_fail("cfg_ack does not fall after cfg_req fell");
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1, address, data, unused);
  endtask

  task automatic status_expect(input logic [31:0] expected);
    logic [31:0] data;
    cfg_access(0, ADDRESS_STATUS, 32'h0, data);
    if (data !== expected)
      check_fail($sformatf("STATUS reads %h, expected %h", data, expected));
  endtask

  // Enable with the given batch timeout and offer one sample
  task automatic lone_sample(input int timeout, input logic [15:0] id);
    reg_write(ADDRESS_BATCH_TIMEOUT, 32'(timeout));
    reg_write(ADDRESS_CTRL, 32'h1);
    sample_id    = id;
    accept_cycle = -1;
    beat_count   = 0;
    first_beat   = -1;
    @(negedge clk);
    smp_valid = 1'b1;
    smp_data  = {id, 16'h0123, 16'h4567, 16'h89ab};
    while (accept_cycle < 0)
      @(negedge clk);
    smp_valid = 1'b0;
  endtask

  // One R beat whose ID is not outstanding
  task automatic stray_beat(input logic [4:0] id);
    int count;
    count = stray_count;
    @(negedge clk);
    axi_rvalid = 1'b1;
    axi_rid    = id;
    axi_rdata  = 64'h5a5a_a5a5_0f0f_f0f0;
    axi_rresp  = 2'b00;
    axi_rlast  = 1'b1;
    while (stray_count == count)
      @(negedge clk);
    axi_rvalid = 1'b0;
  endtask

  // ==========================================================================
  // Test: stray beat while a sample waits in the binner
  // ==========================================================================

  // With the lanes idle and STATUS.IDLE already 0, no busy or wake term
  // opens the register unit's clock for the stray beat's event.
  task automatic test_stray_waiting();
    logic [31:0] flag;
    flag = 32'(1) << stray_bit;

    lone_sample(3000, 16'h0a11);
    clk_cycles(64);
    status_expect(32'h0);
    clk_cycles(64);
    stray_beat(5'h15);
    clk_cycles(16);
    status_expect(flag);
    status_expect(flag);
    reg_write(ADDRESS_STATUS, flag);
    status_expect(32'h0);
    if (beat_count != 0)
      check_fail("the waiting sample left before its batch timed out");

    // Disabling closes the batch and the sample leaves with zero features
    reg_write(ADDRESS_CTRL, 32'h0);
    clk_cycles(200);
    if (beat_count != BEATS)
      check_fail($sformatf("%0d beats of the waiting sample, expected %0d", beat_count, BEATS));
    status_expect(32'h1);
  endtask

  // ==========================================================================
  // Test: core reset at each edge around a lone sample's sort read
  // ==========================================================================

  // The sample is lost, and no beat may leave after the reset
  task automatic test_reset_sort_read();
    longint sort_read;

    // Undisturbed lone sample first
    lone_sample(20, 16'h0b00);
    clk_cycles(200);
    if (beat_count != BEATS)
      check_fail($sformatf("%0d beats of the lone sample, expected %0d", beat_count, BEATS));
    else
      $display("lone sample: first beat %0d cycles after its sort read",
               first_beat - (accept_cycle + 20 + BINNER_SHARE));

    for (int offset = -8; offset <= 2; offset++) begin
      lone_sample(20, 16'h0b10 + 16'(offset + 8));
      sort_read = accept_cycle + 20 + BINNER_SHARE;
      while (cycle < sort_read + offset)
        @(posedge clk);
      core_reset_pulse();
      beat_count = 0;
      for (int n = 0; n < 96; n++) begin
        @(posedge clk);
        if (ftr_valid !== 1'b0) begin
          check_fail($sformatf("ftr_valid after a core reset falling %0d cycles from a sort read", offset));
          break;
        end
      end
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    #1;
    $display("test %s stray bit %0d clk period %0.3f ns", test_name, stray_bit, period_ns);
    repeat (32) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (16) @(negedge clk);

    if (test_name == "stray_waiting")
      test_stray_waiting();
    else if (test_name == "reset_sort_read")
      test_reset_sort_read();
    else
      check_fail($sformatf("unknown test %s", test_name));
    finish_run();
  end

endmodule
