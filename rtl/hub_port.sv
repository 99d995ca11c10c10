// ============================================================================
// hub_port.sv
// Hub step input buffer and probe word output
// ============================================================================

module hub_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Hub step input
  input  logic         hub_in_valid,
  output logic         hub_in_ready,
  input  logic [127:0] hub_in_data,

  // Hub probe output
  output logic         hub_out_valid,
  input  logic         hub_out_ready,
  output logic [143:0] hub_out_data,

  // Control levels
  input  logic         solver_run,
  input  logic         iso_en,
  input  logic         solver_clk_en,
  input  logic         solver_rst,
  input  logic         solver_rst_n,
  input  logic         bank_test_busy,

  // Solver side
  output logic         step_valid,
  output logic [127:0] step_data,
  input  logic         step_take,
  output logic         probe_room,
  input  logic         probe_valid,
  input  logic [2:0]   probe_row,
  input  logic [23:0]  probe_data,
  output logic [11:0]  probe_tag,
  output logic [11:0]  head_tag
);

  // --------------------------------------------------------------------------
  // Step input buffer
  // --------------------------------------------------------------------------

  // The capture stage under the pins is a pipeline register, so the buffer
  // still holds two words: the entry and the head, which feeds the solver.
  logic         capture_valid;
  logic [127:0] capture_data;
  logic         entry_full;
  logic [127:0] entry_data;
  logic         head_full;
  logic [127:0] head_data;
  logic         accept;
  logic         bypass;
  logic         move;
  logic         entry_full_next;
  logic         head_full_next;
  logic         accept_enable;
  logic [1:0]   words_next;

  assign accept = hub_in_valid & hub_in_ready;
  assign bypass = capture_valid & ~entry_full & (~head_full | step_take);
  assign move = entry_full & (~head_full | step_take);
  assign entry_full_next = (capture_valid & ~bypass) | (entry_full & ~move);
  assign head_full_next = move | bypass | (head_full & ~step_take);

  assign accept_enable = solver_run & ~iso_en & solver_clk_en & ~solver_rst & solver_rst_n;

  // hub_in_valid is too late for the ready, so a cycle with ready high
  // counts as a word in the capture stage.
  assign words_next = 2'(hub_in_ready) + 2'(entry_full_next) + 2'(head_full_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      entry_full <= 1'b0;
      head_full <= 1'b0;
      hub_in_ready <= 1'b0;
    end else begin
      capture_valid <= accept;
      entry_full <= entry_full_next;
      head_full <= head_full_next;
      hub_in_ready <= accept_enable & (words_next <= 2'd1);
    end
  end

  // Capture, entry and head gates
  logic capture_enable;
  logic entry_enable;
  logic head_enable;
  logic head_clk;

  // Every gate is also open while the domain is in reset, so that the reset
  // acts at clock edges as it does on a free clock. A simulation that starts
  // in reset sees no falling edge of rst_n.
  assign capture_enable = hub_in_ready | ~rst_n;
  assign entry_enable = capture_valid | ~rst_n;
  assign head_enable = ((entry_full | capture_valid) & ~head_full) | step_take | ~rst_n;

  clock_gate u_gate_head (
    .clk       (clk),
    .enable    (head_enable),
    .test_mode (test_mode),
    .gated_clk (head_clk)
  );

  // The capture and entry registers sit under 2 mm of pins, so one gate for
  // each quarter keeps each gated tree short. hub_in_valid and hub_in_data
  // reach no gate and no select on their way to the capture flops.
  for (genvar part = 0; part < 4; part++) begin : g_capture
    logic capture_clk;

    clock_gate u_gate_capture (
      .clk       (clk),
      .enable    (capture_enable),
      .test_mode (test_mode),
      .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        capture_data[32*part +: 32] <= '0;
      end else begin
        capture_data[32*part +: 32] <= hub_in_data[32*part +: 32];
      end
    end
  end

  for (genvar part = 0; part < 4; part++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate_entry (
      .clk       (clk),
      .enable    (entry_enable),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_data[32*part +: 32] <= '0;
      end else begin
        entry_data[32*part +: 32] <= capture_data[32*part +: 32];
      end
    end
  end

  // bypass and move never meet, because bypass needs an empty entry
  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_data <= '0;
    end else if (bypass) begin
      head_data <= capture_data;
    end else if (move) begin
      head_data <= entry_data;
    end
  end

  // Step offer
  assign step_valid = head_full & solver_run & ~bank_test_busy;
  assign step_data = head_data;
  // Consumers need the low 12 bits of the step tag only
  assign head_tag = head_data[125:114];

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_tag <= '0;
    end else if (step_take) begin
      probe_tag <= head_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Probe word assembly
  // --------------------------------------------------------------------------

  logic [143:0] word;
  logic         word_complete;
  logic [1:0]   pending;
  logic         last_row;
  logic         load_out;
  logic         discard;

  assign last_row = probe_valid & (probe_row == 3'd5);
  assign load_out = word_complete & ~hub_out_valid;

  // A step in flight when the solver is isolated or reset never completes
  assign discard = iso_en | ~solver_rst_n;

  // Each slot has its own gate and loads on every gated edge
  for (genvar k = 0; k < 6; k++) begin : g_row
    logic [23:0] slot_word;
    logic        slot_enable;
    logic        slot_clk;

    assign slot_enable = (probe_valid & (probe_row == 3'(k))) | ~rst_n;

    clock_gate u_gate_slot (
      .clk       (clk),
      .enable    (slot_enable),
      .test_mode (test_mode),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_word <= '0;
      end else begin
        slot_word <= probe_data;
      end
    end

    assign word[24*k +: 24] = slot_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_complete <= 1'b0;
      pending <= '0;
    end else begin
      word_complete <= last_row | (word_complete & ~load_out);
      if (discard) begin
        pending <= '0;
      end else begin
        pending <= pending + 2'(step_take) - 2'(last_row);
      end
    end
  end

  // Room for one more probe word beyond every step already taken
  assign probe_room = (2'(hub_out_valid) + 2'(word_complete) + pending) < 2'd2;

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hub_out_valid <= 1'b0;
    end else begin
      hub_out_valid <= load_out | (hub_out_valid & ~hub_out_ready);
    end
  end

  // hub_out_ready only clears hub_out_valid, so the data loads one cycle
  // after a handshake at the earliest and never while a word is offered.
  // One gate for each quarter of the output pins, as for the input.
  logic output_enable;

  assign output_enable = load_out | ~rst_n;

  for (genvar part = 0; part < 4; part++) begin : g_output
    logic output_clk;

    clock_gate u_gate_output (
      .clk       (clk),
      .enable    (output_enable),
      .test_mode (test_mode),
      .gated_clk (output_clk)
    );

    always_ff @(posedge output_clk or negedge rst_n) begin
      if (!rst_n) begin
        hub_out_data[36*part +: 36] <= '0;
      end else begin
        hub_out_data[36*part +: 36] <= word[36*part +: 36];
      end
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

  // Step input buffer
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    step_take |-> head_full);

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    accept |-> !entry_full || move);

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    capture_valid |-> !entry_full || move);

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    !(bypass && move));

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    2'(capture_valid) + 2'(entry_full) + 2'(head_full) <= 2'd2);

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    hub_in_ready |-> 2'(capture_valid) + 2'(entry_full) + 2'(head_full) <= 2'd1);

  // A word held in the capture flops is never a second transfer
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    capture_valid == $past(accept));

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    !$past(hub_in_ready) |-> $stable(capture_data));

  // Transfer order model
  // Every handshake is counted in, every load of the head counted out, and
  // the words between must be exactly those in the capture stage and the
  // entry. Each head load must give the oldest word not yet loaded.
  logic [127:0] sent_word [4];
  logic [1:0]   sent_in;
  logic [1:0]   sent_out;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      sent_in <= '0;
      sent_out <= '0;
    end else begin
      if (accept) begin
        sent_word[sent_in] <= hub_in_data;
        sent_in <= sent_in + 2'd1;
      end
      if (bypass || move) begin
        sent_out <= sent_out + 2'd1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    sent_in - sent_out == 2'(capture_valid) + 2'(entry_full));

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    bypass || move |=> head_data == $past(sent_word[sent_out]));

  // Probe word
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    step_take |-> pending == 2'd0);

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    probe_valid |-> !word_complete || load_out);

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    last_row && !discard |-> pending != 2'd0);

  // Output register
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    hub_out_valid && !hub_out_ready |=> hub_out_valid && $stable(hub_out_data));

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    hub_out_valid && hub_out_ready |=> !hub_out_valid);

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    hub_out_valid |=> $stable(hub_out_data));

  // Clock gates
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    capture_enable == (hub_in_ready || !rst_n));

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    capture_valid |-> entry_enable);

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    bypass || move |-> head_enable);

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    step_take |-> head_enable);

  for (genvar k = 0; k < 6; k++) begin : g_slot_check
    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      probe_valid && probe_row == 3'(k) |=> word[24*k +: 24] == $past(probe_data));
  end

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    load_out |-> output_enable);

`endif

endmodule
