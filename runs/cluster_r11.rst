.. ============================================================================
.. cluster_r11.rst : the top's tree on LVT, balanced to the tile's port registers
.. ============================================================================

==========================================================================
Run cluster-r11: top tree trials on the views of tile-r11
==========================================================================

1  Cause
========

Flat timing on cluster-r9 read 51.1 ps of port register skew at FF against
the limit of 50 ps. The top balanced its register groups to the tile view's
latest register (224.9 ps at SS) instead of the tile's port registers, and
the spine's port registers spread by up to 80 ps.

2  Trials
=========

The top was synthesized from the RTL with the new load split and result
merge, placed, and built to the tree three times on the views of tile-r11,
in ``build/cluster_r11``. Synthesis and placement are those of the clean
``make signoff`` run at 09c5eea (cluster-r12), whose tree stage read the
same figures as trial A.

=====  ======================================================  ==========
Trial  Tree                                                    Commit
=====  ======================================================  ==========
A      RVT tree; tile pins padded after the spine's trim       09c5eea
B      RVT tree; tile pins padded first, spine trimmed to it   8363aa1
C      LVT tree; tile pins padded first, spine trimmed to it   3190542
=====  ======================================================  ==========

The table below gives the tree stage's arrivals (late rising edge at SS,
early at FF, placement parasitics) of the tile pins with the tile's
port-register insertion (223.9 ps at SS, 136.8 ps at FF) and of the spine's
port registers after the trim.

=====  =====  ==================  ======================  ==================  ===============
Trial  Row    Tile at SS / FF     Spine port registers    Tile minus spine    Hold buffers
                                  at SS                   at SS / FF (mean)   at the tree
=====  =====  ==================  ======================  ==================  ===============
A      0      574.1 / 314.7       557.6 to 593.4          0 / +35             1,956
A      1      581.4 / 317.6       548.6 to 578.4          +18 / +45
B      1      581.4 / 317.6       567.4 to 602.5          0 / +38             not read
C      0      502.1 / 292.2       488.2 to 532.4          -7 / +22            1,709
C      1      507.5 / 294.5       495.0 to 532.6          -7 / +25
=====  =====  ==================  ======================  ==================  ===============

Trial A showed the two causes left once the balance used the tile's port
registers. The upper row's tile pins, padded after the trim by one 34 ps
buffer, landed 19 ps above the window's centre; padding them first (B)
centred the row at SS. And the RVT tree of the top sped up from SS to FF
by less than the tile's LVT tree, so a tile balanced at SS came 35 to 45 ps
after the spine at FF. On LVT buffers (C) the top's insertion fell from
about 575 ps to 500 ps and the tile's lead at FF to 22 to 25 ps. The trim's
BUFx2 adds 32 ps at SS, coarser than the +-14 ps window, so the spine's
port registers still spread over 44 ps after it.

3  Route
========

Trial C reached global route with +47.3 ps of setup at SS and +16.3 ps
(SS) and +8.7 ps (FF) of hold after repair, and 0 overflow. Its detailed
route was stopped three times by the kernel's out-of-memory killer, at
60%, 30% and the sixth stubborn-tiles pass, while the clean run and two
ECO trials routed beside it, so trial C has no routed result, no sign-off
run and no flat timing. The clean run (cluster-r12) carries trial A's tree.
