r014: the ECO revision of release 1.2, at 137.5 and 160 MHz
===========================================================

The ECO moves the output stream to the east half of the north edge with a
4.0 ns output delay and raises the coefficient input delay to 3.6 ns, as in
runs r007 and r011. Its script, ``flow/eco.tcl``, ran on the base of run
r013 in the same clean ``make signoff`` of commit 1519f96, now against the
160 MHz grade's ECO constraints (``constraints/eco/160/flow.sdc``), and the
ECO was signed off at both grades. The ``[frozen]`` table of both ECO
configurations reads the base's DEF of that build.

.. image:: pictures/r014_eco.png
   :width: 480

What changed against release 1.1
--------------------------------

- The base is built for the ECO at 160 MHz (run r013): its layout
  constraints hold the stream outputs to 4.3 ns with the ECO wire's 0.1 pF
  as their load, and ask ``m_axis_tready`` for 3.2 ns. Release 1.1's ECO
  kept +0.042 ns on ``m_axis_tuser`` and missed by 0.088 ns on
  ``m_axis_tready`` at 160 MHz (run r012), and the ECO may change neither
  the registers nor the buffers behind its port buffers.
- The ECO stage reads its extraction at each corner with sign-off's
  capacitance factors, and it reports, instead of stopping on, a congested
  gcell edge or a missed moved-port path on global routes. Global routes read
  these paths 0.2 to 0.5 ns worse than sign-off (run r012), and a build of
  the base at 4.0 ns stopped there on a one-track overflow that detailed
  routing would have cleared (run r013). The moved paths are judged by
  sign-off's slack check at both grades.
- The ECO script's edit is unchanged: one buffer below each moved pin, every
  base cell locked, 182 nets routed again.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Run r011 (release 1.1)
     - Run r014 (release 1.2)
   * - Sign-off, 137.5 MHz / 160 MHz
     - PASS, 30 checks / (not run)
     - PASS, 30 checks / PASS, 30 checks
   * - Cells of the base, cells added, moved
     - 39,526, 91, 0 (0.23%)
     - 37,688, 91, 0 (0.24%)
   * - Goal ``eco_changed_share`` (at most 0.05)
     - 0.0023
     - 0.0024
   * - Setup, ``func``, slow, 137.5 / 160 MHz
     - +0.910 / -0.113 ns
     - +1.145 / +0.122 ns
   * - Setup, ``shift``, slow, 137.5 / 160 MHz
     - +2.110 ns / (not run)
     - +2.807 / +1.785 ns
   * - Hold, fast
     - +0.068 ns
     - +0.113 ns
   * - Stream outputs at 160 MHz, 4.0 ns budget (sign-off, slow)
     - +0.042 ns (run r012)
     - +0.468 ns
   * - ``m_axis_tready`` at 160 MHz (sign-off, slow)
     - -0.088 ns (run r012)
     - +0.210 ns
   * - Insertion delay, skew, slow (own check)
     - 2.432, 0.497 ns
     - 2.396, 0.460 ns
   * - Idle standard-cell power, 137.5 / 160 MHz (own check)
     - 10.1% / (not run)
     - 9.9% (3.493 of 35.229 mW) / 9.8% (4.015 of 40.941 mW)
   * - Utilization at routed area
     - 53.75%
     - 53.30%

How the moved paths closed
--------------------------

Worst slack of each moved group, from ``scripts/endpoint_report.tcl`` in
OpenROAD on sign-off's parasitics with sign-off's Liberty, and from the port
slack report (``make port-slack``, the kit's Liberty, which reads input
ports 0.04 to 0.16 ns lower), both with the grade's ECO constraints, setup at
the slow corner.

.. list-table::
   :header-rows: 1

   * - Paths
     - Budget
     - 137.5 MHz, port slack report
     - 160 MHz, sign-off's view
     - 160 MHz, port slack report
   * - Stream outputs
     - 4.0 ns out
     - +1.483 ns
     - +0.468 ns (``m_axis_tuser``)
     - +0.460 ns
   * - ``m_axis_tready``
     - 2.9 ns in
     - +1.100 ns
     - +0.210 ns (into ``out_entry``)
     - +0.078 ns
   * - Coefficient inputs
     - 3.6 ns in
     - +2.028 ns
     - met, +1.0 ns or more
     - +1.005 ns

Hold of the moved groups at the fast corner is +0.247 ns or more at 160 MHz.
The ECO stage's own summary, on the router's extraction of the changed
layout read at sign-off's factors::

  before     stream outputs       setup   0.680 ns (slow), hold   0.069 ns (fast)
  before     m_axis_tready        setup   0.387 ns (slow), hold   0.216 ns (fast)
  global     stream outputs       setup   0.191 ns (slow), hold   0.175 ns (fast)
  global     m_axis_tready        setup  -0.020 ns (slow), hold   0.314 ns (fast)
  after      stream outputs       setup   0.187 ns (slow), hold   0.142 ns (fast)
  after      m_axis_tready        setup   0.167 ns (slow), hold   0.289 ns (fast)
  91 pins moved to the north edge, 182 nets routed again
  37688 standard cells in the base, 91 added and 0 moved (0.24%)
  router violations 0, antenna violations 0

The global-route figure of ``m_axis_tready`` (-0.020 ns) is the kind of
reading that release 1.1's ECO stage would have stopped on; it reads +0.210
ns at sign-off.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS kalymnos_vlc_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS kalymnos_vlc_eco_160: 30 passed; not applicable: rebuilt, levels, faults, record

The worst paths of each mode are the base's (run r013), which the ECO leaves
alone: the ring read into ``u_asm.capture_data`` for setup in ``func``
(+1.145 / +0.122 ns), the reset release into a bank read register in
``shift`` (+2.807 / +1.785 ns), and the distributor's input data into the
scan input of ``u_dist.skid_tail[33]`` for hold (+0.113 ns in both modes).

Checks run
----------

All of these ran in the clean ``make signoff`` of commit 1519f96, at both
grades where the figure depends on the clock:

- The whole sign-off runs of ``signoff/kalymnos_vlc_eco.toml`` and
  ``signoff/kalymnos_vlc_eco_160.toml`` with ``--record``: SIGNOFF PASS, 30
  checks each, DRC, LVS and the frozen table included.
- ``make eco-equivalence``: the ECO netlist is EQUIVALENT to the RTL.
- ``make eco-check``: 91 of 37,688 cells added or moved (0.24%), every moved
  pin on the east half of the north edge and every other pin as in the base.
  ``make eco-budgets`` at each grade: 158 port delays at the ECO's budgets in
  each mode, 492 others as in the base's.
- The base's own checks on the ECO layout at each grade: insertion 2.396 ns
  and skew 0.460 ns at slow, port registers within 0.050 / 0.034 / 0.030 ns (slow / typical / fast) of their mean,
  outline, nothing on TopMetal2, the feed points and the scan hop.
- Scan shift through all eight chains and the four-state check on the ECO
  netlist.
- Idle power at each grade: 3.493 of 35.229 mW (9.9%) at 137.5 MHz and 4.015 of 40.941 mW (9.8%) at 160 MHz, both under the release target of 12%.
- ``make eco-views``: the ECO's views with the SDC of both grades, and their
  pin check.

What failed or went unchecked
-----------------------------

- The first ECO on the new base (a build with the stream at 4.0 ns without
  the load) stopped on a one-track overflow on ``m_axis_tdata[37]`` at global
  route and read -0.245 ns on the stream outputs there (run r013).
- The moved ports' margin at 160 MHz is smallest on ``m_axis_tready``:
  +0.210 ns at sign-off, +0.078 ns with the kit's Liberty. It rests on the
  base's layout constraints; a base built without them would not close here.
