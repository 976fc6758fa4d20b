Integration notes
=================

These notes are for the team that places ``tce`` in the NPU. What is seen at
the pins is specified in the interface note (*Interface of the tensor
compression engine*). The NPU carries two engines, and each is this block
unchanged.

Views
-----

``make handoff`` collects the hand-off views of both revisions from the
routed builds into ``build/handoff/base/`` and ``build/handoff/zm/``, under the
same file names in each.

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
``tce_func.sdc``, ``tce_shift.sdc``      constraints of the ``func`` and ``shift``
                                         modes
``MANIFEST.tsv``                         size and SHA-256 of every file, the source
                                         commit and the stage stamp of each view
======================================== ============================================

The SDC files are written from ``constraints/`` and the routed block's clock
report, and read without any script of ours. Port delays are plain numbers
against the clock at the pin. An input delay is the budget plus the mean
insertion delay of its clock, and an output delay the budget less it, with the
slow corner's mean on ``-max`` and the fast corner's on ``-min``. The clocks
must be propagated. Setup should be timed at the slow corner and hold at the
fast corner, because at the slow corner the ``-min`` delays make input hold
read low. Before the manifest is written, every SDC is read on the routed
netlist at both corners, and the target fails on any message from the reader
or on a port without a delay that is not a clock, held constant or a reset.

Both revisions have the same outline (223.560 x 173.070 um die), keep-out,
macro placement and pin positions. The floorplan check
(``scripts/check_floorplan.py --reference``) compares them.

Clocks and resets
-----------------

* ``clk`` runs at 941 ps. ``reg_clk`` must be ``clk`` divided by two upstream,
  with every rising edge on a rising edge of ``clk`` at the pins, because the
  paths between the two domains are timed as synchronous. Inside, the two trees
  are balanced at the crossing registers.
* ``rst_n`` and ``reg_rst_n`` are asynchronous, active low, and each is
  synchronized inside. A core reset also resets the AXI4 master, so the NoC
  port must be reset with it.
* In scan shift both clock pins run at 10 ns from the tester, ``scan_en`` is 1
  and both resets are held high. The sixteen chains run from ``scan_in[i]`` to
  ``scan_out[i]``. Chain 15 holds the ``reg_clk`` flops. The scan flops have
  only an inverted output, so whether a chain inverts depends on its length
  and on the inverters between its flops. ``make check-scan`` prints each
  chain's length and inversion.

Pins and budgets
----------------

The DMA interfaces are on the west edge, the AXI4 master on the east edge (read
channels below the keep-out) and the AXI4-Lite port, interrupt, clocks, resets
and scan on the south edge. Port budgets are counted from the mean clock
arrival at the port registers: 375 ps outside for the DMA, 470 ps for the NoC
and 850 ps for AXI4-Lite.

The ready inputs of outgoing channels (``axi_awready``, ``axi_wready``,
``axi_arready``, ``dma_out_ready``, ``dma_crsp_ready``, ``dma_xrsp_ready``,
``axil_bready``, ``axil_rready``) drive the load enables of the output registers
through one level of logic, because a registered copy cannot keep one transfer a
cycle. Every other input is captured by a register at the pin.

Power
-----

Power straps are on M8 and M9, and signals use M1 to M7. The 20 x 20 um
keep-out at the northeast corner is free of cells and of M1 to M7 and holds the
NPU's thermal sensor and process monitor. Straps on M8 and M9 cross it.

Known limitations
-----------------

* With one read ID per tag (``CTRL.READ_ID_PER_TAG``) and a NoC that reorders,
  reads reach about half the read channel.
* Back-to-back short expands wait a NoC round trip each, because a command is
  taken only when the previous one has issued its reads.
* ``IRQ_STATUS`` can be set a cycle or two before the completion that sets it
  is transferred at the DMA pins.
