=================
Integration notes
=================

The engine is one hard block of the analysis chip, which carries sixteen of
them beside its basecallers. These notes give what the chip needs from its
surroundings. Ports and packet formats are in the interface description.

Outline and pins
================

The block is an L. Its bounding box is cut at the northeast corner by a
notch a third of the width wide and half of the height tall, which the chip
uses for a basecaller in the base revision and for the read assembler after
the floorplan ECO.

==========================  ===============================  ===============================
Pins                        Base revision                    ECO revision
==========================  ===============================  ===============================
``lnk_*``                   west edge, in the horizontal     vertical edge of the notch,
                            channel between the rows         facing the read assembler
``cns_*``                   south edge                       south edge
clocks, resets              south edge                       south edge
``scan_*``, ``test_mode``   south edge                       south edge
==========================  ===============================  ===============================

A channel of about 11 um runs along the notch's vertical edge inside the
block and is kept free of cells in the base revision for the ECO's pins.

Pin positions
-------------

The tables are written by ``scripts/pin_table.tcl`` from each revision's
routed database (``PIN_ODB=build/ccs_engine/final.odb`` for the base,
``build/ccs_engine_eco/final.odb`` for the ECO). A bus is one row; the span is
that of its pin centres along the edge, in um from the die's origin at its
southwest corner. The release run's layouts give the same tables. The
bounding box is 556.848 by 347.760 um, and the notch's
vertical edge stands at x = 370.224 um.

Base revision:

==============  ====  =====  ======  ==================
Port            Pins  Edge   Layers  Span (um)
==============  ====  =====  ======  ==================
``cns_tdata``   64    south  M5/M7   290.604 to 323.856
``cns_tkeep``   8     south  M5/M7   324.348 to 328.016
``cns_tlast``   1     south  M5      328.572
``cns_tready``  1     south  M7      329.104
``cns_tvalid``  1     south  M5      329.628
``core_clk``    1     south  M5      275.820
``core_rst_n``  1     south  M5      270.828
``lnk_credit``  1     west   M4      169.068
``lnk_data``    64    west   M4/M6   169.232 to 178.572
``lnk_valid``   1     west   M6      178.704
``res_clk``     1     south  M5      280.860
``res_rst_n``   1     south  M5      285.852
``scan_en``     1     south  M5      189.708
``scan_in``     40    south  M5/M7   191.568 to 263.580
``scan_out``    40    south  M5/M7   332.316 to 367.440
``test_mode``   1     south  M7      265.424
==============  ====  =====  ======  ==================

ECO revision (only the link's rows differ):

==============  ====  ===========================  ======  ==================
Port            Pins  Edge                         Layers  Span (um)
==============  ====  ===========================  ======  ==================
``cns_tdata``   64    south                        M5/M7   290.604 to 323.856
``cns_tkeep``   8     south                        M5/M7   324.348 to 328.016
``cns_tlast``   1     south                        M5      328.572
``cns_tready``  1     south                        M7      329.104
``cns_tvalid``  1     south                        M5      329.628
``core_clk``    1     south                        M5      275.820
``core_rst_n``  1     south                        M5      270.828
``lnk_credit``  1     notch, vertical (x 370.224)  M4      175.980
``lnk_data``    64    notch, vertical (x 370.224)  M4/M6   176.272 to 195.180
``lnk_valid``   1     notch, vertical (x 370.224)  M6      195.472
``res_clk``     1     south                        M5      280.860
``res_rst_n``   1     south                        M5      285.852
``scan_en``     1     south                        M5      189.708
``scan_in``     40    south                        M5/M7   191.568 to 263.580
``scan_out``    40    south                        M5/M7   332.316 to 367.440
``test_mode``   1     south                        M7      265.424
==============  ====  ===========================  ======  ==================

Views
=====

``make handoff`` writes both revisions' views, each level in a folder of its
own, from the routed databases of the same build:

==================================  =====================================  =====================================
View                                Base revision                          ECO revision
==================================  =====================================  =====================================
Folder                              ``build/handoff/base/ccs_engine``      ``build/handoff/eco/ccs_engine``
Layout                              ``ccs_engine.gds``                     ``ccs_engine.gds``
Abstract                            ``ccs_engine.lef``                     ``ccs_engine.lef``
Timing (slow, fast, typical)        ``ccs_engine_slow.lib`` and so on       the same names
Netlist                             ``ccs_engine.v``                       ``ccs_engine.v``
Parasitics                          ``ccs_engine.spef``                    ``ccs_engine.spef``
Constraints, mission and scan       ``ccs_engine.func.sdc``,               the same names
shift                               ``ccs_engine.shift.sdc``
Partition (both revisions)          ``build/handoff/base/ccs_aligner``     ``build/handoff/eco/ccs_aligner``
==================================  =====================================  =====================================

The chip takes the top's views of the revision it builds; the two revisions'
abstracts differ only in the link's pins, and their Liberty views in the
link's arcs. The partition's views serve flat analysis of the block, which
reads the top's netlist and SPEF with four copies of the partition's. The
kit has one set of extraction rules, so one SPEF serves the slow, fast and
typical corners. Each SDC is written by the timer from the routed level and
stands alone: it sources no script and carries no flow branch.

The timing views give each clock-to-output arc one table a pin, written by
the timer at the view's corner, and that table lies above even the block's
own late path (about 307 ps against 294.8 ps late and 285.1 ps early on one
partition output at the fast corner). Against flat timing they run late for
hold by about 20 ps on paths that leave a partition (design review, row 55). The top's views are
written the same way, and the same error is to be expected on the engine's
outputs; it was not measured there. A chip that closes hold on the engine's
outputs with less than 25 ps of margin should check those paths on the
block's netlist and SPEF.

Timing budgets
==============

==================================  ==============  ==============
Interface                           Base revision   ECO revision
==================================  ==============  ==============
``lnk_`` inputs, ``lnk_credit``     470 ps          612 ps
``cns_`` outputs, ``cns_tready``    292 ps          375 ps
==================================  ==============  ==============

Budgets are external delays counted from the clock's insertion delay
(Clocks and resets), the mean arrival at the top level's own registers. The
block closes both revisions against the ECO's figures, which are the tighter
ones, so the chip may use either.

Subread link
============

The read assembler needs a flit's credit within four core cycles of the flit
at the pin. The engine returns it in three when the flit finds the input
buffer empty and not held, and otherwise one cycle after the flit leaves the
buffer. The interface description (Credits) lists when the buffer holds
flits. The engine owns the credit count. While ``core_rst_n`` is asserted the
read assembler must clear its count and stop sending, and after release it
must start with a packet header, dropping the rest of any packet that the
reset interrupted. The engine then grants eight credits, one a cycle.

Clocks and resets
=================

``core_clk`` (850 MHz) and ``res_clk`` (1.2 GHz, from the chip fabric) are
asynchronous and have no fixed phase. Each reset pin is asynchronous, active
low and must be held for at least 19.2 ns (16 ``core_clk`` and 23 ``res_clk`` cycles). At power-up both
must be asserted together. In scan shift both clocks run at 100 MHz,
``scan_en`` and ``test_mode`` are 1, and the resets are held inactive.

Each clock reaches the block's registers after its insertion delay, the mean
register arrival from the pin, which sign-off measured on the routed top of
release 1.0 (the release run of 1798ba0, base revision; the ECO leaves the
tree as it is):

==========  =======  =======  =======
Clock       Slow     Typical  Fast
==========  =======  =======  =======
core_clk    578 ps   435 ps   353 ps
res_clk     95 ps    70 ps    56 ps
==========  =======  =======  =======

The port budgets count from these means, and the block's port registers
stand within 31.2 ps (``core_clk``) and 3.4 ps (``res_clk``) of them.

Power
=====

The block's supply pins are the M9 straps of its mesh. The analysis assumes
a bump array that gives each rail a 16 um pad every 50 um, and the static
drop is computed with feed points on the M9 straps under those pads. The 3%
drop limit a rail is shared as 0.8% inside a partition and 2.2% at the top,
because the two levels' drops add. Sign-off's static analysis with those
feed points read 0.63% inside the partition and 1.83% at the top in both
revisions (the release run of 1798ba0).

Rebuilding
==========

From a checkout with an empty ``build`` folder, each command rebuilds what it
needs and nothing that is already up to date by content::

    make gds-aligner abstract-aligner   # the partition to GDS and its views
    make gds-engine abstract-engine     # the base revision's top
    make eco-engine-floorplan abstract-engine-eco   # the ECO revision, from the base
    make handoff                        # both revisions' views in build/handoff
    make signoff                        # sign-off of all three and the own checks

The ECO revision is a script on the base revision's routed database, so the
base must be built first; the partition is the same in both.

