.. ============================================================================
.. cluster_r3.rst : ope_cluster placed around the two-MAC tile
.. ============================================================================

=====================================================
Run cluster-r3: the top placed around two-MAC tiles
=====================================================

1  Result
=========

The top was rebuilt from the trial views of run tile-r3 (LEF and one Liberty
file a corner, each written in its own session from the placed tile). The die
follows from the smaller tile outline.

.. code-block:: text

   die 186.354 x 344.790 um, tile 79.164 x 159.300 um
   === design hierarchy ===
       20648 2.97E+04 cells
   worst slack max 9.3
   tns max 0.0
   worst slack min 5.2
   spine utilization          32.1 %
   Total          2708375        445939           16.47%             0 /  0 /  0

After the global-route estimate the worst setup slack is +7.2 ps, on the
path from the registered core reset into the AXI read data register, a
synchronous crossing into ``axi_clk``. Spine chains 16 to 18 hold 1,603 to
1,604 flip-flops on ``core_clk`` and chain 19 holds 158 on ``axi_clk``.

.. image:: img/cluster_r3_placed.png

2  Before and after
===================

The top-level runs on the two tile variants compare as follows.

========================  ===========  ===========
Figure                    cluster-r2   cluster-r3
========================  ===========  ===========
Tile MAC_COUNT            4            2
Die (um)                  195.6 x      186.4 x
                          363.7        344.8
Spine cells, synthesis    20,644       20,648
Setup WNS, placed (ps)    +1.8         +9.3
Setup WNS, routed (ps)    +9.4         +7.2
Hold WNS, FF (ps)         +5.2         +5.2
Overflow                  0            0
========================  ===========  ===========

"Routed" is the estimate after global routing.

3  Not checked
==============

Every figure rests on a trial abstract of a placed tile with ideal clocks, so
all of them are estimates. The spine is 20,648 cells against the planned
14,000, mostly FIFO storage, because every stored bit needs a flip-flop and a
hold multiplexer on this kit. Shift mode is not timed in the placement stage,
and no IR drop was computed.
