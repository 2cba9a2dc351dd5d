.. ============================================================================
.. signoff_r12.rst : make signoff from a clean checkout of 09c5eea
.. ============================================================================

==========================================================================
Run tile-r12 and cluster-r12: make signoff from a clean checkout
==========================================================================

1  Run
======

``make signoff SIGNOFF_JOBS=4`` ran from a fresh clone of 09c5eea, with the
flow fixed at 8 threads, while the tree trials of cluster-r11 and two ECO
trials shared the machine. The steps took the times below.

===========================  ======  ======
Step                         Result  Time
===========================  ======  ======
tile-final                   pass    3,000 s
tile-views                   pass    113 s
signoff-tile (background)    fail    1,364 s, on record only
cluster-final                pass    4,750 s
check-reset                  pass    3 s
check-floorplan, -cluster,   pass    13 s
-final
check-scan                   pass    292 s
check-scan-final             pass    231 s
check-ir-sources             pass    1 s
check-wells                  pass    51 s
signoff-cluster (background) fail    1,816 s
tile-eco                     stopped patched and placed, routing stopped by
                                     hand after 70 minutes
===========================  ======  ======

The tile's ECO step copied the fan-in cones of the eight changed
``round_bit`` registers into the routed tile (4,635 register inputs
compared, 8 changed, 303 cells added and 158 removed) and placed the new
cells (mean move 1.70 um, largest 4.29 um). Its router was still in pin
access after 70 minutes on the shared machine and was stopped by hand, so
that the session could close between runs. The top's ECO round, the ECO
sign-off runs and flat timing after them did not run. Flat timing of the
frozen design was run by hand on this run's databases
(``make flat-timing FLAT_OUT=build/flat_r12`` with the run's netlists,
SPEF and database).

2  Results
==========

The tile repeats tile-r11 to the last figure (runs/tile_r11.rst): every
group passes but record, which compared it with tile-r8's figures; those
are now recorded from tile-r11. The top's sign-off run gave the lines
below.

.. code-block:: text

   FAIL  slack   fail pending/setup/func/SS: nothing fails under the pending row
   FAIL  ir      fail drop/VDD: 2.5213 % (at most 2.5), 17.6 mV at u_tile3
   PASS  clocks  slew/func/TT 55.782 ps (at most 60), u_link0_east.out_data[255]
   PASS  electrical  slew/func/SS 0 pins over
   FAIL  levels  ope_tile: .../signoff/ope_tile/report.json says FAIL
   FAIL  record  setup_slack_ns 0.026778, recorded as -0.008762
   SIGNOFF FAIL ope_cluster (not signed off): 24 passed; failed: ir, slack,
                levels, record; open: lvs

Setup is met at every port (+26.8 ps at SS, from -8.8 ps on cluster-r9),
and the pending setup row is removed. Hold is +18.2 ps at FF, power
207.6 mW, and no pin is over its slew limit (9 on cluster-r10). The levels
group failed because the tile's run failed on record; record and levels
follow the figures now in runs/signoff.csv, which a sign-off run of this
top with ``--record`` wrote. The VDD drop is 0.1 mV over the top's share:
the tile's hold margin of 30 ps added 3,720 hold buffers a tile and 0.6 mW,
and the top's grid is unchanged. It stands in signoff/pending.

Flat timing over both levels met setup and hold in both modes at both
corners, and missed the port register skew.

.. code-block:: text

   mode   corner  setup WNS  hold WNS  cross setup  cross hold  port skew
   func   SS            8.0      14.2         10.6        14.2       50.1
   func   FF          230.7      16.5        230.7        17.5       52.1
   shift  SS         8602.4      44.9       8988.9        58.4       47.4
   shift  FF         8839.5      16.5       9203.4        24.5       52.1
   port_difference_u_tile0  42.3  u_tile0/load_valid        (FF)
   port_difference_u_tile2  52.1  u_tile2/cfg_inject_arm    (FF)

The lower row's worst port difference fell from 51.1 ps (cluster-r9) to
42.3 ps. The upper row reads 52.1 ps: its tile pins were padded after the
spine's trim and landed 18 ps late at SS, and the RVT tree of the top lets
the tiles fall 35 to 45 ps behind the spine at FF (runs/cluster_r11.rst).
Both are changed in the flow since (8363aa1, 3190542) and not yet routed.

3  Sizes and clocks
===================

Hold buffers fell at the top from 5,808 (cluster-r9) to 3,765, and rose in
the tile from 4,180 to 7,900 with the larger hold margin. The cluster
places 185,041 standard cells without taps and fill (130,722 of them
logic), against the statement of work's 126,000. The worst clock-pin slew
at TT is 38.0 ps in the tile and 55.8 ps at the top; the SS and FF figures
are not reported by the sign-off command and were not measured.
