// SDRAM channel of one head: controller core and its I/O cells
module sdram_head #(
  parameter int ROWS         = 240,
  // read data sampled on the falling edge 4.5 cycles after the command, see
  // *Interface timing budgets*, section *Read capture*
  parameter int READ_EXTRA   = 1,
  parameter bit READ_FALLING = 1'b1
) (
  input  logic                clk,
  input  logic                clk_ext,
  input  logic                rst_n,

  input  logic                wr_valid,
  output logic                wr_ready,
  input  logic [35:0]         wr_data,

  input  itof_pkg::head_cfg_t frame_cfg,
  input  logic                frame_cfg_valid,
  input  logic [15:0]         frame_cfg_frame,

  input  logic                model_clear_req,      // the next frame to open starts a new model
  input  logic                close_frame,          // the open frame ends: gap timeout or link loss

  output logic                flush_request,        // four-phase with flush_done, see sdram_row_reader
  input  logic                flush_done,
  input  logic                abandon,              // drop the frame being read (proc reset)
  output logic                abandoning,
  output logic                write_idle,
  output logic                write_stall,
  output logic [10:0]         write_level,
  output logic                frame_opened,
  output logic                frame_dropped,
  output logic                frame_no_start,
  output logic                row_out_of_range,

  output logic                rd_valid,
  input  logic                rd_ready,
  output logic [35:0]         rd_data,

  input  logic                wb_valid,
  output logic                wb_ready,
  input  logic [35:0]         wb_data,

  output logic                sd_clk,
  output logic                sd_cke,
  output logic                sd_cs_n,
  output logic                sd_ras_n,
  output logic                sd_cas_n,
  output logic                sd_we_n,
  output logic [1:0]          sd_ba,
  output logic [11:0]         sd_a,
  inout  wire  [31:0]         sd_dq,
  output logic [3:0]          sd_dqm,

  output logic [15:0]         stat_wr_fifo_high,
  output logic [31:0]         stat_busy_cycles,
  output logic [31:0]         stat_data_cycles
);

  logic        pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n, pin_dq_oe;
  logic [1:0]  pin_ba;
  logic [11:0] pin_a;
  logic [3:0]  pin_dqm;
  logic [31:0] pin_dq_out, pin_dq_in;

  logic [15:0] frames_dropped;

  sdram_core #(.ROWS(ROWS), .READ_EXTRA(READ_EXTRA)) core (
    .clk, .rst_n,
    .wr_valid, .wr_ready, .wr_data,
    .frame_cfg, .frame_cfg_valid, .frame_cfg_frame, .model_clear_req, .close_frame,
    .flush_request, .flush_done, .abandon, .abandoning, .write_idle, .write_stall, .write_level,
    .frame_opened, .frame_dropped, .frame_no_start, .row_out_of_range,
    .rd_valid, .rd_ready, .rd_data,
    .wb_valid, .wb_ready, .wb_data,
    .pin_cke, .pin_cs_n, .pin_ras_n, .pin_cas_n, .pin_we_n, .pin_ba, .pin_a, .pin_dqm,
    .pin_dq_out, .pin_dq_oe, .pin_dq_in,
    .stat_wr_fifo_high, .stat_busy_cycles, .stat_data_cycles,
    .stat_frames_dropped(frames_dropped)
  );

  sdram_io #(.READ_FALLING(READ_FALLING)) io (
    .clk, .clk_ext, .rst_n,
    .pin_cke, .pin_cs_n, .pin_ras_n, .pin_cas_n, .pin_we_n, .pin_ba, .pin_a, .pin_dqm,
    .pin_dq_out, .pin_dq_oe, .pin_dq_in,
    .sd_clk, .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_a, .sd_dq, .sd_dqm
  );

endmodule
