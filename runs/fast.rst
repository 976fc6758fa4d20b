The 1.2 GHz grade, release 1.2
==============================

Release 1.2 is the base with overlapped expand commands at a core clock of
833 ps (plan, The 1.2 GHz grade). It is the patch set ``eco/fast/``, applied
by make after ``eco/overlap/`` to a copy of the 1.0 sources (``REV=fast``),
with constraints of its own for the functional mode
(``constraints/fast_func.sdc``) and the 1.0 shift constraints. It is placed
and routed from the 1.0 floorplan scripts and settings, so the outline,
keep-out, macro placement, pins and power grid are those of 1.0.

We timed first and changed RTL last. The signed-off 1.1 layout was timed
against the grade's constraints, the 1.1 RTL was then synthesized, placed and
routed at 833 ps, and the fetch side was sized in simulation at 240 cycles of
NoC latency. Only what these trials showed went into the patch set.

Trial 1: the 1.1 layout at 833 ps
---------------------------------

``make final REV=overlap`` rebuilt the signed-off 1.1 base from an empty build
(commit 3de76b2, 5 threads). Its routed netlist
and abstract are equal by SHA-256 to the release 1.1 hand-off (``tce.v``
cc2ae55d, ``tce.lef`` 4d4a2a59). ``make survey REV=fast
SURVEY_FROM=build/overlap/11_final`` timed that layout, unchanged, with its
extracted parasitics under ``constraints/fast_func.sdc`` (``flow/survey.tcl``,
``scripts/survey.py``), in the functional mode at the slow corner for setup and
the fast corner for hold.

Setup fails at 2,295 endpoints with a TNS of -64.2 ns and a worst slack of
-85.1 ps. Hold passes (+8.7 ps), since the clock period does not enter it.

=========================== =========== ========= ========== ========
Unit of the endpoint        Kind        Endpoints Worst (ps) TNS (ns)
=========================== =========== ========= ========== ========
``u_fetch.u_exp_ctrl``      reg to reg  612       -85.1      -16.88
``u_fetch.u_rob``           reg to reg  443       -77.3      -12.87
``u_fetch.u_rd_sort``       reg to reg  419       -71.7      -12.54
``u_fetch.u_rd_axi``        reg to reg  252       -61.3      -3.24
``u_fetch.u_len_fifo``      reg to reg  62        -74.3      -1.17
``u_fetch.u_hdr_cache``     reg to reg  5         -55.9      -0.11
``u_fetch.u_rob``           reg to gate 72        -59.1      -1.70
``u_fetch.u_exp_ctrl``      reg to gate 12        -38.9      -0.26
``u_expand``, eight lanes   reg to reg  192       -67.6      -8.40
``u_expand``, other         reg to reg  5         -68.2      -0.24
``u_compress``, eight lanes reg to reg  178       -68.8      -5.36
``u_compress``, other       reg to reg  33        -79.2      -1.03
``u_compress``, other       port to reg 1         -14.7      -0.01
``u_regs``                  reg to reg  4         -71.8      -0.15
``u_dma_port``              reg to reg  5         -65.3      -0.22
=========================== =========== ========= ========== ========

The worst path of each kind:

* reg to reg, -85.1 ps: ``u_fetch.u_exp_ctrl.stream_done[1]`` to
  ``pick_placed``, the stream pick of the command table, which the plan named.
* reg to gate, -59.1 ps: ``u_fetch.u_rd_sort.a_toggle`` to the enable of a
  tag's clock gate in the reorder buffer.
* port to reg, -14.7 ps: ``axi_wready`` to the staging count
  ``u_compress.u_stage.queue_count[1]``.

The misses are spread over every unit of the expand side and the lanes of
both datapaths by 60 to 85 ps, about the 108 ps that the period shrank less
the 23 ps that the 1.1 layout had to spare. They are not a few long paths
but a layout made for another clock.

Trial 2: the 1.1 RTL placed and routed at 833 ps
------------------------------------------------

The same RTL was synthesized at 833 ps and taken through the whole flow in a
trial folder (``make build/trial_fast11/11_final.odb REV=fast
B=build/trial_fast11 SRC=build/trial_fast11/src/ FAST_PATCHES=``, 4 threads).
Logic cells may use SLVT anywhere, as in 1.1. Synthesis maps the flops to
LVT cells, which repair may swap to their SLVT twins, and the clock trees are
LVT.

================================= ============ ============ ============
Figure (flow timing)              Synthesis    Placement    Routed
================================= ============ ============ ============
setup WNS, slow                   -62 ps (est) +24.7 ps     +12.1 ps
failing setup endpoints           ..           0            0
hold WNS, fast                    ..           ideal clocks +6.2 ps
cells                             83,065       88,826       96,415
SLVT share                        10.3%        9.1%         9.7%
utilization (project's measure)   ..           53.1%        55.6%
global-route overflow (edges)     ..           ..           215
router markers                    ..           ..           0
================================= ============ ============ ============

The synthesis estimate misses on the output ``dma_xcmd_ready``, whose
asynchronous-reset flop also drives 121 loads inside the block. Placement
buffers that net and the miss is gone. After the clock tree the slack was
-17.3 ps before repair and +4.8 ps after it, and +11.0 ps after repair at
global route. The 1.1 base at 941 ps took the same path (+36.5, +1.0, +5.6,
+21.2 and +22.9 ps).

Placement, sizing and Vt therefore close the 1.1 RTL at 833 ps with no RTL
change, and the stream pick and the index arithmetic keep their 1.1 logic.
The SLVT share stays far under the 35% allowed.

Trial 3: the fetch side at 240 cycles
-------------------------------------

The workload, access and latency runs of the testbench were run in the
simulator (four-state, seed 1) with the NoC latency at 240 cycles and the
period figure at 0.833 ns, first on the 1.1 RTL and then on each fetch
change, every change a patch after ``eco/overlap/`` in a trial folder. Short
expand is the access run's figure, and hit is ``hit_address_cycles``.

=============================== ====================== ======= ======= ======= ======= ====== === ========
Trial                           Change                 Fetch   Share   Expand  Share   Short  Hit Compress
                                                       (B/cy)  of 32   (bl/cy) of 0.95
=============================== ====================== ======= ======= ======= ======= ====== === ========
1.1 at 941 ps, 213 cycles       none                   30.66   0.958   0.9731  1.024   0.4542 7   0.9990
1.1 RTL                         none                   27.89   0.871   0.9159  0.964   0.4144 7   0.9990
sizes                           index reserve 3,       28.52   0.891   0.9729  1.024   0.4059 7   0.9990
                                ahead 272 / 288, FIFO
                                576
sizes, reserve 1                as above, reserve 1    28.62   0.894   0.9729  1.024   0.4059 7   0.9990
sizes, larger                   ahead 400 / 400, FIFO  28.42   0.888   0.9656  1.016   0.4085 7   0.9990
                                1024
whole index reads only          cut at 64 lengths      27.86   0.871   0.8585  0.904   0.4059 7   0.9990
whole reads, 6-place queue      as above, install      30.55   0.955   0.9008  0.948   0.4052 7   0.9990
                                queue of 6
6-place queue alone             1.1 cut rule           28.50   0.891   0.9559  1.006   0.4052 7   0.9990
cut while behind, 128           6-place queue, stream  30.30   0.947   0.9898  1.042   0.4052 7   0.9990
(chosen)                        ahead 336, FIFO 640
=============================== ====================== ======= ======= ======= ======= ====== === ========

Sizes alone moved fetch no further than 28.6 bytes a cycle whatever the
index reserve (1 to 6), the index look-ahead (192 to 400) and the FIFO depth
(544 to 1,024). A per-cycle trace of the fetch control in the steady state of
the workload's incompressible expand showed why:

* the tags were the limit, with none free in most cycles, each held 251
  cycles, and 0.92 beats a cycle coming back;
* 108 of 109 index reads were four beats. The index ran about 300 lengths
  ahead of the stream reads, the length FIFO stayed full, and each read left
  as soon as 32 lengths of room had opened.

Whole index reads alone made things worse. Each 8-beat index read held the
one-ID read channel for about 16 cycles, because the header cache installs a
line in three cycles and its queue had two places. The stream beats behind
it waited, and the expander ran dry for about 11 cycles in every 64 blocks
(0.8585, near 64 / 75). Six places hold a whole read's lines, and whole reads
then serve the incompressible stream. The compressible long expand, whose
index runs only 20 to 30 lengths ahead of its stream reads, still needs cut
reads, so cuts are kept while the index is fewer than 128 lengths ahead. The
stream look-ahead grew by one whole read (64 lengths) to 336, since lengths
now land 64 at a time, and the FIFO to 288 + 336 + 16 = 640.

With the chosen change, 59 of the 70 index reads of the incompressible
expand are whole, its steady state is one beat a cycle, and the figure is
held under 1.0 only by the first round trip, in which only index beats flow.
Neighbouring settings (stream look-ahead 304 to 368, limit 96 to 192, 5 to 8
places) all gave an expand share of 1.029 or more. Synthesis of the chosen
RTL gave 85,770 cells, 3,000 more than the 1.1 base: the six install places
(about 1,200) and the 640-entry FIFO (448 flops and its gates).

Testbench
---------

The bench patch (``eco/fast/09-tb.patch``) sets the NoC latency once
(``NOC_LATENCY``, 240 cycles) and uses it for the NoC model's default, the
five test cases and the six overlap calls that took the 1.1 latency. The
deliberate spreads (20 to 300 cycles and the like) stay. The clock period in
the grade's ``design.json`` is 0.833 ns and the register clock 1.666 ns.
Sign-off's bench takes at most twelve runs and 1.0 lists twelve, so the two
new cases follow the run on their subject and also run alone:

=========== ===================== ============================================================
Run         Case (alone)          What it does
=========== ===================== ============================================================
latency     ``length_room``       a 3,072-block expand and eight queued 256-block expands of
                                  mixed lengths, with ``dma_out_ready`` low 400 of every 500
                                  cycles, so that index reads leave back to back against a
                                  nearly full length FIFO, in both read ID modes: data, a
                                  completion bound, and at least one index read within 64
                                  lengths of full (design review case 23)
errors      ``index_faults``      expands of 3,072 and 800 blocks with a bad length at block
                                  100 or 700, an error response on the index beat of block
                                  100, and mixed widths, in both read ID modes: data, zeros
                                  from the fault on, status and a completion bound (case 25)
=========== ===================== ============================================================

Each new check was seen to fail once on a bad input, in throwaway copies:

* ``length_room`` hung in the one-ID pass on the 1.1 RTL with a room check
  that ignores the previous cycle's reservation, and in the per-tag pass on
  the grade's RTL with the same fault, where the overflow assertion fired
  too. With a room check that over-reserves by 64 lengths and the assertion
  taken out, the case with blocks of one width passed, and with mixed
  lengths it fails on data.
* ``index_faults`` hung in all ten cases on the grade's RTL before the fix of
  case 25, with 41 to 643 blocks delivered, and its guard fails when the
  fault is not injected.
* ``lengths_never_overflow`` fired on a copy whose room check counts 320
  lengths too many.

The cache order check stays exact (the hit and miss pattern of every set,
``CACHE_HITS`` up by 384 and ``CACHE_MISS`` by 512). The cache set check
counts exactly four hits. The stale-line check prints a note instead of
failing when the expand after the rewrite misses, as in 1.1, and it hit in
every run here. Where overlap makes a hit ambiguous at the pins, the end of
every run still checks ``CACHE_HITS`` against a range, as in 1.1.

All twelve runs pass at seeds 1 and 2 in the simulator (``make sim
REV=fast``, commit 529f30c) and in sign-off's bench. The figures of the
simulator at 240 cycles:

================================ ========= =========
Figure                           1.1 RTL   Grade
================================ ========= =========
fetch, bytes a cycle             27.89     30.30
expand, blocks a cycle           0.9159    0.9898
short expand, blocks a cycle     0.4144    0.4052
compress, blocks a cycle         0.9990    0.9990
hit to address, cycles           7         7
spread fetch, bytes a cycle      ..        14.69
reorder fetch, bytes a cycle     ..        13.77
================================ ========= =========

Layout
------

Every layout of the grade was placed and routed from the 1.0 floorplan
scripts and settings at 5 threads (``make final REV=fast``). Three netlists
were laid out. The first two were synthesized at normal effort, the first
before the fix of design review case 25 and the second with it. That fix
changed a few lines of the fetch unit, yet the second netlist came out very differently
in layout: its running stream offset (``u_expand.position`` into the expander
window) was built slower, and the flow stopped it before detailed routing,
because setup was missed by more than the 20 ps allowed there. The third was
synthesized at high effort from the same RTL. A trial of it in its own folder
(``build/trial_eff``, placement at 4 threads) reached the same figures up to
global route, which decided the change.

================================== =========== =========== ===========
Figure (flow timing)               Normal,     Normal,     High effort
                                   before fix  with fix    with fix
================================== =========== =========== ===========
synthesis estimate                 -136 ps     -198 ps     -82 ps
cells after synthesis              85,770      86,160      84,104
setup, placement (ideal clocks)    +25.9 ps    -10.2 ps    +16.2 ps
setup after the tree, repaired     +6.5 ps     -37.6 ps    +0.1 ps
setup after global route, repaired +3.7 ps     -29.4 ps    +15.4 ps
global-route overflow (edges)      199         ..          248
setup, routed                      -0.1 ps     stopped     +12.4 ps
hold, routed (fast)                +9.8 ps     ..          +6.5 ps
router markers                     0           ..          0
cells, routed                      101,891     ..          100,777
utilization, routed                59.6%       ..          59.3%
SLVT share, routed                 9.4%        ..          9.4%
================================== =========== =========== ===========

Sign-off's slack check on the first layout (``signoff run --only
slack,electrical``) read setup +7.7 ps and hold +9.9 ps, 7.8 ps better than
the flow, as in 1.0 and 1.1. The third layout is the grade's: its routed
ECO stage found nothing to repair, and its clock tree has 25.9 ps of skew at
the slow corner.

Sign-off
--------

``make signoff REVS=fast`` ran at commit 41b91e6 on the third layout of
Layout: ``make checks`` and then a whole recorded sign-off at 8 cores, with
no other sign-off on the machine (flow builds and a CI run shared it). It took 65 minutes, 62 of them in
sign-off. A first attempt at 315dcb7 was stopped by hand once its power-up
check had failed (runs table row 51): the new overflow assertion of the
length FIFO fired in the two cycles before the first reset, when the
four-state check still had the count unknown. The assertion now waits for
known values (41b91e6), it still fires on a copy that over-reserves, and the
synthesized netlist stayed the same by SHA-256, so the layout was kept.

The project checks passed: power-up in four states, scan shift through all
16 chains of the placed and the routed netlist, the routed layout against the
floorplan rules and the base's macros, keep-out and pins (utilization 59.3%
against the ceiling of 62%), the routed netlist proved equal to the RTL, the
timing models against the flat block and the abstract against the layout.

Sign-off gave SIGNOFF PASS, 29 passed with [frozen] against the 1.0 base,
and its 26 figures were recorded in ``runs/signoff.csv``::

    PASS  slack        48 of 48 items passed, 1153 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 2234 s
    figures: ... period_ns=0.833 setup_slack_ns=0.019088 hold_slack_ns=0.007453 ...
      fetch_share_of_bound=0.94678 expand_share_of_target=1.0435 ...
    SIGNOFF PASS tce_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off notes that the grade's ``design.json`` still names the 1.0 flow
constraints (``flow.sdc``), while the configuration's functional mode reads
``constraints/fast_func.sdc``. The note changes no check, and the file was
left as recorded.

The 1.1 base against the grade, from sign-off's reports of the release 1.1
run (``overlap.rst``) and of this run. Slacks are the worst over all modes
and corners. Utilization, Vt shares, hold cells and overflow come from the
flow and ``make checks``.

============================== ================ ================
Figure                         Base 1.1, 941 ps Grade, 833 ps
============================== ================ ================
setup slack, worst             +34.4 ps         +19.1 ps
hold slack, worst              +8.8 ps          +7.5 ps
TNS                            0                0
hold delay cells (HB)          5,635            6,311
cells after synthesis          82,758           84,094
registers                      20,760           22,804
standard-cell area, um2        15,348           16,386
utilization, routed            55.6%            59.3%
SLVT / LVT share, routed       3.9 / 10.4%      9.4 / 13.7%
global-route overflow, edges   175              248
power, workload (TT)           71.6 mW          81.2 mW
IR drop VDD / VSS              0.92 / 0.89%     1.01 / 0.97%
clock skew                     28.4 ps          25.7 ps
fetch, bytes a cycle           30.66 (0.958)    30.30 (0.947)
expand, blocks a cycle         0.9872 (1.039)   0.9913 (1.043)
short expand, blocks a cycle   0.4616           0.4114
hit to address, cycles         7                7
lines / branches covered       99.65 / 99.38%   99.66 / 99.39%
mutants, all / control         90 / 80%         97 / 85%
============================== ================ ================

Power by group in the grade: clock 10.8 mW, sequential 18.0, combinational
7.0, macros 45.4 (the SRAM power of the grade's limits, scaled to 1.2 GHz),
leakage 1.45 mW of the total. Power rose by 9.6 mW, most of it in the macros,
whose power the specification scales with the clock (45.4 mW against 38.7 in
the 1.0 base). The short-expand figure
fell from 0.4616 to 0.4114 blocks a cycle, because the round trip is 240
cycles instead of 213. In time it is 0.494 blocks a nanosecond, against 0.491
in 1.1 and the goal of 0.425. The SLVT share is 9.4% of the 35% allowed.

Worst paths at 833 ps
~~~~~~~~~~~~~~~~~~~~~

``make worst-paths REV=fast`` found the worst path of each kind again in the
run's routed netlist, effective constraints and parasitics (2 threads), as for
1.1. *Sign-off* is the slack of the same endpoint in the run's ``sta.tsv``,
*script* that of the path the script found, in ps.

===================== ======================================================== ========= ========
Kind                  End                                                      Sign-off  Script
===================== ======================================================== ========= ========
reg to reg, SS        ``u_fetch.u_exp_ctrl.reserved[8]/D``                     +19.1     +18.4
input to reg, SS      ``u_compress.u_axi.w_ptr[2]/D``                          +82.6     +76.6
reg to output, SS     ``axi_wdata[68]``                                        +93.5     +63.1
from SRAM, SS         ``u_fetch.u_hdr_cache.hit_vector[1]/D``                  +124.8    +181.1
into SRAM, SS         ``u_fetch.u_rob.u_rob1.u_macro/ce_in``                   +78.9     +78.5
clock-gate enable, SS ``u_fetch.u_exp_ctrl.g_entry[4].u_next_gate.u_icg/ENA``  +39.5     +38.8
hold, FF              ``u_axil.aw_pin_address[4]/SI``                          +7.5      +7.4
hold reg to reg, FF   ``u_fetch.u_len_fifo.g_bank[4].g_row[51].word[6]/SI``    +9.3      +9.3
shift setup, SS       ``dma_xcmd_ready``                                       +4590.4   +4583.5
===================== ======================================================== ========= ========

The worst setup path ends at the length FIFO reservation of the index issue
(``reserved``), one of the two control loops of the plan, with 19 ps to
spare and no register added. The stream pick (``pick_placed``), the worst path
of 1.1, is no longer the worst. Port paths by interface
(``scripts/port_budgets.py``), worst setup at SS and hold at FF:

================ ================ ================
Interface        Inputs           Outputs
================ ================ ================
DMA (332 ps)     +91.4 / +12.0    +114.6 / +48.9
AXI4 (416 ps)    +77.2 / +16.1    +93.5 / +56.2
AXI4-Lite (752)  +662.1 / +8.7    +694.7 / +50.4
scan in func     +125.7 / +7.5    +96.9 / +69.8
================ ================ ================

Mutants
~~~~~~~

Sign-off's mutant check caught 29 of 30 mutants and 17 of 20 control
mutants (97 and 85%, against 85 and 70%). The survivors are 6, 96, 99 and 103,
the same four as in the release 1.1 runs, in logic that the grade does not
change, and each was reasoned unobservable at the pins there
(``overlap.rst``, Mutants). The grade's own changes (the cut rule, the six
install places, the length FIFO's wrapping rows and the count of flagged
lengths) left no survivor among the mutants drawn.

Release 1.2
-----------

Release 1.2 is commit 117665e, the tree of the recorded run with its record.
Two clean checkouts, each with an empty build folder of its own, served its
release runs:

* A clone of 41b91e6 rebuilt the 1.0 base and the grade with ``make final``
  (15 minutes). The grade's routed netlist and abstract equal those of the
  recorded run by SHA-256 (``tce.v`` 40949772, ``tce.lef`` ec539253), and the
  base's equal release 1.0's.
* A clone of 315dcb7 rebuilt the four earlier revisions. Their routed
  netlists equal those of releases 1.0 and 1.1 by SHA-256 (bcc9cc88, 92bba75e,
  cc2ae55d, f23bb8a7).

Both moved to 117665e, which adds only the record and documents, and every
stage stamp stayed valid. The grade's release run ran in the first; those of
the four earlier configurations are in the next section.

``make release REVS=fast`` ran the project checks, ``signoff run --release
-j 8`` on ``signoff/tce_fast.toml`` and ``make handoff``, in 50 minutes::

    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS tce_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing was open (``release`` true, ``not_run`` empty), and every figure
equals the recorded run's. ``make handoff`` collected and checked the grade's
views in ``build/handoff/fast``, and the manifest names 117665e with a clean
tree:

====================== =========== ================ ===================================================
File                   Bytes       SHA-256 (start)  Source
====================== =========== ================ ===================================================
``tce.gds``            180,347,898 5eec22fb40cad257 ``11_final.gds``
``tce.lef``            3,599,117   ec5392539a3d282a ``11_final.lef``
``tce.v``              21,670,118  40949772994cc553 ``11_final.v``
``tce_slow.lib``       4,198,313   0562650ea0208dfa ``11_final_slow.lib``
``tce_fast.lib``       4,222,093   03b76293b7ffcf23 ``11_final_fast.lib``
``tce_slow.spef``      137,281,122 0b46a0a3f653def3 ``11_final_slow.spef`` (``tce_fast.spef`` the same)
``tce_func_slow.sdc``  5,881       9ded6602566a8e42 ``constraints/fast_func.sdc``
``tce_func_fast.sdc``  5,881       2ae35f578b9bd47b ``constraints/fast_func.sdc``
``tce_shift_slow.sdc`` 4,998       9d9f706b4889963b ``constraints/shift.sdc``
``tce_shift_fast.sdc`` 4,998       5148e3c845b0cfd2 ``constraints/shift.sdc``
====================== =========== ================ ===================================================

The functional SDC files carry the 833 ps and 1666 ps clocks and the grade's
port budgets against the clock at the pin. Read on the routed netlist, the
hand-off SDC gave the flow's setup slack at the slow corner (+12.4 ps) and
2.6 ps more hold slack at the fast corner (+9.1 against +6.5 ps).

Release runs of the four earlier configurations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release runs of the four earlier configurations in the clone of 315dcb7
(after its move to 117665e) were stopped with the machine before any of them
gave a verdict, and that build folder was lost with it. They were run again
in a third clean checkout, of 117665e itself, with an empty build folder of
its own:

* ``make final`` at 5 threads rebuilt the four revisions, three side by side
  and then the fourth, about 10 minutes each. Their routed netlists equal
  those of releases 1.0 and 1.1 by SHA-256 (base bcc9cc88, zero-mask
  92bba75e, base with overlap cc2ae55d, drop with overlap f23bb8a7).
* ``make release REVS=REV SIGNOFF_CORES=12`` then ran for each in turn, one
  whole sign-off at a time with nothing else on the machine: the project
  checks, ``signoff run --release -j 12`` and ``make handoff``.
* After them, ``make final REV=fast`` at 5 threads built the grade in the
  same checkout (4 minutes), with routed netlist and abstract equal by
  SHA-256 to those of the recorded run (``tce.v`` 40949772, ``tce.lef``
  ec539253), and its release run followed, as the last row below.

======================== ============================ ======= ========= ===========
Configuration            Verdict                      Open    Record    ``make
                                                                        release``
======================== ============================ ======= ========= ===========
``tce_overlap.toml``     SIGNOFF PASS, 30 passed      nothing 28 of 28  25 min
``tce.toml``             SIGNOFF PASS, 29 passed      nothing 28 of 28  21 min
``tce_zm_overlap.toml``  SIGNOFF PASS, 30 passed      nothing 28 of 28  27 min
``tce_zm.toml``          SIGNOFF PASS, 30 passed      nothing 28 of 28  21 min
``tce_fast.toml``        SIGNOFF PASS, 30 passed      nothing 28 of 28  34 min
======================== ============================ ======= ========= ===========

"Open nothing" is the report's ``release`` true with ``not_run`` empty.
"Record" is sign-off's comparison of the main figures with
``runs/signoff.csv``. Each ``make handoff`` collected and checked that
revision's views in ``build/handoff/REV``, and each manifest names 117665e
with a clean tree. All five configurations thus pass from one checkout of
the tree of release 1.2, the grade a second time after its release run
above. The verdict lines::

    SIGNOFF PASS tce_overlap: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tce_zm_overlap: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tce_zm: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tce_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

Sign-off's notes on closing (``signoff help closing``) were corrected after the command's version 1.2: a block's
timing view for each corner is to be written in a session of its own, since
with several corners loaded the fast view gets the slow delays. The flow
already writes each view in its own session with one corner's libraries
(``flow/views.tcl``). In the rebuilt base, the first clock-to-output arc of
the fast view reads 205 to 316 ps over its load index against 362 to 602 ps
in the slow view.
