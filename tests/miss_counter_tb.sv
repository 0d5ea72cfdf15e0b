// ============================================================================
// miss_counter_tb.sv
// Unit testbench of the per-level miss counters
// ============================================================================

`timescale 1ns/1ps

module miss_counter_tb;

  import hge_pkg::*;

  localparam real         PERIOD_NS       = 0.8;
  localparam int          MISS_LATENCIES  = 5;
  localparam int          WRITE_LATENCIES = 3;
  localparam int          CANDIDATES      = MISS_LATENCIES * WRITE_LATENCIES;
  localparam int          HISTORY         = 16;
  localparam int          SETTLE_CYCLES   = 8;
  localparam int          RESET_CYCLES    = 8;
  localparam int          RANDOM_CYCLES   = 20000;
  localparam int          WATCHDOG_CYCLES = 100000;
  localparam int          TRACE_DEPTH     = 24;
  localparam logic [11:0] COUNTER_ADDRESS = 12'h10C;

  // ==========================================================================
  // Unit under test
  // ==========================================================================

  logic                    clk               = 1'b0;
  logic                    reset             = 1'b1;
  logic                    access_valid      = 1'b0;
  logic                    access_write      = 1'b0;
  logic [11:0]             access_address    = '0;
  logic [31:0]             access_write_data = '0;
  logic [LANES-1:0]        miss_valid        = '0;
  logic [LANES-1:0][2:0]   miss_step         = '0;

  wire  [31:0]             read_data;
  wire                     enable;
  wire  [15:0]             batch_timeout;
  wire                     invalidate;
  wire  [LEVELS-1:0][10:0] level_res;
  wire  [LEVELS-1:0][31:0] level_base;
  wire  [LEVELS-1:0]       level_enable;
  wire  [LEVELS-1:0]       level_direct;
  wire                     wake;

  hge_regs dut (
    .clk               (clk),
    .reset             (reset),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .read_data         (read_data),
    .miss_valid        (miss_valid),
    .miss_step         (miss_step),
    .error_event       (1'b0),
    .units_idle        (1'b1),
    .enable            (enable),
    .batch_timeout     (batch_timeout),
    .invalidate        (invalidate),
    .level_res         (level_res),
    .level_base        (level_base),
    .level_enable      (level_enable),
    .level_direct      (level_direct),
    .wake              (wake)
  );

  // ==========================================================================
  // Clock and watchdog
  // ==========================================================================

  // The clock stops at the end, so that the run ends on its own with the
  // result as its last line
  bit running  = 1'b1;
  bit finished = 1'b0;
  int cycle    = 0;

  always begin
    #(PERIOD_NS / 2.0) clk = ~clk;
    if (!running) begin
      wait (running);
    end
  end

  always @(posedge clk) begin
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog expired after %0d cycles in case %s", WATCHDOG_CYCLES, case_name));
    end
  end

  // ==========================================================================
  // Reference counters
  // ==========================================================================

  // The unit's own latencies from a miss or a write to the counter are not
  // specified, so every pair up to 4 and 2 cycles is modeled, and each read
  // drops the pairs that it contradicts. The calibration leaves exactly one.
  logic [31:0]       model_count       [CANDIDATES][LEVELS];
  bit                candidate_alive   [CANDIDATES];

  logic [LEVELS-1:0] miss_history        [HISTORY];
  bit                write_history       [HISTORY];
  int                write_level_history [HISTORY];
  logic [31:0]       write_data_history  [HISTORY];
  longint            edge_number = 0;
  longint            first_edge  = 0;

  function automatic int miss_latency(int candidate);
    return candidate % MISS_LATENCIES;
  endfunction

  function automatic int write_latency(int candidate);
    return candidate / MISS_LATENCIES;
  endfunction

  function automatic int alive_count();
    int count = 0;
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      count += int'(candidate_alive[candidate]);
    end
    return count;
  endfunction

  function automatic int first_alive();
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      if (candidate_alive[candidate]) begin
        return candidate;
      end
    end
    return 0;
  endfunction

  function automatic bit is_counter(logic [11:0] address);
    return (address[11:8] == 4'h1) && (address[3:2] == 2'b11);
  endfunction

  function automatic logic [LEVELS-1:0] presented_misses();
    logic [LEVELS-1:0] levels = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (miss_valid[lane]) begin
        levels[lane + LANES * int'(miss_step[lane])] = 1'b1;
      end
    end
    return levels;
  endfunction

  // A write and an increment that reach a counter at one edge keep the
  // written value
  function automatic void record_edge();
    int slot;

    edge_number++;
    slot = int'(edge_number % HISTORY);

    if (reset) begin
      first_edge = edge_number + 1;
      for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
        for (int level = 0; level < LEVELS; level++) begin
          model_count[candidate][level] = '0;
        end
      end
      return;
    end

    miss_history[slot]        = presented_misses();
    write_history[slot]       = access_valid && access_write && is_counter(access_address);
    write_level_history[slot] = int'(access_address[7:4]);
    write_data_history[slot]  = access_write_data;

    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      longint miss_edge  = edge_number - miss_latency(candidate);
      longint write_edge = edge_number - write_latency(candidate);
      int     miss_slot  = int'((miss_edge >= first_edge) ? miss_edge % HISTORY : 0);
      int     write_slot = int'((write_edge >= first_edge) ? write_edge % HISTORY : 0);

      for (int level = 0; level < LEVELS; level++) begin
        if ((write_edge >= first_edge) && write_history[write_slot] && (write_level_history[write_slot] == level)) begin
          model_count[candidate][level] = write_data_history[write_slot];
        end else if ((miss_edge >= first_edge) && miss_history[miss_slot][level]) begin
          model_count[candidate][level] = model_count[candidate][level] + 32'd1;
        end
      end
    end
  endfunction

  // ==========================================================================
  // Trace and result
  // ==========================================================================

  string case_name = "reset";
  string trace_line [TRACE_DEPTH];
  string cycle_note = "";
  int    reads_checked  = 0;
  int    misses_offered = 0;
  int    writes_offered = 0;
  int    resets_applied = 0;

  function automatic void print_trace();
    $display("miss_counter_tb: last %0d cycles, oldest first", TRACE_DEPTH);
    for (int index = 1; index <= TRACE_DEPTH; index++) begin
      string line = trace_line[(edge_number + index) % TRACE_DEPTH];
      if (line != "") begin
        $display("  %s", line);
      end
    end
  endfunction

  function automatic void fail(string reason);
    if (finished) begin
      return;
    end
    finished = 1'b1;
    running  = 1'b0;
    print_trace();
    $error("%s", reason);
    $display("BENCH FAIL %s", reason);
  endfunction

  function automatic void note_cycle();
    string line;
    line = $sformatf("cycle %0d case %s:", edge_number, case_name);
    if (reset) begin
      line = {line, " reset"};
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (miss_valid[lane]) begin
        line = {line, $sformatf(" miss L%0d", lane + LANES * int'(miss_step[lane]))};
      end
    end
    if (access_valid && access_write) begin
      line = {line, $sformatf(" write 0x%03h = %08h", access_address, access_write_data)};
    end
    line = {line, cycle_note};
    trace_line[edge_number % TRACE_DEPTH] = line;
    cycle_note = "";
  endfunction

  // ==========================================================================
  // Read check
  // ==========================================================================

  bit          literal_valid = 1'b0;
  logic [31:0] literal_value;

  function automatic void check_read();
    int          level;
    logic [31:0] value;
    int          alive_before;
    int          last_dropped;

    if (finished || reset || !access_valid || access_write || !is_counter(access_address)) begin
      literal_valid = 1'b0;
      return;
    end

    level = int'(access_address[7:4]);
    value = read_data;
    reads_checked++;
    cycle_note = $sformatf(" read L%0d = %08h", level, value);

    if ($isunknown(value)) begin
      fail($sformatf("case %s: LEVEL_MISSES[%0d] reads %h", case_name, level, value));
      return;
    end

    alive_before = alive_count();
    last_dropped = -1;
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      if (candidate_alive[candidate] && (model_count[candidate][level] !== value)) begin
        candidate_alive[candidate] = 1'b0;
        last_dropped               = candidate;
      end
    end

    if (alive_count() == 0) begin
      note_cycle();
      if (alive_before == 1) begin
        fail($sformatf("case %s cycle %0d: LEVEL_MISSES[%0d] reads %08h, reference %08h (miss latency %0d, write latency %0d)",
                       case_name, edge_number, level, value, model_count[last_dropped][level],
                       miss_latency(last_dropped), write_latency(last_dropped)));
      end else begin
        fail($sformatf("case %s cycle %0d: LEVEL_MISSES[%0d] reads %08h, which no miss latency up to %0d and write latency up to %0d explains",
                       case_name, edge_number, level, value, MISS_LATENCIES - 1, WRITE_LATENCIES - 1));
      end
      return;
    end

    if (literal_valid && (value !== literal_value)) begin
      note_cycle();
      fail($sformatf("case %s cycle %0d: LEVEL_MISSES[%0d] reads %08h, expected %08h", case_name, edge_number, level, value, literal_value));
    end
    literal_valid = 1'b0;
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int pinned_miss  = -1;
  int pinned_write = -1;

  // Inputs are driven 0.1 ns after an edge and recorded 0.05 ns after the
  // next. Read data are sampled 0.1 ns before that edge, where the register
  // bridge samples them.
  always @(negedge clk) begin
    #(PERIOD_NS / 2.0 - 0.1);
    check_read();
  end

  always @(posedge clk) begin
    #0.05;
    note_cycle();
    record_edge();
  end

  task automatic end_cycle();
    @(posedge clk);
    #0.1;
    access_valid = 1'b0;
    miss_valid   = '0;
  endtask

  function automatic void drive_miss(int level);
    int lane = level % LANES;
    if (miss_valid[lane]) begin
      fail($sformatf("case %s drives two misses on lane %0d", case_name, lane));
    end
    miss_valid[lane] = 1'b1;
    miss_step[lane]  = 3'(level / LANES);
    misses_offered++;
  endfunction

  function automatic logic [11:0] counter_address(int level);
    return COUNTER_ADDRESS + 12'(16 * level) + 12'($urandom_range(0, 3));
  endfunction

  function automatic void drive_read(int level);
    access_valid      = 1'b1;
    access_write      = 1'b0;
    access_address    = counter_address(level);
    access_write_data = $urandom();
  endfunction

  function automatic void drive_write(int level, logic [31:0] data);
    access_valid      = 1'b1;
    access_write      = 1'b1;
    access_address    = counter_address(level);
    access_write_data = data;
    writes_offered++;
  endfunction

  task automatic idle_cycles(int count);
    repeat (count) begin
      end_cycle();
    end
  endtask

  task automatic read_cycles(int level, int count);
    repeat (count) begin
      drive_read(level);
      end_cycle();
    end
  endtask

  task automatic write_counter(int level, logic [31:0] data);
    drive_write(level, data);
    end_cycle();
  endtask

  task automatic expect_counter(int level, logic [31:0] expected);
    drive_read(level);
    literal_valid = 1'b1;
    literal_value = expected;
    end_cycle();
  endtask

  task automatic apply_reset(int cycles);
    reset = 1'b1;
    idle_cycles(cycles);
    reset = 1'b0;
    resets_applied++;
  endtask

  function automatic logic [31:0] wrap_value(int bits, int below);
    return 32'((64'd1 << bits) - 64'd1 - 64'(below));
  endfunction

  // ==========================================================================
  // Calibration
  // ==========================================================================

  task automatic run_calibration();
    case_name = "calibration";
    apply_reset(RESET_CYCLES);
    for (int level = 0; level < LEVELS; level++) begin
      expect_counter(level, 32'd0);
    end

    write_counter(0, 32'h5A5A_0001);
    read_cycles(0, 6);
    drive_miss(1);
    drive_read(1);
    end_cycle();
    read_cycles(1, 8);
    expect_counter(0, 32'h5A5A_0001);
    expect_counter(1, 32'd1);

    if (finished) begin
      return;
    end
    if (alive_count() != 1) begin
      fail($sformatf("calibration leaves %0d latency pairs", alive_count()));
      return;
    end
    pinned_miss  = miss_latency(first_alive());
    pinned_write = write_latency(first_alive());
    $display("miss_counter_tb: miss latency %0d cycles, write latency %0d cycles", pinned_miss, pinned_write);
  endtask

  // ==========================================================================
  // Case a, one miss across a wrap, read every cycle
  // ==========================================================================

  task automatic run_case_a();
    int level;
    case_name = "a";
    for (int bits = 1; bits < 32; bits++) begin
      level = (bits * 5) % LEVELS;
      write_counter(level, wrap_value(bits, 0));
      idle_cycles(SETTLE_CYCLES);
      drive_miss(level);
      drive_read(level);
      end_cycle();
      read_cycles(level, 10);
      expect_counter(level, 32'(64'd1 << bits));
    end
  endtask

  // ==========================================================================
  // Case b, wrap at bit 31
  // ==========================================================================

  task automatic run_case_b();
    case_name = "b";
    for (int level = 0; level < LEVELS; level += 3) begin
      write_counter(level, 32'hFFFF_FFFF);
      idle_cycles(SETTLE_CYCLES);
      drive_miss(level);
      drive_read(level);
      end_cycle();
      read_cycles(level, 10);
      expect_counter(level, 32'd0);
    end

    write_counter(9, 32'hFFFF_FFFE);
    idle_cycles(SETTLE_CYCLES);
    for (int index = 0; index < 3; index++) begin
      drive_miss(9);
      drive_read(9);
      end_cycle();
    end
    read_cycles(9, 8);
    expect_counter(9, 32'd1);
  endtask

  // ==========================================================================
  // Case c, counter write against a miss, offsets around one cycle
  // ==========================================================================

  task automatic run_case_c();
    int          level;
    int          neighbour;
    logic [31:0] expected;
    case_name = "c";
    for (int offset = -4; offset <= 4; offset++) begin
      level     = (2 * (offset + 4)) % LEVELS;
      neighbour = (level + 3) % LEVELS;
      write_counter(level, 32'h0000_FFFF);
      write_counter(neighbour, 32'h0000_FFFF);
      idle_cycles(SETTLE_CYCLES);

      for (int index = 0; index < 14; index++) begin
        if (index == 5 + offset) begin
          drive_miss(level);
          drive_miss(neighbour);
        end
        if (index == 5) begin
          drive_write(level, 32'h00FF_FFFF);
        end else begin
          drive_read((index % 3 == 0) ? neighbour : level);
        end
        end_cycle();
      end

      // An increment that lands after the write counts on from it
      expected = (offset + pinned_miss > pinned_write) ? 32'h0100_0000 : 32'h00FF_FFFF;
      expect_counter(level, expected);
      expect_counter(neighbour, 32'h0001_0000);
      drive_miss(level);
      end_cycle();
      drive_miss(level);
      end_cycle();
      idle_cycles(SETTLE_CYCLES);
      expect_counter(level, expected + 32'd2);
    end
  endtask

  // ==========================================================================
  // Case d, counter write while a carry may be pending
  // ==========================================================================

  task automatic run_case_d();
    int          level;
    logic [31:0] written;
    logic [31:0] expected;
    case_name = "d";
    for (int bits = 4; bits <= 32; bits += 4) begin
      for (int delay = 1; delay <= 6; delay++) begin
        level   = (bits + delay) % LEVELS;
        written = (bits == 24) ? 32'h0000_FFFE : 32'h00FF_FFFE;
        write_counter(level, wrap_value(bits, 0));
        idle_cycles(SETTLE_CYCLES);

        for (int index = 0; index < 12; index++) begin
          if (index == 2) begin
            drive_miss(level);
          end
          if (index == 2 + delay) begin
            drive_write(level, written);
          end else begin
            drive_read(level);
          end
          end_cycle();
        end

        expected = (pinned_miss > delay + pinned_write) ? written + 32'd1 : written;
        expect_counter(level, expected);
        for (int index = 0; index < 3; index++) begin
          drive_miss(level);
          drive_read(level);
          end_cycle();
        end
        read_cycles(level, 6);
        expect_counter(level, expected + 32'd3);
      end
    end
  endtask

  // ==========================================================================
  // Case e, both lanes back to back around wraps
  // ==========================================================================

  // Each round sets every level just below a wrap at its own bit, so that
  // across the rounds every bit from 1 to 32 takes a carry on some level
  task automatic run_case_e();
    int hammer_step [LANES];
    int read_level;
    case_name = "e";
    read_level = 0;
    for (int round = 0; round < 16; round++) begin
      for (int level = 0; level < LEVELS; level++) begin
        write_counter(level, wrap_value(((round * LEVELS + level) % 32) + 1, (round + level) % 3));
      end
      idle_cycles(SETTLE_CYCLES);

      for (int lane = 0; lane < LANES; lane++) begin
        hammer_step[lane] = (round + 3 * lane) % STEPS;
      end

      for (int index = 0; index < 4 + STEPS + SETTLE_CYCLES; index++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (index < 4) begin
            drive_miss(lane + LANES * hammer_step[lane]);
          end else if (index < 4 + STEPS) begin
            drive_miss(lane + LANES * ((index + lane) % STEPS));
          end
        end
        drive_read(read_level);
        read_level = (read_level + 1) % LEVELS;
        end_cycle();
      end

      for (int level = 0; level < LEVELS; level++) begin
        expect_counter(level, model_count[first_alive()][level]);
      end
    end
  endtask

  // ==========================================================================
  // Case g, reset with a carry pending
  // ==========================================================================

  task automatic run_case_g();
    case_name = "g";
    for (int delay = 0; delay < 4; delay++) begin
      write_counter(3, 32'hFFFF_FFFF);
      write_counter(10, 32'h0000_FFFF);
      write_counter(5, 32'h00FF_FFFF);
      idle_cycles(SETTLE_CYCLES);
      drive_miss(3);
      drive_miss(10);
      drive_read(10);
      end_cycle();
      repeat (delay) begin
        drive_miss(5);
        drive_read(5);
        end_cycle();
      end
      apply_reset(RESET_CYCLES);

      // Access and miss in the first cycle after the reset
      drive_miss(3);
      drive_read(10);
      literal_valid = 1'b1;
      literal_value = 32'd0;
      end_cycle();
      read_cycles(3, 6);
      for (int level = 0; level < LEVELS; level++) begin
        expect_counter(level, (level == 3) ? 32'd1 : 32'd0);
      end
    end
  endtask

  // ==========================================================================
  // Case f, random misses, writes and reads
  // ==========================================================================

  function automatic logic [31:0] random_counter_value();
    if ($urandom_range(0, 1) == 0) begin
      return wrap_value($urandom_range(1, 32), $urandom_range(0, 3));
    end
    return $urandom();
  endfunction

  task automatic run_case_f();
    int lane_step [LANES];
    int miss_level [LANES];
    int read_level;
    int choice;
    case_name = "f";
    read_level = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_step[lane] = 0;
    end

    for (int index = 0; index < RANDOM_CYCLES; index++) begin
      if ($urandom_range(0, 4999) == 0) begin
        apply_reset(RESET_CYCLES);
      end

      for (int lane = 0; lane < LANES; lane++) begin
        miss_level[lane] = -1;
        if ($urandom_range(0, 9) < 3) begin
          lane_step[lane] = $urandom_range(0, STEPS - 1);
        end
        if ($urandom_range(0, 9) < 6) begin
          miss_level[lane] = lane + LANES * lane_step[lane];
          drive_miss(miss_level[lane]);
        end
      end

      // Writes favour a level with a miss in the same cycle
      choice = $urandom_range(0, 99);
      if (choice < 8) begin
        int level = $urandom_range(0, LEVELS - 1);
        int lane  = $urandom_range(0, LANES - 1);
        if ($urandom_range(0, 1) == 0 && miss_level[lane] >= 0) begin
          level = miss_level[lane];
        end
        drive_write(level, random_counter_value());
      end else if (choice < 11) begin
        logic [11:0] address;
        address = ($urandom_range(0, 1) == 0) ? (12'h100 + 12'(16 * $urandom_range(0, LEVELS - 1)) + 12'(4 * $urandom_range(0, 2)))
                                               : (12'h200 + 12'($urandom_range(0, 12'hDFF)));
        access_valid      = 1'b1;
        access_write      = 1'b1;
        access_address    = address;
        access_write_data = $urandom();
      end else if (choice < 15) begin
        access_valid = 1'b0;
      end else begin
        if ($urandom_range(0, 4) == 0) begin
          drive_read($urandom_range(0, LEVELS - 1));
        end else begin
          drive_read(read_level);
          read_level = (read_level + 1) % LEVELS;
        end
      end
      end_cycle();

      if (finished) begin
        return;
      end
    end

    idle_cycles(SETTLE_CYCLES);
    for (int level = 0; level < LEVELS; level++) begin
      expect_counter(level, model_count[first_alive()][level]);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      candidate_alive[candidate] = 1'b1;
    end
    $display("miss_counter_tb: seed %0d, %0d levels on %0d lanes", seed, LEVELS, LANES);

    @(posedge clk);
    #0.1;
    run_calibration();
    if (!finished) run_case_a();
    if (!finished) run_case_b();
    if (!finished) run_case_c();
    if (!finished) run_case_d();
    if (!finished) run_case_e();
    if (!finished) run_case_g();
    if (!finished) run_case_f();

    if (!finished) begin
      $display("miss_counter_tb: %0d reads checked, %0d misses, %0d counter writes, %0d resets, %0d cycles",
               reads_checked, misses_offered, writes_offered, resets_applied, edge_number);
      finished = 1'b1;
      running  = 1'b0;
      $display("BENCH PASS");
    end
  end

endmodule
