Tensor compression engine: plan
===============================

The engine ``tce`` sits between the NPU's DMA and its NoC. In the compress
direction it takes 32-byte raw blocks from the DMA, codes each block as a base
and eight delta fields, appends the blocks to a nibble-packed stream, and
writes the stream and a block index to memory over an AXI4 master. In the
expand direction it finds the first block of a command through a 4-way header
cache, reads the index and the stream back in 256-byte chunks with up to
``READ_TAGS`` reads outstanding, restores the blocks in order and hands them to
the DMA. Each direction moves one block per cycle at 1.0625 GHz, and the two run
at the same time.

What is seen at the pins, the stream and index format, the error rules and the
registers are specified in the interface note (*Interface of the tensor
compression engine*). This plan covers how the engine is built.

The design is implemented flat, as one level named ``tce``, in ASAP7. There are
two revisions. The base takes the first tape-out. The zero-mask revision is a
patch under ``eco/zero_mask/`` that make applies to a copy of ``rtl/`` and
``tb/``, implemented on the base's floorplan with the same outline, keep-out,
macro placement, pins, power grid and constraints.

Clocks and resets
-----------------

``clk`` is the core clock (941 ps) and ``reg_clk`` the register clock (1882 ps),
divided from ``clk`` upstream so that each rising edge of ``reg_clk`` falls on a
rising edge of ``clk`` at the pins. Paths between the two domains are timed as
synchronous, and the trees are balanced at the crossing registers.

* A one-cycle pulse from the register domain (``CACHE_CLEAR``) is seen by the
  core as a level for two core cycles. The core takes its rising edge.
* A one-cycle event from the core (a completion) is stretched to two core
  cycles, so that exactly one or two rising edges of ``reg_clk`` see it. The
  register domain only sets sticky bits from it, so seeing it twice is harmless.
* Levels (``READ_ID_PER_TAG``, ``AXI_ATTR``, status, counters) cross as they
  are.

These are the crossings of releases 1.0 to 1.3. Release 1.4 takes the events
at the DMA pins and puts a capture flop on each crossing that a reset can
split (Mends of release 1.4).

``rst_n`` and ``reg_rst_n`` each go through a two-flop synchronizer of their own
domain (``tce_sync``), asserted asynchronously and released on the second
rising edge. Most flops take the synchronized reset synchronously, because
ASAP7's scan flops have no asynchronous reset. The synchronizers, the port
valid and ready registers and ``irq`` use asynchronous-reset flops and stay
out of the scan chains. The synchronized reset is ORed into every clock gate's enable.

Clock gates (``tce_clock_gate``, ASAP7's integrated clock gate, test enable on
``scan_en``) stop the compressor datapath, the expander datapath and the
header cache when idle. Each enable comes from flops on the free-running clock.

Units
-----

============= ============================================ =====================
Unit          Modules                                      Job
============= ============================================ =====================
DMA port      ``tce_dma_port``, ``tce_skid``               port registers and
                                                           skid buffers of the
                                                           six DMA channels
Compressor    ``tce_cmp_ctrl``, ``tce_cmp_lane`` (x8),     codes, base, deltas,
              ``tce_cmp_prefix``, ``tce_cmp_place``,       widths, prefix sum,
              ``tce_cmp_funnel``                           placement, funnel,
                                                           index entries
Write path    ``tce_wr_stage``, ``tce_wr_axi``             staging FIFO, bursts,
                                                           index lines, write
                                                           responses, completion
Fetch         ``tce_exp_ctrl``, ``tce_hdr_cache``,         index and chunk reads,
              ``tce_rd_axi``, ``tce_len_fifo``             tags, header cache,
                                                           block lengths
Reorder       ``tce_rob``                                  in-order release of
                                                           reads in the
                                                           one-ID-per-tag mode
Expander      ``tce_exp_window``, ``tce_exp_lane`` (x8)    block extraction,
                                                           fields, deltas, codes
Registers     ``tce_axil``, ``tce_regs``                   AXI4-Lite, registers,
                                                           interrupt, counters
Wrappers      ``tce_sram_64x21``, ``tce_sram_256x128``,    macros, clock gates,
              ``tce_sram_64x256``, ``tce_clock_gate``,     synchronizers
              ``tce_sync``
============= ============================================ =====================

Internal interfaces
~~~~~~~~~~~~~~~~~~~

Inside the engine every channel is a valid/ready pair with the AXI transfer
rule. The port registers sit in ``tce_dma_port``, ``tce_wr_axi``,
``tce_rd_axi`` and ``tce_axil``.

DMA port to compressor: ``ccmd_*`` (the command fields), ``in_*`` (raw blocks)
and ``crsp_*`` (completions), as at the pins.

DMA port to fetch: ``xcmd_*``. The fetch unit raises ``xcmd_accept_ok`` when
the previous command's reads are all issued and three tags are free. The port
drives ``dma_xcmd_ready`` from a register that is set only when
``xcmd_accept_ok`` is high, ``dma_xcmd_ready`` was low in the cycle before,
and no command waits in the port register.

Fetch to expander, three channels:

================ ===============================================================
Channel          Fields
================ ===============================================================
``ec_*``         one entry a command: ``id``, ``type``, ``zmask``, ``count``,
                 ``start`` (6 bits, the nibble of the first beat at which the
                 first block starts), ``malformed``
``el_*``         one entry a block: ``length`` (7 bits, nibbles), ``err_bus``,
                 ``err_format``
``eb_*``         stream beats in stream order: ``data`` (256 bits),
                 ``err_bus``, ``last`` (the command's last beat)
================ ===============================================================

A malformed command has an ``ec`` entry and nothing else. Any other command
has exactly ``count`` ``el`` entries and at least one beat, the last flagged.
When the fetch unit stops reading because of an error, it flags the remaining
entries and ends the beats with a beat flagged ``last`` (zeros, with
``err_bus``, if no stream beat is left to send). The expander delivers
``count`` blocks, then drops beats up to and including the last.

Compressor pipeline
-------------------

C1 maps codes and takes each lane's minimum, C2 the block minimum, C3 the
deltas and widths, C4 the field lengths, their prefix sum and the packing
inside each lane, C5 places each lane's field at its offset behind the
header, C6 appends the block to the funnel at the running stream offset and
emits a full 256-bit word, and C7 writes the staging FIFO.

The funnel holds up to 128 nibbles. When the residue r (0 to 63 nibbles) and
the block length L together reach 128 nibbles, only the 64 - r nibbles that
finish the current word enter, the input stalls for a cycle, and the rest (at
most 81 nibbles) enters next cycle at offset 0. The residue therefore stays
within 0 to 63 and the running offset is a 6-bit add. A command's last partial
word is flushed with strobes, one bubble a command.

The staging FIFO (``u_wr_stage0``, ``u_wr_stage1``, 128 beats) gathers two beats
and writes both macros in one cycle, and reads a pair in another, so one beat
goes in and one comes out every cycle. A lone last beat is written and read on
its own.

Fetch and expand
----------------

On accepting a command the fetch unit issues the index reads that cover the
command's entries, straight from the index address, and looks up the first
entry in the header cache. On a hit it issues the first two index chunks and
then the first stream chunk, which therefore leaves within 8 cycles: X0 is the
port register, then tag read, compare, line read, entry select and chunk
address, read request, and the ``axi_arvalid`` register.

The header cache has 64 sets of four ways. An install overwrites the way that
already holds its line, else the lowest vacant way, else the victim of the
set's three-bit tree pseudo-LRU. A hit and an install both make their way the
most recent. A core reset clears the order bits, and a cache clear only the
valid bits. The testbench checks this order in every set (run ``access``),
although the pins do not fix it.

Index entries come back as block lengths into ``tce_len_fifo``
(``LEN_FIFO_DEPTH`` entries of 7 bits). Each index read reserves room for its
entries before it is issued, so index data is never held back on the read
channel. After the first, a stream chunk is issued only for bytes that the
entries received so far place, so its data can always be taken: the expander
has the lengths of every block in it. This keeps the single read ID free of
deadlock for any mix of widths, and no read passes the stream's end.

With one read ID the read channel returns data in issue order, and it passes
through a small FIFO to the expander. ``axi_rready`` falls while that FIFO is
full. The reorder buffer (``u_rob0``, ``u_rob1``, 256 beats at ``{tag, beat}``)
is used only with one ID per tag. There every beat is written and released in
issue order, and a buffered beat costs a write and a read on the single-port
macros, which caps reads near 16 bytes a cycle.

The expander takes every block's position from the lengths. Its pipeline has
no loop over the stream: extract the block at its offset from a window of three
beats (a block of up to 82 nibbles can start at nibble 63), take the header and
mask word, compute the lane offsets, extract and unpack the lanes, add the
base and map the codes back.

Overlapped expand commands (release 1.1)
----------------------------------------

In release 1.1 the fetch unit holds up to ``CMD_TABLE_DEPTH`` expand commands
in flight (``tce_pkg``, 12). The change is the patch
``eco/overlap/01-fetch.patch``, which applies to the 1.0 sources of both
revisions. The pins behave as the interface note (*Interface of the tensor
compression engine*, Expand) specifies, but for its acceptance rule: a command
no longer waits until the reads of the one before have all been issued.

Command table
~~~~~~~~~~~~~

``tce_exp_ctrl`` keeps the commands in a circular table in command order. An
entry is written at acceptance and freed when the stream side has finished
its command and the expander has taken its completion entry. Each group of
fields sits behind a clock gate of its own, written by one event, so the
storage flops carry no load multiplexer.

============================== ==== =============================================
Field                          Bits Written
============================== ==== =============================================
id, type, zmask, count         26   at acceptance
index line of the first entry  27   at acceptance
stream address bits 31:8       24   at acceptance
cached first entry, bits 8:0   9    four cycles after acceptance
first entry                    32   when the first index beat is taken
last placed beat               26   by every good index beat, the final beat
                                    once the end or an error is known
next stream beat               26   by the read after a hit, at the stream's
                                    start and by every stream read
flags                          15   entry state, issue state and index feedback
============================== ==== =============================================

An entry is therefore 185 flops. The cached entry's upper bits are not kept:
the read after a hit sets the next stream beat to the chunk after the cached
one, and no other stream read moves it before the first entry is known, so
the check against the first entry rebuilds them from it.

Only the newest command can still have index reads to issue, so the 1.0
index read state (index beat, position, remaining entries, first two reads,
length FIFO reservation) is kept once, for the newest command. The same holds
for the read after a hit.

Acceptance
~~~~~~~~~~

``xcmd_accept_ok`` is raised, a cycle ahead as in 1.0, when:

* the table has a free entry,
* the newest command has issued its last index read, or stopped, and its read
  after a hit has left or been dropped,
* at least three tags are free beyond the reserved ones,
* the 1.0 start-room check on the length FIFO holds,
* no read ID mode change is pending and the flagged-length generator is idle.

Index reads therefore leave in command order, and index data reaches the
length FIFO in command order. A command waits only for its predecessor's
first reads, so short commands are taken every six to eight cycles.

Request choice and tag budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reads are chosen in this order:

1. the newest command's first two index reads,
2. its read after a hit, four cycles after acceptance as in 1.0,
3. its further index reads while the length FIFO has room,
4. a stream read of the oldest command that has a chunk placed by its own
   index entries.

Index data arrives in command order, so every started command older than the
one the index side works on has its end known. The oldest started command that
is not done is therefore the oldest with a chunk ready, and no per-entry
comparison is needed. It is picked a cycle ahead, together with the check of
its next chunk against what its entries place. After a read for it, or index
feedback to it, the pick waits a cycle for a fresh check. Each command's
stream reads follow its own entries by the 1.0 rules, and the 1.0 lead limit
applies to the oldest (head) command while the index side works on it.

Tags are reserved for the newest command's first reads: two index reads and
the read after a hit. While a command is offered at the port its three tags
are kept back too, so that its first reads never wait behind reads of older
commands and the hit bound of 8 cycles holds. Stream reads leave
``INDEX_TAGS`` (6) to the index as in 1.0. Stream reads of commands other than
the head also leave ``HEAD_TAGS`` (4) to the head, because their data is
parked until the head has finished, and without that margin the head could be
left without a tag.

Release order and parked beats
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tce_rob`` takes tags from a free set. The next tag is the one after the last
tag taken while it is free, else the lowest free one, so tags still go round in
order while they come back in order. A tag returns when its last beat is
released. Beats are released in two orders:

* index reads in issue order, a FIFO of index tags, which is command order,
* stream reads of the head command in issue order, from a list of stream tags
  kept for every table entry.

The tag of an arriving beat is ``axi_rid`` with one ID per tag. With one ID it
is the oldest tag with beats still to come, from a FIFO of all tags in issue
order. A beat that is next in turn goes straight to its side when that side
takes it. Any other beat is parked in ``u_rob0`` and ``u_rob1`` at
``{tag, beat}`` and read out when its turn comes. A read of the macros is made
only when its side will take the beat in the next cycle. With one ID a stream
beat in turn waits at the port instead of being parked, which keeps a long
expand off the macros, and index beats leave through a release register of
their own, which rides out the index side's waits for installs. The index
order never waits for the stream order or the reverse. A miss followed by a
hit with one ID therefore parks the hit's beats while the miss is served.

A change of the read ID mode takes effect when no read has beats still to
arrive, and new reads and acceptance are held until then. Parked beats keep
their tags across the change, because they are released by order, not by ID.

Index side and stream side
~~~~~~~~~~~~~~~~~~~~~~~~~~

``tce_rd_sort`` is split in two. The index side takes the index beats of the
commands in order. It computes the lengths, pushes them to the length FIFO,
runs the flagged-length generator after an error, queues lines for install,
and writes the first entry, the last placed beat, the end and the errors into
the command's entry. Toggles of consecutive well-formed commands tell it
where a command's beats begin.

The stream side works on the head command. It delivers or drops that
command's beats by the entry as 1.0 did, a beat of the read after a hit only
once the command's first index beat has been taken, and marks the last beat.
When the end lies before the next beat to deliver, or the stream is empty, it
pushes the zero beat with the last flag itself, since the index side may
already be ahead. An error response on a stream beat stops that command alone.
The index side learns of it a cycle later and flags the lengths still owed.

Completion entries come from the table in command order. A well-formed
command's entry is complete when its first index beat has given the start
nibble, a malformed one's when the command is found malformed, and neither
leaves before the entries of older commands.

Install queue
~~~~~~~~~~~~~

Index lines wait for install in a queue of two places, and the index side
holds while both are taken, so a line is lost only to a cache clear. Lookups
still come first, a clear still drops the installs in flight, and lines of
reads issued before a clear are still never installed. In a trial with a
single place the index side held so often that the workload run gave 28.2
bytes a cycle for fetch, 0.88 of its bound.

Table depth
~~~~~~~~~~~

At 200 ns a read takes about 218 cycles from issue to data. A 16-block command
of the access run touches about 2.2 stream chunks and 1.25 index chunks, 3.5
reads in all, so 32 tags bound the rate near 32 / 218 x 16 / 3.5 = 0.67 blocks a
cycle. A command that misses lives about two round trips, one for its index and
one for its stream, so a table of D entries gives about D x 16 / 440 blocks a
cycle: 0.29 at 8, 0.44 at 12 and 0.58 at 16. The default of 12 is the
smallest depth that reaches the goal of 0.4 with some margin.

We ran the access run and the workload run in the simulator, with the
testbench changes of release 1.1 applied, at each depth:

===== ============================= ============================= ========================
Depth short_expand_blocks_per_cycle expand_blocks_per_cycle       fetch_bytes_per_cycle
===== ============================= ============================= ========================
8     0.3192                        0.9731                        30.66
12    0.4542 (drop 0.4440)          0.9731 (drop 0.9755)          30.66 (drop 30.66)
16    0.5659                        0.9731                        30.66
===== ============================= ============================= ========================

The long figures do not depend on the depth, because a long command fills the
table alone. Release 1.0 gives 0.0716, 0.9610 and 30.67. The hit to the first
stream address took at most 7 cycles (``hit_address_cycles``, workload run) at
every depth. The sign-off bench check, run with its design and bench groups
only, passed all 12 runs of the base at depth 12 and measured 0.4616 blocks a
cycle for the short expands.

Synthesis at depth 12 only gave 82,768 cells and 20,760 registers for the base
and 89,210 cells and 21,561 registers for the drop, against 74,394 and 17,615,
and 80,708 and 18,382, in 1.0. The layout estimate of synthesis meets the clock
in both. The table is 2,220 of the added registers. Depths 8 and 16 were
simulated, not synthesized.

The 1.2 GHz grade (release 1.2)
-------------------------------

Release 1.2 is the base with overlapped expand commands at a core clock of
833 ps and a register clock of 1666 ps, in the 1.0 outline with the 1.0 pins.
It is the patch set ``eco/fast/`` (``REV=fast``), applied after
``eco/overlap/`` to a copy of the 1.0 sources: ``01-fetch.patch`` resizes the
fetch side, and ``09-tb.patch`` sets the testbench's NoC latency and period.
Its functional constraints are ``constraints/fast_func.sdc``, the 1.0 ones
with the grade's periods and port budgets. The shift mode keeps the 1.0
constraints, since scan still shifts at 10 ns.

Endpoint survey
~~~~~~~~~~~~~~~

Timed unchanged against the grade's constraints, the signed-off 1.1 layout
misses setup at 2,295 endpoints by up to 85 ps (TNS -64 ns). The misses are
spread over the whole expand side and the lanes of both datapaths, with the
stream pick of the command table (``pick_placed``) worst. Synthesized,
placed and routed at 833 ps, the same RTL meets setup by 12 ps and hold by
6 ps in the flow's own timing, with 9.7% SLVT cells. The two control loops
that the 1.1 records showed as the longest paths (the stream pick and the
index arithmetic into ``index_beat``) therefore keep their 1.1 logic, and no
register is added for timing. The survey and the trial are in the run record
(``runs/fast.rst``).

Rules for paths that do not close
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A path that placement, sizing and Vt cannot close gets an RTL change by its
kind:

* The running stream offset (the 6-bit add and its fan-out to the funnel
  selects) must turn every block. It gets no register and is closed by
  precomputed sums, duplicated selects and placement.
* The index issue (room against the reserved length FIFO space) and the
  stream pick are control loops. A register goes into one only if the loop
  then decides at most every other cycle, or checks against the room less the
  reads issued in the cycle before. With a stale room check two index reads
  pass against the same room, more lengths arrive than the FIFO holds, and in
  the one-ID mode the index beat then waits behind the stream beats that
  would drain it.
* The zero-mask prefix sum works on one block's widths and is no loop, so it
  may be pipelined at the cost of compress latency.

The hit path is scheduled by fixed ages in the expander control: hit and miss
are counted at age 2, the read after a hit leaves at age 4, and the cached
entry is written four cycles after acceptance. At most one register may be
added on it, and the whole age schedule then moves, which makes hit to address
8 cycles, the limit. The grade adds none, so hit to address stays 7 cycles.

Fetch side at 240 cycles
~~~~~~~~~~~~~~~~~~~~~~~~

At 833 ps the NoC's 200 ns are 240 cycles, and a tag is held about 251 cycles
from issue until its last beat leaves. Thirty-two tags then carry
32 x 256 / 251 = 32.6 bytes a cycle, just over the read channel's 32, but only
if nearly every read is a whole 256-byte chunk. With the 1.1 sizes the
workload's fetch figure fell to 27.9 bytes a cycle, 0.87 of the bound. Two
causes were found in the trials:

* The index read cut. A read that does not fit the length FIFO whole may be
  cut to four beats. On an incompressible stream the index runs about 300
  lengths ahead of the stream reads, the FIFO stays full, and room opens as
  the expander drains it, so every index read was cut to four beats. About
  one tag in six then carried half a chunk, and fetch stayed at 28.5 bytes a
  cycle (0.89) whatever the sizes.
* The install queue. An install into the header cache takes three cycles,
  and an 8-beat index read brings eight lines. With two places the index side
  held the one-ID read channel for about seven cycles a read, the stream beats
  behind it waited, and the expander ran dry once every 64 blocks.

The grade therefore changes two rules and four sizes:

============================== ======= ======= =====================================
Item                           1.1     1.2     Reason
============================== ======= ======= =====================================
index read cut                 always  index   cut to four beats only while the
                                       behind  index is fewer than ``CUT_LIMIT``
                                               (128) lengths ahead of the stream
                                               reads, else wait for a whole read
install queue                  2       6       an 8-beat read brings eight lines
                                               while about three are installed
``INDEX_AHEAD``                256     288     256 x 240 / 213, one round trip of
                                               lengths
``STREAM_AHEAD``               240     336     240 x 240 / 213 = 270, rounded to 272,
                                               and one whole index read (64) more,
                                               because whole reads land 64 lengths
                                               at a time
``LEN_FIFO_DEPTH``             512     640     288 + 336 + 16, as 1.0 took
                                               256 + 240 + 16
``INDEX_TAGS``                 6       3       tags that stream reads leave to the
                                               index; six cost 0.6 bytes a cycle
                                               of fetch at 240 cycles
============================== ======= ======= =====================================

The length FIFO keeps its eight banks, now of 80 rows, and its row pointers
wrap at the row count instead of at a power of two. An assertion in
``tce_len_fifo`` fails the simulation if lengths are ever written beyond the
depth.

The cut rule takes no register. ``index_behind`` is formed from the existing
counts of lengths received and lengths covered by stream reads, and it can
only hold an index read back. Every index read still reserves its lengths
against the current room, so the loop rule above holds. It cannot deadlock:
while a cut is held back, the head command has at least 128 lengths whose
stream bytes are not yet read, so its stream reads can leave, the expander
drains those lengths, and either the count falls under the limit or a whole
read fits (64 lengths, less than the 288 of ``INDEX_AHEAD`` and the FIFO's
640). That holds in both read ID modes, since it does not depend on the order
in which reads return. A command whose index side is not on the head
always counts as behind.

The lengths that the flagged-length generator pushes after an index fault
count as pushed too. Before the grade they did not, so the stream lead took
them for stream already read and held back the reads of the good blocks
before the fault, and a long expand never completed (design review case 25).

Vt plan
~~~~~~~

Synthesis maps the flops to LVT cells with a scan twin, and the clock trees
are LVT as in 1.0. Logic cells may be SLVT in every stage, from synthesis
through the routed ECO, and the repair may also swap a flop on a critical
path to its SLVT twin. The specification allows 35% SLVT cells. The 1.1 RTL
routed at 833 ps with 9.7%, so the grade has room for repair at the last
stages. The grade is synthesized at high effort, because at normal effort
the result at global route hung on the draw of the netlist (from -30 to
+4 ps of setup slack).

Memories
--------

========================= ================= ============ ======================
Instances                 Macro             Size (um)    Use
========================= ================= ============ ======================
``u_hdr_tag0`` to ``3``   fakeram7_64x21    5.51 x 11.2  one way each, 64 sets,
                                                         tag of address 31:11
``u_hdr_line0``, ``1``    fakeram_256x128   16.72 x 84.0 256 index lines at
                                                         ``{way, set}``
``u_wr_stage0``, ``1``    fakeram7_64x256   33.25 x 46.8 128-beat staging FIFO,
                                                         even and odd beats
``u_rob0``, ``1``         fakeram_256x128   16.72 x 84.0 256 beats at
                                                         ``{tag, beat}``
========================= ================= ============ ======================

All macros are single-port, with registered reads: data appears after the
rising edge that samples a read. Each is behind a wrapper with a model of its
own (``tb/models/``), because the kit ships none for fakeram7_64x256 and its
other models OR the write data into the array.

Sizing
------

The planned size is about 74,000 cells for the base and 81,000 for the drop,
with ``READ_TAGS`` at 32. The first estimate (46,000 and 50,000) was corrected
after the first synthesis, which it missed by half.

The first full synthesis of the base (commit 822e89e, slow-corner libraries,
941 ps) gave 73,027 cells, 17,538 of them registers, and 10,646 um2 of standard
cells. The largest modules were the funnel (7,007 cells), the expander window
(6,959), the length FIFO (6,757), the read sorter (5,281), the eight expander
lanes (4,970), the staging FIFO (4,514), the reorder buffer's control (4,228)
and the four 256-bit skid buffers (3,911). These are 256-bit datapaths, their
pipeline registers and the 512-entry length FIFO, which the first estimate did
not carry.

``READ_TAGS`` moves the count little in this RTL. The same commit gave 70,869
cells at 16 tags, 71,909 at 24 and 73,027 at 32, so the whole allowed range
changes the size by 3%. Sixteen tags would cap fetch at 19.3 bytes a cycle at
200 ns, below the 21 bytes a block that one expanded block a cycle needs on the
workload, and would leave half of the reorder buffer's macros unused. We
therefore keep 32 tags. With 32 tags, 32 x 256 bytes in flight cover 212 cycles
of NoC latency, so the read channel (32 bytes a cycle) is the limit.

The frozen RTL synthesizes to 74,394 cells for the base and 80,708 for the
drop (``make synth``, commit 2327ac7). The cell ceiling of the specification
(92,000, with 1.5 times that allowed in the synthesized netlist) is met.

Floorplan
---------

The outline is fixed by the drop's scan-inserted netlist at 48% utilization,
where utilization is standard-cell area over the core less the macros and the
keep-out. The numbers live in ``flow/config.mk`` and ``scripts/floorplan.py``
derives the rest.

==================================== ===========================================
Item                                 Value
==================================== ===========================================
drop scan netlist, standard cells    13,249 um2 (80,698 cells, taps excluded)
free area at 48%                     27,602 um2
macros                               8,977 um2 (ten macros)
keep-out                             20 x 20 um, rounded out to the row grid
core                                 219.240 x 168.750 um (36,997 um2), 1.30:1
die                                  223.560 x 173.070 um (38,691 um2)
==================================== ===========================================

* The keep-out at the northeast corner is a hard placement blockage and a
  routing obstruction on M1 to M7. Power straps on M8 and M9 cross it.
* The compress path runs west to east along the south half. DMA inputs enter on
  the west edge, and the staging pair sits in the southeast corner next to the
  AXI write pins.
* The expand path runs east to west along the north half. The reorder-buffer
  pair sits against the north edge with a 12 um channel to the keep-out, and the
  header-line pair and its four tags sit at the west end next to the expand
  command pins.
* Each 256-bit memory is a pair of macros back to back, the west one unmirrored
  and the east one mirrored, so that their pins face outward.
* The gap between the reorder-buffer and staging pairs carries only
  through-routing and has a placement blockage. A 16 um strip east of the
  staging pair leaves room for the write-channel registers.
* Pins sit on M4 and M6 alternately on the west and east edges, and on M5 and
  M7 on the south edge, in the bit order of the port registers. No pin is on
  the north edge.
* The power grid has rails on M1 and M2, narrow M7 straps every 5.4 um per net
  that collect the rails, and the main mesh on M8 and M9. The M7 straps are
  needed because M8 runs along the rails and cannot reach them through a single
  via stack.

Scan
----

Every flop but the four synchronizer flops and the port valid and ready flops
with asynchronous reset is swapped for its scan twin after the floorplan. The
chains are stitched by location after global placement: chains 0 to 14 hold the
``clk`` flops and chain 15 the ``reg_clk`` flops, so no chain crosses a domain.
The ASAP7 scan flop has only an inverted output, so a chain inverts at every
stage, and the shift check derives each chain's polarity from the netlist.

Spare cells and a metal fix (release 1.3)
-----------------------------------------

The production revision is the base with overlapped expand commands
(``overlap``, release 1.1, 941 ps). Its layout holds no spare cells, so a fix
after its masks would need every layer again, and one is waiting: design
review case 25 is open in releases 1.0 and 1.1 and fixed in RTL only in the
1.2 grade. Release 1.3 therefore has two revisions of the 1.1 base.
``spares`` lays it out again with clusters of spare cells and no RTL change,
so that its base layers can be released. These are the device layers up to
the contacts, with every cell, spare and filler in its place. ``metal_fix``
then fixes case 25 on those base layers as a metal-only ECO. Both keep the
1.1 targets.

Revisions
~~~~~~~~~

==================== ============================== ================================
Item                 ``spares``                     ``metal_fix``
==================== ============================== ================================
sources              1.0 sources and                the same and
                     ``eco/overlap/``, the 1.1      ``eco/metal_fix/``
                     base's RTL unchanged
configuration        ``signoff/tce_spares.toml``    ``signoff/tce_metal_fix.toml``
layout               the whole flow from the 1.0    an ECO stage on the released
                     floorplan, with a spare-cell   ``spares`` database, no
                     stage                          placement stage
synthesized netlist  equal by SHA-256 to the 1.1    the fixed RTL synthesized with
                     base's                         the 1.1 settings, used for
                                                    equivalence only
[frozen]             ``ports``, ``pins``,           ``base_layers``, ``ports``,
                     ``pin_order`` and ``outline``  ``pins``, ``pin_order`` and
                     against the 1.0 base's routed  ``outline`` against the
                     layout                         released ``spares`` layout,
                                                    with V7, M8, V8 and M9 held
==================== ============================== ================================

Spare grid
~~~~~~~~~~

A fix needs its gates near the logic it changes, so we size the grid from
reach rather than from a share of the cells. With ``SPARE_PITCH_UM`` at 14 the
core (219.240 x 168.750 um) is cut into 16 x 12 equal grid cells of
13.703 x 14.062 um. Each grid cell gets one cluster at the point nearest its
centre, on a 0.54 um raster inside the cell, where a 4 um box around the
point lies in the core and clear of every macro halo (1.08 um) and of the
keep-out. A grid cell without such a point gets none. The channels between
macros therefore keep their clusters, and no place is chosen for any one
fault. A trial on the 1.1 placement gave about 150 clusters of 18 cells,
about 2.8% of some 96,000 routed cells, and left no point of the free core
more than about 11 um from a cluster. The routed run's figures go to its run
record.

A cluster holds the functions that control fixes take, with two of the most
used:

====================== ================== ========================================
Kinds                  Cells              Use
====================== ================== ========================================
``inv2``, ``inv4``     INVx2, INVx4       inversion
``buf2``, ``buf4``     BUFx2, BUFx4       buffering
``nand2a``, ``nand2b`` NAND2x1            two-input gates
``nor2a``, ``nor2b``   NOR2x1             two-input gates
``aoi21``, ``oai21``   AOI21x1, OAI21x1   and-or and or-and
``ao22a``, ``ao22b``   AO22x1             2:1 multiplexers, with an inverter for
                                          the select
``xor2``               XOR2x1             parity and compare
``dlya``, ``dlyb``     HB1xp67, HB2xp67   hold delay
``dff``                DFFHQNx1           one state bit
``lo``, ``hi``         TIELOx1, TIEHIx1   the cluster's own ties
====================== ================== ========================================

The delay cells are the two that hold repair uses most in the routed 1.1
base (4,184 HB1xp67 and 647 HB2xp67 of its 5,635 delay cells). The spares
are LVT (``_ASAP7_75t_L``), because a later threshold swap would change
implant masks. The flop is the exception: it is left free for the tree
builder, so placement repair may swap its threshold, and in the routed
layout it is RVT. Its threshold is then fixed with the base layers like any
other cell's. A spare is named ``spare_xCCyRR_<kind>``, where CC is the column and
RR the row of its grid cell, and the tie nets are ``spare_xCCyRR_tie_lo`` and
``spare_xCCyRR_tie_hi``.

NAND2 and AO22 inputs are tied to the cluster's tie-high cell and every other
input to its tie-low cell. Outputs stay open. The combinational spares, the
tie cells and the tie nets are dont_touch, so repair never removes or buffers
them. The flop is left free, because the tree builder must be able to
reconnect its clock pin. That pin is joined to ``clk``, so the tree takes the
flop as a sink, and a flop that an ECO uses is clocked already with no clock
net to draw in metal. A tied clock pin would also fail the flow's timing
checks, which need every register clocked. The flop's data input is tied low,
its output is open, and it is no scan flop, so it is on no chain.

The spare-cell stage runs after scan stitching, which follows global
placement, and before detailed placement, so legalization, the clock tree,
repair and routing all see the spares. It runs for ``spares`` and for ``fixed`` of release 1.4, and every other
revision legalizes its stitched database as before. In ``spares`` the
stage sets each cluster's cells out around its point for the legalizer to
spread. In ``fixed`` it puts them on legal sites, six rows of three abutting
cells centred on the point and clear of the tap cells, and fixes all but the
flop, because in the first layout of ``fixed`` the legalizer pushed two
spares among dense logic over 4 um from their points. The spares are in
the power and IR figures at no switching. Only the spare flops' clock pins
toggle.

The floorplan check (``scripts/check_floorplan.py --spares``) recomputes the
grid. It fails on a missing or incomplete cluster, a spare farther than one
cluster box (4 um) from its cluster's point, and a spare in a macro halo or
the keep-out, and it reports the number
of clusters and the largest distance to a cluster. ``scripts/spare_map.py``
writes the spare map (instance, cell, place and state of every spare) from
the routed database, and the map goes with the hand-off views.

The fix
~~~~~~~

The patch under ``eco/metal_fix/`` changes ``tce_rd_sort`` alone. The running
total ``pushed_total`` now also counts the lengths that the flagged-length
generator pushes. It loads on ``b_go`` or ``generator_busy``, clears on a new
command only with an accepted beat (``b_go && new_command``), and adds
``generate_count`` while the generator is busy and ``pushed`` otherwise.

The 1.2 grade adds ``push_count`` instead. Every beat of stage B is dropped
while the generator runs, so ``pushed`` is then 0 and both forms count the
same. They differ in the layout. ``push_count`` is chosen by ``b_go``, whose
paths in ``tce_rd_sort`` have about 34 to 36 ps to spare at 941 ps in 1.1,
while ``generator_busy`` is a register. An ECO adds fan-out, an LVT spare and
10 to 30 um of detour to the paths it joins, and it may resize nothing.

We read the routed cone of ``pushed_total`` in the ``spares`` layout before
choosing. Synthesis kept the four bits of ``pushed`` as nets of their own where
they enter the adder, and the load enable and the clear as two nets in both
polarities, so each can be rewired. We therefore took the form above, in which
the addend is picked by the registered ``generator_busy``. In the gates it
becomes three changes, each built from spares: the load enable ``b_go`` turns
into ``b_go | generator_busy``, the clear ``new_command`` into
``new_command & !generator_busy`` (the same as ``b_go && new_command`` whenever
the register loads, because ``b_go`` is held while the generator runs on a new
command), and each addend bit into a multiplexer of ``generate_count`` and
``pushed``. The cone's slack, the ECO and its timing are in the run record of
``metal_fix`` (``runs/metal_fix.rst``). The form is proved by equivalence and by
the bench case ``index_faults``, which must hang on ``spares`` and pass on
``metal_fix``.

We try the ECO on the ``spares`` database before its base layers are
released, so that a grid too sparse for a real fix is found while it can
still change. The grid then changes as a whole, never near one fault.

ECO list
~~~~~~~~

The ECO is the committed list ``eco/metal_fix/metal_fix.eco``. We write it by
hand from the logic difference that equivalence finds between the routed
``spares`` netlist and the fixed RTL's synthesis. No tool computes the patch.
The list holds one statement a line, and ``#`` starts a comment.

=============================== =================================================
Statement                       Meaning
=============================== =================================================
``net NAME``                    a net that the ECO adds
``use INSTANCE TEXT``           a spare put to use, and the function it takes, in
                                words
``move INSTANCE/PIN FROM TO``   a pin moved from net FROM to net TO, ``-`` for no
                                net
=============================== =================================================

The changed nets are every net named as FROM or TO.

ECO stage
~~~~~~~~~

``metal_fix`` runs no placement stage. Its ECO stage starts only from the
released ``spares`` database. It checks the SHA-256 of the ``spares`` routed
DEF and netlist against the values recorded at that release
(``eco/metal_fix/start.sha256``) and refuses any other start. A rebuild at
another thread count or tool version can move cells and rename repair nets,
and [frozen] ``base_layers`` would then compare with a layout other than the
released one. Both revisions build at one pinned thread count (5).

The stage:

1. applies the ECO list in a scratch session read from the DEF,
2. turns every other net into special wiring with its shapes, so the router
   can neither move nor reroute it,
3. routes only the changed nets on the signal layers M2 to M7, with M1 used
   only for pin access inside cells,
4. splices their wiring into the DEF,
5. fails if any net outside the list changed its wiring, if any cell was
   added, removed, moved or resized, or if fill changed,
6. extracts parasitics again and writes the views.

Left to itself, the router also moves neighbouring nets and the clock trunks,
and moved trunks change skew where 1.1 holds by only +8.8 ps at FF. Hold is
therefore judged over the whole block at every corner, and timing is repaired
only with further spares (the delay cells serve hold) or by rewiring. V7, M8,
V8 and M9, which carry the supply grid, stay as they are.

Targets of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

``spares`` must pass sign-off (``signoff/tce_spares.toml``) at every 1.1
goal, with utilization within the layout check's 62% and the spare grid
passing the floorplan check. Its setup and hold slack are reported beside
1.1's +34.4 and +8.8 ps (sign-off of release 1.1), and the slack of the
``pushed_total`` cone is read before release.

``metal_fix`` must pass sign-off (``signoff/tce_metal_fix.toml``) with:

* [frozen] ``base_layers``, with ``cells_added``, ``cells_removed``,
  ``cells_resized`` and ``cells_moved`` all zero and ``nets_rerouted`` no
  more than the ECO list's nets,
* equivalence of the routed netlist with the fixed RTL's synthesis and with
  the RTL,
* setup and hold over the whole block at every corner,
* the bench with ``index_faults``,
* LVS and DRC.

Its run record lists the masks that changed (the layers whose shapes differ
from the ``spares`` GDS) and the slack of every path through a changed net.

Mends of release 1.4
--------------------

Four faults were found in the released RTL after release 1.3. Three lie in
every revision of releases 1.0 to 1.3: the write descriptor queue can
overflow under write back-pressure, the interrupt bits are set before the
completion reaches the DMA pins, and a register reset from an asynchronous
source can split a core edge and hang the expand side. The fourth is case 25,
which the zero-mask revisions keep. Release 1.4 mends them in the three
revisions that are delivered: the production base, the zero-mask revision
and the 1.2 GHz grade. The released sources stay as they are, and the mends
are the patch set ``eco/fixes/``, applied after each revision's released
patches. Releases 1.0 to 1.3 keep their faults, and the integration notes
list them.

Revisions
~~~~~~~~~

==================== ======================== ======================== ========================
Item                 ``fixed``                ``zm_fixed``             ``fast_fixed``
==================== ======================== ======================== ========================
sources              1.0 sources,             1.0 sources,             1.0 sources,
                     ``eco/overlap/``,        ``eco/zero_mask/``,      ``eco/overlap/``,
                     the case 25 fix and      ``eco/overlap/``,        ``eco/fast/`` (with its
                     bench case of            the case 25 fix and      own case 25 fix),
                     ``eco/metal_fix/``,      bench case of            ``eco/fixes/``
                     ``eco/fixes/``           ``eco/metal_fix/``,
                                              ``eco/fixes/``
clock                941 ps                   941 ps                   833 ps
layout               the whole flow on the    the whole flow on the    the whole flow on the
                     1.0 floorplan, with the  1.0 floorplan            1.0 floorplan
                     spare grid of release
                     1.3
configuration        ``signoff/tce_fixed``    ``signoff/tce_zm_fixed`` ``signoff/tce_fast_fixed``
                     ``.toml``, 1.1 limits    ``.toml``, 1.1 limits    ``.toml``, the grade's
                                                                       limits
[frozen]             ``ports``, ``pins``,     the same                 the same
                     ``pin_order`` and
                     ``outline`` against the
                     1.0 base's routed layout
==================== ======================== ======================== ========================

``fixed`` replaces ``metal_fix`` as the production revision. It is laid out
anew, so the metal-only ECO stage of release 1.3 is no longer part of the
build. Its scripts and ECO list stay in the tree and run at commit 2a5b3e0.

Write descriptor queue
~~~~~~~~~~~~~~~~~~~~~~

The staging unit hands each burst to the AXI4 write master as a descriptor
(address, beats, bytes of the last beat). The master keeps the descriptors in
one queue with a read pointer for the address channel and one for the data
channel, and lets new ones in while both channels' counts leave room. The
room flag is a register, and the compressor's ``advance`` register, the
funnel's beat register and the staging unit's open burst follow it. Counted
from the cycle t whose counts the check samples:

* room is high in t+1,
* a beat that the funnel drains under room reaches the staging unit in t+2,
* a beat taken under ``advance`` of t+2 reaches it in t+3, and the burst it
  closes is pushed in t+4.

The staging unit pushes at most one descriptor a cycle, index lines
included, so a descriptor can arrive in each of the cycles t to t+4, five in
all. Releases 1.0 to 1.3 ask for four free places of eight, so a ninth
descriptor overwrites the oldest one waiting: an index line is lost, or a
burst leaves with another burst's length, strobes and ``axi_wlast``.

Release 1.4 asks for five free places on each side. At eight places that
leaves three descriptors for the data channel, which holds full-width
compression to 0.70 blocks a cycle against the write bound's 0.78
(interface note, Compress). At full rate the data channel has up to five
descriptors waiting, so it needs ten places. Lengths and last-beat bytes get
16, and addresses keep 8, because they wait only while ``axi_awready`` is low
and at full rate never more than one does. The data channel reads the head's
length and the next one's a cycle early, so that the 16-way select stays off
the path to ``axi_wlast`` and ``axi_wstrb``. The early read is never stale,
because the staging unit releases a burst's beats only when it pushes the
burst's descriptor and reads them from the macros in the cycle after, so the
first beat of a burst reaches the master at least two cycles after its
descriptor.

The staging FIFO's own room (123 of 128 beats) is counted from the same
cycle and lets in four more beats, 127 at most, so it stays as it is.

Interrupt events
~~~~~~~~~~~~~~~~

Releases 1.0 to 1.3 take the done and error events where a completion enters
the DMA port, ahead of the compress completion's skid buffer and of the
buffer in which an expand completion waits for the command's last blocks. A
bit can then be set long before the completion's transfer at the pins. In
release 1.4 the DMA port takes the events from the transfers on ``dma_crsp``
and ``dma_xrsp``: a done event is a flop set in the cycle after the
transfer, and an error event is that flop and the transferred status,
registered at the same edge. Each event is stretched to two core cycles, so
that exactly one ``reg_clk`` edge sees it, and taken by a register-domain
flop, so it sets its ``IRQ_STATUS`` bit and ``irq`` at the second or third
``reg_clk`` edge after the transfer.

The event and stretch flops have no reset. A core reset right after a
transfer then keeps the completion's bits, where a reset of those flops
would drop them, or split a done from its error event when it landed at the
transfer's edge. Only the done flop sees the valid register, which the core
reset clears at any moment. The flops read 0 two core edges after power-up,
because no completion is valid during the core reset.

Crossings at a reset
~~~~~~~~~~~~~~~~~~~~

Both resets assert asynchronously, and most flops take the synchronized
reset synchronously, so a flop that a reset changes can resolve late at any
edge. Where such a flop feeds several flops of the other domain, a late
value can split one edge between them. In releases 1.0 to 1.3
``READ_ID_PER_TAG`` reaches the request choice, the free count, the reorder
buffer's tables and twelve clock-gate enables in one core edge, and a split
leaves a read counted in flight that was never requested. The mode switch
then waits for good, and the expand side stops until a core reset. The same
holds, with milder effects, for ``CACHE_CLEAR`` (two core flops) and for the
completion events into ``IRQ_STATUS`` and ``irq``.

Release 1.4 gives every register output that the core reads
(``READ_ID_PER_TAG``, ``CACHE_CLEAR`` and ``AXI_ATTR``, 16 bits) one core
capture flop per bit, and every event into the register domain one register
capture flop. These flops have no reset and no logic in front, so a late
value has a whole cycle to settle before it fans out. Each capture adds one
cycle: register writes reach the core one core cycle later, and the
interrupt one ``reg_clk`` cycle later.

The crossings check (``scripts/check_crossings.py``, run by ``make checks``
on the mended revisions) finds the clock domains, the reset synchronizers and
the flops that a reset changes in the synthesized netlist, and fails when
such a flop reaches more than one flop of the other domain. On the released
RTL it names ``READ_ID_PER_TAG``, ``CACHE_CLEAR`` and the four events.

A multi-bit value that changes at a reset, such as a counter at a core reset
or ``AXI_ATTR`` at a register reset, can still be seen with some bits old and
some new in the one cycle of the reset. Each of its bits reaches one flop, so
nothing splits, and every such mix of ``AXI_ATTR`` is a legal AXI4 encoding.

Case 25 in the zero-mask revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fix of release 1.3 makes ``pushed_total`` count the generator's flagged
lengths. It is a count of lengths and does not depend on the block format,
so the same patch serves the zero-mask ``tce_rd_sort``, whose flag codes lie
below its shortest length as in the base.

Targets of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

Each revision must pass sign-off with the limits and goals of its released
counterpart, in the 1.0 outline with the base's keep-out, macros and pins,
and with:

* its bench, with a case for each fault it mends that fails on the released
  RTL and passes on the mended one,
* the crossings check,
* the full-width compress rate of the write bound (``funnel`` run) and every
  other compress figure of the interface note,
* for ``fixed``, the spare grid of release 1.3.
