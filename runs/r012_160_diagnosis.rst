r012: release 1.1 at 160 MHz, and how the flow's timing sits from sign-off's
==============================================================================

This run rebuilds nothing. It takes the routed layouts of release 1.1 (runs
r010 and r011, the clean build of commit c108395) and times them against the
160 MHz grade's constraints (``constraints/160`` and ``constraints/eco/160``),
first as sign-off times them, then as the flow's repairs see them.

What was run:

- ``signoff run`` of the grade's configurations with ``--only timing``, each
  with ``[files]`` pointed at the release build. Only the ``slack`` check
  failed, on both revisions, and only in ``func`` at the slow corner (details
  below). The parasitics of these runs are used by everything that follows.
- ``scripts/endpoint_report.tcl`` in OpenROAD, one corner a session, with
  sign-off's standard-cell Liberty (the flow platform's copy), the kit's SRAM
  views, the layout's DEF, that corner's SPEF of the sign-off run and the
  grade's ``func`` constraints. It groups endpoints into classes (indices and
  cell suffixes taken out) and keeps the worst path of each. On the worst
  endpoint its slack equals sign-off's to the picosecond (-0.113 ns).
- ``scripts/estimate_report.tcl`` in the place and route tool on the
  release's final database, with the kit's Liberty as the flow reads it: once
  with a fresh global route and the flow's scaled layer values (what the
  repair on global routes judges), once with the tool's own extraction read at
  each corner with sign-off's capacitance factors (what the new repair after
  routing judges).
- The own clock-tree check (``scripts/check_clock_tree.tcl``) on the release's
  layout with three sets of parasitics, and the flow's clock report
  (``report_clock_tree`` of ``flow/settings.tcl``) in the place and route tool
  on sign-off's parasitics, to find why the flow's final report read the tree
  0.35 ns earlier than the own check.

Endpoint classes under 6.25 ns
------------------------------

Setup in ``func`` at the slow corner, sign-off's parasitics and Liberty. Every
other class of the base keeps more than +0.49 ns; hold at the fast corner
keeps +0.068 ns or more in both revisions, and shift mode +1.03 ns.

.. list-table::
   :header-rows: 1

   * - Endpoint class
     - Endpoints
     - Base
     - ECO
   * - ``u_asm.capture_data[*]/D`` (ring SRAM read data)
     - 256
     - -0.113
     - -0.113
   * - ``u_asm.out_entry[*]/D`` (from ``m_axis_tready``)
     - 82
     - +0.128
     - -0.088
   * - ``u_asm.out_keep[*]/D`` (from ``m_axis_tready``)
     - 8
     - +0.204
     - -0.006
   * - ``m_axis_tuser[*]`` (stream output; 4.0 ns budget in the ECO)
     - 16
     - +1.337
     - +0.042
   * - ``u_lane[*].u_lane.u_bank_ctrl.e1_data[*][*]/D`` (bank SRAM read data)
     - 512
     - +0.095
     - +0.095
   * - ``m_axis_tdata[*]``
     - 64
     - +1.4 or more
     - +0.171
   * - ``u_lane[*].u_lane.u_classify.class_value[*]/D``
     - 68
     - +0.490
     - +0.490

Sign-off's own summary: base 82 of 10,500 endpoints miss, by 3.453 ns in all;
ECO 90, by 3.650 ns.

Worst paths, stage by stage
---------------------------

Ring SRAM into ``u_asm.capture_data[217]`` (base and ECO, -0.113 ns)

.. list-table::
   :header-rows: 1

   * - Stage
     - Load (pF)
     - Slew (ns)
     - Delay (ns)
   * - clock to ``u_lane[3]...g_half[0].u_ring.u_macro/B_CLK``
     -
     -
     - 1.953
   * - SRAM clock to ``B_DOUT[25]``
     - 0.007
     - 0.072
     - 5.567
   * - wire from the pin to ``rebuffer1069``: 24 um (Metal2 18, Metal3 7)
     - 0.007
     -
     -
   * - ``rebuffer1069`` (``sg13g2_buf_4``), driving the wire to the register
     - 0.091
     - 0.168
     - 0.241
   * - wire to ``D`` of ``sg13g2_sdfrbpq_1``: 628 um (Metal2 266, Metal3 7,
       Metal4 119, Metal5 236)
     -
     - 0.175
     - 0.027
   * - capture clock, 1.978 ns; uncertainty -0.220; CRPR +0.032; setup
     -
     -
     - -0.365

The register stood at (2001, 684) um, in lane 2's ring channel, 370 um above
its SRAM's pins in lane 3's channel, where placement had pulled it towards
the FIFO registers that it feeds. The SRAM's clock led this register by
only 0.025 ns. A register at the pin takes the 0.24 ns buffer and most of
the wire out, and gets a sharper slew at ``D`` (a smaller setup time).

Bank SRAM into ``u_lane[1].u_lane.u_bank_ctrl.e1_data[0][14]`` (+0.095 ns):
SRAM clock 1.959 ns, clock to ``A_DOUT[14]`` 5.467 ns, ``rebuffer1107``
(``sg13g2_buf_1``, 0.028 pF) 0.230 ns, setup 0.370 ns against a capture clock
of 1.991 ns. The same cause: a buffer and wire between the pin and the
register (82 um from the pin to the buffer, mostly Metal5, and 177 um from
the buffer to the register, 163 um of it on Metal5).

``m_axis_tready`` into ``u_asm.out_entry[35]`` (base, +0.128 ns): input
delay 2.900 ns at the mean arrival 2.193 ns; port buffer ``input10858``
(``sg13g2_buf_1``) 0.161 ns; hold buffer ``hold13057`` 0.152 ns; the ready
logic (``nand2b``, a ``buf_16``, an ``inv_8``, ``inv_2``, two ``buf_1`` of
fan-out) 1.08 ns; ``sg13g2_o21ai_1`` into the register's ``D`` over 266 um of wire (Metal5 202,
Metal4 63) with a load of 0.044 pF and a slew of 0.559 ns, 0.433 ns, which
raises the register's setup time to 0.509 ns.

In the ECO (``out_entry[12]``, -0.088 ns) the same path starts at the
north-east pin: ``eco_pin_buffer16824`` (``sg13g2_buf_2``) drives 0.052 pF
over 345 um (Metal4 178, Metal5 167) to the base's port buffer, 0.218 ns, and
the base's buffer then drives 0.014 pF, 0.223 ns. The last gate drives 192 um
of Metal5 to the register. The ECO adds about 0.22 ns to this path, and it may change none
of the cells behind the port buffer.

``u_asm.out_entry[77]`` to ``m_axis_tuser[12]`` (ECO, +0.042 ns): the
register (``sg13g2_sdfrbpq_1``) drives 0.158 pF over 811 um (Metal2 510,
Metal3 36, Metal4 166, Metal5 99) at a slew of 1.0 ns, 1.014 ns from clock to
``Q``; the base's port buffer ``output10982`` (``sg13g2_buf_1``) drives
0.069 pF over 617 um (Metal5 421) to the ECO's pin buffer, 0.671 ns; the pin
buffer 0.313 ns. Against the base's 2.9 ns budget these cells kept
+1.3 ns, so no repair of the base ever sized them; against the ECO's 4.0 ns
they keep almost nothing.

Hold (base, fast corner, +0.068 ns): ``u_dist.g_lane_write[3].data_register[36]``
into a bank SRAM's ``A_DIN[36]``, with two ``buf_2`` of repair in between.

How far the flow's timing sits from sign-off's
----------------------------------------------

Worst slack of each class in the base, in ns. "Global" is the repair on
global routes; "extracted" is the place and route tool's own extraction read
at each corner with sign-off's factors (x 1.12 slow, x 0.88 fast), through the
kit's Liberty. The differences are the flow's view less sign-off's.

.. list-table::
   :header-rows: 1

   * - Class (setup, slow)
     - Sign-off
     - Global
     - Difference
     - Extracted
     - Difference
   * - ``u_asm.capture_data``
     - -0.113
     - -0.326
     - -0.213
     - -0.187
     - -0.074
   * - ``u_lane.u_bank_ctrl.e1_data``
     - +0.095
     - -0.111
     - -0.206
     - +0.041
     - -0.054
   * - ``u_asm.out_entry`` (``m_axis_tready``)
     - +0.128
     - -0.393
     - -0.521
     - -0.040
     - -0.168
   * - ``u_asm.out_keep``
     - +0.204
     - -0.320
     - -0.524
     - +0.019
     - -0.185
   * - ``u_lane.u_classify.class_value``
     - +0.490
     - -0.373
     - -0.863
     - +0.139
     - -0.351
   * - ``u_dist.skid_tail``
     - +0.533
     - +0.046
     - -0.487
     - +0.373
     - -0.160
   * - ``u_dist.picture_last``
     - +0.705
     - -0.338
     - -1.043
     - +0.433
     - -0.272
   * - ``u_asm.fifo_entry``
     - +0.715
     - +0.535
     - -0.180
     - +0.620
     - -0.095
   * - ``u_lane.u_encode.first_value``
     - +1.028
     - -0.003
     - -1.031
     - +0.710
     - -0.318

.. list-table::
   :header-rows: 1

   * - Class (hold, fast)
     - Sign-off
     - Global
     - Difference
     - Extracted
     - Difference
   * - bank SRAM ``A_DIN``
     - +0.068
     - +0.169
     - +0.101
     - +0.014
     - -0.054
   * - ring SRAM ``A_DIN``
     - +0.130
     - +0.152
     - +0.022
     - +0.103
     - -0.027
   * - ``u_lane.u_ring_ctrl.end_table`` (scan input)
     - +0.134
     - +0.200
     - +0.066
     - +0.108
     - -0.026

What the fixed margins stood for:

- Setup 0.3 ns on global routes: every class already reads 0.18 to 1.04 ns
  worse there than at sign-off, so the margin only bought cells. It is now 0.
- Hold 0.2 ns on placement and global routes: global routes read hold up to
  0.10 ns better than sign-off at the bank SRAM inputs, and within 0.07 ns
  elsewhere. The margin is now 0.1 ns, and what remains is repaired on the
  extraction after routing (new stage, below), whose hold reads 0.03 to 0.05
  ns worse than sign-off.
- Slew 20%: not judged here; every clock and data slew stayed within
  sign-off's limits in the timing runs above, and the margin is kept.

The extracted view is pessimistic in every class, by 0.05 to 0.35 ns in setup
and 0.03 to 0.05 ns in hold. Part of that is the kit's Liberty, whose
capacitance ranges run r008 found 1.1% slower than sign-off's copy; part is the
place and route tool's extraction, whose total net capacitance on this layout
is 2.2% above sign-off's (median net 3.6% above). The new repair after routing
therefore keeps small margins: setup 0.05 ns, hold 0.06 ns.

Why the flow's final report read the tree 0.35 ns early
-------------------------------------------------------

Insertion delay at slow over all 4,596 sinks, release 1.1's base:

.. list-table::
   :header-rows: 1

   * - Timer, parasitics
     - Insertion (ns)
     - Skew (ns)
   * - Flow's final report: place and route tool, its extraction, unscaled
     - 2.082
     - 0.330
   * - Own check (OpenROAD), the flow's extraction, unscaled
     - 2.255
     - 0.380
   * - Own check (OpenROAD), the flow's extraction, x 1.12 at slow
     - 2.315
     - 0.408
   * - Place and route tool's clock report, sign-off's parasitics
     - 2.242
     - 0.440
   * - Own check (OpenROAD), sign-off's parasitics (release 1.1's figure)
     - 2.432
     - 0.497

So the 0.35 ns is three things: the place and route tool reads clock arrivals
about 0.17 to 0.19 ns (8%) earlier than OpenROAD does on the same parasitics;
its extraction gives the tree about 0.12 ns less than sign-off's extractor
(OpenRCX with the kit's rules and cut resistances); and the final report read
the extraction without sign-off's 1.12 factor at slow (0.06 ns). Its path
slacks do not share the first difference: on sign-off's parasitics it reads
the worst capture path 0.057 ns worse than sign-off, the difference that the
kit's Liberty makes.

What changed in the flow:

- Every stage that reads an extraction (the new repair stage, the final
  report, the ECO) now reads it at each corner with sign-off's capacitance
  factor, written as a per-corner copy of the SPEF with its capacitance unit
  scaled (``read_corner_parasitics`` in ``flow/settings.tcl``).
- The clock-tree figures that the release is held to are those of the own
  check on sign-off's parasitics, as before. ``make final-report`` now gives
  the flow's own final report as sign-off times it: it extracts the routed
  DEF with OpenRCX, the kit's rules and the technology LEF's cut
  resistances, writes one SPEF a corner with sign-off's factors, and runs the
  clock-tree check and the endpoint classes of both grades in OpenROAD on
  them. On release 1.2's build its SPEF files equal sign-off's line for line
  (the date aside), so its figures are sign-off's: insertion 2.396 ns and
  skew 0.460 ns at slow, ring read data +0.122 ns at 160 MHz, hold +0.113 ns
  (run r013). The router's own report in the finishing stage stays as a
  guide.

What was not done
-----------------

The typical corner was not compared. The hold comparison covers the classes
under +0.3 ns only. The correlation is of one layout; the new layouts' own
before-and-after tables are in runs r013 and r014.
