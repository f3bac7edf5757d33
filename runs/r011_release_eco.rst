r011: the ECO revision of release 1.1
=====================================

The ECO moves the output stream to the east half of the north edge with a
4.0 ns output delay, and raises the coefficient input delay to 3.6 ns, as in
run r007. Its script, ``flow/eco.tcl``, and its constraints and sign-off
configuration are unchanged since release 1.0. They ran on the base of run
r010, in the same clean ``make signoff`` of commit c108395. The ``[frozen]``
table of the ECO's configuration reads the base's DEF, so it holds the new
base's tree, gates and placement.

.. image:: pictures/r011_eco.png
   :width: 480

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Run r007 (release 1.0)
     - Run r011 (release 1.1)
   * - Cells of the base, cells added, moved
     - 37,538, 91, 0 (0.24%)
     - 39,526, 91, 0 (0.23%)
   * - Goal ``eco_changed_share`` (at most 0.05)
     - 0.0024
     - 0.0023
   * - Nets routed again
     - 182
     - 182
   * - Setup, func, slow
     - +0.661 ns
     - +0.910 ns
   * - Setup, shift, slow
     - +2.617 ns
     - +2.110 ns
   * - Hold, fast
     - +0.078 ns
     - +0.068 ns
   * - Insertion delay, skew, slow (own check)
     - 2.899, 0.567 ns
     - 2.432, 0.497 ns
   * - Port registers against their mean, slow
     - 0.083 ns
     - 0.055 ns
   * - Idle standard-cell power (own check)
     - 14.0% (5.113 of 36.435 mW)
     - 10.1% (3.509 of 34.803 mW)
   * - Utilization at routed area
     - 53.33%
     - 53.75%
   * - Sign-off
     - PASS, 30 checks
     - PASS, 30 checks

How the moved paths closed
--------------------------

Slack of the moved paths in the functional mode, from
``scripts/port_slack.tcl`` on sign-off's parasitics, with the ECO's
constraints (``constraints/eco/func.sdc``) in both columns. Before is the
base's layout with its pins on the east edge, after is the ECO's layout.

.. list-table::
   :header-rows: 1

   * - Paths
     - Budget
     - Setup, slow, before
     - Setup, slow, after
     - Hold, fast, before
     - Hold, fast, after
   * - Stream outputs
     - 4.0 ns out
     - +1.266 ns
     - +1.069 ns
     - +0.291 ns
     - +0.351 ns
   * - ``m_axis_tready``
     - 2.9 ns in
     - +1.028 ns
     - +0.811 ns
     - +0.231 ns
     - +0.303 ns
   * - Coefficient inputs
     - 3.6 ns in
     - +1.601 ns
     - +1.601 ns
     - +0.231 ns
     - +0.232 ns

The script reads the kit's Liberty, whose pin capacitance ranges make its
input-port slacks 0.04 to 0.16 ns lower than sign-off's (run r008), so these
are the more cautious figures. As in run r007, the ECO closes by buffering
and routing alone: each moved port gets a buffer in the strip's top row
right below its pin, every base cell is locked, and only the 182 nets of the
moved ports are routed again. The stage's own summary::

  global     stream outputs       setup   0.785 ns (slow), hold   0.313 ns (fast)
  global     m_axis_tready        setup   0.729 ns (slow), hold   0.347 ns (fast)
  global     coefficient inputs   setup   1.808 ns (slow), hold   0.144 ns (fast)
  after      stream outputs       setup   1.033 ns (slow), hold   0.256 ns (fast)
  after      m_axis_tready        setup   0.893 ns (slow), hold   0.338 ns (fast)
  91 pins moved to the north edge, 182 nets routed again
  39526 standard cells in the base, 91 added and 0 moved (0.23%)
  router violations 0, antenna violations 0

The stream ready's margin rose from +0.506 to +0.811 ns against run r007,
because the routing stage of the base now repairs setup to a margin on the
global routes (run r009, attempt 13).

Sign-off
--------

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS kalymnos_vlc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The worst paths in ``func`` are the base's (run r010), which the ECO
leaves alone: the ring read into ``u_asm.capture_data[217]`` for setup
(+0.910 ns) and the distributor's write data into a lane 3 bank SRAM for
hold (+0.068 ns, the same in ``shift``). In ``shift`` the worst setup is the
reset's recovery into ``u_asm.out_entry[76]`` (+2.110 ns), one of the
output entries whose pin moved.

Checks run
----------

All of these ran in the clean ``make signoff`` of commit c108395:

- The whole sign-off run of ``signoff/kalymnos_vlc_eco.toml`` with
  ``--record``: SIGNOFF PASS, 30 checks, DRC and LVS included.
- ``make eco-equivalence``: the ECO netlist is EQUIVALENT to the RTL, which
  now includes the output entries' clock gate.
- ``make eco-check``: 91 of 39,526 cells added or moved (0.23%), every moved
  pin on the east half of the north edge and every other pin as in the base.
  ``make eco-budgets``: 158 port delays at the ECO's budgets in each mode,
  492 others as in the base's.
- The base's own checks on the ECO layout: insertion 2.432 ns and skew
  0.497 ns at slow, port registers within 0.055 ns of their mean, outline
  (53.75%), nothing on TopMetal2, the feed points and the scan hop.
- Scan shift through all eight chains and the four-state check on the ECO
  netlist.
- Idle power: 3.509 of 34.803 mW, 10.1% (limit 15%).
- ``make eco-views``: the ECO's views and their pin check (331 signal pins
  and 2 supply pins agree between the DEF, the LEF and the pin-order file).

What failed or went unchecked
-----------------------------

Nothing failed in this run. As in run r007, the wire lengths of the moved
ports were not measured on this base. The self-tests of the ECO's own checks
(``make eco-checks-selftest``) are not part of ``make signoff``; they ran on
the same build afterwards and failed every bad input.
