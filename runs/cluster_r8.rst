.. ============================================================================
.. cluster_r8.rst : the top with M7 kept off the tile edges and repair margins
.. ============================================================================

=======================================================================
Run cluster-r8: no router marker, routing and drc clean at sign-off
=======================================================================

1  Causes found in run cluster-r7
=================================

The 11 M6 shorts of cluster-r7 were read from the wires of the nets named in
the router's report. Each net ran on M7 over a lower tile at x 82.90 to
83.02 um, inside its east edge (x 83.16 um), and dropped by a V6 via onto M6
there to reach the spine. The via's M6 pad lies in the tile's M6
obstruction. The global router counts M7 over the tile in the gcell that
straddles the edge (0.57 um gcells, 0.51 um of this one inside the tile), so
the guide put the layer change there, and 64 iterations of the detailed
router found no track outside.

The sign-off run of cluster-r7 read 12 ps less setup slack at SS than the
routed estimate, and 43 pins over the slew limit, where the repair at global
route had no slew margin and ran only on a negative slack.

2  Changes
==========

- The floorplan keeps M7 out of a 0.6 um band inside both side edges of
  every tile (commit 39dce16).
- The repair at global route always runs ``repair_design`` with a 20% slew
  and 10% capacitance margin, and repairs timing to 20 ps of setup and 15 ps
  of hold slack when the estimate is inside those margins.
- The top was resynthesized on the views of tile-r8, so its tile master
  matches the views' LEF.
- The stream reads each cell layout once (commit a0805e6); the tile's
  copies of the kit's cells had doubled the shapes of 131 masters.

3  Result
=========

The top was built from synthesis with 7 threads. The detailed route took
30 minutes and ended with no marker after its sixth iteration (cluster-r7:
60 minutes on 14 threads, 11 markers after 64).

.. code-block:: text

   cts: legalized        SS setup   0.4 hold 20.5   FF hold  9.2   2,923 hold buffers
   route: global route   SS setup -16.3 tns -213.7   FF hold -1.5
   route: after repair   SS setup  13.6 tns   0.0    FF hold 10.8  1,177 hold buffers
   GRT overflow 0, M7 usage 8.88% (57,571 of 647,985), 332,039 um
   route: router violations 0, antenna nets 0
   final: 30,283 cells, 8,210 taps, 364,189 fillers

The sign-off run (``signoff run signoff/ope_cluster.toml -j 7 --record``,
22 minutes, after tile-r9 had passed) ended as below. Routing, drc, macros
and levels pass for the first time.

.. code-block:: text

   PASS  routing, drc, macros, levels, ir, power, equiv, gatesim, bench,
         coverage, mutants, crossings, constrained, clocks, sdc, ... (25)
   FAIL  slack        setup/func/SS -12.7 ps, result_ready to
                      u_result_merge.result_data[171], 7 endpoints;
                      hold/func/FF and hold/shift/FF -0.3 ps, 1 endpoint
   OPEN  electrical   slew 10 pins over 0.32 ns, worst _21640_/Y 0.425 ns
   OPEN  lvs          wells, the tool row
   OPEN  goals        the two throughput rows
   figures: setup_slack_ns=-0.012741 hold_slack_ns=-0.000333 power_mw=205.19
            synth_cells=22150 wire_length_um=2.919e+05

==========================  ==========  ==========
Item                        cluster-r7  cluster-r8
==========================  ==========  ==========
Router markers              11          0
Setup, SS (ps)              -1.9        -12.7
Hold, FF (ps)               +2.0        -0.3
Pins over the slew limit    43          10
Sign-off groups passed      21          25
==========================  ==========  ==========

.. image:: img/cluster_r8_routed.png

4  Remaining gap
================

The flow's own extraction of the routed top (in the ECO stage, both corners
in one session) reads +1.8 ps of setup where sign-off reads -12.7 ps, on the
same parasitics. The whole gap is the reference pin of the input budgets:
the SDC counts them from the register nearest the mean clock arrival, and
sign-off's session takes ``u_load_split.level[5]`` (560 ps) where the
flow's takes one at 545 ps. The repair after routing therefore works to
20 ps of setup.

The lvs wells item still fails with the tile signed off (tile-r9), so the
row stays as a fault of the tool; the own check finds every n-well of the
top tapped.
