r007: the ECO revision, stream on the north edge
================================================

The ECO revision moves the output stream from the east edge to the east half
of the north edge, with a 4.0 ns output delay on the stream, and raises the
coefficient input delay to 3.6 ns. Every other pin and budget stays. The
revision is the stage script ``flow/eco.tcl`` (``make eco``), run on the
base's routed database, with its own constraints in ``constraints/eco/`` and
its own sign-off configuration ``signoff/kalymnos_vlc_eco.toml``.

The figures below come from the same clean ``make signoff`` of commit
8510ea8 as run r006, which built the base (37,538 standard cells) and then
this ECO on it, and signed off both. An earlier version of the script ran on
run r005's layout and on an intermediate base before, with the same 91 cells
added and none moved each time. The script finds the stream ports, the strip
and the cells by query, so a new base only needs ``make eco`` again.

How the moved paths closed
--------------------------

With the pins still on the east edge, the base already meets the new budgets
(first table). Moving the pins adds about 300 um of wire between each stream
register and its pin, which the paths can afford, so the ECO closes by
buffering and routing alone:

- The 91 stream pins (90 outputs and ``m_axis_tready``) are placed on Metal4
  along the north edge, over the 300 um that ends at the core's east edge, in
  bus order running west from the north-east corner. The base stacks the
  stream registers up the east edge in the same order, so the register lowest
  down gets the pin nearest the corner, and every port's wire comes out about
  the same length.
- The placement blockage that the floorplan left over the strip (22.68 um
  high) is removed, and each moved port gets an ``sg13g2_buf_2`` in the
  strip's top row right below its pin. The old port buffers stay where they
  are and now drive the long wires (224 to 609 um, 338 um on average, on
  the intermediate base; not measured again on this one).
- Every cell of the base is locked around the legalization, so only the new
  buffers move. Only the 182 nets of the moved ports are routed again, with
  an incremental global route and detailed routing.
- The plan is judged at global route before detailed routing: the stage stops
  if any congested gcell edge carries one of the ECO's nets, or if a moved
  path misses setup or hold. A trial with the global-route capacity of Metal2
  to Metal5 cut by 97% stopped there (532 congested edges on the ECO's
  nets), as it should.

The stage's own summary (``build/kalymnos_vlc/eco/logs/6_final.log``), timed
with the flow's extraction, judged first on the global routes::

  global     stream outputs       setup   0.881 ns (slow), hold   0.238 ns (fast)
  global     m_axis_tready        setup   0.398 ns (slow), hold   0.291 ns (fast)
  global     coefficient inputs   setup   1.707 ns (slow), hold   0.143 ns (fast)
  no congested gcell edge on the 182 nets of the ECO
  after      stream outputs       setup   1.176 ns (slow), hold   0.138 ns (fast)
  after      m_axis_tready        setup   0.494 ns (slow), hold   0.331 ns (fast)
  91 pins moved to the north edge, 182 nets routed again
  37538 standard cells in the base, 91 added and 0 moved (0.24%)
  router violations 0, antenna violations 0

The router cured 30 antenna violations with metal jumpers, and the strip's
free sites took 1,576 fill cells.

Before and after
----------------

Slack of the moved paths in the functional mode, from ``scripts/port_slack.tcl``
on sign-off's parasitics, with the ECO's constraints (``constraints/eco/func.sdc``)
in both columns. Before is the base's layout with its pins still on the east
edge, after is the ECO's layout.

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
     - +1.430 ns
     - +1.166 ns
     - +0.215 ns
     - +0.289 ns
   * - ``m_axis_tready``
     - 2.9 ns in
     - +0.712 ns
     - +0.506 ns
     - +0.202 ns
     - +0.272 ns
   * - Coefficient inputs
     - 3.6 ns in
     - +1.540 ns
     - +1.540 ns
     - +0.196 ns
     - +0.196 ns

At the fast corner the stream's setup slack is +2.397 ns after the ECO, and
at the slow corner its hold slack is +0.823 ns. The worst paths after the
ECO are ``u_asm.out_entry[68]`` to ``m_axis_tuser[3]``, ``m_axis_tready`` to
``u_asm.out_entry[5]`` and ``coef_data[29]`` to ``u_dist.input_data[29]``.

The script reads less slack on ``m_axis_tready`` than sign-off does: in the
run of commit 6f93faa it read +0.745 ns on ``m_axis_tready`` to
``u_asm.out_keep[1]`` where sign-off read +0.897 ns. The script reads the
kit's Liberty, as the flow does, and sign-off the flow platform's older
copy, but their cell delays differ by a few picoseconds (integration
notes), so that is not the cause; the difference was not traced further.
Sign-off's own worst paths of the ECO::

  setup/func/slow_1p08V_125C 0.66052 ns (at least 0), u_lane[0].u_lane.u_ring_ctrl.g_half[1].u_ring.u_macro/B_DOUT[20] to u_asm.capture_data[52]$_DFF_PP0_/D
  setup/func/fast_1p32V_m40C 2.7398 ns (at least 0), coef_data[27] to u_dist.input_data[27]$_DFF_PP0_/D
  hold/func/fast_1p32V_m40C 0.078341 ns (at least 0), u_dist.g_lane_write[0].data_register[3]$_DFF_PP0_/Q to u_lane[0].u_lane.u_bank_ctrl.g_bank[1].u_bank.u_macro/A_DIN[3]
  setup/shift/slow_1p08V_125C 2.6169 ns (at least 0), rst_n to u_lane[1].u_lane.u_clock_gate.u_cell/GATE
  hold/shift/fast_1p32V_m40C 0.078308 ns (at least 0), u_dist.g_lane_write[0].data_register[3]$_DFF_PP0_/Q to u_lane[0].u_lane.u_bank_ctrl.g_bank[1].u_bank.u_macro/A_DIN[3]
  SIGNOFF PASS kalymnos_vlc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The worst setup and hold paths are the base's, which the ECO leaves alone.

Added and moved
---------------

Instances are counted as sign-off counts placed cells: standard cells without
fill, macros left out. The base has 37,538 and the ECO 37,629
(``placed_cells``). The goal in the ECO's configuration divides the cells
added and moved by the base's count, the ECO's less the cells added plus the
cells removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off ``frozen``
     - ``make eco-check``
   * - Cells added
     - 91 (the pin buffers)
     - 91
   * - Cells moved, removed, resized
     - 0, 0, 0
     - 0, 0, 0
   * - Share of the base
     - goal ``eco_changed_share`` 0.0024 (at most 0.05)
     - 91 of 37,538, 0.24% (limit 5%)
   * - Nets routed again
     - 182
     -

The ``[frozen]`` table keeps the clock tree, ports, outline, logic, placement,
pins and pin order of the base's DEF, with the stream's pins excepted; every
part passed (``frozen 8 of 8 items passed``).

Which port entry held the ports
-------------------------------

For each key the first matching ``[[timing.port]]`` entry binds, and the
locked limits come in first by the include. The ECO's own entries (coef_*
in at 3.6 ns, m_axis_* out at 4.0 ns) therefore bind nothing for those
ports: the locked coef_* and m_axis_* entries hold them at 2.9 ns. Two runs
of the sdc check on scratch constraints showed it. With 3.0 ns on the
coefficients and 3.5 ns on the stream, sdc passed; with 2.5 ns on both it
failed on the locked bound::

  fail input_delay/func: coef_comp[0], coef_comp[1], coef_data[0] and 65 more: [0, 2.5] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 2.9)
  fail output_delay/func: m_axis_tdata[0], m_axis_tdata[10], m_axis_tdata[11] and 87 more: [0, 2.5] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 2.9)

The slack is timed with the ECO's own 3.6 and 4.0 ns, which the mode
constraints set, but sign-off would not notice if they fell back to 2.9 ns.
The own check ``make eco-budgets`` closes that gap: it reads both ECO modes
next to the base's and passes only if every coefficient input has 3.6 ns, every
stream output 4.0 ns and every other port delay the base's value::

  PASS constraints/eco/func.sdc: 158 port delays at the ECO's budgets (3.6 ns on the coefficient inputs, 4.0 ns on the stream outputs), 492 others as in constraints/func.sdc

Checks run
----------

All of these ran in the clean ``make signoff`` of commit 8510ea8:

- The whole sign-off run of ``signoff/kalymnos_vlc_eco.toml`` with
  ``--record``: SIGNOFF PASS, 30 checks, DRC and LVS included, with the
  SRAMs as the kit's black boxes and density not checked.
- ``make eco-equivalence``: the equivalence checker proves the ECO netlist
  equal to the frozen RTL, with shift held off and the scan outputs taken
  off both sides::

    Verdict: EQUIVALENT (exit 0)

- ``make eco-check``: 91 of 37,538 cells added or moved (0.24%), every moved
  pin on the east half of the north edge and every other pin as in the base.
  ``make eco-budgets``: 158 port delays at the ECO's budgets in each mode,
  492 others as in the base's.
- The base's own checks on the ECO layout: insertion 2.899 ns and skew
  0.567 ns at slow over all 4,596 sinks, port registers within 0.083 ns of
  their mean (slow), outline (53.33%, core 1.2502:1), nothing on TopMetal2,
  no clock-path slew limit set, the feed points, and the scan hop at slow
  and fast.
- Scan shift through all eight chains and the four-state check on the ECO
  netlist (``XCHECK PASS: 1532 clk and 552 pclk samples without an unknown
  control output``).
- Idle power: 5.113 of 36.435 mW, 14.0% (limit 15%).
- ``make eco-checks-selftest`` was run before, on the intermediate base; it
  fails all five bad inputs with the expected line. It was not run on this
  layout.

The clock-tree and clock-slew checks read the base's mode constraints, whose
clocks the ECO's share.

.. image:: pictures/r007_eco.png
   :width: 480

The north-east corner, with only the moved ports' wires drawn: the pins along
the top edge, the pin buffers in the strip's top row, and the long wires down
the east strip to the old port buffers.

.. image:: pictures/r007_eco_corner.png
   :width: 480

Release run
-----------

From the same build, ``signoff run signoff/kalymnos_vlc_eco.toml --release`` passed::

  SIGNOFF PASS kalymnos_vlc_eco: 31 passed; not applicable: rebuilt, levels, faults

with the note that the kit's extra DRC rules were not run for a release of
over 10,000 cells.
