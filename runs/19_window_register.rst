Runs 48 to 53: pin-edge fences, layer adjustments and the window register
=========================================================================

Run 46 left three open causes behind its figures. Its worst setup paths ran
through the window chain into the interpolator. Its global route overflowed
at the south end of strip B. And 319 of its 400 router markers sat at the met4
pin stubs of column R's rotated macros. Runs 48 to 53 took each of them in
turn, with run 52 as the release run that collects what was kept.

Window register
---------------

Run 46's worst path at ss was 12.3 ns of data path in the 12.5 ns cycle:

::

    u_sequencer/trigger_sample[1]_reg/CLK       3.334
    ... select fanout, 8 buffer_16 stages       8.887
    u_channel1/_564_/X (mux4_2)                10.584
    ... window chain through channels 2, 0, 3  14.561
    u_interpolator/window[19]_reg/D            15.613
    slack (VIOLATED)                           -0.921

The select of the window multiplexers fans out from the sequencer to all four
channels, and the OR chain then runs back through all of them. At 16 lanes the
interpolator took 10 of the 12 cycles that the specification allows, so one
cycle could be spent here. Each channel now registers its eight window samples
at ``win_capture``, zero when it is not selected, and the interpolator loads
the chain one edge later. ``trig_time_valid`` comes 11 cycles after
``trig_flag`` (bench ``test=workload``). The cost is 256 scan flops behind four
clock gates.

Run 51 built the new RTL from a clean clone of commit 481e70f on 8 threads up
to global routing. The window chain left the worst 30 endpoints at every
stage, and the global-route TNS fell from -40.9 to -13.7 ns. The worst path is
now the sequencer's own decision logic, from ``condition`` and ``source_b``
into ``arm_pending``, ``open_low``, ``bank_flush`` and ``remaining``, and the
37-bit ``word_count`` increment. These paths were already at -0.87 ns in run
46's sign-off, just behind the window chain. In run 51 the decision registers
hang behind the sequencer's clock gate and ``arm_pending`` on a plain tap, and
the tap's clock arrives 0.51 ns earlier after global routing. The global route
repairs these paths on the placement estimate, where they pass (+0.61 ns), and
the ECO stage, which would repair them on the extracted wires, does not run
while the route has markers. Both are still open.

Layer adjustments
-----------------

288 of run 46's 609 global-route markers had a capacity of zero: about a
dozen nets routed over the macros beside strip B's south end, where strip B
used 100 to 125% of its derated met2 and met4 capacity. The detailed router
cleared strip B itself, but the nets over the macros kept about 80 of its 400
markers to the end. Run 50 repeated run 46's global-route stage with 10% of
met2 and met4 held back instead of 20%, and probed its detailed route on 7
threads.

=====================================  ==========  ==========
figure                                 run 46      run 50
=====================================  ==========  ==========
met2 / met4 adjustment                 0.2 / 0.2   0.1 / 0.1
overflow before / after repair         749 / 769   203 / 177
markers after repair                   599         128
setup WNS after repair (ns)            -0.824      -0.711
router markers after iterations 0-5    27,065      26,609
                                       14,872      15,104
                                       14,304      14,754
                                       4,321       4,900
                                       1,778       2,216
                                       1,157       1,264
markers over the macros, iteration 5   179         13
markers in the strips, iteration 5     646         943
=====================================  ==========  ==========

In run 46 the strips' 646 markers of iteration 5 came down to 7 by iteration
12, while the markers over the macros did not. So the flow now holds back 10%
on met2 and met4.

Pin-edge fences
---------------

The SRAM's signal pins are met4 stubs of 0.38 x 1.06 um. The router reaches a
macro pin only on the pin's own layer (run 46's log: ``#macroValidPlanarAp =
1715``, ``#macroValidViaAp = 0``), because a via from it would go up to met5.
On a rotated macro the stubs lie across met4's direction. The router took each
stub from a point on its end and ran a vertical met4 wire along the macro edge
and then a via to met3. On the west edge that wire left a notch in the stub
(102 short-metal markers in run 46, and all of the sign-off's 204 m4.1 width
markers). On the east edge it ran 0.23 um from the macro's met4 obstruction.

Run 48 put met4 blockages along every pin edge of column R during the detailed
route, from the obstruction 0.62 um inside the macro to 0.46 um outside it,
with a window 0.45 um wider than each stub on both sides. The only clean way
out of a stub was then straight out, on met4 across its direction. Run 53
added a met3 blockage along the same edges, from the edge to the obstruction.
Both were probed from run 46's global route.

=====================================  ========  ========  ========
markers after iteration 5              run 46    run 48    run 53
=====================================  ========  ========  ========
all                                    1,157     1,132     1,780
column R, west edge                    107       67        390
column R, east edge                    225       262       580
=====================================  ========  ========  ========

The router never took the straight way out. In run 48 it dropped a via to met3
inside the stub, 0.19 um from the macro's met3 obstruction (162 markers). In
run 53 it put the same via into the new met3 blockage (384 shorts with the
blockages). So the blockages are not in the flow. A pin access that the
router does not find has to be given to it, for example a pre-routed stub out
of each pin, and that is the next step.

Antenna repair on an overflowing route
--------------------------------------

Run 49 ran run 46's global-route stage with the antenna repair forced on. It
found 1,116 violations, inserted 405 jumpers on 358 nets (811 violations
left) and then 2,728 diodes, all legalized, and the incremental route of the
4,431 changed nets then stopped the stage after 1,134 s:

::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

So antenna repair stays off while the global route overflows.

ECO on a route with markers
---------------------------

The ECO stage repairs timing and electrical misses on the extracted routed
block, and it runs only on a route without markers. Run 54 took that
condition out and ran the stage on run 52's routed database on 8 threads. The
repair resized or added 681 cells and left 1,918 nets to route again, and the
detailed route of the ECO then had 14,784 and 3,952 markers after iterations
0 and 1 before it stopped after 436 s:

::

    [ERROR DRT-1231] Pin u_bank1_sample/u_macro/din0[25] does not have access point

So the ECO keeps its condition, and setup and hold stay unrepaired on the
extracted wires until the pin stubs route clean.

Release run
-----------

Run 52 is ``make signoff`` from a clean clone of commit de8971a on 14 threads
with an empty HOME. It took 7,034 s, 3,224 s of them in detailed routing,
while runs 51, 53 and 54 shared the machine for part of it. Its detailed route had 27,180, 15,490,
15,345, 4,410, 1,320, 782, 557, 427, 374, 334, 303, 277 and 276 markers after
iterations 0 to 12, and 274 of the 276 lie at column R's pin edges, none over
the macros.

==================================  ==========  ==========
figure                              run 46      run 52
==================================  ==========  ==========
global route overflow before /      749 /       122 /
after repair                        769         113
router markers at the end           400         276
sign-off DRC markers                269         244
shorts                              6           7
antenna nets                        667         692
setup WNS at ss (ns), endpoints     -0.92, 90   -0.89, 18
setup TNS at ss (ns)                -36.33      -5.76
hold WNS, worst corner (ns)         +0.021      -0.052
core_clk insertion / skew (ns)      3.512 /     3.533 /
                                    0.500       0.546
clock slew at tt (ps)               138         157
correlation, met3 / met4 C          -10.9% /    -10.1% /
                                    -11.0%      -12.6%
==================================  ==========  ==========

The setup miss moved from the window chain to the sequencer, and TNS fell to
a sixth. Two figures became worse. Hold misses by 0.052 ns at ff on the scan
data pin of a pack register of channel 3, and seven clock pins of channel 2's
acquisition unit see a 157 ps edge at tt, both in placements that the new
window registers and their gates changed. Neither is repaired after the tree,
because the global route still overflows and the ECO does not run.

The sign-off, with the open list brought to these figures, reads

::

    SIGNOFF OPEN tae (not signed off): 20 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults, record

Not checked
-----------

Runs 48, 49, 50 and 53 started from run 46's database and synthesis. Runs 48
and 53 ran 14 and 6 threads, run 50's probe 7 threads. Run 51 stopped after
global routing, and runs 51 and 52 give the same placement and tree figures
on 8 and 14 threads. None of these but run 52 ran sign-off. The sequencer's
paths were read but not changed, and the correlation was not refitted.
