module sweep_sequencer
  import icd_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  sweep_start,
  input  logic [5:0]            quads,
  output logic                  sweeps_done,

  // coefficient beats
  input  logic                  beat_valid,
  input  logic [1:0][127:0]     beat,
  output logic                  beat_taken,

  // column buffer of the replayed voxel
  output logic                  column_read,
  output logic                  column_read_select,
  output logic [5:0]            column_read_address,
  input  logic                  column_read_valid,
  input  logic [255:0]          column_read_data,

  // bank access for the next cycle
  output logic                  sweep_enable_next,
  output logic                  sweep_write_next,
  output logic [7:0][7:0]       sweep_address_next,
  output logic                  replay_slot,

  // lanes
  output logic                  replay_load,
  output logic [1:0][127:0]     replay_records,
  output logic                  accumulate_select,
  output logic [1:0][127:0]     accumulate_records,
  output logic                  accumulate_capture,
  output logic                  accumulate_first,
  output logic                  accumulate_last,
  output logic                  accumulate_slot,
  output logic                  step_load,
  output logic signed [16:0]    step_broadcast,

  // step path
  input  logic                  step_valid,
  input  logic signed [16:0]    step,
  output logic                  prior_start,
  output logic [5:0]            prior_voxel,
  output logic [5:0]            update_voxel
);

  typedef enum logic [1:0] {
    IDLE,
    BEGIN,
    WAIT,
    RUN
  } state_t;

  state_t         state;
  logic [6:0]     sweep;
  logic [7:0]     frame;
  logic [1:0]     phase;
  logic           frame_replay;
  logic           frame_accumulate;
  logic           replaying;
  logic           accumulating;
  logic [7:0]     pairs;
  logic [7:0]     first_frame;
  logic [7:0]     last_frame;
  logic           decide;
  logic [7:0]     next_frame;
  logic [7:0]     later_frame;
  logic           sweep_end;
  logic           next_replay;
  logic           next_accumulate;
  logic           next_first;
  logic           next_prefetch;
  logic           go;
  logic           step_ready;
  logic [1:0][127:0] replay_next;
  logic           replay_next_valid;
  logic           fetch_half;
  logic [7:0][7:0] replay_address;
  logic [7:0][7:0] replay_address_next;
  logic [7:0][7:0] accumulate_address;
  logic [6:0]     accumulate_pair;

  assign replaying = sweep != 7'd0;
  assign accumulating = sweep != 7'd64;
  assign pairs = {1'b0, quads, 1'b0} + 8'd2;
  assign first_frame = replaying ? 8'd0 : 8'd1;
  assign last_frame = accumulating ? pairs : pairs - 8'd1;

  // frame decision: in a waiting cycle, or in the last phase of a frame
  assign decide = state == WAIT || (state == RUN && phase == 2'd3);
  assign next_frame = frame + 8'd1;
  assign later_frame = frame + 8'd2;

  // frame 0 waits only for the step, later frames for their beat
  assign go = decide
           && !sweep_end
           && (!next_accumulate || beat_valid)
           && (!next_replay || replay_next_valid)
           && (!next_first || step_ready);

  // what the next frame does, worked out a frame ahead to keep the decision short
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_end <= 1'b0;
      next_replay <= 1'b0;
      next_accumulate <= 1'b0;
      next_first <= 1'b0;
      next_prefetch <= 1'b0;
    end else if (state == BEGIN) begin
      sweep_end <= 1'b0;
      next_replay <= replaying;
      next_accumulate <= accumulating && !replaying;
      next_first <= replaying;
      next_prefetch <= 1'b1;
    end else if (go) begin
      sweep_end <= later_frame > last_frame;
      next_replay <= replaying && later_frame < pairs;
      next_accumulate <= accumulating;
      next_first <= 1'b0;
      next_prefetch <= later_frame + 8'd1 < pairs;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      sweep <= '0;
      frame <= '0;
      phase <= '0;
      frame_replay <= 1'b0;
      frame_accumulate <= 1'b0;
      sweeps_done <= 1'b0;
    end else begin
      sweeps_done <= 1'b0;
      case (state)
        IDLE: begin
          if (sweep_start) begin
            state <= BEGIN;
            sweep <= '0;
          end
        end
        BEGIN: begin
          state <= WAIT;
          frame <= first_frame - 8'd1;
        end
        default: begin
          if (state == RUN && phase != 2'd3) begin
            phase <= phase + 2'd1;
          end else if (go) begin
            state <= RUN;
            frame <= next_frame;
            phase <= 2'd0;
            frame_replay <= next_replay;
            frame_accumulate <= next_accumulate;
          end else if (sweep_end) begin
            frame_replay <= 1'b0;
            frame_accumulate <= 1'b0;
            if (sweep == 7'd64) begin
              state <= IDLE;
              sweeps_done <= 1'b1;
            end else begin
              state <= BEGIN;
              sweep <= sweep + 7'd1;
            end
          end else begin
            state <= WAIT;
          end
        end
      endcase
    end
  end

  // step broadcast, first stage; the lanes hold the second
  always_ff @(posedge clk) begin
    if (reset) begin
      step_load <= 1'b0;
      step_ready <= 1'b0;
    end else begin
      step_load <= step_valid;
      if (step_load) begin
        step_ready <= 1'b1;
      end else if (go && next_frame == 8'd0) begin
        step_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid) begin
      step_broadcast <= step;
    end
  end

  // prior of the accumulated voxel, once its left neighbour is written
  assign prior_start = (state == BEGIN && sweep == 7'd0) || (step_valid && accumulating);
  assign prior_voxel = sweep[5:0];
  assign update_voxel = sweep[5:0] - 6'd1;

  // column records: the next pair's word is read at each replay frame's start
  always_comb begin
    column_read = 1'b0;
    column_read_address = '0;
    if (state == BEGIN && replaying) begin
      column_read = 1'b1;
    end else if (go && next_replay && next_prefetch) begin
      column_read = 1'b1;
      column_read_address = next_frame[6:1] + {5'd0, next_frame[0]};
    end
  end

  assign column_read_select = !sweep[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      replay_next_valid <= 1'b0;
    end else if (column_read) begin
      replay_next_valid <= 1'b0;
    end else if (column_read_valid) begin
      replay_next_valid <= 1'b1;
    end else if (go && next_replay) begin
      replay_next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (column_read) begin
      fetch_half <= state == BEGIN ? 1'b0 : !next_frame[0];
    end
  end

  // one record copy for each lane, loaded at the same edge, as the held beat in the port; the bank channels on
  // a lane's side form their rows from its copy
  for (genvar side = 0; side < 2; side++) begin : gen_side
    (* keep *)
    always_ff @(posedge clk) begin
      if (column_read_valid) begin
        replay_next[side] <= fetch_half ? column_read_data[255:128] : column_read_data[127:0];
      end
    end
  end

  // bank addresses: row of the bank's class's channel, then view quad, from the records of the bank's lane
  for (genvar b = 0; b < 8; b++) begin : gen_address
    logic [3:0] replay_base;
    logic [3:0] accumulate_base;
    logic [2:0] replay_row;
    logic [2:0] accumulate_row;

    assign replay_base = replay_next[(b % 4) / 2][64 * (b / 4) + 40 +: 4];
    assign accumulate_base = beat[(b % 4) / 2][64 * (b / 4) + 40 +: 4];
    assign replay_row = channel_row(b[1:0], replay_base);
    assign accumulate_row = channel_row(b[1:0], accumulate_base);
    assign replay_address_next[b] = {replay_row[1:0], next_frame[6:1]};
    assign accumulate_address[b] = {accumulate_row[1:0], accumulate_pair[6:1]};
  end

  assign accumulate_pair = frame[6:0] - 7'd1;

  always_ff @(posedge clk) begin
    if (go && next_replay) begin
      replay_address <= replay_address_next;
    end
  end

  assign beat_taken = go && next_accumulate;

  // bank phases of the first class of each lane: replay read, accumulation read, replay write, free; the banks
  // of the second class take the same access one cycle later (band_store)
  always_comb begin
    sweep_enable_next = 1'b0;
    sweep_write_next = 1'b0;
    sweep_address_next = replay_address;
    if (go) begin
      sweep_enable_next = next_replay;
      sweep_address_next = replay_address_next;
    end else if (state == RUN && phase == 2'd0) begin
      sweep_enable_next = frame_accumulate;
      sweep_address_next = accumulate_address;
    end else if (state == RUN && phase == 2'd1) begin
      sweep_enable_next = frame_replay;
      sweep_write_next = frame_replay;
    end
  end

  assign replay_slot = frame[0];

  // lane strobes
  assign replay_load = go && next_replay;
  assign replay_records = replay_next;
  assign accumulate_select = state == RUN && phase == 2'd0 && frame_accumulate;
  // the port takes its next beat at the end of phase 0 at the earliest, so the held beat serves phase 0
  assign accumulate_records = beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      accumulate_capture <= 1'b0;
    end else begin
      accumulate_capture <= state == RUN && phase == 2'd2 && frame_accumulate;
    end
  end

  always_ff @(posedge clk) begin
    if (state == RUN && phase == 2'd2) begin
      accumulate_first <= frame == 8'd1;
      accumulate_last <= frame == pairs;
      accumulate_slot <= accumulate_pair[0];
    end
  end

endmodule
