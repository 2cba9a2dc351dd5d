.. ============================================================================
.. spec.rst : outer-product engine cluster specification
.. ============================================================================

==========================================
Outer-Product Engine Cluster Specification
==========================================

====================
1  Design
====================

1.1  Function
-------------

The cluster computes batched small complex matrix products C = A x B, such as
Gram matrices and channel-times-precoder products, for the MIMO detector of a
baseband DSP. It is built in ASAP7 for a 1.0 GHz core clock. One hardened tile,
``ope_tile``, is placed four times as two mirrored pairs on either side of a
central spine. Each tile keeps its operands in four SEC-DED protected SRAM
banks and accumulates 2x2 blocks of C in an array of two complex MACs. The
spine takes batch descriptors over AXI4-Lite, splits the 256-bit operand load
stream into one 64-bit port per tile, and merges the tile results onto a
256-bit result stream. Two 257-bit links between the front end (west) and the
vector core (east) pass through the cluster, each through one row of tiles, in
exactly three cycles.

With two MACs per tile the peak throughput is 8 complex MACs per cycle, and an
even mix of 4x4 and 8x8 products must sustain at least 6.4. These are the
planned 16 and 12.8 scaled to the MAC count, as section 1.4 explains.

1.2  Levels and instances
-------------------------

The design has two sign-off levels, listed below.

=============== ========================= ============================ ============== ======================
Level           Kind                      Instances                    Planned cells  Macros
=============== ========================= ============================ ============== ======================
``ope_tile``    hardened partition        ``u_tile0`` to ``u_tile3``   28,000         4 x ``fakeram_256x64``
``ope_cluster`` top, spine as flat logic  1                            22,150 own     4 x ``ope_tile``
=============== ========================= ============================ ============== ======================

The spine's figure is its cell count after synthesis at RTL freeze, which
replaces the 14,000 planned, and section 5.5 gives it by unit.

Tile numbering is fixed by position, as the next table shows. Load lane t and
result source t belong to ``u_tile<t>``.

============ ============ =========== ========
Instance     Position     Orientation Link
============ ============ =========== ========
``u_tile0``  lower west   R0          link 0
``u_tile1``  lower east   MY          link 0
``u_tile2``  upper west   R0          link 1
``u_tile3``  upper east   MY          link 1
============ ============ =========== ========

1.3  Units
----------

The tile contains the following modules, one module per file in ``rtl/``.

======================== ===================================================
Module                   Function
======================== ===================================================
``ope_tile``             tile top, port registers, reset register
``ope_link_stage``       one registered feedthrough direction
``ope_cmd_queue``        eight product slots, shape, shift, bank pair, load state
``ope_load_unit``        load addressing, encoder, injection, bank writes
``ope_bank``             wrapper of one ``fakeram_256x64``
``ope_bank_sched``       choice of one compute step per cycle, load arbitration
``ope_operand_read``     bank select, two decoders, operand registers
``ope_secded_enc``       (55,48) encoder
``ope_secded_dec``       (55,48) decoder
``ope_cmac``             one pipelined complex multiplier
``ope_acc_rf``           16-entry accumulator file, four read and four write ports
``ope_readout``          shift, rounding, saturation, result FIFO and port
``ope_clock_gate``       wrapper of ``ICGx1_ASAP7_75t_R`` with test enable
======================== ===================================================

The spine is flat logic in ``ope_cluster`` and contains the following modules.

======================== ===================================================
Module                   Function
======================== ===================================================
``ope_cluster``          top, tile instances, link registers, reset registers
``ope_axi_regs``         AXI4-Lite slave on ``axi_clk``, domain crossing
``ope_desc_queue``       16-entry batch descriptor queue
``ope_dispatch``         product commands, group word and block counts
``ope_load_split``       input register, four lane FIFOs, stages to the upper tiles
``ope_result_merge``     four tile FIFOs, fixed-order pairing, ``result_last``
``ope_fifo``             generic synchronous FIFO, also used in the tile
======================== ===================================================

SRAMs and clock gates are reached only through their wrappers.

1.4  MAC count
--------------

The parameter ``MAC_COUNT`` of ``ope_tile`` sets the width of the MAC array,
and the permitted values are 2 and 4. Throughput scales with it. The value was
chosen from a trial synthesis of the tile at each count in
OpenROAD-flow-scripts, taking the count whose cell total comes nearest the
planned 28,000 cells per tile. The results are given below.

=========== ================ ================ ============ ==================
MAC_COUNT   Cells after      Over the 28,000  Peak of the  Required on the
            synthesis        planned          cluster      4x4 and 8x8 mix
=========== ================ ================ ============ ==================
2           29,652           1,652            8            6.4
4           35,904           7,904            16           12.8
=========== ================ ================ ============ ==================

``MAC_COUNT`` is therefore 2, the default of ``ope_tile``. The required
figure keeps the planned ratio of 80% of the peak, and the sign-off goals on
the bench figures (``bench_macs_per_cycle`` and
``bench_alternating_macs_per_cycle``) are 6.4. With two MACs every compute step takes two
cycles, as section 3.3 describes, and a product needs MNK/2 compute cycles
instead of MNK/4.

1.5  RTL freeze
---------------

The RTL is frozen from revision a9a4d53 of the repository on, and the tile
and cluster outlines of section 8.3 with it. Two changes were made after the
freeze, each for a setup miss that the sign-off report of run cluster-r9
showed on an input port of the cluster: the load split's levels and ready
register work from registered state (section 5.2), and the result merge's
output stage takes ``result_ready`` into four registers only (section 5.3).
The readout rounding of section 2.4 changes only by the ECO.

====================
2  Data formats
====================

2.1  Elements and words
-----------------------

A complex element has 12-bit two's complement I and Q, packed as {Q, I} with I
in the low bits. Bank and load words are laid out as follows.

=========== ============================== ====================================
Bits        Bank word                      Load lane word
=========== ============================== ====================================
11:0        e0.I                           e0.I
23:12       e0.Q                           e0.Q
35:24       e1.I                           e1.I
47:36       e1.Q                           e1.Q
54:48       check bits c[6:0]              ignored
63:55       written as 0, never read       ignored
=========== ============================== ====================================

Accumulators hold 28-bit two's complement I and Q. The complex product is (a +
jb)(c + jd) = (ac - bd) + j(ad + bc), and C[i][j] is the exact sum over k of
A[i][k] B[k][j]. Because the magnitude of every ac - bd is at most 2^23 and K
is at most 8, no accumulator can overflow. A result element has 16-bit I and Q,
packed {Q, I}.

2.2  Products and load word order
---------------------------------

A product has M and N in {2, 4, 6, 8} and K from 1 to 8. A is M x K and B is
K x N. Operands travel as words of two elements, as the next table defines.

================ =========== ============== ==============
Word             Index range e0             e1
================ =========== ============== ==============
column (bi, k)   bi < M/2    A[2bi][k]      A[2bi+1][k]
row (k, bj)      bj < N/2    B[k][2bj]      B[k][2bj+1]
================ =========== ============== ==============

The load of one product sends every column word, with k outer and bi inner,
and then every row word, with k outer and bj inner. A product therefore takes
K(M+N)/2 words.

2.3  Result blocks
------------------

The result of a product is sent as (M/2)(N/2) blocks of 2x2 elements, in
row-major order (bi outer, bj inner). A 128-bit block (bi, bj) is
{c11, c10, c01, c00} with c00 in bits 31:0, where cRC = C[2bi+r][2bj+c].

2.4  Readout
------------

Each 28-bit component x of a finished block is divided by 2^s, where s is the
product's shift (0 to 15), rounded to an integer and then saturated to the
range -32768 to 32767. No other step changes a result value. For s = 0 the
value is x. For s > 0 let h = 2^(s-1), q = floor(x / 2^s) and r = x - q 2^s,
so that r lies from 0 to 2^s - 1. The two designs round as follows.

- The frozen design rounds half up. The value is q + 1 when r >= h and q
  otherwise, which is floor((x + h) / 2^s), so a tie goes toward plus
  infinity.
- The design after the rounding ECO (the ECO design), which is the design
  delivered, rounds half to even. The value is q + 1 when r > h, or when
  r = h and q is odd, and q otherwise, so a tie goes to the even neighbour
  for either sign.

The two rules differ only at a tie (r = h) with q even, where half up gives
q + 1 and half to even gives q. Rounding comes before saturation, so a tie at
32767.5 becomes 32768 and then saturates to 32767 under both rules. The ECO is
made on the routed tile with the outline, pins and budgets unchanged. It
changes nothing else, so the rest of this document holds for both designs.
Release 1.6, commit 46e4670, signs off and hands off the ECO design with
this readout, and no step after it changes a result value.

The table below gives the cases that verification needs, each at every shift
of its range, with the results of the frozen design and of the ECO design. In
it 3h stands for three times h, and a tie is an odd multiple of h.

====================== ======== ============= ================ ======== ========
Case                   s        x             x / 2^s          Frozen   ECO
====================== ======== ============= ================ ======== ========
tie, q even            1 to 15  h             0.5              1        0
tie, q odd             1 to 15  3h            1.5              2        2
tie, q even            1 to 15  5h            2.5              3        2
tie, q odd             1 to 15  -h            -0.5             0        0
tie, q even            1 to 15  -3h           -1.5             -1       -2
tie, q odd             1 to 15  -5h           -2.5             -2       -2
tie, q even            1 to 15  253h          126.5            127      126
tie, q odd             1 to 15  255h          127.5            128      128
tie, q odd             1 to 15  -253h         -126.5           -126     -126
tie, q even            1 to 15  -255h         -127.5           -127     -128
not a tie              1 to 15  h - 1         0.5 - 2^-s       0        0
not a tie              1 to 15  h + 1         0.5 + 2^-s       1        1
not a tie              1 to 15  -h + 1        -0.5 + 2^-s      0        0
not a tie              1 to 15  -h - 1        -0.5 - 2^-s      -1       -1
not a tie              1 to 15  5h + 1        2.5 + 2^-s       3        3
not a tie              1 to 15  -5h - 1       -2.5 - 2^-s      -3       -3
exact                  1 to 15  6h            3                3        3
exact                  1 to 15  -6h           -3               -3       -3
tie, q even            1 to 10  65533h        32766.5          32767    32766
not a tie              1 to 10  65533h + 1    32766.5 + 2^-s   32767    32767
exact                  1 to 10  65534h        32767            32767    32767
not a tie              1 to 10  65535h - 1    32767.5 - 2^-s   32767    32767
tie, q odd, saturated  1 to 10  65535h        32767.5          32767    32767
exact, saturated       1 to 10  65536h        32768            32767    32767
not a tie              1 to 10  -65535h + 1   -32767.5 + 2^-s  -32767   -32767
tie, q even            1 to 10  -65535h       -32767.5         -32767   -32768
exact                  1 to 10  -65536h       -32768           -32768   -32768
tie, q odd             1 to 10  -65537h       -32768.5         -32768   -32768
not a tie, saturated   1 to 10  -65537h - 1   -32768.5 - 2^-s  -32768   -32768
no shift               0        1             1                1        1
no shift               0        -1            -1               -1       -1
no shift               0        3             3                3        3
no shift               0        12345         12345            12345    12345
no shift               0        -12345        -12345           -12345   -12345
no shift               0        32767         32767            32767    32767
no shift, saturated    0        32768         32768            32767    32767
no shift               0        -32768        -32768           -32768   -32768
no shift, saturated    0        -32769        -32769           -32768   -32768
no shift, saturated    0        2^24          2^24             32767    32767
no shift, saturated    0        -2^24         -2^24            -32768   -32768
least I, saturated     0        -2^26 + 2^14  -2^26 + 2^14     -32768   -32768
least Q, saturated     0        -2^26 + 2^15  -2^26 + 2^15     -32768   -32768
least I, saturated     1        -2^26 + 2^14  -2^25 + 2^13     -32768   -32768
least Q, saturated     1        -2^26 + 2^15  -2^25 + 2^14     -32768   -32768
====================== ======== ============= ================ ======== ========

The rows near the limits are given for s up to 10. Section 2.1 bounds the
magnitude of x by 2^26, which is 32768 at s = 11, so a product reaches the
limits at s = 11 only at the very top of that range and never at a larger
shift. The extremes that eight terms reach are -2^26 + 2^14 and 2^26 - 2^14
for ac - bd and -2^26 + 2^15 and 2^26 for ad + bc. The rows of the least I
and the least Q hold for that component, and every other row for both. A
block whose four elements mix these cases with ordinary values gives each
component its own result.

====================
3  Tile operation
====================

3.1  Product slots
------------------

A tile holds up to eight products. Products are numbered p in order of arrival,
and product p uses slot s = p mod 8. ``cmd_ready`` is 1 while a slot is free,
and a slot is freed when the last block of its product has left the accumulator
file for readout. A command carries the shape and shift of one product in
``cmd_data``, with the fields given in the Outer-Product Engine Cluster
Interface.

3.2  Bank mapping
-----------------

When a command is accepted the product is given a bank pair q, which is banks
2q and 2q+1. Operand A is stored in bank 2q and operand B in bank 2q+1, each at
word offset 32s. The addresses are as follows.

============== ======== ==========================
Word           Bank     Address
============== ======== ==========================
column (bi, k) 2q       32s + k(M/2) + bi
row (k, bj)    2q + 1   32s + k(N/2) + bj
============== ======== ==========================

Either operand needs at most 32 words (K = 8, M/2 = 4), and eight slots
of 32 words fill the 256-word bank exactly.

The tile keeps a sum for each pair, which is the total of MNK/4 over the
resident products of that pair. A product is resident from its acceptance until
its last compute step has issued. A new product takes the pair with the smaller
sum. On a tie it takes the pair that the previous product did not take, and
the first product after reset takes pair 0.

With the pair taken as p mod 2, this is the plain mapping by matrix index, in
which A of product p is matrix 2p, B is matrix 2p+1, and matrix m lies in bank
m mod 4. That mapping gives consecutive products disjoint pairs, so the next
product loads while the current one computes. With four MACs it fails when
shapes alternate at every product of a tile. An alternating run of 4x4x4 and
8x8x8 products then puts every 8x8x8 product in one pair, whose 64 writes and
128 compute cycles cannot overlap because each compute step reads both banks of
the pair. Two products then take 192 cycles and the cluster reaches
4 x (64 + 512) / 192 = 12.0 MACs per cycle. The selection by resident compute
steps sends the second 8x8x8 product to the pair that is not busy, and keeps
the matrix-index layout inside the pair.

With two MACs the pair choice no longer matters for this order. An 8x8x8
product takes 256 cycles, and in the 128 second cycles of its steps the banks
are free, which is room for the 64 writes of the next product in the same
pair. The
selection rule is kept at both MAC counts.

3.3  Scheduler
--------------

A product is ready when every one of its words has been written. A compute step
is one k of one block (bi, bj). It reads one column word and one row word, from
the two banks of the product's pair, in one cycle. Product (r, c) of the step
is column element r times row element c. Blocks of a product issue in
row-major order, with k from 0 to K-1 inside each block.

With two MACs a step occupies the array for two cycles. MAC r takes column
element r times row element 0 in the first cycle and times row element 1 in
the second, while the operand registers hold both words. The scheduler issues
no step in the second cycle, so no bank is read in it, and a waiting load word
is written to its bank whatever the pair. With four MACs (2x2, MAC (r, c)) a
step takes one cycle.

Each cycle a load write takes one bank and a compute step takes two. The
scheduler picks the oldest ready product that has an issuable step. When the
next load word's bank belongs to that product's pair, the scheduler issues a
step of a younger ready product in the other pair instead, if one exists, and
the load writes. Otherwise the step of the oldest product issues and the load
waits. No aging rule lets a waiting load override a compute step. Any order
that these rules allow gives the same results, because only the cycle in which
a word is written or read changes.

3.4  Accumulator file
---------------------

The accumulator file holds 16 entries of 28-bit I and Q, grouped as four block
slots of four entries. MAC (r, c) of block slot b owns entry 4b + 2r + c, so
each of the four read ports is a 4:1 selection. The file reads an entry, adds
the product and writes the sum back in one cycle. The step with k = 0 writes
the product without reading.

Two block slots are reserved for the oldest product in the tile, which is the
next to send results. This is enough for back-to-back blocks of that product.
Younger products may hold at most the other two, and a younger block that
finds no free slot waits. Without the reservation, younger products could take
every slot while their blocks wait for in-order readout, and the oldest product
could never finish.

On the last k the block passes to readout, and results leave the tile in order
of product arrival and row-major order of blocks.

3.5  Pipeline
-------------

The compute pipeline issues one step per cycle through the following stages.

======= ==================================================================
Stage   Work
======= ==================================================================
S0      choose the product and (block, k) step, register the bank addresses
S1      SRAM access (218 ps), bank select, raw words registered
S2      SEC-DED correction into the operand registers
S3      complex multipliers, partial products compressed to carry-save form
S4      final additions, 25-bit real and imaginary sums
S5      accumulate, with read, add and write-back in one cycle
S6      on the last k, block to readout and block slot freed
======= ==================================================================

The accumulate loop in S5 is architectural and takes no added stage. Stages S1
to S4 only add latency and may be merged or split as placed timing
requires. Correction stays out of S3, because a 12x12 multiply alone needs
about 0.9 ns of the cycle at the slow corner.

With two MACs the second half of a step passes S3 to S5 one cycle behind the
first. Entries with c = 0 are written before those with c = 1, and a block
reaches readout one cycle later than with four MACs.

=============================
4  Error protection
=============================

4.1  The (55,48) code
---------------------

Each bank word carries a (55,48) single-error-correcting, double-error-detecting
code of the minimum odd-weight-column construction, from M. Y. Hsiao,
"A class of optimal minimum odd-weight-column SEC-DED codes", IBM Journal of
Research and Development 14(4), 1970, pp. 395-401, as cited in I. Oz and
S. Arslan, "A Survey on Multithreading Alternatives for Soft Error Fault
Tolerance", ACM Computing Surveys 52(2), 2019, section 2.2 (Soft Error
Resilience), on information redundancy.

Data bit i has a 7-bit column h_i. Columns 0 to 34 are the 35 vectors of weight
3 in ascending numeric order, and columns 35 to 47 are the 13 smallest vectors
of weight 5 in ascending order. The columns are listed below in hexadecimal.

========== =============================================================
Data bits  Columns h_i
========== =============================================================
0 to 9     07 0B 0D 0E 13 15 16 19 1A 1C
10 to 19   23 25 26 29 2A 2C 31 32 34 38
20 to 29   43 45 46 49 4A 4C 51 52 54 58
30 to 34   61 62 64 68 70
35 to 41   1F 2F 37 3B 3D 3E 4F
42 to 47   57 5B 5D 5E 67 6B
========== =============================================================

Check bit j (0 to 6) is the XOR of every data bit i whose column has bit j set.
Check bit j has the column 1 << j of its own.

4.2  Decoding
-------------

Each of the two decoders in S2 forms the syndrome S, which is the check
recomputed from the read data bits XOR the read check bits. The outcome follows
the table below.

============================================ ================== ===============
Syndrome                                     Data               Event
============================================ ================== ===============
0                                            unchanged          none
equal to h_i                                 bit i inverted     corrected
weight 1                                     unchanged          corrected
any other value                              used as read       uncorrectable
============================================ ================== ===============

Any other value is an even-weight syndrome or an odd-weight one that matches no
column. Data with an uncorrectable error is used exactly as read. The product
continues and only the event records the fault.

4.3  Reporting and injection
----------------------------

Each tile drives two corrected and two uncorrectable event bits to the spine
every cycle, bit 0 for the column decoder and bit 1 for the row decoder. The
spine counts the events of each tile on ``core_clk`` and sets a sticky bit on
an uncorrectable event. ``irq`` is the output of an ``axi_clk`` register that
samples the OR of the enabled sticky bits, because a core-domain register at
the port would leave too little of the 900 ps budget.

Injection is armed by a write to the INJECT register. It inverts one bit, or
two, of the next 64-bit word that the chosen tile encodes, after encoding. The
register fields and every case where events and clears meet are given in the
Outer-Product Engine Cluster Interface.

=============================
5  Spine operation
=============================

5.1  Descriptors and dispatch
-----------------------------

A batch descriptor gives M, N, K, the shift, an 8-bit tag and a group count G
from 1 to 256. Software writes the shape and batch registers and then
DESC_PUSH, which places the descriptor in the 16-entry queue. A group is one
product for each tile, every one of the batch's shape, which keeps the four
lanes in step. Dispatch offers a group's four commands together, one to each
tile, and offers the next group only when all four have been taken. Batches
leave the queue in order. At most five dispatched batches can have results
still to send, and queue_count counts only the descriptors still queued. The
register fields of a descriptor are given in the Outer-Product Engine Cluster
Interface, section 4.2.

5.2  Load stream
----------------

Lane t (``load_data[64t+63:64t]``) goes to ``u_tile<t>``. Beat w of a group
carries word w of tile t's product in lane t, and a group takes K(M+N)/2 beats.
A beat is accepted only as a whole, when all four lane FIFOs have space.
``load_ready`` comes from a register. The load stream must carry exactly the
beats of the queued descriptors, in their order. Beats may be offered before
their batch's DESC_PUSH, and they wait in the lane FIFOs.

The load pins drive only the input register, with the handshake gate ahead of
its valid bit, so the 450 ps input budget meets one register beside the pins.
``load_ready`` is computed from the lane levels, the pops toward the tiles, the
input register and its own value, never from ``load_valid``. It cannot see
whether the beat offered in a cycle is taken, so a cycle with ``load_ready`` at
1 is counted as a taken beat, and ``load_ready`` is 1 in the next cycle only if
every lane FIFO then has room for that beat and one more.

Each lane FIFO holds three beats. While every tile takes its lane words, a
lane holds one beat after each edge, and the other two entries are kept for
the beat that may be taken in the current cycle and the one after it, so the
port takes one beat a cycle. The upper lanes pass through a further stage of
two entries, which also carries one beat a cycle because its ready follows its
count alone, and which ends the long ready wires from the upper tiles. A beat
taken at edge t is offered to the lower tiles after edge t+1 and to the upper
tiles after edge t+2.

5.3  Result stream
------------------

For block b of a group, beat 2b carries {tile1 block, tile0 block} with tile 0
in bits 127:0, and beat 2b+1 carries {tile3 block, tile2 block}. Groups and
batches leave in order, and ``result_last`` is 1 on the last beat of each
batch. The merge waits for the block of every tile in the fixed order, and a
stalled tile stalls the stream without loss.

The output stage is a buffer of two entries, which load from the merge alone,
so the merge pops a pair whenever an entry is free. ``result_ready`` reaches
only the buffer's read pointer, its valid and full flags and the completion
event, and ``result_data`` and ``result_last`` are selected from the two
entries by the registered read pointer. The selection adds one or two gates
after the entry registers, and the pointer reaches its 265 selects through a
buffer tree. The 450 ps output budget leaves room for both, since
``result_data`` had 148 ps of slack in run cluster-r9 straight from its
register. The stream runs at one beat a cycle while ``result_ready`` is 1. DONE
changes at the ``core_clk`` edge after the one that takes the batch's last
beat. A skid entry was added after run cluster-r5, in which the pop logic behind
``result_ready`` missed its 450 ps budget by 71.6 ps. The buffer replaced it
after run cluster-r9, in which ``result_ready`` drove the load enables of all
533 output and skid registers and missed the same budget by 4.7 ps.

5.4  Link pass-through
----------------------

Each link carries 256 data bits and a valid bit in each direction and has no
ready. Link 0 crosses the lower row and link 1 the upper row. The west-to-east
path of link 0 runs through the following registers.

=============== ========= ===========================================
Point           Register  Signals
=============== ========= ===========================================
cluster input   none      ``west_in_valid0``, ``west_in_data0``
``u_tile0``     first     ``outer_in_*`` in, ``inner_out_*`` out
spine           second    link register of row 0
``u_tile1``     third     ``inner_in_*`` in, ``outer_out_*`` out
cluster output  none      ``east_out_valid0``, ``east_out_data0``
=============== ========= ===========================================

The east-to-west path mirrors it through the same tiles, and link 1 runs the
same way through ``u_tile2`` and ``u_tile3``. A word sampled at rising edge t
on an input appears on the opposite output after edge t+2, so the receiver
samples it at edge t+3. The vector core's schedule relies on this latency, so
no stage may be added or removed.

Every link register stage registers the valid bit on every cycle and loads the
data only when the input valid is 1, through a clock gate. With valid 0 the
data output holds the last valid word. Link registers have no reset. They run
through every reset and flush from their inputs within three cycles. A word
sent in the first cycle after a reset is never lost.

5.5  Spine size
---------------

The spine's cells by unit are given below from a synthesis with the flow's
settings and every spine module kept, which counts 23,093 cells where the flat
synthesis at RTL freeze counts 22,150, because no logic is shared or merged
across module boundaries.

===================================== ====================== ====== ==========
Unit                                  Main storage           Cells  Flip-flops
===================================== ====================== ====== ==========
link stages, row 0 (two directions)   2 x 257 bits           1,030  514
link stages, row 1 (two directions)   2 x 257 bits           1,030  514
load split, input register and levels 256 bits               593    266
load split, lane FIFOs                4 x 3 x 64 bits        4,080  808
load split, stages to the upper tiles 2 x 2 x 64 bits        1,324  270
result merge, tile FIFOs              4 x 2 x 128 bits       5,124  1,052
result merge, pairing and output      2 x 128 + 2 x 256 bits 4,265  837
result merge, batch record FIFO       4 x 21 bits            490    95
descriptor queue                      16 x 27 bits           2,369  450
AXI registers and error counters      8 x 16-bit counters    1,902  338
dispatch, batch state and record                             582    44
dispatch, stages to the upper tiles   2 x 2 x 11 bits        294    58
reset registers and top glue                                 10     2
total                                                        23,093 5,248
===================================== ====================== ====== ==========

=============================
6  Clocks, modes and scan
=============================

6.1  Clocks
-----------

Both clocks enter at the spine's south edge, with the periods given below.

============= ========== ========== ==================================
Clock         ``func``   ``shift``  Reaches
============= ========== ========== ==================================
``core_clk``  1.000 ns   10.0 ns    spine datapath, all tiles, SRAMs
``axi_clk``   2.000 ns   10.0 ns    AXI4-Lite register block
============= ========== ========== ==================================

``axi_clk`` is ``core_clk`` divided by two in the SoC clock controller, and its
rising edges coincide with every second rising edge of ``core_clk``. Paths
between the two clocks are timed as synchronous, and the top's clock tree
balances ``axi_clk`` to the insertion delay of ``core_clk`` at the spine. Every
AXI port, and ``irq``, is timed against ``axi_clk``.

Each level builds its own ``core_clk`` tree, as section 8.4 describes. In the
tile the bank clock pins hang on the register tree, and the registers on port
paths are trimmed into one window of +-14 ps. The top drives the tile clock
pins and its own register trees from one trunk up the spine, and balances each
tile pin with the tile's mean port register arrival added, so the tile's port
registers meet the spine's. The spine's own port registers are trimmed into a
window of +-14 ps around them, and ``axi_clk`` has a root of its own, padded
to the ``core_clk`` registers at SS.

Timing is closed at SS 0.63 V 100 C for setup and hold and at FF 0.77 V 0 C
for hold, with 5% OCV on cells and nets, 30 ps of setup uncertainty and 8 ps of
hold uncertainty. The SRAM has a typical view only, which is derated by 10%,
so figures on SRAM paths are estimates.

6.2  Modes
----------

The mode ``func`` is normal operation with ``scan_en`` held at 0. The mode
``shift`` is scan shift with ``scan_en`` held at 1 and both clocks at 100 MHz.
Scan ports are constrained in both modes, because ``scan_out`` is driven by a
working register in ``func``.

6.3  Scan
---------

Every flip-flop is a scan flip-flop, swapped in and stitched by the project's
own odb script after synthesis, because ``scan_replace`` fails on the ASAP7
kit. Chains are stitched by placement and never cross a clock domain. The
chains are assigned as follows.

===================== ================= ============================
Chains                Domain            Ports
===================== ================= ============================
0 to 3                ``u_tile0``       ``scan_in[3:0]``
4 to 7                ``u_tile1``       ``scan_in[7:4]``
8 to 11               ``u_tile2``       ``scan_in[11:8]``
12 to 15              ``u_tile3``       ``scan_in[15:12]``
16 to 18              spine, core_clk   ``scan_in[18:16]``
19                    spine, axi_clk    ``scan_in[19]``
===================== ================= ============================

A tile brings its four chains to its inner edge, and the cluster brings all
twenty to south pins. Every clock gate takes ``scan_en`` on its test enable.
``scan_out`` is tied to 0 in the RTL and connected when the chains are
stitched.

====================
7  Resets
====================

7.1  Reset registers
--------------------

Both resets, ``core_rst_n`` and ``axi_rst_n``, are active low and synchronous
to their own clock, because ASAP7 scan flip-flops have no asynchronous reset.
``axi_rst_n`` is registered once on ``axi_clk`` (``axi_rst_q``). ``core_rst_n``
is registered once in the spine (``core_rst_q``), which drives the tiles'
``rst_n``, and each tile registers it once more. Only control state is reset.
Each side reads the other's registered reset as an ordinary synchronous path.

No port accepts a transfer while the logic behind it is in reset.
``load_ready`` and ``result_valid`` are 0 while ``core_rst_q`` is asserted, no
tile takes a load word while its own reset is asserted, and AXI writes to
core-domain registers wait while a core reset is seen.

7.2  Crossing between the clocks
--------------------------------

Writes to core-domain registers (DESC_PUSH, ERR_CLEAR and INJECT) pass through
one holding register in the AXI domain and a request toggle ``req`` on
``axi_clk``. The core side keeps an acknowledge toggle ``ack``, and a write is
pending while ``req`` differs from ``ack``. The rules are the following:

- while ``axi_rst_q`` is asserted, ``req`` is cleared on every ``axi_clk``
  edge,
- otherwise a performed core-domain write loads the holding register and
  inverts ``req``,
- while ``core_rst_q`` or ``axi_rst_q`` is asserted, the core side copies
  ``req`` into ``ack`` and takes no write,
- otherwise, when ``req`` differs from ``ack``, the core side performs the
  write and copies ``req`` into ``ack``.

The AXI side performs a core-domain write only while no core reset is seen, no
earlier core-domain write is pending and, for DESC_PUSH, the queue is not full.
A reset of either side alone therefore neither creates nor repeats a request,
overlapping resets in any order push nothing, and a request still pending when
a reset starts is dropped.

Clearing ``req`` in every AXI reset, and not only while both sides are in
reset, is what makes overlapping resets safe. With the weaker rule, after an
odd number of pushes, a core reset ending just after an AXI reset begins lets
the core push the held descriptor while the AXI side copies the core's old
toggle and requests a second push.

7.3  Effect of each reset
-------------------------

The table below gives what each reset clears alone and what survives it.

================ ============================================ ============================================
Reset            Clears                                       Keeps
================ ============================================ ============================================
core alone       descriptor queue, dispatch, every tile,      IRQ_ENABLE, DESC_SHAPE, DESC_BATCH,
                 FIFOs, counters, sticky bits, DONE,          INJECT copy, AXI channel state, links
                 result stream state, pending request
AXI alone        AXI channel state, IRQ_ENABLE, DESC_SHAPE,   queue, running batches, tiles, counters,
                 DESC_BATCH, INJECT copy, holding register,   sticky bits, DONE, links
                 ``req``, ``irq``, pending request
both             the union of the two                         links
================ ============================================ ============================================

During a core reset, reads of core-domain registers return their reset values
and writes to them wait with AWREADY and WREADY at 0. A read whose data is
registered at an ``axi_clk`` edge after the first ``core_clk`` edge that samples
``core_rst_n`` low returns reset values, and ``irq`` is 0 from that ``axi_clk``
edge. During an AXI reset the
core keeps computing, and results of batches already queued continue to leave
on the result stream. When both resets overlap, in any order and for any
overlap, no descriptor is pushed and the state after both end is the reset
state of both domains.

7.4  Minimum lengths
--------------------

Each reset must be held low for at least the length given below, in cycles of
its own clock.

============== ========= ==========================================
Reset          Minimum   Least length that the design needs
============== ========= ==========================================
``axi_rst_n``  4 cycles  2 cycles of ``axi_clk``
``core_rst_n`` 8 cycles  3 cycles of ``core_clk``
============== ========= ==========================================

The AXI bound follows from the crossing. Let ``axi_rst_n`` be sampled low at
AXI edges a0 to a(L-1), so that ``axi_rst_q`` is asserted from a0 to aL. The
toggle ``req`` is 0 from edge a1 on, and the core must copy that 0 at a core
edge where it still sees ``axi_rst_q``. The first such edge is the core edge
after a1, which lies inside the reset only when L is at least 2. With L = 1 the
core copies the old ``req`` at a1 while ``req`` is cleared at a1, so the two
toggles differ after the reset and a cleared descriptor is pushed. Two AXI
cycles are therefore the least, and the specification's minimum of four leaves
two cycles of margin.

The core bound is the largest of three:

- every stage of the reset pipeline must pass the assertion, which needs 1
  cycle,
- the AXI side samples ``core_rst_q`` only on its own edges, and it must see
  the reset on at least one of them to hold core-domain writes and report the
  reset in STATUS, which needs 2 cycles,
- link registers have no reset and flush from their inputs in three cycles, so
  a reset of 3 cycles from a random state ends with every link output driven by
  the inputs.

The specification's minimum of eight core cycles is 8 ns, the same time as the
AXI minimum, so one reset pulse of 8 ns or more meets both.

=============================
8  Floorplan
=============================

8.1  Tile outline
-----------------

The tile outline is frozen at 79.164 um x 159.300 um since RTL freeze, and
the floorplan stage of the tile flow (``flow/tile/floorplan.tcl``) sets it as
a fixed figure. The outline came from the synthesized cell area and a
utilization of 54%, counted over cells and banks together. The stage still
reads the synthesized netlist, counts every flip-flop at the area of its scan
flip-flop, because the scan cells are swapped in only after the outline is
set, and prints the 54% sizing of a 1:2 core on the ASAP7 grid of 0.054 um
sites and 0.27 um rows beside the fixed outline, so that a change of the cell
count shows against it. Two empty rows above and below the core keep the outer
supply rails and their vias inside the outline. For the ``MAC_COUNT`` = 2
netlist of 29,652 cells the derivation is:

- standard cells, 3,688.1 um2 as synthesized plus 268.7 um2 for the scan
  swap, 3,956.8 um2 in all,
- banks, 4 x 16.72 um x 42.0 um = 2,809.0 um2,
- area at 54%, (3,956.8 + 2,809.0) / 0.54 = 12,529.3 um2,
- width sqrt(12,529.3 / 2) = 79.15 um, rounded to 1,466 sites, 79.164 um,
- height 12,529.3 / 79.164 = 158.27 um, rounded to 586 rows, 158.220 um,
- core 79.164 um x 158.220 um (12,525.3 um2, 54.0%),
- outline with the two empty rows at each end, 79.164 um x 159.300 um.

The floorplan stage of run tile-r11 printed the following lines, with the
sizing beside the fixed outline.

.. code-block:: text

   floorplan: cells 3956.8 um2 (scan adds 268.7), banks 2809.0 um2
   floorplan: 54% sizing gives a core of 79.164 x 158.220 um
   floorplan: core 79.164 x 158.220 um, 12525.3 um2 at 54.0%
   floorplan: die 79.164 x 159.300 um, aspect 2.01
   floorplan: banks 16.72 x 42.00 um, channel 15.03 um, block 35.62 to 123.70 um

OpenROAD reports an effective utilization of 0.519 for the same core, because
it counts the cells before the scan swap. The plan's estimate of 28,000 cells
of 0.12 um2 gave 75.6 um x 151.2 um.

In R0 the outer edge is west and the inner edge, which faces the spine, is
east. The four banks form a 2x2 block flush with the outer edge and centred in
height. The west column is placed MY and the east column R0, so every bank pin
faces a shared decode channel of at least 14 um between the columns, which
holds the bank select, the decoders and the operand registers. Banks have a 2
um halo and are never rotated by 90 degrees, which keeps their M4 supply pins
horizontal. In the ``MAC_COUNT`` = 2 floorplan the decode channel is
15.03 um wide and the bank block spans heights 35.62 um to 123.70 um. The MAC
array, accumulator file, readout and port logic lie between the bank block and
the inner edge, the scheduler and command queue near the middle, and the load
unit and link registers in the bands above and below the bank block.

The pins of the tile are placed as follows.

============================================ ==========================================
Pins                                         Place
============================================ ==========================================
``outer_*``                                  outer long edge, spread over its length
``inner_in_*``, ``inner_out_*``              inner long edge, at the matching outer heights
command, load, result, status and scan       middle third of the inner edge
injection and ``rst_n``                      middle third of the inner edge
``core_clk``                                 centre of the inner edge
============================================ ==========================================

Spine ports and ``core_clk`` are on M4. Link pins are on M4 and M6 at matching
heights, so each feedthrough runs straight across, and only M6 is used over
the banks and beside the spine ports. No pins are placed on the short edges.
Tile routing uses M1 to M6. The grid has M1 and M2 rails and M5 and M6 straps,
with the M6 straps as the supply pins and the M5 straps over the banks joined
to their M4 pins.

8.2  Cluster die
----------------

The die is built from the tile outline and the regions listed below, here for
the tile outline of 79.164 um x 159.300 um.

====================== ============ ===============================================
Region                 Size         Contents
====================== ============ ===============================================
west and east strips   4.0 um wide  link port buffers and taps
west tile column       79.164 um    ``u_tile0`` and ``u_tile2``, R0
spine column           30.0 um      link registers, buses to the upper tiles
east tile column       79.164 um    ``u_tile1`` and ``u_tile3``, MY
south band             16.0 um      port buffers, load, result and AXI logic
row gap                8.0 um       plain channel between lower and upper tiles
north strip            2.0 um       no pins, rounding to the row grid
====================== ============ ===============================================

The width is 4.0 + 79.164 + 30.0 + 79.164 + 4.0 = 196.328 um, rounded up to
3,636 sites, or 196.344 um. The height is 16.0 + 159.3 + 8.0 + 159.3 + 2.0 =
344.6 um, rounded up to 1,277 rows of 0.27 um, or 344.79 um. The die is
therefore 196.344 um x 344.790 um (0.0677 mm2), with a core margin of 0.54 um.
Each tile's outer edge is 4.0 um from its die edge, and the upper tiles sit
8.12 um above the lower ones, within the limit of 10 um on plain channels.

The spine was first 20 um wide, as the plan gives. In run cluster-r6 about 940
nets crossed it upright beside the lower tiles' spine ports, against about
880 tracks on M3, M5 and M7 once the router's 25% adjustment and the straps
are taken off, and the global router sent the rest round the row gap and the
edge strips on M2 and M3, with up to 480 ps of wire on one net. The spine
holds 22,154 cells at synthesis against the 14,000 planned, so it was widened
to 30 um.

Link registers of the spine sit at each row's link pin heights. The upper
tiles' load, command and result buses run north through the spine on M3, M5
and M7, with a pipeline stage at each row, and may use M7 over the lower tiles.
South pins spread over about 100 um centred on the spine, on M5 and M7. The top
routes signals on M1 to M7, reaches the tiles' M6 pins with M7 straps, and uses
M8 and M9 for power only: M8 straps of 1.6 um every 12.5 um and M9 straps of
1.6 um every 25 um, the M9 straps being the block's supply pins.

The spine units are placed by timing-driven global placement alone, and each
unit settles between the ports that it serves. The table below gives the
heights above the south die edge over which 90% of each group of registers
lies in the placed top of run cluster-r9.

======================================= =============== ==========================================
Registers                               Height (um)     Ports served, with their heights (um)
======================================= =============== ==========================================
load split input                        1 to 17         ``load_*`` pins (0)
load split level and ready              70 to 74        ``load_ready`` pin (0)
load split lane 0                       8 to 115        ``u_tile0`` ``load_*`` (100 to 109)
load split lanes 1 to 3                 3 to 14         ``u_tile1`` ``load_*``, stages to row 1
load split stages to the upper row      146 to 198      upper tiles' ``load_*`` (268 to 276)
result merge output and skid            3 to 67         ``result_*`` pins (0)
result merge FIFOs of the lower tiles   69 to 118       lower tiles' ``result_*`` (79 to 96)
result merge stage and upper FIFOs      176 to 262      upper tiles' ``result_*`` (247 to 264)
AXI channel registers                   2 to 33         ``s_axi_*`` pins (0)
descriptor queue                        89 to 137       AXI registers and dispatch
dispatch                                79 to 150       lower tiles' ``cmd_*`` (98 to 100)
dispatch stages to the upper row        207 to 266      upper tiles' ``cmd_*`` (265 to 267)
link stages of row 0                    25 to 166       link pins of the lower tiles (25 to 166)
link stages of row 1                    192 to 333      link pins of the upper tiles (192 to 334)
======================================= =============== ==========================================

The load split's stages to the upper row sit at the row gap, about 165 um
above their lane FIFOs and 95 um below the upper tiles' load ports, while the
result and command stages of that row sit beside its spine ports. Above the
upper tiles' spine ports the spine holds only the link stages of row 1, with
about 4 um of routed wire per um2 there against 41 um per um2 beside the lower
tiles' spine ports, so the dense spine routing at the north end of the routed
picture is the row 1 link crossings and not placed logic. Two units sat away
from their pins in cluster-r9, the load split's level and ready registers
(70 um from ``load_ready``) and the result merge's output stage (up to 65 um
from the ``result_*`` pins). After the RTL changes of sections 5.2 and 5.3 the
load and result pins reach only their first registers through at most the
handshake gate. In the placed top of run cluster-r11 the result merge's two
entries and pointer lie within 17.3 um of the pins, and the load split's
input registers spread from the pins toward the lane FIFOs (0.8 um to
96.4 um), with only wire between them and the pins, and the worst setup
slack at placement is +23.3 ps against +17.0 ps on cluster-r9. No placement
guide is therefore used. Trials of one on the netlist of cluster-r9 are
recorded in the run records: a region over the south band stops global
placement, because the placer counts every fixed cell of the core against the
region's free area, and holding all 877 port registers in the band gave 488
overflows there at global routing. Holding only the load split's input, level
and ready registers in the band raised the slack from ``load_valid`` at
placement from +89.7 ps to +135.5 ps with no overflow, which the RTL change
has made unnecessary.

8.3  Frozen outline
-------------------

The outlines below are frozen since RTL freeze. The tile floorplan stage takes
the fixed outline instead of deriving it from the netlist, and the cluster die
follows from it as section 8.2 gives. The specification's locked limits carry
a goal on ``die_area_um2`` for each level, at most 12,611 um2 for the tile and
67,698 um2 for the cluster, so neither outline can grow without failing
sign-off. The tile figure was measured by the project's floorplan check on the
placed tile of run tile-r5 (``cells 3971 um2, macros 2809 um2, utilization
54.1%``).

===============  ========================  =============  ==============  =================================
Level            Outline                   Area           Goal            Basis
===============  ========================  =============  ==============  =================================
``ope_tile``     79.164 um x 159.300 um    12,610.8 um2   12,611 um2      54.1% utilization, placed
``ope_cluster``  196.344 um x 344.790 um   67,697.4 um2   67,698 um2      section 8.2, from the tile outline
===============  ========================  =============  ==============  =================================

8.4  Clock distribution
-----------------------

The tile's tree is built by ``flow/tile/cts.tcl``. The bank clock pins are
held off the clock while the register tree is built to 45 ps of slew at SS,
because the tree builder would give them a macro tree of their own that clocks
the banks well before the registers. Each bank then gets a buffer of its own
beside its pin, fed from the net above the nearest leaf buffer that no clock
gate drives. The registers on port paths, those in the fanout of the inputs
and the fanin of the outputs, are then trimmed by
``flow/common/clock_trim.tcl`` into a window of +-14 ps under the latest of
them, with ``BUFx2`` buffers in front of the early ones, so that the top can
balance to one tile insertion. The tile's views carry that insertion in two
forms. The Liberty view gives the earliest and latest register as the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``core_clk``, and
``ope_tile_clock_{SS,TT,FF}.txt`` gives the mean, least and most arrival of
the port registers and the mean of every register.

The top's tree is built by ``flow/cluster/cts.tcl``. A trunk climbs the spine
centre from the ``core_clk`` pin to the row gap and splits into two equal
branches, each ending in a tap at its row's tile clock pin height. Each tap
feeds three roots, one for the row's two tile clock pins, each of which gets a
driver of its own beside it, one for the link clock gates and one for the
other registers. The input registers of the load ports have a root of their
own, and ``axi_clk`` has a root of its own beside its pin. Trees are built
below the register, gate, load input and ``axi_clk`` roots only, with LVT
buffers.
A register that the tree builder hangs on a leaf buffer more than 40 um away
is moved to the nearest leaf buffer of the same clock net. Every group is then padded with buffers in front of its root up to the latest
group mean at SS, where a tile pin counts with the tile's port register mean
added, except the load input registers, which are brought to 15 ps below the
mean of all registers at SS. Last, the tile pins of each row are padded up to the window's lower
edge under the row's latest spine port register, and the spine's registers on
tile port paths are trimmed row by row into +-14 ps around the tile's port
registers. A trim chain whose registers span more than 20 um is copied for
each group of them within 20 um, each copy at its group's centre.

The trees of runs tile-r11 and cluster-r11 give the figures below, late rising
arrival at SS from the clock pin of each level. The tile's are on its routed
database with extracted parasitics, and the top's after its tree on placement
parasitics.

================================================ =========== ================
Figure                                           Run         SS
================================================ =========== ================
tile port registers, mean (1,331 registers)      tile-r11    223.9 ps
tile port registers, least and most              tile-r11    199.1, 242.6 ps
tile registers, mean                             tile-r11    212.0 ps
tile Liberty, earliest and latest register       tile-r11    172.8, 231.1 ps
top, tile port registers of rows 0 and 1         cluster-r11 573.1, 579.7 ps
top, spine registers of rows 0 and 1, mean       cluster-r11 562.4, 551.6 ps
top, ``axi_clk`` registers, mean                 cluster-r11 555.2 ps
================================================ =========== ================

The Liberty arcs are without the 5% late derate that the other figures
include (242.6 ps / 1.05 = 231.0 ps). The Outer-Product Engine Cluster Integration Notes give every
corner and the skew across the levels.

8.5  Spare cells
----------------

The tile and the top both carry groups of spare cells, so that a later change
can be made in metal and vias only, with cells that the base layers already
hold. The groups stand on a regular grid over each level's rows and are
placed by ``flow/common/spares.tcl`` at the end of the floorplan stage, before
any session times the design. The script finds the free sites by
query, from the rows, the placed macros and taps, the macro halos and the
placement blockages. A grid point that lies in no row, or on a macro, its
halo or a blockage, gets no group. A group fills rows of at most 2.7 um
centred on its grid point, first the row at the point and then the rows
above and below it, so its cells lie within about 1.5 um of the point.

Each group holds the cells below, all LVT.

============== ============= ======= ============
Kind           Cell          Count   Inputs tied
============== ============= ======= ============
inverter       ``INVx1``     6       low
inverter       ``INVx2``     1       low
buffer         ``BUFx2``     1       low
NAND           ``NAND2x1``   2       high
NAND           ``NAND3x1``   1       high
NOR            ``NOR2x1``    1       low
NOR            ``NOR3x1``    1       low
AOI            ``AOI21x1``   2       low
AOI            ``AOI22x1``   1       low
OAI            ``OAI21x1``   1       high
OAI            ``OAI22x1``   1       high
XOR            ``XOR2x1``    1       low
XNOR           ``XNOR2x1``   1       low
tie            ``TIELOx1``   1
tie            ``TIEHIx1``   1
============== ============= ======= ============

The logic cells take x1, the smallest drive that the flow maps to, because
its don't-use list bars every xp and x1p cell (the hold delay cells
``HB*xp67`` are freed for hold repair alone). One ``INVx2`` and the
``BUFx2`` serve an ECO net of some load. The cells are LVT, the flavour that
the flow gives its flip-flops, ties and clock buffers, because a spare closes
a path in metal only and cannot be resized afterwards. The group holds no
flip-flop, because a spare flip-flop taken into a metal-only change becomes a
new sink of the clock tree and a register outside the scan chains.

Every input is tied through one of the group's two tie cells, and every
output is left open. Inputs of NAND and OAI gates are tied high and the others
low, so both constants are routed in every group, and an ECO that uses a
three-input gate as a two-input one takes its constant from beside it. The
group at grid column C and line L is named ``spare_C_L``. Its cells are
``spare_C_L_CELL_N`` (for example ``spare_3_7_nand2x1_2``), its tie cells
``spare_C_L_tielo`` and ``spare_C_L_tiehi``, and their nets ``spare_C_L_low``
and ``spare_C_L_high``. Every spare cell and tie net is FIXED and dont_touch.

The density and the mix follow from one rule. An ECO of 50 gates anywhere in
a level's logic, and of 100 gates at its typical point, must find every cell
that it needs within 25 um in x and in y of the point where it is made. An
ECO net then runs at most 50 um. An ``INVx1`` (LVT, SS) takes 11.2 ps into
no wire and 56.2 ps into 50 um of the platform's signal wire (8.7 fF at
0.173 fF/um), and the wire's own resistance adds about 7 ps, so a spare at
the far end of the reach costs about 50 ps, or 5% of the 1.0 ns period.

The mix is that of each level's own logic. Each synthesized cell counts as
the inverting gate that it reduces to, and a non-inverting cell (AND, OR, AO,
OA, majority) counts once more as an inverter, because a metal-only change
builds it from an inverting gate and an inverter. Flip-flops, clock gates
and ties are left out. The table below gives the shares in the synthesized
tile (25,955 logic cells) and spine (17,261 logic cells), the cells that an
ECO of 50 gates needs at the larger of the two shares, and the cells of four
groups.

============== ======= ======= ============== ==========
Kind           Tile    Spine   ECO, 50 gates  4 groups
============== ======= ======= ============== ==========
inverter       41.0%   41.2%   21             28
AOI            16.3%   10.9%   9              12
OAI            9.7%    14.4%   8              8
NAND2          8.9%    15.8%   8              8
XOR, XNOR      6.8%    0.8%    4              8
NOR2           6.1%    5.5%    4              4
buffer         5.7%    6.4%    4              4
NOR3           3.3%    2.9%    2              4
NAND3          2.1%    2.1%    2              4
============== ======= ======= ============== ==========

Four groups within reach therefore serve an ECO of 50 gates at either level,
and eight serve one of 100 gates, which needs at most 42 inverters, 17 AOI,
15 OAI and 16 NAND2 gates. The grid's pitch in y is 12.5 um, so any 50 um of
height holds four grid lines, and a cell in the tile's decode channel, whose
column of groups is the only one between the banks, still has four groups
within reach. The tile's columns are 16 um apart, which puts one column in
the decode channel and two beside the banks. At the top, the south band and
the row gap hold one line of groups each, so the columns stand 12.25 um
apart, less than a quarter of the 50 um that the reach spans, and two of them
fall in the spine. The grids give the figures below. The reach is counted at every
placed cell that synthesis named, because that is where an ECO changes the
function, and not at the buffers and tree cells that the flow adds.

=============== ============= ======= ======= ========= ======= ====== ======
Level           Grid (um)     Groups  Cells   Area      Core    Fewest Median
=============== ============= ======= ======= ========= ======= ====== ======
``ope_tile``    16.0 x 12.5   51      1,122   104.8 um2 0.84%   4      8
``ope_cluster`` 12.25 x 12.5  84      1,848   172.7 um2 0.26%   4      8
=============== ============= ======= ======= ========= ======= ====== ======

Fewest and median are the groups within reach of a placed logic cell, in
the placed tile of run tile-r24 (27,442 cells) and the placed top of run
cluster-r26 (20,937 cells). The four
tiles and the top hold 6,336 spare cells and 592 um2, 0.87% of the cluster
die.

The spare cells keep their places and connections through the rest of the
flow, for the reasons below.

========================================================= ================================================
Step                                                      Reason
========================================================= ================================================
``remove_buffers``, ``repair_design``, ``repair_timing``  dont_touch
global and detailed placement, mirroring                  FIXED
scan swap, stitching and reordering                       no flip-flop among them
clock tree and hold repair                                no clock pin, and no timed path, because every
                                                          input is a constant and every output is open
sweep of dead gates in the tile's ECO                     starts from nets that lose a load, and a spare
                                                          output has no net
========================================================= ================================================

The floorplan check holds both levels to the group, the flavour, FIXED and
dont_touch, the ties within each group, the open outputs, four groups within
reach of every placed logic cell and at most 1% of the core. Its utilization figure
leaves the spare cells out, because the outline was sized for the logic alone
at RTL freeze. An ECO that takes a spare changes its connections only, so the
frozen check of its base layers, which compares cells, masters and places,
needs no exception for it.

The spare cells stay unused in both bases of the delivered design. The
rewiring scripts of a metal-only change (``flow/tile_metal_eco``) and its
patches (``eco/metal``) are kept outside the build and run at commit 2e82ac5.

=============================
9  Port budgets
=============================

The cluster budgets are the following, at SS with 30 ps of setup uncertainty,
as external delays from the clock at the cluster port.

================================ ============ ============
Cluster ports                    Input delay  Output delay
================================ ============ ============
``west_in_*``, ``west_out_*``    500 ps       500 ps
``east_in_*``, ``east_out_*``    400 ps       400 ps
``load_*``                       450 ps       450 ps
``result_*``                     450 ps       450 ps
``s_axi_*``, ``irq``             900 ps       900 ps (``axi_clk``)
================================ ============ ============

Every cluster output comes from a register, except ``result_data`` and
``result_last``, which pass one 2:1 selection after their registers (section
5.3). Load, result and AXI ports end in spine registers in the south band, so
their budgets are met by the spine alone. The link ports go straight to the
tiles. One tile design is placed at
both the west and the east edge, so its outer ports take the tighter edge,
which is the west with 500 ps, plus about 50 ps for the 4 um strip and its port
buffers. The inner ports face spine registers a short wire away and get
400 ps, which leaves the spine 400 ps for its clock-to-output, wire and
buffers on each side. Budgets are counted from the tile's mean clock arrival.
The derivation is shown below.

+-----------------------------------------------+-------------+--------------+--------------------------+
| Tile ports                                    | Source      | Tile budget  | Left inside the tile     |
+===============================================+=============+==============+==========================+
| ``outer_in_valid``, ``outer_in_data``         | 500 + 50 ps | 550 ps input | 1000 - 550 - 30 = 420 ps |
+-----------------------------------------------+-------------+--------------+--------------------------+
| ``outer_out_valid``, ``outer_out_data``       | 500 + 50 ps | 550 ps output| 1000 - 550 - 30 = 420 ps |
+-----------------------------------------------+-------------+--------------+--------------------------+
| ``inner_in_*``, ``cmd_valid``, ``cmd_data``,  | spine share | 400 ps input | 1000 - 400 - 30 = 570 ps |
| ``load_valid``, ``load_data``,                |             |              |                          |
| ``result_ready``, ``cfg_*``, ``rst_n``,       |             |              |                          |
| ``scan_in``                                   |             |              |                          |
+-----------------------------------------------+-------------+--------------+--------------------------+
| ``inner_out_*``, ``cmd_ready``,               | spine share | 400 ps output| 1000 - 400 - 30 = 570 ps |
| ``load_ready``, ``result_valid``,             |             |              |                          |
| ``result_data``, ``stat_*``, ``scan_out``     |             |              |                          |
+-----------------------------------------------+-------------+--------------+--------------------------+

At the east edge the same ports need only 400 + 50 = 450 ps, which the 550 ps
budget covers. Minimum delays are 0 for every port. Tile inputs are driven by
``BUFx4_ASAP7_75t_R`` and outputs load 4 fF. ``scan_en`` is held by case
analysis in both modes, at 0 in ``func`` and at 1 in ``shift``.

=============================
10  Power grid and IR drop
=============================

The static IR-drop limit is 3% of the supply on each rail, with 5 mW for each
active SRAM. Because the drops of the two levels add, the limit is shared as
0.5% inside the tile and 2.5% at the top. At 0.63 V these are 3.2 mV and 15.8
mV.

The sixteen SRAMs alone draw 80 mW, or 127 mA at 0.63 V, on a die of
0.0677 mm2, and the top carries all of it from the bumps down through M9 to M7.
The tile grid is short and dense, and each tile's four SRAMs draw 20 mW, so the
tile gets the small share. Bumps are modelled as feed points on the M9 straps
at a pitch of 50 um per rail. Each bump is a set of points spread over a 16 um
pad, not one point, because a single point forces the whole bump current into
one via stack and overstates the drop near it.

=============================
11  Throughput
=============================

A product has MNK/4 compute steps and K(M+N)/2 load words, and the load port
delivers one word per cycle to each tile. A step takes two cycles with two MACs
and one with four. The two shapes of the required mix give the figures below.

=========== ======= ==================== ==================== =========== ==========
Product     Steps   Cycles, 2 MACs       Cycles, 4 MACs       Load words  MACs (MNK)
=========== ======= ==================== ==================== =========== ==========
4x4x4       16      32                   16                   16          64
8x8x8       128     256                  128                  64          512
=========== ======= ==================== ==================== =========== ==========

A load proceeds only while its bank is not read, and with four MACs the
throughput depends on the order of shapes each tile sees. The bench's workload
sends alternating batches of four groups, in which each tile sees four 4x4x4
products and then four 8x8x8 products. The figure is the sum of MNK over all
products divided by the cycles from the first accepted load beat to the last
result beat.

The scheduler's cycle model gives the figures below, printed by
``make -f model/model.mk model``, which runs ``model/cycle_model.py`` with
``--macs 2`` and with ``--macs 4``. Each run has 256 products, 64 per tile, with
neither stream stalled. The bench's order uses batches of four groups and the
alternating order batches of one group, so that each tile's shapes alternate
at every product. The fixed pair p mod 2 is shown for comparison.

=================================== ============= ============ ============
Order                               Pair rule     2 MACs       4 MACs
=================================== ============= ============ ============
four 4x4x4, then four 8x8x8         selection     7.975        14.976
4x4x4 and 8x8x8 alternating         selection     7.947        15.538
four 4x4x4, then four 8x8x8         fixed         7.975        14.976
4x4x4 and 8x8x8 alternating         fixed         7.947        11.944
8x8x8 only                          selection     7.963        15.851
=================================== ============= ============ ============

With four MACs the fixed pair reaches 11.9 in the alternating order, in line
with the 12.0 derived in section 3.2, and the selection rule restores 15.5.
With two MACs both rules give the same figures, because loads are written in
the second cycle of every step. Both orders clear the required figure of each
MAC count, 6.4 and 12.8.

The testbench's workload and alternating runs measured the RTL with
``signoff run signoff/ope_cluster.toml --only design,bench``, with the results
below.

==================== ==================================== ======== ======== ========
Run                  Figure                               2 MACs   4 MACs   Required
==================== ==================================== ======== ======== ========
``test=workload``    ``bench_macs_per_cycle``             7.87     14.392   6.4
``test=alternating`` ``bench_alternating_macs_per_cycle`` 7.727    14.847   6.4
==================== ==================================== ======== ======== ========

The required column is the figure scaled for two MACs. The workload run with
two MACs took 9,368 cycles, and the cycle model 9,245 for the same order. Both
bench figures meet 6.4, the required figure for two MACs of section 1.4.

Three bounds apply to any shape, as the next table shows. A tile computes at
most ``MAC_COUNT`` MACs per cycle. The load port gives a tile one word per
cycle, which limits a tile to 2MN/(M+N) MACs per cycle, and the result port
carries two blocks per cycle for the four tiles, which limits a tile to 2K.

=================== ============ ============ ====================== ======================
Shape               Load bound   Result bound Cluster bound, 2 MACs  Cluster bound, 4 MACs
=================== ============ ============ ====================== ======================
2x2xK               2            2K           8                      8
4x4xK, K >= 2       4            2K           8                      16
8x8x1               8            2            8                      8
8x8xK, K >= 2       8            2K           8                      16
=================== ============ ============ ====================== ======================

With two MACs no bound of the table falls below the peak of 8, and with four
MACs these bounds limit products with K = 1, or with M and N of 2, to half the
peak. With the two MACs of the build a block with K = 1 holds its accumulator
block slot for about nine cycles, so the four block slots and in-order readout
keep such products well below the peak.

=============================
12  Verification
=============================

The Python reference model in ``model/`` holds bit-exact products, the code,
readout and the scheduler's cycle model. The self-checking testbench
``tb/ope_cluster_tb.sv`` tests the cluster at its ports and each tile where it
stands, and its runs are chosen by plusarg as listed below.

====================== =========================================================
Run                    Checks
====================== =========================================================
``test=shapes``        every M, N and K against the model's arithmetic
``test=backpressure``  random stalls on the load and result streams
``test=errors``        single and double injection, counters, sticky bits, ``irq``
``test=links``         random link data with valid gaps, exactly three cycles
``test=axi``           register access, reset values, push into a full queue
``test=resets``        each reset alone and both together at the minimum length
``test=interleave``    8x8x8 batches under heavy interleaving, with a watchdog
``test=workload``      bench order, prints ``FIGURE macs_per_cycle``
``test=alternating``   alternating order, prints ``FIGURE alternating_macs_per_cycle``
``test=rounding``      after the rounding ECO, every case of the table in section 2.4 but the least I and Q, on I and Q of every tile
``test=full_scale``    after the rounding ECO, -32768 at s = 0, the least I and Q at s = 0 and 1 and the tie -65535h of the table in section 2.4, then the shapes run
====================== =========================================================

Both throughput figures must be at least 6.4 with two MACs and 12.8 with
four. The reset run covers each reset in mid-traffic after one and after two
pushes, a reset in each core cycle of a push, every overlap of the two resets from a random start state, and an access
in the first cycle after each reset ends. The sign-off command is configured
in ``signoff/ope_tile.toml`` and ``signoff/ope_cluster.toml``, which include the
specification's limits.
