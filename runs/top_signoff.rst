==============
Top sign-off
==============

1 Runs
======

Sign-off of the top reads the final files in ``build/sce_top/final`` and
the lane's sign-off run under ``build/signoff`` (``lane_full`` up to T9,
``sce_lane-base`` for T10), which passed on the same GDS and RTL. The
table lists what each run failed; T10 failed nothing.

===  ==========================  ============================================  ==========================================
Run  Sign-off                    Failure                                       Cause
===  ==========================  ============================================  ==========================================
T6   timing groups only          electrical port_buffers: 154 ports meet       ports left unbuffered ahead of placement
                                 logic with no buffer                          (``DONT_BUFFER_PORTS``) and never buffered
T6   timing groups only          crossings other/rst_core_n: matches no        rst_core_n listed in an entry that earlier
                                 crossing                                      entries had emptied
T8   whole, stopped after slack  slew/func/SS: 40 pins over, worst             scan enable tree to the dispatch
                                 ``u_dispatch.in_data[418]/SE`` 0.3578 ns      registers in the spine, repaired to the
                                 (at most 0.32)                                limit without margin
T8   whole, stopped after slack  hold/func/FF: -0.000323 ns,                   the flow's 10 ps hold margin, against
                                 ``u_dispatch.cfg_data[31]`` to                sign-off reading that input 10.6 ps
                                 ``u_lane4/cfg_data[31]``                      worse
T9   whole, stopped in drc       slew/func/SS and slew/shift/SS: 58 pins       the flow's constraints hold ``scan_en``
                                 over, worst ``u_dispatch.in_data[79]/SE``     by case analysis, so no repair saw its
                                 0.3593 ns (at most 0.32)                      tree (section 3)
===  ==========================  ============================================  ==========================================

The first two were mended in T8 (``buffer_ports`` once the fence is
released, and the reset entry for ``rst_noc_n`` alone). T9 repairs with
``HOLD_SLACK_MARGIN = 20`` and ``SLEW_MARGIN = 20``.

2 Flat timing
=============

``make flat-timing`` on T9 and on T10, with both levels' netlists and the
flow's extractions, gave the slacks below (ps). No endpoint failed in
either run. ``runs/own_signoff.txt`` holds the output on T10.

======  ======  ==============  =============  ==============  =============
Mode    Corner  T9 setup WNS    T9 hold WNS    T10 setup WNS   T10 hold WNS
======  ======  ==============  =============  ==============  =============
func    slow    +60.7           +40.1          +60.5           +40.1
func    fast    +280.1          +12.6          +280.1          +12.6
shift   slow    +8,055.1        +40.1          +8,052.9        +40.1
shift   fast    +8,478.1        +12.6          +8,477.8        +12.6
======  ======  ==============  =============  ==============  =============

3 Run T9
========

The whole run on T9 (``signoff run signoff/sce_top.toml -j 8 --out
build/signoff/top_full``) passed every check that it finished in this
session but electrical, whose only misses are the slew of the scan enable
tree at SS in both modes (58 pins, worst 0.3593 ns against 0.32 ns).

The flow's SDC holds ``scan_en`` at 0 by case analysis. Under it the
flow's timer finds no slew miss on the final layout with its extraction,
and 91 once the case analysis is lifted, so no repair ever saw the tree.
The worst net is driven by a BUFx2 (``rebuffer69``) and reaches 29
dispatch registers over 97 um of wire. The repair stage of section 4
mends it on the routed layout.

Mutants passed, and so did the static drop, at 1.28% on VDD and 1.35% on
VSS against the 1.5% limit, fed at the 810 and 756 points where M8 straps
every 21.6 um would cross the top's M7 straps. DRC splits the top's GDS
into 378 windows and had judged about 100 of them when the session ended,
so drc and the verdict are not known for T9. ``runs/sce_top_signoff.txt``
holds the lines of the checks that finished.

4 Repair stage (T10)
====================

T10 is T9's flow rebuilt from an empty build folder, which gave T9's
layout again (+59.7 ps setup at SS and +16.3 ps hold at FF in the flow's
final report), followed by a last stage on the routed database,
``flow/sce_top/eco_route.tcl`` (``make top-eco``, part of ``make
route-top`` and ``make gds-top``). It frees ``scan_en``, repairs slew,
capacitance and fanout on the 1,429 nets of the scan enable tree with the
flow's 20% slew margin, legalizes only the new and resized cells, routes
the touched nets again and fills the rows. Its report
(``build/sce_top/eco_report.txt``) read, on the flow's extraction with
``scan_en`` free:

===================================  ==============  ==============
Figure                               Before          After
===================================  ==============  ==============
Pins over the slew limit             91              0
Pins over the capacitance limit      0               0
Worst slew                           376.3 ps        under 320 ps
Latest ``scan_en`` arrival, SS       1,589.8 ps      1,399.9 ps
Router violations                    n/a             0
Antenna violations                   0               0
===================================  ==============  ==============

The stage added 2,022 cells, resized 1,668 and removed 1,457 (the tree's
old buffers, replaced), and moved no other cell. The flow's final report
then read +59.4 ps setup at SS and +16.6 ps hold at FF.

Three trials came before it, on the same routed layout, each read in its
report and dropped:

* A repair of the whole design on routed wires with ``scan_en`` free also
  timed ``scan_en`` as a functional input into every scan enable pin and,
  as a crossing, into the ``clk_noc`` clock gates, paths that neither
  sign-off mode has. It chased their misses of up to 2.2 ns, removed
  buffers and left setup at +20.3 ps.
* The same repair with ``scan_en`` held saw no slew on the tree (the case
  analysis stops its transitions) and left the 91 pins as they were.
* ``repair_design`` alone with ``scan_en`` free, over every net, mended
  the 91 pins but repaired 638 nets under its margins, where the tree
  alone takes 504, and left setup at +12.4 ps on a lane output into the
  egress FIFO. The stage therefore holds every net outside the tree from
  the repair.

The stage's own check, that no pin is left over a limit, was seen to
fail once: ``make fault-top-eco`` plants a 500 fF load on
``m_axis_tdata[0]``, which the repair of the tree leaves alone, and the
stage stopped with "2 pins still over a limit after the repair" and
wrote no layout.

Sign-off's ``--only slack,electrical`` run on T10 then passed both groups:
setup +80.7 ps at SS and hold +3.1 ps at FF (``lane_rst_n[2]`` to
``u_lane2/rst_core_n``), every slew, capacitance and port buffer item.

5 Final run (T10)
=================

The whole run on T10 (``signoff run signoff/sce_top.toml -j 8 --record
--out build/signoff/sce_top-base``, 106 minutes, about 90 of them in DRC)
ended ``SIGNOFF PASS sce_top-base: 29 passed; not applicable: frozen,
antenna, rebuilt, faults, record``, and wrote the top's figures to
``runs/signoff.csv``. Its main figures:

=======================================  =============================================
Figure                                   Value
=======================================  =============================================
Setup slack, func, SS                    +80.7 ps, ``u_lane3/out_bytes[4]`` into the
                                         egress FIFO
Hold slack, func and shift, FF           +3.1 ps, ``lane_rst_n[2]`` to
                                         ``u_lane2/rst_core_n``
Worst slew, SS, both modes               0.1953 ns (at most 0.32), 0 pins over
Static IR drop, VDD / VSS                1.283% / 1.352% (at most 1.5%)
DRC                                      258 rules run, no marker
Level check                              ``sce_lane`` run ``sce_lane-base`` says PASS
Slowest lane's words per 1,000 cycles    1,000 (at least 1,000)
Synthesized cells, top alone             23,425
Power, workload at TT                    345.3 mW
=======================================  =============================================

The hold slack at FF is thin: the path is a top register's output into a
lane's reset pin, timed against the lane's fast view. ``make flat-timing``
reads the same layout at +12.6 ps hold at FF across both levels
(section 2). ``runs/sce_top_signoff.txt`` holds every line of the run and
the report's items named above.
