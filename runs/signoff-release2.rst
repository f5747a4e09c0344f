Release run 2: release 1.1 from a clean checkout
================================================

Release 1.1 was built and signed off in one ``make signoff`` from a fresh clone of commit
87fb5fd with an empty build folder, with the locked limits beside the clone:

.. code-block:: text

   make signoff SIGNOFF_FLAGS="--release -j 12" THREADS=4

The release bars were passed to all three sign-off runs, so the preset ECO's release run is
the third run of this command and needs no run of its own. The two revisions were signed
off again because the own checks that their faults call had changed since release 1.0 (the
floorplan check's band) and the base gained a fault.

Steps and times
---------------

==============================================  ========  ===========  ============================
step                                            finished  time         result
==============================================  ========  ===========  ============================
synthesis of both revisions                     18:45     1 min        59,614 and 63,333 cells
route 11 (``make eco``, sign-off extraction)    18:58     13 min       44.31%
route 12 (``make eco-crc``)                     19:15     16 min       47.80%
patched copy and its synthesis                  19:17     2 min        63,345 cells
preset ECO, GDS, reports (``make crc-preset``)  19:21     4 min        60 cells added
own checks (floorplan, compare, targets, scan)  19:21     under 1 min  all pass
``yapok_fe`` release run                        20:32     71 min       SIGNOFF PASS, 30 checks
``yapok_fe_crc`` release run                    21:36     64 min       SIGNOFF PASS, 31 checks
``yapok_fe_crc_preset`` release run             22:33     57 min       SIGNOFF PASS, 31 checks
hand-off views and read-back of all three       22:38     5 min        17 views each, all read back
==============================================  ========  ===========  ============================

Times are of day (UTC); the whole command took 233 minutes. The three sign-off runs had
the machine to themselves apart from the DRC runs of ``runs/drc-seeds.rst`` and one CI run.

The DEFs equal those of the working build by hash: route 11 ``e25ded83``, route 12
``5ddbd928`` (both as in release run 1) and the preset ECO ``04a4d31e`` (as in its record
run). The GDS files differ in their bytes from the working build's. Their shapes were not
compared, and sign-off's checks of each GDS against its database passed.

Results
-------

All three configurations ended SIGNOFF PASS with the release bars, and ``signoff/pending``
is empty:

.. code-block:: text

   SIGNOFF PASS yapok_fe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS yapok_fe_crc: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS yapok_fe_crc_preset: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  faults       17 of 17 items passed, 721 s      (yapok_fe)
   PASS  faults       15 of 15 items passed, 631 s      (yapok_fe_crc)
   PASS  faults       2 of 2 items passed, 650 s        (yapok_fe_crc_preset)
   PASS  record       18 of 18 items passed, 0 s        (each)

==================================  ================  ================  ===================
figure                              ``yapok_fe``      ``yapok_fe_crc``  preset ECO
==================================  ================  ================  ===================
setup slack, func, SS               +0.126285 ns      +0.084801 ns      +0.084799 ns
hold slack, FF                      +0.010364 ns      +0.011153 ns      +0.011149 ns
power of the workload, TT           81.89 mW          83.84 mW          83.87 mW
IR drop VDD / VSS                   0.82% / 0.78%     0.82% / 0.87%     0.82% / 0.87%
standard-cell area                  10,645.5 um2      11,484.0 um2      11,494.5 um2
clock slew at TT, port skew at SS   54.2 ps, 16.9 ps  54.9 ps, 14.5 ps  54.9 ps, 14.5 ps
DRC markers beyond stock rules      0                 0                 0 (38,080 stock)
mutants, control mutants            29/30, 20/20      29/30, 20/20      29/30, 20/20
bench slot use, latency             93.72%, 20        93.72%, 20        93.72%, 20
cells added, moved, removed         n/a               n/a               60, 0, 0
nets rerouted                       n/a               n/a               154
==================================  ================  ================  ===================

The revisions' figures are those of release run 1, and the preset ECO's those of its
record run. The base's new fault, the placed DEF without its crossbar muxes, was caught by
the floorplan check's band. The read-back of the three hand-offs put every port group
within 2.21 ps of the block's own timing (tolerance 5 ps), found the GDS and LEF in
agreement, and found the ECO's LEF and pin order equal to route 12's.

Not run
-------

* Sign-off runs on other seeds than the default, except the DRC runs of
  ``runs/drc-seeds.rst``.
* The lock check of the CI clone, which has no locked files beside it (N/A there); the
  release clone had them.
* A chip-level run reading any of the hand-off views.
