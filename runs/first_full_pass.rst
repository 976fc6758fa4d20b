First full pass of both revisions
=================================

Both revisions were taken from the RTL of commit dfd876d through the whole
flow (``make final``, 4 threads) on the outline sized from the drop's scan
netlist. Each reached GDS with setup and hold met by the flow's extracted
timing and with no marker from the router's checker.

================================ ============ ============
Figure                           Base         Zero-mask
================================ ============ ============
cells after synthesis            73,813       80,318
registers                        17,615       18,382
scan netlist cell area           12,266 um2   13,187 um2
utilization at placement         46.3%        49.6%
WNS at placement (ideal clocks)  +32.0 ps     +46.3 ps
hold-repair cells at the tree    1,870        1,315
clk skew, slow / fast            31.4 / 18.4  28.5 / 20.9 ps
clk insertion, slow (mean)       236 ps       223 ps
global-route overflow, derated   158 edges    166 edges
router markers                   0            0
routed setup WNS, slow           +15.9 ps     +24.4 ps
routed hold WNS, fast            +10.7 ps     +7.0 ps
cells without fill and taps      85,224       93,514
SLVT share                       3.0%         4.8%
================================ ============ ============

The global router counts edges over the capacity that its layer adjustments
leave. None is over the real track count, and detailed routing converged with
no marker. The base needed a routed ECO for four hold misses of 2.4 ps at the
fast corner (835 cells changed), the drop none.

Sign-off of the base
--------------------

A whole ``signoff run signoff/tce.toml`` on this layout (27 minutes, 8 cores)
passed lock, design, bench, coverage, size, placement, grid, macros, lvs,
corners, slack (48 of 48 items) and routing. It failed where the final netlist
could not be read back:

::

  error run: yosys exited with 1: .../layout/final.v:118880: ERROR: Cannot add
  cell `\scan_en_l0_100' because a signal with the same name was already created

The scan-enable buffers and their nets shared names, so rtl, equiv, structure,
crossings, gatesim, power and ir could not run, and 470 nets read as
unannotated in parasitics. The electrical check also failed on two counts:

::

  fail slew/func/SS: 10 pins over; worst scan_en_l0_110/A 0.335 ns (at most 0.32)
  fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

The fixes were to name the scan-enable nets apart from their cells, to buffer
the reset pins, which port buffering passed over, and to repair slew and
capacitance with a 10% margin after global routing, against the 5% derates
that sign-off applies. The flow was rebuilt from the stitching stage on.

Not run in this pass: the whole sign-off of the zero-mask revision and the
[frozen] comparison between the revisions.

Rebuild after the fixes
-----------------------

================================ ============ ============
Figure                           Base         Zero-mask
================================ ============ ============
hold-repair cells at the tree    1,977        1,307
clk skew, slow / fast            28.0 / 17.1  28.5 / 19.5 ps
global-route overflow, derated   158 edges    180 edges
router markers                   0            0
routed setup WNS, slow           +21.4 ps     +28.6 ps
routed hold WNS, fast            +5.3 ps      +9.0 ps
cells without fill and taps      84,987       93,706
================================ ============ ============

A run of the sign-off checks that had failed or not finished (``--only``
electrical, parasitics, structure, crossings, equiv, power, ir, clocks, sdc,
constrained, exceptions and goals) followed on the rebuilt base. Its results
stand in ``signoff/pending`` and in the closing lines of this record.
