module hce_huffman_reader #(
  parameter int LANES = hce_pkg::HUFFMAN_LANES
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        string_valid,
  input  logic [9:0]  string_start,
  input  logic [11:0] string_length,
  input  logic        string_huffman,
  input  logic        string_emit,
  input  logic        string_release_valid,
  input  logic [7:0]  string_release_pointer,
  output logic        string_ready,
  input  logic        string_pending,

  input  logic [7:0]  staging_write_pointer,
  output logic [7:0]  staging_read_pointer,

  input  logic        hint_valid,
  input  logic [6:0]  hint_row,

  input  logic        item_ready,
  output logic        read_enable,
  output logic        read_clock_open,
  output logic [6:0]  read_address,
  output logic        item_valid,
  output logic        item_aligned,
  output logic [2:0]  item_shift,
  output logic        item_pass,
  output logic [2:0]  item_offset,
  output logic [3:0]  item_first_count,
  output logic        item_first_last,
  output logic        item_first_huffman,
  output logic        item_second_valid,
  output logic [3:0]  item_second_count,
  output logic        item_second_last,
  output logic        item_second_huffman
);

  localparam int DEPTH = 4;
  localparam bit ALIGN = LANES >= 8;

  typedef struct packed {
    logic [9:0]  position;
    logic [11:0] remaining;
    logic        huffman;
    logic        emit;
    logic        release_valid;
    logic [6:0]  release_row;
    logic        joins;
  } command_t;

  command_t    commands [DEPTH];
  logic [2:0]  count;
  logic [9:0]  last_end;
  logic        last_open;
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;

  assign string_ready = count < 3'(DEPTH);
  assign staging_read_pointer = read_pointer;

  logic        push;
  command_t    incoming;

  // head item
  command_t    head;
  command_t    next;
  logic        head_valid;
  logic        next_valid;
  logic        head_reads;
  logic [6:0]  row;
  logic [2:0]  offset;
  logic        pass;
  logic [3:0]  pass_end;
  logic [3:0]  space;
  logic        first_last;
  logic [3:0]  first_count;
  logic [3:0]  room;
  logic        second_valid;
  logic        second_last;
  logic [3:0]  second_count;

  // a command that finds the queue empty is served at once
  assign head = count == 3'd0 ? incoming : commands[0];
  assign next = count == 3'd1 ? incoming : commands[1];
  assign head_valid = count != 3'd0 || push;
  assign next_valid = count > 3'd1 || (count == 3'd1 && push);
  assign head_reads = head.emit && head.remaining != 12'd0;
  assign row = head.position[9:3];
  assign offset = head.position[2:0];

  if (LANES >= 8) begin : g_one_pass
    assign pass = 1'b0;
    assign pass_end = 4'd8;
  end else begin : g_two_pass
    assign pass = offset >= 3'(LANES);
    assign pass_end = pass ? 4'd8 : 4'(LANES);
  end

  assign space = pass_end - {1'b0, offset};
  assign first_last = head.remaining <= {8'd0, space};
  assign first_count = first_last ? head.remaining[3:0] : space;
  assign room = space - first_count;
  assign second_valid = first_last && next_valid && next.joins && room != 4'd0;
  assign second_last = next.remaining <= {8'd0, room};
  assign second_count = second_last ? next.remaining[3:0] : room;

  // staged rows
  logic [6:0]  row_distance;
  logic [7:0]  rows_written;
  logic        row_ready;
  logic        next_row_ready;
  logic        issue;
  logic        skip;

  assign row_distance = row - read_pointer[6:0];
  assign rows_written = write_pointer - read_pointer;
  assign row_ready = {1'b0, row_distance} < rows_written;
  assign next_row_ready = {1'b0, row_distance} + 8'd1 < rows_written;
  assign issue = head_valid && head_reads && row_ready && item_ready;
  assign skip = head_valid && !head_reads;

  // aligned items
  // A string that starts inside the row on the macro's output takes eight bytes an item across the
  // row boundary, so that its first word needs one read less. The hint names the value row of the
  // field in lookup, which is read ahead while the reader is idle. It is advisory: a read of a live
  // row cannot change what is read.
  logic        output_valid;
  logic [6:0]  output_row;
  logic        hint_valid_q;
  logic [6:0]  hint_row_q;
  logic [6:0]  hint_distance;
  logic        hint_ready;
  logic        preread_held;
  logic        aligned;
  logic        preread;
  logic [3:0]  aligned_count;
  logic        aligned_last;

  always_ff @(posedge clk) begin
    if (!rst_n)
      hint_valid_q <= 1'b0;
    else
      hint_valid_q <= hint_valid;
  end

  always_ff @(posedge clk) begin
    hint_row_q <= hint_row;
  end

  assign hint_distance = hint_row_q - read_pointer[6:0];
  assign hint_ready = {1'b0, hint_distance} < rows_written;

  assign aligned = ALIGN && offset != 3'd0 && !first_last && output_valid && output_row == row && next_row_ready;
  assign aligned_last = head.remaining <= 12'd8;
  assign aligned_count = aligned_last ? head.remaining[3:0] : 4'd8;

  // a row read ahead stays on the output until the next command is served
  assign preread = ALIGN && hint_valid_q && !head_valid && !preread_held && item_ready && hint_ready
                && !(output_valid && output_row == hint_row_q);

  always_ff @(posedge clk) begin
    if (!rst_n)
      preread_held <= 1'b0;
    else if (issue || skip)
      preread_held <= 1'b0;
    else if (preread)
      preread_held <= 1'b1;
  end

  assign read_enable = issue || preread;
  // flops alone, a superset of the read enable: a queued command, one on its way, or a hint
  assign read_clock_open = count != 3'd0 || string_pending || hint_valid_q && !preread_held;
  assign read_address = head_valid ? (aligned ? row + 7'd1 : row) : hint_row_q;
  assign item_valid = issue;
  assign item_aligned = aligned;
  assign item_shift = offset;
  assign item_pass = pass;
  assign item_offset = aligned ? 3'd0 : offset;
  assign item_first_count = aligned ? aligned_count : first_count;
  assign item_first_last = aligned ? aligned_last : first_last;
  assign item_first_huffman = head.huffman;
  assign item_second_valid = !aligned && second_valid;
  assign item_second_count = second_count;
  assign item_second_last = second_last;
  assign item_second_huffman = next.huffman;

  // queue update
  logic [1:0]  pop;
  logic        partial_head;
  command_t    partial;
  logic [9:0]  incoming_end;

  always_comb begin
    pop = 2'd0;
    partial_head = 1'b0;
    partial = head;
    if (skip) begin
      pop = 2'd1;
    end else if (issue && aligned) begin
      if (aligned_last) begin
        pop = 2'd1;
      end else begin
        partial_head = 1'b1;
        partial.position = head.position + 10'd8;
        partial.remaining = head.remaining - 12'd8;
      end
    end else if (issue) begin
      if (!first_last) begin
        partial_head = 1'b1;
        partial.position = head.position + 10'(first_count);
        partial.remaining = head.remaining - 12'(first_count);
      end else if (!second_valid) begin
        pop = 2'd1;
      end else if (!second_last) begin
        pop = 2'd1;
        partial_head = 1'b1;
        partial = next;
        partial.position = next.position + 10'(second_count);
        partial.remaining = next.remaining - 12'(second_count);
      end else begin
        pop = 2'd2;
      end
    end
  end

  assign push = string_valid && string_ready;
  assign incoming_end = string_start + string_length[9:0];

  always_comb begin
    incoming.position = string_start;
    incoming.remaining = string_length;
    incoming.huffman = string_huffman;
    incoming.emit = string_emit;
    incoming.release_valid = string_release_valid;
    incoming.release_row = string_release_pointer[6:0];
    incoming.joins = last_open && string_emit && string_length != 12'd0 && string_start == last_end;
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      logic [2:0] source;
      source = 3'(index) + 3'(pop);
      if (index == 0 && partial_head)
        commands[index] <= partial;
      else if (source < count)
        commands[index] <= commands[source[1:0]];
      else if (push && source == count)
        commands[index] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
      last_open <= 1'b0;
    end else begin
      count <= count - 3'(pop) + 3'(push);
      if (push)
        last_open <= string_emit && string_length != 12'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      last_end <= incoming_end;
  end

  // read pointer
  // rows before the one being read are freed at once, because an oversized
  // field can be longer than the whole ring. the lap of a release is taken
  // from the read pointer, so only its row number (bits 6:0) is used
  logic        release_now;
  logic [6:0]  release_row;
  logic [6:0]  target_row;
  logic        advance;

  always_comb begin
    release_now = 1'b0;
    release_row = head.release_row;
    if (skip) begin
      release_now = head.release_valid;
    end else if (issue && aligned) begin
      release_now = aligned_last && head.release_valid;
    end else if (issue && first_last && !second_valid) begin
      release_now = head.release_valid;
    end else if (issue && second_valid && second_last) begin
      release_now = next.release_valid;
      release_row = next.release_row;
    end
  end

  assign target_row = release_now ? release_row : row;
  assign advance = release_now || issue;

  // output row, dropped once the ring frees it
  logic [6:0] freed_rows;
  logic       read_freed;
  logic       output_freed;

  assign freed_rows = advance ? target_row - read_pointer[6:0] : 7'd0;
  assign read_freed = read_address - read_pointer[6:0] < freed_rows;
  assign output_freed = output_row - read_pointer[6:0] < freed_rows;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
    end else if (read_enable) begin
      output_valid <= !read_freed;
    end else if (output_freed) begin
      output_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable)
      output_row <= read_address;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 8'd0;
      write_pointer <= 8'd0;
    end else begin
      write_pointer <= staging_write_pointer;
      if (advance)
        read_pointer <= read_pointer + {1'b0, target_row - read_pointer[6:0]};
    end
  end

endmodule
