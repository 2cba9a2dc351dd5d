.. ============================================================================
.. integration.rst : notes for chip integration of the cluster
.. ============================================================================

==============================================
Outer-Product Engine Cluster Integration Notes
==============================================

The cluster ``ope_cluster`` is one hard block of 196.344 um x 344.790 um in
ASAP7, with four copies of the hardened tile ``ope_tile`` and a spine of flat
logic. It sits beside a DSP core, with the front end on its west edge, the
vector core on its east edge and a neighbour on its north edge, which carries
no pins. Ports and registers are defined in the Outer-Product Engine Cluster
Interface, and behaviour in the Outer-Product Engine Cluster Specification.

The design delivered is the ECO design, whose readout rounds half to even
and then saturates to -32768 to 32767 (section 12.1), as release 1.6,
commit 46e4670, hands it off. Its clean sign-off run built the tile
tile-r33, the ECO tile tile-eco-r30 and the top cluster-r33 and signed off
the ECO design as ``ope_tile_eco`` and ``ope_cluster_eco`` (run record
"Runs tile-r33, tile-eco-r30 and cluster-r33: release 1.6"), and sections
7.6, 12.2 and 12.3 give its figures. Sections written for earlier releases
keep their figures where they explain a choice, and every figure below
names the run it comes from.

====================
1  Clocks
====================

The block takes two clocks at its south edge, as listed below.

============= ========== ========== ====================================
Clock         ``func``   ``shift``  Source
============= ========== ========== ====================================
``core_clk``  1.000 ns   10.0 ns    SoC clock controller
``axi_clk``   2.000 ns   10.0 ns    ``core_clk`` divided by two
============= ========== ========== ====================================

The rising edges of ``axi_clk`` must coincide with every second rising edge of
``core_clk``, because paths between the two are timed as synchronous and the
crossing has no synchronizer. The block's own tree balances ``axi_clk`` to the
insertion delay of ``core_clk`` at the spine, so the controller must deliver
the two clocks with matched latency at the block's pins. In ``shift`` both
clocks run at 100 MHz with ``scan_en`` held at 1, and in ``func`` ``scan_en``
must be held at 0. Section 7 gives the insertion delays inside the block.

====================
2  Resets
====================

Both resets are active low and synchronous to their own clock. Each must be
held low for at least the length below.

============== ===================== ====================
Reset          Minimum               Time
============== ===================== ====================
``axi_rst_n``  4 ``axi_clk`` cycles  8 ns
``core_rst_n`` 8 ``core_clk`` cycles 8 ns
============== ===================== ====================

These are the minimums of the specification, section 7.4, where the design
needs at least 2 AXI cycles and 3 core cycles. The resets may be applied and
released in either order and may overlap in any way, and one pulse of 8 ns or
more on both meets both minimums. The clocks must run during reset, because
both resets are synchronous and the link registers flush only on clock edges.

A core reset alone clears the descriptor queue, every tile, the load and
result stream state, the error counters and DONE. Beats of a batch cut by the
reset are discarded, and that batch never completes, so the load source and
the result consumer must restart at a batch boundary. The AXI-side registers
keep their values. An AXI reset alone clears the AXI side, including
IRQ_ENABLE, the descriptor registers and ``irq``, while queued and running
batches continue and their results still leave. A core-domain write still
pending when either reset starts is dropped although its B response was OKAY,
so software must repeat it. The links are never reset and pass words with
their normal latency during and after every reset. The first load beat or AXI
transfer after a reset is accepted on the second edge after the reset pin
rises.

====================
3  Software
====================

3.1  Pushing batches
--------------------

A batch is queued by three writes in this order:

1. DESC_SHAPE with the shape codes and the readout shift,
2. DESC_BATCH with the tag and the group count,
3. DESC_PUSH with any data.

DESC_SHAPE and DESC_BATCH keep their values, so a batch of the same shape
needs only DESC_BATCH and DESC_PUSH. Each write should wait for its B response.
The queue holds 16 descriptors. A push into a full queue holds the whole write
channel, including writes to IRQ_ENABLE, until a descriptor leaves, so software
that must not stall reads STATUS first. The load stream must carry exactly
K(M+N)/2 beats for each group of each queued batch, in queue order. The end of
a batch is seen as ``result_last`` on the stream and as DONE in the registers.

3.2  Injecting errors
---------------------

Injection must be armed while the chosen tile's load stream is idle, which
STATUS shows with busy at 0. The next batch then changes the first word of that
tile's next product, which is column word (0, 0). Because a column word is read
once for each of the N/2 blocks of its row, a single inversion in data or check
bits gives N/2 corrected events, and a double inversion of two bits below 55
gives N/2 uncorrectable events and the sticky bit. Inverting a bit from 55 to
63 has no effect.

3.3  Clearing errors
--------------------

The interrupt ``irq`` is active high and stays asserted while an enabled sticky
bit is set. Software reads ERR_STICKY and the counters of the tile, then writes
ERR_CLEAR with the tile's bit. An event in the cycle of the clear is kept, so a
new error is never lost. ``irq`` falls on the first ``axi_clk`` edge after the
clear takes effect if no other enabled bit is set.

====================
4  Throughput
====================

The tile is built with two complex MACs (``MAC_COUNT`` = 2), so the peak
throughput of the cluster is 8 complex MACs per cycle and the required figure
on an even mix of 4x4x4 and 8x8x8 products is 6.4. The testbench's workload
and alternating runs under ``signoff run signoff/ope_cluster.toml --only
design,bench`` measured the figures below, and ``make -f model/model.mk model``
printed the cycle model's figures beside them.

=============================================== ========= ======= ===========
Order                                           Required  Bench   Cycle model
=============================================== ========= ======= ===========
batches of four groups, alternating shapes      6.4       7.87    7.975
batches of one group, alternating shapes        6.4       7.727   7.947
=============================================== ========= ======= ===========

The specification's sign-off goals on both figures are 6.4, and both are met.
With four MACs the bench gave 14.392 and 14.847 against 12.8.

A tile receives one load word per cycle, and the result port carries two
blocks per cycle for the four tiles. With two MACs neither limit falls below
the peak of 8 for any shape. With K = 1 a block holds its accumulator block
slot for about nine cycles, so the four block slots and in-order readout keep
such products well below the peak.

======================
5  Tile and abstracts
======================

One tile design is placed four times, as listed below.

============ ============ =========== ===========================
Instance     Position     Orientation Outer edge
============ ============ =========== ===========================
``u_tile0``  lower west   R0          4 um from the west die edge
``u_tile1``  lower east   MY          4 um from the east die edge
``u_tile2``  upper west   R0          4 um from the west die edge
``u_tile3``  upper east   MY          4 um from the east die edge
============ ============ =========== ===========================

The tile outline is 79.164 um x 159.300 um. It was set from the first
synthesis count and is frozen since RTL freeze, and the tile's floorplan
stage (``flow/tile/floorplan.tcl``) sets it as a fixed figure. Outline, pins
and budgets never change after that, including for the readout ECO. The tile
has pins on its two long edges only and routes on M1 to M6, with its M6 straps
as supply pins. The top routes signals on M1 to M7 and uses M8 and M9 for
power, with bumps at a 50 um pitch per rail.

The tile is handed to the top as the views below.

=========================== =================================================
View                        Content
=========================== =================================================
GDS                         full layout of the routed tile
LEF                         abstract with pins, obstructions and supply pins
Liberty                     one timing model for each of SS, TT and FF
``ope_tile_clock_*.txt``    port register arrival at each corner (section 7)
netlist                     routed netlist with scan chains stitched
SPEF                        extracted parasitics for flat timing
=========================== =================================================

The tile has no timing repair after detailed routing. Its global route keeps
25 ps of setup margin, and a last stage (``flow/tile/swap.tcl``) swaps each
combinational cell on a path within 15 ps of setup at SS, timed on extracted
parasitics, for the SLVT cell of the same footprint, so that no wire moves.
It was added after the route at the pinned eight threads took 25.2 ps from
the readout's ``round_bit`` cone (tile-r27: +16.6 ps at global route,
-8.6 ps routed). There 43 cells were swapped, for +16.5 ps at SS and an
unchanged +6.1 ps of hold at FF. The readout ECO uses the same procedures
(``flow/common/vt_swap.tcl``, section 12.1).

The views are written from the routed database by
``flow/tile/views_routed.tcl``, one corner a session, because a session that
loads several corners can write the fast view with the slow delays and hide
hold misses at the top. The Liberty views carry the tile's port timing with
the specification's 5% OCV (section 7.6), and the clock files carry the mean
arrival of its port registers, which the top's tree uses to balance the tile
clock pins against the spine's registers. The cluster is handed off with the
same kind of views, written flat with its tiles, and one SDC for each mode
(section 12).

Both levels place the same well-tap master, ``TAPCELL_ASAP7_75t_L``, the
first Vt flavour of the tile's library list. The top's floorplan takes it
from the tile's configuration, so the two cannot drift apart. The sign-off
well check of a level counts as taps only the masters placed in that level's
own database. While the top placed ``TAPCELL_ASAP7_75t_R``, none of the 2,399
taps inside each tile counted there, and the 1,856 n-wells of the four tile
instances (464 each) were reported as untied on cluster-r7 to cluster-r18.
With the tile's master at the top the item reports none (cluster-r20).

=====================
6  Port budgets
=====================

6.1  Cluster ports
------------------

Every cluster budget is an external delay, the same at SS and FF, counted from
the clock edge at the mean register arrival of the layout, with a minimum
delay of 0. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs load 10 fF.
The link, stream and AXI budgets are the specification's. Those of the resets
and the scan ports are the team's. ``constraints/ope_cluster_func.sdc`` and
``ope_cluster_shift.sdc`` set them, and the sign-off configuration
``signoff/ope_cluster.toml`` with its limits checks them, as listed below.

======================================== ============ ============ ============ ==================
Cluster ports                            Clock        Input        Output       Set by
======================================== ============ ============ ============ ==================
``west_in_*``, ``west_out_*``            ``core_clk`` 500 ps       500 ps       specification
``east_in_*``, ``east_out_*``            ``core_clk`` 400 ps       400 ps       specification
``load_*``                               ``core_clk`` 450 ps       450 ps       specification
``result_*``                             ``core_clk`` 450 ps       450 ps       specification
``s_axi_*``, ``irq``                     ``axi_clk``  900 ps       900 ps       specification
``core_rst_n``                           ``core_clk`` 400 ps       none         team
``axi_rst_n``                            ``axi_clk``  400 ps       none         team
``scan_in[18:0]``, ``scan_out[18:0]``    ``core_clk`` 100 ps       100 ps       team, ``func``
``scan_in[19]``, ``scan_out[19]``        ``axi_clk``  100 ps       100 ps       team, ``func``
``scan_in``, ``scan_out``                as above     400 ps       400 ps       team, ``shift``
``scan_en``                              none         constant     none         team
======================================== ============ ============ ============ ==================

The functional ports keep their budgets in ``shift``, because the logic around
the cluster does not change with the mode. Load, result and AXI ports end in
spine registers in the south band, so the spine alone meets their budgets.
Every cluster output comes from a register, except ``result_data`` and
``result_last``, which pass one 2:1 selection after their registers. The link
ports run straight to the outer pins of the tiles, so their budgets are shared
with the tiles as section 6.2 shows. The reset budget of 400 ps leaves the rest
of the cycle for the wire from the south edge to the one register of each
reset. The scan budget in ``func`` is 100 ps, because chains 0 to 15 run
straight into the tiles, whose own scan ports take 400 ps of the cycle.
``scan_en`` is held at 0 in ``func`` and at 1 in ``shift`` by case analysis,
so it carries no timed budget.

On cluster-r9 the sign-off run missed setup by 8.8 ps on six paths from
``load_valid``, which the load split's port register has since taken away
(run record "Port survey of cluster-r9 and the reference of the input
budgets"). In release 1.6 every cluster port meets its budget: on the ECO
top of cluster-r33 the worst path from an input has +38.5 ps and the worst
path to an output +31.7 ps of setup at SS in ``func`` (section 12.2).

6.2  Tile ports
---------------

Every tile budget is an external delay, the same at SS and FF, counted from
the tile's mean clock arrival, with a minimum delay of 0, a
``BUFx4_ASAP7_75t_R`` driver on every input and 4 fF on every output. The
sign-off configuration ``signoff/ope_tile.toml`` sets them in its
``[[timing.port]]`` tables, with 0.4 ns in and out for every port and 0.55 ns
for ``outer_in_*`` and ``outer_out_*``. ``constraints/ope_tile_func.sdc`` and
``ope_tile_shift.sdc`` set the same delays for sign-off and for the views, and
``constraints/ope_tile_flow.sdc`` sets them for placement and repair. The
derivation is that of the specification, section 9, and is shown below.

========================================== ==== ====== ================================== =======
Tile ports                                 Dir  Budget Derivation                         Left in
                                                                                          the tile
========================================== ==== ====== ================================== =======
``outer_in_valid``, ``outer_in_data``      in   550 ps west edge 500 ps, strip 50 ps      420 ps
``outer_out_valid``, ``outer_out_data``    out  550 ps west edge 500 ps, strip 50 ps      420 ps
``inner_in_valid``, ``inner_in_data``      in   400 ps spine link register                570 ps
``inner_out_valid``, ``inner_out_data``    out  400 ps spine link register                570 ps
``cmd_valid``, ``cmd_data``                in   400 ps spine dispatch register            570 ps
``cmd_ready``                              out  400 ps spine dispatch register            570 ps
``load_valid``, ``load_data``              in   400 ps spine lane register                570 ps
``load_ready``                             out  400 ps spine lane register                570 ps
``result_ready``                           in   400 ps spine tile FIFO                    570 ps
``result_valid``, ``result_data``          out  400 ps spine tile FIFO                    570 ps
``cfg_*``                                  in   400 ps spine injection register           570 ps
``stat_*``                                 out  400 ps spine event register               570 ps
``rst_n``                                  in   400 ps spine ``core_rst_q``               570 ps
``scan_in``                                in   400 ps cluster scan pin, 100 ps and wire  570 ps
``scan_out``                               out  400 ps cluster scan pin, 100 ps and wire  570 ps
``scan_en``                                in   none   held by case analysis              none
========================================== ==== ====== ================================== =======

One tile design is placed at both the west and the east edge, so its outer
ports take the tighter edge, which is the west with 500 ps, plus about 50 ps
for the 4 um strip and its port buffers. At the east edge the same ports need
only 400 + 50 = 450 ps, which the 550 ps budget covers. The inner ports face
spine registers a short wire away and get 400 ps, which leaves the spine
400 ps for its clock-to-output, wire and buffers on each side. The time left
in the tile is the 1000 ps period less the budget and the 30 ps of setup
uncertainty. The flow SDC leaves ``scan_en`` free with a budget of 400 ps, so
that placement and repair also see the shift paths for hold.

The worst slack of each group on tile-r11 is given below, from an OpenSTA
session on its final database with its extracted parasitics and the
functional SDC, setup at SS and hold at FF. These are the flow's figures, not
a sign-off run.

==================================== ======= ============ ===========
Tile ports                           Ports   Setup, SS    Hold, FF
==================================== ======= ============ ===========
``outer_in_*``                       257     +64.8 ps     +23.4 ps
``outer_out_*``                      257     +186.4 ps    +54.2 ps
``inner_in_*``                       257     +226.7 ps    +25.0 ps
``inner_out_*``                      257     +330.6 ps    +44.6 ps
``cmd_valid``, ``cmd_data``          12      +166.4 ps    +31.3 ps
``cmd_ready``                        1       +298.7 ps    +101.6 ps
``load_valid``, ``load_data``        65      +25.1 ps     +30.4 ps
``load_ready``                       1       +290.4 ps    +91.7 ps
``result_ready``                     1       +188.4 ps    +36.0 ps
``result_valid``, ``result_data``    129     +42.1 ps     +64.4 ps
``cfg_*``                            14      +117.4 ps    +32.8 ps
``stat_*``                           4       +396.6 ps    +50.7 ps
``rst_n``                            1       +374.2 ps    +28.2 ps
``scan_in``                          4       +331.1 ps    +31.0 ps
``scan_out``                         4       +382.5 ps    +58.2 ps
==================================== ======= ============ ===========

The counts are the ports of each group. Bits 63:48 of ``load_data`` have no
load inside the tile.

===============================
7  Clock insertion and skew
===============================

7.1  Tile tree
--------------

The tile's tree is built by ``flow/tile/cts.tcl``. The four bank clock pins
are taken off the clock before the tree is built, because the tree builder
would give them a macro tree of their own that clocks the banks well before
the registers. The register tree is then built from ``BUFx4``, ``BUFx8`` and
``BUFx12`` buffers with a ``BUFx12`` root, to 45 ps of slew at SS on every
clock pin. Each bank then gets a ``BUFx8`` buffer of its own beside its clock
pin, fed from the net above the nearest leaf buffer that no clock gate drives,
so the bank is clocked with the registers around it.

The registers on port paths are then brought into one window by
``flow/common/clock_trim.tcl``, so that the top can balance its own port
registers to a single tile insertion. They are the registers in the fanout of
every input except ``core_clk`` and ``scan_en``, and in the fanin of every
output. An early register gets ``BUFx2`` trim buffers in front of its clock
pin, shared by the registers of one net that need the same number, and is
never moved to another net. Because registers are only ever delayed, the
window of +-14 ps is placed under the latest port register. On tile-r11 the
stage printed the following lines, at SS on placement parasitics.

.. code-block:: text

   port registers before  1331 registers  mean  247.8  least  229.8  most  270.6  target  256.6 +- 14.0
   port registers pass 1    71 buffers   31.5 ps each  mean  262.2  least  242.7  most  276.9
   mean over all registers 251.5 ps

The tree of tile-r11 has 464 clock buffers and 71 trim buffers. Note that
the trim closes the window from below only. The latest port register rose
6.3 ps above the window after the trim, and after routing the port registers
of tile-r11 spread by 43.5 ps at SS (section 7.2).

7.2  Tile views
---------------

The tile's views give its insertion delay in two forms, both measured from
the ``core_clk`` pin on the routed database with extracted parasitics. The
clock files ``ope_tile_clock_{SS,TT,FF}.txt`` hold the late rising arrival of
the 1,331 port registers (mean, least and most) and the mean over every
register. The Liberty views ``ope_tile_{SS,TT,FF}.lib`` carry the earliest and
latest register as the ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs of ``core_clk``. The figures of tile-r11 are given below.

======== ========== ========== ========== ========== ============ ============
Corner   Port mean  Port least Port most  All mean   Liberty min  Liberty max
======== ========== ========== ========== ========== ============ ============
SS       223.9 ps   199.1 ps   242.6 ps   212.0 ps   172.8 ps     231.1 ps
TT       168.4 ps   149.6 ps   185.8 ps   160.5 ps   129.5 ps     177.0 ps
FF       136.8 ps   120.9 ps   157.0 ps   131.0 ps   104.6 ps     149.5 ps
======== ========== ========== ========== ========== ============ ============

The clock files include the 5% late derate of the SDC, and the Liberty arcs
do not. The Liberty maximum equals the latest port register divided by 1.05
at every corner (242.6 / 1.05 = 231.0 ps at SS). The tile's port budgets count
from the register nearest the mean clock arrival. The mean over every register
is 212.0 ps at SS, so the port registers sit from about 13 ps before to about
31 ps after that reference.

7.3  Top tree
-------------

The top's tree is built by ``flow/cluster/cts.tcl``. A trunk of ``BUFx16f``
buffers climbs the spine centre from the ``core_clk`` pin, with buffers no
more than 60 um apart, to the height of the row gap. There it splits into two
equal branches, each with a ``BUFx16f`` halfway and a ``BUFx12f`` tap at the
height of its row's tile clock pins, so both taps see the same trunk delay.
Each tap feeds three ``BUFx12f`` roots, one for the row's two tile clock pins,
one for the link clock gates and the registers behind them, and one for the
row's other registers. Each tile clock pin gets a ``BUFx16f`` driver of its
own 2 um from it at the tile's inner edge. The 257 input registers of the
load ports (``load_valid`` and ``load_data``) get a ``BUFx12f`` root of their
own at their centre on the south edge, fed from the tap of their row.
``axi_clk`` gets a ``BUFx12f`` root beside its pin. The tree builder then
builds the trees below the register, clock gate, load input and ``axi_clk``
roots only, from ``BUFx4``, ``BUFx8`` and ``BUFx12f``, and leaves the trunk
and the tile nets as placed.

The groups are then balanced at SS on the late rising edge. A tile clock pin
counts with the tile's port register mean from ``ope_tile_clock_SS.txt``
added, so it is compared with the registers inside the tile. Every group,
``axi_clk`` included, is padded up to the latest group mean with
``BUFx4_ASAP7_75t_R`` pad buffers in front of its root, in up to three passes.
The load input registers are left out of that balance. Their ports' hold
check launches on the early edge of the budget's reference register and
captures on the late edge of the input register, with no common clock path
credited, so at an insertion of about 300 ps at FF the 5% OCV alone takes
about 30 ps of the hold window, and release 1.2 paid it with 1,436 hold
buffers on these 257 ports. The group is instead padded and trimmed to a
window of +-14 ps around 15 ps below the mean of all registers at SS, inside
the 50 ps that the sign-off allows a port register off the mean.

Last, the spine's registers on tile port paths (link stages, load lanes,
result inputs, command and configuration outputs) are brought into a window of
+-14 ps at SS, row by row, with LVT ``BUFx2`` trim buffers from
``flow/common/clock_trim.tcl``. An RVT ``BUFx2`` adds 37 ps, more than the
window is wide. The window is centred 14 ps below the row's latest spine port
register, or on the tile's port registers where they are later, and the tile
pins are padded up to its centre. Views of a placed tile carry no clock file,
and for those the tile insertion is given to the stage as 0.

7.4  Figures at the top
-----------------------

The tree of cluster-r11, on the views of tile-r11, is given below after
repair and legalization, from its ``reports/cts_tree.txt``. The figures are
the arrival from the ``core_clk`` or ``axi_clk`` pin on placement
parasitics, late rising at SS and early rising at FF, and are estimates until
the routed top is extracted. Tile rows include the tile's port register mean,
223.9 ps at SS and 136.8 ps at FF.

========== ====== ========= ======== ======== ======== ========= ======== ========
Group      Pins   SS mean   SS min   SS max   Spread   FF mean   FF min   FF max
========== ====== ========= ======== ======== ======== ========= ======== ========
tile 0     2      573.1 ps  573.1 ps 573.2 ps 0.2 ps   314.0 ps  313.9 ps 314.0 ps
gate 0     538    568.0 ps  549.8 ps 593.0 ps 43.2 ps  273.7 ps  264.5 ps 284.2 ps
spine 0    3267   562.4 ps  493.4 ps 588.2 ps 94.8 ps  277.8 ps  243.8 ps 290.5 ps
tile 1     2      579.7 ps  579.7 ps 579.7 ps 0.0 ps   316.6 ps  316.5 ps 316.6 ps
gate 1     522    565.3 ps  513.4 ps 571.3 ps 57.9 ps  272.1 ps  248.0 ps 275.5 ps
spine 1    924    551.6 ps  504.6 ps 557.9 ps 53.4 ps  271.1 ps  249.8 ps 274.5 ps
axi        164    555.2 ps  550.3 ps 558.3 ps 8.0 ps   254.7 ps  252.2 ps 256.6 ps
========== ====== ========= ======== ======== ======== ========= ======== ========

The top's tree of cluster-r11 used 1,366 clock buffers, among them 25 pad
buffers and 172 trim buffers. The trim of the spine's port registers printed the lines below.

.. code-block:: text

   row 0 before          1478 registers  mean  554.8  least  536.6  most  585.6  target  574.1 +- 14.0
   row 0 pass 3             1 buffers   30.4 ps each  mean  574.2  least  560.2  most  593.4
   row 0 tile pins padded by 0 buffers, tile port registers at 574.1 ps
   row 1 before          1120 registers  mean  562.0  least  536.0  most  576.6  target  562.6 +- 14.0
   row 1 pass 2             1 buffers   26.9 ps each  mean  563.5  least  548.6  most  578.4
   row 1 tile pins padded by 1 buffers, tile port registers at 581.4 ps

In row 0 the spine's port registers lie from 560.2 ps to 593.4 ps and the
tile's port registers at 574.1 ps. In row 1 they lie from 548.6 ps to
578.4 ps, while the one pad buffer on the tile pins put the tile's port
registers at 581.4 ps, 18.8 ps above the target.

Seen from the cluster's pins, the group means lie from 551.6 ps to 579.7 ps
after the clock edge at SS and from 254.7 ps to 316.6 ps at FF. Because the
groups are balanced at SS only, the tile rows arrive 10.7 ps and 28.1 ps after
their spine rows at SS but 36.2 ps and 45.5 ps after them at FF, and
``axi_clk`` arrives with ``core_clk`` at SS but 16 ps to 23 ps before the
spine rows at FF.

7.5  Skew across the levels
---------------------------

Port register skew across the two levels is measured by ``make flat-timing``
with the tile's netlist and SPEF in place of its Liberty view. The limit is
50 ps. On cluster-r9 with tile-r8 it read 51.1 ps at FF and 47.6 ps at SS,
at ``u_tile0/load_valid``, over the limit at FF. Cluster-r9 was built with
the earlier form of the top's tree, which balanced the tile pins to the
Liberty view's latest register (224.9 ps at SS) and did not trim the spine's
port registers. With the tree as built now (LVT, tile pins padded before the
spine's trim, trim chains split by place), cluster-r14 with tile-r13 reads
33.9 ps at SS and 29.6 ps at FF, cluster-r16 with tile-r14 37.7 ps and
28.1 ps, and the ECO top with tile-eco-r12 41.9 ps and 32.0 ps. In
release 1.1, cluster-r20 with tile-r17 reads 34.0 ps and 30.1 ps, and the
ECO top with tile-eco-r15 34.9 ps and 34.2 ps. In release 1.2, cluster-r23
with tile-r21 reads 35.6 ps and 31.4 ps, and the ECO top with tile-eco-r17
33.1 ps and 36.2 ps. In release 1.3, cluster-r25 with tile-r23 reads
37.5 ps and 27.4 ps, and the ECO top with tile-eco-r19 35.2 ps and 27.3 ps.

Flat timing counts each port's budget from the same register as the
cluster's sign-off: the one nearest the mean clock arrival over the top's
own registers, picked with the parasitics read. Until 5628b9c it took the
mean over the tiles' registers too, on a tree without wires, and so counted
the link inputs' budgets from a register 15.8 ps earlier at FF and read
hold at FF 4.4 ps short on the lower row's inward link inputs; with the
sign-off's reference the same databases read +12.7 ps there, and
cluster-r16 with tile-r14 +13.1 ps (+10.6 ps after the ECO), and
cluster-r20 with tile-r17 +13.8 ps (+11.0 ps after the ECO), and
cluster-r23 with tile-r21 +14.4 ps (+10.8 ps after the ECO). That path is
a top input port straight into a tile's inward link register. Up to
release 1.2 the top's own analysis on the tile's views read it about 16 ps
better than flat timing, because the views left out the 5% OCV inside the
tile (section 7.6), and the tile's flow SDC padded its inputs by 15 ps to
cover it. Since release 1.3 the views carry the derates and the padding is
gone. In release 1.3 the worst hold at FF of any path across the levels is
+11.8 ps on cluster-r25 with tile-r23 (+11.0 ps after the ECO).

Flat timing reads the tile's SPEF with the coupling capacitance at its port
nodes grounded, because OpenSTA leaves it out of a SPEF read with ``-path``
(section 7.6). It extracts the top with the platform's layer resistances
set, as the flow's sessions do. Without them the ECO top, whose database
was written by a session that had not set them, extracted to a coarser RC
network, and its flat timing after the ECO read the cluster's link inputs
about 5 ps worse than the hand-off's extraction of the same database, in
release 1.2 as well.

7.6  Views against flat timing
------------------------------

The Liberty views of the tile and of the cluster are written so that a
parent times each port as flat timing does. ``write_timing_model`` alone
falls short in four ways, each seen on release 1.2's views (run record
"Views of tile-r21 and cluster-r23 against flat timing"):

- its constraints leave out ``set_timing_derate``, and a parent does not
  derate a constraint, so hold at the tile's link inputs read about 10 ps
  better than flat;
- it writes one clock-to-output arc, from the late path, which the parent
  also uses for hold, so the tile's result outputs read up to 179 ps better
  at FF;
- it gives an output pin the capacitance of the block's own net, which the
  parent adds to the load at which it reads the table;
- its constraints are scalars at a data transition of 0, so setup on inputs
  that the parent drives slowly read up to 87 ps better.

``flow/common/write_view.tcl`` therefore keeps the model's pins and tables
and replaces its timing with figures that ``flow/common/model_arcs.tcl`` times
in the same session, on the routed layout with the level's SDC and its 5%
derates:

=========================== ===================================================
Arc                         Content
=========================== ===================================================
setup and hold constraint   derated, as a table over the data transition,
                            0 to 640 ps in 13 steps
clock-to-output, late       late arrival at each load divided by 1.05
clock-to-output, early      early arrival at each load divided by 0.95, as a
                            second arc under the condition that the clock is
                            high (true right after its rising edge)
transition of each          the transition of that arrival, at each load
=========================== ===================================================

Load tables are indexed by the load outside the pin plus the pin's own
capacitance, as the parent looks them up. The clock pin is timed at the
transition that the parent gives it: for the tile 12.2 ps at SS, 9.1 ps at
TT and 7.3 ps at FF, as the top's ``BUFx16f`` 2 um from the pin gives it on
cluster-r23; for the cluster the transition of the SDC's ``BUFx4_ASAP7_75t_R``
driving cell at its clock pins (19.7, 13.0 and 9.7 ps on ``core_clk``). A
parent that clocks the block with a slower edge should time the block flat.
The parent's derates must be the specification's 5%, because the delay arcs
are divided by them. The cluster's model is written flat with its tiles
(``flow/cluster_eco/model.tcl``), not on the tile's views.

``make view-check`` compares each level's views with flat timing port by
port: the tile's pins as the top sees them on the tile's views and flat, and
the cluster's ports through a wrapper of its views and flat, with every
budget counted from the clock edge at the port. It takes the worst setup
slack at SS and the worst hold slack at FF in both modes, and fails where
one of these bounds is broken:

- no port reads more than 2 ps better on the views than flat;
- no port class reads more than 10 ps worse, in its mean difference or in
  its worst slack.

The 2 ps bound is the interpolation error of the views' tables: the check
tables step by 10 to 160 ps of transition and the load tables double their
load at each step, and on the link ports, whose drivers and loads the top
places as the tile's own timing assumed, the difference stays within
1.2 ps at SS and 1.7 ps at FF (tile-r21 with the new views). The 10 ps bound is one ``BUFx2`` of hold
repair at FF on each port of the class, which the top would place in vain.
Setup at FF and hold at SS are reported beside them and not bounded. The
fault planted by ``make view-check-fault``, a tile FF view with every hold
constraint 5 ps lower, must fail the check.

The views' input pins carry a capacitance range: the lumped value for late
analysis and, for early analysis, the effective capacitance of the net
behind the pin, from the pi model of its SPEF and the ramp of
``INVx1_ASAP7_75t_R``, the weakest driver that the top puts on a tile pin
(``flow/common/pin_load.py``). Clock pins carry a range as well, and the low
end of every range takes each buffer or inverter load pin at the low end of
its own Liberty range (``flow/common/model_fix.py``), because flat timing
reads an early path there. The tile's placement puts each port's first or
last cell at its pin (``flow/common/pin_cells.tcl``): the input and output
buffers, the scan-in buffers and the inverters that drive ``scan_out``, with
each pin's net dont_touch, so that no repair comes between them, and the
chain reorder leaves them there. Without these a Liberty pin hides the
resistance of the net behind it, and earlier releases failed the check by
up to 5.6 ps at the cluster's scan inputs (run records of releases 1.3 to
1.5).

In release 1.6 the check passes frozen and after the ECO at both levels,
with no failure: no bounded port reads more than +1.1 ps better on the views
than flat (a tile scan port at SS setup), and no cluster port more than
+0.8 ps (run record of release 1.6, section 2). The check writes its
figures to ``build/view_check/view_check.txt`` and
``build/view_check_eco/view_check.txt``.

==========================
8  Pins and layers
==========================

8.1  Tile
---------

The tile's pins are placed by ``flow/tile/pins.tcl``. The feedthroughs are
interleaved bit by bit over the full height of both long edges, each input and
its registered output at one height on both edges, so every bit runs straight
across. They use M6 over the banks and beside the spine ports, and M4 and M6
on alternate bits elsewhere. Tracks within two tracks of an M6 supply strap
are left out, and pins on one layer are at least two tracks apart. The spine
ports sit on M4 in the middle third of the inner edge, grouped by interface,
with ``core_clk`` at the centre. The counts below were taken from the final
database of tile-r11 with OpenROAD's Python interface, for the tile in R0,
where the outer edge is west and the inner edge east.

========= ====== ====== ================================================
Edge      Layer  Pins   Ports
========= ====== ====== ================================================
outer     M4     108    54 ``outer_in_*`` and 54 ``outer_out_*``
outer     M6     406    203 ``outer_in_*`` and 203 ``outer_out_*``
inner     M4     346    54 ``inner_in_*``, 54 ``inner_out_*`` and 238
                        spine ports
inner     M6     406    203 ``inner_in_*`` and 203 ``inner_out_*``
short     none   0      no pins on the short edges
========= ====== ====== ================================================

The tile has 1,266 signal pins. The feedthrough pins span heights 1.116 um to
158.124 um. The 238 spine ports are 130 of ``result_*``, 66 of ``load_*``,
14 of ``cfg_*``, 13 of ``cmd_*``, 9 of ``scan_*`` with ``scan_en``, 4 of
``stat_*``, ``rst_n`` and ``core_clk``, and span heights 62.556 um to
96.684 um, with ``core_clk`` at 79.644 um. The tile's supply pins are its 30
M6 straps of each net, 0.288 um wide at a 5.4 um pitch across the full
width. The LEF also lists the ends of the M1 and M2 rails at both edges as
supply pin shapes, which the top does not connect.

8.2  Cluster
------------

The cluster's pins are placed by ``flow/cluster/pins.tcl``. Every link port
is placed on the die edge beside the tile pin that it drives or is driven by,
at that pin's height and on its layer, so each link bit runs straight into its
tile. The south ports are ordered from west to east by the tile they serve,
with the lanes and result halves of the west tiles first, then the control
ports around the two clocks at the spine centre, then the east tiles. They
are spread over about 100 um centred on the spine, alternating between M5 and
M7. The counts below were taken from the final database of cluster-r9, and
the placed pins of cluster-r11 give the same counts.

========= ====== ====== ================================================
Edge      Layer  Pins   Ports
========= ====== ====== ================================================
west      M4     216    108 ``west_in_*`` and 108 ``west_out_*``
west      M6     812    406 ``west_in_*`` and 406 ``west_out_*``
east      M4     216    108 ``east_in_*`` and 108 ``east_out_*``
east      M6     812    406 ``east_in_*`` and 406 ``east_out_*``
south     M5     338    load, result, AXI, scan, clocks and resets
south     M7     337    load, result, AXI, scan, clocks and resets
north     none   0      no pins, the neighbour's edge
========= ====== ====== ================================================

The cluster has 2,731 signal pins. The link pins span heights 17.052 um to
341.484 um, and the south pins run from 47.676 um to 147.516 um, with
``core_clk`` at 98.192 um on M7 and ``axi_clk`` at 98.316 um on M5. The 675
south pins are 259 of ``result_*``, 258 of ``load_*``, 112 of ``s_axi_*``,
41 of ``scan_*``, ``irq``, the two clocks and the two resets. The supply pins
are the eight M9 straps of each net, 1.6 um wide at a 25 um pitch, running
the core's full height.

==============================
9  Power hookup and IR drop
==============================

9.1  Grids
----------

The tile's grid is built by ``flow/tile/pdn.tcl``. It has M1 and M2 rails of
0.018 um on every row, M5 straps of 0.120 um every 2.7 um, and M6 straps of
0.288 um every 5.4 um, which run to the boundary and are the tile's supply
pins. The M5 straps are 2.7 um apart because at 5.4 um the rails carried the
clock root buffers' current 4 um to the next strap and VSS dropped 0.54%.
Over the banks, M5 straps every 2.7 um join the banks' horizontal M4 supply
strips to the M6 straps.

The top's grid is built by ``flow/cluster/pdn.tcl``. The spine and the edge
strips have rails of their own and M5 and M6 straps at 2.16 um and 5.4 um,
which stop at the tile halos. Over the whole die run M7 straps of 0.544 um
every 10.8 um, M8 straps of 1.6 um every 12.5 um and M9 straps of 1.6 um
every 25 um, the M9 straps being the block's supply pins. The M8 straps are
at half the M9 pitch because M8 spread the bumps' current least well: with
each layer's resistance halved in turn on cluster-r12's grid, the worst VDD
drop fell from 2.52% to 2.00% for M8 and only to 2.28% and 2.30% for M9 and
M7. The top reaches each
tile's M6 straps from M7. The V6 and V8 cuts are set to a pitch of 0.078 um
and 0.114 um, because the grid generator otherwise packs them closer than the
kit's spacing rules allow.

9.2  Bump model
---------------

The IR analysis of the top feeds each rail at bump sites, which
``flow/cluster/bumps.py`` derives from the floorplan database. The sites form
one array at half the bump pitch, 25 um, centred on the die. VDD takes the
sites whose column and row are both even and VSS those where both are odd, so
each rail sits on its own 50 um grid and neighbouring bumps alternate. Each
bump is a set of feed points every 2 um along the M9 straps inside a 16 um
pad, not one point, because a single point forces the whole bump current into
one via stack and overstates the drop near it. A bump whose pad misses every
strap of its rail is moved to the nearest strap. The die holds 28 bumps of
each rail with 8 points each, 224 feed points a rail, which stand in the
``[power]`` sources of ``signoff/ope_cluster.toml``. ``make ir-sources``
writes the table, and ``make check-ir-sources`` fails when the configuration
differs from a table generated afresh from the floorplan.

9.3  IR drop
------------

The specification's limit on static IR drop is 3% of the supply on each rail,
with 5 mW for each active SRAM. Because the drops of the two levels add, the
limit is shared as 0.5% inside the tile and 2.5% at the top. The tile's
analysis feeds each rail over its M6 pins, and the top's analysis takes each
tile as one instance drawing its power through those pins. The worst drops
measured by the sign-off command are given below.

======= ====== ======== ========== =============== =============== =============
Level   Rail   Share    Worst      Of 0.70 V       Of 0.63 V       Run
======= ====== ======== ========== =============== =============== =============
tile    VDD    0.5%     1.94 mV    0.278%          0.308%          tile-r13
tile    VSS    0.5%     2.10 mV    0.300%          0.333%          tile-r13
top     VDD    2.5%     13.09 mV   1.870%          2.078%          cluster-r14
top     VSS    2.5%     10.29 mV   1.470%          1.633%          cluster-r14
sum     VDD    3%       15.03 mV   2.148%          2.386%          both
sum     VSS    3%       12.39 mV   1.770%          1.967%          both
======= ====== ======== ========== =============== =============== =============

The tile's worst VDD drop is at bank 3 and its worst VSS drop at a clock
buffer of the register tree. The top's worst VDD drop is inside ``u_tile3``
and its worst VSS drop inside ``u_tile0``. Note that the sign-off command
takes its percentages of 0.70 V, the nominal supply, and every level passes
its share on that basis, and against the SS corner's 0.63 V as well. The
top's M8 straps run at 12.5 um since cluster-r13; with them at 25 um,
cluster-r9 read 2.496% on VDD (2.773% of 0.63 V). The same runs give
48.0 mW for one tile and 208.0 mW for the cluster.

==========================
10  Scan
==========================

Every flip-flop is a scan flip-flop, swapped in after synthesis and stitched
in placement order by the project's own odb script
(``flow/common/scan_insert.tcl``), and every clock gate takes ``scan_en`` on
its test enable. Chains never cross a clock domain, and the cluster brings all
twenty to south pins. Chains 0 to 15 run from the cluster's scan pins straight
into the tiles, and chains 16 to 19 belong to the spine. The chains and their
lengths are listed below, from the stitch reports of tile-r11 and
cluster-r11.

============ ===================== ========================== =================== ========
Chains       Domain                Cluster ports              Tile ports          Flops
============ ===================== ========================== =================== ========
4t + 0       ``u_tile<t>``         ``scan_in[4t]``            ``scan_in[0]``      921
4t + 1       ``u_tile<t>``         ``scan_in[4t+1]``          ``scan_in[1]``      922
4t + 2       ``u_tile<t>``         ``scan_in[4t+2]``          ``scan_in[2]``      921
4t + 3       ``u_tile<t>``         ``scan_in[4t+3]``          ``scan_in[3]``      922
16 to 18     spine, ``core_clk``   ``scan_in[18:16]``         none                1,696
19           spine, ``axi_clk``    ``scan_in[19]``            none                158
============ ===================== ========================== =================== ========

Each chain ends at the ``scan_out`` bit of the same number. A tile holds
3,686 scan flops and the spine 5,246. On cluster-r9 the spine's chains held
1,695, 1,695, 1,696 and 158 flops. The longest chain has 1,696 flops, so one
load or unload takes 1,696 shift cycles, or 16.96 us at 100 MHz.

Each ASAP7 scan flop passes the complement of its scan input to its output, so
flop k of a chain, counting from 1 at the input, holds the input bit inverted
k times. The stitch puts one inverter ahead of the output of a chain of odd
length and two ahead of one of even length, so every chain passes its input to
its output unchanged, and each scan input meets a buffer of its own ahead of
the first flop. ``make check-scan`` and ``make check-scan-final`` shift a
pattern through every chain of both levels in simulation, on the placed and
the final databases.

======================================
11  Figures that are estimates
======================================

Some figures rest on an abstract view or on the SRAM's typical-only model, and
are estimates, as follows.

- Top timing, in the flow and in the sign-off run of the top, times each tile
  on its Liberty view, which is an abstract of its timing. Flat timing over
  both levels (``make flat-timing``) reads the tile's netlist and SPEF
  instead, and is the check across the boundary.
- The SRAM ``fakeram_256x64`` has a typical view only. It is used at every
  corner, derated by 10% (0.90 early and 1.10 late), so every path through a
  bank, at both levels, is an estimate.
- Power and IR drop are computed at TT, with each active bank counted at the
  specification's 5 mW rather than from the SRAM model.
- The top's clock figures of section 7.4 are on placement parasitics, and the
  tile's port slacks of section 6.2 are the flow's own session, not a sign-off
  run.

==========================================
12  Readout ECO and hand-off
==========================================

12.1  The ECO
-------------

The design delivered is the design after the rounding ECO (the ECO design).
Its readout rounds half to even and then saturates to -32768 to 32767, and no
other step changes a result value. After the frozen cluster closes, readout
rounding changes from round half up to round half to even, as the
specification's section 2.4 defines. The change is made as an ECO on the
tile's routed database, with the outline, pins and budgets unchanged, and the
same ECO tile is used in all four placements. The frozen RTL and scripts stay
as they are, so ``make`` still rebuilds the frozen databases.

The RTL and testbench changes are patches in ``eco/``
(``rtl_round_half_even.patch`` and ``tb_round_half_even.patch``). ``make
eco-src`` applies them to a fresh copy of the sources in ``build/eco/src``,
and ``make eco-bench`` runs the testbench on that copy at both levels. The
tile's ECO stage (``flow/tile_eco/``) synthesizes the patched RTL with the
frozen tile's settings, copies the changed register cones into the routed tile
(``patch.py``), places only the new cells with every other cell locked
(``place.tcl``), sizes the new cone with an 80 ps margin before routing,
takes up the wires of the nets with new or lost pins and routes them
incrementally among the tile's routed wires, where the detailed router moves
only the neighbours its repair needs (``route.tcl``), swaps each cell on a
path within 15 ps of setup at SS for the SLVT cell of the same footprint,
checks the routed patch's timing on extracted parasitics, and then fills,
streams and writes the views with the frozen tile's own scripts. The swap
keeps every wire, because the kit's Vt flavours of a cell differ only in
their implant layers. The top's ECO stage
(``flow/cluster_eco/``) times the frozen top on the ECO tile's views in each
mode and corner. A top that meets timing there keeps every cell and wire:
its database is read again from the frozen top's DEF against the ECO tile's
abstract (``assemble.tcl``), so that the four tile instances are placements
of the ECO tile. Otherwise one repair round runs on the frozen top's routed
database before fill. Both stages are run by ``make
tile-eco cluster-eco-round``, and each has its own sign-off configuration
(``signoff/ope_tile_eco.toml`` and ``ope_cluster_eco.toml``) with the same
limits.

Both bases keep their spare-cell groups (specification, section 8.5), and no
change uses them. The scripts and patches of a metal-only change with those
cells (``flow/tile_metal_eco/`` and ``eco/metal/``) are outside the build and
run at commit 2e82ac5.

From a clean checkout the ECO databases are rebuilt by ``make signoff``,
which builds the frozen levels, the ECO tile and the ECO top and runs every
sign-off step, or by ``make tile-final tile-views cluster-final tile-eco
cluster-eco-round`` for the databases alone. The figures of the ECO runs
are in the README and in the run records of ``runs/``.

12.2  Hand-off
--------------

``make handoff`` (``flow/handoff.mk``) collects the hand-off views of the ECO
tile and the ECO cluster into ``build/handoff/``, as listed below, and writes
``manifest.txt`` there with one row a file that gives its size, SHA-1, level,
corner, mode and the file or script that made it.

=============== ============================================ =========================================
Level           Copied                                       Written
=============== ============================================ =========================================
``ope_tile``    GDS, LEF, netlist, Liberty and SPEF at SS,   SDC of ``func`` and ``shift`` at SS, TT
                TT and FF                                    and FF by ``flow/common/handoff_sdc.tcl``
``ope_cluster`` GDS, netlist                                 LEF and SPEF at SS, TT and FF by
                                                             ``flow/cluster_eco/views.tcl``, Liberty
                                                             at SS, TT and FF by
                                                             ``flow/cluster_eco/model.tcl``, SDC of
                                                             ``func`` and ``shift`` at SS, TT and FF
                                                             by ``flow/common/handoff_sdc.tcl``
=============== ============================================ =========================================

The cluster's timing models are written one corner a session, flat with the
ECO tile's netlist and parasitics in all four places, from a copy of the
functional SDC without ``set_driving_cell``, because ``write_timing_model``
counts the driver into every arc, and with its port timing derated as
section 7.6 describes.

Each hand-off SDC is written for one level, mode and corner, in a session
that reads the routed database with that corner's Liberty and the
hand-off's SPEF and sources the project's SDC of the mode after the clock
tree. It is plain SDC that sources nothing. Clocks are propagated, and
every port budget carries ``-reference_pin`` of the register that the
sign-off run measures at that corner, the one nearest the mean clock
arrival, so that a budget counts from that register's clock arrival and not
from the edge at the port. A comment at the head of the file gives that pin
and its arrival for each clock. Read the SDC of the corner whose Liberty
and SPEF are loaded, one corner a session.

In ``shift`` the SDC holds ``scan_en`` at 1 on the pins that its buffer tree
reaches and leaves the ``SE`` pins of the clock gates free. A constant 1 on
``SE`` makes OpenSTA take the kit ICG's conditional falling arc and drop its
one rising arc, so the registers behind the gate would lose their clock.
The gates are transparent in that mode, so the result is the sign-off
run's.

``make handoff-check`` times each level alone in ``sta`` on the hand-off's
netlist, SPEF and SDC with the kit's Liberty (and, for the cluster, the
hand-off's tile Liberty), and compares the worst setup slack at SS and hold
slack at FF of the paths from inputs, to outputs and to the other endpoints
with the sign-off run, in both modes, to within 0.5 ps.
``make handoff-check-fault`` reads the project's unresolved SDC in place of
the hand-off's and must fail.

In release 1.6 the budgets count from these clock arrivals at the reference
registers, from the edge at the clock pin:

============  ==========  ==========  ==========
Clock         SS          TT          FF
============  ==========  ==========  ==========
tile          219.5 ps    163.0 ps    131.5 ps
``core_clk``  446.5 ps    340.4 ps    279.7 ps
``axi_clk``   450.1 ps    331.8 ps    262.3 ps
============  ==========  ==========  ==========

The tile's row is its ``core_clk`` on the ECO tile tile-eco-r30, and the
other two are the cluster's on its ECO top. ``make handoff-check`` on that
hand-off gave each of the 24 worst slacks of the sign-off runs to 0.0 ps
and no failure, and ``make handoff-check-fault`` failed as it must, with 14
failures (run record of release 1.6, section 5).

12.3  Figures of the ECO design
-------------------------------

The ECO tile of release 1.6 (tile-eco-r30) adds 560 cells to the routed
frozen tile and removes 155, with 1,170 nets routed again, and the top meets
timing on its views with every cell and wire of the frozen top kept. The
table below gives the sign-off figures of the four levels. Area is the
standard-cell area, power is at TT on the workload (the cluster's with its
four tiles), setup at SS and hold at FF, in both modes.

===================  ======  =========  ========  ========  ========
Level                Cells   Area, um2  Setup     Hold      Power
===================  ======  =========  ========  ========  ========
``ope_tile``         32,669  4,290.6    +19.4 ps  +8.7 ps   47.1 mW
``ope_tile_eco``     33,074  4,329.7    +20.4 ps  +9.5 ps   47.3 mW
``ope_cluster``      29,187  4,111.5    +18.9 ps  +11.5 ps  204.2 mW
``ope_cluster_eco``  29,187  4,111.5    +18.9 ps  +11.0 ps  204.6 mW
===================  ======  =========  ========  ========  ========

Flat timing over both levels after the ECO gives +18.9 ps of setup at SS and
+11.6 ps of hold at FF, with 32.0 ps of port register skew at SS and 26.6 ps
at FF. The cluster holds 3,995 hold buffers (811 a tile, 751 at the top).
Release 1.6's hand-off, written by ``make handoff`` at 46e4670, carries the
ECO design with the SDCs of section 12.2.
