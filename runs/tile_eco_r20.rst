.. ============================================================================
.. tile_eco_r20.rst : DRT-1231 stops of the tile ECO's route and their fix
.. ============================================================================

==========================================================================
Runs tile-eco-r20 and tile-eco-r21: wires cut at a worker edge along a pin
==========================================================================

1  Stops
========

The ECO's route step stopped on a pin without an access point five times in
tile-eco-r17 (release 1.2) and tile-eco-r18, always on a net that the patch
had not touched, and each stop cost a session of 6 to 14 minutes:

.. code-block:: text

   tile-eco-r17  session 1  pass 0  [ERROR DRT-1231] Pin u_acc_rf/entry_imag\[5\]\[18\]$_DFFE_PP_/SE does not have access point
                 session 2  pass 2  [ERROR DRT-1231] Pin u_acc_rf/entry_real\[7\]\[9\]$_DFFE_PP_/SI does not have access point
                 session 3  pass 2  [ERROR DRT-1231] Pin u_acc_rf/entry_imag\[13\]\[21\]$_DFFE_PP_/SE does not have access point
   tile-eco-r18  session 1  pass 2  [ERROR DRT-1231] Pin u_acc_rf/entry_imag\[13\]\[21\]$_DFFE_PP_/SE does not have access point
                 session 2  pass 2  [ERROR DRT-1231] Pin u_acc_rf/entry_real\[2\]\[10\]$_DFFE_PP_/SI does not have access point

The router stops at the first such pin, so each session shows only one.

2  Cause
========

The detailed router's first passes split the tile into workers of 7 gcells
(3.99 um), shifted by 0 gcells in pass 0, 2 in pass 1 and 5 in pass 2, and
each worker cuts the wires that it writes at its edges. The failing pins are
M2 bars of the scan flop ``SDFHx1``, scan enable (SE, 1.02 um long) and scan
input (SI, 0.12 um). Their access points lie on the M3 tracks along the
bar, 36 nm apart, and on one of the two end stubs of SE.

In the tile's route each of these nets met its pin at the pin's outermost
access point, 3 or 9 nm before a worker edge, and its M2 wire ran on along
the pin across that edge. The wire is cut exactly at the edge, so its
second piece lies in the next worker and touches a part of the pin (14 to
29 nm of the bar) that holds none of the pin's access points. The ECO's
route runs the same worker grid on the same gcells, and the stop came in
the pass whose edge cuts the pin. The ECO's own pin access gives these
pins the same access points as the tile's (``pin_access`` alone on
tile-eco-r18's ``eco_2_place.odb``).

The table below gives the four pins, with the wire's centre line beyond the
edge (coordinates in um, first two from tile-r21, last two from tile-r22).

==========================  ====  ========  ===========  =============  =============
Pin in ``u_acc_rf``         Pass  Edge, x   Last access  Pin beyond     Wire beyond
==========================  ====  ========  ===========  =============  =============
``entry_imag[5][18]/SE``    0     59.850    59.841       59.850-59.894  59.850-60.093
``entry_real[7][9]/SI``     2     53.010    53.001       53.010-53.024  53.010-53.073
``entry_imag[13][21]/SE``   2     60.990    60.993       60.961-60.990  60.597-60.990
``entry_real[2][10]/SI``    2     57.000    56.997       57.000-57.020  57.000-57.285
==========================  ====  ========  ===========  =============  =============

No instance moved, and the cells beside them are the tile's own or ECO cells
in the rows above and below. The fill that ``place.tcl`` removes has no
pins, and no wire of another net, of the clock tree or of the power grid
lies within 20 nm of these pin shapes on their layers. The first pin's stop
came only in tile-eco-r17, because the route of tile-r22 reaches it through
M4 and has no cut there.

Over the whole tile the check of section 3 finds 19 such nets in
tile-eco-r17's placed database and 22 in tile-eco-r18's, out of about 34,000
routed nets, and every stop was on one of them. Those in the accumulator
file have 1 to 31 ECO cells within 2 um, where the readout's new cone and
its tap buffers stand among the flops. The others (MAC array, banks, links,
command queue, one output port) have none within 2 um, and none of them
stopped. The stops therefore came where the ECO's new nets give the router
markers to repair, so that it rips up the untouched nets around them. The
tile's own route leaves the same cuts without stopping (19 nets in tile-r21,
22 in tile-r22). The router's source is not on the machine, so the exact
path by which a worker takes in a pin that its access points do not reach
was not read.

3  Fix
======

``flow/tile_eco/route.tcl`` now finds, before the route, every untouched
net whose wire has a point on a worker edge of those three passes inside one
of its own pins on the same layer, with the pin reaching across the edge,
and takes those nets' wires up with the patch's. The list goes to
``reports/eco_cut_nets.txt``. The test does not read the access points, so
it also takes up one or two nets a run whose cut pins have access points
on both sides. The retry of the make rule stays for a stop on any other net.

On the placed databases of the two runs it lists 19 and 22 nets, among them
all five stopped nets, and it takes about 4 seconds.

4  Runs
=======

Both placed ECO databases were routed again with the new step, each in a
build folder of its own, at 4 threads instead of the pinned 8. The router
gives the same result at 4 threads: the old step on tile-eco-r18's database
repeated that run's first session exactly, with 2,851 and 669 markers after
passes 0 and 1 and the same stop in pass 2.

.. code-block:: text

   tile-eco-r21 (tile-r22)
   route: cut at worker edges          nets    22
   route: patch routed                 nets   846  wires taken up   276  markers    0  antenna nets   0
   route: routed, extracted             slow setup    -2.5 tns     -2.5 hold    25.8 tns      0.0  fast setup   220.5 tns      0.0 hold     4.2 tns      0.0

   tile-eco-r20 (tile-r21, release 1.2)
   route: cut at worker edges          nets    19
   route: patch routed                 nets   841  wires taken up   272  markers    0  antenna nets   0
   route: routed, extracted             slow setup    10.2 tns      0.0 hold    25.2 tns      0.0  fast setup   204.6 tns      0.0 hold    11.6 tns      0.0

Each routed in its first session, in 25 and 26 minutes with a peak of
12.0 GB. The table below sets them against the runs that they repeat.

============  ===========  ==============  ========  =======  ==========  =========
Run           Tile         Nets taken up   Sessions  Markers  Setup, SS   Hold, FF
                           beyond patch
============  ===========  ==============  ========  =======  ==========  =========
tile-eco-r17  tile-r21     3 (stops)       4         0        +0.6 ps     +11.6 ps
tile-eco-r20  tile-r21     19 (cuts)       1         0        +10.2 ps    +11.6 ps
tile-eco-r18  tile-r22     2 (stops)       3         0        +11.8 ps    +4.6 ps
tile-eco-r21  tile-r22     22 (cuts)       1         0        -2.5 ps     +4.2 ps
============  ===========  ==============  ========  =======  ==========  =========

Against the frozen tiles, tile-eco-r21 reroutes 459 nets that keep their
names (tile-eco-r18: 445) and tile-eco-r20 reroutes 454 (tile-eco-r17: 420),
with the same 570 and 569 cells added.

The setup figure is the new rounding cone's. tile-eco-r21 misses by 2.5 ps
at ``u_readout/round_bit[2]``, through ``eco_tap_416`` and six cells of the
new cone, where tile-eco-r18 read +16.1 ps on the same endpoint, and the
wires of the new nets on that path are longer (8.3 fF on the tap buffer's
output against 6.8 fF). On the other tile the cone moved the other way, and
its worst endpoint, ``round_bit[1]``, went from +0.6 ps to +15.9 ps. The
cone's slack after routing therefore moves by 10 to 20 ps with the route of
its own nets, which the sizing margin of ``place.tcl`` does not cover. That
margin was not changed here.

5  Not checked
==============

- The sign-off command, fill, stream, views, flat timing and the top's ECO
  round were not run on either new route, and tile-eco-r21's setup miss
  would fail sign-off as it stands.
- The pinned 8-thread run of ``make tile-eco`` was not repeated. Only the
  first session of tile-eco-r18 was shown to match at 4 threads.
- tile-eco-r16's database (tile-r20) was not kept, so its stop on the same
  pin as tile-eco-r17's first was not examined.
- Cuts that the ECO's own route makes on nets that it reroutes are not
  looked for. The tile's own route makes them throughout without stopping.
