package hce_dynamic_pkg;

  import hce_pkg::*;

  // register state that a section start takes when its first field is accepted
  typedef struct packed {
    logic        restart;
    logic        mode;
    logic [19:0] peer;
    logic        change;
    logic [CAPACITY_BITS-1:0] capacity;
    logic [CAPACITY_BITS-1:0] smallest;
    logic        smallest_valid;
  } taken_t;

  // entry record in a metadata macro, low bits of the 64-bit row
  typedef struct packed {
    logic [12:0] length;
    logic [11:0] value_length;
    logic [11:0] name_length;
    logic [7:0]  row;
  } record_t;

  parameter int RECORD_BITS = $bits(record_t);

  typedef struct packed {
    logic [15:0] insert_count;
    logic [15:0] insert_modulo;
    logic [15:0] oldest;
    logic [CAPACITY_BITS-1:0] table_bytes;
    logic [7:0]  ring_head;
  } table_state_t;

  typedef struct packed {
    logic        qpack;
    logic [CAPACITY_BITS-1:0] capacity;
    logic [CAPACITY_BITS-1:0] peer_capacity;
    logic [15:0] twice_max_entries;
    logic        reduction_pending;
  } mode_state_t;

  typedef struct packed {
    // core copies of the registers
    logic            mode_register;
    logic            restart_pending;
    logic [CAPACITY_BITS-1:0] capacity_register;
    logic            change_pending;
    logic [CAPACITY_BITS-1:0] smallest;
    logic            smallest_valid;
    logic [19:0]     peer_register;
    // table
    mode_state_t     mode;
    table_state_t    table_state;
    // open section
    logic [15:0]     known_received;
    logic            window_empty;
    logic [15:0]     eviction_floor;
    logic [2:0]      uncounted;
    logic            referenced;
    logic [DISTANCE_BITS-1:0] lowest;
    logic [DISTANCE_BITS-1:0] highest;
    // prefixes: prefix_floor[j] is the lowest entry of the j + 1 newest prefixes
    logic [2:0]      prefix_count;
    logic [2:0]      history_count;
    logic [6:0][DISTANCE_BITS-1:0] prefix_floor;
  } context_t;

endpackage
