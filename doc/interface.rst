=====================
auxerre-ccs interface
=====================

The engine has a credit-based subread link in the ``core_clk`` domain, a
consensus AXI4-Stream in the ``res_clk`` domain, two resets and the scan
ports. Arithmetic and selection rules are in the specification; this document
gives what is seen at the ports, fully enough to write a testbench from.

Top-level ports
===============

==================  =====  =====  ========  ==================================================
Port                Dir    Width  Clock     Use
==================  =====  =====  ========  ==================================================
``core_clk``        in     1      -         core clock, 1.176 ns
``core_rst_n``      in     1      async     core reset, active low
``res_clk``         in     1      -         result clock, 0.833 ns
``res_rst_n``       in     1      async     result reset, active low
``lnk_valid``       in     1      core_clk  a flit is on ``lnk_data``
``lnk_data``        in     64     core_clk  flit
``lnk_credit``      out    1      core_clk  one credit returned to the read assembler
``cns_tvalid``      out    1      res_clk   AXI4-Stream valid
``cns_tready``      in     1      res_clk   AXI4-Stream ready
``cns_tdata``       out    64     res_clk   beat
``cns_tkeep``       out    8      res_clk   byte enables, all ones but on a last data beat
``cns_tlast``       out    1      res_clk   last beat of a window's output
``scan_en``         in     1      -         scan shift enable
``test_mode``       in     1      -         clock gates open, test mode
``scan_in``         in     40     -         scan chain inputs: 32 partition chains, 7 core chains, 1 result chain
``scan_out``        out    40     -         scan chain outputs, in the same order
==================  =====  =====  ========  ==================================================

In the functional mode ``scan_en`` and ``test_mode`` are held at 0.

Subread link
============

Credits
-------

The read assembler may send a flit only while it holds a credit, and sends at
most one flit a cycle by raising ``lnk_valid`` with the flit on ``lnk_data``.
A flit is taken on the rising edge of ``core_clk`` where ``lnk_valid`` is 1.
Each cycle with ``lnk_credit`` high returns one credit. The engine owns the
count: after ``core_rst_n`` is released it raises ``lnk_credit`` for eight
single cycles, one credit each, and the read assembler must clear its own
count while ``core_rst_n`` is asserted. ``lnk_credit`` comes straight from
a register. It is low from the third ``core_clk`` edge after ``core_rst_n``
falls until the core leaves reset, and flits sent while the pin is low are lost.

A flit captured on edge 1 leaves the input buffer no earlier than edge 2 and
its credit is driven from a register clocked on the edge after it leaves, so
the credit is seen three edges after the flit when the buffer is not held.

Packets
-------

Every packet starts with a header flit whose bits 63:60 give the type. After
a core reset the first flit must be a packet header: the read assembler
discards the rest of any packet it was sending.

Configuration packet (type 1):

=========  ======  =======================================================
Flit       Bits    Field
=========  ======  =======================================================
0          63:60   1
0          7:0     number of write flits that follow, 1 to 255
1 to n     16w+15  write w valid (w = 0 to 3)
1 to n     16w+14  table address, 7 bits (16w+14 to 16w+8)
           :16w+8
1 to n     16w+7   8-bit penalty
           :16w
=========  ======  =======================================================

Addresses 0 to 63 are the transition table, at 4 c + m for context c and move
m (match 0, branch 1, stick 2, delete 3). Addresses 64 to 127 are the emission
table, at 64 + 4 b + k for quality bin b and kind k (match 0, mismatch 1,
insert 2; kind 3 is ignored). Writes apply in flit order, lowest w first.
The tables hold all zeros after a core reset.

Window packet (type 2):

=========  ======  =======================================================
Flit       Bits    Field
=========  ======  =======================================================
0          63:60   2
0          59:56   round limit, 1 to 15
0          52:44   window lines, 9 bits, counting the two header lines
0          40:36   N, passes
0          31:24   T - 1
0          15:0    window identifier
1 to 3     8n+7    L - 1 of pass 8 (f - 1) + n + 1 (f is the flit, n = 0 to 7)
           :8n
after      bytes   template, then each subread, each padded with zeros to a
                   16-byte line; byte 0 of a flit is the lower position
=========  ======  =======================================================

Other bits of the header flits are ignored. A window packet is 2 x lines flits
long in all, header flits included. A base byte holds the base in bits 1:0 and
the quality in bits 7:2.

A window is rejected, drained by its line count and reported, when its round
limit is 0, T is under 16, N is outside 8 to 24, an active L is under 16 or
over 2T, or the line count differs from 2 + ceil(T/16) + the sum of
ceil(L/16). A header flit of another type is dropped alone and reported as
malformed.

Consensus stream
================

Each window gives one packet on the stream: a header beat, then the polished
bases, eight to a beat. Byte n of a data beat is position 8 m + n + 1 of the
template in the beat numbered m from 0, as base in bits 1:0 and quality in
bits 7:2. ``cns_tkeep`` has ones for the valid bytes of the last data beat and
is all ones on every other beat. ``cns_tlast`` marks the last beat.

Header beat:

======  ==========================================================
Bits    Field
======  ==========================================================
15:0    window identifier
24:16   output length T' (0 to 256)
28:25   rounds run
35:32   status: 0 polished, 1 rejected, 2 aborted, 3 malformed
36      capped: an insertion was dropped to keep T' at or below 256
37      round limit reached
======  ==========================================================

Other bits are 0. A rejected, malformed or aborted report is a header beat
alone, with T' = 0 and ``cns_tlast``. Beats follow the AXI4-Stream rules:
``cns_tdata``, ``cns_tkeep`` and ``cns_tlast`` hold while ``cns_tvalid`` is 1
and ``cns_tready`` is 0, and a beat moves on each ``res_clk`` edge where both
are 1.

Windows leave in the order their packets arrived. Rejected and malformed
reports take their place in that order.

Resets
======

Each reset pin is asserted asynchronously and is synchronised, on assertion
as well as release, by two flip-flops in each domain that it reaches. A
domain's logic is therefore in reset from the second edge of its clock after
the pin falls to the second edge after it rises.

==============  ==========================================================
Reset           Effect
==============  ==========================================================
``core_rst_n``  Clears the link, the input buffer, the window store, the
                tables, the partitions and the packer. Windows in the
                engine are lost. The result FIFO is not cleared: beats
                already in it leave normally. If the packer had begun a
                window's output and not written its last beat, it writes
                an aborted report for that window once the reset ends.
``res_rst_n``   Clears the result FIFO on both sides and the register slice,
                dropping beats in flight. The packer abandons the window it
                is writing, and each window whose last beat had not been
                accepted at the pins is reported as aborted once the reset
                ends.
==============  ==========================================================

When the two resets overlap, the engine starts afresh as at power-up. The
state that remembers an unfinished window lives in the domain of the other
reset, so nothing is left to report and no aborted report is sent.

While the core is in reset no flit is taken, and ``lnk_credit`` is 0 from
the first edge after the domain enters reset. While the result side is in
reset ``cns_tvalid`` is 0. Both pins must be asserted together at power-up.

Minimum reset length: 19.2 ns for either pin, which is at least 16 cycles of
``core_clk`` and 23 cycles of ``res_clk``. This covers the two-stage synchronisers of
both domains and the clearing of the result FIFO's far side.

The cycle after each reset ends accepts traffic: a flit may arrive on the
first ``core_clk`` edge after the core domain leaves reset if a credit has
been granted, and ``cns_tready`` may be high on the first ``res_clk`` edge
after the result domain leaves reset.

Partition interface
===================

Every partition port is registered inside the partition at its pin, and on
the top side as well, so the boundary carries wire only. All ports are in the
``core_clk`` domain. Timing rules below count cycles at the partition's pins.

==================  =====  =====  ======================================================
Port                Dir    Width  Use
==================  =====  =====  ======================================================
``core_clk``        in     1      core clock
``core_rst_n``      in     1      synchronised core reset, active low, synchronous
``cfg_valid``       in     1      table write
``cfg_addr``        in     7      table address, as in the configuration packet
``cfg_data``        in     8      penalty
``tpl_valid``       in     1      a template column
``tpl_base``        in     2      t[j]
``tpl_next``        in     2      t[j+1] (t[T] for column T)
``tpl_shift``       in     1      a shift opportunity lies between columns j-1 and j
``tpl_last``        in     1      last column of the pass direction
``srl_valid``       in     1      subread buffer write
``srl_addr``        in     7      buffer word; bit 6 selects the half
``srl_data``        in     64     eight base bytes, byte 0 the lower position
``ctl_start``       in     1      start a pass direction
``ctl_dir``         in     1      0 forward, 1 backward
``ctl_active``      in     1      this partition has a pass in the slot
``ctl_half``        in     1      buffer half that holds the pass's subread
``ctl_tlen``        in     8      T - 1
``ctl_slen``        in     8      L - 1
``ctl_span``        in     8      s, the slot's largest abs(L - T)
``ctl_done``        out    1      the pass direction has finished
``scr_valid``       out    1      scores of one position
``scr_group``       out    1      0: sub(A), sub(C), sub(G), sub(T), del; 1: ins(A) to ins(T), F(L, T)
``scr_pos``         out    8      position j - 1
``scr_score``       out    80     five 16-bit scores, the first in bits 15:0
``scan_en``         in     1      scan shift enable
``test_mode``       in     1      test mode
``scan_in``         in     8      scan chain inputs
``scan_out``        out    8      scan chain outputs
==================  =====  =====  ======================================================

``ctl_active``, ``ctl_half``, ``ctl_tlen``, ``ctl_slen`` and ``ctl_span``
are sampled with ``ctl_start`` and must not change during the pass.

``tpl_shift`` and ``tpl_last`` are 0 in every cycle where ``tpl_valid`` is 0.

A forward pass starts with ``ctl_start`` and ``ctl_dir`` = 0. Column flits for
j = 1 to T follow, the first at least two cycles after ``ctl_start``. Flit j
comes two cycles after flit j-1, or three when flit j has ``tpl_shift``. Flit
T has ``tpl_last``. The partition raises ``ctl_done`` for one cycle once
forward column T is in the forward store.

A backward pass starts with ``ctl_start`` and ``ctl_dir`` = 1, after the
forward ``ctl_done``. Flits for j = T down to 1 follow, then one flit for
column 0 with ``tpl_last`` (its base fields are 0). Each flit carries the same
``tpl_shift`` as in the forward pass. Flit j-1 comes two cycles after flit j,
or three when flit j had ``tpl_shift``. The partition sends the scores of
positions T down to 1 on ``scr_``, group 0 then group 1 for each position, and
raises ``ctl_done`` for one cycle after the last.

The subread buffer has one port, so while a pass runs ``srl_valid`` must be
low in at least one cycle of every three.

An inactive partition (``ctl_active`` = 0) ignores the flits, sends no scores
and raises ``ctl_done`` like an active one. The top writes ``srl_`` only into
the half that the current pass does not use; a write to the half in use has
undefined results. A ``cfg_`` write during a pass has undefined results; the
dispatcher holds configuration until no window is in the partitions.
