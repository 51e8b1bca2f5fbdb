// tap_cal_pack driven from a command file, with gaps on the input and back-pressure
`timescale 1ns/1ps
module tap_cal_pack_tb;

  import itof_pkg::*;

  parameter        COMMANDS      = "commands.txt";
  parameter        OUT_FILE      = "received.txt";
  parameter int    SEED          = 1;
  parameter int    VALID_PERCENT = 80;
  parameter int    READY_PERCENT = 70;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.75 clk = ~clk;

  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [35:0] in_data = '0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [35:0] out_data;
  head_cfg_t   cfg = HEAD_CFG_RESET;
  head_cfg_t   frame_cfg;
  logic        frame_cfg_valid;
  logic [15:0] frame_cfg_frame;
  logic        ofs_we = 1'b0;
  logic [9:0]  ofs_addr = '0;
  logic [11:0] ofs_data = '0;
  logic        ofs_commit = 1'b0;

  tap_cal_pack dut (.*);

  int random_state = SEED;
  int out_file;
  int outputs = 0;
  int snapshots = 0;
  int errors = 0;
  int pushed = 0;
  bit done = 1'b0;

  function automatic bit chance(int percent);
    return ($unsigned($random(random_state)) % 100) < percent;
  endfunction

  // commands, one per cycle at most
  initial begin
    int    handle;
    int    count;
    string kind;
    int    a, b, c, d, e, f;
    logic [35:0] word;

    out_file = $fopen(OUT_FILE, "w");
    handle = $fopen(COMMANDS, "r");
    if (handle == 0 || out_file == 0) begin
      $display("ERROR: cannot open the command or output file");
      $finish;
    end

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    while ($fscanf(handle, "%s", kind) == 1) begin
      if (kind == "C") begin
        count = $fscanf(handle, "%d %d %d %d %d %d", a, b, c, d, e, f);
        cfg <= {16'(a), 16'(b), 8'(c), 12'(d), 6'(e), 16'(f)};
        @(posedge clk);
      end else if (kind == "O") begin
        count = $fscanf(handle, "%d %d", a, b);
        ofs_we   <= 1'b1;
        ofs_addr <= a;
        ofs_data <= b;
        @(posedge clk);
        ofs_we   <= 1'b0;
      end else if (kind == "M") begin
        ofs_commit <= 1'b1;
        @(posedge clk);
        ofs_commit <= 1'b0;
        // the commit copies the shadow table into the idle bank first
        repeat (2 * WIDTH + 8) @(posedge clk);
      end else if (kind == "N") begin
        // a commit whose copy runs on under the commands that follow
        ofs_commit <= 1'b1;
        @(posedge clk);
        ofs_commit <= 1'b0;
      end else if (kind == "D") begin
        count = $fscanf(handle, "%d", a);
        repeat (a) @(posedge clk);
      end else if (kind == "W") begin
        count = $fscanf(handle, "%h", word);
        while (!chance(VALID_PERCENT))
          @(posedge clk);
        in_valid <= 1'b1;
        in_data  <= word;
        @(posedge clk);
        while (!in_ready)
          @(posedge clk);
        in_valid <= 1'b0;
        pushed++;
      end else begin
        $display("ERROR: unknown command %s", kind);
        errors++;
      end
    end
    in_valid <= 1'b0;

    // drain
    count = 0;
    while (count < 100) begin
      @(posedge clk);
      count = out_valid || dut.committed != 0 ? 0 : count + 1;
    end
    done = 1'b1;
  end

  always @(posedge clk) begin
    out_ready <= chance(READY_PERCENT);
    if (rst_n) begin
      if ((^{out_valid, in_ready, frame_cfg_valid}) === 1'bx)
        errors++;
      if (out_valid && out_ready) begin
        $fdisplay(out_file, "W %09h", out_data);
        outputs++;
      end
      if (frame_cfg_valid) begin
        $fdisplay(out_file, "F %0d %019h", frame_cfg_frame, frame_cfg);
        snapshots++;
      end
    end
    if (done) begin
      $fclose(out_file);
      $display("tap_cal_pack_tb pushed=%0d outputs=%0d snapshots=%0d errors=%0d", pushed, outputs, snapshots, errors);
      $finish;
    end
  end

endmodule
