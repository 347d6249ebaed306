RTL freeze
==========

The RTL is frozen as it stands at commit 46b52b2, the last commit that changed
``rtl/``. Every level built from it has passed the whole sign-off (run records
lane-signoff-virus and top-signoff-readout), the project's scan shift and
four-state reset checks passed on its final netlists, and coverage passed at
both levels (line and branch coverage of at least 90%). The runs that came
after it changed only the layout, the testbench and the documents.

From here on an RTL change needs a reason from a report, a review or a failing
test, and its commit names that reason. Coverage now runs in CI with the
mutants. ``MERGE_DEPTH`` is 2 (run record merge-depth).

Nine mutants that no port-level test can see stay listed, with their reasons,
in the verification notes. The current density on the banks' supply pins,
open at the freeze, was later cleared in the grid (run record
current-density-banks).
