.. ============================================================================
.. cluster_r7.rst : the top to GDS on a 30 um spine and views of tile-r8
.. ============================================================================

===================================================================
Run cluster-r7: the top routed to GDS on a 30 um spine, first sign-off
===================================================================

1  Cause found in run cluster-r6
================================

The -298.8 ps left after global route in run cluster-r6 was read from its
paths. The worst nets (into ``u_result_merge`` and the tiles' ``load_data``
pins) had 73 fF and up to 480 ps of wire: their guides went from the lower
spine up into the row gap or round the west edge strip on M2 and M3, 300 um
and more for a distance of 100 um. Counting the guides that cross the spine
upright gave about 940 nets beside the lower tiles' ports, against about 880
tracks on M3, M5 and M7 after the 25% adjustment and the straps. The global
router also gave M7 no capacity over the tiles while M7 was its top layer
(315,129 M7 resources, 1,546,669 with the tiles taken out of the database,
839,437 with M8 in its range).

Two changes follow (commit 5cedfe9): the spine is 30 um wide (die
196.344 um x 344.790 um), and M8 stays in the global router's range at no
capacity, so that M7 over the tiles counts; detailed routing stops at M7. A
trial on the views of tile-r7 read -26.3 ps at global route before repair
(-465.1 ps on cluster-r6) and +8.5 ps after it.

2  Result
=========

The top was built from the floorplan on the views of tile-r8 (flow at
commit 5cedfe9, the detailed step at cb7feb3, the finish at the commits that
followed it). Global route has no overflow, and the detailed route ended
after 64 iterations with 11 markers, all M6 shorts where wires meet the
lower tiles' inner edge (x 82.9 to 83.2 um). The GDS holds the tile from its
own layout.

.. code-block:: text

   cts: legalized        SS setup   1.7 hold 17.0   FF hold  8.0   2,076 hold buffers
   route: global route   SS setup  -7.4 tns -97.0   FF hold  2.9
   route: after repair   SS setup  10.1 tns   0.0   FF hold  5.8
   route: router violations 11 (Short on M6), antenna nets 0
   M7 usage 8.28% (54,696 of 660,881), total wire 331,216 um at global route
   final: 28,252 cells, 8,210 taps, 369,626 fillers

The picture shows the upper tiles' buses on M7 over the lower west tile.

.. image:: img/cluster_r7_routed.png

3  Sign-off and own checks
==========================

The first whole sign-off run on the top (``signoff run
signoff/ope_cluster.toml``, 8 cores, 23 minutes, before the AXI ports were
listed under ``[[allow]]``) ended as below. Every miss is in
``signoff/pending``; structure passed on its own once the unused AXI inputs
and the constant responses were listed.

.. code-block:: text

   PASS  ir, power, grid, equiv, gatesim, bench, coverage, mutants, crossings,
         placement, parasitics, corners, design, size, lock, rtl
   FAIL  slack        setup/func/SS: -1.9 ps, load_valid to u_load_split.level[7], 4 endpoints
   FAIL  electrical   slew/func/SS, slew/shift/SS: 43 pins over, worst _21950_/Y 0.502 ns
   FAIL  routing      12 M6 shorts at x 82.9 to 83.2 um
   FAIL  lvs          wells: 1,856 n-wells reach no tap (inside u_tile3); 1 short VSS to two nets
   FAIL  drc          M4.S.2: 42 at the banks' pins inside the tiles; M6.AUX.3: 4 at the shorts
   FAIL  macros       lef/ope_tile: SLVTN and SLVTP obstructions differ
   FAIL  structure    27 unread AXI inputs, 4 constant responses (now allowed)
   OPEN  levels       the tile's run is OPEN; goals as listed
   SIGNOFF FAIL ope_cluster (not signed off)

A second whole run with ``--record``, after the ``[[allow]]`` entries and
the pending rows were committed, ended ``SIGNOFF OPEN ope_cluster (not signed
off): 21 passed; open: macros, routing, drc, lvs, slack, electrical, levels,
goals`` with setup_slack_ns=-0.001855, hold_slack_ns=0.001983 and
power_mw=204.58, and wrote the top's row of ``runs/signoff.csv``.

The project's own checks on the final databases: the floorplan check passes
at both levels (routed wire only up to M7 at the top, M6 in the tile; tile
utilization 57.6% after fill), the scan flush passes through all twenty
chains of the top, and the bump feed points match the configuration (28
bumps a rail, none moved).

Flat timing over both levels with extracted parasitics (``make
flat-timing``, one session a mode and corner, figures in ps) fails:

.. code-block:: text

   mode  corner  setup WNS  fail  hold WNS  fail  port skew  clus setup  clus hold  inside hold
   func  SS           -5.6     3      -0.0     1       62.8        -1.9       12.3         35.9
   func  FF          208.6     0      -0.8     9       37.3       208.3        2.0         15.1
   shift SS         8605.3     0      13.9     0       47.5      8603.6       12.3         39.3
   shift FF         8840.9     0       2.0     0       37.3      8839.6        2.0         15.1

The worst flat paths cross the tile boundary, and the port registers of
the two levels sit up to 62.8 ps apart at SS against the 50 ps limit.
