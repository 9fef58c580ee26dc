Runs 84 to 93: the fill step, gate copies at placement and a second ECO round
=============================================================================

Run 80, the first layout of the repaired RTL, missed setup by 0.086 ns, and
its antenna, slew, capacitance and stage-margin figures came out worse than
run 76's on the frozen RTL. Run 84 is a new layout from a clean clone with
four changes, each tried first on run 80's databases (runs 85 to 91).

The fill step
-------------

Run 80's two misses and ``fill_count[21]`` (+0.040 ns) ran from
``acq_pretrig`` through the nine-way bit select, the decimation's +1 and the
17-bit add into the carry that picks ``fill_count``'s upper byte::

    1.0870    3.9383 v u_sequencer/acq_pretrig[7]_reg/Q (sky130_fd_sc_hd__sdfrtp_4)
    1.1442    5.4694 v u_sequencer/_1896_/X (sky130_fd_sc_hd__mux4_2)
    ...
    0.2437   14.2752 v u_sequencer/fill_count[23]_reg/D (sky130_fd_sc_hd__sdfxtp_1)
   -0.0864   slack (VIOLATED)

Commit 52fb179 forms the sum from ``fill_count`` and ``acq_decimation``
alone and lets the bit pick the sum or the doubled count last. The doubled
count ends in 0, so the +1 goes in as that bit and the adder has no
incrementer in front of it. ``scripts/prove_rewrite.sh`` proves the
sequencer equal to that of commit 3682faf (1,642 equivalence cells, every
register paired by name), and its bad input
``sequencer_borrow_wrong.patch`` still fails it. The sign-off's bench,
coverage and mutants, the preloaded runs, the AXI reset check and the
four-state check pass on it.

Clock-gate copies at placement
------------------------------

Of the 91 endpoints of run 80 outside the placement margin, 20 were clock
gate enables. The tree stage made the gate copies, so each enable net got up
to 15 gates after the placement's repair, and the placement's estimate saw
one. ``copy_clock_gates`` in ``flow/settings.tcl`` now makes the copies in
``place.tcl`` before its repair, on the same clusters. Run 85 checked the
placement and the tree on run 80's global placement: 463 copies, setup
+0.208 ns on the placement estimate (run 80 +0.208 ns), and the tree's setup
-0.012 ns against run 80's -0.056 ns. Most of the other endpoints outside
the margins lose between the tree and the global route, where the route
sends their wires round strip B and column R.

Setup on the routing estimate
-----------------------------

The global route overflows, so its stage repairs on the placement estimate,
which sees straight wires. Run 86 repaired slew and capacitance on the
routing estimate of run 80's global route: 633 lines over fell to 341, but
repair_design put in 352 buffers and the overflow markers went from 214 to
483. Run 87 repaired setup alone on that estimate: -0.388 ns became
-0.037 ns with 48 buffers and 138 resized cells, and the overflow markers
went from 214 to 240. ``groute.tcl`` now does what run 87 did, and routes
again.

A second ECO round
------------------

The ECO's electrical repair works on the extracted route, but the nets that
it makes have no wire yet (EST-0027), so it buffers them with the weakest
cells. On run 80 its buffers came back from the incremental global route
with up to 0.32 pF against 0.08, and the capacitance misses went from 3
before the ECO to 25. Runs 88 to 91 ran a second round on run 80's ECO, each
in a folder of its own on 3 to 5 threads, with the figures of the flow's
extraction after the round (slew and capacitance lines of both corners, as
the flow reports them, macro pins against the run-time view's 0.25 ns).

=====  ===================================================  ========  =========  =======  ========
run    second round                                         antenna   slew       cap.     setup
=====  ===================================================  ========  =========  =======  ========
80     none (first round only)                              125       557        25       -0.086
88     as the first                                         93        428        23       -0.039
89     up to 16 diodes a pin                                47        471        23       -0.039
90     16 diodes, buf_1 to buf_4 out of the repair          46        485        23       -0.037
91     16 diodes, clkbuf_1 and buf_1 to buf_4 out           45        433        3        -0.057
=====  ===================================================  ========  =========  =======  ========

In run 88, 20 of the 23 capacitance misses were the repair's own buffers,
all ``sky130_fd_sc_hd__clkbuf_1``, which run 90's list had left in. The
ECO now runs two rounds (``7_eco`` and ``7_eco2``, with ``ECO_INPUT`` and
``ECO_STAGE``), keeps clkbuf_1 and buf_1 to buf_4 out of its electrical
repair, and places up to sixteen diodes at a pin.

Run 84
------

Run 84 is ``make gplace THREADS=6`` in a fresh clone of commit 1e2d50e with
an empty HOME, ``make droute THREADS=12`` in the same folder at commit
2e51448 and ``make signoff THREADS=14`` there at commit 701ff8b; each reran
only the stages whose inputs had changed. Global placement took 2,089 s,
placement 893 s (457 gate copies, setup +0.371 ns on its estimate), the tree
256 s (+0.274 ns) and global routing 354 s::

    groute: 171 overflow markers recorded in reports/6_congestion.rpt
    groute: 197 overflow markers after repair
    groute: 213 overflow markers after the setup repair on the routing estimate

The detailed route ended its twelve iterations with 2 markers (run 80: 44)
in 1,981 s, and the continued route took them to none in 145 s. On that
route, before the ECO, setup was +0.020 ns at ss and hold +0.045 ns at ff on
the flow's extraction, and the stage-margin check gave 22, 19 and 0 of the
200 worst endpoints outside the placement, tree and global-route margins.

The ECO's two rounds took the antenna nets from 575 to 67 and 55, with
1,747 and 253 diodes placed (271 and 206 taken out again as too far). Each
round's route took back timing on nets that its repair had touched. In the
first, the output of ``u_channel0/u_acquisition/_0550_`` came back with 67
fF where it had 27, which left the enable of that channel's sample-count
clock gate at -0.284 ns. The second round's slew repair sized that gate from
nand3_2 to nand3_4, legalization moved it 16 um, and the incremental global
route gave the net in front of it guides of 83 x 90 um for pins within
19 x 38 um. That net went from 24 to 84 fF, and 44 endpoints of
``u_channel0/u_acquisition`` lost 0.54 ns::

    4    0.084    0.641    0.781    8.042 ^ u_channel0/u_acquisition/max_cap29107/X (sky130_fd_sc_hd__buf_2)
    ...
                                    -0.059   slack (VIOLATED)

Run 92, a second round on run 84's first with the layer adjustments of the
ECO's incremental global route set to zero on met2 to met4, gave that net
guides of 62 x 97 um, and was stopped.

The ECO had also used delay cells as buffers (7 clkdlybuf4s18_2 inserted
and 7 buf_1 sized into delay cells), since the small buffers were out of its
list. The floorplan check lost chain 6 at one of them, while the scan shift
simulation shifted all 354 bits of the chain. Commit 1a86962 let the check
trace through clkdlybuf cells, which it now does on run 84's final block
(18 chains, 6,189 flops), and kept the delay cells out of the electrical
repair. Run 93 was to be ``make signoff`` again at that commit, but run
84's ``make signoff`` was still in its views check in the same folder, and
after the pull its make began the ECO again as well. The two ran the ECO's
first round side by side on the same files, and the second stopped with::

    Error: eco_route.tcl, 184 eco: no SPEF written at ss for 7_eco_unchecked.odb

Both were stopped, run 84's ECO databases were put back from a copy taken
before, and the views check ran on its own. Commit c5e65af takes the
delay-cell exclusion out of the head again, so that make rebuilds run 84,
the block of record.

The sign-off in run 84's ``make signoff``, with run 80's open list, failed
only on the clocks check, whose open row had nothing left to hold. With the
open list brought to run 84's figures, the sign-off with ``--record`` gives::

    SIGNOFF OPEN tae (not signed off): 24 passed; open: antenna, slack, electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults, record

=========================================  ==================  ==================
figure                                     run 80              run 84
=========================================  ==================  ==================
setup WNS at ss                            -0.086 ns (2)       -0.059 ns (2)
hold WNS at ff / tt                        +0.049 / +0.122 ns  +0.040 / +0.058 ns
core_clk insertion / skew (own check)      3.035 / 0.533 ns    3.134 / 0.650 ns
core_clk port skew at ss                   0.179 ns            0.217 ns
clock slew at tt                           164.9 ps            138.0 ps
slew misses at ss / tt / ff                379 / 115 / 64      216 / 22 / 0
capacitance misses at ss                   25                  2
antenna nets                               125                 55
router markers / DRC / LVS                 0 / 0 / pass        0 / 0 / pass
static IR drop, worse rail                 0.67%               0.68%
placed cells                               35,460              36,325
stage margins outside (place / tree / GR)  91 / 110 / 0        48 / 51 / 38
=========================================  ==================  ==================

Run 76, on the frozen RTL, had 338, 75 and 54 slew misses, 19 capacitance
misses, 119 antenna nets and 36, 44 and 0 endpoints outside the stage
margins. Run 84 is below those figures on slew, capacitance and antennas,
and above them on the stage margins, whose endpoints it lost in the ECO's
second round. The clock slew now meets its limit. The core_clk skew misses
its 0.6 ns target for the first time since run 76: the latest sinks,
``u_channel3``'s ``peak_write_data`` registers at 3.134 ns, hang on a branch
whose delay cell the tree stage put in on the placement estimate, and the
earliest, ``u_interpolator/low_before[3]``, see 2.484 ns. The tree stage
gave 0.362 ns over its sinks on that estimate.

What is next
------------

The setup miss and most of the stage-margin losses come from the ECO's
routes, not from the logic, and so does the clock-gate enable in
``u_channel0``, whose path runs from ``acq_decimation`` through 7.5 ns of
the channel's packing logic. Three mends follow from the figures: a channel
copy of the decimation terms that stay fixed through a record, so that the
path has a margin of its own; guides kept for the ECO's nets whose pins
stay inside them; and the delay-cell exclusion of commit 1a86962, laid out.
The skew wants the branch balance checked on the routed tree.

Not run
-------

The ``--release`` form of the sign-off was not run, and no layout has run
the delay-cell exclusion. Runs 86 and 87 measured hold only as far as their
estimates did.
