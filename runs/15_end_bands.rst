Runs 30 to 32: end bands for the words that pass round column R
=================================================================

Run 28's global route overflowed by 7,827 (6,687 markers), and its detailed
route did not converge. On run 28's global route, detailed routing run on for
three iterations on 8 threads gained little after the second::

    [INFO DRT-0199]   Number of violations = 57974.
    [INFO DRT-0199]   Number of violations = 44947.
    [INFO DRT-0199]   Number of violations = 43245.

So the overflow had to come down first. We sorted run 28's markers by
place and by net. 5,035 of the 7,762 overflow units lay inside a macro's
outline, where every signal layer is blocked (capacity 0), on 264 nets. Most
of them were two-pin nets between repair buffers, for example::

    net27827  wire27828 (214.8, 1818.5) -> wire27827 (680.2, 1976.3)   60 gcells over u_bank0_peak
    net27481  load_slew27482 (229, 1032) -> wire27481 (538, 790)        60 gcells over u_bank0_sample

Repair puts its buffers on the straight line between a net's ends, and the
legalizer moves a buffer that lands on a macro to the nearest free row. A
wire whose ends stand at different heights on either side of column R
therefore crossed a macro wherever that line met the column, and the gaps
were too full for the router to take it round. By root driver, the trigger
count (1,081 units), the trigger time (722) and the sequencer's other outputs
(233) were the largest groups, then channel 1's word (759), the banks' read
chains (about 1,560) and the clock spines' feeds (302). The trigger count's
registers stood at y 772 to 1,039 um and its pins are in the south-east
corner; the trigger time's registers at y 1,713 to 1,860 um and its pins in
the north-east corner; channel 1's word left strip A at y 100 to 544 um for
strip B at y 288 to 388 um, across the south macro of column R.

Run 30 puts these registers in bands at the ends of column R, held like the
unit regions through placement and repair: the trigger count's and flag's
registers and the 64 history registers that drive channel 1's word in 10 rows
at the south end of strip A, the word's registers in 16 rows at the south end
of strip B, and the trigger time's registers in 8 rows at the north end of
strip A. The lines from them to their pins and loads then run along the die
margins.

Run 31 moved, before each legalization, every repair cell that landed on a
macro of column R to the nearer strip's edge (487 cells in the place stage).
It left the overflow where it was and hold worse after repair, so it was
dropped. Run 32 took every net from strip A into channel 1's unit into the
bands, the sequencer's settings and all 314 cells that they reach, in 14 and
30 rows. That made it worse: the repair buffers of those nets stood 100 um up
strip A, and their wires crossed the macro again. A global route of run 30's
tree with 50 extra iterations in place of 10 overflowed by 5,354 against
3,496 (4,952 markers against 2,884), as in run 18, so the iterations stay at
10.

==================================  =======  =======  =======  =======
figure                              run 28   run 30   run 31   run 32
==================================  =======  =======  =======  =======
total overflow before repair        7,827    3,496    3,630    4,226
total overflow after repair         8,625    4,285    4,642    5,196
markers before repair               6,687    2,884    2,869    3,380
overflow inside macros, before      5,035    1,825    1,648    2,191
placed WNS (ns)                     +0.454   -1.269   -1.269   -0.304
after the tree, WNS (ns)            +0.375   -1.477   -1.478   +0.135
after the tree, hold ss (ns)        +0.091   +0.233   +0.233   +0.227
global route WNS (ns)               --       -2.781   -2.736   -1.339
==================================  =======  =======  =======  =======

Runs 30 to 32 are the stages from floorplan to global route on commit
bf94d1c with the changes above, 7 threads each. Run 30's and 31's setup
misses are one path, a chain of 46 clkbuf_1 that setup repair strung into
an interpolator lane. The place stage already removes such rebuffer chains,
but matched only buf cells; it now takes clkbuf chains too (run 32 removed
79 buffers). Detailed routing on run 30's global route, as the probe on run
28's, gained little after the second iteration::

    [INFO DRT-0199]   Number of violations = 48622.
    [INFO DRT-0199]   Number of violations = 34978.
    [INFO DRT-0199]   Number of violations = 33776.

The bands of run 30, with the rebuffer fix, went into the flow. What is left
of the overflow lies in strip A, whose vertical layers now carry the trigger
outputs' and channel 1's inputs from mid-height to the ends (met2 657 and
met4 400 of run 30's 4,285 units after repair), over the south macro of
column R where channel 1's first gates pull its word's buffers up the strip,
and on the read chains and clock feeds across the gaps. Not tried in these
runs: the read chains' route between the gaps of column U, and the clock
spines' feeds.
