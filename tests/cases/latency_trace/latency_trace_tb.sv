`timescale 1ns / 1ps

module latency_trace_tb;

  import hce_huffman_pkg::huffman_length;

  typedef byte unsigned octets_t[];

  logic clk = 0;
  logic rst_n = 0;
  logic s_field_tvalid = 0;
  logic s_field_tready;
  logic [63:0] s_field_tdata = '0;
  logic [7:0] s_field_tkeep = '0;
  logic s_field_tlast = 0;
  logic [1:0] s_field_tid = '0;
  logic [63:0] s_field_tuser = '0;
  logic m_sec_tvalid;
  logic m_sec_tready = 1;
  logic [63:0] m_sec_tdata;
  logic [7:0] m_sec_tkeep;
  logic m_sec_tlast;
  logic [1:0] m_sec_tid;
  logic [16:0] m_sec_tuser;
  logic m_enc_tvalid;
  logic [31:0] m_enc_tdata;
  logic [3:0] m_enc_tkeep;
  logic m_enc_tlast;
  logic [1:0] m_enc_tid;
  logic axil_clk_en = 0;
  logic axil_rst_n = 0;
  logic s_axil_awvalid = 0;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_wvalid = 0;
  logic [31:0] s_axil_wdata = '0;
  logic s_axil_awready;
  logic s_axil_wready;
  logic s_axil_bvalid;
  logic [1:0] s_axil_bresp;
  logic s_axil_arready;
  logic s_axil_rvalid;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic [15:0] scan_out;

  bunting_hce dut (
    .clk(clk), .rst_n(rst_n),
    .s_field_tvalid(s_field_tvalid), .s_field_tready(s_field_tready), .s_field_tdata(s_field_tdata),
    .s_field_tkeep(s_field_tkeep), .s_field_tlast(s_field_tlast), .s_field_tid(s_field_tid),
    .s_field_tuser(s_field_tuser),
    .m_sec_tvalid(m_sec_tvalid), .m_sec_tready(m_sec_tready), .m_sec_tdata(m_sec_tdata),
    .m_sec_tkeep(m_sec_tkeep), .m_sec_tlast(m_sec_tlast), .m_sec_tid(m_sec_tid), .m_sec_tuser(m_sec_tuser),
    .m_enc_tvalid(m_enc_tvalid), .m_enc_tready(1'b1), .m_enc_tdata(m_enc_tdata), .m_enc_tkeep(m_enc_tkeep),
    .m_enc_tlast(m_enc_tlast), .m_enc_tid(m_enc_tid),
    .axil_clk_en(axil_clk_en), .axil_rst_n(axil_rst_n),
    .s_axil_awvalid(s_axil_awvalid), .s_axil_awready(s_axil_awready), .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid), .s_axil_wready(s_axil_wready), .s_axil_wdata(s_axil_wdata), .s_axil_wstrb(4'hF),
    .s_axil_bvalid(s_axil_bvalid), .s_axil_bready(1'b1), .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(1'b0), .s_axil_arready(s_axil_arready), .s_axil_araddr(12'd0),
    .s_axil_rvalid(s_axil_rvalid), .s_axil_rready(1'b1), .s_axil_rdata(s_axil_rdata), .s_axil_rresp(s_axil_rresp),
    .scan_en(1'b0), .scan_in(16'd0), .scan_out(scan_out)
  );

  initial forever #0.5 clk = ~clk;

  // cycle count as the sign-off bench keeps it: one per rising edge, handshakes sampled at the edge
  longint cycle = 0;
  longint last_beat_cycle = -1;
  bit tracing = 0;
  bit first_out_seen = 0;
  int first_out_latency = 0;
  string case_name = "";
  logic [1:0] context_id = 0;
  logic [15:0] known_received = '0;
  logic [2:0] floor_sequence = '0;

  function automatic void note(string stage);
    if (tracing && last_beat_cycle >= 0)
      $display("TRACE %-12s %+3d  %s", case_name, int'(cycle - last_beat_cycle), stage);
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (s_field_tvalid && s_field_tready && s_field_tlast) begin
      last_beat_cycle = cycle;
      note("s_field: last beat taken into u_ingest input register");
    end
    if (dut.u_ingest.push_hash)
      note("u_ingest: last beat written to field buffer, hashes final (field offered next cycle)");
    if (dut.u_ingest.sum_valid && dut.u_ingest.sum_push)
      note("u_ingest: Huffman sizes summed into the field's slot");
    if (dut.u_dynamic.accept)
      note($sformatf("u_dynamic: field accepted (enter %0d, slot cycle 0, bucket read %0d)",
                     dut.u_dynamic.enter, dut.u_dynamic.bucket_read));
    if (dut.u_static.result_valid)
      note("u_static: static result valid");
    if (dut.u_dynamic.l_valid_q && dut.u_dynamic.cycle_1)
      note($sformatf("u_dynamic: slot cycle 1, hit select (candidate read %0d)", dut.u_dynamic.candidate_read));
    if (dut.u_dynamic.l_valid_q && dut.u_dynamic.cycle_2)
      note($sformatf("u_dynamic: slot cycle 2 (verify read %0d)", dut.u_dynamic.verify_wanted));
    if (dut.u_dynamic.l_valid_q && dut.u_dynamic.cycle_3)
      note($sformatf("u_dynamic: slot cycle 3 (verify read %0d)", dut.u_dynamic.verify_wanted));
    if (dut.u_dynamic.extra_now)
      note($sformatf("u_dynamic: slot cycle 0, extra slot (more rows %0d, name lookup %0d, evict %0d)",
                     dut.u_dynamic.more_rows, dut.u_dynamic.name_after_pair, dut.u_dynamic.evict_wanted));
    if (dut.u_dynamic.decide_now)
      note($sformatf("u_dynamic: slot cycle 0, decision (kind %0d, name %0d, insert %0d, evictions %0d)",
                     dut.u_dynamic.kind, dut.u_dynamic.name_reference, dut.u_dynamic.insert,
                     dut.u_dynamic.eviction_count));
    if (dut.decision_valid && dut.decision_ready)
      note("u_repr.u_front: decision taken");
    if (dut.string_valid && dut.string_ready)
      note($sformatf("u_huffman.u_reader: string command taken (length %0d, huffman %0d)",
                     dut.string_length, dut.string_huffman));
    if (dut.u_huffman.read_enable)
      note($sformatf("u_huffman.u_literal_ram: staging row %0d read%s", dut.u_huffman.read_address,
                     !dut.u_huffman.item_valid ? " ahead" : dut.u_huffman.item_aligned ? ", aligned item" : ""));
    if (dut.u_huffman.u_lanes.read_valid && dut.u_huffman.u_lanes.load_length)
      note("u_huffman.u_lanes: length stage");
    if (dut.u_huffman.u_lanes.length_valid && dut.u_huffman.u_lanes.load_prefix)
      note("u_huffman.u_lanes: prefix stage");
    if (dut.u_huffman.u_packer.move)
      note("u_huffman.u_packer: placement stage");
    if (dut.u_huffman.u_packer.place_valid)
      note($sformatf("u_huffman.u_packer: window written (complete count %0d -> %0d)",
                     dut.u_huffman.u_packer.complete_count, dut.u_huffman.u_packer.place_tail_count));
    if (dut.word_valid && dut.word_ready)
      note($sformatf("u_repr: word taken (%0d bytes)", dut.word_bytes));
    if (dut.u_repr.sec_push)
      note($sformatf("u_repr.u_front: section piece pushed (%0d bytes)", dut.u_repr.sec_chunk.count));
    if (dut.u_repr.u_sec_stream.accept)
      note($sformatf("u_repr.u_sec_stream: piece input taken (%0d bytes)", dut.u_repr.u_sec_stream.input_count));
    if (dut.u_repr.u_sec_stream.emit)
      note($sformatf("u_repr.u_sec_stream: beat into m_sec register (%0d bytes)", dut.u_repr.u_sec_stream.beat_count));
    if (m_sec_tvalid && m_sec_tready) begin
      if (tracing && !first_out_seen) begin
        first_out_seen = 1;
        first_out_latency = int'(cycle - last_beat_cycle);
      end
      note($sformatf("m_sec: beat transferred (%016h keep %02h)", m_sec_tdata, m_sec_tkeep));
    end
  end

  // register clock runs at half rate, as the SoC drives it
  always @(negedge clk) axil_clk_en <= !axil_clk_en;

  function automatic octets_t text(string value);
    octets_t bytes = new[value.len()];
    foreach (bytes[i]) bytes[i] = value[i];
    return bytes;
  endfunction

  function automatic logic [15:0] pair_hash(octets_t name, octets_t value);
    octets_t field = new[name.size() + value.size()];
    logic [15:0] hash;
    foreach (name[i]) field[i] = name[i];
    foreach (value[i]) field[name.size() + i] = value[i];
    hash = {8'(name.size()), 8'(value.size())};
    for (int p = 0; p < field.size() && p < 64; p++) begin
      logic [15:0] spread = {field[p], field[p] ^ 8'hA5};
      int turn = (3 * p) % 16;
      hash ^= (spread << turn) | (spread >> ((16 - turn) % 16));
    end
    return hash;
  endfunction

  function automatic int coded_bits(octets_t bytes);
    int bits = 0;
    foreach (bytes[i]) bits += huffman_length(bytes[i]);
    return bits;
  endfunction

  task automatic send(octets_t name, octets_t value);
    octets_t field = new[name.size() + value.size()];
    int beats;
    foreach (name[i]) field[i] = name[i];
    foreach (value[i]) field[name.size() + i] = value[i];
    beats = field.size() == 0 ? 1 : (field.size() + 7) / 8;
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge clk);
      s_field_tvalid = 1;
      s_field_tdata = '0;
      s_field_tkeep = '0;
      for (int k = 0; k < 8; k++) begin
        if (8 * beat + k < field.size()) begin
          s_field_tdata[8 * k +: 8] = field[8 * beat + k];
          s_field_tkeep[k] = 1;
        end
      end
      s_field_tlast = beat == beats - 1;
      s_field_tuser = '0;
      s_field_tid = context_id;
      if (beat == 0) begin
        s_field_tuser[0] = 1;
        s_field_tuser[12:1] = 12'(name.size());
        s_field_tuser[24:13] = 12'(value.size());
        s_field_tuser[25] = 1;
        s_field_tuser[26] = 1;
        s_field_tuser[44:29] = known_received;
        s_field_tuser[63:61] = floor_sequence;
      end
      do @(posedge clk); while (!s_field_tready);
    end
    @(negedge clk);
    s_field_tvalid = 0;
    s_field_tlast = 0;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    bit address_done = 0;
    bit data_done = 0;
    @(negedge clk);
    s_axil_awvalid = 1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1;
    s_axil_wdata = data;
    while (!address_done || !data_done) begin
      @(posedge clk);
      if (axil_clk_en && s_axil_awready) address_done = 1;
      if (axil_clk_en && s_axil_wready) data_done = 1;
      @(negedge clk);
      if (address_done) s_axil_awvalid = 0;
      if (data_done) s_axil_wvalid = 0;
    end
    do @(posedge clk); while (!(axil_clk_en && s_axil_bvalid));
  endtask

  task automatic settle(int cycles = 40);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic trace(string name_of_case, octets_t name, octets_t value);
    case_name = name_of_case;
    first_out_seen = 0;
    last_beat_cycle = -1;
    tracing = 1;
    $display("TRACE %-12s field %0d + %0d bytes, name Huffman %0d bits, value Huffman %0d bits", name_of_case,
             name.size(), value.size(), coded_bits(name), coded_bits(value));
    send(name, value);
    settle();
    tracing = 0;
    if (!first_out_seen) $error("%s: no output", name_of_case);
    $display("LATENCY %-12s %0d cycles, margin %0d against 19", name_of_case, first_out_latency, 19 - first_out_latency);
  endtask

  // Bytes at field positions 48 and 56 hash with rotations 0 and 8, so one change made to both leaves the
  // pair hash as it was. The candidate and a second field of the same name are sent first.
  task automatic colliding(string name_of_case, octets_t name, octets_t value, octets_t other_value, byte changed,
                           bit qpack = 0);
    octets_t candidate = new[value.size()](value);
    int first = 48 - name.size();
    candidate[first] = value[first] == changed ? changed + 1 : value[first];
    candidate[first + 8] = candidate[first];
    value[first] = changed;
    value[first + 8] = changed;
    if (pair_hash(name, candidate) != pair_hash(name, value)) $error("%s: the pair does not collide", name_of_case);
    if (pair_hash(name, candidate) % 16384 == pair_hash(name, other_value) % 16384)
      $error("%s: the second field shares the candidate's bucket and tag", name_of_case);
    send(name, candidate);
    settle();
    if (qpack) begin
      known_received++;
      floor_sequence++;
    end
    send(name, other_value);
    settle();
    if (qpack) begin
      known_received++;
      floor_sequence++;
    end
    trace(name_of_case, name, value);
  endtask

  octets_t name;
  octets_t value;
  string test = "cases";

  initial begin
    void'($value$plusargs("test=%s", test));
    repeat (4) @(negedge clk);
    rst_n = 1;
    axil_rst_n = 1;
    wait (s_field_tready);
    settle(4);

    if (test == "cases") begin
      // plain: static full match, new literal of up to 32 bytes, dynamic full match
      trace("static", text(":method"), text("GET"));
      trace("plain", text("x-request-id"), text("f3c9a1d0-77be-4e21"));
      trace("plain-16", text("x-trace-parent"), text("00-4bf92f3577b3"));
      trace("repeat-16", text("x-trace-parent"), text("00-4bf92f3577b3"));

      // 64 bytes: a new literal, then the same field as a dynamic full match
      name = text("x-forwarded-client-certificate-h");
      value = text("By=http://frontend.example.com/l");
      trace("new-64", name, value);
      trace("repeat-64", name, value);

      colliding("colliding", text("x-envoy-downstream-service-cluster-name0"), text("frontend-proxy-zone-east"),
                text("backend-upstream-zone-d7"), "c");
    end

    // the value starts one byte before a row end and codes in five bits a byte
    if (test == "slow_value") begin
      trace("short-name", text(":method"), text("aeiostaeiostaeiostaeiost"));

      colliding("colliding-39", text("x-envoy-downstream-service-cluster-nam0"), text("ooooooooooooooooooooooooo"),
                text("tttttttttttttttttttttttt0"), "e");
    end

    // a new 64-byte field into a full table of 34-byte entries, which needs three evictions
    if (test == "full_table") begin
      for (int i = 0; i < 121; i++) begin
        name = text("zz");
        name[0] = 8'("a" + i / 26);
        name[1] = 8'("a" + i % 26);
        send(name, text(""));
        settle(6);
      end
      settle();
      name = text("x-forwarded-client-certificate-h");
      value = text("By=http://frontend.example.com/l");
      trace("evicting-64", name, value);

      // a short literal name, so that the first beat waits for the value's first word
      trace("evicting-4", text("x-ab"), text("aeiostaeiostaeiostaeiostaeiostaeiostaeiostaeiostaeiostaeio"));
    end

    // QPACK on context 1, single-field sections, so each field is followed by its section prefix
    if (test == "qpack") begin
      write_register(12'h128, 32'd4096);
      write_register(12'h124, 32'd4096);
      write_register(12'h120, 32'd1);
      settle();
      context_id = 1;
      trace("qpack-static", text(":method"), text("GET"));
      trace("qpack-plain", text("x-request-id"), text("f3c9a1d0-77be-4e21"));

      known_received = 1;
      floor_sequence = 2;
      colliding("qpack-colliding", text("x-envoy-downstream-service-cluster-name0"), text("frontend-proxy-zone-east"),
                text("backend-upstream-zone-d7"), "c", 1);
    end

    $display("TRACE DONE");
    $finish;
  end

endmodule
