{
  "top": "bunting_hce",
  "files": [
    "rtl/hce_pkg.sv",
    "rtl/hce_huffman_pkg.sv",
    "rtl/hce_static_table_pkg.sv",
    "rtl/hce_representation_pkg.sv",
    "rtl/hce_dynamic_pkg.sv",
    "rtl/bunting_hce.sv",
    "rtl/hce_clock_gate.sv",
    "rtl/hce_metal_bit.sv",
    "rtl/hce_dynamic_context.sv",
    "rtl/hce_dynamic_select.sv",
    "rtl/hce_dynamic_table.sv",
    "rtl/hce_huffman.sv",
    "rtl/hce_huffman_lanes.sv",
    "rtl/hce_huffman_packer.sv",
    "rtl/hce_huffman_reader.sv",
    "rtl/hce_ingest.sv",
    "rtl/hce_ram_128x64_2p.sv",
    "rtl/hce_ram_256x256.sv",
    "rtl/hce_ram_256x64.sv",
    "rtl/hce_ram_256x64_optional.sv",
    "rtl/hce_registers.sv",
    "rtl/hce_representation.sv",
    "rtl/hce_representation_fifo.sv",
    "rtl/hce_representation_front.sv",
    "rtl/hce_representation_stream.sv",
    "rtl/hce_static_compare.sv",
    "rtl/hce_static_match.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bunting_hce_tb",
    "files": [
      "tb/hce_reference_pkg.sv",
      "tb/hce_decoder_pkg.sv",
      "tb/hce_traffic_pkg.sv",
      "tb/hce_scoreboard_pkg.sv",
      "tb/bunting_hce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random_hpack +seed=1",
      "+test=random_qpack +seed=2",
      "+test=random_mixed +seed=3",
      "+test=capacity,table_8k",
      "+test=oversized,compression,throughput",
      "+test=core_reset",
      "+test=register_reset",
      "+test=registers,framing",
      "+test=review,static",
      "+test=random_8k +seed=4"
    ],
    "defines": [
      "HCE_TABLE_8K"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/hce_reference_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_field_at_8_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "RFC 7541",
      "RFC 9204"
    ]
  },
  "defines": [
    "HCE_TABLE_8K"
  ]
}
