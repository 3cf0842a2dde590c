module hce_dynamic_select (
  input  logic [63:0] row,
  input  logic [7:0]  tag,
  input  logic [7:0]  window_low,
  input  logic [7:0]  window_high,
  input  logic        window_empty,
  input  logic        same_row,
  input  logic        fresh_hit,
  input  logic [7:0]  fresh_entry,
  output logic        valid,
  output logic [7:0]  entry
);

  // usable slots
  logic [3:0] usable;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic [7:0] number;
    logic       above_low;
    logic       below_high;
    logic       in_window;

    assign number = row[16 * slot + 8 +: 8];
    assign above_low = number >= window_low;
    assign below_high = number < window_high;
    assign in_window = ~window_empty & (window_low <= window_high ? above_low & below_high : above_low | below_high);
    assign usable[slot] = in_window & row[16 * slot +: 8] == tag;
  end

  // the insert decided in this slot shifts the row and drops slot 3
  logic [3:0] kept;

  assign kept = {usable[3] & ~same_row, usable[2:0]};

  always_comb begin
    valid = 1'b1;
    entry = fresh_entry;
    if (!fresh_hit) begin
      valid = |kept;
      entry = kept[0] ? row[15:8] : kept[1] ? row[31:24] : kept[2] ? row[47:40] : row[63:56];
    end
  end

endmodule
