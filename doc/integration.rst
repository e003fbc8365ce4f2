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

Timing budgets
==============

==================================  ==============  ==============
Interface                           Base revision   ECO revision
==================================  ==============  ==============
``lnk_`` inputs, ``lnk_credit``     470 ps          612 ps
``cns_`` outputs, ``cns_tready``    292 ps          375 ps
==================================  ==============  ==============

Budgets are external delays counted from the mean clock arrival at the
block's port registers. The block closes both revisions against the ECO's
figures, which are the tighter ones, so the chip may use either.

Subread link
============

The read assembler returns a flit's credit at most four core cycles after
the flit reaches the pin, and the engine returns it in three. The engine owns
the credit count. While ``core_rst_n`` is asserted the read assembler must
clear its count and stop sending, and after release it must start with a
packet header, dropping the rest of any packet that the reset interrupted.
The engine then grants eight credits, one a cycle.

Clocks and resets
=================

``core_clk`` (850 MHz) and ``res_clk`` (1.2 GHz, from the chip fabric) are
asynchronous and have no fixed phase. Each reset pin is asynchronous, active
low and must be held for at least 19.2 ns (16 ``core_clk`` and 23 ``res_clk`` cycles). At power-up both
must be asserted together. In scan shift both clocks run at 100 MHz,
``scan_en`` and ``test_mode`` are 1, and the resets are held inactive.

Power
=====

The block's supply pins are the M9 straps of its mesh. The analysis assumes
a bump array that gives each rail a 16 um pad every 50 um, and the static
drop is computed with feed points on the M9 straps under those pads. The 3%
drop limit a rail is shared as 0.8% inside a partition and 2.2% at the top,
because the two levels' drops add.
