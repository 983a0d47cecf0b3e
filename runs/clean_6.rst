clean-6: make signoff from a clean clone of 3761042
===================================================

clean-6 is ``make signoff`` in a fresh clone of commit 3761042 with an empty
build folder, started at 23:28 UTC on 2026-12-21, with the pinned thread
counts of that commit: 12 for the bank's flow, 8 for the top's stages and 11
for its detailed route and post-route repair, the bank's sign-off track on 4
beside it, the base top's sign-off on 8 and revision B's on 12.

No sign-off verdict, figure or stage time of this run is final yet. The
stage table of ``build/signoff_steps/times.txt`` and the results go here
once the run ends.
