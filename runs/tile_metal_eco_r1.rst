.. ============================================================================
.. tile_metal_eco_r1.rst : first metal-only ECO runs and the ECO's Vt swap
.. ============================================================================

==================================================================
Runs tile-metal-eco-r1 and -r2, and the Vt swap of tile-eco-r22
==================================================================

1  Runs
=======

The metal-only ECO stage (``flow/tile_metal_eco``, specification section
8.6) ran twice in copies of the build, at 4 threads in place of the pinned 8,
from main at 1325f9a.

==================  ==========================================================
Run                 Start
==================  ==========================================================
tile-metal-eco-r1   tile-r24's routed frozen tile (spare base, 3 threads), as
                    a stand-in, because no routed ECO tile on the spare base
                    existed yet; its netlist has the old rounding
tile-metal-eco-r2   tile-eco-r22, the rounding ECO of tile-r25, both from the
                    clean ``make signoff`` of 3e4dd1d (spare base, 8 threads)
==================  ==========================================================

2  First route: a net with its driver alone
===========================================

The first route of tile-metal-eco-r1 stopped before its first pass:

.. code-block:: text

   [ERROR DRT-0222] Pin u_readout/_3779_/Y is not visited by any guide
   [ERROR DRT-0222] Pin u_readout/_3749_/Y is not visited by any guide

Both are the inverters that drive bit 0 of words 7 and 4 in true polarity.
In those two words the FIFO's four storage pins were the net's only readers
(the register's hold mux reads another bit), so after the rewiring the net
held its driver alone, and the global router gives such a net no guide.
``rewire.tcl`` now removes a net that keeps no reader and leaves the
inverter's output open, as a spare's is. The same two words had such nets on
tile-eco-r22.

3  Results
==========

Both runs routed in one session, with no router marker and no antenna. The
stage used 112 spare cells in 16 groups, at 7.5 um from their inputs' mean
on average and 21.2 um at most, and these cells:

===================  =====
Cell                 Count
===================  =====
``NAND2x1``          27
``AOI21x1``          19
``NOR2x1``           13
``OAI21x1``          12
``NAND3x1``          11
``AOI22x1``          10
``OAI22x1``          10
``NOR3x1``           10
===================  =====

The table below gives the route and the tile's timing at flow extraction.

===========================  ==================  ==================
Figure                       tile-metal-eco-r1   tile-metal-eco-r2
===========================  ==================  ==================
nets touched by the change   275                 275
nets cut at a worker edge    12                  3
wires taken up               175                 166
route sessions               1                   1
setup at SS, before          +22.5 ps            -5.4 ps
setup at SS, after           +21.8 ps            -5.6 ps
hold at FF, after            +6.3 ps             +6.3 ps
worst setup through cells    +598.9 ps (SS)
worst hold through cells     +26.4 ps (FF)
===========================  ==================  ==================

The setup miss of tile-metal-eco-r2 is its start's: tile-eco-r22 ended at
-5.4 ps on the rounding cone, as section 4 describes, and the metal-only
change moves it by 0.2 ps. On tile-metal-eco-r1 the sign-off command's
frozen and structure groups, run alone with a configuration that names
tile-r24 as the start, passed: 0 cells added, removed, resized or moved, the
base layers unchanged, 308 nets rerouted, and the two open inverters and the
spare outputs raise no structure item.

4  The rounding cone after routing
==================================

tile-eco-r22 routed in one session (9 nets taken up at worker edges) but
missed setup at flow extraction by 5.4 ps on one endpoint:

.. code-block:: text

     2    1.8   35.1   68.0  291.7 v u_acc_rf/slot_owner[7]$_DFFE_PN_/QN (SDFHx1_ASAP7_75t_L)
     4    4.7   75.3   48.8  340.5 ^ u_acc_rf/_07081_/Y (INVx1_ASAP7_75t_R)
     1    0.8   16.2   71.2  411.7 v u_readout/_3721_/Y (XNOR2x2_ASAP7_75t_R)
    98   90.6   26.2   33.9  592.3 v u_acc_rf/place4522/Y (BUFx24_ASAP7_75t_SL)
     1    0.8   26.7  174.3  766.6 v u_acc_rf/_07868_/Y (OA211x2_ASAP7_75t_R)
     3    5.5   67.1   64.1  830.7 v u_acc_rf/_07869_/Y (AO21x1_ASAP7_75t_R)
     2   11.6   40.1   39.3  870.0 v eco_tap_325/Y (BUFx3_ASAP7_75t_SL)
     ... seven gates of the new cone, all SLVT
                37.3    4.0 1149.9 v u_readout/round_bit[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                              -5.4   slack (VIOLATED)

The new cone was already SLVT from the sizing before the route, and the
time is lost in RVT gates of the frozen tile ahead of the tap. The cone's
slack moved by 10 to 20 ps with each route in tile-eco-r20 to -r22, more
than the 80 ps sizing margin on placement estimates covers. A swap step now
follows the patch's route (``flow/tile_eco/route.tcl``, step ``swap``): each
combinational cell on a path within 15 ps of setup at SS takes the SLVT cell
of its footprint. The kit's L, R and SL cells differ only in their implant
layers, so no pin or wire moves. On tile-eco-r22's routed patch it swapped 18
cells (9 of the frozen tile's readout and accumulator file, 5 of the command
queue, 4 buffers) in one round:

.. code-block:: text

   route: routed, before the swap       slow setup    -5.4 tns     -5.4 hold    19.4 tns      0.0  fast setup   214.7 tns      0.0 hold     6.2 tns      0.0
   route: swapped to SLVT              cells    18
   route: routed, after the swap        slow setup    21.1 tns      0.0 hold    19.4 tns      0.0  fast setup   214.7 tns      0.0 hold     6.2 tns      0.0

The metal-only stage runs no swap, because a swap changes a base layer.

5  On the swapped ECO tile
==========================

tile-metal-eco-r3 ran the stage on tile-eco-r24, the ECO tile with the swap,
at 4 threads. It used the same 112 cells, routed 278 nets in one session
with 3 taken up at worker edges, and ended at +19.0 ps of setup at SS and
+6.8 ps of hold at FF on the flow's extraction. The worst path through the
new cells has +610.6 ps at SS and the worst hold +27.7 ps at FF. The
sign-off command, on a copy of ``ope_tile_metal_eco.toml`` that names these
files and tile-eco-r24 as the start, passed every group but ``record``
(29 groups), which has no row for the copy's name:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL scratch_metal (not signed off): 29 passed; failed: record

The top's round on its views (cluster-metal-eco-r1, from cluster-r28's top)
found timing met and kept every cell and wire. Its database equals the
rounding ECO top's byte for byte, because the metal-only change leaves the
tile's abstract as it was, and the sign-off command refuses such a start for
the frozen check (``frozen.start is the final layout itself``). The top's
metal-only configuration therefore starts its frozen check from the frozen
top, as the rounding ECO top's does. With that start the sign-off command
passed 29 groups of the top's copy, frozen among them, and failed ``levels``
and ``record``, which look for the tile's own run and the copy's row under
names that a copy does not have. Flat timing over the metal-only tile
in the four places of that top passed: setup +19.0 ps at SS, hold +10.1 ps
at FF, port register skew 37.3 ps at SS and 27.7 ps at FF.
