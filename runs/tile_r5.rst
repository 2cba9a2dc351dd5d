.. ============================================================================
.. tile_r5.rst : ope_tile routed with the pin spacing fixed
.. ============================================================================

===============================================
Run tile-r5: ope_tile routed without a marker
===============================================

1  Change
=========

Run tile-r4 left 9 M6 spacing markers, where feedthrough pins stood one
track from the 0.288 um M6 supply straps. The pin script now keeps two
tracks free on each side of a strap. Setup repair after the tree and after
global route keeps a margin of 10 ps, and global route repairs whenever
either slack is under 10 ps, because extraction took 0.6 ps from the routed
estimate in tile-r4. The tile was rebuilt from the floorplan at commit
d65696b with these changes, on 8 threads, in 19 minutes to GDS.

2  Result
=========

The detailed route ended with no marker, and setup is met at SS with
extracted parasitics. Hold misses at FF by 7.1 ps on 38 endpoints in
``func`` and by 8.3 ps on 4 in ``shift``. The flow repairs hold on the
global-route estimate with both corners loaded, and extraction at FF reads
up to 9 ps worse than that estimate.

.. code-block:: text

   route: router violations                     0
   report: final, func, SS, extracted parasitics (ps)
   report: setup worst slack                  4.0
   report: final, func, FF, extracted parasitics (ps)
   report: hold worst slack                  -7.1
   report: hold endpoints failing              38

The slack at each stage is given below (ps, ``func``).

==============================  ========  ========  ========
Stage                           Setup SS  Hold SS   Hold FF
==============================  ========  ========  ========
Clock tree, legalized           +11.4     +2.3      n/a
Global route, after repair      +7.0      +1.6      n/a
Detailed route, extracted       +4.0      +12.2     -7.1
==============================  ========  ========  ========

3  Not done
===========

A hold repair on the routed database with extracted parasitics was written
as a scripted stage and stopped at its incremental global route with
GRT-0116 (congestion), after it had read -59.9 ps of hold with both corners
loaded, far from the -7.1 ps of the one-corner report. The difference was not
explained in the session, so the stage was taken out of the flow and the FF
hold miss stands in signoff/pending.
