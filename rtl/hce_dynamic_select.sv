module hce_dynamic_select
  import hce_pkg::*;
(
  input  logic [63:0]              row,
  input  logic [7:0]               tag,
  input  logic [DISTANCE_BITS-1:0] window_low,
  input  logic [7:0]               window_high,
  input  logic                     window_empty,
  input  logic                     window_full,
  input  logic                     same_row,
  input  logic                     fresh_hit,
  input  logic [DISTANCE_BITS-1:0] fresh_entry,
  output logic                     valid,
  output logic [DISTANCE_BITS-1:0] entry
);

  // usable slots
  logic [3:0] usable;
  logic [3:0] carried;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic [7:0] number;
    logic       above_low;
    logic       below_high;
    logic       in_window;

    assign number = row[16 * slot + 8 +: 8];
    assign above_low = number >= window_low[7:0];
    assign below_high = number < window_high;
    assign in_window = ~window_empty & (window_full | (window_low[7:0] <= window_high ? above_low & below_high
                                                                                      : above_low | below_high));
    assign usable[slot] = in_window & row[16 * slot +: 8] == tag;
    assign carried[slot] = ~above_low;
  end

  // slots keep entry numbers modulo 256, and one below the oldest entry's low byte has carried
  logic [3:0][DISTANCE_BITS-1:0] slot_entry;

  for (genvar slot = 0; slot < 4; slot++) begin : g_entry
    assign slot_entry[slot] = DISTANCE_BITS'({window_low[DISTANCE_BITS-1] ^ carried[slot], row[16 * slot + 8 +: 8]});
  end

  // the insert decided in this slot shifts the row and drops slot 3
  logic [3:0] kept;

  assign kept = {usable[3] & ~same_row, usable[2:0]};

  always_comb begin
    valid = 1'b1;
    entry = fresh_entry;
    if (!fresh_hit) begin
      valid = |kept;
      entry = kept[0] ? slot_entry[0] : kept[1] ? slot_entry[1] : kept[2] ? slot_entry[2] : slot_entry[3];
    end
  end

endmodule
