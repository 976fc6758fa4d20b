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

LAYOUTS

Sign-off
--------

SIGNOFF

Open
----

OPEN
