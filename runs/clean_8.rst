clean-8: make signoff from a clean clone of a33e0d0, stopped in the bank's flow
================================================================================

clean-8 was ``make signoff`` in a fresh clone of commit a33e0d0 (post-route
repair by threshold-voltage swaps first; route check around rerouted nets)
with an empty build folder, started at 03:32 UTC on 2026-12-22. It was
stopped at 03:47, in the bank's detailed route, once the route check had shown
that both ECO stages of that commit would leave corner spacing markers
against held wiring (5 on the bank's change 1), which revision B's sign-off
fails. The fix, blockages under the held wiring during the route, is in
08aadbd, from which clean-9 started (``runs/clean_9.rst``).

No sign-off verdict or figure of this run counts.
