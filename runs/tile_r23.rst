.. ============================================================================
.. tile_r23.rst : spare-cell groups placed at the tile and the top
.. ============================================================================

=================================================
Runs tile-r23 and cluster-r25: spare-cell groups
=================================================

1  What changed
===============

Both levels now carry groups of spare cells for a metal-only ECO, placed at
the end of the floorplan stage on a regular grid (specification, section
8.5). The runs below took the tile and the top through global and detailed
placement with the trial route of each level's placement stage, once with
the spare groups and once without them, from the same synthesized netlists.

========  ===================================================================
Commit    Change
========  ===================================================================
32531cc   scan stitching keeps each scan output's old driver and renames its
          net, in place of destroying them
bea7020   spare groups at the tile (16 x 12.5 um grid) and the top
          (12.25 x 12.5 um grid), FIXED and dont_touch
65c3472   the floorplan check holds both levels to their spare groups, with
          three planted faults
ccb7feb   specification section 8.5
========  ===================================================================

Every run used 3 threads in place of the Makefile's pinned 8, because the
machine was shared with a release build. The command lines were those of
``make tile-place``, ``make tile-views`` and ``make cluster-place`` with the
thread count changed. Their figures compare with each other and not with the
8-thread runs of the table. The top was placed on views of the placed tile
(tile-r23), as CI does.

2  Placement
============

The tile's placement stage gave the figures below, at SS with ideal clocks.
Hold is the worst over both corners before any hold repair.

=====================================  ==============  ==============
Figure                                 No spares       tile-r23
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

The worst path of tile-r23 runs from the command queue's head pointer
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
Figure                                 No spares       cluster-r25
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

.. image:: img/tile_r23_spares.png

.. image:: img/cluster_r25_spares.png

3  The stop in repair_design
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

4  Checks
=========

The project's own checks and parts of the sign-off command ran on the placed
tile-r23 and cluster-r25.

==========================================================  ===================================================
Check                                                       Result
==========================================================  ===================================================
floorplan check, tile, floorplan and placed                 pass, utilization 54.0% and 54.1% without spares
floorplan check, top, placed                                pass
spare groups within 25 um of a placed logic cell, tile      fewest 4 (``_065_``), median 8, 27,442 cells
spare groups within 25 um of a placed logic cell, top       fewest 4 (``_21247_``), median 8, 20,937 cells
planted faults of the floorplan check                       all nine caught, the three new ones among them
scan flush, tile, and its planted fault                     pass, 4 chains of 921 and 922, fault caught
scan flush, top with four placed tiles                      pass, 20 chains, the spine's of 1,696 and 158
``signoff --early``, tile                                   SIGNOFF PARTIAL, placement, sdc, constrained
                                                            and exceptions pass, 16,574 timed endpoints
size, structure, equiv on the placed tile                   pass
placement, grid, macros on the placed tile                  pass
==========================================================  ===================================================

The planted faults print the lines below.

.. code-block:: text

   FAIL spare_0_0_tielo is PLACED, expected FIXED
   FAIL spare_0_0_invx1_1/A is not tied within its group (g_bank\[0\].u_bank/_08_)
   FAIL spares: 3378 of 27442 placed logic cells have fewer than 4 groups within 25 um (fewest 0 at _065_)

5  What the sign-off command says
=================================

The command's help says that spares created with tied inputs and
dont_touch need no entry, and it creates them after global placement. Here
they go in before it, as a fixed grid around which the placer spreads the
logic, so no placed cell has to move for them. Size, structure, equiv,
placement, grid and macros ran through a scratch configuration in the build
folder that points ``files.odb`` at the placed tile. The items and their
readings are the following.

===============  ===========================================================================
Item             What it reports on the spares
===============  ===========================================================================
size             reads the synthesized netlist, which has no spares: 27,444 logic cells
                 of 56,000, ``synth_cells`` 29,648 as recorded
structure        no entry needed, ``constant_output``, ``unread_input``, ``undriven`` and
                 ``drivers`` find nothing
equiv            649 outputs, 3,686 registers and 300 macro inputs proved in 21 s, the
                 spares being outside every cone
early sdc,       16,574 timed endpoints, as recorded for release 1.2, so the spares time
constrained      nothing, and every cell on a signal net has a Liberty view
placement        the spares count as placed cells: ``placed_cells`` 29,869 to 30,974,
                 ``cell_area_um2`` 3,971.8 to 4,074.7, ``utilisation_pct`` 54.7 to 55.5
                 on the placed tile, and every cell lies within 30 um of a tap
grid             every supply pin is on its net, the spares' too
===============  ===========================================================================

The other items did not run. From the help, ``frozen`` compares the final
layout with its start, where the spares stand in both. An ECO that rewires a
spare changes the netlist and the logic, so its configuration must list the
spares it takes under ``except``. ``placement`` and ``base_layers`` keep
holding them. ``power`` adds the spares' leakage and needs the activity of
95% of the pins. The tile's 3,162 spare pins are constant or open, and no
power run has read them yet. ``record`` compares with
``runs/signoff.csv``, where the tile's ``cell_area_um2`` is 4,327.94. The
spares add 104.8 um2, 2.4%, over the 2% band, so the next ``make signoff``
must renew the file with ``SIGNOFF_RECORD=1``.

6  Not run
==========

- No run of either level with the spares has a clock tree, routing, fill or
  GDS, so hold repair, the router, DRC, LVS, the n-well check, IR drop,
  power and the full sign-off are unchecked, as is the tile's ECO on a base
  that holds spares.
- The top's early sign-off on its placed database and its other sign-off
  items were not run.
- No run used the pinned 8 threads, and CI's time with the spares is not
  measured.
