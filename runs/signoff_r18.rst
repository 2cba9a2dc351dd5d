.. ============================================================================
.. signoff_r18.rst : views held to flat timing, and release 1.3
.. ============================================================================

=====================================================================
Runs tile-r23, tile-eco-r19, cluster-r25 and the ECO top: release 1.3
=====================================================================

1  Clean run at 883634f (the release run)
=========================================

Commit 883634f carries the derated Liberty views of both levels and their
check against flat timing (runs/views_r1.rst), the tile's flow SDC without
its 15 ps of input room, the top's own clock root for the load input
registers and the ECO top's extraction with the platform's layer
resistances (runs/tile_r22.rst). ``make signoff SIGNOFF_RECORD=1`` ran from
a fresh clone of it into an empty build folder, at the pinned 8 threads,
from 21:29 UTC. The ``--release`` runs of section 3, the hold-buffer survey
and trial work at up to 4 threads ran beside its later steps. The steps:

===========================  ======  ==========================
Step                         Result  Time
===========================  ======  ==========================
tile-final                   pass    1,430 s
tile-views                   pass    318 s
signoff-tile (background)    pass    576 s (SIGNOFF PASS)
tile-eco (background)        pass    2,209 s (two route sessions)
cluster-final                pass    3,537 s
check-reset                  pass    3 s
check-floorplan, -cluster,   pass    13 s
-final
check-scan                   pass    299 s
check-scan-final             pass    247 s
check-ir-sources             pass    1 s
check-wells                  pass    49 s
cluster-eco-round            pass    186 s (frozen top kept)
signoff-tile-eco             pass    818 s (SIGNOFF PASS)
signoff-cluster              pass    1,465 s (SIGNOFF PASS)
flat-timing (background)     pass    1,048 s
signoff-cluster-eco          pass    1,441 s (SIGNOFF PASS)
flat-timing-eco              pass    990 s
flat-timing-fault            pass    257 s (planted fault caught)
view-check                   fail    1,112 s (12 port checks)
view-check-fault             pass    36 s (planted fault caught)
view-check-eco               fail    1,339 s (12 port checks)
===========================  ======  ==========================

The target ended at 00:58 UTC with "make signoff failed in: view-check-eco
view-check" (12,536 s in all); every other step passed. No step was run by
hand.

1.1  Tile (tile-r23)
--------------------

.. code-block:: text

   [INFO RSZ-0032] Inserted 1685 hold buffers.
   [INFO RSZ-0032] Inserted 618 hold buffers.
   SIGNOFF PASS ope_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The tile places 2,303 hold buffers (1,685 after the tree, 618 at global
route) and 33,070 standard cells without taps and fill, one hold buffer
fewer than the working folder's tile-r22 from the same scripts. Setup is
+18.3 ps at SS and hold +4.6 ps at FF, cell area 4,273.7 um2, power
47.4 mW at TT on the workload, IR drop 0.30%.

1.2  ECO tile (tile-eco-r19)
----------------------------

The route step stopped once on a pin without an access point and routed
the patch in the second session:

.. code-block:: text

   session 1  [ERROR DRT-1231] Pin u_acc_rf/entry_real\[2\]\[10\]$_DFFE_PP_/SI does not have access point
   session 2  patch routed       nets   825  wires taken up   255  markers    0  antenna nets   0
              routed, extracted  slow setup 12.9 tns 0.0 hold 29.4 tns 0.0  fast setup 220.3 tns 0.0 hold 4.9 tns 0.0

   SIGNOFF PASS ope_tile_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The stop is on the same pin as the second stop of tile-eco-r18. The ECO
adds 570 cells, removes 158 and reroutes 1,187 nets, and the [frozen]
table holds unchanged. Setup is +12.9 ps at SS and hold +4.9 ps at FF.

1.3  Top (cluster-r25) and the ECO top
--------------------------------------

.. code-block:: text

   cts: row 1 tile pins padded by 1 buffers, tile port registers at 508.4 ps
   cts: row 1 before          1120 registers  mean  477.6  least  438.5  most  495.3  target  508.4 +- 14.0
   cts: row 1 pass 1           186 buffers   29.6 ps each  mean  511.5  least  493.2  most  529.3
   [INFO RSZ-0032] Inserted 1701 hold buffers.
   [INFO RSZ-0032] Inserted 289 hold buffers.
   [INFO RSZ-0032] Inserted 69 hold buffers.
   SIGNOFF PASS ope_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top places 2,059 hold buffers (1,701 after the tree, 289 at global
route, 69 after routing) and 28,876 standard cells. Setup is +32.9 ps at
SS and hold +3.7 ps at FF, power 206.0 mW with the tiles, IR drop 1.85%,
clock-pin slew 43.1 ps at TT.

The working folder's cluster-r24, from the same scripts on tile-r22's
views, placed 1,389. The difference comes from one decision of the tree
step. The upper row's tile pins are padded by whole buffers until the
window of +-14 ps around the tile's port registers reaches the row's
latest spine register. The views of tile-r23 put those registers 0.3 ps
later than tile-r22's, and the latest spine register of row 1 came 1.9 ps
later, so the count rounded up from 0 to 1 for a shortfall of 1.4 ps. The
whole upper tile row then moved 28.5 ps later, the spine's row-1 registers
were trimmed after it with 186 buffers instead of 12, and the spread of
the upper gate and spine branches rose to 88 and 75 ps. The hold buffers
into tile input pins rose from 211 to 645, and on the load inputs from
998 to 1,092. The rounding is a step in the flow, not a limit of the
design. It is listed in section 4.

On the ECO tile's views the frozen top met timing, so the round kept its
cells and wires:

.. code-block:: text

   mode   corner  setup was      setup   hold was       hold  timing
   func   SS           32.9       40.7       39.2       37.1  met
   func   FF          243.3      255.3        3.7        6.8  met
   SIGNOFF PASS ope_cluster_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The ECO top adds no cell and reroutes no net, with 206.4 mW and 1.86% of
IR drop.

1.4  Flat timing
----------------

``make flat-timing`` on cluster-r25 with tile-r23, and ``make
flat-timing-eco`` on the ECO top with tile-eco-r19 (ps):

.. code-block:: text

   frozen     func  SS  setup  32.0  hold 31.1  cross hold 37.1  port skew 37.5
              func  FF        243.3        3.7             11.8            27.4
              shift FF                     4.3             19.6            27.6
   after ECO  func  SS  setup  12.9  hold 31.3  cross hold 38.4  port skew 35.2
              func  FF        243.3        3.7             11.0            27.3
              shift FF                     4.3             19.1            27.4

Both pass, with the port register skew within 50 ps at SS and FF in both
modes. The worst hold at FF is the top's own (+3.7 ps), the worst hold of
a path across the levels +11.0 ps. The planted fault (a 500 ps output
budget) fails flat timing with a setup WNS of -468.0 ps.

1.5  Views against flat timing
------------------------------

``make view-check`` compares each level's Liberty views with flat timing
port by port (doc/integration.rst, section 7.6). Frozen and after the ECO it
fails on the same 12 port checks, six ports in both modes:

.. code-block:: text

   tile func SS setup: u_tile0/scan_in[0] reads +4.0 ps on the views (533.0 ps against 529.0 ps flat)
   tile func SS setup: u_tile3/scan_in[0] reads +3.9 ps on the views (397.7 ps against 393.8 ps flat)
   tile func FF hold: u_tile1/load_valid reads +2.1 ps on the views (141.9 ps against 139.8 ps flat)
   tile func FF hold: u_tile3/cmd_data[6] reads +2.1 ps on the views (96.0 ps against 93.9 ps flat)
   cluster func FF hold: scan_in[17] reads +2.4 ps on the views (-226.3 ps against -228.6 ps flat)
   cluster func FF hold: scan_in[18] reads +3.6 ps on the views (-225.8 ps against -229.3 ps flat)

Every class mean of the bounded checks lies from -0.9 to +1.9 ps, and no
class reads more than 10 ps worse. The ports are those of the working
folder's check (runs/views_r1.rst, section 4), and so is the cause: a
Liberty input pin is one lumped capacitance, so the parent's driver sees the
net behind the pin without its resistance. The row ``view_check`` stands in
signoff/pending with these figures. The planted fault, the tile's FF view
with every hold constraint 5 ps lower, fails the comparison as it must.

A trial on tile-r22's FF view, not in the flow, gave each input pin a
capacitance range whose minimum is the near capacitance of the O'Brien and
Savarino pi model of its net, taken from the tile's SPEF. OpenSTA uses the
minimum on hold paths (a small test read 3.0 fF on the min path and 11.0 fF
on the max path of one pin). No hold port then read more than +0.3 ps
better than flat, but the near capacitance is a lower bound of the driver's
effective load, and the spine inputs then read 11.0 ps worse on average
(bound 10 ps) and the scan ports up to 42 ps worse. A minimum between the
two, the effective capacitance for a stated driver transition, is the next
candidate. The setup cases at SS on ``scan_in[0]`` are not moved by it.

2  Against release 1.2
======================

The tables of runs/release_compare.rst (generated by
``flow/common/release_compare.py``) set this run against release 1.2's
(ae1ef40, runs tile-r21, tile-eco-r17, cluster-r23). A summary:

==============================  ==============  ==============
Figure                          Release 1.2     Release 1.3
==============================  ==============  ==============
Tile hold buffers               3,044           2,303
Of these, link feedthrough      2,431           1,790
Top hold buffers                1,684           2,059
Of these, load inputs           1,436           1,092
Of these, into tile input pins  0               645
Cluster hold buffers            13,860          11,271
Tile standard cells             33,811          33,070
Cluster standard cells          163,687         161,156
Tile cell area                  4,327.9 um2     4,273.7 um2
Tile power, TT, workload        47.6 mW         47.4 mW
Cluster power with the tiles    206.4 mW        206.0 mW
Tile setup, hold                +19.8, +11.5    +18.3, +4.6
ECO tile setup, hold            +0.6, +11.6     +12.9, +4.9
Top setup, hold                 +46.2, +10.2    +32.9, +3.7
Flat hold at FF, frozen, ECO    +10.2, +10.8    +3.7, +3.7
==============================  ==============  ==============

The tile's link-input padding fell by 641 buffers once its flow SDC lost
the 15 ps of input room, and the top's load inputs by 344 with their own
clock root. The cluster's total stays above the target of 8,000, and the
top's own count rose for the reason of section 1.3.

3  Release runs
===============

``signoff run signoff/NAME.toml --release`` ran on the databases of the
clean run, each into its own folder, with the clone's runs/signoff.csv as
the record runs had renewed it:

===================  ==========================
Configuration        Verdict
===================  ==========================
``ope_tile``         SIGNOFF PASS, 28 passed
``ope_tile_eco``     SIGNOFF PASS, 29 passed
``ope_cluster``      SIGNOFF PASS, 29 passed
``ope_cluster_eco``  SIGNOFF PASS, 30 passed
===================  ==========================

The file was then put back to the committed one and ``make handoff`` wrote
the manifest of the 22 hand-off views, which ``view-check-eco`` had already
built from the same databases, naming 883634f. The renewed
runs/signoff.csv is committed with this record. The manifest split the
line of each cluster model in two, since its source names two netlists;
the hand-off rule now quotes the field.

4  Notes
========

- The view check: see section 1.5.
- The tree step's padding of the upper tile row rounds a shortfall up to a
  whole buffer, so 1.4 ps moved the row by 28.5 ps and cost about 670 hold
  buffers at the top against cluster-r24. A pad in finer steps, or a
  tolerance of a few picoseconds on the window, is a candidate for the next
  attempt at the hold-buffer target; it has not been run.
- The tile ECO's route needed two sessions; the cause of DRT-1231 is still
  open (runs/signoff_r17.rst, section 4).
- Hold at FF is thin at both levels (+4.6 ps in the tile, +3.7 ps at the
  top), against +11.5 and +10.2 ps in release 1.2, because the repairs now
  stop at their margins without the input room that padded them before.
