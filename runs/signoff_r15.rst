.. ============================================================================
.. signoff_r15.rst : make signoff at 0fb7539 and at 2d2bb6d, and release 1.0
.. ============================================================================

==============================================================================
Runs tile-r15, tile-eco-r13, cluster-r17, tile-r16, tile-eco-r14, cluster-r18
==============================================================================

1  Clean run at 0fb7539
=======================

``make signoff SIGNOFF_RECORD=1`` ran from a fresh clone of 0fb7539 into an
empty build folder, at the pinned 8 threads, from 22:21 UTC. It was stopped
at 00:29, during flat timing, once the top's sign-off had failed for the
cause below; flat timing therefore shows as failed (terminated), and the ECO
top's sign-off and flat timing after the ECO did not run. CI ran beside it
during the tile's flow. The steps that ended:

===========================  =======  ========
Step                         Result   Time
===========================  =======  ========
tile-final                   pass     1,976 s
tile-views                   pass     93 s
signoff-tile (background)    pass     577 s
tile-eco (background)        pass     1,228 s
cluster-final                pass     3,303 s
check-reset                  pass     3 s
check-floorplan, -cluster,   pass     14 s
-final
check-scan                   pass     254 s
check-scan-final             pass     211 s
check-ir-sources             pass     1 s
check-wells                  pass     45 s
signoff-cluster              fail     1,181 s
(background)
signoff-tile-eco             pass     594 s
(background)
cluster-eco-round            pass     125 s (frozen top kept)
flat-timing (background)     stopped  651 s
===========================  =======  ========

1.1  Tile (tile-r15) and ECO tile (tile-eco-r13)
------------------------------------------------

.. code-block:: text

   SIGNOFF PASS ope_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ope_tile_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

tile-r15 meets setup by +3.2 ps at SS and hold by +17.8 ps at FF, power
48.0 mW, IR drop 0.299%, clock-pin slew 38.2 ps, port registers within
28.5 ps of the mean, 38,662 placed cells. It is again not the layout of
tile-r14 (+12.9 ps, 38,665 cells) on the same inputs (section 1.1 of
signoff_r14.rst). tile-eco-r13 adds 570 cells, removes 158 and reroutes
1,151 nets, with setup +3.2 ps and hold +19.3 ps.

1.2  Top (cluster-r17)
----------------------

.. code-block:: text

   FAIL  routing      5 of 20 items passed
         fail rules/Corner_Spacing/M2: 202 ... M3: 1550 ... M4: 624 ... M5: 123 ... M6: 1
         fail rules/Min_Area/M2: 12352 ... M3: 1088 ...
         note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   FAIL  drc          2 of 8 items passed
         fail gds/wires: 5 wires, vias or pins of the database are missing from the GDS
         fail rule/V1.M2.EN.2: 16723 ... rule/M3.S.6: 1156 ... rule/M2.S.6: 172 ...
   FAIL  lvs          5 of 7 items passed (gds/wires, and wells: the tool: row)
   SIGNOFF FAIL ope_cluster (not signed off): 25 passed; failed: routing, drc, lvs

Every other group passed, clocks and electrical among them: the tree step
moved two far sinks (41.6 and 57.7 um from their leaf buffers) and the slew
step swapped ``_21562_`` (AO21x2) to its LVT twin, the one miss after the
repair. Setup +8.8 ps at SS (the output path from the result merge's read
pointer to ``result_data[254]``), hold +15.9 ps at FF, power 207.9 mW, IR
drop 1.870%, clock-pin slew 46.5 ps.

Cause: the slew step wrote its session's database after
``extract_parasitics``, which drops the detailed router's patches. The
routed database held 47,164 patches before the step and none after it.
On cluster-r16 the step found no miss and wrote nothing, so the fault did not
show. Fix (2d2bb6d): the swaps are made again on a second copy of the routed
database read from the file, which is never extracted, and that copy is
written; the step also stops on a routed database without patches (it
failed on this run's database, as intended). The same top, rebuilt from its
repair step with the fix (cluster-r17 again), kept 47,870 patches in
``final.odb``, and ``signoff run --only routing,drc,lvs`` on it passed
routing (6 of 6) and drc (3 of 3) and left lvs open on the wells ``tool:``
row alone (gds/wires passed). That top is a check of the fix, not a record
run.

2  Clean run at 2d2bb6d (the release run)
=========================================

``make signoff SIGNOFF_RECORD=1`` ran from a fresh clone of 2d2bb6d into an
empty build folder, at the pinned 8 threads, from 00:30 UTC. The check of the
fix above and the release runs of the levels already signed off shared the
machine with it. The steps:

===========================  ======  ========
Step                         Result  Time
===========================  ======  ========
tile-final                   pass    2,111 s
tile-views                   pass    93 s
signoff-tile (background)    pass    724 s
tile-eco (background)        pass    1,382 s
cluster-final                pass    3,484 s
check-reset                  pass    3 s
check-floorplan, -cluster,   pass    13 s
-final
check-scan                   pass    252 s
check-scan-final             pass    201 s
check-ir-sources             pass    1 s
check-wells                  pass    48 s
signoff-cluster              pass    1,213 s (SIGNOFF OPEN)
(background)
signoff-tile-eco             pass    657 s
(background)
cluster-eco-round            pass    130 s (frozen top kept)
flat-timing (background)     pass    818 s
signoff-cluster-eco          pass    1,136 s (SIGNOFF OPEN)
flat-timing-eco              pass    801 s
flat-timing-fault            pass    211 s (planted fault caught)
===========================  ======  ========

The target ended at 03:10 UTC with "make signoff passed every step" (9,567 s
in all, 159 min 27 s). No step was run by hand.

2.1  Tile (tile-r16) and ECO tile (tile-eco-r14)
------------------------------------------------

.. code-block:: text

   SIGNOFF PASS ope_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ope_tile_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

tile-r16 meets setup by +12.9 ps at SS and hold by +19.8 ps at FF, power
48.0 mW, IR drop 0.278% on VDD (1.94 mV) and 0.300% on VSS (2.10 mV),
clock-pin slew 38.7 ps at TT, port registers within 26.4 ps of the mean at
SS, 38,665 placed cells (60.4%). Its figures equal those of tile-r14 at
82cb903; tile-r15 at 0fb7539, on the same inputs, came out as tile-r13 did
(38,662 cells, +3.2 ps). The tile's flow thus gave one of two layouts on
four clean runs.

tile-eco-r14 adds 570 cells, removes 158, resizes none and reroutes 1,128
nets (goals: at most 600 and 1,400), with setup +12.9 ps and hold +21.3 ps,
power 48.1 mW, IR drop 0.300%; 0 router markers and 0 antenna nets.

2.2  Top (cluster-r18)
----------------------

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   OPEN  lvs          6 of 7 items passed: wells, 1856 n-wells reach no tap (the tool: row)
   SIGNOFF OPEN ope_cluster (not signed off): 27 passed; open: lvs

The tree step moved the two far registers of cluster-r15 again
(``u_link0_west.out_data[1]`` from 97.3 um to 16.0 um from its leaf buffer,
``u_link0_east.out_data[189]`` from 80.7 um to 5.6 um). The repair after
routing read 11 pins over the slew limit before it and 0 after it (setup
+51.5 ps at SS, hold +16.9 ps at FF on its own extraction, 755 hold
buffers), so the slew step swapped nothing. Sign-off: setup +51.5 ps,
hold +16.9 ps at FF, power 207.9 mW, IR drop 1.870% on VDD (13.1 mV) and
1.469% on VSS (10.3 mV), clock-pin slew 47.5 ps at TT, port registers
within 20.3 ps of the mean at SS, coverage 100% of lines and 99.3% of
branches, mutants 96.7% and 100% (survivor 30, proved equivalent by
``make prove-readout``). 29,624 standard cells at the top without taps and
fill, 2,820 of them hold buffers. These figures equal cluster-r16's, built
by hand at 0648fa5 on tile-r14.

2.3  The top's ECO round and the ECO top
----------------------------------------

On the ECO tile's views the frozen top met timing, so the round kept its
cells and wires and read its database again against the ECO tile's
abstract.

.. code-block:: text

   PASS  frozen       11 of 11 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        5 of 5 items passed
   OPEN  lvs          wells: 1856 n-wells reach no tap (the tool: row)
   SIGNOFF OPEN ope_cluster_eco (not signed off): 28 passed; open: lvs

Figures: cells_added 0, cells_removed 0, nets_rerouted 0; setup +51.5 ps,
hold +16.9 ps, power 208.3 mW with the tiles, IR drop 1.873% on VDD.

2.4  Flat timing
----------------

``make flat-timing`` on cluster-r18 with tile-r16, and ``make
flat-timing-eco`` on the ECO top with tile-eco-r14 (ps):

.. code-block:: text

   frozen  mode   corner  setup WNS  hold WNS  fail  cross setup  cross hold  port skew
           func   SS           12.9      17.1     0         33.0        17.1       37.7
           func   FF          241.7      13.1     0        241.7        13.1       28.1
           shift  SS         8616.8      53.7     0       8980.6        53.7       32.9
           shift  FF         8855.5      16.9     0       9190.6        18.0       28.1
   ECO     func   SS           12.9      22.6     0         45.3        22.6       41.9
           func   FF          247.9      10.6     0        247.9        10.6       32.0
           shift  SS         8618.7      53.4     0       8979.3        65.5       31.6
           shift  FF         8857.4      15.2     0       9189.8        15.2       32.0

Both pass, with the figures of cluster-r16 on tile-r14 and tile-eco-r12
(signoff_r14.rst, section 2.3). The worst flat hold is +13.1 ps at FF
frozen and +10.6 ps at FF after the ECO; the port register skew after the
ECO reads 41.9 ps at SS, under the limit of 50 ps and over the aim of 40.
runs/signoff.csv, renewed by the four record runs, came out unchanged: its
figures are those of this run.

2.5  Release verdicts
---------------------

``signoff run --release`` at each level, in the same clone on the databases
of this run, each with its own output folder, as they came:

.. code-block:: text

   SIGNOFF PASS ope_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ope_tile_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF FAIL ope_cluster (not signed off): 28 passed; failed: lvs; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF FAIL ope_cluster_eco (not signed off): 29 passed; failed: lvs; not applicable: lock, antenna, rebuilt, faults

With ``--release`` nothing may be open, so the lvs ``wells`` item of the
listed ``tool:`` row fails both tops; every other group passes.

``make handoff`` then collected the 22 views (GDS, LEF, Liberty at SS, TT
and FF, netlist, SPEF per corner and SDC per mode of the ECO tile and the
ECO cluster) with the manifest in 101 s, in the same clone with a clean
tree; the manifest names commit 2d2bb6d.

The top's GDS holds ``ope_tile`` as one cell, named as its LEF macro, placed
four times (two R0, two MY) and not flattened, read with KLayout's Python
module on cluster-r18's ``final.gds``.

2.6  Weaknesses seen in these runs
----------------------------------

- The tile's flow gives one of two layouts from the same inputs at the
  pinned 8 threads (section 2.1): setup +3.2 ps or +12.9 ps. Both sign off;
  the thinner one leaves 3.2 ps of setup at SS. Listed, not changed.
- The slew step only swaps RVT drivers for their LVT twins; a miss on an
  LVT driver stops the flow. Its swap path, fixed in 2d2bb6d, ran on the
  check of section 1.2 (one swap) and not in the release run, where no pin
  missed.
- The port register skew after the ECO reads 41.9 ps at SS, under the
  limit of 50 ps and over the aim of 40 (section 2.4).
- The top's link inputs read hold about 16 ps better on the tile's views
  than flat (integration notes, section 7.5).
