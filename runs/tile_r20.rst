.. ============================================================================
.. tile_r20.rst : hold buffers of the tile, by class, and their recovery
.. ============================================================================

===================================================
Runs tile-r18, tile-r19 and tile-r20: hold buffers
===================================================

1  Where the hold buffers were
==============================

Release 1.0's tile (tile-r16) places 7,903 hold buffers, 20% of its 38,665
standard cells. Hold is repaired twice in the tile's flow: after the tree
with placement parasitics at a 10 ps margin (2,223 buffers) and at global
route at a 30 ps margin (5,680 buffers). Every buffer was classed by the
path it pads, walking the netlist from the buffer to its endpoints and back
to its startpoints. The counts are given below.

========================================================  ======  =====  ======
Class                                                     Count   Tree   Global
                                                                  pass   route
========================================================  ======  =====  ======
Scan shift, flop QN to next flop SI                       4,491   557    3,934
QN net ahead of its split to SI and to the Q inverter     469     23     446
Feedthrough, link input port to link register             2,426   1,351  1,075
Register to bank SRAM input pin                           231     184    47
Other input port to register (``load_data``)              205     93     112
Register to flop D                                        66      7      59
Scan-in port to first SI                                  12      6      6
``scan_en``                                               3       2      1
Register to output port                                   0       0      0
========================================================  ======  =====  ======

Of the 5,680 buffers of the global-route pass, 3,639 pad endpoints whose
hold slack at FF was already 10 to 30 ps before any repair, so they come
from the 30 ps margin and not from a miss. Before any repair (the tree's
database, FF, placement parasitics, both modes) 843 endpoints failed hold.
The table below gives them by class, with the skew that the hold check sees
(capture late arrival minus launch early arrival, less the common-path
credit).

======================  ========  ===========  =================================
Class                   Failing   Worst slack  Skew seen by the check, median
======================  ========  ===========  =================================
Feedthrough             442       -32.4 ps     +21.2 ps (nominal +1.8 ps)
Input port              153       -13.7 ps     +39.8 ps
Scan shift              167       -28.9 ps     +27.7 ps
Bank SRAM pin           80        -21.7 ps     +12.0 ps
Register to register    1         -2.6 ps      +26.4 ps
======================  ========  ===========  =================================

The feedthrough and input classes fail by design of the port budget. The
budget's reference register is timed early and the link register late, with
5% derates and no common-path credit for a port launch, and the data path is
only the input buffer of about 10 ps:

.. code-block:: text

   Startpoint: inner_in_data[26] (input port clocked by core_clk)
   Endpoint: u_link_outward/out_data[26]$_DFF_P_
                           0.0  129.6 v input external delay
                    4.6    0.0  140.2 v u_link_outward/out_data[26]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                   29.2    0.6  157.3 ^ u_link_outward/out_data[26]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -32.4   slack (VIOLATED)

The scan class fails by skew between chain neighbours. The chains were cut
at global placement from one serpentine order of all flops, before the tree
existed. Of the 3,682 flop-to-flop links, 1,842 shared a clock leaf (skew
within 0.5 ps, slack 15.0 to 48.5 ps, none failing) and 1,840 did not
(nominal skew -28 to +28 ps, all 165 failing links). The 281 links between
the register tree and the two gated link trees, which meet only at the clock
port, held 120 of the failures:

.. code-block:: text

   Startpoint: u_link_outward/out_data[237]$_DFF_P_
   Endpoint: u_load_unit/u_buffer/storage[0][29]$_DFFE_PP_
                   12.3    0.4  121.4 ^ u_link_outward/out_data[237]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                   20.8    0.1  154.8 v u_load_unit/u_buffer/storage[0][29]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                   12.8    0.2  170.5 ^ u_load_unit/u_buffer/storage[0][29]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                -28.9   slack (VIOLATED)

The bank pins carry the SRAM's 50 ps library hold time, which the plan
allows for.

The 30 ps margin was set when sign-off read 13 to 17 ps less hold at FF than
the estimate at global route (tile-r7, tile-r10). On tile-r16 the estimate
at global route was compared endpoint by endpoint with the sign-off
extraction at FF. Over the 4,508 endpoints under 40 ps the routed slack was
1.06 ps lower on average (5th percentile -3.25 ps, worst -11.95 ps), and
over the 136 endpoints within 30 ps of hold at global route, which are the
ones a repair leaves at its margin, at most 4.1 ps lower. The larger losses
are on links whose clocks part high in the tree and whose slack is above
30 ps, where the extracted tree is about 10% faster on both sides.

2  Fixes
========

Each class was fixed at its cause.

- Scan chains are ordered along the clock tree once it is built
  (``flow/common/scan_reorder.tcl``, called in ``flow/tile/cts.tcl``). Each
  chain keeps its flops and its length. Its flops are taken leaf by leaf,
  the leaves in depth-first order with the branches of each node in
  serpentine order, and the scan-in buffer and end inverters move to the new
  first and last flops. Links that change leaf fell from 1,840 to 475.
- The hold margin at global route is 15 ps instead of 30. A repair leaves
  endpoints at its margin, those lost at most 4.1 ps to the sign-off
  extraction on tile-r16, and legalization after the repair takes up to
  4 ps, which leaves about 7 ps at sign-off.
- The input ports keep the old room. The top times the tile's inputs on its
  Liberty views, which read the link-input hold about 16 ps better than flat
  timing (integration notes, section 7.5), and the worst flat hold of
  release 1.0 is on these paths (+10.6 ps at FF after the ECO, a west link
  input into ``u_tile0/u_link_inward``). The flow SDC therefore gives every
  data input a minimum input delay of -15 ps, so their endpoints are
  repaired to 30 ps as before. The mode SDCs keep 0, and no sign-off budget
  changes.

3  Trials
=========

Each trial started from tile-r16's placement (tile-r20 from its synthesis,
because the flow SDC changed) at 4 threads, and was judged at global route.
Hold buffers by class after the global-route repair:

==========================  ==========  ==========  ==========  ==========
Class                       tile-r16    tile-r18    tile-r19    tile-r20
==========================  ==========  ==========  ==========  ==========
Chains                      placement   tree        tree        tree
Margin at global route      30 ps       30 ps       20 ps       15 ps
Input room                  none        none        none        15 ps
Scan shift                  4,503       3,402       1,325       124
QN net, shift and logic     469         435         77          4
Feedthrough                 2,426       2,456       2,000       2,426
Register to register        297         315         232         249
Input port                  205         209         153         187
Other                       3           9           7           54
Total                       7,903       6,826       3,794       3,044
==========================  ==========  ==========  ==========  ==========

The chains alone (tile-r18) removed 1,077 buffers, since most shift links
already shared a leaf and were padded only for the margin. The margin of
tile-r19 took the feedthroughs below the room that flat timing had on
release 1.0, which tile-r20 restores. The 54 "other" buffers of tile-r20
pad endpoints reached from more than one startpoint kind.

4  Routed tile-r20
==================

tile-r20 was routed from its global-route database with 0 router markers
and 0 antenna nets. Its sign-off run (``signoff run signoff/ope_tile.toml``)
passed every group but ``record``, which compares the figures with
runs/signoff.csv and failed only on the cell area, 4,327.9 um2 against
4,681.4 um2 recorded:

.. code-block:: text

   figures: ... cell_area_um2=4327.9 wire_length_um=1.9276e+05 power_mw=47.616 period_ns=1 setup_slack_ns=0.012153 hold_slack_ns=0.010641 ...
   SIGNOFF FAIL ope_tile (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The table below sets tile-r20 against the tiles of release 1.0 (tile-r16)
and release 1.1 (tile-r17), all from their sign-off runs.

============================  ==============  ==============  ==============
Figure                        tile-r16        tile-r17        tile-r20
============================  ==============  ==============  ==============
Hold buffers                  7,903           7,900           3,044
Standard cells                38,665          38,662          33,811
Cell area                     4,681.4 um2     4,681.2 um2     4,327.9 um2
Power at TT, workload         48.0 mW         48.0 mW         47.6 mW
Setup at SS                   +12.9 ps        +8.0 ps         +12.2 ps
Hold at FF                    +19.8 ps        +16.5 ps        +10.6 ps
============================  ==============  ==============  ==============

The hold slack at sign-off is 4.4 ps under the 15 ps margin, within the
loss derived in section 2.

5  Where two runs of the tile part
==================================

Six clean runs of the tile on the same inputs gave one of two layouts
(38,665 or 38,662 cells). tile-r16 (2d2bb6d) and tile-r17 (b2dd7f5, whose
tile inputs are the same) were compared stage by stage with
``flow/common/db_digest.tcl``, which hashes the instances with their masters,
places and orientations, the connectivity and the wire lengths:

========================  ==========================  ==========================
Stage database            Placement                   Connectivity
========================  ==========================  ==========================
``1_synth.odb``           equal                       equal
``2_floorplan.odb``       equal                       equal
``3_1_gpl.odb``           equal                       equal
``3_2_resized.odb``       equal                       equal
``3_3_place.odb``         differs                     equal
``4_1_tree.odb``          differs                     differs
========================  ==========================  ==========================

In ``3_3_place.odb`` every instance stands at the same place, and exactly
two differ in orientation:

.. code-block:: text

   tile-r16: u_link_outward/out_data\[175\]$_DFF_P_ SDFHx1_ASAP7_75t_L 77328 110160 R0
             u_link_outward/out_data\[176\]$_DFF_P_ SDFHx1_ASAP7_75t_L 77166 110430 R180
   tile-r17: u_link_outward/out_data\[175\]$_DFF_P_ SDFHx1_ASAP7_75t_L 77328 110160 MY
             u_link_outward/out_data\[176\]$_DFF_P_ SDFHx1_ASAP7_75t_L 77166 110430 MX

Detailed placement logs the same 156,600.3 um in both runs, and
``optimize_mirroring`` 154,626.0 um in tile-r16 against 154,625.8 um in
tile-r17. The step therefore breaks a tie of 0.2 um of wire one way or the
other. It was run alone on tile-r16's and tile-r17's ``3_2_resized.odb``
and on the legalized database, three times with detailed placement first,
six times alone and three times in a session with both corners and the flow
SDC loaded, at 2, 4 and 8 threads; all twelve gave tile-r17's orientations.
The divergence thus depends on the state of the placement session, which the
project's scripts do not set, and it is recorded rather than fixed. The
flow's inputs, thread count and commands are the same in every run.

6  The top's hold buffers
=========================

Release 1.0's top places 2,820 hold buffers: 1,719 after its tree (margin
10 ps, placement parasitics), 346 at global route (15 ps) and 755 in its
repair after routing (20 ps, on its own extraction). Classed by the worst
hold path at FF through each buffer:

========================================  ======  =====  ======  =====
Class                                     Count   Tree   Global  After
                                                         route   route
========================================  ======  =====  ======  =====
``load_data`` input to its register       1,390   1,299  73      18
Scan shift in the spine                   1,227   295    261     671
AXI input to register                     144     115    6       23
``axi_clk`` to ``core_clk``               24      4      1       19
Tile ``inner_out`` to spine link register 22      0      5       17
Resets, ``result_ready``, register        13      8      0       5
Into a tile input pin                     0       0      0       0
========================================  ======  =====  ======  =====

No buffer pads a path into a tile; the tiles' input pins were above 22 ps
before any repair. The load inputs fail by their port budget: it counts
from the reference register at the mean arrival (269.8 ps at FF), while the
load input registers are clocked at about 318.6 ps, so the check sees a
median skew of 48.8 ps (worst -49.6 ps before repair). The scan class fails
by skew between chain neighbours in the spine (worst -31.7 ps, skew 41.5 ps),
as in the tile. Against the sign-off extraction, endpoints under 40 ps
lost at most 10.9 ps from the repair after routing (5th percentile 1.4 ps),
and 724 of that repair's 755 buffers pad endpoints whose slack was already
above that loss, 818 of them scan links at all three passes.

Two changes follow from the paths. The spine's four chains are ordered along
its tree like the tile's (``flow/cluster/cts.tcl``): the links that change
leaf fell from 2,748 to 711. The margin of the repair after routing is 12 ps
instead of 20, which covers the measured loss. The load inputs' skew comes
from where the tree places their registers, against a budget that the
top's sign-off fixes; it is listed, not changed here.

On tile-r20's views, the top with the old flow (cluster-r21) placed 1,730
hold buffers after the tree, 424 at global route and 686 after routing,
2,840 in all. With the two changes (cluster-r22) the three passes placed
1,450, 209 and 8, 1,667 in all. Its repair after routing found 6 endpoints
under the 12 ps margin, and the flow's own extraction after it reads setup
+33.9 ps at SS and hold +12.2 ps at FF:

.. code-block:: text

   routed, extracted       SS setup    36.6 tns       0.0 hold    29.2 tns       0.0  FF setup   246.0 tns       0.0 hold    11.0 tns       0.0
   hold buffers           8
   after ECO, extracted    SS setup    33.9 tns       0.0 hold    28.5 tns       0.0  FF setup   242.5 tns       0.0 hold    12.2 tns       0.0

cluster-r22's sign-off run (``signoff run signoff/ope_cluster.toml``, on
tile-r20's sign-off report) passed every group but ``levels``, which fails
because the tile's own report fails on ``record``:

.. code-block:: text

   fail ope_tile: .../signoff/ope_tile/report.json says FAIL
   figures: ... cell_area_um2=4017 wire_length_um=2.9474e+05 power_mw=206.41 period_ns=1 setup_slack_ns=0.033711 hold_slack_ns=0.012218 ...
   SIGNOFF FAIL ope_cluster (not signed off): 28 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults

Flat timing did not run on the new pair of levels, and cluster-r21 was not
signed off; both come with the clean run of release 1.2.

7  The ECO on tile-r20
======================

The ECO stage ran on tile-r20's routed database (tile-eco-r16). Its first
route session stopped on a pin without an access point, on a net the patch
had not touched (the ``scan_en`` branch of a flop beside a tap buffer):

.. code-block:: text

   [ERROR DRT-1231] Pin u_acc_rf/entry_imag\[5\]\[18\]$_DFFE_PP_/SE does not have access point

The route step already meant to take such a net up and route again, but it
read the net from the Tcl error, which holds only the message code, so it
never found one. A second route in the same session, once the net was found
from the router's output, kept 1,980 markers for 64 passes. The step now tees
the router's output into a string, lists the net in
``eco_stuck_nets.txt`` and stops, and the make rule runs a new session that
takes the listed nets up with the patch's (at most four sessions). On
tile-r20 the second session took up ``net5455`` too and routed the patch
with 0 markers and 0 antenna nets:

.. code-block:: text

   patch routed                 nets   823  wires taken up   254  markers    0  antenna nets   0
   cells added                          569  eco_ 330, eco_tap_ 187, eco_fan_ 52
   cells removed                        158
   nets rerouted, kept names            434

   mode   corner     setup      hold setup ep  hold ep
   func   SS         7.0      25.1        0        0
   func   FF       238.8      11.4        0        0
   shift  SS      9007.0      35.0        0        0
   shift  FF      9238.4      11.5        0        0

Its sign-off run (``signoff run signoff/ope_tile_eco.toml``) passed every
group but ``record``, again on the cell area alone; the frozen table and the
size goals held (569 cells added, 1,159 nets rerouted, against 600 and
1,400):

.. code-block:: text

   fail cell_area_um2: 4367.6, recorded as 4720.9 (within 94.4)
   figures: ... cell_area_um2=4367.6 wire_length_um=2.0233e+05 power_mw=47.72 period_ns=1 setup_slack_ns=0.007025 hold_slack_ns=0.011408 ...
   SIGNOFF FAIL ope_tile_eco (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults
