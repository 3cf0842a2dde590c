module hce_registers
  import hce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axil_clk_en,
  input  logic        axil_rst_n,
  input  logic        scan_en,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  output logic                           register_write_valid,
  output logic [1:0]                     register_write_context,
  output write_select_t                  register_write_select,
  output logic [31:0]                    register_write_data,
  input  context_status_t [CONTEXTS-1:0] context_status,
  input  logic                           sweep_done,
  input  logic                           framing_fault_valid,
  input  logic [1:0]                     framing_fault_context
);

  logic axil_clk;

  hce_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (axil_clk_en),
    .test_enable (scan_en),
    .gated_clk   (axil_clk)
  );

  // channel state
  logic        aw_held;
  logic        w_held;
  logic        write_done;
  logic        read_done;
  logic [9:0]  aw_word_held;
  logic [31:0] w_data_held;
  logic [3:0]  w_strobe_held;

  logic aw_take;
  logic w_take;
  logic have_address;
  logic have_data;
  logic write_fire;
  logic read_fire;

  // Ready and valid come from registers with no gate from axil_rst_n, because the port budgets
  // leave no room for one. The readies are low from the second reset cycle until the first
  // cycle after the reset, and a transfer taken in the first reset cycle is dropped.
  logic accepting;
  logic event_waiting;

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n)
      accepting <= 1'b0;
    else
      accepting <= 1'b1;
  end

  assign s_axil_awready = accepting & ~aw_held;
  assign s_axil_wready = accepting & ~w_held;
  assign s_axil_arready = accepting & ~read_done;
  assign s_axil_bvalid = write_done;
  assign s_axil_rvalid = read_done;
  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  assign aw_take = s_axil_awvalid & s_axil_awready;
  assign w_take = s_axil_wvalid & s_axil_wready;
  assign have_address = aw_held | aw_take;
  assign have_data = w_held | w_take;
  assign write_fire = have_address & have_data & (~write_done | s_axil_bready) & ~event_waiting;
  assign read_fire = s_axil_arvalid & s_axil_arready;

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      write_done <= 1'b0;
      read_done <= 1'b0;
    end else begin
      aw_held <= have_address & ~write_fire;
      w_held <= have_data & ~write_fire;
      if (write_fire)
        write_done <= 1'b1;
      else if (s_axil_bready)
        write_done <= 1'b0;
      if (read_fire)
        read_done <= 1'b1;
      else if (s_axil_rready)
        read_done <= 1'b0;
    end
  end

  // held address and data
  logic aw_clk;
  logic w_clk;

  hce_clock_gate u_address_gate (
    .clk         (axil_clk),
    .enable      (aw_take),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  hce_clock_gate u_data_gate (
    .clk         (axil_clk),
    .enable      (w_take),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_word_held <= s_axil_awaddr[11:2];
  end

  always_ff @(posedge w_clk) begin
    w_data_held <= s_axil_wdata;
    w_strobe_held <= s_axil_wstrb;
  end

  // write decode
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_in_contexts;
  logic [1:0]  write_context;
  logic [2:0]  write_offset;

  assign write_word = aw_held ? aw_word_held : s_axil_awaddr[11:2];
  assign write_data = w_held ? w_data_held : s_axil_wdata;
  assign write_strobe = w_held ? w_strobe_held : s_axil_wstrb;
  assign write_in_contexts = write_word[9:5] == REG_CONTEXT_BASE[11:7];
  assign write_context = write_word[4:3];
  assign write_offset = write_word[2:0];

  // context registers
  logic [CONTEXTS-1:0] mode;
  logic [CAPACITY_BITS-1:0] capacity [CONTEXTS];
  logic [19:0]         peer_maximum [CONTEXTS];

  logic        write_control;
  logic        write_capacity;
  logic        write_peer_maximum;
  logic        new_mode;
  logic        new_restart;
  logic [CAPACITY_BITS-1:0] new_capacity;
  logic [19:0] new_peer_maximum;

  logic        write_status;

  assign write_status = write_fire & (write_word == REG_STATUS[11:2]);
  assign write_control = write_fire & write_in_contexts & (write_offset == REG_CONTROL[4:2]);
  assign write_capacity = write_fire & write_in_contexts & (write_offset == REG_CAPACITY[4:2]);
  assign write_peer_maximum = write_fire & write_in_contexts & (write_offset == REG_PEER_MAXIMUM[4:2]);

  assign new_mode = write_strobe[0] ? write_data[0] : mode[write_context];
  assign new_restart = write_strobe[0] & write_data[1];
  assign new_capacity[7:0] = write_strobe[0] ? write_data[7:0] : capacity[write_context][7:0];
  assign new_capacity[CAPACITY_BITS-1:8] = write_strobe[1] ? write_data[CAPACITY_BITS-1:8]
                                                          : capacity[write_context][CAPACITY_BITS-1:8];
  assign new_peer_maximum[7:0] = write_strobe[0] ? write_data[7:0] : peer_maximum[write_context][7:0];
  assign new_peer_maximum[15:8] = write_strobe[1] ? write_data[15:8] : peer_maximum[write_context][15:8];
  assign new_peer_maximum[19:16] = write_strobe[2] ? write_data[19:16] : peer_maximum[write_context][19:16];

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic context_enable;
    logic context_clk;

    assign context_enable = (write_control | write_capacity | write_peer_maximum) & (write_context == c)
                            | ~axil_rst_n;

    hce_clock_gate u_context_gate (
      .clk         (axil_clk),
      .enable      (context_enable),
      .test_enable (scan_en),
      .gated_clk   (context_clk)
    );

    logic        mode_q;
    logic [CAPACITY_BITS-1:0] capacity_q;
    logic [19:0] peer_maximum_q;

    // the gate opens for this context alone and needs no context term below
    always_ff @(posedge context_clk) begin
      if (!axil_rst_n) begin
        mode_q <= 1'b0;
        capacity_q <= CAPACITY_BITS'(HPACK_INITIAL_CAPACITY);
        peer_maximum_q <= 20'h0;
      end else begin
        if (write_control)
          mode_q <= new_mode;
        if (write_capacity)
          capacity_q <= new_capacity;
        if (write_peer_maximum)
          peer_maximum_q <= new_peer_maximum;
      end
    end

    assign mode[c] = mode_q;
    assign capacity[c] = capacity_q;
    assign peer_maximum[c] = peer_maximum_q;
  end

  // write event, handed to clk on the first clk edge of the register cycle
  logic          event_pending;
  logic [1:0]    event_context;
  write_select_t event_select;
  logic [31:0]   event_data;
  logic          event_clk;
  logic          register_phase;
  logic          event_taken;

  // A write that the core misses in its reset is presented again in each register cycle, and
  // no other write fires until the core has taken it.
  assign event_waiting = event_pending & ~event_taken;

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n)
      event_pending <= 1'b0;
    else
      event_pending <= write_control | write_capacity | write_peer_maximum | write_status | event_waiting;
  end

  hce_clock_gate u_event_gate (
    .clk         (axil_clk),
    .enable      (write_control | write_capacity | write_peer_maximum | write_status),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    event_context <= write_context;
    if (write_control) begin
      event_select <= WRITE_CONTROL;
      event_data <= {30'd0, new_restart, new_mode};
    end else if (write_capacity) begin
      event_select <= WRITE_CAPACITY;
      event_data <= 32'(new_capacity);
    end else begin
      // a STATUS write shares the peer maximum's data, with its clear mask in bits 15:12
      event_select <= write_status ? WRITE_STATUS : WRITE_PEER_MAXIMUM;
      event_data <= {12'd0, new_peer_maximum[19:16],
                     write_status ? write_data[15:12] & {4{write_strobe[1]}} : new_peer_maximum[15:12],
                     new_peer_maximum[11:0]};
    end
  end

  // axil_clk_en is low in the clk cycle that follows a register clock edge
  always_ff @(posedge clk) begin
    register_phase <= axil_clk_en;
  end

  always_ff @(posedge clk) begin
    if (register_phase)
      event_taken <= rst_n;
  end

  assign register_write_valid = event_pending & register_phase;
  assign register_write_context = event_context;
  assign register_write_select = event_select;
  assign register_write_data = event_data;

  // framing faults
  // A register reset clears them while the readies are held low. A fault and a clear in the same
  // cycle leave the bit set.
  logic [CONTEXTS-1:0] framing_fault_q;
  logic                status_clear;

  assign status_clear = register_write_valid & (register_write_select == WRITE_STATUS);

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (!rst_n || !accepting)
        framing_fault_q[c] <= 1'b0;
      else if (framing_fault_valid && framing_fault_context == 2'(c))
        framing_fault_q[c] <= 1'b1;
      else if (status_clear && register_write_data[12 + c])
        framing_fault_q[c] <= 1'b0;
    end
  end

  // read decode
  logic [9:0]  read_word;
  logic [1:0]  read_context;
  logic [31:0] status_word;
  logic [31:0] read_value;
  logic        read_clk;
  logic [7:0]  version;

  // version field, metal-programmable
  for (genvar b = 0; b < 8; b++) begin : g_version
    hce_metal_bit #(
      .VALUE (ID_VALUE[b])
    ) u_version_bit (
      .value (version[b])
    );
  end

  assign read_word = s_axil_araddr[11:2];
  assign read_context = read_word[4:3];

  always_comb begin
    status_word = 32'd0;
    status_word[0] = sweep_done;
    status_word[23:16] = 8'(HUFFMAN_LANES);
    for (int c = 0; c < CONTEXTS; c++) begin
      status_word[4 + c] = context_status[c].reduction_pending;
      status_word[8 + c] = context_status[c].restart_pending;
      status_word[12 + c] = framing_fault_q[c];
    end
  end

  always_comb begin
    read_value = 32'd0;
    if (read_word == REG_ID[11:2])
      read_value = {ID_VALUE[31:8], version};
    else if (read_word == REG_STATUS[11:2])
      read_value = status_word;
    else if (CAPABILITY_VALUE != 32'd0 && read_word == REG_CAPABILITY[11:2])
      read_value = CAPABILITY_VALUE;
    else if (read_word[9:5] == REG_CONTEXT_BASE[11:7]) begin
      case (read_word[2:0])
        REG_CONTROL[4:2]: read_value = {31'd0, mode[read_context]};
        REG_CAPACITY[4:2]: read_value = 32'(capacity[read_context]);
        REG_PEER_MAXIMUM[4:2]: read_value = {12'd0, peer_maximum[read_context]};
        REG_STATE[4:2]: read_value = {context_status[read_context].qpack,
                            context_status[read_context].reduction_pending,
                            context_status[read_context].restart_pending,
                            TABLE_SIZE_IN_STATE ? 13'(context_status[read_context].table_bytes) : 13'd0,
                            context_status[read_context].insert_count};
        REG_TABLE_SIZE[4:2]: read_value = TABLE_SIZE_IN_STATE ? 32'd0 : 32'(context_status[read_context].table_bytes);
        default: read_value = 32'd0;
      endcase
    end
  end

  hce_clock_gate u_read_gate (
    .clk         (axil_clk),
    .enable      (read_fire),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    s_axil_rdata <= read_value;
  end

endmodule
