Lost lane symbol case runs
==========================

The receive merge joins one symbol from each lane into a pair and two
pairs into a word. A symbol that the link below the block loses reads as
an idle symbol in its place. Release 1.0 then takes the lane's next
stored symbol as the missing one. Release 1.1 (the ECO 1 patches) makes
each capture unit follow the word phase of its lane and flag the symbol
after an idle that stands where a second symbol is due, so the merge
disagrees and resynchronizes. Four runs of the case testbench put the
faults listed under "Lost symbols" in the interface specification on
the receive lanes and check the outcome that it states for release 1.1.

Running the cases
-----------------

The release 1.1 design is a patched copy of ``rtl/`` and ``model/`` in
the build folder, which is never committed. ``tests/run_cases.sh --tree``
builds the case testbench against the RTL and the reference model of
such a copy:

.. code-block:: sh

   mkdir -p build/release_1_1
   cp -r rtl model build/release_1_1/
   patch -d build/release_1_1 -p1 < eco/eco1_rtl.patch
   patch -d build/release_1_1 -p1 < eco/eco1_test.patch
   tests/run_cases.sh --tree build/release_1_1
   tests/run_cases.sh

The first run builds in ``build/cases_release_1_1`` and the second, on
the repository's release 1.0 RTL, in ``build/cases``. Both run the
default list, which now ends with the four runs below. You can give
single runs as arguments, for example ``"+case=cut_one_lane +seed=13"``.

Link peer knob
--------------

The link peer loses one symbol of the next word of a chosen type when
``loss_lanes`` is set. It puts an idle symbol in the symbol's place, so
the capture unit sees no overflow, and clears the knob. With the knob
at 0 the peer sends as before.

=====================  ====================================================
field                  meaning
=====================  ====================================================
``loss_lanes``         bit 0 lane 0, bit 1 lane 1, 0 for no loss
``loss_second``        0 loses the first symbol of the word, 1 the second
``loss_code``          type of the word (start, credit or data)
``loss_index``         for a data word, its place in the segment (1 is the
                       transport header)
``losses``             count of losses made
``lost_word``          the word that lost a symbol
``after_loss_word``    the word sent right after it, with its code
                       (idle when the peer paused)
=====================  ====================================================

Cases
-----

CPorts 0 to 3 are connected with loads of 256, 200, 150 and 256 words,
so that a count added to the wrong CPort shows in its CREDITS. Each run
has four rounds. Before each round one lane is put 0 to 4 symbols behind
the other (lane 0 in even rounds, lane 1 in odd rounds).

====================================  ==================================================
run                                   fault
====================================  ==================================================
``+case=loss_lane0_first +seed=11``   Rounds 0 and 2: lane 0 loses the first symbol of
                                      a CPort 3 start word that cuts a CPort 0 segment
                                      short after 3 or more words. Rounds 1 and 3: lane
                                      0 loses the first symbol of a CPort 1 credit word
                                      inside a CPort 0 segment of 10 payload words.
``+case=loss_lane0_second +seed=12``  Rounds 0 and 2: lane 0 loses the second symbol of
                                      a CPort 1 credit word that is followed at once by
                                      a CPort 0 payload word with bits 15:0 at ``0902``
                                      (CPort 2 and its peer CPort 9). Rounds 1 and 3:
                                      lane 0 loses the second symbol of a CPort 3 start
                                      word, as above.
``+case=cut_one_lane +seed=13``       A payload word in the middle of a CPort 0 segment
                                      (not its first or last) has an idle symbol in
                                      place of its second symbol on lane 0 (rounds 0
                                      and 1) or lane 1 (rounds 2 and 3).
``+case=cut_both_lanes +seed=14``     The same on both lanes in every round.
====================================  ==================================================

Each run reads INFO once, and each round checks:

===============================================  ==============================================================
rule of the interface specification              check
===============================================  ==============================================================
INFO version of the release                      INFO bits 15:8 equal the version that the reference model
                                                 expects (1 for release 1.0, 2 with the test patch)
disagreement and resynchronization               STATUS.lane_resync is set once the faulty segment has been
                                                 sent, before the peer sends another start or credit symbol
no credit word applied                           CREDITS bits 8:0 of every connected CPort read as before the
                                                 fault
open segment dropped, cost returned              the block's credit words give CPort 0 exactly the cost in the
                                                 segment's transport header
segment dropped ahead of header decode           CPort 3 returns nothing for its discarded segment
never delivered, no word of mixed halves         no word reaches the engine between the fault and the checks,
                                                 and every later word matches the reference model
STATUS events                                    lane_resync must be set, rx_dropped may be, nothing else
merging resumes after the gap                    LINK bit 1 rises, traffic both ways on CPorts 0 to 3 drains,
                                                 and CREDITS, QUEUES and the returned credit agree with the
                                                 model
===============================================  ==============================================================

The credit that a discarded CPort 3 segment spent is lost until the next
connect, so CPort 3 is disconnected and connected again after each
start word round. The count of a discarded credit word is lost too, and
CPort 1 keeps its lower peer credit. The runs also check their own
stimulus: the peer made exactly one loss, on the intended word, and in
the credit rounds the word after the credit word is the intended payload
word.

Results
-------

Runs of ``tests/run_cases.sh`` at commit caf4830, on the release 1.0 RTL
and on the patched copy:

================================  ===========  ===========  =========  ========  ========
run                               release 1.0  release 1.1  simulated  wall 1.0  wall 1.1
================================  ===========  ===========  =========  ========  ========
``loss_lane0_first +seed=11``     pass         pass         19 us      0.48 s    0.48 s
``loss_lane0_second +seed=12``    fail         pass         19 us      2.80 s    0.48 s
``cut_one_lane +seed=13``         fail         pass         18 us      2.00 s    0.46 s
``cut_both_lanes +seed=14``       fail         pass         18 us      2.87 s    0.47 s
================================  ===========  ===========  =========  ========  ========

The simulated times are those of release 1.1. A failing run goes on to
its 40 us drain limit. On release 1.1 the fifteen case runs take 10.9 s
together. ``tests/run_bench.sh`` passes its 12 runs in 14.2 s with the
changed link peer on the release 1.0 RTL. That is 25.1 s for both, within
the 40 s of the bench rules. On release 1.0 the case runs take 16.5 s.

On release 1.1 the four cases also pass with seeds 15 to 34, 80 runs in
33 s, which are not in the default list.

Release 1.0 fails the three runs where the interface specification
expects it to. In ``loss_lane0_second`` the credit word takes bits 31:16
from the payload word, so its count of 18 goes to CPort 2:

.. code-block:: text

   ERROR at 4043.109 ns: round 0 (lane 0 2 symbols late): lane 0 loses the second symbol of a credit word: STATUS reads 00000000, lane_resync clear
   ERROR at 4313.109 ns: round 0 (lane 0 2 symbols late): lane 0 loses the second symbol of a credit word: CPort 2 peer credit 168, 150 before the lost symbol
   ERROR at 4403.109 ns: round 0 (lane 0 2 symbols late): lane 0 loses the second symbol of a credit word: CPort 0 returned 0 words for the dropped segment, expected 11
   ERROR at 4533.109 ns: STATUS read 00, must have 20, may have 08
   ERROR at 44818.435 ns: traffic did not drain within 40000 ns

In both cut runs the merge goes on one symbol off, so the segment stays
open and nothing is returned:

.. code-block:: text

   ERROR at 4773.109 ns: round 0 (lane 0 2 symbols late): lane 0 cuts a data word short: STATUS reads 00000000, lane_resync clear
   ERROR at 5163.109 ns: round 0 (lane 0 2 symbols late): lane 0 cuts a data word short: CPort 0 returned 0 words for the dropped segment, expected 27
   ERROR at 5253.109 ns: STATUS read 00, must have 20, may have 08
   ERROR at 45488.412 ns: traffic did not drain within 40000 ns
   ERROR at 45488.412 ns: CPort 0: 3 segments never reached the engine, first segment 51.7 -> 2a.0 tc0 bytes 256 eom 0

``cut_both_lanes +seed=14`` fails with the same lines (``returned 0
words ..., expected 15``). On release 1.0 the segment with mixed halves
is not delivered either, because its last word can complete only with
the first symbol of the next start or credit word, which disagrees.

Bad inputs
----------

``loss_lane0_first`` passes on both releases, so its checks were run on
copies of the merge, the link peer and the reference model outside the
repository, none of them committed. Each copy takes the place of one
file in the 1.1 file list:

.. code-block:: sh

   bad=/tmp/kamet_loss_bad
   mkdir -p $bad/first_pair
   sed 's/      disagree = capture0_ctrl != capture1_ctrl;/      disagree = 1'"'"'b0;/' \
     build/release_1_1/rtl/kamet_lane_merge.sv > $bad/merge_first_pair.sv
   sed "s|^build/release_1_1/rtl/kamet_lane_merge.sv|$bad/merge_first_pair.sv|" \
     build/cases_release_1_1/files.f > $bad/first_pair/files.f
   verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module kamet_cases_tb \
     --Mdir $bad/first_pair/obj -o kamet_cases_tb -f $bad/first_pair/files.f
   $bad/first_pair/obj/kamet_cases_tb +case=loss_lane0_first +seed=11 +period_ns=0.847

The other copies are made in the same way, from these edits:

.. code-block:: sh

   sed 's/      if (loss_lanes\[lane\]) begin/      if (loss_lanes[lane] \&\& lost_code != CODE_CREDIT) begin/' \
     tb/kamet_link_peer.sv > $bad/peer_credit_whole.sv
   sed 's/        lane_queue\[lane\]\[\$\] = {CODE_IDLE, 16.h0};//' tb/kamet_link_peer.sv > $bad/peer_no_loss.sv
   sed 's/        after_loss_word = word;/        after_loss_word = ~word;/' tb/kamet_link_peer.sv > $bad/peer_wrong_follow.sv
   sed 's/      if (loss_lanes != 0 \&\& code\[1\] == loss_code \&\&/      if (1'"'"'b0 \&\& code[1] == loss_code \&\&/' \
     tb/kamet_link_peer.sv > $bad/peer_never_armed.sv
   sed "s|^tb/kamet_link_peer.sv|$bad/peer_no_loss.sv|" build/cases_release_1_1/files.f > $bad/no_loss/files.f
   sed "s|^build/release_1_1/model/|model/|" build/cases_release_1_1/files.f > $bad/model_1_0/files.f


==================  ===================================================================  =========================================
copy                change                                                               checks that fail
==================  ===================================================================  =========================================
``first_pair``      the merge does not compare the codes of a first pair                 lane_resync, delivery, STATUS, drain
``no_loss``         the peer counts its losses but sends the symbol                      lane_resync, CPort 3 return, delivery,
                                                                                         STATUS
``credit_whole``    the peer sends a credit word whole                                   lane_resync, CREDITS, delivery, STATUS
``wrong_follow``    the peer notes the inverse of the word after a loss                  stimulus (word after the credit word)
``never_armed``     the peer never matches a word to the knob                            stimulus, and the rest as ``no_loss``
``model_1_0``       the release 1.1 RTL with the unpatched reference model (version 1)   INFO
==================  ===================================================================  =========================================

The merge without the first pair check takes lane 0's leftover data
symbol and lane 1's start symbol as a data word, and the open segment
completes with words of mixed halves:

.. code-block:: text

   ERROR at 4170.905 ns: egress delivers f01e27836ba268b9 for CPort 0, nothing expected
   ERROR at 4283.109 ns: round 0 (lane 0 2 symbols late): lane 0 loses the first symbol of a start word: STATUS reads 00000000, lane_resync clear
   ERROR at 4713.109 ns: round 0 (lane 0 2 symbols late): lane 0 loses the first symbol of a start word: 8 words reached the engine after the lost symbol
   ERROR at 4803.109 ns: STATUS read 00, must have 20, may have 18
   ERROR at 45698.468 ns: traffic did not drain within 40000 ns
   BENCH FAIL 21 errors in case loss_lane0_first

With the start word sent whole, the CPort 3 segment is delivered and
its cost returned:

.. code-block:: text

   ERROR at 4283.109 ns: round 0 (lane 0 2 symbols late): lane 0 loses the first symbol of a start word: STATUS reads 00000008, lane_resync clear
   ERROR at 4713.109 ns: round 0 (lane 0 2 symbols late): lane 0 loses the first symbol of a start word: CPort 3 returned 7 words for a segment discarded ahead of header decode
   ERROR at 4713.109 ns: round 0 (lane 0 2 symbols late): lane 0 loses the first symbol of a start word: 6 words reached the engine after the lost symbol

With the credit word sent whole, its count reaches CPort 1 and the
CPort 0 segment around it is delivered:

.. code-block:: text

   ERROR at 8566.835 ns: egress delivers 937ca8f861122523 for CPort 0, nothing expected
   ERROR at 8673.109 ns: round 1 (lane 1 2 symbols late): lane 0 loses the first symbol of a credit word: STATUS reads 00000000, lane_resync clear
   ERROR at 8853.109 ns: round 1 (lane 1 2 symbols late): lane 0 loses the first symbol of a credit word: CPort 1 peer credit 218, 200 before the lost symbol
   ERROR at 9083.109 ns: round 1 (lane 1 2 symbols late): lane 0 loses the first symbol of a credit word: 10 words reached the engine after the lost symbol
   ERROR at 9173.109 ns: STATUS read 00, must have 20, may have 08

In that run CPort 0 still returned the segment's 11 words, after the
engine took it, so the return check alone does not tell a drop from a
delivery. The delivery check does.

A wrong note of the word after a loss fails only the stimulus check, in
both credit rounds:

.. code-block:: text

   ERROR at 8539.669 ns: the credit word was followed by code 1 word 5a8880bfd90e265d, not word 4 of the segment
   ERROR at 16280.493 ns: the credit word was followed by code 1 word f325883d055dc6b8, not word 5 of the segment
   BENCH FAIL 2 errors in case loss_lane0_first

The knob that never fires trips the other stimulus checks first:

.. code-block:: text

   ERROR at 4938.169 ns: the peer did not finish sending after the lost symbol
   ERROR at 4938.169 ns: the peer made 0 losses, expected 1
   ERROR at 4938.169 ns: the peer took a symbol from 0000000000000000, not the CPort 3 start word

The unpatched reference model expects version 1 from the release 1.1
RTL:

.. code-block:: text

   ERROR at 173.109 ns: register 000 read 00000214, expected 00000114 (mask ffffffff)
   ERROR at 573.109 ns: INFO reads 00000214, expected version 1 and 20 CPorts
   BENCH FAIL 2 errors in case loss_lane0_first

Findings
--------

``credit_slip +seed=10`` fails on release 1.1. It expects the release
1.0 outcome of a lane 1 slip (no resynchronization until the next start
or credit symbol, and the slipped count applied), which the word phase
check now replaces by the outcome given under "Lost symbols":

.. code-block:: text

   ERROR at 1810.770 ns: CPort 0 returned 11 words of credit, only 0 are free
   ERROR at 1943.109 ns: STATUS reads 00000028 before a start or credit symbol followed the slip
   ERROR at 2033.109 ns: CPort 1 peer credit 255 after a connect with 255 and a slipped credit word of 1

That case must follow the release 1.1 rules before the sign-off lists
run on release 1.1. It passes on release 1.0. The ECO's test change
(``eco/eco1_test.patch``) now gives it the release 1.1 outcome: the
block resynchronizes at the credit word, discards it and keeps the CPort
at the credit that it was loaded with. That version passes on the
release 1.1 RTL and fails on the release 1.0 RTL, on the version, on
``STATUS reads 00000000 after the slip, without lane_resync`` and on
``CPort 1 peer credit 256 above the 255 words loaded``.

``cut_one_lane`` and ``cut_both_lanes`` were later given a last round
each that replays the lane restart model's release 1.0 traces
``cut_one_lane_1_0`` and ``cut_both_lanes_1_0`` at level lanes: a credit
word cut short on lane 1, or on both lanes, ahead of a segment's data
word. Run alone on the release 1.0 RTL (a copy with no other round),
they fail as the model predicts:

.. code-block:: text

   ERROR at 4913.109 ns: round 0 (level lanes): lane 1 cuts a credit word short: CPort 1 peer credit 214, 200 before the lost symbol
   ERROR at 4943.109 ns: round 0 (level lanes): both lanes cut a credit word short: CPort 2 peer credit 168, 150 before the lost symbol

Both cases, with the new rounds, pass on release 1.1. The model's third
trace, ``lost_second_1_0``, is the credit word round of
``loss_lane0_second``.

The register table says that QUEUES bits 24:16 include the words of an
open segment. The RTL counts a segment's reassembly words only from its
last word, since the write pointer moves with that word. A first version
of these cases read QUEUES after the fault, and on release 1.0 it read 0
for CPort 0 while that segment was still open (no resynchronization and
no return yet). The cases no longer read it, because the read can't fail
on either release.

The simulator evaluated ``u_peer.sending != null`` as false inside a
longer ``||`` condition, and the link peer's ``idle()`` returned 1, while
the same comparison on its own read true. The new cases compare handles
on their own. ``wait_peer_idle`` of the older cases calls ``idle()`` and
can end early for the same reason. That was not followed further.

Not run
-------

- A lost first symbol on lane 1, a lost first symbol of a data word
  (which neither release detects), and a lost symbol that is the last
  one before an idle run, whose disagreement comes with the next word.
- Losses during a link reset or while the lanes are not aligned.
- ``tests/run_bench.sh`` on release 1.1, since it takes no other tree.
- The coverage and mutant checks. The sign-off lists are not changed
  here, and the protocol model's traces of these faults were not yet
  available to compare with.
