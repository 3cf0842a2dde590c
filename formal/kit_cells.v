// Port lists of the kit cells and memories that the RTL instantiates, as empty boxes: the gate
// proofs cut every one of them out, so their outputs are free.
(* blackbox *)
module ICGx1_ASAP7_75t_L (output GCLK, input CLK, input ENA, input SE);
endmodule

(* blackbox *)
module TIEHIx1_ASAP7_75t_R (output H);
endmodule

(* blackbox *)
module TIELOx1_ASAP7_75t_R (output L);
endmodule

(* blackbox *)
module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in,
                        input clk, input ce_in);
endmodule

(* blackbox *)
module fakeram7_256x256 (output [255:0] rd_out, input [7:0] addr_in, input we_in, input [255:0] wd_in,
                         input clk, input ce_in);
endmodule

(* blackbox *)
module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in, input [63:0] wd_in,
                       input clk, input ce_in);
endmodule

(* blackbox *)
module fakeregfile_128x64 (input rclk, input wclk, input ren_in, input wen_in, input [6:0] raddr_in,
                           input [6:0] waddr_in, input [63:0] wdata_in, input [63:0] wmask_in,
                           output [63:0] rdata_out);
endmodule
