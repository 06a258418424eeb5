Restart pause case at the 769 ps grade
======================================

After a disagreement or a link reset the receive merge discards symbols
until both capture buffers have read empty for a gap of clk_core cycles,
and then restarts on the next pair if both symbols are marked start or
credit symbols of one code. A capture unit marks the first symbol that it
stores after at least 8 idle symbols. The gap is derived from the core
period: 16 cycles at 847 ps (releases 1.0 and 1.1) and 18 cycles at
769 ps (release 2.0, built with ``KAMET_CORE_PERIOD_PS=769``). Release
1.1 run at 769 ps keeps the gap of 16 cycles, which is 12,304 ps instead
of 13,552 ps. The case ``restart_pause`` sends pauses around the marking
run and the pause that the interface specification promises, and checks
what that specification states for them.

Running the case
----------------

The case has a bench top of its own, ``kamet_grade_cases_tb``, which
reuses the link peer, the engine, the register driver, the forwarded
clock check and the reference model unchanged. ``tests/run_grade_cases.sh``
builds it against a source copy and runs it at a given core period:

.. code-block:: sh

   make GRADE=1180 eco1-source
   tests/run_grade_cases.sh --tree build/eco1/source --period 0.769
   tests/run_grade_cases.sh --tree build/eco1/source --define KAMET_CORE_PERIOD_PS=769 --period 0.769
   tests/run_grade_cases.sh --tree build/eco1/source --period 0.847

The first line lays out release 1.1 (the repository's sources with both
ECO 1 patches). The runs are release 1.1 at 769 ps, release 2.0, and
release 1.1 at its own period. Each build goes to
``build/grade_cases/<copy>[_<define>]`` and takes about 20 s with four
threads. Without run arguments the script runs seeds 1 to 3. You can give
runs as arguments, for example ``"+case=restart_pause +seed=7"``.

The case
--------

CPorts 0 to 3 are connected with 256 words of credit. Each run has six
rounds:

=======  =================  ==================================
round    how the lanes       skew at the pins
         stop merging
=======  =================  ==================================
0        disagreement        level lanes
1        transmit reset      level lanes
2        disagreement        lane 0 four symbols late
3        transmit reset      lane 0 four symbols late
4        disagreement        lane 1 four symbols late
5        transmit reset      lane 1 four symbols late
=======  =================  ==================================

The disagreement is a raw word whose first symbols carry start on lane 0
and credit on lane 1. The transmit reset is a pulse of 25 to 40 tx_clk
cycles on ``rst_tx_n``. In both cases the peer then sends a busy stream
of credit words for CPort 9, which is never connected, with at most 2
idle symbols between words, so that no gap can form. STATUS is cleared
under the stream and LINK bit 1 must read low.

The peer then sends the pause train, each pause followed by one CPort 9
credit word and enough of the stream to read LINK:

- five pauses of 7 idle symbols, the longest run that leaves the next
  symbol unmarked. Five of them meet the core clock at five phases.
- a pause of 8 idle symbols, the shortest run that marks the next symbol,
- a pause of 9 idle symbols, one more than the marking run,
- the promised pause of 16 idle symbols (the interface specification,
  section Lane alignment: "After a disagreement, merging resumes at the
  first pause in the peer's traffic of at least 16 idle symbols").

After the promised pause the peer sends one segment to each of CPorts 0
to 3 in the disagreement rounds, or a CPort 9 credit word after the
transmit reset, when every CPort is disconnected. The stream follows at
once, so that a refused restart would leave LINK bit 1 low. A bench
monitor counts the idle runs at both lanes' pins, and the run checks that
they are exactly 7, 7, 7, 7, 7, 8, 9 and 16.

Skews 0 and 4 are both ends of the range that section Lane alignment
allows. Both lanes take their turn as the late one. The skew is set
while the peer is idle and holds for the whole round.

Each round checks:

============================================  ==================================================
rule of the interface specification           check
============================================  ==================================================
merging resumes at the first pause of at      LINK bit 1 reads high after the promised pause,
least 16 idle symbols                         with the stream running
a word after the gap is always taken (both    STATUS.lane_resync stays clear from the clear
first symbols are marked)                     under the stream to the end of the train, since a
                                              refused restart pair counts as a disagreement
restart after a link reset sets no            as above, in the transmit reset rounds
STATUS.lane_resync
lanes stay aligned without faults             once a LINK read in the train is high, every later
                                              one is high
no segment of a connected CPort is lost       the four segments after the promised pause reach
                                              the engine, and so does later traffic both ways
credit comes back in full                     after the drain, CREDITS and QUEUES of CPorts 0 to
                                              3 agree with the reference model and each peer
                                              holds 256 words of credit
connect after a link reset                    CPort 0 connects with a load of 100 to 200 words,
                                              and a credit word right after it adds its count
============================================  ==================================================

Pause lengths
-------------

A lane carrying a pause of P idle symbols stores the symbols on either
side (P + 1) symbol periods apart. At level lanes both buffers read empty
between the clk_core edges at which those two symbols reach the merge.
With one lane s symbols late, the common empty stretch shrinks to
(P + 1 - s) periods. In the simulator a stored symbol always reaches the
merge at the third clk_core edge after it is stored, so a gap of G
cycles can complete only where (P + 1 - s) periods exceed G cycles, and
always completes where they reach G + 1 cycles. With the symbol period
of 1371.7 ps this gives:

=====================  ====  ========  ========================  ========================
build                  gap   gap (ps)  shortest pause that can   shortest pause that can
                                       restart, level lanes      restart, skew 4
=====================  ====  ========  ========================  ========================
release 1.1 at 847 ps  16    13,552    9                         13
release 1.1 at 769 ps  16    12,304    8                         12
release 2.0 at 769 ps  18    13,842    10                        14
=====================  ====  ========  ========================  ========================

A copy of the bench at commit 9d6f8bb with a train of 10 to 15 idle
symbols, which is not committed, agreed with this table over seeds 1 to
10. At a skew of 4, release 2.0 restarted after 14 in every round, and
release 1.1 after 12 or 13 at 769 ps and after 13 or 14 at 847 ps, so
the promised pause has 2 symbols to spare in release 2.0. The train of 7
to 9 idle symbols therefore restarts release 1.1 at 769 ps at level
lanes, and releases 2.0 and 1.1 at 847 ps mostly only at the promised
pause. That leaves the promised pause something to prove in every skewed
round and in every round of release 2.0.

Results
-------

Runs of ``tests/run_grade_cases.sh`` at commit 9d6f8bb, seeds 1 to 3
(the default list) and then seeds 1 to 10:

=====================  ======  ============  ========================  ==============  =============
build                  define  seeds 1 to 3  restarts after (idle      wall per run    seeds 1 to 10
                                             symbols, rounds 0 to 5)
=====================  ======  ============  ========================  ==============  =============
release 1.1 at 769 ps  none    3 pass        9 9 16 16 16 16           0.48 to 0.72 s  10 pass
release 2.0 at 769 ps  769     3 pass        16 16 16 16 16 16         0.54 to 0.77 s  10 pass
release 1.1 at 847 ps  none    3 pass        16 16 16 16 16 16         0.75 to 0.82 s  10 pass
=====================  ======  ============  ========================  ==============  =============

Each run simulates 27 to 29 us. The three default runs take 2 to 3 s
together in every build. With seeds 4 to 10, release 1.1 at 847 ps
restarted after the pause of 9 in one level round of seeds 6, 7 and 10.
Release 1.1 at 769 ps restarted after 9 in both level rounds of every
seed and never after 8, which needs a phase window of about 40 ps in
the 769 ps cycle.

Release 1.1 at 769 ps was expected to fail this case and does not. A
restart pair can be unmarked only after a run of at most 7 idle symbols,
when the lane's two stored symbols are at most 8 periods (10,974 ps)
apart. Their arrivals at the merge are then at most 15 cycles apart at
769 ps, which leaves at most 14 empty cycles, and the gap needs 16. With
the 2 to 4 cycles that section Lane alignment allows from store to merge,
the arrivals are at most 12,512 ps (16 cycles) apart, which still leaves
only 15. The section's own derivation asks that each lane be idle for
more than 9 symbol periods, which gives 18 cycles at 769 ps. The mark
needs only more than 8, because stored symbols lie on the lane's symbol
grid. Under the section's rules
the gap of 16 cycles is therefore long enough at 769 ps by one cycle, and
the 18 cycles of release 2.0 add margin. No failing lines exist for
release 1.1 at 769 ps.

Proof of the check
------------------

Because the expected failure did not come, the same copy was built with a
core period define that does not match the clock, so that the gap is too
short for 769 ps. ``KAMET_CORE_PERIOD_PS=1000`` gives 14 cycles and
``1100`` gives 13. Both are run at ``--period 0.769``:

==============================  =====  ============  =============
build                           gap    seeds 1 to 3  seeds 1 to 10
==============================  =====  ============  =============
define 1000, run at 769 ps      14     3 fail        8 fail
define 1100, run at 769 ps      13     3 fail        10 fail
==============================  =====  ============  =============

In both, a gap completes inside a run of 7 idle symbols at level lanes,
the unmarked restart pair is refused, and the lanes restart at the pause
of 8. Seed 1 with the gap of 14 cycles:

.. code-block:: text

   [3403.7 ns] restart_pause: round 0: disagreement, level lanes
   [4394.2 ns] restart_pause: restart at pause 6 of 7 in the train, after 8 idle symbols
   [4803.1 ns] restart_pause: STATUS reads 00000028
   ERROR at 4803.109 ns: STATUS.lane_resync set by pauses without a fault, so a restart pair after a gap was refused (STATUS 00000028)
   ERROR at 4803.109 ns: STATUS read 28, must have 00, may have 08

With the gap of 13 cycles the same two errors follow in round 1 (at
8413.109 ns) as well. No segment is lost in these builds, because
everything before the promised pause is a credit word for a CPort that
is not connected. The refusal is visible only as STATUS.lane_resync.

Sign-off runs
-------------

The release 2.0 configuration runs extra benches under coverage, mutants
and gate-level simulation. A configuration in the build folder that
lists only this bench beside the design's own was run with
``--only coverage`` on the release 2.0 design description (define
``KAMET_CORE_PERIOD_PS=769``, ``+period_ns=0.769`` last). The three runs
passed with the same restarts as above, and the check took 81 s.
``--only bench`` runs the design's own bench alone, so it does not show
this bench.

Not run
-------

- Skew changes during a pause. Section Lane alignment allows them at an
  idle run, but with a change of 8 symbols the lanes see runs of 12 and
  20 for a pause of 16, and the specification does not say which pause
  the promise counts.
- A spread of store-to-merge latency in hardware. The simulator gives
  every symbol the same latency, so the margins in the hardware case rest
  on the reasoning above, not on a run.
- The restart of release 1.1 at 769 ps after a pause of 8, which the
  table allows in a phase window of about 40 ps, did not occur in 20
  level rounds.
- Gate-level and mutant runs of this bench, and the locked case bench on
  release 2.0.

Release 1.1's gap at faster core clocks
---------------------------------------

Release 1.1's sources were also run at faster core periods without the
define, so with the gap of 16 cycles, and once with the rule of release
2.0 at the fastest of them (commit 0cc21b2, seeds 1 to 3):

==============================  =====  ============
build                           gap    seeds 1 to 3
==============================  =====  ============
release 1.1 at 700 ps           16     3 pass
release 1.1 at 680 ps           16     2 pass, 1 fail
release 1.1 at 660 ps           16     3 fail
release 1.1 at 640 ps           16     3 fail
define 640, run at 640 ps       21     3 pass
==============================  =====  ============

The failing runs give the same lines as the short gaps above, for
example at 640 ps:

.. code-block:: text

   ERROR at 4943.109 ns: STATUS.lane_resync set by pauses without a fault, so a restart pair after a gap was refused (STATUS 00000028)

So the gap of 16 cycles first fails between 700 and 680 ps in the
simulator, where a stored symbol always reaches the merge three cycles
after it is stored, and the gap that the RTL derives from the period
passes at 640 ps. At 769 ps the case passes on both releases, and the
check's proof is the failure of the gap of 16 at 680 ps and below and of
the short gaps at 769 ps.

Release 2.0 at 847 ps
---------------------

Release 2.0's gap of 18 cycles lasts longer at a slower core clock, so
the promised pause of 16 idle symbols was run on release 2.0 at 847 ps
too (define 769, --period 0.847, commit 34c6a8c): seeds 1 to 7 pass,
so release 2.0 keeps the promise at 1.18 GHz, as the integration notes
say.
