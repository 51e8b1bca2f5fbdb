// The checks of the flash and PHY models, each driven once with a bad input (+case=name)

`timescale 1ns / 1ps

module model_checks_tb;

  // flash pins
  logic sck = 0, cs_n = 1, di = 0, wp_n = 1, hold_n = 1;
  wire  do_;

  spi_flash #(.TIME_SCALE(1000)) flash (.sck, .cs_n, .di, .do_, .wp_n, .hold_n);

  // PHY pins
  logic mdc = 0, mdio = 1, phy_rst_n = 0, link = 1;
  wire  phy_drive, phy_value;

  phy_mdio #(.TIME_SCALE(1000)) phy (
    .mdc, .mdio_in(mdio), .mdio_drive(phy_drive), .mdio_value(phy_value), .rst_n(phy_rst_n), .link
  );

  // SPI, mode 0, period and data timing given per call
  real period = 32.0, setup = 8.0;

  task automatic spi_byte(input logic [7:0] value);
    for (int i = 7; i >= 0; i--) begin
      #(period / 2 - setup);
      di = value[i];
      #(setup);
      sck = 1;
      #(period / 2);
      sck = 0;
    end
  endtask

  task automatic spi_command(input logic [7:0] bytes [], input real deselect = 100.0);
    cs_n = 0;
    #(10);
    foreach (bytes[i]) spi_byte(bytes[i]);
    #(10);
    cs_n = 1;
    #(deselect);
  endtask

  // MDIO frame from the station, MDIO changed at the falling edge
  real mdc_period = 400.0;

  task automatic mdio_bit(input logic value);
    mdio = value;
    #(mdc_period / 2);
    mdc = 1;
    #(mdc_period / 2);
    mdc = 0;
  endtask

  task automatic mdio_read(input logic [4:0] register);
    logic [13:0] head = {2'b01, 2'b10, 5'd1, register};
    repeat (32) mdio_bit(1'b1);
    for (int i = 13; i >= 0; i--) mdio_bit(head[i]);
    repeat (18) mdio_bit(1'b1);
    mdio = 1'b1;
  endtask

  // a reset pulse of 11 us and the 5 us wait after it, for TIME_SCALE 1000
  task automatic phy_up();
    #(11000);
    phy_rst_n = 1;
    #(6000);
  endtask

  string name;

  initial begin
    if (!$value$plusargs("case=%s", name)) name = "good";
    #(100);
    case (name)
      // flash
      "good": begin
        spi_command('{8'h06});
        spi_command('{8'h02, 8'h40, 8'h00, 8'h00, 8'h5A});
        #(1000);
        spi_command('{8'h05, 8'h00});
        spi_command('{8'h03, 8'h40, 8'h00, 8'h00, 8'h00});
        phy_up();
        mdio_read(5'd1);
      end
      "no_wel":         spi_command('{8'h02, 8'h40, 8'h00, 8'h00, 8'h5A});
      "while_busy": begin
        spi_command('{8'h06});
        spi_command('{8'h20, 8'h40, 8'h00, 8'h00});
        spi_command('{8'h9F, 8'h00, 8'h00, 8'h00});
      end
      "over_data": begin
        flash.poke(32'h40_0000, 8'h0F);
        spi_command('{8'h06});
        spi_command('{8'h02, 8'h40, 8'h00, 8'h00, 8'hF0});
      end
      "short_deselect": begin
        spi_command('{8'h05, 8'h00}, 20.0);
        spi_command('{8'h05, 8'h00});
      end
      "fast_read": begin
        period = 16.0;
        setup = 4.0;
        spi_command('{8'h03, 8'h40, 8'h00, 8'h00, 8'h00});
      end
      "fast_clock": begin
        period = 6.0;
        setup = 2.5;
        spi_command('{8'h9F, 8'h00});
      end
      "setup": begin
        setup = 1.0;
        spi_command('{8'h9F, 8'h00});
      end
      "hold": begin
        // DI changes 2 ns after the rising edge
        cs_n = 0;
        #(10);
        for (int i = 0; i < 8; i++) begin
          #(14);
          sck = 1;
          #(2);
          di = ~di;
          #(14);
          sck = 0;
        end
        cs_n = 1;
      end
      "hold_pin": begin
        hold_n = 0;
        spi_command('{8'h9F, 8'h00});
      end
      // PHY
      "fast_mdc": begin
        phy_up();
        mdc_period = 300.0;
        mdio_read(5'd1);
      end
      "mdio_setup": begin
        phy_up();
        repeat (4) begin
          #(195);
          mdio = ~mdio;
          #(5);
          mdc = 1;
          #(200);
          mdc = 0;
        end
      end
      "short_reset": begin
        phy_up();
        phy_rst_n = 0;
        #(5000);
        phy_rst_n = 1;
      end
      "early_frame": begin
        #(11000);
        phy_rst_n = 1;
        #(1000);
        mdio_read(5'd1);
      end
      default: $display("unknown case %s", name);
    endcase
    #(200000);
    $display("RESULT %s flash %0d phy %0d", name, flash.errors, phy.errors);
    $finish;
  end

endmodule
