// ============================================================================
// axil_regs.sv
// AXI4-Lite register port and configuration bus
// ============================================================================

module axil_regs #(
  parameter int LANES = mullein_pkg::DEFAULT_LANES
) (
  input  logic             aclk,
  input  logic             rst_n,
  input  logic             test_mode,

  // AXI4-Lite slave
  input  logic [15:0]      s_axi_awaddr,
  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  output logic [1:0]       s_axi_bresp,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  input  logic [15:0]      s_axi_araddr,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,

  // Control and power
  output logic             solver_run,
  output logic             trace_enable,
  output logic             iso_en,
  output logic             solver_clk_en,
  output logic             solver_rst,

  // Ring
  output logic [1:0]       tile_id,
  output logic             ring_enable,
  output logic [3:0]       couple_mask,
  output logic [1:0]       u4_source,
  output logic [1:0]       u5_source,
  output logic [2:0]       ring_probe0,
  output logic [2:0]       ring_probe1,
  output logic [1:0]       event_clear,
  input  logic             ring_overflow,
  input  logic             ring_late,

  // Status
  input  logic             solver_idle,
  input  logic             core_rst_n,
  input  logic             solver_rst_n,
  input  logic [8:0]       trace_pointer,

  // Memory test
  output logic [1:0]       mbist_start,
  input  logic             mbist_busy,
  input  logic             mbist_done,
  input  logic             mbist_refused,
  input  logic             mbist_bank_busy,
  input  logic             mbist_trace_hold,
  input  logic [LANES-1:0] bank_pass,
  input  logic [5:0]       trace_pass,

  // Configuration bus
  output logic             cfg_req,
  output logic             cfg_write,
  output logic [15:0]      cfg_addr,
  output logic [15:0]      cfg_wdata,
  input  logic             cfg_ack,
  input  logic [15:0]      cfg_rdata,
  output logic             config_busy,

  // Trace reads
  output logic             trace_read,
  output logic [2:0]       trace_read_index,
  output logic [8:0]       trace_read_address,
  output logic             trace_capture,
  input  logic [31:0]      trace_read_data
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [15:0] ADDR_ID            = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL       = 16'h0004;
  localparam logic [15:0] ADDR_POWER         = 16'h0008;
  localparam logic [15:0] ADDR_STATUS        = 16'h000C;
  localparam logic [15:0] ADDR_EVENTS        = 16'h0010;
  localparam logic [15:0] ADDR_RING          = 16'h0014;
  localparam logic [15:0] ADDR_TRACE_POINTER = 16'h0018;
  localparam logic [15:0] ADDR_MBIST_CONTROL = 16'h0020;
  localparam logic [15:0] ADDR_MBIST_STATUS  = 16'h0024;
  localparam logic [15:0] ADDR_CFG_ADDR      = 16'h0040;
  localparam logic [15:0] ADDR_CFG_DATA      = 16'h0044;

  localparam logic [31:0] ID_VALUE = 32'h4D48_4C01;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;

  logic [15:0] config_address;

  // --------------------------------------------------------------------------
  // Access conditions
  // --------------------------------------------------------------------------

  logic solver_reachable;
  logic config_ok;

  assign solver_reachable = ~iso_en & ~solver_rst & solver_clk_en & core_rst_n & solver_rst_n;
  assign config_ok = solver_reachable & ~solver_run & solver_idle & ~mbist_bank_busy;

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------

  // AW and W are taken together, in a one-cycle ready pulse raised after both
  // valids were seen, so that ready never depends on an input in the same cycle.
  logic write_accept;
  logic write_fire;
  logic write_full;
  logic write_mapped;
  logic write_config;
  logic cfg_write_pending;

  assign s_axi_awready = write_accept;
  assign s_axi_wready = write_accept;
  assign write_fire = write_accept & s_axi_awvalid & s_axi_wvalid;
  assign write_full = &s_axi_wstrb;

  always_comb begin
    case (s_axi_awaddr)
      ADDR_CONTROL,
      ADDR_POWER,
      ADDR_EVENTS,
      ADDR_RING,
      ADDR_MBIST_CONTROL,
      ADDR_CFG_ADDR: write_mapped = 1'b1;
      ADDR_CFG_DATA: write_mapped = config_ok;
      default: write_mapped = 1'b0;
    endcase
  end

  assign write_config = write_fire & write_full & (s_axi_awaddr == ADDR_CFG_DATA) & config_ok;

  logic write_end;
  logic write_end_error;

  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      write_accept <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
    end else begin
      write_accept <= s_axi_awvalid & s_axi_wvalid & ~write_accept & ~s_axi_bvalid & ~cfg_write_pending;
      if (write_fire && !write_config) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= (write_full & write_mapped) ? OKAY : SLVERR;
      end else if (write_end) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= write_end_error ? SLVERR : OKAY;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  // Writable registers
  logic write_effect;

  assign write_effect = write_fire & write_full;

  // Power sequencing and pulse registers stay on the free clock
  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      solver_run <= 1'b0;
      iso_en <= 1'b1;
      solver_clk_en <= 1'b0;
      solver_rst <= 1'b1;
      event_clear <= '0;
      mbist_start <= '0;
    end else begin
      event_clear <= '0;
      mbist_start <= '0;
      if (write_effect) begin
        case (s_axi_awaddr)
          ADDR_CONTROL: begin
            solver_run <= s_axi_wdata[0];
          end
          ADDR_POWER: begin
            iso_en <= s_axi_wdata[0];
            solver_clk_en <= s_axi_wdata[1];
            solver_rst <= s_axi_wdata[2];
          end
          ADDR_EVENTS: begin
            event_clear <= s_axi_wdata[1:0];
          end
          ADDR_MBIST_CONTROL: begin
            mbist_start <= s_axi_wdata[1:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Register gate. The address and valids arrive too late for a gate, so it
  // opens on write_accept and every register keeps its write decode. Every
  // gate is also open during reset, so that the reset acts at clock edges as
  // it does on a free clock.
  logic register_enable;
  logic register_clk;

  assign register_enable = write_accept | ~rst_n;

  clock_gate u_gate_register (
    .clk       (aclk),
    .enable    (register_enable),
    .test_mode (test_mode),
    .gated_clk (register_clk)
  );

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_enable <= 1'b0;
      tile_id <= 2'd0;
      ring_enable <= 1'b0;
      couple_mask <= 4'd0;
      u4_source <= 2'd0;
      u5_source <= 2'd0;
      ring_probe0 <= 3'd0;
      ring_probe1 <= 3'd1;
      config_address <= '0;
    end else begin
      if (write_effect) begin
        case (s_axi_awaddr)
          ADDR_CONTROL: begin
            trace_enable <= s_axi_wdata[1];
          end
          ADDR_RING: begin
            tile_id <= s_axi_wdata[1:0];
            ring_enable <= s_axi_wdata[4];
            couple_mask <= s_axi_wdata[11:8];
            u4_source <= s_axi_wdata[13:12];
            u5_source <= s_axi_wdata[15:14];
            ring_probe0 <= s_axi_wdata[18:16];
            ring_probe1 <= s_axi_wdata[22:20];
          end
          ADDR_CFG_ADDR: begin
            config_address <= s_axi_wdata[15:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  // The trace buffer output gets a whole aclk period, so a trace read waits
  // one aclk cycle between the macro's read and the data. READ_TRACE_WAIT is
  // the only state with bit 2 set and bit 0 clear.
  typedef enum logic [2:0] {
    READ_IDLE        = 3'b000,
    READ_TRACE_ISSUE = 3'b001,
    READ_CONFIG      = 3'b010,
    READ_RESPOND     = 3'b011,
    READ_TRACE_WAIT  = 3'b100,
    READ_TRACE_DATA  = 3'b101
  } read_state_t;

  read_state_t read_state;
  logic        read_fire;
  logic        read_trace;
  logic        read_config;
  logic [2:0]  trace_index;
  logic [31:0] read_value;
  logic        read_mapped;
  logic        read_end;
  logic        read_end_error;

  assign read_fire = s_axi_arvalid & s_axi_arready;
  assign trace_capture = read_state[2] & ~read_state[0];

  // Trace window: probe k, entry i at 0x4000 + 0x800*k + 4*i
  assign trace_index = s_axi_araddr[13:11];
  assign read_trace = (s_axi_araddr[15:14] == 2'b01) & (trace_index < 3'd6)
                    & (s_axi_araddr[1:0] == 2'b00);
  assign read_config = s_axi_araddr == ADDR_CFG_DATA;

  // Register values as they stand before a write taken on the same edge
  always_comb begin
    read_mapped = 1'b1;
    read_value = '0;
    case (s_axi_araddr)
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      ADDR_CONTROL: begin
        read_value[0] = solver_run;
        read_value[1] = trace_enable;
      end
      ADDR_POWER: begin
        read_value[0] = iso_en;
        read_value[1] = solver_clk_en;
        read_value[2] = solver_rst;
      end
      ADDR_STATUS: begin
        read_value[0] = solver_idle;
        read_value[1] = ~core_rst_n;
        read_value[2] = ~solver_rst_n;
        read_value[3] = mbist_busy;
        read_value[4] = config_ok;
      end
      ADDR_EVENTS: begin
        read_value[0] = ring_overflow;
        read_value[1] = ring_late;
      end
      ADDR_RING: begin
        read_value[1:0] = tile_id;
        read_value[4] = ring_enable;
        read_value[11:8] = couple_mask;
        read_value[13:12] = u4_source;
        read_value[15:14] = u5_source;
        read_value[18:16] = ring_probe0;
        read_value[22:20] = ring_probe1;
      end
      ADDR_TRACE_POINTER: begin
        read_value[8:0] = trace_pointer;
      end
      ADDR_MBIST_CONTROL: begin
        read_value = '0;
      end
      ADDR_MBIST_STATUS: begin
        read_value[0] = mbist_busy;
        read_value[1] = mbist_done;
        read_value[2] = mbist_refused;
        read_value[8 +: LANES] = bank_pass;
        read_value[21:16] = trace_pass;
      end
      ADDR_CFG_ADDR: begin
        read_value[15:0] = config_address;
      end
      default: begin
        read_mapped = 1'b0;
      end
    endcase
  end

  logic cfg_read_pending;

  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      read_state <= READ_IDLE;
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= '0;
      trace_read <= 1'b0;
      trace_read_index <= '0;
      trace_read_address <= '0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          s_axi_arready <= 1'b1;
          if (read_fire) begin
            s_axi_arready <= 1'b0;
            if (read_trace && !mbist_trace_hold && core_rst_n) begin
              trace_read <= 1'b1;
              trace_read_index <= trace_index;
              trace_read_address <= s_axi_araddr[10:2];
              read_state <= READ_TRACE_ISSUE;
            end else if (read_config && config_ok) begin
              read_state <= READ_CONFIG;
            end else begin
              s_axi_rvalid <= 1'b1;
              s_axi_rresp <= read_mapped ? OKAY : SLVERR;
              s_axi_rdata <= read_mapped ? read_value : '0;
              read_state <= READ_RESPOND;
            end
          end
        end

        READ_TRACE_ISSUE: begin
          trace_read <= 1'b0;
          read_state <= READ_TRACE_WAIT;
        end

        READ_TRACE_WAIT: begin
          read_state <= READ_TRACE_DATA;
        end

        // A core reset during the read clears the capture registers
        READ_TRACE_DATA: begin
          s_axi_rvalid <= 1'b1;
          s_axi_rresp <= core_rst_n ? OKAY : SLVERR;
          s_axi_rdata <= core_rst_n ? trace_read_data : '0;
          read_state <= READ_RESPOND;
        end

        READ_CONFIG: begin
          if (read_end) begin
            s_axi_rvalid <= 1'b1;
            s_axi_rresp <= read_end_error ? SLVERR : OKAY;
            s_axi_rdata <= read_end_error ? '0 : {16'h0000, cfg_rdata};
            read_state <= READ_RESPOND;
          end
        end

        READ_RESPOND: begin
          if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            s_axi_arready <= 1'b1;
            read_state <= READ_IDLE;
          end
        end

        default: begin
          read_state <= READ_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Configuration bus
  // --------------------------------------------------------------------------

  // Four-phase handshake. An access queued on each channel is served in the
  // order taken, a read first when both arrive on the same edge. A solver that
  // becomes unreachable ends the access with SLVERR instead of a wait.
  typedef enum logic [1:0] {
    CONFIG_IDLE,
    CONFIG_REQUEST,
    CONFIG_RELEASE
  } config_state_t;

  config_state_t config_state;
  logic [15:0]   read_address;
  logic [15:0]   write_address;
  logic          write_older;
  logic          active_read;
  logic          read_turn;
  logic          read_queued;

  assign read_queued = read_fire & read_config & config_ok;
  assign read_turn = cfg_read_pending & ~(cfg_write_pending & write_older);

  always_comb begin
    read_end = 1'b0;
    read_end_error = 1'b0;
    write_end = 1'b0;
    write_end_error = 1'b0;
    case (config_state)
      CONFIG_IDLE: begin
        if ((cfg_read_pending || cfg_write_pending) && !solver_reachable) begin
          read_end = read_turn;
          write_end = ~read_turn;
          read_end_error = 1'b1;
          write_end_error = 1'b1;
        end
      end
      CONFIG_REQUEST: begin
        if (cfg_ack || !solver_reachable) begin
          read_end = active_read;
          write_end = ~active_read;
          read_end_error = ~solver_reachable;
          write_end_error = ~solver_reachable;
        end
      end
      default: begin
      end
    endcase
  end

  // Configuration gate. Every queued access needs config_ok, which needs
  // iso_en and solver_run clear.
  logic config_enable;
  logic config_clk;

  assign config_enable = (~iso_en & ~solver_run) | ~rst_n;

  clock_gate u_gate_config (
    .clk       (aclk),
    .enable    (config_enable),
    .test_mode (test_mode),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_older <= 1'b0;
      read_address <= '0;
      write_address <= '0;
      cfg_wdata <= '0;
    end else begin
      if (read_queued) begin
        read_address <= config_address;
        write_older <= cfg_write_pending;
      end else if (write_config) begin
        write_older <= 1'b0;
      end
      if (write_config) begin
        write_address <= config_address;
        cfg_wdata <= s_axi_wdata[15:0];
      end
    end
  end

  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      config_state <= CONFIG_IDLE;
      cfg_req <= 1'b0;
      cfg_read_pending <= 1'b0;
      cfg_write_pending <= 1'b0;
      active_read <= 1'b0;
    end else begin
      if (read_queued) begin
        cfg_read_pending <= 1'b1;
      end
      if (write_config) begin
        cfg_write_pending <= 1'b1;
      end

      if (read_end) begin
        cfg_read_pending <= 1'b0;
      end
      if (write_end) begin
        cfg_write_pending <= 1'b0;
      end

      case (config_state)
        CONFIG_IDLE: begin
          if ((cfg_read_pending || cfg_write_pending) && solver_reachable && !cfg_ack) begin
            cfg_req <= 1'b1;
            active_read <= read_turn;
            config_state <= CONFIG_REQUEST;
          end
        end

        CONFIG_REQUEST: begin
          if (!solver_reachable) begin
            cfg_req <= 1'b0;
            config_state <= CONFIG_IDLE;
          end else if (cfg_ack) begin
            cfg_req <= 1'b0;
            config_state <= CONFIG_RELEASE;
          end
        end

        CONFIG_RELEASE: begin
          if (!cfg_ack || !solver_reachable) begin
            config_state <= CONFIG_IDLE;
          end
        end

        default: begin
          config_state <= CONFIG_IDLE;
        end
      endcase
    end
  end

  assign cfg_write = ~active_read;
  assign cfg_addr = active_read ? read_address : write_address;
  assign config_busy = cfg_read_pending | cfg_write_pending | (config_state != CONFIG_IDLE);

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS

  // The checks start one clock after the domain was first in reset at a
  // clock edge. The state before that is arbitrary (unknown, or random in a
  // two-state simulator), and $past reaches back one clock.
  bit reset_held = 1'b0;
  bit reset_seen = 1'b0;

  always @(posedge aclk) begin
    if (!rst_n) begin
      reset_held <= 1'b1;
    end
    reset_seen <= reset_held;
  end

  assert property (@(posedge aclk) disable iff (!reset_seen || rst_n !== 1'b1)
    s_axi_bvalid && !s_axi_bready |=> s_axi_bvalid && $stable(s_axi_bresp));

  assert property (@(posedge aclk) disable iff (!reset_seen || rst_n !== 1'b1)
    s_axi_rvalid && !s_axi_rready |=> s_axi_rvalid && $stable(s_axi_rdata) && $stable(s_axi_rresp));

  assert property (@(posedge aclk) disable iff (!reset_seen || rst_n !== 1'b1)
    cfg_req && $past(cfg_req) |-> $stable(cfg_addr) && $stable(cfg_write) && (!cfg_write || $stable(cfg_wdata)));

  assert property (@(posedge aclk) disable iff (!reset_seen || rst_n !== 1'b1)
    !(read_end && write_end));

  // One wait cycle between the trace read and its data
  assert property (@(posedge aclk) disable iff (!reset_seen || rst_n !== 1'b1)
    read_state == READ_TRACE_WAIT |-> $past(read_state) == READ_TRACE_ISSUE);

  assert property (@(posedge aclk) disable iff (!reset_seen || rst_n !== 1'b1)
    read_state == READ_TRACE_WAIT |=> read_state == READ_TRACE_DATA);

  // Clock gates
  assert property (@(posedge aclk) disable iff (!reset_seen || rst_n !== 1'b1)
    write_fire && write_full |-> register_enable);

  assert property (@(posedge aclk) disable iff (!reset_seen || rst_n !== 1'b1)
    read_queued || write_config |-> config_enable);

  assert property (@(posedge aclk) disable iff (!reset_seen || rst_n !== 1'b1)
    $fell(trace_read) |-> trace_capture);

`endif

endmodule
