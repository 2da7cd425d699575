module band_store (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   load_active,
  input  logic                   unload_active,

  // band load, one word into each bank of a channel class
  input  logic                   load_valid,
  input  logic [1:0]             load_class,
  input  logic [7:0]             load_address,
  input  logic [127:0]           load_data,

  // band unload, reads both banks of a channel class
  input  logic                   unload_valid,
  input  logic [1:0]             unload_class,
  input  logic [7:0]             unload_address,

  // sweep access for the next cycle
  input  logic                   sweep_enable_next,
  input  logic                   sweep_write_next,
  input  logic [7:0][7:0]        sweep_address_next,

  // replay write word, formed in the write cycle from the read register; the rounded projections of a lane's
  // two classes share wires, each valid in the write cycle of its own banks
  input  logic                   replay_slot,
  input  logic [7:0]             replay_update,
  input  logic [7:0][17:0]       replay_rounded,

  output logic [7:0][63:0]       read_data
);

  logic                   sweep_enable;
  logic                   sweep_write;
  logic [7:0][7:0]        sweep_address;
  logic                   second_enable;
  logic                   second_write;
  logic [3:0][7:0]        second_address;
  logic [7:0]             enable;
  logic [7:0]             write;
  logic [7:0][7:0]        address;
  logic [7:0][63:0]       write_data;
  logic [7:0][63:0]       replay_word;
  logic [7:0][63:0]       bank_out;
  logic [7:0]             read_pending;
  logic [63:0]            even_word;
  logic [63:0]            odd_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_enable <= 1'b0;
      sweep_write <= 1'b0;
    end else begin
      sweep_enable <= sweep_enable_next;
      sweep_write <= sweep_write_next;
    end
  end

  always_ff @(posedge clk) begin
    sweep_address <= sweep_address_next;
  end

  // the banks of each lane's second class (the odd bank numbers) take every sweep access one cycle later
  always_ff @(posedge clk) begin
    if (reset) begin
      second_enable <= 1'b0;
      second_write <= 1'b0;
    end else begin
      second_enable <= sweep_enable;
      second_write <= sweep_write;
    end
  end

  for (genvar b = 1; b < 8; b += 2) begin : gen_second
    always_ff @(posedge clk) begin
      second_address[b / 2] <= sweep_address[b];
    end
  end

  // load beat: views 4t and 4t+2 to the even bank, 4t+1 and 4t+3 to the odd bank
  assign even_word = {load_data[95:64], load_data[31:0]};
  assign odd_word = {load_data[127:96], load_data[63:32]};

  for (genvar b = 0; b < 8; b++) begin : gen_bank
    logic [1:0][15:0] error_new;

    // replay: e - r for both slots, saturated to 16 bits; the slot only picks the result, so it
    // stays off the subtractor's path
    for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
      logic [15:0] error_old;
      logic [18:0] difference;

      assign error_old = read_data[b][32 * slot +: 16];
      assign difference = {{3{error_old[15]}}, error_old} - {replay_rounded[b][17], replay_rounded[b]};

      always_comb begin
        if (difference[18] && !(&difference[17:15])) begin
          error_new[slot] = 16'h8000;
        end else if (!difference[18] && |difference[17:15]) begin
          error_new[slot] = 16'h7fff;
        end else begin
          error_new[slot] = difference[15:0];
        end
      end
    end

    always_comb begin
      replay_word[b] = read_data[b];
      if (replay_update[b] && replay_slot) begin
        replay_word[b][47:32] = error_new[1];
      end else if (replay_update[b]) begin
        replay_word[b][15:0] = error_new[0];
      end
    end

    // bank port by phase of the super-voxel
    always_comb begin
      if (load_active) begin
        enable[b] = load_valid && load_class == b[1:0];
        write[b] = 1'b1;
        address[b] = load_address;
        write_data[b] = b >= 4 ? odd_word : even_word;
      end else if (unload_active) begin
        enable[b] = unload_valid && unload_class == b[1:0];
        write[b] = 1'b0;
        address[b] = unload_address;
        write_data[b] = replay_word[b];
      end else begin
        enable[b] = b % 2 == 1 ? second_enable : sweep_enable;
        write[b] = b % 2 == 1 ? second_write : sweep_write;
        address[b] = b % 2 == 1 ? second_address[b / 2] : sweep_address[b];
        write_data[b] = replay_word[b];
      end
    end

    band_bank u_bank (
      .clk        (clk),
      .enable     (enable[b]),
      .write      (write[b]),
      .address    (address[b]),
      .write_data (write_data[b]),
      .read_data  (bank_out[b])
    );

    // read register in the bank channel
    always_ff @(posedge clk) begin
      if (reset) begin
        read_pending[b] <= 1'b0;
      end else begin
        read_pending[b] <= enable[b] && !write[b];
      end
    end

    always_ff @(posedge clk) begin
      if (read_pending[b]) begin
        read_data[b] <= bank_out[b];
      end
    end
  end

endmodule
