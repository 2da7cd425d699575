package icd_pkg;

  // the engine is built with two lanes; lane k serves channel classes 2k and 2k + 1
  localparam int LANES = 2;

  // coefficient of a view for the channel of class c: base + ((c - base) mod 4)
  function automatic logic [1:0] coefficient_index(input logic [1:0] class_index, input logic [3:0] base);
    coefficient_index = class_index - base[1:0];
  endfunction

  // bank row (channel div 4) of that channel, 4 or more when the channel lies outside the band
  function automatic logic [2:0] channel_row(input logic [1:0] class_index, input logic [3:0] base);
    channel_row = {1'b0, base[3:2]} + {2'b00, class_index < base[1:0]};
  endfunction

  function automatic logic [9:0] coefficient(input logic [63:0] record, input logic [1:0] index);
    coefficient = record[10*index +: 10];
  endfunction

endpackage
