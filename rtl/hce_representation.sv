module hce_representation
  import hce_pkg::*;
  import hce_representation_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        decision_valid,
  input  decision_t   decision,
  output logic        decision_ready,

  output logic        string_valid,
  output logic [9:0]  string_start,
  output logic [11:0] string_length,
  output logic        string_huffman,
  output logic        string_emit,
  output logic        string_release_valid,
  output logic [7:0]  string_release_pointer,
  input  logic        string_ready,
  output logic        string_pending,

  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic [3:0]  word_bytes,
  input  logic        word_last,
  output logic        word_ready,

  output logic        m_sec_tvalid,
  input  logic        m_sec_tready,
  output logic [63:0] m_sec_tdata,
  output logic [7:0]  m_sec_tkeep,
  output logic        m_sec_tlast,
  output logic [1:0]  m_sec_tid,
  output logic [16:0] m_sec_tuser,

  output logic        m_enc_tvalid,
  input  logic        m_enc_tready,
  output logic [31:0] m_enc_tdata,
  output logic [3:0]  m_enc_tkeep,
  output logic        m_enc_tlast,
  output logic [1:0]  m_enc_tid
);

  logic        route_push;
  logic        route_enc;
  logic        route_ready;
  logic        sec_push;
  chunk_t      sec_chunk;
  logic        sec_words;
  logic        sec_middle_valid;
  integer_code_t sec_middle;
  logic        sec_middle_words;
  logic        sec_end;
  logic        sec_last;
  logic [16:0] sec_user;
  logic [1:0]  sec_tid;
  logic        sec_ready;
  logic        enc_push;
  chunk_t      enc_chunk;
  logic        enc_words;
  logic        enc_middle_valid;
  integer_code_t enc_middle;
  logic        enc_middle_words;
  logic [1:0]  enc_tid;
  logic        enc_ready;

  hce_representation_front u_front (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .decision_valid         (decision_valid),
    .decision               (decision),
    .decision_ready         (decision_ready),
    .string_valid           (string_valid),
    .string_start           (string_start),
    .string_length          (string_length),
    .string_huffman         (string_huffman),
    .string_emit            (string_emit),
    .string_release_valid   (string_release_valid),
    .string_release_pointer (string_release_pointer),
    .string_ready           (string_ready),
    .string_pending         (string_pending),
    .route_push             (route_push),
    .route_enc              (route_enc),
    .route_ready            (route_ready),
    .sec_push               (sec_push),
    .sec_chunk              (sec_chunk),
    .sec_words              (sec_words),
    .sec_middle_valid       (sec_middle_valid),
    .sec_middle             (sec_middle),
    .sec_middle_words       (sec_middle_words),
    .sec_end                (sec_end),
    .sec_last               (sec_last),
    .sec_user               (sec_user),
    .sec_tid                (sec_tid),
    .sec_ready              (sec_ready),
    .enc_push               (enc_push),
    .enc_chunk              (enc_chunk),
    .enc_words              (enc_words),
    .enc_middle_valid       (enc_middle_valid),
    .enc_middle             (enc_middle),
    .enc_middle_words       (enc_middle_words),
    .enc_tid                (enc_tid),
    .enc_ready              (enc_ready)
  );

  // string routes, one entry for each string that gives words
  logic route_valid;
  logic route_to_enc;

  hce_representation_fifo #(
    .WIDTH (1),
    .DEPTH (16)
  ) u_route_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (route_push),
    .push_data  (route_enc),
    .push_ready (route_ready),
    .pop        ({1'b0, word_valid && word_ready && word_last}),
    .pop_valid  (route_valid),
    .pop_data   (route_to_enc),
    .second_valid (),
    .second_data  ()
  );

  // words go to both streams for a QPACK insert, and wait for both queues
  logic        sec_word_room;
  logic        enc_word_room;
  logic        sec_word_valid;
  logic [68:0] sec_word;
  logic        sec_second_valid;
  logic [68:0] sec_second;
  logic [1:0]  sec_word_pop;
  logic        enc_word_valid;
  logic [68:0] enc_word;
  logic        enc_second_valid;
  logic [68:0] enc_second;
  logic [1:0]  enc_word_pop;

  assign word_ready = route_valid && sec_word_room && (enc_word_room || !route_to_enc);

  hce_representation_fifo #(
    .WIDTH  (69),
    .DEPTH  (2),
    .BYPASS (1'b1)
  ) u_sec_word_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (word_valid && word_ready),
    .push_data  ({word_last, word_bytes, word_data}),
    .push_ready (sec_word_room),
    .pop        (sec_word_pop),
    .pop_valid  (sec_word_valid),
    .pop_data   (sec_word),
    .second_valid (sec_second_valid),
    .second_data  (sec_second)
  );

  hce_representation_fifo #(
    .WIDTH  (69),
    .DEPTH  (2),
    .BYPASS (1'b1)
  ) u_enc_word_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (word_valid && word_ready && route_to_enc),
    .push_data  ({word_last, word_bytes, word_data}),
    .push_ready (enc_word_room),
    .pop        (enc_word_pop),
    .pop_valid  (enc_word_valid),
    .pop_data   (enc_word),
    .second_valid (enc_second_valid),
    .second_data  (enc_second)
  );

  // field section stream
  section_piece_t sec_piece_in;
  section_piece_t sec_piece;
  logic           sec_piece_valid;
  logic           sec_piece_pop;

  always_comb begin
    sec_piece_in.bytes = sec_chunk.bytes;
    sec_piece_in.count = sec_chunk.count;
    sec_piece_in.words = sec_words;
    sec_piece_in.middle_valid = sec_middle_valid;
    sec_piece_in.middle_bytes = sec_middle.bytes[23:0];
    sec_piece_in.middle_count = sec_middle.count[1:0];
    sec_piece_in.middle_words = sec_middle_words;
    sec_piece_in.field_end = sec_end;
    sec_piece_in.last = sec_last;
    sec_piece_in.user = sec_user;
    sec_piece_in.tid = sec_tid;
  end

  hce_representation_fifo #(
    .WIDTH (SECTION_PIECE_BITS),
    .DEPTH (4)
  ) u_sec_piece_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (sec_push),
    .push_data  (sec_piece_in),
    .push_ready (sec_ready),
    .pop        ({1'b0, sec_piece_pop}),
    .pop_valid  (sec_piece_valid),
    .pop_data   (sec_piece),
    .second_valid (),
    .second_data  ()
  );

  hce_representation_stream #(
    .BEAT      (8),
    .CHUNK     (8),
    .STORE     (24),
    .USER_BITS (17)
  ) u_sec_stream (
    .clk                (clk),
    .rst_n              (rst_n),
    .piece_valid        (sec_piece_valid),
    .piece_bytes        (sec_piece.bytes),
    .piece_count        (sec_piece.count),
    .piece_words        (sec_piece.words),
    .piece_middle_valid (sec_piece.middle_valid),
    .piece_middle_bytes (sec_piece.middle_bytes),
    .piece_middle_count (sec_piece.middle_count),
    .piece_middle_words (sec_piece.middle_words),
    .piece_end          (sec_piece.field_end),
    .piece_last         (sec_piece.last),
    .piece_user         (sec_piece.user),
    .piece_tid          (sec_piece.tid),
    .piece_pop          (sec_piece_pop),
    .word_valid         (sec_word_valid),
    .word_data          (sec_word[63:0]),
    .word_bytes         (sec_word[67:64]),
    .word_last          (sec_word[68]),
    .second_valid       (sec_second_valid),
    .second_data        (sec_second[63:0]),
    .second_bytes       (sec_second[67:64]),
    .second_last        (sec_second[68]),
    .word_pop           (sec_word_pop),
    .m_tvalid           (m_sec_tvalid),
    .m_tready           (m_sec_tready),
    .m_tdata            (m_sec_tdata),
    .m_tkeep            (m_sec_tkeep),
    .m_tlast            (m_sec_tlast),
    .m_tuser            (m_sec_tuser),
    .m_tid              (m_sec_tid)
  );

  // encoder stream, one packet per instruction
  encoder_piece_t enc_piece_in;
  encoder_piece_t enc_piece;
  logic           enc_piece_valid;
  logic           enc_piece_pop;
  logic           enc_user;

  always_comb begin
    enc_piece_in.bytes = enc_chunk.bytes[47:0];
    enc_piece_in.count = enc_chunk.count;
    enc_piece_in.words = enc_words;
    enc_piece_in.middle_valid = enc_middle_valid;
    enc_piece_in.middle_bytes = enc_middle.bytes[23:0];
    enc_piece_in.middle_count = enc_middle.count[1:0];
    enc_piece_in.middle_words = enc_middle_words;
    enc_piece_in.tid = enc_tid;
  end

  hce_representation_fifo #(
    .WIDTH (ENCODER_PIECE_BITS),
    .DEPTH (2)
  ) u_enc_piece_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (enc_push),
    .push_data  (enc_piece_in),
    .push_ready (enc_ready),
    .pop        ({1'b0, enc_piece_pop}),
    .pop_valid  (enc_piece_valid),
    .pop_data   (enc_piece),
    .second_valid (),
    .second_data  ()
  );

  hce_representation_stream #(
    .BEAT      (4),
    .CHUNK     (6),
    .STORE     (16),
    .JOIN      (1'b0),
    .USER_BITS (1)
  ) u_enc_stream (
    .clk                (clk),
    .rst_n              (rst_n),
    .piece_valid        (enc_piece_valid),
    .piece_bytes        (enc_piece.bytes),
    .piece_count        (enc_piece.count),
    .piece_words        (enc_piece.words),
    .piece_middle_valid (enc_piece.middle_valid),
    .piece_middle_bytes (enc_piece.middle_bytes),
    .piece_middle_count (enc_piece.middle_count),
    .piece_middle_words (enc_piece.middle_words),
    .piece_end          (1'b1),
    .piece_last         (1'b1),
    .piece_user         (1'b0),
    .piece_tid          (enc_piece.tid),
    .piece_pop          (enc_piece_pop),
    .word_valid         (enc_word_valid),
    .word_data          (enc_word[63:0]),
    .word_bytes         (enc_word[67:64]),
    .word_last          (enc_word[68]),
    .second_valid       (enc_second_valid),
    .second_data        (enc_second[63:0]),
    .second_bytes       (enc_second[67:64]),
    .second_last        (enc_second[68]),
    .word_pop           (enc_word_pop),
    .m_tvalid           (m_enc_tvalid),
    .m_tready           (m_enc_tready),
    .m_tdata            (m_enc_tdata),
    .m_tkeep            (m_enc_tkeep),
    .m_tlast            (m_enc_tlast),
    .m_tuser            (enc_user),
    .m_tid              (m_enc_tid)
  );

endmodule
