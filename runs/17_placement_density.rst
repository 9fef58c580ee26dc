Runs 34 to 38: placement density, detailed-route iterations, trigger port buffers
=================================================================================

Run 33's detailed route left most of its markers in strip A, on met1, as
shorts of one via's size between two signal nets (5,456 met1 shorts and 3,421
met1 spacing markers of 17,456 in its report). Its global route had put only
1,080 of 3,174 overflow units there. We binned run 33's routed database into
40 um squares of strip A and counted cell area and markers in each::

    bin use after routing   bins   markers per bin
    50-60%                  31     17.4
    60-70%                  56     19.8
    70-80%                  59     57.0
    80-90%                  23     95.0
    90% and more            10     113

Of the 216 bins, 92 were at 70% or more and 25 below 30%, some of them empty.
The trigger region held 47% of cells at global placement, but the target
density was 0.62, so the placer stopped with the units packed and holes
between them. Repair, the tree and the repair after global routing then
added 31% of cell area (161,586 um2 in the region at global placement,
211,060 um2 after global routing) where the cells already stood. Run 34 sets
the target to 0.52, just above the region's own use, and sizes the bands of
strip B and the interpolator's region at 0.50, so that no region is fuller
than the target. Nothing else changed. After global routing 33 bins are at
70% or more and one below 30%, and the global route overflows by 1,909
against 3,311, in strip A by 207 against 1,080.

Run 35 takes the second step of the outline at 1.6 on top of run 34, sized
from run 30's cuts through strip A, where the global route asked for up to
549 of 520 free vertical tracks: strip A 37.72 um wider (253.92 um) for at
most 90% of its tracks, so the core becomes 1,440.26 x 2,303.84 um and the die
1,490.86 x 2,385.44 um (3,556,356 um2), 5.2% more die area than run 33 and
11.4% more than the frozen outline. The extra height widens column R's gaps to 124.2 um. Its
global route overflows by 976.

Detailed routing on both global routes, with iterations 0 to 12 on 7 threads,
shows why the earlier probes misled us. Iterations 1 and 2 route with the same
costs, and the router raises its marker costs from iteration 3 on::

    iteration      0       1       2       3       4      5      6      7
    run 34    37,533  22,709  21,848  11,053   6,813  5,366
    run 35    30,660  18,166  18,160   8,254   4,440  3,186  2,640  2,350

The flow had stopped after iteration 1 since run 18, on the strength of
the third iteration's small gain. It now runs iterations 0 to 12. Both probes
were stopped to free the cores for the release run (run 34 after iteration 5,
run 35 after iteration 7), so the tail of the curve beyond was not seen.

Run 35's markers after iteration 5 lie at the south end of strip B (about
1,120 in y 0 to 300 um) and over channel 1's two macros (about 420), where
channel 1's word arrives, its acquisition unit starts and both of its banks
are written; then at channel 0's acquisition unit in strip A (540 at y 1,300
um). Run 34's lie in column R's lower gap, which holds channel 2's
acquisition unit (about 1,060), over the south macro of column R (about 750),
at the south end of strip B (about 880) and in strip A (about 1,500). The
second step cleared strip A and the gaps of column R, but not strip B, whose
width it leaves as it was. Since strip A's own overflow at the first step
had already fallen to 207 with the density fix, the cut figures that sized
run 35 overstated what strip A needs, and the step does not route either. So
the outline stays at the first step, and run 35 stays on record as the
second.

==================================  =======  =======  =======
figure                              run 33   run 34   run 35
==================================  =======  =======  =======
outline                             first    first    second
                                    step     step     step
global placement target             0.62     0.52     0.52
bins of strip A at 70% or more      92       33       35
placed WNS (ns)                     -0.061   +0.376   -0.315
after the tree, WNS / hold ss (ns)  +0.262 / +0.230 / -0.118 /
                                    +0.233   +0.222   +0.206
after the tree, hold ff (ns)        +0.029   +0.041   +0.045
total overflow before repair        3,311    1,909    976
total overflow after repair         4,252    2,418    1,311
markers before / after repair       2,691 /  1,589 /  636 /
                                    3,395    2,013    857
global route WNS (ns)               -0.931   -0.819   -0.987
detailed route after iteration 1    35,566   22,709   18,166
==================================  =======  =======  =======

Runs 34 and 35 are the stages from floorplan to global route on commit
edfbb9a with the changes above, 7 threads each, from run 33's synthesis.
Run 35's bin count covers its wider strip A (270 bins). Not checked on
either: the tree's skew and the clock slew, which the sign-off measures on
the extracted route only.

The ECO stage changed with this run. It repaired only nets that broke the
antenna rule after its own route, and global routing repairs none while it
overflows, so the first route's nets over the ratio were never repaired. It
now repairs every one of them, and a route that ends worse than its input is
refused in record mode (the routed database goes on unchanged, as on an
unfinished route) instead of stopping the flow. It still runs only on a
route without markers.

Run 37: the trigger port buffers
--------------------------------

Run 34's strip B was packed to 90-100% in y 40 to 120 um, where channel 1's
word arrives, against 60% above. Of the cell area there, 1,436 um2 were not
channel 1's: 41 port buffers of ``trig_count`` and ``trig_flag`` and 38
buf_16 wire buffers from the registers to them::

    output26441  sky130_fd_sc_hd__buf_4  @663.32,40.8  A=net27925(wire27926@736,45)  X=trig_count[10]

The trigger pins stand in the die margin at the east corners, beside column
U, whose ends have no rows. ``buffer_ports`` puts each port buffer at its pin,
the legalizer moves it to the nearest free row, which lies at the south end of
strip B, 700 um west, and repair then buffers the wire from the register in
strip A's end band to it. The place stage now puts each trigger port buffer
beside the register that drives it, in the end bands of strip A, before
repair, so that its wire runs along the die margin to the pin (86 buffers).
Repair inserted 2,873 buffers where run 34 inserted 3,071.

Run 37 is the stages from placement to global route on run 34's global
placement, 2 threads, beside run 36 (below)::

    run 34  Total  749229  367175  49.01%  6 / 10 / 1909
    run 37  Total  749266  363503  48.51%  6 /  8 / 1552

Strip B's vertical overflow fell from 294 to 121, and its south end from
0.91-1.03 to 0.68-0.82 of its rows. Placed WNS (+0.376 ns), the tree's setup
and hold (+0.230 ns, +0.221 ns at ss, +0.032 ns at ff) and the global route's
WNS (-0.828 against -0.819 ns) stayed as in run 34. What is left lies over
the south macro of column R (636 horizontal and 121 vertical units), on
channel 1's settings from the sequencer and the repair buffers of its word,
and in strip A (212).

Run 36 was ``make signoff`` from a clean checkout of commit ab8f4e9, with the
density of run 34 and the twelve iterations; it was stopped in global
placement when run 37 had shown the port buffers' gain, so that the release
run could carry it.

Run 38: make signoff with both fixes, stopped in detailed routing
-----------------------------------------------------------------

Run 38 is ``make signoff`` from a fresh clone of commit c075370 with an empty
HOME, on 14 threads. Its stages up to global routing repeat run 37 exactly
(1,552 before repair, 1,884 after, 1,659 markers after repair). Detailed
routing ran iterations 0 to 10 in 119 minutes before the run was stopped,
since the sign-off could not have finished in the session::

    iteration     0       1       2      3      4      5      6      7      8      9      10
    markers  34,863  22,128  20,418  9,807  5,704  4,290  3,603  3,259  2,968  2,683  2,004
    minutes       4       4       4     11      6      6      8      6     13     28     29

From iteration 8 on each iteration took 13 to 29 minutes, with the threads
mostly idle on the few crowded places (iteration 10: 56 minutes of CPU in 29
of elapsed time on 14 threads). The 2,004 markers of iteration 10 are
met1 916, met2 222, met3 379 and met4 484 (105 of them short met4 segments
over the macros). By place, 800 lie over the south macro of column R, 506 of
them against the macro's own shapes, about 470 in column R's lower gap
(channel 2's acquisition unit), 250 in strip A and 100 in strip B. The
south end of strip B, with 1,120 markers in run 35 at iteration 5, now has
about 60.

The wires over the south macro are those that the global route left there:
channel 1's decimation and pre-trigger settings from the sequencer in strip A
(y 550 um) to the compare logic at the north end of channel 1's band in strip B
(y 500 to 580 um), the repair buffers of channel 1's word, and the read select
and rd_clk feeds of that macro's read registers in strip A. Not done in run
38: the ECO stage, the hand-off views, the sign-off and the project's own
checks, so run 33 stays the last run with a sign-off.
