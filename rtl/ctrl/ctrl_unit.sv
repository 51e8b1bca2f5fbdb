// Control unit on eth_tx: the head power, trigger, illumination and I2C blocks, the flash
// and the PHY management, behind the register file's internal bus. The access is passed
// to the addressed block and its answer registered on the way back.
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
  output logic                  bus_ack,
  output logic [31:0]           bus_rdata,
  output logic [1:0]            bus_status,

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

  // block decode
  logic [3:0]       block;
  logic [HEADS-1:0] head_hit;
  logic             flash_hit, mdio_hit, none_hit;

  assign block     = bus_addr[15:12];
  assign flash_hit = block == 4'd5 && bus_addr[11:7] == 5'h00;
  assign mdio_hit  = block == 4'd5 && bus_addr[11:4] == 8'h08;

  for (genvar h = 0; h < HEADS; h++) begin : decode
    assign head_hit[h] = block == 4'(h + 1) && bus_addr[11:5] == 7'h02;
  end

  assign none_hit = !(|head_hit) && !flash_hit && !mdio_hit;

  // a block is asked only when it owes no answer
  logic [HEADS+1:0] expected, owing, hit, acks;
  logic             forward, none_ack, busy_ack;

  assign hit     = {mdio_hit, flash_hit, head_hit};
  assign forward = bus_req && !none_hit && !(|(hit & owing));

  // blocks
  logic [HEADS-1:0]       head_ack;
  logic [HEADS-1:0][31:0] head_rdata;
  logic [HEADS-1:0][1:0]  head_status;
  logic                   flash_ack, mdio_ack;
  logic [31:0]            flash_rdata, mdio_rdata;
  logic [1:0]             flash_status, mdio_status;

  for (genvar h = 0; h < HEADS; h++) begin : head
    ctrl_head_io #(.TIME_SCALE(TIME_SCALE)) io (
      .clk, .rst_n,
      .bus_req(forward && head_hit[h]), .bus_write, .bus_offset(bus_addr[4:0]), .bus_wdata,
      .bus_ack(head_ack[h]), .bus_rdata(head_rdata[h]), .bus_status(head_status[h]),
      .power_request(power_request[h]), .trig_run(trig_run[h]), .trig_start(trig_start[h]),
      .link_trained(link_trained[h]), .head_ready(head_ready[h]),
      .pwr_en(pwr_en[h]), .sensor_rst_n(sensor_rst_n[h]), .trig(trig[h]),
      .illum_en(illum_en[h]), .illum_fault_n(illum_fault_n[h]),
      .scl_oe(scl_oe[h]), .sda_oe(sda_oe[h]), .scl_in(scl_in[h]), .sda_in(sda_in[h])
    );
  end

  ctrl_flash #(.TIME_SCALE(TIME_SCALE)) flash (
    .clk, .rst_n,
    .bus_req(forward && flash_hit), .bus_write, .bus_offset(bus_addr[6:0]), .bus_wdata,
    .bus_ack(flash_ack), .bus_rdata(flash_rdata), .bus_status(flash_status),
    .load_req, .load_write, .load_addr, .load_wdata, .load_ack, .load_status,
    .calibration_loading,
    .flash_sck, .flash_cs_n, .flash_io_out, .flash_io_oe, .flash_io_in
  );

  ctrl_mdio #(.TIME_SCALE(TIME_SCALE)) mdio (
    .clk, .rst_n,
    .bus_req(forward && mdio_hit), .bus_write, .bus_offset(bus_addr[3:0]), .bus_wdata,
    .bus_ack(mdio_ack), .bus_rdata(mdio_rdata), .bus_status(mdio_status),
    .mdc, .mdio_oe, .mdio_out, .mdio_in, .phy_rst_n, .link_up(phy_link_up)
  );

  // answer
  // Only the block addressed by the latest request may answer, and a block that still
  // owes an answer is not asked again: the request is answered busy instead. So an answer
  // that comes after the register file gave up on it cannot be taken for a later one.
  assign acks = {mdio_ack, flash_ack, head_ack};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      expected <= '0;
      owing    <= '0;
    end else begin
      if (bus_req)
        expected <= forward ? hit : '0;
      owing <= (owing & ~acks) | (forward ? hit : '0);
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      none_ack <= 1'b0;
      busy_ack <= 1'b0;
    end else begin
      none_ack <= bus_req && none_hit;
      busy_ack <= bus_req && !none_hit && !forward;
    end

  logic [31:0] rdata_any;
  logic [1:0]  status_any;

  logic [HEADS-1:0] head_taken;
  logic             flash_taken, mdio_taken;

  assign head_taken  = head_ack & expected[HEADS-1:0];
  assign flash_taken = flash_ack && expected[HEADS];
  assign mdio_taken  = mdio_ack && expected[HEADS+1];

  always_comb begin
    rdata_any  = flash_taken ? flash_rdata : '0;
    status_any = flash_taken ? flash_status : '0;
    if (mdio_taken) begin
      rdata_any  = rdata_any | mdio_rdata;
      status_any = status_any | mdio_status;
    end
    for (int h = 0; h < HEADS; h++)
      if (head_taken[h]) begin
        rdata_any  = rdata_any | head_rdata[h];
        status_any = status_any | head_status[h];
      end
    if (none_ack)
      status_any = status_any | NO_REGISTER;
    if (busy_ack)
      status_any = status_any | BUSY;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      bus_ack    <= 1'b0;
      bus_rdata  <= '0;
      bus_status <= '0;
    end else begin
      bus_ack    <= (|head_taken) || flash_taken || mdio_taken || none_ack || busy_ack;
      bus_rdata  <= rdata_any;
      bus_status <= status_any;
    end

endmodule
