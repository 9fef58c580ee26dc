Runs 68 to 73: the ECO's route, and the route continued
=========================================================

Run 67 was signed off on its detailed route without the ECO, because the
ECO's own route had never come back down to the first route's markers. Runs
68 to 73 look at that route again, all on run 67's detailed route, whose
flow up to that stage is the head's.

What the router does with a routed block
----------------------------------------

Run record 22 read the ECO's track assignment of every wire as a route of
the whole block from scratch. That reading was wrong. We routed run 67's
database again in sessions of their own, outside the flow (7 threads):

=================================================  =========  ===========  ===========
test                                               nets       markers      markers
                                                   without    after        after
                                                   wires      iteration 0  iteration 1
=================================================  =========  ===========  ===========
every 1,000th routed net's wire destroyed          33         94           42
the same, access points computed again             33         94           42
the same, guides of the routed nets cleared        33         215          --
run 67's ECO edit, as the stage wrote it           2,374      28,353       --
=================================================  =========  ===========  ===========

The router keeps every net that has wires through its first three
iterations and routes only the others. Its track assignment still lists
every net (169,231 vertical wires, as in a first route), but the nets with
wires keep them. So the ECO's markers come from what its
edit leaves to route. On run 67's edit that was 2,374 nets, 81 of them
clock nets (spines of rd_clk and core_clk with diodes), with 446 mm of
half-perimeter against 2,600 mm of routed wire in the block. Those nets
had lost their wires in the repair steps before the edit's own loop ran,
which found none left (``eco: 1967 nets to route, 0 wires destroyed``).

Run 67's route, continued
-------------------------

The same database routed again with a bound of 40 iterations went from 35
markers to none in 1,760 s on 8 threads:

::

    [INFO DRT-0195] Start 4th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 8.
    ...
    [INFO DRT-0195] Start 21st stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.

Iterations 0 to 3 kept the 35. The first stubborn-tile iteration took 12.5
minutes and left 8, iteration 6 left 2, and iteration 21 none. The router
starts these passes only once few markers are left, and the flow's bound of
12 iterations stopped run 67 just before them.

Runs 68 to 71
-------------

Run 68 is ``make eco`` in a copy of run 67's folder (7 threads), with each
route in a session of its own and a bound of 40 iterations, on run 67's
edit. Run 69 added port repeaters (below) and placed diodes again (7
threads), and run 70 routed run 69's edit from its guides alone, with every
wire destroyed (14 threads). Run 71 is the ECO without diodes, its route
from the guides alone (14 threads). Its edit added 311 cells (259 repair
buffers, 26 hold buffers and 26 port repeaters) and resized 220, and 1,397
nets were to be routed again. All four were stopped:

==========================  ===========  ==========  ==========  ===========  ===========
markers after iteration     run 66,      run 68,     run 69,     run 70,      run 71,
                            first route  wires held  wires held  from guides  from guides
==========================  ===========  ==========  ==========  ===========  ===========
0                           28,161       28,353      33,264      43,545       36,705
1                           17,388       12,502      16,047      28,923       22,087
2                           17,063       11,223      14,343      27,096       21,729
3                           5,720        7,956       10,869      14,451       9,077
4                           2,002        6,429       --          --           5,680
5                           1,082        --          --          --           4,668
7                           575          --          --          --           3,621
==========================  ===========  ==========  ==========  ===========  ===========

With the old wires held, the new nets fall slowly, since the router cannot
move the wires around them until iteration 3. Routed from its guides, the
block with 1,999 diodes starts at half as many markers again as the first
route and falls more slowly than it. Runs 60 and 61, with diodes from the
global route, went the same way. Without diodes it still falls by only a
tenth an iteration from iteration 4 on. After iteration 5 of run 71, 1,672
of its 4,668 markers lay in strip B's south end (x 600 to 900 um, y 0 to
200 um), where run 63's had lain, around the repair's buffers at the write
corner of ``u_bank1_peak`` and the port repeaters.

The ECO now places no diodes and holds the wires that it keeps. With the
slew repair in it still does not converge, and run 73 below leaves that
repair out.

Output ports
------------

The trigger outputs leave beside column U's macros, which leave no rows
near their pins. Their output buffers therefore stand in strip A, and run
67's ``trig_count[2]`` ran from a buf_16 at (236.0, 70.7) um to its pin at
(1490.1, 24.0) um, at 0.99 ns at ss. The repair left 26 such ports over the
slew limit on its estimate. Runs 69 to 71 put a buf_8 halfway on each of
them, and legalization moved those of ``trig_count`` into strip B's south
end (x 700 to 775 um, y 120 to 200 um), the block's worst spot for the
router. They were taken out of the ECO again. A fix belongs in the
floorplan, with the trigger pins beside rows or their buffers planned
between the columns.

Run 72
------

Run 72 is ``make droute`` on 14 threads in a copy of run 67's folder. With
run 67's stages up to the detailed route unchanged, it ran only the new
stage ``droute_polish`` (commit 42b60e8), which routes the stored route
again in a session of its own with a bound of 40 iterations. It took 1,058
s, went the same way as the test above, and ended with no marker and 576
nets over the antenna ratio:

::

    drc_markers 0
    antenna_violations 576

``make -o build/flow/7_eco.odb final views`` then took that route as the
ECO's output, with the ECO left out, and the sign-off ran on it. Its first
run still had run 67's open list, and routing, DRC and LVS failed on that
list alone:

::

    fail pending/*: nothing fails under the pending row tae:routing: remove the row

With those three rows removed and the others brought to run 72's figures,
the sign-off with ``--record`` gives

::

    SIGNOFF OPEN tae (not signed off): 24 passed; open: antenna, slack, electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults, record

As for run 67, the commands of the ``own-checks`` and ``check-views``
targets were run by hand on the same database, because the sub-make of
``make signoff`` does not inherit ``-o``.

=====================================  ==============  ==============
figure                                 run 67          run 72
=====================================  ==============  ==============
router markers at the end              35              0
sign-off DRC markers / LVS shorts      4 / 7           0 / 0
setup WNS at ss (ns)                   +0.070          +0.070
hold WNS, worst corner (ns)            -0.020 (tt)     -0.020 (tt)
slew misses at ss / tt / ff            349 / 46 / 17   352 / 46 / 17
capacitance misses at ss               3               3
antenna nets                           576             576
core_clk insertion / skew (ns)         3.018 / 0.577   3.018 / 0.577
clock slew at tt (ps)                  145.6           145.6
static IR drop, worse rail             0.69%           0.69%
wire length (mm)                       --              2,618
=====================================  ==============  ==============

(Sign-off figures on the extracted final block, insertion and skew from our
clock check with the SDC's derates on the same extraction.)

Of our own checks on run 72, the clock check (3.018 ns, 0.577 ns),
correlation (met4 C at -6.8% the largest), the scan shift through all 18
chains, the four-state check and the views at every mode and corner pass.
The stage margins fail with 36, 45 and 0 of the 200 worst endpoints outside
the placement, tree and global-route margins, and the backend bad inputs
catch 13 of 14, the stage-margin case not, while the plain block fails that
check.

The placement and the global route are run 67's, so its pictures
``22_run67_placement_density.png`` and ``22_run67_route_congestion.png``
stand for run 72 as well.

Still open after run 72: the antenna nets, the hold miss on ``scan_in[17]``
(see run 73), the slew and capacitance misses, and the stage margins and
the die-area goal. The trigger outputs' slew needs the floorplan fix above.

Run 73
------

Run 73 is ``make eco`` on 12 threads in a copy of run 72's folder, with the
slew repair left out of the ECO's first session and the bound of the ECO's
route raised to 40 iterations. The edit repaired hold only. It added 8 hold
buffers and moved no other cell, and 50 nets were to be routed again. The
route held every other wire and came down at once:

=========================  ===========
markers after iteration    run 73
=========================  ===========
0                          102
1                          31
2                          34
3                          13
5                          0
=========================  ===========

The first session took 205 s and the second 250 s. On the flow's extraction
of the result, hold is +0.039 ns at ff and +0.178 ns at ss (-0.040 and
+0.016 before), and setup stays at +0.070 ns. The 50 routed nets brought 16
more nets over the antenna ratio, 592 against 576, and the stage refused the
ECO by its rule and passed run 72's route on unchanged:

::

    eco_route: refused, 592 antenna violations after the ECO, 576 before; 7_droute_polish.odb passed on unchanged

So run 73's final block is run 72's, and it was not signed off again. This
is the first ECO whose route converged on this block. The stage keeps the
hold repair without the slew repair and the bound of 40. What it still
needs is an antenna repair on the nets that it routes again, with jumpers
or with diodes on those nets alone, so that its route does not add antenna
nets.

Stage margins
-------------

The tree stage copies a clock gate as NAME_N on the same enable net, so the
placement database has no such pin, and 23 of run 67's 200 worst endpoints
had been reported as not found. Our check now judges a copy at placement by
its original's enable pin. On run 67's final block all 200 are then judged:

::

    stage        database  margin   judged  outside worst shortfall ns
    place     4_place.odb    0.60      200       37              0.985
    cts         5_cts.odb    0.40      200       46              0.192
    groute   6_groute.odb    0.20      200        0             -0.236

The placement misses are clock-gate enables. Placement times the clocks as
ideal, and the tree then clocks each gate ahead of the registers that launch
its enable. The sequencer's gates read 2.378 ns at placement and 0.79 ns
routed. Either the placement margin must be set from that figure or the
placement must time the gates' clocks early. Both change every stage from
placement on, so they were not run here.
