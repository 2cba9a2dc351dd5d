.. ============================================================================
.. cluster_r4.rst : first clock tree and route of ope_cluster
.. ============================================================================

=====================================================
Run cluster-r4: first clock tree and route of the top
=====================================================

1  Result
=========

The top of run cluster-r3 was taken through the team's own ``core_clk``
trunk (up the spine, split in the row gap, a tap at each tile row's clock
pin height), global route and a detailed route that was stopped. It used the
trial views of the placed tile, because the routed tile's views did not exist
yet, so none of its figures stands for the design.

.. code-block:: text

   tree            SS setup  -139.8  hold  -132.4   FF hold  -153.5
   legalized       SS setup  -135.5  hold   -64.8   FF hold   -76.2
   hold repair stopped: RSZ-0060
   global route    SS setup  -759.7             FF hold  -178.7
   Total          1946311        589630           30.29%             0 /  0 /  0

2  Cause
========

The trial views have a 1,572 fF ``core_clk`` pin and a clock tree path of
767 ps at SS, because the tile was written before its own tree existed.
Balancing the spine to that insertion gave -740 ps on every spine-to-tile
path, and with the tile insertion set to 0 the pin driver alone still took
about 690 ps. With 1.1 ns of insertion, 5% OCV breaks both setup and hold,
and hold repair ran out of buffers. The worst path after global route is
real, not a view artefact: ``u_result_merge.result_data[226]`` drives its
port buffer through a BUFx2 into 90 fF. The repair at global route was
skipped in this run.

3  Next run
===========

The top must be rebuilt from synthesis on views of the routed tile (run
tile-r4), with the tile insertion read from those views and repair kept on
at global route. Detailed routing stalled at 131 to 139 markers after the
fifth pass and was stopped, so no DRC count, GDS or sign-off run exists for
the top.
