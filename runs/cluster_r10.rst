.. ============================================================================
.. cluster_r10.rst : make signoff from a clean checkout of commit 187086a
.. ============================================================================

=====================================================================
Run tile-r10 and cluster-r10: make signoff from a clean checkout
=====================================================================

1  Run
======

``make signoff`` ran on a fresh clone of commit 187086a with an empty build
folder, ``THREADS=7`` and ``SIGNOFF_JOBS=4``, on a machine that ran other
jobs beside it. It built the tile (tile-r10) and the top on the tile's
routed views (cluster-r10) from the RTL to GDS, ran every own check and the
sign-off command at both levels, and then flat timing. It took 9,614 s
(2 h 40 min) and ended ``make signoff failed in: signoff-cluster
flat-timing``. The flow at that commit has no repair stage after routing;
the stage added since (cluster-r9) takes about 31 minutes more.

The steps took:

==========================  ========
Step                        Seconds
==========================  ========
tile-final                  2,021
tile-views                  119
cluster-final               2,609
check-reset                 5
check-floorplan             3
check-floorplan-cluster     1
check-floorplan-final       14
check-scan                  307
check-scan-final            210
check-ir-sources            1
check-wells                 52
signoff-tile                924
signoff-cluster             2,139
flat-timing                 968
flat-timing-fault           241
==========================  ========

2  Results
==========

The tile passes sign-off from a clean checkout. The top misses on slew and
on one clock pin's slew at TT, and its setup row in ``signoff/pending`` was
left over from cluster-r7, so slack failed only on that row.

.. code-block:: text

   SIGNOFF PASS ope_tile: 27 passed
     setup_slack_ns=0.003169 hold_slack_ns=5.5e-05 power_mw=47.399
   SIGNOFF FAIL ope_cluster (not signed off): 23 passed; failed: slack,
     clocks, electrical, record; open: lvs, goals
     setup_slack_ns=0.016153 hold_slack_ns=0.007266 power_mw=205.19
     slack     nothing fails under the pending row setup/func/SS
     clocks    slew/func/TT 62.78 ps (at most 60) at
               u_link0_west.out_data[161]$_DFF_P_/CLK, 1 of 5,244 pins
     electrical slew/func/SS 9 pins over, worst _33307_/A2 0.368 ns
     record    cell_area_um2 4,154 against the 3,989.6 recorded (cluster-r7)
     lvs       wells, the tool row
   router violations 0 at both levels; GDS of both levels written

Flat timing over both levels, with extracted parasitics of both, met setup
and hold in both modes at SS and FF for the first time. It failed only on
the port register skew.

.. code-block:: text

   mode   corner  setup WNS  hold WNS  cross setup  cross hold  port skew
   func   SS            3.2       7.5         29.1        30.4       49.3
   func   FF          236.0       7.3        236.0        13.0       51.7
   shift  SS         8609.0       7.5       8986.2        51.7       46.3
   shift  FF         8844.9      11.0       9181.1        19.0       51.7
   worst difference across a tile port 51.7 ps at u_tile0/cfg_inject_pos0[4]

The own checks passed, among them the scan flush through all chains of
both levels on the final databases, the floorplan checks, the bump feed
points, and the n-well check with its planted fault.

3  Notes
========

The tile of this run differs from tile-r8 (built with 6 threads): its
global route read the same slack, but sign-off reads +3.2 ps of setup and
+0.06 ps of hold at FF, against +10.5 and +2.9 ps on tile-r8. The top built
on it differs from cluster-r8 for the same reason, and reads +16.2 ps of
setup where cluster-r8 read -12.7 ps.

.. image:: img/cluster_r10_routed.png
