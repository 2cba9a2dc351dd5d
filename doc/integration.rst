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
must be held at 0.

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

The resets may be applied and released in either order and may overlap in any
way, and one pulse of 8 ns or more on both meets both minimums. The clocks must
run during reset, because both resets are synchronous and the link registers
flush only on clock edges.

A core reset alone clears the descriptor queue, every tile, the load and
result stream state, the error counters and DONE. Beats of a batch cut by the
reset are discarded, and that batch never completes, so the load source and
the result consumer must restart at a batch boundary. The AXI-side registers
keep their values. An AXI reset alone clears the AXI side, including
IRQ_ENABLE, the descriptor registers and ``irq``, while queued and running
batches continue and their results still leave. A core-domain write still
pending when either reset starts is dropped although its B response was OKAY,
so software must repeat it. The links are never reset and pass words with
their normal latency during and after every reset.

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

The specification's sign-off goal of 12.8 on these figures was set for four
MACs and is not met with two, so it stays open. With four MACs the bench gave
14.392 and 14.847.

A tile receives one load word per cycle, and the result port carries two
blocks per cycle for the four tiles. With two MACs neither limit falls below
the peak of 8 for any shape, so products with K = 1, or with M and N of 2, run
close to the peak. The model gives 7.725 for a run of 8x8x1 products.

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

The tile outline is 79.164 um x 159.300 um. It is set from the first
synthesis count and frozen at RTL freeze, after which outline, pins and
budgets never change, including for the readout ECO. The tile has pins on its
two long edges only and routes on M1 to M6, with its M6 straps as supply pins.
The top routes signals on M1 to M7 and uses M8 and M9 for power, with bumps at
a 50 um pitch per rail.

The tile is handed to the top as the views below.

=============== =================================================
View            Content
=============== =================================================
GDS             full layout of the routed tile
LEF             abstract with pins, obstructions and supply pins
Liberty         one timing model for each of SS, FF and TT
netlist         routed netlist with scan chains stitched
SPEF            extracted parasitics for flat timing
=============== =================================================

Each Liberty view is written in an OpenROAD session of its own, from an SDC
without ``set_driving_cell``, because a session that loads several corners can
write the fast view with the slow delays and hide hold misses at the top. The
Liberty views carry the tile's clock insertion delay, which the top's tree uses
to balance the tile clock pins against the spine's registers. The cluster is
handed off with the same views and one SDC for each mode. Until the routed
tile exists, the top is placed from a trial abstract of the placed tile, and
figures that rest on it are estimates.
