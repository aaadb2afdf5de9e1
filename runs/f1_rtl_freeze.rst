RTL freeze
==========

The RTL is frozen at commit 21aade0, the RTL of the top's routed layout in run r3. The last changes before it came
from the top's layout: half lines over the hub band with line assembly at the port, no root gates in the hub, the
R and B port registers taken every cycle, and edge stations for the demapper and decoder ports (commits 37ef8d7,
b184c51 and 292ef89). The two line registers of commit e4d661a were taken back (commit 21aade0), as run r3 gives.

At the freeze, ``make coverage`` reads 100% of lines and branches at every level over the 25 runs of the testbench
and unit benches (hsb_lane 1,003 lines and 443 branches, hsb_page_manager 536 and 193, hsb_top 373 and 160), with
three unreachable branch arms and the simulation-only assertions left out as ``checks/coverage_exclusions.txt``
lists. The top-level testbench passes its 12 runs (15.987 LLRs a cycle for each lane, 8 cycles from demapper to
decoder), and the mutants of the top's sign-off pass both bars.

Continuous integration runs the coverage check from this commit on. A later change to ``rtl/`` needs a reason
from a report, a review or a failing test, written in its commit message.
