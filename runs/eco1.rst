ECO 1 (release 1.1)
===================

Release 1.1 is release 1.0 with one layout ECO on its routed database.
It changes two things that the interface specification gives under
Revisions: INFO bits 15:8 read version 0x02, and each capture unit
flags a symbol lost in the middle of a word (Lane alignment, Lost
symbols). The RTL of release 1.0 and the scripts that build its
database are unchanged. The RTL change is ``eco/eco1_rtl.patch`` and the
test change ``eco/eco1_test.patch``. ``make eco1-source`` applies both
to a copy under ``build/eco1/source``, and ``make eco1-synth``
synthesizes the copy as the reference of the equivalence checks.

The change and the cells it needs
---------------------------------

The count below was derived from the RTL difference before the first
ECO run, and it is the bound of the goal ``cells_added``.

=====================================  =======================================================  =====
change                                 logic                                                    cells
=====================================  =======================================================  =====
INFO bit 8 loses the version term      read data 8 AND NOT (INFO access)                        1
INFO bit 9 gains it                    read data 9 OR (read data 8 AND INFO access)             1
INFO access carried to the register    a buffer beside the decode register and an inverter      2
port                                   beside the register port's read muxes
word phase, per capture unit           one scan register (second symbol due) and its next       2 x 2
                                       state, ``(ctrl[1] OR (ctrl[0] AND NOT due)) AND NOT
                                       reset``
lost symbol flag, per capture unit     ``overflow`` also set by ``due AND idle AND NOT          2 x 2
                                       reset``: one NOR3 and one AO21 ahead of its D pin
total                                                                                           12
=====================================  =======================================================  =====

Synthesis of the patched copy is no measure of the change: it gives
51,764 cells against 51,659 for release 1.0, because the new register
and the new constant move the mapping of logic that the change does not
touch (105 cells more at the top level, 6 fewer in one capture unit and
2 more in the other).

The ECO stage
-------------

``make eco1`` runs ``flow/eco1.tcl`` on ``6_final.odb`` of release 1.0.
The script locks every cell of the start, finds each object by query
(registers by their RTL names, the read data muxes by structure, and the
flags' D pins), adds the 12 cells and wires them, and places each new
cell on a run of abutting fill cells whose widths add up to the cell's
width, as near its loads as such a run lies. The fill cells of that run
are taken out, so no other cell moves and no fill is added. A cell of a
fenced unit (the capture units) takes a run inside its fence and joins
the fence's group, and every other cell a run outside all fences. The
new registers take the names that synthesis gave them in the patched
copy, so that the equivalence checks pair them with their reference.
Each is a scan flop on its lane's chain, stitched in just ahead of the
``overflow`` flag, so the two receive lane chains grow from 376 to 377
flops and every register of the block stays on a chain. Only the
nets whose pins changed lose their wires, and global routing (in one
incremental session) and detailed routing then draw them again.
``make eco1-finish`` runs the flow's final stage on the result, as for
release 1.0, and writes the DEF, netlist, SPEF and GDS of release 1.1.

The whole ECO stage takes 12 s, and the final stage 30 s.

Placement of the version logic
------------------------------

The read data of INFO reach the register port at the west end of the
block from the decode in the centre, over about 230 um of wire that
repair buffered in two places. The first two tries put the version
gates elsewhere than at its end:

=======================================================  ===============================  ========================
where the version gates stood                            read data 9 setup slack (SS)     verdict
=======================================================  ===============================  ========================
release 1.0, no ECO                                      63.7 ps                          met
at the middle of the gates' pins, halfway along          -224.1 ps                        missed
the wire
at the decode in the centre, ahead of the repeaters      -47.6 ps                         missed
(an AND2 and a NAND2 on the late read data)
beside the register port's muxes, with the INFO access   met; the worst path of the       met
carried across by a buffer (the ECO as built)            design stays the transmit lane
                                                         window (11.2 ps in the ECO
                                                         stage's own timing)
=======================================================  ===============================  ========================

In the second try the gates drove 16 fF of the long wire with a slew of
131 ps, and the path also went through both new gates. The INFO access
comes from a register and is early, so carrying it across costs
nothing, while the read data keep their repeaters and meet only one
gate at the end.

Sign-off run
------------

``make signoff ECO1_SIGNOFF_ARGS=--record`` ran at commit d40314a from an
empty build folder, at the pinned 8 threads, in 34.3 minutes. It rebuilt
release 1.0, signed it off, ran the project's checks on it, then built
the ECO from the patched copy and signed off release 1.1 with its own
configuration, ``signoff/kamet_ntl_eco1.toml``:

.. code-block:: text

   SIGNOFF OPEN kamet_ntl (not signed off): 27 passed; open: coverage, mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 280 s
           note: clock_tree: frozen.except allows 2 changes
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS kamet_ntl_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release 1.0 is open only on the three lost-symbol case runs that its RTL
fails, as ``signoff/pending`` lists (the interface specification, Lost
symbols). Every other check passed, and its layout equals that of its
release run. The project's checks passed on both databases.
``runs/signoff_excerpt_eco1.txt`` holds the ECO's sign-off lines, and
``--record`` wrote its 16 figures to ``runs/signoff.csv``.

The frozen check compared the final layout of release 1.1 with the final
DEF of release 1.0: ports, pins, pin order, outline and placement are
unchanged, and the clock tree only gained the two new registers as
sinks, which ``[frozen] except`` names. The 21 fill cells that the new
cells replaced do not count as removed cells.

Figures
-------

============================  ======================  ======================
figure                        release 1.0             release 1.1
============================  ======================  ======================
cells added                   \-                      12 (goal: at most 12)
cells moved, removed,         \-                      0, 0, 0 (goal: 0 moved)
resized
fill cells given up           \-                      21
nets rerouted                 \-                      35 of 69,897 (goal: at
                                                      most 698)
placed cells                  66,096                  66,108
setup, func SS                15.0 ps                 15.0 ps
(transmit lane 1 window)
setup, func SS, worst         22.7 ps                 22.7 ps
register to register
setup, scan_shift SS          314.1 ps                313.1 ps
hold, func SS / FF            10.7 / 12.7 ps          10.7 / 12.7 ps
hold, scan_shift SS / FF      34.1 / 12.7 ps          34.1 / 12.7 ps
clk_core insertion, skew      286.0, 51.4 ps          286.3, 51.7 ps
rx_fclk0 insertion            111.0 ps                111.1 ps
static IR drop, VDD / VSS     8.2 / 7.1 mV            8.2 / 7.1 mV
power at the workload         238.2 mW                238.2 mW
coverage, lines / branches    not taken (the three    99.8% / 99.8%
                              case runs fail)
mutants, all / control        not taken               30 of 30 / 20 of 20
DRC, LVS                      pass                    pass
============================  ======================  ======================

The release 1.0 column is from the same run, which rebuilt release 1.0
equal to its release run. Its coverage and mutant counts can't be taken,
because a case run that fails stops both checks. The ECO's own timing
after routing (the router's extraction, both corners loaded) gave a worst
setup slack of 11.2 ps and a worst hold slack of 9.6 ps, the same as the
routed release 1.0 design before its final stage.

Equivalence
-----------

The ECO's netlist was proved equal to the patched RTL by the project's
own proof (``make eco1-equivalence``, functional mode with ``scan_en``
held at 0) in 11 s, on the database of the sign-off run above. The sign-off equiv check (the final netlist against the
synthesis of the patched copy) and rtl check (against the patched RTL)
passed in the run above.

What was not run
----------------

- The ECO was not tried on a start other than the release 1.0 database.
  The script checks the structures that it relies on (exactly one data
  input on each of the two read data muxes, an inverter on the output of
  each register whose value it takes, the registers it names) and stops
  where they differ.
- No hold repair runs in the ECO stage. The new paths met hold with
  margin, and the sign-off hold slacks are those of release 1.0.
