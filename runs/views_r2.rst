.. ============================================================================
.. views_r2.rst : input pin capacitance ranges in the Liberty views
.. ============================================================================

==========================================================
Views of signoff-r19's databases with capacitance ranges
==========================================================

1  Cause
========

The view check of signoff-r19 (tile-r25, cluster-r28, spare base) failed on
38 bounded port checks: 13 hold checks of the tile's spine inputs and the
cluster's ``scan_in[18]`` at FF, each in both modes, and 9 setup checks of
the tile's ``scan_in`` pins at SS (runs/signoff_r19.rst). The paths of
``u_tile2/cmd_data[9]`` at FF hold show where the hold difference comes
from:

=====================================  =============  ==============
Stage of the path                      On the views   Flat
=====================================  =============  ==============
``_22900_`` (OA21x2) output delay      25.39 ps       19.50 ps
load seen by that driver               14.65 fF       14.53 fF
wire to the tile pin, then to the      3.60 ps, then  13.72 ps to
tile's input buffer ``input25``        inside the     ``input25/A``
                                       view's arc
hold slack                             100.7 ps       96.1 ps
=====================================  =============  ==============

The tile's net behind the pin runs 1.0 kOhm to its input buffer (pi model
from the tile's SPEF: 1.57 fF, 1,013 Ohm, 11.82 fF). The Liberty pin gives
the parent's driver all 13.39 fF as one lumped load, so the driver reads
5.9 ps slower than flat, where the wire's resistance shields the far
capacitance. The view's path is slower, and hold reads better.

2  Fix
======

A Liberty input pin can carry a capacitance range, which OpenSTA uses as
the pin's load for early and late analysis. ``flow/common/model_fix.py``
now gives each input pin ``rise_capacitance_range`` and
``fall_capacitance_range``: the lumped value as the upper end and, as the
lower end, the effective capacitance of the net behind the pin
(``flow/common/pin_load.py``). That is computed from the level's SPEF:
the pi model from the first three moments of the net's admittance at the
pin, with the model's pin capacitance less the wire at the loads, and the
capacitance that takes the same charge as the pi model up to the midpoint
of the driver's ramp, iterated with the ramp of ``INVx1_ASAP7_75t_R`` (the
weakest driver that the top puts on a tile pin, 1,036 of 2,460 pins) on
that capacitance, the 10 to 90% transition taken as 80% of the ramp. A
stronger driver sees less of the far capacitance, but its delay depends
less on its load, so the weakest driver's range errs least. The ranges run
from 0 to 11.6 fF below the lumped value at FF, on 1,075 of 1,190 pin edges.
A ``BUFx4_ASAP7_75t_R`` ramp, the SDCs' boundary driver, gave the same
result on hold optimism with 13.9 ps of mean pessimism on the scan ports.
The trial of release 1.3 (runs/signoff_r18.rst, section 1.5) took the near
capacitance of the pi model as the low end, which is below any effective
capacitance, and read the spine inputs 11.0 ps worse on average.

3  Result
=========

``make view-check`` ran on signoff-r19's databases, with the tile's views
written again by ``model_fix.py`` from that run's raw models and SPEF and
the cluster's views by its own check, at the commit that adds the ranges:

=========================================  ===============  ===============
Figure                                     Lumped pins      Ranges
=========================================  ===============  ===============
failures                                   38               12
hold at FF, worst port on the views        +5.6 ps          +1.4 ps
tile scan ports, FF hold, mean (func)      -0.7 ps          -4.5 ps
tile scan ports, FF hold, worst port       -7.0 ps          -28.4 ps
tile scan ports, FF hold, class worst      70.1 / 70.5 ps   59.3 / 70.5 ps
tile spine inputs, FF hold, mean           0.0 ps           -2.2 ps
cluster ``scan_in[18]``, FF hold           +5.6 ps          within 0.8 ps
tile ``scan_in``, SS setup                 9 ports, +2.1    9 ports, +2.1
                                           to +3.4 ps       to +3.4 ps
=========================================  ===============  ===============

No port reads hold more than 2 ps better on the views at either level. The
check still fails, on two counts:

- The tile's scan ports read hold at FF up to 28.4 ps worse on the views,
  and the class's worst slack 11.2 ps (func) and 10.7 ps (shift) worse,
  against 10 ps. Their drivers are ``BUFx2`` and ``BUFx3`` cells at the end
  of long top wires, with ramps of 80 to 110 ps at the pin, so they see far
  more of the tile's net than an ``INVx1`` with no wire of its own.
- Setup at SS of nine ``scan_in`` pins reads up to 3.4 ps better on the
  views. The capacitance does not cause it. Those nets have up to 2.1 kOhm
  inside the tile between the pin and the first buffer (``scan_in[0]``:
  pi model 2.99 fF, 2,117 Ohm, 15.43 fF) behind a top wire of 97 ps, and the
  first buffer sees a transition of 397 ps flat against a ramp of 308 ps
  at the pin on the view.

Both come from long nets inside the tile between a pin and its first cell.
A candidate for the next attempt is to place each input's first buffer at
its pin, so that the net behind every pin is short and its lumped
capacitance is exact. It changes the tile's layout and has not been run.

4  Trial: input buffers at their pins
=====================================

A trial tile (3e92322 with the ranges, 4 threads, not on main) put the
buffer of each input that ``buffer_ports`` made onto its pin after global
placement, 596 cells, for detailed placement to legalize. It routed, and
the flow's own reports read +18.5 ps at SS (29 cells swapped to SLVT) and
+7.8 ps of hold at FF, with 780 hold buffers; the sign-off command did not
run on it. Its views were checked
against signoff-r19's top, whose drivers and wires both sides share:

=========================================  ===============  ===============
Figure                                     Ranges           Ranges, buffers
                                                            at the pins
=========================================  ===============  ===============
failures                                   12               10
mean lumped input capacitance, FF          --               1.6 fF
tile spine inputs, FF hold, mean / least   -2.2 / -14.8 ps  +0.2 / -0.4 ps
tile scan ports, FF hold, class worst      59.3 / 70.5 ps   55.4 / 69.7 ps
SS setup checks over +2 ps                 9                5
FF hold checks over +2 ps                  0                2 (+2.1 ps)
=========================================  ===============  ===============

The spine inputs then read as flat. The scan ports do not, because the chain
reorder after the tree puts the scan-in buffer beside the chain's new first
flop and the hold repair puts its buffers on the pin's net
(``u_tile0/scan_in[0]`` reaches ``scan_in_buffer_05500`` 94 um from its
pin). Two inner link inputs read hold 2.0 and 2.1 ps better, and one result
output and four ``scan_in`` pins read setup up to 2.9 ps better. Keeping the
first cell of every input at its pin through the tree and the later repairs
is the rest of the candidate; it has not been run, and the trial's change is
not on main.
