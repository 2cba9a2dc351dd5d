.. ============================================================================
.. cluster_r1.rst : first placement of ope_cluster
.. ============================================================================

============================================
Run cluster-r1: first placement of the top
============================================

1  Result
=========

The spine was synthesized with the four tiles as black boxes and placed from
a hand-made abstract of the tile (outline and pin sides only, Liberty from the
tile's port budgets). Setup missed by 350 ps after the global-route estimate.

.. code-block:: text

   === design hierarchy ===
       29870 5.01E+04 cells
   worst slack max -349.5
   tns max -23503.7

2  Cause and fix
================

The worst paths ran through the dispatch counters, which the stock adder map
had built as ripple-carry chains of full-adder cells (about 280 ps of the
miss). The cluster configuration now leaves the adder map empty so ABC maps
the arithmetic, as in the tile. The rest of the miss came from the scratch
abstract's pessimistic budgets and went away with the trial views of the
placed tile (run cluster-r2).

3  Not checked
==============

This run used a scratch abstract, so no figure of it stands for the design.
