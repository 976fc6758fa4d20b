Frozen RTL, both revisions to sign-off
======================================

The RTL was frozen at commit 2327ac7, after the power-up check had found
``axi_arlen`` unknown until the first read. The outline was then sized again
from the drop's scan-inserted netlist, and both revisions were taken through
the whole flow (``make final``, 5 threads each, side by side, about 12 minutes
each) from that outline.

Outline
-------

The drop's scan netlist (``build/zm/3_scan.def``) holds 13,249 um2 of standard
cells without taps, against 13,187 um2 before the freeze. At 48% of the free
area and 1.3:1 that gives the outline below, the same for both revisions
(``scripts/floorplan.py``; ``check_floorplan.py --reference`` passes on the
placed and the routed drop).

=================== ====================== =========
Item                Width x height         Area
=================== ====================== =========
die                 223.560 x 173.070 um   38,692 um2
core                219.240 x 168.750 um   36,997 um2
free area           core less macros and   27,614 um2
                    keep-out
=================== ====================== =========

Flow results
------------

================================ ============ ============
Figure                           Base         Zero-mask
================================ ============ ============
cells after synthesis            74,394       80,708
registers                        17,615       18,382
scan netlist cell area           12,285 um2   13,249 um2
cell area at placement           12,698 um2   13,686 um2
utilization at placement         46.0%        49.6%
hold buffers after the tree      3,925        3,526
hold buffers, routed             4,747        4,555
clk skew, slow / fast            21.9 / 19.6  22.5 / 19.4 ps
clk insertion, slow (mean)       214 ps       223 ps
reg_clk to clk at the crossings  -11.8 to     -21.8 to
(slow)                           -1.6 ps      -3.1 ps
global-route overflow, derated   140 edges    149 edges
router markers                   0            0
routed ECO                       no change    no change
routed setup WNS, slow           +28.2 ps     +25.4 ps
routed hold WNS, fast            +6.3 ps      +8.6 ps
cells without fill and taps      86,108       92,952
utilization, routed              48.1%        51.7%
SLVT share, routed               4.1%         4.8%
================================ ============ ============

The clock figures come from ``flow/timing.tcl`` (``build/REV/reports/
11_final_clock.txt``), the utilization and SLVT share from
``scripts/check_floorplan.py`` on ``11_final.def``. The placement rows
count the placed netlist (``6_place.def``), which already holds
the scan-enable tree and placement repair; the scan netlist row counts
``3_scan.def`` without taps.

Project checks
--------------

``make checks`` passed on both revisions: the power-up check in four states
(an expand of seven blocks included), the scan shift through all 16 chains of
the placed and the routed netlist (17,567 flops in the base, 18,334 in the
drop), and the routed layout check with the drop against the base. The first
run of the scan check on the routed netlists failed on good chains: the trace
started at the output port, which the routed netlist drives through a port
buffer, and did not pass through the clock inverters that repair had put
into one chain of the drop. Both were fixed in the scripts.

Sign-off of the base
--------------------

A whole ``signoff run signoff/tce.toml -j 8`` on this layout took 68 minutes.
Every check passed except three that only asked for their pending rows to be
removed (rtl, gatesim and the fetch goal now pass), and record, which needs a
recorded run:

::

  PASS  coverage     3 of 3 items passed, 420 s
  PASS  slack        48 of 48 items passed, 1121 s
  PASS  drc          3 of 3 items passed, 2776 s
  PASS  mutants      2 of 2 items passed, 2877 s
  FAIL  goals        4 of 5 items passed, 0 s
          fail pending/fetch_share_of_bound: nothing fails under the pending row
          tce:goals:fetch_share_of_bound: remove the row
  figures: ... fetch_share_of_bound=0.95854 expand_share_of_target=1.0131
  setup_slack_ns=0.035895 hold_slack_ns=0.006638 power_mw=70.605
  SIGNOFF FAIL tce (not signed off): 25 passed; failed: gatesim, rtl, goals;
  open: record

Coverage over all bench runs was 99.87% of lines (1,530 of 1,532) and 99.71%
of branches (697 of 699), with nothing excluded. What is left is the
read sorter's cut of a generated index read to the room left in the length
FIFO (``tce_rd_sort.sv``, lines 411 and 412), and an install that waits in its
write state with no write granted (``tce_hdr_cache.sv``, line 103).

The timing audit behind clocks, sdc, constrained and exceptions ran for about
50 minutes, longer than any other check, most of it in checks one port at a
time. Sign-off reads setup 7.7
ps better and hold 0.3 ps better than the flow's own extracted timing.

Sign-off of the drop
--------------------

A whole ``signoff run signoff/tce_zm.toml -j 8`` on the drop's layout took 69
minutes. Every check passed, [frozen] included (pins, pin order and outline
against the base's ``11_final.def``), and only record failed, since the drop
had no row in ``runs/signoff.csv`` yet:

::

  PASS  frozen       3 of 3 items passed, 758 s
  PASS  slack        48 of 48 items passed, 1257 s
  PASS  rtl          7 of 7 items passed, 2156 s
          note: not a full proof: 1 of 57099 compare points rest on 20000
          random cycles (u_compress.u_ctrl.judge_past_top)
  PASS  goals        4 of 4 items passed, 0 s
  figures: ... setup_slack_ns=0.034007 hold_slack_ns=0.00888 power_mw=71.625
  fetch_share_of_bound=0.95854 expand_share_of_target=1.0138
  SIGNOFF FAIL tce_zm (not signed off): 29 passed; failed: record

The rtl check's equivalence of the drop rests on random simulation for one
register, the compress controller's ``judge_past_top``; every other compare
point is proved.

Mutants
-------

Both runs above used the testbench of commit 2327ac7, whose mutant check
passed its bars at the default draw with survivors 17 (the header cache's
order bits of one set) and 97 (a term of the expander's clock-gate enable).
The draw of ``--seed 2`` missed the bar over all modules (25 of 30 against 26).
The testbench then gained a replacement-order check in all 64 sets (run
``access``), reorder-buffer error flags across every tag (run ``errors``) and a
register reset with per-tag reads outstanding (new run ``order``). With it,
``--only mutants`` gave:

====================== ============ ============
Draw                   Before       After
====================== ============ ============
default, all modules   29 of 30     30 of 30
default, control       19 of 20     19 of 20
seed 2, all modules    25 of 30     26 of 30
seed 2, control        16 of 20     17 of 20
====================== ============ ============

Eight survivors remain over the two draws. Pin outputs were compared cycle by
cycle over all twelve runs against the design without the mutant, and seven
of them match exactly. We reason that they cannot be seen at the pins:

* 97, ``stage3_valid`` left out of the expander's gate enable: another term
  keeps the gate open whenever a gated register must load. Only invalid stages
  load in the one cycle where the term alone matters.
* 0, ``first_known`` held at 1: it is 0 only when the first index beat had an
  error, and that beat also ends the stream.
* 13, the second read skid slot's ID written into the first: the second slot
  fills only when ``beat_ready`` is low two cycles running, which per-tag mode
  cannot give, and one-ID mode never reads the ID.
* 19, one length FIFO row with an inverted gate clock: the row is written half
  a cycle early, and neither the new nor the old entry is read in that time.
* 21, window error flags without reset: a flag is read only for a valid slot,
  and is written with its beat.
* 90, the reorder buffer's error number rewritten on every bypassed beat:
  later buffered beats are numbered above it and flagged either way.
* 92, command progress counters without the core reset: every command's accept
  clears them before they are read.

The eighth, 100 (``mark_older`` never set), changes only when stream reads are
issued. Addresses, data, order and status are unchanged; fetch falls from
30.67 to 29.83 bytes a cycle and expand rises from 0.962 to 0.993 blocks a
cycle, both within the goals. Neither the interface note nor the plan fixes
read pacing, so no test catches it, and it stays a listed weakness.

Recorded runs
-------------

``make signoff`` (commit 84371a8 for the testbench, layouts of rows 7 and 8)
ran the project checks and a whole recorded sign-off of each revision, one
after the other, at 8 cores. ``runs/signoff.csv`` is written by these runs.

The base passed in 76 minutes, with the mutant check at 30 of 30 over all
modules:

::

  PASS  bench        16 of 16 items passed, 584 s
  PASS  coverage     3 of 3 items passed, 600 s
  PASS  rtl          6 of 6 items passed, 1385 s
  PASS  slack        48 of 48 items passed, 1773 s
  PASS  gatesim      24 of 24 items passed, 2779 s
  PASS  drc          3 of 3 items passed, 3132 s
  PASS  mutants      2 of 2 items passed, 3269 s
          note: survivor 97 (control): rtl/tce_expand.sv:77: u_expand.stage3_valid
          stuck at 0 in 'gate_open <= ec_valid || el_valid || eb_valid ||
          pending_valid || command_valid', in the logic of u_expand.gate_open
  PASS  goals        4 of 4 items passed, 0 s
  N/A   record       25 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tce: 28 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults, record

The drop passed in 67 minutes:

::

  PASS  frozen       3 of 3 items passed, 722 s
  PASS  coverage     3 of 3 items passed, 812 s
  PASS  slack        48 of 48 items passed, 1240 s
  PASS  rtl          7 of 7 items passed, 1913 s
  PASS  mutants      2 of 2 items passed, 3236 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   record       25 figures were written to runs/signoff.csv, not compared
  figures: ... setup_slack_ns=0.034007 hold_slack_ns=0.00888 power_mw=71.625
  fetch_share_of_bound=0.95854 expand_share_of_target=1.0138
  SIGNOFF PASS tce_zm: 29 passed; not applicable: antenna, rebuilt, levels,
  faults, record

The whole ``make signoff`` took 141 minutes. The drop's rtl check again notes
that one compare point (``judge_past_top``) rests on 20,000 random cycles; the
base's is a full proof.
