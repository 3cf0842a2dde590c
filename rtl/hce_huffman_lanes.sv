module hce_huffman_lanes #(
  parameter int LANES = hce_pkg::HUFFMAN_LANES
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  output logic                        item_ready,
  input  logic                        item_valid,
  input  logic                        item_aligned,
  input  logic [2:0]                  item_shift,
  input  logic                        item_pass,
  input  logic [2:0]                  item_offset,
  input  logic [3:0]                  item_first_count,
  input  logic                        item_first_last,
  input  logic                        item_first_huffman,
  input  logic                        item_second_valid,
  input  logic [3:0]                  item_second_count,
  input  logic                        item_second_last,
  input  logic                        item_second_huffman,
  input  logic [63:0]                 read_data,

  input  logic                        group_ready,
  output logic                        group_valid,
  output logic [LANES-1:0][7:0]       group_byte,
  output logic [LANES-1:0][7:0]       group_offset,
  output logic [LANES-1:0][4:0]       group_length,
  output logic [LANES-1:0]            group_first,
  output logic [LANES-1:0]            group_second,
  output logic [7:0]                  group_first_length,
  output logic [7:0]                  group_second_length,
  output logic [2:0]                  group_need,
  output logic                        group_first_last,
  output logic                        group_first_huffman,
  output logic                        group_second_valid,
  output logic                        group_second_last,
  output logic                        group_second_huffman
);

  import hce_huffman_pkg::*;

  localparam int GROUPS = (LANES + 3) / 4;

  // stage moves
  logic load_length;
  logic load_prefix;
  logic read_valid;
  logic length_valid;
  logic prefix_valid;

  assign load_prefix = !prefix_valid || group_ready;
  assign load_length = !length_valid || load_prefix;
  assign item_ready = !read_valid || load_length;

  // item tags beside the read data
  logic       read_aligned;
  logic [2:0] read_shift;
  logic       read_pass;
  logic [2:0] read_offset;
  logic [3:0] read_first_count;
  logic       read_first_last;
  logic       read_first_huffman;
  logic       read_second_valid;
  logic [3:0] read_second_count;
  logic       read_second_last;
  logic       read_second_huffman;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else if (item_ready)
      read_valid <= item_valid;
  end

  // row read before an aligned item
  logic [63:0] previous_data;

  always_ff @(posedge clk) begin
    if (item_ready && item_valid && item_aligned)
      previous_data <= read_data;
  end

  always_ff @(posedge clk) begin
    if (item_ready && item_valid) begin
      read_aligned <= item_aligned;
      read_shift <= item_shift;
      read_pass <= item_pass;
      read_offset <= item_offset;
      read_first_count <= item_first_count;
      read_first_last <= item_first_last;
      read_first_huffman <= item_first_huffman;
      read_second_valid <= item_second_valid;
      read_second_count <= item_second_count;
      read_second_last <= item_second_last;
      read_second_huffman <= item_second_huffman;
    end
  end

  // lane bytes and code lengths
  function automatic logic [7:0] aligned_byte(input logic [63:0] previous, input logic [63:0] current,
                                              input logic [3:0] index);
    return index[3] ? current[8 * index[2:0] +: 8] : previous[8 * index[2:0] +: 8];
  endfunction

  logic [LANES-1:0]       lane_first;
  logic [LANES-1:0]       lane_second;
  logic [LANES-1:0][7:0]  lane_byte;
  logic [LANES-1:0][4:0]  lane_length;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [3:0] position;
      logic [3:0] first_end;
      logic [3:0] second_end;
      logic       huffman;
      position = read_pass ? 4'(LANES + lane) : 4'(lane);
      first_end = {1'b0, read_offset} + read_first_count;
      second_end = first_end + read_second_count;
      lane_first[lane] = position >= {1'b0, read_offset} && position < first_end;
      lane_second[lane] = read_second_valid && position >= first_end && position < second_end;
      if (read_aligned)
        lane_byte[lane] = aligned_byte(previous_data, read_data, 4'(read_shift) + 4'(lane));
      else
        lane_byte[lane] = position < 4'd8 ? read_data[8 * position[2:0] +: 8] : 8'd0;
      huffman = lane_first[lane] ? read_first_huffman : read_second_huffman;
      lane_length[lane] = huffman ? huffman_length(lane_byte[lane]) : 5'd8;
    end
  end

  logic [LANES-1:0]       length_first;
  logic [LANES-1:0]       length_second;
  logic [LANES-1:0][7:0]  length_byte;
  logic [LANES-1:0][4:0]  length_code;
  logic                   length_first_last;
  logic                   length_first_huffman;
  logic                   length_second_valid;
  logic                   length_second_last;
  logic                   length_second_huffman;

  always_ff @(posedge clk) begin
    if (!rst_n)
      length_valid <= 1'b0;
    else if (load_length)
      length_valid <= read_valid;
  end

  always_ff @(posedge clk) begin
    if (load_length && read_valid) begin
      length_first <= lane_first;
      length_second <= lane_second;
      length_first_last <= read_first_last;
      length_first_huffman <= read_first_huffman;
      length_second_valid <= read_second_valid;
      length_second_last <= read_second_last;
      length_second_huffman <= read_second_huffman;
    end
  end

  // lane group clocks
  logic [GROUPS-1:0] length_clock;
  logic [GROUPS-1:0] prefix_clock;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int FIRST = 4 * group;
    localparam int WIDTH = (LANES - FIRST) < 4 ? (LANES - FIRST) : 4;

    hce_clock_gate u_length_gate (
      .clk         (clk),
      .enable      (load_length && read_valid && |(lane_first[FIRST +: WIDTH] | lane_second[FIRST +: WIDTH])),
      .test_enable (scan_en),
      .gated_clk   (length_clock[group])
    );

    hce_clock_gate u_prefix_gate (
      .clk         (clk),
      .enable      (load_prefix && length_valid && |(length_first[FIRST +: WIDTH] | length_second[FIRST +: WIDTH])),
      .test_enable (scan_en),
      .gated_clk   (prefix_clock[group])
    );

    for (genvar lane = FIRST; lane < FIRST + WIDTH; lane++) begin : g_lane
      logic [7:0] byte_register;
      logic [4:0] code_register;

      always_ff @(posedge length_clock[group]) begin
        byte_register <= lane_byte[lane];
        code_register <= lane_length[lane];
      end

      assign length_byte[lane] = byte_register;
      assign length_code[lane] = code_register;
    end
  end

  // prefix sums of the code lengths
  logic [7:0] first_sum [4][8];
  logic [7:0] second_sum [4][8];

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      first_sum[0][lane] = lane < LANES && length_first[lane % LANES] ? 8'(length_code[lane % LANES]) : 8'd0;
      second_sum[0][lane] = lane < LANES && length_second[lane % LANES] ? 8'(length_code[lane % LANES]) : 8'd0;
    end
    for (int level = 0; level < 3; level++) begin
      for (int lane = 0; lane < 8; lane++) begin
        first_sum[level + 1][lane] = first_sum[level][lane];
        second_sum[level + 1][lane] = second_sum[level][lane];
        if (lane >= (1 << level)) begin
          first_sum[level + 1][lane] = first_sum[level][lane] + first_sum[level][lane - (1 << level)];
          second_sum[level + 1][lane] = second_sum[level][lane] + second_sum[level][lane - (1 << level)];
        end
      end
    end
  end

  logic [LANES-1:0][7:0] lane_offset;
  logic [7:0]            first_length;
  logic [7:0]            second_length;
  logic [8:0]            first_words;
  logic [8:0]            second_words;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane == 0)
        lane_offset[lane] = 8'd0;
      else if (length_first[lane])
        lane_offset[lane] = first_sum[3][lane - 1];
      else
        lane_offset[lane] = second_sum[3][lane - 1];
    end
    first_length = first_sum[3][LANES - 1];
    second_length = second_sum[3][LANES - 1];
    first_words = (9'(first_length) + 9'd126) >> 6;
    second_words = length_second_valid ? (9'(second_length) + 9'd63) >> 6 : 9'd0;
  end

  // prefix stage
  always_ff @(posedge clk) begin
    if (!rst_n)
      prefix_valid <= 1'b0;
    else if (load_prefix)
      prefix_valid <= length_valid;
  end

  always_ff @(posedge clk) begin
    if (load_prefix && length_valid) begin
      group_first <= length_first;
      group_second <= length_second;
      group_first_length <= first_length;
      group_second_length <= second_length;
      group_need <= 3'(first_words + second_words);
      group_first_last <= length_first_last;
      group_first_huffman <= length_first_huffman;
      group_second_valid <= length_second_valid;
      group_second_last <= length_second_last;
      group_second_huffman <= length_second_huffman;
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_prefix_group
    localparam int FIRST = 4 * group;
    localparam int WIDTH = (LANES - FIRST) < 4 ? (LANES - FIRST) : 4;

    for (genvar lane = FIRST; lane < FIRST + WIDTH; lane++) begin : g_lane
      logic [7:0] byte_register;
      logic [7:0] offset_register;
      logic [4:0] length_register;

      always_ff @(posedge prefix_clock[group]) begin
        byte_register <= length_byte[lane];
        offset_register <= lane_offset[lane];
        length_register <= length_code[lane];
      end

      assign group_byte[lane] = byte_register;
      assign group_offset[lane] = offset_register;
      assign group_length[lane] = length_register;
    end
  end

  assign group_valid = prefix_valid;

endmodule
