==============================================
Lane rate fixes, reset drain and new layouts
==============================================

1 Faults
========

Five faults were reported against release 1.2. Three were in the RTL, one
in the constraints and one in the hand-off step. They were mended together
and both revisions were laid out and signed off once more.

* Column ends. The descriptor queue had one head for the span walk and the
  row decode and popped a beat only when both were done with it. While a
  column's last offsets word waited in the egress for the column's data,
  the offsets path stood still, so the next column's first beat stayed in
  the queue and the walk stopped after its four spans. Every column end
  cost two egress cycles with short rows. The walk and the decode now read
  the queue with a pointer each (``rtl/lane_desc_queue.sv``).
* Credit pauses. With one data-word credit left the bank scheduler issued
  only a window that ended in the word in progress, and the packer sent
  the bytes in hand as a short word when no chunk followed. Rows that
  start off an 8-byte boundary split a word at every such pause. A chunk
  now issues with one credit, and with none left the scheduler sends an
  empty chunk at the word position, which keeps the word in the packer
  (``rtl/lane_bank_scheduler.sv``).
* Reset drain. The ingress FIFO's drain took the core reset straight from
  its synchronizer, which asserts between clock edges, into read-side
  registers that only the NoC reset clears. The drain is now registered on
  ``clk_core`` (``rtl/sce_top.sv``).
* Gray pointers. The ingress write pointer and the egress read pointer
  were bounded by the ``clk_core`` period. All four pointer paths now carry
  1.0 ns in both mode files.
* Hand-off constraints. The copied SDC sourced a helper of the sign-off
  installation. ``make handoff`` now writes plain SDC in a timing session.

2 Tests before and after
========================

Each fault has a check that failed before its mend. The lane workload's
sweep gained 20 columns of 40 and 20 of 24 aligned 16-byte rows and 60
columns of eight 64-byte rows at byte 5 + 72k, and the testbench now fails
a workload column with a short data word before its last. The top bench of
the project (not sign-off's, which may not reach inside the design and
holds twelve runs) gained the run reset_drain and probes bound into the
top. The figures below come from the lane testbench and from scratch
builds of the RTL before each mend.

=====================================  ==============  ===============  ==============
Check                                  Before          One mend         Both or after
=====================================  ==============  ===============  ==============
Lane workload, words per 1,000 cycles  967.0           986.1 (queue),   1,000
                                                       980.5 (credits)
Lane workload, columns with a short    64              63 (queue),      0
word before the last                                   0 (credits)
Top, eight lanes of 64-byte rows at    973             not run          1,000
5 + 72k, slowest lane (probe)
Top run reset_drain (probes)           fail            n/a              pass
``make pointer-bounds``                fail (1,176)    n/a              pass (1,000)
``make handoff-sdc-check``             fail (source)   n/a              pass
=====================================  ==============  ===============  ==============

The top figure comes from a scratch case of 140 columns a lane, played on
the top testbench outside ``make``. The loop trace comparison found the
changed lane identical to its reference on its three runs, and the lane
runs short_rows keeps its 14 cycles. With six banks short_rows still
takes 15 cycles before and after, the listed miss of that build.

3 Layout runs
=============

The lane was laid out four times on the mended RTL, and the aligned
revision's ECO seven times. The slacks are the flow's own.

===  ==========================================  ========  =======  =================
Run  Change                                      Setup ps  Hold ps  Result
===  ==========================================  ========  =======  =================
16   53% rule: die 115.452 x 116.640 um          +68.0     +12.4    13,466 um2, over
                                                                    the 13,300 goal
17   Core kept at 114.372 x 114.48 um (54.6%)    +56.9     +7.1     kept for A9, A10
18   Credit register chooses between two sums    +54.6     +11.4    kept for A11
19   Word ends summed beside the join test       +98.2     +10.8    signed off
===  ==========================================  ========  =======  =================

=====  ==================================================  ==============  =========
Run    Change                                              Cells added,    Setup ps
                                                           moved
=====  ==================================================  ==============  =========
A9     Points of A8 on run 17                              stopped         n/a
A10    Bit 0 of the offset sum rebuilt at its registers    256, 2          -3.1
A11    On run 18                                           248, 10         +46.1
A12    On run 19, on an old synthesis of the revision      200, 11         +30.5
A13    As A12, credit inputs rebuilt                       321, 0          -118.4
A14    On run 19, on the current synthesis                 206, 10         +26.8
A15    As A14, a scan chain's buffer kept in place         206, 10         +26.8
=====  ==================================================  ==============  =========

A9 stopped at ``eco_points: no routed net has the function of _17937_``:
synthesis now folds bit 0 of the prefix sum's offset adder into its
register's input gate, so no routed net carries the sum, and the points
now rebuild the inputs of the registers that the sum reaches. A10's
repair took the ECO over the limit of 250, on the path through the join
test and the credit adder into ``credit_one``. Runs 18 and 19 shorten that
path in the base RTL with the same function. A11 to A13 ran on the
revision's first synthesis, made before those changes, because the edits
rule named its netlist by an absolute path and the synthesis rule by a
relative one, so make never rebuilt it. The self-check then found
``credit`` and ``credit_one`` different from that netlist, which A13 took
for a flaw of the points. The rule now follows the patched sources, and
A14, on the current synthesis, has no register input that differs.

A14's sign-off passed (setup +31.5 ps at SS, hold +11.3 ps at FF, 216
cells), but the project's scan shift check of the revision failed: chain
1 shifted 1,766 flops where its list holds 1,767, in the lane and in each
lane of the top. The point that moves the loads of the entries'
lead-byte bit 0 to the low address bit had taken along a hold buffer
that carried the chain from ``stored[47]`` to the next flop, so the chain
skipped ``stored[47]``. A scan pin was already kept from such moves, and
now a buffer or inverter that reaches scan pins alone is kept too. A15
moves 6 pins where A14 moved 7, and is otherwise the same ECO.

The top was laid out twice on the mended RTL. T17 used an earlier lane
build of this work and was not signed off. T18, on run 19's views, read
hold -10.4 ps at FF in the flow into lane 4's ``in_data[125]``. Sign-off
of T18 failed hold at FF by 35.3 ps on that path, with 131 endpoints
missing, all at lanes' input pins, and failed the exceptions check on a
shift-mode pointer bound whose comment no longer stood right above it.
T19 adds to the routed top's repair stage a hold repair of the nets into
the lanes' pins with a 40 ps margin: 1,496 hold buffers, hold +13.9 ps
and setup +16.1 ps in the flow.

A first sign-off run of T18 had read hold +11.5 ps at FF and passed its
slack check. A second run on the same layout and views read -35.3 ps,
and a timing session of the flow's own on sign-off's FF extraction
reproduced the second run's 131 misses. What differed in the first run
was not found.

The aligned top first added 445 cells, and its frozen check failed on 603
netlist changes. Its stage repaired whenever the flow's slack with the
aligned lane's views was below 0, and the base top itself reads -10.4 ps
there with its own views. The stage now measures the base views' slacks on
the same database first and repairs only where the aligned views read
worse: -10.6 against -10.4 ps, so it adds no cell.

4 Sign-off
==========

The four sign-off runs below were made in the development build of
accca15, with the project's scripts on each revision. Times are slacks in
ps, setup at SS and hold at FF.

======  ============  ======  ======  =============================================
Run     Verdict       Setup   Hold    Other
======  ============  ======  ======  =============================================
19      PASS, 28      +104.4  +11.1   die 13,216.8 um2, 20,186 cells at synthesis
T19     PASS, 29      +40.1   +11.5   shift setup +805, IR drop 1.28% / 1.35%
A15     PASS, 29      +29.8   +11.1   216 ECO cells (206 added, 10 moved)
TA8     PASS, 30      +40.1   +11.5   0 cells added, frozen check 0 changes
======  ============  ======  ======  =============================================

The project's scripts passed 8 of 8 on the base and 11 of 11 on the
aligned revision (runs/own_signoff.txt, runs/own_signoff_aligned.txt),
and on A14 9 of 11, failing the two scan shift steps. The equivalence
checker proved A15's netlist, the base top's and the aligned top's. The
top's shift setup is now its Gray pointer paths at 1.0 ns, where release
1.2 read +5,232 ps against the shift period. ``make loop-timing`` reads
+125.8 ps on the base lane and +231.2 ps on A15, and the hand-off SDC of
both revisions and levels passed ``make handoff-sdc-check``.

5 Not checked
=============

The top figures of the reported cases with one lane busy (columns of 16
to 200 rows) were not measured, since the top testbench's workload needs
every lane busy and the ingress cannot feed eight lanes of 16-byte rows.
The reported six-bank figures were not measured either.
