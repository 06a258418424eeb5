Lane restart at the 1.30 GHz grade
==================================

The 1.30 GHz grade runs clk_core at 769 ps while the lanes keep 1371.7
ps a symbol, so the lane to core ratio rises from 1.6195 to 1.7837. The
lane merge derives its restart gap from the core period and takes 18
cycles at 769 ps instead of 16. The lane restart model was run at the
new ratio with the gap of 18 cycles, with the 16 cycles of releases 1.0
and 1.1, and with shorter gaps to find where the restart pair loses its
marks.

The model can only take whole periods, so each run uses a fraction
near 1.7837: 16/9 = 1.7778 below it and 9/5 = 1.8 above it. No fraction
with a core period of 9 units or less lies between the two. The
protocol models' page explains the choice and why a gap that passes at
both fractions holds at 1.7837.

Runs
----

The four runs keep the other settings of ``lane_restart`` (2 credit
words, a fixed skew of 0 to 4 symbols, the link reset after the core
reset). They were run with the models of commit d5ec6ae on 4 threads,
in a full ``make model`` (16.1 minutes) and ``make model-faults`` (3.3
minutes) from a clean build folder, in which all 27 runs gave their
required result.

==========================  =======  ===  ==========  ===========  ========  =============================
run                         periods  gap  states      rules fired  time (s)  result
==========================  =======  ===  ==========  ===========  ========  =============================
``lane_restart_2_0_below``  9, 16    18   20,405,841  24,991,422   88        pass
``lane_restart_2_0_above``  5, 9     18   7,927,382   10,284,471   35        pass
``gap_16_2_0``              5, 9     16   7,807,015   10,146,867   34        pass
``gap_14_2_0``              9, 16    14   9,752,314   12,185,331   39        restart symbol is not marked,
                                                                             as required
==========================  =======  ===  ==========  ===========  ========  =============================

The periods are the core and the lane period in model units. The gap of
16 cycles gives no unmarked restart pair at the release 2.0 ratio, so no
fault run can be made with it. ``gap_16_2_0`` records that it passes,
and ``gap_14_2_0`` is the fault run, with the longest gap that fails.

Trial runs
----------

These runs are not in the make file. Each took the settings of
``lane_restart`` with the periods and gap shown, on 4 threads, with the
lane restart model as in commit d5ec6ae, whose rules are those of commit
b0d2851. You can repeat one with, for example::

   make -C models BUILD=../build/trial \
     g15_MODEL=kamet_lane_restart \
     g15_SET="WORDS=2 TYPES=1 SKEW_CHANGES=false CORE_PERIOD=9 LANE_PERIOD=16 GAP=15" \
     ../build/trial/g15.pass

========  ======  ==============  ===  ==========  ========  ===============
fraction  ratio   8 symbols in    gap  states      time (s)  result
                  cycles
========  ======  ==============  ===  ==========  ========  ===============
13/8      1.625   13.0            14   14,214,298  58        pass
13/8      1.625   13.0            13   11,703,845  48        unmarked pair
14/8      1.75    14.0            16   16,128,082  66        pass
14/8      1.75    14.0            15   15,989,522  71        pass
15/8      1.875   15.0            16   17,732,116  69        pass
15/8      1.875   15.0            15   13,389,173  55        unmarked pair
16/8      2.0     16.0            16   7,961,670   36        unmarked pair
17/8      2.125   17.0            16   7,292,043   27        unmarked pair
16/9      1.7778  14.22           16   20,057,937  82        pass
16/9      1.7778  14.22           15   19,894,470  81        pass
16/9      1.7778  14.22           14   9,538,778   38        unmarked pair
9/5       1.8     14.4            15   7,750,524   33        pass
9/5       1.8     14.4            14   4,202,481   17        unmarked pair
25/14     1.7857  14.29           18   45,099,675  186       pass
========  ======  ==============  ===  ==========  ========  ===============

Two more trials took the settings of ``lane_loss`` (release 1.1, every
kind of lost symbol) with the gap of 18 cycles. Both pass, with both
cover statements met:

========  ==========  ===========  ========  ======
fraction  states      rules fired  time (s)  result
========  ==========  ===========  ========  ======
9/5       7,918,090   9,194,440    75        pass
16/9      19,727,393  22,048,758   172       pass
========  ==========  ===========  ========  ======

In every trial the restart pair loses its marks exactly when the gap is
no longer than 8 symbol periods. At 769 ps, 8 symbol periods are
10,973.6 ps, or 14.27 cycles. A gap of 14 cycles therefore fails, and 15
cycles or more hold. The gap of 18 holds with 3.7 cycles to spare and
the gap of 16 with 1.7 cycles. The interface specification (section
Lane alignment) asks for more than 9 symbol periods in all but the first
cycle of the gap and says that no shorter gap keeps the marks. The
model needs one symbol period and one cycle less, at 847 ps as well as
at 769 ps.

The 14/8 and 15/8 fractions, at the 1/8 cycle resolution of the release
1.x runs, disagree at a gap of 15 cycles. That is why the release 2.0
runs take 16/9 and 9/5. The closer fraction 25/14 passes with the gap
of 18 in 186 s, which is too near the limit of 300 s for ``RUNS``.

Trace of ``gap_14_2_0``
-----------------------

The run reports ``restart symbol is not marked`` after 9,752,314
states. Its trace starts at the release of the core reset, with level
lanes (skew 0, lane 1's edges at lane 0's) and both flushes held. Core
edges fall at 1 + 9k units, so one unit is 1/9 cycle (85.4 ps at 769
ps) and a lane symbol is 16 units. Both lanes see the same symbols at
the same edges:

=====  ======  ================================================================
unit   cycle   event
=====  ======  ================================================================
64     7.1     credit symbol of word 0 after 4 idle symbols, dropped, since
               the flush still holds both buffers
80     8.9     data symbol of word 0, stored, since both flushes ended
               between the two symbols
82     9.1     first core edge that samples the write pointers, 2 units
               (171 ps) after the store
96     10.7    first of 7 idle symbols, at 96, 112, ... 192
109    12.1    data symbols of word 0 reach the merge and are discarded. The
               link hold ends at the same edge
118    13.1    first of 14 cycles in which both buffers read empty
208    23.1    credit symbol of word 1 after 7 idle symbols, stored without a
               mark. A core edge falls at the same time and samples the old
               write pointers
224    24.9    data symbol of word 1, stored
235    26.1    14th empty cycle, the gap is complete
244    27.1    both credit symbols of word 1 reach the merge unmarked. The
               merge refuses the pair, resynchronizes and discards word 1
=====  ======  ================================================================

To replay it on the RTL at 769 ps and 1371.7 ps, you need these
conditions. Only the first symbol of word 1 goes unmarked, on both
lanes.

- Keep the lanes level. Any skew shortens the time in which both
  buffers read empty, and a gap of 14 cycles leaves only 0.27 cycle
  to lose.
- Let the merge discard a word that arrives after the flushes end,
  with the link hold over by the cycle in which that word's last symbols
  reach the merge. In the trace the flush cuts word 0, but a whole word
  serves as well.
- Send exactly 7 idle symbols on each lane after that word, then a
  credit word.
- Place the clocks so that the first core edge that samples the write
  pointer after the last symbol of word 0 is stored follows that store
  by at most 207.6 ps (0.27 cycle). Word 1's credit symbol is then
  stored 14.27 cycles later, late in a core cycle, and 14 empty cycles
  lie between the two. At other phases only 13 do.

With a copy of the merge whose gap is forced to 14 cycles, the model
predicts a refused restart pair and STATUS.lane_resync. With the RTL's
own gap at 769 ps, and with a gap of 16, it predicts that word 1 is
discarded like word 0, that STATUS.lane_resync stays clear, and that the
first credit word after a pause of at least 16 idle symbols restarts the
lanes.

Not run
-------

- The trace has not been replayed on the RTL. No testbench case exists
  for it yet, so the outcomes above are the model's predictions.
- The ratio 1.7837 itself, which needs far larger periods. The argument
  that a gap passing at 16/9 and 9/5 holds between them rests on the
  rule above, which the trials support but do not prove.
- The loss runs at the release 2.0 ratio are trials only and are not in
  ``RUNS``, which would take 4 more minutes with them.
- Skew changes, lane and transmit resets and start words, at any ratio
  (as for releases 1.0 and 1.1).
