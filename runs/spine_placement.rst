.. ============================================================================
.. spine_placement.rst : trials of a placement guide for the spine
.. ============================================================================

==========================================================================
Spine placement: unit positions and guide trials on cluster-r9
==========================================================================

1  Cause
========

The spine's cells are placed by timing-driven global placement alone. The
routed picture of cluster-r9 shows the densest spine routing at the north end,
while the load, result and AXI pins are at the south, and the sign-off run
missed setup on the load and result ports.

2  Positions
============

``flow/cluster/spine_picture.py`` draws the placed top with each spine unit in
its own colour (registers dark, logic light, attributed by connectivity).
The pictures are ``img/cluster_r9_spine_units.png`` and, after the RTL
changes of the load split and the result merge, ``img/cluster_r11_spine_units.png``.
On cluster-r9 no unit sits at the north end: above 280 um the spine holds
only the link stages of row 1, and the routed DEF carries 4.0 um of wire per
um2 there against 41.0 beside the lower tiles' spine ports. Two units sat
away from what they serve: the load split's level and ready registers (about
70 um from ``load_ready``) and the result output and skid registers (up to
65 um from the ``result_*`` pins).

3  Guide trials
===============

The trials ran the top's floorplan and placement at 4 threads on the netlist
of cluster-r9; the unchanged run equals cluster-r9's ``3_place.odb`` byte for
byte. Slacks are at SS with ideal clocks, in ps.

=====================================================  =========  ===========  ============  ==============  ==========
Trial                                                  WNS place  from load_*  from result_  GRT overflow    WNS at GRT
=====================================================  =========  ===========  ============  ==============  ==========
base (cluster-r9)                                      +17.0      +89.7        +17.0         0               -3.5
all 877 port registers moved into the south band       -0.7       +8.9         -0.7          2,632           -1,062
the same, with a second global placement               +30.5      +132.5       +30.5         488             -646
266 load registers held, heights compressed            +19.6      +135.5       +19.6         0               +6.8
266 load registers held, second global placement       +15.2      +135.5       +15.2         0               -2.7
=====================================================  =========  ===========  ============  ==============  ==========

A placement region over the south band stopped global placement with
GPL-0304 (every fixed cell of the core counted against the band's 2,901 um2),
and a group without a region stopped the timing-driven resizer with
GPL-0329.

4  Decision
===========

The load and result ports were instead brought to a first register beside
the pins in the RTL (commits b0c088d and d44961b), which removes the cause
that the guide worked round. On cluster-r11, placed from the new netlist
without a guide, the worst setup slack at placement is +23.3 ps, the result
merge's entries and pointer lie within 17.3 um of the pins, and the load
input registers spread from the pins toward the lane FIFOs with only wire
ahead of them. No guide was adopted, and the trials on the old netlist were
not repeated on the new one.
