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
half to even in place of half up, is made as an ECO on the routed tile.

![Routed top, run cluster-r20](runs/img/cluster_r20_routed.png)

RTL freeze is declared from commit a9a4d53 on (specification, section 1.5):
the tile's outline is fixed at 79.164 um x 159.300 um and the cluster's at
196.344 um x 344.790 um. The two RTL changes since (the load split's and the
result merge's port registers) give their reason in their commit messages
and in runs/port_survey_r9.rst.

**Release 1.1 is commit b2dd7f5.** `make signoff SIGNOFF_RECORD=1` ran
from a clean clone of b2dd7f5 at the pinned 8 threads (runs/signoff_r16.rst,
runs tile-r17, tile-eco-r15 and cluster-r20), and `signoff run --release`
then ran at every level on its databases:

- The tile, the ECO tile, the top and the ECO top give SIGNOFF PASS.
- With `--release` they pass as well: `ope_tile` (28 groups),
  `ope_tile_eco` (29), `ope_cluster` (29) and `ope_cluster_eco` (30). The
  first release run of `ope_cluster_eco` failed on `record` alone, because
  the clone's runs/signoff.csv was put back to the committed one while it
  ran; run again with the recorded file, it passed.
- Every own check passes: flat timing over both levels with the port
  register skew (frozen and after the ECO), the four-state reset check, the
  scan flush, the floorplan checks, the bump feed points and the n-well
  check.
- `make handoff` builds the ECO tile's and ECO cluster's views, with a
  manifest naming b2dd7f5.

Release 1.0 (2d2bb6d) left the top open on the lvs `wells` item. Its cause
was the tap master: the tile places `TAPCELL_ASAP7_75t_L` and the top placed
`TAPCELL_ASAP7_75t_R`, and the sign-off command counts as taps only the
masters that the level's own database places, so the 1,856 n-wells of the
four tiles read as untied at the top. The top now places the tile's master
(b2dd7f5), and the wells item passes at both levels.

**After release 1.1.** The commits after 15b2f5c change the hold repair
at both levels (runs/tile_r20.rst) and are not a release yet: release 1.2
needs its own clean `make signoff`, which has not run. Scan chains are
ordered along the clock tree once it is built, at the tile and in the spine;
the tile's hold margin at global route is 15 ps instead of 30, derived from
the measured correlation with the sign-off extraction, with the old room kept
on its input ports for flat timing; the top's repair after routing uses
12 ps instead of 20. On the trial tile-r20 the tile places 3,044 hold
buffers instead of 7,900 (33,811 cells instead of 38,662) and signs off on
every group but `record`, which fails on the smaller cell area
(4,327.9 um2 against 4,681.4 um2 recorded), with setup +12.2 ps and hold
+10.6 ps. The ECO on it (tile-eco-r16) routes with 0 markers once the route
step, in a new session, takes up a net whose pin had lost its access point,
which the step now does; its sign-off also fails only on `record` (setup
+7.0 ps, hold +11.4 ps, 569 cells added, 1,159 nets rerouted). With the spine's chains and margin changed, the
top on tile-r20's views places 1,667 hold buffers instead of 2,807
(cluster-r22); its sign-off fails only on `levels`, because the tile's
report fails on `record` (setup +33.7 ps, hold +12.2 ps, 206.4 mW). Flat
timing has not run on the new levels.

## Targets and results

The figures below come from the runs named beside them. Slack is at SS (setup)
and FF (hold) with 5% OCV and the specification's uncertainty. Figures of the
top rest on abstract views of the tile and on the SRAM's typical-only model
derated by 10%, and are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup, tile | no negative slack, 1.0 GHz | +8.0 ps at SS | sign-off of tile-r17, clean run at b2dd7f5 |
| Hold, tile | no negative slack | +16.5 ps at FF, both modes | same run |
| Setup, top | no negative slack, 1.0 GHz | +26.1 ps at SS, every port group met | sign-off of cluster-r20, same run |
| Hold, top | no negative slack | +15.3 ps at FF | cluster-r20 |
| Flat timing, both levels | no negative slack | setup +8.0 ps (SS); hold +18.9 ps (SS) and +13.5 ps (FF) | make flat-timing on cluster-r20 and tile-r17 |
| Port register skew across the levels | 50 ps (aim 40) | 34.0 ps at SS, 30.1 ps at FF | same |
| Port registers off the mean, per level | 5% of the period | tile 27.4 ps, top 24.5 ps at SS | sign-off clocks group, tile-r17 and cluster-r20 |
| Clock-pin slew at TT | 60 ps | tile 38.0 ps, top 50.4 ps | same runs |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over at both levels | same runs |
| Throughput, even mix (bench order) | 6.4 MACs a cycle at MAC_COUNT 2 | 7.87 | bench, sign-off runs of tile-r17 and cluster-r20 |
| Throughput, alternating shapes | 6.4 | 7.727 | same |
| Tile outline | 79.164 x 159.300 um (12,611 um2) | 12,610.8 um2, 59.8% placed | tile-r17 |
| Cluster outline | 196.344 x 344.790 um (67,698 um2) | 67,697.4 um2 | cluster-r20 |
| Channel between tile rows | at most 10 um | 8.1 um | cluster-r20 floorplan check |
| SLVT share | at most 35% of cells | tile 0.4% (168 cells), top 0% | floorplan check, tile-r17 and cluster-r20 |
| Link latency | exactly 3 cycles edge to edge | passes | bench test=links |
| Coverage | 90% of lines and branches | cluster 100% lines, 99.3% branches; tile 100% and 100% | sign-off runs of tile-r17 and cluster-r20 |
| Mutants | 85% of 30, 70% of 20 in control | cluster 96.7% and 100%; tile 100% and 100% | same runs |
| Static IR drop, tile | 0.5% | VDD 0.278%, VSS 0.300% | tile-r17 |
| Static IR drop, top | 2.5% | VDD 1.870%, VSS 1.470% | cluster-r20 |
| Power | none | tile 48.0 mW, cluster 208.0 mW at TT | tile-r17, cluster-r20 |
| Router markers, DRC | none, clean | 0 markers; drc and routing pass at both levels | tile-r17, cluster-r20 |
| LVS | clean | passes at both levels, wells included; the own n-well check passes on both levels | tile-r17, cluster-r20 |
| ECO tile | signs off inside the frozen outline and pins | SIGNOFF PASS: 570 cells added, 1,139 nets rerouted, setup +8.0 ps, hold +18.1 ps | tile-eco-r15, clean run at b2dd7f5 |
| Flat timing after the ECO | no negative slack, skew 50 ps | setup +8.0 ps; hold +23.2 ps (SS) and +11.0 ps (FF); port skew 34.9 ps at SS, 34.2 ps at FF | make flat-timing-eco on the ECO top and tile-eco-r15, b2dd7f5 |
| ECO cluster | signs off, the tile in all four places | SIGNOFF PASS: 29 groups; frozen passes with 0 cells added and 0 nets rerouted (goals 0 and 0); power 208.4 mW with the tiles, IR 1.874% | the top's ECO round on cluster-r20, b2dd7f5 |

## Status

Closed:
- Specification with RTL freeze (section 1.5), interface, review table and
  integration notes (doc/), with the reference model and its cycle model
  (model/).
- Full-size RTL of every unit of the plan, and a self-checking cluster
  testbench written from the specification, passing all twelve runs at both
  levels, with coverage and mutants at both levels in CI. After RTL freeze
  the load split and the result merge were changed, each for a setup miss on
  an input port that sign-off reported (runs/port_survey_r9.rst): the load
  pins now reach only their input registers, and `result_ready` four
  registers instead of 533.
- The readout ECO (round half to even): section 2.4 with the table of cases,
  the model in both modes, eco/rtl_round_half_even.patch and
  eco/tb_round_half_even.patch, which `make eco-src` applies to a copy, and
  a directed bench run that checks every case; the frozen bench still passes
  on the frozen RTL.
- Constraints for `func` and `shift` at both levels, with the port budgets
  counted from the register at the mean clock arrival in every flow session
  and in flat timing as in sign-off.
- The tile's flow from synthesis to GDS and its views one corner a session,
  with the mean arrival of its port registers per corner; the top's flow on
  those views from synthesis to GDS, its tree balanced to the tile's port
  registers and the spine's port registers trimmed to them, far leaf sinks
  moved to a near leaf buffer, a repair on extracted parasitics after
  routing and a Vt swap of drivers that miss slew once routed.
- The project's own checks: floorplan, pins, scan chains, SLVT share and
  routing layers on the placed and final databases, a four-state reset
  check, a scan flush through every chain of both levels, the bump feed
  points, n-well taps on the GDS of both levels, and flat timing with the
  port register skew over both levels, each shown to fail on a planted
  fault.
- The ECO stage on the routed tile: the patch's nets routed incrementally
  among the tile's routed wires (runs/tile_eco_r11.rst), after taps through
  a buffer at each tapped net's driver, fanout buffers on the new nets and
  an 80 ps sizing margin (runs/tile_eco_r2.rst). The ECO tile signs off.
- The top's ECO round on the ECO tile's views: where timing is met, the
  frozen top's cells and wires are kept and its database is read again
  against the ECO tile's abstract, so that the frozen check compares two
  databases.
- `make handoff` builds the 22 hand-off views with a manifest.
- Release 1.1 (b2dd7f5) signs off at every level from one clean
  `make signoff` and passes `--release` at all four configurations; the
  top places the tile's tap master, and no row stands in signoff/pending.

Open:
- The slew step of the top's flow only swaps RVT drivers for their LVT
  twins, and an LVT miss stops the flow. Its swap path ran on the check of
  its fix (runs/signoff_r15.rst, section 1); the release runs of 1.0 and
  1.1 found no miss.
- The tile's flow is not repeatable to the bit at the pinned thread count.
  Six clean runs gave one of two tiles: tile-r14 and tile-r16 (38,665 cells,
  setup +12.9 ps), tile-r13, tile-r15 and tile-r17 (38,662 cells, setup
  +8.0, +3.2 and +8.0 ps). Both sign off. The databases of tile-r16 and
  tile-r17 are equal up to detailed placement; `optimize_mirroring` then
  orients two flops (`u_link_outward/out_data[175]` and `[176]`) the other
  way, a tie of 0.2 um of wire, and the layouts part from there. Run alone
  on the same database, twelve times, the step always gave tile-r17's
  orientation, so the cause lies in the tool's session and not in the
  project's scripts (runs/tile_r20.rst, section 5).
- Mutant 30 survives at the top (ope_fifo.sv line 75, in the logic of
  `not_full` of the readout's result FIFO in `u_tile0`; the group passes at
  96.7%, as on the earlier runs). `make prove-readout` (tb/formal) proves it
  equivalent at the readout's outputs by k-induction with SymbiYosys, on the
  frozen and on the ECO RTL: from reset, the readout's occupancy counter
  keeps the FIFO from being offered a block while full, so `not_full` is
  read only where both versions agree. A cover shows the mutant's change is
  reached (the FIFO full and the two flags apart), and a bad input that lets
  a fifth block in fails the proof on the outputs. The survivor stays in the
  sign-off's count; the draw and the design are unchanged.
- The top's timing on the tile's views reads the link inputs' hold about
  16 ps better than flat timing (the Liberty view leaves out the 8 ps of
  hold uncertainty and the wire inside the tile). Flat hold at FF is
  +13.8 ps there on release 1.1, and +11.0 ps after the ECO
  (doc/integration.rst, section 7.5).
- Port register skew across the levels after the ECO is 34.9 ps at SS on
  release 1.1, under the 40 ps aim (41.9 ps on release 1.0).
- Hold buffers in release 1.1: 7,900 in the tile from its 30 ps hold
  margin, 2,807 at the top. The cluster places 184,210 standard cells
  without taps and fill (130,722 of them logic), 46% over the statement of
  work's 126,000. The flow after release 1.1 places 3,044 in the trial tile
  and 1,667 at the trial top (runs/tile_r20.rst); release 1.2, a clean
  `make signoff` of that flow with the ECO goals and `[frozen]` table set
  from its run, flat timing and `--release` at every level, has not run.
- Of the tile's remaining hold buffers, 2,426 pad the link inputs, which
  keep 15 ps more room in the repair than the inside of the tile, because
  the top's view of the tile reads their hold 16 ps better than flat timing.
  At the top, 1,390 pad the `load_data` inputs, whose registers are clocked
  about 49 ps after the register their port budget counts from; that is
  listed, not changed.
- The tile ECO's route step had a handler for pins without an access point
  (DRT-1231) that never ran, because it read the net from the Tcl error,
  which holds only the message code; found on tile-r20 and fixed after
  release 1.1 (runs/tile_r20.rst, section 7). Release 1.1's ECO did not
  meet the case.

## Size

The table below counts placed instances by kind on the final databases of
tile-r17 and cluster-r20 (flow/common/cell_kinds.py), against the statement
of work's 126,000 cells and 16 SRAMs. The ECO tile adds 570 cells and
removes 158 (tile-eco-r15).

| Kind | ope_tile | top's own | 4 x tile + top |
|---|---|---|---|
| logic | 27,446 | 20,938 | 130,722 |
| clock tree (with clock gates and trim buffers) | 891 | 1,510 | 5,074 |
| port and scan port buffers | 1,251 | 2,698 | 7,702 |
| repair buffers | 1,174 | 1,609 | 6,305 |
| hold buffers | 7,900 | 2,807 | 34,407 |
| standard cells, taps and fill apart | 38,662 | 29,562 | 184,210 |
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
| tile | VDD | 1.94 mV, 0.278% | 0.5% | tile-r17 |
| tile | VSS | 2.10 mV, 0.300% | 0.5% | tile-r17 |
| top | VDD | 13.1 mV, 1.870% | 2.5% | cluster-r20 |
| top | VSS | 10.3 mV, 1.470% | 2.5% | cluster-r20 |
| sum | VDD | 15.0 mV, 2.15% (2.39% of 0.63 V) | 3% | |
| sum | VSS | 12.4 mV, 1.77% (1.97% of 0.63 V) | 3% | |

## Tools

The project needs the installed `signoff` command (the sign-off tool; only
SIGNOFF PASS is signed off), OpenROAD with its flow scripts (ORFS) and the
ASAP7 platform with its fakeram macros, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, SymbiYosys with Yices 2 (`sby`, `yices-smt2`) for the
readout's equivalence proof, and Python 3 ($PYTHON_EXE with the klayout module
for the n-well check).

## Test command

`make ci` is the test command, and `.ci/run` calls it. It runs the model's
tests, the testbench with coverage and mutants at both levels through
`signoff`, the readout's equivalence proof against the top's surviving mutant
(`make prove-readout`), the tile's flow through placement, `signoff --early` at both
levels, and the floorplan and scan check on the placed tile together with its
planted faults. On this machine it took 577 s from a clean clone of c5415c6,
the commit that changed the hold repair, beside trial runs; the commits after
it change only records and documents.

Every flow step runs on 8 threads, fixed in the Makefile for `make signoff`,
CI and every other target on any machine, because placement, routing and
repair give other results on another count; even so, two runs of the tile
with the same inputs were seen to differ (see Open). `SIGNOFF_JOBS` sets the sign-off
command's own parallel jobs and does not change a result.

`make signoff` builds the tile to GDS, writes its routed views, builds the
top on them to GDS while the tile's ECO runs on the routed tile beside it,
runs every own check and the sign-off command at both levels and flat
timing, and then the top's round on the ECO tile's views, the ECO's sign-off
runs and flat timing again. Sign-off runs run beside the next steps. Each
step logs to build/signoff_steps/, and the target fails at the end if any
step failed. `make signoff SIGNOFF_RECORD=1` also renews runs/signoff.csv.
The steps' times on the release run are in runs/signoff_r16.rst (10,929 s
in all, beside trial runs: tile 2,467 s to GDS, top 3,769 s, tile sign-off
951 s, top sign-off 1,358 s). `make handoff` collects the hand-off views of the ECO tile and the
ECO cluster (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner,
SDC per mode) into build/handoff/ with a manifest.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | RTL, one module per file |
| tb/ | cluster testbench |
| model/ | Python reference and cycle model |
| constraints/ | SDC by level and mode |
| flow/ | synthesis, floorplan, pins, grid, placement, clock tree, routing, ECO and hand-off scripts |
| eco/ | the ECO's RTL and bench patches and the make fragment that applies them |
| signoff/ | sign-off configurations, locked limits, pending list |
| scripts/ | the project's own checks |
| tests/cases/ | planted faults for those checks |
| runs/ | run table, run records and pictures |
| doc/ | specification, interface, review table, integration notes |
