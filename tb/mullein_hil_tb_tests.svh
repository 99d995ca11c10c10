// ============================================================================
// mullein_hil_tb_tests.svh
// Sequences and runs of the testbench
// ============================================================================

// ----------------------------------------------------------------------------
// Module-level state of the runs
// ----------------------------------------------------------------------------

// Register port reset mirror
bit axi_reset_seen = 1'b0;

always @(posedge aclk) begin
  if (axi_in_reset() && !axi_reset_seen) begin
    axi_reset_seen = 1'b1;
    axi_reset_applied();
  end
  if (!axi_in_reset())
    axi_reset_seen = 1'b0;
end

localparam int NETWORK_STEPS = 1200;

// Run budgets. One register access of the bench's master, random delays
// included, averages about 18 clk cycles and is budgeted at 24. A
// configuration word takes two accesses, its address and its data.
localparam int ACCESS_CYCLES = 24;
localparam int CONFIG_WORDS  = 24 * LANES * K + 24 + 18 * 6;
localparam int LOAD_CYCLES   = 2 * CONFIG_WORDS * ACCESS_CYCLES;

// March C- makes ten passes over every word of a port. Banks are tested on
// one port and trace buffers on both.
localparam int BANK_TEST_CYCLES  = 10 * 256;
localparam int TRACE_TEST_CYCLES = 10 * 512 * 2;

// Each phase adds three lead, one settle, four drain and two trail cycles
// to its march, so a test of both kinds ends 12,830 clk cycles after it starts.
localparam int BANK_TEST_LENGTH  = BANK_TEST_CYCLES + 10;
localparam int TRACE_TEST_LENGTH = TRACE_TEST_CYCLES + 2 * 10;

// Last MBIST_CONTROL write, as the clk edge of its handshake
longint mbist_write_edge = -1;

always @(posedge aclk)
  if (sampled.s_axi_awvalid && sampled.s_axi_wvalid && sampled.s_axi_awready
      && sampled.s_axi_awaddr == REG_MBIST_CONTROL)
    mbist_write_edge = clk_cycle;

logic [15:0]  network_coefficient[24 * 24 + 1];
logic [7:0]   network_row_scale[24 + 1];
logic [15:0]  network_element[18 * 8 + 1];
logic [127:0] network_input[NETWORK_STEPS + 1];

// ----------------------------------------------------------------------------
// Runs
// ----------------------------------------------------------------------------

// The simulator expands module tasks at every call, while class methods
// stay single functions, so the sequences are methods of one class.
class bench_runs;

  // ----------------------------------------------------------------------------
  // Register helpers
  // ----------------------------------------------------------------------------

  task write_expect(input logic [15:0] address, input logic [31:0] data,
                              input logic [1:0] expected, input string what = "");
    int response;
    bit permission = (address == REG_CONTROL || address == REG_POWER);

    if (permission)
      permission_changing = 1'b1;
    axi_write_full(address, data, 4'hF, response);
    axi_writes++;
    if (permission) begin
      permission_changing = 1'b0;
      run_permitted_cycle = clk_cycle;
    end
    if (response == -1)
      return;
    if (response[1:0] != expected)
      report_error($sformatf("write 0x%08h to 0x%04h %s: response %0d, expected %0d",
                             data, address, what, response, expected));
  endtask

  task write_register(input logic [15:0] address, input logic [31:0] data);
    write_expect(address, data, RESP_OKAY);
  endtask

  task read_expect(input logic [15:0] address, output logic [31:0] data,
                             input logic [1:0] expected, input string what = "");
    int response;

    axi_read_full(address, data, response);
    axi_reads++;
    if (response == -1)
      return;
    if (response[1:0] != expected)
      report_error($sformatf("read of 0x%04h %s: response %0d, expected %0d",
                             address, what, response, expected));
  endtask

  task read_register(input logic [15:0] address, output logic [31:0] data);
    read_expect(address, data, RESP_OKAY);
  endtask

  task check_register(input logic [15:0] address, input logic [31:0] expected,
                                input logic [31:0] mask = 32'hFFFF_FFFF, input string what = "");
    logic [31:0] data;

    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      report_error($sformatf("register 0x%04h %s: read 0x%08h, expected 0x%08h (mask 0x%08h)",
                             address, what, data, expected, mask));
  endtask

  task set_control(input bit run, input bit trace);
    write_register(REG_CONTROL, {30'h0, trace, run});
  endtask

  task set_power(input bit iso, input bit clock_enable, input bit solver_reset);
    write_register(REG_POWER, {29'h0, solver_reset, clock_enable, iso});
  endtask

  task wait_status_bit(input int index, input bit value, input int limit, input string what);
    logic [31:0] data;

    for (int i = 0; i < limit; i++) begin
      read_register(REG_STATUS, data);
      if (data[index] == value)
        return;
    end
    report_error($sformatf("STATUS bit %0d never became %0d (%s)", index, value, what));
  endtask

  // Indirect configuration access
  task cfg_write(input logic [15:0] address, input logic [15:0] data);
    if (cfg_addr_mirror != address)
      write_register(REG_CFG_ADDR, {16'h0, address});
    write_register(REG_CFG_DATA, {16'h0, data});
  endtask

  task cfg_check(input logic [15:0] address);
    logic [31:0] data;
    logic [15:0] expected;

    if (cfg_addr_mirror != address)
      write_register(REG_CFG_ADDR, {16'h0, address});
    read_register(REG_CFG_DATA, data);
    expected = model.cfg_read(address);
    if (data !== {16'h0, expected})
      report_error($sformatf("configuration 0x%04h read back 0x%08h, expected 0x%04h",
                             address, data, expected));
  endtask

  // ----------------------------------------------------------------------------
  // Common sequences
  // ----------------------------------------------------------------------------

  // The tile's outputs are judged only once the reset has reached every
  // register, because netlist runs start from random register contents.
  task bench_start();
    rst_n = 1'b0;
    aresetn = 1'b0;
    repeat (4) @(posedge aclk);
    checks_on = 1'b1;
    repeat (2) @(posedge aclk);
    rst_n <= 1'b1;
    aresetn <= 1'b1;
    repeat (4) @(posedge aclk);
  endtask

  function longint steps_of(int count);
    return longint'(count + 6) * STEP_BOUND;
  endfunction

  // Watchdog of a run: whole configuration loads or read-backs, steps at the
  // bound, and the other register traffic and waits in clk cycles
  function longint run_budget(int loads, int steps, longint cycles);
    return longint'(loads) * LOAD_CYCLES + longint'(steps) * STEP_BOUND + cycles;
  endfunction

  // A STATUS read takes at least two aclk cycles
  function int reads_within(longint cycles);
    return int'(cycles / 4) + 16;
  endfunction

  task wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Power-up order: clock on with the solver reset held, release, unclamp
  task power_up();
    set_power(1'b1, 1'b1, 1'b1);
    repeat (4) @(posedge aclk);
    set_power(1'b1, 1'b1, 1'b0);
    wait_status_bit(STATUS_SOLVER_RESET, 1'b0, 20, "solver reset release");
    set_power(1'b0, 1'b1, 1'b0);
  endtask

  task wait_idle(string what);
    wait_status_bit(STATUS_IDLE, 1'b1, reads_within(2 * STEP_BOUND), what);
  endtask

  // Power-down order: stop, wait idle, clamp, clock off, reset
  task power_down();
    set_control(1'b0, control_mirror[1]);
    wait_idle("power-down");
    set_power(1'b1, 1'b1, 1'b0);
    set_power(1'b1, 1'b0, 1'b0);
    set_power(1'b1, 1'b0, 1'b1);
  endtask

  // ----------------------------------------------------------------------------
  // Configuration
  // ----------------------------------------------------------------------------

  function logic [15:0] matrix_address(int lane, int row, int slot);
    return 16'h0000 + 16'(lane * 16'h100) + 16'(K * row + slot);
  endfunction

  function logic [15:0] random_coefficient();
    logic signed [15:0] value = $urandom();
    return value >>> $urandom_range(0, 7);
  endfunction

  // Values keep most rows out of saturation, with a few extremes kept in
  function logic [15:0] random_scale(int row);
    int pick = $urandom_range(0, 15);
    if (pick == 0)
      return 16'd0;
    if (pick == 1)
      return 16'd31;
    return 16'($urandom_range(14, 22));
  endfunction

  task load_element(int element);
    for (int state = 0; state < 2; state++) begin
      int shift = $urandom_range(10, 16);
      logic signed [15:0] alpha = $urandom();
      logic signed [15:0] beta = $urandom();
      logic [15:0] base = 16'h0C00 + 16'(8 * element + 4 * state);

      if ($urandom_range(0, 9) == 0)
        shift = ($urandom_range(0, 1) == 0) ? 0 : 31;
      alpha = alpha >>> $urandom_range(1, 4);
      beta = beta >>> $urandom_range(2, 5);
      cfg_write(base + 16'd0, alpha);
      cfg_write(base + 16'd1, beta);
      cfg_write(base + 16'd2, 16'(shift));
    end
  endtask

  task load_random_config(bit read_back);
    for (int lane = 0; lane < LANES; lane++)
      for (int row = 0; row < 24; row++)
        for (int slot = 0; slot < K; slot++)
          cfg_write(matrix_address(lane, row, slot), random_coefficient());
    load_random_tables(1'b0);
    if (read_back)
      check_config();
  endtask

  // Row scales and element tables only, which a solver reset clears while
  // the banks keep their words
  task load_random_tables(bit read_back);
    for (int row = 0; row < 24; row++)
      cfg_write(16'h0800 + 16'(row), random_scale(row));
    for (int element = 0; element < 18; element++)
      load_element(element);
    if (read_back) begin
      for (int row = 0; row < 24; row++)
        cfg_check(16'h0800 + 16'(row));
      for (int element = 0; element < 18; element++)
        for (int k = 0; k < 8; k++)
          cfg_check(16'h0C00 + 16'(8 * element + k));
      for (int i = 0; i < 16; i++)
        cfg_check(matrix_address($urandom_range(0, LANES - 1), $urandom_range(0, 23), $urandom_range(0, K - 1)));
    end
  endtask

  task check_config();
    for (int lane = 0; lane < LANES; lane++)
      for (int row = 0; row < 24; row++)
        for (int slot = 0; slot < K; slot++)
          cfg_check(matrix_address(lane, row, slot));
    for (int row = 0; row < 24; row++)
      cfg_check(16'h0800 + 16'(row));
    for (int element = 0; element < 18; element++)
      for (int k = 0; k < 8; k++)
        cfg_check(16'h0C00 + 16'(8 * element + k));
  endtask

  // A passing bank test leaves every bank word at 0 (the last March C-
  // element writes 0), which the model is told here.
  function void model_banks_cleared();
    for (int lane = 0; lane < LANES; lane++)
      for (int row = 0; row < 24; row++)
        for (int slot = 0; slot < K; slot++)
          model.cfg_write(matrix_address(lane, row, slot), 16'h0);
  endfunction

  // ----------------------------------------------------------------------------
  // Ring set-up
  // ----------------------------------------------------------------------------

  task set_ring(int tile, bit enable, logic [3:0] mask, int u4_source, int u5_source,
                          int probe0, int probe1);
    logic [31:0] value = '0;
    int saved_background;

    value[1:0]   = tile[1:0];
    value[4]     = enable;
    value[11:8]  = mask;
    value[13:12] = u4_source[1:0];
    value[15:14] = u5_source[1:0];
    value[18:16] = probe0[2:0];
    value[22:20] = probe1[2:0];

    // The cycle in which a new setting acts is not visible at the ports, so
    // the background words pause around the write, and on a closed ring the
    // returning words wait until it has taken effect.
    saved_background = ring_background_percent;
    ring_background_percent = 0;
    ring_hold = 1'b1;
    wait_clk(12);
    write_register(REG_RING, value);
    wait_clk(8);
    ring_hold = 1'b0;
    ring_release();
    ring_background_percent = saved_background;
  endtask

  task random_ring_probes(output int probe0, output int probe1);
    probe0 = $urandom_range(0, 5);
    probe1 = $urandom_range(0, 5);
  endtask

  // ----------------------------------------------------------------------------
  // Step traffic
  // ----------------------------------------------------------------------------

  task offer_steps(longint count, int gap_min, int gap_max);
    hub_gap_min = gap_min;
    hub_gap_max = gap_max;
    hub_words_left += count;
    hub_enable = 1'b1;
  endtask

  // Wait until every offered step input is accepted and delivered
  task wait_delivered(longint limit_cycles, string what);
    longint start = clk_cycle;

    while (hub_words_left > 0 || hub_in_valid || pending.size() > 0) begin
      @(posedge clk);
      if (clk_cycle - start > limit_cycles) begin
        report_error($sformatf("%s: %0d words left, %0d steps pending after %0d cycles",
                               what, hub_words_left, pending.size(), limit_cycles));
        return;
      end
    end
    wait_clk(4);
  endtask

  task wait_accepted_count(longint target, longint limit_cycles, string what);
    longint start = clk_cycle;

    while (accepted_count < target) begin
      @(posedge clk);
      if (clk_cycle - start > limit_cycles) begin
        report_error($sformatf("%s: %0d steps accepted, expected %0d", what, accepted_count, target));
        return;
      end
    end
  endtask

  task wait_delivered_count(longint target, longint limit_cycles, string what);
    longint start = clk_cycle;

    while (delivered_count < target) begin
      @(posedge clk);
      if (clk_cycle - start > limit_cycles) begin
        report_error($sformatf("%s: %0d probe words delivered, expected %0d", what, delivered_count, target));
        return;
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Trace checks
  // ----------------------------------------------------------------------------

  function logic [15:0] trace_address(int probe, int entry);
    return TRACE_BASE + 16'(probe * 16'h800) + 16'(4 * entry);
  endfunction

  task check_trace_entry(int probe, int entry);
    logic [31:0] data;

    if (!trace_shadow_valid[probe][entry])
      return;
    read_register(trace_address(probe, entry), data);
    if (data !== trace_shadow[probe][entry])
      report_error($sformatf("trace probe %0d entry %0d is 0x%08h, expected 0x%08h",
                             probe, entry, data, trace_shadow[probe][entry]));
  endtask

  task check_trace_recent(int count);
    int entry;

    check_register(REG_TRACE_POINTER, trace_pointer_shadow, 32'h1FF, "trace pointer");
    for (int back = 1; back <= count; back++) begin
      entry = (trace_pointer_shadow - back + 512) % 512;
      for (int probe = 0; probe < 6; probe++)
        check_trace_entry(probe, entry);
    end
  endtask

  // A passing trace test leaves every entry at 0
  function void trace_shadow_cleared();
    foreach (trace_shadow[probe, entry]) begin
      trace_shadow[probe][entry] = '0;
      trace_shadow_valid[probe][entry] = 1'b1;
    end
  endfunction

  task check_trace_sample(int count);
    for (int i = 0; i < count; i++)
      check_trace_entry($urandom_range(0, 5), $urandom_range(0, 511));
  endtask

  // ----------------------------------------------------------------------------
  // Same-edge trace reads
  // ----------------------------------------------------------------------------

  // Probe rows that copy the hub samples, p[k] = u[k mod 4], so that the
  // bench picks every bit that reaches a trace buffer
  task load_copy_probes();
    for (int probe = 0; probe < 6; probe++) begin
      for (int column = 0; column < 24; column++)
        cfg_write(matrix_address(column % LANES, 18 + probe, column / LANES),
                  (column == 18 + probe % 4) ? 16'h0001 : 16'h0000);
      cfg_write(16'h0800 + 16'(18 + probe), 16'h0);
    end
  endtask

  // One step alone, with the read of the entry that it writes issued a
  // chosen number of clk cycles after its hub input handshake. Outcome 0 is
  // the old word, 1 the new word and 2 any other answer.
  task collision_trial(int probe, int delay, bit late_start, logic [23:0] value, logic [7:0] tag_low,
                       output int offset, output int outcome);
    longint base = accepted_count;
    longint handshake;
    int entry = trace_pointer_shadow;
    logic [31:0] old_value = trace_shadow[probe][entry];
    bit old_known = trace_shadow_valid[probe][entry];
    logic [31:0] data;
    logic [1:0] response;
    logic [127:0] word;

    word[95:0]    = {value, value, value, value};
    word[113:96]  = $urandom();
    word[127:114] = {hub_next_tag[13:8] + 6'd1, tag_low};
    hub_next_tag  = word[127:114] + 14'd1;
    hub_word_list.push_back(word);

    // The step is offered and its handshake awaited at falling edges. At a
    // rising edge the hub source and monitor would race this task, and the
    // simulator's order could undo the phase that late_start chooses.
    @(posedge aclk);
    if (late_start)
      @(posedge clk);
    @(negedge clk);
    offer_steps(1, 0, 0);
    while (accepted_count == base)
      @(negedge clk);
    handshake = hub_last_accept;

    repeat (delay) @(posedge clk);
    s_axi_araddr <= trace_address(probe, entry);
    s_axi_arvalid <= 1'b1;
    do
      @(posedge aclk);
    while (!(sampled.s_axi_arvalid && sampled.s_axi_arready));
    offset = int'(clk_cycle - handshake);
    s_axi_arvalid <= 1'b0;
    s_axi_rready <= 1'b1;
    do
      @(posedge aclk);
    while (!sampled.s_axi_rvalid);
    data = sampled.s_axi_rdata;
    response = sampled.s_axi_rresp;
    s_axi_rready <= 1'b0;
    axi_reads++;
    wait_delivered_count(base + 1, steps_of(2), "same-edge trace read");

    // The next step may start a whole step period after this one
    while (clk_cycle < handshake + STEP_PERIOD + 4)
      @(posedge clk);

    outcome = 2;
    if (response === RESP_OKAY && data === trace_shadow[probe][entry])
      outcome = 1;
    else if (response === RESP_OKAY && old_known && data === old_value)
      outcome = 0;
    if (outcome == 2)
      report_error($sformatf("trace probe %0d entry %0d read %0d cycles after the input: 0x%08h response %0d, old 0x%08h new 0x%08h",
                             probe, entry, offset, data, response, old_value, trace_shadow[probe][entry]));
  endtask

  // Offset from the hub input handshake edge to the AR handshake whose macro
  // read falls on the edge that writes probe row k. The row is at the clamps
  // from edge 6 K + 12 - K (5 - k) after the handshake (6 K + 15 cycles to
  // hub_out_valid, counted from the handshake cycle, less two from the last
  // row and K for each row after k), the write register and the macro write
  // take it two edges further, and the register port issues the macro read
  // one aclk (two edges) after its AR handshake.
  function int same_edge_offset(int probe);
    int clamp_edge = (6 * K + 15 - 1) - 2 - K * (5 - probe);
    int write_edge = clamp_edge + 2;

    return write_edge - 2;
  endfunction

  // Each buffer is read at every offset around its write, from both clk
  // phases of the step start. Every read before the write's edge must return
  // the old word and every read from it the new word. The read on the write's
  // edge is then repeated with data that sets and clears every bit.
  task collision_sweep();
    localparam logic [23:0] PATTERNS[6] = '{24'h55_5555, 24'hAA_AAAA, 24'h33_3333, 24'hCC_CCCC,
                                            24'h0F_0F0F, 24'hF0_F0F0};
    int offset;
    int outcome;
    int expected;
    int first_new;
    int last_old;
    int hits;
    int hit_delay;
    int hit_phase;

    load_copy_probes();
    set_control(1'b1, 1'b1);
    for (int probe = 0; probe < 6; probe++) begin
      expected = same_edge_offset(probe);
      first_new = 1000;
      last_old = -1;
      hit_delay = -1;
      for (int delay = expected - 9; delay <= expected + 7; delay++)
        for (int phase = 0; phase < 2; phase++) begin
          collision_trial(probe, delay, phase[0], $urandom(), $urandom(), offset, outcome);
          if (offset == expected) begin
            hit_delay = delay;
            hit_phase = phase;
          end
          if (outcome == 1 && offset < first_new)
            first_new = offset;
          if (outcome == 0 && offset > last_old)
            last_old = offset;
        end
      if (first_new != expected || last_old != expected - 1)
        report_error($sformatf("trace probe %0d: last old word at offset %0d, first new word at %0d, expected the switch at %0d",
                               probe, last_old, first_new, expected));
      if (hit_delay < 0) begin
        report_error($sformatf("trace probe %0d: no read met the write's edge at offset %0d", probe, expected));
        continue;
      end

      // Patterned reads on the write's edge
      hits = 0;
      for (int i = 0; i < $size(PATTERNS); i++) begin
        collision_trial(probe, hit_delay, hit_phase[0], PATTERNS[i], i[0] ? 8'hAA : 8'h55, offset, outcome);
        if (offset == expected) begin
          hits++;
          if (outcome != 1)
            report_error($sformatf("trace probe %0d: read on the write's edge missed the new word", probe));
        end
      end
      note($sformatf("trace probe %0d: new word from offset %0d, expected %0d, %0d patterned reads on the write's edge",
                     probe, first_new, expected, hits));
      if (hits < $size(PATTERNS))
        report_error($sformatf("trace probe %0d: only %0d of %0d reads met the write's edge",
                               probe, hits, $size(PATTERNS)));
    end
  endtask

  // ----------------------------------------------------------------------------
  // End of run
  // ----------------------------------------------------------------------------

  function longint count_own_expected();
    longint count = 0;

    foreach (step_log[step_number])
      if (step_number < computed_next && step_log[step_number].own_expected)
        count++;
    return count;
  endfunction

  task bench_end();
    longint expected_own;

    hub_enable = 1'b0;
    wait_clk(20);
    if (pending.size() > 0)
      report_error($sformatf("%0d accepted steps never delivered", pending.size()));
    expected_own = count_own_expected();
    if (own_words_seen + own_words_dropped != expected_own)
      report_error($sformatf("%0d own ring words seen and %0d dropped, expected %0d",
                             own_words_seen, own_words_dropped, expected_own));
    if (own_words_dropped > 0 && !overflow_expected)
      report_error($sformatf("%0d own ring words dropped with room on the ring", own_words_dropped));
    if (newer_overwrites > 0)
      report_error($sformatf("%0d captured ring words overwrote a newer stamp", newer_overwrites));
    $display("NOTE steps accepted %0d delivered %0d, probe mismatches %0d",
             accepted_count, delivered_count, probe_mismatches);
    $display("NOTE own ring words seen %0d dropped %0d of %0d, forwarded %0d removed %0d captured %0d",
             own_words_seen, own_words_dropped, expected_own, ring_forwarded, ring_removed, ring_captured);
    $display("NOTE register port writes %0d reads %0d", axi_writes, axi_reads);
    $display("NOTE run took %0d clk cycles of a budget of %0d", clk_cycle, watchdog_cycles);
  endtask

  // ----------------------------------------------------------------------------
  // Shared set-up
  // ----------------------------------------------------------------------------

  // Coupled tiles follow the tile's own words. u4 and u5 come from the
  // lowest and highest coupled tile.
  task setup_coupling(int own_tile, logic [3:0] mask);
    int probe0;
    int probe1;
    int u4_source = own_tile;
    int u5_source = own_tile;

    for (int tile = 3; tile >= 0; tile--)
      if (mask[tile] && tile != own_tile)
        u4_source = tile;
    for (int tile = 0; tile < 4; tile++)
      if (mask[tile] && tile != own_tile)
        u5_source = tile;
    for (int tile = 0; tile < 4; tile++)
      tile_mode[tile] = (mask[tile] && tile != own_tile) ? TILE_FOLLOW : TILE_OFF;
    random_ring_probes(probe0, probe1);
    set_ring(own_tile, 1'b1, mask, u4_source, u5_source, probe0, probe1);
  endtask

  // Clear solver_run and let every started step leave the hub
  task stop_steps(string what);
    int saved_mode = hub_out_mode;

    set_control(1'b0, control_mirror[1]);
    hub_out_mode = 0;
    wait_idle(what);
    wait_clk(40);
    hub_out_mode = saved_mode;
  endtask

  task check_events(logic [31:0] expected, string what);
    check_register(REG_EVENTS, expected, 32'h3, what);
  endtask

  // ----------------------------------------------------------------------------
  // Run: workload
  // ----------------------------------------------------------------------------

  // The step start is taken as the hub input handshake. Inputs are always
  // present, so once the two-entry buffer is full an entry frees, and the
  // next input is taken, a fixed number of cycles after each step start.
  task test_workload();
    longint start_count;

    watchdog_cycles = run_budget(2, 240, 4000);
    power_up();
    load_random_config(1'b1);
    ring_background_percent = 8;
    ring_background_own = 1'b1;
    setup_coupling(1, 4'b0101);
    hub_next_tag = 14'h3FA0;
    hub_toggle_all = 1'b1;
    set_control(1'b1, 1'b1);

    start_count = accepted_count;
    offer_steps(200, 0, 0);
    wait_accepted_count(start_count + 4, steps_of(6), "workload start");
    interval_enable = 1'b1;
    wait_delivered(steps_of(240), "workload");
    interval_enable = 1'b0;
    $display("FIGURE step_cycles %0d", interval_max);
    $display("NOTE step intervals measured %0d", interval_count);
    if (interval_count < 150)
      report_error($sformatf("only %0d step intervals measured", interval_count));
    if (interval_max > STEP_BOUND)
      report_error($sformatf("step_cycles %0d is above the bound of %0d", interval_max, STEP_BOUND));

    check_trace_recent(8);
    check_events(32'h0, "workload events");
  endtask

  // ----------------------------------------------------------------------------
  // Run: registers
  // ----------------------------------------------------------------------------

  task write_strobe_expect(logic [15:0] address, logic [31:0] data, logic [3:0] strobe,
                                     logic [1:0] expected);
    int response;

    axi_write_full(address, data, strobe, response);
    axi_writes++;
    if (response != expected)
      report_error($sformatf("write to 0x%04h with strobe %b: response %0d, expected %0d",
                             address, strobe, response, expected));
  endtask

  task cfg_refused(string what);
    logic [31:0] data;

    write_expect(REG_CFG_DATA, 32'h0000_5A5A, RESP_SLVERR, what);
    read_expect(REG_CFG_DATA, data, RESP_SLVERR, what);
    check_register(REG_STATUS, 32'h0, 32'h1 << STATUS_CONFIG_READY, {what, ", config_ready"});
  endtask

  task same_cycle_case(logic [15:0] address, logic [31:0] new_value, logic [31:0] mask,
                       int read_offset, inout int same_count);
    logic [31:0] old_value;
    logic [31:0] data;
    int write_response;
    int read_response;
    int saved_delay = axi_delay_max;

    read_register(address, old_value);
    axi_delay_max = 0;
    fork
      axi_write_full(address, new_value, 4'hF, write_response);
      begin
        repeat (read_offset) @(posedge aclk);
        axi_read_full(address, data, read_response);
      end
    join
    axi_delay_max = saved_delay;
    if (write_response != RESP_OKAY || read_response != RESP_OKAY) begin
      report_error($sformatf("same-cycle access to 0x%04h: responses %0d and %0d",
                             address, write_response, read_response));
      return;
    end
    if (aw_accept_cycle == ar_accept_cycle) begin
      same_count++;
      if ((data & mask) !== (old_value & mask))
        report_error($sformatf("read of 0x%04h in the write's cycle gave 0x%08h, expected the old 0x%08h",
                               address, data, old_value));
    end
    else if (ar_accept_cycle < aw_accept_cycle) begin
      if ((data & mask) !== (old_value & mask))
        report_error($sformatf("read of 0x%04h before the write gave 0x%08h, expected 0x%08h",
                               address, data, old_value));
    end
    else if ((data & mask) !== (new_value & mask))
      report_error($sformatf("read of 0x%04h after the write gave 0x%08h, expected 0x%08h",
                             address, data, new_value));
  endtask

  // CFG_ADDR written while CFG_DATA is read: the access uses the address
  // from before the write when both are taken in one cycle
  task cfg_address_case(int read_offset, inout int same_count);
    logic [15:0] old_address = matrix_address(0, read_offset, 0);
    logic [15:0] new_address = matrix_address(LANES - 1, 23 - read_offset, K - 1);
    logic [15:0] expected;
    logic [31:0] data;
    int write_response;
    int read_response;
    int saved_delay = axi_delay_max;

    cfg_write(old_address, 16'hA000 + 16'(read_offset));
    cfg_write(new_address, 16'h5000 + 16'(read_offset));
    write_register(REG_CFG_ADDR, {16'h0, old_address});
    axi_delay_max = 0;
    fork
      axi_write_full(REG_CFG_ADDR, {16'h0, new_address}, 4'hF, write_response);
      begin
        repeat (read_offset) @(posedge aclk);
        axi_read_full(REG_CFG_DATA, data, read_response);
      end
    join
    axi_delay_max = saved_delay;
    if (write_response != RESP_OKAY || read_response != RESP_OKAY) begin
      report_error($sformatf("CFG_ADDR write against CFG_DATA read: responses %0d and %0d",
                             write_response, read_response));
      return;
    end
    if (aw_accept_cycle == ar_accept_cycle)
      same_count++;
    expected = (ar_accept_cycle <= aw_accept_cycle) ? model.cfg_read(old_address) : model.cfg_read(new_address);
    if (data !== {16'h0, expected})
      report_error($sformatf("CFG_DATA read %0d aclk cycles from a CFG_ADDR write gave 0x%08h, expected 0x%04h",
                             ar_accept_cycle - aw_accept_cycle, data, expected));
  endtask

  task test_registers();
    logic [31:0] data;
    logic [31:0] value;
    logic [15:0] unmapped[$] = '{16'h001C, 16'h0028, 16'h002C, 16'h0030, 16'h003C, 16'h0048,
                                 16'h004C, 16'h0100, 16'h1000, 16'h3FFC, 16'h7000, 16'h7FFC,
                                 16'h8000, 16'hC000, 16'hFFFC};
    logic [15:0] read_only[$] = '{REG_ID, REG_STATUS, REG_TRACE_POINTER, REG_MBIST_STATUS,
                                  16'h4000, 16'h4804, 16'h6FFC};
    int same_count = 0;
    logic [15:0] probe_address = matrix_address(2, 5, 1);

    watchdog_cycles = run_budget(1, 12, 300 * ACCESS_CYCLES);

    // Reset values
    check_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "reset value");
    check_register(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "reset value");
    check_register(REG_POWER, 32'h5, 32'hFFFF_FFFF, "reset value");
    check_register(REG_STATUS, 32'h4, 32'hFFFF_FFFF, "reset value");
    check_register(REG_EVENTS, 32'h0, 32'hFFFF_FFFF, "reset value");
    check_register(REG_RING, 32'h0010_0000, 32'hFFFF_FFFF, "reset value");
    check_register(REG_TRACE_POINTER, 32'h0, 32'hFFFF_FFFF, "reset value");
    check_register(REG_MBIST_CONTROL, 32'h0, 32'hFFFF_FFFF, "reset value");
    check_register(REG_MBIST_STATUS, 32'h0, 32'hFFFF_FFFF, "reset value");
    check_register(REG_CFG_ADDR, 32'h0, 32'hFFFF_FFFF, "reset value");
    read_expect(REG_CFG_DATA, data, RESP_SLVERR, "solver off");

    // Read-write fields
    for (int i = 0; i < 6; i++) begin
      value = (i == 5) ? 32'hFFFF_FFFF : $urandom();
      write_register(REG_CONTROL, value);
      check_register(REG_CONTROL, value & 32'h3, 32'hFFFF_FFFF, "CONTROL read-back");
    end
    write_register(REG_CONTROL, 32'h0);
    for (int i = 0; i < 8; i++) begin
      write_register(REG_POWER, i);
      check_register(REG_POWER, i, 32'hFFFF_FFFF, "POWER read-back");
    end
    write_register(REG_POWER, 32'hFFFF_FFFF);
    check_register(REG_POWER, 32'h7, 32'hFFFF_FFFF, "POWER read-back");
    write_register(REG_POWER, 32'h5);
    for (int i = 0; i < 8; i++) begin
      value = (i == 7) ? 32'hFFFF_FFFF : $urandom();
      write_register(REG_RING, value);
      check_register(REG_RING, value & RING_FIELDS, 32'hFFFF_FFFF, "RING read-back");
    end
    write_register(REG_RING, 32'h0010_0000);
    for (int i = 0; i < 6; i++) begin
      value = (i == 5) ? 32'hFFFF_FFFF : $urandom();
      write_register(REG_CFG_ADDR, value);
      check_register(REG_CFG_ADDR, value & 32'hFFFF, 32'hFFFF_FFFF, "CFG_ADDR read-back");
    end
    write_register(REG_EVENTS, 32'hFFFF_FFFF);
    check_register(REG_EVENTS, 32'h0, 32'hFFFF_FFFF, "EVENTS after clear");
    write_register(REG_MBIST_CONTROL, 32'h0);
    check_register(REG_MBIST_CONTROL, 32'h0, 32'hFFFF_FFFF, "MBIST_CONTROL reads 0");
    check_register(REG_MBIST_STATUS, 32'h0, 32'hFFFF_FFFF, "no test started by a write of 0");

    // Read-only and unmapped addresses
    foreach (read_only[i])
      write_expect(read_only[i], 32'hFFFF_FFFF, RESP_SLVERR, "read-only");
    check_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "after a write");
    check_register(REG_STATUS, 32'h4, 32'hFFFF_FFFF, "after a write");
    check_register(REG_TRACE_POINTER, 32'h0, 32'hFFFF_FFFF, "after a write");
    check_register(REG_MBIST_STATUS, 32'h0, 32'hFFFF_FFFF, "after a write");
    foreach (unmapped[i]) begin
      read_expect(unmapped[i], data, RESP_SLVERR, "unmapped");
      if (data !== 32'h0)
        report_error($sformatf("unmapped read of 0x%04h returned 0x%08h", unmapped[i], data));
      write_expect(unmapped[i], 32'hFFFF_FFFF, RESP_SLVERR, "unmapped");
    end

    // Strobes
    write_strobe_expect(REG_CONTROL, 32'h2, 4'b0001, RESP_SLVERR);
    write_strobe_expect(REG_RING, 32'h0000_0013, 4'b1110, RESP_SLVERR);
    write_strobe_expect(REG_CFG_ADDR, 32'h0000_1234, 4'b0000, RESP_SLVERR);
    write_strobe_expect(REG_CFG_ADDR, 32'h0000_1234, 4'b0011, RESP_SLVERR);
    check_register(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "after partial strobes");
    check_register(REG_RING, 32'h0010_0000, 32'hFFFF_FFFF, "after partial strobes");
    check_register(REG_CFG_ADDR, {16'h0, cfg_addr_mirror}, 32'hFFFF_FFFF, "after partial strobes");

    // Indirect access refused with the solver off
    write_register(REG_CFG_ADDR, {16'h0, probe_address});
    cfg_refused("solver off");

    // Powered, idle and unclamped: accepted
    power_up();
    check_register(REG_STATUS, 32'h11, 32'h1F, "powered and idle");
    cfg_write(probe_address, 16'h1357);
    cfg_check(probe_address);
    cfg_write(16'h0803, 16'h0011);
    cfg_check(16'h0803);
    cfg_check(16'h0830);
    cfg_check(16'h0C03);
    cfg_check(16'h0600);

    // Each refusing condition alone
    set_power(1'b1, 1'b1, 1'b0);
    write_register(REG_CFG_ADDR, {16'h0, probe_address});
    cfg_refused("iso_en");
    set_power(1'b0, 1'b1, 1'b0);
    cfg_check(probe_address);

    set_power(1'b0, 1'b0, 1'b0);
    cfg_refused("solver_clk_en = 0 alone");
    set_power(1'b0, 1'b1, 1'b0);
    cfg_check(probe_address);

    set_power(1'b0, 1'b1, 1'b1);
    cfg_refused("solver_rst");
    check_register(REG_STATUS, 32'h4, 32'h4, "solver_reset while solver_rst");
    set_power(1'b0, 1'b1, 1'b0);
    wait_status_bit(STATUS_SOLVER_RESET, 1'b0, 20, "solver reset release");
    cfg_check(probe_address);
    cfg_check(16'h0803);

    set_control(1'b1, 1'b0);
    cfg_refused("solver_run");
    set_control(1'b0, 1'b0);
    cfg_check(probe_address);

    // Core domain in reset
    rst_n <= 1'b0;
    repeat (3) @(posedge aclk);
    check_register(REG_STATUS, 32'h6, 32'h6, "core_reset and solver_reset while rst_n is low");
    cfg_refused("core domain in reset");
    rst_n <= 1'b1;
    wait_status_bit(STATUS_CORE_RESET, 1'b0, 20, "core reset release");
    wait_status_bit(STATUS_SOLVER_RESET, 1'b0, 20, "solver reset release");
    cfg_check(probe_address);

    // Not idle: a step in flight after solver_run is cleared
    load_random_config(1'b0);
    setup_coupling(0, 4'b0000);
    set_control(1'b1, 1'b0);
    offer_steps(3, 0, 0);
    wait_delivered_count(delivered_count + 1, steps_of(6), "first step");
    set_control(1'b0, 1'b0);
    cfg_refused("step in flight");
    wait_idle("after the step");
    cfg_check(probe_address);
    set_control(1'b1, 1'b0);
    wait_delivered(steps_of(6), "held steps");
    set_control(1'b0, 1'b0);

    // Same-cycle write and read of one register
    for (int offset = 0; offset < 4; offset++) begin
      same_cycle_case(REG_CFG_ADDR, $urandom() & 32'hFFFF, 32'hFFFF_FFFF, offset, same_count);
      same_cycle_case(REG_RING, $urandom() & RING_FIELDS & ~32'h10, 32'hFFFF_FFFF, offset, same_count);
      same_cycle_case(REG_CONTROL, {30'h0, offset[0], 1'b0}, 32'hFFFF_FFFF, offset, same_count);
    end
    $display("NOTE same-cycle write and read accepted together in %0d of 12 cases", same_count);
    if (same_count == 0)
      report_error("no read was accepted in the cycle of a write to the same register");
    same_count = 0;
    for (int offset = 0; offset < 4; offset++)
      cfg_address_case(offset, same_count);
    $display("NOTE CFG_ADDR write and CFG_DATA read accepted together in %0d of 4 cases", same_count);
    if (same_count == 0)
      report_error("no CFG_DATA read was accepted in the cycle of a CFG_ADDR write");
    check_events(32'h0, "registers events");
  endtask

  // ----------------------------------------------------------------------------
  // Run: ring
  // ----------------------------------------------------------------------------

  task test_ring();
    int probe0;
    int probe1;
    longint dropped_before;

    watchdog_cycles = run_budget(2, 340, 14000);
    power_up();
    load_random_config(1'b0);
    hub_next_tag = 14'h0FE0;

    // Phase sweep of the coupled tile, own words removed from the ring
    random_ring_probes(probe0, probe1);
    set_ring(2, 1'b1, 4'b1001, 0, 3, probe0, probe1);
    tile_mode[0] = TILE_PHASED;
    tile_mode[3] = TILE_FOLLOW;
    tile_delay_min[3] = 1;
    tile_delay_max[3] = 30;
    tile_phase_min = -100;
    tile_phase_max = 80;
    tile_phase_sweep = 37;
    ring_background_percent = 12;
    ring_background_own = 1'b1;
    set_control(1'b1, 1'b0);
    offer_steps(70, 0, 0);
    wait_delivered(steps_of(150), "phase sweep");
    foreach (phase_histogram[bin])
      $display("NOTE phase %4d to %4d cycles: %0d words", bin * 25, bin * 25 + 24, phase_histogram[bin]);
    check_events(32'h0, "no late word up to +80 cycles");

    // Late words set ring_late
    stop_steps("late phase");
    tile_phase_min = STEP_PERIOD + 10;
    tile_phase_max = STEP_PERIOD + 40;
    tile_phase_sweep = 0;
    set_control(1'b1, 1'b0);
    offer_steps(8, 0, 0);
    wait_delivered(steps_of(40), "late words");
    check_events(32'h2, "ring_late");
    write_register(REG_EVENTS, 32'h2);
    check_events(32'h0, "ring_late cleared");

    // Removal only with ring_enable, forwarding with the solver off
    stop_steps("removal");
    tile_mode[0] = TILE_OFF;
    tile_mode[3] = TILE_OFF;
    ring_background_percent = 40;
    set_ring(2, 1'b0, 4'b0000, 0, 0, probe0, probe1);
    wait_clk(300);
    set_ring(2, 1'b1, 4'b0000, 0, 0, probe0, probe1);
    wait_clk(300);
    power_down();
    wait_clk(300);
    set_ring(2, 1'b0, 4'b0000, 0, 0, probe0, probe1);
    wait_clk(300);
    set_ring(2, 1'b1, 4'b0000, 0, 0, probe0, probe1);
    power_up();
    load_random_config(1'b0);

    // Overflow: a full ring leaves no slot for the own words
    ring_background_percent = 5;
    ring_background_own = 1'b0;
    dropped_before = own_words_dropped;
    set_control(1'b1, 1'b0);
    offer_steps(10, 0, 0);
    wait_delivered_count(delivered_count + 2, steps_of(6), "before overflow");
    overflow_expected = 1'b1;
    ring_background_percent = 100;
    wait_clk(3 * STEP_PERIOD);
    ring_background_percent = 5;
    wait_delivered(steps_of(20), "overflow");
    wait_clk(200);
    if (own_words_dropped == dropped_before)
      report_error("no own word was dropped while the ring was full");
    check_events(32'h1, "ring_overflow");
    write_register(REG_EVENTS, 32'h1);
    check_events(32'h0, "ring_overflow cleared");
    ring_background_percent = 0;

    // Probe selects 6 and 7 put 0 into the own word
    stop_steps("probe selects 6 and 7");
    set_ring(2, 1'b1, 4'b0000, 0, 0, 6, 7);
    set_control(1'b1, 1'b0);
    offer_steps(3, 0, 0);
    wait_delivered(steps_of(8), "probe selects 6 and 7");
    set_ring(2, 1'b1, 4'b0000, 0, 0, 7, 3);
    set_control(1'b1, 1'b0);
    offer_steps(3, 0, 0);
    wait_delivered(steps_of(8), "probe select 7");

    // The own bit of couple_mask is ignored, so steps never wait for the
    // tile's own words
    stop_steps("own bit of couple_mask");
    random_ring_probes(probe0, probe1);
    set_ring(2, 1'b1, 4'b0101, 0, 2, probe0, probe1);
    tile_mode[0] = TILE_FOLLOW;
    tile_mode[3] = TILE_OFF;
    set_control(1'b1, 1'b0);
    offer_steps(6, 0, 0);
    wait_delivered(steps_of(12), "own bit set in couple_mask");

    // Register port resets with a word going round the closed ring
    stop_steps("closed ring");
    dropped_before = own_words_dropped;
    partner_reset_case(1'b1);
    partner_reset_case(1'b0);
    own_reset_case();
    if (own_words_dropped != dropped_before)
      report_error($sformatf("%0d own ring words dropped on the closed ring", own_words_dropped - dropped_before));
  endtask

  // ----------------------------------------------------------------------------
  // Ring: register port reset with a word going round
  // ----------------------------------------------------------------------------

  task close_ring(int place);
    ring_closed = 1'b1;
    ring_place = place;
    ring_background_percent = 0;
    for (int tile = 0; tile < 4; tile++) begin
      tile_enable[tile] = 1'b1;
      tile_mode[tile] = TILE_OFF;
    end
  endtask

  task wait_tile_word(int tile, string what);
    logic [11:0] stamp = tile_sent_stamp[tile];

    for (int i = 0; i < 2 * STEP_BOUND; i++) begin
      if (tile_sent_stamp[tile] != stamp)
        return;
      @(posedge clk);
    end
    report_error($sformatf("tile %0d sent no word (%s)", tile, what));
  endtask

  // The tile (place 2) is coupled to tile 1, which follows its words. Tile 1
  // loses its register port just after it sends a word, so it no longer
  // removes that word and sends nothing until it is set up again. With the
  // host rule, tile 1 leaves the couple_mask before its reset and comes back
  // after it has set ring_enable again. Without it, the tile keeps tile 1
  // coupled throughout and waits for its next word.
  task partner_reset_case(bit host_rule);
    localparam int PLACE = 2;
    localparam int PARTNER = 1;
    int probe0;
    int probe1;
    int passes;
    longint delivered_before;
    longint progress;
    longint seen;
    logic [11:0] stamp;
    string rule = host_rule ? "with the host rule" : "without the host rule";

    close_ring(PLACE);
    random_ring_probes(probe0, probe1);
    tile_mode[PARTNER] = TILE_FOLLOW;
    tile_delay_min[PARTNER] = 1;
    tile_delay_max[PARTNER] = 30;
    set_ring(PLACE, 1'b1, 4'b0010, PARTNER, PARTNER, probe0, probe1);
    set_control(1'b1, 1'b0);
    offer_steps(1000000, 0, 0);
    wait_delivered_count(delivered_count + 4, steps_of(4), {"coupled to tile 1 ", rule});

    if (host_rule) begin
      stop_steps("tile 1 leaves the coupling");
      set_ring(PLACE, 1'b1, 4'b0000, PARTNER, PARTNER, probe0, probe1);
      set_control(1'b1, 1'b0);
      wait_delivered_count(delivered_count + 2, steps_of(2), "tile 1 uncoupled");
    end

    // Register port reset of tile 1 with its word on the ring
    wait_tile_word(PARTNER, rule);
    tile_mode[PARTNER] = TILE_OFF;
    tile_enable[PARTNER] = 1'b0;
    watched_word = tile_sent_word[PARTNER];
    stamp = watched_word[59:48];
    watched_passes = 0;
    watched_captures = 0;
    watching = 1'b1;
    delivered_before = delivered_count;
    wait_clk(6 * STEP_PERIOD);
    progress = delivered_count - delivered_before;
    passes = watched_passes;
    note($sformatf("tile 1 reset %s: its word of stamp %0d passed %0d times and was captured %0d times, %0d steps in six step periods",
                   rule, stamp, passes, watched_captures, progress));
    if (passes < STEP_PERIOD / 12)
      report_error($sformatf("word of tile 1 passed only %0d times after its register port reset", passes));
    if (host_rule) begin
      if (watched_captures != 0)
        report_error($sformatf("word of uncoupled tile 1 captured %0d times", watched_captures));
      if (progress < 4)
        report_error($sformatf("only %0d steps while tile 1 was out of the coupling", progress));
      check_events(32'h0, "tile 1 out of the coupling");
    end
    else begin
      if (watched_captures < 2)
        report_error($sformatf("word of coupled tile 1 captured %0d times on its way round", watched_captures));
      if (progress > 2)
        report_error($sformatf("%0d steps without the words of coupled tile 1", progress));
      check_events(32'h2, "waiting for tile 1");
    end

    // Tile 1 sets ring_enable again, which removes its old word within one
    // revolution, then follows the tile's words again
    tile_enable[PARTNER] = 1'b1;
    wait_clk(24);
    passes = watched_passes;
    if (host_rule) begin
      // The pair restarts at the stamp of the old word, and the first word
      // of tile 1 after the restart comes a step late. The second step then
      // needs exactly the stamp that the old word carried, and would start
      // early on a captured copy of it.
      hub_words_left = 0;
      wait_delivered(steps_of(4), "tile 1 out of the coupling");
      stop_steps("tile 1 rejoins");
      hub_next_tag = {hub_next_tag[13:12], stamp};
      tile_sent_any[PARTNER] = 1'b0;
      set_ring(PLACE, 1'b1, 4'b0010, PARTNER, PARTNER, probe0, probe1);
      set_control(1'b1, 1'b0);
      offer_steps(1000000, 0, 0);
      seen = own_words_seen;
      for (int i = 0; i < 2 * STEP_BOUND && own_words_seen == seen; i++)
        @(posedge clk);
      tile_emit(PARTNER, stamp, clk_cycle + STEP_PERIOD + 20);
      tile_mode[PARTNER] = TILE_FOLLOW;
    end
    else begin
      // The first step of tile 1 after its restart sends the next stamp
      tile_mode[PARTNER] = TILE_FOLLOW;
      tile_emit(PARTNER, stamp + 12'd1, clk_cycle + 1);
    end
    wait_delivered_count(delivered_count + 2, steps_of(2), {"tile 1 back ", rule});
    write_register(REG_EVENTS, 32'h2);
    wait_delivered_count(delivered_count + 4, steps_of(4), {"tile 1 back ", rule});
    hub_words_left = 0;
    wait_delivered(steps_of(4), {"tile 1 back ", rule});
    if (watched_passes != passes)
      report_error("word of tile 1 still going round after ring_enable was set again");
    watching = 1'b0;
    stop_steps("end of the tile 1 case");
    check_events(32'h0, {"tile 1 back ", rule});
  endtask

  // The tile loses its register port just after its own word has left. With
  // ring_enable cleared it forwards that word at every revolution, and it
  // removes the word at the first pass after ring_enable is set again.
  task own_reset_case();
    localparam int PLACE = 2;
    int probe0;
    int probe1;
    int passes;
    longint seen;

    close_ring(PLACE);
    random_ring_probes(probe0, probe1);
    set_ring(PLACE, 1'b1, 4'b0000, 0, 0, probe0, probe1);
    set_control(1'b1, 1'b0);
    offer_steps(1000000, 0, 0);
    wait_delivered_count(delivered_count + 3, steps_of(3), "own words on a closed ring");

    seen = own_words_seen;
    for (int i = 0; i < 2 * STEP_BOUND && own_words_seen == seen; i++)
      @(posedge clk);
    if (own_words_seen == seen)
      report_error("no own word left before the register port reset");
    watched_word = own_last_word;
    watched_passes = 0;
    watching = 1'b1;
    ring_hold = 1'b1;
    hub_words_left = 0;
    pulse_reset(1'b0, 1'b1, 8);
    wait_clk(8);
    ring_hold = 1'b0;
    ring_release();

    power_up();
    load_random_tables(1'b0);
    passes = watched_passes;
    note($sformatf("own word of stamp %0d passed %0d times with ring_enable cleared", watched_word[59:48], passes));
    if (passes < 16)
      report_error($sformatf("own word passed only %0d times after the register port reset", passes));
    set_ring(PLACE, 1'b1, 4'b0000, 0, 0, probe0, probe1);
    passes = watched_passes;
    wait_clk(36);
    if (watched_passes != passes)
      report_error("own word still forwarded after ring_enable was set again");
    watching = 1'b0;

    set_control(1'b1, 1'b0);
    offer_steps(4, 0, 0);
    wait_delivered(steps_of(8), "after the register port reset");
    stop_steps("end of the own word case");
    ring_closed = 1'b0;
  endtask

  // ----------------------------------------------------------------------------
  // Run: backpressure
  // ----------------------------------------------------------------------------

  task test_backpressure();
    longint delivered_before;
    longint accepted_before;

    watchdog_cycles = run_budget(1, 220, 6000);
    power_up();
    load_random_config(1'b0);
    setup_coupling(1, 4'b1000);
    set_control(1'b1, 1'b1);
    hub_out_mode = 2;
    hub_out_forced = 1'b1;

    // hub_out_ready low for ten steps with inputs present
    offer_steps(40, 0, 0);
    wait_delivered_count(delivered_count + 3, steps_of(6), "before the stall");
    hub_out_forced = 1'b0;
    delivered_before = delivered_count;
    accepted_before = accepted_count;
    wait_clk(10 * STEP_PERIOD);
    if (delivered_count != delivered_before)
      report_error("probe word taken while hub_out_ready was low");
    note($sformatf("during the stall %0d inputs were taken", accepted_count - accepted_before));
    if (accepted_count - accepted_before > 4)
      report_error($sformatf("%0d step inputs taken while no probe word could leave", accepted_count - accepted_before));
    hub_out_forced = 1'b1;
    wait_delivered(steps_of(40), "after the stall");

    // Random ready with gaps on the input
    hub_out_mode = 1;
    hub_out_percent = 30;
    offer_steps(30, 0, STEP_BOUND);
    wait_delivered(steps_of(150), "random ready, gaps");
    hub_out_percent = 85;
    offer_steps(30, 0, 4);
    wait_delivered(steps_of(150), "random ready, short gaps");

    // Ready toggling around single steps
    hub_out_mode = 2;
    for (int i = 0; i < 6; i++) begin
      hub_out_forced = 1'b0;
      offer_steps(1 + i % 3, 0, 0);
      wait_clk($urandom_range(50, 400));
      hub_out_forced = 1'b1;
      wait_delivered(steps_of(20), "single steps");
    end
    hub_out_mode = 0;
    check_trace_recent(12);
    check_events(32'h0, "backpressure events");
  endtask

  // ----------------------------------------------------------------------------
  // Run: power
  // ----------------------------------------------------------------------------

  task test_power();
    logic [31:0] data;
    longint held;

    watchdog_cycles = run_budget(7, 200, 8000);

    // Inputs offered before the solver has power are not taken
    hub_next_tag = $urandom();
    offer_steps(70, 0, 0);
    wait_clk(200);
    if (accepted_count != 0)
      report_error("hub input taken before solver_run was set");

    power_up();
    load_random_config(1'b1);
    setup_coupling(0, 4'b0010);
    wait_clk(100);
    if (accepted_count != 0)
      report_error("hub input taken before solver_run was set");
    set_control(1'b1, 1'b1);
    wait_delivered_count(20, steps_of(30), "first run");

    // Power-down with hub_in_valid held high
    power_down();
    check_register(REG_STATUS, 32'h4, 32'h7, "solver off");
    cfg_refused("solver off");
    held = pending.size();
    note($sformatf("%0d step inputs held across the power cycle", held));
    if (held == 0)
      report_error("no step input held in the buffer across the power cycle");
    if (!hub_in_valid)
      report_error("hub_in_valid not held high during the power cycle");
    ring_background_percent = 30;
    wait_clk(600);
    ring_background_percent = 0;

    // Power-up, one register write a step
    set_power(1'b1, 1'b1, 1'b1);
    repeat (4) @(posedge aclk);
    set_power(1'b1, 1'b1, 1'b0);
    wait_status_bit(STATUS_SOLVER_RESET, 1'b0, 20, "solver reset release");
    set_power(1'b0, 1'b1, 1'b0);

    // Only solver_clk_en clear
    set_power(1'b0, 1'b0, 1'b0);
    read_expect(REG_CFG_DATA, data, RESP_SLVERR, "solver_clk_en = 0 alone");
    set_power(1'b0, 1'b1, 1'b0);

    check_solver_cleared("after the power cycle");
    load_random_config(1'b1);
    if (pending.size() != held)
      report_error("hub input taken before solver_run was set again");
    set_control(1'b1, 1'b1);
    wait_delivered(steps_of(120), "after power-up");
    check_trace_recent(12);

    // Solver resets with the solver clock stopped
    core_reset_clock_stopped();
    for (int round = 0; round < 10; round++)
      port_reset_in_step(round, 10);
  endtask

  // ----------------------------------------------------------------------------
  // Solver resets with the solver clock stopped
  // ----------------------------------------------------------------------------

  // A solver reset clears the row scales and element tables, and the banks
  // keep their words.
  task check_solver_cleared(string what);
    for (int i = 0; i < 6; i++) begin
      cfg_check(16'h0800 + 16'($urandom_range(0, 23)));
      cfg_check(16'h0C00 + 16'(8 * $urandom_range(0, 17) + $urandom_range(0, 7)));
      cfg_check(matrix_address($urandom_range(0, LANES - 1), $urandom_range(0, 23), $urandom_range(0, K - 1)));
    end
  endtask

  task run_steps(longint count, string what);
    set_control(1'b1, 1'b0);
    offer_steps(count, 0, 0);
    wait_delivered(steps_of(count + 2), what);
    stop_steps(what);
  endtask

  // Power-down to the clock stop (steps 1 to 4), then rst_n at its minimum
  // length, so the solver reset is asserted and released with the clock
  // stopped. The power-down and power-up then go on in order.
  task core_reset_clock_stopped();
    set_ring(0, 1'b0, 4'b0000, 0, 0, 0, 1);
    run_steps(6, "before the core reset with the clock stopped");
    set_power(1'b1, 1'b1, 1'b0);
    set_power(1'b1, 1'b0, 1'b0);
    pulse_reset(1'b1, 1'b0, 8);
    wait_status_bit(STATUS_SOLVER_RESET, 1'b0, 20, "solver reset release, clock stopped");
    check_register(REG_STATUS, 32'h0, 32'h6, "after the core reset with the clock stopped");
    set_power(1'b1, 1'b0, 1'b1);
    wait_clk(40);
    power_up();
    check_solver_cleared("after the core reset with the clock stopped");
    load_random_tables(1'b0);
    run_steps(4, "after the core reset with the clock stopped");
  endtask

  // One step alone on an idle solver, cut by a register port reset a chosen
  // number of cycles after it was taken. The reset clears POWER, so the
  // solver clock stops at once and the solver reset follows two cycles
  // later, with the pipelines frozen at that point of the step. The step's
  // probe word leaves if its last probe row reached the hub before the
  // clamps closed, and is discarded otherwise. Power-up follows in order,
  // then steps on reloaded tables.
  int cut_last_abandoned = -1;
  int cut_first_delivered = 1 << 30;

  task port_reset_in_step(int round, int rounds);
    int span = 24 * K + 24;
    int offset = 2 + (round * span) / rounds + $urandom_range(0, span / rounds - 1);
    longint step_number;
    longint handshake;
    bit delivered;

    set_ring(0, 1'b0, 4'b0000, 0, 0, 0, 1);
    set_control(1'b1, 1'b0);
    step_number = accepted_count;
    offer_steps(1, 0, 0);
    wait_accepted_count(step_number + 1, steps_of(1), "step before the register port reset");
    handshake = clk_cycle;

    // The model computes the step now, before the reset clears its state
    snapshot_pending();
    compute_until(step_number);
    while (clk_cycle < handshake + 3 + offset)
      @(posedge clk);
    pulse_reset(1'b0, 1'b1, 8);
    wait_clk(40);
    delivered = (pending.size() == 0);
    if (!delivered)
      drop_pending("the register port reset");
    if (delivered && offset > cut_last_abandoned && offset < cut_first_delivered)
      cut_first_delivered = offset;
    if (!delivered && offset > cut_last_abandoned)
      cut_last_abandoned = offset;
    note($sformatf("register port reset %0d cycles into a step: probe word %s", offset,
                   delivered ? "delivered" : "discarded"));

    power_up();
    check_solver_cleared("after the register port reset in a step");
    load_random_tables(1'b0);
    run_steps(3, "after the register port reset in a step");

    if (round == rounds - 1) begin
      note($sformatf("probe word discarded up to %0d cycles into the step, delivered from %0d",
                     cut_last_abandoned, cut_first_delivered));
      if (cut_last_abandoned < 0 || cut_first_delivered > span || cut_last_abandoned >= cut_first_delivered)
        report_error($sformatf("cut steps: last discarded at %0d cycles, first delivered at %0d",
                               cut_last_abandoned, cut_first_delivered));
    end
  endtask

  // ----------------------------------------------------------------------------
  // Run: mbist
  // ----------------------------------------------------------------------------

  task wait_mbist_done(int limit, string what, output logic [31:0] status);
    for (int i = 0; i < limit; i++) begin
      read_register(REG_MBIST_STATUS, status);
      if (!status[0] && status[1])
        return;
      wait_clk(200);
    end
    report_error($sformatf("memory test %s not done", what));
  endtask

  task check_trace_refused(int count);
    logic [31:0] data;

    for (int i = 0; i < count; i++)
      read_expect(trace_address($urandom_range(0, 5), $urandom_range(0, 511)), data, RESP_SLVERR,
                  "trace read during the trace test");
  endtask

  // One MBIST_STATUS read with its AR handshake at a given clk edge, which
  // must be an aclk edge. The register takes the status at that edge.
  task status_read_at(longint handshake_edge, output logic [31:0] data);
    data = '0;
    if (read_tickets != reads_finished || clk_cycle >= handshake_edge - 1) begin
      report_error($sformatf("status read for clk edge %0d not placed: clk %0d, %0d reads queued",
                             handshake_edge, clk_cycle, read_tickets - reads_finished));
      return;
    end
    while (clk_cycle < handshake_edge - 1)
      @(posedge clk);
    s_axi_araddr <= REG_MBIST_STATUS;
    s_axi_arvalid <= 1'b1;
    @(posedge clk);
    s_axi_arvalid <= 1'b0;
    s_axi_rready <= 1'b1;
    if (!aclk || !sampled.s_axi_arready)
      report_error($sformatf("status read not taken at clk edge %0d", handshake_edge));
    do
      @(posedge aclk);
    while (!(sampled.s_axi_rvalid && sampled.s_axi_rready));
    data = sampled.s_axi_rdata;
    s_axi_rready <= 1'b0;
    axi_reads++;
    if (sampled.s_axi_rresp != RESP_OKAY)
      report_error($sformatf("status read at clk edge %0d answered %0d", handshake_edge, sampled.s_axi_rresp));
  endtask

  // The test sets done exactly its length after the first clk edge that
  // follows the aclk edge of the MBIST_CONTROL write. That end lies between
  // two aclk edges, and the status reads busy at the edge before it and
  // done at the edge after it. Reads back to back are two aclk cycles apart,
  // so one of the two edges next to the end is read, as end_after selects,
  // and the read on the other side is one aclk cycle further out.
  task check_test_length(int length, bit end_after, string what);
    logic [31:0] status;
    longint done_edge = mbist_write_edge + 1 + length;
    longint busy_edge = end_after ? done_edge - 3 : done_edge - 1;

    status_read_at(busy_edge, status);
    if (status[1:0] != 2'b01)
      report_error($sformatf("memory test %s: MBIST_STATUS 0x%08h %0d clk cycles before its end, expected busy",
                             what, status, done_edge - busy_edge));
    status_read_at(busy_edge + 4, status);
    if (status[1:0] != 2'b10)
      report_error($sformatf("memory test %s: MBIST_STATUS 0x%08h %0d clk cycles after its end, expected done",
                             what, status, busy_edge + 4 - done_edge));
  endtask

  task check_banks_cleared(int count);
    for (int i = 0; i < count; i++)
      cfg_check(matrix_address($urandom_range(0, LANES - 1), $urandom_range(0, 23), $urandom_range(0, K - 1)));
  endtask

  // Reads of written entries, back to back, while a trace test is started
  // a number of aclk cycles in. Each answers the entry's word with OKAY
  // until the test holds the buffers, and SLVERR with data 0 from then on.
  task trace_test_race(int lead);
    logic [31:0] status;
    logic [31:0] data;
    int response;
    int probe;
    int entry;
    int answered = 0;
    int refused = 0;
    int saved_delay = axi_delay_max;

    axi_delay_max = 0;
    fork
      begin
        repeat (lead) @(posedge aclk);
        write_register(REG_MBIST_CONTROL, 32'h2);
      end
      while (refused < 2) begin
        probe = $urandom_range(0, 5);
        entry = (trace_pointer_shadow + 511 - $urandom_range(0, 7)) % 512;
        axi_read_full(trace_address(probe, entry), data, response);
        axi_reads++;
        if (response == RESP_SLVERR) begin
          refused++;
          if (data !== 32'h0)
            report_error($sformatf("refused trace read returned 0x%08h", data));
        end
        else if (response == RESP_OKAY) begin
          answered++;
          if (refused > 0)
            report_error("trace read answered after one was refused by the trace test");
          if (data !== trace_shadow[probe][entry])
            report_error($sformatf("trace probe %0d entry %0d read 0x%08h as the test started, expected 0x%08h",
                                   probe, entry, data, trace_shadow[probe][entry]));
        end
        else
          report_error($sformatf("trace read as the test started: response %0d", response));
      end
    join
    axi_delay_max = saved_delay;
    note($sformatf("trace test %0d aclk cycles into the reads: %0d answered", lead, answered));
    wait_mbist_done(80, "trace, against reads", status);
    if (status[21:16] != 6'h3F)
      report_error($sformatf("trace test against reads gave 0x%08h", status));
    trace_shadow_cleared();
  endtask

  task test_mbist();
    logic [31:0] status;
    longint delivered_before;

    watchdog_cycles = run_budget(7, 100, 7 * TRACE_TEST_CYCLES + 3 * BANK_TEST_CYCLES + 6000);

    // Refused while isolated, never a pass
    write_register(REG_MBIST_CONTROL, 32'h1);
    for (int i = 0; i < 6; i++) begin
      read_register(REG_MBIST_STATUS, status);
      if (status[0] || status[1] || status[15:8] != 0)
        report_error($sformatf("bank test with iso_en = 1 ran or passed, MBIST_STATUS 0x%08h", status));
    end
    if (!status[2])
      report_error("bank test with iso_en = 1 not flagged as refused");

    // Refused while steps run, probes stay exact
    power_up();
    load_random_config(1'b1);
    setup_coupling(3, 4'b0100);
    set_control(1'b1, 1'b0);
    offer_steps(20, 0, 0);
    wait_delivered_count(delivered_count + 4, steps_of(6), "before the refused test");
    write_register(REG_MBIST_CONTROL, 32'h1);
    read_register(REG_MBIST_STATUS, status);
    if (!status[2] || status[0])
      report_error($sformatf("bank test during steps not refused, MBIST_STATUS 0x%08h", status));
    wait_delivered(steps_of(60), "steps after the refused test");

    // Bank test with steps held
    stop_steps("bank test");
    write_register(REG_MBIST_CONTROL, 32'h1);
    model_banks_cleared();
    read_register(REG_MBIST_STATUS, status);
    if (!status[0])
      report_error($sformatf("bank test not busy after start, MBIST_STATUS 0x%08h", status));
    check_register(REG_STATUS, 32'h1 << STATUS_MBIST_BUSY, 32'h18, "mbist_busy during the bank test");
    cfg_refused("bank test");
    delivered_before = delivered_count;
    set_control(1'b1, 1'b0);
    offer_steps(3, 0, 0);
    for (int i = 0; i < 400; i++) begin
      read_register(REG_MBIST_STATUS, status);
      if (!status[0])
        break;
      if (delivered_count != delivered_before)
        report_error("step ran during the bank test");
    end
    wait_mbist_done(20, "banks", status);
    if (status[15:8] != BANK_PASS_ALL || status[2])
      report_error($sformatf("bank test result 0x%08h, expected every bank passed", status));
    wait_delivered(steps_of(20), "steps held by the bank test");

    // Reload after the bank test, then run
    stop_steps("reload");
    check_banks_cleared(24);
    load_random_config(1'b1);
    set_control(1'b1, 1'b0);
    offer_steps(10, 0, 0);
    wait_delivered(steps_of(20), "steps after the reload");

    // Trace test, with trace reads refused
    stop_steps("trace test");
    write_register(REG_MBIST_CONTROL, 32'h2);
    check_trace_refused(6);
    check_test_length(TRACE_TEST_LENGTH, 1'b0, "trace");
    wait_mbist_done(80, "trace", status);
    if (status[21:16] != 6'h3F)
      report_error($sformatf("trace test result 0x%08h, expected every buffer passed", status));
    trace_shadow_cleared();
    check_trace_sample(12);

    // Trace reads against the start of a trace test
    set_control(1'b1, 1'b1);
    offer_steps(8, 0, 0);
    wait_delivered(steps_of(20), "steps before the trace test races");
    stop_steps("trace test races");
    for (int lead = 0; lead < 4; lead++)
      trace_test_race(lead);

    // Bank test alone clears trace_pass
    write_register(REG_MBIST_CONTROL, 32'h1);
    model_banks_cleared();
    read_register(REG_MBIST_STATUS, status);
    if (!status[0] || status[21:16] != 6'h00)
      report_error($sformatf("bank test alone after a trace pass read 0x%08h at its start, %s",
                             status, "expected busy and trace_pass 0"));
    wait_mbist_done(20, "banks alone", status);
    if (status[15:8] != BANK_PASS_ALL || status[2] || status[21:16] != 6'h00)
      report_error($sformatf("bank test alone after a trace pass gave 0x%08h, %s",
                             status, "expected every bank passed and trace_pass 0"));

    // Trace test with the solver off, banks read as not passed
    power_down();
    write_register(REG_MBIST_CONTROL, 32'h2);
    check_test_length(TRACE_TEST_LENGTH, 1'b1, "trace, solver off");
    wait_mbist_done(80, "trace, solver off", status);
    if (status[21:16] != 6'h3F || status[15:8] != 8'h00)
      report_error($sformatf("trace test with the solver off gave 0x%08h", status));
    trace_shadow_cleared();
    check_trace_sample(12);
    write_register(REG_MBIST_CONTROL, 32'h1);
    read_register(REG_MBIST_STATUS, status);
    if (!status[2] || status[15:8] != 8'h00)
      report_error($sformatf("bank test with the solver off gave 0x%08h", status));
    if (status[0] || status[21:16] != 6'h00)
      report_error($sformatf("refused request after a trace pass gave 0x%08h, %s",
                             status, "expected no test running and trace_pass 0"));

    // Both tests, banks first
    power_up();
    write_register(REG_MBIST_CONTROL, 32'h3);
    model_banks_cleared();
    check_test_length(BANK_TEST_LENGTH + TRACE_TEST_LENGTH, 1'b1, "banks and trace");
    wait_mbist_done(120, "banks and trace", status);
    if (status[15:8] != BANK_PASS_ALL || status[21:16] != 6'h3F)
      report_error($sformatf("both tests gave 0x%08h", status));
    check_banks_cleared(24);
    check_trace_sample(12);
    load_random_config(1'b1);
    set_control(1'b1, 1'b0);
    offer_steps(6, 0, 0);
    wait_delivered(steps_of(20), "steps after both tests");
  endtask

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------

  // Assert one or both resets for a number of clk cycles, from a clk edge
  task pulse_reset(bit core, bit axi, int clk_cycles);
    @(posedge clk);
    if (axi)
      axi_abort = 1'b1;
    if (core)
      rst_n <= 1'b0;
    if (axi)
      aresetn <= 1'b0;
    repeat (clk_cycles) @(posedge clk);
    if (core)
      rst_n <= 1'b1;
    if (axi)
      aresetn <= 1'b1;
    if (axi) begin
      @(posedge clk);
      axi_abort = 1'b0;
    end
  endtask

  task start_traffic(int own_tile, logic [3:0] mask, longint steps, int gap_max, bit full_config = 1'b1);
    power_up();
    if (full_config)
      load_random_config(1'b0);
    else
      load_random_tables(1'b0);
    setup_coupling(own_tile, mask);
    ring_background_percent = 15;
    ring_background_own = 1'b1;
    set_control(1'b1, 1'b1);
    offer_steps(steps, 0, gap_max);
  endtask

  // After a core reset the tables are cleared and steps run on them until
  // the host reloads.
  task reload_after_reset();
    stop_steps("reload after reset");
    load_random_config(1'b1);
    set_control(1'b1, 1'b1);
  endtask

  task test_reset_core();
    logic [31:0] data;
    int response;
    int slverr_seen;
    int okay_seen;

    watchdog_cycles = run_budget(7, 40, 12000);
    hub_out_mode = 1;
    hub_out_percent = 80;
    start_traffic(1, 4'b0000, 1000000, 20);

    for (int round = 0; round < 3; round++) begin
      wait_clk($urandom_range(300, 900));

      // Overflow set before the reset must be cleared by it
      if (round == 1) begin
        overflow_expected = 1'b1;
        ring_background_percent = 100;
        ring_background_own = 1'b0;
        wait_clk(3 * STEP_PERIOD);
        ring_background_percent = 15;
        wait_clk(20);
        check_events(32'h1, "overflow before the reset");
      end

      // The first reset has the minimum length, the others leave time to
      // read STATUS and a trace entry while the core domain is in reset.
      fork
        pulse_reset(1'b1, 1'b0, (round == 0) ? 8 : $urandom_range(60, 90));
        if (round > 0) begin
          repeat (3) @(posedge aclk);
          check_register(REG_STATUS, 32'h2, 32'h2, "core_reset during rst_n");
          check_trace_entry(0, (trace_pointer_shadow + 511) % 512);
        end
      join
      wait_clk(8);
      check_events(32'h0, "sticky events after the core reset");
      check_register(REG_TRACE_POINTER, 32'h0, 32'h1FF, "trace pointer after the core reset");
      wait_clk($urandom_range(200, 500));
      reload_after_reset();
      wait_clk(600);
    end

    // Indirect accesses across the end of a core reset
    hub_words_left = 0;
    stop_steps("access after reset");
    slverr_seen = 0;
    okay_seen = 0;
    fork
      pulse_reset(1'b1, 1'b0, 8);
      begin
        for (int i = 0; i < 12; i++) begin
          axi_read_full(REG_CFG_DATA, data, response);
          if (response == RESP_SLVERR) begin
            if (okay_seen > 0)
              report_error("indirect read refused after one had been accepted past the reset");
            slverr_seen++;
          end
          else if (response == RESP_OKAY) begin
            okay_seen++;
            if (data !== {16'h0, model.cfg_read(cfg_addr_mirror)})
              report_error($sformatf("indirect read after the reset gave 0x%08h", data));
          end
        end
      end
    join
    note($sformatf("indirect reads across the reset: %0d refused, %0d accepted", slverr_seen, okay_seen));
    if (slverr_seen == 0 || okay_seen == 0)
      report_error("indirect reads did not span the core reset");
    set_control(1'b1, 1'b1);
    offer_steps(6, 0, 0);
    hub_out_mode = 0;
    wait_delivered(steps_of(20), "after the last reset");
    check_trace_recent(6);
  endtask

  // The reset is asserted 20 cycles after a probe word leaves, so the step
  // in flight has delivered its word and the next one has not started.
  task test_reset_axi();
    logic [31:0] data;
    int response;
    longint held;

    watchdog_cycles = run_budget(7, 120, 4000);
    start_traffic(1, 4'b0001, 1000000, 0);

    for (int round = 0; round < 3; round++) begin
      wait_delivered_count(delivered_count + 5, steps_of(20), "before the register port reset");
      wait_delivered_count(delivered_count + 1, steps_of(2), "word before the reset");
      wait_clk(20);
      fork
        pulse_reset(1'b0, 1'b1, (round == 0) ? 8 : $urandom_range(8, 30));
        begin
          // An access that starts in the first cycle after the reset ends
          while (aresetn !== 1'b0)
            @(posedge clk);
          while (aresetn !== 1'b1)
            @(posedge clk);
          s_axi_araddr <= REG_ID;
          s_axi_arvalid <= 1'b1;
          do
            @(posedge aclk);
          while (!(sampled.s_axi_arvalid && sampled.s_axi_arready));
          s_axi_arvalid <= 1'b0;
          s_axi_rready <= 1'b1;
          do
            @(posedge aclk);
          while (!sampled.s_axi_rvalid);
          if (sampled.s_axi_rdata !== ID_VALUE || sampled.s_axi_rresp !== RESP_OKAY)
            report_error($sformatf("first read after the register port reset: 0x%08h response %0d",
                                   sampled.s_axi_rdata, sampled.s_axi_rresp));
          s_axi_rready <= 1'b0;
        end
      join

      // Registers back at their reset values, ring forwarding everything
      check_register(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "after the register port reset");
      check_register(REG_POWER, 32'h5, 32'hFFFF_FFFF, "after the register port reset");
      check_register(REG_RING, 32'h0010_0000, 32'hFFFF_FFFF, "after the register port reset");
      wait_clk(300);
      held = pending.size();
      note($sformatf("%0d step inputs held after the register port reset", held));

      power_up();
      load_random_config(1'b1);
      setup_coupling(1, 4'b0001);
      set_control(1'b1, 1'b1);
    end
    hub_words_left = 0;
    wait_delivered(steps_of(40), "after the register port resets");
    check_trace_recent(6);
  endtask

  // One configuration transfer with a reset asserted a number of clk cycles
  // after its address and data were taken.
  task reset_in_transfer(bit core, bit axi, bit write, int delay);
    logic [15:0] address = matrix_address($urandom_range(0, LANES - 1), $urandom_range(0, 23), 0);
    logic [31:0] data;
    int response = -2;
    longint accept_before = write ? aw_accept_cycle : ar_accept_cycle;
    longint start;
    logic [15:0] value = $urandom();

    cfg_write(address, $urandom());
    fork
      begin
        if (write)
          axi_write_full(REG_CFG_DATA, {16'h0, value}, 4'hF, response);
        else
          axi_read_full(REG_CFG_DATA, data, response);
      end
      begin
        start = clk_cycle;
        while ((write ? aw_accept_cycle : ar_accept_cycle) == accept_before && clk_cycle - start < 2 * ACCESS_LIMIT)
          @(posedge clk);
        repeat (delay) @(posedge clk);
        pulse_reset(core, axi, 8);
      end
    join
    if (!axi && response < 0)
      report_error($sformatf("indirect %s cut by a core reset %0d cycles in got no response",
                             write ? "write" : "read", delay));
    if (!axi && response == RESP_OKAY && write)
      model.cfg_write(address, value);

    // The configuration bus works afterwards
    wait_clk(8);
    if (axi)
      power_up();
    else
      wait_status_bit(STATUS_SOLVER_RESET, 1'b0, 20, "solver reset release");
    write_register(REG_CFG_ADDR, {16'h0, address});
    cfg_write(address, ~value);
    cfg_check(address);
    cfg_check(16'h0800 + 16'($urandom_range(0, 23)));
  endtask

  // A CFG_DATA write and a CFG_DATA read taken behind it, with a core reset
  // asserted a number of clk cycles after the write was taken. The read is
  // served after the write, so an OKAY read returns the written word.
  task reset_in_queue(int delay, inout int read_okay, inout int read_refused);
    logic [15:0] address = matrix_address($urandom_range(0, LANES - 1), $urandom_range(0, 23),
                                          $urandom_range(0, K - 1));
    logic [15:0] old_value = 16'h8000 | 16'($urandom());
    logic [15:0] new_value = ~old_value;
    logic [31:0] data;
    int write_response = -2;
    int read_response = -2;
    longint accept_before;
    int saved_delay = axi_delay_max;

    cfg_write(address, old_value);
    accept_before = aw_accept_cycle;
    axi_delay_max = 0;
    fork
      axi_write_full(REG_CFG_DATA, {16'h0, new_value}, 4'hF, write_response);
      begin
        while (aw_accept_cycle == accept_before)
          @(posedge aclk);
        @(posedge aclk);
        axi_read_full(REG_CFG_DATA, data, read_response);
      end
      begin
        while (aw_accept_cycle == accept_before)
          @(posedge clk);
        repeat (delay) @(posedge clk);
        pulse_reset(1'b1, 1'b0, 8);
      end
    join
    axi_delay_max = saved_delay;

    if (read_response == RESP_OKAY) begin
      read_okay++;
      if (write_response != RESP_OKAY || data !== {16'h0, new_value})
        report_error($sformatf("read behind a write cut %0d cycles in: OKAY with 0x%08h, write response %0d, written 0x%04h",
                               delay, data, write_response, new_value));
    end
    else if (read_response == RESP_SLVERR)
      read_refused++;
    else
      report_error($sformatf("read behind a write cut %0d cycles in: response %0d", delay, read_response));

    // The write may have been performed whatever its response
    wait_status_bit(STATUS_SOLVER_RESET, 1'b0, 20, "solver reset release");
    cfg_write(address, old_value);
    cfg_check(address);
  endtask

  task test_reset_both();
    int read_okay;
    int read_refused;

    watchdog_cycles = run_budget(3, 80, 1500 * ACCESS_CYCLES + 6000);

    // Both resets together at the minimum length, mid-traffic
    for (int round = 0; round < 3; round++) begin
      hub_out_mode = 1;
      start_traffic(2, 4'b0010, 1000000, 10, round == 0);
      wait_clk($urandom_range(400, 1500));
      pulse_reset(1'b1, 1'b1, (round == 0) ? 8 : $urandom_range(8, 30));
      hub_words_left = 0;
      wait_clk(10);
      check_register(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "after both resets");
      check_register(REG_POWER, 32'h5, 32'hFFFF_FFFF, "after both resets");
      check_register(REG_TRACE_POINTER, 32'h0, 32'hFFFF_FFFF, "after both resets");
      check_events(32'h0, "after both resets");
      hub_out_mode = 0;
      power_up();
      load_random_tables(1'b1);
      setup_coupling(2, 4'b0010);
      set_control(1'b1, 1'b1);
      offer_steps(8, 0, 0);
      wait_delivered(steps_of(30), "after both resets");
      stop_steps("next round");
      ring_background_percent = 0;
      for (int tile = 0; tile < 4; tile++)
        tile_mode[tile] = TILE_OFF;
    end

    // A reset in each cycle of a configuration transfer
    power_up();
    for (int kind = 0; kind < 3; kind++)
      for (int delay = 0; delay < 12; delay++)
        for (int write = 0; write < 2; write++)
          reset_in_transfer(kind != 1, kind != 0, write[0], delay);

    // A read queued behind a write, with a core reset in each cycle of the pair
    read_okay = 0;
    read_refused = 0;
    for (int delay = 0; delay < 48; delay++)
      reset_in_queue(delay, read_okay, read_refused);
    note($sformatf("reads queued behind a cut write: %0d OKAY, %0d SLVERR", read_okay, read_refused));
    if (read_okay == 0 || read_refused == 0)
      report_error("the core resets did not span the queued read");
  endtask

  // ----------------------------------------------------------------------------
  // Run: reset_edge
  // ----------------------------------------------------------------------------

  // Edge k is the first clk edge that samples rst_n low, and the core reset
  // reaches the domain after edge k + 1. hub_in_ready and hub_out_valid
  // clear with it, while hub_out_data takes it at edge k + 2 and so holds its
  // word one cycle longer. A sample read at edge e shows the ports after e - 1.
  task test_reset_edge();
    logic         ready_before;
    logic         valid_before;
    logic [143:0] data_before;
    longint       start;
    int           settled;

    watchdog_cycles = run_budget(1, 4, 4000);
    power_up();
    load_random_config(1'b0);
    set_control(1'b1, 1'b0);
    hub_out_mode = 2;
    hub_out_forced = 1'b0;
    offer_steps(1, 0, 0);

    // One probe word held with the input buffer empty
    start = clk_cycle;
    settled = 0;
    while (settled < 4 && clk_cycle - start < steps_of(2)) begin
      @(posedge clk);
      if (sampled.hub_in_ready && !sampled.hub_in_valid && sampled.hub_out_valid
          && !sampled.hub_out_ready && hub_words_left == 0)
        settled++;
      else
        settled = 0;
    end

    // The pin follows at the falling edge, between edges k - 1 and k
    rst_n <= 1'b0;

    // Edge k
    @(posedge clk);
    ready_before = sampled.hub_in_ready;
    valid_before = sampled.hub_out_valid;
    data_before = sampled.hub_out_data;
    if (settled < 4 || sampled.rst_n !== 1'b0 || ready_before !== 1'b1 || valid_before !== 1'b1
        || sampled.hub_out_ready !== 1'b0 || sampled.hub_in_valid !== 1'b0)
      report_error($sformatf("no held probe word with hub_in_ready high before rst_n fell (ready %b valid %b hub_out_ready %b hub_in_valid %b, %0d settled cycles)",
                             ready_before, valid_before, sampled.hub_out_ready, sampled.hub_in_valid, settled));
    if (rst_samples[1:0] !== 2'b10)
      report_error($sformatf("rst_n at edges k - 1 and k was %b, expected 10", rst_samples[1:0]));
    if (data_before === '0 || $isunknown(data_before))
      report_error($sformatf("held probe word 0x%036h cannot show its clear", data_before));
    note($sformatf("rst_n first sampled low with hub_in_ready %b and probe word 0x%036h held",
                   ready_before, data_before));

    // Everything kept after edge k
    @(posedge clk);
    if (sampled.hub_out_ready !== 1'b0 || sampled.hub_in_valid !== 1'b0)
      report_error("hub handshake inputs moved after edge k");
    if (sampled.hub_in_ready !== ready_before || sampled.hub_out_valid !== valid_before
        || sampled.hub_out_data !== data_before)
      report_error($sformatf("after edge k hub_in_ready %b hub_out_valid %b hub_out_data 0x%036h, expected %b %b 0x%036h as before the reset",
                             sampled.hub_in_ready, sampled.hub_out_valid, sampled.hub_out_data,
                             ready_before, valid_before, data_before));

    // Flags clear after edge k + 1, the word still held
    @(posedge clk);
    if (sampled.hub_out_ready !== 1'b0 || sampled.hub_in_valid !== 1'b0)
      report_error("hub handshake inputs moved after edge k + 1");
    if (sampled.hub_in_ready !== 1'b0 || sampled.hub_out_valid !== 1'b0)
      report_error($sformatf("after edge k + 1 hub_in_ready %b hub_out_valid %b, expected 0 0",
                             sampled.hub_in_ready, sampled.hub_out_valid));
    if (sampled.hub_out_data !== data_before)
      report_error($sformatf("after edge k + 1 hub_out_data 0x%036h, expected the held word 0x%036h",
                             sampled.hub_out_data, data_before));

    // Word cleared from edge k + 2 to the end of the pulse
    for (int edge_index = 2; edge_index < 8; edge_index++) begin
      @(posedge clk);
      if (sampled.hub_in_ready !== 1'b0 || sampled.hub_out_valid !== 1'b0 || sampled.hub_out_data !== '0)
        report_error($sformatf("after edge k + %0d hub_in_ready %b hub_out_valid %b hub_out_data 0x%036h, expected 0",
                               edge_index, sampled.hub_in_ready, sampled.hub_out_valid, sampled.hub_out_data));
    end
    rst_n <= 1'b1;

    // Ready again once both domains leave reset, the held word lost
    start = clk_cycle;
    while (sampled.hub_in_ready !== 1'b1 && clk_cycle - start < 16) begin
      @(posedge clk);
      if (sampled.hub_out_valid !== 1'b0)
        report_error("hub_out_valid high after the core reset with no step taken");
    end
    if (sampled.hub_in_ready !== 1'b1)
      report_error("hub_in_ready still low 16 clk cycles after rst_n rose");
    hub_out_mode = 0;
  endtask

  // ----------------------------------------------------------------------------
  // Run: trace
  // ----------------------------------------------------------------------------

  task test_trace();
    logic [31:0] data;
    logic [31:0] first_value;
    logic [31:0] values[$];
    int probe;
    int entry;
    int old_count = 0;
    int new_count = 0;
    longint target;

    watchdog_cycles = run_budget(2, 1000, 6000);
    power_up();
    load_random_config(1'b0);
    setup_coupling(0, 4'b0000);
    set_control(1'b1, 1'b1);

    // Wrap of the write pointer
    offer_steps(520, 0, 0);
    wait_delivered(steps_of(560), "trace wrap");
    check_trace_recent(16);
    for (int i = 0; i < 24; i++)
      check_trace_entry($urandom_range(0, 5), $urandom_range(0, 511));

    // Reads of the entry that the next step writes
    axi_delay_max = 0;
    offer_steps(40, 0, 0);
    for (int round = 0; round < 36 && hub_words_left + pending.size() > 2; round++) begin
      wait_delivered_count(delivered_count + 1, steps_of(4), "trace round");
      probe = round % 6;
      entry = trace_pointer_shadow;
      target = delivered_count + 1;
      values.delete();
      while (delivered_count < target) begin
        read_register(trace_address(probe, entry), data);
        values.push_back(data);
      end
      if (trace_pointer_shadow == entry || !trace_shadow_valid[probe][entry])
        report_error("trace round lost track of the written entry");
      first_value = values[0];
      for (int i = 0; i < values.size(); i++) begin
        if (values[i] === trace_shadow[probe][entry]) begin
          new_count++;
        end
        else if (values[i] === first_value && (i == 0 || values[i - 1] === first_value)) begin
          old_count++;
        end
        else
          report_error($sformatf("trace probe %0d entry %0d read 0x%08h while written, old 0x%08h new 0x%08h",
                                 probe, entry, values[i], first_value, trace_shadow[probe][entry]));
      end
    end
    axi_delay_max = 2;
    note($sformatf("reads of the entry being written: %0d old, %0d new", old_count, new_count));
    wait_delivered(steps_of(60), "trace rounds");

    // Reads on the edge of the write, every buffer
    stop_steps("same-edge reads");
    collision_sweep();

    // Reads with the solver off
    power_down();
    check_trace_recent(8);
  endtask

  // ----------------------------------------------------------------------------
  // Run: network
  // ----------------------------------------------------------------------------

  task test_network();
    string directory = "tests/cases/inverter_rl";
    int steps = 300;
    longint base;
    int probe0;
    int probe1;

    void'($value$plusargs("network_steps=%d", steps));
    watchdog_cycles = run_budget(3, steps + 10, 4000);
    network_coefficient[24 * 24] = '0;
    network_row_scale[24] = '0;
    network_element[18 * 8] = '0;
    network_input[NETWORK_STEPS] = '0;
    $readmemh({directory, "/coefficient.hex"}, network_coefficient);
    $readmemh({directory, "/row_scale.hex"}, network_row_scale);
    $readmemh({directory, "/element.hex"}, network_element);
    $readmemh({directory, "/step_input.hex"}, network_input);
    if (network_coefficient[24 * 24] !== 16'd576 || network_row_scale[24] !== 8'd24
        || network_element[18 * 8] !== 16'd144 || network_input[NETWORK_STEPS] !== 128'd1200) begin
      report_error($sformatf("network case files in %s missing or short", directory));
      return;
    end

    power_up();
    for (int row = 0; row < 24; row++)
      for (int column = 0; column < 24; column++)
        cfg_write(16'(16'h100 * (column % LANES) + K * row + column / LANES), network_coefficient[24 * row + column]);
    for (int row = 0; row < 24; row++)
      cfg_write(16'h0800 + 16'(row), {8'h0, network_row_scale[row]});
    for (int address = 0; address < 18 * 8; address++)
      cfg_write(16'h0C00 + 16'(address), network_element[address]);
    check_config();

    random_ring_probes(probe0, probe1);
    set_ring(0, 1'b1, 4'b0000, 0, 0, probe0, probe1);
    base = accepted_count;
    for (int step = 0; step < steps; step++)
      hub_word_list.push_back(network_input[step]);
    set_control(1'b1, 1'b1);
    offer_steps(steps, 0, 0);
    wait_delivered(steps_of(steps + 10), "network case");
    if (delivered_count - base != steps)
      report_error($sformatf("network case delivered %0d of %0d steps", delivered_count - base, steps));
    check_trace_recent(8);
  endtask

endclass
