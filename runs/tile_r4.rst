.. ============================================================================
.. tile_r4.rst : ope_tile through clock tree and routing
.. ============================================================================

=================================================
Run tile-r4: ope_tile clock tree, route and GDS
=================================================

1  Result
=========

The placed tile of run tile-r3 (MAC_COUNT 2) was taken through the clock
tree, global and detailed routing and fill. Setup misses by 2.1 ps on one
endpoint at SS with extracted parasitics, hold is met at both corners in both
modes, and the detailed route leaves 9 markers.

.. code-block:: text

   final, func, SS, extracted parasitics (ps)
   setup worst slack                 -2.1
   setup endpoints failing              1
   hold worst slack                  16.3
   insertion delay, mean            214.6
   register spread                   48.5
   port register off mean            28.7  u_link_inward/out_data[173]$_DFF_P_/CLK
   bank clock latency               230.8  g_bank[0].u_bank/u_ram/clk
   [INFO DRT-0199]   Number of violations = 9.

The slack at each stage in func mode is given below (ps). Stage rows before
routing load both corners with the flow SDC, and the final row is timed one
corner a session.

==============================  ========  ========  ========  ========
Stage                           Setup SS  TNS SS    Hold SS   Hold FF
==============================  ========  ========  ========  ========
Clock tree, before repair       -33.6     -781      -53.6     n/a
Clock tree, after repair        +4.3      0         +3.3      +1.8
Global route, before repair     -64.9     -2,682    -4.5      n/a
Global route, after repair      -2.7      -5.5      +16.2     +4.7
Detailed route, extracted       -2.1      -2.1      +16.3     +2.2
==============================  ========  ========  ========  ========

In shift mode the final database holds by +1.0 ps at FF. Repair added 2,229
hold buffers, most of them on port registers, because the budgets give a
minimum input delay of 0 from the mean arrival.

.. image:: img/tile_r4_routed.png

2  Clock tree
=============

The bank clock pins were taken off the clock before the tree was built and
hung on the register tree after it. On the first attempt two banks (25 fF
each) shared one leaf net, which took 107 ps, pulled nearby registers to
306 ps against a mean of 228 ps and needed 2,060 hold buffers. Each bank now
has its own BUFx8 beside its pin, fed from the branch above its nearest leaf,
which cut the register spread at SS from 97 to 48 ps.

3  Faults found
===============

The 9 markers are M6 spacing faults on the east edge at feedthrough pin
heights. The pin script keeps a pin one track from the 0.288 um M6 supply
straps, but wide metal needs 0.072 um and 34 pins have gaps of 0.051 to
0.069 um. The fix is to keep two tracks free beside each strap and rebuild
from the floorplan.

The GDS holds the standard cells, vias and pins, but the four bank cells are
empty, because the platform's layer map leaves out the macro's obstructions
and no layout of the bank was merged. The finish stage's own check fails on
it, so the GDS is not usable for DRC or LVS yet.

4  Not checked
==============

The views of the routed tile were not written, the SLVT share after repair
was not counted, and clock slew at TT was not measured. A whole sign-off run
was started on this database and had not finished when this record was
written.
