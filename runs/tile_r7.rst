.. ============================================================================
.. tile_r7.rst : ope_tile with the grid moved off the outer edge
.. ============================================================================

=================================================
Run tile-r7: ope_tile routed clean on the new grid
=================================================

1  Result
=========

The M5 strap pairs of run tile-r6 now start 1.35 um in from the edge, and the
tile was rebuilt from the floorplan at commit 895afd0. The detailed route
ended with no marker and no antenna net, and the GDS holds every cell with
the banks drawn as their LEF pins. Setup misses at SS by 3.2 ps on two
endpoints, and hold at FF by 11.9 ps on 55 endpoints in ``func`` and 7.8 ps
on 17 in ``shift``.

.. code-block:: text

   route: router violations                     0
   route: antenna nets                          0
   final, func, SS   setup -3.2 (2 failing)   hold +10.2
   final, func, FF   hold -11.9 (55 failing)
   final, shift, FF  hold -7.8 (17 failing)

The slack at each stage is given below (ps, ``func``).

==============================  ========  ========  ========
Stage                           Setup SS  Hold SS   Hold FF
==============================  ========  ========  ========
Global route, after repair      +7.1      +6.9      n/a
Detailed route, extracted       -3.2      +10.2     -11.9
==============================  ========  ========  ========

2  Cause
========

The same repairs gave +9.6 ps and -6.5 ps on the grid of tile-r6, so the
spread between runs of one netlist is about 10 ps at both corners. Both
repairs work on the global-route estimate, which at FF reads up to 12 ps
better than extraction, and detailed routing takes up to 10 ps of setup at
SS. The fix is a repair on the extracted routed database, as a scripted
stage of the flow, which was not finished in this session.

.. image:: img/tile_r7_routed.png
