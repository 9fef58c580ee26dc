Specification of tae
====================

``tae`` is the trigger and acquisition engine of a four-channel oscilloscope.
In each core cycle it takes eight 8-bit samples from each channel, decides when
the scope triggers, times the trigger to 1/16 sample, and records each channel
into two 512 x 32 SRAM banks, which a display controller then reads out. It is
one flat block on sky130hd with eight ``sky130_sram_2kbyte_1rw1r_32x512_8``
macros, clocked at 80 MHz. Its behaviour at the ports and registers is given in
the interface page.

Units
-----

=====================  ======  ===============================================================
unit                   copies  job
=====================  ======  ===============================================================
``tae_channel``        4       input register, two-level compare, hysteresis, qualifier,
                               word history and window, decimation, peak detect, bank writes,
                               the channel's registers
``tae_sequencer``      1       timebase, trigger modes and counters, arming and the record's
                               state, bank hand-over to the readout, global registers
``tae_interpolator``   1       window register, ``MAC_LANES`` multiply-accumulate lanes,
                               phase search, ``trig_time``
``tae_axi_slave``      1       AXI4-Lite slave in axi_clk
``tae_regbus``         1       register bus in core_clk, one access per AXI cycle
``tae_readout``        1       record walk over the banks' read ports in rd_clk, stream port
``tae_sram``           8       SRAM macro and its read-data register
``tae_clock_gate``             ``sky130_fd_sc_hd__sdlclkp_4`` with ``test_mode`` on its test
                               enable
``tae_sync``                   two-flop synchronizer
``tae_reset_sync``             reset synchronizer, bypassed in test mode
=====================  ======  ===============================================================

Trigger pipeline
----------------

A word captured into the input register at edge e is in stage s during the
cycle after edge e+s-1. Each step below is one register stage.

=====  ===================================================================
stage  step
=====  ===================================================================
1      input register beside the west pins
2      compare with both levels at all 8 positions
3      hysteresis, with set and clear positions found by a prefix over the
       word and the carried state entering through one final mux (the
       one-cycle loop)
4      run lengths against the width limits, per position
5      per-position event, level and direction vectors (channel outputs)
6      transport register at the sequencer
7      decision: counting, first qualifying position, trigger channel
8      ``trig_flag`` and ``trig_count`` output registers, window parts
       registered in the channels
=====  ===================================================================

The flag leaves eight cycles after the word arrives, two inside the limit of
ten. Each channel keeps its words in stages 1 to 8 as a history, so that in
the decision's cycle the words before and after N's word are still there.

Internal interfaces
-------------------

Register bus. ``tae_regbus`` drives ``reg_req`` for one core cycle per register
access, with ``reg_write``, ``reg_addr[11:2]`` and ``reg_wdata``. Each register
slice decodes the address and returns its read data on a separate ``reg_rdata``
in the same cycle, zero when not addressed, and the top ORs them. A write acts,
and a clear-on-read register clears, at the edge that ends the ``reg_req``
cycle.

Channel to sequencer, per channel, registered at stage 5 for the word in
stage 5: ``qual_event[7:0]`` (the configured qualifier's event at each
position), ``qual_level[7:0]`` (h at each position), ``qual_rising[7:0]``
(direction of each event's crossing, 1 for rising through HI), and the
channel's levels ``level_hi``, ``level_lo`` straight from its registers.

Window. In the cycle after the decision, while N's word is in stage 7, the
sequencer drives ``win_select`` (one-hot channel) and ``win_pos`` (N's
position) and raises ``win_capture``. The selected channel's stages 6 to 8
hold the 16 samples N-8 to N+7 around the crossing, and it registers the eight
that meet a nonzero tap, N-4 to N+3, at the end of that cycle, sample N-4+k in
bits 8k+7..8k. Every channel loads this register at each capture, the
unselected ones with zero, and drives it on ``win_data`` in the next cycle.
The register was added after run 46, where the select fanout, the multiplexer
and the chain through all four channels took 12.3 ns at ss on the routed block
(setup -0.92 ns), and it costs the interpolator one of its two spare cycles.
The window bus is a chain, in which each channel ORs its window into the bus
from the channel below it in the floorplan (channel 1, the southernmost,
starts from zero, then come channels 2, 0 and 3). Only one 64-bit bus therefore runs up strip A. The bus carried
all 16 samples until run 21, and its unused half was 64 of the 128 nets that
ran between channels 2 and 3, the longest pair of units in the routing demand
of that run. The interpolator loads the end of the chain, channel 3's output,
one cycle after ``win_capture``, with ``interp_level``, ``interp_rising`` and
``interp_count`` (N) from the sequencer. ``interp_start`` is high in the cycle
that ``trig_flag`` is high, and the interpolator starts one cycle later.
``interp_cancel`` is high when a flush drops a trigger still in its delay.

Acquisition. Each channel runs its decimation and bank writes on the word in
stage 8. The acquisition unit takes the stage-7 word from the channel's history
and registers it locally as stage 8, so that one word a cycle, not two, runs
from the channel's trigger path to its acquisition unit (across column R for
channel 1, into column R's gaps for channels 2 and 3). ``acq_start`` high in a cycle
starts the record with the word in stage 8 in that cycle. ``acq_trigger`` is
high in the cycle of ``trig_flag``, and then T is position ``acq_trigger_pos``
of the word in stage 8. ``acq_abort`` stops and discards. ``acq_decimation``
(D - 1) and ``acq_pretrig`` (P) hold steady from ``acq_start`` to the end of
the record. Each channel raises ``acq_done`` once both its banks have stopped, and
gives the oldest word's addresses ``acq_sample_start`` and ``acq_peak_start``.

Bank hand-over. The sequencer raises ``bank_ready`` when the record is
complete, with ``rec_peak_valid``, ``rec_sample_start`` and ``rec_peak_start``
steady while it is high. The readout streams, raises ``bank_done`` after the
last beat, and drops it once ``bank_ready`` has fallen (a four-phase handshake
of levels). A flush while the readout holds the banks raises ``bank_flush``
with ``bank_ready``. The readout then stops reading, raises ``bank_done`` at
once and sends its abort beat. When ``bank_ready`` falls before ``bank_done``
has risen (a core reset), the readout aborts the same way without raising
``bank_done``. Each level crosses through a ``tae_sync``, and the record's
addresses are taken only while the synchronized ``bank_ready`` is high.

Lanes and size
--------------

The first synthesis gave 25,100 cells with 8 lanes, about 29,000 once placed.
Each lane is about 450 cells, so 16 lanes (``MAC_LANES`` = 16) come nearest the
planned 38,000 placed cells, at 28,700 synthesized cells and 0.311 mm2, and
35,700 cells once placed with taps and repair buffers (run 9). The channels
take about 4,400 cells each, the sequencer 2,100, the interpolator 7,800, the
readout 900 and the AXI slave and register bus 230.

.. include:: interpolator_schedule.rst

Clocks and resets
-----------------

core_clk has one tree, from the ``clk`` pin at mid-height on the west edge to
every core register, clock gate and the eight macros' ``clk0`` pins. axi_clk
is core_clk divided by two outside the block with rising edges aligned. Its
small tree serves only the AXI slave and is delayed at its root to the core
tree's mean arrival, so the paths between the two time as ordinary one-cycle
paths. rd_clk is asynchronous to both.

The AXI slave keeps its request for one whole AXI cycle. A flop in axi_clk
toggles in each AXI cycle, and the register bus registers it in core_clk to
find the AXI phase. The register bus then makes one access per AXI cycle and
holds its response for a whole AXI cycle.

Each reset is synchronized in its domain and reaches the other domains
through a ``tae_sync``. Flops that drive the other synchronous domain (the AXI
request, the register bus response) are reset synchronously, after the
receiver has stopped listening. An asynchronous clear there could change some
bits of a request at the very edge that the other domain samples, and turn a
register write into a write of a wrong value.

Test
----

All flops are scan flops, in one set of chains per clock domain (16 core
chains balanced by location, one axi_clk chain and one rd_clk chain). Because
no chain crosses a domain, none needs a lockup latch. No chain ends on a
synchronizer's first stage. In shift all three clocks run at 25 MHz.
``test_mode`` opens each clock gate through its test enable and bypasses the
reset synchronizers. The reset ports then reach the flops' asynchronous pins
directly. The tester must therefore hold ``rst_n``, ``axi_aresetn`` and
``rd_rst_n`` high through each shift, and the shift constraints time them as
constants. Register groups with an enable are clocked through
``tae_clock_gate``: register slices, the history and window registers,
interpolator lanes, decimation and peak stages, and the readout's read-data
registers.

Floorplan
---------

At RTL freeze the outline followed from the starting utilization of 46%,
taken as the synthesized standard-cell area (scan flops included, but not
taps, buffers or the clock tree) over the core area less the macros'
footprints:

   core area = 8 x 683.1 um x 416.54 um + cell area / 0.46
             = 2.276 mm2 + cell area / 0.46

With the frozen 317,303 um2 of cells and a core 1.6 times as tall as wide, that
is 1,361.60 x 2,178.72 um, and the macros take 77% of it. Three floorplans at
that outline overflowed in global routing: a 3 x 3 grid of rotated macros (runs
4 and 5), two columns of macros with full-height strips of logic (runs 6 to
23), and the same columns with the macros in pairs and a region for each unit
(run 24, 23,829 tracks of overflow). The routing demand of run 21 shows why
(the floorplan budget, section What the figures say). The strips between the
columns are tall and narrow, and their wiring is mostly vertical. Strip B asked
for 107% of its free met2 and 98% of its met4 while using 30% of its met3, and
the demand that the strips could not take landed on the macros beside them (77%
of the overflow).

The outline therefore grew, at 1.6, by the steps that the demand asks for.
The first step gave column R's gaps 96.6 um between the macros, room for the
acquisition units of channels 2 and 3 (19,600 um2 each, at a band density of
0.55 with 4 um halos), and column U's write gaps and its busiest read gap
31.96 to 38.86 um each. Every net that crosses column R also passes through a
gap or a die margin, and once the crossing buffers stood at the gaps (run
record 18) the lower gap carried 326 nets to or across it beside channel 2's
unit and overflowed most. The second step widens strip A by 37.72 um and the
gaps of column R to 124.2 um. The core is 1,440.26 x 2,303.84 um and the die
1,490.86 x 2,385.44 um, 11.4% more area than the frozen outline. With the
306,996 um2 of cells that synthesis now makes of the RTL, the starting
utilization is 29.5%. Synthesis leaves out the a222oi_1, whose pins the
detailed router could not reach beside its neighbours (run record 18).

The core has one column of three rotated macros (R) and one column of five
flat macros (U), against the core's east edge. Two flat macros side by side
need 1,366.2 um, and three columns of rotated macros leave too little width
between them. The 340.6 um left over form two strips of logic, each the full
height of the core:

=========  ==========  =============================================================
part       width (um)  contents
=========  ==========  =============================================================
strip A    253.9       trigger path of the four channels (input register, compare,
                       hysteresis, qualifiers, history, register slice), channel 0's
                       acquisition unit, sequencer, AXI slave and register bus at the
                       south end, the interpolator at the north end
column R   416.5       three rotated macros, 124.2 um apart, with the acquisition
                       units of channels 2 and 3 in its two gaps
strip B    86.7        channel 1's acquisition unit at the south end, the readout at
                       the north end, the write ports of column U
column U   683.1       five flat macros in pairs, gaps of 25.06, 31.96, 38.86 and
                       31.96 um from the south
=========  ==========  =============================================================

The macros of each column stand at a pitch that is a multiple of 6.9 um, from
the south edge of the core up, with each top edge 0.8 um above a multiple of
6.9 um, an alignment that routes cleanly over these macros.

Each macro has pins on all four sides. In its R0 view the write port (din0,
wmask0, addr0[1:0]) sits on the bottom edge between 80 and 296 um from the
left corner, with clk0, csb0, web0 and addr0[8:2] on the left edge within
185 um of that corner. Read data dout1 runs along the top edge from 144 to
531 um, with addr1[1:0] and clk1 further right. csb1 and addr1[6:2] are on the
right edge and addr1[8:7] on the bottom edge near the right corner.

==========  =================  ===========  ============  ===========
slot        bank               orientation  write corner  dout1 edge
==========  =================  ===========  ============  ===========
R1 (south)  channel 1, sample  R90          south-east    west
R2          channel 0, sample  R270         north-west    east
R3 (north)  channel 0, peak    MXR90        south-west    east
U1 (south)  channel 1, peak    R0           south-west    north
U2          channel 2, sample  MX           north-west    south
U3          channel 2, peak    R0           south-west    north
U4          channel 3, sample  MX           north-west    south
U5 (north)  channel 3, peak    R0           south-west    north
==========  =================  ===========  ============  ===========

Channel 0 has both banks in column R, written from strip A, with the two write
corners facing each other across the upper gap, and its acquisition unit stands
in strip A between them. The flat macros face each other in pairs, so that each
gap of column U carries either write ports or read ports. Gaps 2 and 4 are the
write gaps of channels 2 and 3. Each carries 68 wires from strip B into the
din0, wmask0 and addr0 pins of two macros and has no rows. Gaps 1 and 3 are
read gaps, and the north end serves the fifth macro's read port. The read chain
of column U (south to north, in the RTL's order) passes from macro to macro
inside a read gap and between read gaps through the die margin east of the
column. Gap 1 thus carries it out (38 wires with the read addresses), and gap 3
carries it in and out (70 wires). At the flow's derated 2.94 horizontal tracks
per um of gap height, the write gaps run at 72 to 74% and gap 3 at 61%.

Each unit is placed in a separate region, up to the incremental placement that
puts in the repair cells. The interpolator stands at the north end of strip A,
beside the end of the window chain and the trigger time's pins. The acquisition
units of channels 2 and 3 stand in the lower and upper gaps of column R,
between their channels' trigger paths and their write gaps. There the stage-7
word needs no crossing at all, and the nets inside the units run east-west in a
wide area instead of up a narrow strip. Channel 1's unit stands at the south
end of strip B, beside its banks' write ports (R1's east side and U1's
south-west corner), and its word crosses column R in the die margin south of
it. The readout stands at the north end of strip B under its pins. Each band of
strip B, and the interpolator's region, is as tall as its unit needs at a
density of 0.50.

Global placement aims at 0.52, just above the trigger region's own use of 49%.
Repair, the clock tree and the repair after global routing add about 31% of
cell area where the cells already stand, so a higher target leaves holes in
strip A and bins packed to 70-100% after routing, where the detailed router
leaves most of its markers (run record 17).

Legalization keeps a free site on each side of the a221oi_1, o2bb2ai_1 and
a22oi_1 cells and the ties, because the detailed router could not reach the
pins of these cells beside a neighbour (run record 18). The a222oi_1, which
fared worst even so, is left out of synthesis.

Words that pass round an end of column R get their registers on both sides in
a band at that end. Repair buffers a long wire on the straight line between its
ends, and a buffer that lands on a macro is legalized into the nearest free row,
so a word whose ends stand at different heights crosses a macro wherever that
line meets the column. The registers that drive ``trig_count`` and
``trig_flag`` therefore stand in a band of 10 rows at the south end of strip A,
and those of ``trig_time`` in 8 rows at its north end, so that their wires run
in the die margin to the pins in the corners. The 64 history registers that
drive channel 1's word stand in the same south band, and the word's registers
in a band of 16 rows at the south end of strip B, so that the word crosses in
the die margin below column R.

Column R has no free horizontal track over its macros, so every net that
crosses it must pass through a die margin or one of its two gaps. Repair and
the clock tree put their buffers on the straight line between a net's ends,
and a net driven from beside a macro was routed straight over it. After each
repair of placement, the clock tree and global routing, every repair buffer
that stands beside a macro of column R and drives or receives a net across it
is therefore moved to the mouth of the crossing nearest the net's ends, on its
own side, and legalized there. Clock drivers whose heads lie across column R
from their root stand at such a mouth as well (run record 18).

dout1 may drive only 27.6 fF in the SRAM's Liberty view, which is too little
for a long wire. The floorplan script therefore places the read registers of
each macro on free sites, each beside the dout1 pin that it captures, and they
are held there during global placement. For a flat macro they stand in the
first row on its dout1 side, with the chain gates, the capture gate and the
enable inverter in the next row out. Rows in the read gaps end 48 um east of
the last dout1 pin, which leaves met1 free at the east end for the chain and
the read addresses. For a rotated macro the read registers stand against the
halo in the row at each pin's height, with the rest one column of sites further
out.

Pins follow the data flow:

==================  =====  ================================================================
pins                edge   place
==================  =====  ================================================================
``smp_*``           west   each channel's 64 bits and valid in bit order on every second
                           met3 track, 88 um a channel: channel 1 at the south end of the
                           core, channel 2 at the lower gap of column R, channel 3 at the
                           upper gap, channel 0 below it
``clk``, ``rst_n``  west   mid-height
``trig_flag``,      east   in the die margin below the core
``trig_count``
``trig_time*``      east   in the die margin above the core
``rd_*``            north  above strip B, every third met2 track
AXI4-Lite, test     south  below strip A
==================  =====  ================================================================

The trigger outputs pass round the ends of column U rather than through its
gaps, and with their pins in the corners no wire runs along the die margin
beside the column, which the read chain uses. Signals use met1 to met4. met5
carries only the power grid.

Power
-----

The grid has met1 rails, met4 vertical straps and met5 horizontal straps, and
the block's supply pins are its met5 straps, fed at the west and east edges.
The met4 straps take tracks in the strips, and their via stacks take met2 and
met3 tracks as well. We therefore use as few as the drop allows. A met1 rail
fed from both ends drops I x r x L^2 / 8. At the logic's 60 mW/mm2 a rail
carries about 0.10 uA/um and has 0.26 ohm/um, so even 400 um between straps
costs 0.5 mV, against the 16 mV (a third of the 3% limit) that the block keeps
for itself. A VPWR and VGND pair of 1.6 um straps therefore stands at a quarter
and three quarters of strip A's width and in the middle of strip B. The read
rows across column U reach the grid through their rails from strip B's pair, up
to 620 um from one end, about 5 mV.

Each SRAM has a supply ring with met4 strips at both short ends of its R0
view. On the flat macros these run north-south, and each met5 strap that
crosses them reaches VPWR and VGND through via4 arrays. On a rotated macro
they run east-west, parallel to met5, 3.4 um apart, and no regular met5 pitch
lies over all four. A met5 strap therefore runs exactly over each strip of
each rotated macro, across the whole core, and the regular met5 straps (nets
alternating every 13.6 um) leave out any strap that would crowd one of them.
IR analysis counts 5 mW for each SRAM, an estimate since the macros have no
power model.

SRAM timing
-----------

Every timing figure at the SRAM pins rests on the macro's typical-only
Liberty view and is an estimate, with a 10% derate at every corner in the
constraints. The view's setup tables also end at an input slew of 0.04 ns,
the limit it sets on the address and mask pins, which no cell meets. The flow
therefore reads a copy of the view that holds the address, mask and data pins
to 0.25 ns, which a buffer in strip B meets across a gap, and sign-off holds
them to the design-wide 0.75 ns. Between 0.04 and 0.25 ns the setup and hold
times are extrapolated from the tables' last points.
