Release run 1: routes 11 and 12
===============================

Both revisions were built from an empty build folder in a fresh clone of commit ac43c08,
then signed off with the release bars. The layout inputs did not change after that commit
(later commits touch check recipes, records, documents, the bench and the sign-off
configurations), so every later step of the same clone, pulled forward to d970ead, found
the layouts up to date and did not run them again.

Steps and times
---------------

====================================================  ==========  =======  ==================================
step                                                  commit      time     result
====================================================  ==========  =======  ==================================
synthesis, then ``eco`` and ``eco-crc`` side by side  ac43c08     17 min   routes 11 and 12
own checks of ``make signoff``                        6addb7d     1 min    all pass
``make signoff SIGNOFF_FLAGS="--release --record"``   6addb7d     0 min    refused, see below
base record run (``--record --only ...``)             6addb7d     27 min   8 figures recorded
final revision's record run (``--only routing``)      3bbd223     13 min   1 figure recorded
``make handoff handoff-crc readback readback-crc``    d970ead     5 min    17 views each, all read back
base release run (``--release -j 6``)                 3bbd223     108 min  SIGNOFF PASS
final revision's release run (``--release -j 6``)     d970ead     96 min   SIGNOFF PASS
====================================================  ==========  =======  ==================================

The own checks are the floorplan check, the revision compare, the targets of both
revisions, and scan shift and four-state of both. The base's record run checked bench,
size, routing, power, slack and goals (``signoff run signoff/yapok_fe.toml --record --only
bench,size,routing,power,slack,goals -j 6``).

The two release runs ran side by side with six workers each (memory in use stayed between
21 and 34 GB of 47). Before either, the whole sign-off of route 12 had been run once
without the release bars (``probe-crc``, 51 minutes): every check passed but the record,
whose wire length was 2.2% over route 10's.

The first attempt was ``make signoff SIGNOFF_FLAGS="--release --record"``, which the
sign-off command refused::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of its own

So the record was written first, in runs of its own limited to the checks whose figures had
moved by more than the record's 2% (``runs/signoff.csv``, commits 3bbd223 and d970ead), and
the release runs then compared with it.

Results
-------

Both runs ended with the release bars applied and nothing open::

    SIGNOFF PASS yapok_fe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS yapok_fe_crc: 31 passed; not applicable: antenna, rebuilt, levels

==============================  ===========================  ===========================
figure                          ``yapok_fe``, route 11       ``yapok_fe_crc``, route 12
==============================  ===========================  ===========================
setup slack, func, SS           +0.126 ns                    +0.085 ns
setup slack, shift, SS          +0.892 ns                    +0.921 ns
hold slack, FF                  +0.010 ns                    +0.011 ns
clock-pin slew, TT              54.2 ps, 0 of 14,392 over    54.9 ps, 0 of 14,804 over
port skew, clk_core, SS         16.9 ps (at most 55.6)       14.5 ps (at most 55.6)
power of the workload, TT       81.9 mW                      83.8 mW
IR drop VDD / VSS               0.82% / 0.78%                0.82% / 0.87%
DRC, LVS                        pass, pass                   pass, pass
outline, pins, pin order        n/a                          0 changes against route 11
cells at synthesis / placed     59,614 / 73,841              63,333 / 79,960
bench slot use, latency         93.72%, 20 cycles            93.72%, 20 cycles
lines, branches covered         100%, 99.33%                 100%, 99.35%
mutants, control mutants        29 of 30, 20 of 20           29 of 30, 20 of 20
faults caught                   16 of 16                     15 of 15
record                          18 of 18 within 2%           18 of 18 within 2%
==============================  ===========================  ===========================

The mutant that survives in both is ``rtl/fe_regs.sv:78``, which the interface's minimum
``rst_reg_n`` width makes equivalent (``verification.rst``). The one that survived the
probe of route 12, ``rtl/fe_sync.sv:11``, is caught by the new reg_reset scenario. In the
final revision one more mutant was proved equivalent by the sign-off command. Every fault
was caught by the item its entry names, for example::

    first_iteration_priority_accept pass caught by bench:run/test=hot_flows,seed=1: BENCH FAIL
      cycle 9531 (10588941): cell 3399 never arrives
    in_flight_without_hold pass caught by bench:run/test=limits,seed=1: BENCH FAIL cycle 21400
      (23775473): register 026 after output 6 is disabled reads 0000001d, expected 00000000
    sram_off_grid pass the command exited with 2 and printed 'FAIL srams:
      g_link[4].u_buf.u_sram.u_macro: off the placement grid'

The project's clock report of the ECO stage (``clocks_eco.txt``), which the release runs do
not replace:

=============  ========  ======  ======  =======  ======  =======  ===========
revision       clock     corner  min ps  mean ps  max ps  skew ps  port dev ps
=============  ========  ======  ======  =======  ======  =======  ===========
``yapok_fe``   clk_core  SS      137.1   184.9    199.1   61.9     28.8
``yapok_fe``   clk_core  FF      86.0    115.0    121.2   35.2     16.0
``yapok_fe``   clk_reg   SS      45.0    45.4     46.1    1.1      0.7
``yapok_fe``   clk_reg   FF      27.8    28.0     28.4    0.6      0.4
``_crc``       clk_core  SS      138.9   163.4    184.0   45.1     24.5
``_crc``       clk_core  FF      88.5    101.2    111.9   23.4     12.7
``_crc``       clk_reg   SS      49.0    49.4     50.0    1.0      0.6
``_crc``       clk_reg   FF      30.3    30.6     30.9    0.6      0.4
=============  ========  ======  ======  =======  ======  =======  ===========

The sign-off figures name this run as "release run 1" in the README and the integration
notes.

Hand-off
--------

``make handoff`` and ``make handoff-crc`` wrote 17 views and a manifest for each revision
(commit d970ead, work tree clean). The read-back agreed within 2.2 ps for every port group
at both corners (tolerance 5 ps), the largest being the final revision's ``om_*`` at SS,
and the GDS carried the LEF's outline, 2,770 pin shapes and 2,739 labels in both
revisions::

   PASS yapok_fe slow im_*: 4 slacks, largest difference 0.643 ps (tolerance 5.0 ps)
   PASS yapok_fe fast im_*: 4 slacks, largest difference 1.390 ps (tolerance 5.0 ps)
   PASS yapok_fe_crc slow om_*: 4 slacks, largest difference 2.210 ps (tolerance 5.0 ps)
   PASS LEF pin shapes in the GDS: 2770 of 2770 found
   PASS GDS labels on their pins: 2739 of 2739 labels on a shape of their pin

The lock check is not applicable in a clone that has no locked files beside it. The first
base release attempt started in such a clone and was stopped after five minutes, the locked
files were put beside the clone, and both release runs passed the lock check.

Not run: a release run of either revision on any other seed of mutants or DRC windows.
