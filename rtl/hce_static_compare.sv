module hce_static_compare
  import hce_static_table_pkg::*;
#(
  parameter text_t NAME = '0,
  parameter text_t VALUE = '0,
  parameter int NAME_LENGTH = 1,
  parameter int VALUE_LENGTH = 0
) (
  input  logic [511:0] bytes,
  input  logic [11:0]  name_length,
  input  logic [11:0]  value_length,
  output logic         name_equal,
  output logic         value_equal
);

  logic [NAME_LENGTH-1:0] name_byte_equal;

  for (genvar k = 0; k < NAME_LENGTH; k++) begin : g_name
    assign name_byte_equal[k] = bytes[8 * k +: 8] == NAME[8 * (NAME_LENGTH - 1 - k) +: 8];
  end

  assign name_equal = name_length == 12'(NAME_LENGTH) & (&name_byte_equal);

  // pairs longer than the field buffer are never matched in full
  if (VALUE_LENGTH == 0) begin : g_empty
    assign value_equal = value_length == 12'd0;
  end else if (NAME_LENGTH + VALUE_LENGTH <= 64) begin : g_value
    logic [VALUE_LENGTH-1:0] value_byte_equal;

    for (genvar k = 0; k < VALUE_LENGTH; k++) begin : g_byte
      assign value_byte_equal[k] = bytes[8 * (NAME_LENGTH + k) +: 8] == VALUE[8 * (VALUE_LENGTH - 1 - k) +: 8];
    end

    assign value_equal = value_length == 12'(VALUE_LENGTH) & (&value_byte_equal);
  end else begin : g_long
    assign value_equal = 1'b0;
  end

endmodule
