tb/models/fakeram_256x128.v
tb/models/fakeram_256x64.v
tb/models/fakeregfile_128x64.v
tb/sim/icg_model.v
rtl/hce_pkg.sv
rtl/hce_huffman_pkg.sv
rtl/hce_static_table_pkg.sv
rtl/hce_representation_pkg.sv
rtl/hce_dynamic_pkg.sv
rtl/bunting_hce.sv
rtl/hce_clock_gate.sv
rtl/hce_dynamic_context.sv
rtl/hce_dynamic_select.sv
rtl/hce_dynamic_table.sv
rtl/hce_huffman.sv
rtl/hce_huffman_lanes.sv
rtl/hce_huffman_packer.sv
rtl/hce_huffman_reader.sv
rtl/hce_ingest.sv
rtl/hce_ram_128x64_2p.sv
rtl/hce_ram_256x128.sv
rtl/hce_ram_256x64.sv
rtl/hce_registers.sv
rtl/hce_representation.sv
rtl/hce_representation_fifo.sv
rtl/hce_representation_front.sv
rtl/hce_representation_stream.sv
rtl/hce_static_compare.sv
rtl/hce_static_match.sv
tests/cases/latency_trace/latency_trace_tb.sv
