Interface of tae
================

Outside ``tae`` only its ports and registers can be seen, and they behave as
described here. The testbench and the reference model follow this page. Times
are in core clock cycles unless a clock is named. Sample counts, word indices
and addresses wrap at their width.

Ports
-----

Each port is synchronous to the clock in the last column. Resets are active
low, asserted asynchronously and released through a synchronizer in their
domain.

=====================  ===  =====  ==========================================  =========
port                   dir  width  function                                    clock
=====================  ===  =====  ==========================================  =========
``clk``                in   1      core clock, 80 MHz
``rst_n``              in   1      core reset
``smp_data``           in   256    samples, channel c at bits 64c+63..64c,     clk
                                   position p at 64c+8p+7..64c+8p, position 0
                                   the oldest; unsigned 8-bit codes
``smp_valid``          in   4      bit c marks channel c's word valid          clk
``trig_flag``          out  1      one-cycle pulse for each accepted trigger   clk
``trig_count``         out  40     sample count N of the trigger, held         clk
``trig_time_valid``    out  1      one-cycle pulse when ``trig_time`` is new   clk
``trig_time``          out  44     interpolated trigger time, 40.4 bits, held  clk
``rd_clk``             in   1      readout clock, 50 MHz, asynchronous
``rd_rst_n``           in   1      readout reset
``rd_data``            out  32     record word                                 rd_clk
``rd_valid``           out  1      beat presented                              rd_clk
``rd_last``            out  1      last beat of a record                       rd_clk
``rd_abort``           out  1      the record ended early, with ``rd_last``    rd_clk
``rd_ready``           in   1      beat accepted when high with ``rd_valid``   rd_clk
``axi_aclk``           in   1      register clock, 40 MHz, core clock / 2
``axi_aresetn``        in   1      register interface reset
``s_axi_*``            i/o         AXI4-Lite slave, 12-bit address, 32-bit     axi_aclk
                                   data, no ``prot`` signals
``scan_en``            in   1      scan shift enable                           all
``test_mode``          in   1      test mode: clock gates open, reset          static
                                   synchronizers bypassed
``scan_in``            in   18     scan chain inputs                           all
``scan_out``           out  18     scan chain outputs                          all
=====================  ===  =====  ==========================================  =========

In functional operation ``scan_en`` and ``test_mode`` are held low. During a
scan shift all three resets are held high. The rising edges of ``axi_aclk``
coincide with every other rising edge of ``clk``.

Timebase
--------

The core numbers the words on the sample bus. When ``rst_n`` rises between two
``clk`` edges, the word captured at the third rising edge after it is word 0,
and each later edge captures the next word. Sample p of word w has the sample
count 8w + p (40 bits). The count advances in each cycle whether or not
``smp_valid`` is high, and the four channels share one timebase.

A word whose ``smp_valid`` bit is low is a gap on that channel. It is recorded
as it appears on the bus and may fall inside an interpolation window, but the
trigger qualifiers skip it. They hold their state across it, raise no event in
it, and count its samples in pulse widths.

Trigger qualifiers
------------------

Each channel compares every valid sample s with its two levels, ``HI`` and
``LO`` (register ``LEVEL``). Each sample is judged with the levels in force for
its own word. The sample is above when s >= HI and below when s <= LO. The
hysteresis state h goes to 1 on an above sample, to 0 on a below sample that
is not also above, and otherwise keeps its value. It starts at 0 after reset.
The first valid sample after reset follows an h of 0 and is never a RUNT. In
the definitions below, "the previous sample" is the last valid sample before,
which may lie in an earlier word.

There is a rising edge at sample i when h(i) = 1 and h of the previous sample
is 0, and a falling edge when h goes from 1 to 0. The run length at an edge is
the number of samples since the previous edge of either direction, counting
gaps. It saturates at 2^24, and after reset the first run counts as 2^24
long. A run of 2^24 samples or more is therefore longer than any width limit.

Register ``QUAL`` selects one qualifier per channel and its polarity. The
positive polarity looks at high pulses and rising edges, the negative one at
low pulses and falling edges.

==========  ================================================  ==================
type        event at sample i (positive polarity)             crossing
==========  ================================================  ==================
EDGE (0)    rising edge at i                                  rising through HI
GLITCH (1)  falling edge at i, run length < ``WIDTH_LO``       falling through LO
WIDTH (2)   falling edge at i, ``WIDTH_LO`` <= run length      falling through LO
            <= ``WIDTH_HI``
RUNT (3)    i is below, the previous sample is not below,     falling through LO
            and h of the previous sample is 0
==========  ================================================  ==================

The negative polarity swaps rising and falling edges, above and below, HI and
LO, and the value of h in the RUNT row. So a negative RUNT fires at an above
sample whose previous sample was not above while h was 1, and its crossing is
rising through HI.

Each event has a crossing between samples i-1 and i on one level, which the
interpolator searches. For example, with HI = 0x90, LO = 0x70 and a positive
GLITCH with ``WIDTH_LO`` = 10, the samples 0x20, 0xA0 x 4, 0x50 give a rising
edge at the first 0xA0 and a falling edge four samples later at 0x50, a run
length of 4, and so an event at the 0x50 sample, falling through 0x70.

Sequencer
---------

The sequencer combines the channels' events and hysteresis states as register
``SEQ`` selects, and only while a record is armed and past its pre-trigger
fill (see Acquisition). Events at samples before that point are not seen.

==============  ==================================================================
mode            trigger event
==============  ==================================================================
EVENT (0)       an event of channel ``SRC_A``
PATTERN (1)     the pattern becomes true at sample i: it holds at i and did not
                hold at i-1
A_THEN_B (2)    an event of channel ``SRC_B`` at a sample after an event of
                channel ``SRC_A`` (if ``SRC_A`` equals ``SRC_B``, it is the
                next event after the first)
NONE (3)        never
==============  ==================================================================

The pattern holds at sample i when every channel c meets its condition in
``SEQ`` (high: h = 1, low: h = 0, or don't care). Both sample i and sample i-1
are judged with the ``SEQ`` value in force for i's word. It can only become true
because a constrained channel changed h at i, and the lowest such channel is
the completing channel, whose crossing is that change (rising through HI, or
falling through LO). For the other modes the crossing is that of the event.

The trigger is the K-th trigger event, K = ``EVENT_COUNT`` (0 counts as 1).
Events are counted from the start of the pre-trigger fill being complete, and
in A_THEN_B mode only B events after the first A event count. Several events
can fall in one word. They are counted in sample order.

The sample count of the trigger's crossing sample is N, and the crossing lies
between samples N-1 and N of the trigger channel. After a trigger, the
sequencer waits ``DELAY`` cycles (0 to 2^24-1), then pulses ``trig_flag``
with ``trig_count`` = N. ``trig_count`` holds until the next trigger. With
``DELAY`` at 0 and N's word captured at edge e, ``trig_flag`` is driven from
the register that edge e+7 loads and is high in the cycle after that edge, a
latency of 8 cycles.

No trigger is accepted between a trigger and the end of its interpolation, nor
while ``DELAY`` counts. The holdoff counter starts at ``trig_flag``, and no
record is armed until ``HOLDOFF`` cycles have passed since the last
``trig_flag``. Like the other arming conditions, the holdoff is judged on the
core's pipeline (see Acquisition).

Trigger time
------------

When the sequencer accepts a trigger, the trigger channel holds the 16
samples N-8 to N+7 around the crossing, and the eight that the taps reach,
N-4 to N+3, are captured before ``DELAY`` starts. From ``trig_flag`` on, the
interpolator computes, for each phase p from 1 to 16,

   y(p) = sum over k = 0..7 of C(p, k) x s(N-4+k)

with the coefficients C of the table below (a Hann-windowed sinc, scaled to
128, each row summing to 128). Samples are unsigned and y is exact. The level
V is the trigger channel's ``LEVEL`` value when the window is captured. For a
rising crossing on level V, the phase is the smallest p with y(p) >= 128 x V.
For a falling crossing it is the smallest p with y(p) <= 128 x V. Phase 16
gives y = 128 x s(N), so the search ends there at the latest. A write to
``LEVEL`` in the 8 cycles before the capture may leave no phase that meets V,
and the phase is then 16. The trigger time is

   ``trig_time`` = 16 x (N - 1) + p

as 40 integer and 4 fraction bits, and phase 16 reads as sample N.
``trig_time_valid`` pulses at most 3 + 128/L cycles after ``trig_flag``, where
L is the number of multiply-accumulate lanes (``MAC_LANES``, given in the
specification), and ``trig_time`` holds until the next one.

.. include:: coefficients.rst

Acquisition
-----------

A record is armed by writing ``CMD.ARM``, or automatically after each record
has been read out when ``CTRL.AUTO_REARM`` is set. Arming completes when the
core is idle, the readout is out of reset and holds no banks, the interpolator
is idle and the holdoff has run out. The record then starts with a whole word
w_a, and its first sample s_arm = 8 w_a is given in ``REC_START``. The core
judges the arming conditions on its pipeline, so w_a can be a word captured up
to 6 cycles before the last of them holds at the pins, and arming completes
within 16 cycles of its last condition (for an ``ARM`` write, of its
handshake). Arming takes ``DECIMATION``, ``PRETRIG``, ``EVENT_COUNT`` and
``DELAY`` as it begins (``STATUS`` state 1), and writes after that act at the
next arm.

With decimation D (2 to 65,536) and pre-trigger depth P (0 to 511 words), each
channel records:

- Sample bank: the samples s_arm + jD for j = 0, 1, ..., packed four to a
  word. Word k holds samples j = 4k to 4k+3, sample 4k in bits 7..0 and
  sample 4k+3 in bits 31..24, and is written to address k mod 512.
- Peak bank, for D of 4 or more: run r covers the D samples from
  s_arm + rD. Word k holds runs 2k and 2k+1 as {max, min of run 2k+1, max,
  min of run 2k}, the minimum of run 2k in bits 7..0, and is written to
  address k mod 512. For D below 4 the peak bank is not written.

A trigger is accepted only once its crossing sample N >= s_arm + 4PD, which
leaves at least P whole sample-bank words before the trigger's word. The
record's trigger sample is T = N + 8 x ``DELAY``, given in ``REC_TRIGGER``. The
trigger word of the sample bank is k_s = floor((T - s_arm) / 4D) and that of
the peak bank k_p = floor((T - s_arm) / 2D). Each bank goes on to write 511 - P
words after its trigger word and then stops, holding the 512 words from its
trigger word minus P. When both banks of every channel have stopped, the record
is complete and is handed to the readout.

For example, with D = 3, P = 2 and s_arm = 800, the sample bank keeps samples
800, 803, 806, and so on, and word 0 is {809, 806, 803, 800}. A trigger at
N = 820 is too early (it needs N >= 824). A trigger at N = 830 gives k_s = 2,
so words 0 to 2 + 509 = 511 are written and the record starts at address 0.

``CMD.FLUSH`` discards the record. Before hand-over the channels stop at once.
After it, the readout ends its stream (see Readout) and returns the banks.
Either way the core re-arms only when the banks are back, and only if
``CMD.ARM`` is written with the flush or ``CTRL.AUTO_REARM`` is set. A flush
clears a pending arm.

Readout
-------

A complete record is streamed on the readout port, oldest word first: channel
0's sample bank (512 words from address k_s - P), then channel 0's peak bank
(512 words from k_p - P) if D is 4 or more, then channel 1 and so on, 4,096
words in all (2,048 for D below 4). ``rd_last`` marks the final word. The
first beat is presented within 32 cycles of the capture of the record's last
sample word, or of the end of the stream before it.

The port follows the usual valid/ready rules. A beat transfers at a rising
``rd_clk`` edge where ``rd_valid`` and ``rd_ready`` are both high. Once
``rd_valid`` is high, it and ``rd_data``, ``rd_last`` and ``rd_abort`` hold
until the beat transfers. While ``rd_ready`` stays high, the readout presents
one beat every ``rd_clk`` cycle after the first, also right after a stall.

A record that ends early ends with one abort beat: ``rd_valid``, ``rd_last``
and ``rd_abort`` high and ``rd_data`` zero. It follows a flush or a core reset
during the stream. A beat already presented transfers first, unless it
carried ``rd_last``, in which case the record ends normally and no abort beat
follows. A readout reset ends the stream with no further beat, and
``rd_valid`` stays low while the readout is in reset.

Resets
------

Each reset clears only its domain and the bank hand-over between core and
readout. Any reset of the core or the readout discards the record in flight.

================  ============================================================  ===========
reset             effect                                                        minimum low
================  ============================================================  ===========
``rst_n``         registers go to reset values, triggers and records stop, and  100 ns
                  the timebase restarts at word 0. ``trig_count`` and
                  ``trig_time`` go to 0. The readout ends a stream in progress
                  with an abort beat, and the AXI slave refuses new transfers
                  (``awready``, ``wready`` and ``arready`` low from the edge
                  where they drop, see Register interface) until the core is
                  out of reset.
``axi_aresetn``   the AXI slave's outputs go low and it drops a transfer in     100 ns
                  progress. The core keeps its registers and records, and no
                  register changes because of the reset. A transfer accepted
                  before ``axi_aresetn`` falls still acts on the core, and
                  gets no response.
``rd_rst_n``      the readout stops with ``rd_valid`` low. The core discards a  100 ns
                  record being filled or held and arms again only after the
                  readout is out of reset.
================  ============================================================  ===========

The minimum length, 4 cycles of ``axi_aclk``, 5 of ``rd_clk`` and 8 of ``clk``,
lets every synchronizer on the way see the reset. All three clocks run during a
reset. A transfer presented in the first cycle after a reset ends is served
normally once the port's synchronizer has released it.

Register interface
------------------

The AXI4-Lite slave serves one transfer at a time. It sees the core reset
through a synchronizer in axi_clk, so ``awready``, ``wready`` and ``arready``
change only at ``axi_aclk`` edges. They drop at the second ``axi_aclk`` edge
after ``rst_n`` falls, or at the third if the synchronizer's first stage goes
metastable, and rise again only after the core is out of reset. A transfer
whose handshake falls at the edge where they drop or in the three edges before
it gets SLVERR, with read data 0, and the core reset clears whatever it may
have done in the core. A write needs its address and data, in either order or
together. Each register is a 32-bit word, and address bits 1 and 0 are ignored.
Writes must use all four byte lanes, and a write with ``wstrb`` other than 0xF
changes nothing and gets SLVERR. All other transfers get OKAY. Reads of an
unused address return 0, and writes to one or to a read-only register are
ignored. When a write and a read are presented in the same cycle, the write is
served first, so a read of the same address returns the new value. A read
presented alone to an idle slave in an earlier cycle goes first. Each transfer
acts on the core exactly once.

=======  ===================  ====  =========================================================  =====
offset   register             kind  fields                                                     reset
=======  ===================  ====  =========================================================  =====
0x000    ``ID``               RO    0x54414501
0x004    ``CTRL``             RW    [0] ``AUTO_REARM``
0x008    ``CMD``              WO    [0] ``ARM``, [1] ``FLUSH`` (write 1 to act, reads 0)
0x00C    ``STATUS``           RO    [2:0] state, [4] arm pending, [5] interpolator busy,
                                    [6] readout in reset
0x010    ``EVENTS``           RC    [0] trigger accepted, [1] record handed over,
                                    [2] record discarded
0x020    ``DECIMATION``       RW    [15:0] D - 1 (a write of 0 stores 1)                       1
0x024    ``PRETRIG``          RW    [8:0] P                                                    0
0x028    ``HOLDOFF``          RW    [23:0] cycles                                              0
0x02C    ``DELAY``            RW    [23:0] cycles                                              0
0x030    ``SEQ``              RW    [1:0] mode, [5:4] ``SRC_A``, [7:6] ``SRC_B``,
                                    [9+2c:8+2c] channel c's pattern condition
                                    (0 don't care, 1 high, 2 low, 3 don't care)
0x034    ``EVENT_COUNT``      RW    [15:0] K                                                   1
0x040    ``REC_START_LO``     RO    s_arm [31:0] (reading it latches the HI register)
0x044    ``REC_START_HI``     RO    [7:0] s_arm [39:32]
0x048    ``REC_TRIGGER_LO``   RO    T [31:0] (reading it latches the HI register)
0x04C    ``REC_TRIGGER_HI``   RO    [7:0] T [39:32]
0x050    ``TRIG_COUNT_LO``    RO    N of the last trigger [31:0] (latches HI)
0x054    ``TRIG_COUNT_HI``    RO    [7:0] N [39:32]
0x058    ``TRIG_TIME_LO``     RO    last ``trig_time`` [31:0] (latches HI)
0x05C    ``TRIG_TIME_HI``     RO    [11:0] ``trig_time`` [43:32]
0x060    ``TRIG_SOURCE``      RO    [1:0] trigger channel, [6:4] position of N in its word
=======  ===================  ====  =========================================================  =====

Channel c's registers lie at 0x100 + 0x40 c.

=======  ================  ====  ============================================  ===========
offset   register          kind  fields                                        reset
=======  ================  ====  ============================================  ===========
0x00     ``LEVEL``         RW    [7:0] LO, [15:8] HI                           0x9070
0x04     ``QUAL``          RW    [1:0] type, [4] negative polarity             0
0x08     ``WIDTH_LO``      RW    [23:0]                                        0
0x0C     ``WIDTH_HI``      RW    [23:0]                                        0xFFFFFF
=======  ================  ====  ============================================  ===========

Each 40- or 44-bit value is read LO first. The HI register then returns the
upper bits of the same value, latched by the LO read, and a value that changes
between the two reads is not torn. Fields not listed read 0 and ignore writes.
Registers not marked otherwise reset to 0.

``STATUS`` state codes are 0 idle, 1 arming, 2 pre-trigger fill, 3 armed, 4
delay, 5 post-trigger fill, 6 held by the readout and 7 returning. ``STATUS``
shows the core's state, which follows the words it judges by up to 8 cycles.
Every record held by the readout passes through 7, discarded ones too, and
arming passes through 0 with bit 4 set. ``EVENTS`` bits are set by the core and
cleared by a read of the register. Writes to it are ignored. An event in the
same cycle as the clearing read stays set for the next read. A trigger is
accepted, for ``EVENTS`` and ``STATUS``, at its ``trig_flag``. ``REC_TRIGGER``,
``TRIG_COUNT`` and ``TRIG_SOURCE`` change only with ``trig_flag``.

Where requests meet
-------------------

+--------------------------------------------------+-----------------------------------------------+
| case                                             | outcome                                       |
+==================================================+===============================================+
| ``LEVEL``, ``QUAL``, ``WIDTH_*`` or ``SEQ``      | acts on the words compared from at most 8     |
| written while a record is armed                  | cycles after the write response. Words in     |
|                                                  | between may use either value (order free).    |
|                                                  | It may act on words captured from 4 cycles    |
|                                                  | before the write's handshake                  |
+--------------------------------------------------+-----------------------------------------------+
| ``SEQ`` written while a record is armed          | the events counted so far stay counted, and a |
|                                                  | B event counts after any event of the new     |
|                                                  | ``SRC_A`` since the pre-trigger fill          |
+--------------------------------------------------+-----------------------------------------------+
| ``ARM`` while arming, during a record or readout | stays pending and arms once the banks are     |
|                                                  | back                                          |
+--------------------------------------------------+-----------------------------------------------+
| ``ARM`` and ``FLUSH`` in one write               | flush first, then arm                         |
+--------------------------------------------------+-----------------------------------------------+
| ``FLUSH`` while idle                             | clears a pending arm and has no other effect  |
+--------------------------------------------------+-----------------------------------------------+
| ``FLUSH`` while arming                           | the arm is cancelled, and ``EVENTS[2]`` is    |
|                                                  | not set                                       |
+--------------------------------------------------+-----------------------------------------------+
| ``FLUSH`` before hand-over                       | record discarded at once, ``EVENTS[2]``       |
+--------------------------------------------------+-----------------------------------------------+
| ``FLUSH`` while the readout holds the banks      | abort beat, banks returned, ``EVENTS[2]``     |
+--------------------------------------------------+-----------------------------------------------+
| ``FLUSH`` after the stream's last beat           | no abort beat, and ``EVENTS[2]`` is not set   |
+--------------------------------------------------+-----------------------------------------------+
| trigger event during ``DELAY`` or interpolation  | not seen, and not counted                     |
+--------------------------------------------------+-----------------------------------------------+
| ``CMD`` write while the core is in reset         | refused: SLVERR if its handshake comes by the |
|                                                  | edge where ``awready`` drops, and otherwise   |
|                                                  | the write waits for ``awready``               |
+--------------------------------------------------+-----------------------------------------------+
| ``HOLDOFF`` written while the holdoff counts     | acts from the next ``trig_flag``              |
+--------------------------------------------------+-----------------------------------------------+
| ``FLUSH`` while ``DELAY`` counts                 | the trigger is dropped, with no ``trig_flag`` |
|                                                  | and no ``trig_time_valid``                    |
+--------------------------------------------------+-----------------------------------------------+
| ``FLUSH`` after ``trig_flag``, before            | ``trig_time_valid`` still comes, and the      |
| ``trig_time_valid``                              | record is discarded                           |
+--------------------------------------------------+-----------------------------------------------+
| ``FLUSH`` or ``rst_n`` while the readout streams | after the ``FLUSH``'s write response, or      |
| with ``rd_ready`` high                           | after ``rst_n`` falls, up to 4 more data      |
|                                                  | beats may transfer before the abort beat      |
|                                                  | (order free)                                  |
+--------------------------------------------------+-----------------------------------------------+
| ``FLUSH`` within 8 cycles of the last beat       | either no abort beat and the record ends      |
|                                                  | normally, or the abort rules above apply.     |
|                                                  | ``EVENTS`` bit 2 may be set either way (order |
|                                                  | free)                                         |
+--------------------------------------------------+-----------------------------------------------+
| ``rd_rst_n`` within 8 cycles of the last beat    | ``EVENTS[2]`` may be set (order free)         |
+--------------------------------------------------+-----------------------------------------------+
| record discarded by ``rd_rst_n``                 | re-armed once the readout is out of reset, if |
|                                                  | ``AUTO_REARM`` is set or ``ARM`` pending.     |
|                                                  | ``AUTO_REARM`` and a pending ``ARM`` together |
|                                                  | arm one record                                |
+--------------------------------------------------+-----------------------------------------------+
