.. ============================================================================
.. tile_r6.rst : ope_tile with a denser M5 grid
.. ============================================================================

=============================================
Run tile-r6: ope_tile with M5 straps at 2.7 um
=============================================

1  Change
=========

The sign-off IR check on the routed tile of run tile-r4 gave 0.431% on VDD
and 0.543% on VSS, against the specification's 0.5% share of the tile. The
worst VSS pins were the two BUFx12 clock roots just east of the bank halo,
whose current ran about 4 um along the M1 and M2 rails to the next M5 strap.

.. code-block:: text

   VDD  3.02 mV  0.431%  clkload166 (19.01, 123.39)
   VSS  3.80 mV  0.543%  clkbuf_0_core_clk_regs (51.03, 78.84)

The M5 strap pitch of the cell grid was halved to 2.7 um. M5 carried 9.8% of
its tracks at global route, so the straps cost no routing headroom.

2  Result
=========

The tile was rebuilt from the floorplan at commit 79ebdfd. Global route has
no overflow (M5 at 10.8%), setup is +9.6 ps at SS and hold at FF misses by
6.5 ps (23 endpoints, ``func``) and 7.3 ps (5, ``shift``). The detailed
route left one short on M4 at the west edge.

.. code-block:: text

   violation type: Short
        srcs: net:outer_in_data[52] net:VSS
        bbox = (0.2480, 32.9280) - (0.3520, 32.9520) on Layer M4

The first M5 strap pair stood at 0.3 um from the outer edge, and its via
stack to the rails crossed the M4 pin of ``outer_in_data[52]``. A sign-off
run that was started on this database and stopped when the next run began
reported the same fault as its only LVS miss, with every other group it had
reached passing (size, structure, design, grid, equiv, placement,
crossings, macros).

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 114 s
           fail shorts: 1 shorts: VSS to outer_in_data[52]

The strap pairs now start 1.35 um in from the edge, which run tile-r7
takes. The IR drop of this grid was not measured in this run.

.. image:: img/tile_r6_routed.png
