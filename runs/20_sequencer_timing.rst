Runs 55 to 57: sequencer timing, access points out of the rotated macros, ECO on the route
==========================================================================================

Run 52 left two causes behind its open list. Its worst setup paths ran
through the sequencer's decision logic and word count, and 274 of its 276
router markers sat at the met4 pin stubs of column R's rotated macros. Runs 55
to 57 took each in turn.

Sequencer timing
----------------

Run 52's 18 failing endpoints at ss (-0.89 ns) were ``arm_pending``,
``open_low``, ``bank_flush``, ``remaining`` and ``word_count``. The first four
sat behind the decision's running count in sample order: eight 4-bit prefix
sums, eight compares with the remaining count, then an OR. ``arm_pending``
and ``bank_flush`` only wait for it because ``record_ends`` and
``bank_ready`` were written through ``state_next``, although no decision can
end a record or hand it over. The word count was one 37-bit increment.

Commit a4e9256 changes the logic without moving a register or a cycle:

- the trigger and the event total come from a thermometer code of the
  candidates, from a sorting network of AND and OR gates (Batcher's odd-even
  merge, 19 comparators, depth 6), so neither waits for the running count,
  which now gives only the position, channel and direction of the hit;
- ``record_ends`` and the hand-over are written from the state alone;
- the word count is two halves of 19 and 18 bits, and a registered carry,
  set while the low half is all ones, steps the high half.

``scripts/prove_rewrite.sh`` proves the result equal to commit de8971a: the
decision by SAT over all its inputs, and the sequencer by equivalence of
every register pair (1,460 equivalence cells proven). The bad input
``tests/cases/decision_sort_wrong.patch`` (one comparator on the wrong
indices, and the hand-over held without the readout) fails it with 8
unproven cells, and so did a carry loaded one count early and a carry reset
to one (18 each). The bench passes 12 of 12. The mutant check then left a
survivor in the thermometer decode (bit 0 of the event total stuck), which no
run reached because no word had four counted events before the count was
reached. Five records with such words now run in ``trigger_time`` (+1,388
cycles), and the mutant check catches all 30 of the 'all' set and 19 of 20
of the control set (survivor 98, as before).

Run 55 is ``make droute`` from a clean clone of commit a4e9256 on 14 threads.
The placed design moved its worst endpoint from the sequencer's decision to
``remaining`` (+0.19 ns, run 52 +0.07 ns). After global routing, on the
placement estimate that the overflowing route leaves to the repair, the
worst paths are the sequencer's ``fill_count`` (-0.84 ns) and ``remaining``
(-0.72 ns). The ``fill_count`` path is 11 ns of minimum-size cells from
``acq_pretrig`` through the bit select and the 25-bit add, with slews up to
0.96 ns:

::

    u_sequencer/acq_pretrig[5]_reg/CLK (sdfrtp_4)     3.221
    ... bit select, 25-bit add, 19 cells              15.483
    u_sequencer/fill_count[23]_reg/D (sdfxtp_1)       15.483
    slack (VIOLATED)                                  -0.839

Access points out of the rotated macros
---------------------------------------

The SRAM's signal pins are met4 stubs of 0.38 x 1.06 um, and the router
finds only planar access points on them, since a via would go up to met5.
On a rotated macro it reached each stub from its end and ran met4 along the
macro edge (run record 19). Run 55, stopped in iteration 12 of its detailed
route, had the same markers as run 52: 374 after iteration 10, 103 of them
the west-edge notches and 185 spacing markers.

A test case of two rotated macros (R90 and MXR90 at column R's track phase)
with a buffer on each of their 214 met4 pins, routed on two threads, showed
the cause and the fix:

=============================================  ==========  =========  =========
trial                                          iterations  markers    open nets
=============================================  ==========  =========  =========
as the flow routes                             0-12        245        0
access stubs drawn as routed wires             0-4         0          214
met4 and met3 blockages at the pin edges       0-12        1,109      --
``-min_access_points 8``                       0-2         317        --
via-in-pin on met3 and met4                    0-2         315        --
pin centres on met3 tracks                     0-12        202        0
access points moved 1.0 um out of the macro    0-5         0          0
the same, moved 1.5 um                         stopped     DRT-0206   35
=============================================  ==========  =========  =========

The router keeps any net with a routed wire out of its first iterations and
then deletes the stubs, so drawn stubs leave every net open. What works is to
move the router's own access points: each one on a met4 pin of a rotated
macro goes straight out of the macro, with a met4 segment back to the pin's
centre that the router draws when it connects there. The wire then leaves the
pin across the edge and drops to met3 1 um outside:

::

    met4 ( 491910 185870 0 ) ( 493440 * )
    met4 ( 493440 185870 ) ( * 185980 )
    via3 ( 493440 185980 ) M3M4_PR

The router keeps the access points that it read, so the move must come in
another session than the route, which then runs with ``-no_pin_access``. A
point beyond a gcell line lies in another worker than its pin, and at 1.5 um
35 pins stayed open; column R's east edges lie 1.14 um short of a gcell
line, so the reach is 1.0 um. ``groute.tcl`` now runs ``pin_access`` and moves
675 access points on the three rotated macros, and ``droute.tcl`` routes with
``-no_pin_access``.

Run 56 repeated run 55's global route and detailed route with the moved
access points, from run 55's tree:

=====================================  ==========  ==========
figure                                 run 55      run 56
=====================================  ==========  ==========
router markers after iterations 0-12   27,212      26,887
                                       15,499      15,385
                                       14,997      14,668
                                       5,176       4,693
                                       2,042       1,573
                                       1,097       906
                                       824         599
                                       719         385
                                       536         245
                                       521         191
                                       374         123
                                       337         96
                                       stopped     33
markers at column R's pin edges        most        0
detailed route (s)                     --          2,809
=====================================  ==========  ==========

None of run 56's 33 markers lies at a pin edge. 25 of them (met1 shorts and
met1 to met3 spacing) sit in one spot of the sequencer's decision logic at
(160, 870) um, in the west strip, where the new sorting network's cells stand
close together, 4 in channel 2's qualifier at (80, 879) um and 4 at (200 to
220, 1,404) um.

ECO on the route
----------------

The ECO stage used to skip a route with markers. On run 56's route it now
runs (at most 1,000 markers; run 21's 108,791 became 206,682), and the
router's DRT-1231 (a pin without access point, run 54) makes it destroy that
net's wire and route again. Run 57 ran it twice on run 56's route.

The first try routed in the repair's own session, with the 222 nets of the
rotated pins and the 226 cells on them held out of the repair. Its route
computed the access points again, and its markers gathered at column R's pin
edges as before (13,870 after iteration 0, 275 after iteration 7). It was
stopped there. So the ECO now runs in two sessions (commit ad710f0). The
first repairs, legalizes, rebuilds the guides and ends with ``pin_access``
and the same move of the rotated macros' access points as the global route
stage. The second routes with ``-no_pin_access``. The second try resized 371
cells and added 204, and routed 1,704 nets again:

=====================================  ============  ============
figure                                 route (run    after the
                                       56)           ECO (run 57)
=====================================  ============  ============
router markers                         33            154
setup WNS / TNS at ss (ns)             -0.513 /      -1.570 /
                                       -2.72         -25.13
hold WNS at ff (ns)                    +0.033        +0.007
slew / capacitance misses at ss        2,456 / 1     1,023 / 81
antenna nets                           701           729
=====================================  ============  ============

(The flow's own extraction of each database, before the ECO and after it.)
The ECO's markers are not at the pin edges. 53 of its 154 are shorts with
the macros on met2 and met3, on nets that the incremental global route,
which runs with ``-allow_congestion`` on this overflowing block, sent across
the macros (a port buffer of ``s_axi_bresp[1]`` and two repair nets beside
the south end of column R), and 35 on one net of the AXI slave. The new nets'
detours also undid the repair: 1,152 violations extracted against 274 on the
repair's estimate. The stage refused the result, as it must, and passed run
56's route on unchanged. Setup, slew and antennas therefore stay unrepaired on
the extracted wires. An ECO whose guides stay off the macros (a global route
without overflow, or the macros' area held out of the ECO's guides) is the
next step.

The refused stage copied run 56's route with Tcl's ``file copy``, which keeps
the source's modification time, so make took the copy for stale and ran the
ECO's route again inside run 56's own checks. That route was stopped, the
copy's time set by hand, and the checks run again. Commit 56b3f04 gives such a
copy the current time.

Sign-off of run 56
------------------

Run 56's ``make signoff`` ran in run 55's folder on 14 threads, so only the
stages from global routing on ran again; the earlier stages' inputs are the
same, as their content stamps show. Commit 6684c5e then rewrote the
decision's comparator list as packed constants, since Icarus could not read
the unpacked parameter arrays (the four-state simulation failed to build in
CI and in run 56's own checks). The proof holds against commits de8971a and
a4e9256, and synthesis of the new text gives run 56's netlist byte for byte.
With the open list brought to run 56's figures, the sign-off of the database
on commit 2793ecf gives

::

    SIGNOFF OPEN tae (not signed off): 21 passed; open: routing, antenna, drc, lvs, slack, electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults, record

==================================  ==========  ==========
figure                              run 52      run 56
==================================  ==========  ==========
global route overflow before /      122 /       118 /
after repair                        113         188
router markers at the end           276         33
sign-off DRC markers                244         11
shorts                              7           6
antenna nets                        692         701
setup WNS at ss (ns), endpoints     -0.89, 18   -0.513, 15
setup TNS at ss (ns)                -5.76       -2.72
hold WNS, worst corner (ns)         -0.052      +0.040
slew misses at ss                   2,524       2,259
core_clk insertion / skew (ns)      3.533 /     3.438 /
                                    0.546       0.522
clock slew at tt (ps)               157         146.9
static IR drop, worse rail          0.62%       0.58%
correlation, met3 / met4 C          -10.1% /    -9.5% /
                                    -12.6%      -12.2%
==================================  ==========  ==========

The worst setup path now runs from ``source_a`` through the candidates'
multiplexers and the event total into ``remaining`` (-0.513 ns), and
``fill_count`` follows. Hold, the clock insertion and the clock slew pass, so
their rows left the open list. Of the project's own checks, the clock tree,
the floorplan check, the scan shift through all 18 chains and the views at
every mode and corner pass on run 56; the correlation (met4 C -12.2%) and the
stage margins fail, and 12 of the 14 backend bad inputs are caught, the two
others not told apart while the plain block fails the same checks. The
four-state simulation failed to build on run 56's RTL text and passes on
commit 6684c5e's (64 of 64 checks), which gives the same netlist. The 2,259 slew misses and the setup paths are
what the ECO would repair on the extracted wires, had its route been
accepted.

Not checked
-----------

Run 56 is not a ``make signoff`` from a clean checkout: its stages up to the
clock tree come from run 55's clean clone of commit a4e9256, and the flow
changed after that only from global routing on. Run 55 was stopped in the
last iteration of its detailed route, so its route has no sign-off. The
``--release`` form of the sign-off was not run. The access-point move was
tried on a test case of two macros and then on the block only at the
thread count of run 56. The ECO's first try was stopped after iteration 7,
and the two-session ECO ran once. The correlation was not refitted, since no
route is clean. ``groute.tcl`` keeps its own copy of the access-point move,
which ``flow/access_points.tcl`` repeats for the ECO, so that run 56's global
route stands as it ran; the next change of the global route stage should
source the shared file.
