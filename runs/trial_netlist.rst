Trial netlist and first placement
=================================

The first full synthesis of the base (commit 822e89e, 32 read tags, slow-corner
libraries of all three threshold voltages, 941 ps) gave 73,027 cells and
10,646 um2 of standard cells, against about 46,000 cells and 7,500 um2 in the
plan.

::

  Note: [FLOW-040] 73027 cells, 17538 of them registers, area 19623.5; the clock
  of 941 ps is missed by 245 ps, by an estimate of the layout

The estimate's worst path ran from the reorder buffer's release data into the
read sorter (``u_fetch/u_rd_sort``). The fetch unit was reworked after this
run (staged length FIFO writes, exact stream lead) and the later placements
below meet 941 ps.

A ``READ_TAGS`` sweep on the same commit showed that the tag count is not the
size lever in this RTL:

========== ======== ===========
READ_TAGS  Cells    Area (um2)
========== ======== ===========
16         70,869   19,399
24         71,909   19,494
32         73,027   19,623
========== ======== ===========

The areas include the 8,977 um2 of macros. We keep 32 tags.

The first placement used the plan's outline (180 x 139 um core, sized for
7,500 um2 of cells). The scan netlist filled 84.9% of the free area, and the
floorplan check failed on its 55% ceiling, although placed timing met 941 ps
(WNS +41 ps at the slow corner, ideal clocks). The outline was then sized from
the drop's scan-inserted netlist (13,170 um2 of cells at 48%), which gives a
218.754 x 168.210 um core.

Not run at this stage: clock trees, routing and any sign-off check but the
early one.
