// Test design of the crossing check, with two crossings of no form when PLANT is set
module cdc_demo #(
  parameter bit PLANT = 1'b0
) (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       clk_edge,
  input  logic       arst_n,
  input  logic [3:0] data,
  input  logic       push,
  input  logic       pop,
  output logic [3:0] fifo_out,
  output logic       fifo_valid,
  output logic [3:0] word_out,
  output logic       seen_out,
  output logic       count_out,
  output logic       planted_out
);

  // clk_a side
  logic       rst_a_n;
  logic [3:0] data_a, count_a;
  logic       push_a, toggle_a, release_a, stop_a, divider_reset_a;

  reset_sync a_reset (.clk(clk_a), .arst_n, .rst_n(rst_a_n));

  always_ff @(posedge clk_a or negedge rst_a_n)
    if (!rst_a_n) begin
      count_a         <= '0;
      toggle_a        <= 1'b0;
      release_a       <= 1'b0;
      stop_a          <= 1'b1;
      divider_reset_a <= 1'b1;
    end else begin
      count_a         <= count_a + 1'b1;
      toggle_a        <= toggle_a ^ (count_a == 4'd15);
      release_a       <= release_a || count_a == 4'd3;
      divider_reset_a <= divider_reset_a && count_a != 4'd4;
      stop_a          <= stop_a && count_a != 4'd12;
    end

  always_ff @(posedge clk_a) begin
    data_a <= data;
    push_a <= push;
  end

  // clk_b side, released from a clk_a flop
  logic rst_b_n;

  reset_sync b_reset (.clk(clk_b), .arst_n(release_a), .rst_n(rst_b_n));

  // Gray pointers
  logic [3:0] fifo_data;

  /* verilator lint_off PINCONNECTEMPTY */
  cdc_fifo #(.WIDTH(4), .DEPTH_LOG2(2)) fifo (
    .wr_clk(clk_a), .wr_rst_n(rst_a_n), .wr_flush(1'b0), .wr_valid(push_a), .wr_ready(),
    .wr_data(data_a), .wr_level(),
    .rd_clk(clk_b), .rd_rst_n(rst_b_n), .rd_flush(1'b0), .rd_valid(fifo_valid), .rd_ready(pop),
    .rd_data(fifo_data), .rd_level());

  always_ff @(posedge clk_b)
    fifo_out <= fifo_data;

  // handshake
  logic       word_valid;
  logic [3:0] word;

  cdc_handshake #(.WIDTH(4)) word_crossing (
    .src_clk(clk_a), .src_rst_n(rst_a_n), .src_valid(toggle_a), .src_ready(),
    .src_data(count_a),
    .dst_clk(clk_b), .dst_rst_n(rst_b_n), .dst_valid(word_valid), .dst_data(word));
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk_b)
    if (word_valid)
      word_out <= word;

  // synchroniser
  sync_bit toggle_sync (.clk(clk_b), .d(toggle_a), .q(seen_out));

  // divided edge clock, its divider reset released before the edge clock runs
  logic       edge_clock, divided;
  logic [3:0] divided_count;

  ECLKSYNCB edge_sync (.ECLKI(clk_edge), .STOP(stop_a), .ECLKO(edge_clock));
  CLKDIVF #(.DIV("2.0")) divider (.CLKI(edge_clock), .RST(divider_reset_a), .ALIGNWD(1'b0), .CDIVX(divided));

  always_ff @(posedge divided or posedge divider_reset_a)
    if (divider_reset_a)
      divided_count <= '0;
    else
      divided_count <= divided_count + 1'b1;

  sync_bit count_sync (.clk(clk_a), .d(divided_count[3]), .q(count_out));

  // crossings of no form
  if (PLANT) begin : planted
    logic       mixed_seen;
    logic [3:0] taken;

    sync_bit mixed_sync (.clk(clk_b), .d(toggle_a ^ data_a[0]), .q(mixed_seen));

    always_ff @(posedge clk_b)
      taken <= count_a;

    assign planted_out = mixed_seen ^ (^taken);
  end else begin : clean
    assign planted_out = 1'b0;
  end

endmodule
