module hce_dynamic_table
  import hce_pkg::*;
  import hce_dynamic_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            field_valid,
  input  field_t                          field,
  output logic                            field_ready,
  output logic                            accept_qpack,

  input  logic                            static_result_valid,
  input  static_result_t                  static_result,

  output logic [1:0]                      buffer_select,
  input  logic [511:0]                    buffer_bytes,
  output logic                            buffer_release_valid,
  output logic [1:0]                      buffer_release_index,
  output logic [1:0]                      huffman_select,
  input  logic [13:0]                     huffman_name_bytes,
  input  logic [13:0]                     huffman_value_bytes,

  output logic                            sweep_done,

  output logic                            decision_valid,
  output decision_t                       decision,
  input  logic                            decision_ready,

  output logic                            value_hint_valid,
  output logic [6:0]                      value_hint_row,

  input  logic                            register_write_valid,
  input  logic [1:0]                      register_write_context,
  input  write_select_t                   register_write_select,
  input  logic [31:0]                     register_write_data,

  output context_status_t [CONTEXTS-1:0]  context_status
);

  typedef enum logic [1:0] {
    TARGET_NONE = 2'd0,
    TARGET_PAIR = 2'd1,
    TARGET_NAME = 2'd2
  } target_t;

  // an idle unit waits in cycle 0, so that a field starts its slot in the cycle it is accepted
  logic       idle;
  logic       accept;

  // slot cycle, one flop a cycle because every step of the slot fans out from them
  logic [3:0] cycle_q;
  logic       sweeping_q;
  logic [7:0] sweep_row_q;
  logic       cycle_0;
  logic       cycle_1;
  logic       cycle_2;
  logic       cycle_3;

  assign cycle_0 = cycle_q[0];
  assign cycle_1 = cycle_q[1];
  assign cycle_2 = cycle_q[2];
  assign cycle_3 = cycle_q[3];
  assign sweep_done = ~sweeping_q & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_q <= 4'b0001;
      sweeping_q <= 1'b1;
      sweep_row_q <= 8'd0;
    end else begin
      if (!(cycle_0 && idle && !accept))
        cycle_q <= {cycle_q[2:0], cycle_q[3]};
      if (sweeping_q) begin
        sweep_row_q <= sweep_row_q + 8'd1;
        if (sweep_row_q == 8'(SWEEP_ROWS - 1))
          sweeping_q <= 1'b0;
      end
    end
  end

  // context state
  context_t        context_state [CONTEXTS];
  logic            take;
  logic            table_load;
  table_state_t    table_next;
  logic            mode_load;
  mode_state_t     mode_next;
  logic            restart_now;
  logic            window_possible;
  logic            window_load;
  logic            window_empty_next;
  logic            window_close;
  logic [1:0]      window_context;
  logic            section_open;
  logic [2:0]      uncounted_next;
  logic            reference_load;
  logic [DISTANCE_BITS-1:0] lowest_next;
  logic [DISTANCE_BITS-1:0] highest_next;
  logic            push;
  logic [1:0]      push_context;
  logic [6:0][DISTANCE_BITS-1:0] prefix_floor_next;

  // lookup stage, declared here because every step reads it
  logic            l_valid_q;
  field_t          l_field_q;
  taken_t          l_taken_q;
  logic            l_static_valid_q;
  static_result_t  l_static_q;
  logic            l_section_q;
  logic            l_open_q;
  logic            l_restart_q;
  logic            l_prologue_q;
  logic            l_main_q;
  logic            l_extra_q;
  logic            l_extra_rows_q;
  logic            l_extra_evict_q;
  logic [6:0]      l_value_row_q;
  logic            l_value_inside_q;
  logic            l_extra_done_q;
  logic [63:0]     l_name_copy_q;
  logic [63:0]     l_pair_copy_q;
  logic            l_pair_valid_q;
  logic [DISTANCE_BITS-1:0] l_pair_entry_q;
  logic [DISTANCE_BITS-1:0] l_name_entry_q;
  target_t         l_target_q;
  logic [7:0]      l_row_q;
  logic [2:0]      l_target_rows_q;
  logic            l_lengths_equal_q;
  logic            l_pair_full_q;
  logic            l_pair_name_q;
  logic            l_name_match_q;
  logic            l_name_checked_q;
  logic [TABLE_ROW_BITS-1:0] l_compare_q;
  logic signed [14:0] l_need_q;
  logic [DISTANCE_BITS-1:0] l_reads_q;
  logic [13:0]     l_freed_q;
  logic            l_enough_q;
  logic [DISTANCE_BITS-1:0] l_count_q;
  logic signed [14:0] l_threshold_q;
  logic [13:0]     l_bytes_kept_q;
  logic            l_read_late_q;
  logic [DISTANCE_BITS-1:0] l_floor_distance_q;
  logic [DISTANCE_BITS-1:0] l_history_distance_q;
  logic [DISTANCE_BITS-1:0] l_lowest_distance_q;
  logic [DISTANCE_BITS-1:0] l_pair_distance_q;
  logic [DISTANCE_BITS-1:0] l_name_distance_q;
  logic [DISTANCE_BITS-1:0] l_pair_index_q;
  logic [DISTANCE_BITS-1:0] l_name_index_q;
  logic [7:0]      l_pair_encoder_q;
  logic [7:0]      l_name_encoder_q;
  logic [1:0]      l_updates_q;
  logic [CAPACITY_BITS-1:0] l_update_first_q;
  logic [CAPACITY_BITS-1:0] l_update_second_q;
  logic            l_set_capacity_q;
  logic [CAPACITY_BITS-1:0] l_target_capacity_q;
  logic            l_qpack_change_q;

  logic [1:0]      l_context;
  context_t        l_state;
  logic [15:0]     field_entering_known_received;
  logic [15:0]     field_entering_eviction_floor;
  logic [1:0]      dc_context_q;

  // the table and mode take their own copy of the context number, to split the fan-out of the select
  logic [1:0]      l_table_context_q;
  table_state_t    l_table;
  mode_state_t     l_mode;

  assign l_context = l_field_q.context_id;
  assign l_state = context_state[l_context];
  assign l_table = context_state[l_table_context_q].table_state;
  assign l_mode = context_state[l_table_context_q].mode;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    hce_dynamic_context u_context (
      .clk                   (clk),
      .rst_n                 (rst_n),
      .scan_en               (scan_en),
      .active                (l_valid_q && l_context == 2'(c) && (cycle_0 || cycle_1 && l_section_q)),
      .register_write        (register_write_valid && register_write_context == 2'(c)),
      .register_write_select (register_write_select),
      .register_write_data   (register_write_data),
      .take                  (take && field.context_id == 2'(c)),
      .table_load            (table_load && l_context == 2'(c)),
      .table_next            (table_next),
      .mode_load             (mode_load && l_context == 2'(c)),
      .mode_next             (mode_next),
      .restart               (restart_now && l_context == 2'(c)),
      .window_possible       (window_possible && window_context == 2'(c)),
      .window_load           (window_load && window_context == 2'(c)),
      .known_received        (field_entering_known_received),
      .window_empty          (window_empty_next),
      .window_close          (window_close && l_context == 2'(c)),
      .eviction_floor        (field_entering_eviction_floor),
      .section_open          (section_open && l_context == 2'(c)),
      .uncounted             (uncounted_next),
      .reference_load        (reference_load && dc_context_q == 2'(c)),
      .lowest                (lowest_next),
      .highest               (highest_next),
      .push                  (push && push_context == 2'(c)),
      .prefix_floor          (prefix_floor_next),
      .state                 (context_state[c])
    );

    assign context_status[c].qpack = context_state[c].mode.qpack;
    assign context_status[c].reduction_pending = context_state[c].mode.reduction_pending;
    assign context_status[c].restart_pending = context_state[c].restart_pending;
    assign context_status[c].table_bytes = context_state[c].table_state.table_bytes;
    assign context_status[c].insert_count = context_state[c].table_state.insert_count;
  end

  // front register, between the handshake and the lookup stage
  logic           front_valid_q;
  field_t         front_field_q;
  taken_t         front_taken_q;
  logic           front_static_valid_q;
  static_result_t front_static_q;
  context_t       accept_state;
  logic           accept_restart;
  taken_t         accept_taken;
  logic           enter;
  logic           enter_direct;
  logic           entering_valid;
  field_t         entering_field;
  taken_t         entering_taken;
  logic           decide_now;

  assign field_ready = sweep_done & ~front_valid_q;
  assign accept = field_valid & field_ready;
  assign accept_state = context_state[field.context_id];
  assign take = accept & field.section_start;

  // a restart of the lookup field is taken into its context at the end of cycle 1
  assign accept_restart = field.section_start & accept_state.restart_pending;

  always_comb begin
    accept_qpack = accept_state.mode.qpack;
    if (l_valid_q && l_restart_q && l_context == field.context_id)
      accept_qpack = l_taken_q.mode;
    if (accept_restart)
      accept_qpack = accept_state.mode_register;
  end

  always_comb begin
    accept_taken.restart = accept_restart;
    accept_taken.mode = accept_state.mode_register;
    accept_taken.peer = accept_state.peer_register;
    accept_taken.change = field.section_start & accept_state.change_pending;
    accept_taken.capacity = accept_state.capacity_register;
    accept_taken.smallest = accept_state.smallest;
    accept_taken.smallest_valid = field.section_start & accept_state.smallest_valid;
  end

  logic static_to_lookup;
  logic static_to_front;

  assign static_to_lookup = static_result_valid & l_valid_q & ~l_static_valid_q;
  assign static_to_front = static_result_valid & ~static_to_lookup;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_valid_q <= 1'b0;
      front_static_valid_q <= 1'b0;
    end else begin
      if (accept && !enter_direct)
        front_valid_q <= 1'b1;
      else if (enter)
        front_valid_q <= 1'b0;
      if (accept || enter)
        front_static_valid_q <= 1'b0;
      else if (static_to_front)
        front_static_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      front_field_q <= field;
      front_taken_q <= accept_taken;
    end
    if (static_to_front)
      front_static_q <= static_result;
  end

  // field sizes and classes of the lookup field
  logic [11:0] name_length;
  logic [11:0] value_length;
  logic [12:0] field_length;
  logic [2:0]  field_rows;
  logic [2:0]  name_rows;
  logic        full_class;
  logic        name_class;
  logic [13:0] entry_size;

  assign name_length = l_field_q.name_length;
  assign value_length = l_field_q.value_length;
  assign field_length = 13'(name_length) + 13'(value_length);
  assign field_rows = 3'((field_length + 13'(TABLE_ROW_BYTES - 1)) >> $clog2(TABLE_ROW_BYTES))
                    | 3'(EMPTY_ENTRY_ROW && field_length == 13'd0);
  assign name_rows = 3'((name_length + 12'(TABLE_ROW_BYTES - 1)) >> $clog2(TABLE_ROW_BYTES));
  assign full_class = ~l_field_q.oversized & field_length <= 13'(FIELD_BUFFER_BYTES);
  assign name_class = ~l_field_q.oversized & ~full_class & name_length <= 12'(FIELD_BUFFER_BYTES);
  assign entry_size = 14'(field_length) + 14'(ENTRY_OVERHEAD);

  logic        insert_class;

  logic [DISTANCE_BITS-1:0] l_oldest;
  logic [DISTANCE_BITS-1:0] l_newest_count;
  logic [DISTANCE_BITS-1:0] l_live;

  assign l_oldest = l_table.oldest[DISTANCE_BITS-1:0];
  assign l_newest_count = l_table.insert_count[DISTANCE_BITS-1:0];
  assign l_live = l_newest_count - l_oldest;
  assign insert_class = full_class & ~l_field_q.no_insert & ~l_field_q.never_indexed
                      & entry_size <= 14'(l_mode.capacity)
                      & ~(l_mode.qpack & l_mode.reduction_pending);

  // macros
  logic         name_bucket_enable;
  logic         name_bucket_write;
  logic [7:0]   name_bucket_address;
  logic [63:0]  name_bucket_data;
  logic [63:0]  name_bucket_row;
  logic         pair_bucket_enable;
  logic         pair_bucket_write;
  logic [7:0]   pair_bucket_address;
  logic [63:0]  pair_bucket_data;
  logic [63:0]  pair_bucket_row;
  logic [CONTEXTS-1:0] meta_enable;
  logic         meta_write;
  logic [7:0]   meta_address;
  logic [63:0]  meta_data;
  logic [63:0]  meta_row [CONTEXTS];
  logic [3:0]   table_enable;
  logic         table_write;
  logic [7:0]   table_address;
  logic [TABLE_ROW_BITS-1:0] table_data;
  logic [TABLE_ROW_BITS-1:0] table_row [CONTEXTS];
  logic         name_bucket_clk;
  logic         pair_bucket_clk;
  logic [CONTEXTS-1:0] meta_clk;
  logic [3:0]   table_clk;

  hce_ram_256x64 u_name_bucket_ram (
    .clk          (name_bucket_clk),
    .chip_enable  (name_bucket_enable),
    .write_enable (name_bucket_write),
    .address      (name_bucket_address),
    .write_data   (name_bucket_data),
    .read_data    (name_bucket_row)
  );

  hce_ram_256x64 u_pair_bucket_ram (
    .clk          (pair_bucket_clk),
    .chip_enable  (pair_bucket_enable),
    .write_enable (pair_bucket_write),
    .address      (pair_bucket_address),
    .write_data   (pair_bucket_data),
    .read_data    (pair_bucket_row)
  );

  hce_ram_256x64 u_meta_ram_0 (
    .clk          (meta_clk[0]),
    .chip_enable  (meta_enable[0]),
    .write_enable (meta_write),
    .address      (meta_address),
    .write_data   (meta_data),
    .read_data    (meta_row[0])
  );

  hce_ram_256x64 u_meta_ram_1 (
    .clk          (meta_clk[1]),
    .chip_enable  (meta_enable[1]),
    .write_enable (meta_write),
    .address      (meta_address),
    .write_data   (meta_data),
    .read_data    (meta_row[1])
  );

  // contexts 2 and 3 have metadata memories of their own where a context holds 256 records
  hce_ram_256x64_optional #(
    .PRESENT (METADATA_RAMS > 2)
  ) u_meta_ram_2 (
    .clk          (meta_clk[2]),
    .chip_enable  (meta_enable[2]),
    .write_enable (meta_write),
    .address      (meta_address),
    .write_data   (meta_data),
    .read_data    (meta_row[2])
  );

  hce_ram_256x64_optional #(
    .PRESENT (METADATA_RAMS > 3)
  ) u_meta_ram_3 (
    .clk          (meta_clk[3]),
    .chip_enable  (meta_enable[3]),
    .write_enable (meta_write),
    .address      (meta_address),
    .write_data   (meta_data),
    .read_data    (meta_row[3])
  );

  // the design's file list gives the table memory wrapper, 256x128 or 256x256
  hce_table_ram u_table_ram_0 (
    .clk          (table_clk[0]),
    .chip_enable  (table_enable[0]),
    .write_enable (table_write),
    .address      (table_address),
    .write_data   (table_data),
    .read_data    (table_row[0])
  );

  hce_table_ram u_table_ram_1 (
    .clk          (table_clk[1]),
    .chip_enable  (table_enable[1]),
    .write_enable (table_write),
    .address      (table_address),
    .write_data   (table_data),
    .read_data    (table_row[1])
  );

  hce_table_ram u_table_ram_2 (
    .clk          (table_clk[2]),
    .chip_enable  (table_enable[2]),
    .write_enable (table_write),
    .address      (table_address),
    .write_data   (table_data),
    .read_data    (table_row[2])
  );

  hce_table_ram u_table_ram_3 (
    .clk          (table_clk[3]),
    .chip_enable  (table_enable[3]),
    .write_enable (table_write),
    .address      (table_address),
    .write_data   (table_data),
    .read_data    (table_row[3])
  );

  // records of a context fill a whole memory once it holds 256 entries
  localparam int META_CONTEXT_LOW = $clog2(CONTEXTS / METADATA_RAMS);
  localparam int ENTRY_ADDRESS_BITS = $clog2(ENTRIES_MAX);

  record_t                   record_out;
  logic [TABLE_ROW_BITS-1:0] ring_out;

  assign record_out = record_t'(meta_row[l_context[1:META_CONTEXT_LOW]][RECORD_BITS-1:0]);
  assign ring_out = table_row[l_context];

  // commit stage: an insert whose writes are under way
  logic        c_valid_q;
  logic        c_fresh_q;
  logic [1:0]  c_context_q;
  logic [DISTANCE_BITS-1:0] c_entry_q;
  logic [7:0]  c_start_q;
  logic [2:0]  c_rows_q;
  logic [1:0]  c_buffer_q;
  logic [5:0]  c_name_bucket_q;
  logic [7:0]  c_name_tag_q;
  logic [5:0]  c_pair_bucket_q;
  logic [7:0]  c_pair_tag_q;
  logic [63:0] c_name_row_q;
  logic [63:0] c_pair_row_q;
  logic        commit_busy;

  // rows 2 and 3 of a long insert take the next slot's cycles 0 and 1, which rows of 32 bytes never need
  localparam bit EXTRA_ROWS = FIELD_BUFFER_BYTES > 2 * TABLE_ROW_BYTES;

  assign commit_busy = EXTRA_ROWS & c_valid_q & ~c_fresh_q;

  // hit select, cycle 1
  logic [DISTANCE_BITS-1:0] window_low;
  logic [7:0] window_high;
  logic [DISTANCE_BITS-1:0] window_length;
  logic       window_empty;
  logic       window_full;
  logic       name_same_row;
  logic       pair_same_row;
  logic       name_fresh_hit;
  logic       pair_fresh_hit;
  logic       name_select_valid;
  logic [DISTANCE_BITS-1:0] name_select_entry;
  logic       pair_select_valid;
  logic [DISTANCE_BITS-1:0] pair_select_entry;
  logic       pair_hit;
  logic       name_hit;
  target_t    main_target;
  logic       fresh_here;

  assign window_low = l_oldest;
  assign window_high = l_mode.qpack ? l_state.known_received[7:0] : l_newest_count[7:0];
  assign window_empty = l_restart_q | l_mode.qpack & l_state.window_empty;

  // a window of 256 entries starts and ends on one slot number, so its length tells it from an empty one
  assign window_length = l_mode.qpack ? l_state.known_received[DISTANCE_BITS-1:0] - l_oldest : l_live;
  assign window_full = DISTANCE_BITS > 8 && window_length[DISTANCE_BITS-1];
  assign fresh_here = c_valid_q & c_fresh_q & c_context_q == l_context;
  assign name_same_row = fresh_here & c_name_bucket_q == l_field_q.name_hash[5:0];
  assign pair_same_row = fresh_here & c_pair_bucket_q == l_field_q.pair_hash[5:0];

  // a fresh insert lies above the Known Received Count, so only HPACK takes it
  assign name_fresh_hit = name_same_row & c_name_tag_q == l_field_q.name_hash[13:6]
                        & ~l_mode.qpack & ~l_restart_q;
  assign pair_fresh_hit = pair_same_row & c_pair_tag_q == l_field_q.pair_hash[13:6]
                        & ~l_mode.qpack & ~l_restart_q;

  hce_dynamic_select u_name_select (
    .row          (name_bucket_row),
    .tag          (l_field_q.name_hash[13:6]),
    .window_low   (window_low),
    .window_high  (window_high),
    .window_empty (window_empty),
    .window_full  (window_full),
    .same_row     (name_same_row),
    .fresh_hit    (name_fresh_hit),
    .fresh_entry  (c_entry_q),
    .valid        (name_select_valid),
    .entry        (name_select_entry)
  );

  hce_dynamic_select u_pair_select (
    .row          (pair_bucket_row),
    .tag          (l_field_q.pair_hash[13:6]),
    .window_low   (window_low),
    .window_high  (window_high),
    .window_empty (window_empty),
    .window_full  (window_full),
    .same_row     (pair_same_row),
    .fresh_hit    (pair_fresh_hit),
    .fresh_entry  (c_entry_q),
    .valid        (pair_select_valid),
    .entry        (pair_select_entry)
  );

  // a pair candidate that fails in its name is not followed by a name lookup, so the name
  // candidate is verified only when there is no pair candidate
  assign pair_hit = pair_select_valid & full_class;
  assign name_hit = name_select_valid & (full_class | name_class);
  assign main_target = pair_hit ? TARGET_PAIR : name_hit ? TARGET_NAME : TARGET_NONE;

  // row compare: cycle 3 against the buffer, cycle 0 against the captured bytes
  logic [1:0]   compare_row_early;
  logic [1:0]   compare_row_late;
  logic [TABLE_ROW_BITS-1:0] buffer_early;
  logic [TABLE_ROW_BITS-1:0] buffer_late;
  logic         early_full;
  logic         early_name;
  logic         late_full;
  logic         late_name;
  logic [TABLE_ROW_BYTES-1:0] early_name_mask;
  logic [TABLE_ROW_BYTES-1:0] late_name_mask;
  logic [TABLE_ROW_BYTES-1:0] early_equal;
  logic [TABLE_ROW_BYTES-1:0] late_equal;

  assign compare_row_early = EXTRA_ROWS && l_extra_rows_q ? 2'd2 : 2'd0;
  assign compare_row_late = EXTRA_ROWS && l_extra_rows_q ? 2'd3 : 2'd1;
  assign buffer_early = TABLE_ROW_BITS'(buffer_bytes >> TABLE_ROW_BITS * compare_row_early);
  assign buffer_late = TABLE_ROW_BITS'(buffer_bytes >> TABLE_ROW_BITS * compare_row_late);

  for (genvar k = 0; k < TABLE_ROW_BYTES; k++) begin : g_byte
    assign early_equal[k] = ring_out[8 * k +: 8] == buffer_early[8 * k +: 8];
    assign late_equal[k] = ring_out[8 * k +: 8] == l_compare_q[8 * k +: 8];
    assign early_name_mask[k] = 12'(TABLE_ROW_BYTES * compare_row_early + k) < name_length;
    assign late_name_mask[k] = 12'(TABLE_ROW_BYTES * compare_row_late + k) < name_length;
  end

  assign early_full = &early_equal;
  assign early_name = &(early_equal | ~early_name_mask);
  assign late_full = &late_equal;
  assign late_name = &(late_equal | ~late_name_mask);

  // verification state after this cycle 0
  logic       verifying;
  logic       late_applies;
  logic       late_name_applies;
  logic       pair_full_after;
  logic       pair_name_after;
  logic       name_match_after;
  logic       name_checked_after;
  logic       rows_left;
  logic       more_rows;
  logic       dynamic_full;
  logic       dynamic_name;
  logic [DISTANCE_BITS-1:0] dynamic_entry;

  assign verifying = l_main_q | l_extra_rows_q;
  assign late_applies = verifying & l_target_q != TARGET_NONE & 3'(compare_row_late) < l_target_rows_q;
  assign late_name_applies = late_applies & 3'(compare_row_late) < name_rows;
  assign pair_full_after = l_pair_full_q & (~late_applies | l_target_q != TARGET_PAIR | late_full);
  assign pair_name_after = l_pair_name_q & (~late_name_applies | l_target_q != TARGET_PAIR | late_name);
  assign name_match_after = l_name_match_q & (~late_name_applies | l_target_q != TARGET_NAME | late_name);
  assign name_checked_after = l_name_checked_q | verifying & l_target_q == TARGET_NAME;
  assign rows_left = EXTRA_ROWS & verifying & l_target_rows_q > 3'(compare_row_late) + 3'd1;
  assign more_rows = rows_left & (l_target_q == TARGET_PAIR ? pair_full_after & l_lengths_equal_q
                                                                | pair_name_after & name_rows > 3'd2
                                                              : name_match_after);
  assign dynamic_full = l_pair_valid_q & l_lengths_equal_q & pair_full_after & ~more_rows;
  assign dynamic_name = l_pair_valid_q & pair_name_after | name_checked_after & name_match_after;
  assign dynamic_entry = l_pair_valid_q & pair_name_after ? l_pair_entry_q : l_name_entry_q;

  // evictions: the record read in cycle 3 arrives with this cycle 0
  logic        late_counted;
  logic        late_enough;
  logic        enough;
  logic [DISTANCE_BITS-1:0] eviction_count;
  logic [13:0] freed_bytes;

  logic [13:0] late_size;
  logic [13:0] bytes_kept;

  assign late_counted = l_read_late_q & ~l_enough_q;
  assign late_size = late_counted ? 14'(record_out.length) + 14'(ENTRY_OVERHEAD) : 14'd0;
  assign bytes_kept = l_bytes_kept_q - late_size;
  assign late_enough = late_counted & (l_threshold_q[14] | $signed({2'b00, record_out.length}) >= l_threshold_q);
  assign enough = l_enough_q | late_enough;
  assign eviction_count = late_enough ? l_reads_q : l_count_q;
  assign freed_bytes = l_freed_q + late_size;

  // representation policy
  logic            static_full;
  logic            static_name;
  logic            literal;
  kind_t           kind;
  name_reference_t name_reference;
  logic            references;
  logic [DISTANCE_BITS-1:0] reference_distance;
  logic            bound_ok;
  logic            insert_wanted;
  logic            evict_wanted;
  logic            evict_more;
  logic            insert;

  assign static_full = l_static_q.full_valid & ~l_field_q.never_indexed;
  assign static_name = l_static_q.name_valid;

  always_comb begin
    kind = KIND_LITERAL;
    if (!l_field_q.oversized && !l_field_q.never_indexed) begin
      if (static_full)
        kind = KIND_INDEXED_STATIC;
      else if (dynamic_full)
        kind = KIND_INDEXED_DYNAMIC;
    end
  end

  assign literal = kind == KIND_LITERAL;

  always_comb begin
    name_reference = NAME_LITERAL;
    if (literal && !l_field_q.oversized) begin
      if (static_name)
        name_reference = NAME_STATIC;
      else if (dynamic_name)
        name_reference = NAME_DYNAMIC;
    end
  end

  logic pair_referenced;

  assign references = kind == KIND_INDEXED_DYNAMIC | name_reference == NAME_DYNAMIC;
  assign pair_referenced = kind == KIND_INDEXED_DYNAMIC | l_pair_valid_q & pair_name_after;
  assign reference_distance = l_pair_valid_q & pair_name_after ? l_pair_distance_q : l_name_distance_q;
  logic within_floors;
  logic reads_past_floors;

  assign within_floors = eviction_count <= l_floor_distance_q & eviction_count <= l_history_distance_q
                       & eviction_count <= l_lowest_distance_q;
  assign reads_past_floors = l_reads_q >= l_floor_distance_q | l_reads_q >= l_history_distance_q
                           | l_reads_q >= l_lowest_distance_q;
  assign bound_ok = ~l_mode.qpack
                  | within_floors & (name_reference != NAME_DYNAMIC | eviction_count <= reference_distance);
  assign insert_wanted = literal & insert_class;
  assign evict_wanted = insert_class & ~static_full & ~enough & l_reads_q < l_live;
  assign evict_more = evict_wanted & ~dynamic_full & ~more_rows;
  assign insert = insert_wanted & enough & bound_ok;

  // slot control at cycle 0
  logic lookup_ready;
  logic hold_needed;
  logic out_ready;
  logic extra_now;
  logic prologue_end;
  logic prologue_apply;
  logic prologue_fail;
  logic lookup_free;
  logic main_start;
  logic out_valid_q;

  assign lookup_ready = l_valid_q & ~l_prologue_q & l_static_valid_q;
  assign hold_needed = ~l_extra_done_q & more_rows | evict_more;
  assign out_ready = ~out_valid_q | decision_ready;
  assign decide_now = cycle_0 & lookup_ready & ~hold_needed & ~commit_busy & out_ready;
  assign extra_now = cycle_0 & lookup_ready & hold_needed;

  // a QPACK reduction fails once more entries would go than the bound lets
  assign prologue_fail = l_qpack_change_q & (enough ? ~within_floors : reads_past_floors);
  assign prologue_end = cycle_0 & l_valid_q & l_prologue_q & (enough | prologue_fail);
  assign prologue_apply = prologue_end & ~prologue_fail;

  assign lookup_free = ~l_valid_q | decide_now;
  assign enter_direct = cycle_0 & accept & ~l_valid_q;
  assign enter = cycle_0 & front_valid_q & lookup_free | enter_direct;
  assign entering_valid = front_valid_q | accept;
  assign entering_field = front_valid_q ? front_field_q : field;
  assign entering_taken = front_valid_q ? front_taken_q : accept_taken;

  assign main_start = enter | prologue_end;

  // table state after a decision or after the evictions of a capacity change
  logic [15:0] modulo_step;

  assign modulo_step = l_table.insert_modulo + 16'd1;

  logic        section_change;
  logic        section_qpack;
  logic [CAPACITY_BITS-1:0] section_target;
  logic [CAPACITY_BITS-1:0] section_smallest;
  logic        section_two;
  logic [CAPACITY_BITS-1:0] section_limit;
  logic [13:0] section_bytes;
  logic        section_evicts;
  logic        section_silent;
  logic [CAPACITY_BITS-1:0] restart_capacity;
  mode_state_t restart_mode;

  always_comb begin
    table_load = 1'b0;
    table_next = l_table;
    mode_load = 1'b0;
    mode_next = l_mode;
    restart_now = 1'b0;

    if (decide_now && insert) begin
      table_load = 1'b1;
      table_next.insert_count = l_table.insert_count + 16'd1;
      table_next.insert_modulo = modulo_step == l_mode.twice_max_entries ? 16'd0 : modulo_step;
      table_next.oldest = l_table.oldest + 16'(eviction_count);
      table_next.table_bytes = CAPACITY_BITS'(bytes_kept + entry_size);
      table_next.ring_head = l_table.ring_head + 8'(field_rows);
    end

    if (prologue_end) begin
      mode_load = 1'b1;
      if (prologue_apply) begin
        table_load = 1'b1;
        table_next.oldest = l_table.oldest + 16'(eviction_count);
        table_next.table_bytes = CAPACITY_BITS'(bytes_kept);
      end
      if (l_qpack_change_q) begin
        mode_next.reduction_pending = prologue_fail;
        if (prologue_apply)
          mode_next.capacity = l_target_capacity_q;
      end
    end

    if (cycle_1 && l_valid_q && l_section_q) begin
      if (l_taken_q.restart) begin
        restart_now = 1'b1;
        table_load = 1'b1;
        table_next.insert_count = 16'd0;
        table_next.insert_modulo = 16'd0;
        table_next.oldest = 16'd0;
        table_next.table_bytes = '0;
        mode_load = 1'b1;
        mode_next = restart_mode;
      end
      if (section_change) begin
        mode_load = 1'b1;
        if (!section_qpack) begin
          mode_next.capacity = section_target;
        end else if (!section_evicts) begin
          mode_next.capacity = section_target;
          mode_next.reduction_pending = 1'b0;
        end
      end
    end
  end

  // section start, cycle 1: restart, then a capacity change
  assign restart_capacity = l_taken_q.mode ? '0 : CAPACITY_BITS'(HPACK_INITIAL_CAPACITY);

  always_comb begin
    restart_mode.qpack = l_taken_q.mode;
    restart_mode.capacity = restart_capacity;
    restart_mode.peer_capacity = l_taken_q.peer > 20'(TABLE_CAPACITY_MAX) ? CAPACITY_BITS'(TABLE_CAPACITY_MAX)
                                                                          : l_taken_q.peer[CAPACITY_BITS-1:0];
    restart_mode.twice_max_entries = {l_taken_q.peer[19:5], 1'b0};
    restart_mode.reduction_pending = 1'b0;
  end

  always_comb begin
    mode_state_t base;
    logic [CAPACITY_BITS-1:0] clamped;
    logic [CAPACITY_BITS-1:0] smallest;

    base = l_taken_q.restart ? restart_mode : l_mode;
    section_qpack = base.qpack;
    section_bytes = l_taken_q.restart ? 14'd0 : 14'(l_table.table_bytes);
    section_change = l_taken_q.change
                   | l_taken_q.restart & l_taken_q.capacity != restart_capacity
                   | base.qpack & base.reduction_pending;
    clamped = l_taken_q.capacity > CAPACITY_BITS'(TABLE_CAPACITY_MAX) ? CAPACITY_BITS'(TABLE_CAPACITY_MAX)
                                                                     : l_taken_q.capacity;
    smallest = l_taken_q.smallest > CAPACITY_BITS'(TABLE_CAPACITY_MAX) ? CAPACITY_BITS'(TABLE_CAPACITY_MAX)
                                                                      : l_taken_q.smallest;
    section_target = clamped;
    if (base.qpack && base.peer_capacity < clamped)
      section_target = base.peer_capacity;
    section_smallest = smallest;
    section_two = ~base.qpack & l_taken_q.smallest_valid & smallest < clamped;
    section_limit = section_two ? smallest : section_target;
    section_evicts = section_change & section_bytes > 14'(section_limit);
    section_silent = base.qpack & base.peer_capacity == '0;
  end

  // eviction reads, cycles 2 and 3
  logic               eviction_read;
  logic [7:0]         eviction_entry;
  logic signed [14:0] insert_need;
  logic signed [14:0] need_now;
  logic               enough_now;

  assign insert_need = $signed({1'b0, l_table.table_bytes}) + $signed({1'b0, entry_size})
                     - $signed(15'(l_mode.capacity));
  assign need_now = l_main_q & ~l_prologue_q & cycle_2 ? insert_need : l_need_q;
  assign enough_now = l_enough_q | need_now <= 0;
  assign eviction_entry = 8'(l_oldest + l_reads_q);
  // the first read does not wait for the need, which is known only at its end
  assign eviction_read = l_valid_q & (cycle_2 | cycle_3) & ~l_enough_q & l_reads_q < l_live
                       & (l_prologue_q | l_main_q & insert_class | l_extra_q & l_extra_evict_q);

  // floors of the open section, cycle 3
  logic [2:0] uncounted_now;
  logic       referenced_now;
  logic [2:0] uncounted_used;
  logic [DISTANCE_BITS-1:0] floor_distance;
  logic [DISTANCE_BITS-1:0] history_distance;
  logic [DISTANCE_BITS-1:0] lowest_distance;
  logic [15:0] floor_gap;

  assign uncounted_next = l_state.prefix_count - l_field_q.floor_sequence;
  assign uncounted_now = section_open ? uncounted_next : l_state.uncounted;
  assign referenced_now = ~section_open & l_state.referenced;
  assign uncounted_used = uncounted_now < l_state.history_count ? uncounted_now : l_state.history_count;
  assign floor_gap = l_state.eviction_floor - l_table.oldest;
  assign floor_distance = |floor_gap[15:DISTANCE_BITS] ? '1 : floor_gap[DISTANCE_BITS-1:0];
  logic [DISTANCE_BITS-1:0] history_floor;

  always_comb begin
    history_floor = l_state.prefix_floor[0];
    for (int j = 1; j < 7; j++)
      if (uncounted_used == 3'(j + 1))
        history_floor = l_state.prefix_floor[j];
  end

  assign history_distance = uncounted_used == 3'd0 ? '1 : history_floor - l_oldest;
  assign lowest_distance = referenced_now ? l_state.lowest - l_oldest : '1;

  assign section_open = cycle_3 & l_valid_q & l_open_q;

  // section of a field that enters the lookup stage
  // the window closes once the Known Received Count lies behind the oldest entry, also when the
  // insert decided in the same cycle 0 evicts past it
  context_t    entering_state;
  logic [15:0] entering_behind;
  logic [15:0] entering_live;
  logic [15:0] entering_gap;
  logic [15:0] known_gap;
  logic        gap_below_count;

  assign entering_state = context_state[entering_field.context_id];
  assign entering_behind = entering_state.table_state.insert_count - entering_field.known_received;
  assign entering_live = entering_state.table_state.insert_count - entering_state.table_state.oldest;
  assign entering_gap = entering_field.known_received - entering_state.table_state.oldest;
  assign window_empty_next = entering_behind > entering_live
                           | table_load & l_context == entering_field.context_id
                             & ~|entering_gap[15:DISTANCE_BITS] & entering_gap[DISTANCE_BITS-1:0] < eviction_count;
  assign known_gap = l_state.known_received - l_table.oldest;
  assign gap_below_count = ~|known_gap[15:DISTANCE_BITS] & known_gap[DISTANCE_BITS-1:0] < eviction_count;
  assign window_close = cycle_0 & l_mode.qpack & (decide_now & insert | prologue_apply) & gap_below_count;

  assign field_entering_known_received = entering_field.known_received;
  assign field_entering_eviction_floor = entering_field.eviction_floor;
  assign window_context = entering_field.context_id;
  assign window_possible = cycle_0 & entering_valid & entering_field.section_start;
  assign window_load = window_possible & enter;

  // lookup stage registers
  logic        eviction_read_early_q;
  logic [13:0] early_size;
  logic        early_counted;
  logic [13:0] early_freed;
  logic        early_enough;

  assign early_size = 14'(record_out.length) + 14'(ENTRY_OVERHEAD);
  assign early_counted = eviction_read_early_q & ~l_enough_q;
  assign early_freed = early_counted ? l_freed_q + early_size : l_freed_q;
  assign early_enough = early_counted & $signed({1'b0, early_freed}) >= l_need_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l_valid_q <= 1'b0;
      l_static_valid_q <= 1'b0;
      l_section_q <= 1'b0;
      l_open_q <= 1'b0;
      l_restart_q <= 1'b0;
      l_prologue_q <= 1'b0;
      l_main_q <= 1'b0;
      l_extra_q <= 1'b0;
      l_extra_rows_q <= 1'b0;
      l_extra_evict_q <= 1'b0;
      l_extra_done_q <= 1'b0;
      l_read_late_q <= 1'b0;
    end else begin
      if (static_to_lookup)
        l_static_valid_q <= 1'b1;
      l_read_late_q <= eviction_read & cycle_3;

      // cycle 0: decide, hold, or start a field
      if (cycle_0) begin
        l_main_q <= main_start;
        l_extra_q <= extra_now;
        l_extra_rows_q <= extra_now & more_rows;
        l_extra_evict_q <= extra_now & evict_wanted;
        if (extra_now && more_rows)
          l_extra_done_q <= 1'b1;
        if (decide_now)
          l_valid_q <= 1'b0;
        if (prologue_end)
          l_prologue_q <= 1'b0;
        if (enter) begin
          l_valid_q <= 1'b1;
          l_static_valid_q <= front_valid_q & (front_static_valid_q | static_to_front);
          l_section_q <= entering_field.section_start;
          l_open_q <= entering_field.section_start;
          l_restart_q <= entering_taken.restart;
          l_extra_done_q <= 1'b0;
        end
      end

      // cycle 1: section start
      if (cycle_1) begin
        l_section_q <= 1'b0;
        l_restart_q <= 1'b0;
        if (l_valid_q && l_section_q && section_evicts)
          l_prologue_q <= 1'b1;
      end

      if (cycle_3)
        l_open_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (static_to_lookup)
      l_static_q <= static_result;

    if (cycle_0) begin
      l_pair_full_q <= pair_full_after;
      l_pair_name_q <= pair_name_after;
      l_name_match_q <= name_match_after;
      l_name_checked_q <= name_checked_after;
      l_freed_q <= freed_bytes;
      l_enough_q <= enough;
      l_count_q <= eviction_count;
      if (enter) begin
        l_field_q <= entering_field;
        l_value_row_q <= entering_field.staging_start[9:3] + entering_field.name_length[9:3];
        l_value_inside_q <= entering_field.name_length[2:0] != 3'd0
                          && 13'(entering_field.name_length[2:0]) + 13'(entering_field.value_length) > 13'd8;
        l_table_context_q <= entering_field.context_id;
        l_taken_q <= entering_taken;
        l_static_q <= front_static_valid_q ? front_static_q : static_result;
        l_updates_q <= 2'd0;
        l_set_capacity_q <= 1'b0;
        l_qpack_change_q <= 1'b0;
      end
      if (main_start) begin
        l_pair_valid_q <= 1'b0;
        l_target_q <= TARGET_NONE;
        l_name_checked_q <= 1'b0;
        l_pair_full_q <= 1'b0;
        l_pair_name_q <= 1'b0;
        l_name_match_q <= 1'b0;
        l_target_rows_q <= 3'd0;
        l_lengths_equal_q <= 1'b0;
      end
      if (prologue_apply && l_qpack_change_q)
        l_set_capacity_q <= 1'b1;
    end

    // cycle 1: hit select, eviction engine start, section start
    if (cycle_1) begin
      if (l_main_q) begin
        l_name_copy_q <= name_bucket_row;
        l_pair_copy_q <= pair_bucket_row;
        l_pair_valid_q <= pair_hit;
        l_pair_entry_q <= pair_select_entry;
        l_name_entry_q <= name_select_entry;
        l_target_q <= main_target;
      end
      if (l_main_q || l_valid_q && l_section_q) begin
        l_reads_q <= '0;
        l_freed_q <= 14'd0;
        l_enough_q <= 1'b0;
        l_count_q <= '0;
      end
      if (l_valid_q && l_section_q) begin
        if (section_change && !section_qpack) begin
          l_updates_q <= section_two ? 2'd2 : 2'd1;
          l_update_first_q <= section_two ? section_smallest : section_target;
          l_update_second_q <= section_target;
        end
        if (section_change && section_qpack) begin
          l_target_capacity_q <= section_target;
          // no encoder instruction while the peer allows no table (RFC 9204, section 3.2.3)
          l_set_capacity_q <= ~section_evicts & ~section_silent;
          l_qpack_change_q <= section_evicts;
        end
        if (section_evicts) begin
          l_need_q <= $signed({1'b0, section_bytes}) - $signed(15'(section_limit));
          l_target_q <= TARGET_NONE;
        end
      end
    end

    // the fresh insert rewrites the rows that the lookup field copied in cycle 0
    if (cycle_2 && fresh_here && l_main_q && name_same_row)
      l_name_copy_q <= c_name_row_q;
    if (cycle_3 && fresh_here && l_main_q && pair_same_row)
      l_pair_copy_q <= c_pair_row_q;

    // cycle 2: record of the candidate, first eviction read
    if (cycle_2) begin
      if (l_main_q && !l_prologue_q)
        l_need_q <= insert_need;
      if (enough_now)
        l_enough_q <= 1'b1;
      if (eviction_read)
        l_reads_q <= l_reads_q + 1'b1;
      if (l_main_q && !l_prologue_q && l_target_q != TARGET_NONE) begin
        logic name_equal_length;
        logic lengths_equal;

        name_equal_length = record_out.name_length == name_length;
        lengths_equal = name_equal_length & record_out.value_length == value_length;
        l_row_q <= record_out.row;
        if (l_target_q == TARGET_PAIR) begin
          l_lengths_equal_q <= lengths_equal;
          l_pair_full_q <= lengths_equal;
          l_pair_name_q <= name_equal_length;
          l_target_rows_q <= lengths_equal ? field_rows : name_equal_length ? name_rows : 3'd0;
        end else begin
          l_name_match_q <= name_equal_length;
          l_target_rows_q <= name_equal_length ? name_rows : 3'd0;
        end
      end
    end

    // cycle 3: first row compare, record of the first eviction read
    if (cycle_3) begin
      l_compare_q <= buffer_late;
      l_threshold_q <= l_need_q - $signed({1'b0, early_freed}) - 15'sd32;
      l_bytes_kept_q <= 14'(l_table.table_bytes) - early_freed;
      l_freed_q <= early_freed;
      if (early_enough) begin
        l_enough_q <= 1'b1;
        l_count_q <= l_reads_q;
      end
      if (eviction_read)
        l_reads_q <= l_reads_q + 1'b1;
      if (verifying && l_target_q != TARGET_NONE && 3'(compare_row_early) < l_target_rows_q) begin
        if (l_target_q == TARGET_PAIR) begin
          l_pair_full_q <= l_pair_full_q & early_full;
          l_pair_name_q <= l_pair_name_q & (early_name | ~(3'(compare_row_early) < name_rows));
        end else begin
          l_name_match_q <= l_name_match_q & (early_name | ~(3'(compare_row_early) < name_rows));
        end
      end
      l_floor_distance_q <= floor_distance;
      l_history_distance_q <= history_distance;
      l_lowest_distance_q <= lowest_distance;
      l_pair_distance_q <= l_pair_entry_q - l_oldest;
      l_name_distance_q <= l_name_entry_q - l_oldest;
      l_pair_encoder_q <= 8'(l_newest_count - 1'b1 - l_pair_entry_q);
      l_name_encoder_q <= 8'(l_newest_count - 1'b1 - l_name_entry_q);
      l_pair_index_q <= l_mode.qpack ? l_state.known_received[DISTANCE_BITS-1:0] - 1'b1 - l_pair_entry_q
                                     : l_newest_count + DISTANCE_BITS'(61) - l_pair_entry_q;
      l_name_index_q <= l_mode.qpack ? l_state.known_received[DISTANCE_BITS-1:0] - 1'b1 - l_name_entry_q
                                     : l_newest_count + DISTANCE_BITS'(61) - l_name_entry_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      eviction_read_early_q <= 1'b0;
    else
      eviction_read_early_q <= eviction_read & cycle_2;
  end

  // commit stage
  logic [63:0] name_row_shifted;
  logic [63:0] pair_row_shifted;

  assign name_row_shifted = {l_name_copy_q[47:0], l_newest_count[7:0], l_field_q.name_hash[13:6]};
  assign pair_row_shifted = {l_pair_copy_q[47:0], l_newest_count[7:0], l_field_q.pair_hash[13:6]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid_q <= 1'b0;
      c_fresh_q <= 1'b0;
    end else begin
      if (decide_now && insert) begin
        c_valid_q <= 1'b1;
        c_fresh_q <= 1'b1;
      end else if (cycle_1 && commit_busy) begin
        c_valid_q <= 1'b0;
      end else if (cycle_3 && c_fresh_q) begin
        c_fresh_q <= 1'b0;
        if (c_rows_q <= 3'd2)
          c_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cycle_0 && !commit_busy) begin
      c_context_q <= l_context;
      c_entry_q <= l_newest_count;
      c_start_q <= l_table.ring_head;
      c_rows_q <= field_rows;
      c_buffer_q <= l_field_q.buffer_index;
      c_name_bucket_q <= l_field_q.name_hash[5:0];
      c_name_tag_q <= l_field_q.name_hash[13:6];
      c_pair_bucket_q <= l_field_q.pair_hash[5:0];
      c_pair_tag_q <= l_field_q.pair_hash[13:6];
      c_name_row_q <= name_row_shifted;
      c_pair_row_q <= pair_row_shifted;
    end
  end

  // buffer release in cycle 1: the decision of cycle 0 without insert, or the last row write of an insert
  // these never meet, since a slot with a decision has no rows 2 and 3 to write
  logic       release_q;
  logic [1:0] release_index_q;
  logic       commit_release;

  assign commit_release = cycle_1 & c_valid_q & (commit_busy | c_rows_q <= 3'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_q <= 1'b0;
    end else begin
      release_q <= decide_now & ~insert;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_now)
      release_index_q <= l_field_q.buffer_index;
  end

  // the Huffman sizes are final one cycle after the field is offered, and are read here by
  // buffer while the field is decided, before its buffer is released
  assign huffman_select = l_field_q.buffer_index;

  assign buffer_release_valid = release_q | commit_release;
  assign buffer_release_index = commit_release ? c_buffer_q : release_index_q;

  // field buffer reads
  always_comb begin
    buffer_select = l_field_q.buffer_index;
    if (cycle_1 || cycle_0 && commit_busy)
      buffer_select = c_buffer_q;
  end

  // macro ports
  logic [1:0] read_context;
  logic [5:0] read_name_bucket;
  logic [5:0] read_pair_bucket;
  logic       bucket_read;
  logic       candidate_read;
  logic [DISTANCE_BITS-1:0] candidate_entry;
  logic       verify_read;
  logic [7:0] verify_row;

  assign bucket_read = cycle_0 & (entering_valid | l_valid_q & l_prologue_q);
  assign read_context = l_valid_q & l_prologue_q ? l_context : entering_field.context_id;
  assign read_name_bucket = l_valid_q & l_prologue_q ? l_field_q.name_hash[5:0] : entering_field.name_hash[5:0];
  assign read_pair_bucket = l_valid_q & l_prologue_q ? l_field_q.pair_hash[5:0] : entering_field.pair_hash[5:0];

  always_comb begin
    name_bucket_enable = 1'b0;
    name_bucket_write = 1'b0;
    name_bucket_address = {read_context, read_name_bucket};
    name_bucket_data = c_name_row_q;
    pair_bucket_enable = 1'b0;
    pair_bucket_write = 1'b0;
    pair_bucket_address = {read_context, read_pair_bucket};
    pair_bucket_data = c_pair_row_q;
    if (sweeping_q) begin
      name_bucket_enable = 1'b1;
      name_bucket_write = 1'b1;
      name_bucket_address = sweep_row_q;
      name_bucket_data = 64'd0;
      pair_bucket_enable = 1'b1;
      pair_bucket_write = 1'b1;
      pair_bucket_address = sweep_row_q;
      pair_bucket_data = 64'd0;
    end else begin
      if (bucket_read) begin
        name_bucket_enable = 1'b1;
        pair_bucket_enable = 1'b1;
      end
      if (cycle_2 && c_valid_q && c_fresh_q) begin
        name_bucket_enable = 1'b1;
        name_bucket_write = 1'b1;
        name_bucket_address = {c_context_q, c_name_bucket_q};
      end
      if (cycle_3 && c_valid_q && c_fresh_q) begin
        pair_bucket_enable = 1'b1;
        pair_bucket_write = 1'b1;
        pair_bucket_address = {c_context_q, c_pair_bucket_q};
      end
    end
  end

  assign candidate_read = cycle_1 & l_valid_q & l_main_q & main_target != TARGET_NONE;
  assign candidate_entry = pair_hit ? pair_select_entry : name_select_entry;

  record_t written_record;

  always_comb begin
    written_record.length = field_length;
    written_record.value_length = value_length;
    written_record.name_length = name_length;
    written_record.row = l_table.ring_head;
  end

  // the insert decision comes late in cycle 0, so it drives only the chip enables of that cycle's writes
  always_comb begin
    meta_enable = '0;
    meta_write = 1'b0;
    meta_address = 8'({l_context, eviction_entry[ENTRY_ADDRESS_BITS-1:0]});
    meta_data = {{64 - RECORD_BITS{1'b0}}, written_record};
    if (cycle_0) begin
      meta_write = 1'b1;
      meta_address = 8'({l_context, l_newest_count[ENTRY_ADDRESS_BITS-1:0]});
      meta_enable[l_context[1:META_CONTEXT_LOW]] = decide_now & insert;
    end
    if (candidate_read) begin
      meta_address = 8'({l_context, candidate_entry[ENTRY_ADDRESS_BITS-1:0]});
      meta_enable[l_context[1:META_CONTEXT_LOW]] = 1'b1;
    end
    if (eviction_read)
      meta_enable[l_context[1:META_CONTEXT_LOW]] = 1'b1;
  end

  assign verify_read = l_valid_q & ~l_prologue_q & l_target_q != TARGET_NONE
                     & (cycle_2 | cycle_3) & (l_main_q | l_extra_rows_q);

  always_comb begin
    logic [2:0] part;

    part = {1'b0, l_extra_rows_q, cycle_3};
    verify_row = l_row_q + 8'(part);
    if (cycle_2 && l_main_q)
      verify_row = record_out.row;
  end

  logic [2:0] verify_part;
  logic       verify_wanted;
  logic [2:0] verify_rows;

  assign verify_part = {1'b0, l_extra_rows_q, cycle_3};

  // the row count of the candidate is only known from its record in cycle 2
  always_comb begin
    logic name_equal_length;
    logic lengths_equal;

    name_equal_length = record_out.name_length == name_length;
    lengths_equal = name_equal_length & record_out.value_length == value_length;
    verify_rows = l_target_rows_q;
    if (cycle_2 && l_main_q) begin
      if (l_target_q == TARGET_PAIR)
        verify_rows = lengths_equal ? field_rows : name_equal_length ? name_rows : 3'd0;
      else
        verify_rows = name_equal_length ? name_rows : 3'd0;
    end
  end

  assign verify_wanted = verify_read & verify_part < verify_rows;

  always_comb begin
    table_enable = 4'd0;
    table_write = 1'b0;
    table_address = verify_row;
    table_data = buffer_bytes[TABLE_ROW_BITS-1:0];
    if (cycle_0) begin
      table_write = 1'b1;
      if (commit_busy) begin
        table_address = c_start_q + 8'd2;
        table_data = TABLE_ROW_BITS'(buffer_bytes >> 2 * TABLE_ROW_BITS);
        table_enable[c_context_q] = 1'b1;
      end else begin
        table_address = l_table.ring_head;
        table_data = buffer_bytes[TABLE_ROW_BITS-1:0];
        table_enable[l_context] = decide_now & insert & field_rows != 3'd0;
      end
    end else if (cycle_1) begin
      table_write = 1'b1;
      if (commit_busy) begin
        table_address = c_start_q + 8'd3;
        table_data = TABLE_ROW_BITS'(buffer_bytes >> 3 * TABLE_ROW_BITS);
        table_enable[c_context_q] = c_rows_q == 3'd4;
      end else begin
        table_address = c_start_q + 8'd1;
        table_data = buffer_bytes[TABLE_ROW_BITS +: TABLE_ROW_BITS];
        table_enable[c_context_q] = c_valid_q & c_fresh_q & c_rows_q >= 3'd2;
      end
    end else begin
      table_enable[l_context] = verify_wanted;
    end
  end

  // memory clock gates
  // A memory's clock runs only in cycles in which it may be enabled. Each gate opens on terms of
  // flops alone, a superset of its memory's chip enable, whose own late terms (the insert
  // decision, the candidate's record, the bucket rows) stay on the chip enable pin.
  logic       bucket_slot_open;
  logic       name_bucket_open;
  logic       pair_bucket_open;
  logic       lookup_slot_open;
  logic       verify_open;
  logic       eviction_open;
  logic [CONTEXTS-1:0] meta_open;
  logic [3:0] table_open;

  assign bucket_slot_open = cycle_0 & (front_valid_q | field_valid | l_valid_q & l_prologue_q);
  assign name_bucket_open = sweeping_q | bucket_slot_open | cycle_2 & c_valid_q & c_fresh_q;
  assign pair_bucket_open = sweeping_q | bucket_slot_open | cycle_3 & c_valid_q & c_fresh_q;

  assign lookup_slot_open = cycle_0 & ~l_prologue_q & l_static_valid_q & ~commit_busy;
  assign verify_open = (cycle_2 | cycle_3) & ~l_prologue_q & l_target_q != TARGET_NONE
                     & (l_main_q | l_extra_rows_q);
  assign eviction_open = (cycle_2 | cycle_3) & ~l_enough_q
                       & (l_prologue_q | l_main_q | l_extra_q & l_extra_evict_q);

  always_comb begin
    meta_open = '0;
    meta_open[l_context[1:META_CONTEXT_LOW]] = l_valid_q & (lookup_slot_open | cycle_1 & l_main_q | eviction_open);
  end

  always_comb begin
    table_open = 4'd0;
    table_open[l_context] = l_valid_q & (lookup_slot_open | verify_open);
    table_open[c_context_q] = table_open[c_context_q]
                            | c_valid_q & (cycle_0 & ~c_fresh_q
                                           | cycle_1 & (c_fresh_q ? c_rows_q >= 3'd2 : c_rows_q == 3'd4));
  end

  hce_clock_gate u_name_bucket_gate (
    .clk         (clk),
    .enable      (name_bucket_open),
    .test_enable (scan_en),
    .gated_clk   (name_bucket_clk)
  );

  hce_clock_gate u_pair_bucket_gate (
    .clk         (clk),
    .enable      (pair_bucket_open),
    .test_enable (scan_en),
    .gated_clk   (pair_bucket_clk)
  );

  for (genvar m = 0; m < METADATA_RAMS; m++) begin : g_meta_gate
    hce_clock_gate u_gate (
      .clk         (clk),
      .enable      (meta_open[m]),
      .test_enable (scan_en),
      .gated_clk   (meta_clk[m])
    );
  end

  for (genvar t = 0; t < CONTEXTS; t++) begin : g_table_gate
    hce_clock_gate u_gate (
      .clk         (clk),
      .enable      (table_open[t]),
      .test_enable (scan_en),
      .gated_clk   (table_clk[t])
    );
  end

  // decided field, finished in cycle 1
  logic            dc_valid_q;
  logic            dc_references_q;
  logic [DISTANCE_BITS-1:0] dc_entry_q;
  logic [15:0]     dc_known_received_q;
  logic            dc_qpack_q;
  logic            dc_section_end_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      dc_valid_q <= 1'b0;
    else
      dc_valid_q <= decide_now;
  end

  // loaded in every cycle 0, because dc_valid_q tells whether they hold a decision
  always_ff @(posedge clk) begin
    if (cycle_0) begin
      dc_context_q <= l_context;
      dc_references_q <= references & l_mode.qpack;
      dc_entry_q <= pair_referenced ? l_pair_entry_q : l_name_entry_q;
      dc_known_received_q <= l_state.known_received;
      dc_qpack_q <= l_mode.qpack;
      dc_section_end_q <= l_field_q.section_end;
    end
  end

  // reference bookkeeping, cycle 1
  context_t   dc_state;
  logic [DISTANCE_BITS-1:0] dc_oldest;
  logic [DISTANCE_BITS-1:0] entry_distance;
  logic       prefix_start;

  assign dc_state = context_state[dc_context_q];
  assign dc_oldest = dc_state.table_state.oldest[DISTANCE_BITS-1:0];
  assign entry_distance = dc_entry_q - dc_oldest;
  assign reference_load = cycle_1 & dc_valid_q & dc_references_q;
  assign prefix_start = cycle_1 & dc_valid_q & dc_qpack_q & dc_section_end_q;

  always_comb begin
    lowest_next = dc_state.lowest;
    highest_next = dc_state.highest;
    if (!dc_state.referenced || entry_distance < dc_state.lowest - dc_oldest)
      lowest_next = dc_entry_q;
    if (!dc_state.referenced || entry_distance > dc_state.highest - dc_oldest)
      highest_next = dc_entry_q;
  end

  // section prefix, cycles 2 and 3
  logic        p_valid_q;
  logic        p_late_q;
  logic        p_referenced_q;
  logic [DISTANCE_BITS-1:0] p_lowest_q;
  logic [DISTANCE_BITS-1:0] p_highest_q;
  logic [15:0] p_oldest_q;
  logic [15:0] p_count_q;
  logic [15:0] p_modulo_q;
  logic [15:0] p_twice_q;
  logic [15:0] p_known_received_q;
  logic [1:0]  p_context_q;
  logic [15:0] p_required_q;
  logic [15:0] p_lowest_full_q;
  logic [15:0] p_modulo_plus_q;
  logic        p_wrap_q;
  logic        restarted_q;
  logic [1:0]  restarted_context_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_valid_q <= 1'b0;
      p_late_q <= 1'b0;
      restarted_q <= 1'b0;
    end else begin
      p_valid_q <= prefix_start;
      p_late_q <= p_valid_q;
      restarted_q <= restart_now;
    end
  end

  always_ff @(posedge clk) begin
    if (restart_now)
      restarted_context_q <= l_context;
    if (prefix_start) begin
      p_context_q <= dc_context_q;
      p_referenced_q <= dc_state.referenced | dc_references_q;
      p_lowest_q <= dc_references_q ? lowest_next : dc_state.lowest;
      p_highest_q <= dc_references_q ? highest_next : dc_state.highest;
      p_oldest_q <= dc_state.table_state.oldest;
      p_count_q <= dc_state.table_state.insert_count;
      p_modulo_q <= dc_state.table_state.insert_modulo;
      p_twice_q <= dc_state.mode.twice_max_entries;
      p_known_received_q <= dc_known_received_q;
    end
  end

  logic [15:0] required;
  logic [15:0] lowest_full;
  logic [DISTANCE_BITS-1:0] behind;

  assign required = p_oldest_q + 16'(DISTANCE_BITS'(p_highest_q - p_oldest_q[DISTANCE_BITS-1:0])) + 16'd1;
  assign lowest_full = p_referenced_q ? p_oldest_q + 16'(DISTANCE_BITS'(p_lowest_q - p_oldest_q[DISTANCE_BITS-1:0]))
                                      : p_count_q;
  assign behind = p_count_q[DISTANCE_BITS-1:0] - 1'b1 - p_highest_q;

  always_ff @(posedge clk) begin
    if (p_valid_q) begin
      p_required_q <= required;
      p_lowest_full_q <= lowest_full;
      p_modulo_plus_q <= p_modulo_q + 16'd1 - 16'(behind);
      p_wrap_q <= p_modulo_q < 16'(behind);
    end
  end

  // the prefix joins the history unless its context restarted meanwhile
  assign push = p_valid_q & ~(restarted_q & restarted_context_q == p_context_q);
  assign push_context = p_context_q;

  always_comb begin
    context_t   pushed_state;
    logic [DISTANCE_BITS-1:0] value;
    logic [DISTANCE_BITS-1:0] value_distance;

    pushed_state = context_state[p_context_q];
    value = lowest_full[DISTANCE_BITS-1:0];
    value_distance = value - p_oldest_q[DISTANCE_BITS-1:0];
    prefix_floor_next[0] = value;
    for (int j = 1; j < 7; j++) begin
      if (DISTANCE_BITS'(pushed_state.prefix_floor[j - 1] - p_oldest_q[DISTANCE_BITS-1:0]) < value_distance)
        prefix_floor_next[j] = pushed_state.prefix_floor[j - 1];
      else
        prefix_floor_next[j] = value;
    end
  end

  logic [15:0] encoded_count;
  logic [15:0] delta_base;

  assign encoded_count = p_wrap_q ? p_modulo_plus_q + p_twice_q : p_modulo_plus_q;
  assign delta_base = p_known_received_q - p_required_q;

  assign idle = ~l_valid_q & ~front_valid_q & ~c_valid_q & ~dc_valid_q & ~p_valid_q & ~p_late_q;

  // value row of the field in lookup, for the staging reader's read ahead
  assign value_hint_valid = l_valid_q & l_value_inside_q;
  assign value_hint_row = l_value_row_q;

  // decision register
  // The decision of a section's last QPACK field leaves at once, and its prefix is written into the
  // register in cycle 3 with prefix_valid. No cycle 0 comes between, so the prefix stays with its own
  // field, and the front takes it from here if it has taken the decision already.
  decision_t out_q;

  assign decision_valid = out_valid_q;
  assign decision = out_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      if (decision_valid && decision_ready)
        out_valid_q <= 1'b0;
      if (decide_now)
        out_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (cycle_0 && out_ready) begin
      out_q.context_id <= l_context;
      out_q.qpack <= l_mode.qpack;
      out_q.never_indexed <= l_field_q.never_indexed;
      out_q.oversized <= l_field_q.oversized;
      out_q.name_length <= name_length;
      out_q.value_length <= value_length;
      out_q.name_huffman_bytes <= huffman_name_bytes;
      out_q.value_huffman_bytes <= huffman_value_bytes;
      out_q.staging_start <= l_field_q.staging_start;
      out_q.section_start <= l_field_q.section_start;
      out_q.section_end <= l_field_q.section_end;
      out_q.size_update_count <= l_updates_q;
      out_q.size_update_first <= l_update_first_q;
      out_q.size_update_second <= l_update_second_q;
      out_q.set_capacity <= l_set_capacity_q;
      out_q.capacity <= l_target_capacity_q;
      out_q.encoded_insert_count <= 16'd0;
      out_q.delta_base <= 16'd0;
      out_q.lowest_reference <= 16'd0;
      out_q.prefix_valid <= 1'b0;
      out_q.kind <= kind;
      out_q.name_reference <= name_reference;
      out_q.insert <= insert;
      out_q.encoder_index <= pair_referenced ? l_pair_encoder_q : l_name_encoder_q;
      if (kind == KIND_INDEXED_STATIC)
        out_q.index <= DISTANCE_BITS'(l_static_q.full_index);
      else if (name_reference == NAME_STATIC)
        out_q.index <= DISTANCE_BITS'(l_static_q.name_index);
      else if (kind == KIND_INDEXED_DYNAMIC || name_reference == NAME_DYNAMIC)
        out_q.index <= pair_referenced ? l_pair_index_q : l_name_index_q;
      else
        out_q.index <= '0;
    end
    if (p_late_q) begin
      out_q.lowest_reference <= p_lowest_full_q;
      out_q.encoded_insert_count <= p_referenced_q ? encoded_count : 16'd0;
      out_q.delta_base <= p_referenced_q ? delta_base : 16'd0;
      out_q.prefix_valid <= 1'b1;
    end
  end

endmodule
