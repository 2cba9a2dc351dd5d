.. ============================================================================
.. tile_r11.rst : ope_tile with trimmed port registers and wider margins
.. ============================================================================

==========================================================================
Run tile-r11: port register trim, repair margins 25/30 ps, 8 threads
==========================================================================

1  Cause
========

Three findings of the earlier runs led to this one. The tile built with
7 threads (tile-r10) signed off with +3.2 ps of setup and +0.06 ps of hold,
against +10.5 and +2.9 ps for the same scripts on 6 threads (tile-r8).
Between the estimate at global route and sign-off, tile-r10 lost 13.2 ps of
setup and 17.6 ps of hold. Flat timing over both levels read 51.1 ps of port
register skew at FF, and the tile's inner port registers arrived about 30 ps
before its outer ones.

2  Changes
==========

- Every flow step runs on 8 threads, fixed in the Makefile (a9a4d53).
- The tile's global-route repair always runs, at 25 ps of setup and 30 ps of
  hold margin with a 20% slew margin (3a00cba).
- The port registers are trimmed after the tree by BUFx2 delay buffers into
  a window of +-14 ps at SS under the latest one, and the tree is built to
  45 ps of clock slew at SS (3a00cba).
- The routing and report sessions estimate parasitics before they read the
  SDC, so that the port budgets count from the register at the mean
  arrival (3a00cba, 09c5eea).
- The outline is fixed at 79.164 um x 159.300 um (3a00cba).

The tile was built from synthesis in ``build/tile_r11`` at these scripts.
The tile of the clean ``make signoff`` run at 09c5eea (tile-r12) reads the
same figures in every stage report, to the last digit, so the flow repeats
exactly at 8 threads from a clean checkout.

3  Results
==========

The tree stage's trim moved the 1,331 port registers as follows
(``reports/cts_trim.txt``, placement parasitics).

.. code-block:: text

   port registers before  1331 registers  mean  247.8  least  229.8  most  270.6  target  256.6 +- 14.0
   port registers pass 1    71 buffers   31.5 ps each  mean  262.2  least  242.7  most  276.9

After routing the same registers spread again, from 199.1 ps to 242.6 ps at
SS on the extracted tile (``views/ope_tile_clock_SS.txt``), so the trim at
placement gained nothing after routing. The table below compares the run
with tile-r10.

==========================================  ==========  ==========
Figure                                      tile-r10    tile-r11
==========================================  ==========  ==========
setup slack at global route, after repair   +16.4 ps    +19.8 ps
hold slack at global route, after repair    +17.7 ps    +20.3 ps
setup slack at sign-off, SS                 +3.2 ps     +8.0 ps
hold slack at sign-off, FF                  +0.06 ps    +16.5 ps
port registers off the mean (sign-off)      29.2 ps     27.4 ps
clock-pin slew at TT, worst (sign-off)      not read    38.0 ps
power at sign-off                           47.4 mW     48.0 mW
hold buffers (tile-r9 for the earlier)      4,180       7,900
standard cells, taps and fill apart (same)  34,874      38,658
router markers                              0           0
==========================================  ==========  ==========

The hold buffers grew by 3,720, because the 30 ps hold margin at global
route repairs every path that the 20 ps margin left, and the trim does not
survive routing to take any skew off. Sign-off ran on ``build/tile_r11``
with ``--record``: SIGNOFF PASS, 28 groups passed, and runs/signoff.csv
holds its figures. The sign-off run inside the clean ``make signoff``
(tile-r12) passed every group but record, which failed on cell area and
wire length against the figures of tile-r8 recorded before.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
   figures: ... cell_area_um2=4681.2 wire_length_um=1.9338e+05 power_mw=47.983
            setup_slack_ns=0.007986 hold_slack_ns=0.016459
   SIGNOFF PASS ope_tile: 28 passed

4  Open
=======

The tile's port registers still spread by 43.5 ps at SS after routing. A
trim that holds must be made on the routed tree, or the tree must be built
with the port registers as a group of their own; neither was tried.
