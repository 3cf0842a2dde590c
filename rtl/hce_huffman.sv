module hce_huffman #(
  parameter int LANES = hce_pkg::HUFFMAN_LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        staging_write_enable,
  input  logic [6:0]  staging_write_row,
  input  logic [63:0] staging_write_data,
  input  logic [7:0]  staging_write_pointer,
  output logic [7:0]  staging_read_pointer,

  input  logic        value_hint_valid,
  input  logic [6:0]  value_hint_row,

  input  logic        string_valid,
  input  logic [9:0]  string_start,
  input  logic [11:0] string_length,
  input  logic        string_huffman,
  input  logic        string_emit,
  input  logic        string_pending,
  input  logic        string_release_valid,
  input  logic [7:0]  string_release_pointer,
  output logic        string_ready,

  output logic        word_valid,
  output logic [63:0] word_data,
  output logic [3:0]  word_bytes,
  output logic        word_last,
  input  logic        word_ready
);

  logic        read_enable;
  logic        read_clock_open;
  logic [6:0]  read_address;
  logic [63:0] read_data;
  logic        read_clk;
  logic        write_clk;

  // The staging memory's clocks run only in cycles in which it may be read or written: the write
  // clock on ingest's registered write enable itself, the read clock on the reader's flops.
  hce_clock_gate u_literal_read_gate (
    .clk         (clk),
    .enable      (read_clock_open),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  hce_clock_gate u_literal_write_gate (
    .clk         (clk),
    .enable      (staging_write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  hce_ram_128x64_2p u_literal_ram (
    .read_clk      (read_clk),
    .write_clk     (write_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (staging_write_enable),
    .write_address (staging_write_row),
    .write_data    (staging_write_data)
  );

  logic       item_ready;
  logic       item_valid;
  logic       item_aligned;
  logic [2:0] item_shift;
  logic       item_pass;
  logic [2:0] item_offset;
  logic [3:0] item_first_count;
  logic       item_first_last;
  logic       item_first_huffman;
  logic       item_second_valid;
  logic [3:0] item_second_count;
  logic       item_second_last;
  logic       item_second_huffman;

  hce_huffman_reader #(
    .LANES (LANES)
  ) u_reader (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .string_valid           (string_valid),
    .string_start           (string_start),
    .string_length          (string_length),
    .string_huffman         (string_huffman),
    .string_emit            (string_emit),
    .string_release_valid   (string_release_valid),
    .string_release_pointer (string_release_pointer),
    .string_ready           (string_ready),
    .string_pending         (string_pending),
    .staging_write_pointer  (staging_write_pointer),
    .staging_read_pointer   (staging_read_pointer),
    .hint_valid             (value_hint_valid),
    .hint_row               (value_hint_row),
    .item_ready             (item_ready),
    .read_enable            (read_enable),
    .read_clock_open        (read_clock_open),
    .read_address           (read_address),
    .item_valid             (item_valid),
    .item_aligned           (item_aligned),
    .item_shift             (item_shift),
    .item_pass              (item_pass),
    .item_offset            (item_offset),
    .item_first_count       (item_first_count),
    .item_first_last        (item_first_last),
    .item_first_huffman     (item_first_huffman),
    .item_second_valid      (item_second_valid),
    .item_second_count      (item_second_count),
    .item_second_last       (item_second_last),
    .item_second_huffman    (item_second_huffman)
  );

  logic                  group_ready;
  logic                  group_valid;
  logic [LANES-1:0][7:0] group_byte;
  logic [LANES-1:0][7:0] group_offset;
  logic [LANES-1:0][4:0] group_length;
  logic [LANES-1:0]      group_first;
  logic [LANES-1:0]      group_second;
  logic [7:0]            group_first_length;
  logic [7:0]            group_second_length;
  logic [2:0]            group_need;
  logic                  group_first_last;
  logic                  group_first_huffman;
  logic                  group_second_valid;
  logic                  group_second_last;
  logic                  group_second_huffman;

  hce_huffman_lanes #(
    .LANES (LANES)
  ) u_lanes (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .item_ready           (item_ready),
    .item_valid           (item_valid),
    .item_aligned         (item_aligned),
    .item_shift           (item_shift),
    .item_pass            (item_pass),
    .item_offset          (item_offset),
    .item_first_count     (item_first_count),
    .item_first_last      (item_first_last),
    .item_first_huffman   (item_first_huffman),
    .item_second_valid    (item_second_valid),
    .item_second_count    (item_second_count),
    .item_second_last     (item_second_last),
    .item_second_huffman  (item_second_huffman),
    .read_data            (read_data),
    .group_ready          (group_ready),
    .group_valid          (group_valid),
    .group_byte           (group_byte),
    .group_offset         (group_offset),
    .group_length         (group_length),
    .group_first          (group_first),
    .group_second         (group_second),
    .group_first_length   (group_first_length),
    .group_second_length  (group_second_length),
    .group_need           (group_need),
    .group_first_last     (group_first_last),
    .group_first_huffman  (group_first_huffman),
    .group_second_valid   (group_second_valid),
    .group_second_last    (group_second_last),
    .group_second_huffman (group_second_huffman)
  );

  hce_huffman_packer #(
    .LANES (LANES)
  ) u_packer (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .group_ready          (group_ready),
    .group_valid          (group_valid),
    .group_byte           (group_byte),
    .group_offset         (group_offset),
    .group_length         (group_length),
    .group_first          (group_first),
    .group_second         (group_second),
    .group_first_length   (group_first_length),
    .group_second_length  (group_second_length),
    .group_need           (group_need),
    .group_first_last     (group_first_last),
    .group_first_huffman  (group_first_huffman),
    .group_second_valid   (group_second_valid),
    .group_second_last    (group_second_last),
    .group_second_huffman (group_second_huffman),
    .word_valid           (word_valid),
    .word_data            (word_data),
    .word_bytes           (word_bytes),
    .word_last            (word_last),
    .word_ready           (word_ready)
  );

endmodule
