package hce_representation_pkg;

  typedef struct packed {
    logic [2:0]  count;
    logic [31:0] bytes;
  } integer_code_t;

  typedef struct packed {
    logic [3:0]  count;
    logic [63:0] bytes;
  } chunk_t;

  typedef struct packed {
    logic [63:0] bytes;
    logic [3:0]  count;
    logic        words;
    logic        middle_valid;
    logic [23:0] middle_bytes;
    logic [1:0]  middle_count;
    logic        middle_words;
    logic        field_end;
    logic        last;
    logic [16:0] user;
    logic [1:0]  tid;
  } section_piece_t;

  localparam int SECTION_PIECE_BITS = 118;

  typedef struct packed {
    logic [47:0] bytes;
    logic [3:0]  count;
    logic        words;
    logic        middle_valid;
    logic [23:0] middle_bytes;
    logic [1:0]  middle_count;
    logic        middle_words;
    logic [1:0]  tid;
  } encoder_piece_t;

  localparam int ENCODER_PIECE_BITS = 83;

  // prefix integer of RFC 7541, section 5.1, first byte in bits 7:0
  function automatic integer_code_t prefix_integer(input logic [15:0] value, input int prefix_bits,
                                                   input logic [7:0] pattern);
    integer_code_t code;
    logic [15:0]   limit;
    logic [15:0]   rest;
    limit = 16'((1 << prefix_bits) - 1);
    rest = value - limit;
    code.bytes = '0;
    if (value < limit) begin
      code.bytes[7:0] = pattern | value[7:0];
      code.count = 3'd1;
    end else begin
      code.bytes[7:0] = pattern | limit[7:0];
      code.bytes[15:8] = {rest > 16'd127, rest[6:0]};
      code.bytes[23:16] = {rest > 16'h3fff, rest[13:7]};
      code.bytes[31:24] = {6'd0, rest[15:14]};
      if (rest > 16'h3fff)
        code.count = 3'd4;
      else if (rest > 16'd127)
        code.count = 3'd3;
      else
        code.count = 3'd2;
    end
    return code;
  endfunction

  function automatic chunk_t chunk_of(input integer_code_t code);
    chunk_t chunk;
    chunk.bytes = {32'd0, code.bytes};
    chunk.count = {1'b0, code.count};
    return chunk;
  endfunction

  function automatic chunk_t chunk_append(input chunk_t chunk, input integer_code_t code);
    chunk_t joined;
    joined.bytes = chunk.bytes | (64'(code.bytes) << (8 * chunk.count[2:0]));
    joined.count = chunk.count + {1'b0, code.count};
    return joined;
  endfunction

endpackage
