Runs 39 to 47: crossings of column R, the second outline step and pin access
============================================================================

Run 38's global route left 750 of its 1,659 overflow markers over the south
macro of column R, each with a capacity of zero. The macro covers met1 to
met3 completely, so no horizontal wire may pass over it, and a net that
crosses the column must use the die margin below or above it or one of its
two gaps. Of the 215 nets with pins in both strip A and strip B, 133 had all
their pins south of the lower gap: channel 1's word (64 nets), the trigger
count and flag (41, which run in the south margin as planned), channel 1's
settings from the sequencer (24) and the rd_clk run of the south macro's
read gates. Repair had buffered each of the long ones on the
straight line between its ends, so channel 1's word buffers stood in strip A
up to 190 um north of the band meant for them, and the router took the
straight line over the macro. The clock tree did the same: the driver of
the rd_clk run for the south macro's read gates stood in strip B, and the
drivers of core_clk's strip B runs stood beside the west pin, at the height
of the middle macro.

After each repair of placement, the clock tree and global routing, the flow
now moves every repair buffer that stands beside a macro of column R and
drives or receives a net across it to the mouth of the crossing nearest the
net's ends, on its own side, and legalizes it there (143 buffers after
placement in run 39). A clock driver whose heads lie across column R from its
root stands at such a mouth as well. The crossings then appear in the
placement estimate and the global router's first topology, instead of as
detours found later.

=====================================  ========  ========  ========  ========
figure                                 run 38    run 40    run 39    run 42
=====================================  ========  ========  ========  ========
outline                                first     first     first     second
crossing buffers at placement          no        no        yes       yes
crossing clock drivers and buffers     no        yes       yes       yes
after the tree and global route
placed WNS (ns)                        +0.376    +0.376    +0.376    -0.315
after the tree, WNS / hold ss (ns)     +0.230 /  +0.235 /  +0.235 /  -0.059 /
                                       +0.221    +0.054    +0.055    +0.164
after the tree, hold ff (ns)           +0.032    +0.034    +0.030    +0.031
total overflow before repair           1,552     1,341     1,043     548
total overflow after repair            1,884     1,404     1,440     674
markers after repair                   1,659     1,220     1,264     527
global route WNS / hold ff (ns)        -0.828 /  -1.020 /  -0.790 /  -0.762 /
                                       +0.042    -0.019    -0.030    +0.037
=====================================  ========  ========  ========  ========

Runs 39 and 40 moved the buffers after the hold repair of the tree and
global-route stages, which left hold at ff slightly negative after global
routing. The flow now moves them before the hold repair, as in run 42.

Run 39's remaining overflow sat in column R's lower gap (240 horizontal
markers at y 700 to 900 um). The gap holds channel 2's acquisition unit in
88.6 um of rows, and with the crossings moved there it carried 326 nets to or
across it: 171 to strip A only (channel 2's word, settings, the read chain of
the south macro), 133 to strip B only (channel 2's write data and addresses),
9 to both and 13 across it. Its detailed route, probed on 6 threads, had 34,423, 20,460, 20,320
and 8,980 markers after iterations 0 to 3 (run 38: 34,863, 22,128, 20,418
and 9,807). The probe was then stopped to free the cores.

Run 41 tried to empty the gaps instead, with the acquisition units of
channels 2 and 3 in bands of strip B centred on their write clocks and their
words' gaps. Strip B, 78.7 um of rows wide, could not carry their vertical
wiring, and the global route overflowed by 4,054 before repair, mostly
vertically in strip B and over the macros on either side. It is not taken.

Run 42 takes the second outline step of run 35 (strip A 253.92 um, column R's
gaps 124.2 um, die 1,490.86 x 2,385.44 um) with the crossings. Its global
route overflows by 548 before repair, against 976 for run 35 without the
crossings. What is left lies at the south end, where channel 1's word rises
from the margin through strip B to its peak detector, and channel 1's write
data runs down the east side of strip B to the south edge of column U's
south macro (166 vertical markers in strip B and over that macro at y 100 to
200 um). Its detailed route, probed on 8 threads, had 28,118, 17,464, 17,046
and 6,603 markers after iterations 0 to 3, a third fewer than run 38 at
iteration 3, and the probe was then stopped to free the cores. Of the 5,181
met1 markers after iteration 3, 1,717 stood on the 262 a222oi_1 cells (6.6
per cell) and 338 on the 167 a221oi_1 cells, against 0.5 or fewer per cell
for every cell other than these, o2bb2ai_1 and a22oi_1. They cluster in the
peak detectors' select muxes (strip A at y 1,300 um for channel 0, strip B at
y 200 to 300 um for channel 1) and the sequencer's read mux.

Run 43 is ``make signoff`` from a clean checkout of commit 863398d on 14
threads, which carries both changes. Its global placement and every stage up
to the detailed route gave exactly run 42's figures, and its detailed route
had 28,118, 17,464, 17,046, 6,603 and 3,560 markers after iterations 0 to 4.
It was stopped there to take the next change.

Run 44 repeats run 42 from the same global placement, with legalization
keeping a free site on each side of the a222oi_1, a221oi_1, o2bb2ai_1 and
a22oi_1 cells, as it already did for the ties. The global route is as before
(535 before repair, 682 after), and the detailed route had fewer markers from
iteration 1 on::

    iteration      0       1       2       3       4       5
    run 43    28,118  17,464  17,046   6,603   3,560
    run 44    27,796  15,906  16,443   5,813   2,624   1,529

Per cell, the padding took the a22oi_1 from 1.1 to 0.5 met1 markers after
iteration 3 and the a221oi_1 from 2.0 to 0.9, but the a222oi_1 only from 6.6
to 5.4. After iteration 5 the a222oi_1 still carried 531 of the 1,040 met1
markers (2.0 per cell), against 0.2 or fewer for every other cell but the 30
a211o_1 (1.0). Synthesis therefore leaves it out. ABC maps those muxes to
306 more a22oi_1 and 31 more a221oi_1, and the cell area grows from 306,562
to 306,996 um2. Run 45, ``make signoff`` of commit 7cce284 (the padding), was
stopped in global placement to take this change, and run 46 is ``make
signoff`` from a clean checkout of commit 99f3079, which has both.

Run 44's placed WNS is -0.556 ns against -0.315 ns without the padding, since
legalization moves more cells, and after the tree it is +0.091 ns.

Run 46, ``make signoff`` from a clean checkout of commit 99f3079 on 14
threads, took 6,989 s, 3,401 s of them in detailed routing. Its global route
overflows by 749 before repair and 769 after (599 markers, most of them at
the south end of strip B and over the south macro of column U), and the
detailed route ran::

    iteration      0       1       2      3      4      5    6    7    8    9   10   11   12
    run 46    27,065  14,872  14,304  4,321  1,778  1,157  798  683  593  550  442  406  400

Of the 400 markers left, 319 lie within 3 um of a macro's pin edge, mostly
met4 spacing and short-metal markers where the router joins the rotated
macros' met4 pins and the south macro of column U's pins, and 74 more over
the macros. The sign-off counts them as::

    OPEN  routing      4 of 14 items passed
    OPEN  drc          3 of 8 items passed      (m4.1 204, m4.2 35, m1.2 12, m3.2 10, npc.2 8)
    OPEN  lvs          8 of 10 items passed     (6 shorts, 12 wires touching the SRAMs' inner met1)
    OPEN  antenna      0 of 1 items passed      (667 nets)
    OPEN  slack        41 of 42 items passed    (setup -0.921 ns, 90 of 12,715 endpoints)

Hold now passes at every corner (+0.021 ns), and so do clock slew (138 ps
at tt) and every clock's port registers. The own clock-tree check gives
core_clk a skew of 0.500 ns but an insertion of 3.512 ns, 12 ps over its
limit. The remaining setup misses are the window chain into the
interpolator's window register, as before. The pictures of this run are
``18_placement_density.png`` and ``18_route_congestion.png``, from ``make
pictures`` on its global-route database.

==================================  ==========  ==========
figure                              run 33      run 46
==================================  ==========  ==========
die area (um2)                      3,379,422   3,556,356
global route overflow before /      3,311 /     749 /
after repair                        4,252       769
router markers at the end           35,566      400
detailed-route iterations           0 to 1      0 to 12
sign-off DRC markers                8,074       269
shorts                              926         6
antenna nets                        720         667
setup WNS at ss (ns)                -1.31       -0.92
hold WNS, worst corner (ns)         -0.025      +0.021
core_clk insertion / skew (ns)      3.164 /     3.512 /
                                    0.797       0.500
correlation, met3 / met4 C          -13.3% /    -10.9% /
                                    -13.9%      -11.0%
==================================  ==========  ==========

Run 47 asked whether the track grid causes the markers at the pin edges.
On the met4 grid (pitch 0.92 um from 0.46 um) a track falls exactly on column
R's west edge in run 46, half over each 1.06 x 0.38 um pin stub. Run 47
moved the column 0.46 um west (strip A 253.46 um), so that a track runs fully
over each west-edge stub, and went from the floorplan to iteration 5 of the
detailed route on 14 threads. After iteration 5 it had 1,132 markers against
run 46's 1,157, with 116 met4 markers at the west edge against 107 and 168 at
the east edge against 183. So the track phase is not the cause, and the
column stays where it was. The east-edge markers are spacing markers 0.23 um
wide between the router's wire on the stub and the macro's own met4
obstruction beside it.

The ECO stage was skipped ("eco: skipped, the detailed route has 400
markers; 7_droute.odb passed on unchanged"), since it works only on a route
without markers, and antenna repair is still left out while the global route
overflows. Neither has run on this block yet.

Runs 39, 40, 42 and 44 started from the global placement of runs 38 and 35
and ran the place, tree and global-route stages on 6, 4, 8 and 8 threads; run
41 ran from the floorplan on 4 threads. All five used run 38's synthesis. Figures are
the stages' own reports. Not checked in these runs: detailed routing beyond
the probes named here, and anything after it.
