.. ============================================================================
.. cluster_r6.rst : top with the skid entry on views of tile-r7
.. ============================================================================

=========================================================
Run cluster-r6: top with the skid entry, to global route
=========================================================

1  Result
=========

The spine was synthesized again with the skid entry in the result merge
(22,154 cells against 20,648) and the top was built from the floorplan on the
views of the routed tile of run tile-r7. The setup miss of run cluster-r5 on
the ``result_ready`` paths is gone after the clock tree, and global route
has no overflow. Setup after the repair at global route misses by 298.8 ps
at SS on a few endpoints (TNS -636.2 ps), and hold by 8.9 ps at FF.

.. code-block:: text

   cts: tile insertion 226.2 ps at SS, 150.7 ps at FF, from the views
   cts: legalized          SS setup    0.0  hold 17.9   FF hold   8.6
   route: global route     SS setup -465.1  tns -12076.4   FF hold -68.8
   route: after repair     SS setup -298.8  tns   -636.2   FF hold  -8.9
   Total          1944637        528272           27.17%             0 /  0 /  0

The tree is given below (rising edge, ps). The two tiles of a row are
balanced within 0.3 ps, and the tile clock pins sit about 15 ps after the
mean of the spine registers once the tile's own insertion is added.

===========  ========  ========  ========  ========
Group        SS mean   SS min    SS max    FF mean
===========  ========  ========  ========  ========
tile row 0   573.7     573.6     573.9     327.3
spine row 0  559.0     503.4     577.2     277.3
tile row 1   544.1     543.9     544.2     313.4
spine row 1  557.8     509.3     574.5     274.4
axi_clk      541.7     536.9     546.4     248.0
===========  ========  ========  ========  ========

2  Layout
=========

The spine's cells fill the lower half of the spine column and the row gap,
and thin out above the middle of the upper tiles, as the picture shows.
The paths left after the repair at global route were not read in this
session. Timed on the placement estimate, the same database reads only
-9.3 ps (into ``u_result_merge.result_data[222]``), so the miss comes from
routed wire on a few nets, and its cause is open.

.. image:: img/cluster_r6_placed.png

3  Not done
===========

Detailed routing was started with the -298.8 ps miss left in, to see the
router's load on the top. Its first pass took 8 minutes on 8 threads and
left 12,543 markers, and it was stopped in the second pass to free the
machine for the recorded sign-off run of the tile. The top therefore has no
GDS, IR drop, flat timing or sign-off run.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12543.
