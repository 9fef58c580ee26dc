Runs 80 to 83: three RTL repairs, laid out again
================================================

Three defects of the frozen RTL were found by reading the rules of the
interface page against the RTL. Each now has a test that fails on the frozen
RTL (commit 843918f), and the repairs went into one RTL change (commit
3682faf), which run 80 laid out from a clean checkout. Runs 81 to 83 ran
the ECO again on run 80's route.

The defects and their tests
---------------------------

``A_THEN_B`` after a ``SEQ`` write. The sequencer had one ``a_seen`` bit,
set by every event of the ``SRC_A`` in force, in any mode, and cleared only
as arming began. After ``SEQ`` changed ``SRC_A`` during a record, the bit
still held the old channel's events, and a B event with no event of the new
``SRC_A`` before it triggered. ``+test=seq_write`` follows the case at 16
and at 4 lanes: channel 0 edges while ``SEQ`` is NONE, then ``A_THEN_B``
with ``SRC_A`` = 1 and ``SRC_B`` = 3, and B, A and B edges at samples 2,850,
2,885 and 2,913. The frozen RTL gives::

    trig_flag: expected edge 393 with trig_count 2913 (channel 3), observed edge 385 with trig_count 2850

The sequencer now keeps one seen bit per channel, set by that channel's
events at or past the pre-trigger bound, and the decision takes the bit of
the ``SRC_A`` in force. The model had the same fault in another form (its A
bit was set only in ``A_THEN_B`` mode and kept across a change of
``SRC_A``), so the test has a second record in which an event of the new
``SRC_A`` from before the write must count.

A core reset inside an AXI handshake. ``u_core_active_axi`` was cleared
directly by the core reset, and the slave drove ``awready``, ``wready`` and
``arready`` as the taken flag and ``core_active``, so the ready outputs
could fall between ``axi_aclk`` edges. A master that sees them through its
outside path could still complete a handshake that the slave had already
dropped, and the bus then waited for a response that never came. The new
Icarus check ``scripts/axi_reset.sh`` runs the whole block with the ready
outputs delayed by 6 ns and by 0 ns on the master's side, and ``rst_n``
falling at 300 points across a write's and a read's handshake cycles and at
the five named offsets. On the frozen RTL 36 checks fail, from 0.5 to
5.9 ns before the edge, for example::

    write, outside 6.0 ns, rst_n falling 47.0 ns after edge k (3.0 ns before edge k+2): handshake at 589156.25 ns, no response in the window

``core_active`` is now a two-flop synchronizer of the core reset in
axi_clk. The ready outputs change only at ``axi_aclk`` edges and drop at the
second edge after ``rst_n`` falls, or the third when the first stage goes
metastable. The response waits two more cycles (from the second to the
fourth edge after the handshake), until the synchronizer can show a core
reset from the handshake's cycle, and a transfer that sees one gets SLVERR
with read data 0. On the mended RTL the check passes 6,100 checks, with 55
handshakes in the reset refused in each sweep.

HI registers not latched. The read multiplexer returned the upper bits of
``REC_START``, ``REC_TRIGGER``, ``TRIG_COUNT`` and ``TRIG_TIME`` live, and
the model read them live too. ``+test=hi_latch`` preloads the timebase near
2^32, reads each LO register after a trigger at 0x00_FFFF_FFF8, and reads
the HI registers after the next record has triggered past 2^32. The frozen
RTL gives::

    register 0x054: expected 0x0, read 0x1

and the same for 0x044, 0x04C and 0x05C. A LO read now loads the upper bits
into a latch at the edge where the register bus takes the LO data.

Limits
------

The limits now set ``cells`` to the planned 38,000, so the sign-off's size
ceiling on the synthesized netlist is 57,000 where it was 114,000.
``signoff run signoff/tae.toml --only lock,size`` on the frozen netlist
passed both (27,130 cells), and the repaired netlist has 27,169.

Run 80
------

Run 80 is ``make droute THREADS=12`` in a fresh clone of commit 843918f with
an empty HOME and the RTL of 3682faf in its working tree (the same bytes,
so the content stamps of a later checkout match), then ``make signoff
THREADS=14`` in the same folder, which reran only the ECO and what follows
it. The flow up to the ECO is run 76's. Synthesis gives 27,169 cells and
316,176 um2 (314,708 um2 before the repairs), global placement took 1,618 s,
placement 768 s, the tree 232 s and global routing 281 s.

======================================  =======================  ========
figure                                  run 67 (frozen RTL)      run 80
======================================  =======================  ========
global route overflow, before / after   154 / 187                153 / 182
router markers after 12 iterations      35                       44
stubborn-tile iterations to no marker   21 (run 72)              21
antenna nets on the continued route     576                      580
setup WNS at ss before the ECO          +0.070 ns                -0.063 ns
======================================  =======================  ========

The detailed route took 2,100 s and the continued route took its 44
markers to none, 6,168 s from the clean clone to here.

The first ECO, at commit 8221edf, held every cell with a pin on a clock net
as don't-touch, so that neither repair could resize and move a port
register as in run 76. It stopped in the slew repair::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_bank2_sample/u_macro/addr1[4]' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net u_bank2_sample/net33465

The macros are on clock nets too, and the hold repair buffers the data pins
of registers the same way. Commit 3c8a5b7 puts the kit's 68 flop, latch and
clock-gate masters on the don't-use list for both repairs instead. With it
the ECO's edit took 137 s: the slew repair resized 51 cells and inserted 50
buffers on 141 nets, the timing repair resized 2 cells (+0.060 ns on the
flow's extraction) and the hold repair inserted 5 buffers, and 746 diodes
went in at the pins over the ratio (48 too far and taken out). Its three
routes took 1,318 s and each ended with no marker, and the antenna nets went
580, 178, 140 and 125.

The sign-off with its open list brought to run 80's figures gives::

    SIGNOFF OPEN tae (not signed off): 23 passed; open: antenna, slack, clocks, electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults, record

==========================================  =================  =================
figure                                      run 76             run 80
==========================================  =================  =================
setup WNS at ss                             +0.061 ns          -0.086 ns (2)
hold WNS at ff                              +0.036 ns          +0.049 ns
core_clk insertion / skew (own check)       3.443 / 1.000 ns   3.035 / 0.533 ns
core_clk port skew at ss                    0.670 ns           0.179 ns
clock slew at tt                            553.8 ps (5 pins)  164.9 ps (6 pins)
slew misses at ss / tt / ff                 338 / 75 / 54      379 / 115 / 64
capacitance misses at ss                    19                 25
antenna nets                                119                125
router markers / DRC / LVS                  0 / 0 / pass       0 / 0 / pass
static IR drop, worse rail                  0.70%              0.67%
placed cells                                35,317             35,460
stage margins outside (place / tree / GR)   36 / 44 / 0        91 / 110 / 0
==========================================  =================  =================

With the registers held out of the slew repair, the port skews are back
within their bounds and the clock check's skew is 0.533 ns. Six registers of
``u_channel3`` see 164.9 ps of clock slew at tt on the gated net
``u_channel3/width_lo_clk_1``, whose wire the ECO left as the route had it.
Its gate stands within 80 um of all six, and the net's route was not looked
into.

Setup misses on two endpoints, ``fill_count[23]`` and ``fill_count[22]``,
through the pre-trigger fill step from ``acq_pretrig`` and
``acq_decimation``: a mux4 into a 17-bit add whose carry selects the upper
byte. The detailed route left it at -0.063 ns, and several paths of that
cone stand within 0.1 ns of it. The ECO's repair reached +0.060 ns on the
flow's extraction, and the route took back 0.146 ns.

Runs 81 and 82
--------------

Both ran the ECO again on run 80's route, each in a clean clone with run
80's build folder copied up to the continued route, and neither was signed
off. Their figures are the flow's extraction after the ECO.

=====  =====================================================  ===========  ===========
run    ECO                                                    repair est.  routed WNS
=====  =====================================================  ===========  ===========
80     registers out of both repairs, margin 0.05 ns          +0.060 ns    -0.086 ns
81     registers back in the timing repair, margin 0.2 ns     +0.137 ns    -0.980 ns
82     sizing and pin swaps only, margin 0.15 ns              +0.081 ns    -0.100 ns
=====  =====================================================  ===========  ===========

In run 81 the repair cloned two gates, and ``u_sequencer/_1967_/Y`` came
back with 120 fF and a 4.26 ns slew on the new guides of the incremental
global route. Run 82 also tried to route the nets of resized cells on their
old guides, as the diode nets are. But the incremental global route had
already taken the wires of those 101 nets, so they were routed on new
guides all the same. Commit c62b72b puts run 80's ECO back, so that make
rebuilds the block of record. What the ECO cannot do by sizing could be
done by skew: the 25 ``fill_count`` registers are clocked through the four
copies of ``u_fill_gate``, the paths that they launch have 1.9 ns of slack
or more outside their own loop, and hold into them has 0.16 ns at ff (0.68
ns at the gates' enables), so a clock buffer of about 0.15 ns in front of
those gates would cover the miss.

Run 83
------

Run 83 tried that skew in the ECO, in a copy of run 80's folder on 14
threads, with a change to ``flow/eco.tcl`` that was not committed: a
``sky130_fd_sc_hd__clkbuf_2`` inserted by ``insert_buffer`` in front of the
four gates' clock pins, at their centroid (250.5, 984.0 um), its net a clock
net, before the repairs. The gates stand within 71 um of each other. On the
flow's extraction after the ECO's route, setup became +0.044 ns at ss
(``fill_count[23]`` +0.431 ns), but the clock now reached ``fill_count[14]``
at 4.082 ns against about 2.46 ns, far more than the buffer's own delay, and
hold failed on the scan inputs of five ``fill_count`` registers::

    u_sequencer/fill_count[14]_reg/SCD (sky130_fd_sc_hd__sdfxtp_1)    3.72    3.06   -0.65 (VIOLATED)

-0.651 ns at ss and -0.263 ns at ff. The ECO's hold repair had run while
the buffer's nets were not yet routed, so it did not see them. The run was
stopped before finishing. The clock came 1.6 ns late because the buffer's
own net came back from the route with 146 fF for four gates within 71 um,
so the clkbuf_2 took 1.036 ns with a 1.205 ns slew and each gate 0.75 ns::

    4    0.146    1.205    1.036    3.330 ^ fill_skew_buffer33724/X (sky130_fd_sc_hd__clkbuf_2)
    7    0.023    0.157    0.751    4.081 ^ u_sequencer/u_fill_gate/u_cell_3/GCLK (sky130_fd_sc_hd__sdlclkp_4)

A new net's guides from the incremental global route sent it round, as
they did the clock net of run 76 and the cloned gate of run 81. Guides of
our own for such a net, a stronger buffer and a hold repair after its
route are the next things to try.

Not run
-------

The ``--release`` form of the sign-off was not run. The interface page's
new figures on arming, readout and ``STATUS`` were read against the RTL and
checked in a short simulation outside the repository, and the bench does
not check them all. The 4-lane build runs only ``test=seq_write``.
