module hce_representation_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
  parameter bit BYPASS = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             push_ready,
  input  logic [1:0]       pop,
  output logic             pop_valid,
  output logic [WIDTH-1:0] pop_data,
  output logic             second_valid,
  output logic [WIDTH-1:0] second_data
);

  localparam int POINTER_BITS = DEPTH > 8 ? 4 : DEPTH > 4 ? 3 : DEPTH > 2 ? 2 : 1;

  logic [WIDTH-1:0]        entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] second_pointer;
  logic [POINTER_BITS:0]   count;
  logic [POINTER_BITS:0]   taken;
  logic                    write;

  assign push_ready = count < (POINTER_BITS + 1)'(DEPTH);
  assign second_pointer = read_pointer + 1'b1;

  // an entry pushed into a short queue is visible in the same cycle
  always_comb begin
    pop_valid = count != '0 || (BYPASS && push);
    pop_data = BYPASS && count == '0 ? push_data : entries[read_pointer];
    second_valid = count > (POINTER_BITS + 1)'(1) || (BYPASS && count == (POINTER_BITS + 1)'(1) && push);
    second_data = BYPASS && count < (POINTER_BITS + 1)'(2) ? push_data : entries[second_pointer];
  end

  assign taken = (POINTER_BITS + 1)'(pop) > count ? count : (POINTER_BITS + 1)'(pop);
  assign write = push && (POINTER_BITS + 1)'(pop) <= count;

  always_ff @(posedge clk) begin
    if (write)
      entries[write_pointer] <= push_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write)
        write_pointer <= write_pointer + 1'b1;
      read_pointer <= read_pointer + POINTER_BITS'(taken);
      count <= count + (POINTER_BITS + 1)'(write) - taken;
    end
  end

endmodule
