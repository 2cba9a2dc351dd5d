.. ============================================================================
.. cluster_r9.rst : the top repaired on extracted parasitics after routing
.. ============================================================================

==========================================================================
Run cluster-r9: repair after routing, slew, clocks and hold pass
==========================================================================

1  Cause
========

The sign-off run on cluster-r8 read -12.7 ps of setup, -0.3 ps of hold at
FF and 10 pins over the slew limit, where the estimate at global route had
read +13.6 ps, +10.8 ps and none. Repair on the estimate cannot see these,
so a stage after detailed routing repairs on extracted parasitics.

2  Stage
========

``flow/cluster/eco.tcl`` (commit e32c7fe) reads the routed database,
extracts it with the kit's RC rules, and repairs slew (20% margin), setup
(20 ps) and hold (20 ps) at both corners in one session. Cells that the
repair left alone are locked while the new and resized ones are legalized.
Every signal wire is then taken up and routed again on new guides; fill and
the GDS follow as before.

Three trials on the routed database of cluster-r8 led to this form:

======  =====================================  ===============================
Trial   Wires taken up                         Result
======  =====================================  ===============================
1, 2    nets whose pins or cells changed       router stopped, checkConnectivity
                                               break on east_in_data0[53]
3       every signal net, hold margin 5 ps     0 markers, setup +44.9, hold
                                               -5.0 ps at FF (own extraction)
4       every net but unchanged clock nets     router stopped, 37 broken
                                               clock nets
5       every signal net, hold margin 20 ps    0 markers, setup +5.3, hold
                                               +13.4 ps at FF, 0 slew misses
======  =====================================  ===============================

Trial 5 is cluster-r9. It took 31 minutes on 8 threads and added 1,708 hold
buffers (32,043 cells after it).

.. code-block:: text

   routed, extracted      SS setup   1.8   FF hold  -0.3   10 pins over the slew limit
   after ECO, extracted   SS setup   5.3   FF hold  13.4    0 pins over the slew limit
   router violations 0, antenna nets 0

3  Sign-off
===========

The sign-off run (``signoff run signoff/ope_cluster.toml -j 12 --record``,
733 s) ended ``SIGNOFF FAIL ope_cluster (not signed off): 25 passed;
failed: electrical; open: lvs, slack, goals``. Electrical failed only on
its two pending slew rows of cluster-r7, under which nothing failed; the
rows were removed. A second whole run with the rows updated (``-j 8
--record``, 978 s) ended ``SIGNOFF OPEN ope_cluster (not signed off): 26
passed; open: lvs, slack, goals``. Clocks, hold and routing pass.

.. code-block:: text

   setup/func/SS  -8.8 ps, load_valid to u_load_split.load_ready, 6 endpoints
   figures: setup_slack_ns=-0.008762 hold_slack_ns=0.013445 power_mw=205.53
            cell_area_um2=4271.1 wire_length_um=2.9317e+05

==========================  ==========  ==========  ==========
Item                        cluster-r7  cluster-r8  cluster-r9
==========================  ==========  ==========  ==========
Router markers              11          0           0
Setup, SS (ps)              -1.9        -12.7       -8.8
Hold, FF (ps)               +2.0        -0.3        +13.4
Pins over the slew limit    43          10          0
Sign-off groups passed      21          25          25
==========================  ==========  ==========  ==========

4  Open
=======

The setup miss is on input ports. The stage reads +5.3 ps on its own
extraction; sign-off counts the input budgets from a register near the mean
clock arrival that is about 15 ps later than the one the flow's session
takes (cluster-r8: 560 against 545 ps on the same parasitics). Why the two
sessions pick different registers was not found.
.. image:: img/cluster_r9_routed.png
