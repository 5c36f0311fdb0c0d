.. -----------------------------------------------------------------------------
.. runs/sram_clock_eco.rst  SRAM clock pin slew and skew in the routed ECO
.. -----------------------------------------------------------------------------

SRAM clock pins in the routed ECO
=================================

Each SRAM clock pin (25 fF) has its own buffer, a copy of the leaf buffer of
its nearest register, placed beside that leaf buffer. On the tree database of
run ``ctd`` (run ``C``'s placement), four SRAM clock pins are over the 60 ps
clock-path slew limit at SS, and the SRAM inputs on the verdict unit's
``job_head`` paths have little or no setup slack. Both are mended on the
routed database by ``flow/eco_clock.tcl``, a script for the routed ECO that
runs ahead of its repair.

Every figure below is an estimate. It comes from run ``ctd``'s
``4_cts.odb`` with placement parasitics, read as the routed ECO reads a
database (Liberty of SS and FF, the platform's wire values with the
project's scaling, clock wires on the M5 model of the tree stage), and the
SRAM timing rests on the typical-only fakeram view.

1. Cause
--------

The four pins over the limit all have a BUFx16f as their own buffer, with an
input slew of 27 to 29 ps. The cause is the wire from that buffer to the pin.
The leaf buffer that each copy stands beside lies in the neighbouring macro
channel or at the far end of the pin's own channel, 34 to 40 um from the pin.

.. table:: SRAM clock pins over the limit, before the ECO, at SS

   =============================  ========  =========  ===========  ==========
   SRAM                           Buffer    Wire (um)  Input (ps)   Pin (ps)
   =============================  ========  =========  ===========  ==========
   ``u_media_table.u_way2``       BUFx16f   40.4       29.1         95.6
   ``u_rate_table.u_bank3``       BUFx16f   39.9       27.4         94.4
   ``u_media_table.u_way3``       BUFx16f   39.5       29.1         93.5
   ``u_dialog_table.u_way3``      BUFx16f   33.8       27.7         80.3
   =============================  ========  =========  ===========  ==========

The project's own clock slew check, which reads one corner at a time, gives
the same four pins 62.2 to 73.2 ps at SS and three of them 68.4 to 69.9 ps at
TT on this database.

The worst SRAM input setup paths start at the verdict unit's
``job_head[*]`` registers, and the most negative is ``u_rate_table.u_bank2``
at -39.1 ps.
Its read data has 479.5 ps to spare. Hold at the SRAM inputs, however, was
repaired to the 10 ps margin after the tree, on the short paths from the
``pending_entry`` and ``count_data`` registers to ``wd_in``, and ten of the
twelve SRAMs are at FF within 2 ps of that margin or under it.

2. Fix
------

The script works on the SRAM clock nets only and prints one line for each
SRAM and step. For slew, each pin over 50 ps at SS (the limit less the 10 ps
that the tree stage leaves for routed wires) first gets a stronger own
buffer (BUFx12f, then BUFx16f) if its buffer is weaker, and then its buffer
moved toward the pin by a quarter, half, three quarters or all of the way,
on the nearest free row sites, at the first step that brings the pin under
50 ps. The branch net feeding the buffer may not rise above 50 ps or its own
slew before the move.

For skew, an SRAM whose inputs miss setup and whose read data has more slack
gets BUFx12f stages (the tree's delay cell) in front of its clock pin, each
on the free sites nearest the pin and timed before the next, up to half the
difference of the two slacks less 10 ps for the routes. A stage that takes
the worst hold of the SRAM inputs at FF under the 10 ps margin, or the pin
over 50 ps, is removed again. The stages leave the branch net as it is, so
the other SRAMs on it keep their clock and, on a routed database, their
extracted parasitics.

Changed cells and nets are listed in ``vfv_eco_clock_insts`` and
``vfv_eco_clock_nets``. Every moved or added cell is on legal sites, and a
legalisation run as the routed ECO runs it moved none of them on this
database.

The script printed the lines below on this database.

::

   FLW-0974 u_media_table.u_way2.u_macro slew 95.6 ps, BUFx16f, 40.4 um, input 29.1 ps, moved 28.0 um, branch 44.8 ps, now 36.2 ps
   FLW-0974 u_rate_table.u_bank3.u_macro slew 94.4 ps, BUFx16f, 39.9 um, input 27.4 ps, moved 34.3 um, branch 38.6 ps, now 26.5 ps
   FLW-0974 u_media_table.u_way3.u_macro slew 93.5 ps, BUFx16f, 39.5 um, input 31.7 ps, moved 27.7 um, branch 45.0 ps, now 36.7 ps
   FLW-0974 u_dialog_table.u_way3.u_macro slew 80.3 ps, BUFx16f, 33.8 um, input 33.5 ps, moved 35.0 um, branch 41.6 ps, now 27.3 ps
   FLW-0976 u_dialog_table.u_way3.u_macro setup in -16.6 out 15.1 ps, hold 25.4 ps at FF, kept, less than half a stage to gain
   FLW-0976 u_media_table.u_way1.u_macro setup in -0.6 out 348.4 ps, hold 11.7 ps at FF, kept, one stage more breaks hold
   FLW-0976 u_media_table.u_way2.u_macro setup in -16.4 out 385.5 ps, hold 27.9 ps at FF, 2 x BUFx12f, 28.8 ps later, now in 8.9 out 356.7 hold 10.9 ps, slew 28.9 ps
   FLW-0976 u_media_table.u_way3.u_macro setup in -17.4 out 406.5 ps, hold 29.7 ps at FF, 2 x BUFx12f, 27.6 ps later, now in 6.8 out 378.9 hold 14.5 ps, slew 25.1 ps
   FLW-0976 u_rate_table.u_bank2.u_macro setup in -35.6 out 475.6 ps, hold 9.4 ps at FF, kept, no hold room
   FLW-0976 u_rate_table.u_bank3.u_macro setup in -24.2 out 464.9 ps, hold 29.2 ps at FF, 2 x BUFx12f, 29.4 ps later, now in 1.7 out 435.5 hold 10.9 ps, slew 23.2 ps
   FLW-0977 SRAM clocks: 10 cells and 12 nets changed.

The lines left out, for pins under 50 ps and for SRAMs whose inputs meet
setup, end with ``kept``. Each line is shown without its severity prefix.

3. Results
----------

The table below gives each SRAM before and after the script, with the
legalised result estimated again as a whole. Slew and clock arrival are at
the SRAM clock pin at SS. Setup is the worst slack into the SRAM inputs and
out of its read data at SS, and hold the worst slack at its inputs at FF.

.. table:: SRAM clocks before and after, estimates on run ctd's tree database

   ============================  ==========  ===========  ============  ============  ============  ===========  =======================
   SRAM                          Wire (um)   Slew (ps)    Clock (ps)    Setup in      Setup out     Hold FF      Change
   ============================  ==========  ===========  ============  ============  ============  ===========  =======================
   ``u_dialog_table.u_way0``     16.7        43.9         417.5         23.6          94.7          13.5
   ``u_dialog_table.u_way1``     7.9         29.6         406.2         9.8           127.6         9.7
   ``u_dialog_table.u_way2``     9.2         30.5/30.7    419.3/422.6   6.2/9.3       68.2/64.9     9.7/8.0      (shared branch)
   ``u_dialog_table.u_way3``     33.8/6.8    80.3/27.3    441.6/427.2   -3.1/-16.6    0.7/15.1      8.6/25.4     moved 35.0 um
   ``u_media_table.u_way0``      5.8         25.9         396.5         0.2           358.0         12.0
   ``u_media_table.u_way1``      9.5         31.5         399.6         -0.6          348.4         11.7
   ``u_media_table.u_way2``      40.4/6.8    95.6/28.9    451.3/458.5   3.7/8.9       362.9/356.7   5.2/10.9     moved 28.0 um, 2 stages
   ``u_media_table.u_way3``      39.5/3.8    93.5/25.1    450.4/457.3   1.7/6.8       384.9/378.9   8.1/14.5     moved 27.7 um, 2 stages
   ``u_rate_table.u_bank0``      14.3        39.4         415.5         31.9          474.6         9.5
   ``u_rate_table.u_bank1``      5.2         25.7         404.5         18.0          495.6         8.8
   ``u_rate_table.u_bank2``      6.9         26.9/27.1    417.9/421.7   -39.1/-35.6   479.5/475.6   11.5/9.4     (shared branch)
   ``u_rate_table.u_bank3``      39.9/2.2    94.4/23.2    447.6/456.4   -4.8/1.7      444.3/435.5   6.1/10.9     moved 34.3 um, 2 stages
   ============================  ==========  ===========  ============  ============  ============  ===========  =======================

All figures are in ps except the wire, from the cell that drives the SRAM
pin to the pin. A single figure is unchanged. The two SRAMs marked as on a
shared branch were not touched, but their branch net also feeds moved
buffers, whose extra wire delays them by 3 to 4 ps and takes their hold at
FF under the margin (8.0 and 9.4 ps), for the hold repair of the ECO.

Moving a buffer toward its pin takes wire off the slow SRAM net and puts it
on the branch, so the SRAM is clocked 14 to 22 ps earlier. The delay stages
give back what hold allows, one BUFx12f stage at the pin being about 14 ps at
SS and 8 to 9 ps at FF. Three of the moved SRAMs end with more input slack than
before (3.7 to 8.9, 1.7 to 6.8 and -4.8 to 1.7 ps). ``u_dialog_table.u_way3``
ends 13.5 ps worse (-16.6 ps), because its read data had no slack to give,
and the ECO's setup repair must take that on its data paths. The worst SRAM
input slack is -35.6 ps instead of -39.1 ps. The design's worst setup slack
(-59.6 ps) lies elsewhere and is unchanged, and its worst hold slack goes
from 5.2 to 8.0 ps at FF.

The project's own clock checks, run on the database before and after the
script (placement estimates, one corner at a time), give the figures below.
The SRAM clock pins are not among the registers whose arrival those checks
average.

.. table:: Own clock checks before and after

   ==========================================  ==============  ==============
   Figure                                      Before          After
   ==========================================  ==============  ==============
   SRAM clock pins over 60 ps, SS / TT / FF    4 / 3 / 3       0 / 0 / 0
   Tree pins over 60 ps at SS                  8               4
   Worst tree pin at TT (ps)                   69.9            56.9
   Latest ``clk`` register at SS (ps)          416.0           418.5
   Port registers from the mean at SS (ps)     58.5            61.0
   Port registers from the mean at FF (ps)     43.8            45.6
   ==========================================  ==============  ==============

The four pins still over 60 ps at SS are inputs of the buffers on
``clkbuf_4_14_0_clk_regs``, which were at 60.0 to 61.9 ps before and are
untouched. The latest register, ``u_egress.m_axis_tvalid``, is 2.5 ps later,
because the branch ``clkslew_net16878`` that feeds it also carries the two
moved media buffers. The latest SRAM clock pin is ``u_media_table.u_way2``,
at 458.5 ps instead of 451.3 ps.

Run again on its own result, the script changed nothing (0 cells and 0
nets). With the own buffers of ``u_dialog_table.u_way0`` and
``u_rate_table.u_bank1`` made BUFx4f and BUFx6f on purpose, it made the first
a BUFx12f (73.6 to 46.0 ps) and left the second, at 42.7 ps, as it was.

4. Not checked
--------------

The script has not run inside a whole routed ECO, since no routed database
of the current tree exists yet. In the routed ECO it works on extracted
parasitics, with placement estimates only on the nets that it changes. It
was run in that setting on run ``A``'s routed database, with the ECO stopped
before its repair, in 127 s. There every SRAM clock pin was under 27 ps and
no stage could be added: hold left no room, or the nearest free sites were so
far from the pin that a stage took its slew over 50 ps. It changed nothing,
and a second run changed nothing either. A stage that is tried and taken out
leaves the SRAM's own clock net on a placement estimate for the rest of the
session, which moved its slacks by 0.3 ps there.

A moved buffer puts its branch net, which had extracted parasitics, on a
placement estimate until the net is routed again. Where the extracted
branch is slower than its estimate, the figures after the move are
optimistic. On run ``A``'s database, whose tree predates the slew limit, the
SRAM buffer inputs read up to 197 ps extracted. The detailed route of the
changed nets, the extracted slew at the moved pins, the repair after the
script and the sign-off clocks check have not been run on any of these
changes.
