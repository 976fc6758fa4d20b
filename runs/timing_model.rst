Timing models against the flat routed block
===========================================

``tce`` is handed off with a Liberty model for each corner
(``11_final_slow.lib``, ``11_final_fast.lib``), written by ``make final`` from
the routed database, the corner's SPEF and the ``func`` constraints without
their driving cells, one corner a session (``flow/views.tcl``). The NPU's timing
uses these models, so we compared them port by port with the flat routed
block. The figures come from the freeze layouts of both revisions (RTL
2327ac7, layouts made at commit d7e1477 by ``make final``), checked with
``make check-model`` at commit e616493. The same check on the empty-build
rebuild of ``release.rst`` gave the same largest differences.

Method
------

Each corner is timed in two sessions of the router's timer. One reads the flat
netlist ``11_final.v`` with the corner's SPEF and propagated clocks. The other
reads a wrapper with one instance of the model cell, linked against the
abstract LEF. Both read the same constraints (``scripts/port_slack.sdc``):

* ``clk`` at 941 ps and ``reg_clk`` at 1882 ps on their ports, propagated,
  and ``scan_en`` held at 0
* plain input and output delays at the interface budgets (DMA 375 ps, AXI4
  and scan 470 ps, AXI4-Lite and ``irq`` 850 ps, 0 ps as the minimum), and
  0 ps on both resets
* a 20 ps transition on every input and 5 fF on every output
* the ``func`` derates (0.95 early and 1.05 late on cells and nets)

For every port we take the worst setup and hold slack of all paths through
it. The sample holds every single-bit port and the lowest, middle and highest
bit of every bus (173 ports, all interfaces). ``--every-bit`` takes all 1,605
ports. The flat session first checks that every driver with a load has
parasitics; the 28 drivers without them are outputs that synthesis left open.

Note that these slacks are not sign-off figures. The delays count from the
clock edge at the port and not from the mean clock arrival at the port
registers, so input hold slack is negative by about the clock insertion delay.
Only the difference between the two columns matters.

Results
-------

Difference is model slack minus flat slack, so a positive value means the
model is optimistic.

======== ====== ============== ============= ============== ==============
Revision Corner Input setup    Input hold    Output setup   Output hold
                (ps)           (ps)          (ps)           (ps)
======== ====== ============== ============= ============== ==============
base     slow   0 to +1.7      0.0           -0.5 to -0.1   -0.3 to 0.0
base     fast   0 to +1.7      0.0           -0.4 to -0.2   -0.4 to 0.0
zm       slow   0 to +1.9      0.0           -0.6 to -0.2   -0.3 to 0.0
zm       fast   0 to +1.9      0.0           -0.4 to -0.2   -0.4 to 0.0
======== ====== ============== ============= ============== ==============

Each row compares 282 slacks (70 input setup, 68 input hold, 72 of each on
the outputs). Over every bit the largest difference is +2.0 ps in the base and
+1.9 ps in the drop, and the outputs stay within -0.6 ps. Both revisions pass
at the 5 ps bound. The check takes about 12 s a revision.

An excerpt of the base's slow table:

======================= ============= ======== ========= ========
Port                    Check         Flat ps  Model ps  Diff ps
======================= ============= ======== ========= ========
``dma_in_valid``        input setup   616.9    616.9     +0.0
``dma_in_valid``        input hold    -119.5   -119.5    +0.0
``dma_ccmd_valid``      input setup   622.2    622.2     +0.0
``dma_out_valid``       output setup  108.3    108.1     -0.2
``dma_xrsp_valid``      output setup  191.8    191.6     -0.2
``axi_awvalid``         output setup  89.0     88.7      -0.2
``axi_bresp[1]``        input setup   532.6    534.3     +1.7
``axi_rdata[0]``        input setup   477.9    478.0     +0.0
``axil_wdata[0]``       input setup   1095.3   1095.3    +0.0
``irq``                 output setup  655.6    655.5     -0.1
``rst_n``               input setup   1002.4   1002.4    +0.0
``scan_in[7]``          input setup   546.1    547.1     +1.0
``scan_out[7]``         output setup  8.8      8.3       -0.5
``scan_out[7]``         output hold   397.0    396.7     -0.3
======================= ============= ======== ========= ========

Differences and their cause
---------------------------

* Input setup is optimistic in the model on ports with a long wire to their
  first cell. ``axi_bresp[1]`` has 18 fF on its pin net and 12.9 ps of wire
  to its first buffer, where the flat analysis sees the 20 ps transition grow
  to 54 ps. The difference grows with the input transition: the two agree
  within 0.01 ps at 0 ps, and differ by +1.7 ps at 20 ps and +3.7 ps at 40 ps
  (base, slow). Taking the late net derate off that wire in the flat analysis
  closes 0.6 ps of it. We did not trace the rest further. Input hold agrees within 0.05 ps everywhere.
* Clock-to-output is 0.1 to 0.6 ps pessimistic in the model. The difference
  stays the same at 11.52 fF, a point of the load table, and without any
  derate, so it lies in the model's arcs themselves and not in interpolation.
* The setup and hold arcs carry the ``func`` derates, and the clock-to-output
  arcs carry none. With the derates left out of both analyses, the inputs
  differ by -11 to -27 ps on setup and -13 to -18 ps on hold, while the
  outputs still agree within 0.5 ps (base, slow). An NPU analysis therefore
  applies its own derate to the outputs, but keeps the block's 5% on the
  inputs whatever it uses itself.
* The model carries no clock uncertainty. Neither analysis applies any and
  the two agree, so the NPU's analysis adds its own.

The 5 ps bound sits above the 2.0 ps seen here at a 20 ps transition and
leaves room for the slew effect above. A dropped arc, or a 5% change of a
clock-to-output arc, moves a slack by more than 20 ps. The check was seen to
fail on a slow model with the late ``cell_rise`` of ``dma_out_valid`` scaled
by 1.05 (-23.1 ps), on a fast model without the setup arc of ``dma_in_valid``
(timed on one side only), and on a model whose ``irq`` pin was renamed
(missing port).

What the model covers
---------------------

The model covers the ``func`` mode at the slow and fast corners: setup and
hold of every input that reaches a register, clock-to-output of every output
driven by one, the clock insertion of ``clk`` and ``reg_clk``, and a setup
check on both resets, which here agrees with the flat recovery check. It
leaves out:

* The shift mode. Scan data has only its ``func`` arcs, with ``scan_en`` at
  0, so shift timing at 10 ns needs the flat netlist or a model of its own.
* The relation of ``reg_clk`` to ``clk``. Each clock has arcs of its own, and
  the model cannot say that every rising edge of ``reg_clk`` must fall on one
  of ``clk`` at the pins (integration notes, Register clock alignment).
* Internal paths. Register-to-register paths, the crossings between the two
  clock domains and the macros' paths lie inside the block and were timed by
  sign-off.
* Hold on the resets, which is false in ``func``, and the resets' own bound
  of one period (``set_max_delay``), which the NPU's constraints must give.
* Any OCV beyond the flat 5% derates of ``func``, which are applied as
  described above.
* 61 unused inputs and constant outputs, such as ``axi_rlast`` and
  ``axi_bid``. They have no arc in the model and no path in the flat block.
* Real SRAM timing. The fakeram macros have typical views only, at both
  corners, so both models hold the same estimated macro timing inside.

The early clock-to-output times stand in a second timing group of each output,
marked with ``sdf_cond``. The router's timer takes the smaller of the two for
hold and the larger for setup. We did not read the models with another timer.

Not checked
-----------

Only a 20 ps input transition and a 5 fF load were compared in the check,
with spot runs at 0 and 40 ps and at 11.52 fF. The shift mode was not
compared, and no sign-off run was made for this note.
