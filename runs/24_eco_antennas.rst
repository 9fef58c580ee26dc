Runs 74 to 78: antenna diodes in the ECO, and a clean checkout
==============================================================

Run 72's route had no router marker, but 576 nets over the antenna ratio, a
hold miss on one scan input and 352 slew misses at ss. Runs 74, 75, 77 and 78
put diodes into the ECO on that route, each in a copy of run 72's folder, and
run 76 built the block again from a clean checkout.

The antenna nets of run 72
--------------------------

``check_antennas`` on run 72's route reports 657 pins on the 576 nets. Most
of the violations are on met3 (502) and met4 (146), all on the side-area
rule, and most pins are small gates. 130 are inputs of the hold delay cells
between the sample bus pins and their registers, and 28 are SRAM pins. On
the kit's rule a pin without diffusion may carry 400 times its gate area. One
``sky130_fd_sc_hd__diode_2`` raises that to about 2,770, and each further
diode adds about 174. From the ratios in the report, 468 pins need one diode,
45 need two to four, and 144 need more than four. Nearly all of the last are
long met4 wires into a gate of 0.126 um2.

Run 74: one diode a pin, on new guides
--------------------------------------

Run 74 (commit 22b6406, 12 threads) placed one diode at each of the 657 pins,
legalized them with every other cell locked, and routed the 624 nets that
the edit touched (the 576 and those of the hold repair) on the guides of an
incremental global route. After each route the stage checked the wires again
and placed diodes at the pins still over the ratio:

=====  ==================  ===================  ======
route  markers at the end  antenna nets after   diodes
=====  ==================  ===================  ======
1      35                  80                   89
2      20                  22                   29
3      28                  12                   --
=====  ==================  ===================  ======

The antenna nets came down, but the route ended with 28 markers against none
before, so the stage refused it by its rule. The timing broke as well, on
the flow's extraction: setup -0.861 ns at ss (+0.070 before), hold -0.202 ns
at ss and -0.213 ns at ff, and 891 pins over the run-time slew limits
against 533. The 576 nets had 279 mm of wire before and 416 mm after. The
worst of them, ``u_channel3/u_acquisition/net29692``, grew from 716 um to
2,930 um, and the stage that it drives took 3.06 ns on the worst path. The
incremental global route had given the nets new guides around the full
spots.

A test route outside the flow then placed the same 657 diodes and routed the
576 nets on their old guides (6 threads, 40 iterations). The nets came back
2% longer (285 mm), the markers fell faster (231 after iteration 4, against
888 in run 74) and 23 were left at the end. But 178 nets stayed over the
ratio, 118 of them on met4, where one diode is not enough. Commit c241cbf
routes the diode nets on their old guides, and commit ef3e1ce gives each pin
as many diodes as its worst ratio needs, four at most, and one to a pin that
needs more (757 diodes on run 72's block).

Run 75
------

Run 75 (commit 908c62a, 8 threads) added the slew repair on the nets over
the SDC's limits alone, 132 nets. Its first route ended with 161 markers and
112 antenna nets. The second route stopped with DRT-1231 at
``u_sequencer/trig_flag_reg/RESET_B``, and the stage took the session's empty
marker count for a finished route. Commit c241cbf writes the count after the
database and reads it before it takes the route.

Run 77
------

Run 77 is commit c241cbf on 6 threads: the slew repair on 132 nets, setup
and hold repair, one diode a pin on the old guides, and three routes with two
antenna rounds. Every route ran to its bound of 40 iterations:

=====  =================  ===================  ======
route  markers after      antenna nets after   diodes
       iterations 1, 10,
       30 and 40
=====  =================  ===================  ======
1      6,993 / 88 /       215                  238
       30 / 17
2      2,277 / 20 /       138                  147
       31 / 16
3      1,770 / 123 /      109                  --
       51 / 26
=====  =================  ===================  ======

The router stopped twice with DRT-1231 at
``u_sequencer/trig_flag_reg/RESET_B``, once in each later round, and the
stage destroyed that reset net's wire and routed again. The route took 5,628
s. On the flow's extraction setup held (+0.059 ns at ss) and hold was met
(+0.037 ns at ff, -0.040 before), but the route ended with 26 markers and the
stage refused it. The slew repair helped little: 299 pins over the SDC's
0.75 ns at ss against 328, and 19 capacitance misses against 3. Its new
buffers were buf_1 cells sized for the estimate of a straight wire, and their
routed nets came out at up to 0.34 pF against the cell's 0.08 pF. The
commit after it (eec4e97) routes on once more in a session of its own when
the rounds end with markers, as the first route does.

Runs 78 and 79
--------------

Run 78 (commit ef3e1ce with a trial change, 4 threads) put a buf_8 in front
of each of the 140 pins that need more than four diodes, so that the long wire
ends on a gate six times larger, and a diode at each buffer. The nets from
these buffers to their pins got guides of their own. With 897 diodes and 716
nets to route, the first route fell more slowly than run 77's (8,523 markers
after iteration 1 and 863 after iteration 8, against 6,993 and 89) and was
stopped to free the cores for run 76. The change was not committed.

Run 79 (commit eec4e97 with a trial change, 6 threads) ran the slew repair
without buf_1 and buf_2 and with margins of 30% on slew and 50% on
capacitance, so that the new buffers could drive a longer wire than the
estimate. It added 55 buffers and resized 79 cells, against 27 and 66 in run
77. Its first route ended with 15 markers and 174 antenna nets, and it was
stopped in the second route to free the cores for run 76, so its slew
figures were not measured.

Run 76: a clean checkout
------------------------

Run 76 is ``make droute`` on 8 threads from a clean clone of commit 908c62a
with an empty HOME, whose stages up to the detailed route are run 67's. Its
detailed route is run 67's to the byte (the same checksum of
``7_droute.odb``), with 35 markers after twelve iterations in 3,073 s, and
its continued route, in 2,099 s on 8 threads, is run 72's to the byte (on 14
threads), with no marker and 576 antenna nets. So the flow repeats at a
fixed thread count, and the continued route repeated at another count too.
Run record 23 had put run 66's first route in its table as run 67's (28,161
markers after iteration 0, where run 67 had 27,938). The table is corrected.

The clone was then brought to commit eec4e97, and ``make signoff THREADS=8``
in the same folder reran only the ECO and the stages after it, since the
content of every earlier stage's inputs was unchanged. The edit was run 77's
with the diode counts of commit ef3e1ce, 757 diodes, and the route went so:

==========  =================  ===================  ======
route       markers after      antenna nets after   diodes
            iterations 1, 10,
            30 and the last
==========  =================  ===================  ======
1           7,103 / 115 /      183                  288
            20 / 10
2           2,260 / 84 /       108                  167
            24 / 16
3           1,547 / 99 /       92                   --
            20 / 16
continued   16 / 10 / 28 / 15  92                   --
==========  =================  ===================  ======

The four routes took 6,036 s. On the flow's extraction setup held (+0.056 ns
at ss) and hold was met (+0.133 ns at ss, +0.033 ns at ff), with 92 antenna
nets left of 576, but 322 pins stood over the SDC's slew limit at ss (328
before) and 19 over a capacitance limit. The 15 markers at the end were all
met1 shorts over ``u_bank1_peak``'s macro on two of its read-address nets,
``u_bank1_peak/net33028`` and ``net33029``. Their pins face the east margin,
where there are no rows, and legalization had put their diodes 707 and 715
um away in strip B, outside the nets' old guides. The stage refused the
route, so run 76's final block is run 72's. Its sign-off was stopped, since
that block had been signed off as run 72. Commit eddec4f takes out again any
diode that legalization placed more than 20 um from its pin.

With the clone at commit eddec4f, ``make signoff THREADS=14`` ran again in
the same folder from the ECO on. The edit took 46 of the 757 diodes out
again and routed 542 nets on their old guides, and every route ended clean:

=====  =================  ===================  ======
route  markers after      antenna nets after   diodes
       iterations 1 and
       5, iterations run
=====  =================  ===================  ======
1      6,506 / 165, 11    205                  245
2      1,600 / 25, 6      134                  143
3      879 / 33, 5        119                  --
=====  =================  ===================  ======

::

    eco_route: route 3 ended with 0 markers
    eco_route: 0 markers, 537 violations extracted against 289 on the repair's estimate

The second session took 2,464 s. The two far diodes alone had kept the
routes of runs 76 and 77 from ending clean: all of their last 15 and 26
markers lay on those two nets. Run 74's last 28, on new guides, lay on three
nets of channel 1's acquisition unit. The stage took the result, with 119
antenna nets against 576. On the flow's extraction setup is +0.061 ns at ss
and hold +0.146 ns at ss and +0.036 ns at ff, and 305 pins stand over the
SDC's slew limit at ss (328 before) and 19 over a capacitance limit (3
before). The sign-off then ran on
the final block. With the open list of run 72 it ended

::

    SIGNOFF FAIL tae (not signed off): 24 passed; failed: slack, clocks; open: antenna, electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults

Slack failed only because its open row no longer had anything to hold, so
the row was taken out: setup is +0.061 ns at ss and hold +0.036 ns at ff and
+0.049 ns at tt. DRC and LVS pass. The clocks fail where run 72 passed. The
clock net ``u_sequencer/flag_clk_5``, from a clock-gate copy to five
``trig_count`` port registers, was 141 um long and is now 1,019 um, because
the slew repair resized ``trig_count[24]_reg`` and legalization moved it 84
um up, and the net was routed again on a new guide. Its pins see 553.8 ps of
slew at tt against 150, and the core_clk port registers 0.670 ns of skew
against 0.5. The slew repair also made the read addresses of
``u_bank3_sample`` worse, up to 6.956 ns at ss, so that the slew misses stand
at 338, 75 and 54 at ss, tt and ff (352, 46 and 17 in run 72), with 19
capacitance misses (3).

=====================================  ==============  ==============
figure                                 run 72          run 76
=====================================  ==============  ==============
router markers / DRC / LVS             0 / 0 / pass    0 / 0 / pass
antenna nets                           576             119
setup WNS at ss (ns)                   +0.070          +0.061
hold WNS, worst corner (ns)            -0.020 (tt)     +0.036 (ff)
slew misses at ss / tt / ff            352 / 46 / 17   338 / 75 / 54
capacitance misses at ss               3               19
clock slew at tt (ps)                  145.6           553.8
core_clk port skew (ns)                0.189           0.670
static IR drop, worse rail             0.69%           0.70%
placed cells                           34,165          35,317
=====================================  ==============  ==============

With the open list brought to these figures, the slack row out and a clocks
row in, the sign-off with ``--record`` gives

::

    SIGNOFF OPEN tae (not signed off): 24 passed; open: antenna, clocks, electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults, record

Of our own checks, the floorplan check, correlation (met4 C at -6.7% the
largest), the four-state check and the scan shift through all 18 chains
pass. The clock check fails on the same net, with core_clk insertion 3.443
ns and skew 1.000 ns over 5,631 sinks, and the stage margins fail with 36,
44 and 0 of the 200 worst endpoints outside. The views check passes at all
four modes and corners, and the backend bad inputs catch 13 of 14.

So the ECO closes hold and most antenna nets, and its slew repair breaks a
clock net and a few read addresses. Every net that the edit touches and that
existed before should keep its old guides, as the diode nets now do, and the
slew repair should leave the port registers' size and place alone.

Slew misses
-----------

The 352 slew misses of run 72 stand on 139 nets. Most are a little over the
limit, and the large ones are wires that the router took round the full
parts of strip B. ``read_chain[205]`` runs from an ``a21o_4`` in column U's
gap at (1,087, 1,382) um to a buffer in strip B at (763, 1,785) um, 727 um
apart, but its route goes east in the gap on met1, north along the east die
margin on met2, west above column U on met3 and south through strip B on
met2, 2,566 um in all, with 0.526 pF. Thirteen nets end at read-address pins
of column U's macros, which face the east margin, from buffers in strip B.
The ECO's repair sees a straight wire for every new net, so it sizes and
places its buffers for a length that the route does not keep (run 77 above).
These nets need their buffers on the routed path, or room in strip B for the
straight one.

Stage margins
-------------

The ten worst of run 72's 36 placement misses, all that the check lists, are
enables of the sequencer's clock gates. At placement the block has 98 clock
gates. The tree stage copies a gate for each cluster of its registers, and
after it there are 557, ``u_sequencer/u_flag_gate`` alone with 20 copies. Each
enable then drives all the copies of its gate instead of one, across the unit,
so its path grows after placement, from 2.378 ns of slack to 0.79 ns. The
clock arrivals themselves differ little: at ss on run 72's extraction the
gates' clock pins average 2.67 ns and core_clk's register clock pins 2.74 ns.
The copies belong in placement, ahead of its timing repair, so that placement
times the enables with their real fanout. That changes every stage from
placement on, and it was not run.
