Lost symbols in the lane restart model
======================================

The lane restart model now lets the link lose one symbol, which the lane
reads as an idle symbol in its place. Four kinds of loss are modelled,
as the interface specification lists them in section Lost symbols:

===========  ================================================================
constant     symbol lost
===========  ================================================================
LOSE_FIRST   first symbol of a start or credit word, on lane 0
LOSE_SECOND  second symbol of a start or credit word, on lane 0
CUT_ONE      second symbol of a word on lane 1, or of a data word on lane 0
CUT_BOTH     second symbol of any word, on both lanes
===========  ================================================================

``PHASE_CHECK`` selects the release. With it set, each capture unit
follows the word phase of its lane and flags the next stored symbol when
an idle symbol comes where a second symbol is due (release 1.1). Without
it the capture units are those of release 1.0. The peer sends 3 words,
credit or data words, and a data word never comes first. Its first word
follows a pause of 16 idle symbols after the link hold, so that word is
the restart pair, and a lost symbol is never in the last word, which
leaves a word after every loss to show the restart after the gap.

Results
-------

The release 1.1 run passes with every kind of loss at every skew from 0
to 4 symbols. In release 1.0 the loss of a first symbol is caught, as
the interface specification says, and each loss of a second symbol lets
the merge emit a word joined from two words:

===========  ========================  ==============================  ==============================
fault        release 1.0 run           release 1.0                     release 1.1 (``lane_loss``)
===========  ========================  ==============================  ==============================
LOSE_FIRST   ``lost_first_1_0``        passes, disagreement at the     passes
                                       first pair
LOSE_SECOND  ``lost_second_1_0``       joined word, credit to another  passes, flagged symbol at the
                                       CPort                           second pair
CUT_ONE      ``cut_one_lane_1_0``      joined word                     passes, flagged symbol at the
                                                                       second pair
CUT_BOTH     ``cut_both_lanes_1_0``    joined word, credit to another  passes, flagged symbols at the
                                       CPort                           second pair
===========  ========================  ==============================  ==============================

The three release 1.0 runs stop at the word check:

.. code-block:: text

   lost_second_1_0: found: Assertion failed: ../build/model/lost_second_1_0.m:436.3-70: merged word joins halves of different words or symbols
   cut_one_lane_1_0: found: Assertion failed: ../build/model/cut_one_lane_1_0.m:436.3-70: merged word joins halves of different words or symbols
   cut_both_lanes_1_0: found: Assertion failed: ../build/model/cut_both_lanes_1_0.m:436.3-70: merged word joins halves of different words or symbols

The figures of every run are on the protocol models' page.

Traces
------

The three counterexamples share their start. You can replay them on the
RTL as follows:

1. Release the core reset with both lanes idle and level (skew 0). In
   the model's trace the link hold ends 12 clk_core cycles later, and
   the merge has seen its gap after 16 more.
2. Keep both lanes idle. Once LINK bit 1 is high, write DEVICE and
   connect CPorts 0 and 1, each with a CREDIT of 100. The merge waits
   for its restart pair meanwhile, so the length of this pause does not
   matter as long as it holds at least 16 idle symbols after the link
   hold. The trace sends after 24 symbol periods.
3. Send credit word 0 and, back to back, data word 1. One of their
   symbols is replaced by an idle symbol, as listed below. Credit word 0
   is the restart pair, and both its first symbols are marked.
4. After at least 16 idle symbols, send credit word 2.

The fields below make each outcome visible in the CREDITS registers.
DEVICE is 0x12 and the peer device 0x34. CPorts 0 and 1 are each
connected to the peer CPort with the same number:

=============  =====================================  ============  ============
word           fields                                 lane 0        lane 1
=============  =====================================  ============  ============
credit word 0  destination 0x12 CPort 0, source       0x3412,       0x0008,
               0x34 CPort 0, 8 words                  0x0000        0x0000
data word 1    0x0000_5a5a_0000_0101 (a lone data     0x0101,       0x5a5a,
               word, or a payload word)               0x0000        0x0000
credit word 2  as credit word 0, 4 words              0x3412,       0x0004,
                                                      0x0000        0x0000
=============  =====================================  ============  ============

Expected peer credit (CREDITS bits 8:0) after credit word 2 and the gap
that follows it:

====================  =======  ========  ========  =====================================
trace                 release  CPort 0   CPort 1   STATUS.lane_resync
====================  =======  ========  ========  =====================================
lost_second_1_0       1.0      100       108       set by credit word 2
cut_one_lane_1_0      1.0      108       100       set by credit word 2
cut_both_lanes_1_0    1.0      100       108       set by credit word 2
any of the three      1.1      104       100       set by data word 1
====================  =======  ========  ========  =====================================

In the symbol sequences, ``C0a`` and ``C0b`` are the first and second
symbols of credit word 0, ``D1a`` and ``D1b`` those of data word 1,
``*`` marks a marked symbol, and ``x`` is the idle symbol in place of
the lost one. Each lane carries idle symbols before and after.

Lane 0 loses the credit word's second symbol (``lost_second_1_0``)
  ::

     lane 0:  C0a*  x    D1a  D1b
     lane 1:  C0a*  C0b  D1a  D1b

  Release 1.0 pairs ``D1a`` with ``C0b`` as the second pair. Both carry
  ``01``, so the merge emits the credit word with bits 31:16 taken from
  data word 1 (0x0101). It is applied to CPort 1 with 8 words, and CPort
  0 gets nothing. The rules broken are that a credit word is applied
  only with both halves from one sent word, never to another CPort, and
  that no word with halves of two words is emitted. Lane 0 is now one
  symbol ahead. Credit word 2 meets ``D1b`` on lane 1 in a second pair,
  disagrees and is dropped, with STATUS.lane_resync set.

  Release 1.1 flags ``D1a``, because an idle symbol came where the
  credit word's second symbol was due. The merge resynchronizes at the
  second pair and sets STATUS.lane_resync, and neither CPort's peer
  credit changes. Credit word 2 restarts the lanes after the gap and
  adds 4 words to CPort 0. In both releases data word 1 never reaches
  header decode as a word of its own.

Lane 1 loses the credit word's second symbol (``cut_one_lane_1_0``)
  ::

     lane 0:  C0a*  C0b  D1a  D1b
     lane 1:  C0a*  x    D1a  D1b

  Release 1.0 emits the credit word with bits 63:48 taken from bits
  47:32 of data word 1 (0x5a5a). Its count and IDs are intact, so the
  RTL applies 8 words to CPort 0, but the word joins halves of two words.
  This is the case of the ``credit_slip`` case run. Lane 1 is now one
  symbol behind, and credit word 2 disagrees and is dropped with
  STATUS.lane_resync set.

  Release 1.1 flags ``D1a`` on lane 1, and the outcome is that of the
  trace above.

Both lanes lose the credit word's second symbol (``cut_both_lanes_1_0``)
  ::

     lane 0:  C0a*  x    D1a  D1b
     lane 1:  C0a*  x    D1a  D1b

  Release 1.0 emits the credit word with bits 31:16 from data word 1
  (0x0101) and bits 63:48 from its bits 47:32 (0x5a5a), and applies 8
  words to CPort 1. Both lanes are now one symbol off the word boundary,
  and the first symbols of credit word 2 arrive as a second pair, so it
  disagrees and is dropped with STATUS.lane_resync set.

  Release 1.1 flags ``D1a`` on both lanes, and the outcome is that of
  the first trace.

In every trace the model stops at the joined word. What follows it in
release 1.0, and the release 1.1 outcome, is read from the lane merge
and the capture unit and from section Lost symbols of the interface
specification. It is not a model result.

Not covered
-----------

- The traces are those found first, at skew 0 and with credit words.
  ``lane_loss`` checks release 1.1 at every skew up to 4 symbols and
  with data words cut short as well, but no release 1.0 trace was taken
  at another skew or with a data word as the word that loses a symbol.
- The loss of a data word's first symbol, which neither release
  detects.
- Start words, more than one lost symbol, and a lost symbol in the last
  word before a long idle run, where the merge waits for the next word.
- The case run ``credit_slip`` of the second testbench makes the
  ``cut_one_lane_1_0`` trace inside a segment and expects the release
  1.0 outcome (the credit word applied, STATUS.lane_resync clear until
  the next start or credit symbol). With the word phase check the credit
  word is dropped at its second pair, so that case run has to expect the
  release 1.1 outcome once the capture units carry the check. It was not
  run here.
