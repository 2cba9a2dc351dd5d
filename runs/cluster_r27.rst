.. ============================================================================
.. cluster_r27.rst : the upper tile row's pad rounded, on release 1.3's tile
.. ============================================================================

=======================================================
Run cluster-r27: tile pins padded to the nearest buffer
=======================================================

1  Cause
========

Release 1.3's top (cluster-r25) placed 2,059 hold buffers, where the
working folder's cluster-r24 from the same scripts placed 1,389. The tree
step pads each row's tile pins by whole buffers until the window of +-14 ps
around the tile's port registers reaches the row's latest spine register,
and it rounded the shortfall up:

.. code-block:: text

   cts: row 1 tile pins padded by 1 buffers, tile port registers at 508.4 ps
   cts: row 1 before          1120 registers  mean  477.6  least  438.5  most  495.3  target  508.4 +- 14.0
   cts: row 1 pass 1           186 buffers   29.6 ps each  mean  511.5  least  493.2  most  529.3

The shortfall was 495.3 - 14.0 - 479.9 = 1.4 ps. One buffer moved the upper
tile row 28.5 ps later, the spine's row-1 registers were trimmed after it
with 186 buffers, the upper gate and spine branches spread to 88 and 75 ps,
and hold repair after the tree placed 1,701 buffers instead of 1,072.

2  Change and run
=================

``flow/cluster/cts.tcl`` now rounds the count to the nearest buffer, so a
shortfall under half a buffer is left in the window's edge. The run
repeated the top's flow from the tree on, with cluster-r25's placement and
tile-r23's views, in a copy of the release build with 883634f and this one
change, at the pinned 8 threads. The same change is on main.

.. code-block:: text

   cts: row 1 tile pins padded by 0 buffers, tile port registers at 480.1 ps
   cts: row 1 before          1120 registers  mean  478.9  least  438.5  most  497.0  target  483.0 +- 14.0
   cts: row 1 pass 1            34 buffers   28.0 ps each  mean  482.9  least  469.0  most  498.0
   [INFO RSZ-0032] Inserted 1079 hold buffers.
   [INFO RSZ-0032] Inserted 390 hold buffers.
   [INFO RSZ-0032] Inserted 72 hold buffers.

The table below sets the run against cluster-r25.

================================  ===============  ===============
Figure                            cluster-r25      cluster-r27
================================  ===============  ===============
Upper tile row's pad buffers      1                0
Row-1 trim buffers                189              35
Spread, upper gate branch (SS)    88.3 ps          60.4 ps
Spread, upper spine branch (SS)   74.6 ps          42.2 ps
Hold buffers after the tree       1,701            1,079
Hold buffers at global route      289              390
Hold buffers after routing        69               72
Hold buffers of the top           2,059            1,541
Cluster with four tiles           11,271           10,753
Setup at SS, flow extraction      +32.9 ps         +27.4 ps
Hold at FF, flow extraction       +3.5 ps          +11.2 ps
================================  ===============  ===============

The timing group of the sign-off command (``signoff run
signoff/ope_cluster.toml --only timing``) passes on the run's database, with
the tile's views of tile-r23:

.. code-block:: text

   figures: period_ns=1 setup_slack_ns=0.027136 hold_slack_ns=0.011747 timed_endpoints=28442 exceptions=2 excepted_endpoints=0
   SIGNOFF PARTIAL ope_cluster (not signed off): 8 passed; not run: lock, design, bench, ...

Setup is +27.1 ps at SS and hold +11.7 ps at FF, against +32.9 and +3.7 ps
on cluster-r25. The top places 518 fewer hold buffers, and the cluster
10,753. The rest of the sign-off (layout, DRC, LVS, power, IR drop), flat
timing and the view check were not run on this top, and the ECO top was not
built on it. It is the second attempt at the cluster's target of 8,000
hold buffers, which it does not reach; the tile's 1,790 link-input buffers
a copy remain the largest class (runs/tile_r22.rst, section 3).

.. image:: img/cluster_r27_routed.png
