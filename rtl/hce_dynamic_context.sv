module hce_dynamic_context
  import hce_pkg::*;
  import hce_dynamic_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            active,
  input  logic            register_write,
  input  write_select_t   register_write_select,
  input  logic [31:0]     register_write_data,
  input  logic            take,

  input  logic            table_load,
  input  table_state_t    table_next,
  input  logic            mode_load,
  input  mode_state_t     mode_next,
  input  logic            restart,

  input  logic            window_possible,
  input  logic            window_load,
  input  logic [15:0]     known_received,
  input  logic            window_empty,
  input  logic            window_close,
  input  logic [15:0]     eviction_floor,
  input  logic            section_open,
  input  logic [2:0]      uncounted,
  input  logic            reference_load,
  input  logic [DISTANCE_BITS-1:0] lowest,
  input  logic [DISTANCE_BITS-1:0] highest,
  input  logic            push,
  input  logic [6:0][DISTANCE_BITS-1:0] prefix_floor,

  output context_t        state
);

  logic enable;
  logic gated_clk;

  // the table and mode loads are late in their cycle, so the gate opens whenever the lookup field may load them
  assign enable = active | register_write | take | window_possible | section_open | reference_load | push | ~rst_n;

  hce_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // register copies
  // a write in the cycle of a take belongs to the next section start
  logic [CAPACITY_BITS-1:0] written;
  logic        smallest_kept;

  assign written = register_write_data[CAPACITY_BITS-1:0];
  assign smallest_kept = state.smallest_valid & ~take;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      state.mode_register <= 1'b0;
      state.restart_pending <= 1'b0;
      state.capacity_register <= CAPACITY_BITS'(HPACK_INITIAL_CAPACITY);
      state.change_pending <= 1'b0;
      state.smallest <= CAPACITY_BITS'(HPACK_INITIAL_CAPACITY);
      state.smallest_valid <= 1'b0;
      state.peer_register <= 20'd0;
    end else begin
      if (take) begin
        state.restart_pending <= 1'b0;
        state.change_pending <= 1'b0;
        state.smallest_valid <= 1'b0;
      end
      if (register_write) begin
        case (register_write_select)
          WRITE_CONTROL: begin
            state.mode_register <= register_write_data[0];
            if (register_write_data[0] != state.mode.qpack || register_write_data[1])
              state.restart_pending <= 1'b1;
          end
          WRITE_CAPACITY: begin
            state.capacity_register <= written;
            state.change_pending <= 1'b1;
            state.smallest_valid <= 1'b1;
            if (!smallest_kept || written < state.smallest)
              state.smallest <= written;
          end
          WRITE_PEER_MAXIMUM: begin
            state.peer_register <= register_write_data[19:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // table and mode
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      state.mode.qpack <= 1'b0;
      state.mode.capacity <= CAPACITY_BITS'(HPACK_INITIAL_CAPACITY);
      state.mode.peer_capacity <= '0;
      state.mode.twice_max_entries <= 16'd0;
      state.mode.reduction_pending <= 1'b0;
      state.table_state <= '0;
    end else begin
      if (mode_load)
        state.mode <= mode_next;
      if (table_load)
        state.table_state <= table_next;
    end
  end

  // open section and prefixes
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      state.window_empty <= 1'b1;
      state.uncounted <= 3'd0;
      state.referenced <= 1'b0;
      state.prefix_count <= 3'd0;
      state.history_count <= 3'd0;
    end else begin
      if (window_close)
        state.window_empty <= 1'b1;
      if (window_load)
        state.window_empty <= window_empty;
      if (section_open) begin
        state.uncounted <= uncounted;
        state.referenced <= 1'b0;
      end
      if (reference_load)
        state.referenced <= 1'b1;
      if (push) begin
        state.prefix_count <= state.prefix_count + 3'd1;
        if (state.history_count != 3'd7)
          state.history_count <= state.history_count + 3'd1;
      end
      if (restart) begin
        state.window_empty <= 1'b1;
        state.prefix_count <= 3'd0;
        state.history_count <= 3'd0;
      end
    end
  end

  // section data
  always_ff @(posedge gated_clk) begin
    if (window_load) begin
      state.known_received <= known_received;
      state.eviction_floor <= eviction_floor;
    end
    if (reference_load) begin
      state.lowest <= lowest;
      state.highest <= highest;
    end
    if (push)
      state.prefix_floor <= prefix_floor;
  end

endmodule
