Bunting-HCE interface
=====================

Bunting-HCE has one core clock, ``clk`` at 1.0 GHz, and a register clock,
``axil_clk`` at 500 MHz, which the block makes from ``clk`` with a clock gate
enabled by ``axil_clk_en``. Every port is synchronous to one of the two, and
the block has no asynchronous input. The rules of the encoding itself are in
the specification (Bunting-HCE specification).

Ports
-----

=================== ===== ===== ========== ======= =====================================================
port                dir   width clock      edge    use
=================== ===== ===== ========== ======= =====================================================
clk                 in    1                west    core clock
rst_n               in    1     clk        west    core reset, synchronous, active low
s_field_tvalid      in    1     clk        west    field input
s_field_tready      out   1     clk        west
s_field_tdata       in    64    clk        west
s_field_tkeep       in    8     clk        west
s_field_tlast       in    1     clk        west
s_field_tid         in    2     clk        west    context
s_field_tuser       in    64    clk        west    field description on the first beat
m_sec_tvalid        out   1     clk        south   field section output
m_sec_tready        in    1     clk        south
m_sec_tdata         out   64    clk        south
m_sec_tkeep         out   8     clk        south
m_sec_tlast         out   1     clk        south   end of a section
m_sec_tid           out   2     clk        south   context
m_sec_tuser         out   17    clk        south   QPACK prefix beat flag and lowest referenced entry
m_enc_tvalid        out   1     clk        south   QPACK encoder stream
m_enc_tready        in    1     clk        south
m_enc_tdata         out   32    clk        south
m_enc_tkeep         out   4     clk        south
m_enc_tlast         out   1     clk        south   end of an instruction
m_enc_tid           out   2     clk        south   context
axil_clk_en         in    1     clk        notch   high in the clk cycle that ends on an axil_clk rising edge
axil_rst_n          in    1     axil_clk   notch   register reset, synchronous, active low
s_axil_aw*          in    12    axil_clk   notch   awvalid, awready, awaddr[11:0]
s_axil_w*           in    32    axil_clk   notch   wvalid, wready, wdata[31:0], wstrb[3:0]
s_axil_b*           out   2     axil_clk   notch   bvalid, bready, bresp[1:0]
s_axil_ar*          in    12    axil_clk   notch   arvalid, arready, araddr[11:0]
s_axil_r*           out   32    axil_clk   notch   rvalid, rready, rdata[31:0], rresp[1:0]
scan_en             in    1     clk        west    scan shift enable, 0 in functional mode
scan_in             in    16    clk        west    scan chain inputs
scan_out            out   16    clk        west    scan chain outputs
=================== ===== ===== ========== ======= =====================================================

The AXI4-Lite port has no protection signals. ``axil_clk_en`` must be high in
exactly every second ``clk`` cycle.

Field input
-----------

A field arrives as max(1, ceil(L/8)) beats, L being its name and value
lengths together, with its description in ``s_field_tuser`` of the first beat. The
block takes the field's size from these lengths alone. ``s_field_tkeep``,
``s_field_tlast`` and the first flag are only checked against them, and a beat
that disagrees sets the framing fault of its context in STATUS (Framing check).

========== ================ ==========================================================
tuser bits name             meaning
========== ================ ==========================================================
0          first            1 on the first beat of every field, 0 on the others
12:1       name_length      name bytes
24:13      value_length     value bytes
25         section_start    first field of a section
26         section_end      last field of a section
27         never_indexed    never-indexed form, no full match, no insertion
28         no_insert        no insertion
44:29      known_received   QPACK section start: Known Received Count modulo 2^16
60:45      eviction_floor   QPACK section start: eviction floor modulo 2^16
63:61      floor_sequence   QPACK section start: prefixes counted in the eviction floor, modulo 8
========== ================ ==========================================================

``s_field_tready`` comes from a register, so in the first cycle of a core
reset it still shows its value from before the reset. A beat taken in that
cycle is dropped with the fields in flight, which misses the requirement that
no port accepts a transfer while the logic behind it is in reset
(Bunting-HCE specification, Resets). From the second cycle of the reset to the
end of the 256 cycles of the bucket sweep after it, ``s_field_tready`` is low. Ingest then discards each context's beats until a
first beat with ``section_start`` arrives on that context. A beat with
``first`` set that arrives where a continuation beat is expected is taken as
the start of a new field.

Framing check
~~~~~~~~~~~~~

Every beat taken on ``s_field`` is checked once against the place that the
lengths of its field give it. The beat is faulty if any of these holds:

- ``tlast`` is 1 on a beat that is not the field's last, or 0 on its last beat.
- ``tkeep`` differs from the bytes of the field in the beat: all ones on every
  beat but the last, bytes 0 to (L-1) mod 8 on the last, and zero on the single
  beat of an empty field.
- The first flag (``tuser[0]``) is 0 on a beat where no field is open, or 1 on a
  beat where a field is open and expects more beats.

The lengths come from the first beat of the open field, or from the beat itself
when it starts a field. A beat with the first flag set inside an open field is
a fault whatever its ``tkeep`` and ``tlast``. Beats that ingest discards after
a core reset, up to a beat with both the first flag and ``section_start`` on
their context, are not checked. A beat taken in the first cycle of a core
reset is dropped and not checked.

The fault is charged to the ``tid`` of the beat that shows it. A producer that
cuts a field short and sets ``tlast`` on its last beat therefore shows the
fault on its own context at that beat, while a field of another context that
cuts in without any ``tlast`` is charged to that other context.

A faulty beat sets bit 12 + ``tid`` of STATUS, the framing fault of its
context, at the second ``clk`` edge after the edge that takes the beat. The
bit stays set until software clears it. Framing still follows the lengths
alone, so a faulty beat changes nothing else. For well-framed input the field
path (``s_field_tready``, ``m_sec_*`` and ``m_enc_*``) behaves exactly as
without the check, bit for bit and cycle for cycle. Software recovers a
context by restarting it (CONTROL bit 1) once its producer frames correctly
again.

Field section output
--------------------

Each field's representation starts on a new beat, byte 0 in
``m_sec_tdata[7:0]``. All beats but a field's last have ``tkeep`` all ones.

=================== =========================================================================
beat                contents
=================== =========================================================================
HPACK field         its representation, after the section's size updates on the first field
HPACK last beat     ``tlast`` = 1, on the last beat of the section's last field
QPACK field line    its representation, ``tlast`` = 0
QPACK prefix        encoded Required Insert Count and Delta Base, ``tlast`` = 1,
                    ``tuser[0]`` = 1, ``tuser[16:1]`` = lowest referenced entry
=================== =========================================================================

The lowest referenced entry is an absolute index modulo 2^16. A section that
references nothing reports the insert count of its context at its end.

Encoder stream output
---------------------

Each encoder instruction is a packet of its own, starting on a new beat with
byte 0 in ``m_enc_tdata[7:0]``. ``tlast`` is set on its last beat, where
``tkeep`` marks its valid low bytes. The stream carries only QPACK contexts'
instructions, in the order of the fields that caused them.

Registers
---------

The register map has 4 KiB of address space. Every register is 32 bits wide,
and byte writes are taken by ``wstrb``. Reserved bits read as zero. A read or
write of an address that holds no register is answered with OKAY, and a read
returns zero there. Address bits 1:0 are ignored, so an access reaches the
register that holds its byte address. Context c (0 to 3) has its registers at
0x100 + 0x20 c.

======== ============== ====== ============ ======================================================
offset   name           access reset        fields
======== ============== ====== ============ ======================================================
0x000    ID             RO     0x48434502   [31:8] block identifier 0x484345, [7:0] version
0x004    STATUS         RO,                 [0] bucket sweep done, [7:4] capacity reduction pending
                        W1C                 for contexts 3 to 0 (a QPACK capacity reduction that
                        15:12               the floors hold back; a write waiting for its section
                                            start is not shown), [11:8] restart pending, [15:12]
                                            framing fault for contexts 3 to 0 (write 1 to clear),
                                            [23:16] HUFFMAN_LANES
0x100+   CONTROL        RW     0x00000000   [0] mode (0 HPACK, 1 QPACK), [1] restart (write 1,
                                            reads 0)
0x104+   CAPACITY       RW     0x00001000   [12:0] dynamic table capacity in bytes
0x108+   PEER_MAXIMUM   RW     0x00000000   [19:0] peer maximum table capacity in bytes
                                            (SETTINGS_QPACK_MAX_TABLE_CAPACITY)
0x10C+   STATE          RO                  [15:0] insert count, [28:16] table size in bytes,
                                            [29] restart pending, [30] capacity reduction pending
                                            (as in STATUS [7:4]), [31] core mode
======== ============== ====== ============ ======================================================

STATUS and STATE show the core's copies, which only writes change. A write to
STATUS with ``wstrb[1]`` set clears the framing fault of each context whose bit
12 + c is 1, and leaves the rest of STATUS as it is. The clear is carried to
the core like any write and takes effect at the first ``clk`` edge after the
``axil_clk`` edge that accepts the write. A fault recorded at that edge leaves
its bit set. The framing
faults are 0 after either reset. A core reset clears them at every edge
while ``rst_n`` is low, and the fault of a beat taken in the two cycles before
it is dropped with the fields in flight. A register reset clears them at
every ``clk`` edge from the one after its first ``axil_clk`` edge up to the
edge at which the AXI4-Lite readies rise, that edge included.

The version field of ID is 0x01 in release 1.2 and 0x02 from release 1.3, the
first release with the framing check. A write to
CONTROL requests a restart if its mode differs from the core's mode or its
restart bit is set. A write to CAPACITY requests a capacity change. Each write
reaches the core at the first ``clk`` edge after the ``axil_clk`` edge that
accepts it, or, when ``rst_n`` is low at that edge, at the first such edge
after the core reset. The core applies it at the context's next section
start. The peer maximum capacity is taken at a restart
and holds until the next.

Registers of the 8K derivative
------------------------------

The 8K derivative (Bunting-HCE specification, The 8K derivative) has the
base's map with these differences. The base's map and widths stay as they
are, and in the base the two new addresses hold no register and read zero.

======== ============== ====== ============ ======================================================
offset   name           access reset        fields
======== ============== ====== ============ ======================================================
0x008    CAPABILITY     RO     0x00002000   [15:0] capacity maximum in bytes
0x104+   CAPACITY       RW     0x00001000   [13:0] dynamic table capacity in bytes
0x10C+   STATE          RO                  [15:0] insert count, [28:16] zero, [29] restart
                                            pending, [30] capacity reduction pending (as in
                                            STATUS [7:4]), [31] core mode
0x110+   TABLE_SIZE     RO                  [13:0] table size in bytes
======== ============== ====== ============ ======================================================

Software tells the derivative from the base by CAPABILITY, which reads zero
in the base, whose capacity maximum is 4,096. The ID is the same in both.
STATE has no free bit above its 13-bit table size, so in the derivative the
table size is read from TABLE_SIZE and STATE[28:16] reads zero, which keeps
software from reading a table of 8,192 bytes as an empty one. A CAPACITY
value above 8,192 is stored as written and applied as 8,192.

Requests that meet
------------------

========================================================= ==================================================
case                                                      outcome
========================================================= ==================================================
read and write of one register accepted in the same cycle the read returns the value from before the write
write and read channels both valid                        both are accepted in the same cycle
several writes to one context before its next section     CAPACITY: the smallest and the last value both count
                                                          (HPACK), the last counts (QPACK); CONTROL: a
                                                          requested restart stays requested
register write during a section                           applied at the context's next section start
register write that reaches the core while the first      applied at that section start or at the next,
field of a section of its context is taken                at exactly one of them, and the order is free
restart requested with fields of the context in flight    the fields ahead of the next section start are
                                                          encoded with the old state; a restart must be
                                                          requested only on a drained context
section start while a QPACK reduction is pending          the reduction is tried again, then inserts resume
                                                          if it applies
core reset in mid-field or mid-section                    outputs stop without ``tlast``, input is discarded
                                                          up to the next section start of each context
register reset during an access                           the access is dropped, no response is given
address, data or response handshake in the first cycle    an address or data handshake is dropped with
of a register reset                                       the access and never answered; a response
                                                          handshake completes its access
beat taken in the first cycle of a core reset             dropped with the fields in flight, so its
                                                          section is cut
register write during a core reset                        applied at the context's first section start
                                                          after the reset; a second write waits for its
                                                          response until the first has reached the core
access in the first cycle after either reset              served normally, the AXI4-Lite readies one
                                                          cycle after a register reset ends
========================================================= ==================================================
