.. ============================================================================
.. signoff_r17.rst : hold recovery signed off, and release 1.2
.. ============================================================================

========================================================================
Runs tile-r21, tile-eco-r17, cluster-r23 and the ECO top: release 1.2
========================================================================

1  Clean run at ae1ef40 (the release run)
=========================================

Commit ae1ef40 carries the hold changes of runs/tile_r20.rst (scan chains
ordered along the built clock tree at both levels, a tile hold margin of
15 ps at global route with 15 ps more room on the tile's data inputs, and a
12 ps margin for the top's repair after routing). ``make signoff
SIGNOFF_RECORD=1`` ran from a fresh clone of it into an empty build folder,
at the pinned 8 threads, from 13:03 UTC. No trial flow shared the machine;
the release runs of section 3 and the hold-buffer survey of release 1.1's
build ran beside its later steps. The steps:

===========================  ======  ==========================
Step                         Result  Time
===========================  ======  ==========================
tile-final                   pass    1,591 s
tile-views                   pass    105 s
signoff-tile (background)    pass    592 s (SIGNOFF PASS)
tile-eco (background)        pass    3,138 s (four route sessions)
cluster-final                pass    3,666 s
check-reset                  pass    5 s
check-floorplan, -cluster,   pass    18 s
-final
check-scan                   pass    346 s
check-scan-final             pass    271 s
check-ir-sources             pass    1 s
check-wells                  pass    53 s
cluster-eco-round            pass    129 s (frozen top kept)
signoff-tile-eco             pass    618 s (SIGNOFF PASS)
signoff-cluster              pass    1,272 s (SIGNOFF PASS)
flat-timing (background)     pass    1,230 s
signoff-cluster-eco          pass    1,522 s (SIGNOFF PASS)
flat-timing-eco              pass    932 s
flat-timing-fault            pass    224 s (planted fault caught)
===========================  ======  ==========================

The target ended at 15:50 UTC with "make signoff passed every step"
(10,006 s in all). No step was run by hand.

1.1  Tile (tile-r21)
--------------------

.. code-block:: text

   [INFO RSZ-0032] Inserted 2458 hold buffers.
   [INFO RSZ-0032] Inserted 586 hold buffers.
   SIGNOFF PASS ope_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The tile places 3,044 hold buffers (2,458 after the tree, 586 at global
route), the same count as the trial tile-r20, and 33,811 standard cells
without taps and fill. Setup is +19.8 ps at SS and hold +11.5 ps at FF,
cell area 4,327.9 um2, power 47.6 mW at TT on the workload. The hold
target of at most 3,950 buffers a tile is met.

1.2  ECO tile (tile-eco-r17)
----------------------------

The ECO's route step stopped three times on a pin without an access point,
each time on a different untouched net of the accumulator file, and the
fourth and last session that the make rule allows routed the patch:

.. code-block:: text

   session 1  [ERROR DRT-1231] Pin u_acc_rf/entry_imag\[5\]\[18\]$_DFFE_PP_/SE does not have access point
   session 2  [ERROR DRT-1231] Pin u_acc_rf/entry_real\[7\]\[9\]$_DFFE_PP_/SI does not have access point
   session 3  [ERROR DRT-1231] Pin u_acc_rf/entry_imag\[13\]\[21\]$_DFFE_PP_/SE does not have access point
   session 4  patch routed       nets   825  wires taken up   256  markers    0  antenna nets   0
              routed, extracted  slow setup 0.6 tns 0.0 hold 25.1 tns 0.0  fast setup 205.6 tns 0.0 hold 11.6 tns 0.0

   SIGNOFF PASS ope_tile_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The ECO adds 569 cells and reroutes 1,141 nets (goals: at most 600 and
1,400), and the [frozen] table holds unchanged. Setup is +0.6 ps at SS, on
the new rounding cone (``eco_tap_332`` through ``eco_64``, SLVT cells), and
hold +11.6 ps at FF. The trial on tile-r20 (tile-eco-r16) had +7.0 ps; the
ECO's sizing margin was not changed for this release, so the thin setup
margin is listed in the README.

1.3  Top (cluster-r23) and the ECO top
--------------------------------------

.. code-block:: text

   [INFO RSZ-0032] Inserted 1472 hold buffers.
   [INFO RSZ-0032] Inserted 188 hold buffers.
   [INFO RSZ-0032] Inserted 24 hold buffers.
   eco: routed, extracted       SS setup    40.4 tns       0.0 hold    29.5 tns       0.0  FF setup   254.4 tns       0.0 hold    -2.4 tns      -2.4
   eco: after ECO, extracted    SS setup    46.2 tns       0.0 hold    29.7 tns       0.0  FF setup   254.1 tns       0.0 hold    10.2 tns       0.0
   SIGNOFF PASS ope_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top places 1,684 hold buffers (1,472 after the tree, 188 at global
route, 24 after routing) and 28,443 standard cells. Setup is +46.2 ps at
SS and hold +10.2 ps at FF, power 206.4 mW with the tiles, IR drop 1.86%
on VDD and 1.46% on VSS, clock-pin slew 48.2 ps at TT, port registers
within 21.5 ps of the mean at SS.

On the ECO tile's views the frozen top met timing, so the round kept its
cells and wires:

.. code-block:: text

   mode   corner  setup was      setup   hold was       hold  timing
   func   SS           46.2       57.9       30.7       31.1  met
   func   FF          255.3      269.4       10.2       12.8  met
   SIGNOFF PASS ope_cluster_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

1.4  Flat timing
----------------

``make flat-timing`` on cluster-r23 with tile-r21, and ``make
flat-timing-eco`` on the ECO top with tile-eco-r17 (ps):

.. code-block:: text

   frozen     func  SS  setup  19.8  hold 16.9  port skew 35.6
              func  FF        255.3       10.2            31.4
              shift FF                    10.5
   after ECO  func  SS  setup   0.6  hold 21.5  port skew 33.1
              func  FF        262.8       10.8            36.2
              shift FF                    11.6

Both pass, with the port register skew within 50 ps at SS and FF in both
modes. The setup figure after the ECO is the ECO tile's own rounding path.

2  Against release 1.1
======================

The tables of runs/release_compare.rst (generated by
``flow/common/release_compare.py``) set this run against release 1.1's
(b2dd7f5). Hold buffers were classed on both final databases by ``make
hold-survey`` (``flow/hold_survey/``), which follows each buffer's nets to
their endpoints and startpoints in the tile and takes the worst FF hold path
through each buffer at the top; on release 1.1's build it gives the same
class and pass for all 7,900 tile and 2,807 top buffers as the scripts of
runs/tile_r20.rst. A summary:

==============================  ==============  ==============
Figure                          Release 1.1     Release 1.2
==============================  ==============  ==============
Tile hold buffers               7,900           3,044
Of these, scan shift and QN     4,958           122
Of these, link feedthrough      2,426           2,431
Top hold buffers                2,807           1,684
Of these, spine scan shift      1,236           71
Tile standard cells             38,662          33,811
Cluster standard cells          184,210         163,687
Tile cell area                  4,681.2 um2     4,327.9 um2
Tile power, TT, workload        48.0 mW         47.6 mW
Cluster power with the tiles    208.0 mW        206.4 mW
Tile setup, hold                +8.0, +16.5 ps  +19.8, +11.5 ps
ECO tile setup, hold            +8.0, +18.1 ps  +0.6, +11.6 ps
Top setup, hold                 +26.1, +15.3    +46.2, +10.2
Flat hold at FF, frozen, ECO    +13.5, +11.0    +10.2, +10.8
==============================  ==============  ==============

The scan classes fell by 97% in the tile and 94% at the top, from chains
ordered along the clock tree and the lower margins. What remains is the
classes that the run records explain and keep: the link feedthroughs
(2,431), padded to 30 ps by the input room for flat timing, the bank pins
(238) for the SRAM's 50 ps hold time, and at the top the ``load_data``
inputs (1,436), whose registers are clocked about 49 ps after the port
budget's reference.
The 47 tile buffers of class "other" pad load-buffer storage flops whose D
input is reached both from an input port and from a register (the flop
itself, through its enable's hold path), as the 54 of tile-r20 did. The
cluster now has 163,687 standard cells against the statement of work's
126,000; 13,860 of them are hold buffers and 130,722 logic.

The survey fails on a missing database:

.. code-block:: text

   hold_names: error: database /tmp/badbuild/ope_tile/4_cts.odb is missing
   hold-survey: hold_names.tcl failed with status 1 (124 is the time limit)

and ``release_compare.py`` on a missing survey folder stops with
"release_compare: /nonexist/tile.tsv is missing".

3  Release runs
===============

``signoff run signoff/NAME.toml --release`` ran on the databases of the
clean run, each into its own folder, with the clone's runs/signoff.csv as
the record runs had renewed it:

==================  ==========================
Configuration       Verdict
==================  ==========================
``ope_tile``        SIGNOFF PASS, 28 passed
``ope_tile_eco``    SIGNOFF PASS, 29 passed
``ope_cluster``     SIGNOFF PASS, 29 passed
``ope_cluster_eco`` SIGNOFF PASS, 30 passed
==================  ==========================

The file was then put back to the committed one and ``make handoff`` built
the 22 hand-off views from the same databases in 117 s, with a manifest
naming ae1ef40. The renewed runs/signoff.csv is committed with this record.

4  Notes
========

- The tile ECO routed only in its last allowed session. The pins that lose
  their access point are the scan pins (SE, SI) of accumulator-file flops,
  and each session meets a different one, so the ECO can fail on a layout
  where a fifth is needed. This is listed in the README as open. Pin access
  at the start of each session finds an access point for every
  standard-cell pin (``#stdCellPinNoAp = 0``). Run alone on
  ``eco_2_place.odb`` (``pin_access``), it changed the preferred access
  point of 1,882 pins against the tile's own route, but not of the three
  pins above, and no ECO cell stands within 0.3 um of the third. The error
  therefore rises inside the router's workers, in the 0th or 2nd pass, and
  its cause was not found.
- The ECO tile's setup slack is +0.6 ps, on the ECO's own cone.
- The tile's two layouts (runs/tile_r20.rst, section 5) remain. tile-r21
  has tile-r20's cell count and hold-buffer count, and a different detailed
  route (setup +19.8 against +12.2 ps).
