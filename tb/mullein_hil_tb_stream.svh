// ============================================================================
// mullein_hil_tb_stream.svh
// Hub and ring traffic, scoreboard and stream checks
// ============================================================================

// ----------------------------------------------------------------------------
// Step records
// ----------------------------------------------------------------------------

typedef struct {
  logic [13:0]          tag;
  logic [127:0]         word;
  longint               accept_cycle;
  bit                   first;
  bit                   snapped;
  logic signed [23:0]   u4;
  logic signed [23:0]   u5;
  bit                   computed;
  logic [143:0]         probe;
  bit                   own_expected;
  bit                   traced;
} step_record_t;

step_record_t step_log[longint];
longint       pending[$];
longint       accepted_count = 0;
longint       delivered_count = 0;
longint       computed_next = 0;
bit           first_mark_open = 1'b0;

int           probe_mismatches = 0;
bit           overflow_expected = 1'b0;
longint       own_words_seen = 0;
logic [63:0]  own_last_word = '0;
longint       own_words_dropped = 0;
longint       own_next_step = 0;

// ----------------------------------------------------------------------------
// Model hooks called from the register mirror
// ----------------------------------------------------------------------------

// The step that starts first after solver_run rises uses u4 = u5 = 0. The
// bench only raises solver_run with every started step delivered, so that
// step is the oldest one not yet delivered.
function automatic void solver_run_rose();
  if (pending.size() > 0)
    mark_first(pending[0]);
  else begin
    first_mark_open = 1'b1;
  end
endfunction

function automatic void mark_first(longint step_number);
  step_log[step_number].first = 1'b1;
  step_log[step_number].snapped = 1'b1;
  step_log[step_number].u4 = '0;
  step_log[step_number].u5 = '0;
  first_mark_open = 1'b0;
endfunction

function automatic void solver_reset_applied();
  model.reset_solver();
endfunction

// Coupling values already taken for steps not yet started are taken again
// under the new settings. The bench changes RING only with no step running.
function automatic void ring_configure();
  ring_model.configure(ring_mirror[1:0], ring_mirror[4], ring_mirror[11:8], ring_mirror[13:12],
                       ring_mirror[15:14], ring_mirror[18:16], ring_mirror[22:20]);
  foreach (pending[i])
    if (!step_log[pending[i]].first && !step_log[pending[i]].computed)
      step_log[pending[i]].snapped = 1'b0;
endfunction

// ----------------------------------------------------------------------------
// Hub input source
// ----------------------------------------------------------------------------

bit           hub_enable = 1'b0;
longint       hub_words_left = 0;
int           hub_gap_min = 0;
int           hub_gap_max = 0;
int           hub_gap_count = 0;
logic [13:0]  hub_next_tag = 14'h0;
logic [17:0]  hub_switches = '0;
bit           hub_toggle_all = 1'b1;
int           hub_sample_shift = 2;
longint       hub_last_accept = -1;

// Step interval measurement on hub input handshakes
bit           interval_enable = 1'b0;
longint       interval_max = 0;
longint       interval_count = 0;

function automatic logic signed [23:0] random_sample(int shift);
  logic signed [23:0] value = $urandom();
  return value >>> shift;
endfunction

logic [127:0] hub_word_list[$];

function automatic logic [127:0] next_hub_word();
  logic [127:0] word;

  if (hub_word_list.size() > 0)
    return hub_word_list.pop_front();
  if (hub_toggle_all)
    hub_switches = ~hub_switches;
  else
    hub_switches = $urandom();
  word[23:0]    = random_sample(hub_sample_shift);
  word[47:24]   = random_sample(hub_sample_shift);
  word[71:48]   = random_sample(hub_sample_shift);
  word[95:72]   = random_sample(hub_sample_shift);
  word[113:96]  = hub_switches;
  word[127:114] = hub_next_tag;
  hub_next_tag++;
  return word;
endfunction

always @(posedge clk) begin
  bit accepted;

  accepted = sampled.hub_in_valid && sampled.hub_in_ready;
  if (accepted) begin
    hub_in_valid <= 1'b0;
    hub_gap_count = (hub_gap_max > 0) ? $urandom_range(hub_gap_min, hub_gap_max) : 0;
  end
  if (!sampled.hub_in_valid || accepted) begin
    if (hub_enable && hub_words_left > 0) begin
      if (hub_gap_count > 0)
        hub_gap_count--;
      else begin
        hub_in_data <= next_hub_word();
        hub_in_valid <= 1'b1;
        hub_words_left--;
      end
    end
  end
end

// ----------------------------------------------------------------------------
// Hub output sink
// ----------------------------------------------------------------------------

// Ready modes: 0 always high, 1 random, 2 held by the test
int hub_out_mode = 0;
int hub_out_percent = 70;
bit hub_out_forced = 1'b1;

always @(posedge clk) begin
  case (hub_out_mode)
    0: hub_out_ready <= 1'b1;
    1: hub_out_ready <= ($urandom_range(0, 99) < hub_out_percent);
    default: hub_out_ready <= hub_out_forced;
  endcase
end

// ----------------------------------------------------------------------------
// Ring sources
// ----------------------------------------------------------------------------

logic [63:0] ring_schedule[longint][$];
int          ring_background_percent = 0;
bit          ring_background_own = 1'b0;

function automatic void ring_send(longint cycle, logic [63:0] word);
  ring_schedule[cycle].push_back(word);
endfunction

// Other types from any tile, coupling words from uncoupled tiles and, when
// asked, words carrying the tile's own number. A coupling word from a
// coupled tile would overwrite a capture entry, so none is made here.
function automatic logic [63:0] background_word();
  logic [63:0] word = {$urandom(), $urandom()};
  int kind = $urandom_range(0, 3);
  int source = $urandom_range(0, 3);

  case (kind)
    0: word[63:62] = 2'b00;
    1: word[63:62] = 2'b10;
    2: word[63:62] = 2'b11;
    default: word[63:62] = 2'b01;
  endcase
  if (ring_background_own && $urandom_range(0, 3) == 0)
    source = ring_mirror[1:0];
  else if (source[1:0] == ring_mirror[1:0])
    source = source + 1;
  word[61:60] = source[1:0];
  if (word[63:62] == 2'b01 && source[1:0] != ring_mirror[1:0] && ring_mirror[8 + source])
    word[63:62] = 2'b11;
  return word;
endfunction

always @(posedge clk) begin
  longint next_cycle;

  // Words left over from a busy cycle go ahead of the next cycle's words
  next_cycle = clk_cycle + 1;
  if (ring_schedule.exists(clk_cycle)) begin
    if (ring_schedule.exists(next_cycle))
      for (int i = 0; i < ring_schedule[next_cycle].size(); i++)
        ring_schedule[clk_cycle].push_back(ring_schedule[next_cycle][i]);
    ring_schedule[next_cycle] = ring_schedule[clk_cycle];
    ring_schedule.delete(clk_cycle);
  end
  if (ring_schedule.exists(next_cycle) && ring_schedule[next_cycle].size() > 0) begin
    ring_in_data <= ring_schedule[next_cycle].pop_front();
    ring_in_valid <= 1'b1;
    if (ring_schedule[next_cycle].size() == 0)
      ring_schedule.delete(next_cycle);
  end
  else if (ring_background_percent > 0 && $urandom_range(0, 99) < ring_background_percent) begin
    ring_in_data <= background_word();
    ring_in_valid <= 1'b1;
  end
  else begin
    ring_in_valid <= 1'b0;
    ring_in_data <= {$urandom(), $urandom()};
  end
end

// ----------------------------------------------------------------------------
// Modelled coupled tiles
// ----------------------------------------------------------------------------

// A follower sends its word of stamp n a random delay after the tile's own
// word of stamp n leaves, as a real coupled tile that lags slightly would.
// A phased tile sends its word of stamp n at a chosen offset from the start
// of the tile's own step n, which is taken from the hub input handshake of
// step n + 2 while the input buffer is kept full.
typedef enum int { TILE_OFF, TILE_FOLLOW, TILE_PHASED } tile_mode_t;

tile_mode_t  tile_mode[4] = '{TILE_OFF, TILE_OFF, TILE_OFF, TILE_OFF};
int          tile_delay_min[4] = '{1, 1, 1, 1};
int          tile_delay_max[4] = '{40, 40, 40, 40};
int          tile_phase_min = -100;
int          tile_phase_max = 100;
int          tile_phase_sweep = 0;
logic [11:0] tile_sent_stamp[4] = '{default: '0};
logic [63:0] tile_sent_word[4] = '{default: '0};
bit          tile_sent_any[4] = '{0, 0, 0, 0};
int          phase_histogram[int];
int          step_period_estimate = STEP_PERIOD;
int          take_to_accept = 1;

function automatic logic [63:0] tile_word(int tile, logic [11:0] stamp);
  logic [63:0] word;

  word[63:62] = 2'b01;
  word[61:60] = tile[1:0];
  word[59:48] = stamp;
  word[47:24] = random_sample(hub_sample_shift);
  word[23:0]  = random_sample(hub_sample_shift);
  return word;
endfunction

// A tile sends each stamp once and in order
function automatic void tile_emit(int tile, logic [11:0] stamp, longint cycle);
  logic [11:0] ahead;

  ahead = stamp - tile_sent_stamp[tile];
  if (tile_sent_any[tile] && (ahead == 12'd0 || ahead[11]))
    return;
  tile_sent_any[tile] = 1'b1;
  tile_sent_stamp[tile] = stamp;
  tile_sent_word[tile] = tile_word(tile, stamp);
  if (cycle <= clk_cycle)
    cycle = clk_cycle + 1;
  ring_send(cycle, tile_sent_word[tile]);
endfunction

// ----------------------------------------------------------------------------
// Closed ring
// ----------------------------------------------------------------------------

// With the ring closed, a word that leaves ring_out passes the three other
// tiles and is back at ring_in nine cycles later, unless the tile that sent
// it has ring_enable set and removes it. A word carrying the tile's own
// place on the ring always comes back, and the tile itself decides.
bit          ring_closed = 1'b0;
int          ring_place = 0;
bit          tile_enable[4] = '{1, 1, 1, 1};
bit          ring_hold = 1'b0;
logic [63:0] ring_parked[$];

// A word watched while it goes round, and what the tile does with it
logic [63:0] watched_word = '0;
bit          watching = 1'b0;
int          watched_passes = 0;
int          watched_captures = 0;
int          newer_overwrites = 0;

function automatic void ring_return(logic [63:0] word);
  logic [1:0] source = word[61:60];

  if (watching && word === watched_word)
    watched_passes++;
  if (int'(source) != ring_place && tile_enable[source])
    return;
  if (ring_hold)
    ring_parked.push_back(word);
  else
    ring_send(clk_cycle + 9, word);
endfunction

// Parked words go back on the ring one a cycle, once a register write that
// changes removal or capture has taken effect.
function automatic void ring_release();
  longint cycle = clk_cycle + 1;

  while (ring_parked.size() > 0) begin
    ring_send(cycle, ring_parked.pop_front());
    cycle++;
  end
endfunction

// Captures that the hazard of a stale ring word would show. An entry that
// already holds a newer stamp of the same parity must never be overwritten.
function automatic void capture_watch(logic [63:0] word);
  logic [1:0]  source = word[61:60];
  logic [11:0] stamp = word[59:48];
  logic [11:0] newer;

  if (word[63:62] != 2'b01 || !ring_model.coupled_tiles()[source])
    return;
  if (watching && word === watched_word)
    watched_captures++;
  if (ring_model.entry_valid[source][stamp[0]]) begin
    newer = ring_model.entry_stamp[source][stamp[0]] - stamp;
    if (newer != 12'd0 && !newer[11]) begin
      newer_overwrites++;
      note($sformatf("ring word of tile %0d stamp %0d overwrites the newer stamp %0d",
                     source, stamp, ring_model.entry_stamp[source][stamp[0]]));
    end
  end
endfunction

// Own word of stamp s seen at ring_out
function automatic void tiles_on_own_word(logic [11:0] stamp);
  for (int tile = 0; tile < 4; tile++)
    if (tile_mode[tile] == TILE_FOLLOW)
      tile_emit(tile, stamp, clk_cycle + $urandom_range(tile_delay_min[tile], tile_delay_max[tile]));
endfunction

// Hub input handshake of the step with this tag, while the buffer is full
function automatic void tiles_on_accept(logic [13:0] tag);
  logic [13:0] started = tag - 14'd2;
  longint start_cycle = clk_cycle - take_to_accept;
  int phase;

  for (int tile = 0; tile < 4; tile++) begin
    if (tile_mode[tile] != TILE_PHASED)
      continue;
    if (tile_phase_sweep != 0)
      phase = tile_phase_min + (int'(started) * tile_phase_sweep)
              % (tile_phase_max - tile_phase_min + 1);
    else
      phase = $urandom_range(0, tile_phase_max - tile_phase_min) + tile_phase_min;
    // Word of stamp started + 1 relative to the predicted start of that step
    tile_emit(tile, started[11:0] + 12'd1, start_cycle + step_period_estimate + phase);
    phase_histogram[(phase + 1000) / 25 - 40]++;
  end
endfunction

// First step after solver_run: tiles answer from the first accept
function automatic void tiles_on_first(logic [13:0] tag);
  for (int tile = 0; tile < 4; tile++)
    if (tile_mode[tile] == TILE_PHASED)
      tile_emit(tile, tag[11:0], clk_cycle + $urandom_range(0, 60));
endfunction

// ----------------------------------------------------------------------------
// Scoreboard
// ----------------------------------------------------------------------------

bit          trace_shadow_valid[6][512] = '{default: '{default: 1'b0}};
logic [31:0] trace_shadow[6][512] = '{default: '{default: '0}};
int          trace_pointer_shadow = 0;

function automatic void compute_until(longint step_number);
  while (computed_next <= step_number && step_log.exists(computed_next)) begin
    step_record_t record = step_log[computed_next];

    if (!record.snapped) begin
      report_error($sformatf("tag %0d produced output before the coupling words of stamp %0d were sent",
                             record.tag, (record.tag - 1) & 12'hFFF));
      record.u4 = ring_model.u4(record.tag, record.first);
      record.u5 = ring_model.u5(record.tag, record.first);
      record.snapped = 1'b1;
    end
    record.probe = model.step(record.word, record.u4, record.u5);
    record.computed = 1'b1;
    record.own_expected = ring_mirror[4];
    record.traced = control_mirror[1];
    if (record.traced) begin
      for (int k = 0; k < 6; k++) begin
        trace_shadow[k][trace_pointer_shadow] = {record.tag[7:0], record.probe[24*k +: 24]};
        trace_shadow_valid[k][trace_pointer_shadow] = 1'b1;
      end
      trace_pointer_shadow = (trace_pointer_shadow + 1) % 512;
    end
    step_log[computed_next] = record;
    computed_next++;
  end
endfunction

function automatic void snapshot_pending();
  foreach (pending[i]) begin
    longint step_number = pending[i];

    if (step_log[step_number].snapped)
      continue;
    if (ring_model.ready(step_log[step_number].tag, 1'b0)) begin
      step_log[step_number].u4 = ring_model.u4(step_log[step_number].tag, 1'b0);
      step_log[step_number].u5 = ring_model.u5(step_log[step_number].tag, 1'b0);
      step_log[step_number].snapped = 1'b1;
    end
  end
endfunction

function automatic void accept_step(logic [127:0] word);
  step_record_t record;

  record.tag = word[127:114];
  record.word = word;
  record.accept_cycle = clk_cycle;
  record.first = 1'b0;
  record.snapped = 1'b0;
  record.u4 = '0;
  record.u5 = '0;
  record.computed = 1'b0;
  record.probe = '0;
  record.own_expected = 1'b0;
  record.traced = 1'b0;
  step_log[accepted_count] = record;
  pending.push_back(accepted_count);
  if (first_mark_open) begin
    mark_first(accepted_count);
    tiles_on_first(record.tag);
  end
  accepted_count++;
endfunction

function automatic void deliver_step(logic [143:0] data);
  longint step_number;
  step_record_t record;

  if (pending.size() == 0) begin
    report_error($sformatf("probe word 0x%036h with no step input accepted", data));
    return;
  end
  step_number = pending.pop_front();
  compute_until(step_number);
  record = step_log[step_number];
  if (data !== record.probe) begin
    probe_mismatches++;
    report_error($sformatf("probe word of tag %0d (step %0d) is 0x%036h, expected 0x%036h (u4 %0d u5 %0d first %0d)",
                           record.tag, step_number, data, record.probe, record.u4, record.u5, record.first));
  end
  delivered_count++;
endfunction

// Inputs lost to a reset of the core domain
// Own words of computed steps still inside the ring node are lost too
function automatic void drop_own_words();
  for (longint step_number = own_next_step; step_number < computed_next; step_number++)
    if (step_log.exists(step_number))
      step_log[step_number].own_expected = 1'b0;
endfunction

function automatic void drop_pending(string why);
  if (pending.size() > 0)
    note($sformatf("%0d accepted steps dropped by %s", pending.size(), why));
  while (pending.size() > 0) begin
    longint step_number = pending.pop_front();

    if (computed_next <= step_number)
      computed_next = step_number + 1;
  end
  own_next_step = accepted_count;
  first_mark_open = 1'b0;
endfunction

// ----------------------------------------------------------------------------
// Ring monitor
// ----------------------------------------------------------------------------

logic [63:0] forward_expected[longint];
logic [63:0] removed_at[longint];
longint      ring_change_cycle = -100;
longint      ring_forwarded = 0;
longint      ring_removed = 0;
longint      ring_captured = 0;

function automatic longint find_own_step(logic [11:0] stamp);
  for (longint step_number = own_next_step; step_number < accepted_count; step_number++)
    if (step_log.exists(step_number) && step_log[step_number].tag[11:0] == stamp)
      return step_number;
  return -1;
endfunction

function automatic void own_word_seen(logic [63:0] word);
  logic [11:0] stamp = word[59:48];
  longint step_number = find_own_step(stamp);
  logic [63:0] expected;

  own_words_seen++;
  own_last_word = word;
  if (step_number < 0) begin
    report_error($sformatf("ring word 0x%016h is neither forwarded nor the own word of a pending step", word));
    return;
  end
  compute_until(step_number);
  expected = ring_model.own_word(step_log[step_number].tag, step_log[step_number].probe);
  if (word !== expected)
    report_error($sformatf("own ring word of tag %0d is 0x%016h, expected 0x%016h",
                           step_log[step_number].tag, word, expected));
  for (longint skipped = own_next_step; skipped < step_number; skipped++)
    if (step_log.exists(skipped) && step_log[skipped].own_expected)
      own_words_dropped++;
  own_next_step = step_number + 1;
  tiles_on_own_word(stamp);
endfunction

// ----------------------------------------------------------------------------
// Stream monitor, one process so that the order within a cycle is fixed
// ----------------------------------------------------------------------------

logic [143:0] hub_out_held = '0;
logic [127:0] hub_in_held = '0;
bit           hub_out_waiting = 1'b0;
bit           hub_in_waiting = 1'b0;
bit           core_reset_seen = 1'b0;

always @(posedge clk) begin
  bit in_reset;

  in_reset = core_in_reset() || !checks_on;
  // Core domain reset
  if (in_reset && !core_reset_seen) begin
    core_reset_seen = 1'b1;
    core_reset_applied();
  end
  if (!in_reset)
    core_reset_seen = 1'b0;

  // No transfer while the logic is in reset
  if (in_reset && checks_on) begin
    if (sampled.hub_in_valid && sampled.hub_in_ready)
      report_error("hub input accepted while the core domain is in reset");
    if (sampled.hub_out_valid)
      report_error("hub_out_valid high while the core domain is in reset");
    if (sampled.ring_out_valid)
      report_error("ring_out_valid high while the core domain is in reset");
  end

  // Hub output protocol
  if (hub_out_waiting && !core_reset_recent(1)) begin
    if (!sampled.hub_out_valid)
      report_error("hub_out_valid dropped before hub_out_ready");
    else if (sampled.hub_out_data !== hub_out_held)
      report_error("hub_out_data changed while hub_out_valid and not hub_out_ready");
  end
  hub_out_waiting = sampled.hub_out_valid && !sampled.hub_out_ready && !in_reset;
  hub_out_held = sampled.hub_out_data;

  // Hub input protocol, held by the bench
  if (hub_in_waiting && checks_on && (!sampled.hub_in_valid || sampled.hub_in_data !== hub_in_held))
    report_error("bench dropped hub_in_valid or changed hub_in_data before hub_in_ready");
  hub_in_waiting = sampled.hub_in_valid && !sampled.hub_in_ready;
  hub_in_held = sampled.hub_in_data;

  // Ring input: capture and forward expectation
  if (sampled.ring_in_valid && !in_reset) begin
    if (ring_model.removes(sampled.ring_in_data)) begin
      ring_removed++;
      removed_at[clk_cycle + 3] = sampled.ring_in_data;
    end
    else
      forward_expected[clk_cycle + 3] = sampled.ring_in_data;
    capture_watch(sampled.ring_in_data);
    ring_model.capture(sampled.ring_in_data);
    ring_captured++;
  end

  // Ring output
  if (forward_expected.exists(clk_cycle)) begin
    if (core_reset_recent(4)) begin
      if (sampled.ring_out_valid && sampled.ring_out_data !== forward_expected[clk_cycle])
        report_error($sformatf("ring word 0x%016h near a reset, expected 0x%016h or nothing",
                               sampled.ring_out_data, forward_expected[clk_cycle]));
    end
    else if (!sampled.ring_out_valid)
      report_error($sformatf("ring word 0x%016h not forwarded two cycles after the input register",
                             forward_expected[clk_cycle]));
    else if (sampled.ring_out_data !== forward_expected[clk_cycle])
      report_error($sformatf("ring word forwarded as 0x%016h, expected 0x%016h",
                             sampled.ring_out_data, forward_expected[clk_cycle]));
    else
      ring_forwarded++;
    forward_expected.delete(clk_cycle);
  end
  else if (sampled.ring_out_valid && !in_reset) begin
    // A register port reset clears ring_enable in a cycle that the ports
    // do not show, so a word taken as removed around it may still leave.
    if (removed_at.exists(clk_cycle) && sampled.ring_out_data === removed_at[clk_cycle]
        && clk_cycle - ring_change_cycle <= 12)
      ring_forwarded++;
    else if (sampled.ring_out_data[63:62] == 2'b01 && sampled.ring_out_data[61:60] == ring_mirror[1:0])
      own_word_seen(sampled.ring_out_data);
    else
      report_error($sformatf("unexpected ring word 0x%016h", sampled.ring_out_data));
  end
  removed_at.delete(clk_cycle);
  if (ring_closed && sampled.ring_out_valid && !in_reset)
    ring_return(sampled.ring_out_data);

  // Hub input handshake
  if (sampled.hub_in_valid && sampled.hub_in_ready && !in_reset) begin
    if (!run_permitted_mirror && !permission_changing && clk_cycle > run_permitted_cycle + 8)
      report_error("hub input accepted while the registers do not permit steps");
    accept_step(sampled.hub_in_data);
    if (interval_enable && hub_last_accept >= 0) begin
      interval_count++;
      if (clk_cycle - hub_last_accept > interval_max)
        interval_max = clk_cycle - hub_last_accept;
    end
    hub_last_accept = clk_cycle;
    tiles_on_accept(sampled.hub_in_data[127:114]);
  end

  // Coupling values are taken as soon as the ring model has them
  snapshot_pending();

  // Hub output handshake
  if (sampled.hub_out_valid && sampled.hub_out_ready && !in_reset)
    deliver_step(sampled.hub_out_data);
end

function automatic void core_reset_applied();
  drop_own_words();
  drop_pending("the core domain reset");
  model.reset_solver();
  ring_model = new();
  ring_configure();
  forward_expected.delete();
  trace_pointer_shadow = 0;
  for (int tile = 0; tile < 4; tile++)
    tile_sent_any[tile] = 1'b0;
  hub_last_accept = -1;
  if (control_mirror[0])
    first_mark_open = 1'b1;
endfunction
