Interface of the tensor compression engine
==========================================

The engine ``tce`` has three interfaces in the core clock domain (the DMA
streams with their command sideband, and the AXI4 master to the NoC), one in the
register clock domain (the AXI4-Lite slave with its interrupt), and the clock,
reset and scan pins. This note specifies what is seen at those pins. Every
figure that a testbench needs is given here once.

The note covers releases 1.0 and 1.1 of both revisions and release 1.2 of the
base. The releases have the same pins, registers, stream format, error rules
and read rules. In release 1.0 an expand command waits until the one before it
has issued all its reads, while in release 1.1 expand commands overlap. Where
the two differ, the rule of each release is given. Release 1.2 is the base of
release 1.1 at a core clock of 1.2 GHz. It keeps every rule of release 1.1 at
its pins, and its clocks and figures are in Speed grade of release 1.2. It
reads further ahead to cover the longer NoC latency in cycles, so the order
and timing of its reads can differ from release 1.1 within those rules.
Release 1.3 is the 1.1 base in two revisions, one of which fixes a hang of
long expands after an index fault (Release 1.3). Release 1.4 mends faults of
the earlier releases in the 1.1 base, the 1.1 zero-mask revision and the
grade, and differs from them at the pins where Release 1.4 says.

Pins
----

Every input is captured by a register at the pin and every output comes from
a register, ready included. Bus bit 0 is the least significant bit.

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

=============== === ===== ======================================================
Port            Dir Width Function
=============== === ===== ======================================================
``clk``         in  1     core clock, 941 ps (833 ps in release 1.2)
``reg_clk``     in  1     register clock, 1882 ps (1666 ps in release 1.2),
                          every rising edge on a rising edge of ``clk``
``rst_n``       in  1     core reset, active low, asynchronous assertion
``reg_rst_n``   in  1     register reset, active low, asynchronous assertion
``scan_en``     in  1     scan shift enable, 0 in functional operation
``scan_in``     in  16    scan chain inputs
``scan_out``    out 16    scan chain outputs
=============== === ===== ======================================================

DMA compress side (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================== === ===== ===========================================
Port                        Dir Width Function
=========================== === ===== ===========================================
``dma_ccmd_valid``          in  1     compress command valid
``dma_ccmd_ready``          out 1     compress command ready
``dma_ccmd_id``             in  4     command id, returned in the completion
``dma_ccmd_type``           in  1     0 INT8, 1 FP8 (E4M3)
``dma_ccmd_zmask``          in  1     zero-mask format (reserved in the base)
``dma_ccmd_count``          in  20    number of raw blocks, at least 1
``dma_ccmd_stream_addr``    in  32    stream address, 256-byte aligned
``dma_ccmd_index_addr``     in  32    index address, 32-byte aligned
``dma_in_valid``            in  1     raw block valid
``dma_in_ready``            out 1     raw block ready
``dma_in_data``             in  256   raw block, byte i in bits 8i+7:8i
``dma_crsp_valid``          out 1     compress completion valid
``dma_crsp_ready``          in  1     compress completion ready
``dma_crsp_id``             out 4     id of the command
``dma_crsp_status``         out 3     error flags (see Completion status)
``dma_crsp_length``         out 32    stream length in nibbles, 0 for a malformed command
=========================== === ===== ===========================================

DMA expand side (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~

=========================== === ===== ===========================================
Port                        Dir Width Function
=========================== === ===== ===========================================
``dma_xcmd_valid``          in  1     expand command valid
``dma_xcmd_ready``          out 1     expand command ready
``dma_xcmd_id``             in  4     command id
``dma_xcmd_type``           in  1     0 INT8, 1 FP8 (E4M3)
``dma_xcmd_zmask``          in  1     zero-mask format (reserved in the base)
``dma_xcmd_first``          in  30    number of the first block in the stream
``dma_xcmd_count``          in  20    number of blocks, at least 1
``dma_xcmd_stream_addr``    in  32    stream address, 256-byte aligned
``dma_xcmd_index_addr``     in  32    index address, 32-byte aligned
``dma_out_valid``           out 1     raw block valid
``dma_out_ready``           in  1     raw block ready
``dma_out_data``            out 256   raw block, byte i in bits 8i+7:8i
``dma_xrsp_valid``          out 1     expand completion valid
``dma_xrsp_ready``          in  1     expand completion ready
``dma_xrsp_id``             out 4     id of the command
``dma_xrsp_status``         out 3     error flags (see Completion status)
=========================== === ===== ===========================================

AXI4 master (``clk``)
~~~~~~~~~~~~~~~~~~~~~

The master uses INCR bursts of 1 to 8 beats of 32 bytes (``axsize`` = 5) that
never cross a 256-byte boundary. Locked and exclusive accesses, QoS and user
signals are not used.

==================== === ===== ===================================================
Port                 Dir Width Function
==================== === ===== ===================================================
``axi_awvalid``      out 1
``axi_awready``      in  1
``axi_awid``         out 5     always 0
``axi_awaddr``       out 32    32-byte aligned
``axi_awlen``        out 8     beats minus one, 0 to 7
``axi_awsize``       out 3     always 5
``axi_awburst``      out 2     always 1 (INCR)
``axi_awcache``      out 4     from register ``AXI_ATTR``
``axi_awprot``       out 3     from register ``AXI_ATTR``
``axi_wvalid``       out 1
``axi_wready``       in  1
``axi_wdata``        out 256   byte i of the beat in bits 8i+7:8i
``axi_wstrb``        out 32
``axi_wlast``        out 1
``axi_bvalid``       in  1
``axi_bready``       out 1
``axi_bid``          in  5     not used, because every write has ID 0
``axi_bresp``        in  2     SLVERR (2) and DECERR (3) are errors
``axi_arvalid``      out 1
``axi_arready``      in  1
``axi_arid``         out 5     0, or the read tag (see Read IDs)
``axi_araddr``       out 32    32-byte aligned
``axi_arlen``        out 8     beats minus one, 0 to 7
``axi_arsize``       out 3     always 5
``axi_arburst``      out 2     always 1 (INCR)
``axi_arcache``      out 4     from register ``AXI_ATTR``
``axi_arprot``       out 3     from register ``AXI_ATTR``
``axi_rvalid``       in  1
``axi_rready``       out 1
``axi_rid``          in  5
``axi_rdata``        in  256
``axi_rresp``        in  2     SLVERR (2) and DECERR (3) are errors
``axi_rlast``        in  1
==================== === ===== ===================================================

AXI4-Lite slave (``reg_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================== === ===== ===================================================
Port                 Dir Width Function
==================== === ===== ===================================================
``axil_awvalid``     in  1
``axil_awready``     out 1
``axil_awaddr``      in  12    byte address, bits 1:0 ignored
``axil_wvalid``      in  1
``axil_wready``      out 1
``axil_wdata``       in  32
``axil_wstrb``       in  4
``axil_bvalid``      out 1
``axil_bready``      in  1
``axil_bresp``       out 2     always OKAY (0)
``axil_arvalid``     in  1
``axil_arready``     out 1
``axil_araddr``      in  12    byte address, bits 1:0 ignored
``axil_rvalid``      out 1
``axil_rready``      in  1
``axil_rdata``       out 32
``axil_rresp``       out 2     always OKAY (0)
``irq``              out 1     level interrupt, active high
==================== === ===== ===================================================

Handshakes
~~~~~~~~~~

Every channel follows the AXI rule: a transfer takes place on a rising clock
edge at which valid and ready are both high, and a source that raises valid
holds it and its payload unchanged until the transfer. The engine follows this
rule on its outputs and expects it on its inputs. Ready may depend on nothing
but the engine's own state, and may fall without a transfer, with one exception:
``dma_xcmd_ready`` is high for one cycle at a time. After a cycle in which it
was high it is low for at least one cycle, so that the command register at the
pin can show whether a command came before the engine offers to take another.

Stream format
-------------

Codes
~~~~~

Each byte is mapped to an 8-bit code that keeps the order of values:

* INT8: code = byte XOR 0x80.
* FP8 (E4M3): for a byte with bit 7 clear, code = byte XOR 0x80. For a byte
  with bit 7 set, code = NOT byte.

The mapping is a bijection, so every byte pattern survives, NaN and negative
zero included. The inverse maps a code with bit 7 set to code XOR 0x80, and a
code with bit 7 clear to code XOR 0x80 for INT8 or to NOT code for FP8.

Block
~~~~~

A raw block is 32 bytes, byte 0 at the lowest address. Sub-block (lane) i holds
bytes 4i to 4i+3, and byte j of the lane is byte 4i+j of the block.

* The base b is the smallest code of the 32.
* Delta d(i,j) = code(4i+j) - b, from 0 to 255.
* The width w(i) of lane i is the bit length of its largest delta: 0 when all
  four deltas are 0, else floor(log2(max)) + 1, so 1 to 8.

A compressed block is a bit string. Bit 0 is its first bit.

============ ===================================================================
Bits         Field
============ ===================================================================
7:0          base b
11+4i:8+4i   width w(i) of lane i, for i = 0 to 7, 4 bits each
from 40      base mode: the fields of lanes 0 to 7 in order
============ ===================================================================

In the base mode the field of lane i is 4 w(i) bits long, and delta d(i,j)
occupies bits w(i) j to w(i) j + w(i) - 1 of the field, least significant bit
first. Each field is therefore exactly w(i) nibbles, and a block is
L = 10 + sum of w(i) nibbles, from 10 to 74.

Zero-mask mode
~~~~~~~~~~~~~~

The zero-mask mode is part of the second revision. A command with
``zmask`` = 1 in the base revision is malformed.

* Bits 71:40 hold the masks. Bit 40 + 4i + j is 1 when d(i,j) is not zero.
  p(i) is the number of ones in the mask of lane i.
* From bit 72 the delta fields of lanes 0 to 7 follow at bit granularity, each
  p(i) w(i) bits long. The field of lane i holds the nonzero deltas of the lane
  in order of j, w(i) bits each, least significant bit first. Zero deltas take
  no bits.
* The block is padded with zero bits to a whole number of nibbles, so
  L = 18 + ceil(sum of p(i) w(i) / 4) nibbles, from 18 to 82. The delta of the
  byte that holds the base is 0, so a compressor writes at most 80 nibbles, but
  the expander accepts 82.

Stream
~~~~~~

A stream is its blocks appended back to back at nibble granularity. Nibble n of
the stream holds stream bits 4n to 4n+3, and stream bit k is bit k mod 8 of the
byte at stream address + floor(k / 8). In a beat on ``axi_wdata`` or
``axi_rdata`` that covers address A (32-byte aligned), bit m is bit m mod 8 of
the byte at A + floor(m / 8). The first block's bit 0 is stream bit 0.

The stream starts 256-byte aligned. The last beat of a stream is written with
byte strobes that cover only the bytes holding stream nibbles. When the stream
ends in the middle of a byte, the high nibble of that byte is written as 0.

Index
~~~~~

The index has one 32-bit little-endian entry for each block, the nibble
offset of the block's first bit from the stream start, and one final entry
that holds the stream length in nibbles. Entry k is at index address + 4k. Eight
entries form a 32-byte index line. A compress of N blocks writes entries 0 to N.

Compress
--------

A compress command is taken on ``dma_ccmd``. The engine then takes exactly
``count`` raw blocks on ``dma_in``, writes the stream and its index, waits for
the write response of every write of the command, and sends one completion
on ``dma_crsp``. Blocks on ``dma_in`` belong to commands in the order in which
the commands were taken. ``dma_in_ready`` is low while no command is waiting
for blocks.

Writes:

* The stream is written in bursts of up to 8 beats that never cross a
  256-byte boundary, in stream order. Every beat but the stream's last has all
  strobes set.
* Index lines are written as single beats. Every strobe of a full line is set.
  The last line holds entries up to entry N, and only their bytes are strobed.
* Stream and index writes of one command may be interleaved in any order, and
  writes of the next command may start before the completion of the previous
  one. Completions are sent in command order.
* ``axi_wvalid`` of a burst may come before, with or after its ``axi_awvalid``.

A command is malformed when ``zmask`` is 1 in the base revision, ``count`` is
0, the stream address is not 256-byte aligned, the index address is not
32-byte aligned, the index (index address + 4 (count + 1) bytes) ends above
2^32, or the largest possible stream (37 count bytes, 41 count in the
zero-mask mode) does. A malformed command takes its ``count``
blocks (none for a count of 0), writes nothing, and completes with status bit 0
and length 0.

A compress completion clears the header cache (see Expand), so that a later
expand never uses index lines from before the rewrite.

Compressing data of poor compressibility is bounded by the write channel. The
engine writes L/2 bytes of stream and 4 bytes of index for each block, so at
one beat of 32 bytes per cycle it takes min(1, 32 / (L/2 + 4)) blocks per
cycle. Full-width blocks (L = 74, 41 bytes) give 0.78 blocks per cycle. The
engine sustains 0.95 blocks per cycle for streams of at most 24 bytes a block,
index included, when ``axi_awready``, ``axi_wready`` and ``axi_bvalid`` do not
hold it back.

Expand
------

An expand command is taken on ``dma_xcmd``. The engine then delivers exactly
``count`` raw blocks on ``dma_out``, blocks ``first`` to ``first + count - 1``
of the stream, and sends one completion on ``dma_xrsp`` after the last of them.
A command is in flight from the cycle in which it is taken until its
completion is transferred. Blocks and completions follow the order in which
the commands were taken, however many are in flight, and a malformed command
keeps its place in that order like any other. The two channels are not in
step, so blocks of a command can leave on ``dma_out`` before the completion
of the command before it is transferred on ``dma_xrsp``.

Taking commands:

* Release 1.0 takes a command only when every read of the command before it
  has been issued and three read tags are free.
* Release 1.1 takes a command only when the engine has room for another
  command in flight, every earlier command has issued its last index read,
  and read tags are free for the command's first reads (at most three). These
  are the index reads that hold its first entries and, after a header-cache
  hit, its first stream read. A tag is free when no outstanding read holds it
  and no command already taken has set it aside for its own first reads. The
  number of commands that the engine holds in flight is not fixed at the pins.
* In both releases ``dma_xcmd_ready`` follows the rule under Handshakes.

In release 1.1 the index reads of all commands therefore leave in command
order, and stream reads of different commands can interleave. A long command
is overlapped only once all its index reads have been issued. With one read
ID, data of a later command can return before data of an earlier one. The
engine takes read data in the order in which it returns and holds a later
command's data until that command's turn.

Reads follow the same rules in both releases, applied to each command on its
own:

* The engine reads the index entries ``first`` to ``first + count`` and the
  stream bytes that hold those blocks, in reads of up to 256 bytes (8 beats)
  that never cross a 256-byte boundary. Index and stream reads of one command
  may alternate.
* A stream read is issued only for bytes that the command's own index
  entries received so far show to belong to its blocks, and no read passes
  the stream's end as the index gives it. The one exception is the first
  stream read after a header-cache hit, which runs from the beat that holds
  the first block, as the cached entry places it, to the end of that 256-byte
  chunk.
* Stream addresses wrap at 2^32, where entries place blocks that far from the
  stream address.
* A read is issued when the engine queues it for the read address channel. Up
  to three issued reads can wait there while ``axi_arready`` is low, so they
  can reach the pins after an error has been seen, after a read ID mode change
  is written and after the command's completion. Their data is dropped.
* An error is seen when the engine takes the faulty beat in stream order,
  which can be many cycles after its transfer while ``dma_out`` holds the
  expander back. After an error has been seen in a command, reads are issued
  only for blocks before the first block that the fault reaches.

Header cache:

* The engine keeps recently read index lines in a 4-way cache of 256 lines.
  When a command's first entry is in the cache, the first stream read leaves
  within 8 cycles of the command's acceptance, counted from the rising edge at
  which ``dma_xcmd_valid`` and ``dma_xcmd_ready`` are both high to the first
  rising edge at which ``axi_arvalid`` is high for that stream read. The bound
  holds when the NoC takes each read address in the cycle it is offered. A
  cycle in which ``axi_arvalid`` is high and ``axi_arready`` low adds one cycle
  to it, whichever command the offered read belongs to. So does a cycle in
  which a read ID mode change holds new reads back (Read IDs). In release 1.1
  the bound holds whatever commands are in flight ahead of the hit.
* Every index line that arrives without an error response on the read channel
  may be installed in the cache. A line whose entries fail the checks below is
  not installed.
* When the index read returns the first entry and it differs from the cached
  one, the data of the speculative stream read is discarded, the line is
  replaced, and the stream is read again from the entry that the index gave.
  A stale cache line therefore costs time, never data.
* The cache is cleared by every compress completion and by a write of 1 to
  ``CTRL.CACHE_CLEAR``. A lookup that reads the cache before a clear takes
  effect may still hit, and the check above covers it. An install in flight
  when a clear takes effect is dropped.

A command is malformed when ``zmask`` is 1 in the base revision, ``count`` is
0, the stream address is not 256-byte aligned, the index address is not
32-byte aligned, or the index range (index address + 4 (first + count + 1)
bytes) ends above 2^32. It reads nothing,
delivers ``count`` blocks of zeros and completes with status bit 0.

Checks made on the index and on every block:

* The length of block k, entry k+1 minus entry k, lies within 10 to 74
  nibbles (18 to 82 in the zero-mask mode).
* No width exceeds 8, and the length that the block's header gives (with its
  masks in the zero-mask mode) equals the length from the index.

A failed check sets status bit 2. An error response on a beat that holds bytes
or index entries of the command's blocks sets status bit 1. An error response
on a beat that holds none of them, or on data that is discarded for a stale
cache line, sets nothing. An error response reaches the blocks whose bytes or index
entries lie in the faulty beat. From the first block that a fault reaches,
that block and every later block of the command are delivered as 32 zero bytes.
Blocks before it carry their data, except that once a fault has been seen the
engine may deliver as zeros every block of the command not yet delivered. A command that meets several faults reports the bit of at least one of
them. The
count is exact in every case.

Errors belong to one command in both releases. A fault in a command's reads,
entries or blocks changes the blocks, status and reads of that command only,
and of no other command in flight.

Nothing else is checked. A lane of width 0 decodes as four zero deltas
whatever its mask, padding bits are ignored, and base plus delta is taken
modulo 256. A hand-made block can therefore decode without error although no
compressor would write it.

Throughput. The read channel carries at most one beat (32 bytes) a cycle. With
T read tags of 256 bytes and a NoC latency of 200 ns, reads are bounded by
min(32, T x 256 x 0.941 / 200) bytes a cycle, and an expand of blocks of B
bytes (stream and index) by that figure over B, and by one block a cycle.

Short expands issued back to back are limited by the NoC round trip. In
release 1.0 each command waits for the one before it to issue all its reads,
and its stream reads after the first wait for its own index data, so every
short command costs about one round trip. Expands of 16 blocks then run at about
0.07 blocks a cycle. Release 1.1 must deliver at least 0.4 blocks a cycle in
the testbench's access run, which issues 32 expands of 16 consecutive blocks
back to back on a stream whose blocks average 39 nibbles. The figure is taken
from the first block delivered to the last, at the NoC latency above, with
every read address taken when offered and ``dma_out_ready`` high.

Read IDs
~~~~~~~~

By default every read carries ID 0, so the NoC returns reads in issue order.
With ``CTRL.READ_ID_PER_TAG`` = 1 each read carries its tag as ID, and reads
may return in any order. The engine then buffers data out of order and
releases it in order, which limits reads to about half the read channel. The
engine changes mode only when no read is outstanding, and holds back new reads
until then, so a register write or a register reset in the middle of traffic
never changes how outstanding reads are matched. New reads are held from the
core cycle after the write response. In release 1.0 no read is outstanding
once the data of every read has left the engine's read buffers, and in
release 1.1 once the last beat of every read has arrived. In release 1.1 this holds for
the reads of every command in flight, and the engine may also hold back new
commands until the new mode has taken effect.

Completion status
-----------------

=== ============================================================================
Bit Meaning
=== ============================================================================
0   malformed command
1   error response (SLVERR or DECERR) on a read or write of the command
2   index or block check failed (expand only)
=== ============================================================================

A status of 0 means success.

Registers
---------

The registers are 32 bits wide, at the byte addresses below. Reads of other addresses return 0, and writes to them are ignored. Bits not
listed read 0 and ignore writes. Write strobes apply by
byte. Every access answers OKAY.

========== ============== ===== ================================================
Address    Name           Type  Fields
========== ============== ===== ================================================
0x000      ``ID``         RO    0x54434501
0x004      ``CTRL``       RW    bit 0 ``READ_ID_PER_TAG``; bit 1 ``CACHE_CLEAR``
                                (write 1 to clear, reads 0)
0x008      ``STATUS``     RO    bit 0 compress busy; bit 1 expand busy; bit 2
                                read ID mode in effect
0x00C      ``IRQ_STATUS`` W1C   bit 0 compress done; bit 1 expand done; bit 2
                                compress error; bit 3 expand error
0x010      ``IRQ_ENABLE`` RW    bits 3:0, as ``IRQ_STATUS``
0x014      ``AXI_ATTR``   RW    bits 3:0 ``arcache``; bits 6:4 ``arprot``;
                                bits 11:8 ``awcache``; bits 14:12 ``awprot``;
                                reset value 0x0000_0303
0x020      ``CMP_BLOCKS`` RO    raw blocks taken for compression, counted when
                                the compressor takes a block from the DMA
                                port's input buffer, up to two blocks after
                                its transfer on ``dma_in``
0x024      ``EXP_BLOCKS`` RO    raw blocks delivered by expansion, counted
                                when the expander hands a block to the output
                                buffer, up to two blocks before its transfer
                                on ``dma_out``
0x028      ``CACHE_HITS`` RO    expand commands whose first entry hit
0x02C      ``CACHE_MISS`` RO    expand commands whose first entry missed
========== ============== ===== ================================================

* A write takes effect at the ``reg_clk`` edge at which its write response
  is offered, and ``irq`` follows ``IRQ_STATUS AND IRQ_ENABLE`` at that edge.
  ``irq`` is high while any bit of ``IRQ_STATUS AND IRQ_ENABLE`` is 1.
* A busy bit of ``STATUS`` is 1 from the cycle after a command of that side is
  taken until its completion has passed to the DMA port, and expand busy also
  until the data of every read has left the read buffers. A completion, and
  up to two expanded blocks, can still wait at the DMA pins after the bit
  falls.
* A done bit is set by every completion sent on that side, and an error bit
  by every completion with a nonzero status.
* The counters count in the core domain, wrap at 2^32, and are cleared by the
  core reset. Every well-formed expand command looks up the cache once and counts
  in exactly one of ``CACHE_HITS`` and ``CACHE_MISS``. A malformed command looks
  up nothing and counts in neither. A read returns a value that the counter held within the four
  core cycles before the read data is sent.
* A change to ``AXI_ATTR`` applies to requests first offered on the AXI4 pins
  from the next core cycle on.
* A reset can leave a multi-bit value with some bits old and some new for
  one cycle. A counter read whose data is taken as a core reset lands can
  return a mix of the old value and 0, and a request first offered in the
  two core cycles after the ``reg_clk`` edge at which a register reset lands
  (the second and third in release 1.4) can carry some bits of the old
  ``AXI_ATTR`` and some of its reset value. Every such mix of ``AXI_ATTR`` is
  a legal AXI4 encoding.

Resets
------

``rst_n`` and ``reg_rst_n`` are asserted asynchronously and released through a
synchronizer in their own domain. The release reaches the logic two rising
edges of its clock after the pin rises.

* While ``rst_n`` is low, and until its release reaches the logic, every ready
  and valid output of the DMA and AXI4 interfaces is low. A core reset alone
  drops every command in flight without completion, clears the header cache
  and the counters, and resets the AXI4 master. In release 1.1 that means
  every expand command taken and not yet completed, and none of them delivers
  another block after the reset. As AXI4 requires, the NoC must be reset with
  it. The registers keep their values.
* While ``reg_rst_n`` is low, and until its release, every ready and valid
  output of the AXI4-Lite interface and ``irq`` are low. A register reset
  alone returns every register to its reset value while core traffic goes on,
  and every command in flight runs to its completion. Completions seen while
  the register domain is in reset set no ``IRQ_STATUS`` bit. A new read ID
  mode from the reset takes effect as after a write.
* The first transfer after a reset ends can be made in the first cycle in
  which the port's ready is high.

Speed grade of release 1.2
--------------------------

Release 1.2 runs the base with overlapped expand commands at 1.2 GHz in the
same outline, with the same pins. The NoC, the DMA and the register bus of
that NPU run faster in step, so every port keeps its share of the period.

================================ ======================= =======================
Item                             Releases 1.0 and 1.1    Release 1.2
================================ ======================= =======================
``clk`` period                   941 ps                  833 ps
``reg_clk`` period               1882 ps                 1666 ps
Scan shift clock                 10 ns                   10 ns
DMA ports, outside the block     375 ps                  332 ps
AXI4 ports, outside the block    470 ps                  416 ps
AXI4-Lite ports and ``irq``      850 ps                  752 ps
Scan pins in functional mode     470 ps                  416 ps
NoC latency, 200 ns              213 cycles              240 cycles
Back-to-back 16-block expands    0.4 blocks a cycle      0.354 blocks a cycle
(access run)                     (1.1)
================================ ======================= =======================

The throughput bound of Expand holds with 0.833 in place of 0.941, which
leaves it at 32 bytes a cycle for 32 tags. The short-expand figure keeps the
rate of release 1.1 in time (0.425 blocks a nanosecond). A header hit still
issues its stream read within 8 cycles of acceptance under the rules of
Header cache, and resets still release two rising edges of their own clock
after the pin rises. The grade is not offered for the zero-mask revision.

Release 1.3
-----------

Release 1.3 has two revisions of the base of release 1.1, at the clocks,
budgets and figures of that release. ``spares`` is the 1.1 base laid out again
with spare cells, and at its pins it behaves exactly as the 1.1 base.
``metal_fix`` is ``spares`` with a fix in its metal layers. It differs at the
pins in one case only:

* An expand command whose index reads meet a bad length, or an error response
  on an index beat, completes. It delivers its ``count`` blocks, zeros from
  the first block that the fault reaches, and its completion carries status
  bit 2 for a bad length and bit 1 for an error response, by the rules under
  Expand and as in release 1.2.

Its pins, timing targets, registers and reset behaviour are those of the 1.1
base. In releases 1.0 and 1.1 of both revisions and in ``spares``, a long
expand (800 or 3,072 blocks in the tests) can instead stop in that case for
good. It never completes, and only a core reset clears it.

Release 1.4
-----------

Release 1.4 has three revisions, each at the clocks, budgets and figures of
the release it mends: ``fixed`` (the 1.1 base with the fix of ``metal_fix``),
``zm_fixed`` (the 1.1 zero-mask revision) and ``fast_fixed`` (the grade of
release 1.2). Each keeps every rule of its release, except as follows.

* Writes. Every write leaves at its own address with its own length, strobes
  and ``axi_wlast``, whatever ``axi_awready``, ``axi_wready`` and
  ``axi_bvalid`` hold back. In releases 1.0 to 1.3 a long stall of either
  channel at the end of a command can lose an index line, or move
  ``axi_wlast`` and the partial strobes to other beats, while the command
  still completes with status 0.
* Interrupts. A done or error bit of ``IRQ_STATUS`` is set, and ``irq``
  rises, by the transfer of its completion at the DMA pins: never before that
  transfer, and by the third rising edge of ``reg_clk`` after it. A core
  reset after the transfer does not drop the bits. A completion transferred
  in the five core cycles before the release of a register reset reaches the
  logic still sets its bits, at or after that release, and earlier ones
  during the reset set none. In releases
  1.0 to 1.3 the bit is set when the completion reaches the DMA port, which
  can be long before its transfer while ``dma_crsp_ready`` is low, or while
  an expand's last blocks wait on ``dma_out``.
* Register writes reach the core one core cycle later than in the earlier
  releases. A change to ``AXI_ATTR`` applies to requests first offered on the
  AXI4 pins from the second core cycle after the write response on, new reads
  are held for a read ID mode change from the second core cycle after it,
  and a ``CACHE_CLEAR`` takes effect one core cycle later.
* A register reset alone never disturbs core traffic, whenever it is
  asserted. In releases 1.0 to 1.3 a register reset from an asynchronous
  source that lands at a ``reg_clk`` edge with ``READ_ID_PER_TAG`` at 1 and
  an expand issuing reads can, rarely, stop the expand side until a core
  reset.
* Case 25. In ``zm_fixed``, as in ``fixed`` and ``fast_fixed``, an expand
  whose index reads meet a bad length or an error response on an index beat
  completes, by the rules under Expand.

Requests that meet
------------------

========================================== =====================================
Case                                       Outcome
========================================== =====================================
Compress and expand at once                Both proceed; the AXI4 write channels
                                           serve only compression and the read
                                           channels only expansion.
Expand of a stream that is still being     Not allowed to software. The engine
compressed                                 still delivers exactly ``count``
                                           blocks and a completion; data and
                                           status are not defined.
Register write during traffic              ``AXI_ATTR`` applies to later
                                           requests; ``READ_ID_PER_TAG``
                                           applies once no read is outstanding.
Cache clear against a lookup or install    As under Header cache: the lookup's
                                           hit is checked, the install dropped.
Two expands in flight over the same index  Each command issues its own index and
lines or stream bytes (release 1.1)        stream reads and delivers its own
                                           blocks. Neither takes entries or
                                           data from the other's reads.
Two AXI4-Lite requests at once             The write is served first.
Completion and ``IRQ_STATUS`` write in one A set wins over the clear.
cycle
========================================== =====================================
