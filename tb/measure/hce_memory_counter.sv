`timescale 1ns / 1ps
module hce_memory_counter #(
  parameter string NAME = "",
  parameter bit    TWO_PORT = 0
) (
  input  logic clk,
  input  logic read_clk,
  input  logic write_clk,
  input  logic read_enable,
  input  logic write_enable
);

  // window of the power run, the whole run by default
  real    from_ns = 0.0;
  real    to_ns = 1.0e12;
  longint cycles = 0;
  longint enabled = 0;
  longint reads = 0;
  longint writes = 0;
  longint read_edges = 0;
  longint write_edges = 0;

  initial begin
    void'($value$plusargs("measure_from_ns=%f", from_ns));
    void'($value$plusargs("measure_to_ns=%f", to_ns));
  end

  function automatic bit inside_window();
    return $realtime > from_ns && $realtime <= to_ns;
  endfunction

  // A single-port macro reads in every enabled cycle without a write, and writes when both
  // enables are high. The two-port macro's enables are its read and write ports.
  always @(posedge clk) begin
    if (inside_window()) begin
      cycles++;
      if (TWO_PORT) begin
        enabled += read_enable === 1'b1 || write_enable === 1'b1;
        reads += read_enable === 1'b1;
        writes += write_enable === 1'b1;
      end else begin
        enabled += read_enable === 1'b1;
        reads += read_enable === 1'b1 && write_enable !== 1'b1;
        writes += read_enable === 1'b1 && write_enable === 1'b1;
      end
    end
  end

  always @(posedge read_clk) if (inside_window()) read_edges++;
  always @(posedge write_clk) if (inside_window() && TWO_PORT) write_edges++;

  final
    $display("memory_activity %s cycles %0d enabled %0d read %0d written %0d clock %0d write_clock %0s", NAME, cycles,
             enabled, reads, writes, read_edges, TWO_PORT ? $sformatf("%0d", write_edges) : "none");

endmodule
