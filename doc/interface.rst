.. ============================================================================
.. interface.rst : ports, registers and transfer rules
.. ============================================================================

==============================================
Outer-Product Engine Cluster Interface
==============================================

The cluster ``ope_cluster`` is reached through two 257-bit links in each
direction, a 256-bit load stream, a 256-bit result stream, an AXI4-Lite
register port and twenty scan chains. Each of its four ``ope_tile`` instances
has two feedthroughs and a 64-bit load port, a 128-bit result port and a
command port toward the spine. Formats, word orders and the scheduler are
defined in the Outer-Product Engine Cluster Specification, and the sections
cited here are those of that document.

====================
1  Conventions
====================

Every stream uses a valid/ready handshake. A transfer takes place on a rising
edge of its clock at which both valid and ready are 1. Once valid is 1 it stays
1, with the data unchanged, until the transfer. Ready may change at any time
and never depends combinationally on valid. Every output of ``ope_cluster``
comes from a register, except the tied-off ``scan_out`` bits before stitching
and ``result_data`` and ``result_last``, which are selected between two
registers by a registered pointer.

Budgets are external delays at SS against the named clock, counted from the
mean clock arrival at the level's clock pin. The minimum delay is 0 for every
port. In the tables, "in" and "out" give the direction and widths are in bits.

====================
2  Cluster ports
====================

2.1  Clocks and resets
----------------------

The clocks and resets enter at the south edge, as listed below.

=============== ===== ===== ============ ====== =====================
Name            Dir   Width Clock        Edge   Budget
=============== ===== ===== ============ ====== =====================
``core_clk``    in    1     clock        south  1.000 ns period
``axi_clk``     in    1     clock        south  2.000 ns period
``core_rst_n``  in    1     ``core_clk`` south  400 ps input
``axi_rst_n``   in    1     ``axi_clk``  south  400 ps input
=============== ===== ===== ============ ====== =====================

Both resets are active low and synchronous to their own clock. Their effects
and minimum lengths are given in section 7 of the specification.

2.2  Links
----------

The four link directions are listed below. Link 0 crosses the lower row of
tiles and link 1 the upper row.

=========================== ===== ===== ============ ====== ==============
Name                        Dir   Width Clock        Edge   Budget
=========================== ===== ===== ============ ====== ==============
``west_in_valid0``          in    1     ``core_clk`` west   500 ps input
``west_in_data0``           in    256   ``core_clk`` west   500 ps input
``west_in_valid1``          in    1     ``core_clk`` west   500 ps input
``west_in_data1``           in    256   ``core_clk`` west   500 ps input
``west_out_valid0``         out   1     ``core_clk`` west   500 ps output
``west_out_data0``          out   256   ``core_clk`` west   500 ps output
``west_out_valid1``         out   1     ``core_clk`` west   500 ps output
``west_out_data1``          out   256   ``core_clk`` west   500 ps output
``east_in_valid0``          in    1     ``core_clk`` east   400 ps input
``east_in_data0``           in    256   ``core_clk`` east   400 ps input
``east_in_valid1``          in    1     ``core_clk`` east   400 ps input
``east_in_data1``           in    256   ``core_clk`` east   400 ps input
``east_out_valid0``         out   1     ``core_clk`` east   400 ps output
``east_out_data0``          out   256   ``core_clk`` east   400 ps output
``east_out_valid1``         out   1     ``core_clk`` east   400 ps output
``east_out_data1``          out   256   ``core_clk`` east   400 ps output
=========================== ===== ===== ============ ====== ==============

A word on ``west_in_*0`` sampled at edge t appears on ``east_out_*0`` after
edge t+2, and the same holds for every other direction and link. The valid
output follows the valid input on every cycle. The data output changes only
after a cycle with valid 1 and otherwise holds the last valid word. Links have
no ready, and they run during and after every reset with the same latency.

2.3  Load and result streams
----------------------------

The streams are listed below.

================ ===== ===== ============ ====== ==============
Name             Dir   Width Clock        Edge   Budget
================ ===== ===== ============ ====== ==============
``load_valid``   in    1     ``core_clk`` south  450 ps input
``load_data``    in    256   ``core_clk`` south  450 ps input
``load_ready``   out   1     ``core_clk`` south  450 ps output
``result_valid`` out   1     ``core_clk`` south  450 ps output
``result_data``  out   256   ``core_clk`` south  450 ps output
``result_last``  out   1     ``core_clk`` south  450 ps output
``result_ready`` in    1     ``core_clk`` south  450 ps input
================ ===== ===== ============ ====== ==============

Lane t of ``load_data`` (bits 64t+63 to 64t) carries the words of
``u_tile<t>``. A beat is taken whole, and ``load_ready`` is 1 only while all
four lane FIFOs have space and the spine's registered core reset is released.
``load_ready`` does not depend on ``load_valid``, and every cycle in which it
is 1 is counted as a taken beat. While a tile stalls, ``load_ready`` can
therefore fall after a cycle in which no beat was offered. While every tile
takes its lane words, ``load_ready`` stays 1 and the port takes one beat a
cycle.
The result stream carries for each group, for each block b in row-major order,
beat 2b as {tile 1 block, tile 0 block} with tile 0 in bits 127:0 and beat 2b+1
as {tile 3 block, tile 2 block}. ``result_last`` is 1 on the last beat of each
batch. ``result_valid`` is 0 while the spine's registered core reset is
asserted.

2.4  AXI4-Lite and interrupt
----------------------------

The register port is an AXI4-Lite slave with 12-bit addresses and 32-bit data,
listed below.

=================== ===== ===== ============ ====== ==============
Name                Dir   Width Clock        Edge   Budget
=================== ===== ===== ============ ====== ==============
``s_axi_awvalid``   in    1     ``axi_clk``  south  900 ps input
``s_axi_awaddr``    in    12    ``axi_clk``  south  900 ps input
``s_axi_awprot``    in    3     ``axi_clk``  south  900 ps input
``s_axi_awready``   out   1     ``axi_clk``  south  900 ps output
``s_axi_wvalid``    in    1     ``axi_clk``  south  900 ps input
``s_axi_wdata``     in    32    ``axi_clk``  south  900 ps input
``s_axi_wstrb``     in    4     ``axi_clk``  south  900 ps input
``s_axi_wready``    out   1     ``axi_clk``  south  900 ps output
``s_axi_bvalid``    out   1     ``axi_clk``  south  900 ps output
``s_axi_bresp``     out   2     ``axi_clk``  south  900 ps output
``s_axi_bready``    in    1     ``axi_clk``  south  900 ps input
``s_axi_arvalid``   in    1     ``axi_clk``  south  900 ps input
``s_axi_araddr``    in    12    ``axi_clk``  south  900 ps input
``s_axi_arprot``    in    3     ``axi_clk``  south  900 ps input
``s_axi_arready``   out   1     ``axi_clk``  south  900 ps output
``s_axi_rvalid``    out   1     ``axi_clk``  south  900 ps output
``s_axi_rdata``     out   32    ``axi_clk``  south  900 ps output
``s_axi_rresp``     out   2     ``axi_clk``  south  900 ps output
``s_axi_rready``    in    1     ``axi_clk``  south  900 ps input
``irq``             out   1     ``axi_clk``  south  900 ps output
=================== ===== ===== ============ ====== ==============

``s_axi_awprot``, ``s_axi_arprot`` and ``s_axi_wstrb`` are ignored, and every
write writes all 32 bits. BRESP and RRESP are always OKAY (0).

2.5  Scan
---------

The scan ports are listed below. They are constrained in both modes, with
100 ps in ``func`` and 400 ps against the 10 ns clocks of ``shift``.

=================== ===== ===== ============ ====== ==============================
Name                Dir   Width Clock        Edge   Budget, ``func`` / ``shift``
=================== ===== ===== ============ ====== ==============================
``scan_en``         in    1     none         south  held by case analysis
``scan_in[18:0]``   in    19    ``core_clk`` south  100 ps / 400 ps input
``scan_in[19]``     in    1     ``axi_clk``  south  100 ps / 400 ps input
``scan_out[18:0]``  out   19    ``core_clk`` south  100 ps / 400 ps output
``scan_out[19]``    out   1     ``axi_clk``  south  100 ps / 400 ps output
=================== ===== ===== ============ ====== ==============================

``scan_en`` is held at 0 by case analysis in ``func`` and at 1 in ``shift``,
so it has no timed path in either mode.
Bits 4t+3 to 4t belong to ``u_tile<t>``, bits 18 to 16 to the spine's
``core_clk`` chains and bit 19 to its ``axi_clk`` chain. ``scan_out`` is 0 in
the RTL and is connected when the chains are stitched.

====================
3  Tile ports
====================

The tile's ports are listed below. Every port is on ``core_clk``. The outer
edge faces the die edge and the inner edge faces the spine. Budgets are derived
in section 9 of the specification.

============================ ===== ===== ====== ============================
Name                         Dir   Width Edge   Budget
============================ ===== ===== ====== ============================
``core_clk``                 in    1     inner  clock, 1.000 ns period
``rst_n``                    in    1     inner  400 ps input
``scan_en``                  in    1     inner  held by case analysis
``scan_in``                  in    4     inner  400 ps input
``scan_out``                 out   4     inner  400 ps output
``outer_in_valid``           in    1     outer  550 ps input
``outer_in_data``            in    256   outer  550 ps input
``inner_out_valid``          out   1     inner  400 ps output
``inner_out_data``           out   256   inner  400 ps output
``inner_in_valid``           in    1     inner  400 ps input
``inner_in_data``            in    256   inner  400 ps input
``outer_out_valid``          out   1     outer  550 ps output
``outer_out_data``           out   256   outer  550 ps output
``cmd_valid``                in    1     inner  400 ps input
``cmd_ready``                out   1     inner  400 ps output
``cmd_data``                 in    11    inner  400 ps input
``load_valid``               in    1     inner  400 ps input
``load_ready``               out   1     inner  400 ps output
``load_data``                in    64    inner  400 ps input
``result_valid``             out   1     inner  400 ps output
``result_ready``             in    1     inner  400 ps input
``result_data``              out   128   inner  400 ps output
``stat_corrected``           out   2     inner  400 ps output
``stat_uncorrected``         out   2     inner  400 ps output
``cfg_inject_arm``           in    1     inner  400 ps input
``cfg_inject_pos0``          in    6     inner  400 ps input
``cfg_inject_pos1``          in    6     inner  400 ps input
``cfg_inject_double``        in    1     inner  400 ps input
============================ ===== ===== ====== ============================

Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs load 4 fF. The tile
registers ``rst_n`` once more before use. The feedthrough outputs come from
one register each, and every other output except ``scan_out`` comes from a
register or from registered state through little logic.

The command word has the fields below.

========== =========== =====================================
Bits       Field       Meaning
========== =========== =====================================
1:0        m_code      M = 2 (m_code + 1)
3:2        n_code      N = 2 (n_code + 1)
6:4        k_code      K = k_code + 1
10:7       shift       readout shift s
========== =========== =====================================

``cmd_ready`` is 1 while a product slot is free and the tile is out of reset.
``load_ready`` is 0 while the tile is in reset, while no accepted product is
waiting for words, and while the load unit's buffer is full. ``cmd_ready`` and
``load_ready`` are 0 after every edge that samples ``rst_n`` low and after the
first edge that samples it high. ``rst_n`` must be low for at least 8
``core_clk`` cycles, as ``core_rst_n`` (specification, section 7.4). Status
and injection bits are as follows.

======================= ==================================================
Bit                     Meaning
======================= ==================================================
``stat_corrected[0]``   the column decoder corrected a word this cycle
``stat_corrected[1]``   the row decoder corrected a word this cycle
``stat_uncorrected[0]`` the column decoder found an uncorrectable word
``stat_uncorrected[1]`` the row decoder found an uncorrectable word
``cfg_inject_arm``      one-cycle pulse that arms injection
``cfg_inject_pos0``     first bit to invert, 0 to 63 of the stored word
``cfg_inject_pos1``     second bit to invert
``cfg_inject_double``   1 inverts both positions, 0 only ``pos0``
======================= ==================================================

``cfg_inject_pos0``, ``cfg_inject_pos1`` and ``cfg_inject_double`` are sampled
with the arm pulse.

The accumulator file has five read paths. Each of the four accumulate read
ports serves one MAC position and selects one of the four block slots. The
fifth path serves readout and reads all four entries of one complete block
slot through a 4:1 block selection. Readout therefore never takes a read port
from accumulation, and a block can be read out in the same cycle that another
block slot accumulates.

====================
4  Register map
====================

4.1  Map
--------

The registers are listed below. Address bits 1:0 are ignored. Unmapped
addresses read 0 and ignore writes, write-only registers read 0, and bits of a
register outside its fields read 0. The domain column tells where the value is
held, and "core write" marks a write that crosses to ``core_clk``.

========= ================= ====== ============ ============
Offset    Name              Access Domain       Reset value
========= ================= ====== ============ ============
0x000     ID                RO     constant     0x4F504531
0x004     STATUS            RO     core         0x00000000
0x008     IRQ_ENABLE        RW     AXI          0x00000000
0x00C     ERR_STICKY        RO     core         0x00000000
0x010     ERR_CLEAR         WO     core write   0x00000000
0x014     INJECT            RW     core write   0x00000000
0x020     DESC_SHAPE        RW     AXI          0x00000000
0x024     DESC_BATCH        RW     AXI          0x00000000
0x028     DESC_PUSH         WO     core write   0x00000000
0x030     DONE              RO     core         0x00000000
0x040+4t  ERR_CORR_t        RO     core         0x00000000
0x050+4t  ERR_UNCORR_t      RO     core         0x00000000
========= ================= ====== ============ ============

4.2  Fields
-----------

STATUS has the fields below. Bits 9 and 10 are the AXI side's own view.

======= ==================== ===============================================
Bits    Field                Meaning
======= ==================== ===============================================
4:0     queue_count          descriptors in the queue, 0 to 16
8       queue_full           the queue holds 16 descriptors
9       core_reset_seen      the AXI side sees the core reset asserted
10      core_write_pending   a core-domain write has not yet been taken
12      busy                 the queue is not empty, or a product or result
                             is in flight
======= ==================== ===============================================

IRQ_ENABLE, ERR_STICKY and ERR_CLEAR have one bit per tile, as follows.

============ ======= ======================================================
Register     Bits    Meaning of bit t
============ ======= ======================================================
IRQ_ENABLE   3:0     ERR_STICKY[t] drives ``irq``
ERR_STICKY   3:0     tile t has seen an uncorrectable event
ERR_CLEAR    3:0     writing 1 clears ERR_CORR_t, ERR_UNCORR_t and ERR_STICKY[t]
============ ======= ======================================================

``irq`` is the output of an ``axi_clk`` register that samples the OR over t of
ERR_STICKY[t] and IRQ_ENABLE[t] on every edge.

INJECT has the fields below. Every write arms injection in the chosen tile,
and a read returns the last written value, held on the AXI side.

======= ========= =========================================================
Bits    Field     Meaning
======= ========= =========================================================
5:0     pos0      first bit to invert, 0 to 63 of the stored word
13:8    pos1      second bit to invert
16      double    1 inverts pos0 and pos1, 0 inverts pos0 only
21:20   tile      tile whose next encoded load word is changed
======= ========= =========================================================

The descriptor registers have the fields below. DESC_PUSH takes the current
DESC_SHAPE and DESC_BATCH into the queue on any write, whatever the data.

=========== ======= ======== ==============================
Register    Bits    Field    Meaning
=========== ======= ======== ==============================
DESC_SHAPE  1:0     m_code   M = 2 (m_code + 1)
DESC_SHAPE  3:2     n_code   N = 2 (n_code + 1)
DESC_SHAPE  6:4     k_code   K = k_code + 1
DESC_SHAPE  11:8    shift    readout shift s
DESC_BATCH  7:0     tag      returned in DONE
DESC_BATCH  15:8    groups   G = groups + 1
=========== ======= ======== ==============================

The design delivered is the design after the rounding ECO (the ECO design).
Every result component of a batch is its 28-bit sum divided by 2^s, with s
from DESC_SHAPE, rounded half to even and then saturated to -32768 to 32767,
and no other step changes it. The frozen design rounds half up, which differs
only at a tie whose lower neighbour is even. Section 2.4 of the specification
gives both rules and the cases to verify.

DONE and the error counters have the fields below.

=============== ======= ==========================================================
Register        Bits    Meaning
=============== ======= ==========================================================
DONE            7:0     tag of the last batch whose last result beat has left
DONE            31:16   batches completed, modulo 2^16
ERR_CORR_t      15:0    corrected events of tile t, saturating at 0xFFFF
ERR_UNCORR_t    15:0    uncorrectable events of tile t, saturating at 0xFFFF
=============== ======= ==========================================================

A counter adds the cycle's events of its tile, which are 0, 1 or 2 because
each tile has two decoders. The spine registers the tiles' ``stat_*`` bits
before it counts them, so an event that a tile reports in the cycle after edge
t changes the counter and the sticky bit at edge t+2, one cycle later than a
direct count would. ``irq`` follows at the next ``axi_clk`` edge. An event is counted on every read of a faulty
word. A column word is read once for each of the N/2 blocks of its block row
and a row word once for each of the M/2 blocks of its block column, so one
injected word of either kind produces N/2 or M/2 events. An inversion of a
check bit (48 to 54) is a corrected event, and an inversion of a bit from 55 to
63 is never seen. When double is 1 and pos0 equals pos1 the two inversions
cancel and the word is stored unchanged.

====================
5  AXI transfers
====================

5.1  Writes
-----------

AW and W are each taken into a one-entry buffer, with registered AWREADY and
WREADY. A write is performed on the first edge at which both buffers are full
and no B response is outstanding, and BVALID rises with the perform and stays 1
until BREADY. A write waits for the edge after the one at which the previous B
response is taken. With AW and W both accepted on edge a, the write is
performed on edge a+1. AWREADY and WREADY are 0 while any of the following
holds:

- the AXI reset is asserted,
- a core reset is seen,
- the descriptor queue is full,
- a core-domain write is pending,
- their own buffer is full.

A write to a core-domain register is performed only while no core reset is
seen, no earlier core-domain write is pending and, for DESC_PUSH, the queue is
not full. A transfer accepted on the edge at which one of these conditions
arises waits in its buffer until the condition clears, and its B response waits
with it. The core side takes a performed core-domain write on the next
``core_clk`` edge, so its effect is visible before the following ``axi_clk``
edge.

5.2  Reads
----------

ARREADY is registered and is 1 while no read is held and no R response is
outstanding. For a read accepted on edge a, RDATA is registered on edge a+1
from the values held just before that edge, and RVALID rises with it. A read
returns the new value of a written register when it is accepted on or after the
edge at which the write's BVALID rises, and the old value when it is accepted
earlier. A read and a write of one register accepted on the same edge therefore
return the value before the write.

5.3  Around a reset
-------------------

The spine's port registers are cleared from the reset pins themselves, one
cycle ahead of the registered resets ``core_rst_q`` and ``axi_rst_q``, as listed
below. The rest of the spine is cleared from the registered resets.

================================================== ================
Port registers                                     Cleared from
================================================== ================
``load_ready``, ``result_valid``                   ``core_rst_n``
``s_axi_awready``, ``s_axi_wready``,               ``axi_rst_n``
``s_axi_bvalid``, ``s_axi_arready``,
``s_axi_rvalid``, ``irq``
================================================== ================

Let e0 be the first edge of the port's clock that samples its reset pin low.
The ready and valid outputs above are 0 from e0 on, so no transfer takes
place at a later edge while the reset is asserted. A transfer at e0 itself
still completes, because the outputs held their old values until that edge.
A load beat or an AW, W or AR transfer taken at e0 is then discarded when the
registered reset clears the buffers at the next edge, and it receives no
response. A result beat or an R or B response taken at e0 has been delivered.

Let r0 be the first edge that samples the pin high again. The ready registers
take their normal values at r0, so the first transfer after a reset is
accepted on edge r1, the second edge after the pin rises. This holds for
``load_ready`` after a core reset and for AWREADY, WREADY and ARREADY after an
AXI reset. A core-domain write presented in the first cycle after a core reset
ends waits until the AXI side no longer sees the reset and is then performed
with its normal effect. The tiles take the words of the first load beat once a
product has been dispatched.

=========================================
6  Requests that meet
=========================================

The table below gives the outcome, or states that the order is free, wherever
two requests can meet on one address or resource.

+------------------------------------+-----------------------------------------------------------+
| Case                               | Outcome                                                   |
+====================================+===========================================================+
| A load write and a compute read    | The step of the oldest ready product wins and the load    |
| want the same bank in one cycle.   | waits, unless a younger ready product in the other pair   |
|                                    | has an issuable step. That step then issues and the load  |
|                                    | writes. The order is otherwise free, and results never    |
|                                    | depend on it.                                             |
+------------------------------------+-----------------------------------------------------------+
| An AXI write and read of one       | The read returns the value before the write. A read       |
| register are accepted on one edge. | accepted on or after the edge at which BVALID rises       |
|                                    | returns the new value.                                    |
+------------------------------------+-----------------------------------------------------------+
| DESC_PUSH while the queue holds 16 | AWREADY and WREADY stay 0, so the push and every later    |
| descriptors.                       | write wait until dispatch takes a descriptor. Nothing is  |
|                                    | lost or dropped.                                          |
+------------------------------------+-----------------------------------------------------------+
| DESC_PUSH during a core reset.     | AWREADY and WREADY stay 0 while the reset is seen. A push |
|                                    | accepted on the edge at which the reset becomes seen      |
|                                    | waits in its buffer and is performed after the reset,     |
|                                    | with its B response.                                      |
+------------------------------------+-----------------------------------------------------------+
| A core-domain write is pending     | The request is dropped in a core reset, an AXI reset or   |
| when a reset starts.               | both. Its B response was already OKAY, so software must   |
|                                    | write it again after the reset. No other write is         |
|                                    | created or repeated.                                      |
+------------------------------------+-----------------------------------------------------------+
| A write is accepted but not yet    | An AXI reset discards it with the buffers and its B       |
| performed when an AXI reset starts.| response.                                                 |
+------------------------------------+-----------------------------------------------------------+
| Both decoders of a tile report an  | The counter adds 2. A corrected event on one decoder and  |
| event in one cycle.                | an uncorrectable one on the other add 1 to each counter.  |
|                                    | A counter at 0xFFFE or 0xFFFF becomes 0xFFFF.             |
+------------------------------------+-----------------------------------------------------------+
| An event and ERR_CLEAR of its tile | The counter becomes that cycle's count and the sticky bit |
| take effect in one cycle.          | that cycle's uncorrectable event, so no event is lost.    |
+------------------------------------+-----------------------------------------------------------+
| A sticky bit sets while IRQ_ENABLE | ``irq`` follows the values sampled at the next            |
| is written.                        | ``axi_clk`` edge. The order is free within that edge.     |
+------------------------------------+-----------------------------------------------------------+
| INJECT is written while the tile   | The changed word is the word encoded in the cycle the arm |
| is encoding load words.            | takes effect or a later one. The order is free, so        |
|                                    | software arms injection only while the tile's load stream |
|                                    | is idle.                                                  |
+------------------------------------+-----------------------------------------------------------+
| INJECT is written again before the | One word is changed, with the fields of the last write.   |
| armed word arrives.                |                                                           |
+------------------------------------+-----------------------------------------------------------+
| ``result_ready`` is 0 while all    | Each tile's result FIFO fills and then holds its readout, |
| four tiles finish blocks.          | which stalls its scheduler and in time its load port.     |
|                                    | ``result_valid``, ``result_data`` and ``result_last``     |
|                                    | stay stable. No beat is lost, repeated or reordered, and  |
|                                    | the links are not affected.                               |
+------------------------------------+-----------------------------------------------------------+
| A push and a dispatch of the       | Both take place, and the queue count is unchanged.        |
| oldest descriptor in one cycle.    |                                                           |
+------------------------------------+-----------------------------------------------------------+
| A link word arrives in the first   | The word passes with the normal latency, because link     |
| cycle after a reset.               | registers are not reset.                                  |
+------------------------------------+-----------------------------------------------------------+
