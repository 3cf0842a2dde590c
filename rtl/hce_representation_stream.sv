module hce_representation_stream #(
  parameter int BEAT = 8,
  parameter int CHUNK = 8,
  parameter int STORE = 24,
  parameter bit JOIN = 1'b1,
  parameter int USER_BITS = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   piece_valid,
  input  logic [8*CHUNK-1:0]     piece_bytes,
  input  logic [3:0]             piece_count,
  input  logic                   piece_words,
  input  logic                   piece_middle_valid,
  input  logic [23:0]            piece_middle_bytes,
  input  logic [1:0]             piece_middle_count,
  input  logic                   piece_middle_words,
  input  logic                   piece_end,
  input  logic                   piece_last,
  input  logic [USER_BITS-1:0]   piece_user,
  input  logic [1:0]             piece_tid,
  output logic                   piece_pop,

  input  logic                   word_valid,
  input  logic [63:0]            word_data,
  input  logic [3:0]             word_bytes,
  input  logic                   word_last,
  input  logic                   second_valid,
  input  logic [63:0]            second_data,
  input  logic [3:0]             second_bytes,
  input  logic                   second_last,
  output logic [1:0]             word_pop,

  output logic                   m_tvalid,
  input  logic                   m_tready,
  output logic [8*BEAT-1:0]      m_tdata,
  output logic [BEAT-1:0]        m_tkeep,
  output logic                   m_tlast,
  output logic [USER_BITS-1:0]   m_tuser,
  output logic [1:0]             m_tid
);

  localparam int FRONT = CHUNK + 8;
  localparam int BACK = JOIN ? 3 + 8 : 1;
  localparam int INPUT = FRONT + BACK;
  localparam int SPAN = STORE + BEAT;

  // parts of a piece: head bytes, head string, middle bytes, middle string.
  // the middle part joins the head's last word in one cycle, so that a short
  // last word of a literal name does not leave a beat unfilled
  logic [1:0] phase;
  logic       in_middle;
  logic       first_chunk;
  logic       first_words;
  logic       first_word;
  logic       first_done;
  logic       join_middle;
  logic       middle_word_valid;
  logic [63:0] middle_word_data;
  logic [3:0] middle_word_bytes;
  logic       middle_word_last;
  logic       second_word;
  logic       piece_done;
  logic       input_end;
  logic       offer;
  logic       accept;
  logic [4:0] front_chunk_count;
  logic [4:0] front_word_count;
  logic [4:0] front_count;
  logic [3:0] back_count;
  logic [5:0] input_count;
  logic [8*CHUNK-1:0] front_chunk;

  assign in_middle = phase[1];
  assign first_chunk = !phase[0];
  assign first_words = in_middle ? piece_middle_words : piece_words;
  assign first_word = first_words && word_valid;
  assign first_done = !first_words || (first_word && word_last);
  assign join_middle = JOIN && !in_middle && first_done && piece_middle_valid;
  assign middle_word_valid = first_word ? second_valid : word_valid;
  assign middle_word_data = first_word ? second_data : word_data;
  assign middle_word_bytes = first_word ? second_bytes : word_bytes;
  assign middle_word_last = first_word ? second_last : word_last;
  assign second_word = join_middle && piece_middle_words && middle_word_valid;
  assign piece_done = first_done && (in_middle || !piece_middle_valid
                                     || (join_middle && (!piece_middle_words || (second_word && middle_word_last))));
  assign input_end = piece_end && piece_done;
  assign offer = piece_valid && (first_chunk || first_word);

  assign front_chunk = in_middle ? (8*CHUNK)'(piece_middle_bytes) : piece_bytes;
  assign front_chunk_count = !first_chunk ? 5'd0 : in_middle ? 5'(piece_middle_count) : 5'(piece_count);
  assign front_word_count = first_word ? 5'(word_bytes) : 5'd0;
  assign front_count = front_chunk_count + front_word_count;
  assign back_count = !join_middle ? 4'd0 : 4'(piece_middle_count) + (second_word ? middle_word_bytes : 4'd0);
  assign input_count = 6'(front_count) + 6'(back_count);

  assign word_pop = !accept ? 2'd0 : 2'(first_word) + 2'(second_word);
  assign piece_pop = accept && piece_done;

  always_ff @(posedge clk) begin
    if (!rst_n)
      phase <= 2'd0;
    else if (accept) begin
      if (piece_done)
        phase <= 2'd0;
      else if (join_middle)
        phase <= 2'd3;
      else if (first_done)
        phase <= 2'd2;
      else
        phase <= {in_middle, 1'b1};
    end
  end

  // merged input, built by masks and byte shifts with every unused byte zero
  logic [63:0]           first_data;
  logic [63:0]           middle_data;
  logic [FRONT-1:0][7:0] front;
  logic [BACK-1:0][7:0]  back;
  logic [INPUT-1:0][7:0] merged;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      first_data[8 * index +: 8] = 4'(index) < word_bytes && first_word ? word_data[8 * index +: 8] : 8'd0;
      middle_data[8 * index +: 8] = 4'(index) < middle_word_bytes && second_word ? middle_word_data[8 * index +: 8] : 8'd0;
    end
    front = (8*FRONT)'(first_chunk ? front_chunk : '0) | ((8*FRONT)'(first_data) << (8 * front_chunk_count));
    back = join_middle ? (8*BACK)'((8*BACK)'(piece_middle_bytes) | ((8*BACK)'(middle_data) << (8 * piece_middle_count))) : '0;
    merged = (8*INPUT)'(front) | ((8*INPUT)'(back) << (8 * front_count));
  end

  // residual bytes
  logic [STORE-1:0][7:0]   residual;
  logic [5:0]              residual_count;
  logic                    residual_end;
  logic                    residual_last;
  logic [USER_BITS-1:0]    residual_user;
  logic [1:0]              residual_tid;
  logic                    beat_room;

  logic [SPAN-1:0][7:0]    joined;
  logic [5:0]              joined_count;
  logic                    flush;
  logic                    emit;
  logic                    final_beat;
  logic [5:0]              beat_count;
  logic [SPAN-1:0][7:0]    next_residual;
  logic [5:0]              next_count;
  logic                    next_end;

  // bytes past the count are cleared here, because they are never reset
  logic [STORE-1:0][7:0] residual_held;

  always_comb begin
    for (int index = 0; index < STORE; index++)
      residual_held[index] = 6'(index) < residual_count ? residual[index] : 8'd0;
  end

  assign joined = (8*SPAN)'(residual_held) | ((8*SPAN)'(accept ? merged : '0) << (8 * residual_count));

  // a field that has ended leaves from the residual alone, so that the next
  // field starts a new beat. a joined input is at most 23 bytes, because the
  // head of a literal name takes at most 4, so it always fits the store here
  always_comb begin
    flush = residual_end;
    if (flush)
      accept = offer && beat_room && residual_count <= 6'(BEAT) && input_count <= 6'(STORE);
    else
      accept = offer && (residual_count + input_count <= 6'(STORE)
                         || (beat_room && residual_count + input_count <= 6'(SPAN)));

    if (flush) begin
      joined_count = residual_count;
      emit = beat_room;
      final_beat = residual_count <= 6'(BEAT);
    end else begin
      joined_count = residual_count + (accept ? input_count : 6'd0);
      emit = beat_room && (joined_count >= 6'(BEAT) || (accept && input_end));
      final_beat = accept && input_end && joined_count <= 6'(BEAT);
    end
    beat_count = final_beat ? joined_count : 6'(BEAT);

    next_residual = joined;
    next_count = joined_count;
    next_end = flush || (accept && input_end);
    if (emit) begin
      next_residual = joined >> (8 * BEAT);
      next_count = final_beat ? 6'd0 : joined_count - 6'(BEAT);
      next_end = !final_beat && next_end;
    end
    if (flush && emit && final_beat) begin
      next_residual = (8*SPAN)'(accept ? merged : '0);
      next_count = accept ? input_count : 6'd0;
      next_end = accept && input_end;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      residual_count <= 6'd0;
      residual_end <= 1'b0;
    end else begin
      residual_count <= next_count;
      residual_end <= next_end;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < STORE; index++)
      residual[index] <= next_residual[index];
    if (accept) begin
      residual_last <= piece_last;
      residual_user <= piece_user;
      residual_tid <= piece_tid;
    end
  end

  // beat
  logic [8*BEAT-1:0]    beat_data;
  logic [BEAT-1:0]      beat_keep;
  logic                 beat_last;
  logic [USER_BITS-1:0] beat_user;
  logic [1:0]           beat_tid;
  logic                 beat_from_input;

  assign beat_from_input = !flush && accept;

  always_comb begin
    for (int index = 0; index < BEAT; index++) begin
      beat_keep[index] = 6'(index) < beat_count;
      beat_data[8 * index +: 8] = beat_keep[index] ? joined[index] : 8'd0;
    end
    beat_tid = beat_from_input ? piece_tid : residual_tid;
    beat_last = final_beat && (beat_from_input ? piece_last : residual_last);
    beat_user = final_beat ? (beat_from_input ? piece_user : residual_user) : '0;
  end

  // output and skid registers
  logic                 spare_valid;
  logic [8*BEAT-1:0]    spare_data;
  logic [BEAT-1:0]      spare_keep;
  logic                 spare_last;
  logic [USER_BITS-1:0] spare_user;
  logic [1:0]           spare_tid;
  logic                 main_free;

  assign beat_room = !spare_valid;
  assign main_free = !m_tvalid || m_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_tvalid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (main_free) begin
      m_tvalid <= spare_valid || emit;
      spare_valid <= 1'b0;
    end else if (emit) begin
      spare_valid <= 1'b1;
    end
  end

  // tlast is a control output, so it is reset and never unknown, although it is read only with tvalid
  always_ff @(posedge clk) begin
    if (!rst_n)
      m_tlast <= 1'b0;
    else if (main_free && spare_valid)
      m_tlast <= spare_last;
    else if (main_free && emit)
      m_tlast <= beat_last;
  end

  always_ff @(posedge clk) begin
    if (main_free) begin
      if (spare_valid) begin
        m_tdata <= spare_data;
        m_tkeep <= spare_keep;
        m_tuser <= spare_user;
        m_tid <= spare_tid;
      end else if (emit) begin
        m_tdata <= beat_data;
        m_tkeep <= beat_keep;
        m_tuser <= beat_user;
        m_tid <= beat_tid;
      end
    end
    if (!main_free && emit) begin
      spare_data <= beat_data;
      spare_keep <= beat_keep;
      spare_last <= beat_last;
      spare_user <= beat_user;
      spare_tid <= beat_tid;
    end
  end

endmodule
