.. ============================================================================
.. tile_r24.rst : spare-cell groups at the tile and the top
.. ============================================================================

=================================================
Runs tile-r24 and cluster-r26: spare-cell groups
=================================================

1  What changed
===============

Both levels now carry groups of spare cells for a metal-only ECO, placed at
the end of the floorplan stage on a regular grid (specification, section
8.5). The runs below took the tile and the top through placement with the
trial route of each level's placement stage, once with the spare groups and
once without them, from the same synthesized netlists. The tile with its
spares then went on to GDS and through the sign-off command.

========  ===================================================================
Commit    Change
========  ===================================================================
32531cc   scan stitching keeps each scan output's old driver and renames its
          net, in place of destroying them
bea7020   spare groups at the tile (16 x 12.5 um grid) and the top
          (12.25 x 12.5 um grid), FIXED and dont_touch
65c3472   the floorplan check holds both levels to their spare groups, with
          three planted faults
4bf4c41   the check counts the reach at the cells that synthesis named
ccb7feb   specification section 8.5
========  ===================================================================

Every run used 3 threads in place of the Makefile's pinned 8, and the
tile's detailed route and finish 4, because the machine was shared with a
release build. The command lines were those of the make targets with the
thread count changed. Their figures compare with each other and not with the
8-thread runs of the table. The top was placed on views of the placed tile
(tile-r24), as CI does.

2  Placement
============

The tile's placement stage gave the figures below, at SS with ideal clocks.
Hold is the worst over both corners before any hold repair.

=====================================  ==============  ==============
Figure                                 No spares       tile-r24
=====================================  ==============  ==============
setup WNS                              +20.9 ps        +6.2 ps
setup TNS                              0               0
hold WNS                               -12.1 ps        -10.8 ps
standard cells (``place_cells.txt``)   29,864          30,867
spare cells, ties included             0               1,122
spare area                             0               104.8 um2, 0.84%
utilization, cells and banks           54.1%           54.9%
trial route overflow                   0               0
trial route wire length                227,492 um      229,428 um
decode channel, M3 guides              54.5%           55.0%
whole tile, M2 and M3 guides           32.9%, 30.1%    33.1%, 30.3%
=====================================  ==============  ==============

The worst path of tile-r24 runs from the command queue's head pointer
through the scheduler into ``g_bank[2].u_bank/address_q[6]``, 20 cells deep.
The loss of 14.7 ps is within the spread that any small change of the
placement gives. Two trials with four groups only, in the tile's corners,
where little logic lies, gave the following.

==========================================================  =========  ========
Trial                                                       Setup WNS  Hold WNS
==========================================================  =========  ========
four corner groups, 88 cells                                +12.1 ps   -11.7 ps
four corner groups without the buffer, before 32531cc       -3.9 ps    -11.9 ps
==========================================================  =========  ========

Eighty-eight cells where no logic sits moved the worst slack by 9 to 25 ps,
so the runs do not show a timing cost of the spares. A run with the clock
tree and routing will.

The top gave the figures below.

=====================================  ==============  ==============
Figure                                 No spares       cluster-r26
=====================================  ==============  ==============
setup WNS at placement                 +26.9 ps        +48.4 ps
setup WNS at the trial route           +11.3 ps        +15.3 ps
hold WNS                               +4.6 ps         +5.1 ps
standard cells                         33,472          35,296
spare cells, ties included             0               1,848
spine utilization                      26.4%           27.5%
trial route overflow                   0               0
=====================================  ==============  ==============

The top's first grid was 12 um x 12.5 um. It put three columns in the spine
and one in each 2.4 um edge strip, which holds only port buffers, and gave
164 groups (3,608 cells, 337.1 um2) with a median of 12 groups within reach.
The grid of 12.25 um x 12.5 um misses the strips and gives 84 groups with
the same fewest count, 4. The pictures below show the placed tile and top,
with the spare cells in red.

.. image:: img/tile_r24_spares.png

.. image:: img/cluster_r26_spares.png

3  The routed tile
==================

Tile-r23 went on from its placement through the clock tree, global and
detailed routing and fill to GDS. The flow's own reports gave the figures
below, at SS in the functional mode unless stated.

==========================================  ==========  ==========
Step                                        Setup       Hold
==========================================  ==========  ==========
clock tree, before repair                   -36.9 ps    -53.8 ps
after hold repair, legalized                +7.2 ps     +1.9 ps
global route, after repair                  +29.4 ps    +12.3 ps
final, extracted                            +22.5 ps    +15.3 ps
final, extracted, FF                        +215.5 ps   +6.6 ps
==========================================  ==========  ==========

The tree stage placed 471 clock buffers and 1,673 hold buffers. Global
routing had no overflow (240,618 um), and the detailed router ended with 0
violations and 0 antenna nets after 31.6 minutes at 11.4 GB. Every spare
cell kept its master, place, orientation and connections from the floorplan
to the final database, no pin outside a group lies on a tie net, and the
floorplan check and the n-well check (464 n-wells, 0 without a tap) pass on
the final tile.

4  The stop in repair_design
============================

The first trial with four corner groups stopped in the tile's
``repair_design``:

.. code-block:: text

   [ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm.
   Error: place.tcl, 178 ORD-2018

A backtrace under gdb put it in ``rsz::RepairDesign::repairDriver``, through
``sta::dbNetwork::findFlatDbNet`` to ``dbNetwork::instance`` of a pin that
no longer existed. The same run passed once the trial left
``scan::drop_dead_tie`` empty, which destroyed the RTL's tie cell on the scan
outputs, and its net, by odb after the resizer had listed its drivers. The
fault lay in the flow before the spares. Whether the freed pin is read as
garbage or as a valid object depends on what the heap holds, so the flow
without spares and with 51 groups passed. The stitching now keeps the old
driver and its net and renames the net ``scan_out_unused_N``. Kept under its
old name, the net joined the port ``scan_out[0]`` in the written netlist,
and the sign-off command's structure check failed on it
(``drivers: scan_out[0]``) until the rename. With the driver kept, the
corner trial and the tile without spares ran through, the latter with the
same figures as with the old stitching.

5  Checks
=========

The project's own checks ran on the placed and final tile-r24 and the placed
cluster-r26.

==========================================================  ===================================================
Check                                                       Result
==========================================================  ===================================================
floorplan check, tile, floorplan, placed and final          pass, utilization 54.0% and 54.1% without spares
floorplan check, top, placed                                pass
spare groups within 25 um of a placed logic cell, tile      fewest 4 (``_065_``), median 8, 27,442 cells
spare groups within 25 um of a placed logic cell, top       fewest 4 (``_21247_``), median 8, 20,937 cells
planted faults of the floorplan check                       all nine caught, the three new ones among them
scan flush, tile, and its planted fault                     pass, 4 chains of 921 and 922, fault caught
scan flush, top with four placed tiles                      pass, 20 chains, the spine's of 1,696 and 158
n-well check, final tile                                    pass, 464 n-wells, 0 without a tap
==========================================================  ===================================================

The planted faults print the lines below.

.. code-block:: text

   FAIL spare_0_0_tielo is PLACED, expected FIXED
   FAIL spare_0_0_invx1_1/A is not tied within its group (g_bank\[0\].u_bank/_08_)
   FAIL spares: 3378 of 27442 placed logic cells have fewer than 4 groups within 25 um (fewest 0 at _065_)

6  What the sign-off command says
=================================

The command's help says that spares created with tied inputs and
dont_touch need no entry, and it creates them after global placement. Here
they go in before it, as a fixed grid around which the placer spreads the
logic, so no placed cell has to move for them. The early run, as ``make
early`` gives it on the placed tile, ends as below.

.. code-block:: text

   PASS  placement    2 of 2 items passed, 4 s
           note: only taps were judged, by the rows and by the 30974 of 30974 cells that lie on one
   PASS  exceptions   3 of 3 items passed, 65 s
   PASS  constrained  19 of 19 items passed, 65 s
   PASS  sdc          20 of 20 items passed, 66 s
   figures: timed_endpoints=16574 exceptions=2 excepted_endpoints=0

On the final tile, ``signoff run signoff/ope_tile.toml`` ran every check but
the function group (design, bench, coverage and mutants on RTL that did not
change, and gate simulation), lock, size, frozen, rebuilt, levels, goals and
faults. It passed 21 checks, with antenna not applicable, in 12.5 minutes at
4 jobs. Gate simulation and the goal then ran apart and passed.
Size ran on the placed tile through a scratch configuration in the build
folder. The items that concern the spares read as follows.

===============  ===========================================================================
Item             What it reports
===============  ===========================================================================
size             reads the synthesized netlist, which has no spares: 27,444 logic cells
                 of 56,000, ``synth_cells`` 29,648 as recorded
structure        no entry needed: ``constant_output``, ``unread_input``, ``undriven`` and
                 ``drivers`` find nothing
equiv, rtl       pass, the spares lying outside every compared cone
gatesim          24 of 24 runs pass on the synthesized and the final netlist
placement        the spares count as placed cells: ``placed_cells`` 34,020,
                 ``cell_area_um2`` 4,365.5, ``utilisation_pct`` 57.8, and every cell lies
                 within 30 um of a tap
grid             every supply pin is on its net, the spares' too
electrical       0 pins over, and neither Liberty nor the SDC limits fanout, so the tie
                 nets of up to 27 pins pass
power            100% of 117,022 pins annotated, 47.46 mW, leakage 0.54 mW
ir               VDD 0.30%, VSS 0.28% (limit 0.5%)
routing, drc,    0 router markers, 0 DRC violations beyond the stock classes, and every
lvs              pin on its net in the traced GDS
slack            setup +22.5 ps at SS, hold +6.6 ps at FF, 16,574 timed endpoints as
                 recorded, so the spares time nothing
record           12 of 12 figures within 2%: ``cell_area_um2`` 4,365.5 against 4,327.9,
                 power 47.46 mW against 47.62 mW
goals            ``die_area_um2`` 12,611 (at most 12,611)
===============  ===========================================================================

From the help, ``frozen`` compares the final layout with its start, where
the spares stand in both. An ECO that rewires a spare changes the netlist
and the logic, so its configuration must list the spares that it takes
under ``except``, while ``placement`` and ``base_layers`` keep holding them.

7  Not run
==========

- The top went no further than placement, and its sign-off items, early run
  included, were not run on its placed database.
- The tile's ECO flow has not run on a base that holds spares, and no ECO
  has taken a spare yet.
- No run used the pinned 8 threads, ``make signoff`` did not run, and CI's
  time with the spares is not measured.
