clean-5: make signoff from a clean clone of c3b2514, stopped
============================================================

clean-5 is ``make signoff`` in a fresh clone of commit c3b2514 with an empty
build folder, started at 22:39 UTC on 2026-12-21. The clone and its build
folder are kept, so that the run can continue on the same commit, where the
content stamps rerun only the stages that had not finished.

Where it stood when this was written (23:09 UTC): the bank's flow had passed
synthesis, floorplan, placement, clock tree and global route, and its
detailed route was in its first pass. The bank's clock tree stage inserted
6,153 hold buffers, and its global route stage read setup +64.2 ps and hold
+10.2 ps on the estimate, with 19 more hold buffers.

The run was stopped at 23:25 UTC, with the bank's detailed route in its
first pass again after a resume, and was not continued. Before its hand-off
step was reached, the spare map was run on the B bank of an earlier ECO
trial and stopped: change 1 ties four borrow pins low on the tie net of
spare_21, which the map took for an error, so this commit's ``make signoff``
could not have built revision B's hand-off. The map was fixed and the late
steps of ``make signoff`` were overlapped (3761042), and the clean run
started again from that commit as clean-6 (``runs/clean_6.rst``).

No sign-off verdict or figure of this run counts.
