.. ============================================================================
.. tile_r3.rst : ope_tile placed with MAC_COUNT 2
.. ============================================================================

==========================================
Run tile-r3: ope_tile with two MACs placed
==========================================

1  Decision
===========

The sizing parameter MAC_COUNT is chosen at the first synthesis to come
nearest the planned 28,000 cells per tile. The same RTL and configuration
synthesized as follows.

==========  =================  ===========================
MAC_COUNT   Synthesized cells  Peak MACs a cycle (cluster)
==========  =================  ===========================
4           35,904             16
2           29,652             8
==========  =================  ===========================

Two MACs come nearest, so ``ope_tile`` defaults to MAC_COUNT 2 and the
throughput target scales from 12.8 to 6.4 with it. The bench gives 7.87 MACs
a cycle on the workload and 7.73 on the alternating order with two MACs.

2  Result
=========

The floorplan sized the core from the synthesized cell area at 54%.

.. code-block:: text

   floorplan: core 79.164 x 158.220 um, 12525.3 um2 at 54%
   floorplan: die 79.164 x 159.300 um, aspect 2.01
   place: setup worst slack (ps)                6.3
   place: hold worst slack (ps)               -12.5
   [INFO GPL-0041] Total routing overflow: 0.0000
   cells           29882
   utilization        54.2 % (cells and banks over the core)
   SLVT                0    0.0 %

The worst path of each pipeline stage at SS is given below.

============  ==========  =====  ================================================
Stage         Slack (ps)  Cells  End point
============  ==========  =====  ================================================
S1            576.0       3      ``u_operand_read/raw_column[51]``
S2            303.5       12     ``u_operand_read/row_word[7]``
S3            110.0       17     ``g_half_array.g_mac[0].u_cmac/imag_rows[11]``
S4            227.3       11     ``g_half_array.g_mac[1].u_cmac/product_imag[23]``
S5            287.4       13     ``u_acc_rf/entry_imag[11][25]``
============  ==========  =====  ================================================

The worst endpoint (+6.3 ps) runs from the command queue's head pointer
through the readout's slot compare and the accumulator's block read into
``u_readout/shifted[105]``, with three buffers of fanout 7 to 24 on the slot
select. Registering the readout's slot choice one cycle earlier would give it
margin before the clock tree adds skew.

.. image:: img/tile_r3_placed.png

3  Before and after
===================

The runs with four and with two MACs compare as follows.

==================  ========  ========
Figure              tile-r2   tile-r3
==================  ========  ========
MAC_COUNT           4         2
Synthesized cells   35,904    29,652
Placed cells        35,845    29,882
Core (um)           83.8 x    79.2 x
                    167.7     158.2
Setup WNS (ps)      +12.6     +6.3
Setup TNS (ps)      0         0
Hold WNS (ps)       -11.8     -12.5
Overflow            0         0
==================  ========  ========

4  Not checked
==============

Hold is not repaired before the clock tree. No clock tree, routing, DRC or IR
drop has been run on the tile.
