Run r40: hold repair on the port paths
======================================

At 833 ps the worst setup path in release 1.4's sign-off was an input port
path, ``ch_strobe[2]`` into channel 2's ``strobe_port`` register, at +54.4 ps.
It carried three hold buffers in series (``hold2141`` HB4, ``hold2429`` HB3,
``hold2841`` HB1, about 71 ps at FF), and kept +53.5 ps of hold at FF against
the goal of +10 ps.

Cause
-----

We loaded each stage of release 1.4's 833 ps back end and looked for the three
buffers. ``hold2141`` first appears after the tree step, ``hold2429`` and
``hold2841`` after the stock global-route step. Both steps repair setup and
hold in one session with both corners loaded. There the port budgets count
from the register that ``at_mean_arrival`` picks for both corners at once,
which at FF lies about 7 ps ahead of the FF mean that sign-off's one-corner
sessions use. Every input port path therefore read about 7 ps short of hold
in those repairs. Timed on release 1.4's databases with the func SDC read
before the parasitics, as the flow's sessions read it, FF, one session with
both corners and one with FF alone:

.. list-table::
   :header-rows: 1

   * - Database, parasitics
     - ``ch_strobe[2]``, both corners / FF alone (ps)
     - worst of 57 input ports (ps)
     - mean of 57 (ps)
   * - after the tree, placement estimate
     - +11.7 / +18.9
     - +6.4 / +13.5
     - +15.5 / +22.6
   * - after the stock global-route repair
     - +31.5 / +38.8
     - +11.1 / +18.4
     - +19.0 / +26.3
   * - final, extracted
     - +47.3 / +53.5
     - +9.4 / +15.6
     - +19.9 / +26.1

The tree step mended the path to its 12 ps aim against the two-corner view,
with placement estimates. The global-route step found it short again in its
own two-corner view and added two more buffers, which overshot the aim by
about 20 ps. Extraction then gave the path another 15 ps, because the global
routes had estimated the capture register's clock later than it came. The
``adc_*`` inputs, mended once, kept +18 to +26 ps.

Fix
---

Hold is now repaired in one place, on the global routes (flow/hold.tcl), one
mode to a session. The tree step and the stock global-route step repair setup
alone. Register paths are mended in sessions with both corners loaded and a
setup margin of 50 ps, so that no buffer takes a path's setup at SS below the
margin of the tree step. The port paths are left out of those sessions and
mended afterwards with the fast corner alone, timed as sign-off times them.
The modes at the functional clocks go first.

The attempts that led there (833 ps, flow timing at SS, ``func``):

.. list-table::
   :header-rows: 1

   * - Attempt
     - setup at global route (ps)
     - setup final (ps)
     - hold final FF (ps)
   * - release 1.4 flow
     - +52.6
     - +52.3
     - +12.1
   * - every hold repair with the fast corner alone, shift first
     - -2.8
     - +2.8
     - +12.1
   * - register paths with both corners and a 50 ps setup margin, shift first
     - -3.1
     - +1.4
     - +12.1
   * - the same, functional modes first
     - +59.0
     - +63.1
     - +12.1
   * - the same, with the SDC read again after the wires (chosen)
     - +59.0
     - +62.7
     - +12.1

The first two attempts lost setup at one path, ``u_shadow.cfg_ch_span[13]``
into channel 1's ``phase[23]`` (-3.1 ps at global route). Its shadow register
is clocked 55 ps ahead of the aligner's ``hold_count`` registers that it also
feeds, which missed hold by 17.6 ps in every mode. The shift session mended
them with an HB4 in front of all three loads of the register, the long path to
``phase[23]`` among them, because shift's setup at 10 ns does not see what
that costs at 941 or 833 ps. With func and capture first, their session puts
the delay on the short paths alone, and shift finds that miss already mended.

Results
-------

A last change followed: the hold sessions read the SDC again once the
parasitics stand (below), which moved the 833 ps layout once more. Port paths
on the final databases, timed with the func SDC read after the SPEF, as
sign-off reads it, one corner to a session:

.. list-table::
   :header-rows: 1

   * - Figure
     - 833 ps, release 1.4
     - 833 ps, release 1.5
     - 941 ps, release 1.4
     - 941 ps, release 1.5
   * - ``ch_strobe[2]`` hold FF / setup SS (ps)
     - +52.6 / +53.0
     - +33.7 / +95.0
     - +23.2 / +195.3
     - +24.2 / +192.8
   * - hold buffers on ``ch_strobe[2]``
     - 3 (HB4, HB3, HB1)
     - 3 (HB3, HB2, HB1)
     - 2
     - 2
   * - input ports, hold FF worst / mean / largest (ps)
     - +14.6 / +25.1 / +52.6
     - +13.0 / +18.4 / +33.7
     - +15.1 / +21.9 / +32.0
     - +12.9 / +19.2 / +25.0
   * - hold buffers on the 57 input port paths
     - 90
     - 61
     - 89
     - 59
   * - input ports, setup SS worst (ps)
     - +53.0
     - +95.0
     - +179.8
     - +192.8
   * - output ports, setup SS / hold FF worst (ps)
     - +113.9 / +26.9
     - +112.9 / +27.2
     - +131.4 / +30.6
     - +136.6 / +30.1
   * - hold buffers in the block, of them after routing
     - 1,411, 15
     - 937, 33
     - 1,092, 10
     - 807, 17
   * - flow setup SS final, ``func`` (ps)
     - +52.3
     - +62.7
     - +78.3
     - +78.1
   * - cell area (um2)
     - 5,269
     - 5,243
     - 5,201
     - 5,186

The remaining excess on ``ch_strobe[2]`` is the estimate of the global
routes. Before the last change its session left it at +18.5 ps against the
14.5 ps margin for data ends (two HB3 where one was short), and extraction gave
it 13.5 ps more (+32.0 ps). The margins by end class stay as run r28 derived
them.

The port budgets count from the register nearest the mean clock arrival, and
the hold sessions had read the SDC before estimating the wires, so they picked
that register from arrivals without wires. Sign-off reads its SPEF first. On
the 833 ps layout the two readings differed by about 2 ps on the port paths
(+12.4 against +10.1 ps at ``adc_data[37]``), and sign-off's worst hold was
+10.1 ps. The hold sessions and the stage timing now read the SDC again with
the parasitics in place. Sign-off's worst hold at FF then moved from +10.1 to
+10.5 ps at 833 ps and from +10.9 to +11.1 ps at 941 ps, and the worst ends
are scan hops, not ports.

Not done: the stock repairs before this step still time the port paths for
setup in a two-corner session, where the reference register lies off the SS
mean as well. The setup margin of 50 ps covers that, and sign-off's figures
are taken one corner at a time.
