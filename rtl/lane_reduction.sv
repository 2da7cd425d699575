module lane_reduction (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    sums_valid,
  input  logic signed [1:0][43:0] gradient_sums,
  input  logic        [1:0][43:0] curvature_sums,

  // prior of the voxel, ready before its sums
  input  logic signed [35:0]      prior_gradient,
  input  logic        [27:0]      prior_curvature,

  output logic                    sum_valid,
  output logic signed [39:0]      gradient,
  output logic        [38:0]      curvature,
  output logic                    saturated
);

  logic                    centre_valid;
  logic signed [1:0][43:0] centre_gradient;
  logic        [1:0][43:0] centre_curvature;
  logic                    total_valid;
  logic signed [45:0]      total_gradient;
  logic        [45:0]      total_curvature;
  logic                    gradient_high;
  logic                    gradient_low;
  logic                    curvature_high;

  // lane sums registered at the centre
  always_ff @(posedge clk) begin
    if (sums_valid) begin
      centre_gradient <= gradient_sums;
      centre_curvature <= curvature_sums;
    end
  end

  // two-way sum with the prior, exact
  always_ff @(posedge clk) begin
    if (centre_valid) begin
      total_gradient <= $signed(centre_gradient[0]) + $signed(centre_gradient[1]) + prior_gradient;
      total_curvature <= centre_curvature[0] + centre_curvature[1] + prior_curvature;
    end
  end

  // the only saturation to 40 bits
  assign gradient_high = total_gradient > 46'sh7f_ffff_ffff;
  assign gradient_low = total_gradient < -46'sh80_0000_0000;
  assign curvature_high = total_curvature > 46'h7f_ffff_ffff;

  always_ff @(posedge clk) begin
    if (total_valid) begin
      if (gradient_high) begin
        gradient <= 40'sh7f_ffff_ffff;
      end else if (gradient_low) begin
        gradient <= {1'b1, 39'd0};
      end else begin
        gradient <= total_gradient[39:0];
      end
      if (curvature_high) begin
        curvature <= 39'h7f_ffff_ffff;
      end else begin
        curvature <= total_curvature[38:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      centre_valid <= 1'b0;
      total_valid <= 1'b0;
      sum_valid <= 1'b0;
      saturated <= 1'b0;
    end else begin
      centre_valid <= sums_valid;
      total_valid <= centre_valid;
      sum_valid <= total_valid;
      saturated <= total_valid && (gradient_high || gradient_low || curvature_high);
    end
  end

endmodule
