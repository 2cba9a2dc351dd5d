.. ============================================================================
.. signoff_r14.rst : make signoff at 82cb903 and the top's steps at 0648fa5
.. ============================================================================

==========================================================================
Runs tile-r14, cluster-r15, tile-eco-r12 and cluster-r16
==========================================================================

1  Clean run at 82cb903
=======================

``make signoff SIGNOFF_RECORD=1`` ran from a fresh clone of 82cb903 into an
empty build folder, at the pinned 8 threads, from 18:01 to 20:27 UTC (8,787 s). Trials
of the ECO sign-off shared the machine during its first hour. The steps:

===========================  ======  ========
Step                         Result  Time
===========================  ======  ========
tile-final                   pass    2,234 s
tile-views                   pass    91 s
signoff-tile (background)    pass    584 s
tile-eco (background)        pass    1,146 s
cluster-final                pass    3,057 s
check-reset                  pass    3 s
check-floorplan, -cluster,   pass    14 s
-final
check-scan                   pass    234 s
check-scan-final             pass    196 s
check-ir-sources             pass    1 s
check-wells                  pass    46 s
signoff-cluster (background) fail    1,218 s
signoff-tile-eco             pass    681 s
(background)
cluster-eco-round            fail    1,590 s
flat-timing (background)     pass    1,103 s
signoff-cluster-eco          fail    219 s
flat-timing-eco              fail    0 s (no ECO top)
flat-timing-fault            pass    199 s (planted fault caught)
===========================  ======  ========

1.1  Tile (tile-r14) and ECO tile (tile-eco-r12)
------------------------------------------------

.. code-block:: text

   SIGNOFF PASS ope_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ope_tile_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The tile meets setup by +12.9 ps and hold by +19.8 ps at FF, power 48.0 mW,
IR drop 0.278% on VDD and 0.300% on VSS, clock-pin slew 38.7 ps at TT, port
registers within 26.4 ps of the mean at SS. The ECO tile adds 570 cells,
removes 158, resizes none and reroutes 1,128 nets (goals: at most 600 and
1,400), with setup +12.9 ps and hold +21.3 ps; its route step left 0 router
markers and 0 antenna nets.

tile-r14 is not the same layout as tile-r13, although no input of the tile's
flow changed between 361b5ac and 82cb903 and synthesis gave the same netlist
(the same ``synth/ope_tile.v``, and every database up to ``3_2_resized.odb``
equal byte for byte). The first difference is in the placement step's
``optimize_mirroring``: HPWL after it 154,626.0 um against 154,625.8 um on
the same input. From there the tree, the repairs and the routing differ
(38,665 placed cells against 38,662, setup +12.9 ps against +8.0 ps). The
flow is therefore not repeatable to the bit at a pinned thread count; this
is listed as a weakness and not changed.

1.2  Top (cluster-r15)
----------------------

.. code-block:: text

   FAIL  electrical   slew/func/SS: 1 pins over; worst _21900_/Y 0.3345 ns (at most 0.32)
   FAIL  clocks       slew/func/TT: 111.76 ps (at most 60), u_link0_west.out_data[1]$_DFF_P_/CLK; 1 of 5246 pins over
   OPEN  lvs          wells: 1856 n-wells reach no tap (the tool: row)
   SIGNOFF FAIL ope_cluster (not signed off): 25 passed; failed: clocks, electrical; open: lvs

Setup +45.6 ps, hold +18.2 ps at FF, power 207.9 mW, IR drop 1.870% on VDD
and 1.469% on VSS; the port registers lie within 18.7 ps of the mean at SS.

Causes, read on the databases:

- Clock-pin slew: the tree builder hung ``u_link0_west.out_data[1]``
  (placed at y = 17.6 um since global placement) on the leaf buffer
  ``clkbuf_leaf_14_u_link0_west.data_clk`` at y = 114.5 um, 97.3 um away,
  while the median register lies 1.6 um from its leaf buffer. A second one,
  ``u_link0_east.out_data[189]``, lay 80.7 um from its leaf buffer; the
  next farthest register was at 39.6 um. On cluster-r14 no such sink
  occurred.
- Slew: ``_21900_`` (AO21x1, RVT) drives ``lane_data[96]``, whose routed
  wire is longer than its global route guides; 334.5 ps against 320 ps.

Fixes (32ee405): the tree step moves every register farther than 40 um from
its leaf buffer to the nearest leaf buffer of the same clock net, and the
repair stage after routing runs the ECO round's slew step, which swaps a
driver that misses the slew limit for its LVT twin of the same layout
(0648fa5 makes a miss at an input pin swap its net's driver).

Flat timing over both levels (``make flat-timing``) passed:

.. code-block:: text

   mode   corner  setup WNS  hold WNS  fail  cross setup  cross hold  port skew
   func   SS           12.9      17.2     0         30.9        17.2       36.1
   func   FF          241.6      13.2     0        241.6        13.2       28.5
   shift  SS         8618.1      53.6     0       8977.3        53.6       35.6
   shift  FF         8855.2      18.8     0       9187.2        18.8       28.5

It counts the port budgets from the sign-off's reference register since
5628b9c; on cluster-r14 the same databases read hold -4.4 ps at FF before
that change and +12.7 ps after it.

1.3  The top's ECO round
------------------------

On the ECO tile's views the frozen top read the slew miss above as timing
missed at SS, so the round ran its repair: 5 cells changed, 12 nets touched,
all 33,085 signal wires taken up and routed again (0 markers), and 7 pins
over the slew limit afterwards. Its slew step swapped seven drivers, and two
misses remained (``_21851_/Y`` and ``output4901/A``, the input pin of a
buffer, whose driver the step did not swap before 0648fa5); the step failed,
so the ECO cluster had no database and its sign-off run and flat timing
after the ECO failed for missing inputs.

2  The top's steps at 0648fa5
=============================

The top's flow from its tree step, the checks, the sign-off runs of the top
and the ECO top, the top's ECO round and flat timing then ran by hand as the
same make targets, in a fresh clone of 32ee405 brought to 0648fa5, with the
build folders of the clean run copied into it (the tile, the ECO tile and
the top up to its placement, whose inputs had not changed) and the committed
files' times set before the copies', so that the content stamps decided
what ran. This is not one uninterrupted clean run.

Steps and times:

===========================  ======  ========
Step                         Result  Time
===========================  ======  ========
cluster-final (from 4_cts)   pass    3,324 s
check-reset                  pass    3 s
check-floorplan, -cluster,   pass    13 s
-final
check-scan                   pass    265 s
check-scan-final             pass    228 s
check-ir-sources             pass    0 s
check-wells                  pass    49 s
signoff-cluster              pass    1,118 s (SIGNOFF OPEN)
cluster-eco-round            pass    98 s
signoff-cluster-eco          pass    1,146 s (SIGNOFF OPEN)
flat-timing                  pass    1,204 s (run again, see below)
flat-timing-eco              pass    745 s
flat-timing-fault            pass    204 s (planted fault caught)
make handoff                 pass    114 s
===========================  ======  ========

The tree step moved the two far registers (``u_link0_west.out_data[1]``
from 97.3 um to 16.0 um from its leaf buffer, ``u_link0_east.out_data[189]``
from 80.7 um to 5.6 um). The repair after routing left 0 pins over the
slew limit, so the slew step swapped nothing. A first ``make flat-timing``
ran beside the top's sign-off run and failed for the missing figures of
that run, which had not finished; its flat figures are those below, and
it ran again once the sign-off run had written its report.

2.1  Top (cluster-r16)
----------------------

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   OPEN  lvs          wells: 1856 n-wells reach no tap (the tool: row)
   SIGNOFF OPEN ope_cluster (not signed off): 27 passed; open: lvs

Setup +51.5 ps, hold +16.9 ps at FF, power 207.9 mW, IR drop 1.870% on VDD
and 1.469% on VSS, clock-pin slew 47.5 ps at TT (``u_link0_west.out_data[1]``
on its new leaf), port registers within 20.3 ps of the mean at SS, worst
data slew 311 ps at SS against 320. 29,624 standard cells at the top
without taps and fill, 2,820 of them hold buffers.

2.2  The top's ECO round and the ECO top
----------------------------------------

On the ECO tile's views the frozen top met timing in both modes at both
corners (setup +51.5 ps, hold +16.9 ps at FF), so the round kept its cells
and wires and read its database again from its DEF against the ECO tile's
abstract (404,003 instances with taps and fill, 4 tile instances).

.. code-block:: text

   PASS  frozen       11 of 11 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        5 of 5 items passed
   OPEN  lvs          wells: 1856 n-wells reach no tap (the tool: row)
   SIGNOFF OPEN ope_cluster_eco (not signed off): 28 passed; open: lvs

Figures: cells_added 0, cells_removed 0, nets_rerouted 0; power 208.3 mW
with the tiles' own power counted (16.1 mW on the ECO top of 64c705c, which
had no passing ECO tile run), IR drop 1.873% on VDD.

2.3  Flat timing
----------------

``make flat-timing`` on cluster-r16 with tile-r14, and ``make
flat-timing-eco`` on the ECO top with tile-eco-r12 (ps):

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

Both pass. The worst flat hold after the ECO is the crossing
``west_in_data0[93]`` into ``u_tile0/u_link_inward/out_data[93]`` at FF
(+10.6 ps). The port register skew after the ECO reads 41.9 ps at SS,
under the limit of 50 ps and over the aim of 40.

``make handoff`` then collected the 22 views (GDS, LEF, Liberty at SS, TT
and FF, netlist, SPEF per corner and SDC per mode of the ECO tile and the
ECO cluster) with the manifest in 114 s. The manifest names the commit as
0648fa5-dirty, because the record runs had renewed runs/signoff.csv in that
clone.

2.4  Release verdicts
---------------------

``signoff run --release`` at each level, on the databases above (the tile
and the ECO tile of the clean run):

.. code-block:: text

   SIGNOFF PASS ope_tile: 28 passed
   SIGNOFF PASS ope_tile_eco: 29 passed
   SIGNOFF FAIL ope_cluster (not signed off): 28 passed; failed: lvs
   SIGNOFF FAIL ope_cluster_eco (not signed off): 29 passed; failed: lvs

With ``--release`` nothing may be open, so the lvs ``wells`` item of the
listed ``tool:`` row fails both tops; every other group passes.

2.5  Weaknesses seen in these runs
----------------------------------

- The flow is not repeatable to the bit (section 1.1).
- Mutant 30 (``ope_fifo.sv`` line 75, in the logic of ``not_full`` of the
  readout's result FIFO) survives in the top's mutant runs; the group
  passes at 96.7%. The readout's occupancy counter keeps that FIFO from
  filling, so the mutant may have no reachable effect; this was reasoned,
  not proved, and no test was added.
- The slew step only swaps RVT drivers for their LVT twins; a miss on an
  LVT driver stops the flow.
