.. ============================================================================
.. design_review.rst : review cases of the cluster plan
.. ============================================================================

==========================================
Outer-Product Engine Cluster Design Review
==========================================

====================
1  Review cases
====================

Two reviews worked concrete cases through the plan of the cluster, each from
the requirements and the plan alone. Rows 1 to 8 come from the first review and
rows 9 to 11 from the second. Each row
below gives the failing case, its severity, the fix now in the specification,
and the test or run that covers it. Tests are runs of ``tb/ope_cluster_tb.sv``
selected by plusarg, and sign-off items are those of the ``signoff`` command.
The status column says which covering runs have been made. Bench runs are
those of ``signoff run signoff/NAME.toml --only design,bench`` at the tile
(``ope_tile``) and at the cluster (``ope_cluster``). Throughput is judged
against the figure scaled to the MAC count of the build, 6.4 for the two MACs
of the default and 12.8 for four.

+------+------------------------------------------+----------+------------------------------------------+------------------------------------+----------------------------------+
| No.  | Failing case                             | Severity | Fix, or reason for none                  | Covering test or run               | Status                           |
+======+==========================================+==========+==========================================+====================================+==================================+
| 1    | With A of product p in bank p mod 4 and  | high     | Matrix m is stored in bank m mod 4, with | ``python3 model/cycle_model.py``   | Model run, 7.975 with two MACs   |
|      | B in the bank after it, the first A word |          | A as matrix 2p and B as matrix 2p+1, so  | on the bench's order.              | and 14.976 with four.            |
|      | of product p+1 goes to a bank that p     |          | consecutive products use disjoint bank   | ``test=workload``, with ``FIGURE   | ``test=workload`` passes at both |
|      | reads on every cycle. The load waits     |          | pairs. A load blocked by the oldest      | macs_per_cycle`` at least 6.4 with | levels, 7.87 with two MACs       |
|      | until p finishes, an 8x8x8 product takes |          | product lets a younger ready product in  | two MACs.                          | (14.392 with four). The build    |
|      | 192 cycles, and the required mix reaches |          | the other pair issue. No aging rule is   |                                    | has two MACs, and the statement  |
|      | 10.3 MACs per cycle.                     |          | added.                                   |                                    | of work scales the 12.8 in       |
|      |                                          |          |                                          |                                    | proportion, to 6.4, which the    |
|      |                                          |          |                                          |                                    | sign-off goal holds and these    |
|      |                                          |          |                                          |                                    | runs meet (sign-off runs of the  |
|      |                                          |          |                                          |                                    | release at 2d2bb6d).             |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+----------------------------------+
| 2    | Younger products fill three accumulator  | high     | Two slots are reserved for the oldest    | ``test=interleave``, 8x8x8 batches | Model run, longest wait 33       |
|      | slots while their blocks wait for        |          | product, and younger products hold at    | under heavy interleaving with a    | cycles with two MACs and 16 with |
|      | in-order readout. The oldest product     |          | most two. A younger block without a slot | watchdog. ``python3                | four. ``test=interleave`` passes |
|      | then has no slot for its next block and  |          | waits.                                   | model/cycle_model.py --stats`` for | at both levels.                  |
|      | never finishes, and the fixed-order      |          |                                          | the longest wait of the oldest     |                                  |
|      | merge stalls all four tiles.             |          |                                          | ready product.                     |                                  |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+----------------------------------+
| 3    | After one push, a core reset alone       | high     | Each side reads the other's registered   | ``test=resets``, each reset alone  | ``test=resets`` and ``test=axi`` |
|      | cleared the core's copy of the request   |          | reset and toggle. The request toggle is  | at its minimum length after one    | pass at both levels. The         |
|      | toggle and the held descriptor was       |          | cleared in any AXI reset, and the core   | and after two pushes, then one     | gate-level runs of the           |
|      | pushed again with no AXI write. An AXI   |          | copies it and takes nothing while either | more push with exact results, and  | synthesized and the routed       |
|      | reset alone after an odd number of       |          | reset is seen (row 9). AWREADY and       | a reset in each core cycle of a    | netlists pass every test from    |
|      | pushes pushed a cleared descriptor. A    |          | WREADY are 0 while a core reset is seen, | push. ``test=axi``, a push into a  | three random starts and from all |
|      | push was also accepted while the core    |          | the queue is full or a core-domain write | full queue. Gate-level start from  | ones, and the four-state reset   |
|      | was in reset or the queue was full.      |          | is pending.                              | all ones and the four-state reset  | check (``make check-reset``)     |
|      |                                          |          |                                          | check.                             | passes and catches its planted   |
|      |                                          |          |                                          |                                    | fault (release run at 2d2bb6d).  |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+----------------------------------+
| 4    | ``scan_out`` is driven by a working      | high     | Scan ports are constrained in both       | ``check_setup`` in the CI          | ``signoff run --early`` passes   |
|      | register, so in ``func`` it is an        |          | modes. ``scan_en`` is held by case       | placement run after stitching.     | at both levels, the tile on its  |
|      | endpoint without an output delay.        |          | analysis at 0 in ``func`` and 1 in       | ``signoff`` constrained in every   | placed database and the cluster  |
|      | ``check_setup`` fails at both levels,    |          | ``shift``, at the tile and at the        | mode at both levels.               | on its synthesized netlist.      |
|      | and so do CI and the sign-off item       |          | cluster.                                 |                                    | Whole runs pass it (tile-r8,     |
|      | ``constrained``.                         |          |                                          |                                    | cluster-r7).                     |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+----------------------------------+
| 5    | The sixteen SRAMs draw 80 mW on about    | high     | The limit is shared as 0.5% in the tile  | ``signoff`` ir at the tile and at  | Tile 0.308% in the sign-off      |
|      | 0.06 mm2. With one feed point per bump   |          | and 2.5% at the top. Each bump is        | the top on the first routed grid,  | run on tile-r7 (0.543% on the    |
|      | at a 50 um pitch the top alone was       |          | modelled as points spread over a 16 um   | with 5 mW per SRAM.                | sparser grid of tile-r4). The    |
|      | estimated at about 3.4% drop, over the   |          | pad on the M9 straps.                    |                                    | top passes ir in its sign-off    |
|      | whole 3% limit, while the tile's drop is |          |                                          |                                    | run on cluster-r7.               |
|      | near 0.2%.                               |          |                                          |                                    |                                  |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+----------------------------------+
| 6    | A core-domain register launching ``irq`` | high     | Counters and sticky bits stay on         | ``signoff`` port budgets on        | ``test=errors`` passes at both   |
|      | at 1 ns, captured on ``axi_clk`` at 2 ns |          | ``core_clk``, and ``irq`` is driven by   | ``irq``. ``test=errors``, a        | levels. Port budget on ``irq``   |
|      | with a 900 ps output delay, leaves 70    |          | an ``axi_clk`` register.                 | double-bit error on an odd core    | met in the sign-off run on       |
|      | ps, less than the clock-to-output of a   |          |                                          | cycle with the count and ``irq``   | cluster-r7.                      |
|      | scan flip-flop at SS.                    |          |                                          | checked.                           |                                  |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+----------------------------------+
| 7    | The throughput estimate assumed tiles    | medium   | Throughput is derived for the bench's    | ``python3 model/cycle_model.py``.  | Model run, 7.975 with two MACs   |
|      | alternating 8x8 and 4x4 at every         |          | order, and the cycle model is quoted for | ``test=workload``, four 4x4x4 and  | and 14.976 with four.            |
|      | product, an order the bench never        |          | it. The alternating order is measured as | then four 8x8x8 products per tile. | ``test=workload`` passes at both |
|      | produces, because each batch gives a     |          | well and, since row 10, meets the        |                                    | levels.                          |
|      | tile four products of one shape.         |          | target.                                  |                                    |                                  |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+----------------------------------+
| 8    | Moving correction into the multiplier    | medium   | The raw SRAM word is registered in S1,   | Tile timing report after placement | Placed tile stage report at SS   |
|      | stage as a fallback makes that stage     |          | corrected in S2, and the multiplier is   | at SS, with the worst S1, S2, S3,  | with four MACs: S1 +588.6, S2    |
|      | about 1.3 ns at SS, while a 12x12        |          | split into compression (S3) and final    | S4 and accumulate paths reported   | +279.7, S3 +101.0, S4 +288.6, S5 |
|      | multiply alone needs about 0.9 ns of the |          | additions (S4).                          | separately.                        | +206.0 ps. With two MACs, on the |
|      | 0.97 ns available.                       |          |                                          |                                    | placed tile of the release run   |
|      |                                          |          |                                          |                                    | at 2d2bb6d (tile-r16): S1        |
|      |                                          |          |                                          |                                    | +579.6, S2 +304.0, S3 +96.4, S4  |
|      |                                          |          |                                          |                                    | +219.1, S5 +271.0 ps.            |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+----------------------------------+
| 9    | After an odd number of pushes both       | high     | The AXI request toggle is cleared in any | ``test=resets``, every overlap of  | ``test=resets`` passes at both   |
|      | toggles are 1, and an AXI reset starts   |          | AXI reset, and the core copies it and    | the two resets from a random start | levels.                          |
|      | while a core reset ends. The core clears |          | takes no write while either registered   | state, with no push expected.      |                                  |
|      | its toggle in the overlap, leaves reset  |          | reset is asserted. The AXI reset must    |                                    |                                  |
|      | and pushes the held descriptor, while    |          | last at least two AXI cycles for the     |                                    |                                  |
|      | the AXI side, in reset alone, copies the |          | core to copy the cleared toggle, and its |                                    |                                  |
|      | core's old 0. The toggles then differ    |          | minimum is set to four.                  |                                    |                                  |
|      | again and a second, cleared descriptor   |          |                                          |                                    |                                  |
|      | is pushed. Later load data feeds these   |          |                                          |                                    |                                  |
|      | false batches.                           |          |                                          |                                    |                                  |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+----------------------------------+
| 10   | Batches of one group alternating 4x4x4   | high     | A new product takes the bank pair with   | ``python3 model/cycle_model.py``.  | Model run, 7.947 with two MACs   |
|      | and 8x8x8 put every 8x8x8 product of a   |          | the smaller sum of resident compute      | ``test=alternating``, with         | and 15.538 with four.            |
|      | tile in one bank pair. Its 64 writes and |          | steps, and on a tie the pair the         | ``FIGURE                           | ``test=alternating`` passes at   |
|      | 128 compute cycles cannot overlap, two   |          | previous product did not take. With four | alternating_macs_per_cycle`` at    | both levels, 7.727 with two MACs |
|      | products take 192 cycles, and the        |          | MACs the cycle model gives 15.538 with   | least 6.4 with two MACs.           | (14.847 with four), against 6.4, |
|      | cluster reaches 4 x 576 / 192 = 12.0     |          | the rule and 11.944 with the fixed pair. |                                    | the 12.8 in proportion to two    |
|      | MACs per cycle against the required      |          | With two MACs loads write in the second  |                                    | MACs (sign-off runs of the       |
|      | 12.8.                                    |          | cycle of each step, and both give 7.947. |                                    | release at 2d2bb6d).             |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+----------------------------------+
| 11   | Link valid bits cleared by the core      | high     | Link registers have no reset and run     | ``test=links``, with a core reset  | ``test=links`` and               |
|      | reset are still held clear at the first  |          | through every reset. They flush from     | during random link traffic and     | ``test=resets`` pass at both     |
|      | two edges after the reset ends, because  |          | their inputs in three cycles, and the    | words in the first cycles after    | levels.                          |
|      | the tile registers the reset once more.  |          | minimum core reset is eight cycles.      | it. ``test=resets``.               |                                  |
|      | Two words sent in those cycles are lost, |          |                                          |                                    |                                  |
|      | and the sender has no ready to wait on.  |          |                                          |                                    |                                  |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+----------------------------------+

The sign-off runs below were made beside the bench runs.

======================= =============== ==========================================================
Run                     Level           Result
======================= =============== ==========================================================
coverage                ``ope_cluster`` pass, line 100%, branch 99.3%
coverage                ``ope_tile``    pass, line 100%, branch 100%
mutants                 ``ope_cluster`` pass, 29 of 30 caught, 20 of 20 more in control
mutants                 ``ope_tile``    pass, 30 of 30 caught, 20 of 20 more in control
``signoff run --early`` ``ope_tile``    pass, on the placed database
``signoff run --early`` ``ope_cluster`` pass, on the synthesized netlist
======================= =============== ==========================================================

Coverage and mutants were run with two MACs. The one survivor at the top
forces the full flag of a tile's result FIFO. The readout never offers a block
while that FIFO is full, so no port can show the change. ``make prove-readout``
proves this by k-induction (SymbiYosys) on the frozen and on the ECO RTL,
covers the change, and fails on a bad input that lets a fifth block in.

====================
2  Remaining limits
====================

No row is left without a fix. The bounds of section 11 of the specification
remain by design, because the load port carries one word per tile per cycle and
the result port two blocks per cycle. With four MACs, products with K = 1, or
with M and N of 2, reach at most half the peak. With two MACs the same bounds
equal the peak of 8, but a block with K = 1 holds its accumulator block slot
for about nine cycles, so the four block slots and in-order readout keep such
products well below the peak. The statement of work sets no figure for them.

The throughput figures scale with the MAC count, as the statement of work
allows. With the two MACs of the build both bench figures are held to 6.4, in
the limits and in the goals, and the bench gives 7.87 and 7.727 (sign-off runs
of the release at 2d2bb6d).
