==========
Own checks
==========

Sign-off judges function, timing and layout level by level. A few targets of the
specification fall outside what it measures: the state of the control outputs after
reset in four-state simulation, properties of internal signals that sign-off's bench
may not probe, the scan chains as shift registers, the Vt mix, the partition's utilization
as the plan defines it, the width of the top's channels, and timing and clock skew across
the hierarchy. The scripts in ``scripts/own`` measure these,
and ``mk/checks.mk`` gives each its own make target.

Every check prints one summary line and exits with a non-zero status when the figure
misses its limit::

    CHECK reset_x_ccs_engine PASS 0 (limit 0)

A check that cannot run fails in the same way, with ``missing``, ``crash``, ``time-out``,
``unparsed`` or ``cannot-run`` in place of the figure. ``scripts/own/run_check.py`` wraps
each command and holds it to a time limit and to exactly one summary line.

Checks
======

=============================  ===========================================  ======  ===========================
Check                          Figure                                       Limit   Target
=============================  ===========================================  ======  ===========================
``reset_x_ccs_aligner``        samples of a control output that are X or Z  0       ``own-reset-x-aligner``
``reset_x_ccs_engine``         the same at the top                          0       ``own-reset-x-engine``
``reset_x_ccs_aligner_rtl``    the same on the partition's RTL              0       ``own-reset-x-aligner-rtl``
``reset_x_ccs_engine_rtl``     the same on the RTL of the top               0       ``own-reset-x-engine-rtl``
``assertions_ccs_engine_rtl``  bench runs failing with the RTL assertions   0       ``own-assertions``
``entry_delay_proof_stage12``  outputs a stage loading in reset can change  0       ``own-entry-delay-proof``
``entry_delay_proof_stage17``  the same, for stage 17                       0       ``own-entry-delay-proof``
``scan_ccs_aligner``           chains whose output differs from the input   0       ``own-scan-aligner``
``scan_ccs_engine``            the same over the top's 40 chains            0       ``own-scan-engine``
``slvt_ccs_aligner``           SLVT share of the logic cells                25%     ``own-slvt-aligner``
``slvt_ccs_engine``            the same at the top                          25%     ``own-slvt-engine``
``utilization_ccs_aligner``    cell area over the core less the memories    54%     ``own-utilization``
``channels_ccs_engine``        widest plain channel                         12 um   ``own-channels``
``flat_timing``                worst setup and hold slack, flat             0 ps    ``own-flat-timing``
``flat_skew``                  widest spread of clock arrival in a domain,  100 ps  ``own-flat-skew``
                               SRAM clock pins included
``eco_share_ccs_engine``       instances that the floorplan ECO adds or     2%      ``own-eco-share``
                               moves, of the base top's
=============================  ===========================================  ======  ===========================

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

Assertions on internal signals
------------------------------

Sign-off's bench may not reach inside the design, so the properties that the mutant
survivors' arguments rest on (see below), and the agreement of the two toggles after a
restart of the packer, are asserted in a file of their own,
``tb/ccs_engine_checks.sv``. It holds one checker module for each property group, bound
by SystemVerilog ``bind`` to the RTL module that holds the signals. The file is not among
the bench's files in ``design.json``, so sign-off never compiles it, and its gate-level
runs of the same bench see none of it. A netlist has no module of these names either,
and Verilator quietly skips a bind that finds no module, so the file could not break a
gate-level build even if it were added to one. ``scripts/own/rtl_assertions.py`` builds
the RTL of ``design.json``, the bench and this file in Verilator with ``--assert`` and
runs the bench's twelve runs and the result reset sweep of one cycle steps
(``+test=result_sweep``), four at a time. A run fails on any ``BENCH FAIL``, error or
failed assertion, or when its last line is not ``BENCH PASS``.

Each checker counts the cycles in which its condition applied and prints the count at the
end of a run. A property whose condition never applied in any run has checked nothing,
and it fails the check as well, which also catches a bind that found no module. The check
takes about 40 s (15 s to build, then 41 s of simulation over four runs at a time, 21 s
of it the sweep) and runs in CI beside the benches.

Entry delay proof
-----------------

``scripts/own/entry_delay_proof.py`` writes a copy of ``ccs_pass_control`` in which one
stage of the entry delay also loads the stage before it during reset, and a miter that
drives the original and the copy from the same inputs and asserts that every output is
equal. The miter assumes that a reset, once asserted, lasts at least two edges, and that
``test_mode`` is 0. Both copies start from zeros, with the clock gates' latches modelled
as they are (SymbiYosys multiclock).

The comparison of outputs alone is far from inductive, so the miter also asserts three
lemmas on the state of both copies, read through hierarchical references:

- every register and gate latch is equal in both copies, except the changed stage,
- the changed stage is equal too, except after the first edge of a reset,
- after a reset edge the original's whole line holds zero.

The lemmas are proved with the comparison, so they add no assumption. SymbiYosys proves
all of them by k-induction (smtbmc with Yices, depth 6). A cover then has to show the
changed stage differing from the original's under the assumptions, so that a vacuous
proof fails. Without a proof, a bounded search (depth 90) with the comparison alone looks
for an output that differs. A stage takes about 5 s and the bad input about 40 s, and
both run in CI.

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

The SDC's port budgets count from the mean register arrival that its helper
takes in the session. On the flat netlist that mean takes in the partitions'
flops as well as the top's, so the flat port paths count from a reference that
can differ from sign-off's, which has only the top's own registers.

The session adds two things to the SDC. The subread buffer's typical-only view gets the
same 10% derates that the top's SDC gives its own memories. And where a case value
reaches the test pin of a clock gate, as ``test_mode`` does in shift mode, the value is
moved from the port to every other load that it reaches through buffers. OpenSTA passes
no rising edge through an ICG whose SE is held at 1, which would leave every flop behind
a gate untimed.

The skew is the spread of the late arrival of the active clock edge over every
sequential clock pin of the domain, in the top and in all four partitions, at both
corners and in both modes. These are the clock pins of every flop and every SRAM. The
SRAMs are hung on the tree about 60 ps ahead of the mean register, and that lead counts
against the 100 ps like any other arrival. For each mode, corner and clock the check also
prints the spread over the flops alone, as information, and the pins that set the
earliest and the latest arrival of both figures, here on the SRAM's bad input (below)::

    flat_skew: func  slow core_clk   217.6 ps over 14 clock pins (5 SRAMs), 70.0 ps at bank_macro/clk to 287.5 ps at u_aligner3/store_macro/clk
    flat_skew:                     registers     0.0 ps over 9 flops, 287.5 ps at link_flop/CLK to 287.5 ps at u_aligner3/second_flop/CLK

The verdict is taken on the figure with the SRAMs. A latch, a clock pin without an
arrival, or an SRAM that is not found by its clock pin fails the check.

``own-flat-timing-place`` and ``own-flat-skew-place`` run the same sessions on the placed
netlists without parasitics. Placement has no clock tree and no hold repair, so these
runs exercise the scripts and give no sign-off figure.

Bad inputs
==========

Each check is run once on a bad input from ``tests/cases/own``. An ``own-bad-*`` target
passes only when its check runs and fails on a measured figure, and ``make own-bad`` runs
them all. For the skew, a small reference top whose flops and SRAMs all sit on the clock
ports must pass first. The skew's second bad input keeps every flop within the limit, and
its target also fails unless the spread over the flops alone stays within 100 ps, so that
the SRAM's clock pin is seen to fail the check on its own.

=============================  =======================================================================
Target                         Bad input
=============================  =======================================================================
``own-bad-reset-x-aligner``    RTL patch: the partition's output registers lose their reset
``own-bad-reset-x-engine``     RTL patch: the register slice loses the reset of its beat count
``own-bad-assertions``         twelve RTL patches, one for each assertion (table below)
``own-bad-entry-delay-proof``  the stage 17 proof without its assumption on the reset's length
``own-bad-scan``               the partition's netlist with one scan flop's SE tied low
``own-bad-slvt``               the placed partition with every third logic cell in SLVT
``own-bad-utilization``        the placed partition with unconnected buffers up to 56%
``own-bad-channels``           the placed top with NC moved 3 um east
``own-bad-flat-timing``        an extra SDC with a setup uncertainty of one core period
``own-bad-flat-skew``          a small top whose third partition is clocked through eight more buffers,
                               and one whose flops are all clocked through eight buffers while its
                               SRAM sits on the port
``own-bad-eco-share``          the ECO's database with every 40th logic cell one site east
=============================  =======================================================================

Mutant survivors
================

Sign-off's mutation check draws its mutants from the RTL text, and every survivor is
answered by a sharper test where the ports can show it. The ``passes24`` case carries one
such test. Its 24-pass window takes an odd number of lines from line 0, so the first line
of the window behind it goes into the macro that holds the second header line, in the
cycle where the scheduler reads that line. A read that ignores the write to its macro then
returns the old contents of the written address, and the lengths of passes 9 to 24 come
out wrong.

On the RTL of ac5f051 with the cases of this commit, the top catches 27 of 30 mutants and
18 of 20 in control logic, and the partition 30 of 30 and 17 of 20, in ``signoff run
signoff/ccs_engine.toml --only lock,design,bench,coverage,mutants`` and the same for
``signoff/ccs_aligner.toml``. The draws follow the RTL text, so they change with every
RTL change. Earlier survivors that were gaps of the cases are caught by windows written
for them: the final stage's floor rule (window c104 of ``config``), its first-position flag
(window c105), an operand bit of scorer lane 20 (window 5107 of ``slope``) and a control
mutant of the selector's cap (window 6102 of ``growth``), each seen with the mutant
written into the RTL by hand. The scorer-lane mutant near the end of this list was an
earlier such gap. The survivors argued below, of this draw and earlier ones, change no
port under legal inputs, apart from the entries that give the window which catches them.
Each argument rests on a property of internal signals, and each property listed in the
table further down is asserted in every run of ``make own-assertions``. The counts are
the cycles or events in which a property's condition applied, summed over the thirteen
runs of 4eee721.

Edit selector, ``walker_length`` bit 3 set during reset
    The walker reads its length only while it is active, and after a reset it becomes
    active only through a quality start or a count start, the two steps that load the
    length. The check asserts that the length changes only in those two steps
    (``walker_length_written``, 39 changes) and that the walker is never active without
    one of those steps since the last reset (``walker_length_loaded``, 15,677 active
    cycles). The mutant itself fails the first assertion at its first reset.

Score combiner, ``walk_valid`` held at 1
    The selector takes a bank word only when its own tag of the read is valid, so the flag
    matters only if the tag is valid without it. The check asserts that outside live
    mode the tag is never valid without ``walk_valid`` (``walk_tag_valid``, 13,521 tags).
    Otherwise the flag only holds the combiner's clock gate open, and every register
    behind that gate is either loaded again before it is read or reset.

Template sequencer, one ring bit keeping its down move when the ring turns up and down at once (two draws, one per ring)
    The mutant differs only in a cycle where a ring turns both ways. The check asserts
    that no ring ever turns up and down in one cycle (``ring_one_direction``, 125,420
    cycles with a ring move). Review row 42 notes that this rests on latency alone.

Pass control, one stage of the entry delay loading during reset (stage 17 of ``u_aligner2`` at the top, stage 12 in the partition)
    The stage before it is cleared on the first reset edge, so the mutant's stage holds
    zero from the second. The check asserts that every stage holds zero from the second
    edge of a reset (``entry_delay_clear``, 4,584 edges) and that the partition's reset
    lasts at least two edges (``reset_two_edges``, 300 resets). Only a reset of one edge
    would show the mutant, and the minimum reset length of the interface description
    rules that out. ``make own-entry-delay-proof`` proves, for both drawn stages on the
    current RTL, that no output of ``ccs_pass_control`` changes under any input when a
    reset lasts two edges. Without that assumption the search finds an output that
    differs (``make own-bad-entry-delay-proof``).

Band pair 3, the store-only column writing the score and exit registers
    At column 0 of a forward pass, cells 6 and 7 hold rows -7 and -6, so the column would
    write the floor over the floor. The check asserts that the store-only column meets
    rows out of range and scores at the floor in both cells (``store_only_floor``, 14,080
    columns), and that the scorer's clock never runs while either cell keeps the exit
    score of a store-only column (``store_only_exit``, 866,132 scorer cycles).

Subread buffer, the last base of a pass fetching the next word
    The fetch only reads, and no base is left to use the word it fetches. It holds the
    buffer's port for one cycle, and since ``srl_`` writes never come in two cycles in a
    row, a band shift access waits at most two cycles more. The check asserts that
    ``srl_`` writes never come in consecutive cycles (``srl_spacing``, 15,262 writes),
    that every shift word is written at least 3 cycles before the pass reuses its half of
    the register (``shift_write_slack``, least 32 cycles over 3,016 words), that it comes
    back from the buffer at least 3 cycles before its first backward column
    (``shift_read_slack``, least 31 cycles over 10,848 words), and that no shift write is
    left waiting when a pass starts (``shift_write_done``, 14,076 starts).

Packer, the restart after both resets
    Not a survivor's argument: the check asserts that whenever a restart lets the
    packer go, its toggle of written last beats equals the acceptance toggle in
    ``core_clk`` and in ``res_clk`` (``restart_toggles_equal``, 60 restarts). The
    runs hold both pins low together 70 times, and 10 of the 48 short overlaps of
    ``both_resets`` act as two resets one after the other.

Band pair 0 of ``u_aligner2``, the store-only column loading the cells' rows
    At the store-only column (column 0 of a forward pass) cells 0 and 1 hold rows -12
    and -11 at W = 24, and their sources, cells 0 to 2, rows -12 to -10, all out of range.
    The mutant loads a row from one or two places up, which is out of range as well. A cell keeps its
    row only through columns of delta -1, where its correct row index stays the same, and
    reloads from its sources at the first other column, so the wrong row never comes into
    range and no score changes. The check asserts that the rows which the two cells
    would load at the store-only column are out of range (``store_only_rows``, 14,144
    loads in the thirteen runs of 6a8c60d).

Band pair 5 of ``u_aligner1``, bit 6 of an exit sum inverted in its comparison with the floor
    The mutant inverts bit 6 of the 18-bit sum only at the input of ``sum < -18'sd32768``
    in ``floor_sat``, and the value passed on is still ``sum[15:0]``. The floor is
    -2^15, so for an 18-bit sum the comparison is decided by bits 17 to 15 alone, and no
    lower bit can change it. The mutant is equivalent to the RTL. All 2^18 sums were
    enumerated once against the inverted bit, with no difference.
    This argument rests on arithmetic, not on an asserted property.

Scorer lane 20 of ``u_aligner1``, bit 9 of ``previous`` stuck at 0 in the delta-0 operand select
    Caught by window 5107 of the ``slope`` case, written for it. The lane takes
    F(i-1, j-1) 512 lower where that bit is set, in columns without a shift, for the
    rows that cell 3 holds in the second partition's passes. In window 5107 (T = 40, one
    round) passes 1 and 5 lack the first nine bases and carry nine others at the end, so
    their paths run on cell 3 with no shift, at scores of -212 to -256, and three other
    passes read another base at columns 18, 24 and 30, where substitutions are the best
    edits at qualities 7, 5 and 5. With the mutant written into lane 20 of
    ``u_aligner1`` by hand, the run fails with ``window 5107 beat 3 of 6: got
    0ff344333484a2d3323, expected 0ff144333484a2d1f23``.

Edit selector, ``beats_prior`` of the ascending walk stuck at 1 (control)
    Caught by window 6102 of the ``growth`` case, written for it. Only the count walks of
    the insertion cap run ascending, every other one. There the mutant also counts a
    position whose gain is below its left neighbour's, so where positive gains fall over
    consecutive positions an insertion among them is counted as chosen and the cap's
    threshold moves. Window 6102 (T = 255, capped in its first round, limit 2) has such an
    insertion; with the mutant written into the RTL by hand the ``growth`` run fails with
    ``window 6102 beat 23 of 33: got 0ff49313a2248251523, expected 0ff0301162248251523``.

Scorer lane 18 of ``u_aligner2``, bit 0 of ``shift`` stuck at 0 in the decode of delta 0
    Caught by the ``slope`` case. The lane takes the delta-0 match operand where the
    band moves up, so its substitution scores are wrong in those columns of the third
    partition's passes, and the selector reads a substitution only as a position's best
    edit. Window 5106 (T = 32, eight passes, one round) is built for it: passes 2 and 6
    lag behind the rising band on cell 5, which lane 18 rates at W = 24, and an extra
    base ahead of the rises at columns 16 and 18 holds them there. Three other passes
    read one other base at those columns, so a substitution is the best edit there, at
    qualities 7 and 2. With the mutant written into lane 18 of ``u_aligner2`` by hand,
    the ``slope`` run fails already in the drift window before it: ``window 5105 beat 10
    of 17: got 0ff484a4b3a2a2a4449, expected 0ff484a4b422a2a4449``.

Each assertion was seen to fail once. ``make own-bad-assertions`` copies ``rtl/`` under
``build/own/cases``, applies one patch from ``tests/cases/own``, runs the bench with the
assertions and passes only when a run fails on that assertion's own message. All fourteen
failed as they must (``store_only_rows`` on 6a8c60d's RTL, the others on earlier ones).

==========================  ==============================================================  ======================
Assertion                   Patch (``tests/cases/own/assertion_*.patch``)                   Run
==========================  ==============================================================  ======================
``walker_length_written``   the mutant, bit 3 of the walker's length set during reset       ``core_reset`` seed 1
``walker_length_loaded``    the reset sets the walker active instead of clearing it         ``workload``
``walk_tag_valid``          ``walk_valid`` comes from the read request, one cycle early      ``workload``
``ring_one_direction``      a push from the edit selector also turns its ring down          ``workload``
``entry_delay_clear``       stages 16 and 17 of the entry delay keep loading during reset   ``core_reset`` seed 1
``reset_two_edges``         the partition's reset register toggles while the pin is low     ``workload``
``store_only_floor``        a forward pass starts cell 6 at score 0 instead of the floor    ``workload``
``store_only_exit``         the scorer's clock also runs in the forward pass                ``workload``
``store_only_rows``         a pass start clears every row to in range                       ``workload``
``srl_spacing``             the upper word of a line follows the lower one at once          ``workload``
``shift_write_slack``       shift word 2 is never written to the buffer                     ``workload``
``shift_read_slack``        a shift read waits 40 cycles for its grant                      ``workload``
``shift_write_done``        shift word 0, the last of a forward pass, is never written      ``workload``
``restart_toggles_equal``   the written toggle copies the acceptance toggle only while      ``both_resets`` seed 3
                            both resets are seen
==========================  ==============================================================  ======================

Some steps of the arguments stay argued from the RTL and are not asserted:

- the walker's length is read only while the walker is active,
- the registers behind the combiner's clock gate are loaded again before they are read,
- the scorer is the only reader of the exit scores,
- the subread buffer's extra fetch holds the port for exactly one cycle.

Only the pass control's survivor is proved formally. The same kind of comparison of the
edit selector against a copy with the ``walker_length`` mutant found no difference in 12
cycles from a start of zeros (bounded, with Yices), and its unbounded proof (ABC's PDR)
had not finished after 20 minutes. Neither is kept.
