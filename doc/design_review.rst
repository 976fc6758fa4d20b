Design review
=============

The plan was reviewed against the requirements before design work, and a
second set of cases was raised against it later. The overlapped expand
commands of release 1.1, the 1.2 GHz grade of release 1.2 and the spare cells
and metal fix of release 1.3 had reviews of their own, and the faults found
after release 1.3 are listed with their mends. Each row gives the failing
case, its severity, the fix in the plan or the interface note, and the test or
run that covers it. In the first two tables the state column gives the result
of that run on the frozen RTL of release 1.0 (commit 2327ac7) with the
testbench of commit 84371a8, where all twelve runs pass on both revisions
(``make sim``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 27 18 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 1
     - Funnel residue 54 with a 74-nibble block fills exactly 128 nibbles. One
       word leaves, the 6-bit offset wraps to 0 and the next block overwrites
       the waiting word (also 63/74, and 46/82 and 63/82 in the drop).
     - high
     - At r + L >= 128 only 64 - r nibbles enter and the rest enters next
       cycle at offset 0.
     - bench run ``test=funnel``
     - closed: run ``funnel`` passes

   * - 2
     - A stream with an odd number of beats leaves its last beat in the
       pairwise staging FIFO, so no burst, response or completion follows.
     - high
     - A lone last beat is written and read on its own.
     - bench run ``test=funnel`` (one block, odd beat counts)
     - closed: run ``funnel`` passes

   * - 3
     - With one ID per tag and a reordering NoC every beat costs a write and
       a read on the single-port reorder buffer, about 21 bytes a cycle.
     - high
     - One read ID by default, so beats arrive in order and bypass the
       buffer. The per-tag mode and its cap are stated.
     - workload figure ``fetch_bytes_per_cycle``; run ``test=order``
     - closed: runs ``latency`` and ``errors`` pass in both ID modes (per-tag fetch 11 B a cycle with reordering)

   * - 4
     - Walking from header to header is a loop of about 990 ps (1,220 ps in
       the zero-mask mode).
     - high
     - Block positions come from the index. The expander has no loop.
     - placed timing of both revisions
     - closed: both revisions route with setup met (+15.9 and +24.4 ps)

   * - 5
     - The first read waited for the end entry and for tags, far beyond 8
       cycles.
     - high
     - First stream read from the first entry alone. A command is taken only
       when earlier reads are issued and three tags are free.
     - bench assertion on every hit; figure ``hit_address_cycles``
     - closed: figure 7 cycles, assertion holds in every run

   * - 6
     - A blocking cache makes back-to-back short expands miss their end
       entry, about 0.29 blocks a cycle.
     - medium
     - Index lines passing on the read channel are installed. The end entry
       is not looked up at all.
     - run ``test=access`` (back-to-back short expands, figure ``short_expand_blocks_per_cycle``)
     - closed by release 1.1: 16-block back-to-back expands run at 0.4616 blocks a cycle in the base with overlap (signed off) and 0.4471 in the drop with overlap (signed off), both release runs SIGNOFF PASS at c79bfc9, against 0.0695 and 0.0714 in release 1.0, whose rule stays as it was (``runs/overlap.rst``)

   * - 7
     - A lookup in flight at a miss refills the same line into a second way.
     - medium
     - An install reads the set's tags first and reuses a way that holds the
       line.
     - one-hot assertion in the header cache; cold expand of block 1001
     - closed: one-hot assertion in the header cache, seen to fire on a faulty copy

   * - 8
     - Fixed throughput limits assumed 32 tags.
     - medium
     - Limits are formulas of ``READ_TAGS``.
     - workload figures
     - closed in the limits

   * - 9
     - A closed clock gate keeps the cache's valid bits from a synchronous
       reset, and VALID stays high for cycles after ``rst_n`` falls.
     - high
     - Reset ORed into every gate enable. Port valid and ready registers and
       synchronizers reset asynchronously.
     - run ``test=resets``; four-state power-up simulation
     - closed: run ``resets`` passes, and the power-up check (``make check-power-up``) passes on both revisions at commit 2327ac7

   * - 10
     - An SLVERR beat of all ones reads as widths of 15, an end entry past
       the stream opens a 4 GiB range, a rejected command shifts the DMA
       stream.
     - high
     - Exact block counts, range, length and width checks, errored lines
       never installed, stream reads bounded by received entries.
     - run ``test=errors``
     - closed: run ``errors`` passes

   * - 11
     - A buffer rewritten and expanded again hits stale lines.
     - medium
     - Every compress completion clears the cache, and a hit is checked
       against the index.
     - run ``test=access`` (rewrite twice)
     - closed: run ``access`` (rewrite twice) passes

   * - 12
     - Zero-mask fields rounded to nibbles are not 4 + p w bits.
     - medium
     - Bit-granular fields. Only the block end is rounded.
     - model vectors of the drop, both directions
     - closed: model tests and the drop bench pass

   * - 13
     - Header-line pair, tags and staging pair stacked need 142 um in a
       139 um core.
     - high
     - Pairs back to back with pins outward. Header cache at the west end of
       the expand path.
     - floorplan script and placement congestion
     - closed: floorplan check passes, routing has no marker

   * - 14
     - The stage budget assumed 60 ps clock-to-output and 20 ps setup.
     - low
     - About 725 ps remain for logic and wire.
     - placed timing
     - closed in the plan

   * - 15
     - About 1,200 SRAM inputs need 50 ps of hold at every corner.
     - medium
     - Useful skew on the macro clocks, delay cells counted.
     - hold-repair count after the clock tree
     - closed: 1,870 hold cells at the clock-tree stage of the base

   * - 16
     - FP8 with mixed signs is bounded near 0.86 blocks a cycle by the write
       channel.
     - low
     - Bound stated in the interface note. The throughput limit is defined
       on a compressible tensor.
     - a bench run that prints the FP8 rate
     - closed: FP8 mixed signs compress at 0.787 blocks a cycle

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 27 18 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - With one read ID and widths of 8, index chunks must run far ahead of
       the stream. If index data cannot be stored, a stream chunk behind a
       refused index chunk hangs the engine.
     - high
     - A FIFO of 512 block lengths. Each index read reserves its room before
       it is issued, and stream reads after the first cover only bytes that
       received entries place.
     - workload (incompressible expand); runs with all widths 8
     - closed: fetch figure 30.67 bytes a cycle (0.958 of the bound) over a 4,096-block incompressible expand, commit 2327ac7, both revisions

   * - R2
     - After one expander stall the single-port reorder buffer never drains
       at one ID, and reads stay at half rate.
     - high
     - With one ID the buffer is not used. Beats pass through a small FIFO
       and ``axi_rready`` falls while it is full.
     - workload figure ``expand_blocks_per_cycle``
     - closed: expand figure 0.962

   * - R3
     - A register reset in the per-tag mode returns the mode to one ID while
       reads are outstanding, so chunks are matched to the wrong tags.
     - high
     - The core changes mode only with no read outstanding and holds new
       reads until then.
     - run ``test=order`` (register reset and mode write with reads
       outstanding)
     - closed: run ``order`` pulses ``reg_rst_n`` with 14 per-tag reads outstanding and returned out of order; no read is raised until they are back, later reads carry ID 0 and every block arrives in order (commit 84371a8). It fails on a copy whose mode switches at once on the reset

   * - R4
     - A stale index line, installed after a clear or left by the other
       engine's rewrite, places the first stream read wrongly.
     - high
     - The cached first entry is compared with the one the index returns.
       On a mismatch the speculative data is dropped and the stream is read
       again.
     - run ``test=access`` (index rewritten behind the engine)
     - closed: run ``access`` (stale line)

   * - R5
     - Reads bounded by 74 nibbles a block until the end entry is known run
       past a short stream into other devices.
     - medium
     - Stream reads cover only bytes that received entries place, so no read
       passes the stream's end.
     - AXI read checker on every run (reads inside the stream)
     - closed: the read checker holds reads inside the stream in every run

   * - R6
     - A hit whose entries span two index chunks needs both before the
       stream read, and a second command can slip in while ready is still
       high. The figure measured the first index read.
     - medium
     - Three free tags to accept, ready high for one cycle at a time, figure
       taken at the first stream read.
     - bench assertion and figure ``hit_address_cycles``
     - closed: figure taken at the first stream read, ready pulse asserted

Found in testing
----------------

Faults that no review case named, found by the testbench or the project's own
checks, and their state:

* An expand completion could pass its last blocks while ``dma_out`` stalled.
  The DMA port now holds the completion until those blocks have left (all
  runs).
* Three malformed expands taken behind an expand that still waited for its
  stream data filled the command FIFO and hung the engine. A full command FIFO
  now holds back index beats only (run ``queue``).
* The hit bound could not hold while the NoC held back a read address. The
  interface note now counts those cycles apart (run ``latency``).
* ``axi_awlen`` and ``axi_arlen`` were unknown after reset. Both are now reset
  and load only with a request (power-up check).
* The fetch figure missed its goal (27.28 bytes a cycle) because the
  workload's 1,024-block incompressible expand counted the first index round
  trip, in which only index beats flow. The expand is now 4,096 blocks long
  (30.67 bytes a cycle).

Known weaknesses
----------------

These fail no check and stay open:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Weakness
     - Why it stays
     - Where it is followed
   * - In release 1.0, back-to-back short expands run at about 0.07 blocks a
       cycle (case 6).
     - A 1.0 command is taken only when the previous one has issued its
       reads, and 1.0 stays as released. Release 1.1 overlaps expand
       commands and reaches 0.45 blocks a cycle.
     - bench figure ``short_expand_blocks_per_cycle`` in every sign-off run
   * - Mutant survivor 100 (``mark_older`` never set) changes only when
       stream reads are issued.
     - Neither the interface note nor the plan fixes read pacing, so no test
       can catch it. Fetch and expand stay within their goals under it.
     - ``runs/freeze_pass.rst``, Mutants
   * - The SRAM macros have typical views only.
     - The kit ships no slow or fast views of its fakeram macros. Paths
       through them carry a 10% derate, and their timing, power and IR
       figures are estimates.
     - integration notes, SRAM macros

Review of release 1.1
---------------------

The overlapped expand commands of release 1.1 were read against the
requirements and against the interface note, plan, RTL and testbench of
release 1.0, by a reviewer with no part in the change. The cases continue the
numbering of the first review. The interface note carries the fixes that
show at the pins. The runs named below passed on both revisions of release
1.1 in their sign-off runs at commit ace4cda (bench 16 of 16, goals 9 of 9,
``runs/overlap.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 27 18 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 17
     - A 16-block miss is taken, and a 16-block hit four cycles later. The
       hit's reads leave at once, the miss's stream reads only after its index
       returns, so with one read ID the hit's beats come back first. The 1.0
       one-ID path bypasses the reorder buffer and holds two beats, so
       ``axi_rready`` stays low and the engine deadlocks.
     - high
     - Beats that arrive before their command's turn are parked in the
       reorder buffer at ``{tag, beat}`` and released in command order, in
       both ID modes. Beats in turn bypass it, and tags return to a free list
       as their beats leave. A read ID mode change waits until no read is
       outstanding.
     - run ``test=latency``, its case of a miss followed by hits back to
       back in both ID modes (``test=overlap_hits`` alone), checked for data
       and order; run ``test=access``, figure
       ``short_expand_blocks_per_cycle``
     - closed: passed in both 1.1 sign-off runs; short expand 0.4616 (base) and 0.4471 (drop)

   * - 18
     - The workload's 4,096-block expand issues its index reads over about
       4,000 cycles as the length FIFO drains. A 1-block hit taken at cycle
       300 must issue its index read ahead of the long command's to meet the
       8-cycle bound. Its length then lands among the long command's in the
       length FIFO, and the long command's later blocks fail the header check
       (status bit 2).
     - high
     - A command is taken only when every older command has issued its last
       index read. The tags of its first reads (up to three) are reserved at
       acceptance.
     - run ``test=latency``, its case of hits taken behind a 1,024-block
       expand (``test=overlap_long`` alone), checked for data, status and
       hit-to-address; figures of run ``test=workload``
     - closed: passed in both 1.1 sign-off runs; workload figures held (expand 0.987 and 0.978 blocks a cycle), hit to address 7 cycles

   * - 19
     - A 20-block miss is taken, then three commands of count 0. In 1.0 the
       completion entry of a well-formed command is queued with its first
       index beat, about 220 cycles later, and a malformed command's at once.
       With overlap the three malformed completions leave before the miss's.
     - medium
     - Every completion entry is queued at acceptance, in command order.
     - run ``test=queue``, its case of malformed commands between misses
       and hits (``test=overlap_malformed`` alone), checked for completion
       order and status
     - closed: passed in both 1.1 sign-off runs

   * - 20
     - Back-to-back 1-block expands, as in the cache order check, are taken
       every 2 to 4 cycles. Each lookup blocks installs for 3 to 4 cycles and
       every new index beat overwrites the single install buffer, so most
       lines are never installed and the expected hit and miss counts fail.
     - medium
     - Arriving index lines are queued for install and never dropped.
     - run ``test=access`` (cache set and cache order checks, unchanged in
       what they check); run ``test=access``, its case of 128 one-block
       misses queued at once and then all hit (``test=overlap_installs``
       alone)
     - closed: passed in both 1.1 sign-off runs; the cache set and cache order checks unchanged

   * - 21
     - A table entry holding the whole 1.0 command state (about 300 flops)
       in 14 entries adds 10,000 to 12,000 cells. The drop with overlap then
       reaches 91,000 to 93,000 cells against the locked ceiling of 92,000,
       and about 55% utilization in the frozen outline, where the drop already
       overflows 149 global-route edges.
     - medium
     - An entry holds the command's fields and read-issue state (about 150
       flops), and the beat pipeline state stays with the head command. The
       depth (about 12) is fixed from trial synthesis and simulation at 8, 12
       and 16 entries.
     - depth trial (``scripts/depth_trial.sh``) of both revisions with
       overlap at 8, 12 and 16 entries, cells and utilization; placement and
       routing of the drop with overlap in the frozen outline
       (``make final REV=zm_overlap``)
     - closed: depth trial (12 entries: 82,758 and 89,200 cells, 51.4% and 54.5% of the outline); the drop with overlap routed in the frozen outline with no marker and 217 overflowing edges

The same reading corrected the budget. A 16-block command needs about 3.5
reads, because the read after a hit is the first stream read and the 21 bytes
a block already include the index. The tag bound is therefore near 0.67
blocks a cycle rather than 0.52, and the depth of the command table sets the
access run's figure. The target stays as the interface note gives it. Taking a
command's entries from cached lines was dropped from the plan, because a stale
line would then cost data (run ``test=access``, stale line).

Review of release 1.2
---------------------

The plan of the 1.2 GHz grade was read against the requirements, the records
of release 1.1, its RTL and its testbench, by a reviewer with no part in it.
The reviewer ran nothing, so the projected figures in the cases are
arithmetic. The cases continue the numbering above, and the state column gives
the runs of the grade (``runs/fast.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 27 18 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 22
     - The workload's 4,096-block expand at 240 cycles of NoC latency. Stream
       reads may hold only 26 of the 32 tags (6 are kept for index reads), a
       tag lives about 254 cycles from issue to its last beat's release, and
       the first index round trip grows to about 256 cycles inside the
       measured span. Fetch projects to about 27.8 bytes a cycle, 0.87 of the
       bound of 32 against the goal of 0.9. ``STREAM_AHEAD`` (240 blocks) and
       ``INDEX_AHEAD`` (256 lengths) were sized for about 213 cycles and lose
       their margin too, and the long expand's share of its target rests on
       them.
     - high
     - The fetch side is resized for 240 cycles. Stream reads may use the
       index reserve less the index reads in flight, or the reserve shrinks,
       and the look-ahead and the length FIFO grow by at least 27 cycles of
       blocks. ``READ_TAGS`` stays 32. The testbench sets its NoC latency in
       one place.
     - workload and access runs at 240 cycles before any layout, with fetch,
       expand and short-expand figures; the fetch goal in the grade's
       recorded sign-off
     - closed: at 240 cycles the 1.1 RTL gave 27.89 bytes a cycle (0.871), the grade gives 30.30 (0.947) and expand 0.9898 blocks a cycle (1.042) in the simulator (``runs/fast.rst``, Trial 3)

   * - 23
     - The index arithmetic (length FIFO count into ``index_beat``) closes
       the index issue loop. With a register in it the room check is one
       cycle stale, so a command's first two index reads leave at t and t+1
       against the same room. More lengths then arrive than the FIFO holds,
       and in the one-ID mode the index beat waits behind the stream beats
       that would drain the FIFO: deadlock. A plan that also forbade
       pipelining the prefix sum, which is no loop, would block the drop's
       later grade.
     - high
     - Only the running stream offset must turn every block with no register
       in it. The index issue and the stream pick are control loops. A
       register goes into one only if the loop then decides at most every
       other cycle, or checks against the room less the reads issued the
       cycle before. The prefix sum may be pipelined.
     - a run of back-to-back index reads against a nearly full length FIFO
       in the one-ID mode (data, no hang); the workload run's fetch figure;
       an assertion that the length FIFO never overflows
     - closed: run ``test=latency``, its case ``test=length_room`` in both read ID modes, passes; it hangs on a copy of the RTL whose room check ignores the previous cycle's reservation, and the assertion ``lengths_never_overflow`` fires on a copy that over-reserves (``runs/fast.rst``, Testbench)

   * - 24
     - A register on the tag macro's output moves the compare to age 3, while
       the expander control counts hit and miss at age 2 and issues the read
       after a hit at age 4 from the table's cached entry. ``CACHE_HITS`` and
       ``CACHE_MISS`` then miscount, and a hit reads from the previous
       lookup's entry. Registers on both SRAM paths named in the plan make hit
       to address 9 cycles against 8.
     - medium
     - At most one register on the hit path, in one named place, with the
       whole age schedule moved with it. The hit bound stays 8 cycles. Port
       registers and the logic behind them leave reset together.
     - run ``test=latency``, hit-to-address figure (at most 8); run
       ``test=access``, the cache order and cache set checks with exact hit
       and miss counts, and the stale-line check
     - closed: no register added on the hit path; hit to address 7 cycles; the cache order and cache set checks pass with exact counts, and the stale-line check passes with its expand hitting (``runs/fast.rst``, Testbench)

   * - 25
     - Found in the reading of the grade's RTL, present since release 1.0. A
       long expand (800 and 3,072 blocks in the tests) meets an index fault,
       a bad length or an error response on an index beat. The flagged lengths that the
       generator pushes for the rest of the command are not counted as
       pushed, so the stream lead takes them for stream already read, and
       the lead limit holds back the stream reads of the good blocks before
       the fault. The expander waits for their data, the length FIFO never
       drains, and the command never completes. A throwaway stimulus
       delivered 41 of 3,072 blocks in the grade, 76 in release 1.1 and 55 in
       release 1.0.
     - high
     - The generator's lengths count as pushed (``tce_rd_sort``), so the
       lead counts only lengths whose stream bytes are read. Release 1.3
       makes the same fix in ``metal_fix``, as a metal-only ECO on the base
       layers of ``spares``. Releases 1.0 and 1.1, the zero-mask drops among
       them, stay as released and keep the fault, which is listed in their
       notes.
     - run ``test=errors``, its case ``test=index_faults``: expands of 3,072
       and 800 blocks with a bad entry at block 100 or 700, an error response
       on an index beat, and mixed widths, in both read ID modes, under a
       completion bound; in release 1.3 the same case on ``metal_fix`` and
       the sign-off of ``metal_fix``
     - closed in release 1.2: the case passes; before the fix it hung in
       all ten cases (41 to 643 blocks delivered). Closed in release 1.3
       in ``metal_fix``: the case passes there in its sign-off and hangs on
       the ``spares`` RTL. Open in 1.0, 1.1, the drops and ``spares``

The same reading found two smaller points. The length-room case used blocks
of one width, so an overwritten length changed no data and only the
assertion would have caught it; its blocks now have mixed lengths, and a
copy of the RTL that over-reserves then fails on data. A term of the cut
rule that ``whole_fits`` already implies was dropped.

Review of release 1.3
---------------------

The plan of release 1.3 (spare cells in the production revision and a
metal-only fix of case 25) was read against the requirements, the 1.1 RTL,
the fix of the 1.2 grade with its records, and the sign-off command's notes
on [frozen], equivalence and ECOs, by a reviewer with no part in it. The
reviewer ran nothing, so the figures in the cases are arithmetic from the
records. The cases are numbered R9 to R12, and the plan carries their fixes.
The runs named in the states are in ``runs/metal_fix.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 27 18 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R9
     - The grade's fix makes ``push_count`` the input of the 11-bit
       ``pushed_total`` add and puts ``b_go`` on its clear. ``push_count`` is
       chosen by ``b_go``, with about +34 ps at 941 ps in 1.1. An ECO adds
       fan-out, an LVT spare and 10 to 30 um of detour, and may resize
       nothing. If synthesis folded ``pushed`` into the add, there is no net
       to rewire, and an 11-bit adder needs 11 XOR2 from 11 clusters.
     - high
     - The RTL form of the fix is chosen from the routed cone of
       ``pushed_total`` in the ``spares`` layout and proved by the bench case
       and equivalence. The ECO is tried on the ``spares`` database before
       its base layers are released, and the cone's slack is read before
       release.
     - the ECO trial on the ``spares`` database, with the cone's slack;
       ``index_faults`` failing on ``spares`` and passing on ``metal_fix``;
       sign-off's equivalence with the fixed RTL's synthesis
     - closed: the cone read +93.3 ps before release, the fix went in by
       rewiring in five ECO trials (+29.5 ps in the flow), ``index_faults``
       hangs on the ``spares`` RTL and passes on ``metal_fix``, and sign-off
       proved ``metal_fix`` equal to the fixed RTL's synthesis (SIGNOFF PASS)

   * - R10
     - Spares at 1% of about 96,400 routed cells are about 80 clusters, an
       18.6 um pitch over about 27,600 um2 of free core, with the farthest
       point 13 um from a cluster. With one AO22 a cluster, a 4-bit
       multiplexer takes four clusters.
     - medium
     - The grid is sized from reach: a pitch near 14 um, about 140 clusters
       of about 18 cells, and two AO22, two NAND2 and two NOR2 a cluster,
       uniform over the free core.
     - the floorplan check of the spare grid; the spare map's count;
       utilization of the routed ``spares`` layout against 62%
     - closed: 149 clusters of 18 cells, none missing, reach 11.3 um,
       routed utilization 56.7%, ``spares`` SIGNOFF PASS. The reach is over
       the plan's 10 um in the channels beside the macros

   * - R11
     - The router also moves neighbouring nets and the clock trunks, and
       moved trunks change skew. 1.1 holds with only +8.8 ps at FF after
       5,635 delay cells, and with no delay cell in a cluster a hold miss
       could not be mended in metal.
     - high
     - Only the changed nets are routed, every other net is held as special
       wiring, and the result is spliced into the DEF. The stage fails if
       any other net's wiring changed. Hold is judged over the whole block
       at every corner, and each cluster holds two delay cells.
     - ``nets_rerouted`` against the ECO list's nets; the stage's own check
       seen to fail once on a database with one held net rerouted; sign-off
       slack at every corner
     - closed: the check failed on a database with one held net moved,
       ``nets_rerouted`` is 35, the ECO list's nets, and ``metal_fix``
       passed setup and hold at every corner (+40.6 and +9.5 ps)

   * - R12
     - [frozen] ``base_layers`` of ``metal_fix`` compares with whatever
       ``spares`` layout make rebuilds. A rebuild at another thread count or
       tool version can move cells and rename repair nets, so the ECO list
       no longer applies, or the proof is made against a base that differs
       from the released masks.
     - medium
     - The SHA-256 of the released ``spares`` routed DEF and netlist are
       recorded, the ECO stage refuses any other start, and both revisions
       build at one pinned thread count.
     - the ECO stage seen to refuse a start whose digest differs; the
       release run of ``metal_fix`` from a clean checkout, which rebuilds
       ``spares`` and matches its recorded digests
     - closed: the stage refused a digest file with one changed digit, and
       the release runs from an empty build rebuilt ``spares`` with the
       recorded digests, which the ECO stage accepted

Faults found after release 1.3
------------------------------

Four faults were reported against the released RTL after release 1.3, each
with its failing case. The cases continue the numbering of the first review.
Release 1.4 mends them (plan, Mends of release 1.4) in ``fixed``,
``zm_fixed`` and ``fast_fixed``, and releases 1.0 to 1.3 keep them
(integration notes, Known limitations). The runs named in the states are in
``runs/fixes.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 27 18 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 26
     - Back-to-back compress commands with ``axi_awready`` (or
       ``axi_wready``) held low. Four descriptors wait, and in each of the
       next five cycles one more arrives, because the room flag, the
       ``advance`` register, the funnel's beat register and the open burst
       follow the check. The ninth overwrites the oldest: an index line is
       never written, or bursts lose their ``axi_wlast``, and the command
       completes with status 0.
     - high
     - Five free places on each side, the count from the room check. 16
       places for lengths and last-beat bytes, so that full-width blocks
       keep the write bound's 0.78 blocks a cycle, and 8 for addresses.
     - bench case ``write_backpressure`` in the ``funnel`` run, failing on
       the released RTL; ``fp8_mixed_blocks_per_cycle`` in the same run
     - closed in release 1.4: fails on the released RTL of all three trees, passes mended (98 of 98 holds), 0.7882 kept
   * - 27
     - A compress with ``dma_crsp_ready`` held low, or an expand whose last
       blocks wait on ``dma_out``: ``IRQ_STATUS`` and ``irq`` are set when
       the completion enters the DMA port, some 190 cycles before its
       transfer.
     - medium
     - The DMA port takes the events from the transfers at the pins.
     - bench case ``interrupt_timing`` in the ``errors`` run, failing on
       the released RTL
     - closed in release 1.4: fails on the released RTL, passes mended in both ``reg_clk`` phases
   * - 28
     - ``reg_rst_n`` falls from an asynchronous source at a ``reg_clk`` edge
       while ``READ_ID_PER_TAG`` is 1 and an expand issues reads. The
       register flop resolves late, and the core takes it with no flop of
       its own into the request choice, the free count, the reorder
       buffer's tables and clock-gate enables, so one edge can split. A
       read is counted in flight that was never requested, and the expand
       side stops until a core reset.
     - high
     - One capture flop per bit, with no reset and no logic in front, for
       every register output that the core reads and every event into the
       register domain.
     - the crossings check (``make check-crossings``), failing on the
       released netlist
     - closed in release 1.4: the check names the register on the 1.1 netlist and passes on the three mended ones
   * - 29
     - The zero-mask revision keeps case 25: 3,200 mixed blocks in one
       stream, entry 1501 raised so that block 1500 is 200 nibbles long,
       213 cycles of read latency and one read ID; the expand of blocks 0 to
       3,071 stops for good.
     - high
     - The fix of ``metal_fix`` (``pushed_total`` counts the flagged
       lengths), which does not depend on the block format.
     - bench cases ``index_faults`` and ``long_index_fault`` in the
       ``errors`` run of ``zm_fixed``, failing on the 1.1 zero-mask RTL
     - closed in ``zm_fixed``: both cases stop on the 1.1 zero-mask RTL and pass mended

Review of release 1.4
---------------------

The plan's section on the mends of release 1.4 was read against the
requirements and the interface note by a reviewer with no part in it, who
ran nothing. The cases are numbered R13 to R20. The reviewer found no fault
in the count of five descriptors, the staging FIFO's room, the split of
lengths and addresses, the capture latencies against the hit bound and the
counters' read rule, or the case 25 fix in the zero-mask revision.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 27 18 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R13
     - A completion transfers at e0, and ``rst_n`` falls between e1 and e2.
       The stretch flops take the reset at e2, so the capture flops see 0
       and neither bit is set, although the DMA took the completion. A reset
       inside e2's setup window can reset one stretch flop and not the
       other, giving an error bit without its done bit.
     - medium
     - The event and stretch flops have no reset, and the error event is
       the done flop and the status registered at the same edge, so only
       one flop a side sees the valid register.
     - reading; every bench run and the power-up check pass with the
       change
     - closed in RTL before the layouts; no bench case resets the core in
       the cycles after a transfer
   * - R14
     - The split of case 28 needs a flop that resolves late, which no
       zero-delay simulation shows, so a bench case cannot fail on the
       released RTL.
     - medium
     - The crossings check is the case of that fault.
     - ``make check-crossings``
     - closed: it fails on the released netlist and passes on the mended
       ones
   * - R15
     - A completion transferred in the last core cycles of a register reset
       is captured by a flop with no reset and sets its bit at the release,
       where the interface note said that completions seen in reset set
       none.
     - low
     - The interface note (Release 1.4) states the window: five core cycles
       before the release reaches the logic.
     - reading
     - closed in the interface note; no bench case
   * - R16
     - A core reset inside a counter's setup window clears some bits and not
       others, so a read can return a value the counter never held, and an
       ``AXI_ATTR`` mix lasts two core cycles.
     - low
     - The interface note (Registers) states both mixes.
     - reading
     - closed in the interface note
   * - R17
     - A netlist with capture flops on the flop loads but the twelve clock
       gates left on the register would pass a rule that counts only flops.
     - low
     - None needed: the check counts clock-gate enables and macro pins as
       elements, and passes only a single flop data pin.
     - ``make check-crossings`` on the released netlist lists the clock-gate
       enables
     - closed, no change
   * - R18
     - If a burst were pushed at the edge at which the head advances, the
       next length read a cycle early would be stale.
     - low
     - None in RTL: a burst's beats are released at its push and read from
       the macros in the cycle after, so its first beat comes at least two
       cycles after its descriptor. The plan now says so.
     - bench case ``write_backpressure`` (every beat's ``axi_wlast`` and
       strobes)
     - closed, no change
   * - R19
     - ``irq`` as a synchronously reset register stays high up to a
       ``reg_clk`` cycle after ``reg_rst_n`` falls.
     - low
     - None in RTL: ``irq`` is an asynchronous-reset port register. The
       plan now lists it with the port registers.
     - ``resets`` run
     - closed, no change
   * - R20
     - The plan's spare grid ran the stage for ``spares`` only, while the
       release 1.4 table gives ``fixed`` the grid.
     - low
     - The plan names both revisions.
     - ``make check-final-layout REV=fixed`` (spare grid)
     - closed
