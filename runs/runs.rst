.. ============================================================================
.. runs.rst : table of implementation runs
.. ============================================================================

===================
Implementation runs
===================

Each run below is recorded in its own file of this folder. Slacks are at the
SS corner with ideal clocks, 5% derates, 10% on the banks and 30 ps of setup
uncertainty; hold is at FF before any hold repair. Areas are standard-cell
counts after placement. Runs from tile-r4 and cluster-r4 on have a clock tree, and
their slack is with propagated clocks; the routed tile runs give extracted
parasitics and hold at FF after repair.
The DRC column is the router's marker count.

==================== ============  ==========================  ========  ========  ========  ========  =====  =============================
Run                  Level         Stage reached               WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Area
==================== ============  ==========================  ========  ========  ========  ========  =====  =============================
tile-r1              ope_tile      detailed placement          -278.9    -14,653   +1.4      not read  none   42,855 cells at synthesis
tile-r2              ope_tile      placement, trial route      +12.6     0         -11.8     0         none   35,845 cells, 53.8%
tile-r3              ope_tile      placement, trial route      +6.3      0         -12.5     0         none   29,882 cells, 54.2%
cluster-r1           ope_cluster   placement, trial route      -349.5    -23,504   not read  not read  none   29,870 spine cells at synthesis
cluster-r2           ope_cluster   placement, trial route      +9.4      0         +5.2      0         none   31,377 cells, die 195.6 x 363.7
cluster-r3           ope_cluster   placement, trial route      +7.2      0         +5.2      0         none   30,925 cells, die 186.4 x 344.8
tile-r4              ope_tile      detailed route, fill        -2.1      -2.1      +2.2      0         9      32,936 cells, 2,229 hold buffers
cluster-r4           ope_cluster   global route, DRT stopped   -759.7    -102932   -178.7    0         131    trial views, not a result
tile-r5              ope_tile      detailed route, fill, GDS   +4.0      0         -7.1      0         0      pins two tracks from M6 straps
cluster-r5           ope_cluster   clock tree, stopped         -71.6     -889.4    +8.2      not read  none   views of tile-r5, 2,636 hold buffers
tile-r6              ope_tile      detailed route, fill, GDS   +9.6      0         -7.3      0         1      M5 straps at 2.7 um, 32,746 cells
tile-r7              ope_tile      detailed route, fill, GDS   -3.2      -3.3      -11.9     0         0      M5 pairs off the edge, 32,736 cells
cluster-r6           ope_cluster   detailed route, stopped     -298.8    -636.2    -8.9      0         12543  skid entry, views of tile-r7
tile-r8              ope_tile      detailed route, fill, GDS   +10.5     0         +2.9      0         0      repair margins 20 ps, 34,870 cells
cluster-r7           ope_cluster   detailed route, fill, GDS   -1.9      -4.0      +2.0      0         11     30 um spine, views of tile-r8
tile-r9              ope_tile      tile-r8 streamed again      +10.5     0         +2.9      0         0      banks as black boxes, SIGNOFF PASS
cluster-r8           ope_cluster   detailed route, fill, GDS   -12.7     -33.7     -0.3      0         0      M7 band at tile edges, margins
cluster-r9           ope_cluster   repair after route, GDS     -8.8      -16.7     +13.4     0         0      cluster-r8 repaired on extraction
tile-r10             ope_tile      make signoff, clean clone   +3.2      0         +0.1      0         0      187086a, SIGNOFF PASS
cluster-r10          ope_cluster   make signoff, clean clone   +16.2     0         +7.3      0         0      187086a, no repair after route
tile-r11             ope_tile      sign-off, SIGNOFF PASS      +8.0      0         +16.5     0         0      8 threads, trim, margins 25/30
cluster-r11          ope_cluster   global route (DRT killed)   +47.3     0         +8.7      0         none   LVT tree trials, no result
tile-r12             ope_tile      make signoff, clean clone   +8.0      0         +16.5     0         0      09c5eea, equals tile-r11
cluster-r12          ope_cluster   make signoff, clean clone   +26.8     0         +18.2     0         0      09c5eea, IR VDD 2.52%
tile-r13             ope_tile      make signoff, clean clone   +8.0      0         +16.5     0         0      361b5ac, equals tile-r11
cluster-r13          ope_cluster   make signoff, clean clone   +41.6     0         +16.6     0         0      361b5ac, clock-pin slew 84 ps
cluster-r14          ope_cluster   make signoff, from tree     +41.1     0         +17.4     0         0      1ef888b, SIGNOFF OPEN
tile-r14             ope_tile      make signoff, clean clone   +12.9     0         +19.8     0         0      82cb903, SIGNOFF PASS
cluster-r15          ope_cluster   make signoff, clean clone   +45.6     0         +18.2     0         0      82cb903, clock-pin slew 112 ps
cluster-r16          ope_cluster   steps from tree, by hand    +51.5     0         +16.9     0         0      0648fa5, SIGNOFF OPEN
tile-r15             ope_tile      make signoff, clean clone   +3.2      0         +17.8     0         0      0fb7539, SIGNOFF PASS
cluster-r17          ope_cluster   make signoff, clean clone   +8.8      0         +15.9     0         0      0fb7539, patches lost
tile-r16             ope_tile      make signoff, clean clone   +12.9     0         +19.8     0         0      2d2bb6d, SIGNOFF PASS
cluster-r18          ope_cluster   make signoff, clean clone   +51.5     0         +16.9     0         0      2d2bb6d, SIGNOFF OPEN
cluster-r19          ope_cluster   detailed route (killed)     not read  not read  not read  0         none   b2dd7f5 tap fix, out of memory
tile-r17             ope_tile      make signoff, clean clone   +8.0      0         +16.5     0         0      b2dd7f5, SIGNOFF PASS
cluster-r20          ope_cluster   make signoff, clean clone   +26.1     0         +15.3     0         0      b2dd7f5, SIGNOFF PASS
tile-r18             ope_tile      global route                +24.9     0         +24.8     0         none   tree chains, 6,826 hold buffers
tile-r19             ope_tile      global route                +24.3     0         +16.4     0         none   margin 20, 3,794 hold buffers
tile-r20             ope_tile      sign-off, record fails      +12.2     0         +10.6     0         0      33,811 cells, 3,044 hold buffers
tile-eco-r16         ope_tile      sign-off, record fails      +7.0      0         +11.4     0         0      on tile-r20, second session
cluster-r21          ope_cluster   routed, flow extraction     +26.1     0         +18.6     0         0      tile-r20 views, 2,840 hold buffers
cluster-r22          ope_cluster   sign-off, levels fails      +33.7     0         +12.2     0         0      spine chains, 1,667 hold buffers
tile-r21             ope_tile      make signoff, clean clone   +19.8     0         +11.5     0         0      ae1ef40, SIGNOFF PASS, 3,044 hold
tile-eco-r17         ope_tile      make signoff, clean clone   +0.6      0         +11.6     0         0      ae1ef40, SIGNOFF PASS, 4 sessions
cluster-r23          ope_cluster   make signoff, clean clone   +46.2     0         +10.2     0         0      ae1ef40, SIGNOFF PASS, 1,684 hold
tile-r22             ope_tile      sign-off, SIGNOFF PASS      +30.4     0         +4.1      0         0      no input room, 2,304 hold buffers
tile-eco-r18         ope_tile      sign-off, SIGNOFF PASS      +11.8     0         +4.6      0         0      on tile-r22, 3 sessions, 570 added
cluster-r24          ope_cluster   sign-off, SIGNOFF PASS      +32.7     0         +10.2     0         0      derated views, 1,389 hold buffers
tile-r23             ope_tile      make signoff, clean clone   +18.3     0         +4.6      0         0      883634f, SIGNOFF PASS, 2,303 hold
tile-eco-r19         ope_tile      make signoff, clean clone   +12.9     0         +4.9      0         0      883634f, SIGNOFF PASS, 2 sessions
cluster-r25          ope_cluster   make signoff, clean clone   +32.9     0         +3.7      0         0      883634f, SIGNOFF PASS, 2,059 hold
tile-r24             ope_tile      GDS, sign-off items pass    +22.5     0         +6.6      0         0      34,020 cells, 1,122 spares
cluster-r26          ope_cluster   placement, trial route      +48.4     0         +5.1      0         none   35,296 cells, 1,848 spares
tile-eco-r20         ope_tile      ECO route, flow extraction  +10.2     0         +11.6     0         0      on tile-r21, 1 session, 19 cut nets
tile-eco-r21         ope_tile      ECO route, flow extraction  -2.5      -2.5      +4.2      0         0      on tile-r22, 1 session, 22 cut nets
cluster-r27          ope_cluster   timing group of sign-off    +27.1     0         +11.7     0         0      pad rounded, 1,541 hold buffers
tile-r25             ope_tile      make signoff, clean clone   +22.5     0         +6.2      0         0      3e4dd1d, SIGNOFF PASS, spares
tile-eco-r22         ope_tile      make signoff, clean clone   -5.4      -5.4      +6.3      0         0      3e4dd1d, FAIL, 1 session
cluster-r28          ope_cluster   make signoff, clean clone   +28.9     0         +10.1     0         0      3e4dd1d, SIGNOFF PASS, spares
tile-eco-r24         ope_tile      Vt swap on tile-eco-r22     +21.1     0         +6.3      0         0      18 cells to SLVT, groups pass
tile-metal-eco-r1    ope_tile      metal-only ECO, GDS         +21.8     0         +6.3      0         0      on tile-r24, 112 spares
tile-metal-eco-r2    ope_tile      metal-only ECO, sign-off    -5.6      -5.6      +6.8      0         0      on tile-eco-r22, 313 nets
tile-metal-eco-r3    ope_tile      metal-only ECO, sign-off    +19.0     0         +6.8      0         0      on tile-eco-r24, groups pass
cluster-metal-eco-r1 ope_cluster   top round, metal-only ECO   +40.2     0         +9.5      0         0      on tile-metal-eco-r3, top kept
tile-r26             ope_tile      sign-off, SIGNOFF PASS      +10.8     0         +8.2      0         0      HB4xp67 hold cells, 813 hold buffers
tile-eco-r23         ope_tile      ECO route, flow extraction  -35.5     -35.9     +13.9     0         0      on tile-r26, 1 session, 12 cut nets
tile-eco-r25         ope_tile      Vt swap on tile-eco-r23     +19.4     0         +13.9     0         0      54 cells to SLVT, not signed off
cluster-r29          ope_cluster   detailed route, repair      +22.0     0         +11.3     0         0      on tile-r26's views, 949 hold buffers
tile-r27             ope_tile      make signoff, clean clone   -8.6      -8.6      +6.1      0         0      250ecd2, FAIL, run stopped
tile-r27 swapped     ope_tile      sign-off, record fails      +16.5     0         +6.1      0         0      43 cells to SLVT, groups pass
tile-eco-r26         ope_tile      ECO route, flow extraction  +17.2     0         +13.5     0         0      on tile-r27, 1 session, 30 swaps
tile-r28             ope_tile      make signoff, clean clone   +16.5     0         +6.1      0         0      beab83c, SIGNOFF PASS, 812 hold
tile-eco-r27         ope_tile      make signoff, clean clone   +17.3     0         +12.4     0         0      beab83c, SIGNOFF PASS, 1 session
tile-metal-eco-r4    ope_tile      make signoff, clean clone   +17.6     0         +12.5     0         0      beab83c, SIGNOFF PASS, 0 added
cluster-r31          ope_cluster   make signoff, clean clone   +20.0     0         +10.8     0         0      beab83c, SIGNOFF PASS, 788 hold
cluster-metal-eco-r2 ope_cluster   make signoff, clean clone   +20.0     0         +10.8     0         0      beab83c, SIGNOFF PASS, top kept
tile-r29             ope_tile      port cells at pins, views   +19.4     0         +8.7      0         0      5d75cdf, view check 0 failures
tile-r30             ope_tile      make signoff, clean clone   +19.4     0         +8.7      0         0      2e82ac5, SIGNOFF PASS, 811 hold
tile-eco-r28         ope_tile      make signoff, clean clone   +20.4     0         +9.5      0         0      2e82ac5, SIGNOFF PASS, 1 session
tile-metal-eco-r5    ope_tile      make signoff, clean clone   +19.9     0         +9.0      0         0      2e82ac5, SIGNOFF PASS, 0 added
cluster-r32          ope_cluster   make signoff, clean clone   +27.0     0         +9.8      0         0      2e82ac5, SIGNOFF PASS, 743 hold
cluster-metal-eco-r3 ope_cluster   make signoff, clean clone   +27.0     0         +9.8      0         0      2e82ac5, SIGNOFF PASS, top kept
tile-r31             ope_tile      make tile-final, dev build  +19.4     0         +8.7      0         0      87e2ce8, hand-off SDC trial
tile-r32             ope_tile      make signoff, clean clone   +19.4     0         +8.7      0         0      1b82d38, SIGNOFF PASS, = tile-r31
tile-eco-r29         ope_tile      make signoff, clean clone   +20.4     0         +9.5      0         0      1b82d38, --release PASS
tile-r33             ope_tile      make signoff, clean clone   +19.4     0         +8.7      0         0      46e4670, SIGNOFF PASS, = tile-r32
tile-eco-r30         ope_tile      make signoff, clean clone   +20.4     0         +9.5      0         0      46e4670, SIGNOFF PASS, 1 session
cluster-r33          ope_cluster   make signoff, clean clone   +18.9     0         +11.5     0         0      46e4670, SIGNOFF PASS, 751 hold
==================== ============  ==========================  ========  ========  ========  ========  =====  =============================

Runs tile-r1, tile-r2 and cluster-r2 used MAC_COUNT 4, and the later runs
MAC_COUNT 2, the current default. For the top, the figures after a
trial route are the estimate after global routing. Runs tile-r24 and
cluster-r26 ran on 3 threads in place of the pinned 8, and so did tile-r26
and tile-eco-r23. Runs
tile-metal-eco-r1 to -r3, cluster-metal-eco-r1 and the swaps of tile-eco-r24
and -r25 ran on 4 threads.
The sign-off runs of tile-eco-r24, the metal-only runs and the swapped
tile-r27 used copies of the configurations that name their files
(runs/signoff_r19.rst, runs/signoff_r20.rst). The swap of tile-r27 ran on
4 threads. tile-r29 is a trial from beab83c's synthesis and floorplan; its
figures are the flow's own final report, and it was not signed off
(runs/views_r3.rst). tile-r31 is the frozen tile built by ``make tile-final``
in a development folder; tile-r32, of the clean run at 1b82d38, has the
same netlist and database. That run stopped before the top
(runs/signoff_r23.rst).
In the clean run at 46e4670 the sign-off step of cluster-r33 lost its
router to the out-of-memory killer and passed when run again alone on the
same build (runs/signoff_r24.rst).
