module hce_static_match
  import hce_pkg::*;
  import hce_static_table_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  input  logic           field_accept,
  input  field_t         field,
  input  logic           accept_qpack,

  output logic [1:0]     buffer_select,
  input  logic [511:0]   buffer_bytes,

  output logic           result_valid,
  output static_result_t result
);

  // accepted field
  logic        pending;
  logic        qpack;
  logic        oversized;
  logic [11:0] name_length;
  logic [11:0] value_length;
  logic [1:0]  buffer_index;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pending <= 1'b0;
    else
      pending <= field_accept;
  end

  always_ff @(posedge clk) begin
    if (field_accept) begin
      qpack <= accept_qpack;
      oversized <= field.oversized;
      name_length <= field.name_length;
      value_length <= field.value_length;
      buffer_index <= field.buffer_index;
    end
  end

  assign buffer_select = buffer_index;

  // comparison with every entry
  // entries that share a name or pair build the same logic, and synthesis merges it
  logic [60:0] hpack_name;
  logic [60:0] hpack_value;
  logic [98:0] qpack_name;
  logic [98:0] qpack_value;

  for (genvar i = 0; i < 61; i++) begin : g_hpack
    localparam text_t NAME = HPACK_TABLE[i].name;
    localparam text_t VALUE = HPACK_TABLE[i].value;
    localparam int NAME_LENGTH = text_length(NAME);
    localparam int VALUE_LENGTH = text_length(VALUE);

    hce_static_compare #(
      .NAME         (NAME),
      .VALUE        (VALUE),
      .NAME_LENGTH  (NAME_LENGTH),
      .VALUE_LENGTH (VALUE_LENGTH)
    ) u_compare (
      .bytes        (buffer_bytes),
      .name_length  (name_length),
      .value_length (value_length),
      .name_equal   (hpack_name[i]),
      .value_equal  (hpack_value[i])
    );
  end

  for (genvar i = 0; i < 99; i++) begin : g_qpack
    localparam text_t NAME = QPACK_TABLE[i].name;
    localparam text_t VALUE = QPACK_TABLE[i].value;
    localparam int NAME_LENGTH = text_length(NAME);
    localparam int VALUE_LENGTH = text_length(VALUE);

    hce_static_compare #(
      .NAME         (NAME),
      .VALUE        (VALUE),
      .NAME_LENGTH  (NAME_LENGTH),
      .VALUE_LENGTH (VALUE_LENGTH)
    ) u_compare (
      .bytes        (buffer_bytes),
      .name_length  (name_length),
      .value_length (value_length),
      .name_equal   (qpack_name[i]),
      .value_equal  (qpack_value[i])
    );
  end

  // a pair occurs once in a table, which makes the full index a plain or
  // the name index is the lowest entry with the name
  logic       hpack_full;
  logic [6:0] hpack_full_index;
  logic       hpack_named;
  logic [6:0] hpack_name_index;
  logic       qpack_full;
  logic [6:0] qpack_full_index;
  logic       qpack_named;
  logic [6:0] qpack_name_index;

  always_comb begin
    hpack_full = 1'b0;
    hpack_full_index = 7'd0;
    hpack_named = 1'b0;
    hpack_name_index = 7'd0;
    for (int i = 60; i >= 0; i--) begin
      if (hpack_name[i] & hpack_value[i]) begin
        hpack_full = 1'b1;
        hpack_full_index |= 7'(i + 1);
      end
      if (hpack_name[i]) begin
        hpack_named = 1'b1;
        hpack_name_index = 7'(i + 1);
      end
    end
  end

  always_comb begin
    qpack_full = 1'b0;
    qpack_full_index = 7'd0;
    qpack_named = 1'b0;
    qpack_name_index = 7'd0;
    for (int i = 98; i >= 0; i--) begin
      if (qpack_name[i] & qpack_value[i]) begin
        qpack_full = 1'b1;
        qpack_full_index |= 7'(i);
      end
      if (qpack_name[i]) begin
        qpack_named = 1'b1;
        qpack_name_index = 7'(i);
      end
    end
  end

  // both tables' results, one cycle after the buffer is selected
  static_result_t hpack_found;
  static_result_t qpack_found;
  logic           qpack_q;
  logic           oversized_q;
  logic           compared;

  always_ff @(posedge clk) begin
    hpack_found <= '{hpack_full, hpack_full_index, hpack_named, hpack_name_index};
    qpack_found <= '{qpack_full, qpack_full_index, qpack_named, qpack_name_index};
    qpack_q <= qpack;
    oversized_q <= oversized;
  end

  // result of the field's mode
  static_result_t found;

  assign found = oversized_q ? '0 : qpack_q ? qpack_found : hpack_found;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compared <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      compared <= pending;
      result_valid <= compared;
    end
  end

  always_ff @(posedge clk) begin
    result <= found;
  end

endmodule
