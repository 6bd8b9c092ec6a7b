macarray: int8 matrix engine
============================

macarray is the project's third test block and its second on IHP SG13G2.
It multiplies a stream of signed 8-bit activation vectors by a tile of
signed 8-bit weights, adds a bias to each column, and returns one rounded,
clipped 8-bit vector for every vector it takes. The work is done by a weight-stationary systolic array of
``ROWS`` by ``COLS`` elements (6 by 6 by default), and two
``RM_IHPSG13_1P_1024x16_c2_bm_bist`` macros (``u_bank0`` and ``u_bank1``)
hold the weight tiles. A register port loads the banks, picks the tile and
sets the post-processing.

The block runs on one clock, ``clk``, with one reset, ``rst_n``. The RTL is
in ``blocks/macarray/rtl`` and the testbench in ``blocks/macarray/tb``.

Operation
---------

Every element holds one active weight. Activations move right along a row,
one element a cycle, and partial sums move down a column, one element a
cycle. Each element multiplies the activation passing through it by its
weight and adds the product to the sum from the element above, all in one
cycle. Row ``r`` of an input vector is delayed by ``r`` cycles on its way in,
so that it meets the sum of its own vector in every column. The sum leaving
the bottom of column ``c`` goes through that column's post stage (bias,
rounding shift, ReLU and clip) and is then delayed by ``COLS - 1 - c``
cycles, so the whole result vector is complete in the same cycle. It is
written to the output FIFO, and vectors leave in the order they came in.

The array advances every cycle and never stalls. Flow control is therefore
by credit. A vector holds a credit from its acceptance until it is taken at
the output, and there are ``ROWS + COLS + 6`` credits, one for each FIFO
entry and one for the output register. ``in_ready`` is high only while a
credit is free, so every vector in flight has a place in the FIFO however
long ``out_ready`` stays low. A vector needs ``ROWS + COLS + 5`` cycles from
acceptance to the earliest output handshake, so with ``out_ready`` high the
block takes one vector every cycle.

Arithmetic
----------

For every input vector ``x`` and active tile ``W`` the block computes, for
each column ``c``:

.. code-block:: text

   acc[c] = sum over r of x[r] * W[r][c] + bias[c]
   rnd[c] = (acc[c] + (shift > 0 ? 1 << (shift - 1) : 0)) >>> shift
   if relu and rnd[c] < 0: rnd[c] = 0
   y[c]   = rnd[c] clipped to [-128, 127]

The sum is exact. A column's partial sum is ``17 + ceil(log2(ROWS))`` bits wide
(20 at 6 rows) and the accumulator 24 bits, so neither can overflow. The
shift is arithmetic, so it rounds half up (toward plus infinity). An element
is saturated when the clip changed it. ReLU comes before the clip, so a
negative result that ReLU sets to 0 is not saturated.

As an example, take the default 6 by 6 array with ``shift`` = 2, ``x`` = (1,
2, 3, 4, 5, 6) and these columns:

.. csv-table::
   :header: "Column", "Weights, rows 0 to 5", "Bias", "``acc``", "``rnd``", "``y``"

   "0", "1, 2, 3, 4, 5, 6", "-1", "91 - 1 = 90", "(90 + 2) >>> 2 = 23", "23"
   "1", "-1, -2, -3, -4, -5, -6", "16", "-91 + 16 = -75", "(-75 + 2) >>> 2 = -19", "-19 (0 with ReLU)"
   "2", "127 in every row", "0", "127 × 21 = 2667", "(2667 + 2) >>> 2 = 667", "127, saturated"
   "3 to 5", "1 in every row", "0", "21", "(21 + 2) >>> 2 = 5", "5"

``out_data`` is then 0x0000_0505_057F_ED17, and SATURATED grows by 1 when
this vector is taken.

Weight banks and tiles
----------------------

A tile is ``ROWS * COLS`` weights, where weight ``i = r * COLS + c`` belongs
to row ``r`` and column ``c``. It is stored two weights to a 16-bit word:
word ``k`` of the tile holds weight ``2k`` in bits 7:0 and weight ``2k + 1``
in bits 15:8. A tile takes ``TILE_WORDS = ROWS * COLS / 2`` words, and tile
``t`` starts at word ``t * TILE_WORDS`` of its bank. At 6 by 6 a tile is 18
words, so each bank holds tiles 0 to 55, and a LOAD of tile 56 or above loads
nothing. Bank contents are not cleared by reset. A reset that arrives while
a bank write is in flight can cancel that write, but it never moves it to
another word, because the bank's address and data registers have no reset.
The word being written then holds its old value or the new one, or an
undefined value if the reset falls within the macro's setup and hold window
of that clock edge. No other word changes.

Software writes the banks through BANK_ADDR and BANK_DATA. LOAD copies one
tile into the shadow weights, one word a cycle, while vectors keep flowing
through the array on the active weights. SWAP then makes the shadow weights
active. Vectors accepted before the SWAP request use the old weights and
vectors accepted after it use the new ones. A vector accepted in the same
cycle as the SWAP request counts as an earlier one. The block holds
``in_ready`` low from the cycle after the request until no earlier vector is
left in the array, and then swaps. This wait does not depend on
``out_ready``, because the array drains on its own. SWAP leaves the shadow
weights as they were, so a second SWAP with no LOAD between changes nothing.

After reset the active and shadow weights, the biases and CONTROL are 0, so
every output is 0.

Ports
-----

.. csv-table::
   :header: "Port", "Direction", "Width", "Meaning"

   "``clk``", "in", "1", "Clock of the whole block"
   "``rst_n``", "in", "1", "Reset, asserted low asynchronously, released through two flip-flops on ``clk``"
   "``in_valid``, ``in_ready``", "in, out", "1", "Input handshake. A vector is taken when both are high"
   "``in_data``", "in", "64", "``x[r]`` in bits ``8r+7:8r`` for ``r < ROWS``. Higher bits are ignored"
   "``in_last``", "in", "1", "Marks the last vector of a batch and comes back as ``out_last``"
   "``out_valid``, ``out_ready``", "out, in", "1", "Output handshake. The vector and its data are held until taken"
   "``out_data``", "out", "64", "``y[c]`` in bits ``8c+7:8c`` for ``c < COLS``. Higher bits are 0"
   "``out_last``", "out", "1", "``in_last`` of the same vector"
   "``reg_valid``, ``reg_ready``", "in, out", "1", "Register request handshake"
   "``reg_write``", "in", "1", "Write when high, read when low"
   "``reg_addr``", "in", "6", "Register word address"
   "``reg_wdata``", "in", "32", "Write data"
   "``reg_done``", "out", "1", "High for one cycle when the access is complete"
   "``reg_rdata``", "out", "32", "Read data, valid with ``reg_done`` and held until the next access. A write returns 0"

Every output comes from a flip-flop and every input is registered within the
cycle, so no path runs from an input port to an output port. The outside logic takes 30% of
the period on either side. While the block is in reset, ``in_ready``,
``reg_ready`` and ``out_valid`` are low.

One register access is in flight at a time, and ``reg_ready`` is low from
the accepted request until the cycle of its ``reg_done``. A plain register
gives ``reg_done`` 2 cycles after acceptance and BANK_DATA 5 cycles after. A
BANK_DATA access or a LOAD that arrives while a load is in progress waits
for it to finish, and a SWAP waits for the load and then for the array.

Registers
---------

Registers are 32 bits wide at word addresses. Unmapped addresses, BIAS
addresses at or above ``COLS`` and undefined bits read 0, and writes to
them are ignored. A read of LOAD, SWAP or CLEAR returns 0 and does nothing.
Every register resets to 0 except INFO.

.. csv-table::
   :header: "Address", "Name", "Access", "Fields"

   "0x00", "INFO", "RO", "[31:24] 0x4D, [23:16] 0x01, [15:8] ``ROWS``, [7:0] ``COLS``"
   "0x01", "CONTROL", "RW", "[3:0] shift, [4] relu"
   "0x02", "BANK_ADDR", "RW", "[9:0] word address, [16] bank"
   "0x03", "BANK_DATA", "RW", "A write puts bits 15:0 in the word at BANK_ADDR, and a read returns that word in bits 15:0. Either then adds 1 to the word address, which wraps from 1023 to 0 and keeps the bank"
   "0x04", "LOAD", "WO", "[7:0] tile, [16] bank. Starts copying the tile into the shadow weights, and ``reg_done`` comes when the copy has started. A tile with no whole tile in the bank (``(t + 1) * TILE_WORDS > 1024``) loads nothing"
   "0x05", "SWAP", "WO", "Any write swaps as described above, and ``reg_done`` comes once the new weights are active"
   "0x06", "STATUS", "RO", "[0] load in progress, [1] swap pending, [2] some vector accepted and not yet taken"
   "0x07", "SCRATCH", "RW", "[31:0]"
   "0x08 + c", "BIAS[c]", "RW", "[19:0] signed bias of column ``c``. Bits 31:20 read as copies of bit 19"
   "0x10", "VECTORS", "RO", "Result vectors taken at the output, wrapping at 2\ :sup:`32`"
   "0x11", "SATURATED", "RO", "Saturated elements in those vectors"
   "0x12", "CLEAR", "WO", "A write with bit 0 set clears VECTORS and SATURATED"

A read returns the state of the cycle after its acceptance. A read of
VECTORS or SATURATED therefore counts every vector taken up to and including
the cycle in which the read was accepted, and a CLEAR drops those same
vectors and counts from the next cycle. STATUS bit 0 falls
``TILE_WORDS + 3`` cycles after the ``reg_done`` of a LOAD. A LOAD that
loads nothing leaves bit 0 at 0. Bit 1 is set only while a SWAP is waiting,
and no other access can be accepted then, so a
read always returns it as 0. CONTROL and BIAS act on the post stages at once,
so software must change them only while no vector is in flight.

Size
----

Synthesis of the default 6 by 6 array with the flow's own settings (the
kit's slow Liberty, ``ABC_AREA = 1``, the 7.55 ns clock) gives 40,682 cells,
of which 8,910 are ABC buffers that the flow removes at floorplan. That
leaves 31,772 cells, the two macros included, and 442,068 um² of standard
cells. An element costs about 690 cells, so the array size sets the block
size (counts at a 7.0 ns clock, before the read data register):

.. csv-table::
   :header: "``ROWS`` × ``COLS``", "Cells without ABC buffers"

   "6 × 6", "32,438"
   "7 × 6", "37,175"
   "8 × 6", "40,762"
   "8 × 8", "53,670"

We chose 6 by 6 because it sits well inside the 25,000 to 45,000 cells that
a test block may have.

Area and core
-------------

.. csv-table::
   :header: "Part", "Area"

   "Standard cells after synthesis", "442,068 um²"
   "Standard cells after repair and routing, about 12% more", "about 495,000 um²"
   "Macros (236.8 × 336.46 um each)", "159,362 um²"
   "Core at about 65%", "1,002,000 um², 1,000.32 × 1,001.70 um"

Utilization is sign-off's: cells and macros over the core. The core is given
by size on the site grid (2,084 sites of 0.48 um by 265 rows of 3.78 um),
with 17.76 and 18.9 um outside it for the supply ring. The two macros stand
side by side in the middle of the core, both upright so that their pin
edges face the rows below them, with an 80 um channel between them and 40 um
halos. Unlike hdrparse, whose macros line the top and bottom edges, the
logic here surrounds the macros, and the rows above them reach the pins only
around the macros' sides. Inputs are placed on the left edge and outputs on
the right.

The grid is the platform's: Metal1 followpins fed by stacks from TopMetal1,
TopMetal1 and TopMetal2 straps at 75.6 um, and Metal5 stripes every 15.12 um
over each macro that cross its Metal4 supply pins. The feed points are those
of hdrparse's rule, on every TopMetal2 strap where it crosses every fourth
TopMetal1 strap of its rail (302.4 um), written from the start by
``blocks/macarray/flow/feeds.tcl``.

Clock period
------------

The macro takes 7.53 ns from clock to ``A_DOUT`` at the slow corner with the
5% derate, and every other path has more than 3 ns to spare at 7.3 ns. The
read data therefore goes straight into the ``bank_data`` register, and the
start's WNS is that path's alone, which repair cannot shorten. With setup
time, uncertainty and the skew between the macro's clock pin and the
register, the path came to 7.72 to 8.14 ns over four trials, since the tree
placed the macro's clock pin anywhere from 0.1 ns after to 0.22 ns before the
register's (``runs/macarray/trials.md``). At 7.55 ns both ends of that spread
miss by 5% to 10% of the period.

Flow settings
-------------

The settings are hdrparse's, by stage, with three changes. The floorplan
places the macros in the middle. The macro grid names the 1024 × 16 macro.
After the tree, ``post_cts.tcl`` puts one ``sg13g2_dlygate4sd3_1`` at each
of the 58 macro input pins, 45 um below the pin, because the macros need
about 0.85 ns of hold at the slow corner and sign-off's extraction reads
those paths up to 0.25 ns shorter than the flow does. A hold margin of 0.4 ns
for the whole block instead put in 430 hold buffers and stopped detailed
placement, and one weaker delay cell for both banks' pins of a net, placed
near its driver, broke the macros' slew limit.
