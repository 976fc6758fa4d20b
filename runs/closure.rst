Closure by class of violation
=============================

This record follows each class of violation that the flow or sign-off met from
the first full pass on, with its cause, the fix at the cause and the figures
before and after. The runs are those of the runs table: the first full pass
(rows 2 to 6, ``first_full_pass.rst``), the freeze pass (rows 7 to 11,
``freeze_pass.rst``) and the rebuild from an empty build with its recorded
sign-off (rows 12 to 15, ``release.rst``). Slack is sign-off's own where the
row names a sign-off run, else the flow's extracted timing.

Summary
-------

=================== ======================== ============================== =========================
Class               First met                Fix at the cause               State, empty-build run
=================== ======================== ============================== =========================
setup               trial synthesis          fetch unit reworked            met, +35.9 / +34.0 ps
hold                first pass, routed       routed ECO stage               met, +6.6 / +8.9 ps
slew                first pass, sign-off     repair margin after global     met, worst 0.232 of
                                             route                          0.32 ns
capacitance,        not failed               same margin; scan-enable       met, worst 9.4 of
fanout                                       leaves of 48 loads             23.0 fF
router markers      floorplan (883)          macro and row spacing          0
DRC                 not failed               none needed                    0 judged markers
LVS                 not failed               none needed                    pass
IR drop             not failed               none needed                    0.71% of 3%
netlist read-back   first pass, sign-off     scan-enable net names          pass
structure           first pass, sign-off     reset pin buffers; listed      pass
                                             constants and unread inputs
crossings           not failed               none needed                    pass
antenna             not applicable           ..                             N/A
=================== ======================== ============================== =========================

Setup
-----

The first synthesis of the base (commit 822e89e) estimated the layout 245 ps
short of 941 ps. The worst path ran from the reorder buffer's release data into
the read sorter, where a length FIFO write and the stream lead were computed in
one cycle. The fetch unit was reworked (staged length FIFO writes, exact stream
lead), and every later placement met the clock.

=============================== ========= ========= =========
Run                             Stage     Base      Drop
=============================== ========= ========= =========
822e89e, synthesis estimate     netlist   -245 ps   ..
822e89e, row 1                  placement +41.3 ps  ..
dfd876d, rows 2 and 3           routed    +15.9 ps  +24.4 ps
e29c46c, rows 5 and 6           routed    +21.4 ps  +28.6 ps
d7e1477, rows 7 and 8           routed    +28.2 ps  +25.4 ps
rows 14, 15, sign-off           all modes +35.9 ps  +34.0 ps
=============================== ========= ========= =========

Sign-off reads setup about 8 ps better than the flow's own extracted timing
of the same layout (``freeze_pass.rst``). We did not trace the difference.
The worst paths of the signed-off layouts are in ``worst_paths.rst``.

Hold
----

The macros' inputs need about 50 ps of hold at every corner, and the scan
paths from ``scan_in`` and between neighbouring scan flops have almost no
logic. The clock-tree stage taps the SRAM clocks early from the register tree,
chosen by their fast-corner latency (commit 1a4c9ef, before the first full
pass), and hold repair adds delay cells for the rest. In the first pass the
base's routed database still missed hold by 2.4 ps on four paths at the fast
corner, and the ECO stage, a scripted repair on the routed database, mended
them (835 cells changed). The rebuilt layouts of rows 5 to 8 met hold after
routing, and the ECO stage changed nothing. We did not trace which change
removed the four misses. The margin stays small, about 6 ps.

=============================== ============== ============== ==============
Run                             Hold, fast     Hold buffers   Routed ECO
=============================== ============== ============== ==============
dfd876d base, row 2             +10.7 ps       1,870 at tree  835 cells
e29c46c base, row 5             +5.3 ps        1,977 at tree  none
d7e1477 base / drop, rows 7, 8  +6.3 / +8.6 ps 4,747 / 4,555  none
rows 14, 15, sign-off           +6.6 / +8.9 ps same layouts   none
=============================== ============== ============== ==============

The worst hold path at sign-off is a scan input into a skid buffer's scan
flop (``scan_in[8]`` to ``u_dma_port.u_crsp_skid.spare_data[2]``, +6.6 ps).

Slew
----

The first whole sign-off run of the base failed the slew check at the slow
corner:

::

  fail slew/func/SS: 10 pins over; worst scan_en_l0_110/A 0.335 ns (at most 0.32)

The flow's repair after global routing had used no margin, while sign-off
adds 5% derates and its own extraction. Repair after global routing now works
to a 10% slew and capacitance margin (commit 2a506a9), and no pin has been over
since:

::

  pass slew/func/SS - 0 pins over; worst hold13322/Y 0.2119 ns (at most 0.32)

The drop's worst is 0.232 ns (``rebuffer3482/A``).

Capacitance and fanout
----------------------

No capacitance limit failed in any run. The worst pin is a length FIFO driver
(7.6 fF in the base, 9.4 fF in the drop, against 23.04 fF). Sign-off notes
that neither Liberty nor the SDC limits fanout, so fanout is not judged. The
scan-enable tree, the one net that fans out to every flop, is built with leaves
of at most 48 loads (commit 19d83ce).

Router markers
--------------

The router's checker found 883 markers on the first floorplan, where the
back-to-back macro pairs abutted and rows ran into the keep-out. The macros of
a pair now stand two sites apart and the rows end two sites short of the
keep-out (commit efb1805), and the floorplan stage stops on any marker. Every
detailed route since has ended with no marker, and no run needed a routed
repair of a marker.

DRC
---

Sign-off's DRC passed, with no judged marker, in every whole run that
recorded its result (the freeze pass and the recorded runs; the first run's
summary does not list it). It runs the kit's deck on a sample of the die's windows, and
markers of rules that stock blocks also break are counted apart:

::

  pass deck - ran 258 rules
  note: the deck ran on 83 of the die's 414 windows; --seed draws others
  note: 55000 markers lie in 15 rules that stock blocks break too, and are not judged

The other 331 windows were not checked by any run.

LVS
---

LVS passed on the first run and on every run since. ASAP7 has no LVS deck, so
the check traces the GDS's metal and vias to the cells' pins and extracts no
device:

::

  pass opens - 0 of 88748 nets open
  pass shorts - 0 shorts
  note: asap7 has no LVS deck: the GDS's metal and vias were traced to the
  cells' pins, and no device was extracted

IR drop
-------

The static drop has been within the specification's 3% in every run that
measured it, from the freeze pass on (the first run could not read its
netlist back, and the partial run after that stopped before ir finished),
with the grid of the plan (M8 and M9 mesh, via stacks to the rails and to the
macros' supply stripes). The worst point on each rail is at a header tag macro:

======== ============== ============== ==================
Rail     Base           Drop           Share of the 3%
======== ============== ============== ==================
VDD      0.707% 4.95 mV 0.704% 4.93 mV 24%
VSS      0.677% 4.74 mV 0.676% 4.73 mV 23%
======== ============== ============== ==================

Sign-off feeds each rail with ideal supplies at its M9 pin shapes, so the
chip's own grid drop comes on top. The macro power behind these figures is
the specification's (4, 3 and 0.5 mW a macro), since the fakeram views carry
none, and the figures are estimates.

Netlist read-back
-----------------

The first whole sign-off run could not read the final netlist back:

::

  error run: yosys exited with 1: .../layout/final.v:118880: ERROR: Cannot add
  cell `\scan_en_l0_100' because a signal with the same name was already created

The scan-enable stitching named its buffers and their output nets alike. The
nets are now named apart from their cells (commit e35c9df). rtl, equiv,
structure, crossings, gatesim, power and ir, which had not run, all passed on
the rebuilt base.

Structure
---------

Sign-off's electrical check found a reset pin that met logic with no buffer:

::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

Port buffering in the flow passed over the reset pins. Each reset pin now gets
a buffer of its own at the clock-tree stage, kept from later repair (commits
2a506a9 and e29c46c). The structure check then listed the outputs that are
constant and the inputs that are unread by design (every write uses ID 0, bursts
are INCR, reads start 32-byte aligned, AXI4-Lite answers OKAY, and so on). They
stand under ``[[allow]]`` in both sign-off configurations with their reasons,
and no other latch, loop, constant output, unread input or undriven net is
found.

Crossings
---------

The crossing check has passed on every run that could read the netlist. It
finds the two reset crossings of each domain and nothing unlisted:

::

  pass unlisted/func - 0 crossings with no [[crossing]] entry
  pass reset/rst_n - 2 crossings
  pass reset/reg_rst_n - 2 crossings

The scan chains end on no synchronizer's first stage, because the
synchronizers are kept out of the chains.

Antenna
-------

Not applicable. Sign-off says:

::

  N/A   antenna  note: the kit has no antenna rules

Proof of the drop's routed netlist
----------------------------------

Sign-off's rtl check of the drop proves every compare point but one:

::

  pass registers - 18394 of 18395 registers' next states proved equal to the RTL
  pass random - 0 differences from the RTL in 64 random runs of 20000 cycles
  note: not a full proof: 1 of 57099 compare points rest on 20000 random cycles
  (u_compress.u_ctrl.judge_past_top)

The register keeps its name through synthesis and layout, so naming is not
the cause. Its next state is the carry out of two address sums, one of them the
stream address plus 37 times the block count, written as four terms. Synthesis
builds such a sum as one tree of adders with a single carry network and picks
the tree's form by timing, with no setting that fixes it. The check's reference
builds it as a chain of three adders. The two forms share almost no internal
signal, so the SAT solver must prove the 33-bit carries equal as a whole. On
the check's own leftover problem this took about 216,000 conflicts (21 s),
where the check gives up after 3,000. The base's netlist happens to be built
in a form that the check decides. A proof within that budget would need the
sum written otherwise in the RTL, which the freeze does not allow for a change
that leaves function alone.

The project's equivalence check closes the gap: ``make check-equiv-final``
proves the routed netlist of each revision equal to its RTL, every register
included, with the scan enable held at 0. It is part of ``make checks`` and
so runs before each revision's sign-off. On the freeze layout of the drop it
proved equality in 58 s at 4 threads, and it failed on a copy of that netlist
whose ``judge_past_top`` register took its data from another register.
