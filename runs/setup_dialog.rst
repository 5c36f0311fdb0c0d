Setup on the dialog table's decision path
=========================================

Run ``A`` missed setup by -205.5 ps at SS in mode ``func`` on 305 endpoints,
from ``u_dialog_table.pending_index[4]`` to ``u_dialog_table.entry[24]``.

Diagnosis
---------

The 20 worst paths of run ``A``'s final database, timed again with
sign-off's SS extraction, are all X1 paths of the dialog table: 15 from
``pending_index[4]`` to ``entry[*]`` and ``media_update[*]`` through 19 logic
cells and 7 repair buffers, and 5 from ``issued[96]`` to
``u_rate_table.chosen[*]`` through 11 or 12 cells. Of the mean data path of
980 ps, 570 ps are logic cells, 185 ps repair buffers and 224 ps wire. The
launch register hangs on the gated ``post_clk`` branch and arrives 66 ps
later than the capture register on average. On the synthesized netlist
without wires the X1 logic alone took 649 ps over 25 levels. About 60% of the
miss is depth and 40% wire and its buffers, and the wires of the worst path
run twice their pin distance across the north macro row
(``runs/correlation.rst``).

RTL change
----------

The SIP verdict is already 14 of 14 cycles, so the fix moves logic into the
read-data cycle without a new stage. Every way's tag and idle compares now
run in R+1, against the way as read, as the pending write and as the write
that X2 posts in that cycle, for the four sets that those two writes can
make. X1 selects one set once the post is known, forms the oldest way from
registered pair compares and makes the free, closing, oldest choice and the
data mux. The idle compares use the stored activity without a subtraction
(specification section 4.2). The capture-stage drain override no longer
includes ``sip_issue``, which the spacing assertion holds at 0 in R+1.

.. table:: Dialog table paths at SS on the synthesized netlist, ideal clocks, no wires

   ====================================  =============  =============
   Path                                  Before (ps)    After (ps)
   ====================================  =============  =============
   Worst X1 path                         649.2 (25      485.6 (14
                                         levels)        levels)
   Dialog table to rate ``chosen``       594.8          350.3
   Worst R+1 capture path                643.7          647.4 (from
                                                        the SRAM)
   SRAM to capture                       459.2          647.4
   ====================================  =============  =============

The change moves about 190 ps onto the SRAM read paths of R+1, whose worst
now stands 9 ps over an allowance of 250 ps for wires.

The specification (sections 3.3, 4.1, 4.2, 4.5, 4.7 and 9.2) and the
pipeline model follow the change. A review that had only the requirements
and the changed specification raised 13 findings, entered as group 3 of the
design review with their resolutions. Both Murphi models pass (pipeline
5,441,111 states, with a check that the early choice equals a whole-set merge
at X1), the bench, coverage and the table comparison pass, and mutants are
30 of 30 with the new bench tests (control 19 of 20).

Flow
----

The flow now repairs slew and setup after global route
(``flow/post_global_route.tcl``). On run ``A``'s netlist (run ``b1``) the
placed estimate was +0.0 ps and global route read -158.7 ps before repair and
-70.3 ps after it (TNS -22.5 to -2.1 ns). The new RTL placed at +0.4 ps with
the scaled estimates (run ``c0``, which was stopped after placement).
