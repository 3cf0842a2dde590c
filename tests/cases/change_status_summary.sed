# ID version 03 by its metal-programmable bits
s/parameter logic \[31:0\] ID_VALUE = 32'h4843_4502;/parameter logic [31:0] ID_VALUE = 32'h4843_4503;/
# STATUS[31], the OR of the four framing-fault bits
s/^\(    status_word\[23:16\] = 8'(HUFFMAN_LANES);\)$/\1\n    status_word[31] = |framing_fault_q;/
