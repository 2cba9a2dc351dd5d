.. ============================================================================
.. signoff_r16.rst : one tap master at both levels, and release 1.1
.. ============================================================================

=====================================================================
Runs cluster-r19, tile-r17, tile-eco-r15 and cluster-r20: release 1.1
=====================================================================

1  The wells item at the top
============================

Release 1.0 left the top and the ECO top open on one lvs item, listed as a
``tool:`` row:

.. code-block:: text

   OPEN  lvs          6 of 7 items passed: wells, 1856 n-wells reach no tap (fill every row)

The row's stated cause, that the command counts the n-wells inside the tile
instances without checking inside them, was not the one the databases show.
The tile places ``TAPCELL_ASAP7_75t_L`` (2,399 in a tile), the first Vt
flavour of its library list, and the top placed ``TAPCELL_ASAP7_75t_R``
(8,210). Read from tile-r16's and cluster-r18's final databases:

.. code-block:: text

   ope_tile/final.odb:    TAPCELL_ASAP7_75t_L 2399
   ope_cluster/final.odb: TAPCELL_ASAP7_75t_R 8210

The command takes as taps the tap masters that the level's own database
places. At the top that was the R master alone, so none of the tiles' L taps
counted, and every n-well of the four tiles (4 x 464 = 1,856) was listed; the
positions it gives (152.766,185.25 um and on) lie inside ``u_tile3``.

Fix (b2dd7f5): the top places the tile's tap master. ``flow/cluster/cluster.mk``
derives it from the tile's Vt list, as ``flow/tile/floorplan.tcl`` does, and
the top's floorplan stage follows ``flow/tile/config.mk``. What the check
checks is unchanged, and so is the own n-well check (``make check-wells``).
Both ``tool:`` rows were removed. The ECO top's size goals were set to the
round as it runs, 0 cells added and 0 nets rerouted (measured in the release
run at 2d2bb6d), so a round that sizes or reroutes the top fails them.

cluster-r19, the top rebuilt from its floorplan on tile-r16's views with the
fix, placed 904 taps and 2,546 end caps of the L master; its routing was
stopped by the kernel for memory in the ECO step, beside the clean run
below, and it was not taken further. The clean run gave the verdict.

2  Clean run at b2dd7f5 (the release run)
=========================================

``make signoff SIGNOFF_RECORD=1`` ran from a fresh clone of b2dd7f5 into an
empty build folder, at the pinned 8 threads, from 07:34 UTC. Trial runs of
the tile and the top shared the machine with it. The steps:

===========================  ======  ========
Step                         Result  Time
===========================  ======  ========
tile-final                   pass    2,467 s
tile-views                   pass    90 s
signoff-tile (background)    pass    951 s
tile-eco (background)        pass    1,578 s
cluster-final                pass    3,769 s
check-reset                  pass    3 s
check-floorplan, -cluster,   pass    15 s
-final
check-scan                   pass    281 s
check-scan-final             pass    217 s
check-ir-sources             pass    1 s
check-wells                  pass    51 s
signoff-cluster              pass    1,358 s (SIGNOFF PASS)
(background)
signoff-tile-eco             pass    749 s
(background)
cluster-eco-round            pass    136 s (frozen top kept)
flat-timing (background)     pass    1,011 s
signoff-cluster-eco          pass    1,328 s (SIGNOFF PASS)
flat-timing-eco              pass    1,076 s
flat-timing-fault            pass    273 s (planted fault caught)
===========================  ======  ========

The target ended at 10:36 UTC with "make signoff passed every step"
(10,929 s in all). No step was run by hand.

2.1  Tile (tile-r17) and ECO tile (tile-eco-r15)
------------------------------------------------

.. code-block:: text

   SIGNOFF PASS ope_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ope_tile_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

tile-r17 meets setup by +8.0 ps at SS and hold by +16.5 ps at FF, power
48.0 mW, IR drop 0.278% on VDD and 0.300% on VSS, clock-pin slew 38.0 ps at
TT, port registers within 27.4 ps of the mean at SS, 38,662 placed cells
(59.8%). It is the second of the tile's two layouts (as tile-r13 and
tile-r15), not tile-r16's; the inputs of the tile are those of 2d2bb6d.
tile-eco-r15 adds 570 cells and reroutes 1,139 nets (goals: at most 600 and
1,400), with setup +8.0 ps and hold +18.1 ps, power 48.1 mW.

2.2  Top (cluster-r20)
----------------------

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 342 s
   SIGNOFF PASS ope_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The wells item reads "0 n-wells reach no tap". Setup +26.1 ps at SS, hold
+15.3 ps at FF, power 208.0 mW, IR drop 1.870% on VDD and 1.470% on VSS,
clock-pin slew 50.4 ps at TT, port registers within 24.5 ps of the mean at
SS, coverage 100% of lines and 99.3% of branches, mutants 96.7% and 100%
(survivor 30, proved equivalent by ``make prove-readout``). The top places
29,562 standard cells without taps and fill, 2,807 of them hold buffers.
The layout differs from cluster-r18's from the floorplan on, since the tap
rows changed; setup is 25 ps lower (cluster-r18: +51.5 ps).

2.3  The top's ECO round and the ECO top
----------------------------------------

On the ECO tile's views the frozen top met timing (setup +26.1 ps before
and +48.3 ps after at SS, hold +15.3 and +18.8 ps at FF), so the round kept
its cells and wires.

.. code-block:: text

   SIGNOFF PASS ope_cluster_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Figures: cells_added 0 and nets_rerouted 0 against the new goals of 0;
power 208.4 mW with the tiles.

2.4  Flat timing
----------------

``make flat-timing`` on cluster-r20 with tile-r17, and ``make
flat-timing-eco`` on the ECO top with tile-eco-r15 (ps):

.. code-block:: text

   frozen     func SS  setup   8.0  hold 18.9  port skew 34.0
              func FF          241.3     13.5            30.1
   after ECO  func SS  setup   8.0  hold 23.2  port skew 34.9
              func FF          247.3     11.0            34.2
   planted fault caught: setup WNS -492.0 ps at 500 ps, clean run 8.0 ps

The worst flat hold at FF is a tile's link output into the spine's link
register when frozen (+13.5 ps, ``u_tile0/u_link_inward`` to
``u_link0_east``; the west link input into ``u_tile0`` reads +13.8 ps), and
the west link input after the ECO (+11.0 ps).

3  Release runs
===============

``signoff run signoff/NAME.toml --release`` ran on the databases of the
clean run, each into its own folder:

==================  ========================================================
Configuration       Verdict
==================  ========================================================
``ope_tile``        SIGNOFF PASS, 28 passed
``ope_tile_eco``    SIGNOFF PASS, 29 passed
``ope_cluster``     SIGNOFF PASS, 29 passed
``ope_cluster_eco`` SIGNOFF FAIL on ``record`` in the first run, then
                    SIGNOFF PASS, 30 passed
==================  ========================================================

The first release run of ``ope_cluster_eco`` compared its figures with the
committed runs/signoff.csv of release 1.0, because the clone's file, renewed
by the record runs, was put back to the committed one while it ran:

.. code-block:: text

   FAIL  record       16 of 17 items passed, 0 s
         fail setup_slack_ns: 0.026087, recorded as 0.051484 (within 0.02)
   SIGNOFF FAIL ope_cluster_eco (not signed off): 29 passed; failed: record; not applicable: lock, antenna, rebuilt, faults

Run again with the renewed file, which this release commits, it passed:

.. code-block:: text

   SIGNOFF PASS ope_cluster_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

``make handoff`` built the 22 hand-off views from the same databases. Its
first build named the commit b2dd7f5-dirty, because the renewed
runs/signoff.csv stood in the clone; the file was put back and the views
were built again, with a manifest naming b2dd7f5.

4  Notes
========

Every step of ``make signoff`` ran and none was skipped or run by hand. The
record runs renewed runs/signoff.csv, which is committed with this record.
The tile's two layouts remain (runs/tile_r20.rst, section 5, gives the step
where they part).
