==============
Top sign-off
==============

1 Runs
======

Sign-off of the top reads the final files in ``build/sce_top/final`` and
the lane's run ``build/signoff/lane_full``, which passed on the same GDS
and RTL. The table lists what each run failed.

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
===  ==========================  ============================================  ==========================================

The first two were mended in T8 (``buffer_ports`` once the fence is
released, and the reset entry for ``rst_noc_n`` alone). T9 repairs with
``HOLD_SLACK_MARGIN = 20`` and ``SLEW_MARGIN = 20``.

2 Flat timing
=============

``make flat-timing`` on T9, with both levels' netlists and extractions,
gave the slacks below (ps). No endpoint failed.

======  ======  =========  ========
Mode    Corner  Setup WNS  Hold WNS
======  ======  =========  ========
func    slow    +60.7      +40.1
func    fast    +280.1     +12.6
shift   slow    +8,055.1   +40.1
shift   fast    +8,478.1   +12.6
======  ======  =========  ========

3 Final run
===========

The whole run on T9 (``signoff run signoff/sce_top.toml -j 8 --out
build/signoff/top_full``) passed every check that it finished in this
session but electrical, whose only misses are the slew of the scan enable
tree at SS in both modes (58 pins, worst 0.3593 ns against 0.32 ns).

The flow's SDC holds ``scan_en`` at 0 by case analysis. Under it the
flow's timer finds no slew miss on the final layout with its extraction,
and 91 once the case analysis is lifted, so no repair ever saw the tree.
The worst net is driven by a BUFx2 (``rebuffer69``) and reaches 29
dispatch registers over 97 um of wire. Repairing the design once more
with the case analysis on ``scan_en`` and ``test_mode`` lifted, after the
tree and after global route, should clear it. That was not run.

Mutants passed, and so did the static drop, at 1.28% on VDD and 1.35% on
VSS against the 1.5% limit, fed at the 810 and 756 points where M8 straps
every 21.6 um would cross the top's M7 straps. DRC splits the top's GDS
into 378 windows and had judged about 100 of them when the session ended,
so drc and the verdict are not known for T9. ``runs/sce_top_signoff.txt``
holds the lines of the checks that finished.
