Interpolator schedule
---------------------

The interpolator works on the eight window samples that ``win_data`` carries.
Lane l of the L = ``MAC_LANES`` lanes computes the phases l+1, l+1+L, and so
on, one tap a cycle. All lanes read slot 0 of the window register, which
rotates by one sample every cycle, so after eight cycles it is back in its
loaded order for the next group of L phases. A lane's coefficient register is
loaded one cycle ahead of its multiply, and the window capture loads tap 0 of
the lane's first phase, so the first multiply can follow the capture directly.
The 128 products take S = 128/L cycles.

In the cycle after a group's last tap, the L sums are compared with 128 x
level and the lowest phase that hits is kept, unless an earlier group has
already hit. Phase 16 is kept when nothing hits. One cycle after the last
compare, ``trig_time`` and ``trig_time_valid`` are loaded. This extra cycle
keeps the 40-bit decrement of N off the compare path.

The table counts edges from E, the edge that loads the channels' window
parts at the end of the ``win_capture`` cycle. With ``DELAY`` at 0 the same
edge loads ``trig_flag``. The interpolator loads the window from the chain at
E+1 and starts in the cycle after it. The figures are for L = 8 (S = 16).

==========  ================================================================
edge        loaded at that edge
==========  ================================================================
E           window parts in the channels and ``trig_flag``, and
            ``interp_busy`` rises
E+1         window and level, and tap 0 of phases 1 to 8 into the
            coefficient registers
E+2         tap 0 products of phases 1 to 8, tap 1 coefficients, and the
            window rotated
E+3 to E+9  taps 1 to 7, so the sums of phases 1 to 8 are complete at E+9
E+10        phases 1 to 8 compared and the first hit kept, and tap 0 of
            phases 9 to 16
E+17        the sums of phases 9 to 16 are complete
E+18        phases 9 to 16 compared, so the phase is final
E+19        ``trig_time`` and ``trig_time_valid``, and ``interp_busy`` falls
==========  ================================================================

``trig_time_valid`` is therefore high S + 3 cycles after the ``trig_flag``
cycle, which meets the interface figure of 3 + S and keeps one cycle in hand
under the budget of 4 + S. Until run 46 the interpolator loaded the window at
E and took S + 2 cycles, and the register in the channels took one of the two
spare cycles (the specification's window section gives the reason).

=====  ==  ============  ========================  ============
L      S   last compare  ``trig_time_valid``       budget 4 + S
                         after ``trig_flag``
=====  ==  ============  ========================  ============
4      32  E+34          35                        36
8      16  E+18          19                        20
16     8   E+10          11                        12
=====  ==  ============  ========================  ============

With a nonzero ``DELAY`` the window is loaded at E+1 as before and waits,
with its clock gate off, until the cycle after ``interp_start``. The schedule
then runs from the edge that loads ``trig_flag`` instead of E.
``interp_busy`` is high from the edge after ``win_capture`` until the edge
that raises ``trig_time_valid``, or until the edge after ``interp_cancel``
when a flush drops the trigger in its delay.

The sequencer holds ``interp_count`` (N) and ``interp_rising`` in its decision
register from ``win_capture`` until the next record opens, which cannot happen
while ``interp_busy`` is high. The interpolator reads both directly and loads
only the window and ``interp_level``, which the sequencer takes from the live
``LEVEL`` register.
