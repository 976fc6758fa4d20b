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
took about 17 minutes each. A second build of the drop in another checkout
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

Sign-off
--------

``make signoff REVS=overlap`` and ``REVS=zm_overlap`` ran at commit ace4cda on
the layouts above, each ``make checks`` and then a whole recorded sign-off at
6 cores. They were started side by side. The drop's first run was stopped by
the machine's out-of-memory killer about a quarter of an hour in, when a third sign-off
process (an early coverage and mutants run) shared the memory, and gave no
result. It was started again once the base's run had passed its heaviest
checks, with nothing else of that size beside it.

The project checks passed on both revisions: power-up in four states, scan
shift through all 16 chains of the placed and the routed netlist, the routed
layout against the floorplan rules and the base's macros, keep-out and pins,
the routed netlist proved equal to the RTL (``Verdict: EQUIVALENT (exit 0)``,
``tools/excerpts/overlap_trial_equiv_ace4cda.txt``), the timing models within
3.3 ps (base) and 1.3 ps (drop) of the flat block, and the abstract against the layout.

The base with overlap gave SIGNOFF PASS: 29 passed with [frozen] against the
1.0 base, and its 26 figures were recorded in ``runs/signoff.csv``. The whole
``make signoff`` took about 103 minutes, 93 of them in sign-off.

The drop with overlap gave SIGNOFF FAIL: 25 passed, and clocks, sdc,
constrained and exceptions failed because the run behind them, sign-off's
timing audit at the slow corner, had not finished after 60 minutes (``run
openroad had not finished after 60 minutes (patience = 3 triples every
time-out)``). The same audit took 60 minutes on the base with overlap and 53
minutes on the 1.0 base, and this one shared the machine with the base's
release run. Every other check passed, the goals included (short expand
0.4471). Its figures were not kept as a record, since the run failed. The
configurations now set ``patience = 6``, and the four checks were run again
alone on the same layout (``signoff run signoff/tce_zm_overlap.toml --only
clocks,sdc,constrained,exceptions``, at commit 756463f): the run was still in the audit at the end of this
session and gave no result. The audit alone takes about an hour when other
runs share the machine.

A later recorded ``make signoff REVS=zm_overlap``, at 21ede77 with the bench
cases of the Mutants section, was stopped by the out-of-memory killer right
after its design check, because a release run and a flow build shared the
machine, and gave no result. It was run again at 21ede77 on a fresh
checkout's rebuilt layouts, alone on the machine at 8 cores: ``make checks``
passed (power-up, scan shift through 16 chains of the placed and the routed
netlist, layout against the floorplan rules at 58.8% and the base's macros,
keep-out and pins, equivalence, timing models within 1.3 ps, abstract), and
sign-off gave SIGNOFF PASS, 29 passed with [frozen] against the 1.0 base,
and recorded its 26 figures in ``runs/signoff.csv`` (commit c79bfc9). The
timing audit took 35 minutes and the whole ``make signoff`` 37. Its figures
equal those of the failed run at ace4cda, apart from the checks that run
gave no figure for (clock skew 24.9 ps, port skew 12.9 ps) and the control
mutants (below).

Figures of 1.0 against 1.1, from sign-off's reports (``report.json``) of the
release 1.0 runs and of these runs. Slacks are the worst over all modes and
corners. Utilization and overflow come from the flow (Layout).

============================== ================ ================ ================ ================
Figure                         Base 1.0         Base 1.1         Drop 1.0         Drop 1.1
============================== ================ ================ ================ ================
short expand, blocks a cycle   0.0695           0.4616           0.0714           0.4471
expand, blocks a cycle         0.9624           0.9872           0.9631           0.9783
expand, share of target        1.013            1.039            1.014            1.030
fetch, bytes a cycle           30.67            30.66            30.67            30.66
fetch, share of bound          0.959            0.958            0.959            0.958
per-tag fetch, bytes a cycle   11.61            12.75            11.00            11.90
hit to address, cycles         7                7                7                7
cells after synthesis          74,384           82,758           80,698           89,200
registers                      17,615           20,760           18,382           21,561
standard-cell area, um2        13,292           15,348           14,283           16,238
setup slack, worst             +35.9 ps         +34.4 ps         +34.0 ps         +45.1 ps
hold slack, worst              +6.6 ps          +8.8 ps          +8.9 ps          +4.9 ps
power, workload (TT)           70.6 mW          71.6 mW          71.6 mW          72.7 mW
IR drop VDD / VSS              0.71 / 0.68%     0.92 / 0.89%     0.70 / 0.68%     0.92 / 0.88%
clock skew                     20.5 ps          28.4 ps          22.9 ps          24.9 ps
lines / branches covered       99.74 / 99.57%   99.65 / 99.38%   99.87 / 99.72%   99.66 / 99.39%
mutants, all / control         100 / 95%        90 / 80%         100 / 95%        97 / 85%
utilization, routed            48.1%            55.6%            51.7%            58.8%
global-route overflow, edges   140              175              149              217
============================== ================ ================ ================ ================

The short-expand figure rose six-fold and every 1.0 goal held. The workload's
expand figure rose from 0.962 to 0.987 blocks a cycle in the base and fetch
kept its share of the bound. The 1.1 drop's figures come from its recorded
run at 21ede77, whose mutant check ran with the three bench cases of the
Mutants section. Power rose by about 1 mW and static IR drop by
0.2 points, both from the larger logic. Both stay far inside their limits.

Worst paths
-----------

``make worst-paths`` found the worst path of each kind again in each run's
routed netlist, effective SDC and SPEF, one mode and corner a session, as
``runs/worst_paths.rst`` describes for 1.0 (the router's timer at 2 threads).
*Sign-off* is the slack of the same endpoint in the run's ``sta.tsv``, *script*
the slack of the path the script found, in ps. Where the two differ by more
than a few ps the endpoint's worst path in sign-off starts elsewhere (from
SRAM), or the capture edge of an output port is taken early, as in 1.0.

Base with overlap
~~~~~~~~~~~~~~~~~

===================== ================================================== ========= ========
Kind                  End                                                Sign-off  Script
===================== ================================================== ========= ========
reg to reg, SS        ``u_fetch.u_exp_ctrl.pick_placed/D``               +34.6     +30.7
input to reg, SS      ``u_compress.u_stage.queue_count[1]/D``            +45.0     +44.9
reg to output, SS     ``axi_wvalid``                                     +120.5    +92.2
from SRAM, SS         ``u_fetch.u_hdr_cache.install_way[1]/D``           +88.6     +214.0
into SRAM, SS         ``u_fetch.u_hdr_cache.u_hdr_tag0.u_macro/ce_in``   +122.8    +122.5
clock-gate enable, SS ``u_fetch.u_rob.g_tag[26].u_link_gate.u_icg/ENA``  +60.5     +59.9
hold, FF              ``u_fetch.u_exp_ctrl.g_entry[1].fields[48]/SI``    +8.8      +8.8
hold reg to reg, FF   ``u_fetch.u_exp_ctrl.g_entry[1].fields[48]/SI``    +8.8      +8.8
shift setup, SS       ``u_compress.u_stage.queue_count[1]/D``            +4574.0   +4573.9
===================== ================================================== ========= ========

Drop with overlap
~~~~~~~~~~~~~~~~~

===================== ================================================== ========= ========
Kind                  End                                                Sign-off  Script
===================== ================================================== ========= ========
reg to reg, SS        ``u_expand.stage2_offset[7][7]/D``                 +45.1     +45.1
input to reg, SS      ``u_compress.u_axi.axi_wvalid/D``                  +85.8     +85.8
reg to output, SS     ``axi_arprot[1]``                                  +107.0    +82.3
from SRAM, SS         ``u_fetch.u_hdr_cache.hit_vector[1]/D``            +146.2    +202.8
into SRAM, SS         ``u_fetch.u_rob.u_rob1.u_macro/ce_in``             +143.3    +143.2
clock-gate enable, SS ``u_fetch.u_rob.g_tag[11].u_tag_gate.u_icg/ENA``   +94.2     +93.8
hold, FF              ``u_fetch.u_rd_sort.index_line[19]/SI``            +7.3      +7.2
hold reg to reg, FF   ``u_dma_port.xcmd_pin_data[1]/SI``                 +9.4      +9.4
shift setup, SS       ``u_dma_port.xrsp_held/D``                         +4559.6   +4559.6
===================== ================================================== ========= ========

The base's worst setup path is new logic: from ``stream_done`` of a table
entry to ``pick_placed``, the register of the stream pick that the plan
describes (``u_fetch.u_exp_ctrl``). The drop's worst setup path is the 1.0
expander's. In the drop the worst hold slack over all corners is +4.9 ps at
the typical corner (``hold_slack_func_TT``), which the script did not look at.

Mutants
-------

Sign-off's mutant check passed on both revisions: 27 of 30 and 16 of 20
control mutants caught in the base with overlap (90 and 80%), 29 of 30 and 16
of 20 in the drop with overlap (97 and 80%), against 85 and 70%. Seven mutants
survived in the base and five in the drop. Each was put into a copy of the
1.1 sources and run through the twelve runs in the simulator:

===== ================================================ ===========================================
#     Mutant                                           Outcome
===== ================================================ ===========================================
5, 6  ``index_stop`` of the table never reset          not observable: an entry's flag is cleared
                                                       when a command is taken, before any read
7     stream list head compared with the wrong slot    observable: a younger command in table
      (``tce_rob``)                                    place 0 loses a tag when a head tag is
                                                       freed in the same cycle
27    ``room`` of the compressor stuck at 1            observable: a long write stall overruns the
      (1.0 logic)                                      burst queue
96    constant bit in the stream-lead marks            not observable: the marks are written again
                                                       before they are read
99    a term of the expander's clock-gate enable       not observable: 1.0's survivor 97, another
      (1.0 logic)                                      term keeps the gate open
103   reset term of a table entry's clock-gate         not observable: the field is written before
      enable                                           it is read after a command is taken
109   ``pick_valid`` stuck at 1 in the stream pick     observable: a stream read is issued on a
                                                       placement checked against the entry's old
                                                       position, against the read rule
===== ================================================ ===========================================

The first number is the base's and the second the drop's where both kept the
same mutant. Three bench cases now kill the observable three (commit ebc4112,
in the patch set after the sign-off runs): ``funnel`` holds the write
channel for 1,500 cycles during a long compress (27), ``latency`` runs
one-block expands whose first entry ends a 256-byte index range (109), and
``queue`` runs 240 expands of fixed-length blocks at a fixed latency after a
core reset, which frees a head tag in the cycle of a younger command's second
stream read in table place 0 (7). Each case was seen to fail with its mutant,
in the simulator and, for 7 and 109, in Verilator as the sign-off bench runs
it. With the unmutated sources the twelve runs pass, and sign-off's design
and bench checks pass on the base with overlap with the same figures as the
record. Sign-off's mutant check ran with these cases in the drop's recorded
run at 21ede77: 29 of 30 and 17 of 20 control mutants caught (97 and 85%),
with survivors 6, 96, 99 and 103 left, the four reasoned unobservable above.
Mutant 109, a survivor of the drop's earlier run, is caught there by
``latency``. The base with overlap's recorded run predates the
cases; its release run is the first sign-off mutant check of it with them
(Release 1.1).
Mutant 7 survived in sign-off and was caught in the simulator by chance: the
two draw different random data, so the cycle it needs came in only one of
them. Mutant 109 also fails four-state runs, where an unused entry's position
is unknown, but sign-off's two-state bench did not see it.

Release 1.1
-----------

A clean clone of ace4cda, with ``build/`` on an empty folder, ran ``make
final`` for the 1.0 base and both 1.1 revisions at 5 threads, the 1.1 pair
side by side. The synthesized netlists, routed layouts, netlists and slow
timing models came out equal by SHA-256 to those of the recorded runs, and
the 1.0 base's routed netlist equal to release 1.0's. The checkout then moved
to 22f1d90, which adds only the base with overlap's record, and ``make release
REVS=overlap`` ran there: the project checks passed again (power-up,
scan shift, layout against the base, equivalence, timing models, abstract),
and sign-off's release run had passed every check it had finished when the
session ended (lock, design, size, structure, placement, frozen, lvs, equiv,
crossings, bench, coverage, grid, rtl, power, macros, electrical, parasitics,
slack, corners, ir, routing and gatesim), with DRC, mutants and the timing
audit still running. It gave no verdict. A second try from a clean clone of
21ede77 passed the project checks and sign-off's lock, size, structure,
placement, design and grid checks and was cut off when the machine stopped.

Release 1.1 at commit c79bfc9
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two clean clones of 21ede77, each with ``build/`` on an empty folder, ran
``make final`` for the 1.0 base and one 1.1 revision at 5 threads, side by
side with the checkout of the drop's recorded run (about 15 minutes for each
pair). The 1.0 base's routed netlist came out equal by SHA-256 to release
1.0's in all three, and the drop with overlap's equal in the two that built
it. The flow's own timing and overflow equal those of the layouts signed off
at ace4cda (base with overlap setup +22.9 ps at slow and hold +8.7 ps at fast,
175 overflowing edges; drop with overlap +34.0 and +6.9 ps, 217 edges; no
router marker). The clones then moved to c79bfc9, which adds only the drop's
record (Sign-off), and ran ``make release REVS=overlap`` and ``make release
REVS=zm_overlap`` one after the other, each ``make -k checks``,
``signoff run --release -j 8`` and ``make handoff``, alone on the machine.

The base with overlap's release run gave SIGNOFF PASS, 30 passed with nothing
open (``release`` true and ``not_run`` empty in its ``report.json``), and
matched all 28 recorded figures. The whole ``make release`` took 33 minutes:

::

  signoff 1.6d: tce_overlap (block, asap7)
  PASS  frozen       4 of 4 items passed, 273 s
  PASS  slack        48 of 48 items passed, 653 s
  PASS  rtl          6 of 6 items passed, 684 s
  PASS  drc          3 of 3 items passed, 1332 s
  PASS  ir           2 of 2 items passed, 1336 s
  PASS  mutants      2 of 2 items passed, 1492 s
  PASS  sdc          21 of 21 items passed, 1837 s
  PASS  goals        9 of 9 items passed, 0 s
     bench_short_expand_blocks_per_cycle 0.4616 (at least 0.4)
  PASS  record       28 of 28 items passed, 0 s
     setup_slack_ns 0.034443, recorded as 0.034443 (within 0.0188)
     hold_slack_ns 0.008763, recorded as 0.008763 (within 0.0188)
     power_mw 71.595, recorded as 71.595 (within 1.43)
     bench_short_expand_blocks_per_cycle 0.4616, recorded as 0.4616
     (within 0.00923)
  SIGNOFF PASS tce_overlap: 30 passed; not applicable: antenna, rebuilt,
  levels, faults

Its mutant check is the first sign-off mutant check of the base with overlap
with the bench cases of the Mutants section: 29 of 30 and 17 of 20 control
mutants caught (97 and 85%, up from 90 and 80%), with survivors 5, 96, 99 and
103 left, the four reasoned unobservable. Coverage was 99.65% of lines and
99.38% of branches, clock skew 28.4 ps and port skew 12.8 ps.

The drop with overlap's release run gave SIGNOFF PASS, 30 passed with
nothing open, [frozen] against the 1.0 base included, and matched all 28
recorded figures. The whole ``make release`` took 37 minutes:

::

  signoff 1.6d: tce_zm_overlap (block, asap7)
  PASS  frozen       4 of 4 items passed, 254 s
  PASS  slack        48 of 48 items passed, 500 s
  PASS  rtl          7 of 7 items passed, 727 s
     note: not a full proof: 1 of 66636 compare points rest on 20000 random
     cycles (u_compress.u_ctrl.judge_past_top)
  PASS  ir           2 of 2 items passed, 1194 s
  PASS  drc          3 of 3 items passed, 1390 s
  PASS  mutants      2 of 2 items passed, 1534 s
  PASS  sdc          21 of 21 items passed, 2119 s
  PASS  goals        9 of 9 items passed, 0 s
     bench_short_expand_blocks_per_cycle 0.4471 (at least 0.4)
  PASS  record       28 of 28 items passed, 0 s
     setup_slack_ns 0.045144, recorded as 0.045144 (within 0.0188)
     hold_slack_ns 0.004871, recorded as 0.004871 (within 0.0188)
     power_mw 72.689, recorded as 72.689 (within 1.45)
     bench_short_expand_blocks_per_cycle 0.4471, recorded as 0.4471
     (within 0.00894)
  SIGNOFF PASS tce_zm_overlap: 30 passed; not applicable: antenna, rebuilt,
  levels, faults

Its mutant check gave the recorded run's 29 of 30 and 17 of 20 with the same
four survivors. The rtl check leaves the register of 1.0's drop to random
cycles; ``make check-equiv-final`` ahead of both the recorded and the release
run proved the whole routed netlist equal to its RTL.

``make handoff`` collected the views of each revision in its clone
(``build/handoff/overlap`` and ``build/handoff/zm_overlap``). Every hand-off
SDC read on the routed netlist at its own corner with no message, and the
manifests name commit c79bfc9 with a clean tree. The base with overlap's
hand-off SDC gave setup +22.9 ps at slow and hold +8.8 ps at fast in
``func``, against the flow's +22.9 and +8.7 ps. The drop with overlap's gave setup +34.0 ps
at slow, as the flow, and hold +9.1 ps at fast against the flow's +6.9 ps; at
the slow corner its hold is +26.6 ps against the flow's +8.9 ps, since the
committed constraints time the port budgets against one register's clock pin
and the hand-off files against the clock at the pin (integration notes,
Views).

From the manifests (size in bytes and the first 16 digits of SHA-256). The
drop with overlap's netlist equals that of its recorded run's checkout. No
digest of the base with overlap's recorded layout was kept, so its views are
tied to the record by the flow's timing and sign-off's figures alone, which
are equal:

====================== ================================ ================================
File                   Base with overlap                Drop with overlap
====================== ================================ ================================
``tce.gds``            177,378,188 6970c073c90887f1     182,484,804 bcc3931af16935e2
``tce.lef``            2,955,254 4d4a2a591a2b37dd       3,312,535 462dbf6bd64e8fba
``tce.v``              20,755,174 cc2ae55da9f8cd52      22,278,632 f23bb8a748cf338e
``tce_slow.lib``       4,142,403 7da5833502ff413c       4,213,962 11315187d6b6d74a
``tce_fast.lib``       4,088,184 84c49750e87f93d0       4,330,974 51796aef82531ea8
``tce_slow.spef``      133,115,570 9e66adb4553e80ae     140,436,453 222ce44fff67c5b8
``tce_fast.spef``      same as slow                     same as slow
====================== ================================ ================================
