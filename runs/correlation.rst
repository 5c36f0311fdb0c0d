Parasitic correlation of the flow's estimates
=============================================

The flow judges placement with wire estimates and global route with layer
estimates, while sign-off extracts the routed layout. On run ``A`` the worst
setup path read +1.6 ps at placement, -14.7 ps after the tree, about -107 ps
at global route and -205.5 ps at sign-off. The same final database of run
``A`` was therefore timed three ways at SS in mode ``func``, with the flow's
settings of that run (platform wire estimates, clock wires as M5):

.. table:: Worst setup slack of run A's final netlist under three parasitic models

   ===============================  ============  ==========
   Parasitics                       WNS (ps)      TNS (ns)
   ===============================  ============  ==========
   Placement estimate               -23.5         -0.27
   Global-route estimate (5_1_grt)  -172.0        -18.6
   Sign-off extraction (SS.spef)    -205.5        -15.0
   ===============================  ============  ==========

Endpoint by endpoint (the 400 worst of each model, 519 in common), the
extraction's slack differed from the placement estimate's by a median of
+0.6 ps but by up to -195.9 ps, and from the global-route estimate's by a
median of +6.9 ps and at most -33.5 ps. The placement estimate is the
outlier, and only on some paths.

Net by net, over the 98,921 nets of both SPEF files, the ratios of the
extracted totals to the estimates were:

.. table:: Extracted over estimated wire capacitance and resistance

   ===================  ======  ===============  ===============  ===============  ===============
   Nets                 Count   C / placement    R / placement    C / global rt.   R / global rt.
   ===================  ======  ===============  ===============  ===============  ===============
   Clock                254     1.03             1.45             0.86             0.82
   Signal               91,801  1.11             1.35             0.89             0.81
   Signal over 10 fF    2,572   1.11             1.06             0.98             0.93
   ===================  ======  ===============  ===============  ===============  ===============

(totals over the nets; medians per net were 0.96 and 1.73 for signal C and
R against placement, 0.61 and 0.70 against global route.)

The worst path (``u_dialog_table.pending_index[4]`` to ``entry[24]``) shows
where the 180 ps go. Its three long nets were estimated at 15 to 18 fF and
extracted at 30 to 38 fF, because the router took them twice as far as
their pins lie apart:

.. table:: Long nets of the worst path

   ==========  ====  =========  ===========  ==================  ==================
   Net         Pins  HPWL (um)  Routed (um)  C place / ext (fF)  C global rt. (fF)
   ==========  ====  =========  ===========  ==================  ==================
   net12313    3     86.5       200.5        15.0 / 38.4         34.1
   net11218    2     87.7       170.9        15.2 / 32.3         29.9
   net11742    5     101.9      160.9        17.8 / 30.4         28.3
   ==========  ====  =========  ===========  ==================  ==================

All three run along y = 129 um, from x = 18 to 119 um, that is across the
north row of dialog and rate macros, whose pins face 8 um channels. The
decision logic of the dialog table was spread over those channels and the
strip west of way 0. The global route saw the detours, and its estimate was
within 6 ps of extraction on every one of the twelve worst endpoints.

Settings taken
--------------

- Placement and tree stages: the signal wire estimate is scaled by the
  totals above (resistance 1.35, capacitance 1.11), in
  ``flow/parasitics.tcl``, so that placement is no more optimistic than
  sign-off on average. A detour of twice the pin distance cannot be
  predicted by a per-micron figure, so the remaining error sits on long nets
  that cross the macro rows, which the dialog table's RTL change and the
  repair at global route address.
- Global route: slew and setup are repaired after global route
  (``flow/post_global_route.tcl``), since its estimate tracks extraction.
  On run ``A``'s global-route database this took setup from -172.0 to
  -90.4 ps and TNS from -18.6 to -4.6 ns in 6.7 minutes at 4 threads.
- Routed database: the ECO stage (``flow/eco.tcl``) repairs again on
  extracted parasitics, with the sign-off's via resistances.

The scripts that made these figures were run by hand on run ``A``'s
databases and are not part of the flow.
