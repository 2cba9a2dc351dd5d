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

![Routed top, run cluster-r32](runs/img/cluster_r32_routed.png)

RTL freeze is declared from commit a9a4d53 on (specification, section 1.5):
the tile's outline is fixed at 79.164 um x 159.300 um and the cluster's at
196.344 um x 344.790 um. The two RTL changes since (the load split's and the
result merge's port registers) give their reason in their commit messages
and in runs/port_survey_r9.rst.

**Release 1.5 is commit 2e82ac5**, signed off from one clean `make signoff
SIGNOFF_RECORD=1` at the pinned 8 threads (runs/signoff_r22.rst, runs
tile-r30, tile-eco-r28 and cluster-r32), with `signoff run --release`
passing at every configuration. Its ECO tile and ECO top are the design
delivered:

- `ope_tile_eco` gives SIGNOFF PASS with +20.4 ps of setup at SS and +9.5 ps
  of hold at FF, and `ope_cluster_eco` with +27.0 ps and +9.8 ps, the frozen
  top kept. The frozen levels pass as well: `ope_tile` (+19.4 ps, +8.7 ps)
  and `ope_cluster` (+27.0 ps, +9.8 ps).
- Flat timing over both levels passes frozen (setup +19.4 ps, hold +9.8 ps
  at FF, port register skew 35.9 ps) and after the ECO (+20.4 ps, +9.8 ps,
  34.3 ps).
- The view check passes frozen at both levels. After the ECO it fails on two
  cluster ports, `scan_in[1]` and `scan_in[5]` at SS setup in shift mode, up
  to +2.06 ps, and the row stands in signoff/pending.
- The four-state reset check, the scan flush, the floorplan checks, the
  bump feed points and the n-well check pass. The cluster holds 3,987 hold
  buffers (811 a tile, 743 at the top), below the target of 8,000.

Release 1.5's hand-off carried a second ECO of the tile, symmetric
saturation in spare cells, which gave -32767 for every -32768 and so broke
the readout that the requirements fix. Main has taken it out of `make`,
`make signoff`, CI, the sign-off configurations and the hand-off (e7c1e70).
Its scripts (flow/tile_metal_eco) and patches (eco/metal) stay in the tree
outside the build and run at commit 2e82ac5.

Main since 2e82ac5 adds the following, which no complete `make signoff`
has yet run:

- a directed run of the ECO bench, `test=full_scale`, that holds every
  result component at -32768 to the required readout, exact at s = 0, at
  the extremes of I (-2^26 + 2^14) and Q (-2^26 + 2^15) at s = 0 and 1, and
  at the tie -65535h with q even. It passes on the ECO design's RTL and
  fails on the metal-only ECO's, which both ECO configurations plant as a
  fault (runs/signoff_r23.rst, section 2);
- hand-off SDCs resolved on the routed database, one per level, mode and
  corner, with clocks propagated and every port budget on the reference
  register that sign-off measures (doc/integration.rst, section 12.2).
  `make handoff-check` times them alone in OpenSTA on the hand-off files
  and the kit's Liberty; on the frozen tile (tile-r31) and the ECO tile
  (tile-eco-r29) all twelve worst slacks agree with the sign-off runs to
  0.0 ps in both modes, and the unresolved SDC fails (runs/signoff_r23.rst,
  section 3);
- views whose clock pins carry a capacitance range too (5bbdd29), which on
  release 1.5's raw models pass all the view checks, at most +1.7 ps
  (runs/signoff_r22.rst, section 3).

A clean `make signoff` of main at 1b82d38 ran on this machine, which takes
about three times as long for each step as the one of release 1.5 (the tile
to GDS in 4,608 s against 1,424 s). It built the tile (tile-r32, the same
database as release 1.5's tile-r30), its views and the ECO tile
(tile-eco-r29), and `ope_tile` and `ope_tile_eco` give SIGNOFF PASS with
`--release` (runs/signoff_r23.rst). The top's steps could not finish within
the session. Release 1.6, which hands off the ECO design
with these SDCs, therefore still needs one clean `make signoff`, `signoff
run --release` at every level and `make handoff` at one commit.

Earlier releases stay buildable at their commits: 1.4 (beab83c), 1.3
(883634f), 1.2 (ae1ef40), 1.1 (b2dd7f5) and 1.0 (2d2bb6d). Their records
are in runs/, and runs/release_compare.rst sets 1.5 against 1.4.

## Targets and results

The figures below come from the runs named beside them. Slack is at SS (setup)
and FF (hold) with 5% OCV and the specification's uncertainty. Figures of the
top rest on abstract views of the tile and on the SRAM's typical-only model
derated by 10%, and are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup, tile | no negative slack, 1.0 GHz | +19.4 ps at SS, after the swap of 74 cells to SLVT | sign-off of tile-r30, clean run at 2e82ac5 |
| Hold, tile | no negative slack | +8.7 ps at FF, both modes | same run |
| Setup, top | no negative slack, 1.0 GHz | +27.0 ps at SS, every port group met | sign-off of cluster-r32, same run |
| Hold, top | no negative slack | +9.8 ps at FF | cluster-r32 |
| Flat timing, both levels | no negative slack | setup +19.4 ps (SS); hold +29.1 ps (SS) and +9.8 ps (FF) | make flat-timing on cluster-r32 and tile-r30 |
| Port register skew across the levels | 50 ps (aim 40) | 35.9 ps at SS, 26.7 ps at FF | same |
| Port registers off the mean, per level | 5% of the period | tile 22.2 ps, top 16.4 ps at SS | sign-off clocks group, tile-r30 and cluster-r32 |
| Clock-pin slew at TT | 60 ps | tile 32.6 ps, top 43.7 ps | same runs |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over at both levels | same runs |
| Throughput, even mix (bench order) | 6.4 MACs a cycle at MAC_COUNT 2 | 7.87 | bench, sign-off runs of tile-r30 and cluster-r32 |
| Throughput, alternating shapes | 6.4 | 7.727 | same |
| Tile outline | 79.164 x 159.300 um (12,611 um2) | 12,610.8 um2, 57.2% placed | tile-r30 |
| Cluster outline | 196.344 x 344.790 um (67,698 um2) | 67,697.4 um2 | cluster-r32 |
| Channel between tile rows | at most 10 um | 8.1 um | cluster-r32 floorplan check |
| SLVT share | at most 35% of cells | tile 0.6% (206 cells), top 0% | floorplan check, tile-r30 and cluster-r32 |
| Link latency | exactly 3 cycles edge to edge | passes | bench test=links |
| Readout of the ECO design | round half to even, then saturate to -32768 to 32767 | every component at -32768 as required; the metal-only ECO's RTL fails the run | ECO bench test=full_scale; its planted fault caught in the --release run of ope_tile_eco on tile-eco-r29, 1b82d38 |
| Coverage | 90% of lines and branches | cluster 100% lines, 99.3% branches; tile 100% and 100% | sign-off runs of tile-r30 and cluster-r32 |
| Mutants | 85% of 30, 70% of 20 in control | cluster 96.7% and 100%; tile 100% and 100% | same runs |
| Static IR drop, tile | 0.5% | 0.32% on the worse rail | tile-r30 |
| Static IR drop, top | 2.5% | 1.84% on the worse rail | cluster-r32 |
| Power | none | tile 47.1 mW, cluster 204.2 mW at TT | tile-r30, cluster-r32 |
| Router markers, DRC | none, clean | 0 markers; drc and routing pass at both levels | tile-r30, cluster-r32 |
| LVS | clean | passes at both levels, wells included; the own n-well check passes on both levels | tile-r30, cluster-r32 |
| ECO tile | signs off inside the frozen outline and pins | SIGNOFF PASS: 560 cells added, 1,170 nets rerouted, setup +20.4 ps, hold +9.5 ps | tile-eco-r28, clean run at 2e82ac5 |
| Flat timing after the ECO | no negative slack, skew 50 ps | setup +20.4 ps; hold +29.6 ps (SS) and +9.8 ps (FF); port skew 34.3 ps at SS, 27.5 ps at FF | make flat-timing-eco on the ECO top and tile-eco-r28, 2e82ac5 |
| Hold buffers | at most 3,950 a tile (half of release 1.0's) | tile 811, top 743 | tile-r30, cluster-r32 (make hold-survey) |
| Hold buffers, cluster | below 8,000 | 3,987 | tile-r30, cluster-r32 |
| Views against flat timing | no port more than 2 ps better, no class more than 10 ps worse, setup at SS and hold at FF | frozen passes (0 failures, at most +2.0 ps); after the ECO fails on 2 port checks, up to +2.06 ps, listed in signoff/pending; with main's clock-pin ranges (5bbdd29) written on the same run both pass, at most +1.7 ps | make view-check and view-check-eco on signoff-r22, 2e82ac5; runs/signoff_r22.rst, section 3 |
| ECO cluster | signs off, the ECO tile in all four places | SIGNOFF PASS: 29 groups; frozen passes with 0 cells added and 0 nets rerouted; power 204.6 mW with the tiles, IR 1.84% | the top's ECO round on cluster-r32, 2e82ac5 |
| Hand-off SDCs | time the routed block in a session of their own as sign-off did | tile and ECO tile: worst setup at SS and hold at FF of inputs, outputs and other endpoints equal to sign-off (0.0 ps) in both modes; the cluster's not yet written | make handoff-check on tile-r31 and tile-eco-r29, 6f72d7d |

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
- Hold buffers below 8,000 in the cluster (3,987 in release 1.5), from hold
  repair with the kit's `HB*xp67` delay cells first
  (runs/hold_delay_cells.rst).
- `make handoff` writes the hand-off views of the ECO design (GDS, LEF,
  Liberty and SPEF per corner, netlist, and an SDC per mode and corner at
  each level) with a manifest.

Open:
- Release 1.6: one clean `make signoff` of main, `signoff run --release` at
  the four configurations and `make handoff` at one commit, then
  `make handoff-check` on that hand-off. The resolved hand-off SDCs have been
  checked on the frozen and the ECO tile; the cluster's have not been
  written, since no routed top of main exists yet.
- The view check after the ECO (signoff/pending): release 1.5 fails on two
  cluster ports by up to +2.06 ps. Main's clock-pin ranges (5bbdd29) pass it
  when written on that release's raw models, but no clean run has built the
  top on them.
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
- Hold at FF is thin: +8.7 ps in release 1.5's frozen tile, which sets flat
  timing's hold, since the repairs stop at their margins.
- The tile's flow was not repeatable to the bit in releases 1.0 and 1.1
  (`optimize_mirroring` turned two flops the other way in one of six runs;
  runs/tile_r20.rst, section 5). Release 1.5's tile equals its trial run
  byte for byte.
- The tile ECO's route step stopped on a pin without an access point
  (DRT-1231) in releases 1.2 and 1.3; it now takes up such nets with the
  patch's (runs/tile_eco_r20.rst), and every ECO route since has finished in
  one session.

## Size

The table below counts placed instances by kind on the final databases of
tile-r30 and cluster-r32 (flow/common/cell_kinds.py), against the statement
of work's 126,000 cells and 16 SRAMs. The ECO tile adds 560 cells and
removes 155 (tile-eco-r28).

| Kind | ope_tile | top's own | 4 x tile + top |
|---|---|---|---|
| logic | 27,447 | 20,938 | 130,726 |
| clock tree (with clock gates, delay and trim buffers) | 881 | 1,311 | 4,835 |
| port and scan port buffers | 1,251 | 2,698 | 7,702 |
| repair buffers | 1,157 | 1,639 | 6,267 |
| hold buffers | 811 | 743 | 3,987 |
| spare cells with their tie cells | 1,122 | 1,848 | 6,336 |
| standard cells, taps and fill apart | 32,669 | 29,177 | 159,853 |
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
| tile | VDD | 1.94 mV, 0.28% | 0.5% | tile-r23 |
| tile | VSS | 2.09 mV, 0.30% | 0.5% | tile-r23 |
| top | VDD | 13.0 mV, 1.85% | 2.5% | cluster-r25 |
| top | VSS | 10.2 mV, 1.45% | 2.5% | cluster-r25 |
| sum | VDD | 14.9 mV, 2.13% (2.37% of 0.63 V) | 3% | |
| sum | VSS | 12.3 mV, 1.76% (1.95% of 0.63 V) | 3% | |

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
machine it took 1,139 s from a clean clone of 8be9b64, while the top's flow
of a clean `make signoff` shared the machine.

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
On release 1.5's machine it took 2 hours 57 minutes with the metal-only
ECO's steps (runs/signoff_r22.rst). `make handoff` then collects the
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
