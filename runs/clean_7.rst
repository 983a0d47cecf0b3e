clean-7: make signoff from a clean clone of f3fbfc9, stopped in the bank's flow
================================================================================

clean-7 was ``make signoff`` in a fresh clone of commit f3fbfc9 (the bank's
post-route repair, first version) with an empty build folder, started at
01:12 UTC on 2026-12-22. CI ran beside it for its first 13 minutes (16 of
16 steps passed on the same commit), and a sign-off run of revision B on
older databases took three more cores, so the bank's detailed route ran
slower than in clean-6.

It was stopped at 02:16, in the bank's detailed route, when revision B's top
sign-off on trial-top-6's databases failed routing on 15 corner spacing
markers between rerouted and held wires (``runs/clean_6.rst``,
``runs/reroute.rst``). The same kind of marker was then found around the
nets of the bank's first post-route repair, which this commit would have
built, so its bank could not have passed routing either.

Up to global route its bank equalled clean-6's (setup +64.2 ps, hold
+10.2 ps on the estimate). Its detailed route did not: the first pass ended
at 7,205 violations against clean-6's 7,153, with the same thread count
and inputs. The router's result is not the same from run to run under a
different machine load.

No sign-off verdict or figure of this run counts.
