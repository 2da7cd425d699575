`timescale 1ns/1ps

module xprop_tb;

  localparam int CORE_RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 500;
  localparam int SIGNALS = 14;
  localparam int REGISTERS = 8;

  logic         core_clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         axi_rst_n = 1'b1;

  logic [127:0] band_in_data = '0;
  logic         band_in_valid = 1'b0;
  logic         band_in_ready;
  logic [127:0] band_out_data;
  logic         band_out_valid;
  logic         band_out_ready = 1'b0;
  logic [127:0] coef_data = '0;
  logic         coef_valid = 1'b0;
  logic         coef_ready;
  logic [63:0]  vox_in_data = '0;
  logic         vox_in_valid = 1'b0;
  logic         vox_in_ready;
  logic [63:0]  vox_out_data;
  logic         vox_out_valid;
  logic         vox_out_ready = 1'b0;

  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic         irq;

  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  icd_engine dut (
    .core_clk       (core_clk),
    .axi_clk        (axi_clk),
    .core_rst_n     (core_rst_n),
    .axi_rst_n      (axi_rst_n),
    .band_in_data   (band_in_data),
    .band_in_valid  (band_in_valid),
    .band_in_ready  (band_in_ready),
    .band_out_data  (band_out_data),
    .band_out_valid (band_out_valid),
    .band_out_ready (band_out_ready),
    .coef_data      (coef_data),
    .coef_valid     (coef_valid),
    .coef_ready     (coef_ready),
    .vox_in_data    (vox_in_data),
    .vox_in_valid   (vox_in_valid),
    .vox_in_ready   (vox_in_ready),
    .vox_out_data   (vox_out_data),
    .vox_out_valid  (vox_out_valid),
    .vox_out_ready  (vox_out_ready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .irq            (irq),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clocks with rising edges in phase
  initial begin
    #0.5;
    forever begin
      core_clk = 1'b1;
      #0.5;
      core_clk = 1'b0;
      #0.5;
    end
  end

  initial begin
    #0.5;
    forever begin
      axi_clk = 1'b1;
      #1.0;
      axi_clk = 1'b0;
      #1.0;
    end
  end

  // control outputs
  string       signal_name [SIGNALS] = '{
    "band_in_ready", "band_out_valid", "coef_ready", "vox_in_ready", "vox_out_valid",
    "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp", "s_axi_arready",
    "s_axi_rvalid", "s_axi_rresp", "irq", "scan_out"};
  int          signal_width [SIGNALS] = '{1, 1, 1, 1, 1, 1, 1, 1, 2, 1, 1, 2, 1, 8};
  logic [7:0]  signal_value [SIGNALS];
  int          unknown_count [SIGNALS];
  realtime     first_unknown [SIGNALS];
  logic [7:0]  first_value [SIGNALS];
  int          samples = 0;
  logic        checking = 1'b0;
  int          failures = 0;

  always_comb begin
    signal_value[0] = 8'(band_in_ready);
    signal_value[1] = 8'(band_out_valid);
    signal_value[2] = 8'(coef_ready);
    signal_value[3] = 8'(vox_in_ready);
    signal_value[4] = 8'(vox_out_valid);
    signal_value[5] = 8'(s_axi_awready);
    signal_value[6] = 8'(s_axi_wready);
    signal_value[7] = 8'(s_axi_bvalid);
    signal_value[8] = 8'(s_axi_bresp);
    signal_value[9] = 8'(s_axi_arready);
    signal_value[10] = 8'(s_axi_rvalid);
    signal_value[11] = 8'(s_axi_rresp);
    signal_value[12] = 8'(irq);
    signal_value[13] = scan_out;
  end

  // sampled mid-cycle, away from both clock edges
  always @(negedge core_clk) begin
    if (checking) begin
      samples = samples + 1;
      for (int i = 0; i < SIGNALS; i++) begin
        if ($isunknown(signal_value[i])) begin
          if (unknown_count[i] == 0) begin
            first_unknown[i] = $realtime;
            first_value[i] = signal_value[i];
          end
          unknown_count[i] = unknown_count[i] + 1;
        end
      end
    end
  end

  // registers after reset
  logic [11:0] register_address [REGISTERS] = '{
    12'h000, 12'h004, 12'h008, 12'h00c, 12'h010, 12'h014, 12'h018, 12'h01c};
  string       register_name [REGISTERS] = '{
    "ID", "CONTROL", "STATUS", "IRQ_ENABLE", "VIEWS", "PRIOR", "SV_COUNT", "unmapped 0x01c"};
  logic [31:0] register_reset [REGISTERS] = '{
    32'h1cd0_0001, 32'h0, 32'h0, 32'h0, 32'h3f, 32'h0, 32'h0, 32'h0};

  task automatic read_register(input int index);
    logic [31:0] data;
    logic [1:0]  response;
    int          wait_cycles;

    @(negedge axi_clk);
    s_axi_araddr = register_address[index];
    s_axi_arvalid = 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge axi_clk);
      wait_cycles++;
    end while (s_axi_arready !== 1'b1 && wait_cycles < 20);
    #0.1;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    if (wait_cycles >= 20) begin
      $display("xprop: register %-14s FAIL, arready not seen in 20 cycles", register_name[index]);
      failures++;
      s_axi_rready = 1'b0;
      return;
    end

    wait_cycles = 0;
    do begin
      @(posedge axi_clk);
      wait_cycles++;
      data = s_axi_rdata;
      response = s_axi_rresp;
    end while (s_axi_rvalid !== 1'b1 && wait_cycles < 20);
    #0.1;
    s_axi_rready = 1'b0;

    if (wait_cycles >= 20) begin
      $display("xprop: register %-14s FAIL, rvalid not seen in 20 cycles", register_name[index]);
      failures++;
    end else if ($isunknown(data) || $isunknown(response)) begin
      $display("xprop: register %-14s FAIL, read %h response %b", register_name[index], data, response);
      failures++;
    end else if (data !== register_reset[index]) begin
      $display("xprop: register %-14s FAIL, read %h, reset value %h", register_name[index], data,
               register_reset[index]);
      failures++;
    end else begin
      $display("xprop: register %-14s pass, read %h", register_name[index], data);
    end
  endtask

  // sequence
  int    unknown_before_reset;
  string value_text;

  initial begin
    for (int i = 0; i < SIGNALS; i++) begin
      unknown_count[i] = 0;
    end

    // run unreset, then assert both pins after a shared edge
    repeat (4) @(posedge axi_clk);
    #0.1;
    unknown_before_reset = 0;
    for (int i = 0; i < SIGNALS; i++) begin
      if ($isunknown(signal_value[i])) begin
        unknown_before_reset++;
      end
    end
    $display("xprop: %0d of %0d outputs unknown before reset", unknown_before_reset, SIGNALS);

    // +skip_core_reset or +skip_axi_reset leaves that pin high, and the run must fail
    core_rst_n = $test$plusargs("skip_core_reset");
    axi_rst_n = $test$plusargs("skip_axi_reset");
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    $display("xprop: resets released at %0.3f ns after %0d core and %0d axi cycles", $realtime,
             CORE_RESET_CYCLES, CORE_RESET_CYCLES / 2);

    checking = 1'b1;
    repeat (20) @(posedge core_clk);
    for (int i = 0; i < REGISTERS; i++) begin
      read_register(i);
    end

    while (samples < CHECK_CYCLES) begin
      @(posedge core_clk);
    end
    checking = 1'b0;

    for (int i = 0; i < SIGNALS; i++) begin
      if (unknown_count[i] == 0) begin
        $display("xprop: output %-14s pass, known in %0d of %0d cycles", signal_name[i], samples, samples);
      end else begin
        value_text = $sformatf("%b", first_value[i]);
        $display("xprop: output %-14s FAIL, unknown in %0d of %0d cycles, first %s at %0.3f ns", signal_name[i],
                 unknown_count[i], samples, value_text.substr(8 - signal_width[i], 7), first_unknown[i]);
        failures++;
      end
    end

    if (failures != 0) begin
      $fatal(1, "xprop: FAIL, %0d unknown or wrong results", failures);
    end
    $display("xprop: PASS");
    $finish;
  end

endmodule
