.. ============================================================================
.. tile_r2.rst : ope_tile placed after the RTL rework
.. ============================================================================

===============================================
Run tile-r2: ope_tile placed after the rework
===============================================

1  Result
=========

With the reworked multiplier, scheduler and accumulate loop (RTL of commit
c21c79c, MAC_COUNT 4), the tile synthesized to 35,904 cells and placed with
setup met at the slow corner. The floorplan sized the core from the
synthesized cell area at 54% utilization (83.808 x 167.670 um).

.. code-block:: text

   setup worst slack (ps)               12.6
   setup total negative slack (ps)       0.0
   hold worst slack (ps)               -11.8
   cells           35845
   utilization        53.8 % (cells and banks over the core)
   SLVT                0    0.0 %
   [INFO GPL-0041] Total routing overflow: 0.0000

The worst path of each pipeline stage at SS, with scan flip-flops, clock
gates, 5% derates, 10% on the banks and 30 ps of uncertainty, is given below.

============  ==========  =====  ==========================================
Stage         Slack (ps)  Cells  End point
============  ==========  =====  ==========================================
S1            588.6       3      ``u_operand_read/raw_column[53]``
S2            279.7       11     ``u_operand_read/column_word[29]``
S3            101.0       14     ``g_mac[2].u_cmac/real_rows[13]``
S4            288.6       12     ``g_mac[2].u_cmac/product_real[19]``
S5            206.0       13     ``u_acc_rf/entry_imag[8][25]``
============  ==========  =====  ==========================================

The worst endpoint is control, not datapath: the command queue's head pointer
through the write-grant arbitration into ``u_load_unit/fill_offset[3]``
(17 cells, 928 ps of arrival).

2  Congestion
=============

A trial global route overflowed no layer. The busiest regions were the decode
channel between the bank columns (M3 53.6%, M5 30.0% of the raw tracks) and
the result port (M2 53.5%, M3 52.4%). The feedthroughs over the banks used
17.5% of M6.

.. image:: img/tile_r2_placed.png

3  Before and after
===================

The figures of tile-r1 and tile-r2 compare as follows.

==================  ========  ========
Figure              tile-r1   tile-r2
==================  ========  ========
Synthesized cells   42,855    35,904
Setup WNS (ps)      -278.9    +12.6
Setup TNS (ps)      -14,653   0
==================  ========  ========

4  Not checked
==============

Hold is not repaired before the clock tree, and the control paths above have
only 13 ps of margin before clock skew is added. The 35,904 cells are 28% over
the planned 28,000, which led to the choice of MAC_COUNT 2 in run tile-r3.
