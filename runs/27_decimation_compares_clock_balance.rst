Runs 94 to 96: registered decimation compares, the clock balanced in the ECO
============================================================================

Run 84 missed setup by 0.059 ns on the enable of channel 0's sample-count
clock gate and the core_clk skew target by 0.050 ns. Run 94 laid out an
RTL change for the first, and did not route. Runs 95 and 96 balance the
clock tree again in the ECO, on run 84's continued route and its RTL.

Registered compares (run 94)
----------------------------

The failing path started at ``acq_decimation[10]`` in the sequencer and
spent 4 ns in the channel's compare of D - 1 with 7 and in the wire to it::

    1.3302    3.9611 v u_sequencer/acq_decimation[10]_reg/Q (sky130_fd_sc_hd__sdfrtp_4)
    1.5927    6.5857 v u_channel0/u_acquisition/_0544_/X (sky130_fd_sc_hd__or4_1)
    0.6751    7.2608 ^ u_channel0/u_acquisition/_0547_/Y (sky130_fd_sc_hd__nor4_4)
    ...
   -0.0586   slack (VIOLATED)

Commit 4b8ac64 registered the three compares that the channels make
(``acq_dense``, ``acq_peak_on`` and ``acq_short``) in the sequencer beside
``acq_decimation``. ``scripts/prove_rewrite.sh`` gave the base sequencer the
three compares as outputs and proved the new registers equal to them by
induction (1,645 equivalence cells), and proved the acquisition unit with
those inputs tied to the compares (852 cells). Two bad inputs, a wrong
compare in the sequencer and a wrong ``peak_on`` in the acquisition unit,
each failed the proof. The sign-off's bench, coverage and mutants, the
preloaded runs, the four-state check and the AXI reset check passed.

Run 94 is ``make gplace THREADS=10`` and ``make droute THREADS=10`` from a
clean clone of that commit. Synthesis gave 28,282 cells against run 84's
26,879: with the compares as inputs, ABC mapped each acquisition unit's byte
selects into nand and a21oi trees in place of mux4 and mux2 cells, and each
unit went from 615 to 944 cells. Placement had +0.235 ns, the tree +0.366 ns
and a skew of 0.380 ns on its estimate, and none of the acquisition units'
gate enables was among the worst. But the global route overflowed at 57
places in strip B's south end, where channel 1's acquisition unit stands
(8 in run 84)::

    groute: 188 overflow markers recorded in reports/6_congestion.rpt

The detailed route ended with 123 markers, 87 shorts and 36 spacings, all
but a few of them on that unit's nets, and the continued route stood at 119
from its fifth iteration to its eleventh, when it was stopped. Commit
70c321b takes the RTL change back, so the head rebuilds run 84's stages up
to the continued route.

The clock balanced again (runs 95 and 96)
-----------------------------------------

In run 84 the tree stage balanced core_clk to 0.362 ns over its sinks on
the placement estimate, and the routed tree had 0.650 ns. The latest sinks,
all in strip B, came about 0.3 ns later than the estimate, while the leads
and spines of strip A moved by -0.06 to +0.16 ns. Strip B's lead from the
root, ``core_clk_lead_b1_net``, was estimated at 0.095 pF and routed at
0.183 pF. The global route took it west to the die's edge, up along it and
back east through the full part of strip A, and a global route that also
allowed met2 for clock nets took the same way. The global
route's estimate of the whole tree (0.651 ns) matched the routed one.

=========================================  =========  =========
branch lead and spine, arrival at ss       tree       routed
=========================================  =========  =========
``core_clk_lead_b1_relay/X``               1.225 ns   1.440 ns
``core_clk_spine_b12/X``                   1.842 ns   2.123 ns
``core_clk_lead_b0_relay/X``               1.273 ns   1.324 ns
=========================================  =========  =========

The ECO now balances the branches again on the extracted wires before its
repairs (``balance_clock_branches`` in ``flow/eco_common.tcl``). The window
is the 0.45 ns span that holds the most sinks. The tree stage's delay cells
step along ``clock_delay_cells``, faster on a branch that ends past the
window and slower on one that starts before it, and a step is only taken
when the branch stays inside the window on its other side. A branch that
cannot come inside moves the window to its edge for a second pass. The
repairs, the legalization and the route of the ECO then take the swapped
cells like any resized cell.

Run 95 ran both ECO rounds of commit 60ea517 on run 84's continued route in
a folder of its own (4 threads). Its first version of the balance, with the
window centred on the sinks that no delay cell drives, took the skew from
0.649 to 0.496 ns in 17 steps, and the first round's route left 0.529 ns.
In the second round it sped four interpolator branches up by a whole step
and slowed others back. Commit 3c3d78c then chose the window over the most
sinks and barred steps past its other edge; on run 95's first round (timing
only) that version took 0.529 ns to 0.459 ns in 4 steps.

Run 96 is ``make signoff THREADS=14`` in run 84's folder at commit 70c321b.
The only inputs that had changed were the ECO's two scripts, so it reran
the ECO and everything after it on run 84's continued route. Its first
round gave the same balance as run 95's, and its second round took four
steps::

    eco: core_clk sinks 2.476 to 3.125 ns at ss, skew 0.649 ns, 113 branches with delay cells
    eco: core_clk sinks 2.581 to 3.077 ns at ss, skew 0.496 ns after 17 delay cell steps
    ...
    eco: core_clk sinks 2.585 to 3.114 ns at ss, skew 0.529 ns, 113 branches with delay cells
    eco: core_clk sinks 2.647 to 3.106 ns at ss, skew 0.459 ns after 4 delay cell steps

On run 84's final block (timing only) a first version of these steps had
taken the enables of channel 0's sample-count gate from -0.11 to -0.24 ns,
since they start on a slowed sequencer branch. In run 96 the ECO's timing
repair, which comes after the balance, left them at +0.07 ns on the flow's
extraction.

Every route of both rounds ended with no marker, and the antenna nets went
from 575 to 61 and 56. The rounds took 241, 1,393, 190 and 1,320 s (a CI
run shared the machine for six minutes of the first route). With the open
list brought to its figures (the ``tae:slack`` and ``clock_tree`` rows taken
out), the sign-off with ``--record`` gives::

    SIGNOFF OPEN tae (not signed off): 25 passed; open: antenna, electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults, record

=========================================  ==================  ==================
figure                                     run 84              run 96
=========================================  ==================  ==================
setup WNS at ss                            -0.059 ns (2)       +0.031 ns
hold WNS at ff / tt                        +0.040 / +0.058 ns  +0.044 / +0.070 ns
core_clk insertion / skew (own check)      3.134 / 0.650 ns    3.161 / 0.512 ns
core_clk port skew at ss                   0.217 ns            0.215 ns
clock slew at tt                           138.0 ps            139.3 ps
slew misses at ss / tt / ff                216 / 22 / 0        150 / 27 / 3
capacitance misses at ss                   2                   2
antenna nets                               55                  56
router markers / DRC / LVS                 0 / 0 / pass        0 / 0 / pass
static IR drop, worse rail                 0.68%               0.67%
placed cells                               36,325              36,300
stage margins outside (place / tree / GR)  48 / 51 / 38        52 / 59 / 3
=========================================  ==================  ==================

Setup and the core_clk skew now meet their targets, and the worst setup
endpoint is ``u_sequencer/state[0]_reg/D``. Antenna, slew and capacitance
stay below run 76's listed figures (119 antenna nets, 338, 75 and 54 slew
misses and 19 capacitance misses). The stage
margins do not: 52 and 59 endpoints against run 76's 36 and 44, and 3 against
0 at the global route. The views check passes at all four modes and
corners, and ``make signoff`` itself exits with an error, since its sign-off
ran with run 84's open list, which still held the slack row, and the
stage-margin check fails. The nine worst are the enables of
``u_sequencer/u_flag_gate``, which start at ``u_sequencer/count[1]`` on
branch ``core_clk_gates_a4_4``. The balance slowed that branch by one step
(clkbuf_2 to clkdlybuf4s15_2), which moved the launch from 2.648 to 2.939 ns,
and their routed slack of 1.3 ns is 0.8 ns below the placement's estimate.
Most of the others are endpoints in the acquisition units of channels 0 and
3.

What is next
------------

The stage margins are what is left of run 84's misses. The balance trades
them against the skew, because each step moves every path that starts or
ends on its branch, while the estimates of the earlier stages saw the tree
as the tree stage built it. Balancing on the global route's estimate, which
already showed the skew of 0.651 ns, would put the tree's real shape into
that stage's figures, and a lead for strip B that does not go round strip A
would take the cause away.

Not run
-------

The ``--release`` form of the sign-off was not run, nor a balance on the
global route's estimate. Run 94's RTL change was
not laid out again with a different synthesis. Run 95 has no sign-off of
its own; its figures are the flow's extraction and our own clock and
stage-margin checks.
