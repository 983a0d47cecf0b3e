clean-9: make signoff from a clean clone of 08aadbd
===================================================

clean-9 is ``make signoff`` in a fresh clone of commit 08aadbd with an empty
build folder, started at 04:25 UTC on 2026-12-22, with the pinned thread
counts of that commit: 12 for the bank's flow, 8 for the top's stages and 11
for its detailed route and post-route repair, 4 for the bank's sign-off
track and for each ECO stage, 8 for the base top's sign-off and 12 for
revision B's. The clone and its build folder are kept, so that a stopped run
continues on the same commit, where the content stamps rerun only the
stages that had not finished.

No sign-off verdict, figure or stage time of this run is final yet.
