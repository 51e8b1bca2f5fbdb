// Control unit on eth_tx: the head power, trigger, illumination and I2C blocks, the flash
// and the PHY management, behind the register file's internal bus. The blocks end up
// spread over the die, so the bus is registered on its way in, again in a copy per block,
// and each block's answer once more before the answers are combined. An access to a
// block therefore takes three clocks more here than the block itself needs.
module ctrl_unit #(
  parameter int HEADS      = 4,
  parameter int TIME_SCALE = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  bus_req,
  input  logic                  bus_write,
  input  logic [15:0]           bus_addr,
  input  logic [31:0]           bus_wdata,
  input  logic                  bus_tag,
  output logic                  bus_ack,
  output logic [31:0]           bus_rdata,
  output logic [1:0]            bus_status,
  output logic                  bus_ack_tag,

  output logic                  load_req,
  output logic                  load_write,
  output logic [15:0]           load_addr,
  output logic [31:0]           load_wdata,
  input  logic                  load_ack,
  input  logic [1:0]            load_status,
  output logic [HEADS-1:0]      calibration_loading,

  input  logic [HEADS-1:0]      power_request,
  input  logic [HEADS-1:0]      trig_run,
  input  logic [HEADS-1:0]      trig_start,
  input  logic [HEADS-1:0]      link_trained,
  output logic [HEADS-1:0]      head_ready,

  output logic [HEADS-1:0]      pwr_en,
  output logic [HEADS-1:0]      sensor_rst_n,
  output logic [HEADS-1:0]      trig,
  output logic [HEADS-1:0]      illum_en,
  input  logic [HEADS-1:0]      illum_fault_n,
  output logic [HEADS-1:0]      scl_oe,
  output logic [HEADS-1:0]      sda_oe,
  input  logic [HEADS-1:0]      scl_in,
  input  logic [HEADS-1:0]      sda_in,

  output logic                  flash_sck,
  output logic                  flash_cs_n,
  output logic [3:0]            flash_io_out,
  output logic [3:0]            flash_io_oe,
  input  logic [3:0]            flash_io_in,

  output logic                  mdc,
  output logic                  mdio_oe,
  output logic                  mdio_out,
  input  logic                  mdio_in,
  output logic                  phy_rst_n,
  output logic                  phy_link_up
);

  localparam logic [1:0] NO_REGISTER = 2'd1;
  localparam logic [1:0] BUSY        = 2'd2;

  localparam int BLOCKS = HEADS + 2;
  localparam int FLASH  = HEADS;
  localparam int MDIO   = HEADS + 1;

  // input stage and block decode
  logic              request;
  logic              request_write;
  logic [6:0]        request_offset;
  logic [31:0]       request_wdata;
  logic              request_tag;
  logic [BLOCKS-1:0] hit;
  logic              none_hit;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) request <= 1'b0;
    else        request <= bus_req;

  always_ff @(posedge clk) begin
    if (bus_req) begin
      request_write  <= bus_write;
      request_offset <= bus_addr[6:0];
      request_wdata  <= bus_wdata;
      request_tag    <= bus_tag;
    end
    for (int h = 0; h < HEADS; h++)
      hit[h] <= bus_addr[15:12] == 4'(h + 1) && bus_addr[11:5] == 7'h02;
    hit[FLASH] <= bus_addr[15:12] == 4'd5 && bus_addr[11:7] == 5'h00;
    hit[MDIO]  <= bus_addr[15:12] == 4'd5 && bus_addr[11:4] == 8'h08;
  end

  assign none_hit = !(|hit);

  // a block is asked only when it owes no answer
  // The block ranges do not overlap, so at most one hit is set and each block's ask needs
  // only its own hit and owing bit. That keeps the ask, which enables the block's request
  // copy, to one gate from the flops.
  logic [BLOCKS-1:0] expected, owing, acks, ask;
  logic              forward, none_ack, busy_ack;

  assign ask     = request ? hit & ~owing : '0;
  assign forward = |ask;

  // request stage of each block
  // Each copy loads only when its own block is asked, so synthesis keeps one copy per
  // block that can be placed beside it. The copy holds until the next request.
  logic [BLOCKS-1:0]       block_req;
  logic [BLOCKS-1:0]       block_write;
  logic [BLOCKS-1:0][6:0]  block_offset;
  logic [BLOCKS-1:0][31:0] block_wdata;
  logic [BLOCKS-1:0]       block_tag;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) block_req <= '0;
    else        block_req <= ask;

  always_ff @(posedge clk)
    for (int b = 0; b < BLOCKS; b++)
      if (ask[b]) begin
        block_write[b]  <= request_write;
        block_offset[b] <= request_offset;
        block_wdata[b]  <= request_wdata;
        block_tag[b]    <= request_tag;
      end

  // blocks
  logic [BLOCKS-1:0]       block_ack;
  logic [BLOCKS-1:0][31:0] block_rdata;
  logic [BLOCKS-1:0][1:0]  block_status;

  for (genvar h = 0; h < HEADS; h++) begin : head
    ctrl_head_io #(.TIME_SCALE(TIME_SCALE)) io (
      .clk, .rst_n,
      .bus_req(block_req[h]), .bus_write(block_write[h]), .bus_offset(block_offset[h][4:0]),
      .bus_wdata(block_wdata[h]),
      .bus_ack(block_ack[h]), .bus_rdata(block_rdata[h]), .bus_status(block_status[h]),
      .power_request(power_request[h]), .trig_run(trig_run[h]), .trig_start(trig_start[h]),
      .link_trained(link_trained[h]), .head_ready(head_ready[h]),
      .pwr_en(pwr_en[h]), .sensor_rst_n(sensor_rst_n[h]), .trig(trig[h]),
      .illum_en(illum_en[h]), .illum_fault_n(illum_fault_n[h]),
      .scl_oe(scl_oe[h]), .sda_oe(sda_oe[h]), .scl_in(scl_in[h]), .sda_in(sda_in[h])
    );
  end

  ctrl_flash #(.TIME_SCALE(TIME_SCALE)) flash (
    .clk, .rst_n,
    .bus_req(block_req[FLASH]), .bus_write(block_write[FLASH]), .bus_offset(block_offset[FLASH]),
    .bus_wdata(block_wdata[FLASH]),
    .bus_ack(block_ack[FLASH]), .bus_rdata(block_rdata[FLASH]), .bus_status(block_status[FLASH]),
    .load_req, .load_write, .load_addr, .load_wdata, .load_ack, .load_status,
    .calibration_loading,
    .flash_sck, .flash_cs_n, .flash_io_out, .flash_io_oe, .flash_io_in
  );

  ctrl_mdio #(.TIME_SCALE(TIME_SCALE)) mdio (
    .clk, .rst_n,
    .bus_req(block_req[MDIO]), .bus_write(block_write[MDIO]), .bus_offset(block_offset[MDIO][3:0]),
    .bus_wdata(block_wdata[MDIO]),
    .bus_ack(block_ack[MDIO]), .bus_rdata(block_rdata[MDIO]), .bus_status(block_status[MDIO]),
    .mdc, .mdio_oe, .mdio_out, .mdio_in, .phy_rst_n, .link_up(phy_link_up)
  );

  // answer
  // Only the block addressed by the latest request may answer, and a block that still
  // owes an answer is not asked again: the request is answered busy instead. Each answer
  // carries the tag of the request that asked the block, so the register file can tell a
  // late answer from the one it waits for.
  assign acks = block_ack;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      expected <= '0;
      owing    <= '0;
    end else begin
      if (request)
        expected <= ask;
      owing <= (owing & ~acks) | ask;
    end

  logic local_tag;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      none_ack  <= 1'b0;
      busy_ack  <= 1'b0;
      local_tag <= 1'b0;
    end else begin
      none_ack  <= request && none_hit;
      busy_ack  <= request && !none_hit && !forward;
      local_tag <= request && !forward && request_tag;
    end

  // Each answer is taken in a register beside its block, cleared when the block has no
  // answer for us, so the answers can simply be ORed. A block answer in the clock of a
  // new request belongs to an earlier request and is dropped, because it would otherwise
  // meet the new request's busy or no-register answer at the output.
  logic [BLOCKS-1:0]       keep, taken, taken_tag;
  logic [BLOCKS-1:0][31:0] taken_rdata;
  logic [BLOCKS-1:0][1:0]  taken_status;

  assign keep = request ? '0 : acks & expected;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      taken     <= '0;
      taken_tag <= '0;
    end else begin
      taken     <= keep;
      taken_tag <= keep & block_tag;
    end

  always_ff @(posedge clk)
    for (int b = 0; b < BLOCKS; b++)
      if (keep[b]) begin
        taken_rdata[b]  <= block_rdata[b];
        taken_status[b] <= block_status[b];
      end else begin
        taken_rdata[b]  <= '0;
        taken_status[b] <= '0;
      end

  logic [31:0] rdata_any;
  logic [1:0]  status_any;

  always_comb begin
    rdata_any  = '0;
    status_any = '0;
    for (int b = 0; b < BLOCKS; b++) begin
      rdata_any  = rdata_any | taken_rdata[b];
      status_any = status_any | taken_status[b];
    end
    if (none_ack)
      status_any = status_any | NO_REGISTER;
    if (busy_ack)
      status_any = status_any | BUSY;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      bus_ack     <= 1'b0;
      bus_rdata   <= '0;
      bus_status  <= '0;
      bus_ack_tag <= 1'b0;
    end else begin
      bus_ack     <= (|taken) || none_ack || busy_ack;
      bus_rdata   <= rdata_any;
      bus_status  <= status_any;
      bus_ack_tag <= (|taken_tag) || local_tag;
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (rst_n && !$onehot0(hit))
      $error("ctrl_unit: block hits %b overlap", hit);
`endif

endmodule
