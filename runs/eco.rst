========================
Floorplan ECO of the top
========================

The chip's revised floorplan puts the read assembler into the notch, so the
subread link leaves the west edge for the notch's vertical edge and its
budgets become 612 ps (``lnk_``) and 375 ps (``cns_``). The ECO is
``eco/floorplan_eco.tcl`` and then ``eco/floorplan_eco_route.tcl`` on the
base's routed top. This record holds its run on the top of 6ae63f7 with
the current scripts, its final run on the closed base of release 1.0 and,
below them, the first trial on the top of ae201ce.

Run on the top of 6ae63f7 with the current scripts (2c4cb0d)
============================================================

The ECO's scripts, unchanged since 3172038, on the top of 6ae63f7 built with
the scripts of 64ba440 to e840c48 (SRAMs hung again after the latency
matching, ``res_clk`` paths into ``core_clk`` bounded at 416 ps), which was
not signed off on its own. ``make eco-engine-floorplan`` at eight threads,
then ``signoff run signoff/ccs_engine_eco.toml -j 6 --record``: **SIGNOFF
PASS**, 30 checks passed; not applicable: antenna, rebuilt, faults, record.

=============================  ==========================
Figure                         ECO (2c4cb0d, recorded)
=============================  ==========================
Setup (func, slow)             +9.5 ps
Hold (func, fast)              +11.8 ps
Clock-pin slew                 46.9 ps
Port skew, core_clk (slow)     22.0 ps
Register skew                  53.5 ps
Mean core_clk arrival (slow)   604.1 ps
IR drop                        1.94%
Power (workload, typical)      265.0 mW
Wire length                    451,830 um
Flat setup / hold (own)        +9.5 / +4.1 ps
Flat core_clk skew (own)       169.9 / 123.0 ps (**missed**)
=============================  ==========================

- The ECO adds 132 cells and removes 234, and reroutes 551 nets (0.31%
  added or moved, own check ``eco_share_ccs_engine``). Its route step took
  21 minutes at eight threads (peak 22.8 GB) with no marker left.
- Own checks on the ECO layout (``make own-checks-eco``): ECO share,
  channels 11.664 um, SLVT 0%, scan shift of every chain and flat timing
  pass; flat skew fails at 169.9 ps against 100 ps. The earliest clock pin
  is a window-store SRAM at 565.4 ps and the latest a register of the third
  partition at 735.3 ps; over the registers alone the spread is 140.1 ps.
  The same check on the routed top of 6ae63f7 built with the scripts of
  2acb6a4, whose SRAMs were hung before the matching, read 517.7 ps.
- The stamps of the flow's stages, which first reran the top's post-route
  stage because a second extraction wrote another SPEF date, now leave the
  ``*DATE`` line out (a0edecf).

Final run on the closed base (3172038)
======================================

The ECO's scripts as of 3172038 (``make eco-engine-floorplan
abstract-engine-eco``, eight threads) on the top signed off at cf05781,
with the partition's views and GDS as signed off at 9816fbb.
``signoff run signoff/ccs_engine_eco.toml -j 10 --record``: **SIGNOFF
PASS**, 30 checks passed; not applicable: antenna, rebuilt, faults, record.

=============================  ==========================  ==========================
Figure                         Base (cf05781, recorded)    ECO (3172038, recorded)
=============================  ==========================  ==========================
Setup (func, slow)             +25.0 ps                    +24.5 ps
Hold (func, fast)              +14.2 ps                    +14.3 ps
Clock-pin slew (typical)       48.5 ps                     48.9 ps
Port skew, core_clk (slow)     17.4 ps                     17.5 ps
Register skew                  57.5 ps                     56.0 ps
Mean core_clk arrival (slow)   579.4 ps                    580.6 ps
IR drop                        1.83%                       1.83%
Power (workload, typical)      266.0 mW                    265.8 mW
Wire length                    421,203 um                  416,140 um
Flat setup / hold (own)        +25.0 / +8.2 ps             +24.5 / +8.2 ps
Flat core_clk skew (own)       88.1 / 79.8 ps              85.5 / 78.6 ps
=============================  ==========================  ==========================

- Instances: 41,462 in the base as the specification counts them, 2% is
  829. The ECO adds 136 (132 link buffers, two a port, and 4 from the
  slew repair) and moves or resizes none: 0.33% (own check
  ``eco_share_ccs_engine``; sign-off's goal ``eco_cells_added_moved`` 136).
  It removes the 257 buffers of the old west-edge wiring.
- Frozen: clock tree, ports, logic and outline 0 changes against the base
  database.
- Budgets: the run's constraints as read set 612 ps on every ``lnk_`` port
  (``set_input_delay 0.612 ... lnk_data[0]``, ``set_output_delay 0.612 ...
  lnk_credit``) and 375 ps on the ``cns_`` ports (``cns_tready``,
  ``cns_tdata``), from ``signoff/ccs_engine_eco.limits.toml``, which the
  configuration names ahead of the locked limits.
- Link slack on the ECO's own extraction, at those budgets: inputs setup
  +175.0 ps and hold +19.0 ps (+80.8 and +41.1 ps on the base layout),
  ``lnk_credit`` setup +217.6 ps and hold +146.4 ps.
- Route: 202 nets without wires, 1,899 markers after the first pass, 0
  after the fifth, 21 minutes at eight threads (peak 22.6 GB); no pin
  without an access point.
- Own checks on the ECO layout (``make own-checks-eco``): ECO share,
  channels 11.826 um, SLVT 0%, scan shift 40 of 40 chains, flat timing,
  flat skew; all pass. Flat skew moved by 2.6 ps although the clock tree is
  frozen: the router moved clock wires beside the new buffers.
- What failed on the way: the first attempt of this run stopped in fill
  placement with DPL-0050 (no filler for RVT), because the repair, with the
  RVT views read, had taken RVT buffers. The ECO now maps in LVT alone and
  fills beside either threshold voltage.

.. image:: eco_notch_edge.png

The picture is the notch's corner of the final run, drawn as in the trial
below.

First trial (ae201ce)
=====================

The sections below are the first trial, run by hand at four threads on
copies of the base databases of ae201ce, with the partition's routed views
and GDS as they were.

Pins
====

==================  ===========================================  ===========================================
Ports               Before (pin centres)                         After (pin centres)
==================  ===========================================  ===========================================
``lnk_credit``      west edge, x 0.042, y 169.068 um, M4         notch edge, x 370.182, y 175.980 um, M4
``lnk_data[0:63]``  west edge, y 169.232 to 178.572 um, M6/M4    notch edge, y 176.272 to 195.180 um, M6/M4
``lnk_valid``       west edge, y 178.704 um, M6                  notch edge, y 195.472 um, M6
==================  ===========================================  ===========================================

The 66 pins stand 0.3 um apart from 1 um above the notch's floor, each
0.084 um deep on its layer's track, in the west edge's order. Their wires run
down the reserved channel on M3 to its foot, where the first buffer of each
port stands. The picture shows the notch's corner after the ECO: the pins on
the edge at the right, the link's wires coming down the channel beside NC's
M7 straps, and the 66 pin buffers (red) in the rows below the notch's floor.

.. image:: eco_notch_edge.png

What changed
============

=====================================  ==========  ==========
Item                                   Count       Of allowed
=====================================  ==========  ==========
Buffers removed (old port wiring)      261         -
Buffers added, two a port              132         -
Buffers added by repair_design (slew)  10          -
Hold buffers added                     2           -
Cells added                            144         859 (2%)
Cells moved                            0
Cells resized                          0
Nets routed again (sign-off's count)   553         -
=====================================  ==========  ==========

The base top has 42,972 instances as the specification counts them (logic
cells, ties, partitions and memories, without fill, decap and taps), so 2% is
859. The own check reads 144 added and 0 moved, 0.34%; sign-off's frozen
check reads the same figures (``cells_added`` 144, ``cells_moved`` 0,
``cells_removed`` 261). Of the 553 nets that sign-off finds routed again, 210
lost their wires in the ECO; the rest are neighbours whose wires the router
moved while it mended the markers of its first pass.

The frozen check holds the clock tree, the ports, the logic and the outline
against the base database::

    PASS  frozen       4 of 4 items passed, 65 s
      clock_tree  0 changes
      ports       0 changes
      logic       0 changes
      outline     0 changes

Timing
======

Slack of the link's worst port paths, from the ECO's own extraction at the
slow corner (setup) and the fast corner (hold), against 612 ps:

=======================  ===============  ===============
Paths                    Before           After
=======================  ===============  ===============
``lnk_`` inputs, setup   +56.2 ps         +192.2 ps
``lnk_`` inputs, hold    +20.4 ps         +10.9 ps
``lnk_credit``, setup    +105.5 ps        +172.9 ps
``lnk_credit``, hold     +212.2 ps        +172.3 ps
Design setup / hold      +25.3 / +13.3    +26.5 / +10.9
=======================  ===============  ===============

The link now runs about 250 um from the notch's edge to the receiver's capture
registers, against about 280 um with a chain of input, wire, placement and
hold buffers from the west edge before. Setup gains from the shorter path and
the larger buffers. The worst hold path is lnk_data[53] into its capture
register, which lies close to the corner buffers.

Sign-off (``--only lock,frozen,sdc,corners,parasitics,slack,clocks,electrical,
constrained,exceptions``) passed all ten checks: setup +52.8 ps at the slow
corner (u_pass_scheduler, as on the base layout), hold +11.2 ps at the fast
corner from ``lnk_data[53]``, port skew 30.8 ps (limit 58.8), clock-pin slew
44.0 ps. The link paths are the worst setup paths at the typical and fast
corners (+266 ps at ``lnk_data[2]``, +308 ps at ``lnk_data[15]``).

=============  ==================================  ==================================
Figure         Base (recorded, ae201ce)            ECO
=============  ==================================  ==================================
Setup          +50.9 ps                            +52.8 ps
Hold           +13.5 ps (scan_in[35])              +11.2 ps (lnk_data[53])
Port skew      33.2 ps                             30.8 ps
Clock slew     44.1 ps                             44.0 ps
Cells          42,972 (without fill and taps)      42,855
=============  ==================================  ==================================

That the ECO's budgets bind was shown on the sign-off configuration itself: a
copy of the functional SDC with the base revision's 470 and 292 ps, run with
``--only sdc``, fails::

    fail input_delay/func: cns_tready: [0, 0.292] ns against the mean clock
    arrival at SS (min at most 0, max at least 0.375); lnk_data[0], lnk_data[10],
    lnk_data[11] and 62 more: [0, 0.47] ns against the mean clock arrival at SS
    (min at most 0, max at least 0.612)

Whole sign-off run
------------------

``signoff run signoff/ccs_engine_eco.toml --record -j 4`` was started at
07:37 and stopped at 08:04, while it ran drc and mutants, because the machine
had run short of memory. By then 26 checks had passed and two had nothing to
judge (rebuilt, antenna):

=============================  ==================================================
Checks                         Result
=============================  ==================================================
lock, design, size, structure  pass
frozen                         pass, 0 changes in clock tree, ports, logic, outline
equiv, rtl                     pass (rtl: 7 of 18,323 points on 20,000 random
                               cycles, the packet decoder's line counts)
crossings                      pass
bench, coverage, gatesim       pass (gatesim 24 of 24 on the synthesized and
                               final netlists)
placement, macros, grid        pass
routing, lvs                   pass (0 markers, no short or open)
power, ir                      pass
parasitics, corners, slack,    pass (setup +52.8 ps, hold +11.2 ps)
clocks, electrical, sdc,
constrained, exceptions
=============================  ==================================================

A later run of ``--only frozen,bench,placement,goals`` passed the goals:
``eco_cells_added_moved`` 144 (at most 859), ``bench_round_cycles`` 2,319
(at most 2,750) and ``die_area_um2`` 193,650 (at most 194,500). ``--only drc``
at four jobs then passed in 41 minutes: the GDS holds every wire, via, pin
and cell of the database, and the deck's 258 rules, on 392 of the die's 1,960
windows as sign-off draws them, found nothing beyond the classes that stock
blocks break too. mutants, levels and record were not run. The RTL is that
of the base, whose mutants the base run judged; levels needs the partition's
run in this build's sign-off folder, which ``make signoff`` writes ahead of
the top's, and record needs the whole run.

Own checks
----------

===========================  =====================================  =============================
Check                        ECO layout                             Base layout (ae201ce)
===========================  =====================================  =============================
``eco_share_ccs_engine``     pass, 0.34% (144 added, 0 moved)       -
``own-bad-eco-share``        fails as it must, 2.81% (1,063 moved)  -
``channels_ccs_engine``      pass, 11.826 um                        11.83 um
``slvt_ccs_engine``          pass, 0%                               0%
``flat_timing``              fail, hold -4.0 ps at 8 endpoints      the same (pending)
                             (func, fast), setup +38.3 ps
``flat_skew``                fail, core_clk 177.0 ps (slow)         177.1 ps (pending)
===========================  =====================================  =============================

The flat misses are those of the base layout, inside u_aligner1 and in the
score combiner's clock spread, which the ECO does not touch; the pending rows
of the base stand for them. Scan shift was not run on the ECO's netlist; the
ECO leaves every chain's connection as it was (frozen logic, 0 changes).
Four-state reset works on the RTL and the synthesized netlists, which the ECO
does not change.

What failed on the way
======================

- The first repair held every cell but the new buffers, and the resizer
  stopped on a load pin of a held cell instead of passing over it::

      [ERROR RSZ-3006] Failed to insert buffer before loads for net eco_lnk_data_35_logic

  The cells at the ends of the link's nets are now free, and the script stops
  if one of them is moved or resized.

- With the old buffers destroyed after the first detailed placement, the fill
  placement at the end of the step had not finished after 20 minutes; it
  stood in ``dbInst::create`` on ``FILLER_0_5589``, where it takes seconds on
  the base database. The buffers now come out ahead of that placement, and
  the step takes about five minutes.

- The repair first left the link's inputs at +12.5 ps of hold on placement
  estimates. They are now repaired to 20 ps (+21.7 ps, two hold buffers); the
  route took 10.8 ps of it, to +10.9 ps.

- The ECO's port budgets first stood in a file that included the locked
  limits. Included entries come first, so the locked 470 and 292 ps bound,
  and the SDC at those budgets passed ``sdc``. The configuration now names
  the ECO's limits file ahead of the locked one.

- The detailed route found 1,686 markers after its first pass (the closing
  ECO of the base found 97) and ended with none after six passes, in 43
  minutes at four threads with a peak of 23.1 GB.

Commands
========

::

    openroad -exit -no_splash -threads 4 eco/floorplan_eco.tcl | tee build/ccs_engine_eco/placed.log
    openroad -exit -no_splash -threads 4 eco/floorplan_eco_route.tcl | tee build/ccs_engine_eco/route.log
    klayout -zz ... -r scripts/stream_gds.py        # as the rule in eco/eco.mk
    signoff run signoff/ccs_engine_eco.toml --only lock,frozen,sdc,corners,parasitics,slack,clocks,\
        electrical,constrained,exceptions -j 4 --out build/signoff/eco_timing
    signoff run signoff/ccs_engine_eco.toml --record -j 4 --out build/signoff/eco_full    # stopped
    signoff run signoff/ccs_engine_eco.toml --only frozen,bench,placement,goals -j 2 --out build/signoff/eco_goals
    signoff run signoff/ccs_engine_eco.toml --only drc -j 4 --out build/signoff/eco_drc
    make own-eco-share own-bad-eco-share
    make OWN_ENGINE_FINAL_ODB=build/ccs_engine_eco/final.odb own-channels own-slvt-engine
    make OWN_ENGINE_FINAL_V=build/ccs_engine_eco/final.v OWN_ENGINE_SPEF=build/ccs_engine_eco/final.spef \
        own-flat-timing own-flat-skew
