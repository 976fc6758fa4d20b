Spare cells and the metal-only fix, release 1.3
================================================

Release 1.3 lays the production revision (the base with overlap, release
1.1) out again with spare cells as ``spares``, and fixes design review case
25 on its base layers as the metal-only ECO ``metal_fix``. Both layouts were
made with ``make final`` at 5 threads, and both configurations passed sign-off
(``make signoff`` runs recorded in ``runs/signoff.csv``). The plan is in
``doc/plan.rst``, Spare cells and a metal fix (release 1.3).

Spare plan
----------

The spare-cell stage (``flow/spares.tcl``) ran on the stitched 1.1 placement.
The figures below are the floorplan check's on the routed ``spares`` layout
(``make check-final-layout REV=spares``).

================================ ==============================================
Item                             Value
================================ ==============================================
grid                             16 x 12 grid cells of 13.703 x 14.062 um
clusters                         149, one in each grid cell with room, none
                                 missing, none in a halo or the keep-out
spare cells                      2,682 (18 a cluster), 263 um2 without the tie
                                 cells, 1.7% of the cell area
reach                            11.26 um at most, at (154.2, 100.2) um, against
                                 the check's 12 um
utilization, routed              56.7%, against 55.6% in 1.1 and the 62% ceiling
cells without fill and taps      99,616, against 96,436 in 1.1
================================ ==============================================

The farthest points lie in the channel east of the reorder-buffer pair, where
the halos leave no room for a 4 um cluster box. A first layout with two HB1xp67
delay cells a cluster (not committed) routed at +23.7 ps and +8.9 ps. The
committed cluster carries one HB1xp67 and one HB2xp67, the two delay cells
that hold repair uses most in the 1.1 base (4,184 and 647 of 5,635).

Two details differ from a first reading of the plan. The spare flop's clock
pin is on ``clk``, so the tree builder takes it as a sink and a used flop is
clocked already; with a tied clock the flow's endpoint check stopped detailed
placement on 149 unclocked register pins. Placement repair then swapped the
flop to RVT, because it must stay free for the tree builder. The check accepts
any threshold for the flop and holds every other spare to LVT.

.. image:: ../doc/images/tce_spares_routed.png
   :width: 520
   :alt: routed spares layout with its spare clusters

The routed ``spares`` layout with its 149 clusters marked (``make
spare-picture REV=spares``, ``flow/spare_picture.tcl``).

Layout of spares
----------------

The synthesized netlist is the 1.1 base's (SHA-256 ``fe8e8106...`` for both
``build/overlap/1_synth.v`` and ``build/spares/1_synth.v``). The flow's timing
of the routed layout was +38.0 ps setup at the slow corner and +9.5 ps hold at
the fast one, with no router marker and 153 global-route edges over their
derated capacity (163 in the 1.1 rebuild, by the same log line). Its 6,493
delay cells include the 298 spare ones.

Before release we read the cone of ``pushed_total`` (``make fix-paths
REV=spares``). Its 191 cells lie between (75, 70) and (112, 102) um, and its
worst setup slack was +93.3 ps (``pushed_total[10]``, SS), so the cone had
room for a few stages of spares.

The pushed_total cone and the form of the fix
---------------------------------------------

Synthesis had not folded ``pushed`` away. Where the adder reads it, each of its
four bits is a net of its own: bit 0 in both polarities into the bit's AO32
and OR3, bits 1 and 3 inverted and bit 2 true on the carry inputs of three
full adders. The load enable reaches the eleven register input multiplexers as
``b_go`` and ``!b_go``, and the clear reaches the eleven bits as
``new_command`` and ``!new_command``. The nets were found by tracing the cone
from the registers' inputs and by comparing random-pattern values of every net
over the register outputs, and the result was proved by equivalence below.

So the form with the addend picked by the registered ``generator_busy`` could
be built by rewiring, and it was chosen over the 1.2 grade's ``push_count``,
which would have put a new multiplexer behind ``b_go`` on the enable. In gates
the fix is the load enable ``b_go | generator_busy``, the clear
``new_command & !generator_busy``, and four addend multiplexers.

ECO trials
----------

Each trial ran the ECO stage on the released ``spares`` database and timed the
result with the flow's extraction.

===== ==================================================== ===================================
Try   Change                                               Result
===== ==================================================== ===================================
1     bits 1 and 2 on the AO22s of cluster x07y05          7 router markers at
                                                           ``spare_x07y05_ao22a`` (M2
                                                           end-of-line spacing), in three
                                                           router calls
2     the two AO22s of x07y05 swapped                      the same 7 markers
3     bit 2 on cluster x07y04                              routed clean, setup -4.0 ps at
                                                           ``pushed_total[10]``: ``pushed[1]``
                                                           through an extra inverter, the AO22
                                                           and an output inverter
4     bit 1 with both data inputs inverted (AOI21 as the   setup +13.2 ps, bit 0 now worst
      inverter of ``generate_count[1]``)
5     the same for bit 0 (OAI21 as the inverter)           setup +29.5 ps, hold +9.5 ps
===== ==================================================== ===================================

Try 5 is ``eco/metal_fix/metal_fix.eco``: 13 spares in three clusters, 13 new
nets and 84 pin moves, so 35 nets are routed. The grid needed no change.

======================== =========================================== ====================
Spare                    Function                                    Drives
======================== =========================================== ====================
x06y05 ``inv2``          ``!generator_busy``                         multiplexers, enable
x06y05 ``nand2a``        ``b_go | generator_busy``                   11 multiplexer pins
x06y05 ``nor2a``         ``!(b_go | generator_busy)``                11 multiplexer pins
x06y05 ``nor2b``         ``new_command & !generator_busy``           7 clear pins
x06y05 ``inv4``          its complement                              7 clear pins
x06y05 ``oai21``         ``!generate_count[0]``                      addend 0
x06y05 ``ao22a``         ``!`` addend 0                              AO32 and OR3 of bit 0
x06y05 ``nand2b``        addend 0                                    AO32 of bit 0
x06y05 ``aoi21``         ``!generate_count[1]``                      addend 1
x06y05 ``ao22b``         ``!`` addend 1                              full adder, bit 1
x07y04 ``ao22a``         addend 2                                    full adder, bit 2
x07y05 ``ao22b``         addend 3                                    inverter
x07y05 ``inv4``          ``!`` addend 3                              full adder, bit 3
======================== =========================================== ====================

The spare map of ``metal_fix`` (``build/metal_fix/11_final_spares.tsv``) lists
these 13 as used and 2,669 as free.

.. image:: ../doc/images/tce_metal_fix_eco.png
   :width: 520
   :alt: the ECO's nets

The 35 nets of the ECO (cyan) over the cells around the adder, with the
cells they join (yellow) and the spares used (magenta) (``make eco-picture
REV=metal_fix``, ``flow/eco_picture.tcl``).

The ECO stage
-------------

``make final REV=metal_fix`` checks the start digests, holds 99,870 nets as
special wiring, routes the 35 changed nets (913 um of wire, 1,056 vias, no
marker and no antenna fault in one router call), splices them into the start
DEF and compares the result with it. The whole stage took about 40 s. Each of
its checks was seen to fail once on a bad input, in scratch folders:

================================== ====================================================
Bad input                          Message
================================== ====================================================
digest file with one changed digit ``start build/spares/11_final.def has SHA-256
                                   681c94c9..., not the released one in ...``
a move whose FROM net is wrong     ``pin u_fetch.u_rd_sort._06813_/B1 is on net8301,
                                   not on net6323``
ECO list of try 1                  ``7 router markers left in .../drc.rpt``
a held net's first point moved     ``FAIL net _0001_ changed outside the ECO list``
a spare moved by one site          ``FAIL header and components differ from the start``
a changed net given an M8 segment  ``FAIL net eco_busy_n uses M8``
================================== ====================================================

Masks that changed
------------------

``scripts/gds_layers.py`` compared the flattened GDS of ``spares`` and
``metal_fix`` layer by layer (2 min 43 s):

================================================ ====================================
Layers                                           Result
================================================ ====================================
well, fin, Gate, GCut, Active, selects, LIG,     same
LISD, SDT, LVT, SLVT, BOUNDARY
V0, M1 and the pin and label layers              same (12 more M1 via pads, all
                                                 inside existing M1)
M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7   differ (XOR 0.05 to 15.1 um2 a layer)
V7, M8, V8, M9                                   same
================================================ ====================================

So the metal revision changes the twelve masks from V1 to M7.

Slack of the paths through the changed nets
-------------------------------------------

Worst setup slack at the slow corner and worst hold slack at the fast corner
of the paths through each changed net, from the flow's extraction of
``metal_fix`` (``make fix-paths REV=metal_fix``). The four tie nets carry
constants and are not timed.

=================== ========= ======== =================== ========= ========
Net                 Setup ps  Hold ps  Net                 Setup ps  Hold ps
=================== ========= ======== =================== ========= ========
u_fetch._03801_     +64.7     +122.6   u_fetch._07434_     +29.5     +95.8
eco_busy_n          +78.3     +140.1   eco_generate0_n     +29.5     +104.3
net2339             +446.7    +100.1   net6323             +56.2     +104.1
eco_load            +336.2    +100.1   eco_addend0_n       +29.5     +104.3
net2336             +230.7    +136.2   eco_addend0         +249.9    +111.5
u_fetch._05878_     +201.5    +97.9    net8301             +75.2     +104.1
eco_load_n          +357.2    +97.9    u_fetch._07435_     +51.7     +98.5
u_fetch._04082_     +74.5     +64.0    eco_generate1_n     +64.5     +98.5
eco_clear           +64.7     +64.8    u_fetch._07748_     +39.8     +114.5
net1501             +111.4    +122.5   eco_addend1_n       +39.8     +98.5
eco_clear_n         +92.5     +79.3    u_fetch._07436_     +62.2     +117.8
net9823             +437.5    +68.6    u_fetch._07747_     +55.7     +122.1
u_fetch._07437_     +104.1    +135.7   eco_addend2         +55.7     +117.8
net2655             +121.1    +126.6   eco_addend3         +138.7    +126.6
u_fetch._07743_     +115.0    +126.6   eco_addend3_n       +138.7    +126.6
=================== ========= ======== =================== ========= ========

The worst of them is the path from ``generate_count[0]`` through the new
inverter and multiplexer into the adder, +29.5 ps, which is also the block's
worst in the flow's timing. Sign-off's worst over the block is +40.6 ps.

Sign-off
--------

Both runs were whole ``signoff run ... --record -j 12`` on the layouts above,
one at a time, at commit 8b6f11c's sources and flow (the ECO list's comments
changed after, and the stage rebuilt the same DEF). ``make checks`` passed on
both: power-up in four states, scan shift through the 16 chains (both
netlists of ``spares``, the routed one of ``metal_fix``), the floorplan check
with the spare grid, the routed netlist against the RTL, the timing models and
the abstract.

::

    SIGNOFF PASS tce_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tce_metal_fix: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       9 of 9 items passed, 317 s
        base_layers 0 changes; ports, pins, pin_order, outline 0 changes; layer/V7, M8, V8, M9 0 changes
        cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 35
    PASS  equiv        6 of 6 items passed: 20761 of 20761 registers' next states proved equal
    PASS  rtl          6 of 6 items passed: 20774 of 20774 registers' next states proved equal to the RTL

The bench of ``metal_fix`` runs ``index_faults`` after the 1.0 test of the
errors run, and passed there in sign-off (Verilator) and in the simulator. On
the ``spares`` RTL, in a scratch copy of the ``metal_fix`` sources with
``01-rd_sort.patch`` reversed, the same case hangs, and the bench stops it:

::

    NOTE index faults with one ID
    BENCH FAIL cycle 1606: no progress: ... 1 in flight, 0 reads outstanding, ...
      expand 0 has delivered 76 of 3072 blocks

1.1 against spares against metal_fix
------------------------------------

Sign-off figures (``report.json``) unless the row names the flow. The 1.1
column is release 1.1's record (``runs/overlap.rst``).

============================== ============== ============== ==============
Figure                         1.1 base       spares         metal_fix
============================== ============== ============== ==============
setup slack, worst             +34.4 ps       +45.6 ps       +40.6 ps
hold slack, worst (FF)         +8.8 ps        +9.5 ps        +9.5 ps
TNS                            0              0              0
delay cells (netlist)          5,635          6,493 (298     6,493
                                              spare)
power, workload (TT)           71.6 mW        72.24 mW       72.24 mW
  clock                        \              9.34 mW        9.34 mW
  sequential                   \              16.10 mW       16.10 mW
  combinational                \              6.31 mW        6.31 mW
  macros                       \              40.50 mW       40.50 mW
  leakage                      \              1.38 mW        1.38 mW
IR drop                        0.92%          0.98%          0.98%
cells after synthesis          82,758         82,758         81,947 (fixed
                                                             RTL)
cells, routed (flow)           96,436         99,616         99,616
utilization, routed (flow)     55.6%          56.7%          56.7%
global-route overflow (flow)   163            153            153
expand, blocks a cycle         0.9872         0.9872         0.9872
short expand, blocks a cycle   0.4616         0.4616         0.4616
fetch, share of bound          0.958          0.958          0.958
hit to address, cycles         7              7              7
============================== ============== ============== ==============

Release 1.1's record has the total power only; its groups were not split
then. The 1.1 delay-cell, cell and overflow counts are from the rebuild of
release 1.1 in this checkout (routed netlist equal by SHA-256 to the release).
Power and IR rose by about 0.6 mW and 0.06 points with the spares' leakage and
the spare flops' clock pins.

Released start
--------------

The base layers of ``spares`` are released as this build. The SHA-256 of its
routed DEF and netlist are the start of any metal ECO
(``eco/metal_fix/start.sha256``), and the ECO stage refuses any other start:

======================== ==================================================================
File                     SHA-256
======================== ==================================================================
11_final.def             681c94c9693af67e07605ce02ae6549e52cbb22fb512ef9900ee63abbff45d16
11_final.v               d63f54a47ac54bf1a3756b18670b2331044325a91fe04323202b5cd8fd3eefd5
11_final.gds, release    aa2f305cd2eee7a1b5468b2a77164cab7956d600646b4cb2a724e9f168cd28fb
======================== ==================================================================

The GDS carries the time it was written in its header, so its digest changes
with every build (512642f6... for the build of the recorded run). The release
build's GDS equals that one on all 49 layers (``scripts/gds_layers.py``,
``differs: none``), and the ECO stage therefore checks the DEF and the
netlist.

Release runs
------------

In a clean checkout of 04124aa with an empty ``build/``:

* ``make final`` of the five earlier revisions (three, then two, side by
  side at 5 threads) gave routed netlists, abstracts and DEFs equal by
  SHA-256 to those that the same command gave in a clean checkout of release
  1.2 (117665e), whole files and from ``DIEAREA`` on. The netlists are those
  of releases 1.0 to 1.2 (``bcc9cc88`` base, ``92bba75e`` zm, ``cc2ae55d``
  overlap, ``f23bb8a7`` zm_overlap, ``40949772`` fast) and the grade's
  abstract is ``ec539253``. Their configurations, constraints, sources and
  patch sets are unchanged since 117665e (``git diff``), so these rebuilds
  stand for their release runs.
* ``make release REVS="spares metal_fix" SIGNOFF_CORES=12`` rebuilt
  ``spares`` with the recorded DEF and netlist digests, and the ECO stage
  accepted it as its start (``start digests match``) and gave the recorded
  ``metal_fix`` DEF and netlist again (``9461fae3...``, ``d572a95a...``).

* ``spares``: SIGNOFF PASS, 30 passed, nothing open, all 26 recorded figures
  matched (28 of 28 record items), at 04124aa.
* ``metal_fix``: the first release run, at 04124aa, failed gatesim, size,
  equiv and record, because ``make final REV=metal_fix`` did not synthesize
  the fixed RTL that ``files.synth`` names; in the working build it had been
  made by hand. ``make final`` now makes it (48dace5), and the release run of
  ``metal_fix`` at 48dace5 in the same checkout gave SIGNOFF PASS, 30 passed, nothing open, 28 of 28 record items matched, with [frozen] ``base_layers`` against the rebuilt ``spares``, every cell figure 0, 35 nets rerouted, setup +40.6 ps and hold +9.5 ps.
* ``make handoff REVS="spares metal_fix"`` at 48dace5 collected and checked both revisions' views, ``tce_spares.tsv`` beside each and ``tce.eco`` beside ``metal_fix``'s, each manifest naming 48dace5 with a clean tree.

Open
----

* Case 25 stays open in releases 1.0 and 1.1 and in the zero-mask drops, whose
  sources are locked as released. ``spares`` keeps it by design.
* The spare flops are RVT (see Spare plan).
* The spare grid leaves points up to 11.3 um from a cluster, over the plan's
  10 um, in the channels beside the macros.
* The nets that carry ``pushed``, ``b_go``, ``new_command`` and
  ``generate_count`` were found by tracing and random patterns, not by a tool;
  equivalence is what proves the ECO.
