.. ============================================================================
.. signoff_r20.rst : first clean run of the delay-cell base, stopped
.. ============================================================================

=================================================
Run tile-r27 and the tile's swap after routing
=================================================

.. image:: img/tile_r27_routed.png
   :alt: Routed tile, run tile-r27

1  Clean run at 250ecd2
=======================

``make signoff SIGNOFF_RECORD=1`` ran from a fresh clone of 250ecd2, the
first commit with the delay-cell hold repair, spare cells, the ECO's Vt swap
and the metal-only stage, into an empty build folder at the pinned 8
threads, from 08:39 UTC. It was stopped at 09:45, during the top's
placement, once the tile's sign-off had failed, so that the next clean run
could start from the fix.

===========================  ======  ===========================
Step                         Result  Time
===========================  ======  ===========================
tile-final                   pass    1,746 s
tile-views                   pass    372 s
signoff-tile (background)    fail    688 s (setup -8.6 ps)
tile-eco (background)        --      routed and swapped, stopped
                                     while writing its views
cluster-final                --      stopped in placement
===========================  ======  ===========================

``ope_tile`` failed on one endpoint at SS in the functional mode; every
other group passed:

::

  FAIL  slack  35 of 36 items passed
        fail setup/func/SS: -0.008625 ns (at least 0),
        u_cmd_queue/head_slot[1]$_SDFFE_PN0P_/QN to
        u_readout/round_bit[7]$_DFFE_PP_/D; 1 of 7634 endpoints miss

The tile's own reports give the same figure. The path read +16.6 ps after
global route and its repair (25 ps of setup margin) and -8.6 ps after
detailed routing. It runs from ``head_slot[1]`` through a ``BUFx5`` with a
fanout of 65, a ``BUFx10`` with a fanout of 99 (68.0 fF) and an ``AND2x2``
at 212.1 ps with its input wire, then five RVT gates to ``round_bit[7]``.
tile-r26, the same RTL and flow on 3 threads, had routed to +10.8 ps. The
tile has no timing repair after detailed routing.

The ECO's route on this tile (tile-eco-r26) finished in one session with 0
markers, and its swap took 30 cells to SLVT, from +2.1 ps to +17.2 ps at
SS. Its views were being written when the run was stopped.

2  Fix: the ECO's swap on the frozen tile
=========================================

The ECO's Vt swap moved into ``flow/common/vt_swap.tcl``, and the frozen
tile runs it as a stage of its own after detailed routing
(``flow/tile/swap.tcl``, ``5_3_swap.odb``, commit beab83c). One session on
extracted parasitics chooses every combinational cell on a path within
15 ps of setup at SS in the functional mode, and a second swaps them on the
routed database, which keeps every wire. On tile-r27's route, at 4 threads:

======================  =========  ========
Figure                  Routed     Swapped
======================  =========  ========
setup, func SS          -8.6 ps    +16.5 ps
hold, func FF           +6.1 ps    +6.1 ps
cells swapped to SLVT   --         43
======================  =========  ========

The cells were the path's gates and buffers of ``u_cmd_queue`` and
``u_readout`` and those of the paths next to it (7 ``XNOR2x1``, 4
``AO221x1``, 4 ``AO21x1`` and others). The sign-off command on a copy of
``ope_tile.toml`` that names the swapped tile passed 28 groups (setup
+16.5 ps, hold +6.1 ps, power 47.1 mW) and failed only ``record``, which a
copy cannot pass. The ECO's swap through the shared procedures, run again on
tile-eco-r22's routed patch, chose the same 18 cells and gave the same
+21.1 ps as tile-eco-r24.

3  Notes
========

- This run's build gives no figure of the top; the next clean run starts
  from beab83c.
- The route's loss on one path (25.2 ps) exceeds the global route's 25 ps
  margin. The swap covers it, but the margin and the loss both vary with the
  thread count, as tile-r26 and tile-r27 show.
