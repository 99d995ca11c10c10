// ============================================================================
// mbist_ctrl.sv
// March C- memory test sequencer for all macros
// ============================================================================

module mbist_ctrl #(
  parameter int LANES = mullein_pkg::DEFAULT_LANES
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // Request from the register port
  input  logic [1:0]       start_request,

  // Refusal conditions
  input  logic             solver_clk_en,
  input  logic             solver_rst,
  input  logic             iso_en,
  input  logic             solver_rst_n,
  input  logic             solver_run,
  input  logic             solver_idle,
  input  logic             config_busy,

  // Status
  output logic             busy,
  output logic             done,
  output logic             refused,
  output logic             bank_busy,
  output logic             trace_hold,
  input  logic [LANES-1:0] bank_pass_in,
  input  logic [5:0]       trace_fail,
  output logic [LANES-1:0] bank_pass,
  output logic [5:0]       trace_pass,

  // Commands
  output logic             bank_en,
  output logic             bank_cmd_valid,
  output logic             bank_cmd_write,
  output logic [7:0]       bank_cmd_addr,
  output logic             bank_cmd_data,
  output logic             bank_clear,
  output logic             trace_en,
  output logic             trace_cmd_valid,
  output logic             cmd_write,
  output logic [8:0]       cmd_addr,
  output logic             cmd_data,
  output logic             cmd_port,
  output logic             bist_clear
);

  // --------------------------------------------------------------------------
  // Sequence constants
  // --------------------------------------------------------------------------

  // Functional trace reads are refused from the first held cycle, but one
  // accepted just before still reaches its macro two cycles later and is
  // captured two cycles after that. Three lead cycles and the registered
  // enable raise the test mode at that capture edge, and the hold outlasts
  // it by one.
  localparam logic [2:0] LEAD_CYCLES = 3'd3;
  localparam logic [2:0] DRAIN_CYCLES = 3'd4;

  localparam logic [1:0] PHASE_BANK = 2'd0;
  localparam logic [1:0] PHASE_TRACE_A = 2'd1;
  localparam logic [1:0] PHASE_TRACE_B = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    LEAD,
    SETTLE,
    MARCH,
    DRAIN,
    TRAIL
  } state_t;

  state_t     state;
  logic [1:0] phase;
  logic       trace_planned;
  logic [2:0] timer;
  logic [2:0] element;
  logic       second_op;
  logic [8:0] address;
  logic       bank_done;
  logic       trace_done;

  // --------------------------------------------------------------------------
  // Start and refusal
  // --------------------------------------------------------------------------

  logic request_seen;
  logic start;
  logic bank_allowed;
  logic refuse;

  assign start = (|start_request) & ~request_seen & (state == IDLE);
  assign bank_allowed = solver_clk_en & ~solver_rst & ~iso_en & solver_rst_n
                      & ~solver_run & solver_idle & ~config_busy;
  assign refuse = start_request[0] & ~bank_allowed;

  // --------------------------------------------------------------------------
  // March C- element decode
  // --------------------------------------------------------------------------

  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  logic       element_down;
  logic       element_reads;
  logic       element_writes;
  logic       read_value;
  logic       write_value;
  logic       op_is_write;
  logic       last_op;
  logic [8:0] last_address;
  logic       address_end;
  logic [8:0] first_address;

  assign element_down = (element == 3'd3) | (element == 3'd4);
  assign element_reads = element != 3'd0;
  assign element_writes = element != 3'd5;
  assign read_value = (element == 3'd2) | (element == 3'd4);
  assign write_value = (element == 3'd1) | (element == 3'd3);
  assign op_is_write = ~element_reads | second_op;
  assign last_op = ~element_writes | op_is_write;
  assign last_address = (phase == PHASE_BANK) ? 9'd255 : 9'd511;
  assign address_end = element_down ? (address == 9'd0) : (address == last_address);

  // Start address of the element that follows
  assign first_address = (element == 3'd2 || element == 3'd3) ? last_address : 9'd0;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic issue;
  logic march_end;
  logic finish;

  assign issue = (state == MARCH);
  assign march_end = issue & last_op & address_end & (element == 3'd5);

  // The last trail cycle of the last phase
  assign finish = (state == TRAIL) & (timer != 3'd0) & (phase != PHASE_TRACE_A)
                & ~((phase == PHASE_BANK) & trace_planned);

  // busy opens the sequencer gate, so it stays on the free clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      busy <= 1'b0;
    end else begin
      request_seen <= |start_request;
      busy <= (start & ~refuse) | (busy & ~finish);
    end
  end

  // Sequencer gate, open while a test runs or a request arrives. Both gates
  // are also open during reset, so that the reset acts at clock edges as it
  // does on a free clock.
  logic sequence_enable;
  logic sequence_clk;

  assign sequence_enable = busy | (|start_request) | ~rst_n;

  clock_gate u_gate_sequence (
    .clk       (clk),
    .enable    (sequence_enable),
    .test_mode (test_mode),
    .gated_clk (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      phase <= PHASE_BANK;
      trace_planned <= 1'b0;
      timer <= '0;
      element <= '0;
      second_op <= 1'b0;
      address <= '0;
      done <= 1'b0;
      refused <= 1'b0;
      bank_done <= 1'b0;
      trace_done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            done <= 1'b0;
            refused <= refuse;
            bank_done <= 1'b0;
            trace_done <= 1'b0;
            if (!refuse) begin
              state <= LEAD;
              timer <= '0;
              phase <= start_request[0] ? PHASE_BANK : PHASE_TRACE_A;
              trace_planned <= start_request[1];
            end
          end
        end

        LEAD: begin
          timer <= timer + 3'd1;
          if (timer == LEAD_CYCLES - 3'd1) begin
            state <= SETTLE;
          end
        end

        SETTLE: begin
          state <= MARCH;
          element <= '0;
          second_op <= 1'b0;
          address <= '0;
        end

        MARCH: begin
          if (!last_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!address_end) begin
              address <= element_down ? address - 9'd1 : address + 9'd1;
            end else begin
              element <= element + 3'd1;
              address <= first_address;
            end
          end
          if (march_end) begin
            state <= DRAIN;
            timer <= '0;
          end
        end

        DRAIN: begin
          timer <= timer + 3'd1;
          if (timer == DRAIN_CYCLES - 3'd1) begin
            state <= TRAIL;
            timer <= '0;
          end
        end

        TRAIL: begin
          timer <= timer + 3'd1;
          if (timer != 3'd0) begin
            timer <= '0;
            if (phase == PHASE_BANK) begin
              bank_done <= 1'b1;
            end
            if (phase == PHASE_TRACE_B) begin
              trace_done <= 1'b1;
            end
            if (phase == PHASE_BANK && trace_planned) begin
              phase <= PHASE_TRACE_A;
              state <= LEAD;
            end else if (phase == PHASE_TRACE_A) begin
              phase <= PHASE_TRACE_B;
              state <= LEAD;
            end else begin
              done <= 1'b1;
              state <= IDLE;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Command registers
  // --------------------------------------------------------------------------

  logic test_mode_on;
  logic command_data;
  logic command_port;

  assign test_mode_on = (state == SETTLE) | (state == MARCH) | (state == DRAIN);
  assign command_data = op_is_write ? write_value : read_value;

  // A trace read is captured two edges after it, so no port may read on
  // consecutive edges. The final element, the only one that reads back to
  // back, therefore reads odd addresses through the other port.
  assign command_port = (phase == PHASE_TRACE_B) ^ ((element == 3'd5) & address[0]);

  // The banks get their own copy of the command, so that no command net
  // has loads in both supply domains and no buffer is shared across them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_en <= 1'b0;
      trace_en <= 1'b0;
      bank_cmd_valid <= 1'b0;
      trace_cmd_valid <= 1'b0;
      bank_clear <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bank_en <= test_mode_on & (phase == PHASE_BANK);
      trace_en <= test_mode_on & (phase != PHASE_BANK);
      bank_cmd_valid <= issue & (phase == PHASE_BANK);
      trace_cmd_valid <= issue & (phase != PHASE_BANK);
      bank_clear <= start & ~refuse;
      bist_clear <= start & ~refuse;
    end
  end

  // The command inputs change only while busy is set, and the command left
  // when busy falls is the one that IDLE would give, so the command
  // registers load on every gated edge.
  logic command_enable;
  logic command_clk;

  assign command_enable = busy | ~rst_n;

  clock_gate u_gate_command (
    .clk       (clk),
    .enable    (command_enable),
    .test_mode (test_mode),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_cmd_write <= 1'b0;
      bank_cmd_addr <= '0;
      bank_cmd_data <= 1'b0;
      cmd_write <= 1'b0;
      cmd_addr <= '0;
      cmd_data <= 1'b0;
      cmd_port <= 1'b0;
    end else begin
      bank_cmd_write <= op_is_write;
      bank_cmd_addr <= address[7:0];
      bank_cmd_data <= command_data;
      cmd_write <= op_is_write;
      cmd_addr <= address;
      cmd_data <= command_data;
      cmd_port <= command_port;
    end
  end

  // --------------------------------------------------------------------------
  // Holds and results
  // --------------------------------------------------------------------------

  assign bank_busy = busy & (phase == PHASE_BANK);
  assign trace_hold = busy & (phase != PHASE_BANK);
  assign bank_pass = {LANES{bank_done}} & bank_pass_in;
  assign trace_pass = {6{trace_done}} & ~trace_fail;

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
    !(bank_en && trace_en));

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    bank_cmd_valid |-> bank_en);

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    trace_cmd_valid |-> trace_en);

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    busy == (state != IDLE));

  // No trace port reads on two consecutive edges
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    trace_cmd_valid && !cmd_write |=> !(trace_cmd_valid && !cmd_write && cmd_port == $past(cmd_port)));

  // Clock gates
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    start || state != IDLE |-> sequence_enable);

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    bank_cmd_valid || trace_cmd_valid |-> $past(command_enable));

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    bank_cmd_valid || trace_cmd_valid |-> cmd_write == $past(op_is_write) && cmd_addr == $past(address)
      && cmd_data == $past(command_data) && cmd_port == $past(command_port)
      && bank_cmd_write == $past(op_is_write) && bank_cmd_addr == $past(address[7:0])
      && bank_cmd_data == $past(command_data));

`endif

endmodule
