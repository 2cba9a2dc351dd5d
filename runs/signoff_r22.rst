.. ============================================================================
.. signoff_r22.rst : clean run at 2e82ac5, release 1.5
.. ============================================================================

====================================================================================
Runs tile-r30, tile-eco-r28, tile-metal-eco-r5, cluster-r32 and cluster-metal-eco-r3
====================================================================================

.. image:: img/cluster_r32_routed.png
   :alt: Routed top, run cluster-r32

1  Clean run at 2e82ac5
=======================

Commit 2e82ac5 adds to release 1.4 (beab83c) the capacitance ranges on
the views' input pins (runs/views_r2.rst), each tile port's first or last
cell at its pin (runs/views_r3.rst), the planted scan fault on the scan-in
buffer's output, and a ``make signoff`` that runs each view check beside the
steps after its flat timing. ``make signoff SIGNOFF_RECORD=1`` ran from a
fresh clone of it into an empty build folder at the pinned 8 threads, from
15:51 UTC. Its tile, tile-r30, has the same netlist as the trial tile-r29,
byte for byte.

===========================  ======  ==============================
Step                         Result  Time
===========================  ======  ==============================
tile-final                   pass    1,424 s
tile-views                   pass    306 s
signoff-tile (background)    pass    573 s (SIGNOFF PASS)
tile-eco (background)        pass    1,475 s (one route session)
cluster-final                pass    2,936 s
check-reset                  pass    3 s
check-floorplan, -cluster,   pass    16 s
-final
check-scan                   pass    226 s
check-scan-final             pass    185 s
check-ir-sources             pass    1 s
check-wells                  pass    43 s
signoff-cluster              pass    1,185 s (SIGNOFF PASS)
signoff-tile-eco             pass    623 s (SIGNOFF PASS)
tile-metal-eco (background)  pass    1,255 s (one route session)
cluster-eco-round            pass    104 s (frozen top kept)
flat-timing (background)     pass    736 s (FLAT TIMING PASS)
signoff-tile-metal-eco       pass    547 s (SIGNOFF PASS)
signoff-cluster-eco          pass    1,057 s (SIGNOFF PASS)
cluster-metal-eco-round      pass    92 s (frozen top kept)
flat-timing-eco (background) pass    747 s (FLAT TIMING PASS)
view-check (background)      pass    856 s (0 failures)
signoff-cluster-metal-eco    pass    1,084 s (SIGNOFF PASS)
flat-timing-metal-eco        pass    726 s (FLAT TIMING PASS)
(background)
flat-timing-fault            pass    188 s (planted fault caught)
view-check-fault             pass    28 s (planted fault caught)
(background)
view-check-eco               fail    868 s (2 failures, +2.1 ps)
view-check-metal-eco         fail    946 s (2 failures, +2.1 ps)
===========================  ======  ==============================

The run ended at 18:48 UTC, 2 hours and 57 minutes after it started, and
``make signoff`` failed in ``view-check-eco`` and ``view-check-metal-eco``;
every other step passed.

The sign-off figures of each level:

=========================  ======  =========  ========  ========  ========
Level                      Cells   Area, um2  Setup     Hold      Power
=========================  ======  =========  ========  ========  ========
``ope_tile``               32,669  4,290.6    +19.4 ps  +8.7 ps   47.1 mW
``ope_tile_eco``           33,074  4,329.7    +20.4 ps  +9.5 ps   47.3 mW
``ope_tile_metal_eco``     33,074  4,329.7    +19.9 ps  +9.0 ps   47.3 mW
``ope_cluster``            29,177  4,110.3    +27.0 ps  +9.8 ps   204.2 mW
``ope_cluster_eco``        29,177  4,110.3    +27.0 ps  +9.8 ps   204.6 mW
``ope_cluster_metal_eco``  29,177  4,110.3    +27.0 ps  +9.8 ps   204.6 mW
=========================  ======  =========  ========  ========  ========

Setup is at SS and hold at FF, in both modes, and power at TT on the
workload, the cluster's with its four tiles. Static IR drop is 0.32% in the
tile and 1.84% at the top. The rounding ECO added 560 cells (1,170 nets
rerouted); the metal-only ECO used 112 spare cells, added none and rerouted
305 nets against the goal of 340. Flat timing over both levels (ps; skew is
the port register skew across the levels):

==================  =========  =========  =========  =========
Stage               Setup, SS  Hold, FF   Skew, SS   Skew, FF
==================  =========  =========  =========  =========
frozen              +19.4      +9.8       35.9       26.7
after the ECO       +20.4      +9.8       34.3       27.5
after metal ECO     +19.9      +9.8       34.7       27.0
==================  =========  =========  =========  =========

1.1  Hold buffers and cells
--------------------------

``make hold-survey`` on this build counts 811 hold buffers in the tile (538
on the link feedthroughs, 102 on scan shift, 96 ahead of the bank SRAMs)
and 743 at the top (463 on the load inputs, 135 into tile pins, 47 on the
AXI inputs, 42 between spine registers, 42 on the spine's scan shift), so
the cluster holds 3,987, below the target of 8,000 (release 1.4: 4,036).
The cluster has 159,853 standard cells without taps and fill (release 1.4:
160,072). runs/release_compare.rst sets this run against release 1.4's by
class and kind.

2  View check
=============

=========================================  ==========  ==========  ==========
Figure                                     frozen      after ECO   after metal
                                                                   ECO
=========================================  ==========  ==========  ==========
failures                                   0           2           2
tile, SS setup, most on the views          +1.3 ps     +1.3 ps     +1.2 ps
tile, FF hold, most on the views           +2.0 ps     +2.0 ps     +2.0 ps
cluster, SS setup, most on the views       +1.9 ps     +2.1 ps     +2.1 ps
cluster, FF hold, most on the views        +1.1 ps     +1.1 ps     +1.1 ps
least class worst-slack difference         -1.5 ps     -1.4 ps     -1.4 ps
=========================================  ==========  ==========  ==========

The frozen views pass at both levels: no port reads more than 2 ps better
than flat, and no class more than 1.5 ps worse (release 1.4: 46 failures).
After the ECO and after the metal-only ECO two cluster ports fail,
``scan_in[1]`` and ``scan_in[5]`` in shift mode at SS setup, +2.03 and
+2.06 ps on the views after the ECO (frozen: +1.80 and +1.83 ps). Their margin goes at the cluster's clock pin, where the view
lumps the trunk buffer's input at the upper end of its Liberty range
(runs/views_r3.rst, section 5); section 3 tries that cause on this build.
The ``view_check`` row of signoff/pending stands with these figures.

3  Clock-pin ranges, tried on this build
========================================

The cluster's view gave its ``core_clk`` pin 2.63 fF and no range, the
trunk buffer's input at the upper end of its Liberty range (1.64 to
2.25 fF); flat timing reads the capture clock, an early path, at the low
end, 2.02 fF, and so clocks the cluster 1.0 ps earlier. Commit 5bbdd29 (on
main, after this run) gives the clock pins a capacitance range as well, and
takes every load pin of a buffer or inverter at the low end of its own range
when it writes a range's low end. The views of both levels were written
again from this run's raw models, SPEF and arcs with that
``flow/common/model_fix.py``, and the view sessions of all three checks ran
again on them against this run's flat sessions:

=========================================  ==========  ==========  ==========
Figure                                     frozen      after ECO   after metal
                                                                   ECO
=========================================  ==========  ==========  ==========
failures                                   0           0           0
tile, SS setup, most on the views          +1.1 ps     +1.2 ps     +1.2 ps
tile, FF hold, most on the views           +1.7 ps     +1.7 ps     +1.7 ps
cluster, SS setup, most on the views       +0.7 ps     +0.8 ps     +0.8 ps
cluster, FF hold, most on the views        +0.5 ps     +0.5 ps     +0.5 ps
least class worst-slack difference         -1.5 ps     -1.4 ps     -1.4 ps
=========================================  ==========  ==========  ==========

This is a trial of the views alone: the top of this run was built and
signed off on the tile's views of 2e82ac5, and the planted view fault and
the sign-off runs did not run on the new views. A clean run at 5bbdd29 or
later is needed for a release with them.

4  Release runs
===============

``signoff run signoff/NAME.toml --release`` ran on the databases of the
clean run, each into its own folder, with the clone's runs/signoff.csv as
the record runs had renewed it, the tile's three beside the clean run's
later steps from 17:47 UTC and the top's three from 18:43:

=========================  ==========================
Configuration              Verdict
=========================  ==========================
``ope_tile``               SIGNOFF PASS, 28 passed
``ope_tile_eco``           SIGNOFF PASS, 29 passed
``ope_tile_metal_eco``     SIGNOFF PASS, 29 passed
``ope_cluster``            SIGNOFF PASS, 29 passed
``ope_cluster_eco``        SIGNOFF PASS, 30 passed
``ope_cluster_metal_eco``  SIGNOFF PASS, 30 passed
=========================  ==========================

The last ended at 19:28 UTC.

5  Hand-off
===========

The clone's runs/signoff.csv was then put back to the committed file, and
``make handoff`` and ``make handoff-metal-eco`` ran in the clone (2 s and
1 s: ``view-check-eco`` and ``view-check-metal-eco`` had written the views).
The metal-only hand-off's manifest, written by ``view-check-metal-eco``
while the record runs' csv was still changed, named ``2e82ac5-dirty``; it
was removed and written again, and both manifests now name 2e82ac5. That
``make signoff`` builds the metal-only hand-off in full, where the ECO's
view check builds only the cluster's views, is a weakness of the schedule:
its manifest comes out dirty in any recorded run. On main the check now
builds only the cluster's views (``make handoff-metal-eco-views``, after
this run; a dry run of make resolves it, and no ``make signoff`` has run it
yet).

The renewed runs/signoff.csv of the record runs is committed with this
record.
