package hce_pkg;

  // sizes
`ifdef HCE_HUFFMAN_LANES
  parameter int HUFFMAN_LANES = `HCE_HUFFMAN_LANES;
`else
  parameter int HUFFMAN_LANES = 8;
`endif
  parameter int CONTEXTS = 4;
  parameter int FIELD_BUFFER_BYTES = 64;
  parameter int FIELD_BUFFERS = 3;
  parameter int STAGING_ROWS = 128;
  parameter int STAGING_THRESHOLD = 512;
  parameter int ENTRY_OVERHEAD = 32;
  parameter int STATIC_LATENCY = 3;
  parameter int SWEEP_ROWS = 256;

  // dynamic table geometry
`ifdef HCE_TABLE_8K
  parameter int TABLE_CAPACITY_MAX = 8192;
  parameter bit EMPTY_ENTRY_ROW = 1'b1;
`else
  parameter int TABLE_CAPACITY_MAX = 4096;
  parameter bit EMPTY_ENTRY_ROW = 1'b0;
`endif
  parameter int HPACK_INITIAL_CAPACITY = 4096;
  parameter int ENTRIES_MAX = TABLE_CAPACITY_MAX / ENTRY_OVERHEAD;
  parameter int CAPACITY_BITS = $clog2(TABLE_CAPACITY_MAX) + 1;
  parameter int DISTANCE_BITS = $clog2(ENTRIES_MAX) + 1;
  parameter int TABLE_ROWS = 256;
  parameter int TABLE_ROW_BYTES = TABLE_CAPACITY_MAX / TABLE_ROWS;
  parameter int TABLE_ROW_BITS = 8 * TABLE_ROW_BYTES;
  parameter int METADATA_RAMS = CONTEXTS * ENTRIES_MAX / 256;

  // field input tuser
  parameter int TUSER_FIRST = 0;
  parameter int TUSER_NAME_LENGTH = 1;
  parameter int TUSER_VALUE_LENGTH = 13;
  parameter int TUSER_SECTION_START = 25;
  parameter int TUSER_SECTION_END = 26;
  parameter int TUSER_NEVER_INDEXED = 27;
  parameter int TUSER_NO_INSERT = 28;
  parameter int TUSER_KNOWN_RECEIVED = 29;
  parameter int TUSER_EVICTION_FLOOR = 45;
  parameter int TUSER_FLOOR_SEQUENCE = 61;

  // register map
  parameter logic [11:0] REG_ID = 12'h000;
  parameter logic [11:0] REG_STATUS = 12'h004;
  parameter logic [11:0] REG_CAPABILITY = 12'h008;
  parameter logic [11:0] REG_CONTEXT_BASE = 12'h100;
  parameter int REG_CONTEXT_STRIDE = 'h20;
  parameter logic [4:0] REG_CONTROL = 5'h00;
  parameter logic [4:0] REG_CAPACITY = 5'h04;
  parameter logic [4:0] REG_PEER_MAXIMUM = 5'h08;
  parameter logic [4:0] REG_STATE = 5'h0C;
  parameter logic [4:0] REG_TABLE_SIZE = 5'h10;
  parameter logic [31:0] ID_VALUE = 32'h4843_4502;

  // the capacity maximum reads zero where it is the protocol's default
  parameter logic [31:0] CAPABILITY_VALUE = TABLE_CAPACITY_MAX > HPACK_INITIAL_CAPACITY ? 32'(TABLE_CAPACITY_MAX) : 32'd0;
  parameter bit TABLE_SIZE_IN_STATE = CAPACITY_BITS <= 13;

  typedef enum logic [1:0] {
    WRITE_CONTROL = 2'd0,
    WRITE_CAPACITY = 2'd1,
    WRITE_PEER_MAXIMUM = 2'd2,
    WRITE_STATUS = 2'd3
  } write_select_t;

  typedef enum logic [1:0] {
    KIND_INDEXED_STATIC = 2'd0,
    KIND_INDEXED_DYNAMIC = 2'd1,
    KIND_LITERAL = 2'd2
  } kind_t;

  typedef enum logic [1:0] {
    NAME_LITERAL = 2'd0,
    NAME_STATIC = 2'd1,
    NAME_DYNAMIC = 2'd2
  } name_reference_t;

  // ingest to the matchers, once a field is complete (oversized: at its first beat)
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
    logic [15:0] name_hash;
    logic [15:0] pair_hash;
    logic [13:0] name_huffman_bytes;
    logic [13:0] value_huffman_bytes;
    logic [1:0]  buffer_index;
    logic [9:0]  staging_start;
  } field_t;

  // static matcher result, STATIC_LATENCY cycles after the field is accepted
  typedef struct packed {
    logic       full_valid;
    logic [6:0] full_index;
    logic       name_valid;
    logic [6:0] name_index;
  } static_result_t;

  // dynamic-table manager to the representation builder, one per field
  typedef struct packed {
    logic [1:0]      context_id;
    logic            qpack;
    kind_t           kind;
    name_reference_t name_reference;
    logic [DISTANCE_BITS-1:0] index;
    logic [7:0]      encoder_index;
    logic            insert;
    logic            never_indexed;
    logic            oversized;
    logic [11:0]     name_length;
    logic [11:0]     value_length;
    logic [13:0]     name_huffman_bytes;
    logic [13:0]     value_huffman_bytes;
    logic [9:0]      staging_start;
    logic            section_start;
    logic            section_end;
    logic [1:0]      size_update_count;
    logic [CAPACITY_BITS-1:0] size_update_first;
    logic [CAPACITY_BITS-1:0] size_update_second;
    logic            set_capacity;
    logic [CAPACITY_BITS-1:0] capacity;
    logic [15:0]     encoded_insert_count;
    logic [15:0]     delta_base;
    logic [15:0]     lowest_reference;
    logic            prefix_valid;
  } decision_t;

  // core state of one context, shown in its STATE register
  typedef struct packed {
    logic        qpack;
    logic        reduction_pending;
    logic        restart_pending;
    logic [CAPACITY_BITS-1:0] table_bytes;
    logic [15:0] insert_count;
  } context_status_t;

endpackage
