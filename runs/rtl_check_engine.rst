====================================
The top's rtl check: why it differed
====================================

The rebuilt top's sign-off found its final netlist equal to the synthesized
one (equiv) and every gate-level run passing, but the rtl check, which
compares the final netlist with the RTL register by register, failed on 73 of
75 outputs, 1,388 registers and 339 partition inputs. The check was run again
on the top's placed database of the next rebuild, with a configuration that
points it at that database (``signoff run ... --only rtl``, 8 minutes), and
its list of unproved points (``rtl/points.txt``) was read.

Probe on the placed top, synthesis of 9a28f9b
=============================================

::

    FAIL  rtl          3 of 6 items passed, 477 s
          fail outputs: 73 of 75 outputs differ from the RTL
          fail registers: 1386 of 5175 registers' next states differ from the RTL
          fail macros: 339 of 1886 macro inputs differ from the RTL
          note: 527 registers of the RTL have no partner
          note: 191 registers of the final netlist have no partner

Two causes stand out in the unpartnered registers:

1. Register arrays widened by synthesis. The edit selector's stage results
   (``candidate_t stage1_best [5]`` and its neighbours) are arrays whose words
   are all written in every cycle. Synthesis collects each into a memory and
   widens it into one word, so that its flops are named
   ``stage1_best[0][0]`` to ``[0][127]``, while the check reads the RTL's
   ``stage1_best[1][0]`` and so on. Unpaired, the next states of everything
   they feed (the selector's sums and gains, the packer's beats, the result
   FIFO's entries, and so the stream outputs) could not be compared.
2. Replicated registers merged by synthesis. The RTL gives each partition its
   own copy of the registers at its pins (``partition_rst_n <= {4{...}}``,
   ``cfg_valid[p]``, ``srl_data[p]``, ``tpl_base <= {4{...}}`` and more).
   Their next states are equal, and synthesis merged each set into one flop,
   which then drove all four partitions across the die. The RTL's other
   copies had no partner, and 339 partition inputs differed.

Probe with the arrays mapped word by word before synthesis
==========================================================

A trial synthesis that maps every register array to flops before synthesis
(in the top's canonicalization hook) gave per-word names. The same check on
it::

    FAIL  rtl          4 of 6 items passed, 541 s
          fail registers: 771 of 5352 registers' next states differ from the RTL
          fail macros: 339 of 1886 macro inputs differ from the RTL
          note: 344 registers of the RTL have no partner: tpl_valid[1], ...

The outputs now matched; the merged copies remained. That trial mapped the
template sequencer's 512-bit ring too and took 24 minutes of synthesis
instead of about one.

Change and result
=================

The top's canonicalization hook now maps every register array to flops
before synthesis (its synthesis takes 23 minutes instead of about one; a
trial that mapped only the arrays under 100 bits wide was still in Yosys's
check pass after 40 minutes and was stopped). It also marks every flop cell
keep, meant to stop the merges; that does not work, since the copies are
bits of one multi-bit cell and the attribute is lost when synthesis splits
it. The same check on this synthesis (placeholder database from the
synthesized netlist, 442 s)::

    PASS  rtl          7 of 7 items passed, 442 s
          note: compared only with scan_en = 0, test_mode = 0, scan_in = 0
          note: not a full proof: 10 of 18306 compare points rest on 20000
                random cycles (u_packet_decoder.subread_lines[2], ...)

With the array names matching, the check paired the merged copies by
itself. The merges remain in the netlist: one flop still drives the same pin
of all four partitions, against the plan's register at each partition's pin.
A trial that splits every flop into bits before marking it keep
(``simplemap``, then ``setattr -set keep``) keeps them: ``cfg_valid[0]`` to
``[3]`` and ``partition_rst_n[0]`` to ``[3]`` are flops of their own, with
37,378 cells (13,390 um2) against 37,729 (13,404 um2), in 34 minutes of
synthesis. The same check on it passed again (7 of 7 items, 400 s), and size
passed; structure failed only on the placeholder database, which has no scan
chains and no supply connections. The hook now does that; the top's layout
of this round was built on the synthesis before it (hook of 1044dd7).
