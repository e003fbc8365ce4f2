==========
Own checks
==========

Sign-off judges function, timing and layout level by level. A few targets of the
specification fall outside what it measures: the state of the control outputs after
reset in four-state simulation, the scan chains as shift registers, the Vt mix, the
partition's utilization as the plan defines it, the width of the top's channels, and
timing and clock skew across the hierarchy. The scripts in ``scripts/own`` measure these,
and ``mk/checks.mk`` gives each its own make target.

Every check prints one summary line and exits with a non-zero status when the figure
misses its limit::

    CHECK reset_x_ccs_engine PASS 0 (limit 0)

A check that cannot run fails in the same way, with ``missing``, ``crash``, ``time-out``,
``unparsed`` or ``cannot-run`` in place of the figure. ``scripts/own/run_check.py`` wraps
each command and holds it to a time limit and to exactly one summary line.

Checks
======

===========================  ===========================================  ======  ===========================
Check                        Figure                                       Limit   Target
===========================  ===========================================  ======  ===========================
``reset_x_ccs_aligner``      samples of a control output that are X or Z  0       ``own-reset-x-aligner``
``reset_x_ccs_engine``       the same at the top                          0       ``own-reset-x-engine``
``reset_x_ccs_aligner_rtl``  the same on the partition's RTL              0       ``own-reset-x-aligner-rtl``
``reset_x_ccs_engine_rtl``   the same on the RTL of the top               0       ``own-reset-x-engine-rtl``
``scan_ccs_aligner``         chains whose output differs from the input   0       ``own-scan-aligner``
``scan_ccs_engine``          the same over the top's 40 chains            0       ``own-scan-engine``
``slvt_ccs_aligner``         SLVT share of the logic cells                25%     ``own-slvt-aligner``
``slvt_ccs_engine``          the same at the top                          25%     ``own-slvt-engine``
``utilization_ccs_aligner``  cell area over the core less the memories    54%     ``own-utilization``
``channels_ccs_engine``      widest plain channel                         12 um   ``own-channels``
``flat_timing``              worst setup and hold slack, flat             0 ps    ``own-flat-timing``
``flat_skew``                widest spread of clock arrival in a domain   100 ps  ``own-flat-skew``
``eco_share_ccs_engine``     instances that the floorplan ECO adds or     2%      ``own-eco-share``
                             moves, of the base top's
===========================  ===========================================  ======  ===========================

``make own-checks`` runs them all. Inputs come from make variables whose defaults lie
under ``build/`` (``OWN_ALIGNER_FINAL_ODB``, ``OWN_ENGINE_FINAL_V``, ``OWN_ENGINE_SPEF``
and so on), so that a check can be pointed at another stage. No check target has a flow
output as a prerequisite, so a check never starts a flow stage.

Reset in four states
--------------------

The level is simulated in Icarus from power-up, with every flop and memory unknown, both
reset pins asserted together for the minimum length of the interface description
(19.2 ns) and every input idle (link idle, ``cns_tready`` high, scan off). From the end of
that length the testbench samples each control output at the falling edge of its own
clock for 300 core cycles. The control outputs are ``lnk_credit``, ``cns_tvalid`` and
``cns_tlast`` at the top and ``ctl_done`` and ``scr_valid`` at the partition. The top also
reports the credits it grants, which shows that the core has left reset.

The netlist run reads ``build/<level>/synth.v`` (at the top with the partition's
``synth.v`` in place of its black box), the kit's cell models and the memory models in
``sim/``. The kit ships its models under the RVT names only, so
``scripts/own/cell_models.py`` writes them under every Vt name, with the timing checks
removed and each delayed input tied to its pin. The RTL run reads the files of the
design JSON and every model in ``sim/``. Any line of the simulation that is not the
testbench's own, such as a failed assertion, fails the check.

Scan shift
----------

The scan-stitched netlist is written from the placed database (``OWN_ALIGNER_SCAN_ODB``,
``OWN_ENGINE_SCAN_ODB``). Each chain is first traced from its ``scan_in`` bit through SI
and QN of the scan flops, through buffers and inverters, and at the top through the
partition's ports, to the ``scan_out`` bit of the same index. The trace gives the chain's
length and its inversion, since every SDFH stage inverts. Verilator then shifts a
pseudo-random stream into every ``scan_in`` bit, with ``test_mode`` and ``scan_en`` at 1,
the resets inactive and both clocks at 10 ns. For 256 cycles after the longest chain is
full, every ``scan_out`` bit must equal its ``scan_in`` bit from as many cycles before as
the chain is long, inverted where the chain inverts. Cell models come from the Liberty
functions through Yosys, and the clock gate's model from ``sim/``. At the top the
partition is built once as a hierarchical block and serves all four copies.

The shift test traces chains from their ports, so a scan flop left out of every chain is
not counted there. The top's scan stage (``flow/engine/scan.tcl``) therefore stops when
any of its scan flops is not in exactly one chain. Run once with the synchronizer rule of
commit a066d1a, which paired 23 kept, unread flops with themselves, the stage stopped on
23 of 5,471 flops; with the rule that skips such flops, all 5,471 are in chains.

SLVT share
----------

Standard cells are counted by the Vt of their master (``_L``, ``_R``, ``_SL``). Taps, fill
and decap carry no logic and are counted apart, outside the share. A master of no known
Vt fails the check.

Utilization and channels
------------------------

The partition's utilization is the area of its standard cells (logic, scan flops, clock
and repair buffers, ties and taps) over the core area less the memories' area. Fill and
decap are not counted. Sign-off's own figure counts the memories as well and reads higher.

At the top the four partitions are found by their master and assigned to their tiles by
position. SC has no outline of its own, so its edges are taken from the other tiles: NC's
west edge, the notch's vertical edge and the top of the south row. The check measures
every gap between a partition, SC, the die edge and the notch, the ECO channel beside NC
included, and fails when one is wider than 12 um or negative.

Floorplan ECO share
-------------------

The check reads the base top and the ECO's database and matches their instances by
name: macros, partitions and standard cells, without fill, decap and taps (the
specification's count). An instance is added when the base lacks its name and moved
when its place or orientation differs. Added and moved together are held to 2% of the
base's count. Resized and removed instances are printed, not counted. ``make
own-checks-eco`` runs it together with the checks that apply to the ECO's layout:
channels, SLVT share, scan shift and flat timing and skew.

Flat timing and skew
--------------------

OpenSTA reads both final netlists, links the top, reads the top's SPEF and the
partition's SPEF once for each of ``u_aligner0`` to ``u_aligner3``, and then the top's SDC
of the mode. Each session loads one mode at one corner. Setup is judged at the slow
corner (SS Liberty of all three Vts) and hold at the fast one (FF), in ``func`` and
``shift``, and the four sessions run side by side.

The session adds two things to the SDC. The subread buffer's typical-only view gets the
same 10% derates that the top's SDC gives its own memories. And where a case value
reaches the test pin of a clock gate, as ``test_mode`` does in shift mode, the value is
moved from the port to every other load that it reaches through buffers. OpenSTA passes
no rising edge through an ICG whose SE is held at 1, which would leave every flop behind
a gate untimed.

The skew is the spread of the late arrival of the active clock edge over every flop of
the domain, in the top and in all four partitions, at both corners and in both modes.
The memories' clock pins are left out, since they are clocked one stage early by design.

``own-flat-timing-place`` and ``own-flat-skew-place`` run the same sessions on the placed
netlists without parasitics. Placement has no clock tree and no hold repair, so these
runs exercise the scripts and give no sign-off figure.

Bad inputs
==========

Each check is run once on a bad input from ``tests/cases/own``. An ``own-bad-*`` target
passes only when its check runs and fails on a measured figure, and ``make own-bad`` runs
them all. For the skew, the same small top without the extra buffers must pass first.

===========================  =======================================================================
Target                       Bad input
===========================  =======================================================================
``own-bad-reset-x-aligner``  RTL patch: the partition's output registers lose their reset
``own-bad-reset-x-engine``   RTL patch: the register slice loses the reset of its beat count
``own-bad-scan``             the partition's netlist with one scan flop's SE tied low
``own-bad-slvt``             the placed partition with every third logic cell in SLVT
``own-bad-utilization``      the placed partition with unconnected buffers up to 56%
``own-bad-channels``         the placed top with NC moved 3 um east
``own-bad-flat-timing``      an extra SDC with a setup uncertainty of one core period
``own-bad-flat-skew``        a small top whose third partition is clocked through eight more buffers
``own-bad-eco-share``        the ECO's database with every 40th logic cell one site east
===========================  =======================================================================

Mutant survivors
================

Sign-off's mutation check draws its mutants from the RTL text, and every survivor is
answered by a sharper test where the ports can show it. The ``passes24`` case carries one
such test. Its 24-pass window takes an odd number of lines from line 0, so the first line
of the window behind it goes into the macro that holds the second header line, in the
cycle where the scheduler reads that line. A read that ignores the write to its macro then
returns the old contents of the written address, and the lengths of passes 9 to 24 come
out wrong.

The mutants below are argued from the RTL, not proved, to change nothing at the ports
under any legal input. For the ring mutant a simulation monitor also saw no cycle in which
a ring turns up and down, in any of the twelve runs.

=====================================  ==================================================
Mutant                                 Reason
=====================================  ==================================================
Edit selector: ``walker_length`` bit   The walker reads its length only while it is
3 set during reset                     active, and it becomes active only in a cycle
                                       that loads the length.
Score combiner: ``walk_valid`` held    The selector takes a bank word only with its own
at 1                                   tag of the read, which implies ``walk_valid``.
                                       Otherwise the flag only holds the combiner's clock
                                       gate open.
Template sequencer: one ring bit       A ring never turns up and down in one cycle. The
keeps its down move when the ring      loader fills the ring the packer does not read, the
turns up and down at once              selector's queue drains before the next forward
                                       pass turns the ring, and a window's first
                                       backward pass waits for the packer's bank reads.
Pass control: one stage of the entry   The stage before it is cleared on the first reset
delay keeps loading during reset       edge, so this one holds zero from the second. The
                                       partition's reset lasts at least 16 cycles.
Band pair 3: the store-only column     At column 0 cells 6 and 7 hold rows -7 and -6,
writes the score and exit registers    which are out of range, so the floor is written
                                       over the floor. Column 1 replaces both exit scores
                                       before any read.
Subread buffer: the last base of a     The word fetched is never used. The fetch delays a
pass fetches the next word             band shift access by one cycle, which has at least
                                       16 columns of slack.
=====================================  ==================================================
