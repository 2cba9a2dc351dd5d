.. ============================================================================
.. signoff_r21.rst : clean run at beab83c, release 1.4
.. ============================================================================

====================================================================================
Runs tile-r28, tile-eco-r27, tile-metal-eco-r4, cluster-r31 and cluster-metal-eco-r2
====================================================================================

.. image:: img/cluster_r31_routed.png
   :alt: Routed top, run cluster-r31

1  Clean run at beab83c
=======================

Commit beab83c adds the frozen tile's SLVT swap after detailed routing to
the base of signoff-r20 (delay cells for hold, spare cells, the ECO's swap
and the metal-only stage). ``make signoff SIGNOFF_RECORD=1`` ran from a
fresh clone of it into an empty build folder at the pinned 8 threads, from
09:47 UTC. The tile's databases equal tile-r27's up to global route, bit
for bit, and its route and swap gave the same 43 cells and +16.5 ps. The
``--release`` runs of section 3, the hold-buffer survey and a trial tile at
4 threads (runs/views_r2.rst, section 4) ran beside its later steps.

===========================  ======  ==============================
Step                         Result  Time
===========================  ======  ==============================
tile-final                   pass    2,139 s
tile-views                   pass    435 s
signoff-tile (background)    pass    881 s (SIGNOFF PASS)
tile-eco (background)        pass    2,308 s (one route session)
cluster-final                pass    4,676 s
check-reset                  pass    4 s
check-floorplan, -cluster,   pass    25 s
-final
check-scan                   pass    349 s
check-scan-final             pass    307 s
check-ir-sources             pass    1 s
check-wells                  pass    53 s
signoff-cluster              pass    1,987 s (SIGNOFF PASS)
signoff-tile-eco             pass    948 s (SIGNOFF PASS)
tile-metal-eco (background)  pass    2,166 s (one route session)
cluster-eco-round            pass    175 s (frozen top kept)
flat-timing (background)     pass    1,800 s (FLAT TIMING PASS)
signoff-tile-metal-eco       pass    1,314 s (SIGNOFF PASS)
signoff-cluster-eco          pass    2,242 s (SIGNOFF PASS)
cluster-metal-eco-round      pass    150 s (frozen top kept)
flat-timing-eco              pass    1,477 s (FLAT TIMING PASS)
signoff-cluster-metal-eco    pass    1,997 s (SIGNOFF PASS)
flat-timing-metal-eco        pass    1,400 s (FLAT TIMING PASS)
===========================  ======  ==============================

The steps after these (the planted flat timing fault, the three view checks
with theirs, and the hand-offs) are in section 4.

The sign-off figures of each level:

=========================  ======  =========  ========  ========  ========
Level                      Cells   Area, um2  Setup     Hold      Power
=========================  ======  =========  ========  ========  ========
``ope_tile``               32,704  4,293.1    +16.5 ps  +6.1 ps   47.1 mW
``ope_tile_eco``           33,109  4,332.1    +17.3 ps  +12.4 ps  47.2 mW
``ope_tile_metal_eco``     33,109  4,332.1    +17.6 ps  +12.5 ps  47.2 mW
``ope_cluster``            29,256  4,124.5    +20.0 ps  +10.8 ps  204.0 mW
``ope_cluster_eco``        29,256  4,124.5    +20.0 ps  +10.8 ps  204.4 mW
``ope_cluster_metal_eco``  29,256  4,124.5    +20.0 ps  +10.8 ps  204.4 mW
=========================  ======  =========  ========  ========  ========

Setup is at SS and hold at FF, in both modes, and power at TT on the
workload, the cluster's with its four tiles. Static IR drop is 0.32% in the
tile and 1.84% at the top, the clock-pin slew at TT 37.6 ps and 36.0 ps.
Flat timing over both levels reads as follows (ps; skew is the port
register skew across the levels):

==================  =========  =========  =========  =========
Stage               Setup, SS  Hold, FF   Skew, SS   Skew, FF
==================  =========  =========  =========  =========
frozen              +16.5      +6.1       37.0       26.9
after the ECO       +17.3      +10.7      38.3       28.0
after metal ECO     +17.6      +10.7      38.5       28.1
==================  =========  =========  =========  =========

1.1  The tile and its ECOs
--------------------------

.. image:: img/tile_metal_eco_r4_routed.png
   :alt: Routed metal-only ECO tile, run tile-metal-eco-r4

The frozen tile routed to -8.6 ps and its swap took it to +16.5 ps, as in
runs/signoff_r20.rst. The rounding ECO (tile-eco-r27) added 560 cells,
removed 155 and resized 16, routed in one session with 0 markers (12 nets
cut at worker edges taken up with the patch's), and its swap took 16 cells
to SLVT, from -2.7 ps to +17.3 ps at SS. The metal-only ECO
(tile-metal-eco-r4) used 112 spare cells and added, removed, moved and
resized none: 27 ``NAND2x1``, 19 ``AOI21x1``, 13 ``NOR2x1``, 12
``OAI21x1``, 11 ``NAND3x1``, 10 each of ``AOI22x1``, ``OAI22x1`` and
``NOR3x1``, all LVT. It routed its 275 touched nets and 5 cut nets in one
session with 0 markers; sign-off counts 325 nets rerouted against the goal
of 340. Its worst path through the new cells has +611.7 ps at SS and
+28.3 ps of hold at FF, and the base layers equal the ECO tile's.

1.2  Hold buffers
-----------------

``make hold-survey`` on this build counts 812 hold buffers in the tile (519
on the link feedthroughs, 132 on scan shift, 95 ahead of the bank SRAMs) and
788 at the top (351 on the load inputs, 215 into tile pins, 149 between
spine registers), so the cluster holds 4,036, below the target of 8,000.
Release 1.3 placed 2,303 in each tile and 2,059 at the top (11,271).

2  Against release 1.3
======================

The tables of runs/release_compare.rst (generated by
``flow/common/release_compare.py``) set this run against release 1.3's.

3  Release runs
===============

``signoff run signoff/NAME.toml --release`` ran on the databases of the
clean run, each into its own folder, with the clone's runs/signoff.csv as
the record runs had renewed it:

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

The six ran from 11:14 to 14:06 UTC, beside the clean run's later steps.

4  Last steps
=============

The session that started the clean run ended at 14:17 UTC while
``view-check`` was running, which stopped ``make signoff`` there, so the
command as a whole gave no verdict. The four steps left ran in the next
session in the same clone and build folder, each with the command that
``make signoff`` gives it (``make STEP TILE_VIEWS_SOURCE=route``), one after
the other from 14:32 UTC; ``flat-timing-fault`` had passed (299 s) before
the stop. The clone's runs/signoff.csv was put back to the committed file
first, so the hand-off manifests name commit beab83c without changes.

=========================  ======  =======  ==========================================
Step                       Result  Time     Figures
=========================  ======  =======  ==========================================
flat-timing-fault          pass    299 s    planted fault caught
view-check                 fail    1,060 s  46 failures, up to +5.2 ps
view-check-fault           pass    34 s     planted fault caught, 2,380 failures
view-check-eco             fail    1,106 s  43 failures, up to +5.2 ps
view-check-metal-eco       fail    1,015 s  41 failures, up to +5.2 ps
make handoff               pass    3 s      manifest: commit beab83c, 15:39 UTC
make handoff-metal-eco     pass    1 s      manifest: commit beab83c, 15:20 UTC
=========================  ======  =======  ==========================================

``view-check-eco`` and ``view-check-metal-eco`` had already written the
cluster's hand-off views that the two hand-off targets then found up to
date. The view checks read beab83c's lumped views. Their failures, frozen:
hold at FF on 40 tile port checks (22 ports, 18 of them in both modes) up to +3.3 ps
(``u_tile2/load_data[29]``, the spine inputs), setup at SS in shift mode of
four ``scan_in`` pins up to +2.5 ps, and the cluster's ``scan_in[18]`` at
FF hold, +5.2 ps in both modes. No class reads more than 2.5 ps worse than
flat in its worst slack. The figures stand in the ``view_check`` row of
signoff/pending; runs/views_r3.rst has the third attempt at them.

The renewed runs/signoff.csv of the record runs is committed with this
record.
