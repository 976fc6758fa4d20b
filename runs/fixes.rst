Mends of release 1.4
====================

Four faults were reported against the released RTL after release 1.3
(design review cases 26 to 29). Release 1.4 mends them as the patch set
``eco/fixes/`` in three revisions laid out anew: ``fixed`` (the 1.1 base with
the case 25 fix of ``metal_fix`` and the spare grid), ``zm_fixed`` (the 1.1
zero-mask revision) and ``fast_fixed`` (the 1.2 GHz grade). The plan is in
``doc/plan.rst``, Mends of release 1.4. Simulator runs below are ``make sim``
at seed 1 unless a line says otherwise.

Write descriptor queue (case 26)
--------------------------------

The AXI4 write master (``tce_wr_axi``) registered its room flag while both
channels' counts were at most four of eight descriptors. The flag, the
compressor's ``advance`` register, the funnel's beat register and the
staging unit's open burst let one more descriptor in at each of the cycles t
to t+4 after the sampled cycle t, so a ninth overwrote the oldest waiting
one. The count of five comes from reading that chain; a scratch bench with
the margin set to five then filled the address side to exactly 8 of 8 and
the data side to exactly 16 of 16, never more.

The mend (``01-write_queue.patch``) asks for five free places on each side.
A trial with eight places and that margin held full-width compression to
0.7014 blocks a cycle, so lengths and last-beat bytes get 16 places and
addresses keep 8. The data channel reads the head's and the next length a
cycle early: without it the 16-way select put ``axi_wstrb`` at the top of
the grade's worst paths in a synthesis estimate (-143 ps before repair), and
with it no ``axi_wstrb`` endpoint is among the worst 40. The staging FIFO's
own room lets at most 127 of its 128 beats in and stays as it is.

============================================== ============ ============
Figure (``make sim RUN=+test=...``)            before       after
============================================== ============ ============
``fp8_mixed_blocks_per_cycle`` (``funnel``)    0.7882       0.7882, all
                                                            three
``compress_blocks_per_cycle`` (``workload``)   0.9990       0.9993
============================================== ============ ============

The bench case ``write_backpressure`` (``funnel`` run) holds ``axi_awready``
for 150 cycles from each of 49 start cycles over the ends of two pairs of
compresses (32 blocks of 33 bytes, then one block), and ``axi_wready`` the
same way over pairs of 24 and 1 blocks, then runs random stalls. The report's
own random stalls (10 to 120 cycles) had never overflowed the queue in any
bench run. On each revision's tree with the bench patch alone (``make sim
REV=... B=build/pre_REV FIXES_PATCHES=eco/fixes/09-tb.patch``) it fails:

::

    BENCH FAIL cycle 13158: stream byte 0x1b180600 of compress 15: 0x00, expected 0x83
    BENCH FAIL cycle 13176: compress 14 completed without index line 0
    BENCH FAIL cycle 13233: compress 14: index entry 0 at 0x1b1804a0 holds 1104885765, expected 0

(``fixed``; ``zm_fixed`` and ``fast_fixed`` fail the same way at cycles
13417 and 12848). With every patch of ``eco/fixes/`` it passes on all three,
98 of 98 holds.

Interrupt events (case 27)
--------------------------

The done and error events were taken where a completion entered the DMA
port. The mend (``02-irq_events.patch``) takes them from the transfers at
the DMA pins. After the design review of the mend (Review of release 1.4,
R13), the event flops and their stretch lost their reset, so that a core
reset right after a transfer keeps the bits, and the error event is the done
flop and the registered status, so that a done and an error cannot split.

In a scratch bench, a compress with ``dma_crsp_ready`` held low had its
completion offered at cycle 59, bit 0 and ``irq`` set at 61 and the transfer
at 260 before the mend, and the transfer at 260 and the bit at 265 after it.
The bench case ``interrupt_timing`` (``errors`` run) checks the rule of the
interface note (Release 1.4) over 16 completions in both ``reg_clk`` phases,
compress and expand, with and without an error. Before the mend:

::

    BENCH FAIL cycle 87767: compress, 200-cycle hold: irq high after cycle 87529, 201 cycles before the completion's transfer at cycle 87730
    BENCH FAIL cycle 87767: compress, 200-cycle hold: IRQ_STATUS read 0001 in data registered at cycle 87535, 195 cycles before the completion's transfer at cycle 87730

After it, ``irq`` rises at the second ``reg_clk`` edge after a transfer on a
``reg_clk`` edge and exactly at the third after one between edges, so the
rule holds with no cycle to spare. A scratch copy with one more register on
the event path failed the late side of the check.

Crossings at a reset (case 28)
------------------------------

No simulation shows this fault: at zero delay every load sees the same value
of ``READ_ID_PER_TAG`` at the next edge. The crossings check
(``scripts/check_crossings.py``) stands in. On the synthesized netlist of the
1.1 base (``spares``, equal to ``overlap``'s):

::

    rst_n: synchronized by u_core_sync.rst_out_n, u_core_sync.stage1 on clk, changes 17549 elements
      u_regs.events_stretched[0] (clk) reaches 2 reg_clk elements: u_regs.irq; u_regs.irq_status[0]
      (bits 1 to 3 the same)
    reg_rst_n: synchronized by u_regs_sync.rst_out_n, u_regs_sync.stage1 on reg_clk, changes 110 elements
      u_regs.cache_clear_request (reg_clk) reaches 2 clk elements: u_regs.cache_clear; u_regs.clear_sampled
      u_regs.id_per_tag_req (reg_clk) reaches 845 clk elements: u_fetch.u_exp_ctrl.covered_total[10:0]; ...
    6 offending elements, 8.6 s

The 845 elements include ``request_valid``, ``free_count``, the reorder
buffer's tag tables and twelve clock-gate enables, as the fault report says.
The check also failed on a small hand-made netlist with a capture through an
OR gate, two capture flops and a fan-out through an AND gate. The mend
(``03-register_capture.patch``) gives the 16 register bits that the core
reads one core capture flop each and the four events one register capture
flop each. On the mended netlists of all three revisions the check passes
(``make check-crossings``):

::

    rst_n: ... 4 crossings straight into one flop, 131 through logic into one flop
    reg_rst_n: ... 16 crossings straight into one flop, 0 through logic into one flop
    0 offending elements

The 131 are the counters and ``STATUS`` through the read mux, each bit into
its own read-data flop. A first form of the rule, which also failed any
logic in front of the one flop, flagged them; one flop cannot split, so the
rule counts the flops reached. A counter read as a core reset lands can
still return a mix of old and cleared bits, and the interface note says so.

Case 25 in the zero-mask revision (case 29)
-------------------------------------------

``zm_fixed`` takes ``eco/metal_fix/01-rd_sort.patch`` unchanged. The bench
case ``long_index_fault`` (``errors`` run) compresses 3,200 mixed-width
blocks, raises entry 1501 so that block 1500 is 200 nibbles long, and
expands blocks 0 to 3,071 at 213 cycles with one read ID, in the base format
and in the zero-mask format. With the fix reverted (``METAL_FIX_PATCHES=
eco/metal_fix/02-tb.patch``) the ``errors`` run of ``zm_fixed`` stops:

::

    BENCH FAIL cycle 55519: no progress: ... 1 in flight, 0 reads outstanding, ...

With it the zero-mask expand completes in 3,586 cycles with status bit 2 and
zeros from block 1500.

Review of the mends
-------------------

A reviewer with no part in the mends read the plan's section against the
requirements and the interface note (design review, Review of release 1.4).
R13 (a core reset right after a transfer lost or split the bits) changed the
RTL before the layouts below. The others changed the plan and the interface
note, or were found already covered.

Layouts
-------

Each revision was laid out with ``make final`` at 5 threads on the 1.0
floorplan, three side by side. A first set, before the R13 change, routed
``fixed`` at +31.3 / +9.4 ps, ``zm_fixed`` at +21.9 ps with a hold miss of
-3.9 ps that the ECO stage mended (+10.4 ps), and ``fast_fixed`` at +21.3 /
+7.0 ps. The set below is after it. The flow's figures (slow-corner setup,
fast-corner hold, after the ECO stage):

============ ========== ========= ========== ====== ========== ============
Revision     setup      hold      overflow   DRC    cells      utilization
============ ========== ========= ========== ====== ========== ============
fixed        +27.4 ps   +9.6 ps   193        0      100,605    56.8%
zm_fixed     +23.6 ps   +10.2 ps  235        0      103,973    59.1%
fast_fixed   +10.7 ps   +7.3 ps   270        0      102,217    59.7%
============ ========== ========= ========== ====== ========== ============

The first layout of the new RTL for ``fixed`` failed the floorplan check:

::

    FAIL spare spare_x01y11_nor2a lies over 4 um from its cluster point
    FAIL spare spare_x06y07_nor2a lies over 4 um from its cluster point

The legalizer of detailed placement had moved each NOR2 about 2.4 um left
among dense logic (4.3 um from its point). The spare stage now puts the
cells of ``fixed`` on legal sites, six rows of three abutting cells clear of
the tap cells, and fixes all but the flop (``SPARE_FIXED``). Its first try
overlapped 55 tap cells and stopped detailed placement (DPL-0033), so the
slots now step along the row past fixed cells. The relaid ``fixed`` passes
the check with a reach of 10.6 um. ``spares`` keeps its arrangement, and its
rebuild at bbde9d2 gave the DEF and netlist digests recorded at its release
(``681c94c9...``, ``d63f54a4...``).

In the first set the timing model check failed on ``fast_fixed`` (model
379.9 ps, flat 370.1 ps for ``axi_wready`` input setup at the slow corner,
against the 5 ps bound), on a path through full-adder cells into the staging
unit's ``queue_count``. The second layout passed (largest difference
+1.7 ps). The cause was not found.

Sign-off
--------

``make signoff REVS=REV SIGNOFF_CORES=12`` of each, one at a time, ran the
project checks (power-up, scan shift, floorplan, equivalence of the routed
netlist, timing models, abstract, crossings) and a recorded whole sign-off:

::

    SIGNOFF PASS tce_zm_fixed: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tce_fast_fixed: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tce_fixed: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``zm_fixed``: setup +28.2 ps, hold +10.1 ps, 72.5 mW, 89,425 cells after
synthesis, full-width compress 0.7882, fetch 0.958 of the bound, expand 1.030
of the target, short expands 0.447. ``fast_fixed``: setup +18.7 ps, hold
+4.9 ps at 833 ps, 81.2 mW, 86,537 cells, 0.7871, 0.947, 1.044, 0.411.
``fixed``: setup +34.6 ps, hold +9.5 ps, 71.9 mW, 83,254 cells, 0.7871, 0.958,
1.039, 0.4616 (``spares``: +45.6 ps, +9.5 ps, 72.24 mW, 82,758 cells). The
crossings check passed on all three, and the timing models were within
2.0 ps of the flat block.

Open
----

* No bench case resets the core in the cycles after a transfer (R13) or
  releases a register reset just after one (R15).
* The interrupt bound holds with no cycle to spare for a transfer between
  ``reg_clk`` edges.
* The first ``fast_fixed`` layout's timing model was 9.8 ps optimistic on one
  port, for a reason not found; the signed-off layout's is within 1.7 ps.
* No release run from a clean checkout and no hand-off of release 1.4 were
  made.
