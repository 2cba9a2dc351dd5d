# Outer-product engine cluster

The cluster computes batched complex matrix products (Gram matrices, channel
times precoder) for MIMO detection in a base-station vector DSP, in ASAP7 at
1.0 GHz. It holds one hardened tile, `ope_tile`, placed four times as two
mirrored pairs beside a spine of standard cells at the top level,
`ope_cluster`. Each tile keeps its operands in four SEC-DED protected
256x64 SRAM banks and accumulates 2x2 blocks of the product in an outer-product
array of two complex MACs. The spine takes batch descriptors over AXI4-Lite,
splits a 256-bit operand stream into the four tiles and merges their results
onto a 256-bit result stream. Two 257-bit links pass through the cluster from
west to east and back in exactly three cycles. A late change, readout rounding
half to even in place of half up, is made as an ECO on the routed tile. The
design delivered is the ECO design: its readout rounds half to even and then
saturates to -32768 to 32767 (specification, section 2.4).

![Routed top, run cluster-r33](runs/img/cluster_r33_routed.png)

RTL freeze is declared from commit a9a4d53 on (specification, section 1.5):
the tile's outline is fixed at 79.164 um x 159.300 um and the cluster's at
196.344 um x 344.790 um. The two RTL changes since (the load split's and the
result merge's port registers) give their reason in their commit messages
and in runs/port_survey_r9.rst.

**Release 1.6 is commit 46e4670**, signed off from one clean `make signoff
SIGNOFF_RECORD=1` at the pinned 8 threads (runs/signoff_r24.rst, runs
tile-r33, tile-eco-r30 and cluster-r33), with `signoff run --release`
passing at every configuration, and its hand-off written by `make handoff`
and timed alone by `make handoff-check` at that commit. Its ECO tile and ECO
top are the design delivered, whose readout rounds half to even and then
saturates to -32768 to 32767, and nothing more:

- `ope_tile_eco` gives SIGNOFF PASS with +20.4 ps of setup at SS and +9.5 ps
  of hold at FF, and `ope_cluster_eco` with +18.9 ps and +11.0 ps, the
  frozen top kept. The frozen levels pass as well: `ope_tile` (+19.4 ps,
  +8.7 ps) and `ope_cluster` (+18.9 ps, +11.5 ps).
- In the clean run the frozen top's sign-off step ended SIGNOFF FAIL in one
  check, `routing`, whose OpenROAD session the kernel's out-of-memory killer
  ended while two release runs of the top, started by hand, shared the
  machine with `make signoff`'s own steps; every other check had passed.
  The step was run again alone on the same build and gave SIGNOFF PASS
  (runs/signoff_r24.rst, section 1).
- Flat timing over both levels passes frozen (setup +18.9 ps, hold
  +11.0 ps at FF, port register skew 33.6 ps) and after the ECO (+18.9 ps,
  +11.6 ps, 32.0 ps).
- The view check passes frozen and after the ECO at both levels, with no
  bounded port more than +1.1 ps better on the views than flat.
- The hand-off SDCs time each level alone in a plain OpenSTA session as
  sign-off did: the worst setup at SS and hold at FF of inputs, outputs and
  other endpoints equal the sign-off runs' to 0.0 ps in both modes at the
  tile and the cluster, and the unresolved SDC fails.
- The four-state reset check, the scan flush, the floorplan checks, the
  bump feed points and the n-well check pass. The cluster holds 3,995 hold
  buffers (811 a tile, 751 at the top), below the target of 8,000.

The scripts (flow/tile_metal_eco) and patches (eco/metal) of a metal-only
ECO in spare cells stay in the tree, outside `make`, `make signoff`, CI, the
sign-off configurations and the hand-off, and run at commit 2e82ac5. The
ECO bench's directed run `test=full_scale` holds every result component at
-32768 to the required readout, exact at s = 0, at the extremes of I
(-2^26 + 2^14) and Q (-2^26 + 2^15) at s = 0 and 1, and at the tie -65535h
with q even. It passes on the ECO design and fails on the metal-only ECO's
RTL, which gives -32767 for -32768 and which both ECO configurations plant
as a fault and catch (runs/signoff_r23.rst, section 2, and
runs/signoff_r24.rst, section 4).

Earlier releases stay buildable at their commits: 1.5 (2e82ac5), 1.4
(beab83c), 1.3 (883634f), 1.2 (ae1ef40), 1.1 (b2dd7f5) and 1.0 (2d2bb6d). Their records
are in runs/, and runs/release_compare.rst sets 1.5 against 1.4.

## Targets and results

The figures below come from the runs named beside them. Slack is at SS (setup)
and FF (hold) with 5% OCV and the specification's uncertainty. Figures of the
top rest on abstract views of the tile and on the SRAM's typical-only model
derated by 10%, and are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup, tile | no negative slack, 1.0 GHz | +19.4 ps at SS, after the swap of 74 cells to SLVT | sign-off of tile-r33, clean run at 46e4670 |
| Hold, tile | no negative slack | +8.7 ps at FF, both modes | same run |
| Setup, top | no negative slack, 1.0 GHz | +18.9 ps at SS, every port group met | sign-off of cluster-r33, same run (the step run again alone) |
| Hold, top | no negative slack | +11.5 ps at FF | cluster-r33 |
| Flat timing, both levels | no negative slack | setup +18.9 ps (SS); hold +29.1 ps (SS) and +11.0 ps (FF) | make signoff's flat timing on cluster-r33 and tile-r33 |
| Port register skew across the levels | 50 ps (aim 40) | 33.6 ps at SS, 25.8 ps at FF | same |
| Port registers off the mean, per level | 5% of the period | tile 22.2 ps, top 18.0 ps at SS | sign-off clocks group, tile-r33 and cluster-r33 |
| Clock-pin slew at TT | 60 ps | tile 32.6 ps, top 44.3 ps | same runs |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over at both levels | same runs |
| Throughput, even mix (bench order) | 6.4 MACs a cycle at MAC_COUNT 2 | 7.87 | bench, sign-off runs of tile-r33 and cluster-r33 |
| Throughput, alternating shapes | 6.4 | 7.727 | same |
| Tile outline | 79.164 x 159.300 um (12,611 um2) | 12,610.8 um2, 57.2% placed | tile-r33 |
| Cluster outline | 196.344 x 344.790 um (67,698 um2) | 67,697.4 um2 | cluster-r33 |
| Channel between tile rows | at most 10 um | 8.1 um | cluster-r33 floorplan check |
| SLVT share | at most 35% of cells | tile 0.6% (206 cells), top 0% | floorplan check, tile-r33 and cluster-r33 |
| Link latency | exactly 3 cycles edge to edge | passes | bench test=links |
| Readout of the ECO design | round half to even, then saturate to -32768 to 32767 | every component at -32768 as required; the metal-only ECO's RTL fails the run | ECO bench test=full_scale; its planted fault caught in the --release runs of ope_tile_eco and ope_cluster_eco, 46e4670 |
| Coverage | 90% of lines and branches | cluster 100% lines, 99.3% branches; tile 100% and 100% | sign-off runs of tile-r33 and cluster-r33 |
| Mutants | 85% of 30, 70% of 20 in control | cluster 96.7% and 100%; tile 100% and 100% | same runs |
| Static IR drop, tile | 0.5% | 0.32% on the worse rail | tile-r33 |
| Static IR drop, top | 2.5% | 1.84% on the worse rail | cluster-r33 |
| Power | none | tile 47.1 mW, cluster 204.2 mW at TT | tile-r33, cluster-r33 |
| Router markers, DRC | none, clean | 0 markers; drc and routing pass at both levels | tile-r33, cluster-r33 |
| LVS | clean | passes at both levels, wells included; the own n-well check passes on both levels | tile-r33, cluster-r33 |
| ECO tile | signs off inside the frozen outline and pins | SIGNOFF PASS: 560 cells added, 155 removed, 1,170 nets rerouted, setup +20.4 ps, hold +9.5 ps | tile-eco-r30, clean run at 46e4670 |
| Flat timing after the ECO | no negative slack, skew 50 ps | setup +18.9 ps; hold +29.6 ps (SS) and +11.6 ps (FF); port skew 32.0 ps at SS, 26.6 ps at FF | make signoff's flat timing after the ECO on the ECO top and tile-eco-r30, 46e4670 |
| Hold buffers | at most 3,950 a tile (half of release 1.0's) | tile 811, top 751 | tile-r33, cluster-r33 (flow/common/cell_kinds.py) |
| Hold buffers, cluster | below 8,000 | 3,995 | tile-r33, cluster-r33 |
| Views against flat timing | no port more than 2 ps better, no class more than 10 ps worse, setup at SS and hold at FF | 0 failures frozen and after the ECO; at most +1.1 ps at a bounded port | make signoff's view checks on tile-r33, tile-eco-r30 and cluster-r33, 46e4670 |
| ECO cluster | signs off, the ECO tile in all four places | SIGNOFF PASS: 31 groups in the --release run; the frozen top kept with 0 cells added and 0 nets rerouted; power 204.6 mW with the tiles, IR 1.84% | the top's ECO round on cluster-r33, 46e4670 |
| Hand-off SDCs | time the routed block in a session of their own as sign-off did | ECO tile and ECO cluster: all 24 worst setup slacks at SS and hold slacks at FF of inputs, outputs and other endpoints equal to sign-off (0.0 ps) in both modes; the unresolved SDC fails with 14 failures | make handoff-check on the hand-off of 46e4670 |

## Status

Closed:
- Specification with RTL freeze (section 1.5), interface, review table and
  integration notes (doc/), with the reference model and its cycle model
  (model/).
- Full-size RTL of every unit of the plan, and a self-checking cluster
  testbench written from the specification, passing all twelve runs at both
  levels, frozen and after the ECO, with coverage and mutants in CI. After
  RTL freeze the load split and the result merge were changed, each for a
  setup miss on an input port that sign-off reported
  (runs/port_survey_r9.rst).
- The readout ECO (round half to even): section 2.4 with the table of cases,
  the model in both modes, eco/rtl_round_half_even.patch and
  eco/tb_round_half_even.patch, which `make eco-src` applies to a copy, and
  the directed runs `test=rounding` (every case of the table) and
  `test=full_scale` (the components at -32768), the second caught failing
  on the metal-only ECO's RTL by the planted fault of both ECO
  configurations.
- Constraints for `func` and `shift` at both levels, with the port budgets
  counted from the register at the mean clock arrival in every flow session
  and in flat timing as in sign-off.
- The tile's flow from synthesis to GDS and its views one corner a session;
  the top's flow on those views, its tree balanced to the tile's port
  registers, a repair on extracted parasitics after routing and a Vt swap of
  drivers that miss slew once routed.
- The ECO stage on the routed tile, with the patch's nets routed
  incrementally among the tile's routed wires and a Vt swap after the
  route, and the top's ECO round, which keeps the frozen top's cells and
  wires where it meets timing on the ECO tile's views.
- The project's own checks: floorplan, pins, scan chains, SLVT share and
  routing layers on the placed and final databases, a four-state reset
  check, a scan flush through every chain of both levels, the bump feed
  points, n-well taps on the GDS of both levels, flat timing with the port
  register skew over both levels, the views held to flat timing, and the
  hand-off SDCs timed alone, each shown to fail on a planted fault.
- Hold buffers below 8,000 in the cluster (3,995 in release 1.6), from hold
  repair with the kit's `HB*xp67` delay cells first
  (runs/hold_delay_cells.rst).
- `make handoff` writes the hand-off views of the ECO design (GDS, LEF,
  Liberty and SPEF per corner, netlist, and an SDC per mode and corner at
  each level, resolved on the routed database) with a manifest, and
  `make handoff-check` times those SDCs alone against the sign-off runs.
- Release 1.6 (46e4670): one clean `make signoff`, with every own check,
  flat timing and the view checks passing, `signoff run --release` at the
  four configurations, and `make handoff` and `make handoff-check` at that
  commit (runs/signoff_r24.rst). The frozen top's sign-off step passed when
  run again alone, after the out-of-memory killer had ended its router.

Open (signoff/pending holds no row, since every check of the four
configurations passes; the items below are weaknesses, not failed checks):
- The flow's own shift-mode sessions read the kit's Liberty as it is, so
  with `scan_en` at 1 the link registers behind the tile's two clock gates
  have no clock there (the kit ICG's rising arc is disabled by the
  constant; section 3 of runs/signoff_r23.rst). Their paths are the same
  in `func`, where the flow times and repairs them, and sign-off times
  them in both modes (hold +8.7 ps at FF in `shift`).
- The slew step of the top's flow only swaps RVT drivers for their LVT
  twins, and an LVT miss stops the flow. It has swapped two drivers once
  (release 1.2) and met no LVT miss.
- Mutant 30 survives at the top (ope_fifo.sv line 75, in the logic of
  `not_full` of the readout's result FIFO in `u_tile0`; the group passes at
  96.7%). `make prove-readout` (tb/formal) proves it equivalent at the
  readout's outputs by k-induction with SymbiYosys, on the frozen and on the
  ECO RTL, with a cover that reaches its change and a bad input that fails
  the proof. The survivor stays in the sign-off's count.
- Hold at FF is thin: +8.7 ps in release 1.6's frozen tile, since the
  repairs stop at their margins.
- The tile's flow was not repeatable to the bit in releases 1.0 and 1.1
  (`optimize_mirroring` turned two flops the other way in one of six runs;
  runs/tile_r20.rst, section 5). Release 1.6's tile equals the two builds
  of the same flow before it (tile-r31 and tile-r32) byte for byte.
- `make signoff` runs up to six steps side by side, and its peak memory
  alone has not been measured. In release 1.6's run, with two release runs
  of the top started by hand beside it, the 47 GB machine ran out of memory
  and the kernel ended an OpenROAD session of the top's sign-off
  (runs/signoff_r24.rst, section 1); a swap file, not part of the project,
  was on from then.
- The tile ECO's route step stopped on a pin without an access point
  (DRT-1231) in releases 1.2 and 1.3; it now takes up such nets with the
  patch's (runs/tile_eco_r20.rst), and every ECO route since has finished in
  one session.

## Size

The table below counts placed instances by kind on the final databases of
tile-r33 and cluster-r33 (flow/common/cell_kinds.py), against the statement
of work's 126,000 cells and 16 SRAMs. The ECO tile adds 560 cells and
removes 155 (tile-eco-r30).

| Kind | ope_tile | top's own | 4 x tile + top |
|---|---|---|---|
| logic | 27,447 | 20,938 | 130,726 |
| clock tree (with clock gates, delay and trim buffers) | 881 | 1,311 | 4,835 |
| port and scan port buffers | 1,251 | 2,698 | 7,702 |
| repair buffers | 1,157 | 1,641 | 6,269 |
| hold buffers | 811 | 751 | 3,995 |
| spare cells with their tie cells | 1,122 | 1,848 | 6,336 |
| standard cells, taps and fill apart | 32,669 | 29,187 | 159,863 |
| taps | 2,399 | 8,210 | 17,806 |
| macros | 4 SRAMs | 4 tiles | 16 SRAMs |

The spine's 22,512 cells at synthesis are given by unit in section 5.5 of the
specification. The locked `cells` limits (56,000 a tile, 28,000 for the top)
are ceilings at twice each level's estimate, not planned sizes.

## Static IR drop

Sign-off analyses each rail at 0.70 V, the nominal supply, with 5 mW for each
active SRAM, and gives its percentages of that voltage. The top's M8 straps
run at 12.5 um since 0e2c85a (2.52% on VDD before).

| Level | Rail | Drop | Share | Run |
|---|---|---|---|---|
| tile | VDD | 2.25 mV, 0.32% | 0.5% | tile-r33 |
| tile | VSS | 1.94 mV, 0.28% | 0.5% | tile-r33 |
| top | VDD | 12.9 mV, 1.84% | 2.5% | cluster-r33 |
| top | VSS | 10.1 mV, 1.45% | 2.5% | cluster-r33 |
| sum | VDD | 15.2 mV, 2.16% (2.40% of 0.63 V) | 3% | |
| sum | VSS | 12.0 mV, 1.72% (1.91% of 0.63 V) | 3% | |

## Tools

The project needs the installed `signoff` command (the sign-off tool; only
SIGNOFF PASS is signed off), OpenROAD with its flow scripts (ORFS) and the
ASAP7 platform with its fakeram macros, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, SymbiYosys with Yices 2 (`sby`, `yices-smt2`) for the
readout's equivalence proof, and Python 3 ($PYTHON_EXE with the klayout module
for the n-well check).

## Test command

`make ci` is the test command, and `.ci/run` calls it. It runs the model's
tests, the testbench with coverage and mutants at both levels and the ECO
bench at both ECO levels through `signoff`, the readout's equivalence proof
against the top's surviving mutant (`make prove-readout`), the tile's flow
through placement, `signoff --early` at both levels, and the floorplan and
scan check on the placed tile together with its planted faults. On this
machine it took 979 s from a clean clone of 53d42f9, with no other job
running.

Every flow step runs on 8 threads, fixed in the Makefile for `make signoff`,
CI and every other target on any machine, because placement, routing and
repair give other results on another count. `SIGNOFF_JOBS` sets the sign-off
command's own parallel jobs and does not change a result.

`make signoff` builds the tile to GDS, writes its routed views, builds the
top on them to GDS while the tile's ECO runs on the routed tile beside it,
runs every own check and the sign-off command at both levels and flat
timing, and the top's round on the ECO tile's views, the ECO's sign-off
runs, flat timing and the view checks again. scripts/signoff_steps.mk names
each step and the steps whose output it reads, and up to `SIGNOFF_PARALLEL`
(6) steps run side by side as soon as those have ended; flat timing runs
its sessions as one step and its comparison with the sign-off reports as
another after them. Each step logs to build/signoff_steps/, and the target
fails at the end if any step failed. `make signoff SIGNOFF_RECORD=1` also
renews runs/signoff.csv.
Release 1.6's run took 5 hours 9 minutes on a machine of 15 cores at
2.0 GHz (runs/signoff_r24.rst). `make handoff` then collects the
hand-off views of the ECO tile and the ECO cluster into build/handoff/ with
a manifest, and `make handoff-check` times its SDCs alone against the
sign-off runs.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | RTL, one module per file |
| tb/ | cluster testbench |
| model/ | Python reference and cycle model |
| constraints/ | SDC by level and mode |
| flow/ | synthesis, floorplan, pins, grid, placement, clock tree, routing, ECO and hand-off scripts; flow/tile_metal_eco/ keeps the metal-only ECO's, outside the build |
| eco/ | the ECO's RTL and bench patches and the make fragment that applies them; eco/metal/ keeps the metal-only ECO's patches, outside the build |
| signoff/ | sign-off configurations, locked limits, pending list |
| scripts/ | the project's own checks |
| tests/cases/ | planted faults for those checks |
| runs/ | run table, run records and pictures |
| doc/ | specification, interface, review table, integration notes |
