Both revisions from an empty build, and release 1.0
===================================================

This record covers the runs that close the design: both revisions rebuilt
from a clean checkout with an empty ``build/``, the recorded sign-off of each
with the locked outline goals, and the release run under the release bars.

Rebuild from an empty build
---------------------------

A clean clone of commit 79b129c, with ``build/`` pointing at an empty folder,
ran ``make final`` for both revisions side by side at 5 threads each. Each
took about 13 minutes from synthesis to the views. The synthesized netlists,
the scan netlists, the placed and the routed layouts and the final netlists
came out byte for byte equal to those of the freeze pass (``cmp`` of
``1_synth.v``, ``3_scan.def``, ``6_place.def``, ``11_final.def`` and
``11_final.v``), so every figure of ``freeze_pass.rst`` that comes from the
flow stands for this build too. The flow's own timing:

============================= ============ ============
Figure                        Base         Zero-mask
============================= ============ ============
routed setup WNS, slow        +28.2 ps     +25.4 ps
routed hold WNS, fast         +6.3 ps      +8.6 ps
TNS, both corners             0            0
router markers                0            0
routed ECO                    no change    no change
============================= ============ ============

Recorded sign-off
-----------------

``make signoff`` then ran in the same checkout at commit 5cfbfe5, which
adds to the flow's commit only the project checks' equivalence of the routed
netlist, the hand-off target and documents. The stages were found up to date,
so for each revision it ran ``make checks`` and a whole recorded sign-off at 8
cores, base first.

The project checks passed on both revisions: power-up in four states, scan
shift through all 16 chains of the placed and the routed netlist, the routed
layout check (the drop against the base), and the routed netlist proved equal
to the RTL. The timing model and abstract checks, which joined ``make checks``
after 5cfbfe5, were run on the same build from commit 45c3a80 and passed too
(largest model difference +1.7 ps in the base and +1.9 ps in the drop).

The base passed in 91 minutes, with the two outline goals of the copied lock:

::

  PASS  bench        16 of 16 items passed, 490 s
  PASS  rtl          6 of 6 items passed, 2052 s
  PASS  slack        48 of 48 items passed, 2277 s
  PASS  ir           2 of 2 items passed, 2878 s
  PASS  drc          3 of 3 items passed, 3330 s
  PASS  mutants      2 of 2 items passed, 3438 s
  PASS  clocks       16 of 16 items passed, 5440 s
  PASS  goals        8 of 8 items passed, 0 s
     pass die_area_um2/min - 38692 (at least 38600)
     pass die_aspect_ratio/max - 1.2917 (at most 1.35)
  N/A   record       26 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tce: 28 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults, record

Its figures equal those of the freeze pass's recorded run (setup +35.9 ps,
hold +6.6 ps, 70.6 mW, IR 0.71% and 0.68%, 30 of 30 and 19 of 20 mutants), and
``runs/signoff.csv`` gained only the new figure ``die_aspect_ratio``
(1.29173). The audit behind clocks, sdc, constrained and exceptions took 91
minutes here against 76 before, while other work shared the machine.

The drop passed in 72 minutes, [frozen] included, which now also keeps the
base's ports:

::

  PASS  frozen       4 of 4 items passed, 720 s
     pass ports - 0 changes
     pass pins - 0 changes
     pass pin_order - 0 changes
     pass outline - 0 changes
  PASS  rtl          7 of 7 items passed, 1930 s
     note: not a full proof: 1 of 57099 compare points rest on 20000 random
     cycles (u_compress.u_ctrl.judge_past_top)
  PASS  mutants      2 of 2 items passed, 3522 s
  PASS  goals        8 of 8 items passed, 0 s
  figures: ... power_mw=71.625 setup_slack_ns=0.034007 hold_slack_ns=0.00888
  fetch_share_of_bound=0.95854 expand_share_of_target=1.0138 die_aspect_ratio=1.2917
  SIGNOFF PASS tce_zm: 29 passed; not applicable: antenna, rebuilt, levels,
  faults, record

Its figures too equal the freeze pass's. The routed netlist of the drop was
proved equal to its RTL by ``make check-equiv-final`` in the checks before the
run (``Verdict: EQUIVALENT (exit 0)``), which covers the one register that the
rtl check leaves to random cycles (``closure.rst``). The whole ``make signoff``
took 179 minutes, and ``signoff/pending`` stayed empty.

Worst port paths by interface, from these runs (``scripts/port_budgets.py``,
slack in ps, setup at SS and hold at FF over each interface's input and
output paths):

================ ================ ================
Interface        Base             Zero-mask
================ ================ ================
DMA              +112.6 / +8.5    +77.7 / +12.7
AXI4             +58.0 / +22.0    +73.9 / +28.5
AXI4-Lite, irq   +800.8 / +9.3    +803.3 / +9.4
scan (``func``)  +154.6 / +6.6    +116.0 / +21.8
================ ================ ================


Release run
-----------

Sign-off refuses ``--record`` together with ``--release`` (``SIGNOFF ERROR:
CI and releases compare figures with the record; write it in a run of your
own``), which a first try of ``make release`` met at once. The release target
now runs without recording, after a recorded ``make signoff``.

The release run of the base ran from the same checkout at commit e829aae,
which holds the new ``runs/signoff.csv``, with the commands that ``make
release`` runs for one revision (``make final``, ``make -k checks``,
``signoff run signoff/tce.toml --release -j 8``). The stages were up to date,
the project checks passed (the timing model and abstract checks among them),
and sign-off passed in 65 minutes with nothing open. Under the release bars
the record check compares the run with ``runs/signoff.csv``:

::

  PASS  mutants      2 of 2 items passed, 2904 s
  PASS  sdc          21 of 21 items passed, 3889 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       28 of 28 items passed, 0 s
     setup_slack_ns 0.035895, recorded as 0.035895 (within 0.0188)
     hold_slack_ns 0.006638, recorded as 0.006638 (within 0.0188)
     power_mw 70.605, recorded as 70.605 (within 1.41)
  SIGNOFF PASS tce: 29 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults

The drop's release run started from the same checkout right after, at 10
cores. The machine stopped during it and its build folder was lost, so it gave
no result. Both release runs were made again for 1.0 (below).

Hand-off views
--------------

``make handoff`` ran in the same checkout at commit e829aae (clean tree) and
collected the views of both revisions. Every hand-off SDC read on the routed
netlist at its own corner with no message, and its slacks lay beside the
flow's:

::

  slack func  slow hand-off SDC: setup    28.2 ps, hold   23.6 ps   flow (slow): setup    28.2 ps, hold   18.9 ps
  slack func  fast hand-off SDC: setup   250.6 ps, hold    9.4 ps   flow (fast): setup   241.2 ps, hold    6.3 ps
  hand-off views of base in build/handoff/base
  slack func  slow hand-off SDC: setup    25.4 ps, hold   27.1 ps   flow (slow): setup    25.4 ps, hold   27.1 ps
  slack func  fast hand-off SDC: setup   251.9 ps, hold    8.9 ps   flow (fast): setup   241.0 ps, hold    8.6 ps
  hand-off views of zm in build/handoff/zm

From the manifests (size in bytes and the first 16 digits of SHA-256):

====================== ================================ ================================
File                   Base                             Zero-mask
====================== ================================ ================================
``tce.gds``            159,104,152 0eaf469511655a96     167,351,152 e2240c85403708ce
``tce.lef``            2,835,706 ae6c6902b19a17de       3,091,975 463f13cfbcf9741a
``tce.v``              18,285,838 bcc9cc8899ce956c      19,942,584 92bba75e603e0b7f
``tce_slow.lib``       4,128,140 c5f605a94e264569       4,132,457 ade08deff5c07309
``tce_fast.lib``       4,250,412 ad5691e055019ca8       4,334,758 4b0930968099af6a
``tce_slow.spef``      113,789,301 f6f1fe8e9fb32984     121,952,622 32a8b977b09a9934
``tce_fast.spef``      same as slow                     same as slow
``tce_func_slow.sdc``  5,877 cc998013d99e8d20           5,873 f8233e9482eef6f8
``tce_func_fast.sdc``  5,876 2cd1122525efaeb2           5,872 a5d1814041bf7f20
``tce_shift_slow.sdc`` 4,998 5696b333e689dc7f           4,994 3a17aaf437979398
``tce_shift_fast.sdc`` 4,998 74d451860421796b           4,994 2f301b84d6253144
====================== ================================ ================================

The two abstracts differ only inside the block's obstructions. Their pins and
outline are equal (``make check-abstract``).

Release 1.0 at commit 73c0eba
-----------------------------

A clean clone of commit 73c0eba, with ``build/`` pointing at an empty folder,
ran ``make final`` for both revisions side by side at 5 threads (14 minutes
for both), then ``make release``: for each revision, base first, ``make -k
checks`` and ``signoff run --release -j 8``, then ``make handoff``. The flow's
stages were found up to date, and the whole ``make release`` took 143
minutes. Commit 73c0eba differs from e829aae only in records (README and
``runs/``), so the sign-off inputs are those of the runs above.

The rebuild gave the same results as the empty build of 79b129c. The routed
netlists, abstracts, Liberty models and SPEF of both revisions have the same
SHA-256 as in the manifests above, and the flow's own timing was the same
(base setup +28.2 ps at slow and hold +6.3 ps at fast, drop +25.4 and +8.6 ps;
TNS 0; global-route overflow 140 and 149; no router marker). Each GDS has
the same size as before but another digest: a GDS stream holds the time at
which it was written (``BGNLIB`` 2026-12-21 09:54 UTC for the base), and the
streams were not compared further.

The project checks passed on both revisions: power-up, scan shift through all
16 chains of the placed and the routed netlist, the routed layout check (the
drop against the base), the routed netlist proved equal to the RTL, the timing
model check (largest difference +1.7 ps in the base, +1.9 ps in the drop) and
the abstract check.

The base's release run passed in 72 minutes with nothing open
(``not_run`` empty, ``release`` true in its ``report.json``), and every
recorded figure matched:

::

  signoff 1.6d: tce (block, asap7)
  PASS  slack        48 of 48 items passed, 1164 s
  PASS  ir           2 of 2 items passed, 2290 s
  PASS  drc          3 of 3 items passed, 3012 s
  PASS  mutants      2 of 2 items passed, 3091 s
  PASS  sdc          21 of 21 items passed, 4338 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       28 of 28 items passed, 0 s
     setup_slack_ns 0.035895, recorded as 0.035895 (within 0.0188)
     hold_slack_ns 0.006638, recorded as 0.006638 (within 0.0188)
     power_mw 70.605, recorded as 70.605 (within 1.41)
  SIGNOFF PASS tce: 29 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults

The drop's release run passed in 63 minutes with nothing open, [frozen]
against the base included:

::

  signoff 1.6d: tce_zm (block, asap7)
  PASS  frozen       4 of 4 items passed, 574 s
  PASS  rtl          7 of 7 items passed, 1852 s
     note: not a full proof: 1 of 57099 compare points rest on 20000 random
     cycles (u_compress.u_ctrl.judge_past_top)
  PASS  ir           2 of 2 items passed, 2100 s
  PASS  drc          3 of 3 items passed, 2859 s
  PASS  mutants      2 of 2 items passed, 2995 s
  PASS  sdc          21 of 21 items passed, 3748 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       28 of 28 items passed, 0 s
     setup_slack_ns 0.034007, recorded as 0.034007 (within 0.0188)
     hold_slack_ns 0.00888, recorded as 0.00888 (within 0.0188)
     power_mw 71.625, recorded as 71.625 (within 1.43)
  SIGNOFF PASS tce_zm: 30 passed; not applicable: antenna, rebuilt, levels,
  faults

The drop's rtl check leaves the same one register to random cycles as
before; ``make check-equiv-final`` in the checks ahead of the run proved the
drop's whole routed netlist equal to its RTL (``closure.rst``).

``make handoff`` then collected the views of both revisions. Every hand-off
SDC read on the routed netlist at its own corner with no message, with the
same slacks as at e829aae (above), and the manifests name commit 73c0eba with
a clean tree. Their digests equal those in the table above except the GDS:

====================== ================================ ================================
File                   Base                             Zero-mask
====================== ================================ ================================
``tce.gds``            159,104,152 bd9cbb6066f3182f     167,351,152 8e577e748bd06d58
====================== ================================ ================================

The 1.0 configurations after release 1.1
----------------------------------------

Release 1.1 locks the 1.0 sources (``rtl/``, ``tb/``, ``design.json``) and
applies its patch set to a copy, so both 1.0 configurations must still build
and pass from the current tree. A clean clone of 5f5d977 (release 1.1's
records on top of c79bfc9), with ``build/`` on an empty folder, ran ``make
final REV=base`` and ``make final REV=zm`` side by side at 5 threads. A first
such rebuild built both and its ``make release REVS="base zm"`` was cut off
when the machine stopped, with its build folder; the second, on a new empty
folder, is the one below.

Both rebuilds gave release 1.0's layouts: the routed netlists and abstracts
have the SHA-256 of the manifests above (``tce.v`` bcc9cc8899ce956c and
92bba75e603e0b7f, ``tce.lef`` ae6c6902b19a17de and 463f13cfbcf9741a). ``make
release REVS="base zm"`` then ran the project checks and the release run of
each, base first, and ``make handoff``, alone on the machine (77 minutes in
all). The project checks passed on both (power-up, scan shift on the placed
and routed netlists, floorplan and layout check, routed netlist equal to the
RTL, timing models within 1.7 ps of the flat timing in the base and 1.9 ps in
the drop, abstracts).
Both release runs gave SIGNOFF PASS with nothing open (``release`` true and
``not_run`` empty in each ``report.json``) and all 28 recorded figures
matched:

::

  signoff 1.6d: tce (block, asap7)
  PASS  slack        48 of 48 items passed, 829 s
  PASS  drc          3 of 3 items passed, 1350 s
  PASS  mutants      2 of 2 items passed, 1459 s
  PASS  sdc          21 of 21 items passed, 2240 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       28 of 28 items passed, 0 s
  figures: ... power_mw=70.605 setup_slack_ns=0.035895 hold_slack_ns=0.006638 ...
  SIGNOFF PASS tce: 29 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults

  signoff 1.6d: tce_zm (block, asap7)
  PASS  frozen       4 of 4 items passed, 329 s
  PASS  slack        48 of 48 items passed, 590 s
  PASS  rtl          7 of 7 items passed, 1472 s
  PASS  drc          3 of 3 items passed, 1632 s
  PASS  mutants      2 of 2 items passed, 1763 s
  PASS  sdc          21 of 21 items passed, 2168 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       28 of 28 items passed, 0 s
  figures: ... power_mw=71.625 setup_slack_ns=0.034007 hold_slack_ns=0.00888 ...
  SIGNOFF PASS tce_zm: 30 passed; not applicable: antenna, rebuilt, levels,
  faults

The drop's rtl check again left its one register to random cycles
(``u_compress.u_ctrl.judge_past_top``, 1 of 57,099 compare points), and the
equivalence check ahead of the run proved the whole routed netlist equal to
the RTL. ``make handoff`` collected both revisions' views; every hand-off SDC
read on the routed netlist at its own corner with no message and gave the
slacks of 73c0eba above, and the manifests name 5f5d977 with a clean tree.
Every digest equals the table of Hand-off views but the two GDS streams,
whose sizes are equal and whose write times differ.

What was not run
----------------

* Sign-off's DRC ran the deck on 83 of the die's 414 windows in each run, as
  it does by design. The other windows were not checked.
* No sign-off run used another draw of mutants (``--seed``) in this round. The
  survivors of the seed-2 draw are in ``freeze_pass.rst``.
