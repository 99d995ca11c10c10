// ============================================================================
// hub_port.sv
// Hub step input buffer and probe word output
// ============================================================================

module hub_port (
  input  logic         clk,
  input  logic         rst_n,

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

  // Two entries: the entry register sits under the pins and only ever loads
  // from them, and the head register feeds the solver.
  logic         entry_full;
  logic [127:0] entry_data;
  logic         head_full;
  logic [127:0] head_data;
  logic         accept;
  logic         move;
  logic         entry_full_next;
  logic         head_full_next;
  logic         accept_enable;

  assign accept = hub_in_valid & hub_in_ready;
  assign move = entry_full & (~head_full | step_take);
  assign entry_full_next = accept | (entry_full & ~move);
  assign head_full_next = move | (head_full & ~step_take);

  assign accept_enable = solver_run & ~iso_en & solver_clk_en & ~solver_rst & solver_rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_full <= 1'b0;
      head_full <= 1'b0;
      hub_in_ready <= 1'b0;
    end else begin
      entry_full <= entry_full_next;
      head_full <= head_full_next;
      hub_in_ready <= accept_enable & ~(entry_full_next & head_full_next);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_data <= '0;
    end else if (accept) begin
      entry_data <= hub_in_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_data <= '0;
    end else if (move) begin
      head_data <= entry_data;
    end
  end

  // Step offer
  assign step_valid = head_full & solver_run & ~bank_test_busy;
  assign step_data = head_data;
  // Consumers need the low 12 bits of the step tag only
  assign head_tag = head_data[125:114];

  always_ff @(posedge clk or negedge rst_n) begin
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
  assign load_out = word_complete & (~hub_out_valid | hub_out_ready);

  // A step in flight when the solver is isolated or reset never completes
  assign discard = iso_en | ~solver_rst_n;

  for (genvar k = 0; k < 6; k++) begin : g_row
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        word[24*k +: 24] <= '0;
      end else if (probe_valid && probe_row == 3'(k)) begin
        word[24*k +: 24] <= probe_data;
      end
    end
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hub_out_data <= '0;
    end else if (load_out) begin
      hub_out_data <= word;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    step_take |-> head_full);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    step_take |-> pending == 2'd0);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    probe_valid |-> !word_complete || load_out);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    last_row && !discard |-> pending != 2'd0);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    hub_out_valid && !hub_out_ready |=> hub_out_valid && $stable(hub_out_data));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    accept |-> !entry_full || move);

endmodule
