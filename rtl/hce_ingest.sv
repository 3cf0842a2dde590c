module hce_ingest
  import hce_pkg::*;
  import hce_huffman_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         s_field_tvalid,
  output logic         s_field_tready,
  input  logic [63:0]  s_field_tdata,
  input  logic [7:0]   s_field_tkeep,
  input  logic         s_field_tlast,
  input  logic [1:0]   s_field_tid,
  input  logic [63:0]  s_field_tuser,

  input  logic         sweep_done,

  output logic         field_valid,
  output field_t       field,
  input  logic         field_ready,

  input  logic [1:0]   static_buffer_select,
  output logic [511:0] static_buffer_bytes,
  input  logic [1:0]   dynamic_buffer_select,
  output logic [511:0] dynamic_buffer_bytes,
  input  logic         buffer_release_valid,
  input  logic [1:0]   buffer_release_index,

  output logic         staging_write_enable,
  output logic [6:0]   staging_write_row,
  output logic [63:0]  staging_write_data,
  output logic [7:0]   staging_write_pointer,
  input  logic [7:0]   staging_read_pointer,

  input  logic [1:0]   huffman_select,
  output logic [13:0]  huffman_name_bytes,
  output logic [13:0]  huffman_value_bytes,

  output logic         framing_fault_valid,
  output logic [1:0]   framing_fault_context
);

  // per-buffer description, taken at the first beat
  typedef struct packed {
    logic [1:0]  context_id;
    logic [11:0] name_length;
    logic [11:0] value_length;
    logic        section_start;
    logic        section_end;
    logic        never_indexed;
    logic        no_insert;
    logic        oversized;
    logic [15:0] known_received;
    logic [15:0] eviction_floor;
    logic [2:0]  floor_sequence;
    logic [9:0]  staging_start;
  } description_t;

  // input register
  logic        in_valid;
  logic [63:0] in_data;
  logic [1:0]  in_tid;
  logic [63:0] in_tuser;
  logic        in_clk;
  logic        accept_now;
  logic        tready_q;

  // The ready comes straight from a register, because the port budgets leave no room for a gate
  // from rst_n. A beat taken in the first cycle of a core reset is dropped with the fields in flight.
  assign s_field_tready = tready_q;
  assign accept_now = s_field_tvalid & s_field_tready;

  hce_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (tready_q),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= s_field_tdata;
    in_tid <= s_field_tid;
    in_tuser <= s_field_tuser;
  end

  // open field
  logic                     open_q;
  logic                     open_oversized_q;
  logic [1:0]               open_buffer_q;
  logic [7:0]               open_start_q;
  logic [12:0]              total_left_q;
  logic [11:0]              name_left_q;
  logic [3:0]               beat_q;
  logic [15:0]              name_hash_q;
  logic [15:0]              pair_hash_q;
  logic [CONTEXTS-1:0]      discard_q;
  logic [FIELD_BUFFERS-1:0] free_q;
  logic [7:0]               write_pointer_q;

  // beat classes
  logic        in_first;
  logic        in_section_start;
  logic [11:0] in_name_length;
  logic [11:0] in_value_length;
  logic [12:0] in_length;
  logic        beat_discard;
  logic        beat_first;
  logic        beat_continue;
  logic        pad_mode;
  logic        cut_reuse;
  logic        ring_full;
  logic        buffer_free;
  logic        consume;
  logic        hold;
  logic        pad_write;
  logic        field_write;
  logic        row_write;

  assign in_first = in_tuser[TUSER_FIRST];
  assign in_section_start = in_tuser[TUSER_SECTION_START];
  assign in_name_length = in_tuser[TUSER_NAME_LENGTH +: 12];
  assign in_value_length = in_tuser[TUSER_VALUE_LENGTH +: 12];
  assign in_length = in_name_length + in_value_length;

  assign beat_discard = in_valid & (discard_q[in_tid] ? ~(in_first & in_section_start) : ~in_first & ~open_q);
  assign beat_first = in_valid & ~beat_discard & in_first;
  assign beat_continue = in_valid & ~beat_discard & ~in_first;

  // a first beat that cuts an oversized field waits while the field is padded
  // with zero rows, because the field has already been handed on
  assign pad_mode = beat_first & open_q & open_oversized_q;
  assign cut_reuse = beat_first & open_q & ~open_oversized_q;

  assign ring_full = (write_pointer_q - staging_read_pointer) >= 8'(STAGING_ROWS);
  assign buffer_free = |free_q;

  assign consume = beat_discard
                 | beat_first & ~pad_mode & ~ring_full & (cut_reuse | buffer_free)
                 | beat_continue & ~ring_full;
  assign hold = in_valid & ~consume;
  assign pad_write = pad_mode & ~ring_full;
  assign field_write = consume & ~beat_discard;
  assign row_write = field_write | pad_write;

  // beat position and byte masks
  // the datapath selects on flops alone, because a first beat that starts no field writes nothing
  logic        start_field;
  logic        first_pick;
  logic [12:0] total_left;
  logic [11:0] name_left;
  logic [3:0]  beat_index;
  logic        last_beat;
  logic [7:0]  valid_mask;
  logic [7:0]  name_mask;
  logic [7:0]  value_mask;
  logic        in_window;
  logic [63:0] masked_data;

  assign start_field = field_write & in_first;
  assign first_pick = in_first & ~(open_q & open_oversized_q);
  assign total_left = first_pick ? in_length : total_left_q;
  assign name_left = first_pick ? in_name_length : name_left_q;
  assign beat_index = first_pick ? 4'd0 : beat_q;
  assign last_beat = total_left <= 13'd8;
  assign in_window = ~beat_index[3];

  for (genvar k = 0; k < 8; k++) begin : g_mask
    assign valid_mask[k] = total_left > 13'(k);
    assign name_mask[k] = name_left > 12'(k);
    assign masked_data[8 * k +: 8] = in_data[8 * k +: 8] & {8{valid_mask[k] & ~pad_mode}};
  end

  assign value_mask = valid_mask & ~name_mask;

  // hash of the beat
  // lane k holds field position 8b + k, which makes its rotation 3k, plus 8 on odd beats
  // The low half mixes in the byte turned by one, because with the byte alone the xor of the two
  // halves of a term depends on its position only and fields of equal lengths share few buckets.
  logic [15:0] name_term;
  logic [15:0] pair_term;
  logic [15:0] name_turned;
  logic [15:0] pair_turned;
  logic [15:0] name_hash_next;
  logic [15:0] pair_hash_next;

  always_comb begin
    name_term = 16'd0;
    pair_term = 16'd0;
    for (int k = 0; k < 8; k++) begin
      logic [7:0]  symbol;
      logic [15:0] spread;
      logic [15:0] turned;
      symbol = in_data[8 * k +: 8];
      spread = {symbol, symbol ^ {symbol[6:0], symbol[7]} ^ 8'hA5};
      turned = (spread << ((3 * k) % 16)) | (spread >> ((16 - (3 * k) % 16) % 16));
      if (name_mask[k])
        name_term = name_term ^ turned;
      if (valid_mask[k])
        pair_term = pair_term ^ turned;
    end
  end

  assign name_turned = beat_index[0] ? {name_term[7:0], name_term[15:8]} : name_term;
  assign pair_turned = beat_index[0] ? {pair_term[7:0], pair_term[15:8]} : pair_term;

  always_comb begin
    name_hash_next = first_pick ? {in_name_length[7:0], in_name_length[7:0]} : name_hash_q;
    pair_hash_next = first_pick ? {in_name_length[7:0], in_value_length[7:0]} : pair_hash_q;
    if (in_window) begin
      name_hash_next = name_hash_next ^ name_turned;
      pair_hash_next = pair_hash_next ^ pair_turned;
    end
  end

  // buffer of this beat
  logic [1:0] first_free;
  logic [1:0] field_buffer;
  logic       field_oversized;
  logic [7:0] row_pointer;

  always_comb begin
    first_free = 2'd2;
    if (free_q[1])
      first_free = 2'd1;
    if (free_q[0])
      first_free = 2'd0;
  end

  assign field_buffer = in_first & ~open_q ? first_free : open_buffer_q;
  assign field_oversized = in_length > 13'(STAGING_THRESHOLD);
  assign row_pointer = in_first & open_q & ~open_oversized_q ? open_start_q : write_pointer_q;

  // field state
  logic                     open_next;
  logic                     open_oversized_next;
  logic [FIELD_BUFFERS-1:0] free_next;
  logic [7:0]               write_pointer_next;
  logic                     push_hash;

  assign open_next = row_write ? ~last_beat : open_q;
  assign open_oversized_next = start_field ? field_oversized : open_oversized_q;
  assign write_pointer_next = row_write ? row_pointer + 8'd1 : write_pointer_q;
  assign push_hash = field_write & (start_field ? last_beat | field_oversized : last_beat & ~open_oversized_q);

  always_comb begin
    free_next = free_q;
    if (start_field & ~cut_reuse)
      free_next[first_free] = 1'b0;
    if (buffer_release_valid)
      free_next[buffer_release_index] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      open_q <= 1'b0;
      open_oversized_q <= 1'b0;
      discard_q <= '1;
      free_q <= '1;
      write_pointer_q <= 8'd0;
    end else begin
      in_valid <= accept_now | hold;
      open_q <= open_next;
      open_oversized_q <= open_oversized_next;
      if (start_field)
        discard_q[in_tid] <= 1'b0;
      free_q <= free_next;
      write_pointer_q <= write_pointer_next;
    end
  end

  always_ff @(posedge clk) begin
    if (row_write) begin
      total_left_q <= last_beat ? 13'd0 : total_left - 13'd8;
      name_left_q <= name_left > 12'd8 ? name_left - 12'd8 : 12'd0;
      beat_q <= beat_index + {3'd0, in_window};
    end
    if (start_field) begin
      open_buffer_q <= field_buffer;
      open_start_q <= row_pointer;
    end
    if (field_write) begin
      name_hash_q <= name_hash_next;
      pair_hash_q <= pair_hash_next;
    end
  end

  // ready is decided a cycle ahead, to let a beat that must wait stay in the input register
  logic wait_ahead;
  logic first_ahead;
  logic ring_full_ahead;

  assign first_ahead = accept_now ? s_field_tuser[TUSER_FIRST] : in_first;
  assign ring_full_ahead = (write_pointer_next - staging_read_pointer) >= 8'(STAGING_ROWS);
  assign wait_ahead = (accept_now | hold)
                    & (ring_full_ahead | first_ahead & (~|free_next | open_next & open_oversized_next));

  always_ff @(posedge clk) begin
    if (!rst_n)
      tready_q <= 1'b0;
    else
      tready_q <= sweep_done & ~wait_ahead;
  end

  // staging write, one cycle behind the beat
  logic [7:0] staging_pointer_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_write_enable <= 1'b0;
      staging_pointer_q <= 8'd0;
    end else begin
      staging_write_enable <= row_write;
      staging_pointer_q <= write_pointer_q;
    end
  end

  always_ff @(posedge clk) begin
    staging_write_row <= row_pointer[6:0];
    staging_write_data <= masked_data;
  end

  // the pointer moves once the row is in the macro
  assign staging_write_pointer = staging_pointer_q;

  // framing check
  // Each beat is checked once, in its first cycle in the input register, against the place that
  // the lengths give it. tkeep and tlast are sampled every cycle and read only in that cycle.
  // Beats that are discarded after a core reset, up to a section start, are not checked.
  logic [7:0] in_keep;
  logic       in_last;
  logic       in_new;
  logic       beat_waiting;
  logic       place_fault;
  logic       framing_fault;

  always_ff @(posedge clk) begin
    in_keep <= s_field_tkeep;
    in_last <= s_field_tlast;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_new <= 1'b0;
    else
      in_new <= accept_now;
  end

  assign beat_waiting = discard_q[in_tid] & ~(in_first & in_section_start);
  assign place_fault = in_first == open_q;
  assign framing_fault = in_new & ~beat_waiting
                       & (place_fault | in_last != last_beat | in_keep != valid_mask);

  always_ff @(posedge clk) begin
    if (!rst_n)
      framing_fault_valid <= 1'b0;
    else
      framing_fault_valid <= framing_fault;
    framing_fault_context <= in_tid;
  end

  // field buffers
  // the first beat clears the rows after it
  logic [63:0] buffer_row [FIELD_BUFFERS][8];
  logic [63:0] later_row_data;
  logic        buffer_write;

  assign buffer_write = field_write & in_window;
  assign later_row_data = masked_data & {64{~in_first}};

  for (genvar j = 0; j < FIELD_BUFFERS; j++) begin : g_buffer
    for (genvar r = 0; r < 8; r++) begin : g_row
      logic        row_enable;
      logic        row_clk;
      logic [63:0] row_q;

      assign row_enable = buffer_write & (field_buffer == j) & (start_field | beat_index[2:0] == r);

      hce_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (row_enable),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      always_ff @(posedge row_clk) begin
        row_q <= r == 0 ? masked_data : later_row_data;
      end

      assign buffer_row[j][r] = row_q;
    end
  end

  always_comb begin
    static_buffer_bytes = '0;
    dynamic_buffer_bytes = '0;
    for (int j = 0; j < FIELD_BUFFERS; j++) begin
      for (int r = 0; r < 8; r++) begin
        if (static_buffer_select == 2'(j))
          static_buffer_bytes[64 * r +: 64] = buffer_row[j][r];
        if (dynamic_buffer_select == 2'(j))
          dynamic_buffer_bytes[64 * r +: 64] = buffer_row[j][r];
      end
    end
  end

  // code lengths of the beat
  logic [4:0] code_length [8];

  always_comb begin
    for (int k = 0; k < 8; k++)
      code_length[k] = huffman_length(in_data[8 * k +: 8]);
  end

  logic       sum_valid;
  logic       sum_first;
  logic       sum_push;
  logic [1:0] sum_buffer;
  logic [4:0] sum_length [8];
  logic [7:0] sum_name_mask;
  logic [7:0] sum_value_mask;

  always_ff @(posedge clk) begin
    if (!rst_n)
      sum_valid <= 1'b0;
    else
      sum_valid <= field_write;
  end

  always_ff @(posedge clk) begin
    sum_first <= in_first;
    sum_push <= push_hash;
    sum_buffer <= field_buffer;
    sum_length <= code_length;
    sum_name_mask <= name_mask;
    sum_value_mask <= value_mask;
  end

  // huffman bits start at 7, which makes the byte count a plain shift
  logic [16:0] name_bits_q;
  logic [16:0] value_bits_q;
  logic [16:0] name_bits_next;
  logic [16:0] value_bits_next;

  always_comb begin
    name_bits_next = sum_first ? 17'd7 : name_bits_q;
    value_bits_next = sum_first ? 17'd7 : value_bits_q;
    for (int k = 0; k < 8; k++) begin
      name_bits_next = name_bits_next + (sum_name_mask[k] ? 17'(sum_length[k]) : 17'd0);
      value_bits_next = value_bits_next + (sum_value_mask[k] ? 17'(sum_length[k]) : 17'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      name_bits_q <= name_bits_next;
      value_bits_q <= value_bits_next;
    end
  end

  // field slots, one per buffer
  description_t description_new;
  description_t description [FIELD_BUFFERS];
  logic [15:0]  slot_name_hash [FIELD_BUFFERS];
  logic [15:0]  slot_pair_hash [FIELD_BUFFERS];
  logic [13:0]  slot_name_huffman [FIELD_BUFFERS];
  logic [13:0]  slot_value_huffman [FIELD_BUFFERS];

  always_comb begin
    description_new.context_id = in_tid;
    description_new.name_length = in_name_length;
    description_new.value_length = in_value_length;
    description_new.section_start = in_section_start;
    description_new.section_end = in_tuser[TUSER_SECTION_END];
    description_new.never_indexed = in_tuser[TUSER_NEVER_INDEXED];
    description_new.no_insert = in_tuser[TUSER_NO_INSERT];
    description_new.oversized = field_oversized;
    description_new.known_received = in_tuser[TUSER_KNOWN_RECEIVED +: 16];
    description_new.eviction_floor = in_tuser[TUSER_EVICTION_FLOOR +: 16];
    description_new.floor_sequence = in_tuser[TUSER_FLOOR_SEQUENCE +: 3];
    description_new.staging_start = {row_pointer[6:0], 3'd0};
  end

  for (genvar j = 0; j < FIELD_BUFFERS; j++) begin : g_slot
    logic         description_clk;
    logic         hash_clk;
    logic         huffman_clk;
    description_t description_q;
    logic [15:0]  name_hash_slot_q;
    logic [15:0]  pair_hash_slot_q;
    logic [13:0]  name_huffman_q;
    logic [13:0]  value_huffman_q;

    hce_clock_gate u_description_gate (
      .clk         (clk),
      .enable      (start_field & field_buffer == j),
      .test_enable (scan_en),
      .gated_clk   (description_clk)
    );

    hce_clock_gate u_hash_gate (
      .clk         (clk),
      .enable      (push_hash & field_buffer == j),
      .test_enable (scan_en),
      .gated_clk   (hash_clk)
    );

    hce_clock_gate u_huffman_gate (
      .clk         (clk),
      .enable      (sum_valid & sum_push & sum_buffer == j),
      .test_enable (scan_en),
      .gated_clk   (huffman_clk)
    );

    always_ff @(posedge description_clk) begin
      description_q <= description_new;
    end

    always_ff @(posedge hash_clk) begin
      name_hash_slot_q <= name_hash_next;
      pair_hash_slot_q <= pair_hash_next;
    end

    always_ff @(posedge huffman_clk) begin
      name_huffman_q <= name_bits_next[16:3];
      value_huffman_q <= value_bits_next[16:3];
    end

    assign description[j] = description_q;
    assign slot_name_hash[j] = name_hash_slot_q;
    assign slot_pair_hash[j] = pair_hash_slot_q;
    assign slot_name_huffman[j] = name_huffman_q;
    assign slot_value_huffman[j] = value_huffman_q;
  end

  // offer queue of buffer indices
  // the queue never overflows because every queued field holds a buffer
  logic [1:0] order_q [FIELD_BUFFERS];
  logic [1:0] order_count_q;
  logic       offer_push;
  logic       offer_pop;
  logic [1:0] head;

  // A field is offered in the cycle after its last beat is written, before its Huffman sizes
  // are summed; the sizes are final one cycle later and are read by buffer at the decision.
  assign offer_push = push_hash;
  assign offer_pop = field_valid & field_ready;
  assign field_valid = order_count_q != 2'd0;
  assign head = order_q[0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      order_count_q <= 2'd0;
    else
      order_count_q <= order_count_q + {1'b0, offer_push} - {1'b0, offer_pop};
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < FIELD_BUFFERS; i++) begin
      if (offer_push && 2'(i) == order_count_q - {1'b0, offer_pop})
        order_q[i] <= field_buffer;
      else if (offer_pop)
        order_q[i] <= i < FIELD_BUFFERS - 1 ? order_q[(i + 1) % FIELD_BUFFERS] : order_q[i];
    end
  end

  // field of the head slot
  description_t head_description;
  logic [15:0]  head_name_hash;
  logic [15:0]  head_pair_hash;
  logic [13:0]  head_name_huffman;
  logic [13:0]  head_value_huffman;

  always_comb begin
    case (head)
      2'd0: begin
        head_description = description[0];
        head_name_hash = slot_name_hash[0];
        head_pair_hash = slot_pair_hash[0];
        head_name_huffman = slot_name_huffman[0];
        head_value_huffman = slot_value_huffman[0];
      end
      2'd1: begin
        head_description = description[1];
        head_name_hash = slot_name_hash[1];
        head_pair_hash = slot_pair_hash[1];
        head_name_huffman = slot_name_huffman[1];
        head_value_huffman = slot_value_huffman[1];
      end
      default: begin
        head_description = description[2];
        head_name_hash = slot_name_hash[2];
        head_pair_hash = slot_pair_hash[2];
        head_name_huffman = slot_name_huffman[2];
        head_value_huffman = slot_value_huffman[2];
      end
    endcase
  end

  // Huffman sizes of one buffer, for the decision of its field
  always_comb begin
    case (huffman_select)
      2'd0: begin
        huffman_name_bytes = slot_name_huffman[0];
        huffman_value_bytes = slot_value_huffman[0];
      end
      2'd1: begin
        huffman_name_bytes = slot_name_huffman[1];
        huffman_value_bytes = slot_value_huffman[1];
      end
      default: begin
        huffman_name_bytes = slot_name_huffman[2];
        huffman_value_bytes = slot_value_huffman[2];
      end
    endcase
  end

  always_comb begin
    field.context_id = head_description.context_id;
    field.name_length = head_description.name_length;
    field.value_length = head_description.value_length;
    field.section_start = head_description.section_start;
    field.section_end = head_description.section_end;
    field.never_indexed = head_description.never_indexed;
    field.no_insert = head_description.no_insert;
    field.oversized = head_description.oversized;
    field.known_received = head_description.known_received;
    field.eviction_floor = head_description.eviction_floor;
    field.floor_sequence = head_description.floor_sequence;
    field.name_hash = head_name_hash;
    field.pair_hash = head_pair_hash;
    field.name_huffman_bytes = head_name_huffman;
    field.value_huffman_bytes = head_value_huffman;
    field.buffer_index = head;
    field.staging_start = head_description.staging_start;
  end

endmodule
