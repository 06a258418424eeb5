Release 2.3
===========

Release 2.3 of Kamet-NTL is commit 56edc3e: release 2.2 laid out anew on
the fix 1 sources, in which a word on the transmit lanes ends with its
second symbols at a link reset and the receive egress reads ahead, so
that segments of every size leave at least at the link rate (run record
"Fix 1"). It keeps release 2.2's outline, pins, pin order, supply
straps, settings and spare islands. This record describes its release
run: the rebuild from nothing, its sign-off, the project's checks, the
equivalence of its final netlist, its hand-off views and its release
bars.

How it was run
--------------

A clean clone of the repository at 56edc3e was made beside the folder
that holds the specification's locked files, with an empty ``build/``,
so that every result was rebuilt from committed files and the
sign-off's ``lock`` check compared the locked file in every run. The
thread count was the Makefile's pinned 8. The commands ran one after the
other on 2026-12-25 (UTC), by one script that logged their times. No
other run shared the machine.

=================================================================  ========  ========  ==============================
command                                                            started   minutes   verdict
=================================================================  ========  ========  ==============================
``make signoff-2.3``                                               12:57:04  60.8      release 2.2's final DEF built
                                                                                       for the frozen start; release
                                                                                       2.3 SIGNOFF PASS, 30 passed;
                                                                                       every own check and the final
                                                                                       netlist's equivalence (25 s)
                                                                                       passed
``make handoff``                                                   13:57:55  3.2       every view of release 2.3
                                                                                       written and read back,
                                                                                       "hand-off views pass"
``signoff run signoff/kamet_ntl_1300_fix.toml --release``          14:01:07  30.1      SIGNOFF PASS, 30 passed
=================================================================  ========  ========  ==============================

The record check compared the run's figures with release 2.3's rows in
``runs/signoff.csv`` and passed 18 of 18 items. The final DEF and the
synthesized netlist of this run are byte-equal to those of the sign-off
build of the run record "Fix 1" (MD5 f9d59a0f and e6edafae), and
release 2.2's final DEF, built here as the frozen start, is byte-equal
to the build of release 2.2 made from 909094b at the start of the same
day (MD5 8c0624f2).

Sign-off excerpt
----------------

``make signoff-2.3``::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 618 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kamet_ntl_1300_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff run signoff/kamet_ntl_1300_fix.toml --release``, with
``--out build/signoff/release``::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  bench        19 of 19 items passed, 318 s
    PASS  slack        36 of 36 items passed, 495 s
    PASS  frozen       4 of 4 items passed, 523 s
    PASS  clocks       34 of 34 items passed, 1408 s
    PASS  gatesim      24 of 24 items passed, 1574 s
    PASS  mutants      2 of 2 items passed, 1581 s
    PASS  ir           2 of 2 items passed, 1672 s
    PASS  drc          3 of 3 items passed, 1783 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kamet_ntl_1300_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults

Hand-off
--------

``make handoff`` wrote release 2.3's GDS, abstract LEF, Liberty and SPEF
for each corner (each corner's view in a session of its own), netlist,
both mode SDCs and the lane reports, and read each back. The views give
clk_core a clock-to-output of 476.4 ps at SS and 278.2 ps at FF, tx_clk
155.6 and 89.0 ps, and hk_clk 235.7 and 115.2 ps. The lane reports pass
with receive spreads of 29.2 and 21.7 ps and transmit skews of 32.8 and
39.3 ps.

Not run
-------

- Releases 1.0 to 2.1 were not rebuilt in this run, and neither were
  release 2.2's sign-off, checks or rehearsal; only release 2.2's final
  DEF was built, as the frozen start.
- Release 3.0 is not part of this release.
