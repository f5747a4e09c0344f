Preset ECO on route 12 (release 1.1)
====================================

Release 1.1 of ``yapok_fe_crc`` presets the CRC-8 register to 0xFF before byte 0, so that a
cell of zeros from a link stuck low fails the check. Route 12 is the database that the chip
team holds, so the change is an ECO on it, and the RTL, scripts and routes of release 1.0
stay as they are. The RTL, model and bench change only in a patched copy of the checkout
(``eco/crc_preset/*.patch``, written to ``build/crc_preset`` by ``make crc-preset-src``).

The edit
--------

The CRC unit (``fe_crc8``) runs one 128-bit network for every beat. The running remainder
(``partial``, eight flops a link) is added into byte 0 of beats 1 to 3, and beat 0 takes 0
there. With the preset, beat 0 takes 0xFF instead. The network is linear over GF(2), so the
new beat-0 remainder is the old one plus a constant, the CRC of 0xFF followed by fifteen
zero bytes under a preset of zero:

.. code-block:: text

   CRC(beat with 0xFF added into byte 0) = CRC(beat) + CRC(0xFF, 0 x 15) = CRC(beat) + 0xF9

0xF9 has bits 0, 3, 4, 5, 6 and 7 set. Beats 1 to 3 are the same function of ``partial``
as before, and the check at the last beat (``crc_ok`` into the enqueue decision) is
unchanged. So the edit adds the beat-0 decode into those six bits of the remainder on the
way into ``partial``, and nowhere else:

* Each ``partial`` flop is loaded through a hold mux (an OAI22 or AO32, once split by
  repair into an OR2 and an OAI21). One input of the mux carries the new remainder bit.
  An XOR2 of that bit with the beat-0 decode goes on that input. When the mux holds, the
  XOR is not selected, so the register's next state equals the patched RTL's in every
  cycle, not only in beat 0.
* The beat-0 decode already exists in every link: it masks ``partial`` out of byte 0 of
  beat 0, on an OR2 beside each flop's output. The new gates take it from there.
* The paths were read before the place was chosen. On route 12, ``crc_ok`` into ``ev_error``,
  ``enq_valid`` and ``release_valid`` at the last beat is the link's worst path (97 to
  150 ps of setup slack in the flow's view), while the remainder into ``partial`` had
  about 200 ps. Putting the XOR on the remainder output itself would have loaded the check
  path. On the mux input it loads only the remainder's second fan-out and the decode.

That is 6 cells a link, 60 in all (``XOR2x1_ASAP7_75t_R``), and no flop, so the scan chains
and the clock tree stay as they are.

The script
----------

``eco/crc_preset/layout.tcl`` (``make crc-preset``) reads route 12's routed database and
the flow's extraction of it, and for each link:

1. finds the eight ``partial`` flops by name, the mux on each D pin, and the enable nets
   (those that reach more than one mux, followed back through buffers and inverters);
2. takes as the remainder input the one mux input that is neither the enable nor the flop's
   own output, and follows it through a gate that only ANDs or ORs it with the enable;
3. finds the beat-0 decode as the one net that the OR or NOR gates on every flop's output
   share (with the inverted flop output on one input, only such a gate computes the mask,
   so the net is the decode and not its inverse);
4. stops with the link's number if any of these is not found exactly once.

Run on route 11, which has no CRC units, the script stopped at once, as it must::

   Error: layout.tcl, 240 link 0: no flop g_link[0].u_rx.g_crc.u_crc.partial[0]$_DFFE_PP_

The new gates start at their mux and are legalised with every other cell locked, then the
wires of the 130 nets whose pins changed (60 remainder nets, 60 new nets and 10 decode nets)
are taken up and routed again: incremental global route, then detailed route. Fill,
outputs, GDS, extraction and reports follow as in the main flow. The run takes about 20 s
on four threads.

.. code-block:: text

   eco: beat-0 offset 0xF9, partial bits 0 3 4 5 6 7
   cells added: 60
   nets taken up: 130
   [INFO DRT-0199]   Number of violations = 24.   (first pass)
   [INFO DRT-0199]   Number of violations = 0.    (fourth pass)

Every new gate sits within 1.6 um of its mux (median 0.65 um). Through the new gates, the
flow's estimate after global route gave 67.9 ps of setup slack at SS (link 8, bit 5) and
71.6 ps of hold slack at FF.

First attempt
~~~~~~~~~~~~~

The first version took the mux input as the edit point in every link. Sign-off's
equivalence check found one register of 14,804 different from the patched RTL's netlist,
``g_link[8].u_rx.g_crc.u_crc.partial[6]``: there, repair had split the mux into an OR2 of
the remainder with the enable and an OAI21, and the XOR on the OAI21's input broke the hold
path. Step 2 above now follows such a gate. The other 59 edits were right the first time.

Results
-------

The ECO's figures come from its record run (``signoff run
signoff/yapok_fe_crc_preset.toml --record``, folder ``preset-record``, commit 26dbf5e).
Route 12's come from release run 1, and its slacks, to the picosecond, from a timing-only
run of the same layout at commit c69248c (``timing-route12``), since the release run's
report was not kept. Release run 2 (``runs/signoff-release2.rst``) later gave both
configurations the same figures, route 12's power to the hundredth as 83.84 mW.

===============================  ===================  ========================
figure                           route 12             preset ECO
===============================  ===================  ========================
setup slack, func, SS            +0.084801 ns         +0.084799 ns
hold slack, FF                   +0.011153 ns         +0.011149 ns
cells (flow report)              79,960               80,020 (+60)
utilization                      47.80%               47.84%
cells added, removed, moved      n/a                  60, 0, 0 (none resized)
nets rerouted                    n/a                  154 (130 taken up)
routing violations               0                    0
DRC markers, stock rules aside   0                    0 (38,080 stock)
LVS, equivalence                 pass                 pass
power of the workload, TT        83.8 mW              83.87 mW
IR drop VDD / VSS                0.82% / 0.87%        0.82% / 0.87%
clock slew TT, port skew SS      54.9 ps, 14.5 ps     54.9 ps, 14.5 ps
bench slot use, latency          93.72%, 20 cycles    93.72%, 20 cycles
mutants, control mutants         29 of 30, 20 of 20   29 of 30, 20 of 20
===============================  ===================  ========================

The worst setup path is the arbiter's, ``u_arb.accept_high[8]`` to ``u_arb.in_flight[10]``,
in both. The flow's own reports of the two databases read the same to the picosecond, both
as first made without the extracted wires (slow setup +0.172 ns, fast hold -0.011 ns) and
as made again with them read back (slow setup +0.075 ns, fast hold +0.011 ns,
``runs/hold-correlation.rst``), and the clock report is the same line for line. Every check
of the record run passed except ``faults``, which stopped before planting anything because
the two ``[[fault]]`` entries had neither a name nor a patch; they were named at commit
87fb5fd.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 294 s
   PASS  frozen       5 of 5 items passed, 390 s
   PASS  slack        36 of 36 items passed, 700 s
   PASS  drc          3 of 3 items passed, 3466 s
   PASS  goals        10 of 10 items passed, 0 s
         pass cells_added | 60 (at most 120)
         pass nets_rerouted | 154 (at most 1000)

Hand-off
--------

``make handoff-preset readback-preset`` wrote the 17 views and the manifest to
``build/flow/yapok_fe_crc_preset/handoff`` and read them back (commit 26dbf5e):

.. code-block:: text

   PASS lef equals route 12's
   PASS pins equals route 12's
   PASS yapok_fe_crc_preset slow om_*: 4 slacks, largest difference 2.209 ps (tolerance 5.0 ps)
   PASS GDS pin shapes in the LEF: 2770 of 2770 found
   PASS GDS labels on their pins: 2739 of 2739 labels on a shape of their pin

Every port group at SS and FF agreed within 2.2 ps between the routed block and a top that
holds its abstract and Liberty view.

Release run
-----------

In release run 2, from a fresh clone of commit 87fb5fd with an empty build folder, ``make
signoff SIGNOFF_FLAGS="--release -j 12"`` made the ECO on the rebuilt route 12 (the same
``preset.def`` by hash) and its release run ended ``SIGNOFF PASS yapok_fe_crc_preset: 31
passed``, with the faults 2 of 2 and the record 18 of 18. Its hand-off was read back with
the LEF and pin order equal to route 12's (``runs/signoff-release2.rst``).

The proof
---------

Equivalence compares the ECO's netlist with the patched RTL's synthesised netlist
(``files.synth`` of ``signoff/yapok_fe_crc_preset.toml``), register by register, so it
proves the hand edit against the new RTL: 14,804 of 14,804 registers, 1,343 outputs and 2,650 macro inputs proved equal in functional mode (``scan_en`` and ``scan_mode`` held low). The ``[frozen]`` table holds pins,
pin order, outline, clock tree and placement to route 12's routed DEF. Two faults show that
the ECO's checks can fail: the ECO with link 4's edit left out fails equivalence, and
release 1.0's RTL in the patched copy fails the bench (every run, and in ``registers`` the
three directed preset cases). Both were caught in a faults-only run at commit 87fb5fd
(``faults-preset``, 716 s).

Not checked
-----------

* The preset ECO's DRC was run on sign-off's usual draw of 88 of 437 windows in the record
  run and on the four further draws in ``runs/drc-seeds.rst``. The other windows were not
  checked.
* The ``ID`` register is the same in both releases, so neither software nor the bench can
  tell release 1.1 from 1.0 except by the CRC behaviour.
* The model's ``crc8`` follows the preset, but no test reads it: the bench builds the cells
  itself and the generated cases carry no CRC bytes, so they did not change.
* Only the functional mode is proved equal. Shift mode is checked by the scan-shift bench
  on the ECO's netlist with route 12's chain record (16 chains, ``SCAN PASS``), since no
  flop or chain connection changed.
