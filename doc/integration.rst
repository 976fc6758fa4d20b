Integration notes
=================

``tce`` is a flat hard block of 223.560 x 173.070 um in ASAP7 with ten SRAM
macros inside. The NPU carries two tensor compression engines, and each is an
instance of this block unchanged. Both revisions (the base and the zero-mask
revision) have the same outline, keep-out, macro placement, pin positions and
power grid, so either revision can fill either engine's place. What is seen
at the pins is specified in the interface note (*Interface of the tensor
compression engine*).

Figures below come from three runs, named in each table:

============== ===============================================================
Run            What it is
============== ===============================================================
freeze         ``make final`` at d7e1477 on the frozen RTL (2327ac7), both
               revisions, layouts in ``build/REV/11_final.*``
sign-off       the recorded ``make signoff`` with the testbench of 84371a8 on
               the freeze layouts (``build/signoff/tce/``,
               ``build/signoff/tce_zm/``)
checks         ``make checks`` within that ``make signoff``, on the routed
               netlists of the freeze layouts
============== ===============================================================

The recorded ``make signoff`` from an empty build at commit 5cfbfe5 rebuilt
both layouts byte for byte and gave the same sign-off figures
(``runs/release.rst``), so every figure below stands for it too.

The flow's slow and fast corners use the kit's SS (0.63 V, 100 C) and FF
(0.77 V, 0 C) libraries. Sign-off times SS, TT (0.70 V, 25 C) and FF, and
takes power and IR drop at TT.

Releases
--------

Releases 1.0, 1.1 and 1.4 are built in both revisions, and releases 1.2 and
1.3 in the base only. Release 1.4 also has a 1.2 GHz grade. Make selects each
by ``REV``:

======= ============== ================ ===================================
Release Revision       ``REV``          Sign-off configuration
======= ============== ================ ===================================
1.0     base           ``base``         ``signoff/tce.toml``
1.0     zero-mask      ``zm``           ``signoff/tce_zm.toml``
1.1     base           ``overlap``      ``signoff/tce_overlap.toml``
1.1     zero-mask      ``zm_overlap``   ``signoff/tce_zm_overlap.toml``
1.2     base, 1.2 GHz  ``fast``         ``signoff/tce_fast.toml``
1.3     spare cells    ``spares``       ``signoff/tce_spares.toml``
1.3     metal fix      ``metal_fix``    ``signoff/tce_metal_fix.toml``, built
                                        at commit 2a5b3e0
1.4     base           ``fixed``        ``signoff/tce_fixed.toml``
1.4     zero-mask      ``zm_fixed``     ``signoff/tce_zm_fixed.toml``
1.4     base, 1.2 GHz  ``fast_fixed``   ``signoff/tce_fast_fixed.toml``
======= ============== ================ ===================================

Release 1.1 is a functional change to both revisions of 1.0. It is kept as a
patch set under ``eco/overlap/``, which make applies to a copy of the 1.0
sources, on top of the zero-mask patches for ``zm_overlap``. The outline,
keep-out, macro placement, pin positions, power grid and constraints are those
of 1.0, and no pin or register changes. At the pins 1.1 differs only in how
expand commands are handled:

* Expand commands overlap. A command can be taken while earlier ones still
  wait for read data, once every earlier command has issued its last index
  read and read tags are free for the new command's first reads.
* Blocks and completions still leave in command order, and an error changes
  only its own command.
* Back-to-back short expands no longer wait a NoC round trip each, so they
  run several times faster (target in the interface note, Expand). Long
  expands, compression and the bound from a header hit to its read keep the
  goals of 1.0.

A DMA that offers expand commands as ``dma_xcmd_ready`` allows works with both
releases. The figures in this note are those of release 1.0. Those of release
1.1 are in the README (Release 1.1) and in the run record of release 1.1.
Release 1.1 is commit c79bfc9: ``make handoff REVS=overlap`` and ``REVS=zm_overlap``
collect its views under ``build/handoff/overlap`` and
``build/handoff/zm_overlap``, with the same file names as those of 1.0.

Release 1.2 is the base of release 1.1 for the NPU's 1.2 GHz grade. It has the
outline, keep-out, macro placement, pin positions and power grid of 1.0, and
the pins, registers and rules of 1.1. At the pins it differs from 1.1 only
in timing:

* ``clk`` is 833 ps and ``reg_clk`` 1666 ps, still divided by two from the
  core clock. Scan still shifts at 10 ns.
* Every port budget keeps its share of the period (Pins and budgets).
* It reads further ahead and holds more index lines for install, so its reads
  can come in another order and at other times than in 1.1, within the rules
  of the interface note. The NoC latency of 200 ns is 240 of its cycles.

It takes an engine's place in the 1.2 GHz NPU only. Its views are collected by
``make handoff REVS=fast`` under ``build/handoff/fast``, with the same file
names, and its constraints and timing models are at 833 ps.

Release 1.3
~~~~~~~~~~~

Release 1.3 is the production revision of release 1.1 (the base with
overlap) in two revisions that share their base layers. The base layers are
the device layers through the contacts, with every cell, spare, filler and tap
in its place. ``spares`` is the 1.1 base laid out again with clusters of spare
cells and no RTL change, and it behaves at the pins exactly as the 1.1 base.
``metal_fix`` keeps the base layers of ``spares`` and changes only
interconnect masks, to fix the hang of design review case 25 (Known
limitations). The layers whose shapes differ from the ``spares`` GDS are
listed in the run record of ``metal_fix`` (``runs/metal_fix.rst``, masks that
changed). The supply grid (V7, M8, V8 and M9) is not among them. Both
revisions have the outline, keep-out, macro placement, pin positions and power
grid of 1.0, and the pins, registers, clocks and budgets of 1.1.

The production tape-out takes the base layers of ``spares`` with the metal
layers of ``metal_fix``.

``make handoff REVS="spares metal_fix"`` collects the views of both under
``build/handoff/spares`` and ``build/handoff/metal_fix``, with the file names
of Views. Each folder also holds the spare map ``tce_spares.tsv``, one line a
spare:

=============== ===============================================================
Column          Content
=============== ===============================================================
instance        ``spare_xCCyRR_<kind>``, CC the column and RR the row of the
                spare's grid cell
cell            library cell
x, y            location in um
orientation     orientation of the instance
cluster         the cluster that holds the spare
state           ``free``, or ``used`` by an ECO
=============== ===============================================================

The ECO list (``metal_fix.eco``) lies beside the views of ``metal_fix``. A
later metal ECO must start from the released ``spares`` database, whose
routed DEF and netlist must match the SHA-256 digests recorded at its release
(``eco/metal_fix/start.sha256``), and take its cells from the spares that the
map of ``metal_fix`` shows free.

The spares are in the power and IR figures of both revisions at no switching.
Only the spare flops' clock pins toggle.

Release 1.4
~~~~~~~~~~~

Release 1.4 mends three faults of every earlier release and the hang of case
25 in the zero-mask revision (Known limitations). It has three revisions,
each laid out anew on the 1.0 floorplan with the outline, keep-out, macro
placement, pin positions and power grid of 1.0: ``fixed`` is the 1.1 base
with the fix of ``metal_fix`` and the spare grid of ``spares``, ``zm_fixed``
the 1.1 zero-mask revision, and ``fast_fixed`` the grade of release 1.2. Each
has the pins, registers, clocks and budgets of the release it mends, and
differs from it at the pins only as the interface note's Release 1.4 says.

The production tape-out of release 1.4 takes every layer of ``fixed``. Its
spares are all free, and a later metal ECO starts from its released database,
whose routed DEF and netlist digests the hand-off manifest records.

``make handoff REVS="fixed zm_fixed fast_fixed"`` collects the views of the
three under ``build/handoff/REV``, with the file names of Views, and the spare
map of ``fixed`` beside its views.

Placement
---------

The block is long east-west. Signal pins sit on three edges and none on the
north edge:

============ ================================ ======== ====== ================
Edge         Ports                            Layers   Pins   Span (um)
============ ================================ ======== ====== ================
west, south  ``dma_ccmd_*``, ``dma_in_*``,    M4, M6   391    y 2.3 to 86.4
half         ``dma_crsp_*``
west, north  ``dma_xcmd_*``, ``dma_out_*``,   M4, M6   389    y 86.7 to 170.8
half         ``dma_xrsp_*``
east, south  ``axi_aw*``, ``axi_w*``,         M4, M6   359    y 2.3 to 78.9
part         ``axi_b*``
east, north  ``axi_ar*``, ``axi_r*``          M4, M6   325    y 79.1 to 148.4
part
south        ``axil_*``, ``irq``, clocks,     M5, M7   144    x 38.5 to 95.7
             resets, scan
============ ================================ ======== ====== ================

Spans are pin centres in the block's own coordinates, origin at the southwest
corner (freeze LEF, both revisions). Pins are in the bit order of the port
registers.

The 20 x 20 um keep-out at the northeast corner holds the NPU's thermal sensor
and process monitor. In the block it is a placement blockage from (201.366,
150.660) to the core corner (221.400, 170.910), and a routing blockage on M1
to M7 from (201.366, 150.660) to the die corner (223.560, 173.070). The
block's M8 and M9 power straps cross it. The east pins end at 148.4 um, below
the keep-out.

Orientation
~~~~~~~~~~~

Only R0 puts the pin edges and the keep-out where the specification wants
them. A mirrored block still routes, because its pins stay on layers that run
across their edge, but each mirror moves an edge or the keep-out:

=========== ========== ========== ============ ============ ===================== =====================
Orientation DMA pins   AXI4 pins  Other pins   Keep-out     M9 straps (x)         M8 straps (y)
=========== ========== ========== ============ ============ ===================== =====================
R0          west       east       south        northeast    VSS 4.86 + 10.8 k,    VSS 4.86 + 10.8 k,
                                                            VDD 10.26 + 10.8 k    VDD 10.26 + 10.8 k
MY          east       west       south        northwest    VSS 2.70 + 10.8 k,    as R0
                                                            VDD 8.10 + 10.8 k
MX          west       east       north        southeast    as R0                 VSS 6.21 + 10.8 k,
                                                                                  VDD 11.61 + 10.8 k
R180        east       west       north        southwest    as MY                 as MX
=========== ========== ========== ============ ============ ===================== =====================

Strap positions are centres from the instance's west or south edge after the
mirror. A mirror also reverses the order of the pins along the edges that
cross its axis. MY reverses the south pins. Under MX the expand DMA pins take
the south half of the west edge, and the AXI4 read channels the south part of
the east edge, next to the keep-out in the southeast corner. The supply nets
keep their order (VDD 5.4 um east or north of VSS), but the strap tracks move
by 2.16 um in x under MY and by 1.35 um in y under MX, because the straps are
not centred in the outline. A mirrored instance therefore meets a chip grid
laid out for an R0 instance only if its origin is shifted by that amount. A turned block (R90, R270) would put
M4 and M6 pins on edges along which those layers run, and is not considered.

Two engines
~~~~~~~~~~~

Both instances are placed R0. They can sit in two ways:

* Stacked, with the same x. Both DMA edges face west and both AXI4 edges
  east. The M9 straps of the two blocks lie on the same tracks, so the chip's
  M9 straps can run straight through both. The upper block's south pins (144,
  x 38.5 to 95.7 um) face the lower block's north edge, which has no pins, so
  the gap between them must hold the routes of those pins. The lower block's
  keep-out is then reached from that gap or from the east. M8 straps line up
  when the y offset between the two origins is a multiple of 10.8 um.
* Side by side, with the same y. The west block's AXI4 edge (684 pins) faces
  the east block's DMA edge (780 pins), so the channel between them carries
  the west block's NoC port and the east block's DMA ports. The west block's
  keep-out sits at the north end of that channel. M8 straps line up across
  both blocks, and M9 straps stay on one 10.8 um grid when the x offset between
  the two origins is a multiple of 10.8 um.

Clocks
------

``clk`` runs at 941 ps and ``reg_clk`` at 1882 ps. Each has a tree of its own
from its pin. Insertion delay from the pin to the flops, by the flow's
extracted timing (freeze, ``build/REV/reports/11_final_clock.txt``):

======== ====== =========================== ======= =========================== =======
Clock    Corner Base: mean (min to max)     Skew    Zero-mask: mean (min to     Skew
                                                    max)
======== ====== =========================== ======= =========================== =======
clk      slow   213.5 ps (201.0 to 222.9)   21.9 ps 222.7 ps (211.1 to 233.6)   22.5 ps
clk      fast   126.6 ps (118.5 to 138.1)   19.6 ps 133.6 ps (124.0 to 143.4)   19.4 ps
reg_clk  slow   221.9 ps (220.4 to 222.6)   2.2 ps  232.2 ps (230.9 to 233.3)   2.3 ps
reg_clk  fast   130.1 ps (128.4 to 130.9)   2.5 ps  136.0 ps (134.9 to 137.4)   2.5 ps
======== ====== =========================== ======= =========================== =======

The ``clk`` tree has 17,469 flop sinks in the base and 18,236 in the drop, and
the ``reg_clk`` tree 146 in both. Sign-off gives the mean clock arrival at the
registers, from which the port budgets count (sign-off, ``clock_arrival_*`` in
``report.json``):

======== ======== ========= ==========
Clock    Corner   Base      Zero-mask
======== ======== ========= ==========
clk      SS       216.2 ps  223.8 ps
clk      TT       159.8 ps  166.5 ps
clk      FF       128.5 ps  134.7 ps
reg_clk  SS       222.1 ps  231.1 ps
reg_clk  TT       164.5 ps  171.1 ps
reg_clk  FF       130.3 ps  135.5 ps
======== ======== ========= ==========

The SRAM clock pins hang on the ``clk`` tree at taps of their own, chosen to
cover hold at the SRAM inputs. In the base their latency is 191.1 to 230.2 ps
at the slow corner (22.5 ps before to 16.7 ps after the ``clk`` mean) and
110.8 to 147.1 ps at the fast corner. In the drop it is 173.2 to 244.2 ps slow
(49.5 ps before to 21.5 ps after the mean, the earliest at ``u_wr_stage0``)
and 103.6 to 156.4 ps fast (freeze, same report).

Register clock alignment
~~~~~~~~~~~~~~~~~~~~~~~~

``reg_clk`` must be ``clk`` divided by two upstream, with every rising edge on
a rising edge of ``clk`` at the pins, because the paths between the two
domains are timed as synchronous. Inside, buffers between the ``reg_clk`` pin
and its tree delay it until the registers on crossing paths see both clocks
together at the slow corner. Capture minus launch latency on those paths
(freeze, same report, positive helps setup):

=============== ====== ======= ================== ==================
Crossing        Corner Paths   Base               Zero-mask
=============== ====== ======= ================== ==================
reg_clk to clk  slow   2,422   -11.8 to -1.6 ps   -21.8 to -3.1 ps
reg_clk to clk  fast   2,422   -8.1 to +5.2 ps    -11.4 to +4.5 ps
clk to reg_clk  slow   140     +5.6 to +18.1 ps   +6.2 to +21.6 ps
clk to reg_clk  fast   140     +2.7 to +10.7 ps   -0.4 to +11.5 ps
=============== ====== ======= ================== ==================

The drop has 2,523 paths from ``reg_clk`` to ``clk``. Sign-off times both
clocks rising together at the pins. The reports give the skew inside the block
on crossing paths, but not the slack of those paths apart from the others, so
the skew between the two pins that the block tolerates was not measured. A
bound follows from the block's worst slack. Every path, crossings included,
keeps at least +6.6 ps of hold (base at FF, the drop +8.9 ps) and +35.9 ps of
setup (base at SS, the drop +34.0 ps) with the clock uncertainty still counted
(sign-off). A skew between the pins of at most 6.6 ps either way leaves every
crossing path met. Larger skew was not timed.

Resets
------

``rst_n`` and ``reg_rst_n`` are active low. Each is asserted asynchronously and
released through a two-flop synchronizer of its own domain, so the release
reaches the logic two rising edges of that clock after the pin rises. Both
can therefore be driven from an asynchronous source.

* A core reset alone (``rst_n``) drops every command in flight without a
  completion, clears the header cache and the counters, and resets the AXI4
  master. The registers keep their values. The NoC port must be reset with
  ``rst_n``, as AXI4 requires.
* A register reset alone (``reg_rst_n``) returns every register to its reset
  value while core traffic goes on. Completions seen while the register domain
  is in reset set no ``IRQ_STATUS`` bit.
* While a reset is low, and until its release reaches the logic, every ready
  and valid output of the ports in its domain is low (``irq`` too for the
  register reset). The first transfer after a reset can be made in the first
  cycle in which the port's ready is high.

Scan
----

In scan shift both clock pins run at 10 ns from the tester, in step, with
``scan_en`` at 1 and both resets held high. ``scan_en`` also opens every clock
gate through its test enable. In functional operation ``scan_en`` must be 0.
The sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14
hold the ``clk`` flops and chain 15 the ``reg_clk`` flops, so no chain crosses
a domain. The ASAP7 scan flop has only an inverted output, so whether a chain
inverts depends on its length and on the inverters between its flops. Lengths
and inversion as the scan check traced and shifted them (checks):

========================== ================ ========== ================ ==========
Chains                     Base length      Inverted   Zero-mask length Inverted
========================== ================ ========== ================ ==========
0, 1, 3, 7, 9, 13          1,162            no         1,213            yes
2, 8, 14                   1,163            yes        1,214            no
4, 6, 10, 12               1,162            no         1,214            no
5, 11                      1,163            yes        1,213            yes
15 (``reg_clk``)           132              no         132              no
========================== ================ ========== ================ ==========

An inverted chain delivers at ``scan_out[i]`` the complement of the bit shifted
in at ``scan_in[i]``. The chains hold 17,567 flops in the base and 18,334 in
the drop. The 48 flops with asynchronous reset are in no chain: the four
synchronizer flops (``u_core_sync``, ``u_regs_sync``) and 44 valid, ready and
handshake flops at the ports, ``irq`` among them. In shift mode every port has
5 ns outside the block.

Pins and budgets
----------------

Port budgets are counted from the mean clock arrival at the port registers:

=================================== =========== ================ ==============
Ports                               Clock       Outside, 1.0     Outside, 1.2
                                                and 1.1
=================================== =========== ================ ==============
``dma_*``                           ``clk``     375 ps           332 ps
``axi_*``                           ``clk``     470 ps           416 ps
``axil_*``, ``irq``                 ``reg_clk`` 850 ps           752 ps
``scan_in``, ``scan_out`` (func)    ``clk``     470 ps           416 ps
=================================== =========== ================ ==============

The ready inputs of outgoing channels (``axi_awready``, ``axi_wready``,
``axi_arready``, ``dma_out_ready``, ``dma_crsp_ready``, ``dma_xrsp_ready``,
``axil_bready``, ``axil_rready``) drive the load enables of the output registers
through one level of logic, because a registered copy cannot keep one transfer a
cycle. Every other input is captured by a register at the pin. The budgets
assume a ``BUFx4_ASAP7_75t_L`` driving each input and 5 fF on each output.

Power
-----

Signals use M1 to M7 and power uses M1, M2 and M7 to M9. The grid of both
revisions (``flow/pdn.tcl`` with the power grid settings of ``flow/config.mk``):

====== =========== =========== ======================= =================================
Layer  Direction   Width       Pitch, each net         Role
====== =========== =========== ======================= =================================
M1, M2 horizontal  0.018 um    0.54 um                 cell rails, on every row edge
M7     vertical    0.160 um    5.4 um, offset 1.35 um  collect the rails for M8
M8     horizontal  1.6 um      10.8 um, offset 2.7 um  main mesh, ends at the west and
                                                       east edges
M9     vertical    1.6 um      10.8 um, offset 2.7 um  main mesh, the block's supply pins
====== =========== =========== ======================= =================================

Offsets are from the core edge (2.16 um inside the die), and VDD lies 5.4 um
east or north of VSS on M8 and M9. The SRAMs are fed from M4 inside them
through stacks to M7.

The block's supply pins in the LEF are its M9 straps, 20 for VDD and 21 for
VSS, each 1.6 um wide and the full height of the die, with the ends of the M8
straps (15 VDD, 16 VSS) at the west and east edges. The chip grid must meet
the M9 straps along their length, because sign-off fed each net there. The
drop below is therefore the block's own, and adds to whatever the chip grid
drops on the way to the straps.

Power over the workload run of the testbench (about 19.3 us of compress,
expand and both at once, at the TT corner with extracted parasitics), by
sign-off:

=================================== ============ ============
Figure                              Base         Zero-mask
=================================== ============ ============
total                               70.6 mW      71.6 mW
internal                            34.8 mW      35.4 mW
switching                           10.4 mW      10.9 mW
leakage                             1.35 mW      1.36 mW
clock network                       8.76 mW      8.67 mW
sequential                          16.9 mW      17.3 mW
combinational                       6.22 mW      6.97 mW
macro                               38.7 mW      38.7 mW
workload time                       19,263 ns    19,270 ns
workload energy                     1,360 nJ     1,380 nJ
=================================== ============ ============

Clock network, sequential, combinational and macro add up to the total.
Internal, switching and leakage are the Liberty power of cells and macros
alone (46.6 mW and 47.6 mW). The difference is the specification's allowance
for the SRAMs, which sign-off adds to each macro on top of its fakeram view's
own power: 4 mW per 256x128, 3 mW per 64x256 and 0.5 mW per 64x21, 24 mW for
the ten macros. At 0.70 V the total is about 101 mA per engine.

Static IR drop at that power (sign-off, ``ir/VDD.log`` and ``ir/VSS.log``):

====== ============= ============= ========================== ==========================
Rail   Base          Zero-mask     Share of the 3% (base)     Left for the chip grid
====== ============= ============= ========================== ==========================
VDD    4.95 mV,      4.93 mV,      24%                        2.29% (16.0 mV)
       0.71%         0.70%
VSS    4.74 mV,      4.73 mV,      23%                        2.32% (16.3 mV)
       0.68%         0.68%
====== ============= ============= ========================== ==========================

The specification allows 3% static drop per rail in all, so the chip grid
must deliver both supplies to the M9 straps within what the last column
leaves, at the workload power of both engines.

SRAM macros
-----------

The ten SRAMs are the kit's fakeram views and must be replaced by the memory
compiler's views of the same size, pins and pin positions. In the GDS they are
empty cells. All are single-port with registered reads, clocked by ``clk``,
and placed as in both revisions:

================================================ ================= ============ ================= ======
Instance                                         Macro             Size (um)    Lower left (um)   Orient
================================================ ================= ============ ================= ======
``u_fetch.u_hdr_cache.u_hdr_tag0.u_macro``       fakeram7_64x21    5.51 x 11.2  63.666, 157.680   N
``u_fetch.u_hdr_cache.u_hdr_tag1.u_macro``       fakeram7_64x21    5.51 x 11.2  63.666, 144.720   N
``u_fetch.u_hdr_cache.u_hdr_tag2.u_macro``       fakeram7_64x21    5.51 x 11.2  63.666, 131.760   N
``u_fetch.u_hdr_cache.u_hdr_tag3.u_macro``       fakeram7_64x21    5.51 x 11.2  63.666, 118.800   N
``u_fetch.u_hdr_cache.u_hdr_line0.u_macro``      fakeram_256x128   16.72 x 84.0 22.140, 86.400    N
``u_fetch.u_hdr_cache.u_hdr_line1.u_macro``      fakeram_256x128   16.72 x 84.0 38.988, 86.400    FN
``u_fetch.u_rob.u_rob0.u_macro``                 fakeram_256x128   16.72 x 84.0 155.790, 86.400   N
``u_fetch.u_rob.u_rob1.u_macro``                 fakeram_256x128   16.72 x 84.0 172.638, 86.400   FN
``u_compress.u_stage.u_wr_stage0.u_macro``       fakeram7_64x256   33.25 x 46.8 138.726, 2.160    N
``u_compress.u_stage.u_wr_stage1.u_macro``       fakeram7_64x256   33.25 x 46.8 172.098, 2.160    FN
================================================ ================= ============ ================= ======

The fakeram Liberty views are typical only (TT, 0.7 V, 25 C). The flow and
sign-off use them at every corner with a derate of 10% instead of the kit
cells' 5%, so every slow and fast figure on a path into or out of an SRAM is
an estimate. The views ask 50 ps of setup and 50 ps of hold at every input
(``addr_in``, ``wd_in``, ``we_in``, ``ce_in``) and give 218 ps from ``clk`` to
``rd_out``. The worst hold slack at the SRAM inputs (sign-off) is:

====== ===================================== =====================================
Corner Base                                  Zero-mask
====== ===================================== =====================================
SS     +97.2 ps (``u_rob1``, ``addr_in``)    +92.2 ps (``u_wr_stage0``, ``wd_in``)
TT     +52.6 ps (``u_wr_stage0``, ``wd_in``) +47.0 ps (``u_wr_stage0``, ``wd_in``)
FF     +22.8 ps (``u_wr_stage1``, ``wd_in``) +19.1 ps (``u_rob0``, ``wd_in``)
====== ===================================== =====================================

A compiler view that asks more hold at the fast corner than about 69 ps
(50 ps plus the drop's 19.1 ps), or a later clock at the SRAM pin than the
latencies above, needs hold repair in the block before sign-off.

Views
-----

``make handoff`` collects the hand-off views of every revision, or of those
that ``REVS`` names, from the routed builds into ``build/handoff/REV/``
(``base`` and ``zm`` for release 1.0, ``overlap`` and ``zm_overlap`` for
release 1.1, ``fast`` for release 1.2, ``spares`` and ``metal_fix`` for
release 1.3), under the same file names in each.
The constraints and timing models of ``fast`` are at 833 ps.

======================================== ============================================
File                                     Content
======================================== ============================================
``tce.gds``                              layout, with the fakeram macros as empty
                                         cells to be replaced by the memory
                                         compiler's views
``tce.lef``                              abstract
``tce.v``                                netlist
``tce_slow.lib``, ``tce_fast.lib``       timing models at the slow (SS, 0.63 V,
                                         100 C) and fast corners
``tce_slow.spef``, ``tce_fast.spef``     parasitics (ASAP7 has one extraction rule
                                         set, so the two are equal)
``tce_func_slow.sdc``,                   constraints of the ``func`` and ``shift``
``tce_func_fast.sdc``,                   modes, one file for each corner
``tce_shift_slow.sdc``,
``tce_shift_fast.sdc``
``MANIFEST.tsv``                         size and SHA-256 of every file, the source
                                         commit and the stage stamp of each view
======================================== ============================================

The SDC files are written from ``constraints/`` and the routed block's clock
report, and read without any script of ours. Port delays are plain numbers
against the clock at the pin. An input delay is the budget plus the mean
insertion delay of its clock at the file's corner, and an output delay the
budget less it. The clocks must be propagated, and each file is read with its
own corner's libraries and parasitics loaded alone. Before the manifest is
written, every SDC is read on the routed netlist at its corner, and the target
fails on any message from the reader or on a port without a delay that is not
a clock, held constant or a reset.

The committed constraints time the port budgets against one register's clock
pin near the mean arrival, so the hand-off files read slightly differently at
the ports. On the freeze layouts of the base (``make handoff``), the hand-off
SDC gave the same slow-corner setup slack as the flow (+28.2 ps), 3.1 ps more
fast-corner hold slack (+9.4 against +6.3 ps) and 4.7 ps more slow-corner hold
slack. Sign-off's own figures, in the README, stand for the block.

The Liberty models follow the flat routed block within 2 ps at every sampled
port of both revisions (``runs/timing_model.rst``, ``make check-model``).
Their setup and hold arcs already carry the block's 5% derates and their
clock-to-output arcs none, so the NPU's analysis derates the outputs itself
and keeps the inputs as they are. The models hold no clock uncertainty and
cover the ``func`` mode only. Shift timing needs the netlist.

Both revisions have the same outline, keep-out, macro placement and pin positions,
which the floorplan check (``scripts/check_floorplan.py --reference``) and the
drop's sign-off compare.

Known limitations
-----------------

* With one read ID per tag (``CTRL.READ_ID_PER_TAG``) and a NoC that reorders,
  reads reach about half the read channel.
* In release 1.0, back-to-back short expands wait a NoC round trip each,
  because a command is taken only when the previous one has issued its reads.
  Commands of 16 blocks run at 0.070 blocks a cycle in the base and 0.071 in
  the drop (sign-off). Release 1.1 removes the wait (see Releases).
* In releases 1.0 and 1.1, a long expand whose index has a bad length or an
  error response on an index beat can stop for good: the command never
  completes and only a core reset clears it (design review case 25). Expands
  of 800 and 3,072 blocks stopped in the tests, and expands of 250 and 400
  blocks did not. Release 1.2 fixes it, and so do ``metal_fix`` of release
  1.3 and every revision of release 1.4, while ``spares`` keeps it. A DMA driver on 1.0, 1.1 or ``spares``
  should bound the time of a long expand and reset the core when it is
  exceeded.
* In releases 1.0 to 1.3, a stall of ``axi_awready`` or ``axi_wready`` of
  some hundred cycles at the end of a compress command can overflow the
  write descriptor queue. An index line is then lost, or bursts leave with
  ``axi_wlast`` and partial strobes on other beats, and the command still
  completes with status 0. A NoC that can hold either write channel that
  long needs release 1.4.
* In releases 1.0 to 1.3, ``IRQ_STATUS`` and ``irq`` can be set when a
  completion reaches the DMA port, long before its transfer at the pins while
  ``dma_crsp_ready`` is low or an expand's last blocks wait on ``dma_out``. A
  driver on these releases should take the completion from the DMA, not from
  the interrupt. Release 1.4 sets them by the transfer.
* In releases 1.0 to 1.3, a register reset from an asynchronous source that
  lands at a ``reg_clk`` edge while ``READ_ID_PER_TAG`` is 1 and an expand
  issues reads can, rarely, stop the expand side until a core reset. On
  these releases assert ``reg_rst_n`` only together with ``rst_n`` or while
  no expand is in flight. Release 1.4 mends it.
* In every release a multi-bit value that a reset changes can be seen for
  one cycle with some bits old and some new: a counter read during a core
  reset, or ``AXI_ATTR`` on a request offered as a register reset lands.
* The SRAMs have typical views only, so every timing figure on their paths is
  an estimate until the memory compiler's views replace them.
* The abstract covers the keep-out with obstructions on M1 to M7, because the
  specification closes it to cells and to those layers. The chip's flow must
  let the thermal sensor and process monitor overlap the block there.
