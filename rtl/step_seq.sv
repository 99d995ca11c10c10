// ============================================================================
// step_seq.sv
// Step sequencer, step input and configuration bus end
// ============================================================================

module step_seq
  import mullein_pkg::*;
#(
  parameter int LANES = mullein_pkg::DEFAULT_LANES,
  parameter int K     = columns_per_lane(LANES)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  input  logic                 step_valid,
  input  logic [113:0]         step_data,
  input  logic                 probe_room,
  input  logic                 couple_ready,
  input  logic [23:0]          couple_u4,
  input  logic [23:0]          couple_u5,
  input  logic                 bist_bank_en,
  output logic                 step_take,
  output logic                 solver_idle,

  input  logic                 cfg_req,
  input  logic                 cfg_write,
  input  logic [15:0]          cfg_addr,
  input  logic [15:0]          cfg_wdata,
  output logic                 cfg_ack,
  output logic [15:0]          cfg_rdata,

  output logic                 issue_read,
  output logic                 issue_first,
  output logic [2:0]           issue_slot,
  output logic [7:0]           issue_address,

  output logic                 lane_cfg_valid,
  output logic [2:0]           lane_cfg_lane,
  output logic                 lane_cfg_bank,
  output logic                 lane_cfg_write,
  output logic [2:0]           lane_cfg_entry,
  output logic [2:0]           lane_cfg_field,
  output logic [15:0]          lane_cfg_data,
  input  logic [LANES*16-1:0]  lane_read_back,

  output logic                 load_sources,
  output logic [143:0]         step_sources,
  output logic [17:0]          step_switches,

  output logic                 row_valid,
  output logic [4:0]           row_index,

  output logic                 scale_write,
  output logic [4:0]           scale_row,
  output logic [4:0]           scale_data,
  input  logic [4:0]           scale_read_data
);

  localparam logic [7:0] FIRST_ADDRESS = 8'(ELEMENTS * K);
  localparam logic [7:0] LAST_ADDRESS  = 8'(ROWS * K - 1);
  localparam logic [2:0] LAST_SLOT     = 3'(K - 1);

  // The next step may start once the drain count of the last one is down to
  // this value, which gives the turnaround.
  localparam logic [4:0] START_DRAIN   = 5'(DRAIN - TURNAROUND);

  // --------------------------------------------------------------------------
  // Row and slot counters
  // --------------------------------------------------------------------------

  logic       issuing;
  logic [7:0] next_address;
  logic [2:0] next_slot;
  logic [4:0] next_row;
  logic [4:0] drain;
  logic       bist_hold;
  logic       bist_block;
  logic       cfg_busy;
  logic       cfg_pending;
  logic       start;
  logic       issue_now;
  logic       last_read;
  logic       row_end;

  // A bank test also blocks the cycle after bist_bank_en falls, because the
  // bank wrapper keeps its functional enable low until then.
  assign bist_block = bist_bank_en | bist_hold;

  assign start = ~issuing
               & (drain <= START_DRAIN)
               & step_valid
               & probe_room
               & couple_ready
               & ~bist_block
               & ~cfg_pending
               & ~cfg_busy;

  assign issue_now = start | issuing;
  assign row_end   = (next_slot == LAST_SLOT);
  assign last_read = row_end & (next_row == 5'(ELEMENTS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing      <= 1'b0;
      next_address <= FIRST_ADDRESS;
      next_slot    <= '0;
      next_row     <= 5'(ELEMENTS);
      drain        <= '0;
      bist_hold    <= 1'b0;
    end else begin
      bist_hold <= bist_bank_en;

      if (issue_now) begin
        issuing      <= ~last_read;
        next_address <= (next_address == LAST_ADDRESS) ? 8'd0 : next_address + 8'd1;
        next_slot    <= row_end ? 3'd0 : next_slot + 3'd1;
        if (row_end)
          next_row <= (next_row == 5'(ROWS - 1)) ? 5'd0 : next_row + 5'd1;
      end

      if (issue_now && last_read)
        drain <= 5'(DRAIN);
      else if (drain != 5'd0)
        drain <= drain - 5'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Idle status
  // --------------------------------------------------------------------------

  logic busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      busy <= 1'b0;
    else
      busy <= issue_now | (drain > 5'd1);
  end

  assign solver_idle = ~busy;

  // --------------------------------------------------------------------------
  // Step input and coupling sources
  // --------------------------------------------------------------------------

  logic [95:0] hub_sources;
  logic [23:0] coupling_u4;
  logic [23:0] coupling_u5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      step_take <= 1'b0;
    else
      step_take <= start;
  end

  // start is deep and takes always-on inputs, so the gate opens on the
  // idle flag that it contains and the registers keep their enable.
  logic step_input_clk;

  clock_gate u_gate_step_input (
    .clk       (clk),
    .enable    (~issuing),
    .test_mode (test_mode),
    .gated_clk (step_input_clk)
  );

  always_ff @(posedge step_input_clk) begin
    if (start) begin
      hub_sources   <= step_data[95:0];
      step_switches <= step_data[113:96];
      coupling_u4   <= couple_u4;
      coupling_u5   <= couple_u5;
    end
  end

  assign load_sources = step_take;
  assign step_sources = {coupling_u5, coupling_u4, hub_sources};

  // --------------------------------------------------------------------------
  // Configuration decode
  // --------------------------------------------------------------------------

  logic       address_bank;
  logic       address_scale;
  logic       address_element;
  logic [4:0] element;
  logic       serve;

  assign address_bank    = (cfg_addr[15:11] == 5'd0)
                         & ({1'b0, cfg_addr[10:8]} < 4'(LANES))
                         & (cfg_addr[7:0] <= LAST_ADDRESS);
  assign address_scale   = (cfg_addr[15:5] == 11'h040) & (cfg_addr[4:0] < 5'(ROWS));
  assign address_element = (cfg_addr[15:8] == 8'h0C);
  assign element         = cfg_addr[7:3];

  // An access waits for the step in flight to drain.
  assign cfg_pending = cfg_req & ~cfg_busy & ~cfg_ack;
  assign serve       = cfg_pending & ~issuing & (drain == 5'd0) & ~bist_block;

  // --------------------------------------------------------------------------
  // Issue register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_read     <= 1'b0;
      lane_cfg_valid <= 1'b0;
      scale_write    <= 1'b0;
    end else begin
      issue_read     <= issue_now;
      lane_cfg_valid <= serve & (address_bank | address_element);
      scale_write    <= serve & address_scale & cfg_write;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_now) begin
      issue_first   <= (next_row == 5'(ELEMENTS));
      issue_slot    <= next_slot;
      issue_address <= next_address;
    end else if (serve) begin
      issue_address <= cfg_addr[7:0];
    end
  end

  logic config_command_clk;

  clock_gate u_gate_config_command (
    .clk       (clk),
    .enable    (cfg_req),
    .test_mode (test_mode),
    .gated_clk (config_command_clk)
  );

  always_ff @(posedge config_command_clk) begin
    if (serve) begin
      lane_cfg_lane  <= address_bank ? cfg_addr[10:8] : 3'(element % 5'(LANES));
      lane_cfg_entry <= 3'(element / 5'(LANES));
      lane_cfg_bank  <= address_bank;
      lane_cfg_write <= cfg_write;
      lane_cfg_field <= cfg_addr[2:0];
      lane_cfg_data  <= cfg_wdata;
      scale_row      <= cfg_addr[4:0];
      scale_data     <= cfg_wdata[4:0];
    end
  end

  // --------------------------------------------------------------------------
  // Row tags towards the tree
  // --------------------------------------------------------------------------

  logic [LANE_LATENCY:0] tag_valid;
  logic [4:0]            tag_row [LANE_LATENCY+1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[LANE_LATENCY-1:0], issue_now & row_end};
    end
  end

  always_ff @(posedge clk) begin
    tag_row[0] <= next_row;
    for (int s = 1; s <= LANE_LATENCY; s++)
      tag_row[s] <= tag_row[s-1];
  end

  assign row_valid = tag_valid[LANE_LATENCY];
  assign row_index = tag_row[LANE_LATENCY];

  // --------------------------------------------------------------------------
  // Configuration handshake
  // --------------------------------------------------------------------------

  logic [2:0]  cfg_count;
  logic        cfg_scale;
  logic        cfg_lanes;
  logic [15:0] lanes_data;

  always_comb begin
    lanes_data = '0;
    for (int l = 0; l < LANES; l++)
      lanes_data = lanes_data | lane_read_back[l*16 +: 16];
  end

  logic cfg_last;
  logic config_read_clk;

  assign cfg_last = cfg_busy & (cfg_count == 3'(CFG_LATENCY - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_busy  <= 1'b0;
      cfg_count <= '0;
      cfg_scale <= 1'b0;
      cfg_lanes <= 1'b0;
      cfg_ack   <= 1'b0;
    end else begin
      if (serve) begin
        cfg_busy  <= 1'b1;
        cfg_count <= '0;
        cfg_scale <= address_scale;
        cfg_lanes <= address_bank | address_element;
      end else if (cfg_busy) begin
        cfg_count <= cfg_count + 3'd1;
        if (cfg_last) begin
          cfg_busy <= 1'b0;
          cfg_ack  <= 1'b1;
        end
      end else if (cfg_ack && !cfg_req) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  clock_gate u_gate_config_read (
    .clk       (clk),
    .enable    (cfg_last),
    .test_mode (test_mode),
    .gated_clk (config_read_clk)
  );

  always_ff @(posedge config_read_clk or negedge rst_n) begin
    if (!rst_n)
      cfg_rdata <= '0;
    else
      cfg_rdata <= (cfg_lanes ? lanes_data : 16'd0) | (cfg_scale ? {11'd0, scale_read_data} : 16'd0);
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

  // Step input and configuration registers load on their own conditions
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    start |-> u_gate_step_input.enable);

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    serve |-> u_gate_config_command.enable);

  // Release 1.1 form of the read data register
  logic [15:0] model_rdata;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      model_rdata <= '0;
    else if (!serve && cfg_busy && cfg_count == 3'(CFG_LATENCY - 1))
      model_rdata <= (cfg_lanes ? lanes_data : 16'd0) | (cfg_scale ? {11'd0, scale_read_data} : 16'd0);
  end

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    cfg_rdata == model_rdata);

  // Turnaround term of the start condition
  // The first read of the next step may issue 13 cycles after the last read
  // of a step, so that its first product reaches the accumulator within the
  // turnaround bound of 17 cycles. The start itself is checked: never
  // before, and at that cycle whenever every other start input is ready.
  localparam int START_AFTER_LAST = 13;

  logic        start_inputs;
  logic        start_allowed;
  logic [4:0]  since_last_read;
  int unsigned start_checks;

  assign start_inputs  = step_valid & probe_room & couple_ready & ~bist_block & ~cfg_pending & ~cfg_busy;
  assign start_allowed = (since_last_read == 5'(START_AFTER_LAST));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      since_last_read <= 5'd31;
    else if (issue_now && last_read)
      since_last_read <= 5'd1;
    else if (since_last_read != 5'd31)
      since_last_read <= since_last_read + 5'd1;
  end

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    since_last_read < 5'(START_AFTER_LAST) |-> !start);

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    start_allowed |-> start == start_inputs);

  initial start_checks = 0;

  always @(posedge clk) begin
    if (reset_seen && rst_n === 1'b1 && start_allowed && start_inputs)
      start_checks <= start_checks + 1;
  end

`endif

endmodule
