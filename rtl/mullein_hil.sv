// ============================================================================
// mullein_hil.sv
// Network-solver tile top level
// ============================================================================

module mullein_hil #(
  parameter int LANES = mullein_pkg::DEFAULT_LANES
) (
  // Clocks and resets
  input  logic         clk,
  input  logic         aclk,
  input  logic         rst_n,
  input  logic         aresetn,

  // Hub step input
  input  logic         hub_in_valid,
  output logic         hub_in_ready,
  input  logic [127:0] hub_in_data,

  // Hub probe output
  output logic         hub_out_valid,
  input  logic         hub_out_ready,
  output logic [143:0] hub_out_data,

  // Register port
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // Coupling ring
  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_data,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  localparam int K = mullein_pkg::columns_per_lane(LANES);
  localparam int STEP_CYCLES = mullein_pkg::ROWS * K + mullein_pkg::TURNAROUND;
  localparam int CLAMPED = 56 + LANES;

  // --------------------------------------------------------------------------
  // Resets and solver clock
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic axi_rst_n;
  logic solver_rst_n;
  logic clk_solver;
  logic solver_rst;
  logic solver_clk_en;
  logic iso_en;

  reset_sync u_rst_core (
    .clk          (clk),
    .reset_in_n   (rst_n),
    .test_mode    (test_mode),
    .test_reset_n (rst_n),
    .reset_out_n  (core_rst_n)
  );

  reset_sync u_rst_axi (
    .clk          (aclk),
    .reset_in_n   (aresetn),
    .test_mode    (test_mode),
    .test_reset_n (aresetn),
    .reset_out_n  (axi_rst_n)
  );

  reset_sync u_rst_solver (
    .clk          (clk),
    .reset_in_n   (core_rst_n & ~solver_rst),
    .test_mode    (test_mode),
    .test_reset_n (rst_n),
    .reset_out_n  (solver_rst_n)
  );

  clock_gate u_clk_sw (
    .clk       (clk),
    .enable    (solver_clk_en),
    .test_mode (test_mode),
    .gated_clk (clk_solver)
  );

  // --------------------------------------------------------------------------
  // Solver
  // --------------------------------------------------------------------------

  logic             step_valid;
  logic [127:0]     step_data;
  logic             probe_room;
  logic             couple_ready;
  logic [23:0]      couple_u4;
  logic [23:0]      couple_u5;
  logic             cfg_req;
  logic             cfg_write;
  logic [15:0]      cfg_addr;
  logic [15:0]      cfg_wdata;
  logic             bank_en;
  logic             bank_cmd_valid;
  logic             bank_cmd_write;
  logic [7:0]       bank_cmd_addr;
  logic             bank_cmd_data;
  logic             bank_clear;
  logic             cmd_write;
  logic [8:0]       cmd_addr;
  logic             cmd_data;
  logic             bist_clear;

  logic             raw_step_take;
  logic             raw_probe_valid;
  logic [2:0]       raw_probe_row;
  logic [23:0]      raw_probe_data;
  logic             raw_cfg_ack;
  logic [15:0]      raw_cfg_rdata;
  logic             raw_solver_idle;
  logic [LANES-1:0] raw_bank_pass;
  logic [8:0]       raw_scan_out;

  solver_core #(
    .LANES (LANES)
  ) u_solver (
    .clk_solver     (clk_solver),
    .solver_rst_n   (solver_rst_n),
    .test_mode      (test_mode),
    .step_valid     (step_valid),
    .step_data      (step_data),
    .probe_room     (probe_room),
    .couple_ready   (couple_ready),
    .couple_u4      (couple_u4),
    .couple_u5      (couple_u5),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .bist_bank_en   (bank_en),
    .bist_cmd_valid (bank_cmd_valid),
    .bist_cmd_write (bank_cmd_write),
    .bist_cmd_addr  (bank_cmd_addr),
    .bist_cmd_data  (bank_cmd_data),
    .bist_clear     (bank_clear),
    .step_take      (raw_step_take),
    .probe_valid    (raw_probe_valid),
    .probe_row      (raw_probe_row),
    .probe_data     (raw_probe_data),
    .cfg_ack        (raw_cfg_ack),
    .cfg_rdata      (raw_cfg_rdata),
    .solver_idle    (raw_solver_idle),
    .bank_pass      (raw_bank_pass),
    .scan_out       (raw_scan_out)
  );

  // --------------------------------------------------------------------------
  // Clamps
  // --------------------------------------------------------------------------

  logic             step_take;
  logic             probe_valid;
  logic [2:0]       probe_row;
  logic [23:0]      probe_data;
  logic             cfg_ack;
  logic [15:0]      cfg_rdata;
  logic             solver_idle;
  logic [LANES-1:0] bank_pass_raw;
  logic [8:0]       solver_scan_out;

  iso_clamps #(
    .WIDTH (CLAMPED)
  ) u_iso (
    .iso_en    (iso_en),
    .test_mode (test_mode),
    .data_in   ({raw_scan_out, raw_bank_pass, raw_solver_idle, raw_cfg_rdata, raw_cfg_ack,
                 raw_probe_data, raw_probe_row, raw_probe_valid, raw_step_take}),
    .data_out  ({solver_scan_out, bank_pass_raw, solver_idle, cfg_rdata, cfg_ack,
                 probe_data, probe_row, probe_valid, step_take})
  );

  assign scan_out = {3'b000, solver_scan_out};

  // --------------------------------------------------------------------------
  // Hub port
  // --------------------------------------------------------------------------

  logic        solver_run;
  logic        bank_busy;
  logic [11:0] probe_tag;
  logic [11:0] head_tag;

  hub_port u_hub (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .hub_in_valid   (hub_in_valid),
    .hub_in_ready   (hub_in_ready),
    .hub_in_data    (hub_in_data),
    .hub_out_valid  (hub_out_valid),
    .hub_out_ready  (hub_out_ready),
    .hub_out_data   (hub_out_data),
    .solver_run     (solver_run),
    .iso_en         (iso_en),
    .solver_clk_en  (solver_clk_en),
    .solver_rst     (solver_rst),
    .solver_rst_n   (solver_rst_n),
    .bank_test_busy (bank_busy),
    .step_valid     (step_valid),
    .step_data      (step_data),
    .step_take      (step_take),
    .probe_room     (probe_room),
    .probe_valid    (probe_valid),
    .probe_row      (probe_row),
    .probe_data     (probe_data),
    .probe_tag      (probe_tag),
    .head_tag       (head_tag)
  );

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  logic             trace_enable;
  logic [1:0]       tile_id;
  logic             ring_enable;
  logic [3:0]       couple_mask;
  logic [1:0]       u4_source;
  logic [1:0]       u5_source;
  logic [2:0]       ring_probe0;
  logic [2:0]       ring_probe1;
  logic [1:0]       event_clear;
  logic             ring_overflow;
  logic             ring_late;
  logic [8:0]       trace_pointer;
  logic [1:0]       mbist_start;
  logic             mbist_busy;
  logic             mbist_done;
  logic             mbist_refused;
  logic             trace_hold;
  logic [LANES-1:0] bank_pass;
  logic [5:0]       trace_pass;
  logic             config_busy;
  logic             trace_read;
  logic [2:0]       trace_read_index;
  logic [8:0]       trace_read_address;
  logic             trace_capture;
  logic [31:0]      trace_read_data;

  axil_regs #(
    .LANES (LANES)
  ) u_regs (
    .aclk               (aclk),
    .rst_n              (axi_rst_n),
    .test_mode          (test_mode),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .solver_run         (solver_run),
    .trace_enable       (trace_enable),
    .iso_en             (iso_en),
    .solver_clk_en      (solver_clk_en),
    .solver_rst         (solver_rst),
    .tile_id            (tile_id),
    .ring_enable        (ring_enable),
    .couple_mask        (couple_mask),
    .u4_source          (u4_source),
    .u5_source          (u5_source),
    .ring_probe0        (ring_probe0),
    .ring_probe1        (ring_probe1),
    .event_clear        (event_clear),
    .ring_overflow      (ring_overflow),
    .ring_late          (ring_late),
    .solver_idle        (solver_idle),
    .core_rst_n         (core_rst_n),
    .solver_rst_n       (solver_rst_n),
    .trace_pointer      (trace_pointer),
    .mbist_start        (mbist_start),
    .mbist_busy         (mbist_busy),
    .mbist_done         (mbist_done),
    .mbist_refused      (mbist_refused),
    .mbist_bank_busy    (bank_busy),
    .mbist_trace_hold   (trace_hold),
    .bank_pass          (bank_pass),
    .trace_pass         (trace_pass),
    .cfg_req            (cfg_req),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .config_busy        (config_busy),
    .trace_read         (trace_read),
    .trace_read_index   (trace_read_index),
    .trace_read_address (trace_read_address),
    .trace_capture      (trace_capture),
    .trace_read_data    (trace_read_data)
  );

  // --------------------------------------------------------------------------
  // Coupling ring
  // --------------------------------------------------------------------------

  ring_node #(
    .STEP_CYCLES (STEP_CYCLES)
  ) u_ring (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .tile_id        (tile_id),
    .ring_enable    (ring_enable),
    .couple_mask    (couple_mask),
    .u4_source      (u4_source),
    .u5_source      (u5_source),
    .ring_probe0    (ring_probe0),
    .ring_probe1    (ring_probe1),
    .solver_run     (solver_run),
    .probe_valid    (probe_valid),
    .probe_row      (probe_row),
    .probe_data     (probe_data),
    .probe_stamp    (probe_tag),
    .head_stamp     (head_tag),
    .step_valid     (step_valid),
    .step_take      (step_take),
    .probe_room     (probe_room),
    .couple_ready   (couple_ready),
    .couple_u4      (couple_u4),
    .couple_u5      (couple_u5),
    .event_clear    (event_clear),
    .ring_overflow  (ring_overflow),
    .ring_late      (ring_late)
  );

  // --------------------------------------------------------------------------
  // Trace buffers
  // --------------------------------------------------------------------------

  logic       trace_en;
  logic       trace_cmd_valid;
  logic       cmd_port;
  logic [5:0] trace_fail;

  trace_buffers u_trace (
    .clk            (clk),
    .aclk           (aclk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .trace_enable   (trace_enable),
    .probe_valid    (probe_valid),
    .probe_row      (probe_row),
    .probe_data     (probe_data),
    .probe_stamp    (probe_tag[7:0]),
    .write_pointer  (trace_pointer),
    .read_enable    (trace_read),
    .read_index     (trace_read_index),
    .read_address   (trace_read_address),
    .read_capture   (trace_capture),
    .read_data      (trace_read_data),
    .bist_hold      (trace_hold),
    .bist_en        (trace_en),
    .bist_cmd_valid (trace_cmd_valid),
    .bist_cmd_write (cmd_write),
    .bist_cmd_addr  (cmd_addr),
    .bist_cmd_data  (cmd_data),
    .bist_cmd_port  (cmd_port),
    .bist_clear     (bist_clear),
    .bist_fail      (trace_fail)
  );

  // --------------------------------------------------------------------------
  // Memory test
  // --------------------------------------------------------------------------

  mbist_ctrl #(
    .LANES (LANES)
  ) u_mbist (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .start_request   (mbist_start),
    .solver_clk_en   (solver_clk_en),
    .solver_rst      (solver_rst),
    .iso_en          (iso_en),
    .solver_rst_n    (solver_rst_n),
    .solver_run      (solver_run),
    .solver_idle     (solver_idle),
    .config_busy     (config_busy),
    .busy            (mbist_busy),
    .done            (mbist_done),
    .refused         (mbist_refused),
    .bank_busy       (bank_busy),
    .trace_hold      (trace_hold),
    .bank_pass_in    (bank_pass_raw),
    .trace_fail      (trace_fail),
    .bank_pass       (bank_pass),
    .trace_pass      (trace_pass),
    .bank_en         (bank_en),
    .bank_cmd_valid  (bank_cmd_valid),
    .bank_cmd_write  (bank_cmd_write),
    .bank_cmd_addr   (bank_cmd_addr),
    .bank_cmd_data   (bank_cmd_data),
    .bank_clear      (bank_clear),
    .trace_en        (trace_en),
    .trace_cmd_valid (trace_cmd_valid),
    .cmd_write       (cmd_write),
    .cmd_addr        (cmd_addr),
    .cmd_data        (cmd_data),
    .cmd_port        (cmd_port),
    .bist_clear      (bist_clear)
  );

endmodule
