hdrparse: packet header parser
==============================

hdrparse is the IHP SG13G2 test block. It takes Ethernet frames as a stream
of 64-bit words, walks their headers (VLAN tags, IPv4 or IPv6, TCP or UDP),
builds a 320-bit lookup key from the fields it finds, and hashes the key. The
hash picks a bucket in a flow table, which learns new flows, and a second
table keeps a packet and byte count for every flow. For each frame the block
sends one descriptor with the frame's class, header offsets, hash and flow.
A small register port holds the hash secret, statistics and indirect access
to both tables.

The whole block runs on one clock, ``clk``, with one reset, ``rst_n``. The
stream, the descriptors and the register port all belong to the MAC side's
own clock, so a second domain would only add crossings. Both tables are
``RM_IHPSG13_1P_256x64_c2_bm_bist`` macros: the flow table (``u_flow_ram``)
and the flow counters (``u_count_ram``). The RTL is in
``blocks/hdrparse/rtl`` and the testbench in ``blocks/hdrparse/tb``.

Operation
---------

Frames arrive on ``in_data`` with byte 0 of the frame in bits 63:56 of the
first word. A frame is taken word by word while ``in_valid`` and ``in_ready``
are both high, and ends with ``in_last``. On the last word ``in_empty`` gives
the number of unused bytes at the low end of the word, so the frame length
is 8 times the number of words less ``in_empty``. Frames carry no preamble
and no FCS.

The block is a pipeline of four stages, each holding one packet at a time:
the parser, the hash unit, the lookup and the counter update. Packets leave
in the order they arrived.

Parse graph
~~~~~~~~~~~

The parser follows the headers as the words go by. It keeps the previous word,
so a field that straddles two words is taken from the 128-bit window of both.
Every header starts at an even byte, so a 16-bit field can sit at only four
places within a word.

1. Ethernet. The EtherType is at bytes 12 and 13.
2. VLAN tags. An EtherType of 0x8100 or 0x88A8 means a 4-byte tag follows,
   whose last two bytes are the next EtherType. Up to two tags are parsed,
   and the VLAN ID of the outermost one goes into the key. A third tag makes
   the frame malformed. ``tags`` counts the tags that are complete in the
   frame, at most 2, so a third tag or a frame that ends inside a tag leaves
   it at the tags before.
3. IPv4 (EtherType 0x0800). The version must be 4 and IHL at least 5. The
   header of IHL times 4 bytes is summed in ones' complement, and a sum other
   than 0xFFFF sets the checksum error flag. The packet is still looked up
   and counted. Options are skipped. A packet with MF set or a nonzero
   fragment offset is a fragment: its ports are not taken, so every fragment
   of a datagram falls into one flow. The layer 4 header of a fragment, the
   first one included, is neither read nor checked.
4. IPv6 (EtherType 0x86DD). The version must be 6. Extension headers are not
   followed. A next header other than TCP (6) or UDP (17) gives the class
   "other" and no ports.
5. TCP (protocol 6) and UDP (17). The ports are the first four bytes. TCP's
   data offset must be at least 5, and its header of 4 times the data
   offset bytes sets the payload offset. UDP's header is 8 bytes. The TCP
   flags byte goes to the descriptor.

A frame is malformed when it ends before a header that the graph needs is
complete (14 bytes of Ethernet, each tag, the IPv4 header of IHL times 4
bytes, the 40-byte IPv6 header, the TCP header of 4 times the data offset
bytes or the 8-byte UDP header), when a version or IHL is wrong, when the TCP
data offset is below 5, when the IPv4 total length is below the header length
or beyond the frame, when 40 plus the IPv6 payload length is beyond the
frame, when the TCP or UDP header does not lie within the IP packet, or when
the frame is longer than 16,383 bytes (its length field then reads 16,383).
Bytes past the end of the IP packet are Ethernet padding and are allowed. A
malformed frame is not looked up.

Key, hash and tag
~~~~~~~~~~~~~~~~~

The key is five 64-bit words. Fields that a frame does not have are zero.

.. list-table::
   :header-rows: 1

   * - Word
     - IPv4
     - IPv6
     - Other EtherType
   * - 0
     - 0
     - Source address 127:64
     - EtherType in bits 63:48
   * - 1
     - Source address in bits 31:0
     - Source address 63:0
     - 0
   * - 2
     - 0
     - Destination address 127:64
     - 0
   * - 3
     - Destination address in bits 31:0
     - Destination address 63:0
     - 0
   * - 4
     - Ports, protocol, VLAN, kind
     - Ports, next header, VLAN, kind
     - VLAN, kind

Word 4 holds the source port in bits 63:48, the destination port in 47:32,
the IPv4 protocol or IPv6 next header in 31:24, the outermost VLAN ID in
23:12, and the kind in 11:10 (0 for other EtherTypes, 1 for IPv4, 2 for
IPv6). Non-IP traffic therefore forms one flow per EtherType and VLAN.

The hash is a Toeplitz hash of the 320 key bits with a 352-bit secret held
in ``RSS_KEY0`` to ``RSS_KEY10``. Counting bits from the most significant bit
of word 0 and of ``RSS_KEY0``, the hash is the XOR, over every key bit *i*
that is 1, of secret bits *i* to *i* + 31, with bit *i* in ``hash[31]``. In
the register table's numbering, secret bit *i* is bit 351 − *i*. For example,
a key whose only 1 is bit 63 of word 0 gives a hash equal to ``RSS_KEY0``
(0x6D5A6D5A after reset), and one whose only 1 is bit 62 gives
``{RSS_KEY0[30:0], RSS_KEY1[31]}``. The unit takes one key word per cycle,
so a hash takes five cycles.

The tag is the CRC-32C of the key (reflected polynomial 0x82F63B78, initial
value 0xFFFFFFFF, no final inversion), fed word 0 first and each word least
significant bit first. We keep it apart from the hash because the hash
depends on the secret: with a secret of zeros every flow would hash alike,
but the tag would still tell flows apart.

Both XOR networks, the Toeplitz step and the CRC step, must be written as a
constant matrix: a mask for each output bit, computed at elaboration, and a
reduction XOR of the masked inputs. Written as a loop over the 64 input bits,
the CRC step synthesized to a chain of 10.78 ns that timing repair cannot
rebalance, against 1.95 ns for the same function as a matrix.

Lookup and learning
~~~~~~~~~~~~~~~~~~~

The flow table has 128 buckets of two ways. The bucket is ``hash[6:0]``, and
way *w* of bucket *b* is row 2 *b* + *w* of ``u_flow_ram``. That row number is
the flow index. A row holds:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - Valid
   * - 62:57
     - 0
   * - 56:32
     - ``hash[31:7]``
   * - 31:0
     - Tag

The lookup reads way 0 and then way 1, one row a cycle, and compares each
row with the packet's valid bit, hash bits and tag in the cycle in which the
row is read. A match in way 0 wins. On a miss with ``CONTROL.LEARN`` set, the
flow is written into the first way whose valid bit is clear. If both ways are
valid the packet is counted in ``TABLE_FULL`` and nothing is written. A miss
with learning off writes nothing. Because one packet finishes its lookup,
including the learning write, before the next one starts, a packet always
sees the entry that the packet before it learned.

Flow counters
~~~~~~~~~~~~~

Row *f* of ``u_count_ram`` counts flow *f*: packets in bits 63:40 and bytes in
39:0, both wrapping. A hit reads the row, adds one packet and the frame length,
and writes it back. A learned flow gets a fresh row of one packet and the
frame length, written without a read, so a row needs no clearing when its
flow is replaced. A packet that is neither a hit nor learned leaves the table
untouched.

Descriptors
~~~~~~~~~~~

Every frame, malformed or not, gives one 96-bit descriptor on ``out_data``.
A malformed frame's descriptor carries only its length, tag count and the
malformed flag, with every other field zero.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Contents
   * - 95:64
     - hash
     - Toeplitz hash of the key
   * - 63:56
     - flow
     - Flow index when ``hit`` or ``learned`` is set, else 0
   * - 55
     - hit
     - The key was found
   * - 54
     - learned
     - The key was missing and has been learned
   * - 53
     - counted
     - The flow counters were updated (``hit`` or ``learned``)
   * - 52:51
     - l3
     - 0 other EtherType, 1 IPv4, 2 IPv6
   * - 50:49
     - l4
     - 0 none or fragment, 1 TCP, 2 UDP, 3 other
   * - 48:47
     - tags
     - VLAN tags parsed
   * - 46
     - csum_error
     - IPv4 header checksum failed
   * - 45
     - malformed
     - See the parse graph
   * - 44
     - fragment
     - IPv4 fragment
   * - 43:37
     - l3_offset
     - First byte after the tags (14 + 4 ``tags``)
   * - 36:30
     - l4_offset
     - First byte after the IP header, or ``l3_offset`` for other EtherTypes
   * - 29:22
     - payload_offset
     - First byte after the TCP or UDP header, else ``l4_offset``
   * - 21:14
     - tcp_flags
     - TCP flags byte, 0 for other packets
   * - 13:0
     - length
     - Frame length in bytes

Rate
~~~~

A frame of at least 8 words is taken one word a cycle, with no gap between
frames, while ``out_ready`` is high. Each later stage needs at most 6 of
the 8 cycles, one of them to hand the packet on. The hash unit takes 5 key
words. The lookup reads way 0, reads way 1, decides and writes, and keeps a
cycle for a register access. The counter update reads, waits for the data and
writes, with the same spare cycle. The shortest frame is 60 bytes, 8 words
with ``in_empty`` = 4. A shorter
frame can hold back the first word of the next one. When ``out_ready`` is
low the stages fill up and ``in_ready`` falls.

Parameters
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Meaning
   * - ``BUCKETS``
     - 128
     - Flow-table buckets
   * - ``WAYS``
     - 2
     - Ways per bucket
   * - ``MAX_TAGS``
     - 2
     - VLAN tags parsed
   * - ``COUNTER_WIDTH``
     - 32
     - Bits of each statistics counter

``BUCKETS`` times ``WAYS`` must equal the macro's 256 rows.

Interfaces
----------

Frame input
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1
     - clk
     - Word handshake
   * - ``in_data``
     - in
     - 64
     - clk
     - Frame word, first byte in bits 63:56
   * - ``in_last``
     - in
     - 1
     - clk
     - Last word of the frame
   * - ``in_empty``
     - in
     - 3
     - clk
     - Unused bytes at the low end of the last word

Descriptor output
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1
     - clk
     - Descriptor handshake
   * - ``out_data``
     - out
     - 96
     - clk
     - Descriptor. A descriptor once offered stays unchanged until it is taken

Register port
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``reg_valid``, ``reg_ready``
     - in, out
     - 1
     - clk
     - Request handshake
   * - ``reg_write``
     - in
     - 1
     - clk
     - Write when high, read when low
   * - ``reg_addr``
     - in
     - 6
     - clk
     - Register word address
   * - ``reg_wdata``
     - in
     - 32
     - clk
     - Write data
   * - ``reg_done``
     - out
     - 1
     - clk
     - High for one cycle when the access is complete
   * - ``reg_rdata``
     - out
     - 32
     - clk
     - Read data, valid with ``reg_done`` and held until the next access. A
       write returns 0

One access is in flight at a time, and ``reg_ready`` stays low from the
accepted request until the cycle of its ``reg_done``. Every access gets
its ``reg_done`` within 8 cycles of its acceptance, whatever ``out_ready``
does.

Clock and reset
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Clock of the whole block
   * - ``rst_n``
     - in
     - 1
     -
     - Reset, active low, asserted asynchronously

Port timing
~~~~~~~~~~~

Every output comes straight from a flip-flop, the handshakes ``in_ready``,
``out_valid``, ``reg_ready`` and ``reg_done`` included, and no path runs
from an input port to an output port. ``in_ready`` is therefore a cycle late,
and the parser takes the one word that arrives after it falls into a skid
register. Budgets count from the mean clock arrival at the registers, as
sign-off counts them. The paths from ``rst_n`` to the reset pins are bounded
at one period, with no hold check.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Input delay, least and most
     - 0.2 ns, 2.34 ns (30% of the period)
   * - Output delay, least and most
     - 0 ns, 2.34 ns
   * - Driver and load
     - ``sg13g2_buf_4`` on every input, ``clk`` included, 10 fF on outputs
   * - Clock uncertainty, hold and setup
     - 0.05 ns, 0.1 ns

Registers
---------

A read of an unmapped address, and every bit that the table leaves undefined,
returns 0, and a write to a read-only register is ignored. Statistics counters
count descriptors as they are taken on the output, wrap at
``2**COUNTER_WIDTH``, and are cleared only by reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - INFO
     - R
     -
     - ``{WAYS, BUCKETS, 5, MAX_TAGS}``, one byte each, ``WAYS`` in bits 31:24
   * - 0x01
     - CONTROL
     - RW
     - 1
     - Bit 0 LEARN enables learning
   * - 0x02
     - SCRATCH
     - RW
     - 0
     - Free for software
   * - 0x03
     - TABLE_CMD
     - RW
     - 0
     - Bits 7:0 row, bit 8 table (0 flow table, 1 flow counters), bit 9 write.
       A write starts the table access, and its ``reg_done`` comes when the
       access is done
   * - 0x04
     - TABLE_HI
     - RW
     - 0
     - Row bits 63:32: data for a write, result of a read
   * - 0x05
     - TABLE_LO
     - RW
     - 0
     - Row bits 31:0
   * - 0x10 + k
     - RSS_KEY\ *k*
     - RW
     - 0x6D5A6D5A
     - Secret bits 351 − 32 *k* down to 320 − 32 *k*, for *k* from 0 to 10
   * - 0x20
     - PACKETS
     - R
     - 0
     - Descriptors sent
   * - 0x21
     - IPV4
     - R
     - 0
     - Of those, ``l3`` = 1
   * - 0x22
     - IPV6
     - R
     - 0
     - ``l3`` = 2
   * - 0x23
     - TCP
     - R
     - 0
     - ``l4`` = 1
   * - 0x24
     - UDP
     - R
     - 0
     - ``l4`` = 2
   * - 0x25
     - CSUM_ERRORS
     - R
     - 0
     - ``csum_error`` set
   * - 0x26
     - MALFORMED
     - R
     - 0
     - ``malformed`` set
   * - 0x27
     - HITS
     - R
     - 0
     - ``hit`` set
   * - 0x28
     - LEARNED
     - R
     - 0
     - ``learned`` set
   * - 0x29
     - TABLE_FULL
     - R
     - 0
     - Misses with learning on and both ways valid

A table access waits only while a lookup (for the flow table) or a counter
read and write-back (for the counter table) is in progress, and it goes ahead
of the next packet's. A finished packet held in a stage by ``out_ready``
therefore never blocks it. For a packet whose first word is taken up to the
cycle of the ``reg_done`` of a write to ``TABLE_CMD`` or ``CONTROL``, the
order is free: it sees the table or ``LEARN`` either before or after the
write. A packet whose first word is taken after ``reg_done`` sees the result.
For example, software
deletes a flow by writing 0 to ``TABLE_HI`` and ``TABLE_LO`` and then
``0x200 + row`` to ``TABLE_CMD``. A descriptor does not show whether its
packet saw ``LEARN`` on a full bucket, or came before a software write to its
counter row, so exact counts need such changes made with no packet of the
flows in the pipeline.

The secret should be changed only while no frame is in the pipeline. A packet
hashed while ``RSS_KEY`` is written gets an undefined hash and bucket, and the
table stays consistent.

Clocks and resets
-----------------

Everything runs on ``clk``, so the block has no clock-domain crossing. The
reset is asserted asynchronously and released through two flip-flops.
Every flip-flop has the asynchronous reset, including data registers,
because the kit's flip-flops all have a reset pin, and one without a reset
would need a tie cell.

While the reset is asserted, every packet in the pipeline and every
descriptor not yet taken is lost, and an access in flight gets no
``reg_done``. Registers, counters and the secret return to their reset
values, and both macros are disabled (``A_MEN`` low). Outside reset,
``A_MEN`` is high only in cycles with a read or a write, which keeps each
macro's power near a quarter of its every-cycle figure. The macros keep their
contents through a reset and come up random at power-on, so after every
release the block writes zeros into all 256 rows of the flow table, one row a
cycle. ``in_ready`` and ``reg_ready`` stay low from the assertion of the reset
until that sweep has finished. Counting the first clock edge after the
release as edge 1, the synchronizer lets go at edge 2 and the rows are
written at edges 3 to 258, or 4 to 259 if the macro controls are registered.
Both ready outputs may first be high after edge 259 and must be high after
edge 300. The counter
table is not swept, because a flow's row is always written when the flow is
learned. A read of a counter row whose flow was never learned returns
undefined data.

A frame or register request held from the first cycle after the release is
taken when its port becomes ready and then completes normally.

Sizes
-----

Cells
~~~~~

We sized each unit from small pieces synthesized with Yosys against the
kit's slow Liberty file (``synth -flatten``, ``dfflibmap``, then ``abc`` with
the flow's area script at a 6,400 ps target, as the flow does with
``ABC_AREA = 1``). The counts leave out ABC buffers, which the flow removes.

.. list-table::
   :header-rows: 1

   * - Piece
     - Cells
     - Area (um²)
     - Flip-flops
   * - Toeplitz step, 64 key bits by 32 hash bits, with its register
     - 5,501
     - 57,636
     - 32
   * - Secret register (11 × 32) and its five-step window select
     - 1,969
     - 31,113
     - 352
   * - CRC-32C step over 64 bits, with its register
     - 2,022
     - 24,333
     - 32
   * - IPv4 checksum accumulator, four 16-bit lanes
     - 845
     - 8,076
     - 20
   * - Tag comparison, two rows of 57 bits
     - 427
     - 4,059
     - 4
   * - 32-bit field taken at one of four places of the 128-bit window
     - 402
     - 4,625
     - 32
   * - 32-bit field taken at one of two places of the 128-bit window
     - 236
     - 3,524
     - 32
   * - 32-bit counter with clear
     - 175
     - 2,763
     - 32
   * - 32-bit read multiplexer of 64 registers
     - 4,607
     - 43,578
     - 32
   * - Flow counter update (24-bit and 40-bit adders)
     - 375
     - 5,645
     - 64
   * - 64-bit register with load enable
     - 263
     - 5,053
     - 64

The units then scale from these pieces:

.. list-table::
   :header-rows: 1

   * - Unit
     - Basis
     - Cells
     - Area (um²)
   * - Parser, key fields
     - 320 key bits at the two-place field piece's 7.4 cells a bit, less
       the fixed zeros. Every key field starts at a byte that is 2 modulo 4
       (layer 3 at 14, 18 or 22, and IHL times 4 after it)
     - 2,240
     - 33,300
   * - Parser, checksum
     - Checksum piece
     - 850
     - 8,100
   * - Parser, window, state, offsets and checks
     - About 200 flip-flops and their control
     - 900
     - 13,500
   * - Key hand-over to the hash unit
     - 384 bits at the register piece's 4.1 cells a bit
     - 1,580
     - 30,300
   * - Hash unit
     - Toeplitz step, secret register, CRC step
     - 9,490
     - 113,100
   * - Lookup and learning
     - Comparison piece, about 130 held bits, macro port
     - 1,250
     - 16,300
   * - Counter update
     - Update piece, read register, macro port
     - 840
     - 12,600
   * - Statistics
     - 10 counters
     - 1,750
     - 27,600
   * - Register port
     - Read multiplexer scaled to 27 registers, decode
     - 2,250
     - 21,400
   * - Descriptor output register
     - 96 bits
     - 400
     - 7,700
   * - Held descriptor fields and key-word select
     - About 210 bits in the hash and counter stages and the register port
       at the register piece's 4.1 cells a bit, and a 64-bit five-way mux
     - 1,000
     - 18,800
   * - Synthesized total
     -
     - 22,550
     - 302,700

The flow then adds about 2,500 cells: a clock tree of about 360 buffers for
some 2,500 flip-flops at the kit's fanout limit of 8, about 410 tie cells on
the macros' constant pins (``A_BM``, the BIST inputs and ``A_DLY``), about 150
hold buffers on the macros' inputs, which need 0.85 to 1.05 ns of hold at the
slow corner, and about 1,600 buffers where the fanout limit splits nets
such as the hash unit's inputs (each key bit feeds 32 gates). That gives
about 25,000 cells and 332,000 um² of standard cells, at an average of
13.3 um² a cell.

SRAMs
~~~~~

The macro is chosen by its access time at the slow corner, which sets the
clock. Among the 64-bit macros of the kit, 256 words read in 5.2 ns, 512 in
6.5 ns and 1,024 in 7.3 ns. Only the 256-word macro leaves room for logic in
the same cycle at 6.4 ns, and 256 rows hold 128 buckets of two ways.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
   * - Size
     - 784.48 × 118.78 um, 93,181 um² each
   * - Clock to ``A_DOUT``, slow corner
     - 5.19 to 5.22 ns at 0.11 ns clock slew and 1 to 10 fF
   * - Hold on ``A_ADDR``, ``A_DIN``, slow and fast corner
     - 0.85, 1.05 ns and 0.34, 0.41 ns
   * - Supply pins
     - ``VDD!``, ``VDDARRAY!``, ``VSS!``, upright on Metal4
   * - Signal pins
     - All on the bottom edge

Area and core
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Area
   * - Standard cells
     - 332,000 um²
   * - SRAMs
     - 186,362 um²
   * - Core at 66%
     - 785,200 um², about 886 × 886 um

Utilization is sign-off's: cells and macros over the core. The kit needs no
taps. The flow's ``CORE_UTILIZATION`` would apply to the synthesized netlist,
so the core is given by size, rounded to the site grid (0.48 × 3.78 um). The
flow table macro is placed on the top edge of the core and the counter macro
on the bottom edge, mirrored, so that both pin edges face the logic between
them. With 40 um halos the logic band is about 886 × 568 um, which puts the
cells at about 66% there as well.

Inputs, with ``clk`` and ``rst_n``, are placed on the left edge and outputs
on the right edge, beside the logic band. The macros cover 784 of the 886 um
of the top and bottom edges, and a pin there would have to cross 118.78 um of
macro on Metal5 alone, where the macro grid runs.

Clock period
~~~~~~~~~~~~

The target is 6.4 ns (156.25 MHz), at which 64-bit words carry 10 Gb/s.

The longest path is the flow-table read and its comparison in one cycle.
The pieces were timed with OpenSTA at the slow corner on their unplaced
netlists, without wires:

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Delay
   * - Clock to ``A_DOUT``, slow corner, with the 5% derate
     - 5.46 ns
   * - Tag comparison and way select (0.84 ns on the piece, derated)
     - 0.88 ns
   * - Hit, learn and full decision into the registers
     - 0.2 ns
   * - Wire from the macro's pins, flip-flop setup
     - 0.25 ns
   * - Setup uncertainty
     - 0.1 ns
   * - Total
     - 6.89 ns

At 6.4 ns this path fails by about 0.5 ns, or 7.7% of the period, which is
where the start's setup WNS must lie. The macro's own delay is fixed, so
repair can take back only the comparison's share. Every other unit measured
below 2.5 ns on its piece, apart from the checksum's carry chain at 5.2 ns,
and needs no more than repair to meet 6.4 ns. In the first RTL the comparison
and decision took 1.7 ns after ``A_DOUT`` against the 1.04 ns above, and the
path came to 6.86 ns unplaced, without wires or the derate. The counter table's read data
goes straight into a register (5.8 ns with setup and derate) and meets.

If trials show the start outside the window, the period moves and not the
logic. At 6.4 ns the block takes 19.5 million frames a second, against the
14.88 million of 10 Gb/s Ethernet at minimum size (60 bytes without the FCS,
84 byte times on the line).

The routed trials did move it. At 6.4 ns the routed path was 8.36 ns long
(5.48 ns in the macro, 2.49 ns of comparison and decision through 13 gates
that the kit offers in one strength only), so sign-off read a setup WNS of
-1.96 ns, or -30.6%. The middle of the window is then 8.36 / 1.075 = 7.8 ns,
and the start is built at 7.8 ns (128.2 MHz). There the block takes 16.0
million frames a second, which still covers the 14.88 million of minimum-size
frames. The trials are recorded in ``runs/hdrparse/trials.md``.

Grid and feed points
~~~~~~~~~~~~~~~~~~~~

The stock grid is the platform's: Metal1 followpins 0.44 um wide on every
row, and TopMetal1 (vertical) and TopMetal2 (horizontal) straps 2.2 um wide,
one of each net every 75.6 um, with the VSS strap 37.8 um from the VDD one.
Each followpin meets a TopMetal1 strap of its net every 75.6 um through a
stack of Via1 to TopVia1, and a 5 um TopMetal1 and TopMetal2 ring lies 4.5 um
outside the core. The macro grid adds Metal5 stripes 1.6 um wide, a VDD and a
VSS pair every 15.12 um across each macro, with Via4 onto every Metal4 supply
pin that they cross and TopVia1 up to the TopMetal1 straps above.

The parent's grid lands on the TopMetal2 straps. A feed point sits on every
TopMetal2 strap where it crosses every fourth TopMetal1 strap of its net, so
the array is 302.4 um by 75.6 um for each rail, with its columns about half
a pitch in from the left and right core edges. That is three points on
each strap.

Power and drop
~~~~~~~~~~~~~~

Drop is analysed at sign-off's power corner, the typical one (1.20 V, 25 °C),
with the typical Liberty of the cells and macros, the workload run's activity
at the period and the technology LEF's resistances. The power below was estimated at 6.4 ns and
falls by about a fifth at the 7.8 ns of the start, apart from leakage. It comes from
the pieces under "Cells", timed with OpenSTA on the typical Liberty at 0.2
toggles a cycle on their inputs, without wires.

.. list-table::
   :header-rows: 1

   * - Part
     - Basis
     - Power
   * - Flip-flops, clock alone
     - 2,500 at 8.2 uW (counter update piece, data held)
     - 20.5 mW
   * - Logic
     - Toeplitz 5.7 mW, CRC 4.4 mW, checksum 0.8 mW, 12,500 other cells at
       0.25 uW, routed wires adding half the switching power, 1,750
       repair and hold buffers at 0.3 uW
     - 17.5 mW
   * - Clock tree
     - About 19 pF (clock pins at 2.8 fF, buffer inputs, wire), and the
       buffers' own power
     - 5 mW
   * - SRAMs
     - Per frame, two reads and at most one write of the flow table and a
       read and a write of the counters (49.6 and 63.4 pJ each, typical
       Liberty), at 80% of 19.5 million frames a second
     - 4.3 mW
   * - Total
     -
     - About 47 mW, 39 mA

The datasheet's 72.56 uW/MHz (11.3 mW a macro) is a write-through in every
cycle, which ``A_MEN`` gating avoids. The cells draw about 0.071 uA/um² over
the logic band, so a followpin carries 0.54 uA/um from the row on each side.
The drop then adds up as follows, at the average density:

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Basis
     - Drop
   * - Followpin and stack
     - 0.307 Ω/um over 75.6 um between stacks, and a stack of about 18 Ω
       (five Via1 to Via4 cuts of 20 Ω a level, two TopVia1 of 4 Ω)
     - 0.85 mV
   * - TopVia2 at a crossing
     - One 2.2 Ω cut fits a crossing of two 2.2 um straps, 0.41 mA each
     - 0.90 mV
   * - TopMetal2 between feed points
     - 0.498 Ω a square across the straps, 302.4 um span
     - 0.40 mV
   * - Start, worst
     - Twice the average density in the hash unit's and clock's hot spots
     - About 4 mV (0.35%)

The block's share is 36 mV (3% of 1.20 V), and the start must stay at most
48 mV (4%) so that a 25% cut lands within it. No array brings this grid's
start near the share (one feed point per rail gives about 25 mV), so the
pitch models the parent, and at 302.4 um the followpins, vias and upper
straps all carry part of the worst drop. The first routed trial sweeps 151.2,
302.4 and 453.6 um with sign-off's drop script, as on pktbuf, and keeps
302.4 um unless the start passes 4% there. The frozen start reads 1.946 mV
on VDD and 1.912 mV on VSS at 302.4 um, and 1.786 and 2.161 mV on VDD at the
other two pitches, so 302.4 um was kept (``runs/hdrparse/start.md``). The
estimate above was twice the measured drop, because the workload draws 36.7 mW
at 7.8 ns rather than 47 mW.

Verification
------------

``blocks/hdrparse/tb/hdrparse_tb.sv`` is a self-checking testbench with a
reference model written in the bench. The macros use the kit's model, with
the bench reading nothing from them directly.

The model builds each frame from a flow record (addresses, ports, VLANs,
protocol) or from a recipe for a malformed frame, and keeps the frames it has
offered in order. It parses each frame by the rules above, computes the
Toeplitz hash and CRC-32C bit by bit, and keeps its own flow table and flow
counters. Every descriptor is compared with the model's in order. At the end
of each run the bench reads every statistics counter, and through
``TABLE_CMD`` every valid flow-table row and the counter row of each learned
flow, and compares them with the model. Where the order is free (a table
access while packets are in flight), the model accepts either outcome and
goes on with the one observed. Where a change of ``LEARN`` meets packets in
flight, it counts those that missed on a full bucket and accepts
``TABLE_FULL`` anywhere in that range. The bench clears a counter row only
while no packet of its flow is in the pipeline, and writes a flow-table row
again only after the packets in flight at its last write have left.

Monitors check that ``in_ready`` and ``reg_ready`` are low while ``rst_n`` is
low and up to edge 259 after the release and high by edge 300, that
``out_valid`` is low while ``rst_n`` is low, and that every accepted register
access gets its ``reg_done`` within 8 cycles. A watchdog ends a run that
hangs. The bench prints ``FIGURE cycles`` from the workload run and
``BENCH PASS`` as its last line, takes the period from ``+period_ns``, and keeps all
runs under 40 seconds together.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
   * - workload
     - A mix of IPv4 and IPv6 TCP, UDP and other protocols, fragments, zero
       to two tags and non-IP frames from 300 flows, more than the table
       holds, with random gaps of 20% on the input and 20% stalls on
       ``out_ready``. This run's activity is used for power
   * - stalls
     - As workload with 65% input gaps and 70% output stalls
   * - linerate
     - Frames of the shortest length taken at full rate, back to back with
       ``out_ready`` high, with table reads of both macros. ``in_ready``
       must never fall, and descriptors must leave at the frame rate. Their
       latency may vary by the lookup and counter cycles that a malformed
       frame skips, 10 cycles at most
   * - malformed
     - Every malformed case of the parse graph, bad checksums, frames of 1
       to 13 bytes, a third tag, options up to IHL 15, TCP data offsets 4
       to 15, padding after short IP packets, and frames over the longest
       length
   * - collide
     - Flows chosen by the model to share one bucket: both ways fill,
       ``TABLE_FULL`` counts, and back-to-back packets of a new flow learn
       once and then hit
   * - table
     - Table reads, writes and deletes through ``TABLE_CMD`` during traffic,
       learning switched off and on, counter rows cleared by software, and
       the secret changed while idle
   * - regs
     - Reset values, read and write of every register, unmapped addresses
       and writes to read-only registers
   * - reset
     - ``rst_n`` asserted between clock edges in mid-traffic and during a
       table access, with a frame and a register access offered in the first
       cycle after the release. Both must be taken once the sweep has
       finished, within 300 cycles of the release

A synthesis check runs ahead of the flow. It synthesizes the block as
under "Cells" and times it with OpenSTA at the slow corner, unplaced, with
inputs driven by ``sg13g2_buf_4``. It fails if a path that does not start at
a macro's ``A_DOUT`` exceeds 4.5 ns (70% of the 6.4 ns target), which leaves 1.9 ns
for wires, the derate, setup and uncertainty, so that the flow-table read
sets the start's WNS. A CRC written as a loop (10.8 ns) fails it. The first
RTL's longest such path was the statistics increment at 3.83 ns.

The goal is sign-off's: 90% of lines and branches covered over all runs,
and 26 of 30 mutants and 14 of 20 control mutants caught. Gate-level runs
start from random macro contents, which the sweep after reset must clear.

Flow settings
-------------

These follow from the design and the kit, and are confirmed by trials.

- ``CORNERS = slow fast``, with the macro's slow and fast Liberty in both
  lists, and a hold margin of 0.03 ns.
- ``ABC_AREA = 1`` and ``REMOVE_ABC_BUFFERS = 1``, since the default script
  gives slow logic on this kit.
- ``SKIP_CTS_REPAIR_TIMING = 1``, with the SDC sourced again after the tree in
  ``POST_CTS_TCL`` before timing repair.
- ``CTS_CLUSTER_SIZE`` at 8 and ``CTS_BUF_DISTANCE`` between 50 and 200, for
  the fanout limit of 8.
- Tracks at 0.48 um in x and 0.42 um in y on Metal1 to Metal5, and
  global-route adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above.
- Macros placed by script as under "Area and core", with a 40 um halo.
- Pins on the left and right edges as under "Area and core", with
  ``PLACE_PINS_ARGS = -exclude top:* -exclude bottom:*`` and inputs and
  outputs kept apart by ``set_io_pin_constraint`` in ``IO_CONSTRAINTS``.
- Feed points as under "Grid and feed points", frozen with the start.
- A macro grid of Metal5 stripes crossing the macros' Metal4 supply pins, as
  under "Grid and feed points", since the stock grid does not reach them, and
  global connections of
  ``VDD!``, ``VDDARRAY!`` and ``VSS!``.
- In the RTL, ``A_DLY`` tied to 1, ``A_BM`` tied to all ones, and every BIST
  input held inactive (``A_BIST_EN`` and ``A_BIST_CLK`` at 0).
- No decap cells in ``FILL_CELLS``.
