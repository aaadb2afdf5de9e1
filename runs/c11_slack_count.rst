Slack counted one corner at a time
==================================

The eco stage repairs and reports setup and hold with both corners loaded, and counts the port budgets from the
latest register near the mean at the slow corner and the earliest at the fast one (run c8). On the layouts of run
r5 that count read the lane at -1.3 ps and the top at -4.2 ps, where sign-off read +1.7 and +1.5 ps, so the
project's slack check failed two levels that sign-off passes.

``flow/slack_count.tcl`` now reads the eco database once for each mode and corner, with that corner's libraries
alone, the eco stage's parasitics read before the constraints, and the constraints' own reference register (the
one nearest the corner's mean), as sign-off times a layout. It reads setup at the slow corner and hold at the fast
one, and ``make check-slack-LEVEL`` judges these figures in func and shift. The eco stage's own figures are shown
beside them and no longer judged. The repair itself still counts from the stricter register, which leaves a few
picoseconds of margin.

The lane's slack item was run alone on the same database (``signoff run signoff/hsb_lane.toml --only slack``,
581 s) and read +1.739 ps and +6.045 ps, as in the lane's whole run of commit 87c4464.

.. list-table:: Layouts of run r5 (commit 87c4464), worst slack in ps
   :header-rows: 1

   * - level
     - eco stage, both corners (setup, hold)
     - one corner a session, func (setup, hold)
     - one corner a session, shift (setup, hold)
     - sign-off (setup, hold)
   * - lane
     - -1.3, +0.3
     - +0.6, +1.6
     - +3593.4, +1.6
     - +1.7, +6.0
   * - page manager
     - +5.8, +9.8
     - +8.1, +10.2
     - +3726.8, +10.2
     - +11.9, +6.5
   * - top
     - -4.2, +3.0
     - -2.8, +4.3
     - +7360.5, +4.3
     - +1.5, +6.5

The new count lies between the eco stage's and sign-off's at every level for setup, and still below sign-off's by
1.1 to 4.3 ps. The rest is extraction: sign-off extracts the layout itself, and its clock arrivals, and so its
choice among the registers within a picosecond of the mean, differ from the flow's. Run c8 found that choice alone
worth up to 13 ps of late arrival, so the count is an estimate of sign-off's figure that was below it on these
three layouts, and only sign-off's slack item signs a level off. The page manager's hold at sign-off (+6.5 ps) is
below both flow counts, the one case where the flow read better than sign-off.

On these layouts ``make check-slack-hsb_lane`` and ``check-slack-hsb_page_manager`` pass, and
``check-slack-hsb_top`` fails on ``demap_ready[3]`` (-2.8 ps). The four sessions took under a minute for each level.
The check was run on a figures file with a shift-mode hold miss (``tests/cases/slack_bad``) and failed, and on one
without the shift figures, and failed.
