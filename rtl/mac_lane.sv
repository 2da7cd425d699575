module mac_lane
  import icd_pkg::*;
#(
  parameter logic [0:0] LANE = 1'b0
) (
  input  logic                     clk,
  input  logic                     reset,

  // step of the replayed voxel, second broadcast stage
  input  logic                     step_load,
  input  logic signed [16:0]       step_broadcast,

  // replay of one pair for the lane's two classes 2 * LANE + c: even view in bank 2 * LANE + c, odd view in
  // bank 4 + 2 * LANE + c; the second class's banks write one cycle after the first class's
  input  logic                     replay_load,
  input  logic [127:0]             replay_records,
  output logic [1:0][1:0]          replay_update,
  output logic [1:0][17:0]         replay_rounded,

  // accumulation of one pair, four elements: first class even and odd view, then second class
  input  logic                     accumulate_select,
  input  logic [127:0]             accumulate_records,
  input  logic                     accumulate_capture,
  input  logic                     accumulate_first,
  input  logic                     accumulate_last,
  input  logic                     accumulate_slot,
  input  logic [1:0][1:0][63:0]    read_words,

  output logic                     sums_valid,
  output logic signed [43:0]       gradient_sum,
  output logic        [43:0]       curvature_sum
);

  logic signed [16:0]      step;
  logic                    replay_second;
  logic [1:0][1:0][9:0]    select_coefficient;
  logic [2:0][9:0]         held_coefficient;
  logic [2:0]              element_pending;
  logic [1:0]              element;
  logic [3:0][9:0]         element_coefficient;
  logic [3:0][15:0]        element_error;
  logic [3:0][7:0]         element_weight;
  logic                    held_last;
  logic [1:0][1:0][15:0]   view_error;
  logic [1:0][1:0][7:0]    view_weight;

  logic                    a_valid;
  logic                    a_first;
  logic                    a_last;
  logic [15:0]             a_error;
  logic [7:0]              a_weight;
  logic [9:0]              a_coefficient;

  logic                    b_valid;
  logic                    b_first;
  logic                    b_last;
  logic signed [23:0]      b_weighted_error;
  logic [17:0]             b_weighted;
  logic [9:0]              b_coefficient;

  logic                    c_valid;
  logic                    c_first;
  logic                    c_last;
  logic signed [29:0]      c_gradient_low;
  logic signed [29:0]      c_gradient_high;
  logic        [22:0]      c_curvature_low;
  logic        [22:0]      c_curvature_high;

  logic                    d_valid;
  logic                    d_first;
  logic                    d_last;
  logic signed [33:0]      d_gradient;
  logic        [27:0]      d_curvature;

  always_ff @(posedge clk) begin
    if (step_load) begin
      step <= step_broadcast;
    end
  end

  // the replay datapath takes the first class from the frame decision and the second class one cycle later,
  // so that r of each class is ready in the cycle in which its banks write
  always_ff @(posedge clk) begin
    if (reset) begin
      replay_second <= 1'b0;
    end else begin
      replay_second <= replay_load;
    end
  end

  for (genvar v = 0; v < 2; v++) begin : gen_view
    logic [63:0] replay_record;
    logic [63:0] accumulate_record;
    logic [3:0]  replay_base;
    logic [3:0]  accumulate_base;
    logic [1:0]  replay_class;

    assign replay_record = replay_records[64 * v +: 64];
    assign accumulate_record = accumulate_records[64 * v +: 64];
    assign replay_base = replay_record[43:40];
    assign accumulate_base = accumulate_record[43:40];
    assign replay_class = {LANE, replay_second};

    for (genvar c = 0; c < 2; c++) begin : gen_class
      logic [2:0] replay_row;
      logic [2:0] accumulate_row;

      assign replay_row = channel_row({LANE, c[0]}, replay_base);
      assign accumulate_row = channel_row({LANE, c[0]}, accumulate_base);

      always_ff @(posedge clk) begin
        if (reset) begin
          replay_update[c][v] <= 1'b0;
        end else if (replay_load) begin
          replay_update[c][v] <= !replay_row[2];
        end
      end

      // coefficient of the class's channel, zero outside the band
      always_ff @(posedge clk) begin
        if (accumulate_select) begin
          select_coefficient[c][v] <= accumulate_row[2] ? 10'd0
                                      : coefficient(accumulate_record, coefficient_index({LANE, c[0]}, accumulate_base));
        end
      end

      assign view_error[c][v] = accumulate_slot ? read_words[c][v][47:32] : read_words[c][v][15:0];
      assign view_weight[c][v] = accumulate_slot ? read_words[c][v][55:48] : read_words[c][v][23:16];
    end

    // replay: a * step in four slices of a, summed in pairs, then r = round(a * step / 1024) half up.
    // The record and the step hold still from the frame decision to the second class's input, so these stages
    // run every cycle without an enable from the sequencer.
    logic [9:0]         replay_coefficient;
    logic signed [20:0] slice_0;
    logic signed [20:0] slice_1;
    logic signed [19:0] slice_2;
    logic signed [19:0] slice_3;
    logic signed [23:0] pair_low;
    logic signed [22:0] pair_high;

    assign replay_coefficient = coefficient(replay_record, coefficient_index(replay_class, replay_base));

    always_ff @(posedge clk) begin
      slice_0 <= $signed({1'b0, replay_coefficient[2:0]}) * step;
      slice_1 <= $signed({1'b0, replay_coefficient[5:3]}) * step;
      slice_2 <= $signed({1'b0, replay_coefficient[7:6]}) * step;
      slice_3 <= $signed({1'b0, replay_coefficient[9:8]}) * step;
    end

    always_ff @(posedge clk) begin
      pair_low <= $signed({slice_1, 3'd0}) + slice_0;
      pair_high <= $signed({slice_3, 2'd0}) + slice_2;
    end

    always_ff @(posedge clk) begin
      replay_rounded[v] <= 18'(($signed({pair_high, 6'd0}) + pair_low + 29'sd511) >>> 10);
    end
  end

  // accumulation: four elements in consecutive cycles, the first class's even and odd view from the cycle
  // after its read, then the second class's, whose banks read one cycle later; each read register holds its
  // pair until the banks' next replay read
  always_ff @(posedge clk) begin
    if (reset) begin
      element_pending <= '0;
    end else begin
      element_pending <= {element_pending[1:0], accumulate_capture};
    end
  end

  // the sequencer loads the next beat's coefficients before the second class is taken, so they wait here
  always_ff @(posedge clk) begin
    if (accumulate_capture) begin
      held_coefficient <= {select_coefficient[1][1], select_coefficient[1][0], select_coefficient[0][1]};
      held_last <= accumulate_last;
    end
  end

  assign element_coefficient = {held_coefficient, select_coefficient[0][0]};
  assign element_error = view_error;
  assign element_weight = view_weight;

  always_comb begin
    element = 2'd3;
    if (accumulate_capture) begin
      element = 2'd0;
    end else if (element_pending[0]) begin
      element = 2'd1;
    end else if (element_pending[1]) begin
      element = 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (accumulate_capture || |element_pending) begin
      a_error <= element_error[element];
      a_weight <= element_weight[element];
      a_coefficient <= element_coefficient[element];
      a_first <= accumulate_capture && accumulate_first;
      a_last <= element_pending[2] && held_last;
    end
  end

  // w * a and w * e, then w*a*e and w*a*a
  always_ff @(posedge clk) begin
    if (a_valid) begin
      b_weighted <= a_weight * a_coefficient;
      b_weighted_error <= $signed({1'b0, a_weight}) * $signed(a_error);
      b_coefficient <= a_coefficient;
      b_first <= a_first;
      b_last <= a_last;
    end
  end

  // partial products on the halves of a
  always_ff @(posedge clk) begin
    if (b_valid) begin
      c_gradient_low <= b_weighted_error * $signed({1'b0, b_coefficient[4:0]});
      c_gradient_high <= b_weighted_error * $signed({1'b0, b_coefficient[9:5]});
      c_curvature_low <= b_weighted * b_coefficient[4:0];
      c_curvature_high <= b_weighted * b_coefficient[9:5];
      c_first <= b_first;
      c_last <= b_last;
    end
  end

  always_ff @(posedge clk) begin
    if (c_valid) begin
      d_gradient <= 34'($signed({c_gradient_high, 5'd0}) + c_gradient_low);
      d_curvature <= {c_curvature_high, 5'd0} + {5'd0, c_curvature_low};
      d_first <= c_first;
      d_last <= c_last;
    end
  end

  // exact 44-bit sums
  always_ff @(posedge clk) begin
    if (d_valid && d_first) begin
      gradient_sum <= 44'(d_gradient);
      curvature_sum <= 44'(d_curvature);
    end else if (d_valid) begin
      gradient_sum <= gradient_sum + 44'(d_gradient);
      curvature_sum <= curvature_sum + 44'(d_curvature);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
      sums_valid <= 1'b0;
    end else begin
      a_valid <= accumulate_capture || |element_pending;
      b_valid <= a_valid;
      c_valid <= b_valid;
      d_valid <= c_valid;
      sums_valid <= d_valid && d_last;
    end
  end

endmodule
