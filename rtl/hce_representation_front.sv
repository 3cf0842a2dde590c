module hce_representation_front
  import hce_pkg::*;
  import hce_representation_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             decision_valid,
  input  decision_t        decision,
  output logic             decision_ready,

  output logic             string_valid,
  output logic [9:0]       string_start,
  output logic [11:0]      string_length,
  output logic             string_huffman,
  output logic             string_emit,
  output logic             string_release_valid,
  output logic [7:0]       string_release_pointer,
  input  logic             string_ready,
  output logic             string_pending,

  output logic             route_push,
  output logic             route_enc,
  input  logic             route_ready,

  output logic             sec_push,
  output chunk_t           sec_chunk,
  output logic             sec_words,
  output logic             sec_middle_valid,
  output integer_code_t    sec_middle,
  output logic             sec_middle_words,
  output logic             sec_end,
  output logic             sec_last,
  output logic [16:0]      sec_user,
  output logic [1:0]       sec_tid,
  input  logic             sec_ready,

  output logic             enc_push,
  output chunk_t           enc_chunk,
  output logic             enc_words,
  output logic             enc_middle_valid,
  output integer_code_t    enc_middle,
  output logic             enc_middle_words,
  output logic [1:0]       enc_tid,
  input  logic             enc_ready
);

  decision_t  held;
  logic       held_valid;
  logic       command_step;
  logic       commands_done;
  logic [2:0] sec_pending;
  logic [1:0] enc_pending;
  logic       prefix_waiting;
  logic       prefix_arrives;

  // field form
  logic        literal;
  logic        name_literal;
  logic        static_reference;
  logic        name_huffman;
  logic        value_huffman;
  logic [11:0] name_coded;
  logic [11:0] value_coded;
  logic        name_words;
  logic        value_words;

  assign literal = held.kind == KIND_LITERAL;
  assign name_literal = literal && held.name_reference == NAME_LITERAL;
  assign static_reference = held.name_reference == NAME_STATIC;
  assign name_huffman = !held.oversized && held.name_huffman_bytes < {2'd0, held.name_length};
  assign value_huffman = !held.oversized && held.value_huffman_bytes < {2'd0, held.value_length};
  assign name_coded = name_huffman ? held.name_huffman_bytes[11:0] : held.name_length;
  assign value_coded = value_huffman ? held.value_huffman_bytes[11:0] : held.value_length;
  assign name_words = name_coded != 12'd0;
  assign value_words = value_coded != 12'd0;

  // string commands, formed as the decision is taken
  typedef struct packed {
    logic [9:0]  start;
    logic [11:0] length;
    logic        huffman;
    logic        emit;
    logic        release_valid;
  } command_t;

  logic        incoming_literal;
  logic        incoming_name_literal;
  logic        incoming_name_huffman;
  logic        incoming_value_huffman;
  logic [12:0] incoming_length;
  logic [6:0]  incoming_rows;
  command_t    incoming_first;
  command_t    incoming_second;
  command_t    first_command;
  command_t    second_command;
  logic        two_commands;
  logic [6:0]  release_row;
  logic        route_to_enc;

  always_comb begin
    incoming_literal = decision.kind == KIND_LITERAL;
    incoming_name_literal = incoming_literal && decision.name_reference == NAME_LITERAL;
    incoming_name_huffman = !decision.oversized && decision.name_huffman_bytes < {2'd0, decision.name_length};
    incoming_value_huffman = !decision.oversized && decision.value_huffman_bytes < {2'd0, decision.value_length};
    incoming_length = 13'(decision.name_length) + 13'(decision.value_length);
    incoming_rows = incoming_length == 13'd0 ? 7'd1 : 7'((incoming_length + 13'd7) >> 3);

    incoming_second.start = decision.staging_start + (incoming_literal ? decision.name_length[9:0] : 10'd0);
    incoming_second.length = incoming_literal ? decision.value_length : 12'd0;
    incoming_second.huffman = incoming_literal && incoming_value_huffman;
    incoming_second.emit = incoming_literal;
    incoming_second.release_valid = 1'b1;

    incoming_first = incoming_second;
    if (incoming_name_literal) begin
      incoming_first.start = decision.staging_start;
      incoming_first.length = decision.name_length;
      incoming_first.huffman = incoming_name_huffman;
      incoming_first.release_valid = 1'b0;
    end
  end

  logic [6:0]  incoming_release_row;
  logic        incoming_route_to_enc;

  assign incoming_release_row = decision.staging_start[9:3] + incoming_rows;
  assign incoming_route_to_enc = decision.qpack && decision.insert;

  always_ff @(posedge clk) begin
    if (decision_valid && decision_ready) begin
      first_command <= incoming_first;
      second_command <= incoming_second;
      two_commands <= incoming_name_literal;
      release_row <= incoming_release_row;
      route_to_enc <= incoming_route_to_enc;
    end
  end

  // first command straight from the decision
  // The bypass is keyed on held_valid, not on decision_ready, which depends on the command being
  // taken.
  logic       bypass;
  logic       last_command;
  command_t   command;
  logic [6:0] command_release_row;

  assign bypass = !held_valid && decision_valid;
  assign last_command = bypass ? !incoming_name_literal : command_step || !two_commands;
  assign command = bypass ? incoming_first : command_step ? second_command : first_command;
  assign command_release_row = bypass ? incoming_release_row : release_row;
  assign string_valid = (bypass || held_valid && !commands_done) && route_ready;
  // flops alone, for the staging memory's read clock gate
  assign string_pending = decision_valid || held_valid;
  assign string_start = command.start;
  assign string_length = command.length;
  assign string_huffman = command.huffman;
  assign string_emit = command.emit;
  assign string_release_valid = command.release_valid;
  assign string_release_pointer = {1'b0, command_release_row};

  logic command_taken;

  assign command_taken = string_valid && string_ready;
  assign route_push = command_taken && command.emit && command.length != 12'd0;
  assign route_enc = bypass ? incoming_route_to_enc : route_to_enc;

  // prefix integers
  integer_code_t name_string;
  integer_code_t value_string;
  integer_code_t update_first;
  integer_code_t update_second;
  integer_code_t hpack_indexed;
  integer_code_t hpack_incremental;
  integer_code_t hpack_plain;
  integer_code_t qpack_indexed;
  integer_code_t qpack_reference;
  integer_code_t qpack_name;
  integer_code_t qpack_insert_count;
  integer_code_t qpack_delta_base;
  integer_code_t encoder_capacity;
  integer_code_t encoder_reference;
  integer_code_t encoder_name;
  logic [15:0]   name_index;
  logic [15:0]   encoder_index;

  assign name_index = name_literal ? 16'd0 : 16'(held.index);
  assign encoder_index = static_reference ? 16'(held.index) : 16'(held.encoder_index);

  always_comb begin
    name_string = prefix_integer(16'(name_coded), 7, {name_huffman, 7'd0});
    value_string = prefix_integer(16'(value_coded), 7, {value_huffman, 7'd0});
    update_first = prefix_integer(16'(held.size_update_first), 5, 8'h20);
    update_second = prefix_integer(16'(held.size_update_second), 5, 8'h20);
    hpack_indexed = prefix_integer(16'(held.index), 7, 8'h80);
    hpack_incremental = prefix_integer(name_index, 6, 8'h40);
    hpack_plain = prefix_integer(name_index, 4, held.never_indexed ? 8'h10 : 8'h00);
    qpack_indexed = prefix_integer(16'(held.index), 6, held.kind == KIND_INDEXED_STATIC ? 8'hc0 : 8'h80);
    qpack_reference = prefix_integer(16'(held.index), 4, {2'b01, held.never_indexed, static_reference, 4'd0});
    qpack_name = prefix_integer(16'(name_coded), 3, {3'b001, held.never_indexed, name_huffman, 3'd0});
    qpack_insert_count = prefix_integer(held.encoded_insert_count, 8, 8'h00);
    qpack_delta_base = prefix_integer(held.delta_base, 7, 8'h00);
    encoder_capacity = prefix_integer(16'(held.capacity), 5, 8'h20);
    encoder_reference = prefix_integer(encoder_index, 6, {1'b1, static_reference, 6'd0});
    encoder_name = prefix_integer(16'(name_coded), 5, {2'b01, name_huffman, 5'd0});
  end

  // field section pieces: size updates, field, section prefix
  logic [2:0] sec_present;
  logic [1:0] enc_present;
  logic [2:0] sec_select;
  logic [1:0] enc_select;

  always_comb begin
    sec_present[0] = !decision.qpack && decision.section_start && decision.size_update_count != 2'd0;
    sec_present[1] = 1'b1;
    sec_present[2] = decision.qpack && decision.section_end;
    enc_present[0] = decision.qpack && decision.set_capacity;
    enc_present[1] = decision.qpack && decision.insert;
  end

  assign sec_select = sec_pending & ~(sec_pending - 3'd1);
  assign enc_select = enc_pending & ~(enc_pending - 2'd1);

  // the value header of a literal name rides with the field's piece
  assign sec_middle_valid = sec_select[1] && name_literal;
  assign sec_middle = value_string;
  assign sec_middle_words = value_words;

  always_comb begin
    sec_words = 1'b0;
    sec_end = 1'b1;
    sec_last = !held.qpack && held.section_end;
    sec_user = 17'd0;
    if (sec_select[0]) begin
      sec_chunk = chunk_of(update_first);
      if (held.size_update_count == 2'd2)
        sec_chunk = chunk_append(sec_chunk, update_second);
      sec_end = 1'b0;
      sec_last = 1'b0;
    end else if (sec_select[1]) begin
      sec_words = literal && (name_literal ? name_words : value_words);
      if (held.qpack) begin
        if (!literal)
          sec_chunk = chunk_of(qpack_indexed);
        else if (name_literal)
          sec_chunk = chunk_of(qpack_name);
        else
          sec_chunk = chunk_append(chunk_of(qpack_reference), value_string);
      end else begin
        if (!literal)
          sec_chunk = chunk_of(hpack_indexed);
        else
          sec_chunk = chunk_append(chunk_of(held.insert ? hpack_incremental : hpack_plain),
                                   name_literal ? name_string : value_string);
      end
    end else begin
      sec_chunk = chunk_append(chunk_of(qpack_insert_count), qpack_delta_base);
      sec_last = 1'b1;
      sec_user = {held.lowest_reference, 1'b1};
    end
  end

  // a section prefix taken after its field waits for the prefix fields
  assign prefix_arrives = prefix_waiting && decision.prefix_valid;

  assign sec_tid = held.context_id;
  assign sec_push = held_valid && sec_pending != 3'd0 && !(prefix_waiting && sec_pending == 3'b100) && sec_ready;

  // encoder stream pieces: capacity, insert
  assign enc_middle_valid = enc_select[1] && name_literal;
  assign enc_middle = value_string;
  assign enc_middle_words = value_words;

  always_comb begin
    if (enc_select[0]) begin
      enc_chunk = chunk_of(encoder_capacity);
      enc_words = 1'b0;
    end else begin
      enc_words = name_literal ? name_words : value_words;
      if (name_literal)
        enc_chunk = chunk_of(encoder_name);
      else
        enc_chunk = chunk_append(chunk_of(encoder_reference), value_string);
    end
  end

  assign enc_tid = held.context_id;
  assign enc_push = held_valid && enc_pending != 2'd0 && enc_ready;

  // decision hand-over
  logic commands_finish;
  logic sec_finish;
  logic enc_finish;

  assign commands_finish = commands_done || (command_taken && last_command);
  assign sec_finish = sec_pending == 3'd0 || (sec_push && sec_pending == sec_select);
  assign enc_finish = enc_pending == 2'd0 || (enc_push && enc_pending == enc_select);
  assign decision_ready = !held_valid || (commands_finish && sec_finish && enc_finish);

  always_ff @(posedge clk) begin
    if (decision_valid && decision_ready) begin
      held <= decision;
    end else if (prefix_arrives) begin
      held.encoded_insert_count <= decision.encoded_insert_count;
      held.delta_base <= decision.delta_base;
      held.lowest_reference <= decision.lowest_reference;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      command_step <= 1'b0;
      commands_done <= 1'b0;
      sec_pending <= 3'd0;
      enc_pending <= 2'd0;
      prefix_waiting <= 1'b0;
    end else if (decision_ready) begin
      held_valid <= decision_valid;
      command_step <= bypass && command_taken;
      commands_done <= bypass && command_taken && last_command;
      sec_pending <= decision_valid ? sec_present : 3'd0;
      enc_pending <= decision_valid ? enc_present : 2'd0;
      prefix_waiting <= decision_valid && sec_present[2] && !decision.prefix_valid;
    end else begin
      if (prefix_arrives)
        prefix_waiting <= 1'b0;
      if (command_taken) begin
        command_step <= 1'b1;
        commands_done <= last_command;
      end
      if (sec_push)
        sec_pending <= sec_pending & ~sec_select;
      if (enc_push)
        enc_pending <= enc_pending & ~enc_select;
    end
  end

endmodule
