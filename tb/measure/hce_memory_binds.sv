`timescale 1ns / 1ps
// the macros' pins, sampled at the core clock's rising edge

bind bunting_hce hce_memory_counter #(.NAME("u_dynamic.u_name_bucket_ram")) u_count_name_bucket_ram (
  .clk(clk), .read_clk(u_dynamic.u_name_bucket_ram.u_macro.clk), .write_clk(1'b0),
  .read_enable(u_dynamic.u_name_bucket_ram.u_macro.ce_in), .write_enable(u_dynamic.u_name_bucket_ram.u_macro.we_in));

bind bunting_hce hce_memory_counter #(.NAME("u_dynamic.u_pair_bucket_ram")) u_count_pair_bucket_ram (
  .clk(clk), .read_clk(u_dynamic.u_pair_bucket_ram.u_macro.clk), .write_clk(1'b0),
  .read_enable(u_dynamic.u_pair_bucket_ram.u_macro.ce_in), .write_enable(u_dynamic.u_pair_bucket_ram.u_macro.we_in));

bind bunting_hce hce_memory_counter #(.NAME("u_dynamic.u_meta_ram_0")) u_count_meta_ram_0 (
  .clk(clk), .read_clk(u_dynamic.u_meta_ram_0.u_macro.clk), .write_clk(1'b0),
  .read_enable(u_dynamic.u_meta_ram_0.u_macro.ce_in), .write_enable(u_dynamic.u_meta_ram_0.u_macro.we_in));

bind bunting_hce hce_memory_counter #(.NAME("u_dynamic.u_meta_ram_1")) u_count_meta_ram_1 (
  .clk(clk), .read_clk(u_dynamic.u_meta_ram_1.u_macro.clk), .write_clk(1'b0),
  .read_enable(u_dynamic.u_meta_ram_1.u_macro.ce_in), .write_enable(u_dynamic.u_meta_ram_1.u_macro.we_in));

bind bunting_hce hce_memory_counter #(.NAME("u_dynamic.u_table_ram_0")) u_count_table_ram_0 (
  .clk(clk), .read_clk(u_dynamic.u_table_ram_0.u_macro.clk), .write_clk(1'b0),
  .read_enable(u_dynamic.u_table_ram_0.u_macro.ce_in), .write_enable(u_dynamic.u_table_ram_0.u_macro.we_in));

bind bunting_hce hce_memory_counter #(.NAME("u_dynamic.u_table_ram_1")) u_count_table_ram_1 (
  .clk(clk), .read_clk(u_dynamic.u_table_ram_1.u_macro.clk), .write_clk(1'b0),
  .read_enable(u_dynamic.u_table_ram_1.u_macro.ce_in), .write_enable(u_dynamic.u_table_ram_1.u_macro.we_in));

bind bunting_hce hce_memory_counter #(.NAME("u_dynamic.u_table_ram_2")) u_count_table_ram_2 (
  .clk(clk), .read_clk(u_dynamic.u_table_ram_2.u_macro.clk), .write_clk(1'b0),
  .read_enable(u_dynamic.u_table_ram_2.u_macro.ce_in), .write_enable(u_dynamic.u_table_ram_2.u_macro.we_in));

bind bunting_hce hce_memory_counter #(.NAME("u_dynamic.u_table_ram_3")) u_count_table_ram_3 (
  .clk(clk), .read_clk(u_dynamic.u_table_ram_3.u_macro.clk), .write_clk(1'b0),
  .read_enable(u_dynamic.u_table_ram_3.u_macro.ce_in), .write_enable(u_dynamic.u_table_ram_3.u_macro.we_in));

bind bunting_hce hce_memory_counter #(.NAME("u_huffman.u_literal_ram"), .TWO_PORT(1)) u_count_literal_ram (
  .clk(clk), .read_clk(u_huffman.u_literal_ram.u_macro.rclk), .write_clk(u_huffman.u_literal_ram.u_macro.wclk),
  .read_enable(u_huffman.u_literal_ram.u_macro.ren_in), .write_enable(u_huffman.u_literal_ram.u_macro.wen_in));
