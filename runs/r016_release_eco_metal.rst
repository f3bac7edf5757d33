r016: the ECO and the trial metal revision of release 1.3
=========================================================

Two changes of the base of run r015, made and signed off in the same clean
``make signoff`` of commit 326e205: the ECO, which moves the output stream
to the north edge as in runs r007, r011 and r014, and the trial metal-only
revision, which sets REVISION's METAL to 1 by changing wires alone. Both
read the base's routed database of that build, and the frozen table of each
configuration starts from the base's DEF.

.. image:: pictures/r016_eco.png
   :width: 600

The ECO
-------

The ECO script is unchanged from release 1.2: one buffer below each of the
91 moved pins, every base cell locked, the changed nets routed again. The
spare cells of the base stay where they are; their gates are under
dont_touch and no repair of the ECO touched them (the spare report of the
ECO layout passes with the base's groups).

The port slack report (``make port-slack``) times the ECO in OpenROAD on
its sign-off run's parasitics with the kit's Liberty, which reads input
ports 0.04 to 0.16 ns lower than sign-off's (run r014); sign-off's own slack
check passed on every path at both grades.

.. list-table::
   :header-rows: 1

   * - Item
     - Run r014 (release 1.2)
     - Run r016 (release 1.3)
   * - Sign-off, 137.5 / 160 MHz
     - PASS, 30 checks each
     - PASS, 30 checks each
   * - Cells of the base, added, moved
     - 37,688, 91, 0 (0.24%)
     - 37,123, 91, 0 (0.25%)
   * - Stream outputs at 160 MHz, 4.0 ns budget (slow)
     - +0.460 ns (port slack report; +0.468 ns with sign-off's Liberty)
     - +0.494 ns (port slack report)
   * - ``m_axis_tready`` at 160 MHz (slow)
     - +0.078 ns (port slack report; +0.210 ns with sign-off's Liberty)
     - +0.262 ns (port slack report)
   * - Coefficient inputs at 160 MHz, 3.6 ns budget (slow)
     - +1.005 ns (port slack report)
     - +0.855 ns (port slack report)
   * - Moved ports at 137.5 MHz: stream, ready, coefficients (port slack report)
     - +1.483, +1.100, +2.028 ns
     - +1.517, +1.284, +1.878 ns
   * - Setup ``func`` and ``shift``, hold, both grades
     - as the base (r013)
     - as the base (r015)
   * - Insertion delay, skew, port registers (own checks on the ECO layout)
     - 2.396, 0.460 ns; 0.050 / 0.034 / 0.030 ns
     - 2.390, 0.425 ns; 0.040 / 0.035 / 0.043 ns
   * - Idle standard-cell power, 137.5 / 160 MHz
     - 9.9% / 9.8%
     - 10.5% (3.716 of 35.308 mW) / 10.4% (4.274 of 41.032 mW)

The ECO stage's own summary, on the router's extraction of the changed
layout read at sign-off's factors::

  before     stream outputs       setup   0.835 ns (slow), hold   0.092 ns (fast)
  before     m_axis_tready        setup   0.485 ns (slow), hold   0.160 ns (fast)
  global     stream outputs       setup   0.240 ns (slow), hold   0.204 ns (fast)
  global     m_axis_tready        setup   0.164 ns (slow), hold   0.307 ns (fast)
  after      stream outputs       setup   0.261 ns (slow), hold   0.169 ns (fast)
  after      m_axis_tready        setup   0.275 ns (slow), hold   0.234 ns (fast)
  after      whole design         setup   0.057 ns (slow), hold   0.100 ns (fast)

The trial metal revision
------------------------

``make metal`` first compared the base-layer digest of the base's GDS with
``runs/base_layers.txt`` (passed), then ran three sessions of the place and
route tool on the base's routed, filled database, in 7 s:

- the edit: ``spare_apb_inv0`` (an ``sg13g2_inv_1`` of the APB group) takes
  its input off its group's tie and onto the tie-low of METAL bit 0, freed
  from the bit's net, and its output drives that net, so bit 0 reads 1;
- the route, in a scratch session read from the edited DEF in which every
  other net is a special net with its wires as special shapes, on Metal2
  and Metal3 only;
- the finish: the changed nets' new wires put back on the edited database,
  the router's DRC and the antenna check (no violation), and the database,
  DEF, netlist and GDS written.

The changed nets and their layers:

.. list-table::
   :header-rows: 1

   * - Net
     - Pins
     - Wire (um)
     - Layers
   * - ``revision_metal[0]`` (the bit's net into the read logic)
     - 2
     - 134.76
     - Metal1, Metal2, Metal3, Via1, Via2
   * - ``revision_bit0_tie_low`` (new: the bit's tie-low to the inverter)
     - 2
     - 135.00
     - Metal1, Metal2, Metal3, Via1, Via2
   * - ``spare_apb_tielo0_net`` (the group's tie, one load fewer)
     - 8
     - 43.23
     - Metal1, Metal2, Metal3, Via1, Via2

The stage's net-by-net comparison with the base: 36,640 of the base's
36,642 nets are identical line for line in the DEF, and so is everything
outside the nets section; the three changed nets use only the declared
layers. The base-layer digest of the trial's GDS equals the base's record.
The flow inserts no metal fill, so no fill was redone.

Sign-off of the trial
~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   SIGNOFF PASS kalymnos_vlc_metal: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS kalymnos_vlc_metal_160: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check of both configurations: 0 changes on the base layers, the placement, the clock
tree, the pins, the pin order and the outline, and 0 changes on each of
Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2. Its figures:
0 cells added, removed, resized or moved, 3 nets rerouted. The ``rtl`` and
``equiv`` checks compare the trial's netlist with the RTL and with the
synthesized netlist of the RTL at METAL_REVISION = 1
(``make synth-metal``), and the bench and gate-level runs read METAL = 1
from the metal design files. Timing is the base's: setup +1.166 / +0.144 ns at slow and hold +0.107 ns at
fast, power 54.23 / 62.97 mW and IR drop 0.103% / 0.120%, at 137.5 / 160
MHz.

Checks run
----------

All of these ran in the clean ``make signoff`` of commit 326e205, at both
grades where the figure depends on the clock:

- The whole sign-off runs of the four configurations of the ECO and the
  trial with ``--record``: SIGNOFF PASS, 30 checks each, DRC, LVS and the
  frozen table included. From the same build, ``signoff run --release``
  passed on all six configurations of the release (30 checks for the base
  at each grade, 31 for the ECO and the trial).
- ``make eco-equivalence``: the ECO netlist is EQUIVALENT to the RTL.
- ``make eco-checks`` at each grade: 91 of 37,123 cells added or moved
  (0.25%), every moved pin on the east half of the north edge and every
  other pin as in the base, 158 port delays at the ECO's budgets in each
  mode; the base's own checks on the ECO layout (insertion 2.390 ns, skew
  0.425 ns, port registers within 0.040 / 0.035 / 0.043 ns, outline 53.53%,
  nothing on TopMetal2, feed points, scan hop), scan shift and the
  four-state check on the ECO netlist, and idle power.
- ``make metal-checks`` at each grade: the base's own checks on the trial,
  with the same clock figures as the base, and idle power of 10.5% (3.701
  of 35.145 mW) at 137.5 MHz and 10.4% (4.256 of 40.843 mW) at 160 MHz on
  the trial's sign-off extraction.
- The spare report of the ECO and of the trial (the trial's with
  ``spare_apb_inv0`` listed as used), and the base-layer digests: the
  base's and the trial's GDS equal ``runs/base_layers.txt``, the ECO's
  equals ``runs/base_layers_eco.txt``.
- Afterwards, on that build, every own check's self-test, the spare report's
  (a layout without group ``apb``), the digest's (a cell moved by one site)
  and the metal comparison's (a held net's Metal4 wire moved, a Metal4 stub
  on a changed net, a cell moved), each of which failed its bad input.

What failed or went unchecked
-----------------------------

- In the development build, the first run of ``make metal`` after
  synthesis became timed stopped at its first step: the base's new GDS did
  not match the recorded digest, on every base layer. The records were
  written again from that build, before the release commit.
- The trial swaps a constant. A real fix would connect a spare flop and
  more gates, with timing of its own; the trial shows the procedure, the
  holding of the other nets and the sign-off, not the timing of such a fix.
- The spare report of the trial lists ``spare_apb_inv0`` as used by the
  metal revision and leaves its connections to the revision.
- Synthesis of the RTL at METAL_REVISION = 1 gives 26,120 cells where the
  base's gives 26,088 (as sign-off counts them). The trial's netlist is the
  base's with three connections changed, and the ``equiv`` check proved it
  equal to that netlist; the frozen table does not keep ``logic``.
