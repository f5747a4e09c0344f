Placement runs
==============

Every run is at SS with the functional SDC (derates and uncertainty included), ideal
clocks and placement parasitics. Hold is not judged before the clock tree, and nothing is
routed yet, so there is no DRC count. Overflow is that of a global route after detailed
placement. Area is placed standard-cell area (no taps), with utilization over the core
less the SRAMs. ``make place`` takes about 2 min 50 s on four threads: 30 s of global
placement, 21 s of repair and detailed placement, and about 80 s for the report (with its
global route) and the pictures. The floorplan check takes 30 s.

==============================  ===========  ========  =======  =========  ==================  =====  =======================
run                             stage        WNS ns    TNS ns   hold       overflow            DRC    area um2 (utilization)
==============================  ===========  ========  =======  =========  ==================  =====  =======================
1 yapok_fe, growth 1.08         placement    +0.056    0        not run    1 track             n/a    10,753 (43.20%)
2 yapok_fe, growth 1.12         placement    +0.077    0        not run    not read            n/a    11,004 (42.66%)
3 yapok_fe, strip and east      placement    +0.054    0        not run    not read            n/a    10,861 (42.10%)
4 yapok_fe, strip region        placement    +0.059    0        not run    not read            n/a    10,820 (41.94%)
5 yapok_fe, short-row taps      placement    +0.036    0        not run    5 tracks            n/a    10,846 (42.04%)
6 yapok_fe, register pins east  placement    +0.061    0        not run    1 track             n/a    10,932 (42.38%)
yapok_fe_crc, derived columns   placement    +0.050    0        not run    not read            n/a    11,419 (44.26%)
yapok_fe_crc, frozen, run 5     placement    +0.114    0        not run    not read            n/a    11,432 (44.31%)
yapok_fe_crc, frozen, run 6     placement    +0.098    0        not run    3 tracks            n/a    11,383 (44.13%)
==============================  ===========  ========  =======  =========  ==================  =====  =======================

Records: ``place-outline.rst`` (runs 1 and 2), ``place-input-strip.rst`` (2 to 4),
``place-taps.rst`` (4 and 5), ``place-register-pins.rst`` (5 and 6),
``place-crc-outline.rst`` (final revision) and ``check-floorplan-bad-inputs.rst``.
