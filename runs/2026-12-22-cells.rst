Cell count by unit
==================

The first full synthesis of all six units ran at commit d25b24c with ``HUFFMAN_LANES`` = 8, at
the slow corner with LVT first, and was repeated at commit 67b484a after the ingest change. The
counts are those of ``build/synth/unit_counts.txt``, before the scan-flop swap, taps and repair.

======================  ===============  ===============
unit                    cells, d25b24c   cells, 67b484a
======================  ===============  ===============
u_ingest                4,902            4,935
u_static                3,040            3,134
u_dynamic               13,220           13,209
u_repr                  10,491           10,230
u_huffman               13,266           13,652
u_regs                  1,057            1,077
top                     435              560
total                   46,411           46,797
======================  ===============  ===============

The plan is 50,000 cells. ``HUFFMAN_LANES`` is accepted from 4 to 8, and 8 is the largest
setting, so no other setting can come nearer. Fewer lanes would only remove cells from
``u_huffman``, so the parameter stays at 8 and no other setting was synthesized. With the scan
flops, taps and the buffers of placement repair the placed netlist of run place-3 holds 49,433
instances.
