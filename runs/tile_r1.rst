.. ============================================================================
.. tile_r1.rst : first placement of ope_tile
.. ============================================================================

========================================
Run tile-r1: first placement of ope_tile
========================================

1  Result
=========

The first full-size RTL of the tile (MAC_COUNT 4) was synthesized with the
tile configuration and placed with the team's own floorplan and placement
stages. Synthesis gave 42,855 cells, about 1.5 times the planned 28,000, and
placement missed setup at the slow corner by 279 ps.

.. code-block:: text

   === design hierarchy ===
       42855 7.96E+03 cells
   [INFO GPL-0019] Utilization:                    50.539 %
   [INFO GPL-0020] Standard cells area:          5899.716 um^2
   worst slack max -278.9
   tns max -14653.4
   worst slack min 1.4

2  Cause
========

Two units dominated both the count and the worst paths. Each complex
multiplier (``ope_cmac``) formed its partial products as 18 by 18 signed
products of sign-extended operands, which synthesis maps as full-width
multipliers (4,454 cells per MAC). The accumulator file decoded its slot
select inside the one-cycle accumulate loop, and the scheduler searched the
eight product slots in one serial chain from the command queue's head pointer.

3  Fix
======

The multiplier was rewritten with explicit radix-4 Booth rows and a 3:2
compression tree, leaving two carry-save rows per real and imaginary part for
the final additions in S4. The scheduler now searches both bank pairs side by
side, and the accumulate loop takes one-hot slot selects registered in S4.
Run tile-r2 shows the result.

4  Not checked
==============

Hold was not repaired (ideal clocks), and no congestion map was read in this
run.
