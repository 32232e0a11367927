// Unit testbench of the spine station
`timescale 1ps/1ps
module hgs_station_tb;

  localparam int WIDE_DATA    = 1024;
  localparam int WIDE_LANES   = 8;
  localparam int WIDE_CONTROL = 9;
  localparam int WIDE_LANE    = WIDE_DATA / WIDE_LANES;

  localparam int NARROW_DATA    = 21;
  localparam int NARROW_CONTROL = 13;

  localparam int CYCLES = 4000;

  logic clk = 1'b0;
  logic rst_n;
  logic test_enable;

  logic [WIDE_LANES-1:0]     wide_load;
  logic [WIDE_DATA-1:0]      wide_data_in;
  logic [WIDE_DATA-1:0]      wide_data_out;
  logic [WIDE_CONTROL-1:0]   wide_control_in;
  logic [WIDE_CONTROL-1:0]   wide_control_out;

  logic                      narrow_load;
  logic [NARROW_DATA-1:0]    narrow_data_in;
  logic [NARROW_DATA-1:0]    narrow_data_out;
  logic [NARROW_CONTROL-1:0] narrow_control_in;
  logic [NARROW_CONTROL-1:0] narrow_control_out;

  // expected outputs
  logic [WIDE_DATA-1:0]      wide_data_model;
  logic [WIDE_LANES-1:0]     wide_data_known;
  logic [WIDE_CONTROL-1:0]   wide_control_model;
  logic [NARROW_DATA-1:0]    narrow_data_model;
  logic                      narrow_data_known;
  logic [NARROW_CONTROL-1:0] narrow_control_model;

  int errors = 0;
  int lane_loads = 0;
  int lane_holds = 0;

  always #354.5 clk = ~clk;

  hgs_station #(
    .DATA_WIDTH    (WIDE_DATA),
    .LANES         (WIDE_LANES),
    .CONTROL_WIDTH (WIDE_CONTROL)
  ) u_wide (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .load        (wide_load),
    .data_in     (wide_data_in),
    .data_out    (wide_data_out),
    .control_in  (wide_control_in),
    .control_out (wide_control_out)
  );

  hgs_station #(
    .DATA_WIDTH    (NARROW_DATA),
    .LANES         (1),
    .CONTROL_WIDTH (NARROW_CONTROL)
  ) u_narrow (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .load        (narrow_load),
    .data_in     (narrow_data_in),
    .data_out    (narrow_data_out),
    .control_in  (narrow_control_in),
    .control_out (narrow_control_out)
  );

  // reference model
  always @(posedge clk) begin
    for (int lane = 0; lane < WIDE_LANES; lane++) begin
      if (wide_load[lane] || test_enable) begin
        wide_data_model[WIDE_LANE*lane +: WIDE_LANE] <= wide_data_in[WIDE_LANE*lane +: WIDE_LANE];
        wide_data_known[lane] <= 1'b1;
      end
    end
    if (narrow_load || test_enable) begin
      narrow_data_model <= narrow_data_in;
      narrow_data_known <= 1'b1;
    end
    if (!rst_n) begin
      wide_control_model   <= '0;
      narrow_control_model <= '0;
    end else begin
      wide_control_model   <= wide_control_in;
      narrow_control_model <= narrow_control_in;
    end
  end

  task automatic check_outputs(input int cycle);
    if (wide_control_out !== wide_control_model) begin
      errors++;
      $display("MISMATCH cycle %0d: wide control %h, expected %h", cycle, wide_control_out, wide_control_model);
    end
    if (narrow_control_out !== narrow_control_model) begin
      errors++;
      $display("MISMATCH cycle %0d: narrow control %h, expected %h", cycle, narrow_control_out, narrow_control_model);
    end
    for (int lane = 0; lane < WIDE_LANES; lane++) begin
      if (wide_data_known[lane] &&
          wide_data_out[WIDE_LANE*lane +: WIDE_LANE] !== wide_data_model[WIDE_LANE*lane +: WIDE_LANE]) begin
        errors++;
        $display("MISMATCH cycle %0d: wide lane %0d data", cycle, lane);
      end
    end
    if (narrow_data_known && narrow_data_out !== narrow_data_model) begin
      errors++;
      $display("MISMATCH cycle %0d: narrow data %h, expected %h", cycle, narrow_data_out, narrow_data_model);
    end
  endtask

  task automatic drive_random(input int load_percent);
    for (int word = 0; word < WIDE_DATA / 32; word++) begin
      wide_data_in[32*word +: 32] = $urandom;
    end
    for (int lane = 0; lane < WIDE_LANES; lane++) begin
      wide_load[lane] = ($urandom % 100) < load_percent;
    end
    wide_control_in   = WIDE_CONTROL'($urandom);
    narrow_data_in    = NARROW_DATA'($urandom);
    narrow_load       = ($urandom % 100) < load_percent;
    narrow_control_in = NARROW_CONTROL'($urandom);
  endtask

  // Inputs change on the falling edge and outputs are checked there, half a cycle
  // after the edge that loaded them.
  initial begin
    void'($urandom(11));
    wide_data_known   = '0;
    narrow_data_known = 1'b0;
    rst_n             = 1'b0;
    test_enable       = 1'b0;
    drive_random(50);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle > 1) begin
        check_outputs(cycle);
      end
      for (int lane = 0; lane < WIDE_LANES; lane++) begin
        if (wide_load[lane]) begin
          lane_loads++;
        end else begin
          lane_holds++;
        end
      end

      // phases: reset, traffic, reset in mid-traffic, scan shift, sparse loads
      if (cycle < 4) begin
        rst_n = 1'b0;
      end else if (cycle >= 1000 && cycle < 1003) begin
        rst_n = 1'b0;
      end else if (cycle == 2000) begin
        rst_n = 1'b0;
      end else begin
        rst_n = 1'b1;
      end
      test_enable = (cycle >= 2500 && cycle < 2600);
      if (cycle >= 3000) begin
        drive_random(5);
      end else begin
        drive_random(50);
      end
    end

    if (lane_loads == 0 || lane_holds == 0) begin
      errors++;
      $display("MISMATCH: loads %0d, holds %0d", lane_loads, lane_holds);
    end
    $display("station: %0d cycles, %0d lane loads, %0d lane holds, %0d errors", CYCLES, lane_loads, lane_holds, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(CYCLES * 709.0 + 100000.0);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
