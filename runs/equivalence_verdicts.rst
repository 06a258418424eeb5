Equivalence verdicts on unchanged files
=======================================

Kamet-NTL's layout netlists are proved equal to the RTL by the
equivalence prover through ``tools/equivalence.sh``. On 2026-12-24 the
rehearsal netlist's proof (release 2.2's metal-only ECO against the
patched RTL) passed in 78 s in the release run and in 87 s in the
working build (``rel22_build`` and ``main_build`` under
``/var/cache/kamet_ntl``, ``grade1300_spare/rehearsal/checks/equivalence``)
and then ended without an answer (exit 2) in nine later runs of
byte-equal files. The wrong-register proof of ``make equivalence-bad``
ended with exit 2 after 900 to 1,100 s on most runs and with exit 1
once. This record finds what ends those runs,
tests whether a step budget, the thread count or the hints make the
verdict repeatable, and gives the change to the runner. The prover's
name and settings are in the document "Tools", section "Repeatability of
the equivalence verdict".

Every run below used copies in ``/var/cache/kamet_ntl/eqprobe``. The
rehearsal's inputs are byte-equal to the release run's folder, whose
proof passed in 78 s, and the wrong-register inputs to those of the CI
rehearsal's build at 3910989, whose proof ended with exit 2 after 896 s.
Each run had 4 threads and the 1,800 s wall budget unless the table says
otherwise, and at most 8 threads ran at a time.

What ends a run without an answer
---------------------------------

The search ends these runs by itself. None of them reached its wall
budget or ran short of memory. The prover's report names no budget, the
rehearsal's runs stopped after 319 to 439 s of their 1,800 s and the
wrong-register runs after 896 to 1,084 s, and no run used more than
2.1 GB of the machine's 48 GB. Every one of them gives the same reason,
that no relation between the registers was found.

The passing and failing reports of the rehearsal agree up to the search
for that relation. In both, the prover's first pass, which follows the
synthesis stages given as hints, stops with 66,965 compare points
undecided at its last step, from the synthesized netlist to the ECO
netlist, and it does so with either synthesis's stages first. What
follows is a search whose steps are bounded by time and shared between
threads. One
of its steps, a simulation that looks for registers that hold still,
always stops after about 23 s, whatever the wall budget, and on the same
files it completed 153, 297 or 478 simulation runs. Runs of the same
files then end with 21,712, 5,374 or 0 points left undecided. None of
the 38 runs of the rehearsal on the evening of 2026-12-24 passed, so the
path that the earlier passes took was not traced.

The step budget
---------------

The prover offers a step budget beside the wall budget. It does not make
the verdict repeatable, for two reasons:

- Under a step budget the prover leaves out its first pass along the
  synthesis stages. Without that pass the release 2.2 final netlist,
  which passes in 25 to 37 s under the wall budget, ended with exit 2
  after 1.96 billion of its 5 billion steps, and so did every other
  netlist tried.
- The steps counted differ between runs of the same files, at 4 threads
  (1,520,222,105 and 1,469,407,335) and at one (1,169,233,203 and
  1,181,804,689), and so do the points left undecided. Two more runs at
  one thread had the kernel's random source held fixed for the prover
  (its random calls refused under ``strace`` and ``/dev/urandom`` bound
  to a fixed file in a mount namespace of their own). They still counted
  1,336,559,323 and 1,293,004,730 steps, and their traces first part
  where the prover reports the budget left before a step whose work is
  the same in both. So the count depends on timing as well as on the
  work done. The prover reads the CPU time of each of its threads
  from ``/proc`` about every 80 ms.

The runner keeps the wall budget, and has no step budget setting.

Runs of the prover on the same files
------------------------------------

These runs called the prover directly on a copy of the runner's job, in
the folders named below under ``/var/cache/kamet_ntl/eqprobe``, between
20:20 and 22:04 UTC on 2026-12-24. That folder's ``results.txt`` gives
each run's start but for p01, p02, r01 and r02, which started between
20:20 and 20:25. The trace of each run is in its folder's
``verbose.txt``, or ``time.txt`` for r01 and r02.

=============  =================  =============================  =======  =======  =====  ========================
folder         netlist            settings                       threads  verdict  time   what ended it
=============  =================  =============================  =======  =======  =====  ========================
r01            rehearsal          wall budget, two at a time     4        exit 2   358 s  the search
r02            rehearsal          the same                       4        exit 2   342 s  the search
r03_reh        rehearsal          wall budget                    4        exit 2   319 s  the search
r04_reh        rehearsal          wall budget                    4        exit 2   320 s  the search
r06_reh_w3600  rehearsal          wall budget 3,600 s            4        exit 2   363 s  the search
r05_reh_pin2   rehearsal          4 threads on 2 cores           4        exit 2   373 s  the search
h01_reh_rev    rehearsal          hints in the other order       4        exit 2   392 s  the search
h02_reh_s2     rehearsal          release 2.2's stages alone     4        exit 2   385 s  the search
m01_reh_moved  rehearsal          moved registers alone          4        exit 2   67 s   the search
s02_reh        rehearsal          step budget 5e9                4        exit 2   210 s  the search, 1.52e9 steps
s05_reh        rehearsal          the same, again                4        exit 2   197 s  the search, 1.47e9 steps
s03_reh        rehearsal          step budget 5e9                2        exit 2   224 s  the search, 1.18e9 steps
s06_reh_t1     rehearsal          step budget 5e9                1        exit 2   195 s  the search, 1.17e9 steps
s07_reh_t1     rehearsal          the same, again                1        exit 2   199 s  the search, 1.18e9 steps
f01_reh_t1     rehearsal          the same, random source fixed  1        exit 2   234 s  the search, 1.34e9 steps
f02_reh_t1     rehearsal          the same, again                1        exit 2   227 s  the search, 1.29e9 steps
p02            release 2.2 final  wall budget                    4        pass     26 s
p01            release 2.2 final  step budget 1e9                4        exit 2   104 s  the step budget
s01_route      release 2.2 final  step budget 5e9                4        exit 2   261 s  the search, 1.96e9 steps
s04_bad        wrong register     step budget 5e9                4        exit 2   252 s  the search, 1.79e9 steps
=============  =================  =============================  =======  =======  =====  ========================

The earlier runs of the rehearsal at 1, 2 and 4 threads
(``/var/cache/kamet_ntl/exp2``) ended with exit 2 as well. No job
setting of the prover chooses a seed.

Kept certificates
-----------------

The prover can keep the certificate of a pass and check it later without
a search. The runner now does so. A pass leaves its certificate in the
proof's folder, and the next run in that folder checks it first. The
check reads only the files, the job and the certificate, so the same
files give the same verdict. A certificate that does not fit the files
is refused, as one of release 2.2's final netlist was when checked
against the rehearsal netlist (exit 2 after 2 to 3 s), and the runner
then searches as before. The certificate of release 2.2's final netlist
takes 30 MB of the proof's folder. The runner also prints what ended
each run that did not pass.

Runs of the changed runner
--------------------------

Each call below ran ``tools/equivalence.sh`` with the settings of
``make equivalence`` and ``make rehearsal-equivalence`` (4 threads,
1,800 s, two runs at most) in its own folder under
``/var/cache/kamet_ntl/eqprobe/demo``, and ``EQUIV_TRIES=1`` for the
wrong-register netlist as ``make equivalence-bad`` gives it. The two
lanes of calls started at 21:12 UTC and 21:13 UTC on 2026-12-24. The
runner's comments and its handling of a relative certificate folder were
changed at 21:38, and the calls marked "final runner" ran that version.

=================  ==========================  ======================  ===========  ========================
netlist            call                        verdict                 time         what ended it
=================  ==========================  ======================  ===========  ========================
release 2.2 final  first, empty folder         PASS                    35 s
release 2.2 final  second, same folder         PASS, kept certificate  12 s         no search
release 2.2 final  final runner, empty folder  PASS                    28 s
release 2.2 final  final runner, same folder   PASS, kept certificate  11 s         no search
rehearsal          first                       FAIL, exit 2 in run 2   386 + 428 s  the search, in both runs
rehearsal          second                      FAIL, exit 2 in run 2   371 + 340 s  the search, in both runs
rehearsal          third                       FAIL, exit 2 in run 2   357 + 366 s  the search, in both runs
wrong register     one run                     FAIL, exit 2            1,084 s      the search
=================  ==========================  ======================  ===========  ========================

The runner's lines for the wrong-register netlist were::

   equivalence: proving, at most 1800 s (run 1 of at most 1)
   equivalence: ended by the search, within its budgets (1084 s, 3326 s of CPU, 1889 MB): ...
   equivalence: FAIL, exit 2 after 1084 s in run 1 of at most 1 (1 differs, 2 no answer, 3 to 5 refused or not run)

and for the second call on release 2.2's final netlist::

   equivalence: checking the kept certificate /var/cache/kamet_ntl/eqprobe/demo/route/certificate
   equivalence: PASS in 12 s (kept certificate, no search)

A certificate of release 2.2's final netlist, put into a rehearsal
folder, was refused as it must be, and the runner went on to search::

   equivalence: checking the kept certificate /var/cache/kamet_ntl/eqprobe/demo/refused/certificate
   equivalence: the kept certificate was not accepted (exit 2 after 2 s); proving with a search

That search ended with exit 2 after 382 s (``demo/refused``).

Fifteen more calls on the rehearsal netlist, with one run each
(``EQUIV_TRIES=1``), ran from 21:38 to 22:43 UTC in two folders of their
own (``demo/rehearsal_hunt`` and ``demo/rehearsal_hunt2``), so that a
pass would leave a certificate to check. All fifteen ended with exit 2.
Over the 22 search runs of the runner on that netlist, the search ended
each after 340 to 439 s, with 754 to 953 s of CPU and 1.73 to 1.93 GB.

Not run or not met
------------------

- The first proof of new files still rests on the search. A CI clone
  starts with no certificate, so the rehearsal netlist's CI step and its
  listed miss are unchanged.
- The rehearsal netlist's proof did not pass in any of its 38 runs from
  20:24 to 22:43 UTC on 2026-12-24, so no certificate of it exists and
  its verdict stays a matter of the search.
- The wrong-register proof finds its difference (exit 1) on few runs,
  and none of the settings tried made it do so. Its check shows that a
  wrong netlist never passes, not that the proof finds the register.
- The path that the earlier passes of the rehearsal took was not
  traced, since no run passed while the trace was on.
- A proof from a named reset was not tried on the rehearsal netlist,
  because it claims less than the proofs of the other netlists.
- A certificate kept outside the build folder, which CI could check in
  place of a search, was not set up.
