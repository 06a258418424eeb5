Kamet-NTL design review
=======================

The plan's review worked concrete cases through it and reported each
fault with its failing case. The plan was changed as the fix column
says. A second review of the revised plan against the requirements gave
the five cases of the second table (R1 to R5), found by reading, with
nothing run. Later changes to the architecture get the same review.

The last column names the bench run (``+test=NAME``) or sign-off run
that must pass to close each finding. It records no result; the README
gives the results with the run that made each.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 34 14

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A 600-byte message is written into CPort 0 while CPort 0 sends its
       first segment. Its single-port queue must take a write every cycle
       and a read every 3.4 cycles (1.29 accesses a cycle), so words 32
       to 63 need at least 41 cycles, and 53 to 64 with the first plan's
       alternation, instead of 34.
     - high
     - The UTP side keeps the bank for a whole segment. The lane side
       catches up between segments from a 16-word transmit buffer and a
       24-word reassembly write buffer, while ingress ready or the egress
       holds (refined by R1).
     - bank_conflict, workload (segment_cycles)
   * - 2
     - In the same case ingress ready stayed high although the queue
       could take a word only every other cycle, so about 21 of 43
       words had nowhere to go.
     - high
     - ``utp_tx_ready`` is a register decided a cycle ahead, and it is
       also low in the catch-up cycles.
     - bank_conflict, with each accepted word checked
   * - 3
     - ``segment_cycles`` counted any 32 consecutive payload words, so a
       window across a segment boundary measured about 110 cycles of
       link time instead of the interface.
     - medium
     - The figure is taken per full segment, from its first payload word
       to its last.
     - workload (segment_cycles)
   * - 4
     - ``rst_tx_n`` in mid-traffic flushes launch buffers holding credit
       words worth 231 words and part of a granted segment. The peer's
       credit for that CPort stays 25 words short for good, below one
       full segment, and the cut segment leaks 33 more. A core reset
       does the same.
     - high
     - A reset of clk_core, of either receive lane or of the transmit
       domain is a link reset. All CPorts are disconnected, all queues
       and buffers are emptied, and credit is zero until a connect with
       fresh credit. A reset of hk_clk alone touches only the register
       port.
     - reset_core, reset_rx0, reset_rx1, reset_tx, reset_hk
   * - 5
     - ``rst_rx0_n`` during a segment flushes lane 0 only. Lane 1 keeps
       its symbols, so each later word joins halves of two words, and a
       false credit word can overrun the peer.
     - high
     - A receive lane reset flushes both capture buffers and the merge.
       The merge takes a word only when both lanes hold a symbol, and
       restarts only where both lanes agree (refined by R2).
     - reset_rx0, reset_rx1, lanes
   * - 6
     - With two launch buffers and two pointer synchronizers, the halves
       of the first word after idle can leave in different tx_clk
       cycles, and lane 1 then runs one symbol behind.
     - high
     - Both launch buffers are read with one read enable, asserted only
       when both hold a word.
     - lanes
   * - 7
     - A peer CPort write in mid-message sends the rest of the message to
       another CPort. A credit write of 256 while a credit word is in
       flight lets 74 words go past the peer's free space. A credit write
       in the cycle of a grant loses the decrement.
     - high
     - Peer, class and credit can be written only while the CPort is
       disconnected, and other writes are refused. Credit loads at
       connect, credit words for a disconnected CPort are discarded, and
       the interface specification orders same-cycle updates (disconnect
       refined by R4).
     - registers
   * - 8
     - A segment dropped by decode or reassembly returned no credit, so
       seven drops on one CPort left the peer 25 words, below one full
       segment, and the CPort stopped for good.
     - medium
     - A dropped segment is never committed, and the cost in its header
       goes back as credit (narrowed by R5).
     - drops
   * - 9
     - Receive data is valid only 300 ps past the lane clock at the pins.
       With 380 ps of insertion on rx_fclk, hold at the capture flops is
       106 ps short at SS, and passes only below about 280 ps.
     - high
     - The receive lane clocks stay under about 150 ps of insertion at
       SS, and each data path is matched to its clock within the 60 ps
       spread.
     - sign-off hold at SS and FF on the rx ports, receive spread script
       on the routed layout
   * - 10
     - The far clk_core sinks are about 305 um of clock wire from the
       port. At the platform's clock wire RC that is about 410 ps of
       insertion, over the 380 ps target, and OCV on the unshared path
       takes 32 ps of the 60 ps skew.
     - medium
     - The trunk runs on M6 and M7 with a double-width, double-spacing
       rule, planned at about 300 ps of insertion.
     - insertion and skew script on the routed clock tree
   * - 11
     - Two macro rows and a 30 um band need 114 um of height. The 63%
       outline is 115.25 um high at the estimate and falls below 114 um
       if the netlist comes out 7% smaller.
     - medium
     - The height follows from 63% and 4:1, and the middle band takes
       the rest, which must stay at least 20 um.
     - floorplan check in CI
   * - 12
     - The grant loop ran from eligibility through round robin, the
       credit select, the cost subtraction and the compare back to
       eligibility, about 26 levels or 0.85 to 1.2 ns at SS against
       about 700 ps.
     - medium
     - The loop holds only eligibility, class select, round robin and
       the pointer update. Credit and queue updates follow a cycle
       later, which segments of at least three words allow.
     - placed timing at SS on the arbiter paths, min_segments
   * - 13
     - The platform's SRAM model ORs each write into the old word and
       starts unknown, so a queue that wraps reads corrupted data.
     - note
     - The SRAM wrapper is simulated with the project's own model.
     - workload (queues wrap)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 34 14

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The engine stalls inside a UTP segment on a contested bank. The
       lane side could take the bank only at the end of a segment, and
       the buffer sizes assumed an engine that never stalls. A long
       stall at the egress overflows the reassembly write buffer and
       loses received words, and one at the ingress starves
       segmentation, so transmit can wait for good on an engine that
       waits for the link.
     - high
     - The lane side has the bank in every cycle in which the UTP side
       does not access it, stalls inside a segment included. The
       catch-up between segments is kept.
     - bank_conflict, workload (segment_cycles)
   * - R2
     - After a reset the two receive lanes restart one word apart and
       stay so, and each word joins halves of two words.
     - high
     - The merge discards every symbol until both capture buffers have
       been empty for 16 clk_core cycles (18 at 769 ps, see S1), which
       no lane restart time
       and skew can split, and then restarts only on a marked start or
       credit symbol on both lanes. It resynchronizes whenever the lanes
       disagree or a capture buffer overflowed. A first fix that marked
       symbols in each lane's own domain was shown by the protocol model
       to restart the lanes apart.
     - lanes, reset_rx0, second bench run restart_apart
   * - R3
     - A link reset in mid-message empties the queues, but the engine
       goes on with the rest of its message, which then leaves as if it
       were whole. On receive, the engine joins the fragment that it
       holds to the next message of the CPort.
     - high
     - The ``utp_link_reset_req`` and ``utp_link_reset_ack`` handshake.
       UTP transfers wait until it completes, and a message whose first
       word was discarded is discarded whole.
     - link_reset
   * - R4
     - A CPort without credit in mid-message cannot be disconnected,
       because its disconnect waits for a message boundary that it
       cannot reach.
     - medium
     - The disconnect takes effect at the next segment boundary and
       discards the queue, the reassembly buffer and the rest of the
       engine's open message.
     - registers
   * - R5
     - A segment with a wrong device ID that names a connected CPort
       returns its cost to the peer of that CPort, which did not spend it. The
       peer's credit grows past the free space, and it can overflow the
       buffer.
     - high
     - Credit for a dropped segment goes back only if the segment passed
       the device, CPort, connection and peer checks. The interface
       specification also requires the length and free-space checks.
     - drops

Block review
------------

A reading of the signed-off block at c331f0c found the nine faults below.
The last column names the run or test that decides each, and the status
stands at the commit that the README's figures come from.

.. list-table::
   :header-rows: 1
   :widths: 4 40 12 44

   * - no.
     - finding
     - status
     - run or test
   * - B1
     - Identical rebuilds were said to differ in placement and in global
       route overflow.
     - fixed
     - ``runs/repeatability.rst``: two clean rebuilds of one commit equal
       at every stage. The variance came from comparing builds of
       different commits and from a make call that restarted the layout
       over the routed repair stage's result, which the netlist copy's
       time stamp caused.
   * - B2
     - Scan shift hold at FF (1.9 ps), clk_core skew (59.0 ps) and the
       spread of receive lane 0 (51.5 ps) sat within a few ps of their
       limits.
     - fixed
     - ``runs/clock_margins.rst``: the capture flops on their own branch
       from the lane clock port, a bounded tree and SRAM clock buffers.
       Hold 14.9 ps, skew 43.2 ps, spread 36.9 / 26.0 ps with the
       earlier grid. With the M8 and M9 grid (sign-off at 2765554, two
       equal clean rebuilds): hold 10.7 ps, skew 51.4 ps, spread 39.4 /
       24.3 ps.
   * - B3
     - The transmit lanes were constrained with a multicycle path, an
       exception that the requirements do not allow there.
     - fixed
     - ``runs/clock_margins.rst``, transmit lanes: output delays against
       the forwarded clock's falling edge. The sign-off exceptions check
       passes with the crossings and reset exceptions alone.
   * - B4
     - The power grid draws straps on M5, M6 and M7, which the
       specification keeps for signals.
     - fixed
     - ``runs/power_grid.rst``: four grids were tried against the 18.9 mV
       budget. The chosen grid (387a727) has M9 pairs every 10.588 um,
       two M8 pairs across the middle band, M5 collectors under them and
       stacks from the rails and SRAM pins to M9. Sign-off IR is 8.2 mV
       on VDD and 7.1 mV on VSS, and M6 has 13% more routing capacity.
       Global routing ends 7 gcell edges over the reserve at the north
       SRAM row west of the centre (1 with the earlier grid), and
       detailed routing is clean. Narrower M9 pairs moved that
       bottleneck rather than removing it.
   * - B5
     - The credit return was measured from the engine's last word to the
       lane pins, not from the freeing read to the launch buffer.
     - fixed
     - ``tb/kamet_credit_check.sv`` in the min_segments run prints
       ``FIGURE credit_return_cycles 7`` (limit 8). The run with
       ``+credit_return_limit=5`` in ``tests/run_bench.sh`` must fail.
   * - B6
     - Four of 30 mutants survive: a reassembly write-buffer entry's
       disconnect match and commit address, and two that change only when
       a busy or room flag falls.
     - fixed
     - ``runs/mutants.rst``. The case runs ``flag_fall``,
       ``disconnect_buffered`` and ``launch_fill`` catch them. The second
       one first failed on the RTL and showed a reassembly commit that
       survived a disconnect in the same cycle, fixed at 9cacc66. The
       mutant check catches 30 of 30 and 20 of 20 in control logic at
       c8f218b, and each new check was seen to fail on a bad input.
   * - B7
     - The protocol model checks the proposed lane restart rule, not the
       rule that the merge implements.
     - fixed
     - ``lane_restart`` in ``make model`` passes (14.5 million states),
       and ``lane_restart_during_hold`` finds a restart on unmarked
       symbols. Its trace is the case run ``restart_during_hold``, and
       the slip that the model describes is ``credit_slip``
       (``runs/lane_restart.rst``). Both pass on the RTL, and a merge
       that counts the gap during the hold fails the first one. Skew
       changes, resets and a slip on lane 0 are not modelled.
   * - B8
     - Make targets, a CI step and a pending key named the equivalence
       tool outside ``tools/``.
     - fixed
     - Targets ``equivalence`` and ``equivalence-bad``, and the CI steps
       ``equivalence`` and ``equivalence-bad``.
   * - B9
     - The layout picture drew every routing layer and hid the floorplan.
     - fixed
     - ``doc/layout.png`` (cells coloured by unit, macros and fences
       outlined) and ``doc/clock_tree.png``, drawn by ``make
       layout-image`` from the run of the README's figures.
   * - B10
     - The forwarded clock checker of the testbench judged the transmit
       lanes from time 0, before the transmit reset had reached the
       launch flops. The gate-level runs from one random start failed on
       the layout of 16e649c.
     - fixed
     - ``runs/gatesim_reset.rst``: the checker starts at the third
       tx_clk edge with ``rst_tx_n`` low, as the interface document now
       states. The gate-level check passes 24 of 24 at 2765554, and a
       launch that puts the lanes out of step after reset still fails.

Review of release 1.0
---------------------

A reading of release 1.0 (commit 4c6e83a) found the faults below. The
fixes of the design are made in release 1.1, the layout ECO on the
routed database of release 1.0 (``runs/eco1.rst``), and the release 1.0
design stays as it was.

.. list-table::
   :header-rows: 1
   :widths: 4 40 12 44

   * - no.
     - finding
     - status
     - run or test
   * - C1
     - The lane restart model covered no lost symbol on lane 0 and no
       word cut short by an idle symbol. With one, the merge joins the
       halves of two words, and a credit word that loses its second
       symbol on lane 0 adds its count to the CPort that the next word's
       bits 15:0 name.
     - fixed in 1.1
     - The model's runs ``lane_loss`` (release 1.1) and the three
       release 1.0 fault runs (``models/README.rst``,
       ``runs/lane_faults_model.rst``). The case runs
       ``loss_lane0_first``, ``loss_lane0_second``, ``cut_one_lane`` and
       ``cut_both_lanes`` (``runs/lane_loss_cases.rst``) pass on release
       1.1, and the last three fail on release 1.0, where
       ``signoff/pending`` lists them.
   * - C2
     - The specification gave the cells 157 mW at the workload, where the
       release run's power report gives them 26.0 mW of 238.2 mW.
     - fixed
     - Specification, Static IR drop: the loads from the release run's
       report, and the rail current and drop along a rail from them.
   * - C3
     - The README's setup figure, 15.0 ps, is the window of transmit lane
       1 at its pins, not the worst register-to-register path (22.7 ps).
     - fixed
     - The README's table gives both, for each release.
   * - C4
     - The register table says that QUEUES bits 24:16 include the words
       of an open segment. The RTL counts a segment's words only from
       its last word, in both releases.
     - fixed in the interface specification, as an erratum of releases
       1.0, 1.1 and 2.0
     - Found by the lost-symbol case runs (``runs/lane_loss_cases.rst``).
       The register table now says what the RTL counts: the reassembly
       write pointer, and so QUEUES, moves only with a segment's last
       payload word. The RTL is kept because no software rule needs the
       open segment's words. Credit already covers every segment that
       the peer sends, and header decode checks each segment's cost
       against the same count, which holds every earlier segment,
       because only one segment is open at a time. No run reads
       QUEUES while a segment is open, so the corrected text rests on
       reading the RTL.

Review of release 1.1
---------------------

A reading of release 1.1 (commit 4466b6b) found C4 above still open in
every release, and one more fault.

.. list-table::
   :header-rows: 1
   :widths: 4 40 12 44

   * - no.
     - finding
     - status
     - run or test
   * - C5
     - The README's table of entry points said that ``make finish`` runs
       "the ECO stage". That is the flow's routed repair stage, while
       ECO now names ECO 1 of release 1.1.
     - fixed
     - The stage is ``make repair`` (``flow/repair.tcl``, results
       ``5_4_repair``), and the README, tool notes, review and run
       records call it the routed repair stage.

Review of the 1.30 GHz grade plan
---------------------------------

A reading of the plan for release 2.0, release 1.1 with clk_core at
769 ps, found the four faults below. Each was fixed in the plan, and
the last column gives the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 48

   * - no.
     - finding
     - severity
     - status
   * - S1
     - The plan kept the restart gap of 16 cycles. At 769 ps its last 15
       cycles take 11,535 ps, only 8.4 symbol periods, so a restart pair
       after a pause of about 8 or 9 idle symbols can be unmarked and
       refused. The gap is now derived from the core period, 18 cycles
       at 769 ps (17 x 769 ps = 13,073 ps, 9.5 symbol periods).
     - high
     - fixed: release 2.0 derives the gap, 18 cycles at 769 ps.
       Closed as overstated: the failing case itself does not occur,
       because the restart pair stays marked after any idle run of more
       than 8 symbol periods, so release 1.1's gap of 16 holds at 769 ps.
       The two runs that the finding asked for, a failure of release 1.1
       at 769 ps and a model run with 16 cycles that shows the fault,
       rested on that premise and are closed without being made. The
       check's proof is the short-gap runs and the runs below 700 ps. The case run
       ``restart_pause`` of the grade's bench, with peer pauses of 7, 8,
       9 and 16 idle symbols at skews of 0 and 4, passes on release 2.0
       and also on release 1.1's RTL at 769 ps, and release 1.1's gap of
       16 first fails between 700 and 680 ps
       (``runs/grade_restart_case.rst``). The lane restart model at the
       2.0 ratio, bracketed by 16/9 and 9/5, passes with 18 cycles and
       with 16, and finds the unmarked pair with 14
       (``runs/lane_restart_grade.rst``). An unmarked pair needs a run
       of at most 7 idle symbols, so the gap must only outlast 8 symbol
       periods, and the plan's rule of 9 keeps a margin.
   * - S2
     - The plan left the scan ports' functional budget at 40% of the
       chain clock. On the clk_core chains that is 308 ps at 769 ps, 31
       ps less than in release 1.1, while every other port budget is
       kept. The grade gives the scan ports 44.2% of their chain clock,
       340 of 769 ps, the UTP ports' budget.
     - medium
     - fixed: the grade's constraints give the scan ports 44.22% of
       their chain clock, and the grade's sign-off ``sdc`` check passes
       (``runs/grade_1300.rst``)
   * - S3
     - The plan held release 1.1's outline by area alone. The flow
       solves the die from the netlist's area at 63% utilization, so a
       netlist that synthesis sizes differently for 769 ps moves the
       die, and the pins with it, off release 1.1's 493.34 x 122.04 um.
     - medium
     - fixed: the grade's sign-off passes the goals on die width and
       height (493.344 x 122.04 um) and ``frozen`` finds 0 changes of
       ports, pins, pin order and outline against release 1.1's final
       DEF (``runs/grade_1300.rst``)
   * - S4
     - The plan gave each SRAM 2.2 mW for the IR analysis. The 2.0 mW
       of release 1.1 scaled with the clock is 2.0 x 847 / 769 = 2.203
       mW, so the grade counts 2.21 mW.
     - note
     - fixed: the grade's sign-off ``ir`` check counts 2.21 mW for each
       SRAM and passes with 2.54% on VDD and 2.06% on VSS
       (``runs/grade_1300.rst``)

Review of the power recovery plan
---------------------------------

A reading of the plan for release 2.1, release 2.0 with one clock gate
for each SRAM (architecture, Release 2.1: power recovery of release
2.0), found the power arithmetic right and the three faults below. Each
was fixed in the plan, and the last column gives the run that covers it
(``runs/power_recovery.rst``, release 2.1's sign-off build).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 48

   * - no.
     - finding
     - severity
     - status
   * - P1
     - The gate wrapper's small gate cell driving an SRAM clock pin
       (25 fF) gives about 180 ps of delay and a 330 to 385 ps edge at
       SS, over the SRAM's 227 ps transition limit; SRAM insertion would
       be about 440 ps against 380, and each SRAM input would lose about
       65 ps of hold at FF. The clock tree hooks expect each SRAM clock
       net to be a port, so the flow stops at the first gated SRAM.
     - high
     - fixed: each gate stands beside its SRAM in a wrapper of its own
       with the kit's fast gate at twice the smallest drive, and drives
       the pin through the strong SRAM clock buffer of releases 1.x and
       2.0. The hooks set the gates aside before the tree, hang each on
       the register tree through a feed buffer of its own at a tree
       buffer, and balance the SRAM arrivals against the registers'
       mean. At SS the SRAM clock pins see at most 24.0 ps of edge
       (15.1 ps at FF), the SRAMs are clocked on average 1.1 ps before
       the registers (231.2 to 252.0 ps against 230.7 to 256.8 ps),
       clk_core insertion is 256.8 ps and skew 49.1 ps with the SRAM
       pins counted, and FF hold at the SRAM inputs is 15.3 ps
       (``make sram-gate-stage`` and ``make clock-insertion``; sign-off
       electrical, clocks and slack pass)
   * - P2
     - The plan credited a threshold voltage lever with 5.8 mW of
       leakage, but 5.16 mW of it is the SRAMs' own; the cells leak
       about 0.7 mW.
     - medium
     - fixed: leakage is no lever. The per-instance power report of
       release 2.0's sign-off run gives 5.16 mW of SRAM leakage and 0.67
       mW of cell leakage (``make power-parts``)
   * - P3
     - The plan cited the SRAM read class as cover for the gate stage,
       but that class ends at the SRAM read paths; the gate's enable path
       ends at the gate's enable pin, and the risks are FF hold at the
       SRAM inputs and slew at the SRAM clock pins.
     - medium
     - fixed: the gate enables are the class ``sram_clock_gate`` of
       ``make path-classes``, worst at 124.0 ps on the routed
       database with 0 failing endpoints, and the gate stage's figures
       are those of P1

Review of the spare cell plan
-----------------------------

A reading of the plan for release 2.2, release 2.1 with spare cells and
a metal-only ECO stage rehearsed on a test change (architecture, Release
2.2: spare cells for metal-only ECOs), against the flow's hooks and
checks as built, found area, power, IR drop, insertion and the lock of a
configuration that includes another's locked limits in order, and the
five faults below. Each was fixed in the plan, and the last column gives
the run that covers it (``runs/spare_cells.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 48

   * - no.
     - finding
     - severity
     - status
   * - R1
     - Spare flops with every input tied and left off the chains fail the
       floorplan check, which wants every flop to be a scan flop on a
       chain with its scan enable on the ``scan_en`` tree, and the stitch
       hook stops on a scan flop without a clock; islands added after
       stitching stay off the chains.
     - high
     - fixed: the islands are made in the post-global-placement hook
       before the chains are stitched, and each spare flop is a scan flop
       with its clock on its domain's clock, its scan enable on
       ``scan_en`` and only its data input tied. On release 2.2's build
       the floorplan and scan check passes with all 78 spare flops on
       the 12 chains, and the scan shift simulation passes through every
       chain (``make GRADE=1300_spare place-check own-checks``)
   * - R2
     - Copying the changed registers' whole fan-in cones, as ECO 1 did,
       needs far more gates than the islands hold: a read data bit's cone
       is its whole select tree, and synthesis of the patched RTL maps
       the untouched logic anew.
     - high
     - fixed: the patch is the logic between the nets that the routed
       and the patched netlists share by function, with the smallest
       rewiring inside the routed cone where that cut is large, mapped
       onto the spare kinds alone. The rehearsal's patch takes 20 spare
       gates and 2 spare flops, against 102 gates for the plain cut at
       the first shared nets, and its netlist is proved equal to the
       patched RTL (``make eco-patch``, ``make rehearsal-equivalence``)
   * - R3
     - One gate of each kind per island, taken nearest first for each
       gate, strings a ten-gate change over three or four islands about
       30 um apart. ECO 1's gates along a long wire lost up to 224 ps of
       setup, the tightest classes have 22 to 54 ps, and no island held
       a cell to fix FF hold (8.9 ps).
     - medium
     - fixed: each island holds two of each common kind, two buffers and
       a hold buffer, and each cone of the patch takes the one or two
       islands nearest its registers. In the rehearsal the counter's cone takes
       two islands 19.7 um apart and each read data cone one island 6.4
       and 13.2 um from its pin. The first rehearsal build missed setup
       by 5.9 ps at SS on the two counter flops; with a repair buffer on
       the cut, swaps of equal AOI22 and OAI22 inputs and a 10 ps aim in
       the stage's own timing, the rehearsal's sign-off run at 600d1dd
       ends SIGNOFF PASS with setup +1.8 ps at SS and hold 14.0 ps at FF
       (``runs/spare_cells.rst``). Hold repair with spare hold buffers
       was not needed, so it is not exercised (open)
   * - R4
     - Tying off a flop that the change leaves dead breaks its scan chain
       and takes a sink off a balanced clock leaf, so the chain trace and
       the scan shift target fail.
     - medium
     - fixed: a dead flop keeps its clock, scan enable, scan input and
       place in its chain, and only its data input is tied. The rehearsal's change leaves
       two gates dead and no flop, so this rule is written in the ECO
       stage but not exercised (open); the chain trace and the scan shift
       simulation pass on the rehearsal's database
   * - R5
     - Built as ``GRADE=1300_lp`` with spares, release 2.2 would write
       into release 2.1's build folder, whose final DEF is release 2.2's
       frozen start, and a grade named only ``spare`` loses the clock
       period and the SRAM clock gates, which the grade table keys on.
     - medium
     - fixed: release 2.2 is the grade ``1300_spare``, with its own
       build folder and configuration, and spare insertion is a flow
       setting that only that grade sets. Its sign-off's ``frozen``
       check finds no change of ports, pins, pin order and outline
       against release 2.1's final DEF, and releases 1.0 to 2.1 rebuild
       from this flow with final DEFs equal to their release runs'

Review of the 16-CPort derivative plan
--------------------------------------

A reading of the plan for release 3.0, release 2.2 at 16 CPorts in an
outline of its own (architecture, Release 3.0: the 16-CPort derivative),
against the RTL top, the benches, the outline, grid and grade scripts and
the checks as built, found the outline arithmetic, pin counts, spare count
and power estimate in order, and the five findings below. Four changed
the plan and one was not adopted. The last column gives the run that
covers each (``runs/derivative_c16.rst``). The reading also noted that the
specification's pin table gave 170 north pins at 20 CPorts, where the
count is 154 + N; the table now reads so.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 48

   * - no.
     - finding
     - severity
     - status
   * - D1
     - The top sets ``NUM_CPORTS = 20`` as a plain parameter, while the
       sign-off builds, simulates and proves the RTL at its defaults with
       the design description's defines, and no bench may override a
       design parameter. A 16-CPort netlist would be compared with the
       20-CPort RTL.
     - high
     - fixed: the default comes from the define ``KAMET_NUM_CPORTS``
       (default 20), which the grade table sets for the derivative and
       which synthesis, the equivalence reference, the four-state reset
       run, the design description and the three benches read. The
       synthesized netlists of releases 1.0, 1.1 (the ECO reference),
       2.0, 2.1, 2.2 and the rehearsal are byte-equal to release 2.2's
       release run. The derivative's sign-off design item finds no
       override of a design parameter, its benches pass at 16 and its
       final netlist is proved equal to the RTL
   * - D2
     - The grid script placed its two M8 pairs at fixed offsets for the
       20-CPort band, so that in the derivative's band of about 23 um the
       second pair would lie over the north SRAM row.
     - high
     - fixed: the grid script finds the band, columns and pin channels by
       query. M8 keeps the 20-CPort distances from the rows (one pair
       where two do not fit), the M9 pitch is a quarter of the column
       pair pitch, and its offset is the first from 10.0 um that puts a
       whole VSS and VDD pair the SRAM halo inside every pin channel. The
       derivative's first pass placed the pair by its edge where the
       grid tool takes its centre, so a VSS strap lay 0.6 um over an SRAM
       and VSS dropped 3.13%. In the second pass the VSS straps of three
       channels stood 0.002 to 0.006 um off the halo, where the grid tool
       made only 48 of their 78 rail stacks, and VSS dropped 3.47%. The
       third pass keeps the pairs 0.032 um clear of the halo too, every
       rail of every channel has its stack, DRC passes and IR is 1.54%
       on VDD and 1.63% on VSS. The floorplan check now counts the rail
       stacks per channel. The 20-CPort grades' floorplan DEFs are
       unchanged
   * - D3
     - The outline script overwrote the solved outline with the 20-CPort
       freeze for every grade, and the floorplan check accepted only 63.0
       +/- 0.5%.
     - medium
     - fixed: the frozen core (rows and sites) and the utilization
       target are entries of the grade table, read by the outline script
       and the floorplan check. The derivative's outline was solved from
       its first netlist and is frozen after its first full pass
   * - D4
     - The cell figure of the limits (106,000) is twice the estimate, so
       the size check would not catch a netlist far past the estimate.
     - medium
     - not adopted, as for the 1.30 GHz grade. The derivative's counts
       are recorded against the estimate of about 53,000 placed cells
   * - D5
     - The Makefile, the grade include, the flow settings and the checks
       chose the SRAM clock gates, the settings files and the spare check
       by patterns on the grade's name, so a grade named ``c16`` would
       build ungated SRAM clocks without stacks, feed buffers or spares.
     - medium
     - fixed: one grade table gives period, CPort count, gates, settings
       files, spare islands, utilization and frozen outline. The
       derivative builds 32 gated SRAM clocks, frees the stacks of 12
       SRAMs next to the centre and places 33 spare islands, and its
       spare check runs. Releases 1.0 to 2.2 give the same design
       descriptions, netlists and floorplan DEFs
