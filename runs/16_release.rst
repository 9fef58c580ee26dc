Run 33: release 1.0, make signoff from a clean checkout
=======================================================

Run 33 is ``make signoff`` from a fresh clone of commit a86ec9e with an
empty HOME, on 14 threads, in 5,762 s (96 minutes). It carries the end bands
of run record 15 and the rebuffer fix on the grown outline, and it is the
release run of release 1.0. Every stage ran to the GDS and the hand-off
views, then the whole sign-off in both modes at every corner, the project's
own checks and the views check.

=================  =======  ==============================================
stage              seconds  result
=================  =======  ==============================================
synthesis          29       306,562 um2 of cells, as at RTL freeze
floorplan          8        end bands: 105, 45 and 64 cells
global placement   1,694
place              697      WNS -0.061 ns, 88 rebuffer cells removed
clock tree         219      WNS +0.262 ns, hold +0.233 ns (ss), +0.029 (ff)
global route       183      overflow 3,311 before repair, 4,252 after
detailed route     979      50,458 then 35,566 markers (two iterations)
ECO                1        skipped, the route has markers
final and GDS      67
views              159      four sessions, one mode and corner each
sign-off           about    SIGNOFF FAIL, see below
                   700
=================  =======  ==============================================

The sign-off of the run ended::

    SIGNOFF FAIL tae (not signed off): 20 passed; failed: clocks, record; open: routing, antenna,
    drc, lvs, slack, electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults

``clocks`` failed on a clock slew of 170 ps at tt against 150 ps, at the five
registers behind one clock-gate copy in strip A (``u_sequencer/start_clk_5``);
run 28 had 149 ps on the worst pin. ``record`` failed because setup moved from
run 28's recorded -2.14 ns to -1.31 ns. The slew went into the open list with
its figure, and a second sign-off on the same database with ``--record``
wrote ``runs/signoff.csv``::

    SIGNOFF OPEN tae (not signed off): 20 passed; open: routing, antenna, drc, lvs, slack,
    clocks, electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults, record

and the release bars, ``signoff run signoff/tae.toml --release``, under
which nothing may be open, give (run once the record had been written; a
first run beside the ``--record`` run also failed ``record`` against run 28's
figures)::

    SIGNOFF FAIL tae (not signed off): 21 passed; failed: routing, antenna, drc, lvs, slack,
    clocks, electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults

The own checks: floorplan (9 items), four-state (64 checks) and the views at
all four modes and corners pass. The clock-tree check fails on skew (0.797 ns
over 5,372 sinks, insertion 3.164 ns), with channel 1's acquisition registers
at the south end of strip B latest (3.164 ns) and interpolator lane 1 earliest
(2.368 ns). The tree settings are run 28's, and the end bands changed where
channel 1's registers stand. Correlation (met3 C -13.3%, met4 C -13.9%) and stage
margins (149, 179 and 83 of 200) fail on the detoured route, and 12 of the 14
backend bad inputs are caught, as in run 28. The scan shift check failed::

    FAIL chain 12: after u_interpolator/window[2]_reg the chain reaches 0 scan inputs or outputs (nothing)

The chain is intact in the netlist. Setup repair had cloned a buffer on the
scan path into a ``bufbuf_16``, a cell that the script did not count as a
buffer. With ``bufbuf`` added to its buffer cells the script passes on run
33's final netlist (18 of 18 chains, 23 s), and both of its bad inputs still
fail. That fix came after the release commit.

====================================  ========================  ========================
figure (sign-off unless named)        run 28                    run 33
====================================  ========================  ========================
global route overflow before repair   7,827                     3,311
detailed route markers                44,947                    35,566
sign-off router markers               17,151                    15,506
DRC markers                           10,163                    8,074
LVS shorts / macro-edge faults        897 / 8,661               926 / 1,978
antenna nets                          596                       720
setup, func ss                        -2.14 ns                  -1.31 ns
hold, ss / tt / ff (ns)               +0.313 / -- / +0.052      +0.047 / -0.025 / -0.012
core_clk insertion, skew (own)        2.810 / 0.520 ns          3.164 / 0.797 ns
port skew, worst clock                0.227 ns                  0.486 ns (core_clk)
clock slew at tt                      149 ps                    170 ps
slew / capacitance misses at ss       5,282 / 3                 3,625 / 1
static IR drop                        0.52% (9.4 mV)            0.55% (10.0 mV)
power                                 107.8 mW                  107.8 mW
placed cells                          32,014                    32,198
wire length                           2.66 m                    2.65 m
====================================  ========================  ========================

The hold miss is one scan input, ``u_channel1/u_acquisition/u_peak/
pending_reg/SCD`` from ``peak_write_enable_reg``, in channel 1's unit beside
the new band. The ECO stage, which would mend it, passes a database with
router markers on unchanged (run record 11).

Not done: the route is not clean, so antenna repair, the ECO round, the
correlation refit and every figure on the routed wires wait for a block that
routes. The layout pictures of this run are ``16_placement_density.png`` and
``16_route_congestion.png``, from ``make pictures`` on its global-route
database.
