Activity wrap bench run and media drain proof
=============================================

The idle compares of the dialog table work on the 14-bit activity, bits 19:6
of the tick, modulo 2^14. Rows E2, E3 and E4 of the design review needed a
bench case across the wrap, which the twelve sign-off bench runs cannot carry.
The tick cannot be preset, so the wrap comes 2^20 core cycles after ``rst_n``
even at ``TOKEN_PERIOD`` 1, which does not fit in the 40 s that the twelve
runs share.

Bench run
---------

``make idle-wrap`` builds the design's bench with Verilator and the RTL
assertions, and runs ``+test=wrap``, which no sign-off run selects. The test
runs the tick at ``TOKEN_PERIOD`` 1 and stops it (``TOKEN_PERIOD`` 0xFFFFFF)
in the activity unit that each step needs, so that every message of a step
carries one known now. Five dialog sets are filled at units 10 and 12 and at
16,380 and 2 across the wrap, and INVITEs into them follow at units 5 to 11
after the wrap. Each INVITE carries an SDP offer, and RTP to the old offers
shows which way was taken. Every verdict comes from the reference model.

Run ``w1`` (the test on commit ``a687abf``, seed 1) passed with 35
decided INVITEs. The INVITEs into full sets are listed below, with the ages of
ways 0 to 3 in units.

.. table:: INVITEs into full sets, run ``w1``

   ====  =====  ===========  =======================  ================  =========
   Row   Now    IDLE_LIMIT   Ages                     Verdict           Way taken
   ====  =====  ===========  =======================  ================  =========
   E2    5      100          9, 9, 9, 9               ``DIALOG_FULL``   none
   E2    5      100          9, 9, 3, 3               ``DIALOG_FULL``   none
   E2    5      10           9, 9, 9, 9               ``DIALOG_FULL``   none
   E2    5      9            9, 9, 9, 9               ``ADMIT_SIP``     0
   E2    5      9            0, 9, 9, 9               ``ADMIT_SIP``     1
   E2    5      3            9, 9, 3, 3               ``ADMIT_SIP``     0
   E2    5      3            0, 9, 3, 3               ``ADMIT_SIP``     1
   E2    5      3            0, 0, 3, 3               ``ADMIT_SIP``     2
   E4    8      16,383       16,382 (all)             ``DIALOG_FULL``   none
   E4    9      16,383       16,383 (all)             ``ADMIT_SIP``     0
   E4    9      16,383       0, 16,383, 16,383,       ``ADMIT_SIP``     1
                             16,383
   E3    10     1            0 (all)                  ``DIALOG_FULL``   none
   E3    11     2            1 (all)                  ``DIALOG_FULL``   none
   E3    11     2            1, 1, 16,383, 16,383     ``ADMIT_SIP``     2
   E3    11     1            1 (all)                  ``ADMIT_SIP``     0
   ====  =====  ===========  =======================  ================  =========

The E3 sets were filled at unit 10 (and ways 2 and 3 of the last one at
unit 12), so at now 10 and 11 after the wrap they had been idle for 2^14 and
2^14 + 1 units. Some lines of the run's log:

.. code-block:: text

   wrap: tick stopped at 1048336, activity unit 16380, cycle 1051314
   section: just after the wrap
   wrap: tick stopped at 144, activity unit 2, cycle 1052040
   wrap case: set 37, now 5, IDLE_LIMIT 100, ages of ways 0 to 3: 9 9 9 9: DIALOG_FULL
   wrap case: set 175, now 11, IDLE_LIMIT 2, ages of ways 0 to 3: 1 1 16383 16383: ADMIT_SIP
   wrap: 35 cases decided
   BENCH PASS
   - Verilator: $finish at 936us; walltime 36.529 s; speed 25.632 us/s

The run simulates about 1,053,000 core cycles. At one thread on a shared
machine the target took 112 s (build 75 s, run 37 s), and 107 s and 114 s in
two earlier runs, so it runs in CI beside the sign-off function checks. The
bench is built at ``-O1``, because with Verilator's default ``-Os`` the target
took 120 s (build 78 s, run 42 s).

``make idle-wrap-case`` applies a fault to a copy of the RTL in which a
wrapped activity is old enough whenever now is below ``IDLE_LIMIT``. The run
failed at the first INVITE into a full set after the wrap, as it must:

.. code-block:: text

   ERROR cycle 1052477: packet 71 (short_invite_sdp.sip olpxvedamiggozxuqva, class 1, 106 bytes, 4 beats)
   beat 3: verdict expected DIALOG_FULL (1, valid 1) seen ADMIT_SIP (0, valid 1) [dialog set 37]

Media drain proof
-----------------

Mutant 106 of the sign-off mutants check holds the ``!sweep_valid`` term of
the media table's ``drain_allowed`` at 1, so that drains are allowed during a
sweep. No bench run catches it, because no drain is pending when a sweep
starts, and sign-off's own prover left it undecided. ``drain_allowed`` gates
only the row drain, the count drain and the count choice, so the mutant
changes nothing when no row lane and no count entry is pending in a sweep.

``make media-drain-proof`` proves that property by k-induction (SymbiYosys,
smtbmc with Yices, depth 10) on the media table. The SRAM read data and the
row and count entries behind clock gates are left free. The verdict unit is
replaced by assumptions: ``rst_n`` is low for the first 4 cycles, a sweep
carries no lookup and no media update, and a sweep starts only after a cycle
with ``rst_n`` high, the window empty and neither a lookup nor an update.
The media table's two overflow assertions are taken as given. A cover shows
that a sweep after a drained row is reached under these assumptions.

.. table:: Proof results, run ``p1``

   =============================  =======================  ========
   Task                           Result                   Time (s)
   =============================  =======================  ========
   Prove, depth 10                proved by k-induction    41
   Cover                          reached at step 10       80
   Case, empty window with post   fails at step 8          12
   =============================  =======================  ========

``make media-drain-proof-case`` reports the window empty while a post is
still on its way to a row. The base case then finds a sweep that starts with
a row pending, and the proof fails as it must.

Not checked
-----------

``test=wrap`` was run on the RTL only, not on the synthesized or final
netlist. The proof's assumptions about the verdict unit are not proved. They
follow from its ``sweep_start`` condition and issue rules, and the verdict
unit's assertion that no table job is in flight during a sweep and the media
table's ``a_sweep_alone`` hold them in every run of ``make bench-assert``. The
sign-off mutants check, run again with this test and proof in place, still
reports 30 of 30 mutants caught and 19 of 20 in control logic, with mutant 106
the one survivor, because its prover does not have these assumptions.
