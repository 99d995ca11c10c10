// ============================================================================
// ring_node.sv
// Coupling ring forwarding, capture and injection
// ============================================================================

module ring_node #(
  parameter int STEP_CYCLES = 108
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Ring
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,

  // Configuration
  input  logic [1:0]  tile_id,
  input  logic        ring_enable,
  input  logic [3:0]  couple_mask,
  input  logic [1:0]  u4_source,
  input  logic [1:0]  u5_source,
  input  logic [2:0]  ring_probe0,
  input  logic [2:0]  ring_probe1,
  input  logic        solver_run,

  // Probe rows
  input  logic        probe_valid,
  input  logic [2:0]  probe_row,
  input  logic [23:0] probe_data,
  input  logic [11:0] probe_stamp,

  // Step start
  input  logic [11:0] head_stamp,
  input  logic        step_valid,
  input  logic        step_take,
  input  logic        probe_room,
  output logic        couple_ready,
  output logic [23:0] couple_u4,
  output logic [23:0] couple_u5,

  // Events
  input  logic [1:0]  event_clear,
  output logic        ring_overflow,
  output logic        ring_late
);

  localparam logic [1:0] COUPLING = 2'b01;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic        in_valid;
  logic [63:0] in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_data <= '0;
    end else begin
      in_valid <= ring_in_valid;
      in_data <= ring_in_data;
    end
  end

  logic [1:0]  in_type;
  logic [1:0]  in_source;
  logic [11:0] in_stamp;

  assign in_type = in_data[63:62];
  assign in_source = in_data[61:60];
  assign in_stamp = in_data[59:48];

  // --------------------------------------------------------------------------
  // Word to inject
  // --------------------------------------------------------------------------

  logic [23:0] collect0;
  logic [23:0] collect1;
  logic        collect_done;
  logic        collect_enable;
  logic        collect_clk;

  // Every gate is also open during reset, so that the reset acts at clock
  // edges as it does on a free clock.
  assign collect_enable = probe_valid | ~rst_n;

  clock_gate u_gate_collect (
    .clk       (clk),
    .enable    (collect_enable),
    .test_mode (test_mode),
    .gated_clk (collect_clk)
  );

  always_ff @(posedge collect_clk or negedge rst_n) begin
    if (!rst_n) begin
      collect0 <= '0;
      collect1 <= '0;
    end else begin
      // Selects 6 and 7 name no probe and carry 0
      if (probe_valid && ring_probe0 > 3'd5) begin
        collect0 <= '0;
      end else if (probe_valid && probe_row == ring_probe0) begin
        collect0 <= probe_data;
      end
      if (probe_valid && ring_probe1 > 3'd5) begin
        collect1 <= '0;
      end else if (probe_valid && probe_row == ring_probe1) begin
        collect1 <= probe_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collect_done <= 1'b0;
    end else begin
      collect_done <= probe_valid & (probe_row == 3'd5);
    end
  end

  // One word can wait for a free slot
  logic        waiting_valid;
  logic [11:0] waiting_stamp;
  logic [23:0] waiting_value0;
  logic [23:0] waiting_value1;
  logic        own_word;
  logic        forward;
  logic        inject;
  logic        load_waiting;
  logic        overflow_set;

  assign own_word = in_valid & ring_enable & (in_source == tile_id);
  assign forward = in_valid & ~own_word;
  assign inject = ~forward & waiting_valid & ring_enable;
  assign load_waiting = collect_done & ring_enable & (~waiting_valid | inject);
  assign overflow_set = collect_done & ring_enable & waiting_valid & ~inject;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_valid <= 1'b0;
    end else begin
      waiting_valid <= ring_enable & (load_waiting | (waiting_valid & ~inject));
    end
  end

  // Waiting word gate
  logic waiting_enable;
  logic waiting_clk;

  assign waiting_enable = collect_done | ~rst_n;

  clock_gate u_gate_waiting (
    .clk       (clk),
    .enable    (waiting_enable),
    .test_mode (test_mode),
    .gated_clk (waiting_clk)
  );

  always_ff @(posedge waiting_clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_stamp <= '0;
      waiting_value0 <= '0;
      waiting_value1 <= '0;
    end else if (load_waiting) begin
      waiting_stamp <= probe_stamp;
      waiting_value0 <= collect0;
      waiting_value1 <= collect1;
    end
  end

  // --------------------------------------------------------------------------
  // Middle and output registers
  // --------------------------------------------------------------------------

  logic        middle_valid;
  logic [63:0] middle_data;
  logic        middle_enable;
  logic        middle_clk;
  logic        ring_out_enable;
  logic        ring_out_clk;

  // The data registers load only with a word, so ring_out_data holds the
  // last word sent while ring_out_valid is low.
  assign middle_enable = in_valid | waiting_valid | ~rst_n;
  assign ring_out_enable = middle_valid | ~rst_n;

  clock_gate u_gate_middle (
    .clk       (clk),
    .enable    (middle_enable),
    .test_mode (test_mode),
    .gated_clk (middle_clk)
  );

  clock_gate u_gate_ring_out (
    .clk       (clk),
    .enable    (ring_out_enable),
    .test_mode (test_mode),
    .gated_clk (ring_out_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_valid <= 1'b0;
      ring_out_valid <= 1'b0;
    end else begin
      middle_valid <= forward | inject;
      ring_out_valid <= middle_valid;
    end
  end

  always_ff @(posedge middle_clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_data <= '0;
    end else if (forward) begin
      middle_data <= in_data;
    end else begin
      middle_data <= {COUPLING, tile_id, waiting_stamp, waiting_value1, waiting_value0};
    end
  end

  always_ff @(posedge ring_out_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_data <= '0;
    end else begin
      ring_out_data <= middle_data;
    end
  end

  // --------------------------------------------------------------------------
  // Capture
  // --------------------------------------------------------------------------

  // Every source tile keeps two entries, selected by stamp bit 0. Only the
  // value that feeds u4 or u5 is stored, so a change of u4_source or
  // u5_source applies to words captured after it.
  logic        capture;
  logic        capture_slot;
  logic [1:0]  entry_valid [4];
  logic [11:0] entry_stamp [4][2];
  logic [23:0] u4_value [2];
  logic [23:0] u5_value [2];

  // The own bit of couple_mask is ignored, because own words never return
  logic [3:0]  coupled;

  assign coupled = couple_mask & ~(4'b0001 << tile_id);
  assign capture = in_valid & (in_type == COUPLING) & coupled[in_source];
  assign capture_slot = in_stamp[0];

  // Capture gate, open for every coupling word
  logic capture_enable;
  logic capture_clk;

  assign capture_enable = (in_valid & (in_type == COUPLING)) | ~rst_n;

  clock_gate u_gate_capture (
    .clk       (clk),
    .enable    (capture_enable),
    .test_mode (test_mode),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < 4; t++) begin
        entry_valid[t] <= '0;
        entry_stamp[t][0] <= '0;
        entry_stamp[t][1] <= '0;
      end
      u4_value[0] <= '0;
      u4_value[1] <= '0;
      u5_value[0] <= '0;
      u5_value[1] <= '0;
    end else if (capture) begin
      entry_valid[in_source][capture_slot] <= 1'b1;
      entry_stamp[in_source][capture_slot] <= in_stamp;
      if (in_source == u4_source) begin
        u4_value[capture_slot] <= in_data[23:0];
      end
      if (in_source == u5_source) begin
        u5_value[capture_slot] <= in_data[47:24];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Coupling sources for the head step
  // --------------------------------------------------------------------------

  logic       run_seen;
  logic       run_rise;
  logic       first_step;
  logic       first_now;
  logic [11:0] previous;
  logic       previous_slot;
  logic [3:0] tile_ready;

  assign run_rise = solver_run & ~run_seen;
  assign first_now = first_step | run_rise;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_seen <= 1'b0;
      first_step <= 1'b0;
    end else begin
      run_seen <= solver_run;
      first_step <= first_now & ~step_take;
    end
  end

  assign previous = head_stamp - 12'd1;
  assign previous_slot = previous[0];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      tile_ready[t] = ~coupled[t]
                    | (entry_valid[t][previous_slot] & (entry_stamp[t][previous_slot] == previous));
    end
  end

  assign couple_ready = first_now | (&tile_ready);
  assign couple_u4 = (first_now | ~coupled[u4_source]) ? '0 : u4_value[previous_slot];
  assign couple_u5 = (first_now | ~coupled[u5_source]) ? '0 : u5_value[previous_slot];

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  // The solver's own turnaround is not visible here, so a step counts as
  // waiting on the ring only once a full step period has passed since the
  // last step was taken.
  localparam int COUNT_WIDTH = $clog2(STEP_CYCLES);
  localparam logic [COUNT_WIDTH-1:0] COUNT_LAST = COUNT_WIDTH'(STEP_CYCLES - 1);

  logic [COUNT_WIDTH-1:0] since_take;
  logic                   late_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_take <= COUNT_LAST;
    end else if (step_take) begin
      since_take <= '0;
    end else if (since_take != COUNT_LAST) begin
      since_take <= since_take + 1'b1;
    end
  end

  assign late_set = step_valid & probe_room & ~couple_ready & (since_take == COUNT_LAST);

  // The clear is an aclk pulse seen on two clk edges. It acts on the first
  // only, so that an event set on that edge stays set.
  logic [1:0] clear_seen;
  logic [1:0] clear_edge;

  assign clear_edge = event_clear & ~clear_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_seen <= 2'b00;
      ring_overflow <= 1'b0;
      ring_late <= 1'b0;
    end else begin
      clear_seen <= event_clear;
      ring_overflow <= overflow_set | (ring_overflow & ~clear_edge[0]);
      ring_late <= late_set | (ring_late & ~clear_edge[1]);
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS

  // The checks start one clock after the domain was first in reset at a
  // clock edge. The state before that is arbitrary (unknown, or random in a
  // two-state simulator), and $past reaches back one clock.
  bit reset_held = 1'b0;
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_held <= 1'b1;
    end
    reset_seen <= reset_held;
  end

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    step_take |-> couple_ready || $past(couple_ready));

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    inject |-> !forward && ring_enable);

  // Clock gates
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    probe_valid && (ring_probe0 > 3'd5 || probe_row == ring_probe0) |-> collect_enable);

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    probe_valid && (ring_probe1 > 3'd5 || probe_row == ring_probe1) |-> collect_enable);

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    collect_done && ring_enable && (!waiting_valid || inject) |-> waiting_enable);

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    in_valid && in_type == COUPLING && coupled[in_source] |-> capture_enable);

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    middle_valid |-> $past(middle_enable));

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    ring_out_valid |-> ring_out_data == $past(middle_data));

`endif

endmodule
