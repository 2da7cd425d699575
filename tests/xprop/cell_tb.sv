`timescale 1ns/1ps

`define FLOP(cell, index) cell u_``cell (.CLK(clk), .D(data), .QN(flop_qn[index]));
`define SCAN_FLOP(cell, index) cell u_``cell (.CLK(clk), .D(data), .SE(1'b0), .SI(1'b0), .QN(flop_qn[index]));
`define LATCH(cell, index) cell u_``cell (.CLK(latch_clk), .D(latch_data), .Q(latch_q[index]));

module cell_tb;

  localparam int FLOPS = 21;
  localparam int LATCHES = 3;

  string              flop_name [FLOPS] = '{
    "DFFHQNx1_ASAP7_75t_L", "DFFHQNx1_ASAP7_75t_R", "DFFHQNx1_ASAP7_75t_SL",
    "DFFHQNx2_ASAP7_75t_L", "DFFHQNx2_ASAP7_75t_R", "DFFHQNx2_ASAP7_75t_SL",
    "DFFHQNx3_ASAP7_75t_L", "DFFHQNx3_ASAP7_75t_R", "DFFHQNx3_ASAP7_75t_SL",
    "SDFHx1_ASAP7_75t_L", "SDFHx1_ASAP7_75t_R", "SDFHx1_ASAP7_75t_SL",
    "SDFHx2_ASAP7_75t_L", "SDFHx2_ASAP7_75t_R", "SDFHx2_ASAP7_75t_SL",
    "SDFHx3_ASAP7_75t_L", "SDFHx3_ASAP7_75t_R", "SDFHx3_ASAP7_75t_SL",
    "SDFHx4_ASAP7_75t_L", "SDFHx4_ASAP7_75t_R", "SDFHx4_ASAP7_75t_SL"};
  string              latch_name [LATCHES] = '{"DLLx1_ASAP7_75t_L", "DLLx1_ASAP7_75t_R", "DLLx1_ASAP7_75t_SL"};

  logic               clk = 1'b0;
  logic               data = 1'bx;
  logic               enable = 1'bx;
  logic               latch_clk = 1'b1;
  logic               latch_data = 1'b1;
  wire [FLOPS-1:0]    flop_qn;
  wire [LATCHES-1:0]  latch_q;
  wire                gated_clk;
  int                 failures = 0;

  `FLOP(DFFHQNx1_ASAP7_75t_L, 0)
  `FLOP(DFFHQNx1_ASAP7_75t_R, 1)
  `FLOP(DFFHQNx1_ASAP7_75t_SL, 2)
  `FLOP(DFFHQNx2_ASAP7_75t_L, 3)
  `FLOP(DFFHQNx2_ASAP7_75t_R, 4)
  `FLOP(DFFHQNx2_ASAP7_75t_SL, 5)
  `FLOP(DFFHQNx3_ASAP7_75t_L, 6)
  `FLOP(DFFHQNx3_ASAP7_75t_R, 7)
  `FLOP(DFFHQNx3_ASAP7_75t_SL, 8)
  `SCAN_FLOP(SDFHx1_ASAP7_75t_L, 9)
  `SCAN_FLOP(SDFHx1_ASAP7_75t_R, 10)
  `SCAN_FLOP(SDFHx1_ASAP7_75t_SL, 11)
  `SCAN_FLOP(SDFHx2_ASAP7_75t_L, 12)
  `SCAN_FLOP(SDFHx2_ASAP7_75t_R, 13)
  `SCAN_FLOP(SDFHx2_ASAP7_75t_SL, 14)
  `SCAN_FLOP(SDFHx3_ASAP7_75t_L, 15)
  `SCAN_FLOP(SDFHx3_ASAP7_75t_R, 16)
  `SCAN_FLOP(SDFHx3_ASAP7_75t_SL, 17)
  `SCAN_FLOP(SDFHx4_ASAP7_75t_L, 18)
  `SCAN_FLOP(SDFHx4_ASAP7_75t_R, 19)
  `SCAN_FLOP(SDFHx4_ASAP7_75t_SL, 20)

  `LATCH(DLLx1_ASAP7_75t_L, 0)
  `LATCH(DLLx1_ASAP7_75t_R, 1)
  `LATCH(DLLx1_ASAP7_75t_SL, 2)

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (1'b0),
    .GCLK (gated_clk)
  );

  task automatic expect_flops(input string step, input logic expected);
    for (int i = 0; i < FLOPS; i++) begin
      if (flop_qn[i] !== expected) begin
        $display("cells: %-22s FAIL, QN %b %s, expected %b", flop_name[i], flop_qn[i], step, expected);
        failures++;
      end
    end
  endtask

  task automatic expect_latches(input string step, input logic expected);
    for (int i = 0; i < LATCHES; i++) begin
      if (latch_q[i] !== expected) begin
        $display("cells: %-22s FAIL, Q %b %s, expected %b", latch_name[i], latch_q[i], step, expected);
        failures++;
      end
    end
  endtask

  task automatic expect_gate(input string step, input logic expected);
    if (gated_clk !== expected) begin
      $display("cells: %-22s FAIL, GCLK %b %s, expected %b", "ICGx1_ASAP7_75t_R", gated_clk, step, expected);
      failures++;
    end
  endtask

  task automatic pulse;
    #1 clk = 1'b1;
    #1 clk = 1'b0;
  endtask

  initial begin
    #1;
    expect_flops("at start", 1'bx);

    pulse();
    pulse();
    #0.5;
    expect_flops("after edges with D unknown", 1'bx);

    data = 1'b1;
    pulse();
    #0.5;
    expect_flops("after D = 1", 1'b0);

    data = 1'b0;
    pulse();
    #0.5;
    expect_flops("after D = 0", 1'b1);

    data = 1'bx;
    pulse();
    #0.5;
    expect_flops("after D unknown again", 1'bx);

    // lockup latches, transparent while CLK is low
    expect_latches("while closed from the start", 1'bx);
    latch_clk = 1'b0;
    #0.5;
    expect_latches("when open with D = 1", 1'b1);
    latch_clk = 1'b1;
    #0.5;
    latch_data = 1'b0;
    #0.5;
    expect_latches("closed after D = 0", 1'b1);
    latch_data = 1'bx;
    latch_clk = 1'b0;
    #0.5;
    expect_latches("when open with D unknown", 1'bx);

    // clock gate with an unknown, low and high enable
    #1 clk = 1'b1;
    #0.5;
    expect_gate("with ENA unknown", 1'bx);
    #0.5 clk = 1'b0;
    enable = 1'b0;
    #1 clk = 1'b1;
    #0.5;
    expect_gate("with ENA = 0", 1'b0);
    #0.5 clk = 1'b0;
    enable = 1'b1;
    #1 clk = 1'b1;
    #0.5;
    expect_gate("with ENA = 1", 1'b1);
    #0.5 clk = 1'b0;
    #0.5;
    expect_gate("low phase with ENA = 1", 1'b0);

    if (failures != 0) begin
      $fatal(1, "cells: FAIL, %0d wrong values", failures);
    end
    for (int i = 0; i < FLOPS; i++) begin
      $display("cells: %-22s pass, starts unknown and loads D", flop_name[i]);
    end
    for (int i = 0; i < LATCHES; i++) begin
      $display("cells: %-22s pass, starts unknown and opens on CLK low", latch_name[i]);
    end
    $display("cells: %-22s pass, unknown enable gives unknown clock", "ICGx1_ASAP7_75t_R");
    $display("cells: PASS");
    $finish;
  end

endmodule
