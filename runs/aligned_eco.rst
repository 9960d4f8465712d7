===========================
Aligned-row ECO on the lane
===========================

1 Stage
=======

The aligned-row revision (specification, section 12) is made on the base
lane's routed database (lane run 10). ``make eco-edits-lane`` writes the
netlist edits: up to A6 by comparing the patched RTL's synthesis with the
routed netlist (``flow/common/eco_netlist.py``), from A7 on at the points
that ``eco/aligned_points.py`` names (``flow/common/eco_points.py``).
``make gds-lane-aligned`` applies them to ``5_route.odb``
(``flow/common/eco_logic.tcl``), places the new
cells by their neighbours with every old cell locked, clocks each new flop
from the nearest leaf of its clock, puts it on the scan chain ahead of its
nearest flop, repairs slew and timing on the new cells and touched nets
only, reroutes the touched nets, refills the rows and runs the flow's
finishing steps. ``make equiv-lane-aligned`` proves the result against the
patched RTL. The macros, the clock tree's cells, the pins and the outline
are not touched.

2 Trials
========

Eight forms of the ECO were built, and a relaxed synthesis was tried on
the first two patches. The table gives the edits' cells and flops, the cells added
after the stage's repair, the proof of the ECO netlist and the flow's
worst setup slack at SS on the ECO layout.

=====  ==========  ===================================  =============  ======  ==============  ========
Trial  RTL patch   Matching of the new logic            Edits, cells   Added   Proof           WNS, SS
                                                        + flops
=====  ==========  ===================================  =============  ======  ==============  ========
A1     first       base synthesis, 8,192 patterns       628 + 26       800     loop, refused   -80 ps
A2     reworked    base synthesis, 8,192 patterns       325 + 19       398     not equivalent  -39.2 ps
A3     reworked    routed netlist, patterns, proofs     566 + 19       654     equivalent      -61.1 ps
A4     reworked    as A3, failing paths' old cells      566 + 19       652     equivalent      -36.4 ps
                   resized
A5     reworked    as A4, then SLVT twins on paths      566 + 19       652     equivalent      +30.7 ps
                   under 25 ps after routing
A6     point form  as A5, on the patched lane with its  459 + 19       533     equivalent      +40.1 ps
                   five modules kept apart
A7     point form  edits at the points                  334 + 7        350     equivalent      +54.5 ps
       pad in      (eco_points.py), threshold swaps
       lead bits   ahead of the repair
A8     pad at      as A7, in three rounds               174 + 7        180     equivalent      +34.6 ps
       issue,
       rounding
       in adders
=====  ==========  ===================================  =============  ======  ==============  ========

A1 matched nets by their names in the base synthesis. The routed netlist's
repair inverters carry some names over to the complement, and A1's netlist
held a loop of gates. The reworked patch (A2) keeps the base's row sums and
carries the pad in fewer fields, which took the pattern-matched edits from
654 to 344, but ten of the nets that matched on every pattern are other
functions (in the span queue's count, phase and length logic and the
scheduler's byte count), and the proof found the netlist not equivalent.
A3 reads functions off the routed netlist itself and proves every claim of
equal function with z3 before it reuses a net or keeps an endpoint: 83
claims equal by signature, 2,100 proved, 10 refused, each with a
counterexample. Its cones behind the refused nets are copied, which gives
566 cells. A4 is A3 with one more repair: the old cells on the worst path
to each endpoint within 80 ps of a miss at placement (137 cells) may be
resized in place, with every old net still held; 68 were resized. With a
margin of 120 ps the repair freed 364 cells and the miss at SS grew to
56.8 ps, so 80 ps stays. A5 adds a last step on the routed wires: the
stage extracts them and gives each logic cell on the worst path to every
endpoint under 25 ps of setup slack the SLVT cell of the same footprint,
round after round until no such path is left. ASAP7's SLVT, LVT and RVT
cells share their outlines and pins, so no cell moves and no wire
changes; registers, clock cells and macros keep their threshold. A5's
figure is read by the stage itself on its extraction after the swap
(+0.6 ps before it), so it does not compare directly with the others. The patched RTL synthesized at 3 ns gave 706 + 26 (first patch)
and 455 + 19 (reworked) edits, more than at the lane's clock, because the
adders come out as ripple chains.

.. code-block:: text

   # 189 changed endpoints, 566 new cells, 19 new flops
   # Claims of equal function: 83 equal by signature, 2100 proved equal by z3,
     10 refused (10 shown different, 0 open after 30 s)
   Verdict: EQUIVALENT (exit 0)

A6 takes the RTL patch in point form (specification, section 12.2). The
change enters the base logic through five modules at the nets it alters,
and synthesis keeps them apart, so the logic around each point keeps the
form that the base gave it. The edit step is A5's. It copied 290 cells of
the five modules and 169 of base logic, the new flops' enable and reset
logic and the pad's entry storage among them, for 459 cells against A5's
566. A first point form kept the pad in two bits of the stored lead-byte
count, whose values the span's low address bits give. It needed 7 flops
instead of 19, but the step then copied 752 cells, since the join test
reads those bits and every register of the scheduler's span state came
out changed, so the pad went back to its own two bits.

===================================  =======  =====  =====
Part                                 Planned  Flops  Built
===================================  =======  =====  =====
Row length rounding, two             66       0      78
Row ends of the two picks            34       2      39
Phase and pads                       24       2      22
Padded entry fields, both picks      96       0      122
Pad in the entries                   24       12     in base logic
Read limits and span pad             34       2      29
``ALIGN_ROWS``                       4        1      in base logic
Base logic copied                    0               169
Total                                282      19     459
===================================  =======  =====  =====

The planned column is the hand count of each part built once at its
point (specification, section 12.4). Edits at the points themselves,
with the loads of each base net moved to its new function, were not
built: the edit step still copies the cone of every changed register
input down to nets of equal function.

.. code-block:: text

   eco_netlist: 189 changed endpoints, 459 new cells, 19 new flops
   eco_netlist: claims of equal function: 89 equal by signature, 2023 proved
     equal by z3, 12 refused (12 shown different, 0 open after 30 s)
   Verdict: EQUIVALENT (exit 0)

A7 makes the edits at the points themselves (``flow/common/eco_points.py``
with ``eco/aligned_points.py``, specification section 12.4). The step no
longer copies the cone of each changed register input. It moves every
load of the base's entry fields of a placed span (last byte, single and
two-window flags, first-window byte count, each found in the routed lane
by its function and proved by z3) to padded fields built once by hand,
keeping the cells that form the trail flag and the cells that the new
logic reads on the old nets. It rewires the length registers' inputs to
hand-built rounding incrementers, moves the head's loads of the entries'
two low lead-byte bits to the same functions of each entry's low bits, and
builds the few modules whose function is new (row ends, pads, read limits)
and the new flops' inputs from the patched lane's netlist, reusing routed
nets of equal function. The RTL patch follows in three places, with the
same behaviour and cycle counts: the entries hold the pad in the two low
lead-byte bits, the pad module forms the pads of kept spans without their
push, and the row-end module forms each slot's flag beside the walk. A
self-check compares every register input of the edited netlist with the
patched lane's on random patterns; it flagged the entries' write
multiplexers, whose routed form differs where their clock gate is shut,
and a trail flag that had read the padded fields, and a form that reused
the routed multiplexers for the pad was refused by the equivalence
checker, so those inputs take the patched lane's form.

==================================  =====  =====
Part                                Cells  Flops
==================================  =====  =====
Row length rounding, two rows       66     0
Row ends and their register inputs  41     2
Row pads, phase register inputs     33     2
Padded entry fields, two spans      113    0
Lead-byte bits at the head          6      0
Pad into the entries                12     0
Read limits, span pad               58     2
``ALIGN_ROWS``                      5      1
Total                               334    7
==================================  =====  =====

The stage then gave 425 cells on paths under 25 ps their SLVT twin
before the repair, which added 9 cells (350 in all). The same edits had
taken 47 repair cells without that swap, and 31 with it while the old
cells on near paths could still take buffers for the 80 ps margin alone.
A first sign-off run counted 16 cells moved where the stage had counted
none: the legalization had let old cells with a new threshold twin move,
and the stage did not count a resized cell that moved. The stage now
locks every old cell that keeps its outline, and counts 6 moved, old
cells that the repair gave another outline.

.. code-block:: text

   eco_points: 334 new cells, 7 new flops, 281 pins moved, 55 register inputs rewired
   Verdict: EQUIVALENT (exit 0)

A8 is the third form (specification, sections 12.2 and 12.4). The pad is
made in the scheduler at issue, from a phase of the column's bytes and a
row-end flag that the span queue carries in the entries' lead-byte bit 0,
so the entry fields, the window counts and the read limits keep the base's
logic. The offsets path rounds by setting the low operand bits of the pair
adder and of both prefix-sum adders. Its points were counted by hand on
the routed lane before it was built, beside two other placements and A7
(specification, section 12.4). The table compares the plan with the edits
built.

===========================  =======  =====  =====
Part                         Planned  Flops  Built
===========================  =======  =====  =====
``ALIGN_ROWS``               4        1      5
Rounding in the offsets      13       0      19
path
Row ends of the two picks    43       2      43
Row-end flag in the entries  6        0      6
Pads in the scheduler        73       4      101
Total                        139      7      174
===========================  =======  =====  =====

The first build of the points left many of the scheduler's register
inputs different from the patched lane's on one or two random patterns
in 262,144, all with a head span that takes a pad. Synthesis had shared
the two halves of the head's AND-OR for first-byte bit 0 with an adder
cell, which still read the unpadded count. That cell now takes the padded
value on both pins, and the self-check finds no register input that
differs. The scheduler's new registers first took their data inputs in
the round that moves the join logic's loads, where the builder may not
reuse the changed control nets, and copied 165 cells of it. They now
take them in a third round (``later`` in ``flow/common/eco_points.py``),
which reuses the routed control and builds 26 cells.

Before the repair, the stage gave 503 cells on paths under 25 ps their
SLVT twin. The repair left 180 cells added and 1 old cell moved, 181 in
all against A7's 356. The equivalence checker's first run on the ECO
netlist ended undecided ("no relation between the registers was found"),
with the patched synthesis's stages as hints. Without hints it proved the
netlist equivalent to the patched RTL in 21 s. The patched synthesis
itself is proved equivalent to the RTL with the hints, and a z3 proof of
every register input and macro pin of the ECO netlist against the patched
synthesis, made outside ``make``, found none that differs.

.. code-block:: text

   eco_points: 174 new cells, 7 new flops, 6 pins moved, 101 register inputs rewired
   Verdict: EQUIVALENT (exit 0)

3 Sign-off
==========

The first sign-off run of A3 failed on the names of the new flops: the
stage had created them with plain brackets, while the database escapes the
brackets of every flattened register, so sign-off's extraction did not
find their pins (66 nets without parasitics, power and drop not run). The
stage now escapes them. The frozen check's exception for the new entry
flops used a bracket class that did not match; it names them without one.
The frozen check's exception then missed two new flops of the span
queue's phase, which it now names too.

The table gives the figures of the second run of A3, of the run of A4,
of A5's run in the release build (``make signoff`` from a fresh clone of
2ff86e1, ``build/signoff/sce_lane-aligned``), of A6's run on a
development build of ea4c3ee and of A7's run on a development build of
149411e, all whole sign-off runs of ``signoff/sce_lane_aligned.toml``. The release build's ECO DEF is the
working build's byte for byte.

=====================================  ==============  ==============  ==============  ===============  ===============
Figure                                 A3, second run  A4              A5, release     A6               A7
=====================================  ==============  ==============  ==============  ===============  ===============
Verdict                                FAIL            FAIL (OPEN      OPEN            FAIL (record),   OPEN on goals
                                                       with the two                    OPEN on goals
                                                       pending rows)
Checks passed                          26              27              27              28               28
Cells added / moved / resized          654 / 0 / 0     652 / 10 / 68   652 / 10 / 80   533 / 7 / 111    350 / 6 / 309
ECO cells (goal, at most 250)          654             662             662             540              356
Setup slack, func, SS                  -30.9 ps        -9.4 ps         +40.2 ps        +60.9 ps         +71.4 ps
Endpoints that miss setup              5               1               0               0                0
Hold slack, func, FF                   +12.0 ps        +12.0 ps        +12.0 ps        +12.0 ps         +12.0 ps
Shift setup slack, SS                  +1,293 ps       +1,292 ps       +1,292 ps       +1,293 ps        +1,293 ps
Equivalence (equiv, rtl)               pass            pass            pass            pass             pass
Frozen clock tree, pins, outline       fail (two new   pass            pass            pass             pass
                                       flops not
                                       excepted)
Static IR drop                         0.56%           0.56%           0.56%           0.56%            0.56%
DRC, LVS, routing, parasitics          pass            pass            pass            pass             pass
=====================================  ==============  ==============  ==============  ===============  ===============

.. code-block:: text

   PASS  slack        36 of 36 items passed, 191 s
   OPEN  goals        3 of 4 items passed, 0 s
           fail eco_cells: 662 (at most 250) [open: 662 cells added or moved against 250: ...]
   SIGNOFF OPEN sce_lane-aligned (not signed off): 27 passed; open: goals; not applicable: lock,
   antenna, rebuilt, levels, faults, record

The release build, one ``make signoff`` of 992264a from a fresh clone on
an empty build folder, rebuilt A5's DEF and GDS byte for byte, and its
sign-off run of A5 recorded the same figures and verdict as the column
above.

A6's run fails only the record check, because ``runs/signoff.csv`` still
holds the release's 662 for ``eco_cells``, and is open only on the cell
goal. Sign-off counts 7 of the 111 resized cells as moved.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 135 s
   OPEN  goals        3 of 4 items passed, 0 s
           fail eco_cells: 540 (at most 250) [open: ...]
   FAIL  record       19 of 20 items passed, 0 s
           fail eco_cells: 540, recorded as 662 (within 13.2)
   SIGNOFF FAIL sce_lane-aligned (not signed off): 28 passed; failed: record;
   open: goals

A8's sign-off run in the release build of release 1.2 (``make signoff``
of c7186c8 from a fresh clone on an empty build folder) is ``SIGNOFF
PASS`` with 28 checks passed. The development build's run of the same
commit, whose ECO DEF is the release build's byte for byte, passed 29,
its lock check included. The table compares it with A7's run in the
release build of release 1.1 (c44f040), whose lock check was not
applicable either.

=====================================  ===============  ===============
Figure                                 A7, release 1.1  A8, release 1.2
=====================================  ===============  ===============
Verdict                                OPEN on goals    PASS
Checks passed                          27               28
Cells added / moved / resized          350 / 6 / 309    180 / 1 / 439
ECO cells (goal, at most 250)          356              181
Setup slack, func, SS                  +71.4 ps         +24.8 ps
Endpoints that miss setup              0                0
Hold slack, func, FF                   +12.0 ps         +11.9 ps
Shift setup slack, SS                  +1,293 ps        +1,293 ps
Equivalence (equiv, rtl)               pass             pass
Frozen clock tree, pins, outline       pass             pass
Mutants, all and control               pass             30 of 30, 20 of 20
Static IR drop                         0.56%            0.56%
DRC, LVS, routing, parasitics          pass             pass
=====================================  ===============  ===============

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS sce_lane-aligned: 28 passed; not applicable: lock, antenna,
   rebuilt, levels, faults, record

A8's worst setup path starts at the scheduler's ``span_last`` register,
runs through 12 cells of the span pad that the second round built
(``eco2_*``) and ends in the base's credit logic at ``credit_two``
(+24.8 ps at SS). A7 left the scheduler's logic alone, and its worst path
was the base's. Of the 439 cells that sign-off counts as resized, 429 are
old cells that hold their SLVT twin at the end (``make
lane-picture-aligned`` counts them).

A5's worst setup path is A4's, from ``u_desc_queue.head_select[8]`` to
``u_arg_decoder.length_row_a[16]``, now +40.2 ps: its last two ECO cells
(``eco_159``, ``eco_160``) are SLVT, and the new incrementer's cells ahead
of them that A4 had on the path are no longer on the worst one. The SLVT
share stays far below its 32% limit (make slvt-share). The equivalence
checker proves A5's netlist EQUIVALENT to the patched RTL (``make
equiv-lane-aligned``), once its library list held the SLVT cells; before
that it refused the netlist for an undefined cell.

4 Cause
=======

The change reaches 189 register inputs: the two row-length registers of
the argument decoder, six entries of the span queue, its select stage and
the scheduler's span state. No base register holds a rounded length or a
row end, so the rounding incrementers (76 cells) and the row-end and pad
logic are new in every form, and the synthesizer restructures the span
walk around each change, so that much of the patched logic has no equal
net in the routed lane. The setup miss of A3 and A4 was on the row-length
registers, whose new incrementer follows the base's four-operand sum.
A3's stage could size only new cells, and A4 freed the old cells on the
near-failing paths for resizing in place (30.9 to 9.4 ps). A5 swaps the
threshold of the cells on every path under 25 ps after routing, which
needs no placement or wire change and closes the miss.

5 Top
=====

The top's part (``make gds-top-aligned``, ``flow/sce_top/eco_aligned.tcl``)
times the base's routed top with the aligned lane's views. It reads
+59.2 ps setup and +16.6 ps hold on the flow's extraction and adds no
cell, so the aligned top's DEF and netlist are the base's byte for byte
and only its merged GDS differs. Its first sign-off run failed crossings
in shift mode, because its configuration had missed the base's reset
crossing entry for that mode; with the entry (339dc7a) the run TA1 gave
the figures below.

.. code-block:: text

   OPEN  frozen       0 of 1 items passed
           error run: frozen.start is the final layout itself  [pending: tool: ...]
   OPEN  levels       0 of 1 items passed
           fail sce_lane: build/signoff/sce_lane-aligned/report.json says OPEN
   OPEN  goals        2 of 3 items passed
           error eco_cells: this run measured no figure cells_added; ...
   SIGNOFF OPEN sce_top-aligned (not signed off): 26 passed; open: frozen, levels, goals

In the release build (one ``make signoff`` of 992264a), the aligned
top's sign-off run TA2 gave the same verdict, open checks and figures as
TA1 on the same DEF. Sign-off 1.6d, run again on it with ``--only
frozen``, still stops the frozen check with the same message.

Sign-off refuses a frozen start that equals the final layout. The
configuration therefore starts the frozen check from the base top's
routed netlist, with keeps on ports, logic, netlist and clock tree, and
sets the top's 60-cell goal on the cells added, since a netlist start
measures no moved cells. ``make own-signoff-aligned``'s layout-unchanged
step compares the two DEFs for placement, pins, pin order and outline,
and its macro-places step finds all 8 lanes where the base has them.

TA3 is the aligned top's run in the release build of release 1.1 (``make
signoff`` of a63ff2d, on A6's lane views), the first whole sign-off run
with that configuration. It is ``SIGNOFF OPEN`` with 28 checks passed and
only the level check open, behind the lane: the frozen check passed with
0 changes in each keep and the goal with 0 cells added. Setup is +79.5 ps
at SS, hold +2.9 ps at FF and shift setup +5,230 ps. TA4 is the same
layout's run on A7's lane views in the development build (6307be3): it
is ``SIGNOFF OPEN`` with 29 checks passed and only the level check open,
with the frozen check at 0 changes, 0 cells added, setup +79.5 ps at SS,
hold +3.0 ps at FF and shift setup +5,230 ps.

TA5 is the aligned top's run in the release build of release 1.1 (``make
signoff`` of c44f040, from a fresh clone on an empty build folder). That
build made A7's lane layout again (its final DEF, GDS, netlist and SPEF
are the development build's byte for byte, and its sign-off figures are
A7's) and TA4's top the same way. TA5 is ``SIGNOFF OPEN`` with 28 checks
passed and only the level check open, with TA4's figures; the lane's run
has 27 checks passed and only the cell goal open (356). Both count one
check fewer than in the development build because sign-off's lock check
is not applicable in a fresh clone, which has no lock folder beside it.
TA5's mutants group caught 29 of 30 on the cases that now hold the row
that shows TA4's survivor in the pad logic.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 188 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail sce_lane: build/signoff/sce_lane-aligned/report.json says OPEN
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN sce_top-aligned (not signed off): 28 passed; open: levels

TA6 is the aligned top's run in the release build of release 1.2 (``make
signoff`` of c7186c8 from a fresh clone on an empty build folder), on
A8's lane views. The top's part again adds no cell: its DEF and netlist
are the base top's byte for byte (``make own-signoff-aligned``,
layout-unchanged), and the flow reads +55.2 ps setup and +16.6 ps hold on
its extraction. TA6 is ``SIGNOFF PASS`` with 29 checks passed, the level
check on the lane's pass included. Setup is +79.6 ps at SS, on the top's
own path into the egress FIFO, and hold +3.0 ps at FF. The lane's view
leaves the least margin in its minimum period, +9.7 ps at SS (A7's views
gave +60.8 ps). Flat timing of the top with A8's netlists and sign-off's
extraction (``make flat-timing`` within ``make own-signoff-aligned``)
reads +24.5 ps setup at SS, the lane's own worst path, and +2.7 ps hold
at FF. The mutants group caught 29 of 30 and the control group 19 of 20;
the survivors are the two in base logic of specification section 12.5.

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS sce_top-aligned: 29 passed; not applicable: lock, antenna,
   rebuilt, faults, record

6 Result
========

A8 meets the 250-cell limit with 181 cells added or moved, and both
aligned levels pass sign-off in the release build of c7186c8, so
signoff/pending holds no row for the revision. The change costs less
than in A7 because it sits where the routed lane already forms the
values it needs. The rounding needs no incrementer, since the adders'
low operand bits take it (19 cells against 66), and the pad is counted
once, in the scheduler's span state at issue, from a 2-bit phase and a
row-end flag, so that the entry fields, window counts and read limits
keep the base's logic (113 cells of padded entry fields in A7, none in
A8). The price is setup margin in the scheduler: the span pad lies ahead
of the base's join and credit logic, and the lane's worst path fell from
+71.4 ps to +24.8 ps at SS. The built count exceeds the plan by 35 cells
(174 against 139), 28 of them in the scheduler's pads: the modules built
from the patched lane's netlist came out larger than the hand count (the
span's pad took 42 cells against 23), and 23 inverters were needed where a
load reads the other polarity, against 9 planned.

The aligned lane's targets were also run alone from an empty build
folder: ``make signoff-lane-aligned`` in a fresh clone of 6accc08 on
2026-12-23 synthesized and routed the base lane, applied the ECO and
ended ``SIGNOFF PASS sce_lane-aligned: 29 passed`` (lock not applicable),
with every figure equal to the aligned lane's rows in runs/signoff.csv
(setup +24.8 ps, hold +11.9 ps, 181 ECO cells). Its record check, which
the release build ran as the recorder, passed against those rows.

7 Change 14
===========

The points of A8 read the scheduler that joined one head span. On lane
run 26, whose scheduler joins up to three heads (commits 1732b8e and
0d58b79), none of the nets they name is left (``select_end``,
``span_reach``, the six entries' ``stored[31]``), and the base keeps no
net of the join test through synthesis. Trial A9 brings the points to
this scheduler.

The RTL patch is put in point form for the new scheduler, with the same
behaviour. The span's padded bytes and its spill (``lane_align_fill``),
the end of a span that spills (``lane_align_end``), the heads' padded
sums and refusals (``lane_align_head_pads``), the joins
(``lane_align_join``, ``lane_align_refuse``) and the pad piece's load
(``lane_align_bytes_load``) are kept modules at the nets they replace.
The lane bench gives the same cycle counts as the patch before it (run
aligned 10,328 cycles, workload 14,095), and the base lane runs and the
top bench's aligned runs pass. The modules' own netlists are sized for
the scheduler's timing and are large (48 cells for the span's fill, 198
for the head pads), so the points script gives the scheduler's pads cell
by cell, and ``flow/common/eco_points.py`` now takes a cell with two
outputs, such as a full adder.

The table gives the rounds as far as they were built.

=====  ==========================================  =====  =====
Round  Part                                        Cells  Flops
=====  ==========================================  =====  =====
1      ``ALIGN_ROWS``, rounding, row ends into     79     9
       the eight entries
2      Low bits of the offsets, span pad and       37     4
       fill, span end
3      Pads of the three heads, first head's join  122    0
4      Later heads' joins                          failed
5      Pad piece load, phase, pad-only flag,       not built
       row end of the span
=====  ==========================================  =====  =====

.. code-block:: text

   eco_points: round 1: 79 new cells, 9 new flops, 9 pins rewired
   eco_points: round 2: 37 new cells, 4 new flops, 26 pins rewired
   eco_points: round 3: 122 new cells, 0 new flops, 116 pins rewired
   eco_points: no routed net has the function of _08101_ or of its complement

Round 3 moves the loads of the routed byte sums of the chain (the bytes
ahead of each head and its own) to the padded sums, and the cells that
form the later sums keep the earlier ones without the pads. Every padded
sum and the first head's refusal then equal the patched lane's. Round 4
finds no routed net of the second head's join, because the routed lane
tests whether the first head leaves room for the second
(``before_bytes[1] < 16``) straight from the span's bytes and the head's
length, in carry-lookahead form, and not from the sum's nets. That test
keeps the count without the pad. z3 shows the difference with a sum of
15 bytes at phase 0, whose pad of 1 makes 16: the patched lane does not
join the second head, and the edited netlist does. The random patterns
had not found it. The same holds wherever synthesis compares a sum of
the chain without forming it.

After three of the five rounds the edits hold 238 cells and 13 flops
(39 of round 3's 122 cells are inverters). The last two rounds are
estimated at about 30 cells, and each compare that bypasses the sums needs a point of its own,
so the edits pass the limit of 250 before the stage's repair. The ECO
was therefore not laid out, proved or signed off on run 26. The chain's
sums and compares would have to be kept as nets of the base, as change
13 kept the join test's nets, which is a change of the base RTL.
