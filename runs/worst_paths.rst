Worst paths of the signed-off layouts
=====================================

Both revisions are signed off on the freeze layouts (RTL 2327ac7, layouts from
``make final`` at d7e1477), in the recorded sign-off runs with the testbench
of 84371a8 (``runs/freeze_pass.rst``, Recorded runs). Their timing reports
show only the five worst paths of each path group, so the worst path of each
kind below was found again by ``make worst-paths`` (``flow/worst_paths.tcl``,
run by the router in batch at 4 threads). The script reads the run folder's
routed netlist, its effective SDC and the corner's SPEF, one mode and corner a
session, and ``scripts/compare_paths.py`` sets each slack beside the
run's per-endpoint table (``sta.tsv``). All slacks are in ps.

Where the excerpt says *sign-off*, its lines come from the run's
``setup.rpt`` or ``hold.rpt``. Where it says *script*, they come from the
script's report and the sign-off slack is the one of the same endpoint in
``sta.tsv``.

Agreement with sign-off
-----------------------

The router's timer does not give exactly sign-off's numbers on the same
inputs. On paths between flops and on the clock-gate enables the two agree to
within 1.1 ps (base worst setup 35.5 against 35.9, drop 32.9 against 34.0,
hold within 0.1 ps). Two kinds differ more:

* Paths to an output port lose 13 to 28 ps against sign-off. The port budgets
  refer to a flop's clock pin (``-reference_pin``), and the router's timer
  takes that pin's early arrival for the capture edge where sign-off takes
  its late one.
* On paths into an SRAM the base loses 9.1 ps (setup) and 15.0 ps (hold).
  The setup path differs in one cell, ``u_fetch.u_hdr_cache._5496_``
  (OA33x2), which the router's timer gives 114.9 ps and sign-off 106.2 ps at
  the same slew and load. The drop's SRAM paths agree to within 0.4 ps.

A draft of the script, run once in OpenROAD on the base's ``func`` SS inputs,
gave sign-off's slack at every endpoint it reported to within 0.1 ps, so the
inputs are the run's own.
The excerpts below quote sign-off's slack as the figure, and the script's
lines only for where the delay goes.

Base
----

===================== ===================================== ======================================== ========= ======= ========
Kind                  Start                                 End                                      Sign-off  Script  Source
===================== ===================================== ======================================== ========= ======= ========
reg to reg, SS        ``u_fetch.u_len_fifo.count[0]``       ``u_fetch.u_exp_ctrl.index_beat[26]``    +35.9     +35.5   sign-off
input to reg, SS      ``axi_wready``                        ``u_compress.u_stage.queue_count[1]``    +58.0     +58.0   script
reg to output, SS     ``u_compress.u_axi.axi_awprot[2]``    ``axi_awprot[2]``                        +142.3    +114.7  script
from SRAM, SS         ``u_hdr_tag3`` ``rd_out[14]``         ``u_fetch.u_hdr_cache.install_way[1]``   not shown +235.3  script
into SRAM, SS         ``u_fetch.u_hdr_cache.hit_vector[3]`` ``u_hdr_line1`` ``addr_in[6]``           +114.1    +105.0  script
clock-gate enable, SS ``u_core_sync.rst_out_n``             ``u_fetch.u_hdr_cache.u_clock_gate``     +224.8    +224.8  script
hold, FF              ``scan_in[8]``                        ``u_dma_port.u_crsp_skid.spare_data[2]`` +6.6      +6.7    sign-off
hold reg to reg, FF   ``u_fetch.u_rd_sort.a_high[0]``       ``u_fetch.u_rd_sort.a_data[40]``         +9.6      +9.6    sign-off
shift setup, SS       ``dma_crsp_ready``                    ``u_dma_port.u_crsp_skid.out_data[31]``  +4546.6   +4540.5 sign-off
===================== ===================================== ======================================== ========= ======= ========

"Not shown" means that sign-off's table gives the endpoint a worse path from
another start (+100.6 ps in the base, +134.6 ps in the drop), so the path from the tag macro has no line of its
own there. The worst hold of ``shift`` is the ``func`` one at FF (+6.6 ps),
because the scan input's hold check does not depend on the mode.

**Register to register** (sign-off, ``func/SS/setup.rpt``). The index
arithmetic of the expander control runs through 27 cells, none over 48 ps::

     4    2.5111    0.0355    0.0577    0.2911 v u_fetch.u_len_fifo.count[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
     6    3.3959    0.0345    0.0376    0.4149 v u_fetch._6563_/Y (XOR2x1_ASAP7_75t_L)
    14    7.3817    0.0205    0.0269    0.5744 v u_fetch._6760_/Y (AND2x4_ASAP7_75t_SL)
     4    2.7175    0.0422    0.0354    0.8442 ^ u_fetch._6867_/Y (XNOR2x1_ASAP7_75t_L)
     1    0.5826    0.0311    0.0137    1.0424 ^ u_fetch.u_exp_ctrl._2915_/Y (OAI21x1_ASAP7_75t_L)
                                        1.0424   data arrival time
                                        0.0359   slack (MET)

The path is logic depth alone, from the length FIFO's count into the next
index beat. If the margin had to grow, the layout has little left to give, so
the first try would be an RTL change that registers part of this arithmetic,
which the freeze admits only with a reason.

**Input to register** (script, ``func/SS``). The budget of 470 ps leaves about
390 ps, and two full adders of the staging count take 171 ps of it::

     1    0.7395    0.0115    0.0013    0.7048 ^ axi_wready (in)
     2    7.7383    0.0646    0.0488    0.7535 ^ input9446/Y (BUFx2_ASAP7_75t_R)
     2    2.4207    0.0954    0.0945    0.9241 v u_compress.u_stage._5599_/SN (FAx1_ASAP7_75t_L)
     1    0.4880    0.0504    0.0763    1.0004 v u_compress.u_stage._5601_/SN (FAx1_ASAP7_75t_R)
                                        0.0580   slack (MET)

``axi_wready`` goes straight into the occupancy count of the staging FIFO. The
next step would be to count from the registered ``axi_wready``, at the cost
of one cycle of occupancy that the 128-beat FIFO can absorb.

**Register to output** (script, ``func/SS``). The port register sits far from
its pin, and one net takes a buffer with 20.8 fF::

     2    1.3335    0.0386    0.0919    0.3234 v u_compress.u_axi.axi_awprot[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
     1   20.7990    0.1197    0.0550    0.4052 ^ rebuffer1016/Y (BUFx2_ASAP7_75t_SL)
     1    4.3947    0.0321    0.0884    0.4937 ^ load_slew16280/Y (BUFx3_ASAP7_75t_R)
                    0.0362    0.0006    0.5343 ^ axi_awprot[2] (out)
                             -0.4700    0.6491   output external delay
                                        0.1147   slack (MET)

The wire from the register to its pin on the east edge (y 14.7 um) limits it.
Placing the write-address port registers against their pins would be tried
first.

**From an SRAM** (script, ``func/SS``). The tag macro's read takes 240 ps,
and the way compare and install choice add 408 ps::

                    0.0690    0.0231    0.2175 ^ u_fetch.u_hdr_cache.u_hdr_tag3.u_macro/clk (fakeram7_64x21)
     3    2.9383    0.0081    0.2398    0.4573 ^ u_fetch.u_hdr_cache.u_hdr_tag3.u_macro/rd_out[14] (fakeram7_64x21)
     1    4.2968    0.0665    0.0978    0.6639 v u_fetch.u_hdr_cache._4676_/Y (OR5x1_ASAP7_75t_R)
     1    0.5291    0.0231    0.0576    0.8651 ^ u_fetch.u_hdr_cache._6727_/Y (AO332x1_ASAP7_75t_R)
                                        0.2353   slack (MET)

The macro's access time, taken from a typical view with a 10% derate, limits
it. The five-input OR would be split first, and the margin rests on the SRAM
estimate in any case.

**Into an SRAM** (script, ``func/SS``). The hit vector selects the line
address, and four hold buffers from hold repair sit on the same net::

     4    3.5799    0.0696    0.1109    0.3465 ^ u_fetch.u_hdr_cache.hit_vector[3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
    25   26.0900    0.1060    0.0830    0.4295 ^ u_fetch._4475_/Y (AND2x4_ASAP7_75t_R)
     1    8.5587    0.0694    0.1149    0.7434 v u_fetch.u_hdr_cache._5496_/Y (OA33x2_ASAP7_75t_R)
     1    0.6226    0.0108    0.0301    0.9219 v hold12776/Y (BUFx2_ASAP7_75t_R)
     2   21.2014    0.0888    0.0567    0.9786 v rebuffer2166/Y (BUFx3_ASAP7_75t_R)
                                        0.1050   slack (MET)

The 50 ps setup time of the line macro and the 25-load AND limit it, and the
four hold buffers cost 179 ps. The first try would be to trade some of those
buffers against the address pins' hold margin at FF.

**Clock-gate enable** (script, ``func/SS``). The synchronized reset is ORed
into every gate enable, and the header cache's gate is the worst of 515::

     2    2.9896    0.0447    0.0666    0.2990 ^ u_core_sync.rst_out_n$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_SL)
    27   19.4973    0.0573    0.0673    0.4164 v rebuffer3267/Y (BUFx5_ASAP7_75t_R)
     1    8.8887    0.0677    0.1065    0.5890 v u_fetch.u_hdr_cache.u_clock_gate._04_/Y (OA211x2_ASAP7_75t_R)
                    0.0892    0.0032    0.6949 ^ u_fetch.u_hdr_cache.u_clock_gate.u_icg/ENA (ICGx8DC_ASAP7_75t_L)
                             -0.0978    0.9197   library setup time
                                        0.2248   slack (MET)

The gate's setup time (98 ps at that slew) and the reset fan-out limit it. A
stronger driver on the enable net would be tried first.

**Hold** (sign-off, ``func/FF/hold.rpt``). The scan input reaches its first
flop through one buffer, with a zero minimum input delay::

     1    5.7249    0.0126    0.0030    0.1215 v scan_in[8] (in)
     1   11.0857    0.0353    0.0276    0.1491 v load_slew6138/Y (BUFx2_ASAP7_75t_R)
                    0.0439    0.0087    0.1578 v u_dma_port.u_crsp_skid.spare_data[2]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
                                        0.0066   slack (MET)

The shortest path between flops is a scan hop in the read sorter, flop to
flop with no cell between (+9.6 ps). Both are short paths against the 8 ps
hold uncertainty, and a delay cell before the capturing flop's SI would be
tried first.

**Shift** (sign-off, ``shift/SS/setup.rpt``). The 5 ns budget of the core
ports leaves 4.5 ns on the crsp skid buffer's load enable, whose 59-load
inverter is the largest step::

     1    0.4997    0.0109    0.0009    5.2345 ^ dma_crsp_ready (in)
    59   33.4307    0.0738    0.0414    5.4936 v rebuffer1564/Y (INVx6_ASAP7_75t_SL)
     1    0.8266    0.0247    0.0813    5.5748 v u_dma_port.u_crsp_skid._230_/Y (OA331x1_ASAP7_75t_R)
                                        4.5466   slack (MET)

Shift mode has no setup concern at 10 ns. Its hold is the scan inputs' (see
above).

Zero-mask revision
------------------

===================== ======================================= ========================================== ========= ======= ========
Kind                  Start                                   End                                        Sign-off  Script  Source
===================== ======================================= ========================================== ========= ======= ========
reg to reg, SS        ``u_fetch.u_exp_ctrl.reserved[1]``      ``u_fetch.u_exp_ctrl.index_remaining[18]`` +34.0     +32.9   sign-off
input to reg, SS      ``axi_wready``                          ``u_compress.u_stage.queue_count[1]``      +73.9     +73.9   script
reg to output, SS     ``u_fetch.u_len_fifo`` row 16 of bank 7 ``scan_out[13]``                           +127.0    +99.0   script
from SRAM, SS         ``u_hdr_tag0`` ``rd_out[15]``           ``u_fetch.u_hdr_cache.install_way[0]``     not shown +211.2  script
into SRAM, SS         ``u_fetch.u_rob.tail[3]``               ``u_rob1`` ``addr_in[3]``                  +136.8    +136.4  script
clock-gate enable, SS ``u_core_sync.rst_out_n``               ``u_expand.u_gate``                        +232.4    +232.6  script
hold, FF              ``u_expand.g_lane[5]`` ``field[31]``    ``field[29]``, same lane                   +8.9      +8.9    sign-off
shift setup, SS       ``dma_crsp_ready``                      ``u_dma_port.u_crsp_skid.spare_data[24]``  +4511.7   +4511.7 script
===================== ======================================= ========================================== ========= ======= ========

The drop's worst paths are the base's kinds in the same places. The worst
setup path again ends in the expander control's index count, now from the
reservation count (``reserved[1]``), and is limited by logic depth in the
same way. The scan output of chain 13 leaves a length-FIFO row through two
inverters and two buffers on long wires, so the first fix would be to stitch
that chain's last flop near its pin. The worst hold is a scan hop inside an
expander lane with no cell between the flops, under the same gated clock::

     2    1.2029    0.0137    0.0293    0.1506 v u_expand.g_lane[5].u_lane.field[31]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                    0.0137    0.0001    0.1507 v u_expand.g_lane[5].u_lane.field[29]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
                              0.0080    0.1491   clock uncertainty
                              0.0075    0.1418   library hold time

Into the reorder buffer's address, the tail pointer passes 15 cells, among
them a 28-load buffer, before a 25 fF net to ``u_rob1``. The macro's setup
time and that net limit it, and duplicating the address driver for each
macro of the pair would be tried first.

Global-route congestion of the base
-----------------------------------

.. image:: ../doc/images/tce_base_congestion.png
   :width: 420
   :alt: routing congestion heat map of a re-route of the base

``doc/images/tce_base_congestion.png`` (``make congestion-picture``, drawn by
``flow/picture.tcl`` in OpenROAD from ``build/base/8_grt.def``) is a new global
route of the placed, clock-tree-built and repaired base, with the flow's
routing layers and layer adjustments. A DEF holds no global route, so this is
not the router's own result. Colors run from blue (no use) to red (all the
derated capacity of the gcell). The macros and the keep-out show red, because
their obstructions leave no room on their layers.

The re-route overflowed nowhere (22.6% of the capacity used, against the
flow's 23.0% with 140 edges over). It spreads the wiring differently, with
44% of M2 and 16% of M6 used where the flow's route used 19% and 32%. We
therefore place the hot spots from both the picture and the flow's own
report after repair (``build/base/reports/8_grt_congestion_repaired.rpt``),
which lists 135 overflowing edges, all but one horizontal. The first route put
132 of its 140 on M6.

* The staging pair holds 120 of the 135 edges. 93 lie along the east edge of
  ``u_wr_stage1`` and in the strip beside it (x 197 to 209 um, y 0 to 45 um),
  where the first route had its tightest area, (205.2, 31.9) to (207.5, 34.2)
  um at 110%. 27 lie along the west edge of ``u_wr_stage0`` (x 138 to 146
  um). ``u_wr_stage0`` faces west, but its read data goes to the staging
  queue and write channel in the 16 um strip east of the pair, so its
  ``rd_out`` nets cross both macros. They are 42% of the nets on the east
  edge and 63% on the west edge. The picture shows the strip east of the pair
  as the reddest standard-cell area.
* The picture's other dense spot is the funnel, at about x 80 to 100 um and
  y 25 to 45 um (2,657 of its cells in that square). The flow's route has no
  overflow there, so the funnel buses fit, but with the least room left in
  the south half.
* 14 edges lie over the north end of the header-line pair (x 20 to 60 um,
  y 150 to 170 um), on buffered top-level nets that cross the macros.
* The channel between the reorder-buffer and staging pairs has no cell and
  shows low use in the picture. Its only overflow is one edge at its northwest
  corner (157, 91) um, at the foot of ``u_rob0``.
* The keep-out's shadow, the 12 um channel west of it and the area south of it
  down to the staging strip show moderate use and no overflow. The read
  channel's registers (``u_fetch.u_rd_axi``) sit there.

None of these edges was over the real track count, and detailed routing
ended with no marker.

Global-route congestion of the drop
-----------------------------------

.. image:: ../doc/images/tce_zm_congestion.png
   :width: 420
   :alt: routing congestion heat map of a re-route of the zero-mask revision

``doc/images/tce_zm_congestion.png`` is drawn the same way (``make
congestion-picture REV=zm``) from the drop's ``8_grt.def`` of the release 1.0
build (``release.rst``), whose layout is the signed-off one. The re-route
overflowed nowhere (23.7% of the capacity used, 45.9% of M2 and 15.8% of M6),
against the flow's 24.0% with 149 edges over, 145 of them on M6. The flow's
report after repair lists 145 overflowing edges, all horizontal:

* The staging pair holds 117: 86 along the east edge of ``u_wr_stage1`` and
  in the strip beside it (x 195 um and more, y under 50 um) and 31 along the
  west edge of ``u_wr_stage0`` (x 135 to 150 um), for the same reason as in
  the base.
* 15 lie along the south end of the header-line pair (x 22 to 54 um, y 84 to
  96 um). The nets there are of ``u_fetch`` and ``u_expand`` (47 and 41 of
  the nets that the report lists for these edges), and the drop's expand
  logic is larger than the base's (the synthesis report of each build counts
  11,008 cells in ``tce_expand`` and ``tce_exp_lane`` against 7,122). The
  picture shows this foot of the pair as the reddest spot outside the staging
  strip. The base had none here and 14 at the pair's north end, where the
  drop has one.
* 7 lie on the line y 87 to 93 um, at the foot of the reorder-buffer pair
  and west of it (x 116 to 186 um), 2 at (84 to 87, 140) um, and 3 over the
  south part of ``u_wr_stage1`` (x 181 to 194 um, y 1 to 13 um).

As in the base, none was over the real track count, and detailed routing
ended with no marker. Wider spacing of the header-line pair's south end from
the read logic, or a soft blockage along it, would be tried first if the
drop's routing had to gain room.

Not checked
-----------

* The script's slacks were compared with sign-off's table for every kind,
  mode and corner above, and the differences are stated. The OpenROAD run
  that matched sign-off covered only the base's ``func`` SS inputs.
* The worst path from an SRAM has no line of its own in sign-off's table, so
  its slack rests on the router's timer alone.
* ``make worst-paths`` was repeated for the base on the recorded sign-off run
  of the empty build (``release.rst``), whose layout equals the freeze
  layout byte for byte. Every slack and difference in the base's table came
  out the same.
