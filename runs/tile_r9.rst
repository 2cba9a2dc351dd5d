.. ============================================================================
.. tile_r9.rst : ope_tile streamed with its banks as black boxes
.. ============================================================================

=============================================================
Run tile-r9: banks streamed as black boxes, first SIGNOFF PASS
=============================================================

1  Cause
========

The only open group of tile-r8 was drc, with 14 M4.S.2 and 18 M4.W.5 markers
at the west banks' signal pins. The stream drew each bank from its LEF,
whose signal pins are 24 nm squares 24 nm from the ends of the bank's own M4
supply pins. These abstract shapes are no layout: the kit ships none for
``fakeram_256x64``, and sign-off takes a macro without layout as a black box
made of its LEF pins. A trial with the bank cells left empty
(``signoff run --only drc,lvs`` on a restreamed copy) passed both groups,
lvs noting "black boxes with no layout, taken as their LEF pins".

2  Change and result
====================

``flow/tile/stream.py`` leaves the bank cells empty and fails if a bank
cell holds shapes or no bank is placed (commit 187086a). The routed
database of tile-r8 was finished and streamed again with it; routing,
timing and views are those of tile-r8.

.. code-block:: text

   final_gds: bank instances 4, bank shapes 0, no empty or orphan cells
   drc   PASS  5 of 5 items; 36 of 128 windows; 19,292 markers in stock rules
   lvs   PASS  7 of 7 items
   figures: setup_slack_ns=0.01053 hold_slack_ns=0.00288 power_mw=47.398
            cell_area_um2=4405.2 synth_cells=29648 die_area_um2=12611
   SIGNOFF PASS ope_tile: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

The run (``signoff run signoff/ope_tile.toml -j 6 --record``) took 632 s
and wrote the same figures to ``runs/signoff.csv`` as tile-r8. The own
n-well check (``make check-wells``) finds 464 n-wells with 2,399 taps and
none without a tap.

.. image:: img/tile_r8_routed.png

3  Not checked
==============

The drc deck ran on 36 of the tile's 128 windows, drawn by the tool's
default seed. Other seeds were not run.
