Runs 17 and 18: channel 0 beside its banks, scan order by side
================================================================

Run 16 showed 475 signals crossing column R for 317 tracks in its gaps and
ends, and the block did not route. The four stage-7 words were 256 of them.
Runs 17 and 18 turn the two macros of one channel so that they are written
from strip A, give strip E's width to strips A and B, and make the die 1.6
times as tall as wide as well as the core. Both ran the committed flow on 8
threads, except where noted.

Run 17: first arrangement, and the scan order
---------------------------------------------

Run 17 put channel 0's banks in column R's two southern macros. Its floorplan
budget on the global placement counted 553 crossings of column R, more than
run 16, although only three stage-7 words were left to cross. Sorted by net,
about 170 of them were scan links: the chains were stitched in a snake that
went across the whole width at every level of four rows, so a chain crossed
column R every 11 um of height. ``flow/scan.tcl`` now orders each domain's
flops up strip A and then down the east side of column R, so the order
crosses the column once. Re-stitched, the same placement counted 386.

A review of the arrangement (CR-1 to CR-7 in the design review) then found the
north half of column R loaded to 91% and the south half to 42%, and column U's
read chain entering the west ends of its gaps, where the write ports come in.
Run 17 was stopped at the place stage.

Run 18: channel 0 in the northern macros
----------------------------------------

Channel 0's banks moved to column R's two northern macros and channel 1's
sample bank to the south one, so the three words that still cross use the
south end, the lower gap and the upper gap. Column U's read chain runs from
its first macro to its fifth on its own, with a second chain for the macros
read into strip B and a third for the one read into strip A. Ties stay by
their pins. Bench, coverage and mutants pass unchanged (lines 99.8%, branches
98.8%, mutants 30 of 30, 19 of 20 control).

==================================  ==============  ==============
figure                              run 16          run 18
==================================  ==============  ==============
strips A, B, E (um)                 165.6, 72.4,    196.0, 66.5, 0
                                    24.4
die (um)                            1,412.7 x       1,412.7 x
                                    2,233.1         2,260.3
regions, synthesized cells          65%, 61%        59%, 54%
crossings of column R (global       475 (placed)    380
placement, ``make budget``)
tracks in gaps and ends, with die   317, 555        317, 677
margins
quick route, total overflow         30,434          42,188
(no repair, 10 extra iterations)
placed WNS, TNS (ns)                -1.08, -4.17    -0.86, -4.85
after the tree, setup ss (ns)       -1.15           -1.78
after the tree, hold ss, ff (ns)    +0.10, -0.004   +0.15, +0.03
clock tree check (placement         3.330, 0.489    3.344, 0.439
estimate): insertion, skew (ns)
stage global route, total overflow  122,030 (30)    108,679 (30),
(extra iterations)                                  83,343 (10)
global-route estimate WNS ss (ns)   -9.37           -2.36
==================================  ==============  ==============

The crossings fell by a fifth, but the quick route of the placement got
worse, with met2 at 86% where run 16 had 79%. Its vertical overflow lies over
column U and is mostly column U's read chain (2,166 of 3,492 markers over
that column): with strip E gone, the chain from one read row to the next has
only the die margin east of the column and strip B to pass the macro, and the
quick route took it straight across.

The stage's own global route went from 122,030 to 108,679 with 30 extra
iterations. A route of the same tree with 10 extra iterations left 83,343,
so further rip-up and reroute only spread the detours on this block, and the
flow now uses 10::

    met1            158837        117696           74.10%            10 /  3 / 22099
    met2            190011        180974           95.24%             2 / 12 / 47187
    met3            140092         75622           53.98%             7 /  2 / 7293
    met4             86718         54559           62.92%             1 /  7 / 6764
    Total           575658        428851           74.50%            20 / 24 / 83343

Repair on the global-route estimate stalled as in run 16, with no repair pass
finished after 13 minutes, because each repaired net is routed again through
the overflowing grid. An overflowing block is now repaired on the placement
estimate and routed again from scratch. The diodes of the antenna repair then
found no row beside the SRAM pins (DPL-0036 on 145 diodes), so an overflowing
block takes jumpers only, and the nets left over the ratio go to sign-off.

The worst setup paths are all in the sequencer's decision stage, as in earlier
runs. After the tree the worst, into ``trigger_sample[2]``, ran through 17
single-input buffers that setup repair had strung along one net (3.8 ns). The
chain finder in the flow takes only ``buf`` cells, and this chain mixes in
``clkbuf_1``, so it stayed.

Run 16 to the end: the back-end scripts
---------------------------------------

Before run 18 reached detailed routing, run 16's tree was taken through
global routing without repair, two detailed-routing iterations (587,397
violations after the first, 42 minutes), the finish stage, the GDS, the views
and sign-off, only to run every later script once. That pass found and fixed
seven faults: the shift views could run before their SPEF existed, both
corners were extracted with the nominal rules and no via resistance, 14 nets
carried a delay cell's name (Icarus, Yosys and the SPEF reader refused the
netlist; the tree's delay-cell nets now take a suffix of their own), the
sign-off read the kit's SRAM LEF without its antenna gate areas, the own
checks pointed at a build folder that no target writes, and the stage-margin
check skipped a stage that printed no slack. Its layout was not kept.

Run 18: detailed route, GDS and sign-off
----------------------------------------

Detailed routing on 12 threads left 950,000 violations after iteration 0 (38
minutes), and three more iterations would have taken about two hours, so it
was stopped and run again on 14 threads for iterations 0 and 1 only::

    drc_markers 800800
    antenna_violations 853

The finish stage extracted each corner with the kit's own rules, the GDS was
streamed, the four hand-off views were written, and ``signoff run`` ran every
check in both modes at every corner (15 minutes). It fails, as it must on an
unfinished route, but it shows every class of violation for the first time.
The table gives the second run, made after the configuration fixes below:

==========================  =======  ==================================================
check                       result   figure
==========================  =======  ==================================================
lock, design, bench,        pass     lines 99.8%, branches 98.8%, mutants 30 of 30
coverage, mutants
size, placement, macros,    pass     33,121 placed cells; IR drop 0.04%, 112.7 mW
grid, power, ir, corners,            (68.9 mW of it the SRAMs' estimate)
parasitics, equiv, gatesim
structure, crossings        pass     once two constant AXI response bits and the
                                     ignored byte address are listed, and the
                                     crossings are named by their source registers
sdc, constrained,           pass
exceptions, goals
rtl                         open     47 of 5,869 registers' next states differ
routing, drc, lvs           open     25,534 router markers, 87,658 DRC markers,
                                     482 shorts
antenna                     open     853 nets
slack                       open     setup -8.26 ns (func, ss), -11.02 ns (shift);
                                     hold -0.088 ns (ff)
clocks, electrical          open     rd_clk port skew 1.70 ns; 11,942 slew misses
record                      pass     a second run with ``--record`` wrote
                                     runs/signoff.csv (21 checks pass there)
==========================  =======  ==================================================

Gate-level simulation failed on the first pass over run 16's layout: from
random flop states the testbench's readout monitor took the undefined beats
before the first reset as abort beats. The monitor now starts with the first
reset, and every gate-level run passes. The own checks on the final block:
the floorplan and scan checks, the four-state run and the scan shift through
all 18 chains pass. The clock tree reads 3.830 ns of insertion once
extracted, over the 3.5 ns limit, with 0.473 ns of skew. Correlation misses
on met3 and met4 capacitance (-17.2% and -17.9%), and 193 to 197 of the 200
worst endpoints land outside each stage's margin, which an unfinished route
with detours cannot meet.

Not checked
-----------

The detailed route is unfinished, so its timing, DRC, LVS and electrical
figures measure the congestion rather than the design. No ECO ran. Run 18's
own checks were started by hand on its database, because the make target
follows the build folder's name. The gplace log of run 18 was overwritten by
a stopped rerun, so its figures here come from the stage's output at the
time. The cause that remains is the routing density of strips A and B,
whose placed cells fill 67% and 68% of their rows, with met2 over 95%.

.. image:: 08_placement_density.png
