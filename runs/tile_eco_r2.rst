.. ============================================================================
.. tile_eco_r2.rst : ECO trials tile-eco-r2 to tile-eco-r7 on tile-r11
.. ============================================================================

==========================================================================
Runs tile-eco-r2 to tile-eco-r7: where the patch taps the routed tile
==========================================================================

1  Runs
=======

Each trial ran ``make tile-eco`` with its own folder on the routed database
of tile-r11 (``TILE_ECO_START=build/tile_r11/final.odb``), which the clean
tile-r12 and tile-r13 repeat to the last figure, at 8 threads. The patched
RTL and its synthesis are the same in every trial; only the patch and the
placement scripts changed. Trials were judged at placement, on the setup
slack that the placement step's repair of the new cells reaches with
placement estimates (its margin is 20 ps), and the last two were routed.

2  Cause on tile-eco-r1
=======================

tile-eco-r1 (runs/tile_eco_r1.rst) missed setup by 108 ps after routing on
``u_readout/shifted[35]``, a register the ECO does not change, because the
patch took an input of the new cone from a buffer that drove 105 pins, and
that net was routed again among held wires.

3  Trials
=========

.. code-block:: text

   run           patch rule                                   added  setup at placement    setup routed
   tile-eco-r2   nets of at most 16 sinks first, else copy    330    -143.3 ps, 206 ends   not routed
   tile-eco-r3   + one buffer where 2 or more pins tap a net  465    -84.5 ps, 9 ends      not routed
   tile-eco-r4   + that buffer placed at the net's driver     465    -119.0 ps, 15 ends    not routed
   tile-eco-r5   + a buffer on every tapped net               518    +21.0 ps, 0 ends      -51.3 ps, 7 ends
   tile-eco-r6   + new nets over 8 sinks split by buffers     570    +21.3 ps, 0 ends      -26.5 ps, 8 ends
   tile-eco-r7   + sizing margin of 80 ps instead of 20       570    see below             +8.0 ps, 0 ends

- tile-eco-r2: copying gates instead of tapping heavy nets still added
  loads to the shift decode nets of ``u_cmd_queue`` and ``u_readout`` (one
  of them 22 loads at 265 ps of slew), and 193 ``shifted`` registers failed
  on placement estimates; tile-r11 itself has no failing endpoint on the
  same estimates.
- tile-eco-r3 and tile-eco-r4: with a buffer only where two or more pins
  tapped one net, single taps on x1 gates of the accumulator read path
  (``block_real``) still cost 7 to 15 ``shifted`` registers up to 119 ps.
- tile-eco-r5: every tapped net feeds the cone through one BUFx2 at its
  driver. The placement met setup with margin, and routing among held wires
  ended with 0 markers after two rounds of marker fixes (774 nets routed,
  8,680 free). Extracted, setup missed by 51.3 ps on 7 ``round_bit``
  registers: one tap buffer fed 36 gates of the new cone across the readout,
  and the last of them came 95 ps after it. The Vt swap step after routing
  crashed again in ``repair_timing`` (signal 11, in the global router's
  callback of ``swapMaster``), and the stage went on without it.
- tile-eco-r6: a new net of more than 8 sinks reaches them through BUFx4
  buffers, one for each group of at most 8 sinks, placed at the group's
  centre (52 buffers). Routing ended with 0 markers without a fix round;
  extracted, setup missed by 26.5 ps (TNS -131.6 ps) on ``round_bit[4]``,
  with five RVT gates of the new cone on the path, which the sizing had
  left because its 20 ps margin was met on the estimate.
- tile-eco-r7: the sizing of the new cells takes a margin of 80 ps (371
  cells sized, 304 of them to another Vt). Routed with 0 markers at once
  (826 nets routed, 8,791 free, 17 minutes), and extracted, setup is +8.0 ps
  at SS and hold +19.7 ps at FF, both the frozen tile's own worst paths; no
  endpoint of the new cone is among them.

The placement estimate read +21 ps on tile-eco-r5 and the extraction
-51 ps, so the estimate does not show what routing among held wires costs
the new nets; the margin of 80 ps covers it on tile-eco-r7.

4  The repair after routing
===========================

The Vt-swap step after routing stopped with signal 11 in ``repair_timing``
(in the global router's callback of ``swapMaster``) on tile-eco-r1, -r5
and -r6. On tile-eco-r7 it had nothing to swap and ran through, but the
database it wrote had other wires on all 39,537 of its signal nets than the
routed patch it read (compared net by net). The step is replaced by a check
of the routed patch on extracted parasitics that writes no database, and
the figures of tile-eco-r7 come from its routed patch (``eco_3_route.odb``)
taken through fill, stream, views and report again.

.. code-block:: text

   figure                             count  detail
   cells added                          570  eco_ 330, eco_tap_ 188, eco_fan_ 52
   cells removed                        158
   cells resized                          0
   cells moved                            0
   nets rerouted, kept names            592
     of them not touched by the ECO     336

   mode   corner     setup      hold setup ep  hold ep
   func   SS         8.0      47.0        0        0
   func   FF       227.9      19.7        0        0
   shift  SS      9008.0      61.8        0        0
   shift  FF      9228.0      19.8        0        0

The configuration's goals on the ECO's size follow these figures (at most
600 cells added and 1,400 nets rerouted).
