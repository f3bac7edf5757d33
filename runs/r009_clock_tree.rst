r009: the clock tree of release 1.1
===================================

This record follows the attempts that turned the diagnosis of run r008 into
the tree of release 1.1, each judged after the clock-tree stage on global
routes and, from the third on, after routing with sign-off's extracted
parasitics (``signoff run --only timing``) and the own clock-tree check. The
targets were insertion delay at most 2.5 ns and skew at most 0.5 ns at the
slow corner over every sink, the port registers within 0.1 ns of their mean
at every corner, setup at slow no lower than release 1.0's +0.661 ns and
hold at fast at least +0.05 ns. The outline, pins, macros and power grid
were left as they were. Attempts 1 to 3 ran on release 1.0's placement,
attempts 4 to 13 on the netlist with the output entries' gate (commit
8be8ed1). The tree of attempt 9 is commit 6beeea2, and the release flow of
attempt 13 is commit c108395.

Attempts
--------

Figures at the clock-tree stage are the flow's own report on global routes:
insertion, skew and the port-register window at slow, at nominal
capacitance up to attempt 8 and at the sign-off corner's capacitance in
attempt 9. Figures after routing are the own check on sign-off's parasitics
and sign-off's slacks.

.. list-table::
   :header-rows: 1
   :widths: 4 34 24 24 14

   * - No.
     - Change
     - Clock-tree stage (ns)
     - Routed, sign-off parasitics
     - Kept
   * - 1
     - Own trees below every gate and head in place of the tree builder's:
       clusters of eight by cuts across the longer side, buf_4, buf_8 and
       buf_16 by level, a buf_16 root at each gate
     - 2.252, 0.480, 0.156; slew 0.329
     - not routed
     - trees kept, sizes by level dropped (slew)
   * - 2
     - Sizes by estimated load; a head buffer at the middle for each branch;
       buffers every 450 um on long runs
     - 2.197, 0.350, 0.092
     - not routed
     - load sizes and heads kept
   * - 3
     - Buffers every 900 um again (one stage less on the entry), taps buf_16,
       the root behind a gate sized with the group heads
     - 2.187, 0.375, 0.059
     - 2.469, 0.506, 0.054; setup +0.840, hold +0.048
     - kept; skew and hold over
   * - 4
     - New netlist with the output gate at the east tap; each tree's upper
       and then lower level sized toward its group's mean; ungated trees one
       size smaller
     - 2.107, 0.355, 0.106
     - 2.377, 0.505, 0.118; setup +0.876, hold +0.077; idle 10.1%
     - kept; skew and window over
   * - 5
     - SRAM lead 0.25 to 0.2 ns; output group held 0.07 ns early
     - 2.182, 0.380, 0.161
     - not routed
     - offset dropped
   * - 6
     - Buffers at the center of their loads' box; each gate's root at the
       center of the buffers below it
     - 2.807, 0.320, 0.121; 290 delay buffers
     - not routed
     - root placement dropped: the gate then drives a long wire alone
   * - 7
     - Root back at the gate; a gate with port and other registers drives
       one head for each, balanced as two groups
     - 2.317, 0.385, 0.059
     - 2.538, 0.462, 0.125; setup +0.751, hold +0.045
     - kept; insertion, window and hold over
   * - 8
     - Group target without the delay buffers in front of each group
     - 2.202, 0.365, 0.060
     - 2.439, 0.455, 0.113; setup +0.783, hold +0.062
     - kept; window over at slow
   * - 9
     - Layer capacitance times 1.12 at slow and 0.88 at fast in the clock
       and routing stages, as sign-off's corners take it
     - 2.352, 0.395, 0.059
     - 2.413, 0.483, 0.074; setup +0.746, hold +0.061; idle 10.1%
     - kept
   * - 10
     - Scan head no longer ends on a synchronizer's first stage (the first
       clean run of commit 760f306 failed crossings on it), which moves the
       placement slightly
     - 2.347, 0.395, 0.071
     - 2.426, 0.490, 0.118; setup +0.841, hold +0.060
     - kept; window over at slow
   * - 11
     - The stream ports' group held 0.06 ns early, the shift that its
       entries showed from the global routes to the routed layout
     - not recorded
     - 2.406, 0.468, 0.086; setup +0.781, hold +0.047
     - kept; hold under 0.05 ns
   * - 12
     - Hold repair aimed at 0.2 ns and repeated after the slew repair
     - not recorded
     - 2.399, 0.461, 0.047; setup +0.642, hold +0.080
     - kept; setup under release 1.0's
   * - 13
     - Setup repaired to a 0.3 ns margin on the global routes
     - not recorded
     - 2.432, 0.497, 0.054; setup +0.910, hold +0.068
     - kept, the release flow

What decided
------------

Attempt 1 showed that the depth was the tree builder's, not the fanout
limit's: four levels below a lane's gate took the gate-to-register time
from 1.2 to about 0.8 ns. Fixed sizes by level left slow leaves where a
cluster's registers were spread out, so attempt 2 sized each buffer by its
estimated load.

With the trees shallower, the group delay buffers set the insertion delay.
In attempts 4 and 7 most groups had delay buffers in front of them, which
means the target had been set by a group that was itself held up. The
balance had taken the latest mean as its target, so a group padded in the
first round and made the latest by the repairs kept every other group up
to it. Attempt 8 takes the latest mean without the delay buffers, and the
insertion delay fell by 0.1 ns.

The port window passed on global routes and failed after extraction in
attempts 4, 7 and 8, always at the output entries in the east strip, whose
long tree wires grow most at sign-off's maximum capacitance. Attempt 5 held
their group early by an offset, which the balance could only meet by
holding the others later, and was dropped. Attempt 7 gave the port
registers behind the output gate a head buffer of their own, and attempt 9
made the balance judge the wires at the capacitance that sign-off uses.
The window then read 0.059 ns at the clock-tree stage and 0.074 ns at
sign-off.

Attempts 10 to 13 closed what moved when the scan order changed the
placement slightly. The window at slow went from 0.074 to 0.118 ns with no
change to the tree, which shows how little margin the balance on global
routes leaves for the output entries. Holding their group 0.06 ns early
(the shift measured between the flow's clock-tree and final reports)
brought it back, but clocking those entries earlier took setup from the
stream ready's paths into them. Those paths read 0.44 ns worse on global
routes than at sign-off, and the repair had stopped at zero there, so a
0.3 ns margin on the global routes gave them room. Hold into the bank SRAMs
read 0.1 ns below the repair's figure at sign-off, so the repair now aims at
0.2 ns and runs again after the slew repair. The skew of the release flow,
0.497 ns, has only 3 ps of margin.

Attempt 6 shows why a gate's root stands at the gate: a gate that drives a
single long wire to a root at its registers' center adds more than it
saves, and every other group is padded up to it.

The latest path
---------------

On attempt 9 the latest sink at slow is an assembler register,
``u_asm.capture_data[233]``, at 2.413 ns, and the earliest the lane 3 bank
SRAM clock pin at 1.931 ns. Its clock path, timed as in run r008 (late
derate, sign-off's slow-corner SPEF, a stage's delay with the wire to the
next pin):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Fanout
     - Load (pF)
     - Delay (ns)
     - Arrival (ns)
   * - port and entry buffer
     - buf_16
     - 1
     - 0.123
     - 0.161
     - 0.161
   * - middle
     - buf_16
     - 7
     - 0.039
     - 0.180
     - 0.341
   * - three branch delay buffers
     - buf_1
     - 1
     - 0.003 to 0.018
     - 0.366
     - 0.707
   * - branch head and branch buffer
     - buf_16
     - 1
     - 0.028, 0.029
     - 0.268
     - 0.975
   * - assembler tap
     - buf_16
     - 1
     - 0.007
     - 0.103
     - 1.079
   * - assembler gate
     - slgcp_1
     - 1
     - 0.018
     - 0.208
     - 1.287
   * - root
     - buf_16
     - 2
     - 0.211
     - 0.198
     - 1.485
   * - level 2
     - buf_16
     - 5
     - 0.386
     - 0.260
     - 1.745
   * - level 1
     - buf_16
     - 8
     - 0.235
     - 0.348
     - 2.093
   * - leaf
     - buf_16
     - 8
     - 0.192
     - 0.320
     - 2.413

Against release 1.0's latest path (run r008), the middle now drives seven
short stubs (0.180 against 0.236 ns), the delay buffers take 0.37 ns in place
of 0.88, and the tree below the gate has four levels in place of six. The
assembler's 622 registers spread over the east half of the die, so its
levels drive long wires (0.19 to 0.39 pF), and this group sets the latest
mean that the others are balanced to.

Idle power
----------

The clock power report on attempt 9, from the routed netlist's workload
(``make idle-power clock-power``):

.. code-block:: text

   load  34.834 mW, of which the clock network 12.957 mW
   idle   3.524 mW, of which the clock network  2.348 mW
   PASS idle power 3.524 mW is 10.1% of full load 34.834 mW (limit 15%)

The release run repeats this on the clean build (run r010).

What was not done
-----------------

The attempts that were not routed were judged at the clock-tree stage only.
Attempts 1 to 3 used release 1.0's placement, so their idle power was not
measured. No attempt changed the outline, the pins, the macros or the power
grid.
