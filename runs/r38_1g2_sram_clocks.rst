Run r38: SRAM clocks and the spare rehearsal of the 1.2 GHz grade
==================================================================

The grade's first layout (run r36) met every check but the SRAM clock aim:
six of its eight SRAM clocks led the register mean by 74.2 to 78.0 ps at SS,
against the 80 ps that run r33 derived for 833 ps. The spare rehearsal on the
same layout left four router markers.

SRAM clocks
-----------

The tree step hangs each SRAM's clock gate on the tree net, with the size of
the SRAM clock buffer, that puts the pin nearest its aim, with early pins
taken before late ones. Its search log (``sram_clock_trials.rpt``) showed two
causes:

- For channels 0 to 3 no tree net within 120 um of the pin was early enough.
  Gate, buffer and wire take about 75 ps, the level-2 nets arrive at 127 to
  137 ps, so the pins came 0.6 to 3.1 ps late even with ``BUFx10``.
- Between the search and the final database the register mean moved later
  than the pins by up to 9 ps (channel 4: 83.1 ps of lead at the search, 74.5
  after routing), since the repair after the tree now works to a 50 ps setup
  margin.

The grade's search now tries 32 nets within 250 um, and asks for 12 ps more
lead than the aim (``SRAM_CLOCK_MARGIN``); the 1.0625 GHz grade keeps 16 nets,
120 um and 2 ps, and its layout (commit 010eb70).

.. list-table::
   :header-rows: 1

   * - Figure (flow's own timing, SS unless marked)
     - 833 ps, run r36
     - 833 ps, run r38
   * - SRAM leads at the search (ps)
     - 76.9 to 85.0
     - 89.8 to 98.4
   * - SRAM leads, final (ps)
     - 74.2 to 80.8
     - 90.6 to 104.3
   * - SRAM inputs, setup / hold at FF (ps)
     - +466.2 / +22.1 (r33b)
     - +441.0 / +32.4
   * - read data, hold at SS / FF (ps)
     - +70.8 / +113.0 (r33b)
     - +43.3 / +95.4
   * - setup, final (ps)
     - +67.6
     - +52.3
   * - hold at FF, final (ps)
     - +12.1
     - +12.1
   * - cell area (um2)
     - 5,251
     - 5,269

The leads now lie between the aim and the read data's hold: the read data
keeps 43 ps of hold at SS and 95 ps at FF. The worst setup path is now the
``ch_strobe`` input into the aligners (+52.3 ps against its 456 ps budget).

Spare rehearsal
---------------

``make eco-rehearsal LEVEL=jawfish_ind_1g2`` takes one spare of every kind in
three clusters (``spare_c24``, ``spare_c02``, ``spare_c27`` on this layout)
and chains them on new nets. On the r36 layout a changed net that kept its
whole wire (``ECO_TRIM=none``) stayed shorted on M2 with two register cells
through all three rounds; the markers named no other net, so nothing could be
released. Two attempts on that layout:

.. list-table::
   :header-rows: 1

   * - Session
     - Markers after round 1
     - Rounds
     - Untouched nets rerouted
   * - defaults (``ECO_TRIM=none``)
     - 4
     - 3, four markers left
     - 0
   * - ``ECO_TRIM=lost``, ``ECO_MARKED=restore``, ``ECO_NEAR_UM=0.5``, 6 rounds
     - 0
     - 1
     - 0
   * - ``ECO_TRIM=lost`` alone
     - 0
     - 1
     - 0

Trimming the branches to the pins that a changed net lost is what cleared
it, so the rehearsal's ``settings.mk`` sets ``ECO_TRIM=lost`` alone. On the
r38 layout the rehearsal routed 99 changed nets with 0 markers in the first
round, rerouted no untouched net, changed V1 to M4 only, and passed sign-off's
``frozen``, ``drc`` and ``lvs``.

The same rehearsal on the 1.0625 GHz grade's release 1.4 layout (run r36's
database, clusters ``spare_c23``, ``spare_c02`` and ``spare_c26``) also routed
99 changed nets with 0 markers in the first round, rerouted no untouched net,
changed V1 to M4 only, and passed ``frozen``, ``drc`` and ``lvs``.
