.. ============================================================================
.. signoff_r24.rst : clean run at 46e4670, release 1.6
.. ============================================================================

========================================================
Runs tile-r33, tile-eco-r30 and cluster-r33: release 1.6
========================================================

.. image:: img/cluster_r33_routed.png
   :alt: Routed top, run cluster-r33

1  Clean run at 46e4670
=======================

Commit 46e4670 adds to 1b82d38 (runs/signoff_r23.rst) the hand-off SDCs'
shift-mode writer of 6f72d7d and a ``make signoff`` that runs its steps as
a graph (scripts/signoff_steps.mk), up to six side by side. ``make signoff
SIGNOFF_RECORD=1`` ran from a fresh clone of it into an empty build folder
at the pinned 8 threads, from 06:21 UTC, on a machine of 15 cores at
2.0 GHz with 47 GB of memory, and ended at 11:30 UTC, 5 hours and 9 minutes
later.

===========================  ======  =====================================
Step                         Result  Time
===========================  ======  =====================================
check-reset                  pass    9 s
tile-final                   pass    3,379 s
check-floorplan              pass    7 s
tile-views                   pass    541 s
signoff-tile                 pass    1,268 s, SIGNOFF PASS (27 passed)
tile-eco                     pass    3,536 s, one route session
signoff-tile-eco             pass    1,692 s, SIGNOFF PASS (29 passed)
cluster-final                pass    8,102 s
check-floorplan-cluster      pass    6 s
check-floorplan-final        pass    25 s
check-ir-sources             pass    2 s
check-wells                  pass    140 s
cluster-eco-round            pass    306 s, frozen top kept
check-scan-final             pass    1,287 s
check-scan                   pass    1,433 s
flat-sessions                pass    3,424 s
flat-sessions-eco            pass    3,540 s
signoff-cluster              fail    4,670 s, SIGNOFF FAIL: ``routing``
                                     could not run (see below)
flat-compare                 pass    0 s, FLAT TIMING PASS
signoff-cluster-eco          pass    5,299 s, SIGNOFF PASS (30 passed)
flat-compare-eco             pass    1 s, FLAT TIMING PASS
view-check                   pass    2,661 s, 0 failures
view-check-eco               pass    2,614 s, 0 failures
flat-timing-fault            pass    406 s, planted fault caught
view-check-fault             pass    43 s, planted fault caught
===========================  ======  =====================================

``make signoff`` failed in one step, ``signoff-cluster``, the sign-off run
of the frozen top. Its ``routing`` check ended in error:

.. code-block:: text

   ERROR routing      5 of 6 items passed, 1094 s
           error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 142 STEP 2428 ;; see .../signoff/ope_cluster/routing/tile17.log
   SIGNOFF FAIL ope_cluster (not signed off): 27 passed; failed: routing; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every other check of that run passed. The kernel log shows why the router
stopped:

.. code-block:: text

   [Mon Dec 28 09:50:25 2026] Out of memory: Killed process 16939 (python3) ... anon-rss:5664300kB
   [Mon Dec 28 09:57:28 2026] Out of memory: Killed process 20933 (openroad.bin) ... anon-rss:5715436kB

From 09:42 UTC the machine ran the top's two sign-off runs and its two flat
timing steps of ``make signoff``, both scan checks, and beside them the
release runs of ``ope_cluster`` and ``ope_cluster_eco`` (section 3),
started by hand in the same clone; together they took 44 of the 47 GB. The
first process killed belonged to the release run of ``ope_cluster``, which
was run again (section 3), and the second was the sign-off run's router.
A 32 GB swap file, not part of the project, was added to the machine at
10:18 UTC, and no process was killed after it.

``make signoff-cluster SIGNOFF_RECORD=1 TILE_VIEWS_SOURCE=route``, the
step's own command, then ran again alone in the same clone and build, from
14:49 UTC, with the build's flow stages unchanged, and took 2,185 s:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 880 s
   PASS  drc          3 of 3 items passed, 2175 s
   SIGNOFF PASS ope_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Its figures equal the first run's, so runs/signoff.csv did not change.
``make flat-compare`` ran again after it, since the comparison reads the
sign-off report (FLAT TIMING PASS, the same figures). So every step of the
clean run has passed, the frozen top's sign-off in a second run of that
step alone.

The tile of this run, tile-r33, has the same netlist and database as
tile-r31 and tile-r32 byte for byte (``final.v`` and ``final.odb``), and
the ECO tile tile-eco-r30 the figures of tile-eco-r29. The top,
cluster-r33, is the first top built on views with the clock pins'
capacitance ranges (5bbdd29). Its detailed route went from 8,398 violations
in the first pass to 0 in the eighth. The repair on extracted parasitics
after routing then found the top at +4.8 ps of setup at SS and +5.3 ps of
hold at FF with 15 pins over the slew limit, added 62 hold buffers, changed
133 cells, took up all 30,928 signal wires and routed the top again (8,712
violations in the first pass, 0 in the eighth), and left +18.9 ps,
+12.0 ps and no pin over (``reports/eco_slack.txt``):

.. code-block:: text

   routed, extracted       SS setup     4.8 tns       0.0 hold    34.6 tns       0.0  FF setup   261.0 tns       0.0 hold     5.3 tns       0.0
   routed, extracted      15 pins over the slew limit
   hold buffers           62
   cells changed          133
   after ECO, extracted    SS setup    18.9 tns       0.0 hold    33.6 tns       0.0  FF setup   258.3 tns       0.0 hold    12.0 tns       0.0
   after ECO, extracted   0 pins over the slew limit

1.1  Figures of each level
--------------------------

=====================  ======  =========  ========  ========  ========  ======
Level                  Cells   Area, um2  Setup     Hold      Power     IR
=====================  ======  =========  ========  ========  ========  ======
``ope_tile``           32,669  4,290.6    +19.4 ps  +8.7 ps   47.1 mW   0.32%
``ope_tile_eco``       33,074  4,329.7    +20.4 ps  +9.5 ps   47.3 mW   0.32%
``ope_cluster``        29,187  4,111.5    +18.9 ps  +11.5 ps  204.2 mW  1.84%
``ope_cluster_eco``    29,187  4,111.5    +18.9 ps  +11.0 ps  204.6 mW  1.84%
=====================  ======  =========  ========  ========  ========  ======

Setup is at SS and hold at FF, in both modes, power at TT on the workload
(the cluster's with its four tiles), and IR the static drop of the worse
rail. The ECO tile adds 560 cells and removes 155, with 1,170 nets routed
again in one session and 24 cells swapped to SLVT after the route. The
top's ECO round found the frozen top meeting timing on the ECO tile's views
and kept every cell and wire (0 cells added, 0 nets rerouted). Against
release 1.5 (cluster-r32) the top has 10 more cells, 8 more hold buffers
and 8.1 ps less setup slack, and 1.7 ps more hold slack.

``flow/common/cell_kinds.py`` on the final databases counts 811 hold
buffers in the tile and 751 at the top, so the cluster holds 3,995, below
the target of 8,000, and 159,863 standard cells without taps and fill
(release 1.5: 3,987 and 159,853).

2  Flat timing and view check
=============================

Flat timing over both levels (ps; skew is the port register skew across
the levels):

==================  =====  ========  ========  ========  ========  ========
Stage               Mode   Setup SS  Hold SS   Hold FF   Skew SS   Skew FF
==================  =====  ========  ========  ========  ========  ========
frozen              func   +18.9     +29.1     +11.0     33.6      25.8
frozen              shift  +8,625.9  +36.2     +11.0     33.6      25.8
after the ECO       func   +18.9     +29.6     +11.6     32.0      26.6
after the ECO       shift  +8,625.9  +36.2     +11.8     32.0      26.6
==================  =====  ========  ========  ========  ========  ========

The worst path across the levels has +62.8 ps of setup at SS and +12.0 ps of
hold at FF frozen (+61.9 and +11.6 ps after the ECO). Each flat session took
11 to 20 minutes and about 3 GB. The planted fault, the functional SDC at
half the period, was caught with a setup WNS of -481.1 ps.

The view checks pass frozen and after the ECO at both levels, with 0
failures. The most that a bounded port reads better on the views than flat:

===========================  ==========  ==========
Figure                       frozen      after ECO
===========================  ==========  ==========
failures                     0           0
tile, SS setup               +1.1 ps     +1.1 ps
tile, FF hold                +1.0 ps     +1.0 ps
cluster, SS setup            +0.6 ps     +0.8 ps
cluster, FF hold             +0.5 ps     +0.5 ps
===========================  ==========  ==========

Release 1.5 failed the check after the ECO on the cluster's ``scan_in[1]``
and ``scan_in[5]`` (+2.06 ps, runs/signoff_r22.rst, section 2); with the
clock pins' ranges the cluster's scan ports read at most +0.8 ps. The
planted view fault (a tile FF view with every hold arc 5 ps lower) was
caught with 2,380 failures.

3  Release runs
===============

``signoff run -j 6 signoff/NAME.toml --release --out build/release/NAME``
ran in the clone on the databases of the clean run, with the clone's
runs/signoff.csv as the record runs had renewed it:

=========================  ==========================  ======================
Configuration              Verdict                     Time
=========================  ==========================  ======================
``ope_tile``               SIGNOFF PASS, 28 passed     1,211 s, from 08:26
``ope_tile_eco``           SIGNOFF PASS, 30 passed     1,452 s, from 08:54
``ope_cluster``            SIGNOFF PASS, 29 passed     2,488 s, from 10:18
``ope_cluster_eco``        SIGNOFF PASS, 31 passed     2,421 s, from 10:59
=========================  ==========================  ======================

The first release run of ``ope_cluster``, from 09:42, lost a process to
the out-of-memory killer at 09:50 (section 1) and was not used; the first
of ``ope_cluster_eco``, from 09:47, was stopped by hand at 10:17 to free
memory. Both were run again from the start, after the swap file was
added. In each, ``record`` passed 17 of 17 items against the renewed
runs/signoff.csv.

4  Readout
==========

Both ECO configurations plant the metal-only ECO's RTL
(tests/cases/symmetric_saturation_fault.patch) as a fault, and both
release runs caught it with the full-scale run of the ECO bench:

.. code-block:: text

   symmetric_saturation_fault pass caught by bench:run/test=full_scale,seed=1: BENCH FAIL,
   after: ERROR core cycle 144: result beat 1 of tag 1: seen
   0x0000800180017ff07fff7fff40008001..., expected 0x0000800080007ff07fff7fff40008000...

The released ECO tile and ECO top pass the whole ECO bench, the
full-scale run with its expected block
``00008000_80007ff0_7fff7fff_40008000`` included, in the ``bench`` group
of each release run (15 of 15 items at the tile, 16 of 16 at the top).

5  Hand-off
===========

The clone's runs/signoff.csv, as the record runs had renewed it, was saved
and the committed file put back, so that the clone was clean at 46e4670.
``make handoff`` then wrote the hand-off into an empty build/handoff in
1,204 s, the cluster's views one corner a session; its manifest names
commit 46e4670. Of its 30 files, 27 have the SHA-1 of a first write from
the same databases before the csv was put back (whose manifest named
``46e4670-dirty``); the cluster's three SPEF files differ in their
``*DATE`` line and have the same size, and the Liberty views and SDCs
written from them are equal. ``make handoff-check`` timed the 24 classes
of both levels alone in ``sta`` on the hand-off's netlists, SPEF and SDCs
with the kit's Liberty (the cluster with the hand-off's tile Liberty), in
about a minute:

====================  ==================  ==================  ==================
Level, mode, check    Inputs              Outputs             Other endpoints
====================  ==================  ==================  ==================
tile func setup SS    +51.7 / +51.7       +23.4 / +23.4       +20.4 / +20.4
tile func hold FF     +9.5 / +9.5         +46.3 / +46.3       +9.5 / +9.5
tile shift setup      +9051.7 / +9051.7   +9023.4 / +9023.4   +9020.4 / +9020.4
tile shift hold       +9.5 / +9.5         +46.3 / +46.3       +9.5 / +9.5
cluster func setup    +38.5 / +38.5       +31.7 / +31.7       +18.9 / +18.9
cluster func hold     +11.0 / +11.0       +65.5 / +65.5       +11.0 / +11.0
cluster shift setup   +8625.9 / +8625.9   +8815.6 / +8815.6   +8625.9 / +8625.9
cluster shift hold    +11.0 / +11.0       +65.5 / +65.5       +11.0 / +11.0
====================  ==================  ==================  ==================

(ps, sign-off run of ``ope_tile_eco`` or ``ope_cluster_eco`` / fresh
session; setup at SS and hold at FF; every difference 0.0 ps, failures 0).
The cluster's SDCs count ``core_clk`` from
``u_result_merge.g_tile[3].u_result_fifo.storage[0][47]$_DFFE_PP_/CLK`` at
SS (446.5 ps), ``u_result_merge.g_tile[2].u_result_fifo.storage[1][15]``
at TT (340.4 ps) and ``u_link0_east.out_data[249]$_DFF_P_/CLK`` at FF
(279.7 ps), and ``axi_clk`` from registers of ``u_axi_regs`` at 450.1,
331.8 and 262.3 ps; the ECO tile's from 219.5, 163.0 and 131.5 ps, as in
tile-eco-r29. ``make handoff-check-fault`` read the project's unresolved
tile SDC alone and failed as it must:

.. code-block:: text

   ope_tile func hold FF outputs: 40.1 ps fresh (u_link_inward/out_data[233]$_DFF_P_/QN to inner_out_data[233]), 46.3 ps at sign-off (...)
   ope_tile func hold FF outputs: launch and capture clock ideal in the fresh session
   unresolved SDC caught: 14 failures

The renewed runs/signoff.csv of the record runs is committed with this
record.

6  Not run
==========

``make handoff-check`` compares only the worst slack of each path class, at
SS for setup and FF for hold; the TT SDCs were written and not timed. The
hand-off's GDS was not read back by a second tool. ``make hold-survey`` did
not run on this build, so the hold buffers are counted by name only.
