.. ============================================================================
.. tile_eco_r1.rst : first ECO round on the routed tile
.. ============================================================================

==========================================================================
Run tile-eco-r1: round half to even on the routed tile
==========================================================================

1  Run
======

The tile's ECO stage (``flow/tile_eco/``) ran on the frozen routed tile of
tile-r9 (``build/ope_tile/final.odb``) at 4 threads. The last round of
marker fixes and the repair step were run by hand with the stage's own
environment, so no single ``make tile-eco`` has run through these scripts.

- Synthesis of the patched RTL with the frozen settings (62 s); the frozen
  RTL synthesized the same way gives a byte-identical netlist.
- The patch simulates both netlists on the same random register and port
  values: 8 of 4,635 register inputs differ, exactly the ``round_bit``
  registers. It copies 303 gates, reuses 278 existing nets of the same
  function and sweeps 158 dead gates (21 s).
- The new cells are placed at the mean of their pins with every other cell
  locked (mean move 2.2 um), and only the 544 touched nets and nets within
  1 um of new cells are routed, with every other net held as special wiring
  (17 min, then 9 + 35 + 10 min of marker fixes to 0 markers).
- The repair after routing stopped with signal 11 in ``repair_timing``,
  even in Vt-swap-only mode, and the stage went on without it.

2  Sign-off
===========

``signoff run signoff/ope_tile_eco.toml --only frozen,equiv,slack`` gave
the lines below.

.. code-block:: text

   PASS  equiv   ECO netlist equal to the patched RTL's netlist
   PASS  frozen  cells_added 303, removed 158, resized 0, moved 0, nets_rerouted 860
   FAIL  slack   setup/func/SS -107.97 ps on 73 endpoints; hold +3.28 ps at FF

3  Cause and next step
======================

The worst path runs from ``u_cmd_queue/head_slot[1]`` to
``u_readout/shifted[35]``, a register that the ECO does not change. The
patch took one of its inputs from ``u_readout/place4487``, a BUFx5 that
already drove 105 pins (73 fF), and with that net rerouted the next gate
takes 261 ps. The patch picks the nearest net of the right function and
ignores its load; it must prefer lightly loaded nets or buffer the tap
before routing. Routing, drc and lvs of the new GDS, and the top on these
views, were not run.
