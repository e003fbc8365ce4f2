===========
Release run
===========

One ``make signoff`` from a fresh clone of 1798ba0 with an empty build
folder: it builds the partition, the base top and the floorplan ECO to GDS,
runs ``signoff`` on the three configurations with the release bars
(``SIGNOFF_FLAGS=--release``) and every own check. Make ran with ``-j 4``
and ``-k``; each stage keeps the thread count that the Makefile pins.
Started 22:00 UTC on 2026-12-25, ended 03:46 UTC on 2026-12-26.

The first invocation asked sign-off for ``--release --record`` together.
Sign-off refuses that pair ("CI and releases compare figures with the
record; write it in a run of your own"), so the partition's sign-off failed
at once at 00:25. Make was stopped at 00:43, three minutes into the top's
detailed route, and started again in the same clone with ``--release``
alone. Every stage finished before the stop was up to date by its content
stamp and did not run again; the top's detailed route started again from
its global route. The own checks on the RTL and the synthesized netlists
have no stamp and ran in both invocations, passing both times.

Stages
======

Wall time from the run's log (each recipe's start, stamped as make printed
it) and the time each stage wrote its database. Threads are OpenROAD's.
Runs side by side on 15 cores share them, so a stage's time depends on what
ran beside it.

============================  =================  =========  =======  =======================================
Stage                         Start - end        Wall       Threads  Beside it
============================  =================  =========  =======  =======================================
Partition synthesis           22:00 - 22:02      2 min      8        top synthesis
Partition floorplan to scan   22:02 - 22:03      1 min      8        top synthesis
Partition placement           22:03 - 22:14      10 min     8        top synthesis
Partition clock tree, CTS     22:14 - 22:21      7 min      8        top synthesis
Partition global route        22:21 - 22:24      3 min      8        top synthesis
Partition detailed route      22:24 - 23:21      57 min     12       top synthesis to tree, own checks
Partition hold fix            23:21 - 00:25      64 min     12       (edit 2 min, full reroute 60 min)
Partition GDS and views       00:25 - 00:28      3 min      8        top CTS stage
Top synthesis                 22:00 - 22:28      28 min     8        partition stages
Top floorplan to scan         22:28 - 22:31      3 min      8        partition detailed route
Top placement                 22:31 - 22:37      6 min      8        partition detailed route
Top clock tree                22:37 - 22:38      1 min      8        partition detailed route
Top CTS stage                 00:28 - 00:40      12 min     8        (waits for the partition's views)
Top global route              00:40 - 00:43      3 min      8        -
Top detailed route            00:44 - 01:19      35 min     14       partition sign-off to 01:06
Top extraction                01:19 - 01:19      20 s       8        -
Top post-route stage          01:19 - 01:49      30 min     14       -
Top hold fix                  01:49 - 02:11      22 min     14       -
Top GDS                       02:11 - 02:11      15 s       -        ECO placement step
ECO placement step            02:11 - 02:12      1 min      8        top sign-off
ECO route step                02:12 - 03:01      48 min     8        top sign-off, own checks; paused 24 min
                                                                     while memory ran short
Partition sign-off            00:43 - 01:06      22 min     -j 8     top detailed route
Top sign-off                  02:11 - 02:41      30 min     -j 8     ECO route step
ECO sign-off                  03:02 - 03:34      32 min     -j 8     -
Own checks, RTL and netlists  00:43 - 00:58      15 min     1        (22:28 - 22:41 in the first)
Own checks, base layouts      02:41 - 02:55      14 min     1        ECO route step
Own checks, ECO layout        03:34 - 03:46      12 min     1        -
============================  =================  =========  =======  =======================================

The top's detailed route and the ECO's route step do not fit in memory
beside a sign-off of the top and its timing sessions. During this run the
ECO's router was stopped (SIGSTOP) by a small watch script whenever less
than 4 to 6 GB of memory was left, and continued once 12 GB or more were
free: twice, for 24 minutes and for 19 seconds. A paused router's result
does not change.

Critical path: the partition through its views (2 h 28 min), the top from
its CTS stage to its hold fix (1 h 43 min), the ECO (50 minutes, 24 of them
with the router paused), the ECO's sign-off and its own checks (45 minutes).

Verdicts
========

===============================  =========================  ================================
Configuration                    Verdict, release bars      Layout
===============================  =========================  ================================
``signoff/ccs_aligner.toml``     SIGNOFF PASS, 28 checks    bit-identical to 9816fbb's
``signoff/ccs_engine.toml``      SIGNOFF PASS, 29 checks    new: differs from cf05781's
``signoff/ccs_engine_eco.toml``  SIGNOFF PASS, 30 checks    new: the ECO on the new base
===============================  =========================  ================================

Not applicable in each run: lock (the locked limits sit beside the working
project, not beside the clone, so nothing was compared; CI compares them),
antenna (the kit has no antenna rules), rebuilt, faults; frozen and levels
for the partition; frozen for the base top. Each run's record check passed:
its figures lie within 2% of ``runs/signoff.csv``.

Repeatability
=============

The partition came out bit for bit as signed off at 9816fbb: the content
stamps of every stage matched the build of that layout, and the final DEF,
netlist, GDS and the three timing views are identical files (the SPEF
differs in its header date). Its sign-off figures equal the recorded ones.

The top did not. Its inputs to placement were identical files and the
thread count the same, but global placement diverged: the first difference
in its log is at iteration 230 (overflow 0.6001 in both, HPWL 455,085.0
against 455,084.6 um), just before its first routability step. From there every stage of the top is a
new layout. It closed on its own: the table below sets the release run's
figures beside those of cf05781. Global placement of the top is therefore
not reproducible run to run, and a rebuild of the top gives a layout of the
same quality, not the same layout.

=============================  ====================  ====================  ====================
Figure                         Base, cf05781         Base, release run     ECO, release run
=============================  ====================  ====================  ====================
Setup (func, slow)             +25.0 ps              +40.1 ps              +37.8 ps
Hold (func, fast)              +14.2 ps              +15.9 ps              +15.8 ps
Clock-pin slew                 48.5 ps               40.7 ps               40.7 ps
Port skew, core_clk            17.4 ps               31.2 ps               30.6 ps
Register skew                  57.5 ps               68.5 ps               68.0 ps
Mean core_clk arrival (slow)   579.4 ps              577.9 ps              578.8 ps
IR drop                        1.83%                 1.83%                 1.83%
Power (workload, typical)      266.0 mW              266.2 mW              266.0 mW
Wire length                    421,203 um            424,009 um            419,018 um
Placed cells                   -                     41,801                41,680
Flat setup / hold (own)        +25.0 / +8.2 ps       +27.8 / +8.2 ps       +27.8 / +8.2 ps
Flat core_clk skew (own)       88.1 / 79.8 ps        98.7 / 85.1 ps        96.1 / 82.7 ps
Flat res_clk skew (own)        7.2 ps                6.9 ps                6.9 ps
=============================  ====================  ====================  ====================

The flat setup figure of the release run, +27.8 ps, equals the partition's
own worst setup slack; the top's sign-off reads +40.1 ps. Flat core_clk skew of the new base
is 98.7 ps at the slow corner against the 100 ps budget: it passes with 1.3
ps to spare, where the layout of cf05781 had 11.9.

Own checks
==========

All own checks passed on the base layouts: four-state reset on the RTL and
on both synthesized netlists, the RTL assertions, both entry-delay proofs,
scan shift through every chain of the partition and of the top, SLVT 0% at
both levels, partition utilization 50.8%, channels 11.826 um, flat timing
and flat skew. On the ECO's layout: ECO share 0.33% (136 instances added,
none moved, against 2% of 41,462), channels 11.826 um, SLVT 0%, scan shift
through all 40 chains, flat timing (setup +27.8 ps, hold +8.2 ps) and flat
skew (core_clk 96.1 ps slow, 82.7 ps fast; res_clk 6.9 ps). Make ended with
status 0 at 03:46, 5 h 46 min after the start.

Hand-off
========

After the run, ``make -j 1 handoff`` in the same clone wrote both
revisions' views from release 1.0's layouts, 04:20 to 04:28 UTC, beside the
recording run of the ECO: for each revision and level the GDS, abstract
LEF, Liberty at the slow, fast and typical corners, netlist, SPEF and the
SDC of both modes, 36 files in all. The top's abstract and timing views of
both revisions were written here for the first time in this clone; the
partition's are those of the run.

Recording
=========

Sign-off refuses to record under the release bars, so the figures were
recorded in runs of their own on the same layouts (``signoff run ...
--record``). The base top's passed (28 checks, record not applicable while
recording) and moved ``runs/signoff.csv`` to the release run's figures. The
first recording of the ECO ran beside it and was stopped by the kernel for
want of memory (two sign-offs of the top do not fit in 47 GB side by side);
it ran again alone: SIGNOFF PASS, 29 checks, record not applicable while
recording, which moved the ECO's rows of ``runs/signoff.csv`` to the release
run's figures as well. The partition's recorded figures did not change.
