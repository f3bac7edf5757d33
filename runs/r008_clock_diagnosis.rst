r008: diagnosis of the release 1.0 clock tree
=============================================

Release 1.0 met every target, but its clock figures sat close to their
limits: insertion delay 2.899 ns against 3.0, skew 0.567 ns against 0.6,
idle power 14.0% against 15%. This record reads the routed layout of run
r006 (commit 8510ea8) with sign-off's extracted parasitics to find where the
latency, the skew and the idle power come from, and settles two differences
between our own scripts and sign-off. Nothing was rebuilt for it. The
redesign that follows from it is run r009.

Longest root-to-sink path
-------------------------

The latest sink at the slow corner is a packer register of lane 2. The
table gives its clock path as OpenSTA times it with sign-off's slow-corner
SPEF and the late derate, as the own clock-tree check reads it. A stage's
delay includes the wire to the next pin. Wire lengths and layers are summed
from the routed DEF.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Fanout
     - Load (pF)
     - Delay (ns)
     - Arrival (ns)
     - Wire driven (um, by layer)
   * - port ``clk``
     -
     - 1
     - 0.021
     - 0.028
     - 0.028
     - 25 (Metal4 20)
   * - entry ``clock_trunk_0``
     - buf_16
     - 1
     - 0.125
     - 0.134
     - 0.162
     - 897 (Metal4 886)
   * - middle ``clock_trunk_1``
     - buf_16
     - 7
     - 0.264
     - 0.236
     - 0.398
     - 1,681 (Metal4 1,314, Metal5 360)
   * - four branch delay buffers
     - buf_1
     - 1
     - 0.003 to 0.011
     - 0.487
     - 0.886
     - 15
   * - band tap
     - buf_8
     - 5
     - 0.226
     - 0.248
     - 1.134
     - 1,277 (Metal5 1,259)
   * - three group delay buffers
     - buf_1
     - 1
     - 0.003 to 0.006
     - 0.394
     - 1.528
     - 8
   * - lane 2 clock gate
     - slgcp_1
     - 1
     - 0.006
     - 0.160
     - 1.688
     - 18
   * - tree level 0
     - buf_2
     - 1
     - 0.021
     - 0.159
     - 1.847
     - 162 (Metal5 140)
   * - tree level 1
     - buf_4
     - 2
     - 0.124
     - 0.302
     - 2.149
     - 794 (Metal5 694)
   * - tree level 2
     - buf_16
     - 3
     - 0.131
     - 0.241
     - 2.389
     - 626 (Metal5 478)
   * - tree level 3
     - buf_16
     - 4
     - 0.123
     - 0.177
     - 2.567
     - 424 (Metal5 383)
   * - tree level 4
     - buf_16
     - 7
     - 0.067
     - 0.155
     - 2.722
     - 276 (Metal5 173)
   * - leaf
     - buf_4
     - 6
     - 0.029
     - 0.175
     - 2.897
     - 86 (Metal2 48, Metal3 38)

Three things stand out:

- Seven delay buffers (0.88 ns, 30% of the path) hold lane 2 back to the
  latest tap and the latest group. The east branch was the latest tap, and
  the assembler's gated group, whose 622 registers spread over the whole
  east half of the die, the latest group. Every other group waited for it.
- Below the lane gate the tree builder made six levels for 765 registers,
  a binary tree of four levels under a small first buffer, with 1.2 ns from
  the gate to the register. The fanout limit of eight allows four.
- The middle buffer drives 1.7 mm of branch wire directly, and the band tap
  (a buf_8) drives five loads with 1.3 mm of wire, so both switch slowly.

Group means at the clock-tree stage spread from 2.414 to 2.512 ns on the
global routes. The 225 delay buffers went 20 to branches, 119 to groups and
86 to the SRAM drivers. The four small ungated band groups (1 to 13
registers) needed about a nanosecond of delay buffers each, since they have
no tree of their own.

Earliest and latest sinks
-------------------------

The earliest sinks are the ring SRAM clock pins (2.333 ns at slow), which
lead their registers by design. The latest are lane registers far from the
lane's tree root (2.899 ns). The skew of 0.567 ns is therefore the SRAMs'
lead of 0.25 ns, about 0.26 ns once extracted, plus 0.3 ns of spread among
the registers.

The slow corner of sign-off takes the extraction's capacitance times 1.12
(its note on the ``corners`` check). Our balance judges global routes at
nominal capacitance, so the wire-heavy register trees grow more from the
clock-tree stage to sign-off than the short SRAM branches do. From the flow's
own final report to the own check, insertion grew from 2.557 to 2.899 ns
(1.134 times) and skew from 0.440 to 0.567 ns (1.29 times).

Idle power by part of the tree
------------------------------

A new report, ``make clock-power`` (``scripts/clock_power.tcl``), splits the
standard-cell power of each activity window by part of the clock network. It
finds the parts by tracing from the clock ports and uses the flow's names
only as labels. Its tree cells add up to the power report's clock group in
both windows (13.721 and 2.915 mW). On run r006:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Idle (mW)
     - Share of idle
   * - Clock pins of the ungated registers
     - 410
     - 2.191
     - 42.9%
   * - Ungated registers' head buffers and trees
     - 86
     - 1.621
     - 31.7%
   * - Delay buffers (branch 20, group 119, SRAM 86)
     - 225
     - 0.533
     - 10.4%
   * - Entry run, trunk, branches and taps
     - 15
     - 0.508
     - 9.9%
   * - SRAM clock drivers
     - 8
     - 0.109
     - 2.1%
   * - APB tap and its tree
     - 16
     - 0.115
     - 2.2%
   * - Clock gates
     - 16
     - 0.029
     - 0.6%
   * - Gated trees (16 gates) and their registers
     - 5,166
     - 0.001
     - 0.0%
   * - Everything else
     -
     - 0.007
     - 0.1%
   * - Standard cells
     -
     - 5.113
     - 100%

Every gate is closed in the idle window. All 410 ungated registers take
every clock edge, and none of them changes D or Q in the window. By unit
they are 176 in the assembler, 84 in the distributor, 18 in each lane, 38 in
the APB block and 38 in the crossings and reset synchronizers. Judged from
the RTL:

- The assembler's output entries (``out_entry``, ``out_keep``,
  ``skid_entry``, 172 registers) load only from the word FIFO or the second
  entry. A gate that opens while the FIFO holds a word or the second entry
  is full covers them, and saves about 1.5 mW at idle.
- The lanes' size-report registers (64) and the distributor's coefficient
  input registers (67) could be gated by ``report`` and ``coef_valid``. The
  second enable comes from a port, which would put the coefficient input
  budget in front of a gate, and the first saves about 0.6 mW. Neither was
  done.
- The rest are synchronizers, handshake state and single control bits that
  need their clock.

Differences between our scripts and sign-off
--------------------------------------------

Both open differences of release 1.0 come from one cause. The kit's
standard-cell Liberty (revision 0.1.4), which the flow and our scripts read,
gives each input pin a capacitance range. The flow platform's copy, which
sign-off reads, is revision 0.1.3, where every range is collapsed to its
nominal value. OpenSTA takes the top of a range on late paths and the bottom
on early ones. With the ranges stripped from the kit's file (in a pipe, no
copy kept), our sessions matched sign-off at every register and port path
compared, to 1e-6 ns.

- The own clock-tree check read each register 6.0 to 6.4% later than
  sign-off's arrival at slow (6.4 to 6.9% at fast). That is the 5% late
  derate times 1.009 to 1.014 from the capacitance ranges. At the latest
  register, 2.8991 ns = 2.7309 ns x 1.0500 x 1.0110. Ruled out, each worth a
  few picoseconds at most: rise against fall, the set of pins averaged (the
  SRAM pins move the mean by 1.5 ps), the midpoint of early and late, the
  delay tables of the two copies (identical), the clock port's driving cell
  (it moves every arrival by 56 ps and leaves the ratio), named against
  unnamed parasitics, and CRPR. The check measures the latest arrival at
  each sink with the derate, which is what insertion delay and skew are
  held to, so it is right and was not changed.
- The port slack script read the ECO's ``m_axis_tready`` setup slack
  0.155 ns below sign-off (+0.506 against +0.661 ns at slow). With the
  platform's Liberty it matches sign-off to 0.1 ps in every port group at
  slow and fast. Of the 0.155 ns, 0.036 ns is a later arrival at the
  reference pin, 0.091 ns a longer data path and 0.027 ns an earlier
  capture clock. On the stream outputs the reference shift cancels the
  launch shift, so they agree within 6 ps. The script is a report, not a
  check, and was left as it is.

Against the kit's current Liberty, sign-off's input-port slacks are 0.04 to
0.16 ns optimistic. Every moved port of the ECO keeps a positive slack
either way.

What was not done
-----------------

The typical corner was not compared for the port script, and the run of
commit 6f93faa that first showed the 0.15 ns difference could not be
repeated, since its build no longer exists. The failure cases of the power
report were run by hand once each (missing dump, log without the idle
window, wrong scope, layout without a tree, a renamed trunk buffer) and each
failed. They are not a make target, since the report is not a check.
