module bunting_hce
  import hce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        s_field_tvalid,
  output logic        s_field_tready,
  input  logic [63:0] s_field_tdata,
  input  logic [7:0]  s_field_tkeep,
  input  logic        s_field_tlast,
  input  logic [1:0]  s_field_tid,
  input  logic [63:0] s_field_tuser,

  output logic        m_sec_tvalid,
  input  logic        m_sec_tready,
  output logic [63:0] m_sec_tdata,
  output logic [7:0]  m_sec_tkeep,
  output logic        m_sec_tlast,
  output logic [1:0]  m_sec_tid,
  output logic [16:0] m_sec_tuser,

  output logic        m_enc_tvalid,
  input  logic        m_enc_tready,
  output logic [31:0] m_enc_tdata,
  output logic [3:0]  m_enc_tkeep,
  output logic        m_enc_tlast,
  output logic [1:0]  m_enc_tid,

  input  logic        axil_clk_en,
  input  logic        axil_rst_n,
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

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // ingest to the matchers
  logic   field_valid;
  logic   field_ready;
  field_t field;
  logic   field_accept;
  logic [1:0]  huffman_select;
  logic [13:0] huffman_name_bytes;
  logic [13:0] huffman_value_bytes;
  logic   accept_qpack;

  // field buffer ports
  logic [1:0]   static_buffer_select;
  logic [511:0] static_buffer_bytes;
  logic [1:0]   dynamic_buffer_select;
  logic [511:0] dynamic_buffer_bytes;
  logic         buffer_release_valid;
  logic [1:0]   buffer_release_index;

  // literal staging
  logic        staging_write_enable;
  logic [6:0]  staging_write_row;
  logic [63:0] staging_write_data;
  logic [7:0]  staging_write_pointer;
  logic [7:0]  staging_read_pointer;

  // static match result
  logic           static_result_valid;
  static_result_t static_result;

  // decisions
  logic      decision_valid;
  logic      decision_ready;
  decision_t decision;

  // value row of the field in lookup
  logic       value_hint_valid;
  logic [6:0] value_hint_row;

  // strings to the huffman encoder and words back
  logic        string_valid;
  logic        string_ready;
  logic [9:0]  string_start;
  logic [11:0] string_length;
  logic        string_huffman;
  logic        string_emit;
  logic        string_pending;
  logic        string_release_valid;
  logic [7:0]  string_release_pointer;
  logic        word_valid;
  logic        word_ready;
  logic [63:0] word_data;
  logic [3:0]  word_bytes;
  logic        word_last;

  // register writes and core state
  logic                                 sweep_done;
  logic                                 register_write_valid;
  logic [1:0]                           register_write_context;
  write_select_t                        register_write_select;
  logic [31:0]                          register_write_data;
  context_status_t [CONTEXTS-1:0]       context_status;
  logic                                 framing_fault_valid;
  logic [1:0]                           framing_fault_context;

  assign field_accept = field_valid & field_ready;

  // chains are stitched after placement
  assign scan_out = '0;

  hce_ingest u_ingest (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .s_field_tvalid        (s_field_tvalid),
    .s_field_tready        (s_field_tready),
    .s_field_tdata         (s_field_tdata),
    .s_field_tkeep         (s_field_tkeep),
    .s_field_tlast         (s_field_tlast),
    .s_field_tid           (s_field_tid),
    .s_field_tuser         (s_field_tuser),
    .sweep_done            (sweep_done),
    .field_valid           (field_valid),
    .field                 (field),
    .field_ready           (field_ready),
    .static_buffer_select  (static_buffer_select),
    .static_buffer_bytes   (static_buffer_bytes),
    .dynamic_buffer_select (dynamic_buffer_select),
    .dynamic_buffer_bytes  (dynamic_buffer_bytes),
    .buffer_release_valid  (buffer_release_valid),
    .buffer_release_index  (buffer_release_index),
    .staging_write_enable  (staging_write_enable),
    .staging_write_row     (staging_write_row),
    .staging_write_data    (staging_write_data),
    .staging_write_pointer (staging_write_pointer),
    .staging_read_pointer  (staging_read_pointer),
    .huffman_select        (huffman_select),
    .huffman_name_bytes    (huffman_name_bytes),
    .huffman_value_bytes   (huffman_value_bytes),
    .framing_fault_valid   (framing_fault_valid),
    .framing_fault_context (framing_fault_context)
  );

  hce_static_match u_static (
    .clk           (clk),
    .rst_n         (rst_n),
    .field_accept  (field_accept),
    .field         (field),
    .accept_qpack  (accept_qpack),
    .buffer_select (static_buffer_select),
    .buffer_bytes  (static_buffer_bytes),
    .result_valid  (static_result_valid),
    .result        (static_result)
  );

  hce_dynamic_table u_dynamic (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .field_valid            (field_valid),
    .field                  (field),
    .field_ready            (field_ready),
    .accept_qpack           (accept_qpack),
    .static_result_valid    (static_result_valid),
    .static_result          (static_result),
    .buffer_select          (dynamic_buffer_select),
    .buffer_bytes           (dynamic_buffer_bytes),
    .huffman_select         (huffman_select),
    .huffman_name_bytes     (huffman_name_bytes),
    .huffman_value_bytes    (huffman_value_bytes),
    .buffer_release_valid   (buffer_release_valid),
    .buffer_release_index   (buffer_release_index),
    .sweep_done             (sweep_done),
    .decision_valid         (decision_valid),
    .decision               (decision),
    .decision_ready         (decision_ready),
    .value_hint_valid       (value_hint_valid),
    .value_hint_row         (value_hint_row),
    .register_write_valid   (register_write_valid),
    .register_write_context (register_write_context),
    .register_write_select  (register_write_select),
    .register_write_data    (register_write_data),
    .context_status         (context_status)
  );

  hce_representation u_repr (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .decision_valid         (decision_valid),
    .decision               (decision),
    .decision_ready         (decision_ready),
    .string_valid           (string_valid),
    .string_start           (string_start),
    .string_length          (string_length),
    .string_huffman         (string_huffman),
    .string_emit            (string_emit),
    .string_release_valid   (string_release_valid),
    .string_release_pointer (string_release_pointer),
    .string_ready           (string_ready),
    .string_pending         (string_pending),
    .word_valid             (word_valid),
    .word_data              (word_data),
    .word_bytes             (word_bytes),
    .word_last              (word_last),
    .word_ready             (word_ready),
    .m_sec_tvalid           (m_sec_tvalid),
    .m_sec_tready           (m_sec_tready),
    .m_sec_tdata            (m_sec_tdata),
    .m_sec_tkeep            (m_sec_tkeep),
    .m_sec_tlast            (m_sec_tlast),
    .m_sec_tid              (m_sec_tid),
    .m_sec_tuser            (m_sec_tuser),
    .m_enc_tvalid           (m_enc_tvalid),
    .m_enc_tready           (m_enc_tready),
    .m_enc_tdata            (m_enc_tdata),
    .m_enc_tkeep            (m_enc_tkeep),
    .m_enc_tlast            (m_enc_tlast),
    .m_enc_tid              (m_enc_tid)
  );

  hce_huffman u_huffman (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .staging_write_enable   (staging_write_enable),
    .staging_write_row      (staging_write_row),
    .staging_write_data     (staging_write_data),
    .staging_write_pointer  (staging_write_pointer),
    .staging_read_pointer   (staging_read_pointer),
    .value_hint_valid       (value_hint_valid),
    .value_hint_row         (value_hint_row),
    .string_valid           (string_valid),
    .string_start           (string_start),
    .string_length          (string_length),
    .string_huffman         (string_huffman),
    .string_emit            (string_emit),
    .string_release_valid   (string_release_valid),
    .string_release_pointer (string_release_pointer),
    .string_ready           (string_ready),
    .string_pending         (string_pending),
    .word_valid             (word_valid),
    .word_data              (word_data),
    .word_bytes             (word_bytes),
    .word_last              (word_last),
    .word_ready             (word_ready)
  );

  hce_registers u_regs (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .axil_clk_en            (axil_clk_en),
    .axil_rst_n             (axil_rst_n),
    .scan_en                (scan_en),
    .s_axil_awvalid         (s_axil_awvalid),
    .s_axil_awready         (s_axil_awready),
    .s_axil_awaddr          (s_axil_awaddr),
    .s_axil_wvalid          (s_axil_wvalid),
    .s_axil_wready          (s_axil_wready),
    .s_axil_wdata           (s_axil_wdata),
    .s_axil_wstrb           (s_axil_wstrb),
    .s_axil_bvalid          (s_axil_bvalid),
    .s_axil_bready          (s_axil_bready),
    .s_axil_bresp           (s_axil_bresp),
    .s_axil_arvalid         (s_axil_arvalid),
    .s_axil_arready         (s_axil_arready),
    .s_axil_araddr          (s_axil_araddr),
    .s_axil_rvalid          (s_axil_rvalid),
    .s_axil_rready          (s_axil_rready),
    .s_axil_rdata           (s_axil_rdata),
    .s_axil_rresp           (s_axil_rresp),
    .register_write_valid   (register_write_valid),
    .register_write_context (register_write_context),
    .register_write_select  (register_write_select),
    .register_write_data    (register_write_data),
    .context_status         (context_status),
    .sweep_done             (sweep_done),
    .framing_fault_valid    (framing_fault_valid),
    .framing_fault_context  (framing_fault_context)
  );

endmodule
