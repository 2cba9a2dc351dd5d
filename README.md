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

![Routed top, run cluster-r25](runs/img/cluster_r25_routed.png)

RTL freeze is declared from commit a9a4d53 on (specification, section 1.5):
the tile's outline is fixed at 79.164 um x 159.300 um and the cluster's at
196.344 um x 344.790 um. The two RTL changes since (the load split's and the
result merge's port registers) give their reason in their commit messages
and in runs/port_survey_r9.rst.

**Release 1.3 is commit 883634f.** `make signoff SIGNOFF_RECORD=1` ran
from a clean clone of 883634f at the pinned 8 threads (runs/signoff_r18.rst,
runs tile-r23, tile-eco-r19 and cluster-r25), and `signoff run --release`
then ran at every level on its databases:

- The tile, the ECO tile, the top and the ECO top give SIGNOFF PASS, and
  with `--release` as well: `ope_tile` (28 groups), `ope_tile_eco` (29),
  `ope_cluster` (29) and `ope_cluster_eco` (30).
- Flat timing over both levels passes frozen (setup +32.0 ps, hold +3.7 ps
  at FF, port register skew 37.5 ps) and after the ECO (+12.9 ps, +3.7 ps,
  35.2 ps), and so do the four-state reset check, the scan flush, the
  floorplan checks, the bump feed points and the n-well check.
- The view check fails, frozen and after the ECO, on 12 port checks that
  read up to 4.0 ps better on the views than flat timing, against a bound
  of 2 ps; every class mean lies within -0.9 to +1.9 ps. Its row stands in
  signoff/pending, so release 1.3 is not signed off in full.
- `make handoff` builds the 22 hand-off views with a manifest naming 883634f.

Release 1.3 holds each level's Liberty views to flat timing. The views carry
the 5% OCV in their constraints, a late and an early clock-to-output arc and
tables over data transition and load, and the cluster's model is written
flat with its tiles (doc/integration.rst, section 7.6; runs/views_r1.rst).
Release 1.2's views read up to 179 ps better than flat timing at a tile pin.
With correct views the tile's flow SDC drops its 15 ps of hold room on the
inputs, and the top clocks the load ports' input registers from a root of
their own. The cluster holds 11,271 hold buffers instead of 13,860 (2,303 a
tile, 2,059 at the top), above the target of 8,000; the tables by class and
kind against release 1.2 are in runs/release_compare.rst.

Main has moved on from 883634f toward release 1.4 (spare cells and a
metal-only ECO of the tile), which has not had its clean run to the end yet.
Both levels' bases hold spare-cell groups (specification, section 8.5): 51
groups of 21 cells in the tile and 84 in the spine. `make signoff` from a
clean clone of 3e4dd1d, the first commit with them, gave SIGNOFF PASS at
`ope_tile` (+22.5 ps, +6.2 ps) and `ope_cluster` (+28.9 ps, +10.1 ps), with
flat timing and every own check that it ran passing (runs/signoff_r19.rst).
The ECO tile failed on 5.4 ps of setup on the rounding cone, and main fixes
that with a Vt swap to SLVT after the ECO's route, on paths within 15 ps of
setup, which keeps every wire (tile-eco-r24: +21.1 ps, every sign-off group
passed on a copy of the configuration).

The first clean run with delay cells for hold (250ecd2, signoff-r20) was
stopped after the frozen tile failed sign-off on one path at SS: the
readout's `round_bit[7]` cone lost 25.2 ps in detailed routing, from
+16.6 ps to -8.6 ps (tile-r27; runs/signoff_r20.rst). The frozen tile now
runs the ECO's swap as a stage after its detailed route (commit beab83c):
on tile-r27 it took 43 cells to SLVT, for +16.5 ps at SS and +6.1 ps of
hold at FF, and every sign-off group passed on a copy of the configuration.
The next clean run, from a clone of beab83c (signoff-r21), started at
09:47 UTC and repeated tile-r27's databases bit for bit up to global route.

The metal-only ECO (specification, section 8.6) builds symmetric
saturation from 112 spare cells of the routed ECO tile, with no cell added,
removed, moved or resized, and routes its 275 nets in one session
(runs/tile_metal_eco_r1.rst). On tile-eco-r24 (run tile-metal-eco-r3) the
sign-off command passed every group on a copy of its configuration (setup
+19.0 ps, hold +6.8 ps, base layers unchanged, equivalence with the patched
RTL proved), and the top kept its cells on the metal tile's views
(cluster-metal-eco-r1), passing 29 groups on a copy of its configuration,
all but `levels` and `record`, which a copy cannot pass. Flat timing over
it passes (+19.0 ps, hold +10.1 ps at FF). `make signoff` now runs the metal-only stage, its
top round, their sign-off runs, flat timing and the view check after it.

Release 1.2 (ae1ef40) signed off the same way and recovered hold buffers.
Scan chains are ordered along the clock tree once it is built, at the tile
and in the spine, the tile's hold margin at global route is 15 ps instead of
30, and the top's repair after routing uses 12 ps instead of 20
(runs/tile_r20.rst). The tile placed 3,044 hold buffers instead of 7,900
(target: at most 3,950), the top 1,684 instead of 2,807 (runs/signoff_r17.rst,
section 2).

Releases 1.2 (ae1ef40), 1.1 (b2dd7f5) and 1.0 (2d2bb6d) stay buildable at
their commits. Release 1.1 fixed the lvs `wells` item of 1.0: the
top now places the tile's tap master, since the sign-off command counts as
taps only the masters that the level's own database places.

## Targets and results

The figures below come from the runs named beside them. Slack is at SS (setup)
and FF (hold) with 5% OCV and the specification's uncertainty. Figures of the
top rest on abstract views of the tile and on the SRAM's typical-only model
derated by 10%, and are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup, tile | no negative slack, 1.0 GHz | +18.3 ps at SS | sign-off of tile-r23, clean run at 883634f |
| Hold, tile | no negative slack | +4.6 ps at FF, both modes | same run |
| Setup, top | no negative slack, 1.0 GHz | +32.9 ps at SS, every port group met | sign-off of cluster-r25, same run |
| Hold, top | no negative slack | +3.7 ps at FF | cluster-r25 |
| Flat timing, both levels | no negative slack | setup +32.0 ps (SS); hold +31.1 ps (SS) and +3.7 ps (FF) | make flat-timing on cluster-r25 and tile-r23 |
| Port register skew across the levels | 50 ps (aim 40) | 37.5 ps at SS, 27.4 ps at FF | same |
| Port registers off the mean, per level | 5% of the period | tile 22.6 ps, top 22.7 ps at SS | sign-off clocks group, tile-r23 and cluster-r25 |
| Clock-pin slew at TT | 60 ps | tile 38.1 ps, top 43.1 ps | same runs |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over at both levels | same runs |
| Throughput, even mix (bench order) | 6.4 MACs a cycle at MAC_COUNT 2 | 7.87 | bench, sign-off runs of tile-r23 and cluster-r25 |
| Throughput, alternating shapes | 6.4 | 7.727 | same |
| Tile outline | 79.164 x 159.300 um (12,611 um2) | 12,610.8 um2, 56.5% placed | tile-r23 |
| Cluster outline | 196.344 x 344.790 um (67,698 um2) | 67,697.4 um2 | cluster-r25 |
| Channel between tile rows | at most 10 um | 8.1 um | cluster-r25 floorplan check |
| SLVT share | at most 35% of cells | tile 0.6% (189 cells), top 0% | floorplan check, tile-r23 and cluster-r25 |
| Link latency | exactly 3 cycles edge to edge | passes | bench test=links |
| Coverage | 90% of lines and branches | cluster 100% lines, 99.3% branches; tile 100% and 100% | sign-off runs of tile-r23 and cluster-r25 |
| Mutants | 85% of 30, 70% of 20 in control | cluster 96.7% and 100%; tile 100% and 100% | same runs |
| Static IR drop, tile | 0.5% | VDD 0.28%, VSS 0.30% | tile-r23 |
| Static IR drop, top | 2.5% | VDD 1.85%, VSS 1.45% | cluster-r25 |
| Power | none | tile 47.4 mW, cluster 206.0 mW at TT | tile-r23, cluster-r25 |
| Router markers, DRC | none, clean | 0 markers; drc and routing pass at both levels | tile-r23, cluster-r25 |
| LVS | clean | passes at both levels, wells included; the own n-well check passes on both levels | tile-r23, cluster-r25 |
| ECO tile | signs off inside the frozen outline and pins | SIGNOFF PASS: 570 cells added, 1,187 nets rerouted, setup +12.9 ps, hold +4.9 ps | tile-eco-r19, clean run at 883634f |
| Flat timing after the ECO | no negative slack, skew 50 ps | setup +12.9 ps; hold +31.3 ps (SS) and +3.7 ps (FF); port skew 35.2 ps at SS, 27.3 ps at FF | make flat-timing-eco on the ECO top and tile-eco-r19, 883634f |
| Hold buffers | at most 3,950 a tile (half of release 1.0's) | tile 2,303, top 2,059 | tile-r23, cluster-r25 (make hold-survey) |
| Hold buffers, cluster | below 8,000 | 11,271; not met | tile-r23, cluster-r25 |
| Views against flat timing | no port more than 2 ps better, no class more than 10 ps worse, setup at SS and hold at FF | 12 port checks up to +4.0 ps better, frozen and after the ECO; class means from -0.9 to +1.9 ps; fails, listed in signoff/pending | make view-check and view-check-eco on tile-r23, tile-eco-r19 and cluster-r25 |
| ECO cluster | signs off, the tile in all four places | SIGNOFF PASS: 29 groups; frozen passes with 0 cells added and 0 nets rerouted (goals 0 and 0); power 206.4 mW with the tiles, IR 1.86% | the top's ECO round on cluster-r25, 883634f |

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
- Release 1.2 (ae1ef40) signs off the same way with the hold buffers
  recovered: 3,044 in the tile (target 3,950) and 1,684 at the top, every
  buffer classed by the path it pads (`make hold-survey`, runs/tile_r20.rst
  and runs/signoff_r17.rst).
- Views that agree with flat timing: the tile's and the cluster's Liberty
  views carry the 5% OCV in their constraints, a late and an early
  clock-to-output arc, and tables over data transition and load; the
  cluster's model is written flat with its tiles; flat timing grounds the
  tile's port couplings; `make view-check` holds each level's views to flat
  timing port by port, and `make view-check-fault` shows it failing on a
  view made optimistic on purpose (runs/views_r1.rst).
- Release 1.3 (883634f) gives SIGNOFF PASS at every level from one clean
  `make signoff` and with `--release`, with flat timing and every own check
  but the view check passing (runs/signoff_r18.rst). runs/release_compare.rst
  sets it against release 1.2 by run and commit.
- Symmetric saturation for the metal-only ECO of release 1.4: section 2.5
  of the specification with its table of cases, the model's mode, the RTL
  patch (the result FIFO's write data, where the routed ECO tile has
  +761 ps of setup slack) and the bench patch in eco/metal/, and a directed
  run, `test=saturation`, that checks every case on I and Q in every tile.
  It fails on the rounding ECO's RTL alone (2,016 result words) and passes
  with the patch, and `make eco-metal-bench` passes the bench and coverage
  at both metal-only ECO configurations.

Open:
- Release 1.4 is in work: its one clean `make signoff` of all six
  configurations, `signoff run --release` at each, and `make
  handoff-metal-eco` have not run. The sign-off runs of the Vt swap and of
  the metal-only ECO used copies of the configurations with the copies' file
  paths (runs/signoff_r19.rst, section 4), so their `record` group could not
  pass there. Main's hold repair with delay cells (below) was taken to
  sign-off at the tile only, so the next clean run is the first to build
  the top with it.
- The slew step of the top's flow only swaps RVT drivers for their LVT
  twins, and an LVT miss stops the flow. The release runs of 1.0 and 1.1
  found no miss; in release 1.2 it swapped two drivers (`_21567_` and
  `_21942_`, RVT to LVT) and the misses cleared. A miss on an LVT driver
  has not occurred.
- The tile's flow of releases 1.0 and 1.1 was not repeatable to the bit at
  the pinned thread count. Six clean runs gave one of two tiles: tile-r14 and tile-r16 (38,665 cells,
  setup +12.9 ps), tile-r13, tile-r15 and tile-r17 (38,662 cells, setup
  +8.0, +3.2 and +8.0 ps). Both sign off. The databases of tile-r16 and
  tile-r17 are equal up to detailed placement; `optimize_mirroring` then
  orients two flops (`u_link_outward/out_data[175]` and `[176]`) the other
  way, a tie of 0.2 um of wire, and the layouts part from there. Run alone
  on the same database, twelve times, the step always gave tile-r17's
  orientation, so the cause lies in the tool's session and not in the
  project's scripts (runs/tile_r20.rst, section 5). The flow of release
  1.2 has run once at 8 threads (tile-r21) and once at 4 (tile-r20), with
  the same cell and hold-buffer counts and a different detailed route.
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
- The view check (`make view-check`) fails in release 1.3 on 12 port
  checks, frozen and after the ECO alike, none more than 4.0 ps better on
  the views than flat, and on the spare base's clean run on 38, up to
  +5.6 ps (the cluster's `scan_in[18]` at FF hold; runs/signoff_r19.rst).
  The cause is that a Liberty input pin is one lumped capacitance, so the
  top's driver sees the tile's net behind the pin without its resistance
  (runs/views_r1.rst, section 4; runs/views_r2.rst, section 1). The row
  stands in signoff/pending, and the integration notes keep a margin of
  6 ps on those ports. The second attempt, on main since 3e92322, gives
  each input pin a capacitance range whose low end is the effective
  capacitance of the net's pi model under an `INVx1` ramp
  (`flow/common/pin_load.py`). With views written again on signoff-r19's
  databases no port reads hold more than 1.4 ps better than flat, but the
  check still fails on setup at SS of nine tile `scan_in` pins (up to
  +3.4 ps, unchanged) and on the tile's scan-port class at FF hold, whose
  worst slack reads 11.2 ps worse than flat against the 10 ps bound
  (runs/views_r2.rst). Both come from nets of up to 2.1 kOhm between a pin
  and its first buffer inside the tile; putting each input's first buffer
  at its pin is the candidate for the third attempt. A clean run has not
  built the top on views with ranges.
  Release 1.2's own views still read up to 179 ps better than flat timing;
  its flat hold across the levels at FF is +13.4 ps frozen and +10.8 ps
  after the ECO (doc/integration.rst, section 7.5).
- Port register skew across the levels in release 1.3 is at most 37.5 ps
  frozen and 35.2 ps after the ECO (both at SS), under the 40 ps aim (41.9 ps
  on release 1.0).
- The cluster's hold buffers are 11,271 in release 1.3 (2,303 a tile,
  2,059 at the top), above the target of 8,000. The first attempt (the
  views, the input room and the load input root) gave that figure. The
  second rounds the top's tile pin pad to the nearest buffer: cluster-r27
  placed 1,541 at the top (10,753 in the cluster, runs/cluster_r27.rst), and
  the spare base's clean run 10,630 (2,123 a tile, 2,138 at the top,
  runs/signoff_r19.rst). The remaining buffers come from the port budget:
  each port's hold check launches on the early edge of the budget's
  reference register and captures on the late edge of the port register,
  with no common clock path, and a link input took three or four `BUFx2`
  (runs/tile_r22.rst, section 3). The third attempt, now on main, frees the
  kit's `HB*xp67` delay cells for a first hold pass that keeps the setup
  margin, so that a link input takes one `HB4xp67` (runs/hold_delay_cells.rst).
  The routed tile with it (tile-r26, 3 threads) signs off with 813 hold
  buffers, setup +10.8 ps and hold +8.2 ps. The top's tree and global
  route on the spare base's placement and that tile's views (cluster-r29,
  8 threads) placed 827 (574 after the tree, 253 at global route, against
  2,000 in cluster-r28 by then) and ended at +26.3 ps and +13.8 ps at FF,
  and its detailed route and repair added 122 more (+22.0 ps, +11.3 ps at
  FF), so the cluster holds 4,201. The top was not filled, streamed or
  signed off. The tile's rounding ECO missed setup by 35.5 ps at flow extraction
  before the Vt swap and had +19.4 ps after it (tile-eco-r25), and was not
  signed off.
- Hold at FF is thin in release 1.3: +4.6 ps in the tile, +3.7 ps at the
  top and in flat timing, against +11.5 and +10.2 ps in release 1.2, since
  the repairs stop at their margins without the input room.
- The tile ECO's route step stopped on a pin without an access point
  (DRT-1231) on a net that the patch did not touch, three times in release
  1.2, twice in tile-eco-r18 and once in release 1.3's tile-eco-r19, each
  time on the scan pin of an accumulator-file flop, and the next session
  routed it. Each of those nets had its wire cut by the tile's route at an
  edge of the router's workers, beyond the pin's last access point, and the
  ECO's route meets the same edges (runs/tile_eco_r20.rst). The route step
  now takes such nets up with the patch's, and every ECO route since has
  finished in one session with 0 markers: tile-eco-r20, -r21 and -r22 (3 to
  22 nets taken up) and the metal-only ECO's tile-metal-eco-r1 to -r3. The
  four-session retry stays in the make rule as a bound. The rounding cone's
  slack moves by 10 to 20 ps with each route of the patch, which the
  sizing margin before routing does not cover; the Vt swap after the route
  answers that, and has run on one routed patch so far (tile-eco-r24).

## Size

The table below counts placed instances by kind on the final databases of
tile-r23 and cluster-r25 (flow/common/cell_kinds.py), against the statement
of work's 126,000 cells and 16 SRAMs. The ECO tile adds 570 cells and
removes 158 (tile-eco-r19).

| Kind | ope_tile | top's own | 4 x tile + top |
|---|---|---|---|
| logic | 27,446 | 20,938 | 130,722 |
| clock tree (with clock gates and trim buffers) | 891 | 1,487 | 5,051 |
| port and scan port buffers | 1,251 | 2,698 | 7,702 |
| repair buffers | 1,179 | 1,694 | 6,410 |
| hold buffers | 2,303 | 2,059 | 11,271 |
| standard cells, taps and fill apart | 33,070 | 28,876 | 161,156 |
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
tests, the testbench with coverage and mutants at both levels through
`signoff`, the readout's equivalence proof against the top's surviving mutant
(`make prove-readout`), the tile's flow through placement, `signoff --early` at both
levels, and the floorplan and scan check on the placed tile together with its
planted faults. On this machine it took 620 s from a clean clone of dbe5515,
with the spare cells in the tile's flow, 766 s from one of bf90a15, with the
metal-only ECO stage, and 667 s from one of 2aba412, while other runs shared
the machine.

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
The steps' times on the release run are in runs/signoff_r18.rst (12,536 s
in all: tile 1,430 s to GDS, tile ECO 2,209 s, top 3,537 s, tile sign-off
576 s, top sign-off 1,465 s, each view check about 1,200 s). `make handoff` collects the hand-off views of the ECO tile and the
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
