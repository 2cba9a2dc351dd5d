.. ============================================================================
.. tile_r8.rst : ope_tile with repair margins of 20 ps and buffered scan ports
.. ============================================================================

=====================================================================
Run tile-r8: repair margins of 20 ps, every scan port on its own cell
=====================================================================

1  Result
=========

The tile was rebuilt from placement at commit 5cedfe9 with two changes taken
from the sign-off run on tile-r7:

- The repair at global route works to 20 ps of setup and hold slack and a
  20% slew margin (10 ps and none before). On tile-r7 sign-off's extraction
  read 10 ps less setup slack at SS, 13 ps less hold slack at FF and up to 9%
  more slew than this estimate.
- The scan stitch puts a buffer of its own behind each scan input and ends
  every chain on one inverter (odd length) or two (even length), so no scan
  port meets logic directly. A buffer made there by odb stopped the next
  ``repair_design`` with ORD-2018, so the input buffer comes from
  ``insert_buffer`` and the chain ends are inverters.

The detailed route ended with no marker and no antenna net. The sign-off run
(``signoff run signoff/ope_tile.toml``, 3 cores) passes slack and electrical,
which failed on tile-r7; drc stays open with the same 32 M4 markers at the
west banks' pins, and record failed only because the cell area had grown
from the recorded 4,249 um2 to 4,405.2 um2.

.. code-block:: text

   route: global route             setup   -29.7  tns    -901.2  hold    -0.9
   route: after repair             setup    16.4  tns       0.0  hold    17.7
   route: router violations                     0
   sign-off: setup_slack_ns=0.01053 hold_slack_ns=0.00288 cell_area_um2=4405.2
   sign-off: power_mw=47.398 wire_length_um=1.8819e+05
   SIGNOFF FAIL ope_tile (not signed off): 24 passed; failed: slack, electrical,
   record; open: drc

Slack and electrical failed there only on their pending rows of tile-r7,
under which nothing failed any more; the rows were removed. The cell count
after fill is 34,870 standard cells (32,736 on tile-r7), the growth coming
from the larger repair margins.

==============================  ========  ========  ========
Stage                           Setup SS  Hold SS   Hold FF
==============================  ========  ========  ========
Global route, after repair      +16.4     +17.7     n/a
Final, flow's own report        +10.5     +24.7     -2.6
Sign-off run                    +10.5     n/a       +2.9
==============================  ========  ========  ========

The flow's own final report reads both corners in one session with the
flow's SDC, and is 5.5 ps more pessimistic on hold at FF than sign-off.

2  DRC at the bank pins
=======================

The markers lie where the west banks, placed MY, face the decode channel
(x 16.7 um). The LEF of ``fakeram_256x64`` puts its signal pins at x 0 to
0.024 um and its M4 supply pins from x 0.048 um, so a signal pin in line with
a supply pin is 24 nm from its end, against the deck's 40 nm horizontal
spacing (M4.S.2), and each signal pin is a 24 nm square, against the deck's
44 nm horizontal width (M4.W.5) where no routed wire extends it. Only pins
in line with a supply pin are hit. The gap lies inside the bank's own
outline and is not the router's, so the items stay open in
``signoff/pending`` with this cause.

.. image:: img/tile_r8_routed.png
