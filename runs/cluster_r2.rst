.. ============================================================================
.. cluster_r2.rst : ope_cluster placed from the tile's trial views
.. ============================================================================

==================================================
Run cluster-r2: the top placed from trial views
==================================================

1  Result
=========

The top was placed with the tiles as macros described by a trial abstract of
the placed tile of run tile-r2 (LEF, and one Liberty file a corner, each
written in its own session). Tiles 0 and 2 are placed R0 on the west, tiles 1
and 3 MY on the east, 4 um from the die edges, with an 8 um channel between
the rows. Setup is met at SS after placement and after the global-route
estimate.

.. code-block:: text

   worst slack max 1.8
   tns max 0.0
   worst slack min 5.2
   standard cells            31377
   spine utilization          30.5 %
   Total          2863114        459945           16.06%             0 /  0 /  0

The spine synthesized to 20,644 cells and the die is 195.6 x 363.7 um. Spine chains 16 to 18 hold 1,603 to 1,604
flip-flops on ``core_clk`` and chain 19 holds 158 on ``axi_clk``. The worst
setup paths start at ``result_ready`` and end in the result merge's beat and
batch counters.

.. image:: img/cluster_r2_placed.png

2  Before and after
===================

The two top-level runs compare as follows.

=====================  ===========  ===========
Figure                 cluster-r1   cluster-r2
=====================  ===========  ===========
Tile view              scratch      trial, tile-r2
Setup WNS (ps)         -349.5       +9.4 (global route estimate)
Setup TNS (ps)         -23,504      0
Overflow               not read     0
=====================  ===========  ===========

3  Not checked
==============

Every figure rests on a trial abstract of a placed tile with ideal clocks, so
all of them are estimates. Shift mode is not timed in the placement stage, and
no IR drop was computed.
