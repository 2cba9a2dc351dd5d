.. ============================================================================
.. hold_delay_cells.rst : hold repair on the kit's delay cells
.. ============================================================================

==========================================================================
Runs hb-trial-1 to hb-trial-6, tile-r26 and tile-eco-r23: hold delay cells
==========================================================================

1  Cause
========

Most of the cluster's hold buffers sit on port paths whose hold check pairs
the early edge of the budget's reference register with the late edge of the
port register (record of runs tile-r22, tile-eco-r18 and cluster-r24,
section 3). At FF a tile link input needs up to about 45 ps of added delay,
and the repair gives most of them three or four ``BUFx2``. Every flow script
bars the ``*xp*`` cells, and that pattern also bars the kit's hold delay
cells ``HB1xp67`` to ``HB4xp67``. All four exist in the L and R flavours
used by the flows. The table below sets them against ``BUFx2``, from the
INVBUF Liberty files, at 20 ps input slew and 1.44 fF load, as the mean of
the rise and fall delays.

================  ==========  =========  =========  =========  =========
Cell              Area (um2)  L, FF      L, SS      R, FF      R, SS
================  ==========  =========  =========  =========  =========
``BUFx2``         0.0729      14.5 ps    24.5 ps    17.6 ps    31.4 ps
``HB1xp67``       0.0583      17.1 ps    30.8 ps    20.8 ps    39.5 ps
``HB2xp67``       0.0729      24.8 ps    44.1 ps    29.7 ps    57.6 ps
``HB3xp67``       0.0875      32.2 ps    58.6 ps    38.8 ps    77.8 ps
``HB4xp67``       0.1021      40.2 ps    74.6 ps    48.7 ps    99.9 ps
================  ==========  =========  =========  =========  =========

``HB4xp67_ASAP7_75t_R`` gives 2.8 times the FF delay of ``BUFx2_ASAP7_75t_R``
for 1.4 times its area. It costs 2.05 ps at SS for each picosecond at FF,
where ``BUFx2`` costs 1.78, and its drive is about a third of that of
``BUFx2``.

2  Cell the repair picks
========================

``repair_timing -hold`` inserts one master only, which ``report_buffers``
names. On the tile's placed database with the flow's barred cells it is
``BUFx2_ASAP7_75t_R``. With the HB cells of both flavours freed it is the
slowest cell of the list:

.. code-block:: text

   Hold Buffer Report:
   HB4xp67_ASAP7_75t_R is the buffer chosen for hold fixing

Every hold buffer that the changed runs below placed is of that master.
The repair's own count (``RSZ-0032``) reads 205 on the first tree-stage pass
of hb-trial-3, while the database holds 701 new cells named ``hold*``, so
the tables count instances.

3  Change and runs
==================

``flow/tile/cts.tcl`` and ``flow/tile/route.tcl`` now repair hold in two
passes. The first frees ``HB*xp67`` of the L and R flavours and keeps the
stage's setup margin (10 ps after the tree, 25 ps at global route). The
second bars them again and runs the repair as before, so ``BUFx2`` take
whatever the first pass could not place. SLVT stays barred. The second pass
found no violation in any run.

Every run used 4 threads in place of the Makefile's pinned 8. The tile runs
started from tile-r24's placed tile and reran the tree and global route
stages through their make targets. The unchanged scripts at 4 threads gave
tile-r24's repair and slack summaries of both stages, which ran at 3. The top
reran the tree stage alone, from release 1.3's placement and tile views, as
cluster-r27 did.

============  =========  ======================================================
Run           Level      Scripts
============  =========  ======================================================
hb-trial-1    tile       unchanged
hb-trial-2    tile       HB cells freed, one pass with no setup margin
hb-trial-3    tile       two passes, as committed
hb-trial-4    top        unchanged, tree stage
hb-trial-5    top        two passes, the first within 20 ps of setup
hb-trial-6    tile       hb-trial-3 again from the commit, same reports
============  =========  ======================================================

4  Tile
=======

The tile's figures are given below. Slack comes from the stage reports of
the functional mode, on placement and global route estimates. Shift mode
holds at FF with +9.8 and +14.1 ps after the two stages of hb-trial-3,
against +8.7 and +10.3 ps. Every TNS is 0.

================================  ============  ============  ============
Figure                            hb-trial-1    hb-trial-2    hb-trial-3
================================  ============  ============  ============
Hold buffers after the tree       1,673         701           701
Hold buffers at global route      451           113           112
Hold buffers of the tile          2,124         814           813
Master                            BUFx2 R       HB4xp67 R     HB4xp67 R
Hold buffer area                  154.8 um2     83.1 um2      83.0 um2
Standard cell area, global route  4,435.5 um2   4,363.3 um2   4,363.2 um2
Tree, setup at SS                 +7.2 ps       +6.9 ps       +6.9 ps
Tree, hold at FF                  +2.0 ps       +9.3 ps       +9.3 ps
Global route, setup at SS         +31.0 ps      +14.2 ps      +16.8 ps
Global route, hold at SS          +19.2 ps      +23.4 ps      +22.9 ps
Global route, hold at FF          +11.1 ps      +12.7 ps      +12.7 ps
Flow SDC, setup after repair      +29.4 ps      +4.5 ps       +13.7 ps
================================  ============  ============  ============

At global route 508 of the 514 link inputs carry one ``HB4xp67``, 5 carry
two and 1 none, where hb-trial-1 gave 512 of them two to five ``BUFx2``.
Their hold at FF ranges from +12.7 ps to +64.5 ps with a median of +27.3 ps,
against +11.2, +18.8 and +30.2 ps, because one cell is a coarser step.
Their least setup at SS is +128.5 ps (+106.7 ps). No pin misses its slew
or capacitance limit at either corner. The slowest edge out of a hold buffer
is 215 ps at SS, from an ``HB4xp67`` that drives six scan-enable pins
(9 fF), against 102 ps in hb-trial-1.

4.1  A link input at FF
-----------------------

Four ``BUFx2`` on ``outer_in_data[5]`` become one ``HB4xp67``:

.. code-block:: text

   hb-trial-1
    0.6    4.9   12.0  143.5 v hold6874/Y (BUFx2_ASAP7_75t_R)
    0.6    5.0   11.6  155.1 v hold5718/Y (BUFx2_ASAP7_75t_R)
    0.6    4.8   11.5  166.6 v hold6875/Y (BUFx2_ASAP7_75t_R)
    0.5    4.3    9.5  176.1 v input544/Y (BUFx2_ASAP7_75t_L)
    0.8    5.3   11.6  187.7 v hold5719/Y (BUFx2_ASAP7_75t_R)
                       15.7   slack (MET)
   hb-trial-3
    0.7   14.2   41.8  173.7 v hold5611/Y (HB4xp67_ASAP7_75t_R)
    0.9    5.3   12.3  185.9 v input544/Y (BUFx2_ASAP7_75t_L)
                       14.1   slack (MET)

``inner_in_data[5]`` goes the same way, from four ``BUFx2`` at +19.7 ps
to one ``HB4xp67`` at +17.0 ps.

4.2  Setup at global route
--------------------------

With no setup margin the first pass brings setup down to the repair's
floor. In hb-trial-2 the tree stage's setup falls from +10.0 to +2.0 ps
during the hold repair, and at global route an ``HB4xp67`` on the trunk of
``scan_en`` adds 176 ps at SS in the flow SDC:

.. code-block:: text

   66.2   83.3   54.3  711.4 v input592/Y (BUFx12_ASAP7_75t_R)
    3.5   78.9  176.4  887.9 v hold6211/Y (HB4xp67_ASAP7_75t_R)
                             4.7   slack (MET)

With the margin of hb-trial-3, no path through a hold buffer keeps less
than 25 ps of setup in the flow SDC. The stage still ends at +13.7 ps
against its margin of 25 ps. Setup repair reaches +25.4 ps and the hold pass
leaves +25.5 ps. The loss comes with legalization and the incremental global
route after them, which reroutes the nets of moved cells. On the worst
functional path, at ``g_mac[1].u_cmac/real_rows[18]``, the driver of net
``place4748`` (fanout 7) slows by 10 ps at the same load, on the net's new
route. Of the 15 endpoints under 25 ps in the flow SDC, only the
scan-enable path into a link clock gate has a hold buffer on its nets, as a
0.8 fF side load on a 67 fF net. The 25 ps kept for the routed tile's ECO is
therefore not met in this run, and the tile's functional setup at SS stands
14 ps below hb-trial-1's.

5  Top tree stage
=================

The same change in ``flow/cluster/cts.tcl``, with the first pass kept within
the 20 ps of setup that the top's global route repairs to, gave the figures
below. The top's ``route.tcl`` is unchanged.

================================  ============  ============
Figure                            hb-trial-4    hb-trial-5
================================  ============  ============
Hold buffers after the tree       1,079         378
Master                            BUFx2 R       HB4xp67 R
Hold buffer area                  78.7 um2      38.6 um2
Setup at SS, legalized            +51.1 ps      +49.0 ps
Hold at SS, legalized             +29.7 ps      +29.7 ps
Hold at FF, legalized             +9.6 ps       +9.7 ps
================================  ============  ============

hb-trial-4 repeats cluster-r27's 1,079 buffers at 4 threads.

6  Routed tile, tile-r26
========================

Tile-r26 took hb-trial-3's tile from global route through detailed routing,
fill and GDS with ``make tile-final``. The databases of hb-trial-6, which
are identical to those of hb-trial-3, stood in the build folder with their
stamps, and every stamp matched the scripts of the branch, so no earlier
stage ran again. The run used 3 threads in place of the pinned 8. Tile-r24
is the same base without the change (hb-trial-1 repeats its summaries) and
tile-r25 is the current clean sign-off build at the pinned 8 threads. The
tile has no hold repair after detailed routing, so its hold buffers are
those placed at global route.

The flow's stage reports give the figures below, in the functional mode on
extracted parasitics. Shift mode holds at +20.7 ps at SS and +8.2 ps at FF
in tile-r26.

=================================  ============  ============  ============
Figure                             tile-r24      tile-r25      tile-r26
=================================  ============  ============  ============
Setup at SS                        +22.5 ps      +22.5 ps      +10.8 ps
Hold at SS                         +15.3 ps      +15.9 ps      +22.4 ps
Setup at FF                        +215.5 ps     +214.7 ps     +219.5 ps
Hold at FF                         +6.6 ps       +6.2 ps       +8.2 ps
Hold buffers                       2,124         2,123         813
Hold buffer area                   154.8 um2     154.8 um2     83.0 um2
Router markers, antenna nets       0, 0          0, 0          0, 0
Markers after passes 0 to 3        9,669 to 30   9,463 to 37   9,621 to 33
Wire length                        192,450 um    192,433 um    190,001 um
Vias                               332,854       332,488       324,780
Router threads                     4             8             3
Router time                        27.8 min      16.5 min      43.3 min
Router peak memory                 11.2 GB       12.3 GB       10.7 GB
=================================  ============  ============  ============

The router's passes 0 to 3 gave 9,621, 1,225, 902 and 33 markers, and pass
4 cleared the last of them. The routed tile keeps 11.7 ps less setup at SS
than either build without the change, about the 14 ps lost at global route
(section 4.2). Its worst path is not the readout's:

.. code-block:: text

   tile-r25  u_cmd_queue/head_slot[1]$_SDFFE_PN0P_/QN to u_readout/round_bit[7]$_DFFE_PP_/D   +22.5 ps
   tile-r26  tag_valid[4]$_SDFF_PN0_/QN to g_half_array.g_mac[0].u_cmac/real_rows[14]$_DFF_P_/D  +10.8 ps

The path of tile-r26 runs from the tag register through two placement
buffers (``place4697``, ``place4694``) into the partial products of the
first MAC and holds no hold buffer. The ECO's endpoint
``u_readout/round_bit[7]`` keeps +15.0 ps at SS in tile-r26, from
``u_cmd_queue/head_slot[0]``, against +22.5 ps in tile-r25. Hold at FF
gains 1.6 to 2.0 ps, and its worst path moves from the link input
``outer_in_data[160]`` to a scan path inside the accumulator file.

7  Sign-off of tile-r26
=======================

The routed views were written with ``make tile-views
TILE_VIEWS_SOURCE=route``, and ``signoff run -j 3 signoff/ope_tile.toml``
then ran every check in 24.4 minutes:

.. code-block:: text

   SIGNOFF PASS ope_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

No check failed. The figures below set it against the sign-off of tile-r25.

=================================  ===============  ===============
Figure                             tile-r25         tile-r26
=================================  ===============  ===============
Setup at SS                        +22.5 ps         +10.8 ps
Hold at SS                         +15.9 ps         +22.4 ps
Hold at TT                         +11.1 ps         +17.0 ps
Hold at FF                         +6.2 ps          +8.2 ps
Worst slew, FF                     292.1 ps         291.4 ps
Worst capacitance, FF              9.71 fF          10.08 fF
Pins over a slew or load limit     0                0
Clock skew                         55.4 ps          54.3 ps
Placed cells                       34,019           32,706
Cell area                          4,365.4 um2      4,293.2 um2
Utilization                        57.8%            57.3%
Power                              47.46 mW         47.11 mW
Leakage                            0.542 mW         0.540 mW
Static IR drop                     0.30%            0.32%
DRC violations, stock markers      0, 19,568        0, 19,484
=================================  ===============  ===============

The worst slew lies at an accumulator-file input in both builds, and the
capacitance at the same MAC output. The record check passes, with setup at
+10.8 ps against +18.3 ps recorded (bound 20 ps). The sign-off bars are
therefore met, while the 25 ps kept for the ECO is not.

8  ECO on tile-r26, tile-eco-r23
================================

Tile-eco-r23 ran ``make tile-eco`` on the final database of tile-r26 at 3
threads. The patch compared 4,635 sinks and changed the eight
``round_bit`` inputs, with 512 cells added (189 of them tap buffers) and
155 removed, and placement added 48 fanout buffers. The route took one
session of 31.6 minutes at a peak of 11.3 GB, with 12 nets cut at worker
edges and no stop. Its report reads:

.. code-block:: text

   cut at worker edges          nets    12
   patch routed                 nets   827  wires taken up   267  markers    0  antenna nets   0
   routed, extracted             slow setup   -35.5 tns    -35.9 hold    24.5 tns      0.0  fast setup   222.9 tns      0.0 hold    13.9 tns      0.0

The table below sets it against the ECO runs on earlier bases, from the
same report line.

============  ===========  =============  ========  ==========  ==========
Run           Tile         Base setup,    Sessions  Setup, SS   Hold, FF
                           SS
============  ===========  =============  ========  ==========  ==========
tile-eco-r20  tile-r21     +19.8 ps       1         +10.2 ps    +11.6 ps
tile-eco-r21  tile-r22     +30.4 ps       1         -2.5 ps     +4.2 ps
tile-eco-r23  tile-r26     +10.8 ps       1         -35.5 ps    +13.9 ps
============  ===========  =============  ========  ==========  ==========

The ECO tile then went through fill, GDS and views. Its summary counts 560
cells added (323 of the cone, 189 tap and 48 fanout buffers), 155 removed
and 445 routed nets rerouted under their names, within the configuration's
goals of 600 and 1,400. The stage reports give the same -35.5 ps at SS in
the functional mode, on two endpoints, and +11.5 ps of hold at FF. The worst path of the new cone runs
from the command queue's head pointer through the accumulator file's read
selection into ``round_bit[1]``:

.. code-block:: text

    98   89.9   31.5   39.7  621.8 v u_acc_rf/place4522/Y (BUFx24_ASAP7_75t_L)
     1    0.8   26.4  169.5  791.3 v u_acc_rf/_07868_/Y (OA211x2_ASAP7_75t_R)
     3    5.2   64.2   62.6  853.9 v u_acc_rf/_07869_/Y (AO21x1_ASAP7_75t_R)
     2   10.0   36.2   37.5  891.4 v eco_tap_325/Y (BUFx3_ASAP7_75t_SL)
     1    2.5   14.8   34.1  925.5 v eco_92/Y (AND2x4_ASAP7_75t_SL)
     ...
     1    8.7   44.7   43.5 1172.9 v eco_62/Y (AO21x2_ASAP7_75t_SL)
                46.9    5.5 1178.4 v u_readout/round_bit[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                             -35.5   slack (VIOLATED)

The path holds no hold buffer. Its base part ends at ``_07869_``, where the
tap buffer takes the routed net, and the tap buffer and seven cells of the
new cone add 324.5 ps behind it. Before the ECO the same endpoint kept
+51.4 ps in tile-r26. The base gives the ECO 10.8 ps of setup where the
flow keeps 25 ps for it, and the ECO misses by 35.5 ps, where it missed by
2.5 ps on tile-r22 without the change. How much of the 33 ps between the
two ECO runs comes from the change, and how much from the 169.5 ps that the
accumulator file's read select (``place4522``, fanout 98) takes on this
placement, was not measured. The flow scripts were left as they are, since
the change as committed leaves no room for the ECO.

The old cone's names in the ``except`` list of ``signoff/ope_tile_eco.toml``
hold on this base. All 155 cells that the patch removed are listed there.
Three listed names (``u_readout/place4355``, ``place4356`` and
``place4373``) exist neither in tile-r26 nor in tile-r25, so they name
nothing.

9  What was not run
===================

The sign-off of the ECO tile (``signoff/ope_tile_eco.toml``) was not run,
because its slack check cannot pass at -35.5 ps. The tile's views were
rewritten from tile-r26, but the top was neither placed on them nor timed
flat, so the top's repair into the new tile pins is unknown. The top's
global route and its repair after routing were not run with the change
(section 5). No run used the pinned 8 threads. The router's figures of
tile-r24 and tile-r25 come from their logs, at 4 and 8 threads.

10  The ECO with the Vt swap
============================

The ECO's route step now ends with a Vt swap of the cells on every path
within 15 ps of setup at SS (runs/tile_metal_eco_r1.rst, section 4). Run on
tile-eco-r23's routed patch as run tile-eco-r25, in a copy of the build at 4
threads, it swapped 54 cells and took the flow's setup at SS from -35.5 ps
to +19.4 ps, with hold unchanged (+13.9 ps at FF):

.. code-block:: text

   route: routed, before the swap       slow setup   -35.5 tns    -35.9 hold    24.5 tns      0.0  fast setup   222.9 tns      0.0 hold    13.9 tns      0.0
   route: swapped to SLVT              cells    54
   route: routed, extracted             slow setup    19.4 tns      0.0 hold    24.5 tns      0.0  fast setup   222.9 tns      0.0 hold    13.9 tns      0.0

The last line is the check step on the database that the apply step wrote.
The ECO tile was not filled, streamed or signed off after the swap.

11  Status
==========

The change is on main as the third attempt at the cluster's hold buffers.
The tile signs off with it (tile-r26), and with the swap its ECO has room
again at flow extraction (tile-eco-r25).

Run cluster-r29 took the top through its tree and global route with main's
scripts, at the pinned 8 threads, from cluster-r28's placement (the spare
base's clean run) on tile-r26's views. The table below counts ``hold*``
instances against cluster-r28 at the same stages.

===========================  ============  ============
Figure                       cluster-r28   cluster-r29
===========================  ============  ============
after the tree               1,439         574
added at global route        561           253
after the detailed route     138           122
setup, global route (SS)     +23.7 ps      +26.3 ps
hold, global route (FF)      +12.4 ps      +13.8 ps
setup, after the repair      +28.9 ps      +22.0 ps
hold, after the repair (FF)  +10.1 ps      +11.3 ps
===========================  ============  ============

The top's detailed route and its repair on extracted parasitics then ran
too (0 pins over the slew limit after it). With four tiles of tile-r26 the
cluster holds 4 x 813 + 949 = 4,201 hold buffers, against 10,630 in the
spare base's clean run (4 x 2,123 + 2,138, runs/signoff_r19.rst). The
top's fill, stream, sign-off and flat timing with the new tile have not
run, so the figure below the target of 8,000 is not yet a signed-off one.
