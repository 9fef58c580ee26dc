Runs 12 to 16: unit regions and the crossings of column R
==========================================================

Run 9 left a placement that met timing within 0.22 ns but asked for 86% of
all met1 to met4 tracks. Most of the 20,000 congestion markers of its trial
route lay over the macros, where the capacity is zero: nets that found no
room in the gaps went straight across. Sorted by net, the crossings of
column R were mostly nets inside one unit that the placer had split across
the column, and the crossings of column U were cells of strip B that the
placer had put in the read rows of the flat macros. Runs 12 to 16 hold each
unit to its strip and cut what must cross.

Runs 12 to 14 were judged by a quick global route of the legalized global
placement, with no repair and 10 extra iterations, so their figures compare
with each other, not with run 9's.

Run 12: regions of several boxes
--------------------------------

Strip A and column R's two gaps formed one region, strip B another. The
placer keeps a region's cells inside the bounding box of its boxes, not in
the boxes, so 18,150 cells ended up over column R's macros. Kept through
legalization, the regions crashed the detailed placer in its group
placement (signal 11). Regions are now one rectangle each, and gplace.tcl
removes them once global placement is done.

Run 13: strips A and B as regions
---------------------------------

With strip A and strip B as the only two regions, every unit stayed on its
side. The quick route fell from 86% to 72% of the tracks::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            154833        117761           76.06%            10 /  2 / 30669
    met2            178795        162384           90.82%             1 / 11 / 24068
    Total           548712        396611           72.28%            19 / 19 / 63302

Two groups of nets carried most of what was left. The four 128-bit windows
ran to one OR at the top level and on to the interpolator, 8,823 marker hits
in strip A's vertical tracks. The stages 7 and 8 of every channel's history
(128 bits) crossed column R to the acquisition unit, about 390 of the nets
over the macros.

Run 14: a region for each read row
----------------------------------

Each flat macro's read registers got a region of one row. Such a region
never reached the placer's target overflow, and global placement diverged
after 1,658 s (GPL-0305).

Run 15: RTL changes, read registers free
----------------------------------------

Two RTL changes followed run 13. The acquisition unit registers its own
copy of stage 8 from the stage-7 word, so 64 bits a channel cross column R
instead of 128 (256 more flops, 317,874 um2 of cells against 310,892). The
window bus became a chain: each channel ORs its window into the bus from the
channel below, so one 128-bit bus runs up strip A. The bench passes
unchanged, and so do coverage and mutants (lines 99.8%, branches 98.8%,
mutants 30 of 30 and 19 of 20).

Left outside every region, the flat macros' read registers went to the only
free rows, in column R's gaps, 1,200 um from their pins on average. The flow
also freed test_mode for repair, which timed the reset synchronizers'
bypass from rst_n to the AXI ready outputs (-3.9 ns). test_mode is now held
again and freed only while repair_design buffers it.

Run 16: read registers laid out by script
-----------------------------------------

regions.tcl now lays each flat macro's 72 read cells along the row above it,
each bit beside its dout1 pin, and holds them during global placement. The
placement converged at an HPWL of 1.56 m (run 9: 1.77 m), and the quick
route (no repair, 10 extra iterations) showed the lowest overflow so far::

    met1            150954         96197           63.73%            10 /  2 / 14541
    met2            180865        142462           78.77%             1 /  8 / 11460
    met3            132385         62273           47.04%             8 /  1 / 2952
    met4             82511         45956           55.70%             1 /  4 / 1481

=====================================  =========  ========  ========
run 16                                 WNS (ns)   TNS (ns)  hold (ns)
=====================================  =========  ========  ========
placed, ss                             -1.08      -4.17     --
clock tree, ss                         -1.15      -11.19    +0.10
clock tree, ff                         +4.18      0.00      -0.004
=====================================  =========  ========  ========

The clock tree check (scripts/clock_tree.tcl, placement parasitics) reads
3.330 ns of insertion and 0.489 ns of skew over 5,426 registers and the eight
macros; the 397 clock-gate CLK pins arrive from 2.491 to 2.877 ns.

The global route of the stage itself, after the tree and repair and with 30
extra iterations, still overflows::

    met1            150180        153023          101.89%             9 /  3 / 47483
    met2            180865        202315          111.86%             1 / 12 / 55711
    met3            132385         99830           75.41%             8 /  2 / 12311
    met4             82511         55555           67.33%             1 /  6 / 6525
    Total           545941        510723           93.55%            19 / 23 / 122030

The markers still lie mostly over column R. The floorplan budget
(``make budget``) of run 16's placement counts what crosses it against the
horizontal tracks of its openings::

    budget: strip A | 165.6 | 352182 | 266892 | 76% | u_interpolator 73229, u_channel1 35172, u_channel2 35045
    budget: strip B | 72.4 | 139791 | 105761 | 76% | u_channel0 21863, u_channel3 21667, u_channel1 21437
    budget: column | signals crossing | tracks in gaps and ends | with die margins | use
    budget: R | 475 | 317 | 555 | 86%
    budget: U | 52 | 142 | 380 | 14%

The 475 are the four stage-7 words (256 nets), the trigger outputs (86), the
acquisition controls and column R's read chain and read addresses. The gaps
and ends hold 317 tracks, and only the die margins past the column's ends
bring that to 555, before the macros' own pins in the gaps take their share.
No placement fixes that. The next step is an
arrangement in which the sample words do not have to cross a macro column
between the channel front ends and the write ports.

Not checked
-----------

Run 16 went no further than global routing. Repair on the global-route
estimate (-9.37 ns) ran for 30 minutes without finishing its first
repair_design pass and was stopped, so no 6_groute.odb was written, and
detailed routing, the GDS and the sign-off run were not reached. The quick routes of runs 13 and 16 leave out the tree and repair, so
they are lower than a stage's own route of the same placement. Global
placement with the regions took 1,766 s on 8 threads, against 795 s in run 9.
The layout picture is run 16's placement.

.. image:: 07_placement_density.png
