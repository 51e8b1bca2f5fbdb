// Pixel pipeline of one head with its phasor solve
module pixel_pipe #(
  parameter int ROWS = 240
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [35:0] in_data,
  output logic        wb_valid,
  input  logic        wb_ready,
  output logic [35:0] wb_data,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [35:0] res_data,
  output logic        rebuilding,
  output logic        idle
);

  logic             start, done;
  logic [7:0][11:0] tap_a, tap_b;
  logic [13:0]      lg_depth;
  logic [9:0]       lg_amp;
  logic [5:0]       blend_gain;
  logic [15:0]      crt_tol;
  logic [15:0]      depth_full, depth_corr, t1, t2;
  logic [11:0]      amp_full, amp_corr;
  logic             near_verified;
  logic [15:0]      near_depth, near_phase;
  logic [7:0]       steps;

  pipe_core #(.ROWS(ROWS)) core (
    .clk, .rst_n,
    .in_valid, .in_ready, .in_data,
    .wb_valid, .wb_ready, .wb_data,
    .res_valid, .res_ready, .res_data,
    .rebuilding, .idle,
    .solve_start(start), .solve_tap_a(tap_a), .solve_tap_b(tap_b),
    .solve_lg_depth(lg_depth), .solve_lg_amp(lg_amp),
    .solve_blend_gain(blend_gain), .solve_crt_tol(crt_tol),
    .solve_done(done),
    .solve_depth_full(depth_full), .solve_amp_full(amp_full),
    .solve_depth_corr(depth_corr), .solve_amp_corr(amp_corr),
    .solve_t1(t1), .solve_t2(t2),
    .solve_near_verified(near_verified), .solve_near_depth(near_depth),
    .solve_near_phase(near_phase), .solve_steps(steps)
  );

  phasor_solve phasor (
    .clk, .rst_n, .start, .tap_a, .tap_b, .lg_depth, .lg_amp, .blend_gain, .crt_tol,
    .done, .depth_full, .amp_full, .depth_corr, .amp_corr, .t1, .t2,
    .near_verified, .near_depth, .near_phase, .steps
  );

endmodule
