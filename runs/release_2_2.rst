Release 2.2
===========

Release 2.2 of Kamet-NTL is commit d609e23: release 2.1 with 624 spare
cells in its base layers, and the metal-only ECO stage rehearsed on a
test change (``runs/spare_cells.rst``). This record describes its
release run: the rebuild from nothing, the sign-off of releases 1.0,
1.1, 2.0, 2.1 and 2.2, the rehearsal, the hand-off views of release 2.2
and its release bars.

How it was run
--------------

A clean clone of the repository was made beside the folder that holds
the specification's locked files, with ``build/`` a link to an empty
folder, so that every result was rebuilt from committed files and the
sign-off's ``lock`` check compared the locked files in every run. The
thread count was the Makefile's pinned 8. The commands ran one after the
other on 2026-12-24 (UTC), by one script that logged their times.

The clone started at 5f775e3. While ``make signoff-2.0`` ran, it was
moved forward to 600d1dd, whose one change is the ECO stage's script
(``flow/spare_eco.tcl``), and while ``make signoff-2.1`` ran to
d609e23, which adds only the rehearsal's rows of the sign-off record.
Neither file is read by the builds of releases 1.0 to 2.2, so the first
two commands ran on the same inputs as at d609e23; every later command
ran at d609e23.

Other work ran on the machine throughout: the ECO stage's development
and a sign-off run of the rehearsal in the working build until 06:52,
and a CI rehearsal in another clone from 06:53 to 08:28. The load
reached 30 on 15 cores, so the times are up to three times those of
release 2.1's run.

==================================================================  ========  ========  ==============================
command                                                             started   minutes   verdict
==================================================================  ========  ========  ==============================
``make signoff``                                                    04:23:44  74.4      release 1.0 SIGNOFF OPEN (27
                                                                                        passed, open on its listed
                                                                                        misses); release 1.1 SIGNOFF
                                                                                        PASS, 30 passed; every own
                                                                                        check passed on both
``make signoff-2.0``                                                05:38:08  63.0      release 2.0 SIGNOFF PASS, 30
                                                                                        passed; every own check
                                                                                        passed
``make signoff-2.1``                                                06:41:13  50.0      release 2.1 SIGNOFF PASS, 30
                                                                                        passed; every own check and
                                                                                        the final netlist's
                                                                                        equivalence (21 s) passed
``make signoff-2.2``                                                07:31:15  49.3      release 2.2 SIGNOFF PASS, 30
                                                                                        passed; every own check and
                                                                                        the final netlist's
                                                                                        equivalence passed
``make rehearsal-signoff``                                          08:20:37  37.4      rehearsal SIGNOFF PASS, 30
                                                                                        passed; every own check and
                                                                                        the ECO netlist's
                                                                                        equivalence (78 s) passed
``make handoff``                                                    08:58:03  2.2       every view of release 2.2
                                                                                        written and read back,
                                                                                        "hand-off views pass"
``signoff run signoff/kamet_ntl_1300_spare.toml --release``         09:00:20  25.5      SIGNOFF PASS, 30 passed
==================================================================  ========  ========  ==============================

The record check compared each configuration's figures with its rows in
``runs/signoff.csv`` and passed 18 of 18 items for each of the six
configurations, so releases 1.0 to 2.1 rebuilt with their recorded
figures. Release 2.2's final DEF of this run is byte-equal to that of
the working build made at 5f775e3 the same morning. The machine had been
replaced since release 2.1's run, so no earlier DEF of releases 1.0 to
2.1 was at hand to compare with.

Sign-off excerpt
----------------

::

    SIGNOFF OPEN kamet_ntl (not signed off): 27 passed; open: coverage, mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kamet_ntl_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS kamet_ntl_1300: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS kamet_ntl_1300_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS kamet_ntl_1300_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS kamet_ntl_1300_spare_rehearsal: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff run signoff/kamet_ntl_1300_spare.toml --release``, with
``--out build/signoff/release``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 340 s
    PASS  frozen       4 of 4 items passed, 357 s
    PASS  clocks       34 of 34 items passed, 968 s
    PASS  drc          3 of 3 items passed, 1288 s
    PASS  mutants      2 of 2 items passed, 1334 s
    PASS  ir           2 of 2 items passed, 1516 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kamet_ntl_1300_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

Hand-off
--------

``make handoff`` wrote release 2.2's GDS, abstract LEF, Liberty and SPEF
for each corner (each corner's view in a session of its own), netlist,
both mode SDCs and the lane reports, and read each back; the slow view
gives clk_core a clock-to-output of 467.1 ps over 88 outputs, the fast
view 273.3 ps.

Spare cells
-----------

The flow adds 624 spare cells in 39 islands of 16 after global
placement. One island stands inside each of the 5 fences with its flops
on the fence's clock, and 34 stand where the function cells are
densest. Spare flops are scan flops on their domain's clock tree and
chains. The spare check of the sign-off build (``make GRADE=1300_spare
spare-cells``, ``runs/spare_cells.rst``) gave:

======================================  ==============================================
figure                                  value
======================================  ==============================================
spare cells                             624 in 39 islands, 75.6 um2, 0.98% of the
                                        placed cells
kinds in each island                    2 INVx2, 2 BUFx2, 1 HB1xp67, 2 NAND2x1,
                                        2 NOR2x1, 1 AOI22x1, 1 OAI22x1, 1 XOR2x2,
                                        2 SDFHx1, 1 TIEHIx1, 1 TIELOx1 (RVT)
islands in fences                       5, one in each, flops on rx_fclk0, rx_fclk1,
                                        tx_clk (2) and hk_clk
farthest function cell from an island   35.8 um in the middle band and centre (aim
                                        30 um), 73.7 um in the pin channels, 17.7 to
                                        23.6 um inside the fences
rehearsal change                        20 spare gates, 2 spare flops and 3 spare
                                        buffers, with 0 cells added, removed, moved or
                                        resized and 56 nets rerouted on M1 to M7
                                        (SIGNOFF PASS, setup +1.8 ps at SS)
======================================  ==============================================

Commits after the release
-------------------------

The commits from d609e23 to 9fd0a26 change documents, run records, CI,
the equivalence runner's rerun of a proof without an answer, the
``equivalence-bad`` target and the rehearsal's CI target
(``runs/proofs_and_ci.rst``). None of them changes the sources,
constraints or flow settings of a release, or a step of its layout
flow.
