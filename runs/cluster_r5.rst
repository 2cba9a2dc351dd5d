.. ============================================================================
.. cluster_r5.rst : top clock tree on views of the routed tile
.. ============================================================================

==========================================================
Run cluster-r5: top clock tree on views of the routed tile
==========================================================

1  Result
=========

The top was placed and given its clock tree on the views written from the
routed tile of run tile-r5, one corner a session and without a driving cell
on the ports. The tile's clock pin is 6.1 fF and its insertion 226.2 ps at
SS and 146.7 ps at FF, against 1,572 fF and 767 ps in the trial views of run
cluster-r4. The tree is balanced within 0.3 ps between the two tiles of a row
and within 30 ps between groups, and hold is met at both corners after
repair. Setup misses by 71.6 ps at SS on the placement estimate.

.. code-block:: text

   cts: tile insertion 226.2 ps at SS, 146.7 ps at FF, from the views
   cts: group     SS mean      min      max spread    FF mean      min      max   pins
   cts: tile 0      573.8    573.6    573.9    0.3      323.3    323.2    323.4      2
   cts: spine 0     557.0    503.8    571.4   67.6      276.6    249.9    284.2   2822
   cts: axi         565.6    563.2    567.2    4.0      257.9    256.2    259.1    172
   cts: legalized     SS setup -71.6 tns -889.4 hold 13.4   FF hold 8.2

2  Cause
========

Every failing endpoint lies in the result merge (``beat_index``,
``done_count``, the record FIFO's count and read pointer, ``result_last``).
Each path starts at the ``result_ready`` port, whose 450 ps budget is taken
from a spine register clocked at 544 ps, while the capturing registers see
about 505 ps. The ready signal then passes ten gates of the pop logic, which
synthesis merged with the counters' carry chains.

.. code-block:: text

   -61.1 u_result_merge.beat_index[11]$_SDFFE_PN0P_/D
   -58.5 u_result_merge.done_count[15]$_SDFFE_PN0P_/D
   -45.3 u_result_merge.u_record_fifo.count[1]$_SDFFE_PN0P_/D

The insertion delay of the top, 505 to 570 ps at the spine registers, is
large against the tile's 226 ps, because the trunk, the tap and the pad
buffers that balance the groups add about 300 ps before the spine trees.

3  Next
=======

A registered ready stage (a two-entry output buffer) in the result merge
takes ``result_ready`` off the pop logic, so the port drives one gate level.
This is an RTL change with its reason in this record. The trunk's pad
buffers should be counted against the hold they serve before the tree is
shortened. The run was stopped at global route when the tile was rebuilt
with a new grid, so no route, GDS or sign-off run exists for the top.
