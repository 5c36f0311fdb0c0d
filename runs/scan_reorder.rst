Scan chains stitched again after the tree
=========================================

Run ``A`` stitched the chains along a Hilbert curve after global placement,
before the clock tree. Links then joined flops under different leaves that
arrive up to 60 ps apart at FF, and sign-off found hold at -87.3 ps at FF on
3,169 endpoints, mostly SI pins.

``flow/scan_reorder.tcl`` runs in the tree stage once the tree is built. It
traces each chain from its ``scan_in`` through the database, lists the
``clk`` flops leaf by leaf along a Hilbert curve over the leaf centres, cuts
them into 15 chains of 1,250 or 1,251, and orders each chain so that it visits
each leaf once. A link costs its length, 8 um for leaving a leaf, and 2 um a
picosecond of hold risk (how much later the capture leaf arrives, with the 5%
derate below the shared tree point), so links between leaves run from later to
earlier leaves. Chain 15 keeps its 189 ``axil_clk`` flops. The chain list is
written again. ``flow/scan_hold.tcl`` then puts BUFx2 cells in front of the SI
pins that miss hold at FF by the 10 ps margin, never on a driver, and keeps
50 ps of setup on each link at SS.

Both scripts were run on run ``A``'s tree database (SS and FF, placement
estimates, propagated clocks):

.. table:: Scan links before and after

   ===============================  ==============  ============  ==================
   Figure                           Run A stitched  Re-ordered    Re-ordered, SI hold
   ===============================  ==============  ============  ==================
   Links across leaf nets (18,936)  14,821          2,027         2,027
   SI pins below 0 ps at FF         4,426           506           0
   SI pins below 10 ps at FF        8,051           1,114         0
   Worst SI hold at FF (ps)         -119.2          -113.8        above +10
   Scan link wire (um)              26,322          77,936        77,936
   Buffers on scan links            11,414          0             2,026 (147.7 um2)
   ===============================  ==============  ============  ==================

Run ``A``'s figure already includes its 11,414 hold buffers on links. The
worst setup slack on a repaired SI pin is 64.2 ps. The re-ordered chains cost
about 52 mm of scan wire, about 8% of the placed wire length, because the
tree's clusters are interleaved in placement. The floorplan check's chain
trace passed on both databases, and the scan shift simulation passed on a
netlist written after the hold repair. Neither figure is yet from a routed run
or at SS.
