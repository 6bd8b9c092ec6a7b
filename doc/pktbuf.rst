pktbuf: shared-memory packet buffer
====================================

pktbuf is the ASAP7 test block. It takes packets on ``PORTS`` receive ports,
stores them in one buffer shared by all ports, and sends each packet on the
transmit port it names, from one of ``QUEUES`` queues there. The buffer is
built from ``BANKS`` ``fakeram7_256x32`` macros. Each output port serves its
queues by deficit round robin. The line ports run on ``clk_line``, the buffer,
queues and scheduler on ``clk_core``, and a register port for counters and
settings on ``clk_reg``.

The RTL is in ``blocks/pktbuf/rtl``. ``pktbuf_mini`` and ``pktbuf_small`` are
the same design with smaller parameters. We develop the tool on
``pktbuf_mini``, and CI takes ``pktbuf_small`` through the flow, because a
7,500-cell block alone needs 21 to 25 minutes of flow on the CI machine.
``pktbuf_v2`` is the netlist drop, the full block with a fourth queue on every
transmit port (see `Four queues a port`_).

Operation
---------

A packet is a run of 32-bit words on ``rx_data``, taken when ``rx_valid`` and
``rx_ready`` are both high, and ended by ``rx_last``. ``rx_dest`` and
``rx_queue`` are taken with the first word and name the output port and the
queue there. Words cross into the core clock through the port's ingress FIFO.

The buffer holds ``CELLS`` cells. A cell is one row of every bank: the last
bank holds the cell's link word and the other ``BANKS - 1`` banks hold data
words, so a full-size cell carries 11 words. The core packs a packet's words
into cells and writes each cell in one cycle. Within a packet the link word
names the next cell. We hold the next cell before writing any cell but a
packet's last, so the link is written together with the data and a cell is
never written twice.
When the last cell is written, the packet is appended to its queue by one more
operation that writes the link word of the queue's tail, which is the last
cell of the previous packet, as ``{words, first cell}``. A queue is therefore
one chain of cells, and a packet's length sits in the link word before it.

Every core cycle one operation reaches the banks, picked round robin among
the receive and transmit sides of all ports: allocate a cell, write a cell,
link a packet, free a cell of a dropped packet, or read a cell. The banks see
the operation from registers one cycle after it is granted, and read data
returns one cycle after that.

Free cells are kept in a bitmap. Two cells are kept aside ahead of need, so
allocation never waits on the search. Before the core takes a packet's
first word from the ingress FIFO, it reserves for the packet
``RESERVE = MAX_WORDS / (BANKS - 1) + 1`` cells (6 at full size). That is
the most cells a packet can take, an oversize one included: one at its first
word and one more each time a cell fills before its last word. The write of
a packet's last cell takes no cell and waits for no spare one, so a packet in
progress can always finish. For example, at full size a 64-word packet takes
6 cells, the last holding 9 words, even when those are the last 6 free cells. When the buffer is full, a packet waits at its start
in the ingress FIFO, and the receive port is held once that FIFO is full,
which can be inside a packet. No packet is lost.

A packet longer than ``MAX_WORDS`` is dropped whole. Its cells are freed, the
rest of it is taken and thrown away, and it is counted in ``RX_OVERSIZE``.

Each transmit port runs deficit round robin over its queues. The scheduler
holds a turn pointer, a deficit per queue and a flag that says whether the
queue at the turn has had its quantum in this visit. At reset the turn is at
queue 0, every deficit is zero and a visit begins. While the port is idle,
enabled and its crossing is up, one step is taken per core cycle:

1. If the queue at the turn is empty, its deficit is cleared, and the turn
   moves on if any other queue of the port holds a packet. If the turn stays,
   the visit goes on.
2. Otherwise, on the first step of a visit, the queue's ``QUANTUM`` is added to
   its deficit.
3. Otherwise, if the head packet's length in words is at most the deficit,
   the packet is taken and its length is subtracted. The turn stays.
4. Otherwise the turn moves to the next queue.

A quantum of 0 stops a queue. The cells of the taken packet are read one at a
time, each cell is freed as soon as it is read, and its words go to the
egress FIFO of the port. ``tx_queue`` carries the queue of the packet with
every word.

Packets from one receive port to one queue leave in the order they arrived.
Packets from different receive ports into one queue are ordered by the cycle
in which each is linked, which the line side does not see.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Parameter
     - pktbuf
     - pktbuf_mini
     - pktbuf_small
     - pktbuf_v2
     - Meaning
   * - ``PORTS``
     - 4
     - 2
     - 1
     - 4
     - Receive and transmit ports
   * - ``QUEUES``
     - 3
     - 2
     - 2
     - 4
     - Queues per transmit port
   * - ``BANKS``
     - 12
     - 2
     - 2
     - 12
     - ``fakeram7_256x32`` macros. One holds link words
   * - ``CELLS``
     - 256
     - 32
     - 16
     - 256
     - Cells, one bank row each
   * - ``MAX_WORDS``
     - 64
     - 8
     - 4
     - 64
     - Longest packet in words
   * - ``QUANTUM``
     - 64
     - 64
     - 64
     - 64
     - Reset value of every queue's quantum, in words
   * - ``FIFO_DEPTH``
     - 8
     - 4
     - 4
     - 8
     - Words in each port FIFO
   * - ``COUNTER_WIDTH``
     - 32
     - 12
     - 8
     - 32
     - Bits of each statistics counter

At full size the buffer holds 256 cells of 11 words, 2816 words in all.

Ports
-----

``P`` is ``PORTS``, ``PW`` is ``log2(PORTS)`` and ``QW`` is ``log2(QUEUES)``,
each at least 1. Port ``p`` uses bit ``p`` of each one-bit signal and slice
``p`` of each vector.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk_core``, ``clk_line``, ``clk_reg``
     - in
     - 1
     -
     - Clocks
   * - ``rst_core_n``, ``rst_line_n``, ``rst_reg_n``
     - in
     - 1
     -
     - Resets, active low. Each is asserted and released on edges of its
       own domain's clock (see `Clocks and resets`_)
   * - ``rx_valid``, ``rx_ready``
     - in, out
     - P
     - line
     - Receive handshake
   * - ``rx_data``
     - in
     - 32 P
     - line
     - Receive word
   * - ``rx_last``
     - in
     - P
     - line
     - Last word of a packet
   * - ``rx_dest``, ``rx_queue``
     - in
     - PW P, QW P
     - line
     - Output port and queue, taken with the first word
   * - ``tx_valid``, ``tx_ready``
     - out, in
     - P
     - line
     - Transmit handshake
   * - ``tx_data``
     - out
     - 32 P
     - line
     - Transmit word. A word once offered stays, with ``tx_valid``, unchanged
       until it is taken, unless a core reset stops the crossing first. A
       word inside a packet is then replaced by an abort word, and a
       packet's first word is withdrawn and offered again once the crossing
       is up
   * - ``tx_last``
     - out
     - P
     - line
     - Last word of a packet
   * - ``tx_abort``
     - out
     - P
     - line
     - The word closes a packet that a core reset cut. ``tx_last`` is high,
       and ``tx_data`` and ``tx_queue`` are 0
   * - ``tx_queue``
     - out
     - QW P
     - line
     - Queue of the packet
   * - ``reg_valid``, ``reg_ready``
     - in, out
     - 1
     - reg
     - Register request handshake
   * - ``reg_write``
     - in
     - 1
     - reg
     - Write when high, read when low
   * - ``reg_addr``
     - in
     - 10
     - reg
     - Register word address
   * - ``reg_wdata``
     - in
     - 32
     - reg
     - Write data
   * - ``reg_done``
     - out
     - 1
     - reg
     - High for one cycle when the access is complete
   * - ``reg_rdata``
     - out
     - 32
     - reg
     - Read data, valid with ``reg_done`` and held until the next access.
       After a write it holds the register's value from before the write (0
       where unmapped)

One register access is in flight at a time: ``reg_ready`` stays low from the
accepted request until ``reg_done`` and the end of the handshake behind it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Reset
     - Logic
   * - ``clk_core``
     - ``rst_core_n``
     - Buffer control, queues, scheduler, counters, registers, banks
   * - ``clk_line``
     - ``rst_line_n``
     - Receive and transmit port logic
   * - ``clk_reg``
     - ``rst_reg_n``
     - Register port

The clocks are unrelated. Their periods are set in ``blocks/pktbuf/design.json``
and the SDC. Each reset pin passes two flops on its own domain's clock, so
the domain's reset is asserted on the second rising edge after the pin falls
and released on the second edge after it rises. Nothing is cleared between
edges, because the state that a domain's own reset leaves alone (FIFO
pointers, link states and the register crossing's held registers) must never
see an enable move in mid-cycle. The clock of a domain must run while its
pin is low. A reset reaches the other domains only through the link state of
each crossing (see `Resets of one domain`_).

The core reset takes one more edge. The synchronizer drives one stage of
registered copies, one for each port's ingress, each port's egress, each
queue's counters, the port counters and the rest of the core, which includes
the core sides of both link states. That is ``2 PORTS + PORTS * QUEUES + 2``
copies, 22 at full size. Every core flop takes its reset from a copy, so all
of them see the reset on the same edge, the third after the pin moves, and
each copy can be placed by its group. The copies carry a ``keep`` attribute,
since synthesis would otherwise merge the equal flops back into one.

When all three pins are low at once, the reset flops and copies are cleared
at once, without a clock. So is each domain's power-up reset, which clears
that domain's side of the FIFO pointers and link states and is released by
two flops on its clock. This is the power-up reset. The three pins must then
stay low together for at least the minimum reset width, and they may be
released in any order.

Register map
------------

Addresses are word addresses on ``reg_addr``. A read of an unmapped address
returns 0, and a write to a read-only register is ignored. Counters count up,
wrap at ``2**COUNTER_WIDTH`` and are cleared only by the core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - INFO
     - R
     -
     - ``{PORTS, QUEUES, BANKS, MAX_WORDS}``, one byte each, ``PORTS`` in bits 31:24
   * - 0x001
     - FREE
     - R
     - ``CELLS``
     - Cells held by no packet
   * - 0x002
     - SCRATCH
     - RW
     - 0
     - Free for software
   * - 0x003
     - CONTROL
     - RW
     - ``2**PORTS - 1``
     - Bit ``p`` lets transmit port ``p`` start packets. A port that is
       stopped finishes the packet it is sending. Bits above ``PORTS - 1``
       read 0 and ignore writes
   * - 0x040 + 4p
     - RX_PACKETS
     - R
     - 0
     - Packets from receive port ``p`` stored whole and queued
   * - 0x041 + 4p
     - RX_CUT
     - R
     - 0
     - Packets from port ``p`` that a reset cut, counted once each when the
       core drops them (see `Resets of one domain`_)
   * - 0x042 + 4p
     - RX_OVERSIZE
     - R
     - 0
     - Packets from port ``p`` longer than ``MAX_WORDS``
   * - 0x043 + 4p
     - TX_CUT
     - R
     - 0
     - Reads 0. A packet cut on a transmit port ends with an abort word,
       which the core never sees
   * - 0x100 + 8i
     - QUANTUM
     - RW
     - ``QUANTUM``
     - Quantum of queue ``i``, 12 bits, in words
   * - 0x101 + 8i
     - IN_PACKETS
     - R
     - 0
     - Packets appended to queue ``i``
   * - 0x102 + 8i
     - IN_WORDS
     - R
     - 0
     - Their words
   * - 0x103 + 8i
     - OUT_PACKETS
     - R
     - 0
     - Packets taken from queue ``i`` by the scheduler
   * - 0x104 + 8i
     - OUT_WORDS
     - R
     - 0
     - Their words
   * - 0x105 + 8i
     - DEPTH
     - R
     - 0
     - Packets waiting in queue ``i``

Queue ``i`` is queue ``q`` of transmit port ``p`` with ``i = p * QUEUES + q``.
For example, queue 1 of port 2 at full size is ``i = 7``, and its quantum is
at 0x138.

Clock-domain crossings
----------------------

Every signal that crosses between clocks passes one of these.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Scheme
     - Bits
   * - Ingress FIFO, one per port
     - line, core
     - Asynchronous FIFO, Gray pointers, two-flop synchronizers
     - 32 data, last, first, cut mark, ``PW`` dest, ``QW`` queue
   * - Egress FIFO, one per port
     - core, line
     - Asynchronous FIFO, Gray pointers, two-flop synchronizers
     - 32 data, last, first, cut mark, ``QW`` queue
   * - Register request
     - reg, core
     - Four-phase handshake. The request level is synchronized by two flops,
       and write flag, address and data are held while it is high
     - 1 control, 43 held
   * - Register acknowledge
     - core, reg
     - Same handshake. The acknowledge is synchronized by two flops, and the
       read data is held while it is high
     - 1 control, 32 held
   * - Link state, line and core
     - both ways
     - Each side's state, Gray-coded so that one bit moves a step,
       synchronized by two flops on the other side
     - 2 each way
   * - Link state, register and core
     - both ways
     - As above
     - 2 each way
   * - Resets
     - pins, each domain
     - Assertion and release through two flops in the pin's own domain, and
       for the core one more stage of registered copies. All three pins low
       at once clear these flops, and each domain's power-up reset, at once
     - 1 per domain, and 1 power-up reset per domain

Resets of one domain
--------------------

A reset of one domain leaves the words in both FIFOs of every port. The FIFO
pointers and their synchronizers are cleared only by the power-up reset, and
each side's synchronizer follows the other side's pointer all the time, so a
reset of one domain neither loses a word nor lets a FIFO deliver a stale one.
Packet boundaries travel with the words instead. The writer of each FIFO
marks the first word of every packet, and a side that was reset writes one
cut mark, a word in which only the cut bit counts, before its next word.

Each crossing, line to core and register to core, has a link state on each
side, which steps through STOP, CLEAR, RUN and HALT and round again. A side
steps on its own clock, and only when it sees the other side, through a
two-flop synchronizer, in the same state or one ahead, so the two sides are
never more than one step apart. A side leaves STOP and CLEAR only while its
own domain is out of reset, and it leaves RUN for HALT when its own reset is
asserted or when it sees the other side in HALT. The crossing is up on a side
while that side is in RUN and its own domain is out of reset. The link state
only decides when the ports stop and start, and it clears the register
crossing's acknowledge as the core side enters CLEAR. The register side keeps
its request up while the crossing is down. Every port output
changes only on an edge of its own clock, except at power-up and except
``tx_data``, ``tx_last`` and ``tx_queue`` while ``tx_valid`` is low. While a
crossing is not up on a side, the ports there take nothing: ``rx_ready``,
``reg_ready`` and ``reg_done`` are low, and ``tx_valid`` is low except for an
abort word.

Each side of a port handles a stop, its own reset and a cut mark as follows.

.. list-table::
   :header-rows: 1

   * - Side
     - While the crossing is down
     - After its own reset
     - Words from the FIFO
   * - Receive port (line)
     - Holds, with ``rx_ready`` low, and goes on with the same packet
     - Writes one cut mark, on the first edge at which the crossing is up
       and the FIFO has room, before it takes a word
     -
   * - Core ingress
     - Pauses and keeps the packet it is storing
     - Throws away every word up to the next first word, and counts such a
       run once in ``RX_CUT``
     - A cut mark ends the packet being stored. The packet is dropped, its
       cells are freed, and it counts once in ``RX_CUT``, or only in
       ``RX_OVERSIZE`` if it was already being dropped as oversize. A cut
       mark outside a packet is thrown away
   * - Core egress
     - Pauses and then goes on with the packet it was handing over
     - Writes one cut mark before the next word
     -
   * - Transmit port (line)
     - Closes a packet it is in the middle of with one abort word at once,
       and leaves it
     - Throws away every word up to the next first word without offering it
     - A cut mark in a packet closes it with one abort word. Outside a
       packet, a cut mark and every word up to the next first word are
       thrown away, so the rest of a closed packet never leaves

``rx_ready`` is high while the crossing is up, the ingress FIFO has room and
no cut mark is waiting, so after a line reset it rises one ``clk_line`` edge
after the crossing is up. For example, at full size receive port 0 sends A
(4 words to port 0), B and C back to back, and ``rst_core_n`` falls 20 ps
before the line edge that takes A's last word. The core has taken A's first
three words, and its copies of the reset fall on the third core edge. The
line side goes on taking A's last word, all of B and the first words of C
until it sees the core in HALT, and they wait in the FIFO. After the reset the core
reads A's last word, which is not a first word, throws it away and counts it
in ``RX_CUT``, and then stores B and C whole.

The ports stop at these times. An edge is a rising edge of the named clock,
counted after the event, and every synchronizer may settle one cycle late.
For example, after ``rst_core_n`` falls the core's synchronizer output falls
on core edge 2 (3 if it settles late), the copies on edge 3 (4), and the
core sides of both link states enter HALT on edge 4 (5). The line side sees
HALT through two flops and steps on its third edge after that (fourth), and
the line ports stop with it.

.. list-table::
   :header-rows: 1

   * - Event
     - Ports
     - Last transfer taken
   * - ``rst_line_n`` or ``rst_reg_n`` falls
     - The ports of that domain
     - At the latest on the third edge of its own clock
   * - ``rst_core_n`` falls
     - Receive and transmit ports
     - At the latest on the fourth ``clk_line`` edge after the fifth
       ``clk_core`` edge
   * - ``rst_core_n`` falls
     - Register port
     - At the latest on the fourth ``clk_reg`` edge after the fifth
       ``clk_core`` edge
   * - ``rst_line_n`` or ``rst_reg_n`` falls
     - The core side of that crossing
     - At the latest on the fourth ``clk_core`` edge after the fourth edge of
       the reset's own clock

A core reset that falls while a crossing is down for a reset of its other
domain, or before the crossing is up again after an earlier reset, does not
stop that crossing's ports again. They can come up while the core is in
reset, and what they take waits until the core is out of reset.

Words that a receive port takes after ``rst_core_n`` falls wait in its
ingress FIFO, and words that the core takes or writes after a line reset
falls are kept as well. A source or sink that is reset by ``rst_line_n``
itself must either hold ``rx_valid`` and ``tx_ready`` low from the fall or
count the transfers on the edges before the port stops.

Each reset must be held low for at least nine cycles of the slowest of the
three clocks, 18 ns at the SDC's periods. The longest stop in the table, the
register port after a core reset, takes at most five core and four register
cycles (12.5 ns at the SDC's periods), and nine cycles of the slowest clock
cover every stop at any periods. Otherwise every port of the other domains
has then stopped before the reset ends, so a request held on a port from the first
cycle after a reset ends is taken as soon as its crossing is up, and then
completes normally. A shorter reset can end before the ports of the other
domains have stopped, and the bounds below then do not hold. A pin low for
less than two cycles of its own clock may not be seen at all.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Reset
     - Up on both sides after the release, at the latest
     - At the SDC's periods
   * - Line and core
     - ``rst_core_n``
     - 8 ``clk_core`` cycles plus 5 ``clk_line`` cycles
     - 12.2 ns
   * - Line and core
     - ``rst_line_n``
     - 5 ``clk_core`` cycles plus 8 ``clk_line`` cycles
     - 12.5 ns
   * - Register and core
     - ``rst_core_n``
     - 8 ``clk_core`` cycles plus 5 ``clk_reg`` cycles
     - 17.2 ns
   * - Register and core
     - ``rst_reg_n``
     - 5 ``clk_core`` cycles plus 8 ``clk_reg`` cycles
     - 20.5 ns

The bounds assume a reset of at least the minimum width, which leaves both
sides of the crossing out of RUN by the release. A step seen through a
synchronizer takes up to four edges of the seeing clock. After a core reset
the longest chain starts with the line side just entered HALT. The core sees
it and steps to STOP (4 core edges), the line side sees STOP and steps to
CLEAR (4 line edges), and the core sees CLEAR and steps to RUN (4 core
edges), which makes 8 core and 4 line cycles. The core's own release takes 4
core edges, and its steps to CLEAR and RUN one edge each, so the line side is
in RUN at the latest 5 core and 4 line cycles after the release. When the
line clock is more than four times slower, the chain through the line side's
STOP, one line edge after its HALT, takes 4 core and 5 line cycles. The sum
of 8 core and 5 line cycles covers all three. After a line reset the roles
swap, and the register crossing counts the same way with ``clk_reg`` in place
of ``clk_line``. At power-up the same bounds hold from the last pin's
release.

Core reset alone
   Packets in the buffer and the queues are lost, and the counters and
   registers return to their reset values. A packet whose first word the
   core had taken is lost. Its rest is thrown away after the reset and
   counted once in ``RX_CUT``, and one whose last word the core had also
   taken is lost without a count. Every other word that a receive port
   takes, before or after the reset, waits in its ingress FIFO and belongs
   to a packet that is stored whole and sent. The core takes a word at the
   earliest on its fourth edge after the word enters the FIFO, so only
   packets whose first word a receive port took before the first core edge
   after the fall can be lost. A packet partly sent when the line side stops
   is closed by one abort word, and whole packets behind it in the egress
   FIFO are sent. The packet that the core was handing over is sent up to
   the cut mark that the core writes after the reset, and is closed there by
   one abort word, so one core reset can close two packets on a port.
   ``TX_CUT`` stays 0. A register access in flight, or accepted before the
   register port stops, is carried out by the core once the crossing is up
   again and then gets its ``reg_done``. A write that the core had already
   taken is therefore done again after the reset, and a read returns a value
   from after the reset. An access whose ``reg_done`` comes before the
   register port stops was done before the reset, which undoes its write.

Line reset alone
   The port logic is reset with the line-side sources and sinks. The packet
   being received is cut. The core drops it when it reaches the port's cut
   mark and counts it once in ``RX_CUT``, or only in ``RX_OVERSIZE`` if it
   was already being dropped as oversize. Packets whole in the ingress FIFO
   are stored. The packet being sent on a transmit port is lost without a
   count, since its sink is reset with the port, and its rest is thrown
   away. A packet none of whose words the sink has taken is sent whole after
   the reset. Packets behind it in the egress FIFO, and the packet that the core
   is handing over, are sent whole. Nothing else is lost, and counters and
   registers keep their values.

Register reset alone
   The register port and both sides of its crossing are cleared. An access in
   flight gets its ``reg_done`` only if that comes before the register port
   stops. A write in flight has been done whole or not
   at all, because the core takes address and data in one cycle from held
   registers, which no reset clears. A request accepted on the edges before
   the register port stops, up to the third ``clk_reg`` edge after
   ``rst_reg_n`` falls, is carried out by the core and gets no
   ``reg_done``. Traffic goes on untouched.

Size
----

The fakeram7 Liberty charges 1.345 pJ on each clock edge, whatever ``ce_in``
is, so an idle macro draws about 3 mW at the 900 ps core clock. In sign-off's
instance power of the frozen start the 12 macros take 37.7 mW of the block's
63.4 mW (59%). Their current runs through the grid in the channels between
the SRAM columns, beside the worst cells of the drop analysis. The analysis
feeds each rail at fixed points on the M7 landing straps, each point one ideal
node. The feed pitch was chosen on the 900 ps trial, its sweep is not
monotonic (``runs/pktbuf/feeds.md``), and the frozen start's drop of 2.51% on
VDD and 2.39% on VSS is below the block's 3% share of the chip's limit. The
power model and the feed points are frozen with the start.

A quick Yosys synthesis with the ASAP7 RVT slow Liberty files and the banks as
black boxes gave 39,858 cells for ``pktbuf`` and 7,549 for ``pktbuf_mini``
before the kept-words change, which was not repeated. The flow's own
synthesis gives 4,306 cells for ``pktbuf_small`` and the routed start of
``pktbuf`` has 57,684 cells.
The flow adds buffers, clock tree and hold fixes on top. Most of the area is
in the port FIFOs, the cell assembly and drain registers (11 words per port
each way), and the 32-bit counters (four per queue and four per port).

Four queues a port
------------------

The netlist drop adds a fourth queue to every transmit port.
``blocks/pktbuf_v2/rtl/pktbuf_v2.sv`` instantiates ``pktbuf`` as ``buffer``
with ``QUEUES = 4`` and every other parameter as in the full block, so no
module changes. The block keeps the floorplan of ``pktbuf``'s first layout: its die of
149.644 by 137.992 um, pins, SRAM placement, grid, feed points and SDC.
``pktbuf`` sizes its core from its cells, so its own die can differ slightly
(150.013 by 138.332 um for the start of the reset mends).

``QW`` is 2 for three queues and for four, so the ports keep their widths. The
code 3 on ``rx_queue`` and ``tx_queue``, which names no queue in ``pktbuf``,
is the fourth queue here.

Each transmit port runs the deficit round robin described above over queues 0
to 3. The turn pointer now uses all four of its codes and moves from queue 3
back to queue 0. The new queue has the same state as the others, in the core
and in its port's scheduler:

.. list-table::
   :header-rows: 1

   * - State
     - Bits
     - Held in
   * - Head and tail cell
     - 8 each
     - Core
   * - Depth in packets
     - 9
     - Core
   * - Head packet's length and its valid flag
     - 7, 1
     - Core
   * - Quantum
     - 12
     - Core
   * - ``IN_PACKETS``, ``IN_WORDS``, ``OUT_PACKETS``, ``OUT_WORDS``
     - 32 each
     - Core
   * - Deficit
     - 13
     - Port's scheduler

That is 186 bits a queue, so the four new queues add 744 flip-flops in the
RTL. The queue index is ``i = 4p + q``, which is the port number and the queue
number side by side, so the core's multiply by ``QUEUES`` in the link and read
indices becomes plain wiring. The index stays 4 bits wide.

The register map keeps its layout, but the queue block grows from 12 to 16
queues, and every queue of ports 1 to 3 moves. Software must take ``QUEUES``
from ``INFO`` rather than assume 3.

.. list-table::
   :header-rows: 1

   * - Figure
     - pktbuf
     - pktbuf_v2
   * - Queues in all
     - 12
     - 16
   * - ``INFO``
     - 0x04030C40
     - 0x04040C40
   * - Queue registers
     - 0x100 to 0x15D
     - 0x100 to 0x17D
   * - First unmapped address after the queues
     - 0x160
     - 0x180
   * - ``QUANTUM`` of queue ``q`` of port ``p``
     - 0x100 + 24p + 8q
     - 0x100 + 32p + 8q
   * - Queue 1 of port 2
     - ``i = 7``, 0x138
     - ``i = 9``, 0x148

The new queue of port ``p`` is ``i = 4p + 3``, at these addresses:

.. list-table::
   :header-rows: 1

   * - Port
     - ``i``
     - QUANTUM
     - IN_PACKETS
     - IN_WORDS
     - OUT_PACKETS
     - OUT_WORDS
     - DEPTH
   * - 0
     - 3
     - 0x118
     - 0x119
     - 0x11A
     - 0x11B
     - 0x11C
     - 0x11D
   * - 1
     - 7
     - 0x138
     - 0x139
     - 0x13A
     - 0x13B
     - 0x13C
     - 0x13D
   * - 2
     - 11
     - 0x158
     - 0x159
     - 0x15A
     - 0x15B
     - 0x15C
     - 0x15D
   * - 3
     - 15
     - 0x178
     - 0x179
     - 0x17A
     - 0x17B
     - 0x17C
     - 0x17D

The bench runs ``pktbuf_v2`` with the define ``V2``. Random destinations would
leave a queue empty in a short run now and then, so each sender's first 16
packets visit every queue of every port once, and every run but backpressure
fails if a queue of any port has sent no packet. The drr run stops every
transmit port, and receive port ``q`` fills queue ``q`` of each port in turn
with 10 packets of one cell. Each of the 16 queues gets its own quantum of
``2(q + 1)`` to ``2(q + 1) + 3`` words, so that a port's turn wraps from queue 3
to queue 0 many times with deficits carried over, and the order of every
port's packets must equal the scheduler model's. The stats run also checks
that 0x180 reads 0 and that a write there leaves queue 0's quantum alone. The
backpressure run fills queue 3 of port 2.

Verification
------------

``blocks/pktbuf/tb/pktbuf_tb.sv`` is a self-checking testbench with a
reference model. The same bench serves ``pktbuf_mini`` with the define
``MINI``, ``pktbuf_small`` with ``SMALL`` and ``pktbuf_v2`` with ``V2``, whose
runs differ as `Four queues a port`_ says. The drr run fills one queue from
each receive port, so it needs two ports and is left out of
``pktbuf_small``'s runs. ``blocks/pktbuf/tb/fakeram7_256x32.sv`` models the macro with a
plain write, since the kit's model ORs new data into the old word.

Each sender keeps a book of the packets it offers. A packet enters the model
when its last word is taken. Every word that leaves is checked against the
book, every packet must leave on the port and queue it named, and packets of
one receive port and queue must leave in order. At the end of each run the
bench reads every counter and compares it with the model, and ``FREE`` must be
back to ``CELLS``. In the reset runs the model applies the rules above. After
a core reset it reads ``RX_PACKETS`` to find the packets that were stored
after the reset, which must all be sent, and it allows a packet to be lost only
if its first word was taken before the first core edge after the fall. After a
line reset it counts ``RX_CUT`` exactly, one for each packet that a receive
port was inside when it stopped, and requires every packet whole in an
ingress FIFO to be sent. The bench decides every handshake from
the outputs as they stood 300 ps before each line edge and 600 ps before each
register edge, which is what a register outside with the SDC's output budget
captures, and it fails when a line or register output changes between edges
of its clock other than at power-up. Monitors check that every port stops
by the edge that the stop table in `Resets of one domain`_ gives, after its
own reset and after the core's, and that a request held through a reset is
taken once the crossing is up. Every reset is held for the minimum given
there. A watchdog ends a run that hangs. ``tests/cases/pktbuf_link/run.sh``
measures the stop and bring-up times against both tables on
``pktbuf_small`` over 20 seeds of random clock periods.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
   * - workload
     - Traffic on every port to random ports and queues, random stalls of 20%
       on both sides. This run's activity is used for power
   * - stalls
     - As workload with 65% and 70% stalls
   * - stats
     - Oversize packets among the traffic, register read and write checks
   * - drr
     - Transmit port 0 stopped by ``CONTROL`` while its queues fill, quanta
       set, then started. The order of packets must equal the scheduler
       model's, played from the reset state
   * - backpressure
     - All transmit ports stopped until the buffer is full, receive must be
       held back for 500 line cycles, ``FREE`` must be under
       ``(PORTS + 1) * RESERVE``, then everything must drain. Then queue 0
       of port 0, stopped by a quantum of 0, holds all but ``RESERVE`` cells,
       and a ``MAX_WORDS`` packet to the last queue of the last port must be
       sent
   * - reset_line, reset_core, reset_reg
     - One reset alone in mid-traffic, asserted between clock edges, with a
       register access offered in the first cycle after it ends. reset_core
       also drops the core reset 20 to 280 ps before the line edge of a
       packet's first or last word, with two packets right behind it.
       reset_reg also drops the register reset just before the core edges at
       which the core can take a write to ``QUANTUM`` or ``CONTROL``, which
       must then be done whole or not at all
   * - reset_core_egress
     - An egress FIFO filled behind a held sink, then a core reset while the
       port sends a packet: one abort word closes it, the whole packets
       behind it leave, and a ``MAX_WORDS`` packet that the core was handing
       over is closed by a second abort word
   * - reset_line_fifos
     - A line reset with whole packets waiting in an ingress FIFO, a receive
       port inside a packet and the core inside a packet to a transmit port:
       the waiting packets and the one being handed over are sent whole, the
       cut one counts in ``RX_CUT``
   * - reset_core_access
     - Core resets swept over a write to ``QUANTUM`` and the access after it:
       every access taken gets exactly one ``reg_done``, those still in
       flight when the register port stops are carried out after the reset,
       and the register port takes nothing while it is stopped
   * - the same, slow_core
     - The same with a core clock slower than the line clock. Sign-off takes
       twelve runs from ``design.json``, so these six run as its extra
       bench (``[[extra_bench]]`` in ``signoff/pktbuf.toml``), where coverage
       and mutants count them
   * - stats_near_clocks
     - stats with three clocks within 2% of each other

The bench takes its clock periods from ``+core_ps``, ``+line_ps`` and
``+reg_ps``, or ``+period_ns`` for the core clock, and prints ``BENCH PASS`` as
its last line.
