.. ============================================================================
.. signoff_r23.rst : clean run at 1b82d38, tile steps only
.. ============================================================================

========================================================
Runs tile-r31, tile-r32 and tile-eco-r29: the ECO design
========================================================

.. image:: img/tile_r32_routed.png
   :alt: Routed tile, run tile-r32

1  Clean run at 1b82d38
=======================

Commit 1b82d38 takes the metal-only ECO out of ``make signoff`` (23 steps
instead of 29), adds the ECO bench's full-scale run with its planted fault
(section 2) and the first form of the resolved hand-off SDCs (section 3) to
release 1.5 (2e82ac5), and carries the views' clock-pin ranges of 5bbdd29.
``make signoff SIGNOFF_RECORD=1`` ran from a fresh clone of it into an empty
build folder at the pinned 8 threads, from 01:27 UTC, on a machine of 15
cores at 2.0 GHz.

===========================  ======  =====================================
Step                         Result  Time
===========================  ======  =====================================
tile-final                   pass    4,608 s (release 1.5: 1,424 s)
tile-views                   pass    957 s (306 s)
signoff-tile (background)    pass    1,341 s, SIGNOFF PASS (573 s)
tile-eco (background)        pass    3,410 s, one route session (1,475 s)
cluster-final                        ended by hand in detailed routing
===========================  ======  =====================================

The machine ran every step about three times as long as the one of release
1.5 (tile-final 4,608 s against 1,424 s, tile-views 957 s against 306 s),
so the run could not reach the top's sign-off within the session. The top's
flow (``cluster-final``) was paused from 03:01 to 04:29 UTC, in its
synthesis, so that the tile's steps had the machine, and the tile's ECO
sign-off and release runs were started by hand in the same clone and build
(section 4). The top reached detailed routing at 04:43 UTC, 14 minutes after
it resumed. Its first detailed-routing pass left 8,241 violations, and the
router was in the next pass at 05:24 UTC, when the run was ended by hand, since its remaining steps could not finish within the session. No
cluster figure of main comes from this run.

The tile of this run, tile-r32, has the same netlist and database as
tile-r31, a build of the same flow at 87e2ce8 in another folder, byte for
byte (``final.v`` and ``final.odb``), and the cell count and slack of
release 1.5's tile-r30 (32,669 cells, +19.4 ps at SS).

2  Full-scale readout run
=========================

The ECO bench's new run ``test=full_scale`` (9e5cfdd) starts with both
resets at their minimum and pushes ten 2x2x8 batches of one group, every lane
with the same words and ``result_ready`` held at 1, then sweeps the shapes
as the shapes run at seed 1 did, whose place it takes among the twelve runs.
Each of the eight components of every tile's block is compared with a
literal typed from the readout rule, and the bench's reference readout with
the same literals.

=====================  =======  ===========================================
Batch                  s        Block of each tile, {c11, c10, c01, c00}
=====================  =======  ===========================================
mixed block            0        ``00008000_80007ff0_7fff7fff_40008000``
mixed block            1        ``0000c000_c0003ff8_7fff7fff_20008000``
exact -32768           0        every component ``8000``
least I                0, 1     I ``8000``, Q ``4000`` and ``2000``
least Q                0, 1     I ``0000``, Q ``8000``
tie -65535h, q even    1, 5, 9  every component ``8000``
=====================  =======  ===========================================

The mixed block has A[0][k] = -2048 - 2048j and B[k][0] = 2047 - 2048j for
every k, A[1][0] = 16 and B[0][1] = -2048, which give C[0][0] =
(-2^26 + 2^14) + 16384j, C[0][1] = 4194304 + 4194304j, C[1][0] =
32752 - 32768j and C[1][1] = -32768.

Built directly with Verilator in the working tree of 9e5cfdd, the run
passes on the ECO design's RTL ("10 batches, 320 components checked") and
fails with 1,081 errors once eco/metal/rtl_symmetric_saturation.patch is
applied after the rounding patch: each tile's block reads
``00008001_80017ff0_7fff7fff_40008001``, with c00.I, c10.Q and c11.I at
``8001``. With the metal-only bench's reference as well it still fails
(260 errors), so a changed reference cannot hide the fault.

Both ECO configurations plant the metal-only RTL patch into the ECO copy as
a fault (tests/cases/symmetric_saturation_fault.patch, ``make eco-src``),
which the run must catch. ``signoff run --only lock,design,bench,faults``
in the development build:

.. code-block:: text

   symmetric_saturation_fault  pass  caught by bench:run/test=full_scale,seed=1:
   BENCH FAIL, after: ERROR core cycle 144: result beat 1 of tag 1: seen
   0x0000800180017ff07fff7fff40008001..., expected
   0x0000800080007ff07fff7fff40008000...

Under the fault 11 of the 12 runs fail; only ``test=links`` passes.

=================================  ==========================  ==========================
``--only`` run, development build  ``ope_cluster_eco``         ``ope_tile_eco``
=================================  ==========================  ==========================
bench                              pass, 12 runs in 4.4 s      pass, 12 runs in 4.2 s
coverage                           100% lines, 99.3% branches  100% lines, 100% branches
faults                             pass, 1 of 1                pass, 1 of 1
mutants                            29 of 30, 20 of 20          not run
=================================  ==========================  ==========================

The new run takes 0.35 s. The recorded bench figures do not move
(``bench_macs_per_cycle`` 7.87, ``bench_cycles`` 9,368,
``bench_alternating_macs_per_cycle`` 7.727). CI at 1b82d38 ran the ECO
bench at both ECO levels and passed (1,462 s).

3  Hand-off SDCs
================

``make handoff`` now writes an SDC for each level, mode and corner
(flow/common/handoff_sdc.tcl): an openroad session reads the routed
database, the corner's Liberty and the hand-off's SPEF, sources the
project's SDC after the tree and writes it with ``write_sdc``, clocks
propagated and every port delay on the ``-reference_pin`` that
``at_mean_arrival`` picked at that corner. ``make handoff-check`` then times
each level alone in ``sta`` on the hand-off's netlist, SPEF and SDC with the
kit's Liberty, and compares the worst setup slack at SS and hold slack at
FF of the paths from inputs, to outputs and to the other endpoints with the
sign-off run's report.

It was tried on the frozen tile of tile-r31 (the same database as
tile-r32), with ``signoff run signoff/ope_tile.toml --only timing`` (960 s)
as the sign-off figures. The first form of the writer (1b82d38) agreed in
``func`` and not in ``shift``:

.. code-block:: text

   ope_tile shift setup SS   inputs   9053.2   9055.2    2.0  differs
   ope_tile shift setup SS   outputs  9022.6   9020.6   -2.0  differs
   ope_tile shift hold FF    inputs      8.7     12.3    3.6  differs
   ope_tile shift hold FF    outputs    47.1     51.5    4.4  differs
   ope_tile shift hold FF    others      8.7     11.0    2.3  differs

With ``scan_en`` held at 1, OpenSTA takes the kit ICG's conditional falling
arc (``ENA+(!ENA*SE)``) as the true one and disables the cell's only rising
arc, which has no condition:

.. code-block:: text

   CLK -> GCLK combinational
     Disabled by constant
     ^ -> ^ 21.57:23.79

So in a plain session the link registers behind the tile's two clock gates
had no clock, the mean arrival moved, and the writer chose another
reference register (``storage[3][117]`` in place of ``storage[1][96]`` at
SS). The sign-off command reads the kit's SEQ Liberty with that condition
removed, so its registers keep their clock. The writer (6f72d7d) now sets a
port's constant 1 on the pins that its buffer tree reaches (3,686 scan
flop ``SE`` pins in the tile) and leaves the two gates' ``SE`` free; the
gates are transparent in ``shift`` anyway. Then:

=================  ==================  ==================  ==================
Mode, check        Inputs              Outputs             Other endpoints
=================  ==================  ==================  ==================
func, setup SS     +53.2 / +53.2       +22.6 / +22.6       +19.4 / +19.4
func, hold FF      +8.7 / +8.7         +47.1 / +47.1       +8.7 / +8.7
shift, setup SS    +9053.2 / +9053.2   +9022.6 / +9022.6   +9019.4 / +9019.4
shift, hold FF     +8.7 / +8.7         +47.1 / +47.1       +8.7 / +8.7
=================  ==================  ==================  ==================

(ps, sign-off / fresh session; failures 0). The reference pins are
``u_readout/u_result_fifo/storage[1][96]$_DFFE_PP_/CLK`` at SS (216.1 ps),
``u_load_unit/u_buffer/storage[1][0]$_DFFE_PP_/CLK`` at TT (160.8 ps) and
``u_acc_rf/entry_imag[2][10]$_DFFE_PP_/CLK`` at FF (129.8 ps), in both
modes. ``make handoff-check-fault``, the project's unresolved SDC read
alone, fails as it must:

.. code-block:: text

   ope_tile func setup SS   inputs    53.2   83.3   30.1  ideal
   ope_tile func hold FF    outputs   47.1   40.1   -7.0  ideal
   unresolved SDC caught: 14 failures

Writing the six tile SDCs took 164 s (three sessions side by side) and the
four check sessions 50 s.

On the ECO tile of this run (tile-eco-r29, copied into the development
folder), with the six SDCs written at 6f72d7d and the release run of
``ope_tile_eco`` (section 4) as the sign-off figures:

=================  ==================  ==================  ==================
Mode, check        Inputs              Outputs             Other endpoints
=================  ==================  ==================  ==================
func, setup SS     +51.7 / +51.7       +23.4 / +23.4       +20.4 / +20.4
func, hold FF      +9.5 / +9.5         +46.3 / +46.3       +9.5 / +9.5
shift, setup SS    +9051.7 / +9051.7   +9023.4 / +9023.4   +9020.4 / +9020.4
shift, hold FF     +9.5 / +9.5         +46.3 / +46.3       +9.5 / +9.5
=================  ==================  ==================  ==================

(ps, failures 0). The reference pins are
``u_cmd_queue/slot_shift[9]$_DFFE_PP_/CLK`` at SS (219.5 ps),
``u_readout/u_result_fifo/storage[1][118]$_DFFE_PP_/CLK`` at TT (163.0 ps)
and ``u_acc_rf/entry_imag[2][25]$_DFFE_PP_/CLK`` at FF (131.5 ps). The
cluster's SDCs were not written, since no routed top of main exists.

4  Sign-off and release runs of the tiles
=========================================

``make signoff``'s own ``signoff-tile`` step gave SIGNOFF PASS (27
passed), and the clone's runs/signoff.csv was left unchanged by its record,
since every figure equals release 1.5's. ``signoff run --release`` then ran
by hand in the clone on the same build, each into its own folder:

==================  ==========================  ========  ========  ========
Configuration       Verdict                     Setup     Hold      Power
==================  ==========================  ========  ========  ========
``ope_tile``        SIGNOFF PASS, 28 passed     +19.4 ps  +8.7 ps   47.1 mW
``ope_tile_eco``    SIGNOFF PASS, 30 passed     +20.4 ps  +9.5 ps   47.3 mW
==================  ==========================  ========  ========  ========

The ECO tile adds 560 cells and removes 155, 829 nets routed in one session
with 0 markers and 24 cells swapped to SLVT (setup -7.8 ps before the swap,
+20.4 ps after), as in release 1.5. Its release run includes the planted
fault of section 2:

.. code-block:: text

   PASS  faults       1 of 1 items passed, 80 s
   caught by bench:run/test=full_scale,seed=1: BENCH FAIL, after: ERROR core
   cycle 144: result beat 1 of tag 1: seen 0x0000800180017ff07fff7fff40008001...

Static IR drop of the tile is 0.32%. The frozen tile's release run took
28 minutes and the ECO tile's 25, each beside at most one other job.

5  Not run
==========

The top of main was not built: ``cluster-final``, the top's sign-off runs,
flat timing, the view checks and their planted faults, the top's ECO
round, ``make handoff`` of the cluster and ``make handoff-check`` at the
cluster did not run. The ``view_check`` and ``handoff_check`` rows of
signoff/pending stand for them.
