module coef_port (
  input  logic         clk,
  input  logic         reset,
  input  logic         sweep_start,
  input  logic         sweep_active,
  input  logic [5:0]   quads,

  input  logic [127:0] coef_data,
  input  logic         coef_valid,
  output logic         coef_ready,

  // one beat held for the sweep, taken at the start of the frame that accumulates it, in a copy for each lane
  output logic              beat_valid,
  output logic [1:0][127:0] beat,
  input  logic         beat_taken,

  // column buffer write, even beat with the odd one as one word
  output logic         column_write,
  output logic         column_select,
  output logic [5:0]   column_address,
  output logic [255:0] column_data
);

  logic         enabled;
  logic         accept;
  logic         arrived;
  logic [127:0] arrived_data;
  logic [6:0]   pair;
  logic         voxel_parity;
  logic [13:0]  beats_left;
  logic [127:0] even_beat;

  assign coef_ready = enabled && !beat_valid && !arrived && !reset;
  assign accept = coef_ready && coef_valid;

  // port register, so that the stream's input budget ends at a flip-flop
  always_ff @(posedge clk) begin
    if (reset) begin
      arrived <= 1'b0;
    end else begin
      arrived <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (coef_ready) begin
      arrived_data <= coef_data;
    end
  end

  // beats of the 64 voxels of a super-voxel, N/2 a voxel
  always_ff @(posedge clk) begin
    if (reset) begin
      enabled <= 1'b0;
      beats_left <= '0;
      pair <= '0;
      voxel_parity <= 1'b0;
    end else if (sweep_start) begin
      enabled <= 1'b1;
      beats_left <= {1'b0, quads, 7'b0} + 14'd128;
      pair <= '0;
      voxel_parity <= 1'b0;
    end else if (arrived) begin
      beats_left <= beats_left - 14'd1;
      if (beats_left == 14'd1) begin
        enabled <= 1'b0;
      end
      if (pair == {quads, 1'b1}) begin
        pair <= '0;
        voxel_parity <= !voxel_parity;
      end else begin
        pair <= pair + 7'd1;
      end
    end else if (!sweep_active) begin
      enabled <= 1'b0;
    end
  end

  // holding register
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else if (arrived) begin
      beat_valid <= 1'b1;
    end else if (beat_taken) begin
      beat_valid <= 1'b0;
    end
  end

  // copy 0 serves lane 0 and bank pairs 0 and 1, copy 1 lane 1 and pairs 2 and 3; keep stops synthesis
  // from merging the two registers back into one
  for (genvar side = 0; side < 2; side++) begin : gen_side
    (* keep *)
    always_ff @(posedge clk) begin
      if (arrived) begin
        beat[side] <= arrived_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrived && !pair[0]) begin
      even_beat <= arrived_data;
    end
  end

  // the macros have no write mask, so the even beat waits for the odd one
  always_ff @(posedge clk) begin
    if (reset) begin
      column_write <= 1'b0;
    end else begin
      column_write <= arrived && pair[0];
    end
  end

  always_ff @(posedge clk) begin
    if (arrived && pair[0]) begin
      column_select <= voxel_parity;
      column_address <= pair[6:1];
    end
  end

  assign column_data = {beat[0], even_beat};

endmodule
