Overlapped expand commands, release 1.1
========================================

Release 1.1 lets expand commands overlap (plan, Overlapped expand commands).
It is the patch set ``eco/overlap/``, applied by make to a copy of the 1.0
sources: ``REV=overlap`` is the base with it, ``REV=zm_overlap`` the base with
the zero-mask patches and then it. Both were placed and routed from the 1.0
floorplan scripts and settings, so the outline, keep-out, macro placement,
pins, power grid and constraints are those of 1.0, which the layout check
against the base and sign-off's ``[frozen]`` confirm.

Depth trial
-----------

Before the layout, both revisions were synthesized with the command table at
8, 12 and 16 entries, swapped to scan flops in the frozen outline, and run in
the access run of the testbench (``scripts/depth_trial.sh REV DEPTH 4`` at
commit 56098d2, RTL patch of 7707611, 4 threads). Cells are the standard cells
after synthesis, as sign-off's size check counts them. Utilization is the
project's measure: the scan netlist's standard-cell area over the free area of
the frozen core (27,614 um2, core less macros and keep-out), the measure that
sized the 1.0 outline at 48% for the 1.0 drop.

===== ======== =========== ============= ======== =========== =============
Depth Base     Base        Base short    Drop     Drop        Drop short
      cells    utilization expand        cells    utilization expand
===== ======== =========== ============= ======== =========== =============
1.0   74,384   44.5%       0.0716        80,698   48.0%       0.0714
8     79,675   49.2%       0.3192        86,583   52.7%       0.3123
12    82,758   51.4%       0.4542        89,200   54.5%       0.4440
16    85,424   53.2%       0.5659        92,230   56.7%       0.5136
===== ======== =========== ============= ======== =========== =============

Short expand is ``short_expand_blocks_per_cycle`` of the access run in the
simulator, four-state (the 1.0 row is the same run on the 1.0 sources). The
figure follows the depth, as the plan's budget expects: a missing 16-block
command lives about two round trips, so D entries give about D x 16 / 440
blocks a cycle. Eight entries miss the goal of 0.4, and at 16 the drop
exceeds the ceiling of 92,000 cells. At 16 the synthesis estimate of the
base also misses the clock by 117 ps (the stream pick over 16 entries), where
8 and 12 meet it with 1 to 3 ps to spare. The depth is therefore 12, the value
in ``tce_pkg`` (``CMD_TABLE_DEPTH``). The synthesis summaries are in
``tools/excerpts/overlap_trial_equiv_ace4cda.txt``.

At 12 entries the drop is 8,500 cells over 1.0, not the 6,000 the plan
estimated. A table entry has 185 flops rather than about 150, because the
first entry (32 bits), the last placed beat and the next stream beat (26 bits
each) are kept for every command, and the 12-to-1 read multiplexers of the
table cost about 3,000 cells. The reorder side adds the index order, the one-ID
arrival order, the stream lists and a second install place (283 flops),
without which the workload's fetch fell to 27.7 to 28.8 bytes a cycle, at or
under the goal of 0.9 of the bound.

The drop's scan netlist fills 54.5% of the frozen outline where the 1.0 drop's
filled 48%. The layout check's utilization ceiling for the 1.1 revisions is
therefore 62%, the same 15% allowance over the scan netlist that set 1.0's 55%
(``Makefile``, check-final-layout).

Layout
------

A first layout of the drop with an earlier RTL patch (b6344bb, 90,544 cells,
placed at 56.6%) was routed to judge the outline before the last size cut. It
routed with no router marker, 233 overflowing global-route edges and setup
+28.7 ps at the slow corner, so the outline holds the drop with overlap.

``make final`` of both revisions at commit ace4cda, side by side at 5 threads,
took about 12 minutes each. A second build of the drop in another checkout
gave the same synthesized and routed netlists (SHA-256).

============================= ============ ============ ============ ============
Figure (flow timing)          Base 1.0     Base 1.1     Drop 1.0     Drop 1.1
============================= ============ ============ ============ ============
routed setup WNS, slow        +28.2 ps     +22.9 ps     +25.4 ps     +34.0 ps
routed hold WNS, fast         +6.3 ps      +8.7 ps      +8.6 ps      +6.9 ps
TNS, both corners             0            0            0            0
router markers                0            0            0            0
global-route overflow (edges) 140          175          149          217
cells, routed                 see 1.0      96,397       see 1.0      103,639
standard-cell area, routed    13,291 um2   15,347 um2   14,282 um2   16,237 um2
utilization, routed           48.1%        55.6%        51.7%        58.8%
============================= ============ ============ ============ ============

The 1.0 columns are the release 1.0 build (``runs/release.rst``). Overflow is
the count of gcell edges over their derated capacity after repair; none is
over the real track count in any of the four.

Layout and congestion of the drop with overlap
----------------------------------------------

.. image:: ../doc/images/tce_zm_overlap_routed.png
   :width: 420
   :alt: routed zero-mask revision with overlapped expand commands

.. image:: ../doc/images/tce_zm_overlap_congestion.png
   :width: 420
   :alt: routing congestion heat map of a re-route of the zero-mask revision with overlap

The drop with overlap is the fullest layout, so its pictures are kept: the
routed layout (``make final``, ``flow/layout_picture.tcl``) and the heat map
of a global re-route of its ``8_grt.def`` (``make congestion-picture
REV=zm_overlap`` at 2 threads). The re-route overflowed nowhere, with 27.4%
of the capacity used (M2 52.0%, M6 17.6%), where the 1.0 drop's re-route used
23.7%. The flow's report after repair lists 192 overflowing gcell edges, 191
of them horizontal:

* 155 lie at the staging pair: 99 along the east edge of ``u_wr_stage1`` and
  in the strip beside it (x 195 um and more, y under 50 um) and 56 along the
  west edge of ``u_wr_stage0`` (x 130 to 152 um). The 1.0 drop had 117 there.
* 34 lie at the north end of the header-line pair (x under 60 um, y over
  150 um), where the 1.0 drop had one.
* 3 lie elsewhere.

The nets named on these edges are mostly the compressor's (775 of the 1,222
names) and nets of the top (417). Nets of ``u_fetch``, where the command
table and the reorder side sit, are named 12 times. None of the edges was over the real track count, and detailed
routing left no marker.

Testbench
---------

The bench patch (``eco/overlap/03-tb.patch``) attributes every read to one
command in flight and checks it against that command's rules, and adds two
checks of its own: a command's first read never leaves while an older command
in flight still has index beats unread, and a command with no fault reads
every index and stream beat of its blocks with reads of its own. Sign-off's
bench takes at most twelve runs and 1.0 lists twelve, so each new case follows
the 1.0 test of the run on its subject (``tb/tce_tb_overlap.svh``), and also
runs alone as ``+test=overlap_NAME``:

=========== ===================== ===========================================================
Run         Case (alone)          What it does
=========== ===================== ===========================================================
latency     ``overlap_hits``      a 16-block miss followed at once by five hits, one sharing a
                                  stream beat with it, in both read ID modes (design review
                                  case 17)
latency     ``overlap_long``      three short hits behind a 1,024-block expand, in both modes:
                                  data, status and the 8-cycle bound (case 18)
queue       ``overlap_malformed`` five malformed expands between misses and hits: completion
                                  order and status (case 19)
access      ``overlap_installs``  128 one-block misses queued at once on two lines of every
                                  set, then the same 128, which must all hit (case 20)
errors      ``overlap_errors``    seven expands in flight, one with SLVERR on a stream beat,
                                  one with DECERR on an index line, one with a short length:
                                  every other status stays 0
resets      ``overlap_resets``    a core reset with the engine full, then a register reset in
                                  the per-tag mode, each followed by a command in the first
                                  cycle that ``dma_xcmd_ready`` allows
=========== ===================== ===========================================================

Two 1.0 cases relied on serialized commands and now wait between commands:
the workload's contiguous short expands and the late-error cases of the
errors run, which steer read tags and assume that a command's first index
read follows the previous command's stream reads. Each new check was seen to
fail once on a mutated copy of the RTL or of the bench's bookkeeping (listed in
the patch's commit messages).

Known weaknesses of the bench, found by reasoning and by the random runs:

* A read that is both an older command's stream read and a younger
  command's read after a hit cannot always be told apart at the pins. Such a
  hit is counted as uncertain, and ``CACHE_HITS`` must then lie within the
  uncertain range instead of matching exactly. In every run so far it matched
  exactly, and with the 1.0 RTL no such read occurs.
* Cycles in which a pending read ID mode change holds new reads are left out
  of the 8-cycle hit bound, as the interface note now states (Header cache).
  Random seed 9 meets one: a hit taken four cycles before a mode write loses
  its read after the hit, and its stream is read from the index instead.
* That no read is issued for a command after an error is not checked, since
  the pins give no bound on when the engine sees the error (as in 1.0).

The reference model covers the stream format and one command's blocks,
status and malformed checks. It has no acceptance, order or completion logic,
so release 1.1 changes nothing in it (its 68 tests pass unchanged).
