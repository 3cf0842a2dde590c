module hce_huffman_packer #(
  parameter int LANES = hce_pkg::HUFFMAN_LANES
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  output logic                   group_ready,
  input  logic                   group_valid,
  input  logic [LANES-1:0][7:0]  group_byte,
  input  logic [LANES-1:0][7:0]  group_offset,
  input  logic [LANES-1:0][4:0]  group_length,
  input  logic [LANES-1:0]       group_first,
  input  logic [LANES-1:0]       group_second,
  input  logic [7:0]             group_first_length,
  input  logic [7:0]             group_second_length,
  input  logic [2:0]             group_need,
  input  logic                   group_first_last,
  input  logic                   group_first_huffman,
  input  logic                   group_second_valid,
  input  logic                   group_second_last,
  input  logic                   group_second_huffman,

  output logic                   word_valid,
  output logic [63:0]            word_data,
  output logic [3:0]             word_bytes,
  output logic                   word_last,
  input  logic                   word_ready
);

  import hce_huffman_pkg::*;

  // the window must hold the widest group: 63 bits of a started word, a
  // 30-bit code in every lane and a second string from a word boundary
  localparam int WORDS = LANES > 4 ? 6 : 4;
  localparam int GROUPS = (LANES + 3) / 4;

  function automatic logic [3:0] count_add(input logic [3:0] count, input logic [3:0] step);
    logic [4:0] sum;
    sum = 5'(count) + 5'(step);
    if (sum >= 5'(2 * WORDS))
      sum = sum - 5'(2 * WORDS);
    return sum[3:0];
  endfunction

  function automatic logic [2:0] count_index(input logic [3:0] count);
    return count >= 4'(WORDS) ? 3'(count - 4'(WORDS)) : count[2:0];
  endfunction

  function automatic logic [2:0] index_add(input logic [2:0] index, input logic [2:0] step);
    logic [3:0] sum;
    sum = 4'(index) + 4'(step);
    if (sum >= 4'(WORDS))
      sum = sum - 4'(WORDS);
    return sum[2:0];
  endfunction

  // window pointers
  logic [3:0] tail_count;
  logic [5:0] tail_bit;
  logic [3:0] head_count;
  logic [3:0] complete_count;
  logic [4:0] used_difference;
  logic [3:0] used;
  logic [2:0] tail_index;
  logic       move;

  assign used_difference = {1'b0, tail_count} - {1'b0, head_count};
  assign used = used_difference[4] ? 4'(used_difference + 5'(2 * WORDS)) : used_difference[3:0];
  assign group_ready = {1'b0, group_need} <= 4'(WORDS) - used;
  assign move = group_valid && group_ready;
  assign tail_index = count_index(tail_count);

  // allocation
  logic [8:0] first_sum;
  logic [8:0] first_less;
  logic [8:0] second_less;
  logic [2:0] first_full;
  logic [2:0] first_round;
  logic [2:0] tail_step;
  logic [5:0] next_tail_bit;
  logic [2:0] first_end_index;
  logic [6:0] first_end_bits;
  logic [2:0] second_end_index;
  logic [6:0] second_end_bits;

  always_comb begin
    first_sum = 9'(tail_bit) + 9'(group_first_length);
    first_less = first_sum - 9'd1;
    second_less = 9'(group_second_length) - 9'd1;
    first_full = first_sum[8:6];
    first_round = 3'((first_sum + 9'd63) >> 6);
    first_end_index = index_add(tail_index, first_less[8:6]);
    first_end_bits = 7'(first_less[5:0]) + 7'd1;
    second_end_index = index_add(tail_index, first_round + second_less[8:6]);
    second_end_bits = 7'(second_less[5:0]) + 7'd1;
    if (group_second_valid && group_second_last) begin
      tail_step = first_round + 3'((9'(group_second_length) + 9'd63) >> 6);
      next_tail_bit = 6'd0;
    end else if (group_second_valid) begin
      tail_step = first_round + 3'(group_second_length[7:6]);
      next_tail_bit = group_second_length[5:0];
    end else if (group_first_last) begin
      tail_step = first_round;
      next_tail_bit = 6'd0;
    end else begin
      tail_step = first_full;
      next_tail_bit = first_sum[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_count <= 4'd0;
      tail_bit <= 6'd0;
    end else if (move) begin
      tail_count <= count_add(tail_count, 4'(tail_step));
      tail_bit <= next_tail_bit;
    end
  end

  // code placement, fine shift
  logic [LANES-1:0]        lane_valid;
  logic [LANES-1:0][3:0]   lane_segment;
  logic [LANES-1:0][60:0]  lane_shifted;
  logic [LANES-1:0]        lane_spills;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [29:0] aligned;
      logic [29:0] stream;
      logic [8:0]  bit_position;
      logic [2:0]  word_step;
      logic        huffman;
      huffman = group_first[lane] ? group_first_huffman : group_second_huffman;
      aligned = huffman ? huffman_aligned_code(group_byte[lane]) : {group_byte[lane], 22'd0};
      for (int position = 0; position < 30; position++)
        stream[position] = aligned[29 - position];
      if (group_first[lane]) begin
        bit_position = 9'(tail_bit) + 9'(group_offset[lane]);
        word_step = bit_position[8:6];
      end else begin
        bit_position = 9'(group_offset[lane]);
        word_step = first_round + 3'(group_offset[lane][7:6]);
      end
      lane_valid[lane] = group_first[lane] || group_second[lane];
      lane_segment[lane] = {index_add(tail_index, word_step), bit_position[5]};
      lane_shifted[lane] = 61'(stream) << bit_position[4:0];
      lane_spills[lane] = 6'(bit_position[4:0]) + 6'(group_length[lane]) > 6'd32;
    end
  end

  // placement stage
  logic                   place_valid;
  logic [LANES-1:0]       place_lane;
  logic [LANES-1:0]       place_spills;
  logic [LANES-1:0][3:0]  place_segment;
  logic [LANES-1:0][60:0] place_code;
  logic [2:0]             place_start_index;
  logic                   place_start_partial;
  logic                   place_first_end;
  logic [2:0]             place_first_end_index;
  logic [6:0]             place_first_end_bits;
  logic                   place_second_end;
  logic [2:0]             place_second_end_index;
  logic [6:0]             place_second_end_bits;
  logic [3:0]             place_tail_count;
  logic [GROUPS-1:0]      place_clock;

  always_ff @(posedge clk) begin
    if (!rst_n)
      place_valid <= 1'b0;
    else
      place_valid <= move;
  end

  always_ff @(posedge clk) begin
    if (move) begin
      place_lane <= lane_valid;
      place_spills <= lane_spills;
      place_start_index <= tail_index;
      place_start_partial <= tail_bit != 6'd0;
      place_first_end <= group_first_last;
      place_first_end_index <= first_end_index;
      place_first_end_bits <= first_end_bits;
      place_second_end <= group_second_valid && group_second_last;
      place_second_end_index <= second_end_index;
      place_second_end_bits <= second_end_bits;
      place_tail_count <= count_add(tail_count, 4'(tail_step));
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int FIRST = 4 * group;
    localparam int WIDTH = (LANES - FIRST) < 4 ? (LANES - FIRST) : 4;

    hce_clock_gate u_place_gate (
      .clk         (clk),
      .enable      (move && |lane_valid[FIRST +: WIDTH]),
      .test_enable (scan_en),
      .gated_clk   (place_clock[group])
    );

    for (genvar lane = FIRST; lane < FIRST + WIDTH; lane++) begin : g_lane
      logic [3:0]  segment_register;
      logic [60:0] code_register;

      always_ff @(posedge place_clock[group]) begin
        segment_register <= lane_segment[lane];
        code_register <= lane_shifted[lane];
      end

      assign place_segment[lane] = segment_register;
      assign place_code[lane] = code_register;
    end
  end

  // coarse placement into the window
  logic [WORDS-1:0][63:0] window;
  logic [WORDS-1:0]       window_last;
  logic [WORDS-1:0][6:0]  window_end_bits;
  logic [2*WORDS-1:0][31:0] placed;
  logic [2*WORDS-1:0]     touched;

  always_comb begin
    placed = '0;
    touched = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [3:0] low_segment;
      logic [3:0] high_segment;
      logic       high_used;
      low_segment = place_segment[lane];
      if (low_segment[0])
        high_segment = {index_add(low_segment[3:1], 3'd1), 1'b0};
      else
        high_segment = {low_segment[3:1], 1'b1};
      high_used = place_spills[lane];
      for (int segment = 0; segment < 2 * WORDS; segment++) begin
        if (place_lane[lane] && low_segment == 4'(segment)) begin
          placed[segment] = placed[segment] | place_code[lane][31:0];
          touched[segment] = 1'b1;
        end
        if (place_lane[lane] && high_used && high_segment == 4'(segment)) begin
          placed[segment] = placed[segment] | {3'd0, place_code[lane][60:32]};
          touched[segment] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int word = 0; word < WORDS; word++) begin
      logic written;
      logic keep;
      written = place_valid && (touched[2 * word] || touched[2 * word + 1]);
      keep = place_start_partial && place_start_index == 3'(word);
      if (written) begin
        window[word] <= (keep ? window[word] : 64'd0) | {placed[2 * word + 1], placed[2 * word]};
        window_last[word] <= (place_first_end && place_first_end_index == 3'(word))
                          || (place_second_end && place_second_end_index == 3'(word));
        window_end_bits[word] <= place_second_end && place_second_end_index == 3'(word)
                              ? place_second_end_bits : place_first_end_bits;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      complete_count <= 4'd0;
    else if (place_valid)
      complete_count <= place_tail_count;
  end

  // word output
  logic [2:0]  head_index;
  logic [63:0] head_stream;
  logic [6:0]  head_end_bits;

  assign head_index = count_index(head_count);
  assign word_valid = head_count != complete_count;

  always_comb begin
    head_stream = '0;
    head_end_bits = '0;
    word_last = 1'b0;
    for (int word = 0; word < WORDS; word++) begin
      if (head_index == 3'(word)) begin
        head_stream = window[word];
        head_end_bits = window_end_bits[word];
        word_last = window_last[word];
      end
    end
  end

  assign word_bytes = word_last ? 4'((head_end_bits + 7'd7) >> 3) : 4'd8;

  // the last byte is padded with the leading bits of the end-of-string code
  logic [63:0] padded_stream;

  always_comb begin
    padded_stream = head_stream;
    for (int position = 0; position < 64; position++) begin
      if (word_last && 7'(position) >= head_end_bits)
        padded_stream[position] = EOS_CODE[29];
    end
    for (int position = 0; position < 64; position++)
      word_data[8 * (position / 8) + 7 - position % 8] = padded_stream[position];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      head_count <= 4'd0;
    else if (word_valid && word_ready)
      head_count <= count_add(head_count, 4'd1);
  end

endmodule
