.. ============================================================================
.. views_r3.rst : each tile port's first or last cell at its pin
.. ============================================================================

====================================================
Views of a tile with its port cells at the pins
====================================================

1  Cause
========

runs/views_r2.rst left two kinds of port check over the bounds once the
views carried capacitance ranges: setup at SS of ``scan_in`` pins read up
to 3.4 ps better on the views, and the tile's scan-port class at FF hold
read 11.2 ps worse than flat. Both came from long nets inside the tile
between a pin and its first cell. The first cell of ``scan_in[0]`` is the
scan-in buffer, which the stitch placed at the chain's first flop and the
chain reorder after the tree moved beside the new first flop, up to 168 um
from the pin. On such a net the parent's driver sees the wire's resistance,
and the first cell sees a slower edge than the ramp at the pin from which
the view's arcs start; a Liberty pin carries neither. Release 1.4's lumped
views failed on 46 port checks (runs/signoff_r21.rst, section 4), most of
them hold at the spine inputs, whose input buffers global placement had
put next to their loads.

2  Change
=========

``flow/common/pin_cells.tcl`` (commit 5d75cdf), called by the tile's
placement after the scan stitch:

- moves each input's buffer, each output's buffer, each scan-in buffer and
  each inverter that drives a ``scan_out`` pin to its pin, for detailed
  placement to legalize;
- marks each pin's net dont_touch, so that no later repair puts a cell
  between the pin and its cell, moves a load onto the pin's net or removes
  the cell;
- writes the pin-to-cell distances after placement, after the tree and
  after the repair at global route (``reports/*_pin_cells.txt``).

The chain reorder after the tree (``flow/common/scan_reorder.tcl``) leaves
those cells at their pins; only the first of two end inverters follows the
new last flop. The clock port is left to the tree. The long wire then runs
from the port's cell to its loads, inside the view's arcs, where the model
carries its delay and transition, and the net behind every pin is a few
microns long, so its lumped capacitance is what the parent's driver sees.

3  Trial tile-r29
=================

The tile's flow at 5d75cdf ran at the pinned 8 threads from beab83c's
synthesis and floorplan (copied from signoff-r21's build; their inputs did
not change), to GDS and views, in 26 minutes:

===============================================  ================  ===============
Figure                                           tile-r28 (1.4)    tile-r29
===============================================  ================  ===============
cells moved to their pins                        --                1,249
ports left (unread ``load_data[63:48]``)         --                16
mean pin to cell after the tree                  --                4.0 um
longest pin to cell after the tree               --                19.6 um
                                                                   (outer link)
setup at placement, SS                           +6.2 ps           +1.3 ps
hold buffers at the tree                         701               690
setup after the repair at global route, SS       +13.9 ps          +19.5 ps
setup after detailed route, SS                   -8.6 ps           +6.6 ps
cells taken to SLVT by the swap                  43                74
setup after the swap, SS (flow's report)         +16.5 ps          +19.4 ps
hold at FF, func (flow's report)                 +6.1 ps           +8.7 ps
router markers                                   0                 0
===============================================  ================  ===============

The 1,249 cells keep their pins through legalization, the tree and the
repairs. The longest distances, up to 19.6 um, are on the outer link
pins, where each bit has an input and an output cell on the densest edge
(514 pins over 157 um). tile-r29 did not
run the sign-off command, the ECO or the metal-only ECO.

4  View check
=============

The tile's views (with the capacitance ranges of runs/views_r2.rst) were
written from tile-r29 and held against the top of signoff-r21 (cluster-r31),
whose tile pins and drivers are those of any tile with this outline and pin
plan: the flat sessions read tile-r29's netlist and SPEF with its port
couplings grounded and cluster-r31's SPEF, and the cluster's views were
written by the check from cluster-r31 with tile-r29. ``make view-check``
with those inputs gave:

=========================================  ==============  =============
Figure                                     Release 1.4     tile-r29 on
                                           (signoff-r21)   cluster-r31
=========================================  ==============  =============
failures                                   46              0
tile, SS setup, most on the views          +2.5 ps         +1.4 ps
tile, FF hold, most on the views           +3.3 ps         +1.4 ps
tile, least class worst-slack difference   -2.4 ps         -0.9 ps
cluster, SS setup, most on the views       +1.9 ps         +1.9 ps
cluster, FF hold, most on the views        +5.2 ps         +1.1 ps
cluster, least class mean difference       -0.3 ps         -0.3 ps
=========================================  ==============  =============

Every bounded port check lies within 2 ps of flat on the optimistic side at
both levels, and no class reads more than 1.0 ps worse in its worst slack.
The cluster's ``scan_in[18]`` reads as flat once its views carry the
ranges. The largest difference left is setup at SS on the cluster's east
link inputs, +1.9 ps, as in release 1.4.

This is a trial: the top was not built again on tile-r29's views, and the
check after the ECOs did not run. The clean run of the next release builds
both levels with the change and runs every check.

5  Margin left at the cluster's link inputs
============================================

The cluster's link inputs read setup at SS 1.85 ps better on the views than
flat, 0.15 ps inside the bound, alike on every port of the east and west
link input classes (most, mean and least +1.8 to +1.9 ps). The path of ``west_in_data1[50]``
in func mode shows where the difference comes from, at the cluster's clock
pin rather than at the data pin:

======================================  ==============  ==============
Stage                                   On the views    Flat
======================================  ==============  ==============
load on the ``core_clk`` port           2.63 fF         2.02 fF
delay of the port's driving cell        5.14 ps         4.13 ps
transition at the clock pin             20.23 ps        17.78 ps
data arrival at the pin                 501.15 ps       501.19 ps
setup slack                             708.21 ps       706.36 ps
======================================  ==============  ==============

The net behind the cluster's ``core_clk`` port is 0.37 fF of wire (SPEF)
into the input of the trunk's first ``BUFx16f_ASAP7_75t_L``, whose
Liberty pin carries its own capacitance range, 1.64 to 2.25 fF on the rise.
The view's clock pin lumps the wire with the upper end, 2.63 fF, and has no
range, while flat timing reads the capture clock, an early path, at the low
end, 2.02 fF. The capture clock thus arrives 1.0 ps later at the pin on the
views, and the view's constraint starts from the fixed clock transition of
19.7 ps where flat timing has 17.8 ps. A capacitance range on the clock
pins, its low end taking each load pin's own low end, is the candidate to
take this margin back; it has not been written or run.
