.. ============================================================================
.. tile_r22.rst : views, input room and load input root in a full run
.. ============================================================================

=====================================================
Runs tile-r22, tile-eco-r18 and cluster-r24
=====================================================

1  What changed
===============

The three runs were built in the working build folder, at the pinned 8
threads, from the commits listed below, which follow release 1.2 (ae1ef40).
The tile reran from placement, its ECO from the patch, and the top from the
clock tree, since the tile's abstract did not change.

========  ==================================================================
Commit    Change
========  ==================================================================
ced2d71   flat timing reads the tile's SPEF with its port couplings grounded
d02161c   the tile's and the cluster's views carry derated port timing
ecb2871   the tile's flow SDC drops the 15 ps of hold room on its inputs
3da9f57   the load ports' input registers get a root of their own
========  ==================================================================

2  Hold buffers
===============

``make hold-survey`` classes every hold buffer of both levels. Against
release 1.2 (tile-r21 and cluster-r23) the counts are given below.

=====================================================  =========  =========
Class                                                  tile-r21   tile-r22
=====================================================  =========  =========
Feedthrough, link input port to link register          2,431      1,790
Register to bank SRAM input pin                        238        238
Other input port to register                           187        137
Scan shift and the QN net ahead of its split           122        120
Register to flop D, scan-in port, ``scan_en``          19         19
Other                                                  47         0
Total                                                  3,044      2,304
=====================================================  =========  =========

At the top the counts are as follows.

==================================  ===========  ===========
Class                               cluster-r23  cluster-r24
==================================  ===========  ===========
Load input to register              1,436        998
Into a tile input pin               0            211
AXI input to register               125          123
Other                               123          57
Total                               1,684        1,389
==================================  ===========  ===========

The cluster holds 4 x 2,304 + 1,389 = 10,605 hold buffers, against 13,860 in
release 1.2. The 211 buffers into tile input pins are the top's own repair
of paths that the tile's views now read as flat timing does; 139 of them
come from the repair after routing.

2.1  The load ports
------------------

Release 1.2 read the load ports' input registers as clocked about 49 ps after
the register that their budget counts from. The paths of cluster-r23 at FF
show that only 12.6 ps of that (the mean over the 257 registers) is skew of
the tree; the rest is OCV, because the check pairs the reference's early edge
with the input register's late edge and credits no common clock path, not even
the trunk up to ``clk_tap_0`` that both use:

.. code-block:: text

   278.0 ^ u_link0_east.out_data[56]$_DFF_P_/CLK     (reference, early)
   278.0 v input external delay                      (-min 0)
   366.1 v u_load_split.input_data[84]$_DFF_P_/D     (after seven hold buffers)
   331.7 ^ u_load_split.input_data[84]$_DFF_P_/CLK   (capture, late)
     8.0  339.7   clock uncertainty
     0.0  339.7   clock reconvergence pessimism
    24.4   slack (MET)

The same register launching into a lane FIFO gets 43.8 ps of common-path
credit. Of the 53.7 ps between the two clock edges above, 11.2 ps is skew,
20.8 ps the OCV of the reference's path and 21.7 ps that of the capture path.
The registers now hang on a root of their own and are brought to 15 ps below
the mean of all registers at SS. In cluster-r24 the group sits at 451.8 ps
mean at SS against 472 ps for all registers, and 998 buffers remain on these
ports, which pay for the OCV that the budget's form leaves.

3  What limits the count
========================

The figure stays above 8,000 for one reason at each level, and both are the
port budget's. A port's hold check launches on the early edge of the
register that the budget counts from and captures on the late edge of the
port register, with the minimum input delay of 0 that the limits allow, and
no clock path is common to both. With 5% OCV on each side, the insertion
alone takes 10% of it from the hold window:

- In the tile, at FF, ``outer_in_data[5]`` launches on the reference
  register's early edge at 120.1 ps and its link register, behind its clock
  gate, captures on the late edge at 148.4 ps, about half skew of the gated
  branch and half OCV:

  .. code-block:: text

        0.7  120.1 ^ u_readout/shifted[184]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        0.0  120.1 v input external delay
       ... five hold buffers and the input buffer
        0.0  187.1 v u_link_inward/out_data[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
       15.9   57.0 ^ u_link_inward/u_data_gate/u_icg/GCLK (ICGx1_ASAP7_75t_R)
        0.9  148.4 ^ u_link_inward/out_data[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        8.0  156.4   clock uncertainty
        0.0  156.4   clock reconvergence pessimism
        5.3  161.8   library hold time
       25.3   slack (MET)

  With the 8 ps hold uncertainty and the repair margins, each link input
  takes about 3.5 ``BUFx2`` (1,790 on 514 inputs). The 25.3 ps left at
  sign-off on this port, against the tile's worst hold of +4.1 ps, shows
  that the repair at global route, at a 15 ps margin on global-route
  parasitics, overshoots here by about one buffer.
- At the top, the same holds for the load ports at about 300 ps of
  insertion. Placing their registers 15 ps early took 438 buffers away; 998
  remain.

On tile-r22 the 514 link inputs end at FF hold with +8.6 ps at least,
+20.6 ps at the median and +32.0 ps at most in the tile's own sign-off
timing, so the repair places about one buffer more on each than the budget
needs. A trial toward the second attempt was judged at global route only,
in a copy of the flow: the flow SDC's minimum input delay on the link
inputs at +10 ps instead of 0, with the mode SDCs unchanged. It placed 1,275
hold buffers after the tree (tile-r22: 1,685) and 1,885 by global route
(2,304), 419 fewer a tile, and the functional SDC still read +3.8 ps of hold
at FF on global-route parasitics. It was not routed or signed off, and the
top's share of those paths is not known.

Only this first of the three attempts that the work allows was run to
sign-off. The candidates for the next are that trial, the tile's link
registers clocked with less insertion behind their gates (their clock gates
fed from higher in the tree, so that the trim window no longer sits under
them), and the load registers placed further ahead at the top, inside the
50 ps window.

4  Timing and sign-off
======================

The sign-off command ran on the three runs and on the ECO top (the frozen
top kept, as the ECO round found timing met on the ECO tile's views), as
steps of ``make signoff`` in the working folder. Each gave SIGNOFF PASS.

================  ===========  ===========  =========  ==========  =======
Level             Setup (SS)   Hold (FF)    Power, TT  IR drop     Groups
================  ===========  ===========  =========  ==========  =======
ope_tile          +30.4 ps     +4.1 ps      47.4 mW    0.30%       29
ope_tile_eco      +11.8 ps     +4.6 ps      47.5 mW    0.30%       30
ope_cluster       +32.7 ps     +10.2 ps     205.5 mW   1.85%       30
ope_cluster_eco   +32.7 ps     +10.4 ps     206.0 mW               31
================  ===========  ===========  =========  ==========  =======

The tile ECO added 570 cells (goal 600) in three route sessions: the first
two stopped on DRT-1231, on the scan-enable pin of
``u_acc_rf/entry_imag[13][21]`` and the scan-in pin of
``u_acc_rf/entry_real[2][10]``, as in release 1.2.

Flat timing over both levels (``make flat-timing``, with the grounded tile
couplings) passes: setup +32.7 ps at SS, hold +25.6 ps at SS and +4.1 ps at
FF, the worst of it inside a tile, hold across the levels +10.5 ps at FF,
and port register skew 32.3 ps at SS and 26.4 ps at FF. After the ECO it
passes with setup +11.8 ps, hold +4.6 ps at FF, hold across the levels
+10.3 ps at FF and port register skew 32.2 ps at SS and 26.1 ps at FF, with
the extraction below (+8.2 ps, 28.3 ps and 30.0 ps before it). The planted
fault of ``make flat-timing-fault`` is caught.

The view check of the frozen design (``make view-check``) fails on 25 port
checks, none more than 4.4 ps better on the views than flat:

.. code-block:: text

   tile func FF hold: u_tile3/cmd_data[4] reads +2.4 ps on the views (104.3 ps against 102.0 ps flat)
   tile func FF hold: u_tile0/load_valid reads +2.3 ps on the views (143.0 ps against 140.7 ps flat)
   tile shift SS setup: u_tile3/scan_in[0] reads +4.4 ps on the views (9140.3 ps against 9136.0 ps flat)
   cluster func FF hold: scan_in[17] reads +2.5 ps on the views (-231.2 ps against -233.7 ps flat)

Every link, result, AXI and reset port lies within the bound, the worst
class mean is +1.8 ps, and no class reads worse than flat by more than
3.4 ps at any port. The planted fault, every hold constraint of the tile's
FF view 5 ps lower, fails the check with 2,379 failures.

After the ECO the check (``make view-check-eco``, on the hand-off's views
of the ECO tile and the ECO top) first failed on 3,353 port checks, with
every cluster link input 7 ps better on the views. The cause was flat
timing's extraction of the ECO top: ``scripts/flat_timing/extract.tcl`` did
not set the platform's layer resistances, which the sessions that wrote the
frozen top had left in its database and the ECO round's had not, so the ECO
top extracted to a coarser RC network (1.76 million SPEF lines against the
hand-off's 1.96 million for the same database) and the east link inputs
read 5.4 ps worse flat. Release 1.2's ECO flat timing read the same coarser
network (49.6 MB against 54.5 MB). With the resistances set, the two
extractions are equal, and the check fails on 27 port checks of the same
kinds as the frozen design's, up to +4.2 ps, with ``scan_out[0]`` of
``u_tile3`` (+2.1 ps at SS setup) and ``cmd_data[5]`` (+2.0 ps at FF hold)
added.
