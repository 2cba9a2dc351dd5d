.. ============================================================================
.. views_r1.rst : Liberty views against flat timing
.. ============================================================================

=======================================================
Views of tile-r21 and cluster-r23 against flat timing
=======================================================

1  What the top read
====================

Release 1.2 times the top on the tile's Liberty views, and its hand-off
model of the cluster was written on those views. Both were compared with
flat timing port by port, on the release 1.2 databases (tile-r21,
cluster-r23 and the ECO top on tile-eco-r17), with the scripts of
``scripts/view_check``. Each tile pin and each cluster port gets its worst
setup slack at SS and its worst hold slack at FF, in both modes, once on the
views and once flat with the other level's netlist and extracted parasitics
in place. The cluster's ports see the same boundary on both sides: the
cluster SDC with every port budget counted from the clock edge at the port.

The table below gives the difference, slack on the views less flat slack, by
port class in the functional mode. A positive difference is optimism of the
views.

=========================  ===========  ===========  ===========  ===========
Port class                 Setup, most  Setup, mean  Hold, most   Hold, mean
=========================  ===========  ===========  ===========  ===========
inner link inputs             +44.7 ps     +30.7 ps      +9.2 ps      +6.6 ps
inner link outputs             +4.3 ps      +3.3 ps      +7.5 ps      +6.1 ps
outer link inputs             +32.6 ps     +23.0 ps     +10.1 ps      +8.1 ps
outer link outputs             +6.6 ps      +3.4 ps      +9.0 ps      +7.2 ps
scan ports                   +102.3 ps     +38.8 ps      +6.3 ps      -8.3 ps
spine inputs                  +87.4 ps     +57.9 ps     +10.4 ps      -4.2 ps
spine outputs                 +10.9 ps      +4.1 ps    +179.1 ps    +132.5 ps
=========================  ===========  ===========  ===========  ===========

The cluster's release 1.2 model read as follows.

=========================  ===========  ===========  ===========  ===========
Port class                 Setup, most  Setup, mean  Hold, most   Hold, mean
=========================  ===========  ===========  ===========  ===========
AXI4-Lite and interrupt       +36.8 ps     +18.8 ps     +17.2 ps     +11.9 ps
east link inputs              +98.2 ps     +34.3 ps     +39.4 ps     +26.6 ps
east link outputs            +125.2 ps     +82.6 ps     -10.4 ps     -24.5 ps
load stream                   +40.0 ps     +36.4 ps     +22.5 ps     +20.7 ps
resets                        +35.3 ps     +32.3 ps     +19.5 ps     +18.0 ps
result stream                 +36.7 ps      +6.5 ps    +141.6 ps    +106.3 ps
scan ports                   +132.1 ps     +62.0 ps     +35.7 ps      -1.7 ps
west link inputs              +98.1 ps     +34.2 ps     +39.5 ps     +26.6 ps
west link outputs            +125.3 ps     +82.6 ps     -10.4 ps     -24.4 ps
=========================  ===========  ===========  ===========  ===========

2  Causes, from the paths
=========================

2.1  No derate in the constraints
---------------------------------

``write_timing_model`` leaves out ``set_timing_derate``, and the top does not
derate a constraint arc. Writing the same model with the derates at 1.0 gives
the same file. On ``u_tile2/outer_in_data[5]`` at FF the view's hold time is
57.8 ps:

.. code-block:: text

      7.4    0.6  188.7 ^ u_tile2/core_clk (ope_tile)
                 8.0  196.7   clock uncertainty
                57.8  254.5   library hold time
                     -291.2   data arrival time
                      36.8   slack (MET)

Flat, the same port reaches ``u_link_inward/out_data[5]`` through seven
buffers, and the register is clocked 139.8 ps after the tile pin with the
5% late derate. The hold requirement seen from the pin is 67.6 ps, and flat
slack is 27.0 ps. Without derates the clock part is 133.1 ps and the data
part 81.6 ps, which gives the model's 57.8 ps within 1 ps.

2.2  One clock-to-output arc, the late one
------------------------------------------

The model writes one arc per output, from the late path, and the top derates
it by 0.95 for hold. ``u_tile0/inner_out_data[216]`` has 183.6 ps in the FF
view at 1.44 fF, which the top reads as 174.2 ps; flat, the early path takes
167.7 ps from the tile pin to the top's register. The same port shows why
early and late differ at one corner even without derates: the late path
reaches the flop's clock pin 5.5 ps after the early one, through pins whose
capacitance has a range. Where the paths differ, as on ``result_data``, the
late arc at 447 ps against an early path of 193 ps at FF made the result
stream read up to 200 ps better on the views at hold.

2.3  The output pin's own capacitance
-------------------------------------

The model gives each output pin the capacitance of the tile's own net behind
it (5.02 fF on ``outer_out_data[163]``), and the top adds it to the load at
which it looks the table up (5.8 fF against 0.85 fF outside the tile).

2.4  Data transition
--------------------

The constraints are scalars, timed with a data transition of 0 at the pin.
At the top the tile's configuration inputs are driven with up to 135 ps
(``cfg_inject_arm`` from ``u_axi_regs``), which slows the tile's first cells,
and setup read up to 52 ps better on the views.

2.5  Flat timing
----------------

Two faults were found on the flat side while the views were compared.
OpenSTA leaves out the coupling capacitance at the port nodes of a SPEF read
with ``-path``: flat, the net of ``u_tile3/outer_out_data[163]`` carried
1.9 fF where the tile's SPEF has 5.0 fF, so every tile output was timed fast
by ``make flat-timing``. And OpenSTA's slack at a pin inside a path is not
that of its worst path: a hold buffer behind ``u_tile2/load_data[46]`` read
+187.9 ps and the worst path through it +155.6 ps. The comparison therefore
times each tile pin by its worst paths.

3  Fix
======

The views are written by ``flow/common/write_view.tcl``. The model of
``write_timing_model`` keeps its pins and tables; ``model_arcs.tcl`` times
every port in the same session with the SDC's derates, and ``model_fix.py``
puts the figures in:

- setup and hold constraints as tables over the data transition, from 0 to
  640 ps in 13 steps, with the clock at the pin at the transition that the
  top's tree gives it (12.2 ps at SS, 9.1 ps at TT, 7.3 ps at FF);
- each clock-to-output arc twice, late and early, each divided by the
  derate that the top applies, with its own transition table, and indexed by
  the load less the pin's own capacitance. The early copy carries the
  condition that its clock is high, because OpenSTA keeps only the first of
  two unconditional arcs between one pair of pins (tried: with both
  unconditional, hold stayed 6 ps optimistic on the link outputs).

The cluster's model is written flat with its tiles (``flow/cluster_eco/
model.tcl``) instead of on the tile's views. Flat timing reads the tile's
SPEF with its port couplings grounded (``scripts/flat_timing/
ground_ports.py``).

4  After
========

The same databases with views written by the new scripts read as follows.

=========================  ===========  ===========  ===========  ===========
Port class                 Setup, most  Setup, mean  Hold, most   Hold, mean
=========================  ===========  ===========  ===========  ===========
inner link inputs              +1.0 ps      +0.9 ps      +0.7 ps      +0.2 ps
inner link outputs             -0.5 ps      -0.6 ps      +0.8 ps      +0.6 ps
outer link inputs              +1.2 ps      +0.9 ps      +0.3 ps      -0.6 ps
outer link outputs             -0.6 ps      -0.8 ps      +1.7 ps      +1.1 ps
scan ports                     +3.6 ps      -0.4 ps      +1.5 ps      -0.5 ps
spine inputs                   +1.5 ps      +0.8 ps      +3.0 ps      -0.1 ps
spine outputs                  +0.3 ps      -0.7 ps      +1.3 ps      +0.6 ps
=========================  ===========  ===========  ===========  ===========

The cluster's model, written flat with the tiles of tile-eco-r17, read as
follows.

=========================  ===========  ===========  ===========  ===========
Port class                 Setup, most  Setup, mean  Hold, most   Hold, mean
=========================  ===========  ===========  ===========  ===========
AXI4-Lite and interrupt        +0.8 ps      +0.2 ps      +0.5 ps      +0.1 ps
east link inputs               +1.9 ps      +1.8 ps      +0.1 ps      +0.1 ps
east link outputs              -0.1 ps      -0.1 ps      +1.1 ps      +0.8 ps
load stream                    +1.8 ps      +1.5 ps      +0.8 ps      +0.3 ps
resets                         +1.8 ps      +1.3 ps      +0.1 ps      -0.1 ps
result stream                  +1.8 ps      -0.1 ps      +1.1 ps      +0.8 ps
scan ports                     +1.8 ps      +0.6 ps      +4.6 ps      +0.7 ps
west link inputs               +1.9 ps      +1.8 ps      +0.1 ps      +0.1 ps
west link outputs              -0.1 ps      -0.1 ps      +1.0 ps      +0.8 ps
=========================  ===========  ===========  ===========  ===========

Eleven ports still break the 2 ps bound. At the tile, ``scan_in[0]`` of
three tiles reads up to 3.9 ps better at SS setup and ``load_valid`` of two
tiles 3.0 ps better at FF hold; at the cluster, ``scan_in[18]`` reads 4.6 ps
better at FF hold. ``load_valid`` shows the cause that the paths give: a
Liberty input pin is one lumped capacitance, so the top's driver sees the
tile's net behind the pin (11.1 fF) without its resistance. The top's
``INVx1`` driving it takes 32.5 ps on the view and 28.0 ps flat, where the
net's resistance shields part of that capacitance. The scan inputs show the
same on a slow net: the top's scan wire reaches ``u_tile3/scan_in[0]`` with
440 ps of transition, and takes 141.9 ps to the pin on the view and 174.5 ps
to the tile's first buffer flat.
