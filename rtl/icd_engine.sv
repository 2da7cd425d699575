module icd_engine
  import icd_pkg::*;
(
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,

  input  logic [127:0] band_in_data,
  input  logic         band_in_valid,
  output logic         band_in_ready,

  output logic [127:0] band_out_data,
  output logic         band_out_valid,
  input  logic         band_out_ready,

  input  logic [127:0] coef_data,
  input  logic         coef_valid,
  output logic         coef_ready,

  input  logic [63:0]  vox_in_data,
  input  logic         vox_in_valid,
  output logic         vox_in_ready,

  output logic [63:0]  vox_out_data,
  output logic         vox_out_valid,
  input  logic         vox_out_ready,

  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic         irq,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // resets and events between the clocks
  logic        core_reset;
  logic        axi_reset;
  logic        start_flag;
  logic        done_flag;
  logic        sat_flag;
  logic        ignored_flag;
  logic        busy;
  logic [5:0]  view_quads;
  logic [15:0] prior_weight;

  // configuration and phases
  logic [5:0]  quads;
  logic [15:0] beta;
  logic        load_start;
  logic        load_active;
  logic        sweep_start;
  logic        sweep_active;
  logic        unload_start;
  logic        unload_active;
  logic        band_in_done;
  logic        vox_in_done;
  logic        sweeps_done;
  logic        band_out_done;
  logic        vox_out_done;

  // band
  logic                band_write_valid;
  logic [1:0]          band_write_class;
  logic [7:0]          band_write_address;
  logic [127:0]        band_write_data;
  logic                band_read_valid;
  logic [1:0]          band_read_class;
  logic [7:0]          band_read_address;
  logic [7:0][63:0]    bank_read_data;
  logic                sweep_enable_next;
  logic                sweep_write_next;
  logic [7:0][7:0]     sweep_address_next;
  logic                replay_slot;
  logic [7:0]          replay_update;
  logic [7:0][17:0]    replay_rounded;

  // coefficients
  logic              beat_valid;
  logic [1:0][127:0] beat;
  logic         beat_taken;
  logic         column_write;
  logic         column_write_select;
  logic [5:0]   column_write_address;
  logic [255:0] column_write_data;
  logic         column_read;
  logic         column_read_select;
  logic [5:0]   column_read_address;
  logic         column_read_valid;
  logic [255:0] column_read_data;

  // lanes
  logic                    replay_load;
  logic [1:0][127:0]       replay_records;
  logic                    accumulate_select;
  logic [1:0][127:0]       accumulate_records;
  logic                    accumulate_capture;
  logic                    accumulate_first;
  logic                    accumulate_last;
  logic                    accumulate_slot;
  logic                    step_load;
  logic signed [16:0]      step_broadcast;
  logic [1:0]              lane_sums_valid;
  logic signed [1:0][43:0] gradient_sums;
  logic        [1:0][43:0] curvature_sums;

  // step path
  logic                sum_valid;
  logic signed [39:0]  gradient;
  logic        [38:0]  curvature;
  logic                saturated;
  logic signed [35:0]  prior_gradient;
  logic        [27:0]  prior_curvature;
  logic [15:0]         centre;
  logic                prior_start;
  logic [5:0]          prior_voxel;
  logic [5:0]          update_voxel;
  logic                step_valid;
  logic signed [16:0]  step;
  logic [15:0]         voxel_new;

  // voxels
  logic                vox_write_valid;
  logic [4:0]          vox_write_beat;
  logic [63:0]         vox_write_data;
  logic [99:0][15:0]   voxels;

  // chains are stitched after placement
  assign scan_out = '0;

  axi_regs u_axi_regs (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .axi_reset     (axi_reset),
    .core_reset    (core_reset),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .irq           (irq),
    .start_flag    (start_flag),
    .view_quads    (view_quads),
    .prior_weight  (prior_weight),
    .done_flag     (done_flag),
    .sat_flag      (sat_flag),
    .ignored_flag  (ignored_flag),
    .busy          (busy)
  );

  engine_control u_engine_control (
    .clk           (core_clk),
    .core_rst_n    (core_rst_n),
    .reset         (core_reset),
    .axi_reset     (axi_reset),
    .start_flag    (start_flag),
    .view_quads    (view_quads),
    .prior_weight  (prior_weight),
    .done_flag     (done_flag),
    .sat_flag      (sat_flag),
    .ignored_flag  (ignored_flag),
    .busy          (busy),
    .quads         (quads),
    .beta          (beta),
    .load_start    (load_start),
    .load_active   (load_active),
    .sweep_start   (sweep_start),
    .sweep_active  (sweep_active),
    .unload_start  (unload_start),
    .unload_active (unload_active),
    .band_in_done  (band_in_done),
    .vox_in_done   (vox_in_done),
    .sweeps_done   (sweeps_done),
    .band_out_done (band_out_done),
    .vox_out_done  (vox_out_done),
    .sat_event     (saturated)
  );

  band_in_port u_band_in_port (
    .clk           (core_clk),
    .reset         (core_reset),
    .load_start    (load_start),
    .load_active   (load_active),
    .quads         (quads),
    .band_in_data  (band_in_data),
    .band_in_valid (band_in_valid),
    .band_in_ready (band_in_ready),
    .write_valid   (band_write_valid),
    .write_class   (band_write_class),
    .write_address (band_write_address),
    .write_data    (band_write_data),
    .done          (band_in_done)
  );

  band_out_port u_band_out_port (
    .clk            (core_clk),
    .reset          (core_reset),
    .unload_start   (unload_start),
    .unload_active  (unload_active),
    .quads          (quads),
    .read_valid     (band_read_valid),
    .read_class     (band_read_class),
    .read_address   (band_read_address),
    .read_data      (bank_read_data),
    .band_out_data  (band_out_data),
    .band_out_valid (band_out_valid),
    .band_out_ready (band_out_ready),
    .done           (band_out_done)
  );

  band_store u_band_store (
    .clk                (core_clk),
    .reset              (core_reset),
    .load_active        (load_active),
    .unload_active      (unload_active),
    .load_valid         (band_write_valid),
    .load_class         (band_write_class),
    .load_address       (band_write_address),
    .load_data          (band_write_data),
    .unload_valid       (band_read_valid),
    .unload_class       (band_read_class),
    .unload_address     (band_read_address),
    .sweep_enable_next  (sweep_enable_next),
    .sweep_write_next   (sweep_write_next),
    .sweep_address_next (sweep_address_next),
    .replay_slot        (replay_slot),
    .replay_update      (replay_update),
    .replay_rounded     (replay_rounded),
    .read_data          (bank_read_data)
  );

  coef_port u_coef_port (
    .clk            (core_clk),
    .reset          (core_reset),
    .sweep_start    (sweep_start),
    .sweep_active   (sweep_active),
    .quads          (quads),
    .coef_data      (coef_data),
    .coef_valid     (coef_valid),
    .coef_ready     (coef_ready),
    .beat_valid     (beat_valid),
    .beat           (beat),
    .beat_taken     (beat_taken),
    .column_write   (column_write),
    .column_select  (column_write_select),
    .column_address (column_write_address),
    .column_data    (column_write_data)
  );

  column_store u_column_store (
    .clk           (core_clk),
    .reset         (core_reset),
    .write         (column_write),
    .write_select  (column_write_select),
    .write_address (column_write_address),
    .write_data    (column_write_data),
    .read_request  (column_read),
    .read_select   (column_read_select),
    .read_address  (column_read_address),
    .read_valid    (column_read_valid),
    .read_data     (column_read_data)
  );

  sweep_sequencer u_sweep_sequencer (
    .clk                 (core_clk),
    .reset               (core_reset),
    .sweep_start         (sweep_start),
    .quads               (quads),
    .sweeps_done         (sweeps_done),
    .beat_valid          (beat_valid),
    .beat                (beat),
    .beat_taken          (beat_taken),
    .column_read         (column_read),
    .column_read_select  (column_read_select),
    .column_read_address (column_read_address),
    .column_read_valid   (column_read_valid),
    .column_read_data    (column_read_data),
    .sweep_enable_next   (sweep_enable_next),
    .sweep_write_next    (sweep_write_next),
    .sweep_address_next  (sweep_address_next),
    .replay_slot         (replay_slot),
    .replay_load         (replay_load),
    .replay_records      (replay_records),
    .accumulate_select   (accumulate_select),
    .accumulate_records  (accumulate_records),
    .accumulate_capture  (accumulate_capture),
    .accumulate_first    (accumulate_first),
    .accumulate_last     (accumulate_last),
    .accumulate_slot     (accumulate_slot),
    .step_load           (step_load),
    .step_broadcast      (step_broadcast),
    .step_valid          (step_valid),
    .step                (step),
    .prior_start         (prior_start),
    .prior_voxel         (prior_voxel),
    .update_voxel        (update_voxel)
  );

  // lane k serves channel classes 2k and 2k + 1: banks 2k and 2k + 1 for the even view, 4 + 2k and 5 + 2k for the
  // odd view
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic [1:0][1:0]  update;
    logic [1:0][17:0] rounded;

    mac_lane #(
      .LANE (1'(lane))
    ) u_lane (
      .clk                (core_clk),
      .reset              (core_reset),
      .step_load          (step_load),
      .step_broadcast     (step_broadcast),
      .replay_load        (replay_load),
      .replay_records     (replay_records[lane]),
      .replay_update      (update),
      .replay_rounded     (rounded),
      .accumulate_select  (accumulate_select),
      .accumulate_records (accumulate_records[lane]),
      .accumulate_capture (accumulate_capture),
      .accumulate_first   (accumulate_first),
      .accumulate_last    (accumulate_last),
      .accumulate_slot    (accumulate_slot),
      .read_words         ({{bank_read_data[5 + 2 * lane], bank_read_data[1 + 2 * lane]},
                            {bank_read_data[4 + 2 * lane], bank_read_data[2 * lane]}}),
      .sums_valid         (lane_sums_valid[lane]),
      .gradient_sum       (gradient_sums[lane]),
      .curvature_sum      (curvature_sums[lane])
    );

    for (genvar c = 0; c < 2; c++) begin : gen_class
      assign replay_update[2 * lane + c] = update[c][0];
      assign replay_update[4 + 2 * lane + c] = update[c][1];
      assign replay_rounded[2 * lane + c] = rounded[0];
      assign replay_rounded[4 + 2 * lane + c] = rounded[1];
    end
  end

  lane_reduction u_lane_reduction (
    .clk             (core_clk),
    .reset           (core_reset),
    .sums_valid      (lane_sums_valid[0]),
    .gradient_sums   (gradient_sums),
    .curvature_sums  (curvature_sums),
    .prior_gradient  (prior_gradient),
    .prior_curvature (prior_curvature),
    .sum_valid       (sum_valid),
    .gradient        (gradient),
    .curvature       (curvature),
    .saturated       (saturated)
  );

  prior_unit u_prior_unit (
    .clk             (core_clk),
    .reset           (core_reset),
    .start           (prior_start),
    .voxel           (prior_voxel),
    .beta            (beta),
    .voxels          (voxels),
    .prior_gradient  (prior_gradient),
    .prior_curvature (prior_curvature),
    .centre          (centre)
  );

  update_unit u_update_unit (
    .clk        (core_clk),
    .reset      (core_reset),
    .sum_valid  (sum_valid),
    .gradient   (gradient),
    .curvature  (curvature),
    .centre     (centre),
    .step_valid (step_valid),
    .step       (step),
    .voxel_new  (voxel_new)
  );

  voxel_store u_voxel_store (
    .clk          (core_clk),
    .test_enable  (scan_en),
    .load_valid   (vox_write_valid),
    .load_beat    (vox_write_beat),
    .load_data    (vox_write_data),
    .update_valid (step_valid),
    .update_voxel (update_voxel),
    .update_value (voxel_new),
    .voxels       (voxels)
  );

  vox_in_port u_vox_in_port (
    .clk          (core_clk),
    .reset        (core_reset),
    .load_start   (load_start),
    .load_active  (load_active),
    .vox_in_data  (vox_in_data),
    .vox_in_valid (vox_in_valid),
    .vox_in_ready (vox_in_ready),
    .write_valid  (vox_write_valid),
    .write_beat   (vox_write_beat),
    .write_data   (vox_write_data),
    .done         (vox_in_done)
  );

  vox_out_port u_vox_out_port (
    .clk           (core_clk),
    .reset         (core_reset),
    .unload_start  (unload_start),
    .unload_active (unload_active),
    .voxels        (voxels),
    .vox_out_data  (vox_out_data),
    .vox_out_valid (vox_out_valid),
    .vox_out_ready (vox_out_ready),
    .done          (vox_out_done)
  );

endmodule
