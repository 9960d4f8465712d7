==============================================
String Construction Engine Integration Notes
==============================================

1 Block
=======

The string construction engine is delivered as one hard block, ``sce_top``,
580.6 x 312.7 um in ASAP7, with its eight ``sce_lane`` partitions inside. It is
routed on M1 to M7 and leaves M8 and above to the chip. The NoC ports, the
test ports and ``clk_noc`` are on the west edge, and ``clk_core`` enters at
the southwest corner, where the chip's clock generator sits. The ports, the
packet formats and the registers are given in the String Construction Engine
Interface, and the floorplan and clocking in the String Construction Engine
Specification.

2 Clocks
========

The engine takes the two clocks below. Both must run whenever either reset
pin is low.

=============  ==========  ====================================================
Clock          Frequency   Requirement at the pin
=============  ==========  ====================================================
``clk_core``   850 MHz     From the chip's clock generator at the southwest
                           corner. The engine adds at most 595 ps of insertion
                           delay from the pin to any register, with at most
                           100 ps of skew, both measured flat
``clk_noc``    1.0 GHz     From the NoC, asynchronous to ``clk_core``. No
                           phase relation is needed
Both           100 MHz     In scan shift, driven by the tester on the same
                           pins
=============  ==========  ====================================================

The constraints assume a 50% duty cycle on both clocks.

3 Resets
========

Both reset pins are active low. A pin may fall at any time, and the engine
retimes its release in each clock domain. The pins need no order between
them. Their effects and minimum low times (String Construction Engine
Interface, section 2) are listed below.

===============  =====================================  =======================
Pin              Effect                                 Minimum low time
===============  =====================================  =======================
``rst_noc_n``    The whole engine, lanes and both       16 ``clk_core`` cycles
                 FIFOs included                         (18.8 ns), both clocks
                                                        running
``rst_core_n``   The lanes and the core side. Both      16 ``clk_core`` cycles
                 FIFOs are kept                         (18.8 ns), both clocks
                                                        running
===============  =====================================  =======================

Each clock domain leaves reset on the second edge of its clock after the pin
rises. In test mode (``test_mode`` = 1) the synchronizers are bypassed, and
the tester's reset pins reset the registers directly.

4 Core reset and columns closed by error
========================================

A core reset alone is visible at the NoC ports as follows.

* ``s_axis_tready`` falls at the second or third ``clk_noc`` edge after
  ``rst_core_n`` falls. Beats taken after ``rst_core_n`` falls and before
  that edge, and all beats still in the ingress FIFO, are discarded. After
  the reset, the rest of a packet that was cut is accepted and discarded up
  to its ``s_axis_tlast``, so the sender may simply finish it.
* Words already in the egress FIFO are delivered under the usual handshake,
  and a presented beat is held until it is taken.
* One closing beat follows, with a word in the slot of every lane that had a
  column open. Such a slot has no valid bytes, kind offsets, and both last
  and error set. If no lane had a column open, no closing beat is sent.

A column whose last word carries error must be discarded whole, which means
every word of that lane since the lane's previous last word. This holds for
the closing beat of a core reset and for every other error that the
interface specification lists (malformed packets, spans outside the buffer,
and the fill error flag). The fill error flag marks the next column of the
lane to end, whichever rows it reads. A later column that reads rows which a
cut fill left unwritten ends without error and carries their old bytes, so
software sends a cut fill again before it relies on columns that read its
rows.

After a core reset, software must do the following before it relies on the
engine again.

1. Write the configuration registers of every lane again, because they are
   back at their reset values.
2. Send again the fills that the remaining columns read. The buffer's bytes
   are not cleared, but a fill that the reset cut is incomplete, and the
   software cannot tell which fills were cut.
3. Send again every column whose last word it has not received without error.

A NoC reset also clears the egress FIFO, so words not yet taken are lost and
no closing beat is sent. Software then treats every column without a last
word as lost and sends it again after the steps above.

5 Configuration
===============

A configuration packet takes effect for every descriptors packet behind it.
The top holds it, and every packet behind it, until the target lane is idle
and at least five edges have passed since the lane's last dispatch beat
moved. A lane is idle only when all its words have left for the egress FIFO,
so a configuration packet can hold the whole ingress for as long as the
egress is stalled. The NoC must therefore keep taking egress beats while a
configuration packet waits, or the engine stops. To avoid long stalls,
software sends configuration between columns and groups the writes to one
lane together.

Reserved bits are written as zero. In the aligned-row revision, bit 0 of
``CONTROL`` is ``ALIGN_ROWS`` (String Construction Engine Specification,
section 12). Software selects the aligned format for a lane by writing 1
to it in a configuration packet ahead of the column, and the plain format
by writing 0. Like every configuration write it is taken only while the
lane is idle, so it is constant within a column. Each row's length is then
rounded up to a multiple of 4 bytes before the offset sum, and the pad
bytes are zero in the data buffer, counted in ``out_bytes`` and marked in
``m_axis_tkeep``. The base revision ignores the bit.

6 Port timing budgets
=====================

The budgets below are the constraints that each level is closed against.
The time left inside is the period less the external delay and the setup
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 40 10 25 25

   * - Ports
     - Clock
     - Outside the block
     - Left inside
   * - ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tlast``,
       ``m_axis_tready``
     - NoC
     - 400 ps max, 0 min
     - 570 ps to the register
   * - ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tdata``,
       ``m_axis_tkeep``, ``m_axis_tuser``, ``m_axis_tlast``
     - NoC
     - 450 ps max, 0 min
     - 520 ps from the clock pin, tree included
   * - Lane inputs and outputs
     - core
     - 764 ps (65%) max, 0 min
     - 377 ps
   * - ``scan_in``, ``scan_out`` (shift mode)
     - chain
     - 1.0 ns (10%) max, 0 min
     - 8,965 ps
   * - ``scan_en`` (shift mode)
     - core and NoC
     - 1.0 ns (10%) max, 0 min
     - 8,965 ps

The NoC inputs are driven by a ``BUFx4_ASAP7_75t_R`` and the NoC outputs
load 5 fF. The lane's ports see the same driver and 4 fF. Lane budgets are
counted from the mean clock arrival at the lane's registers, so the lane's
own 190 ps tree is not part of them. Each scan port is timed on the clock of
its chain (``clk_core`` for chains 0 to 35, ``clk_noc`` for 36 and 37), and
``scan_en`` on both clocks, with the same budget on each.

``m_axis_*`` comes from the egress FIFO's read multiplexer without an output
register. The chip's path from these ports to its first register must fit
in the 450 ps output delay. ``test_mode`` is constant within each mode (0 in
functional mode and 1 in shift) and the reset pins are asynchronous, so none
of them has a budget. ``scan_en`` is 0 in functional mode and has its budget
in shift mode only.

7 Test
======

The engine has 38 scan chains on ``scan_in[37:0]`` and ``scan_out[37:0]``.
Chains 4i to 4i+3 belong to lane i, chains 32 to 35 to the top's ``clk_core``
registers and chains 36 and 37 to its ``clk_noc`` registers. No chain
crosses clock domains. The top's chains hold at least 2,176 flops each, so a
pattern takes at least 2,176 shift cycles. In shift mode ``scan_en`` and
``test_mode`` are 1, every clock gate is open, and the reset synchronizers
are bypassed. Reset synchronizer flops are not on any chain.

The tester changes ``scan_en`` between shift and capture within its budget
in section 6, from the rising edge of the shift clocks to 1.0 ns after it,
both counted at the registers' mean clock arrival. Behind the pin the
signal takes up to 1.57 ns at SS to reach a lane's ``scan_en`` pin (the
repair stage's report on the flow's extraction), and the lane's own tree
adds to that inside the lane. Sign-off's shift mode times the whole path
into every scan flop and clock gate at both levels.

8 Power
=======

The engine's supplies are on M7 straps across its whole outline. The chip
connects them from its M8 straps, and the crossings of the two are the
sources at which the engine's IR drop is measured. Those sources assume
horizontal M8 straps in VDD and VSS pairs every 21.6 um over the whole
outline, so a chip grid with a wider M8 pitch must be checked again. The engine's share of the
3% static limit is 1.5% in each lane and 1.5% at the top, so the chip's own
drop up to those crossings is outside it. Each of the 64 SRAM macros is taken
at 2 mW.

9 Hand-off views
================

The views below are built by ``make handoff`` (which ``make signoff`` ends
with) from a clean checkout, in ``build/handoff/base`` and
``build/handoff/aligned``, one folder for each level.

==================  ============================================================
View                Contents
==================  ============================================================
GDS                 ``sce_top`` merged with the lanes, the standard cells and
                    the SRAM macros
LEF                 Abstracts of ``sce_top`` and of ``sce_lane``
Liberty             Timing models of ``sce_top`` and ``sce_lane``, one file
                    per corner (SS and FF), functional mode
Netlist             Verilog of each routed level, the lanes as instances
SPEF                Extracted parasitics of each level, one file per corner
SDC                 Functional and shift constraints of each level, with the
                    port budgets of section 6, written as plain SDC for the
                    routed netlist, each budget counted from a register
                    clock pin at the mean clock arrival
Loop trace          The cycle-by-cycle comparison of the restructured offset
                    loop against its reference on the sustained workload
==================  ============================================================

Each Liberty file is written in a session with that corner alone, from
constraints without a driving cell on the clock port. Otherwise the clock
port's driver delay enters every arc, and a session with several corners
gives every view the slow corner's clock to output.
