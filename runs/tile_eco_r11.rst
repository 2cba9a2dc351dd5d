.. ============================================================================
.. tile_eco_r11.rst : incremental routing of the ECO patch (tile-eco-r11)
.. ============================================================================

==========================================================================
Run tile-eco-r11: the patch routed among the tile's routed wires
==========================================================================

1  Cause on tile-eco-r10
========================

tile-eco-r10 (clean clone of 64c705c) failed the sign-off groups routing
(Corner_Spacing: 20 markers on M2, 52 on M3, 2 on M4) and drc (M2.S.6 10,
M3.S.6 21). Until then the route step held every untouched net as special
wiring while the patch nets were routed, and spliced the wires back. The
detailed router keeps new wires clear of special wiring only by the rules it
applies to special wiring, and corner spacing is not among them, so every
marker lay between a routed net and a held one.

2  Change
=========

The patch step of ``flow/tile_eco/route.tcl`` (01cb53c) takes up the wires
of the 826 nets that the patch touched (256 of them had wires; the other 570
are new), runs ``global_route`` and ``detailed_route`` with every other net
left as regular wiring, and checks antennas. The global router routes only
the nets without wires, and the detailed router starts from the other nets'
wires and moves only those its repair needs. A DRT-1231 stop (a pin without
an access point on a net that was not touched) takes that net's wires up
and routes again; it did not occur here. The marker fix rounds and the
held-wire code are gone.

3  Run
======

A trial session on the placed ECO database of tile-eco-r10
(``eco_2_place.odb`` from the clean clone of 64c705c) gave 0 markers, and
then ``make tile-eco`` ran the new route step and everything after it on a
copy of that folder (``-o eco_2_place.odb``, 8 threads). The router's
marker count per pass was 2,649, 510, 416, 109, 56 and 0, in the same order
in both sessions; detailed routing took about 10 minutes (13.6 GB peak).

.. code-block:: text

   patch routed                 nets   826  wires taken up   256  markers    0  antenna nets   0

   figure                             count  detail
   cells added                          570  eco_ 330, eco_tap_ 188, eco_fan_ 52
   cells removed                        158
   cells resized                          0
   cells moved                            0
   nets rerouted, kept names            417
     of them not touched by the ECO     161
     of them clock nets                  14

   mode   corner     setup      hold setup ep  hold ep
   func   SS         8.0      47.3        0        0
   func   FF       228.1      18.1        0        0
   shift  SS      9008.0      61.2        0        0
   shift  FF      9228.9      18.6        0        0

4  Sign-off
===========

``signoff run signoff/ope_tile_eco.toml`` on this database, in a clone of
01cb53c with the frozen tile and the ECO sources of the clean clone of
64c705c:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 158 changes
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS ope_tile_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Figures: cells_added 570, cells_removed 158, nets_rerouted 1,139 (goal at
most 1,400; 1,318 on tile-eco-r10), setup +7.97 ps, hold +18.1 ps at FF,
power 48.1 mW, IR drop 0.300%.

The top's ECO round on these views (same clone) timed the frozen top at
setup +41.1 ps and hold +17.4 ps at FF, found timing met, and assembled the
ECO top's database from the frozen top's DEF against the ECO tile's
abstract (404,055 instances with taps and fill, 4 tile instances).
