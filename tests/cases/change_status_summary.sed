# Test change for the metal change stage of the layout (change.mk): ID's version from 02 to 03 by
# its metal-programmable bits, and STATUS[31] as the OR of the four framing-fault bits.
s/parameter logic \[31:0\] ID_VALUE = 32'h4843_4502;/parameter logic [31:0] ID_VALUE = 32'h4843_4503;/
s/^\(    status_word\[23:16\] = 8'(HUFFMAN_LANES);\)$/\1\n    status_word[31] = |framing_fault_q;/
