Runs 63 to 66: the clock root, antennas on the route, and the ECO's route
==========================================================================

Run 62 left the core_clk insertion at 3.605 ns against the 3.5 ns cap, 699
nets over the antenna ratio, and the ECO not run. Runs 63 to 66 looked at
each of them on run 60's placement, whose flow up to that stage is the
head's.

The ECO's route
---------------

Run 63 is the ECO on run 62's route, ``make signoff`` on 8 threads in a copy
of run 62's folder. Its first session repaired on the extracted wires and
added 275 cells and resized 214, and 1,308 nets were to be routed again. Its
second session routed the whole block again, not only those nets. The
router assigned tracks to every wire and started from scratch:

::

    [INFO DRT-0184] Done with 174112 vertical wires in 5 frboxes and 119602 horizontal wires in 7 frboxes.
    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 15372.

It then fell slowly, to 2,014 markers after iteration 8, against the 7 that
the route had before, and the run was stopped. After iteration 5, about
1,050 of its 2,548 markers lay in strip B's south end (x 600 to 800 um, y 0
to 200 um), and about 1,000 were shorts or spacing with a macro on met1 to
met4. Most of those are on the repair's new buffer chains beside the write
corner of ``u_bank1_peak``, such as ``u_bank1_peak/net33150`` from a buf_6 at
(776.8, 45.0) um. The stage would have refused the result.

A second ``detailed_route`` in the route's own session is no shortcut. Run
64 tried both the ECO and antenna diodes there, after the first route. Each
time the router computed every access point again, without the move out of
the rotated macros, and routed the whole block from scratch:

=====================================  ================  ================
markers after iteration                diodes in the     ECO in the
                                       route's session   route's session
=====================================  ================  ================
0                                      12,127            24,308
1                                      3,731             10,437
2                                      3,360
3                                      1,936
4                                      1,445
5                                      1,339
6                                      1,202
=====================================  ================  ================

Both were stopped. The first route of the same session had 35 markers after
iteration 12. So every ECO costs a full detailed route here, and on this
block that route does not come back down to the first one's markers.

The clock root
--------------

On run 62's extracted route the core_clk root drove 21 spine drivers and
0.823 pF, with a 1.234 ns edge and 0.906 ns of delay, before the latest sink
(``u_interpolator/trig_time_valid_reg``, 3.433 ns without derates). The tree
stage had estimated that net at 0.630 pF. The spine drivers of the runs that
cross column R stood at the crossings' mouths, so the root net reached 680
um east and 400 um up and down. Commit 072dcef gives the runs at each mouth
a lead driver beside the root.

Run 64 is that tree on run 60's placement, with the global route's antenna
jumpers below, and its detailed route (6 to 8 threads). The tree stage's
latest arrival fell from 3.184 to 2.760 ns. On the route's own extraction
our clock check gave an insertion of 3.299 ns, but a skew of 0.953 ns:

::

    registers and macros: insertion (latest arrival) 3.299 ns, earliest 2.346 ns, skew 0.953 ns over 5631 sinks
    FAIL clock_tree: skew 0.953 ns over 0.6 ns

The late branches were channel 3's, behind ``core_clk_lead_b3``. Its net went
from the root to a spine driver in column R's north gap, 771 um apart. The
router took it down to the middle gap, through it and up strip B on met4,
at 0.433 pF against 0.167 pF estimated, and the lead's edge grew from 0.305
to 0.755 ns. Commit b4a72d3 puts a relay at each mouth on the root's side
behind its lead, so that no lead's net crosses the column. Run 65 is that
tree and its global route on the same placement (4 threads). The global
route's estimate of the lead and relay nets is now at most 1.76 times the
placement's (the relays at most 1.21), and the tree stage's latest arrival
is 2.830 ns.

The axi_clk delay cells went in at the port, and the legalizer had spread
the four of run 62 over hops of about 100 um beside the AXI pins. Each took
0.67 to 0.71 ns on the route against about 0.52 ns estimated, and axi_clk's
mean arrival came 0.88 ns after core_clk's. They now go in at the root of
its tree and are legalized before each measurement, and three were enough
in runs 64 and 65.

Antennas
--------

On an overflowing global route the stage now inserts jumpers only (commit
455a039). In run 64 they took the estimate's 677 violations to 544 without
adding a cell, and its detailed route had 584 nets over the ratio, against
run 62's 699. Of the 541 nets that the global route's check still found
after the jumpers (in the first try of run 64), 405 have one sink, mostly
behind a repair buffer, up to 1,200 um long. Of their 844 failing pins, 163
are dlygate4sd3_1 inputs, 83 clkdlybuf4s inputs and 57 the enables of clock
gates.

Diodes now go in during the ECO's first session, on the detailed route's
own wires (commit 466f83c). There the repair holds every other cell while it
legalizes its diodes, and the nets that get diodes are routed again in the
second session. On run 62's route it found 812 violations at a 10% margin
and placed 2,121 diodes.

Run 66
------

Run 66 is ``make signoff`` from a clean clone of commit 466f83c on 14
threads, with run 60's stages up to placement, whose content stamps match.
Its tree and global route equal run 65's. The detailed route ended its
twelve iterations with 19 markers and 570 nets over the antenna ratio. On
the flow's extraction of that route, setup was -0.001 ns at ss and hold
-0.008 ns at ff.

The ECO's first session found 677 antenna violations at its 10% margin and
placed 1,952 diodes, added 292 other cells and resized 208, so 1,936 nets
were to be routed again. The second session's first attempt stopped with
DRT-1231 on ``u_readout/rd_data[23]_reg/RESET_B``. The stage destroyed the
wire of ``rd_rst_sync_n`` and routed again, and that route started at 41,372
markers and had 26,131 after iteration 1, where it was stopped. The stage
could not have accepted it. The route went on as the ECO's output
(``make -o build/flow/7_eco.odb signoff``), as in run 62.

On the route's own extraction our clock check gave an insertion of 3.024 ns
and a skew of 0.673 ns:

::

    registers and macros: insertion (latest arrival) 3.024 ns, earliest 2.351 ns, skew 0.673 ns over 5631 sinks
    FAIL clock_tree: skew 0.673 ns over 0.6 ns

The earliest sinks are the interpolator's window registers, whose branch has
a clkdlybuf4s25 behind the 900 um net of ``core_clk_spine_a18``. The tree
stage read 0.983 ns from that spine driver's output to the delay cell's
output, and the route gives 0.716 ns. The stage estimated the net with the
signal layers' wire RC (met2 and met3), since the trunk's own nets had been
made as signal nets. With the signal RC set to met3 and met4 the estimate
gives 0.730 ns, and a change of the clock RC changes nothing. Of the nets on
the clock network, 1,035 were signal nets and 350 (those of the tree
builder) clock nets. Commit 8edfe71 marks every net from the clock ports
through buffers and clock gates as a clock net, before the trunk is sized
and again after the tree. On the same placement the tree stage then gives a
latest arrival of 2.766 ns and 0.317 ns of skew over registers and macros,
and the global route 154 overflow markers before repair and 187 after
(run 66: 202 and 190).

Run 67
------

Run 67 is ``make droute`` from a clean clone of commit 8edfe71 on 8
threads, with run 60's stages up to placement. Its detailed route ended its
twelve iterations with 35 markers and 576 nets over the antenna ratio. The
ECO was not run for want of time, after run 66's, so the route went on as
the ECO's output with ``make -o build/flow/7_eco.odb signoff`` on 14
threads. The own checks of that target run in a sub-make, which does not
inherit ``-o``, and it started the ECO again. That was stopped, and the
commands of the ``own-checks`` and ``check-views`` targets were run by hand
on the same database. With the open list brought to its figures the
sign-off gives

::

    SIGNOFF OPEN tae (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults

Run 66's sign-off on its own route had failed ``clocks`` as well, with a
clock slew of 156.5 ps at tt against 150 ps on six register clock pins of
channel 3. Run 67's is 145.6 ps.

=====================================  ==============  ==============  ==============
figure                                 run 62          run 66          run 67
=====================================  ==============  ==============  ==============
global route overflow before / after   215 / 285       202 / 190       154 / 187
router markers at the end              7               19              35
sign-off DRC markers / LVS shorts      2 / 2           7 / 4           4 / 7
setup WNS at ss (ns)                   -0.083          -0.001          +0.070
hold WNS, worst corner (ns)            -0.002 (ff)     +0.022 (ff)     -0.020 (tt)
slew misses at ss / tt / ff            352 / 51 / 5    333 / 30 / 7    349 / 46 / 17
capacitance misses at ss               2               3               3
antenna nets                           699             570             576
core_clk insertion / skew (ns)         3.605 / 0.501   3.024 / 0.673   3.018 / 0.577
clock slew at tt (ps)                  143.2           156.5           145.6
mean arrival at ss, core_clk /         3.206 / 4.082   2.602 / 3.026   2.604 / 3.181
axi_clk (ns)
static IR drop, worse rail             0.69%           0.68%           0.69%
placed cells                           34,217          34,192          34,165
=====================================  ==============  ==============  ==============

(Sign-off figures on the extracted final block, insertion and skew from our
clock check with the SDC's derates on the same extraction.)

The insertion now meets its cap with 0.48 ns to spare, and the skew its
0.6 ns limit. Setup is met. The one hold miss is a scan input into a read
register of ``u_bank1_sample``, whose scan data pin is timed in both modes.
The worst slew misses are on long nets of ``u_bank3_peak`` into its wire
buffers. Both are of the kind that the ECO repairs, and its detailed route is
what stands in the way. The router's markers lie in
channel 0's acquisition and peak units and beside the AXI slave's
registers, not in strip B's south end.

axi_clk's mean arrival is still 0.58 ns after core_clk's at ss, against
0.14 ns at the tree stage. That gap was not looked into further.

Of the project's own checks on run 67, the clock check, correlation (met4 C
at -6.8% the largest), the scan shift through all 18 chains, the four-state
check and the views at every mode and corner pass. The stage margins still
fail, with 18 of the 200 worst endpoints outside the placement margin (23
more not in the placement database), 46 outside the tree margin and none
outside the global route's, against 42, 102 and 0 in run 62. The backend bad
inputs catch 13 of 14, and the stage-margin case cannot be told apart while
the plain block fails that check. The sign-off with ``--record`` wrote
``runs/signoff.csv`` from run 67's database.

The pictures ``22_run67_placement_density.png`` and
``22_run67_route_congestion.png`` show run 67's placed cells and the usage
of its global route on the worst signal layer.

Not run or not checked
----------------------

- The ECO did not finish in runs 63 and 66, and was not run in run 67.
- The release form of the sign-off was not run on runs 66 and 67.
- Runs 64 to 67 start from run 60's placement. ``make signoff`` from a clean
  checkout of the head, with every stage run, has not been run since run 52.
