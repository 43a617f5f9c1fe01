// Histogram engine with two copy sets a lane, used alternately by epoch.
module hge_dual #(
  parameter int LANES = 8,
  parameter int SCAN_CHAINS = 16
) (
  // CORE CLOCK AND RESET
  input  logic                    clk,
  input  logic                    rst_n,

  // REQUEST LANES
  input  logic                    req_valid,
  output logic                    req_ready,
  input  logic [8*LANES-1:0]      req_bin,
  input  logic [16*LANES-1:0]     req_weight,
  input  logic [2*LANES-1:0]      req_op,

  // RESULT STREAM
  output logic                    res_valid,
  input  logic                    res_ready,
  output logic [31:0]             res_data,
  output logic                    res_last,

  // APB
  input  logic                    pclk,
  input  logic                    presetn,
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [11:0]             apb_paddr,
  input  logic [31:0]             apb_pwdata,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,
  output logic                    irq,

  // SCAN
  input  logic                    scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0]  scan_in,  // read once the flow stitches the chains
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  // RESETS
  logic core_rst;
  logic apb_rst;

  hge_reset_sync u_core_reset (
    .clk,
    .reset_n(rst_n),
    .reset(core_rst)
  );

  hge_reset_sync u_apb_reset (
    .clk(pclk),
    .reset_n(presetn),
    .reset(apb_rst)
  );

  // APB REGISTERS
  logic command_request;
  logic [1:0] command_op;
  logic command_format;
  logic core_ready;
  logic core_busy;
  logic core_acknowledge;
  logic core_waited;
  logic [1:0] bank_full;
  logic active_format;
  logic [31:0] ended_beats;

  hge_dual_apb u_apb (
    .pclk,
    .reset(apb_rst),
    .apb_psel,
    .apb_penable,
    .apb_pwrite,
    .apb_paddr,
    .apb_pwdata,
    .apb_prdata,
    .apb_pready,
    .apb_pslverr,
    .irq,
    .command_request,
    .command_op,
    .command_format,
    .core_ready,
    .core_busy,
    .core_acknowledge,
    .core_waited,
    .bank_full,
    .active_format,
    .ended_beats
  );

  // COMMAND SEQUENCER
  logic [1:0] drained;
  logic sweep_busy;
  logic fill_bank_empty;
  logic active_set;
  logic beat_format;
  logic sweep_set;
  logic sweep_format;
  logic sweep_start;
  logic sweep_merge;
  logic sweep_both;

  hge_dual_command u_command (
    .clk,
    .reset(core_rst),
    .command_request,
    .command_op,
    .command_format,
    .accept(req_valid & req_ready),
    .drained,
    .sweep_busy,
    .fill_bank_empty,
    .req_ready,
    .active_set,
    .beat_format,
    .active_format,
    .sweep_set,
    .sweep_format,
    .sweep_start,
    .sweep_merge,
    .sweep_both,
    .ended_beats,
    .core_ready,
    .busy(core_busy),
    .acknowledge(core_acknowledge),
    .waited(core_waited)
  );

  // DATAPATH
  logic merge_valid;
  logic [7:0] merge_bin;
  logic [31:0] merge_data;

  hge_dual_lanes #(.LANES(LANES)) u_lanes (
    .clk,
    .rst(core_rst),
    .scan_en,
    .req_valid,
    .req_ready,
    .req_bin,
    .req_weight,
    .req_op,
    .active_set,
    .active_format(beat_format),
    .sweep_set,
    .sweep_format,
    .sweep_start,
    .sweep_merge,
    .sweep_both,
    .drained,
    .sweep_busy,
    .merge_valid,
    .merge_bin,
    .merge_data
  );

  // READOUT
  hge_readout u_readout (
    .clk,
    .reset(core_rst),
    .merge_valid,
    .merge_bin,
    .merge_data,
    .res_valid,
    .res_ready,
    .res_data,
    .res_last,
    .bank_full,
    .fill_bank_empty
  );

  assign scan_out = '0;

endmodule
