.. ============================================================================
.. signoff_r19.rst : make signoff on the base with spare cells
.. ============================================================================

===============================================================
Run signoff-r19: the base with spare cells through make signoff
===============================================================

1  Run
======

``make signoff SIGNOFF_RECORD=1`` ran from a clean clone of 3e4dd1d, the
first commit whose tile and spine hold spare-cell groups, at the pinned 8
threads, from 02:47 UTC. It built runs tile-r25, tile-eco-r22 and
cluster-r28. Commit 3e4dd1d has no metal-only ECO stage, so the run covers
the four configurations of release 1.3. It is not a release run, and its
renewed rows of ``runs/signoff.csv`` are not committed.

The steps took the times below (several run side by side, as the Makefile
gives).

========================  ======  =======
Step                      Result  Time (s)
========================  ======  =======
tile-final                pass    1,764
tile-views                pass    436
signoff-tile              pass    826
tile-eco                  pass    2,141
cluster-final             pass    4,681
own checks (eight)        pass    776
cluster-eco-round         pass    258
signoff-tile-eco          fail    1,192
signoff-cluster           pass    2,010
flat-timing               pass    1,260
signoff-cluster-eco       fail    1,714
flat-timing-eco           fail    1,282
flat-timing-fault         pass    298
view-check                fail    1,428
view-check-fault          pass    53
view-check-eco            fail    1,444
========================  ======  =======

The whole run took 15,886 s, against 12,536 s for release 1.3, since trial
runs shared the machine with it from the ECO step on.

2  Results
==========

The table below gives each configuration's verdict and main figures.

=================  ==============  ==========  =========  =========  ===========
Configuration      Verdict         Setup, SS   Hold, FF   Power, TT  IR drop
=================  ==============  ==========  =========  =========  ===========
ope_tile           SIGNOFF PASS    +22.5 ps    +6.2 ps    47.5 mW    0.30%
ope_tile_eco       SIGNOFF FAIL    -5.4 ps     +6.3 ps    47.6 mW    0.31%
ope_cluster        SIGNOFF PASS    +28.9 ps    +10.1 ps   205.7 mW   1.85%
ope_cluster_eco    SIGNOFF FAIL    +28.9 ps    +10.1 ps   206.1 mW   1.85%
=================  ==============  ==========  =========  =========  ===========

Flat timing after the ECO failed on the same -5.4 ps in each of the four
tile instances (TNS -21.5 ps), and the planted fault of flat timing was
caught. The view check of the frozen design failed on 38 port checks, up to
+5.6 ps better on the views than flat (the cluster's ``scan_in[18]``, hold at FF; in the tile up to +4.5 ps on ``u_tile2/cmd_data[9]``),
against 12 up to +4.0 ps in release 1.3, with the same cause (the lumped
capacitance of a Liberty input pin, signoff/pending); the tile's worst
class mean is +1.1 ps. Its planted fault was caught. The view check after the ECO
failed in the same way, on 36 port checks.

Both levels therefore close with the spare cells in. The tile holds 2,123
hold buffers (1,673 placed after the tree, the rest at global route) and the
top 2,138 (1,439 after the tree, 561 at global route and 138 after the
detailed route), 10,630 in the cluster against 11,271 in release 1.3. The
counts are of ``hold*`` instances in the final databases; the top's tree
rounds its tile pin pad (runs/cluster_r27.rst). Flat timing
over both levels passes: setup +22.5 ps, hold +10.1 ps at FF, port register
skew 36.4 ps at SS and 26.6 ps at FF. The reset check, the scan flush at
both levels, the floorplan checks with the spare-cell items, the bump feed
points and the n-well check pass.

3  The ECO tile's two failures
==============================

``ope_tile_eco`` failed on two checks, and ``ope_cluster_eco`` on ``levels``
alone, because its tile had failed:

.. code-block:: text

   FAIL  frozen       6 of 7 items passed, 142 s
           fail listed: 3 frozen.except names that match no change: u_readout/place4355, u_readout/place4356, u_readout/place4373
   FAIL  slack        35 of 36 items passed, 236 s
           fail setup/func/SS: -0.005383 ns (at least 0), u_acc_rf/slot_owner[7]$_DFFE_PN_/QN to u_readout/round_bit[1]$_DFFE_PP_/D

- The frozen check's exception list names the old rounding cone that the ECO
  removes. On this base the cone has no placement buffers, so three names of
  release 1.3's list matched nothing. The list now comes from tile-eco-r22's
  ``eco_cells.txt`` (155 cells).
- The setup miss is on the new rounding cone, whose gates were already SLVT;
  the time is lost in RVT gates of the frozen tile ahead of the tap
  (runs/tile_metal_eco_r1.rst, section 4). The ECO's route step now ends with
  a Vt swap of the cells on every path within 15 ps of setup at SS.

The route itself took one session, with 9 nets taken up where the tile's
wires were cut at a router worker edge, so DRT-1231 did not stop it.

Both fixes ran on tile-eco-r22's routed patch as run tile-eco-r24 (swap,
check, fill, stream), in a copy of the build at 3 to 4 threads, and the
sign-off command ran on it with a copy of ``ope_tile_eco.toml`` that names
its files. Every group passed but ``record``, which has no row for the
copy's name: setup +21.1 ps, hold +6.3 ps, frozen with the 155 exceptions,
LVS, DRC and equivalence. A first version of the swap wrote its database in
the session that had extracted it, which encodes every signal net's wire
anew (33,851 nets), and the stream of that database lost two M2 shapes that
LVS then missed. The swap now chooses the cells in that session and a
second session swaps them by name on the routed database, whose wires then
equal the route's on every net.

4  Metal-only ECO on this base
==============================

The metal-only stage of main ran on these databases in copies of the build,
at 4 threads:

=====================  ====================  ===============================================
Run                    Start                 Result
=====================  ====================  ===============================================
tile-metal-eco-r2      tile-eco-r22          sign-off: 28 groups pass, slack fails (-5.6 ps,
                                             the start's miss), record (the copy's name)
tile-metal-eco-r3      tile-eco-r24          sign-off: 29 groups pass, record (the copy's
                                             name); setup +19.0 ps, hold +6.8 ps
cluster-metal-eco-r1   cluster-r28's top     timing met on tile-metal-eco-r3's views, top
                                             kept, 0 cells added, 0 nets rerouted;
                                             sign-off: 29 groups pass, levels and record
                                             fail (the copy's tile run and name)
flat timing            cluster-metal-eco-r1  passes: setup +19.0 ps, hold +10.1 ps at FF,
                                             port register skew 37.3 ps (SS), 27.7 ps (FF)
=====================  ====================  ===============================================

The sign-off runs used copies of the configurations with the copies' file
paths; they are evidence for the stage, not a sign-off of release 1.4,
which needs one clean ``make signoff`` of all six configurations. In the
top's copy, ``levels`` found no run of the tile's own configuration on the
tile's GDS, because that ran as a copy under another name, and for the same
reason the power check counted the tiles at their Liberty power alone
(15.9 mW for the cluster, against 206.1 mW with the tiles' own runs in
``ope_cluster_eco``). Its frozen check, from the frozen top, passed with 0
cells added and 0 nets rerouted.
